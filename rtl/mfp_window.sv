module mfp_window #(
  parameter int LANES = 4
) (
  input  logic               clk,
  input  logic               test_en,
  input  logic               wr_valid,
  input  logic [1:0]         wr_pos,
  input  logic [7:0]         wr_base,
  input  logic [LANES*8-1:0] wr_code,
  input  logic [8:0]         tgt_en,
  input  logic [71:0]        tgt_code,
  output logic [71:0]        grp_hit,
  output logic [215:0]       grp_x
);

  if (LANES != 2 && LANES != 4) begin : lanes_check
    $error("mfp_window: LANES must be 2 or 4");
  end

  logic [71:0]  group_hit;
  logic [215:0] group_x;

  // write decode
  logic [2:0]  pos_write;
  logic [47:0] block_write;

  always_comb begin
    for (int p = 0; p < 3; p++) begin
      pos_write[p] = wr_valid & (wr_pos == 2'(p));
    end
    for (int k = 0; k < 48; k++) begin
      block_write[k] = (wr_base[7:2] == 6'(k));
    end
  end

  for (genvar p = 0; p < 3; p++) begin : position
    for (genvar r = 0; r < 3; r++) begin : reference
      logic [7:0] code [64];
      logic [63:0] match;
      logic        enable;
      logic [7:0]  target;

      // own copy of the position's target for this reference
      assign enable = tgt_en[3*r+p];
      assign target = tgt_code[8*(3*r+p)+7:8*(3*r+p)];

      // landing codes, one clock gate per block of four entries
      for (genvar q = 0; q < 16; q++) begin : block
        logic block_clock;

        mfp_clock_gate u_gate (
          .clk     (clk),
          .en      (pos_write[p] & block_write[16*r+q]),
          .test_en (test_en),
          .gclk    (block_clock)
        );

        for (genvar j = 0; j < 4; j++) begin : entry
          localparam int LANE = j % LANES;
          localparam int HALF = j / 2;
          logic [7:0] value;
          logic [7:0] next_value;

          // with two lanes a write covers half of the block, so the other half holds
          if (LANES == 4) begin : full
            assign next_value = wr_code[8*LANE+7:8*LANE];
          end else begin : half
            assign next_value = (wr_base[1] == HALF[0]) ? wr_code[8*LANE+7:8*LANE] : value;
          end

          always_ff @(posedge block_clock) begin
            value <= next_value;
          end

          assign code[4*q+j] = value;
        end
      end

      // in-place comparators
      for (genvar e = 0; e < 64; e++) begin : compare
        assign match[e] = enable & (code[e] == target);
      end

      // highest column within each source row
      for (genvar w = 0; w < 8; w++) begin : row
        localparam int G = (3*r + p)*8 + w;
        logic [7:0] m;
        logic       any;
        logic [2:0] x;

        assign m = match[8*w+7:8*w];
        assign any = |m;
        assign x[2] = m[7] | m[6] | m[5] | m[4];
        assign x[1] = m[7] | m[6] | (~m[5] & ~m[4] & (m[3] | m[2]));
        assign x[0] = m[7] | (~m[6] & (m[5] | (~m[4] & (m[3] | (~m[2] & m[1])))));

        assign group_hit[G] = any;
        assign group_x[3*G+2:3*G] = x;
      end
    end
  end

  always_ff @(posedge clk) begin
    grp_hit <= group_hit;
    grp_x <= group_x;
  end

endmodule
