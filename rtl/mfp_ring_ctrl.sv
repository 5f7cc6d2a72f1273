module mfp_ring_ctrl #(
  parameter int LANES = 4
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         reset_next,

  // requests
  input  logic         req_valid,
  output logic         req_ready,
  input  logic [9:0]   req_row,
  input  logic [9:0]   req_col,
  input  logic         req_first,

  // active setup
  input  logic         pending_valid,
  output logic         activate,
  input  logic [9:0]   frame_w8_m1,
  input  logic [9:0]   frame_h8_m1,
  input  logic         frame_sb128,
  input  logic [2:0]   slot_en,
  input  logic [2:0]   slot_sign,
  input  logic [23:0]  slot_cur_dist,
  input  logic [167:0] slot_ref_dist,
  output logic         order_event,

  // records from the ingest
  input  logic         alloc_valid,
  input  logic [2:0]   alloc_slot,
  input  logic         done_valid,
  input  logic [2:0]   done_slot,
  input  logic [6:0]   done_band,
  input  logic [6:0]   done_col,
  input  logic         done_first,
  input  logic [2:0]   done_frame,
  input  logic         done_error,
  input  logic [2:0]   done_mask,
  input  logic         offer_held,
  output logic [7:0]   slot_busy,
  output logic [7:0]   slot_release,

  // request pipeline
  output logic [8:0]   tgt_en,
  output logic [71:0]  tgt_code,
  output logic [5:0]   r2_role,
  output logic         r2_valid,
  output logic [8:0]   win_slot,
  output logic         r4_valid,
  output logic [2:0]   r4_status,
  input  logic         rsp_pop,

  // loads: read address, then lane inputs one cycle later
  output logic         load_read,
  output logic [5:0]   load_ren,
  output logic [6:0]   load_addr,
  output logic         lane_valid,
  output logic [2:0]   lane_macro,
  output logic [9:0]   lane_src_y,
  output logic [9:0]   lane_src_x,
  output logic         lane_en,
  output logic         lane_sign,
  output logic [7:0]   lane_cur_dist,
  output logic [55:0]  lane_ref_dist,
  output logic [1:0]   lane_pos,
  output logic [7:0]   lane_base,
  input  logic         write_valid,
  input  logic [7:0]   write_base
);

  localparam int LOAD_CYCLES = 192 / LANES;
  localparam logic [6:0] LOAD_LAST = 7'(LOAD_CYCLES - 1);
  localparam logic [7:0] LAST_BASE = 8'(192 - LANES);

  typedef enum logic [3:0] {
    RUN,
    DRAIN,
    FRAME,
    START,
    ALIGN,
    EVAL,
    DECIDE,
    RETIRE,
    LOAD
  } state_t;

  state_t state;
  state_t state_next;

  // ring slots
  logic [7:0] slot_ready;
  logic [7:0] slot_superseded;
  logic [6:0] slot_band [8];
  logic [6:0] slot_col [8];
  logic [7:0] slot_first;
  logic [2:0] slot_frame [8];
  logic [7:0] slot_error;
  logic [2:0] slot_mask [8];
  logic       offer_seen;

  // arrival order of complete records, entry 0 is the head
  logic [2:0] arrival [8];
  logic [3:0] arrival_count;
  logic [2:0] head;

  assign head = arrival[0];

  // window positions
  logic [2:0] win_valid;
  logic [6:0] win_band [3];
  logic [6:0] win_col [3];
  logic [2:0] win_ring_slot [3];

  assign win_slot = {win_ring_slot[2], win_ring_slot[1], win_ring_slot[0]};

  // frames
  logic       frame_active;
  logic [2:0] frame_id;

  // input buffer, r0 is its head
  logic       r0_valid;
  logic [9:0] r0_row;
  logic [9:0] r0_col;
  logic       r0_first;
  logic [7:0] r0_column_left;
  logic [7:0] r0_column_right;
  logic       r0_need_right;
  logic       r0_outside;
  logic       spare_valid;
  logic [9:0] spare_row;
  logic [9:0] spare_col;
  logic       spare_first;
  logic       r0_started;
  logic       r0_forced;
  logic [2:0] r0_forced_status;
  logic       accept;
  logic       issue;
  logic       r0_load;
  logic       buffer_full;
  logic [7:0] input_column_left;
  logic [7:0] input_column_right;
  logic       input_need_right;
  logic       input_outside;
  logic [7:0] spare_column_left;
  logic [7:0] spare_column_right;
  logic       spare_need_right;
  logic       spare_outside;

  assign accept = req_valid & req_ready;
  assign r0_load = issue | ~r0_valid;
  assign buffer_full = r0_load ? (spare_valid & accept) : (spare_valid | accept);

  // neighbour columns and in-frame checks are worked out before r0, so r0 only compares tags; the request
  // inputs and the spare are checked apart and chosen late, to keep the inputs off the spare's select
  assign input_column_left = {1'b0, req_col[9:3]} - 8'd1;
  assign input_column_right = {1'b0, req_col[9:3]} + 8'd1;
  assign input_need_right = (req_col[9:3] < frame_w8_m1[9:3]);
  assign input_outside = (req_row > frame_h8_m1) | (req_col > frame_w8_m1);
  assign spare_column_left = {1'b0, spare_col[9:3]} - 8'd1;
  assign spare_column_right = {1'b0, spare_col[9:3]} + 8'd1;
  assign spare_need_right = (spare_col[9:3] < frame_w8_m1[9:3]);
  assign spare_outside = (spare_row > frame_h8_m1) | (spare_col > frame_w8_m1);

  always_ff @(posedge clk) begin
    if (reset) begin
      r0_valid <= 1'b0;
      spare_valid <= 1'b0;
      req_ready <= 1'b0;
    end else begin
      if (r0_load) begin
        r0_valid <= spare_valid | accept;
        spare_valid <= spare_valid & accept;
      end else if (accept) begin
        spare_valid <= 1'b1;
      end
      req_ready <= ~reset_next & ~buffer_full;
    end

    if (r0_load & spare_valid) begin
      r0_row <= spare_row;
      r0_col <= spare_col;
      r0_first <= spare_first;
      r0_column_left <= spare_column_left;
      r0_column_right <= spare_column_right;
      r0_need_right <= spare_need_right;
      r0_outside <= spare_outside;
    end else if (r0_load) begin
      r0_row <= req_row;
      r0_col <= req_col;
      r0_first <= req_first;
      r0_column_left <= input_column_left;
      r0_column_right <= input_column_right;
      r0_need_right <= input_need_right;
      r0_outside <= input_outside;
    end else begin
      // a frame start changes the setup under a waiting request, so its checks are redone
      r0_need_right <= (r0_col[9:3] < frame_w8_m1[9:3]);
      r0_outside <= (r0_row > frame_h8_m1) | (r0_col > frame_w8_m1);
    end

    // the spare is full only while req_ready is low, so every accepted request may be written to it
    if (accept) begin
      spare_row <= req_row;
      spare_col <= req_col;
      spare_first <= req_first;
    end
  end

  // r0: window check
  logic [6:0] band;
  logic [6:0] column;
  logic       need_left;
  logic       need_right;
  logic [2:0] band_hit;
  logic [2:0] at_left;
  logic [2:0] at_centre;
  logic [2:0] at_right;
  logic [2:0] targets;
  logic       window_complete;
  logic       outside;
  logic       no_frame;
  logic       no_slots;
  logic       resolved;
  logic       admitted;

  // column 0 has no left neighbour and column 127 no right one, the carry bit keeps them from matching a tag
  assign band = r0_row[9:3];
  assign column = r0_col[9:3];
  assign need_left = ~r0_column_left[7];
  assign need_right = r0_need_right;

  always_comb begin
    for (int p = 0; p < 3; p++) begin
      band_hit[p] = win_valid[p] & (win_band[p] == band);
      at_left[p] = band_hit[p] & ({1'b0, win_col[p]} == r0_column_left);
      at_centre[p] = band_hit[p] & (win_col[p] == column);
      at_right[p] = band_hit[p] & ({1'b0, win_col[p]} == r0_column_right) & need_right;
    end
  end

  assign targets = at_left | at_centre | at_right;
  assign window_complete = (~need_left | (|at_left)) & (|at_centre) & (~need_right | (|at_right));
  assign outside = r0_outside;
  assign no_frame = ~frame_active & ~r0_first;
  assign no_slots = (slot_en == 3'd0);
  assign resolved = no_frame | outside | no_slots | window_complete | r0_forced;
  assign admitted = ~r0_first | r0_started;

  // issue
  logic [3:0] outstanding;
  logic [2:0] issue_status;
  logic [2:0] issue_targets;

  assign issue = (state == RUN) & r0_valid & admitted & resolved & ~outstanding[3];

  always_comb begin
    if (no_frame) begin
      issue_status = 3'd1;
    end else if (outside) begin
      issue_status = 3'd2;
    end else if (r0_forced) begin
      issue_status = r0_forced_status;
    end else begin
      issue_status = 3'd0;
    end
  end

  assign issue_targets = (no_frame | outside | r0_forced) ? 3'd0 : targets;
  assign order_event = issue & ((issue_status == 3'd2) | (issue_status == 3'd4));

  // issue and rsp_pop arrive late, so they only select a precomputed count
  logic [3:0] outstanding_up;
  logic [3:0] outstanding_down;

  assign outstanding_up = outstanding + 4'd1;
  assign outstanding_down = outstanding - 4'd1;

  always_ff @(posedge clk) begin
    if (reset) begin
      outstanding <= 4'd0;
    end else if (issue & ~rsp_pop) begin
      outstanding <= outstanding_up;
    end else if (~issue & rsp_pop) begin
      outstanding <= outstanding_down;
    end
  end

  // r1 to r4
  logic       r1_valid;
  logic       r3_valid;
  logic [2:0] r1_status;
  logic [2:0] r2_status;
  logic [2:0] r3_status;
  logic [5:0] r1_role;
  logic [7:0] position_code [3];

  // left {r, x+16}, centre {r, x+8}, right {r, x}
  always_comb begin
    for (int p = 0; p < 3; p++) begin
      position_code[p] = {r0_row[2:0], at_left[p], at_centre[p], r0_col[2:0]};
    end
  end

  // each position's target is registered once per reference, so a copy drives only the 64 comparators of
  // one reference; synthesis must keep the equal registers
  always_ff @(posedge clk) begin
    if (reset) begin
      r1_valid <= 1'b0;
      r2_valid <= 1'b0;
      r3_valid <= 1'b0;
      r4_valid <= 1'b0;
      tgt_en <= 9'd0;
    end else begin
      r1_valid <= issue;
      r2_valid <= r1_valid;
      r3_valid <= r2_valid;
      r4_valid <= r3_valid;
      for (int r = 0; r < 3; r++) begin
        for (int p = 0; p < 3; p++) begin
          tgt_en[3*r+p] <= issue & issue_targets[p];
        end
      end
    end

    for (int r = 0; r < 3; r++) begin
      for (int p = 0; p < 3; p++) begin
        tgt_code[8*(3*r+p)+7 -: 8] <= position_code[p];
      end
    end

    r1_status <= issue_status;
    r2_status <= r1_status;
    r3_status <= r2_status;
    r4_status <= r3_status;
    r2_role <= r1_role;

    for (int p = 0; p < 3; p++) begin
      r1_role[2*p+1 -: 2] <= {~at_left[p] & ~at_centre[p], at_centre[p]};
    end
  end

  // search evaluation, registered per ring slot
  logic [2:0] eval_match [8];
  logic [2:0] eval_held;
  logic [2:0] eval_held_bad;
  logic [2:0] eval_have;
  logic       eval_need_left;
  logic       eval_need_right;
  logic [1:0] eval_free_pos;
  logic       eval_right;
  logic       eval_later_first;
  logic       eval_head_valid;
  logic       eval_head_superseded;
  logic       eval_head_needed;
  logic       eval_head_kept;
  logic       eval_head_left;
  logic       eval_full;
  logic       eval_offer;
  logic [7:0] eval_retirable;

  logic [7:0] live;
  logic [7:0] active;
  logic [7:0] in_band;
  logic [2:0] match [8];
  logic [2:0] match_any;
  logic [2:0] match_bad;
  logic [7:0] right_of;
  logic [7:0] later_first;
  logic [1:0] free_pos;
  logic [5:0] pair;
  logic [7:0] pair_left;
  logic [7:0] keep_high;
  logic [5:0] keep_pair;
  logic [7:0] keep_first;
  logic [7:0] keep_last;
  logic [7:0] kept;
  logic [7:0] retirable;
  logic [7:0] right_limit;
  logic [7:0] left_limit;
  logic [7:0] head_col;

  // kept region of a 128 x 128 superblock: both bands of the pair, columns 2*pair-1 to 2*pair+2
  assign pair = column[6:1];
  assign pair_left = {1'b0, pair, 1'b0};
  assign keep_high = pair_left + 8'd2;

  // the same region for the check of every place, registered to keep its load off r0; r0 stands still
  // from DRAIN through the whole search
  always_ff @(posedge clk) begin
    keep_pair <= pair;
    keep_first <= {1'b0, pair, 1'b0} - 8'd1;
    keep_last <= {1'b0, pair, 1'b0} + 8'd2;
  end

  // bounds of the needed and kept columns; a record is left of them when its column + 1 is below left_limit
  assign right_limit = frame_sb128 ? keep_high : (need_right ? r0_column_right : {1'b0, column});
  assign left_limit = frame_sb128 ? pair_left : {1'b0, column};

  always_comb begin
    for (int s = 0; s < 8; s++) begin
      active[s] = (slot_frame[s] == frame_id);
      in_band[s] = frame_sb128 ? (slot_band[s][6:1] == band[6:1]) : (slot_band[s] == band);
      live[s] = slot_ready[s] & ~slot_superseded[s] & active[s] & (slot_band[s] == band);
      match[s][0] = live[s] & ({1'b0, slot_col[s]} == r0_column_left);
      match[s][1] = live[s] & (slot_col[s] == column);
      match[s][2] = live[s] & need_right & ({1'b0, slot_col[s]} == r0_column_right);
      right_of[s] = slot_ready[s] & active[s] & in_band[s] & ({1'b0, slot_col[s]} > right_limit);
      later_first[s] = slot_ready[s] & slot_first[s] & ~active[s];

      // the kept columns as equalities, the carry bit of keep_first and keep_last stands for no column
      kept[s] = frame_sb128 & active[s] & in_band[s] & ((slot_col[s][6:1] == keep_pair) | ({1'b0, slot_col[s]} == keep_first) | ({1'b0, slot_col[s]} == keep_last));

      // a record of the active frame that the request neither needs nor keeps: in a legal order a needed
      // record that has not arrived comes before every record that only later requests read, so no later
      // request reads it
      retirable[s] = slot_ready[s] & (slot_superseded[s] | ((match[s] == 3'd0) & ~kept[s] & active[s]));
    end

    match_any = 3'd0;
    match_bad = 3'd0;
    for (int s = 0; s < 8; s++) begin
      match_any = match_any | match[s];
      match_bad = match_bad | (match[s] & {3{slot_error[s] | (slot_mask[s] != slot_en)}});
    end

    if (~targets[0]) begin
      free_pos = 2'd0;
    end else if (~targets[1]) begin
      free_pos = 2'd1;
    end else begin
      free_pos = 2'd2;
    end
  end

  assign head_col = {1'b0, slot_col[head]};

  always_ff @(posedge clk) begin
    if (state == EVAL) begin
      for (int s = 0; s < 8; s++) begin
        eval_match[s] <= match[s];
      end
      eval_held <= match_any;
      eval_held_bad <= match_bad;
      eval_have <= {|at_right, |at_centre, |at_left};
      eval_need_left <= need_left;
      eval_need_right <= need_right;
      eval_free_pos <= free_pos;
      eval_right <= |right_of;
      eval_later_first <= |later_first;
      eval_head_valid <= (arrival_count != 4'd0);
      eval_head_superseded <= slot_superseded[head];
      eval_head_needed <= |match[head];
      eval_head_kept <= frame_sb128 & active[head] & in_band[head] & (head_col + 8'd1 >= pair_left) & (head_col <= keep_high);
      eval_head_left <= active[head] & in_band[head] & (head_col + 8'd1 < left_limit);
      eval_full <= (arrival_count == 4'd8);
      eval_offer <= offer_seen;
      eval_retirable <= retirable;
    end
  end

  // search decision
  logic [2:0] needed;
  logic [2:0] lacking;
  logic [2:0] absent;
  logic       stop_bad;
  logic       stop_order;
  logic [2:0] load_roles;
  logic [1:0] load_role;
  logic [2:0] load_slot;
  logic       head_retire;
  logic       full_retire;
  logic [7:0] retire_first;
  logic [7:0] retire_from;
  logic [2:0] retire_choice;

  always_comb begin
    needed = {eval_need_right, 1'b1, eval_need_left};
    lacking = needed & ~eval_have;
    absent = needed & ~eval_held;
    load_roles = lacking & eval_held;

    if (load_roles[0]) begin
      load_role = 2'd0;
    end else if (load_roles[1]) begin
      load_role = 2'd1;
    end else begin
      load_role = 2'd2;
    end

    load_slot = 3'd0;
    for (int s = 7; s >= 0; s--) begin
      if ((eval_match[s] & load_roles & ~(load_roles - 3'd1)) != 3'd0) begin
        load_slot = 3'(s);
      end
    end
  end

  // ends of the search ahead of any load: a dropped or foreign needed record, then a needed record
  // that a legal stream can no longer bring
  assign stop_bad = ((needed & eval_held_bad) != 3'd0);
  assign stop_order = (absent != 3'd0) & (eval_right | eval_later_first);

  // superseded copy, or not needed nor kept and either passed by a needed record, left of the request,
  // or blocking a full ring; the last case lets the stream pass the unread tail of a band or tile
  assign head_retire = eval_head_valid & (eval_head_superseded | (~eval_head_needed & ~eval_head_kept & ((|eval_held) | eval_head_left | eval_full)));

  // with every place complete and a needed record absent, the oldest record that the request neither needs
  // nor keeps goes, wherever it stands, since a needed or kept head would hold the stream back
  assign full_retire = eval_full & (eval_retirable != 8'd0);

  // queue positions from the retired record on: the head, else the oldest retirable record
  always_comb begin
    retire_first[0] = head_retire | (eval_full & eval_retirable[arrival[0]]);
    for (int i = 1; i < 8; i++) begin
      retire_first[i] = eval_full & eval_retirable[arrival[i]];
    end

    retire_from[0] = retire_first[0];
    for (int i = 1; i < 8; i++) begin
      retire_from[i] = retire_from[i - 1] | retire_first[i];
    end

    retire_choice = arrival[0];
    for (int i = 7; i > 0; i--) begin
      if (retire_from[i] & ~retire_from[i - 1]) begin
        retire_choice = arrival[i];
      end
    end
  end

  // frame start
  logic head_aligned;

  assign head_aligned = slot_first[head] & (slot_frame[head] == frame_id);
  assign activate = (state == FRAME) & pending_valid;

  always_comb begin
    state_next = state;
    case (state)
      RUN: begin
        if (r0_valid & r0_first & ~r0_started) begin
          state_next = DRAIN;
        end else if (r0_valid & admitted & ~resolved) begin
          state_next = DRAIN;
        end
      end
      DRAIN: begin
        if (~(r1_valid | r2_valid | r3_valid | r4_valid)) begin
          state_next = admitted ? EVAL : FRAME;
        end
      end
      FRAME: begin
        if (pending_valid) begin
          state_next = START;
        end
      end
      START: begin
        state_next = (slot_en != 3'd0) ? ALIGN : RUN;
      end
      ALIGN: begin
        if (arrival_count != 4'd0) begin
          state_next = head_aligned ? RUN : RETIRE;
        end
      end
      EVAL: begin
        state_next = DECIDE;
      end
      DECIDE: begin
        if (lacking == 3'd0) begin
          state_next = RUN;
        end else if (stop_bad | stop_order) begin
          state_next = RUN;
        end else if (load_roles != 3'd0) begin
          state_next = LOAD;
        end else if (head_retire | full_retire) begin
          state_next = RETIRE;
        end else if (eval_full & eval_offer) begin
          state_next = RUN;
        end else begin
          state_next = EVAL;
        end
      end
      RETIRE: begin
        state_next = admitted ? EVAL : ALIGN;
      end
      default: begin
        if (write_valid & (write_base == LAST_BASE)) begin
          state_next = EVAL;
        end
      end
    endcase
  end

  // the retired record, registered ahead of RETIRE: the head at a frame start, else the search's choice
  logic [2:0] retire_slot;
  logic [7:0] retire_shift;

  always_ff @(posedge clk) begin
    if (state == DECIDE) begin
      retire_slot <= retire_choice;
      retire_shift <= retire_from;
    end else if (state == ALIGN) begin
      retire_slot <= head;
      retire_shift <= 8'hFF;
    end
  end

  logic [2:0] release_slot_window;

  assign slot_release = (state == RETIRE) ? (8'd1 << retire_slot) : 8'd0;

  always_comb begin
    for (int p = 0; p < 3; p++) begin
      release_slot_window[p] = (state == RETIRE) & (win_ring_slot[p] == retire_slot);
    end
  end

  // load start
  logic       load_start;
  logic       search_end;
  logic [6:0] load_column;
  logic [1:0] load_pos;

  assign load_start = (state == DECIDE) & (state_next == LOAD);
  assign search_end = (state == DECIDE) & (state_next == RUN) & (lacking != 3'd0);

  always_comb begin
    case (load_role)
      2'd0:    load_column = r0_column_left[6:0];
      2'd1:    load_column = column;
      default: load_column = r0_column_right[6:0];
    endcase
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      state <= RUN;
      frame_active <= 1'b0;
      frame_id <= 3'd0;
      r0_started <= 1'b0;
      r0_forced <= 1'b0;
      win_valid <= 3'd0;
    end else begin
      state <= state_next;

      if (r0_load) begin
        r0_started <= 1'b0;
      end else if ((state == START) & (slot_en == 3'd0)) begin
        r0_started <= 1'b1;
      end else if ((state == ALIGN) & (arrival_count != 4'd0) & head_aligned) begin
        r0_started <= 1'b1;
      end

      if (r0_load) begin
        r0_forced <= 1'b0;
      end else if (search_end) begin
        r0_forced <= 1'b1;
      end

      if (activate) begin
        frame_active <= 1'b1;
      end

      if ((state == START) & (slot_en != 3'd0)) begin
        frame_id <= frame_id + 3'd1;
      end

      for (int p = 0; p < 3; p++) begin
        if (activate | release_slot_window[p] | (load_start & (load_pos == 2'(p)))) begin
          win_valid[p] <= 1'b0;
        end else if ((state == LOAD) & (state_next == EVAL) & (lane_pos == 2'(p))) begin
          win_valid[p] <= 1'b1;
        end
      end
    end

    // a dropped or foreign record ends the search with 3, every other end with 4
    if (search_end) begin
      r0_forced_status <= stop_bad ? 3'd3 : 3'd4;
    end

    for (int p = 0; p < 3; p++) begin
      if (load_start & (load_pos == 2'(p))) begin
        win_band[p] <= band;
        win_col[p] <= load_column;
        win_ring_slot[p] <= load_slot;
      end
    end
  end

  assign load_pos = eval_free_pos;

  // ring slot state
  logic [7:0] alloc_onehot;
  logic [7:0] done_onehot;

  assign alloc_onehot = {7'd0, alloc_valid} << alloc_slot;
  assign done_onehot = {7'd0, done_valid} << done_slot;

  always_ff @(posedge clk) begin
    if (reset) begin
      slot_busy <= 8'd0;
      slot_ready <= 8'd0;
      arrival_count <= 4'd0;
    end else begin
      slot_busy <= (slot_busy | alloc_onehot) & ~slot_release;
      slot_ready <= (slot_ready | done_onehot) & ~slot_release;
      arrival_count <= arrival_count + 4'(done_valid) - 4'(state == RETIRE);
    end

    // a full ring whose every record is needed or kept ends its search once a record waits to enter
    offer_seen <= offer_held;

    // a later copy of the same record supersedes the earlier one
    for (int s = 0; s < 8; s++) begin
      if (done_onehot[s]) begin
        slot_superseded[s] <= 1'b0;
        slot_band[s] <= done_band;
        slot_col[s] <= done_col;
        slot_first[s] <= done_first;
        slot_frame[s] <= done_frame;
        slot_error[s] <= done_error;
        slot_mask[s] <= done_mask;
      end else if (done_valid & slot_ready[s] & (slot_frame[s] == done_frame) & (slot_band[s] == done_band) & (slot_col[s] == done_col)) begin
        slot_superseded[s] <= 1'b1;
      end
    end
  end

  // arrival queue
  logic [3:0] push_index;

  assign push_index = (state == RETIRE) ? arrival_count - 4'd1 : arrival_count;

  always_ff @(posedge clk) begin
    for (int i = 0; i < 8; i++) begin
      if (done_valid & (push_index == 4'(i))) begin
        arrival[i] <= done_slot;
      end else if ((state == RETIRE) & retire_shift[i] & (i < 7)) begin
        arrival[i] <= arrival[(i + 1) % 8];
      end
    end
  end

  // load sequencer
  logic       load_active;
  logic [6:0] load_count;
  logic [2:0] load_ring_slot;
  logic [7:0] load_index;
  logic [1:0] load_ref;
  logic [7:0] lane_index;
  logic [1:0] lane_ref;

  assign load_index = 8'(load_count * 7'(LANES));
  assign load_ref = load_index[7:6];
  assign load_read = load_active;
  assign load_addr = {load_ring_slot, load_index[5:2]};

  always_comb begin
    for (int m = 0; m < 6; m++) begin
      if (LANES == 4) begin
        load_ren[m] = load_active & (load_ref == 2'(m / 2));
      end else begin
        load_ren[m] = load_active & ({load_ref, load_index[1]} == 3'(m));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      load_active <= 1'b0;
      lane_valid <= 1'b0;
    end else begin
      if (load_start) begin
        load_active <= 1'b1;
      end else if (load_count == LOAD_LAST) begin
        load_active <= 1'b0;
      end
      lane_valid <= load_active;
    end

    if (load_start) begin
      load_count <= 7'd0;
      load_ring_slot <= load_slot;
      lane_pos <= load_pos;
    end else if (load_active) begin
      load_count <= load_count + 7'd1;
    end

    lane_index <= load_index;
  end

  // lane inputs, aligned with the read data
  assign lane_ref = lane_index[7:6];
  assign lane_base = lane_index;
  assign lane_macro = (LANES == 4) ? {lane_ref, 1'b0} : {lane_ref, lane_index[1]};
  logic [6:0] lane_band;
  logic [6:0] lane_col;

  always_comb begin
    case (lane_pos)
      2'd1: begin
        lane_band = win_band[1];
        lane_col = win_col[1];
      end
      2'd2: begin
        lane_band = win_band[2];
        lane_col = win_col[2];
      end
      default: begin
        lane_band = win_band[0];
        lane_col = win_col[0];
      end
    endcase
  end

  assign lane_src_y = {lane_band, lane_index[5:3]};
  assign lane_src_x = {lane_col, lane_index[2:0]};

  // setup of the reference being read, registered beside the read data
  always_ff @(posedge clk) begin
    case (load_ref)
      2'd1: begin
        lane_en <= slot_en[1];
        lane_sign <= slot_sign[1];
        lane_cur_dist <= slot_cur_dist[15:8];
        lane_ref_dist <= slot_ref_dist[111:56];
      end
      2'd2: begin
        lane_en <= slot_en[2];
        lane_sign <= slot_sign[2];
        lane_cur_dist <= slot_cur_dist[23:16];
        lane_ref_dist <= slot_ref_dist[167:112];
      end
      default: begin
        lane_en <= slot_en[0];
        lane_sign <= slot_sign[0];
        lane_cur_dist <= slot_cur_dist[7:0];
        lane_ref_dist <= slot_ref_dist[55:0];
      end
    endcase
  end

endmodule
