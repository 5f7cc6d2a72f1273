module mfp_pick (
  input  logic         clk,
  input  logic         rst,
  input  logic [71:0]  grp_hit,
  input  logic [215:0] grp_x,
  input  logic [5:0]   r2_role,
  input  logic         r2_valid,
  input  logic [8:0]   win_slot,
  output logic         pick_hit,
  output logic [1:0]   pick_ref,
  output logic [1:0]   pick_pos,
  output logic [5:0]   pick_entry,
  output logic [2:0]   pick_macro,
  output logic [6:0]   pick_addr,
  output logic         pick_half
);

  // position order within a row: higher role first, then higher position
  logic [1:0] role [3];
  logic [2:0] outranked_by [3];

  always_comb begin
    for (int p = 0; p < 3; p++) begin
      role[p] = r2_role[2*p+1 -: 2];
    end
    for (int p = 0; p < 3; p++) begin
      for (int q = 0; q < 3; q++) begin
        if (q == p) begin
          outranked_by[p][q] = 1'b0;
        end else begin
          outranked_by[p][q] = (role[q] > role[p]) | ((role[q] == role[p]) & (q > p));
        end
      end
    end
  end

  logic       ref_hit [3];
  logic [1:0] ref_pos [3];
  logic [2:0] ref_row [3];
  logic [2:0] ref_x [3];

  for (genvar r = 0; r < 3; r++) begin : reference
    logic [7:0]  row_any;
    logic [7:0]  row_top;
    logic [23:0] take;
    logic [23:0] take_x [3];
    logic [7:0]  take_row [3];
    logic [7:0]  take_pos [2];
    logic        any;
    logic [1:0]  pos;
    logic [2:0]  row;
    logic [2:0]  x;

    for (genvar w = 0; w < 8; w++) begin : row_select
      logic [2:0] hit;
      logic [2:0] best;

      for (genvar p = 0; p < 3; p++) begin : position
        assign hit[p] = grp_hit[(3*r+p)*8+w];
      end

      // winning position of this row
      for (genvar p = 0; p < 3; p++) begin : rank
        assign best[p] = hit[p] & ~|(hit & outranked_by[p]);
      end

      assign row_any[w] = |hit;

      if (w == 7) begin : last
        assign row_top[w] = row_any[w];
      end else begin : lower
        assign row_top[w] = row_any[w] & ~|row_any[7:w+1];
      end

      for (genvar p = 0; p < 3; p++) begin : select
        localparam int G = (3*r+p)*8 + w;

        assign take[8*p+w] = row_top[w] & best[p];
        for (genvar b = 0; b < 3; b++) begin : column_bit
          assign take_x[b][8*p+w] = take[8*p+w] & grp_x[3*G+b];
        end
      end

      for (genvar b = 0; b < 3; b++) begin : row_bit
        localparam int W = w;
        assign take_row[b][w] = row_top[w] & W[b];
      end
    end

    for (genvar w = 0; w < 8; w++) begin : position_bits
      assign take_pos[0][w] = take[8+w];
      assign take_pos[1][w] = take[16+w];
    end

    // highest row, then its winning position
    assign any = |row_any;
    assign pos = {|take_pos[1], |take_pos[0]};
    assign row = {|take_row[2], |take_row[1], |take_row[0]};
    assign x = {|take_x[2], |take_x[1], |take_x[0]};

    // r3 registers
    logic       r3_hit;
    logic [1:0] r3_pos;
    logic [2:0] r3_row;
    logic [2:0] r3_x;

    always_ff @(posedge clk) begin
      if (rst) begin
        r3_hit <= 1'b0;
      end else begin
        r3_hit <= r2_valid & any;
      end
      r3_pos <= pos;
      r3_row <= row;
      r3_x <= x;
    end

    assign ref_hit[r] = r3_hit;
    assign ref_pos[r] = r3_pos;
    assign ref_row[r] = r3_row;
    assign ref_x[r] = r3_x;
  end

  // highest reference
  logic [2:0] top;
  logic [1:0] pos;
  logic [2:0] row;
  logic [2:0] x;
  logic [2:0] slot;

  assign top[2] = ref_hit[2];
  assign top[1] = ref_hit[1] & ~ref_hit[2];
  assign top[0] = ref_hit[0] & ~ref_hit[1] & ~ref_hit[2];

  assign pos = ({2{top[0]}} & ref_pos[0]) | ({2{top[1]}} & ref_pos[1]) | ({2{top[2]}} & ref_pos[2]);
  assign row = ({3{top[0]}} & ref_row[0]) | ({3{top[1]}} & ref_row[1]) | ({3{top[2]}} & ref_row[2]);
  assign x = ({3{top[0]}} & ref_x[0]) | ({3{top[1]}} & ref_x[1]) | ({3{top[2]}} & ref_x[2]);

  // sram read address
  always_comb begin
    case (pos)
      2'd1:    slot = win_slot[5:3];
      2'd2:    slot = win_slot[8:6];
      default: slot = win_slot[2:0];
    endcase
  end

  assign pick_hit = |top;
  assign pick_ref = {top[2], top[1]};
  assign pick_pos = pos;
  assign pick_entry = {row, x};
  assign pick_macro = {pick_ref, x[1]};
  assign pick_addr = {slot, row, x[2]};
  assign pick_half = x[0];

endmodule
