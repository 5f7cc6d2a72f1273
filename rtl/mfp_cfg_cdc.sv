module mfp_cfg_cdc (
  input  logic         clk,
  input  logic         reset,

  // commit handshake with the ring node
  input  logic         ring_rst_n,
  input  logic         commit_req,
  input  logic         commit_busy,
  output logic         commit_ack,
  input  logic [9:0]   node_w8_m1,
  input  logic [9:0]   node_h8_m1,
  input  logic         node_sb128,
  input  logic [2:0]   node_en,
  input  logic [2:0]   node_sign,
  input  logic [23:0]  node_cur_dist,
  input  logic [167:0] node_ref_dist,

  // pending and active setup
  output logic         pending_valid,
  input  logic         activate,
  output logic [9:0]   frame_w8_m1,
  output logic [9:0]   frame_h8_m1,
  output logic         frame_sb128,
  output logic [2:0]   slot_en,
  output logic [2:0]   slot_sign,
  output logic [23:0]  slot_cur_dist,
  output logic [167:0] slot_ref_dist,

  // stream status
  input  logic         drop_event,
  input  logic         order_event,
  output logic [3:0]   dropped_gray,
  output logic         order_error
);

  logic request_synced;
  logic ring_running;
  logic request;

  mfp_sync u_request_sync (
    .clk (clk),
    .d   (commit_req),
    .q   (request_synced)
  );

  // the request is ignored while the ring reset pin is low, since the ring node's
  // request flop is unknown until the ring reset has reached it
  mfp_sync u_ring_reset_watch (
    .clk (clk),
    .d   (ring_rst_n),
    .q   (ring_running)
  );

  assign request = request_synced & ring_running;

  // RING_STATUS bit 0, which tells vrst_n whether the pending setup's commit has completed
  logic busy_synced;

  mfp_sync u_busy_sync (
    .clk (clk),
    .d   (commit_busy),
    .q   (busy_synced)
  );

  // capture, confirm and acknowledge
  typedef enum logic [1:0] {
    IDLE,
    CONFIRM,
    ACKNOWLEDGE
  } commit_state_t;

  commit_state_t state;
  logic [1:0]    confirm_count;
  logic          capture;

  assign capture = (state == IDLE) & request & ~pending_valid;

  // the ring reset alone clears the handshake, so a commit runs on through a vrst_n reset
  logic completing;

  always_ff @(posedge clk) begin
    if (~ring_running) begin
      state <= IDLE;
      commit_ack <= 1'b0;
      confirm_count <= 2'd0;
      completing <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (capture) begin
            state <= CONFIRM;
            confirm_count <= 2'd3;
          end
        end
        CONFIRM: begin
          // a ring reset during the capture drops the request before this check
          if (confirm_count != 2'd0) begin
            confirm_count <= confirm_count - 2'd1;
          end else if (request) begin
            state <= ACKNOWLEDGE;
            commit_ack <= 1'b1;
          end else begin
            state <= IDLE;
          end
        end
        default: begin
          if (~request) begin
            state <= IDLE;
            commit_ack <= 1'b0;
          end
        end
      endcase

      // the ring node completes the commit only once it sees the acknowledge fall
      if ((state == ACKNOWLEDGE) & ~request) begin
        completing <= 1'b1;
      end else if (~busy_synced) begin
        completing <= 1'b0;
      end
    end
  end

  // vrst_n drops the pending setup of a commit that had completed when it fell, and keeps one that it met, even
  // if that commit completes during the reset. A ring reset during vrst_n, within 16 cycles after it, or before a
  // commit that vrst_n met has completed, drops the pending setup as both resets together would
  logic in_commit;
  logic commit_met;
  logic reset_seen;
  logic [3:0] reset_trail;

  assign in_commit = (state != IDLE) | completing;

  // the two pins of a power-up reset need not overlap, and a power-up state can look like a commit that vrst_n
  // met and that completes before the ring reset arrives, so the ring reset still counts for 16 cycles
  always_ff @(posedge clk) begin
    if (reset) begin
      reset_trail <= 4'd15;
    end else if (reset_trail != 4'd0) begin
      reset_trail <= reset_trail - 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if ((state == CONFIRM) & (confirm_count == 2'd0) & request) begin
      pending_valid <= 1'b1;
    end else if (activate | (reset & ~in_commit & ~commit_met) | (~ring_running & (reset | reset_seen))) begin
      pending_valid <= 1'b0;
    end

    if (reset & in_commit) begin
      commit_met <= 1'b1;
    end else if (~reset & ~in_commit) begin
      commit_met <= 1'b0;
    end

    if (reset) begin
      reset_seen <= 1'b1;
    end else if (~in_commit & (reset_trail == 4'd0)) begin
      reset_seen <= 1'b0;
    end
  end

  // setup copies
  logic [9:0]   pending_w8_m1;
  logic [9:0]   pending_h8_m1;
  logic         pending_sb128;
  logic [2:0]   pending_en;
  logic [2:0]   pending_sign;
  logic [23:0]  pending_cur_dist;
  logic [167:0] pending_ref_dist;

  always_ff @(posedge clk) begin
    if (capture) begin
      pending_w8_m1 <= node_w8_m1;
      pending_h8_m1 <= node_h8_m1;
      pending_sb128 <= node_sb128;
      pending_en <= node_en;
      pending_sign <= node_sign;
      pending_cur_dist <= node_cur_dist;
      pending_ref_dist <= node_ref_dist;
    end

    if (activate) begin
      frame_w8_m1 <= pending_w8_m1;
      frame_h8_m1 <= pending_h8_m1;
      frame_sb128 <= pending_sb128;
      slot_en <= pending_en;
      slot_sign <= pending_sign;
      slot_cur_dist <= pending_cur_dist;
      slot_ref_dist <= pending_ref_dist;
    end
  end

  // dropped records, gray coded and held at 15
  logic [3:0] dropped_count;
  logic [3:0] dropped_next;

  assign dropped_count[3] = dropped_gray[3];
  assign dropped_count[2] = dropped_count[3] ^ dropped_gray[2];
  assign dropped_count[1] = dropped_count[2] ^ dropped_gray[1];
  assign dropped_count[0] = dropped_count[1] ^ dropped_gray[0];
  assign dropped_next = dropped_count + 4'd1;

  always_ff @(posedge clk) begin
    if (reset) begin
      dropped_gray <= 4'd0;
      order_error <= 1'b0;
    end else begin
      if (drop_event & (dropped_count != 4'd15)) begin
        dropped_gray <= dropped_next ^ (dropped_next >> 1);
      end
      if (order_event) begin
        order_error <= 1'b1;
      end
    end
  end

endmodule
