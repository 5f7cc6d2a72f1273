module mfp #(
  parameter int         LANES   = 2,
  parameter logic [6:0] NODE_ID = 7'h15
) (
  input  logic         vclk,
  input  logic         vrst_n,
  input  logic [127:0] ms_tdata,
  input  logic         ms_tvalid,
  output logic         ms_tready,
  input  logic         ms_tlast,
  input  logic [16:0]  ms_tuser,
  input  logic         req_valid,
  output logic         req_ready,
  input  logic [9:0]   req_row,
  input  logic [9:0]   req_col,
  input  logic         req_first,
  output logic         rsp_valid,
  input  logic         rsp_ready,
  output logic [31:0]  rsp_data,
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         ring_in_valid,
  input  logic [7:0]   ring_in_data,
  output logic         ring_out_valid,
  output logic [7:0]   ring_out_data,
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [11:0]  scan_in,
  output logic [11:0]  scan_out
);

  if (LANES != 2 && LANES != 4) begin : lanes_check
    $error("mfp: LANES must be 2 or 4");
  end

  // chains are stitched in the layout
  assign scan_out = 12'd0;

  // clocks and resets
  logic ring_domain_clk;
  logic vclk_released;
  logic ring_released;
  logic reset;
  logic reset_next;
  logic ring_reset;
  logic ring_reset_next;

  mfp_clock_mux u_ring_clock (
    .clk_func  (ring_clk),
    .clk_test  (vclk),
    .test_mode (scan_mode),
    .clk       (ring_domain_clk)
  );

  mfp_sync u_vclk_reset_sync (
    .clk (vclk),
    .d   (vrst_n),
    .q   (vclk_released)
  );

  mfp_sync u_ring_reset_sync (
    .clk (ring_domain_clk),
    .d   (ring_rst_n),
    .q   (ring_released)
  );

  assign reset_next = ~vclk_released;
  assign ring_reset_next = ~ring_released;

  always_ff @(posedge vclk) begin
    reset <= reset_next;
  end

  always_ff @(posedge ring_domain_clk) begin
    ring_reset <= ring_reset_next;
  end

  // ring node and setup crossing
  logic         commit_req;
  logic         commit_busy;
  logic         commit_ack;
  logic [3:0]   dropped_gray;
  logic         order_error;
  logic [9:0]   node_w8_m1;
  logic [9:0]   node_h8_m1;
  logic         node_sb128;
  logic [2:0]   node_en;
  logic [2:0]   node_sign;
  logic [23:0]  node_cur_dist;
  logic [167:0] node_ref_dist;
  logic         pending_valid;
  logic         activate;
  logic [9:0]   frame_w8_m1;
  logic [9:0]   frame_h8_m1;
  logic         frame_sb128;
  logic [2:0]   slot_en;
  logic [2:0]   slot_sign;
  logic [23:0]  slot_cur_dist;
  logic [167:0] slot_ref_dist;
  logic         drop_event;
  logic         order_event;

  mfp_cfg_node #(
    .NODE_ID (NODE_ID)
  ) u_cfg_node (
    .clk           (ring_domain_clk),
    .reset         (ring_reset),
    .reset_next    (ring_reset_next),
    .in_valid      (ring_in_valid),
    .in_data       (ring_in_data),
    .out_valid     (ring_out_valid),
    .out_data      (ring_out_data),
    .commit_req    (commit_req),
    .commit_busy   (commit_busy),
    .commit_ack    (commit_ack),
    .dropped_gray  (dropped_gray),
    .order_error   (order_error),
    .frame_w8_m1   (node_w8_m1),
    .frame_h8_m1   (node_h8_m1),
    .frame_sb128   (node_sb128),
    .slot_en       (node_en),
    .slot_sign     (node_sign),
    .slot_cur_dist (node_cur_dist),
    .slot_ref_dist (node_ref_dist)
  );

  mfp_cfg_cdc u_cfg_cdc (
    .clk           (vclk),
    .reset         (reset),
    .ring_rst_n    (ring_rst_n),
    .commit_req    (commit_req),
    .commit_busy   (commit_busy),
    .commit_ack    (commit_ack),
    .node_w8_m1    (node_w8_m1),
    .node_h8_m1    (node_h8_m1),
    .node_sb128    (node_sb128),
    .node_en       (node_en),
    .node_sign     (node_sign),
    .node_cur_dist (node_cur_dist),
    .node_ref_dist (node_ref_dist),
    .pending_valid (pending_valid),
    .activate      (activate),
    .frame_w8_m1   (frame_w8_m1),
    .frame_h8_m1   (frame_h8_m1),
    .frame_sb128   (frame_sb128),
    .slot_en       (slot_en),
    .slot_sign     (slot_sign),
    .slot_cur_dist (slot_cur_dist),
    .slot_ref_dist (slot_ref_dist),
    .drop_event    (drop_event),
    .order_event   (order_event),
    .dropped_gray  (dropped_gray),
    .order_error   (order_error)
  );

  // stream ingest
  logic         alloc_valid;
  logic [2:0]   alloc_slot;
  logic         done_valid;
  logic [2:0]   done_slot;
  logic [6:0]   done_band;
  logic [6:0]   done_col;
  logic         done_first;
  logic [2:0]   done_frame;
  logic         done_error;
  logic [2:0]   done_mask;
  logic [7:0]   slot_busy;
  logic [7:0]   slot_release;
  logic         offer_held;
  logic [5:0]   sram_wen;
  logic [6:0]   sram_waddr;
  logic [127:0] sram_wdata;

  mfp_ingest u_ingest (
    .clk          (vclk),
    .reset        (reset),
    .reset_next   (reset_next),
    .test_en      (scan_en),
    .ms_tdata     (ms_tdata),
    .ms_tvalid    (ms_tvalid),
    .ms_tready    (ms_tready),
    .ms_tlast     (ms_tlast),
    .ms_tuser     (ms_tuser),
    .slot_busy    (slot_busy),
    .slot_release (slot_release),
    .alloc_valid  (alloc_valid),
    .alloc_slot   (alloc_slot),
    .done_valid   (done_valid),
    .done_slot    (done_slot),
    .done_band    (done_band),
    .done_col     (done_col),
    .done_first   (done_first),
    .done_frame   (done_frame),
    .done_error   (done_error),
    .done_mask    (done_mask),
    .offer_held   (offer_held),
    .write_en     (sram_wen),
    .write_addr   (sram_waddr),
    .write_data   (sram_wdata)
  );

  assign drop_event = done_valid & done_error;

  // ring, window tags, request control and loads
  logic [8:0]         tgt_en;
  logic [71:0]        tgt_code;
  logic [5:0]         r2_role;
  logic               r2_valid;
  logic [8:0]         win_slot;
  logic               r4_valid;
  logic [2:0]         r4_status;
  logic               rsp_pop;
  logic               load_read;
  logic [5:0]         load_ren;
  logic [6:0]         load_addr;
  logic               lane_valid;
  logic [2:0]         lane_macro;
  logic [9:0]         lane_src_y;
  logic [9:0]         lane_src_x;
  logic               lane_en;
  logic               lane_sign;
  logic [7:0]         lane_cur_dist;
  logic [55:0]        lane_ref_dist;
  logic [1:0]         lane_pos;
  logic [7:0]         lane_base;
  logic [LANES*32-1:0] lane_entry;
  logic [LANES-1:0]   write_valid;
  logic [LANES*8-1:0] write_code;
  logic [LANES*2-1:0] write_pos;
  logic [LANES*8-1:0] write_index;

  mfp_ring_ctrl #(
    .LANES (LANES)
  ) u_ring_ctrl (
    .clk           (vclk),
    .reset         (reset),
    .reset_next    (reset_next),
    .req_valid     (req_valid),
    .req_ready     (req_ready),
    .req_row       (req_row),
    .req_col       (req_col),
    .req_first     (req_first),
    .pending_valid (pending_valid),
    .activate      (activate),
    .frame_w8_m1   (frame_w8_m1),
    .frame_h8_m1   (frame_h8_m1),
    .frame_sb128   (frame_sb128),
    .slot_en       (slot_en),
    .slot_sign     (slot_sign),
    .slot_cur_dist (slot_cur_dist),
    .slot_ref_dist (slot_ref_dist),
    .order_event   (order_event),
    .alloc_valid   (alloc_valid),
    .alloc_slot    (alloc_slot),
    .done_valid    (done_valid),
    .done_slot     (done_slot),
    .done_band     (done_band),
    .done_col      (done_col),
    .done_first    (done_first),
    .done_frame    (done_frame),
    .done_error    (done_error),
    .done_mask     (done_mask),
    .offer_held    (offer_held),
    .slot_busy     (slot_busy),
    .slot_release  (slot_release),
    .tgt_en        (tgt_en),
    .tgt_code      (tgt_code),
    .r2_role       (r2_role),
    .r2_valid      (r2_valid),
    .win_slot      (win_slot),
    .r4_valid      (r4_valid),
    .r4_status     (r4_status),
    .rsp_pop       (rsp_pop),
    .load_read     (load_read),
    .load_ren      (load_ren),
    .load_addr     (load_addr),
    .lane_valid    (lane_valid),
    .lane_macro    (lane_macro),
    .lane_src_y    (lane_src_y),
    .lane_src_x    (lane_src_x),
    .lane_en       (lane_en),
    .lane_sign     (lane_sign),
    .lane_cur_dist (lane_cur_dist),
    .lane_ref_dist (lane_ref_dist),
    .lane_pos      (lane_pos),
    .lane_base     (lane_base),
    .write_valid   (write_valid[0]),
    .write_base    (write_index[7:0])
  );

  // projection lanes, lane l takes the entries with flat index l modulo LANES
  for (genvar l = 0; l < LANES; l++) begin : lane
    mfp_lane u_lane (
      .clk         (vclk),
      .test_en     (scan_en),
      .in_valid    (lane_valid),
      .in_entry    (lane_entry[32*l+31 -: 32]),
      .in_src_y    (lane_src_y),
      .in_src_x    (lane_src_x | 10'(l)),
      .in_en       (lane_en),
      .in_sign     (lane_sign),
      .in_cur_dist (lane_cur_dist),
      .in_ref_dist (lane_ref_dist),
      .in_w8_m1    (frame_w8_m1),
      .in_h8_m1    (frame_h8_m1),
      .in_pos      (lane_pos),
      .in_index    (lane_base | 8'(l)),
      .out_valid   (write_valid[l]),
      .out_code    (write_code[8*l+7 -: 8]),
      .out_pos     (write_pos[2*l+1 -: 2]),
      .out_index   (write_index[8*l+7 -: 8])
    );
  end

  // match window and pick
  logic [71:0]  grp_hit;
  logic [215:0] grp_x;
  logic         pick_hit;
  logic [1:0]   pick_ref;
  logic [1:0]   pick_pos;
  logic [5:0]   pick_entry;
  logic [2:0]   pick_macro;
  logic [6:0]   pick_addr;
  logic         pick_half;

  mfp_window #(
    .LANES (LANES)
  ) u_window (
    .clk      (vclk),
    .test_en  (scan_en),
    .wr_valid (write_valid[0]),
    .wr_pos   (write_pos[1:0]),
    .wr_base  (write_index[7:0]),
    .wr_code  (write_code),
    .tgt_en   (tgt_en),
    .tgt_code (tgt_code),
    .grp_hit  (grp_hit),
    .grp_x    (grp_x)
  );

  mfp_pick u_pick (
    .clk        (vclk),
    .rst        (reset),
    .grp_hit    (grp_hit),
    .grp_x      (grp_x),
    .r2_role    (r2_role),
    .r2_valid   (r2_valid),
    .win_slot   (win_slot),
    .pick_hit   (pick_hit),
    .pick_ref   (pick_ref),
    .pick_pos   (pick_pos),
    .pick_entry (pick_entry),
    .pick_macro (pick_macro),
    .pick_addr  (pick_addr),
    .pick_half  (pick_half)
  );

  // sram read and responses
  logic [5:0]   sram_ren;
  logic [6:0]   sram_raddr;
  logic [383:0] sram_rdata;

  mfp_read #(
    .LANES (LANES)
  ) u_read (
    .clk           (vclk),
    .reset         (reset),
    .reset_next    (reset_next),
    .pick_hit      (pick_hit),
    .pick_ref      (pick_ref),
    .pick_macro    (pick_macro),
    .pick_addr     (pick_addr),
    .pick_half     (pick_half),
    .load_read     (load_read),
    .load_ren      (load_ren),
    .load_addr     (load_addr),
    .lane_macro    (lane_macro),
    .lane_entry    (lane_entry),
    .sram_ren      (sram_ren),
    .sram_raddr    (sram_raddr),
    .sram_rdata    (sram_rdata),
    .r4_valid      (r4_valid),
    .r4_status     (r4_status),
    .slot_ref_dist (slot_ref_dist),
    .rsp_valid     (rsp_valid),
    .rsp_data      (rsp_data),
    .rsp_ready     (rsp_ready),
    .rsp_pop       (rsp_pop)
  );

  // two macros per reference slot, entry e in macro e[1]
  for (genvar m = 0; m < 6; m++) begin : sram
    mfp_sram u_sram (
      .clk        (vclk),
      .read_en    (sram_ren[m]),
      .read_addr  (sram_raddr),
      .read_data  (sram_rdata[64*m+63 -: 64]),
      .write_en   (sram_wen[m]),
      .write_addr (sram_waddr),
      .write_data (sram_wdata[64*(m%2)+63 -: 64])
    );
  end

endmodule
