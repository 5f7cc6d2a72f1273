module mfp_cfg_node #(
  parameter logic [6:0] NODE_ID = 7'h15
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         reset_next,

  input  logic         in_valid,
  input  logic [7:0]   in_data,
  output logic         out_valid,
  output logic [7:0]   out_data,

  output logic         commit_req,
  output logic         commit_busy,
  input  logic         commit_ack,
  input  logic [3:0]   dropped_gray,
  input  logic         order_error,

  output logic [9:0]   frame_w8_m1,
  output logic [9:0]   frame_h8_m1,
  output logic         frame_sb128,
  output logic [2:0]   slot_en,
  output logic [2:0]   slot_sign,
  output logic [23:0]  slot_cur_dist,
  output logic [167:0] slot_ref_dist
);

  // status from the vclk domain
  logic       ack_sync;
  logic [3:0] dropped_sync;
  logic       order_sync;

  mfp_sync #(
    .WIDTH (6)
  ) u_status_sync (
    .clk (clk),
    .d   ({commit_ack, order_error, dropped_gray}),
    .q   ({ack_sync, order_sync, dropped_sync})
  );

  logic [3:0] dropped_count;

  assign dropped_count[3] = dropped_sync[3];
  assign dropped_count[2] = dropped_count[3] ^ dropped_sync[2];
  assign dropped_count[1] = dropped_count[2] ^ dropped_sync[1];
  assign dropped_count[0] = dropped_count[1] ^ dropped_sync[0];

  // packet position
  logic [1:0] byte_index;
  logic       packet_write;
  logic       packet_hit;
  logic [7:0] address;
  logic       access;
  logic       write_access;
  logic       read_access;

  assign access = in_valid & (byte_index == 2'd2) & packet_hit;
  assign write_access = access & packet_write;
  assign read_access = access & ~packet_write;

  always_ff @(posedge clk) begin
    if (reset) begin
      byte_index <= 2'd0;
    end else if (~in_valid | (byte_index == 2'd2)) begin
      byte_index <= 2'd0;
    end else begin
      byte_index <= byte_index + 2'd1;
    end

    if (in_valid & (byte_index == 2'd0)) begin
      packet_write <= in_data[7];
      packet_hit <= (in_data[6:0] == NODE_ID);
    end

    if (in_valid & (byte_index == 2'd1)) begin
      address <= in_data;
    end
  end

  // address decode
  logic       frame_address;
  logic       slot_address;
  logic [1:0] slot_index;
  logic [3:0] field;
  logic       setup_address;
  logic       setup_write;
  logic       commit_write;
  logic       status_write;

  assign frame_address = (address <= 8'h04);
  assign slot_address = (address[7:6] == 2'd0) & (address[5:4] != 2'd0) & (address[3:0] <= 4'd8);
  assign slot_index = address[5:4] - 2'd1;
  assign field = address[3:0];
  assign setup_address = frame_address | slot_address;
  assign setup_write = write_access & setup_address & ~commit_req;
  assign commit_write = write_access & (address == 8'h08);
  assign status_write = write_access & (address == 8'h09);

  // setup registers
  logic [1:0] slot_ctrl [3];
  logic [7:0] cur_dist [3];
  logic [7:0] ref_dist [3][7];

  always_ff @(posedge clk) begin
    if (reset) begin
      frame_w8_m1 <= 10'd0;
      frame_h8_m1 <= 10'd0;
      frame_sb128 <= 1'b0;
      for (int s = 0; s < 3; s++) begin
        slot_ctrl[s] <= 2'd0;
        cur_dist[s] <= 8'd0;
        for (int f = 0; f < 7; f++) begin
          ref_dist[s][f] <= 8'd0;
        end
      end
    end else if (setup_write) begin
      case (address)
        8'h00: frame_w8_m1[7:0] <= in_data;
        8'h01: frame_w8_m1[9:8] <= in_data[1:0];
        8'h02: frame_h8_m1[7:0] <= in_data;
        8'h03: frame_h8_m1[9:8] <= in_data[1:0];
        8'h04: frame_sb128 <= in_data[0];
        default: ;
      endcase
      for (int s = 0; s < 3; s++) begin
        if (slot_address & (slot_index == 2'(s))) begin
          if (field == 4'd0) begin
            slot_ctrl[s] <= in_data[1:0];
          end
          if (field == 4'd1) begin
            cur_dist[s] <= in_data;
          end
          for (int f = 0; f < 7; f++) begin
            if (field == 4'(f + 2)) begin
              ref_dist[s][f] <= in_data;
            end
          end
        end
      end
    end
  end

  always_comb begin
    for (int s = 0; s < 3; s++) begin
      slot_en[s] = slot_ctrl[s][0];
      slot_sign[s] = slot_ctrl[s][1];
      slot_cur_dist[8*s+7 -: 8] = cur_dist[s];
      for (int f = 0; f < 7; f++) begin
        slot_ref_dist[56*s+8*f+7 -: 8] = ref_dist[s][f];
      end
    end
  end

  // commit request and ring status
  logic commit_refused;
  logic write_ignored;

  always_ff @(posedge clk) begin
    if (reset) begin
      commit_req <= 1'b0;
      commit_busy <= 1'b0;
      commit_refused <= 1'b0;
      write_ignored <= 1'b0;
    end else begin
      if (commit_write & ~commit_busy) begin
        commit_req <= 1'b1;
        commit_busy <= 1'b1;
      end else if (commit_req & ack_sync) begin
        commit_req <= 1'b0;
      end else if (commit_busy & ~commit_req & ~ack_sync) begin
        commit_busy <= 1'b0;
      end

      if (commit_write & commit_busy) begin
        commit_refused <= 1'b1;
      end else if (status_write & in_data[1]) begin
        commit_refused <= 1'b0;
      end

      if (write_access & setup_address & commit_req) begin
        write_ignored <= 1'b1;
      end else if (status_write & in_data[2]) begin
        write_ignored <= 1'b0;
      end
    end
  end

  // read data
  logic [7:0] read_value;

  always_comb begin
    read_value = 8'd0;
    case (address)
      8'h00: read_value = frame_w8_m1[7:0];
      8'h01: read_value = {6'd0, frame_w8_m1[9:8]};
      8'h02: read_value = frame_h8_m1[7:0];
      8'h03: read_value = {6'd0, frame_h8_m1[9:8]};
      8'h04: read_value = {7'd0, frame_sb128};
      8'h09: read_value = {5'd0, write_ignored, commit_refused, commit_busy};
      8'h0A: read_value = {3'd0, order_sync, dropped_count};
      default: ;
    endcase
    for (int s = 0; s < 3; s++) begin
      if (slot_address & (slot_index == 2'(s))) begin
        if (field == 4'd0) begin
          read_value = {6'd0, slot_ctrl[s]};
        end
        if (field == 4'd1) begin
          read_value = cur_dist[s];
        end
        for (int f = 0; f < 7; f++) begin
          if (field == 4'(f + 2)) begin
            read_value = ref_dist[s][f];
          end
        end
      end
    end
  end

  // forwarding, one cycle per byte
  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= in_valid & ~reset_next;
    end

    if (read_access) begin
      out_data <= read_value;
    end else begin
      out_data <= in_data;
    end
  end

endmodule
