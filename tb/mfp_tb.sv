module mfp_tb;
  import mfp_model_pkg::*;
  import mfp_tb_pkg::*;

  logic         vclk = 1'b0;
  logic         vrst_n = 1'b0;
  logic [127:0] ms_tdata = '0;
  logic         ms_tvalid = 1'b0;
  logic         ms_tready;
  logic         ms_tlast = 1'b0;
  logic [16:0]  ms_tuser = '0;
  logic         req_valid = 1'b0;
  logic         req_ready;
  logic [9:0]   req_row = '0;
  logic [9:0]   req_col = '0;
  logic         req_first = 1'b0;
  logic         rsp_valid;
  logic         rsp_ready = 1'b0;
  logic [31:0]  rsp_data;
  logic         ring_clk = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic         ring_in_valid = 1'b0;
  logic [7:0]   ring_in_data = '0;
  logic         ring_out_valid;
  logic [7:0]   ring_out_data;
  logic         scan_en = 1'b0;
  logic         scan_mode = 1'b0;
  logic [11:0]  scan_in = '0;
  logic [11:0]  scan_out;

  mfp dut (
    .vclk           (vclk),
    .vrst_n         (vrst_n),
    .ms_tdata       (ms_tdata),
    .ms_tvalid      (ms_tvalid),
    .ms_tready      (ms_tready),
    .ms_tlast       (ms_tlast),
    .ms_tuser       (ms_tuser),
    .req_valid      (req_valid),
    .req_ready      (req_ready),
    .req_row        (req_row),
    .req_col        (req_col),
    .req_first      (req_first),
    .rsp_valid      (rsp_valid),
    .rsp_ready      (rsp_ready),
    .rsp_data       (rsp_data),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // settings

  string test_name = "workload";
  int    seed = 1;
  real   vclk_period = 1.0;
  real   ring_half = 5.0;
  string scenario = "start";
  int    errors = 0;
  int    checks = 0;
  bit    trace = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 40)
      $display("ERROR %0.1f ns edge %0d [%s] %s", $realtime, vedge, scenario, message);
  endfunction

  function automatic void check(bit condition, string message);
    checks++;
    if (!condition) fail(message);
  endfunction

  // edge counts and the specification's reset timing

  longint vedge = 0;
  longint redge = 0;
  logic   v_sync1 = 1'b1;
  logic   v_sync2 = 1'b1;
  logic   v_dist = 1'b1;
  logic   v_gate = 1'b1;
  logic   r_sync1 = 1'b1;
  logic   r_sync2 = 1'b1;
  logic   r_dist = 1'b1;
  logic   r_gate = 1'b1;
  logic   v_dist_seen = 1'b1;
  bit     v_armed = 0;
  bit     r_armed = 0;
  longint vrst_rise_edge = -100;
  longint ring_rise_edge = -100;
  longint progress_edge = 0;

  always @(posedge vclk) begin
    vedge <= vedge + 1;
    v_sync1 <= vrst_n;
    v_sync2 <= v_sync1;
    v_dist <= v_sync2;
    v_gate <= v_dist;
  end

  always @(posedge ring_clk) begin
    redge <= redge + 1;
    r_sync1 <= ring_rst_n;
    r_sync2 <= r_sync1;
    r_dist <= r_sync2;
    r_gate <= r_dist;
  end

  // request driver state

  request_t req_q [$];
  request_t req_now;
  bit       req_busy = 0;
  bit       req_drop = 0;
  int       req_wait = 0;
  int       req_gap_pct = 0;
  bit       req_hold = 0;
  bit       watch_first_request = 0;
  longint   first_request_edge = -1;
  request_t fly_req [$];
  longint   fly_acc [$];
  int       accepted_requests = 0;
  int       max_in_flight = 0;

  // stream driver state

  beat_t    ms_q [$];
  beat_t    ms_now;
  bit       ms_busy = 0;
  bit       ms_drop = 0;
  int       ms_wait = 0;
  int       ms_gap_pct = 0;
  longint   ms_stop_at = -1;
  longint   beats_accepted = 0;
  bit       watch_first_beat = 0;
  longint   first_beat_edge = -1;
  longint   record_arrival [int];

  // response monitor state

  int          rsp_ready_pct = 100;
  bit          rsp_bursty = 0;
  int          rsp_burst = 0;
  bit          rsp_level = 1;
  bit          rsp_seen = 0;
  longint      rsp_present = 0;
  logic [31:0] rsp_seen_data = '0;
  bit          rsp_low_at [1024] = '{default: 1'b0};
  int          responses = 0;
  int          lost_requests = 0;
  bit          last_choice = 0;

  request_t    prev_req;
  longint      prev_present = 0;
  bit          prev_valid = 0;
  bit          prev_status = 0;
  request_t    answered_req;
  bit          answered_valid = 0;

  // figures

  bit     stats_on = 0;
  longint eligible_cycles = 0;
  longint eligible_taken = 0;
  int     worst_latency = -1;
  int     uncontended = 0;
  int     load_wait_max = -1;
  int     load_wait_min = -1;
  int     load_samples = 0;

  frame_c frame_table [int];
  int     frame_serial = 0;

  // ring driver and monitor state

  typedef struct packed {
    logic       valid;
    logic [7:0] data;
    logic       mark;
  } ring_byte_t;

  ring_byte_t ring_q [$];
  logic       ring_prev_valid = 1'b0;
  logic [7:0] ring_prev_data = '0;
  longint     ring_start_edge = -1;
  int         ring_index = 0;
  bit         ring_open = 0;
  logic [7:0] ring_byte0 = '0;
  logic [7:0] ring_byte1 = '0;
  int         ring_result_count = 0;
  int         ring_result_value = 0;
  int         ring_result_addr = 0;
  realtime    ring_mark_time = 0;
  logic [7:0] shadow [256];
  int         reg_addr [$];
  int         reg_value [$];
  bit         commit_done = 1;
  bit         ring_on_vclk = 0;
  int         ring_results [$];
  int         ring_result_addrs [$];

  // subsets of needed records

  function automatic bit needs_within(request_t a, request_t b);
    if (a.frame != b.frame) return 0;
    if (a.needs_none) return 1;
    if (b.needs_none) return 0;
    return a.band == b.band && a.col_low >= b.col_low && a.col_high <= b.col_high;
  endfunction

  function automatic bit ready_high(longint from_edge, longint to_edge);
    if (from_edge < 0) from_edge = 0;
    if (to_edge - from_edge >= 1000) return 0;
    for (longint e = from_edge; e <= to_edge; e++)
      if (rsp_low_at[int'(e % 1024)]) return 0;
    return 1;
  endfunction

  // vclk side, once per cycle at the falling edge

  always @(negedge vclk) begin
    vclk_step();
  end

  task automatic vclk_step();
    bit quiet;
    quiet = !v_dist || !v_gate;
    if (quiet) v_armed = 1;
    if (v_armed && quiet) begin
      if (req_ready !== 1'b0 || ms_tready !== 1'b0 || rsp_valid !== 1'b0)
        fail($sformatf("ready or valid not low in reset: req_ready %b ms_tready %b rsp_valid %b",
                       req_ready, ms_tready, rsp_valid));
      if (v_dist_seen && !v_dist) reset_scoreboard();
    end
    v_dist_seen = v_dist;
    if (!v_armed) return;
    if (vrst_n === 1'b1 && vedge == vrst_rise_edge + 4) begin
      check(req_ready === 1'b1, "req_ready did not rise at the fourth edge after vrst_n rose");
      check(ms_tready === 1'b1, "ms_tready did not rise at the fourth edge after vrst_n rose");
    end
    rsp_ready = next_rsp_ready();
    rsp_low_at[int'((vedge + 1) % 1024)] = !rsp_ready;
    drive_requests(quiet);
    drive_stream(quiet);
    watch_responses(quiet);
  endtask

  task automatic reset_scoreboard();
    lost_requests += fly_req.size();
    fly_req.delete();
    fly_acc.delete();
    rsp_seen = 0;
    prev_valid = 0;
    answered_valid = 0;
  endtask

  task automatic drive_requests(bit quiet);
    bit eligible;
    if (req_drop) begin
      req_busy = 0;
      req_drop = 0;
    end
    if (!req_busy && !req_hold && req_q.size() > 0) begin
      if (req_q[0].after_record != 0 && !record_arrival.exists(int'(req_q[0].after_record))) begin
        req_wait = 0;
      end else if (req_q[0].pause > 0) begin
        req_wait = int'(req_q[0].pause);
        req_q[0].pause = 0;
        req_q[0].after_record = 0;
      end else if (req_wait > 0) begin
        req_wait--;
      end else begin
        req_now = req_q.pop_front();
        req_busy = 1;
      end
    end
    req_valid = req_busy;
    if (req_busy) begin
      req_row = req_now.row;
      req_col = req_now.col;
      req_first = req_now.first;
    end else begin
      req_row = 10'(rand32());
      req_col = 10'(rand32());
      req_first = rand32() % 2;
    end

    // request rate: the offered request and those ahead need only what the last answer had
    if (stats_on && req_busy && rsp_ready && answered_valid && !req_now.first) begin
      eligible = !word_is_error(answered_req.expected) && !word_is_error(req_now.expected) &&
                 needs_within(req_now, answered_req);
      foreach (fly_req[i]) if (fly_req[i].first || !needs_within(fly_req[i], answered_req)) eligible = 0;
      if (eligible) begin
        eligible_cycles++;
        if (req_ready === 1'b1) eligible_taken++;
      end
    end

    if (req_busy && req_ready === 1'b1 && !quiet) begin
      fly_req.push_back(req_now);
      fly_acc.push_back(vedge + 1);
      accepted_requests++;
      if (fly_req.size() > max_in_flight) max_in_flight = fly_req.size();
      progress_edge = vedge;
      if (watch_first_request) begin
        first_request_edge = vedge + 1;
        watch_first_request = 0;
      end
      req_busy = 0;
      req_wait = 0;
      while (req_wait < 20 && chance(req_gap_pct)) req_wait++;
    end
  endtask

  task automatic drive_stream(bit quiet);
    if (ms_drop) begin
      ms_busy = 0;
      ms_drop = 0;
    end
    if (!ms_busy && ms_q.size() > 0 && (ms_stop_at < 0 || beats_accepted < ms_stop_at)) begin
      if (ms_wait > 0) begin
        ms_wait--;
      end else begin
        ms_now = ms_q.pop_front();
        ms_busy = 1;
      end
    end
    ms_tvalid = ms_busy;
    if (ms_busy) begin
      ms_tdata = ms_now.data;
      ms_tuser = ms_now.user;
      ms_tlast = ms_now.last;
    end else begin
      ms_tdata = {rand32(), rand32(), rand32(), rand32()};
      ms_tuser = 17'(rand32());
      ms_tlast = rand32() % 2;
    end
    if (ms_busy && ms_tready === 1'b1 && !quiet) begin
      beats_accepted++;
      progress_edge = vedge;
      if (ms_now.last) record_arrival[int'(ms_now.record)] = vedge + 1;
      if (watch_first_beat) begin
        first_beat_edge = vedge + 1;
        watch_first_beat = 0;
      end
      ms_busy = 0;
      ms_wait = 0;
      while (ms_wait < 12 && chance(ms_gap_pct)) ms_wait++;
    end
  endtask

  function automatic bit next_rsp_ready();
    if (!rsp_bursty) return chance(rsp_ready_pct);
    if (rsp_burst == 0) begin
      rsp_level = !rsp_level;
      rsp_burst = rsp_level ? urange(1, 24) : urange(1, 40);
    end
    rsp_burst--;
    return rsp_level;
  endfunction

  task automatic watch_responses(bit quiet);
    if (rsp_valid === 1'b1 && !quiet) begin
      if (!rsp_seen) begin
        rsp_seen = 1;
        rsp_present = vedge;
        rsp_seen_data = rsp_data;
      end else if (rsp_data !== rsp_seen_data) begin
        fail($sformatf("rsp_data changed from %08h to %08h while waiting for rsp_ready", rsp_seen_data, rsp_data));
      end
      if (rsp_ready) begin
        take_response(rsp_data, rsp_present);
        rsp_seen = 0;
      end
    end else begin
      if (rsp_seen && !quiet) fail("rsp_valid fell before the transfer");
      rsp_seen = 0;
    end
  endtask

  task automatic take_response(logic [31:0] word, longint present);
    request_t request;
    longint accepted;
    int latency;
    bit prev_clean;
    bit calm;
    int new_column;
    int new_count;
    frame_c frame;

    responses++;
    progress_edge = vedge;
    if (fly_req.size() == 0) begin
      fail($sformatf("response %08h without an accepted request", word));
      return;
    end
    request = fly_req.pop_front();
    accepted = fly_acc.pop_front();
    latency = int'(present - accepted);

    checks++;
    if (trace)
      $display("%0.1f ns [%s] row %0d col %0d first %0d accepted %0d presented %0d: %08h, expected %08h",
               $realtime, scenario, request.row, request.col, request.first, accepted, present, word, request.expected);
    if (word === request.expected) begin
      last_choice = 0;
    end else if (request.either && word === request.alternative) begin
      last_choice = 1;
    end else begin
      fail($sformatf("request row %0d col %0d first %0d accepted at edge %0d: expected %08h%s, got %08h",
                     request.row, request.col, request.first, accepted, request.expected,
                     request.either ? $sformatf(" or %08h", request.alternative) : "", word));
    end
    if (request.max_latency != 0 && latency > int'(request.max_latency))
      fail($sformatf("request row %0d col %0d accepted at edge %0d answered after %0d cycles, at most %0d expected",
                     request.row, request.col, accepted, latency, request.max_latency));

    // uncontended: nothing new needed, not held behind the previous answer, rsp_ready high
    prev_clean = prev_valid && !request.first && prev_req.frame == request.frame &&
                 !word_is_error(prev_req.expected) && !word_is_error(request.expected) &&
                 !prev_status && !word_is_error(word);
    calm = ready_high(accepted - 8, present) && prev_present <= accepted + 4;
    if (prev_clean && calm && needs_within(request, prev_req)) begin
      uncontended++;
      if (latency > worst_latency) worst_latency = latency;
      if (latency > 5)
        fail($sformatf("uncontended request row %0d col %0d accepted at edge %0d answered after %0d cycles",
                       request.row, request.col, accepted, latency));
    end

    // one load: one needed column that the previous request did not need, already held
    if (prev_clean && calm && !request.needs_none && !prev_req.needs_none && request.band == prev_req.band) begin
      new_count = 0;
      new_column = -1;
      for (int c = int'(request.col_low); c <= int'(request.col_high); c++)
        if (c < int'(prev_req.col_low) || c > int'(prev_req.col_high)) begin
          new_count++;
          new_column = c;
        end
      if (new_count == 1 && frame_table.exists(int'(request.frame))) begin
        frame = frame_table[int'(request.frame)];
        if (frame.record_of.exists(int'(request.band) * 128 + new_column) &&
            record_arrival.exists(frame.record_of[int'(request.band) * 128 + new_column]) &&
            record_arrival[frame.record_of[int'(request.band) * 128 + new_column]] < accepted) begin
          load_samples++;
          if (latency - 5 > load_wait_max) load_wait_max = latency - 5;
          if (load_wait_min < 0 || latency - 5 < load_wait_min) load_wait_min = latency - 5;
          // the previous request held three columns in the window, so this one loads
          if (int'(prev_req.col_high) - int'(prev_req.col_low) == 2)
            check(latency - 5 >= LOAD_CYCLES,
                  $sformatf("request row %0d col %0d answered %0d cycles after acceptance, a load takes %0d",
                            request.row, request.col, latency, LOAD_CYCLES));
        end
      end
    end

    prev_req = request;
    prev_present = present;
    prev_valid = 1;
    prev_status = word_is_error(word);
    answered_req = request;
    answered_valid = 1;
  endtask

  // ring side, once per ring cycle at the falling edge

  always @(negedge ring_clk) begin
    ring_step();
  end

  task automatic ring_step();
    bit quiet;
    bit active;
    ring_byte_t next;
    if (ring_on_vclk) return;
    quiet = !r_dist || !r_gate;
    active = r_gate;
    if (quiet) r_armed = 1;

    if (r_armed) begin
      if (!active) begin
        ring_open = 0;
      end else if (ring_prev_valid) begin
        ring_index = (ring_open && ring_index < 2) ? ring_index + 1 : 0;
        ring_open = 1;
        if (ring_index == 0) ring_byte0 = ring_prev_data;
        if (ring_index == 1) ring_byte1 = ring_prev_data;
      end else begin
        ring_open = 0;
      end

      if (quiet) begin
        if (ring_out_valid !== 1'b0) fail("ring_out_valid not low in ring reset");
      end else if (ring_out_valid !== ring_prev_valid) begin
        fail($sformatf("ring_out_valid %b, expected %b one ring cycle after the input", ring_out_valid, ring_prev_valid));
      end else if (ring_prev_valid) begin
        if (ring_open && ring_index == 2 && ring_byte0 == {1'b0, 7'(NODE_ID)}) begin
          ring_result_value = int'(ring_out_data);
          ring_result_addr = int'(ring_byte1);
          ring_result_count++;
          ring_results.push_back(ring_result_value);
          ring_result_addrs.push_back(ring_result_addr);
          progress_edge = vedge;
        end else if (ring_out_data !== ring_prev_data) begin
          fail($sformatf("ring byte %02h passed as %02h", ring_prev_data, ring_out_data));
        end
      end
    end

    next = '0;
    next.data = 8'(rand32());
    // bytes wait while the node is in reset, the first one is then sampled at the fourth edge
    if (ring_q.size() > 0 && redge >= ring_start_edge && r_dist) next = ring_q.pop_front();
    if (next.mark) ring_mark_time = $realtime;
    ring_in_valid = next.valid;
    ring_in_data = next.data;
    ring_prev_valid = next.valid;
    ring_prev_data = next.data;
  endtask

  // ring transactions

  task automatic ring_push(logic valid, int data, bit mark = 0);
    ring_byte_t b;
    b.valid = valid;
    b.data = 8'(data);
    b.mark = mark;
    ring_q.push_back(b);
  endtask

  task automatic ring_idle(int count);
    repeat (count) ring_push(0, rand32());
  endtask

  task automatic ring_packet(bit write, int node, int addr, int data, int gap = 1);
    ring_push(1, {write, 7'(node)});
    ring_push(1, addr);
    ring_push(1, data);
    ring_idle(gap);
  endtask

  task automatic ring_write(int addr, int data);
    ring_packet(1, NODE_ID, addr, data);
    shadow[addr] = 8'(data);
  endtask

  task automatic ring_drain();
    int t;
    t = 0;
    while (ring_q.size() > 0) begin
      @(posedge ring_clk);
      t++;
      if (t > 20000) begin
        fail("ring queue does not drain");
        end_test();
      end
    end
    repeat (2) @(posedge ring_clk);
  endtask

  task automatic ring_read(int addr, output int value);
    int results_before;
    int t;
    results_before = ring_result_count;
    ring_packet(0, NODE_ID, addr, rand32());
    t = 0;
    while (ring_result_count == results_before) begin
      @(posedge ring_clk);
      t++;
      if (t > 2000) begin
        fail($sformatf("no read result for address %02h", addr));
        end_test();
      end
    end
    if (ring_result_addr != addr) fail($sformatf("read result for address %02h, expected %02h", ring_result_addr, addr));
    value = ring_result_value;
  endtask

  task automatic ring_expect(int addr, int expected, string what);
    int value;
    ring_read(addr, value);
    check(value == expected, $sformatf("%s: register %02h reads %02h, expected %02h", what, addr, value, expected));
  endtask

  task automatic setup_registers(frame_setup_t s);
    int w;
    int h;
    reg_addr.delete();
    reg_value.delete();
    w = int'(s.w8) - 1;
    h = int'(s.h8) - 1;
    reg_addr.push_back(ADDR_FRAME_W_LO);
    reg_value.push_back(w & 'hff);
    reg_addr.push_back(ADDR_FRAME_W_HI);
    reg_value.push_back(w >> 8);
    reg_addr.push_back(ADDR_FRAME_H_LO);
    reg_value.push_back(h & 'hff);
    reg_addr.push_back(ADDR_FRAME_H_HI);
    reg_value.push_back(h >> 8);
    reg_addr.push_back(ADDR_FRAME_CTRL);
    reg_value.push_back(int'(s.sb128));
    for (int k = 0; k < 3; k++) begin
      reg_addr.push_back('h10 + 16 * k);
      reg_value.push_back({s.slot[k].negative, s.slot[k].enable});
      reg_addr.push_back('h11 + 16 * k);
      reg_value.push_back(int'(s.slot[k].cur_dist));
      for (int f = 1; f <= 7; f++) begin
        reg_addr.push_back('h11 + 16 * k + f);
        reg_value.push_back(int'(s.slot[k].ref_dist[f]));
      end
    end
  endtask

  task automatic write_setup(frame_setup_t s);
    setup_registers(s);
    foreach (reg_addr[i])
      if (shadow[reg_addr[i]] != 8'(reg_value[i])) ring_write(reg_addr[i], reg_value[i]);
  endtask

  task automatic clear_shadow();
    foreach (shadow[i]) shadow[i] = '0;
  endtask

  task automatic wait_commit_done(int limit_ring_cycles, output bit done);
    int value;
    int spent;
    done = 0;
    spent = 0;
    while (!done && spent < limit_ring_cycles) begin
      ring_read(ADDR_RING_STATUS, value);
      if ((value & 1) == 0) done = 1;
      else begin
        repeat (8) @(posedge ring_clk);
        spent += 16;
      end
    end
    if (done) check((value & 'h6) == 0, $sformatf("RING_STATUS %02h after a commit", value));
  endtask

  task automatic commit_frames(frame_c frames [$]);
    bit done;
    commit_done = 0;
    foreach (frames[i]) begin
      write_setup(frames[i].setup);
      ring_write(ADDR_COMMIT, 0);
      wait_commit_done(20000, done);
      if (!done) fail($sformatf("commit of frame %0d does not complete", frames[i].serial));
    end
    commit_done = 1;
  endtask

  // frames

  function automatic frame_c new_frame(int w8, int h8, bit sb128, logic [2:0] enables, int motion, int distance);
    frame_c f;
    frame_serial++;
    f = new(frame_serial, w8, h8, sb128, enables);
    f.random_distances(distance);
    f.random_motion(motion);
    f.compute();
    frame_table[frame_serial] = f;
    return f;
  endfunction

  task automatic queue_stream(frame_c f);
    foreach (f.beats[i]) ms_q.push_back(f.beats[i]);
  endtask

  task automatic queue_requests(frame_c f);
    foreach (f.requests[i]) req_q.push_back(f.requests[i]);
  endtask

  task automatic queue_request(request_t r);
    req_q.push_back(r);
  endtask

  task automatic wait_answered(int limit);
    int t;
    t = 0;
    while (req_q.size() > 0 || req_busy || fly_req.size() > 0) begin
      @(posedge vclk);
      t++;
      if (t > limit) begin
        fail($sformatf("%0d requests queued and %0d accepted are unanswered after %0d cycles",
                       req_q.size() + int'(req_busy), fly_req.size(), limit));
        end_test();
      end
    end
  endtask

  task automatic launch_frames(frame_c frames [$], bit with_stream = 1);
    foreach (frames[i]) begin
      if (with_stream) queue_stream(frames[i]);
      queue_requests(frames[i]);
    end
    commit_done = 0;
    fork
      commit_frames(frames);
    join_none
    #1;
  endtask

  task automatic wait_commits();
    int t;
    t = 0;
    while (!commit_done) begin
      @(posedge vclk);
      t++;
      if (t > 100000) begin
        fail("commits do not finish");
        end_test();
      end
    end
  endtask

  task automatic run_frames(frame_c frames [$]);
    int planned;
    int records;
    planned = 0;
    records = 0;
    foreach (frames[i]) begin
      planned += frames[i].requests.size();
      records += frames[i].record_count;
    end
    launch_frames(frames);
    wait_answered(20000 + 20 * planned + 400 * records);
    wait_commits();
    $display("[%s] %0d frames, %0d requests answered, %0d errors so far", scenario, frames.size(), planned, errors);
  endtask

  // resets

  task automatic vrst_pulse(real low_ns);
    vrst_n = 1'b0;
    #(low_ns);
    vrst_n = 1'b1;
    vrst_rise_edge = vedge;
  endtask

  task automatic ring_pulse(real low_ns);
    ring_rst_n = 1'b0;
    clear_shadow();
    #(low_ns);
    ring_rst_n = 1'b1;
    ring_rise_edge = redge;
  endtask

  // pin changes land between clock edges
  task automatic vclk_offset();
    @(posedge vclk);
    #(vclk_period * (0.15 + 0.7 * real'(urange(0, 999)) / 1000.0));
  endtask

  task automatic ring_offset();
    @(posedge ring_clk);
    #(2.0 * ring_half * (0.15 + 0.7 * real'(urange(0, 999)) / 1000.0));
  endtask

  task automatic flush_traffic();
    req_q.delete();
    req_drop = 1;
    ms_q.delete();
    ms_drop = 1;
    ms_stop_at = -1;
  endtask

  task automatic expect_first_accesses(bit request, bit beat);
    int t;
    t = 0;
    while (((request && first_request_edge < 0) || (beat && first_beat_edge < 0)) && t < 200) begin
      @(posedge vclk);
      t++;
    end
    if (request) check(first_request_edge == vrst_rise_edge + 5,
                       $sformatf("first request after vrst_n accepted at edge %0d, expected %0d",
                                 first_request_edge, vrst_rise_edge + 5));
    if (beat) check(first_beat_edge == vrst_rise_edge + 5,
                    $sformatf("first stream beat after vrst_n accepted at edge %0d, expected %0d",
                              first_beat_edge, vrst_rise_edge + 5));
  endtask

  task automatic start_watching(bit request, bit beat);
    first_request_edge = -1;
    first_beat_edge = -1;
    watch_first_request = request;
    watch_first_beat = beat;
  endtask

  // a read packet whose first byte is sampled at the fourth ring edge after ring_rst_n rose
  task automatic first_ring_read(int addr, int expected);
    int value;
    ring_start_edge = ring_rise_edge + 3;
    ring_read(addr, value);
    check(value == expected, $sformatf("first read after ring_rst_n: %02h reads %02h, expected %02h", addr, value, expected));
    ring_start_edge = -1;
  endtask

  // a request presented from the cycle after the internal reset became active
  task automatic access_in_reset(int row, int col);
    #(3.6 * vclk_period);
    start_watching(1, 0);
    status_one_request(row, col);
  endtask

  task automatic status_one_request(int row, int col);
    request_t r;
    r = '0;
    r.row = 10'(row);
    r.col = 10'(col);
    r.first = 0;
    r.expected = status_word(1);
    r.needs_none = 1;
    req_q.push_back(r);
  endtask

  task automatic end_test();
    $display("summary: test %s seed %0d, %0d requests accepted, %0d responses, %0d lost to vrst_n, %0d beats, %0d checks, %0d errors",
             test_name, seed, accepted_requests, responses, lost_requests, beats_accepted, checks, errors);
    $display("latency: worst uncontended %0d cycles over %0d requests, wait for one load %0d to %0d over %0d, at most %0d requests in flight",
             worst_latency, uncontended, load_wait_min, load_wait_max, load_samples, max_in_flight);
    if (errors == 0 && checks > 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("%0d errors in test %s", errors, test_name);
    end
    $finish;
  endtask

  // watchdog

  initial begin
    forever begin
      #(20000.0);
      if (v_armed && vedge - progress_edge > 30000) begin
        fail($sformatf("no transfer since edge %0d", progress_edge));
        end_test();
      end
    end
  end

  // workload: sustained requests over whole frames, all slots enabled

  task automatic test_workload();
    frame_c frames [$];
    frame_c f;
    scenario = "workload";
    ms_gap_pct = 3;
    req_gap_pct = 0;
    rsp_ready_pct = 100;
    for (int i = 0; i < 2; i++) begin
      f = new_frame(64, 32, 0, 3'b111, MOTION_SMOOTH, DIST_TYPICAL);
      f.build_stream();
      f.plan_sb64(0, 0, 0);
      frames.push_back(f);
    end
    stats_on = 1;
    run_frames(frames);
    stats_on = 0;
    check(eligible_cycles > 0, "no cycle qualified for the request rate");
    check(load_samples > 0, "no request qualified for the load wait");
    $display("FIGURE request_rate_pct %0d", eligible_cycles > 0 ? int'((eligible_taken * 100) / eligible_cycles) : 0);
    $display("FIGURE worst_latency_cycles %0d", worst_latency);
    $display("FIGURE load_cycles %0d", load_wait_max);
  endtask

  // record order: skipped columns, tiles, narrow, odd and largest sizes

  task automatic test_order();
    frame_c frames [$];
    frame_c f;
    scenario = "order";
    ms_gap_pct = 10;
    req_gap_pct = 10;
    rsp_ready_pct = 90;

    // first superblock intra, then column 1 followed by column 9, last two of the frame intra
    f = new_frame(96, 16, 0, 3'b101, MOTION_RANDOM, DIST_RANDOM);
    f.skip[0] = 1;
    for (int c = 2; c <= 8; c++) f.skip[c] = 1;
    f.skip[11] = 1;
    f.skip[128 + 3] = 1;
    f.skip[128 + 4] = 1;
    f.skip[128 + 10] = 1;
    f.skip[128 + 11] = 1;
    f.build_stream();
    f.plan_sb64(5, 0, 1);
    frames.push_back(f);

    // two tile columns, every band and tile edge visited
    f = new_frame(80, 20, 0, 3'b111, MOTION_RANDOM, DIST_TYPICAL);
    f.tile_start.push_back(5);
    f.build_stream();
    f.plan_sb64(4, 0, 1);
    frames.push_back(f);

    // 64 pixels wide
    f = new_frame(8, 24, 0, 3'b010, MOTION_RANDOM, DIST_RANDOM);
    f.build_stream();
    f.plan_sb64(8, 0, 1);
    frames.push_back(f);

    // partial columns and bands, random skips
    f = new_frame(21, 13, 0, 3'b011, MOTION_RANDOM, DIST_RANDOM);
    f.build_stream();
    f.plan_sb64(6, 20, 1);
    frames.push_back(f);

    // three tiles, skips at tile edges
    f = new_frame(72, 16, 0, 3'b110, MOTION_RANDOM, DIST_TYPICAL);
    f.tile_start.push_back(3);
    f.tile_start.push_back(6);
    f.skip[2] = 1;
    f.skip[3] = 1;
    f.skip[128 + 6] = 1;
    f.skip[128 + 8] = 1;
    f.build_stream();
    f.plan_sb64(3, 0, 1);
    frames.push_back(f);
    run_frames(frames);
    frames.delete();

    // largest width and height
    scenario = "order-largest";
    ms_gap_pct = 0;
    req_gap_pct = 0;
    rsp_ready_pct = 100;
    f = new_frame(1024, 8, 0, 3'b100, MOTION_RANDOM, DIST_RANDOM);
    f.build_stream();
    f.plan_sb64(1, 0, 1);
    frames.push_back(f);
    f = new_frame(8, 544, 0, 3'b001, MOTION_RANDOM, DIST_RANDOM);
    f.build_stream();
    f.plan_sb64(1, 0, 1);
    frames.push_back(f);
    run_frames(frames);
    frames.delete();

    // six intra superblocks at the end of a band leave five unread records behind the window
    scenario = "order-band-tail";
    ms_gap_pct = 5;
    req_gap_pct = 5;
    rsp_ready_pct = 95;
    f = new_frame(96, 16, 0, 3'b001, MOTION_RANDOM, DIST_TYPICAL);
    for (int c = 6; c < 12; c++) f.skip[c] = 1;
    f.build_stream();
    f.plan_sb64(3, 0, 1);
    frames.push_back(f);
    run_frames(frames);
  endtask

  // 128 x 128 superblocks

  task automatic test_sb128();
    frame_c frames [$];
    frame_c f;
    scenario = "sb128";
    ms_gap_pct = 8;
    req_gap_pct = 10;
    rsp_ready_pct = 90;

    f = new_frame(48, 32, 1, 3'b111, MOTION_RANDOM, DIST_TYPICAL);
    f.build_stream();
    f.plan_sb128(QUAD_RASTER, 4, 0);
    frames.push_back(f);

    // PARTITION_VERT_A: top left, bottom left, then the right half
    f = new_frame(48, 32, 1, 3'b111, MOTION_RANDOM, DIST_TYPICAL);
    f.build_stream();
    f.plan_sb128(QUAD_VERT_A, 4, 0);
    frames.push_back(f);

    // any order inside the superblock, odd band and column counts
    f = new_frame(40, 24, 1, 3'b011, MOTION_RANDOM, DIST_RANDOM);
    f.build_stream();
    f.plan_sb128(QUAD_MIXED, 3, 0);
    frames.push_back(f);

    // skipped quadrants, the first superblock's among them
    f = new_frame(64, 32, 1, 3'b101, MOTION_RANDOM, DIST_RANDOM);
    f.skip[0] = 1;
    f.skip[1] = 1;
    f.skip[128 + 5] = 1;
    f.skip[3 * 128 + 7] = 1;
    f.build_stream();
    f.plan_sb128(QUAD_RANDOM, 3, 10);
    frames.push_back(f);
    run_frames(frames);
    frames.delete();

    // two tile columns: eight records of a superblock at each band pair change
    scenario = "sb128-tiles";
    f = new_frame(64, 20, 1, 3'b101, MOTION_RANDOM, DIST_TYPICAL);
    f.tile_start.push_back(4);
    f.build_stream();
    f.plan_sb128(QUAD_RANDOM, 3, 0);
    frames.push_back(f);
    run_frames(frames);
  endtask

  // back-to-back requests across every column change, random rsp_ready

  task automatic test_backpressure();
    frame_c frames [$];
    frame_c f;
    scenario = "backpressure-steady";
    ms_gap_pct = 20;
    req_gap_pct = 0;
    rsp_ready_pct = 50;
    f = new_frame(48, 16, 0, 3'b011, MOTION_RANDOM, DIST_TYPICAL);
    f.build_stream();
    f.plan_sb64(3, 0, 1);
    frames.push_back(f);
    f = new_frame(40, 24, 0, 3'b111, MOTION_RANDOM, DIST_TYPICAL);
    f.build_stream();
    f.plan_sb64(1, 0, 0);
    frames.push_back(f);
    run_frames(frames);
    frames.delete();

    scenario = "backpressure-bursts";
    rsp_bursty = 1;
    req_gap_pct = 25;
    ms_gap_pct = 5;
    f = new_frame(48, 16, 0, 3'b111, MOTION_RANDOM, DIST_RANDOM);
    f.build_stream();
    f.plan_sb64(20, 0, 1);
    frames.push_back(f);
    f = new_frame(32, 32, 1, 3'b110, MOTION_RANDOM, DIST_TYPICAL);
    f.build_stream();
    f.plan_sb128(QUAD_RANDOM, 4, 0);
    frames.push_back(f);
    run_frames(frames);
    frames.delete();

    scenario = "backpressure-slow-stream";
    rsp_bursty = 0;
    rsp_ready_pct = 85;
    req_gap_pct = 0;
    ms_gap_pct = 60;
    f = new_frame(40, 16, 0, 3'b100, MOTION_RANDOM, DIST_TYPICAL);
    f.build_stream();
    f.plan_sb64(6, 0, 1);
    frames.push_back(f);
    run_frames(frames);
  endtask

  // consecutive frames with other slot sets, the stream running ahead

  task automatic add_outside(frame_c f, int count);
    int row;
    int col;
    for (int i = 0; i < count; i++) begin
      if (chance(50)) begin
        row = urange(8 * f.nb, 1023);
        col = urange(0, 1023);
      end else begin
        row = urange(0, 1023);
        col = urange(8 * f.nc + 8, 1023);
      end
      if (col > 1023) col = 1023;
      f.add_request(row, col);
    end
  endtask

  task automatic test_frames();
    frame_c frames [$];
    frame_c f;
    logic [2:0] sets [$] = '{3'b111, 3'b010, 3'b000, 3'b101, 3'b100, 3'b000, 3'b000, 3'b011, 3'b110, 3'b001, 3'b111};
    int widths [$] = '{24, 16, 24, 8, 32, 24, 16, 24, 16, 40, 24};
    int heights [$] = '{16, 16, 16, 24, 8, 16, 8, 24, 16, 8, 16};
    scenario = "frames";
    ms_gap_pct = 2;
    req_gap_pct = 15;
    rsp_ready_pct = 90;
    foreach (sets[i]) begin
      f = new_frame(widths[i], heights[i], 0, sets[i], MOTION_RANDOM, DIST_RANDOM);
      f.build_stream();
      if (i == 1 || i == 8) begin
        // a frame that needs no vector still gets its frame start
        f.add_request(urange(0, f.h8 - 1), urange(0, f.w8 - 1));
      end else begin
        f.plan_sb64(5, 0, 1);
        add_outside(f, 2);
      end
      frames.push_back(f);
    end
    run_frames(frames);
    repeat (8) @(posedge ring_clk);
    ring_expect(ADDR_STREAM_STATUS, 'h10, "requests outside the frame");
  endtask

  // values: distances and components at and beyond their limits, ties, overwrites

  task automatic aim_landing(frame_c f, int s, int y, int x, int row_units, int col_units);
    // with CUR_DIST 1 and REF_DIST 1 the projection is the vector itself
    if (f.setup.slot[s].negative) begin
      row_units = -row_units;
      col_units = -col_units;
    end
    f.saved[saved_index(f.setup, s, y, x)] =
        make_entry(1, 64 * row_units + (row_units >= 0 ? urange(0, 63) : -urange(0, 63)),
                      64 * col_units + (col_units >= 0 ? urange(0, 63) : -urange(0, 63)));
  endtask

  task automatic aim_edges(frame_c f);
    for (int s = 0; s < 3; s++) begin
      f.setup.slot[s].negative = rand32() % 2;
      f.setup.slot[s].cur_dist = 8'(1);
      f.setup.slot[s].ref_dist[1] = 8'(1);
    end
    for (int s = 0; s < 3; s++)
      for (int y = 0; y < f.h8; y++)
        for (int x = 0; x < f.w8; x++)
          aim_landing(f, s, y, x,
                      pick('{8 * (y / 8), 8 * (y / 8) - 1, 8 * (y / 8) + 7, 8 * (y / 8) + 8, f.h8 - 1, f.h8, y}) - y,
                      pick('{8 * (x / 8) - 8, 8 * (x / 8) - 9, 8 * (x / 8) + 15, 8 * (x / 8) + 16, f.w8 - 1, f.w8, 0, -1}) - x);
    f.compute();
  endtask

  // sources of the last two columns land on and just beyond the right frame edge and the
  // right end of their column range, so each landing depends on which of the two limits is nearer
  task automatic aim_right(frame_c f);
    int left;
    for (int s = 0; s < 3; s++) begin
      f.setup.slot[s].negative = rand32() % 2;
      f.setup.slot[s].cur_dist = 8'(1);
      f.setup.slot[s].ref_dist[1] = 8'(1);
    end
    for (int s = 0; s < 3; s++)
      for (int y = 0; y < f.h8; y++)
        for (int x = 0; x < f.w8; x++) begin
          left = 8 * (x / 8);
          if (x / 8 + 2 < f.nc)
            aim_landing(f, s, y, x, 0, urange(-9, 9));
          else
            aim_landing(f, s, y, x, pick('{0, 0, 8 * (y / 8) + 7 - y, 8 * (y / 8) - y}),
                        pick('{f.w8 - 1, f.w8, f.w8 - 2, left + 15, left + 16, left + 14, x}) - x);
        end
    f.compute();
  endtask

  // within each group of eight sources (one row of one column of one slot) the entries land
  // in pairs, each pair on a cell of its own, so the group priority is seen for every pair of
  // entry positions. A band carries one slot, and the pairing rotates over the columns.
  task automatic aim_pairs(frame_c f);
    int partner [8];
    int pair_of [8];
    int cells [$];
    int round;
    int pairs;
    int target;
    int j;
    int swap;
    int s;
    for (int k = 0; k < 3; k++) begin
      f.setup.slot[k].negative = 0;
      f.setup.slot[k].cur_dist = 8'(1);
      f.setup.slot[k].ref_dist[1] = 8'(1);
    end
    foreach (f.saved[i]) f.saved[i] = make_entry(0, 0, 0);
    for (int b = 0; b < f.nb; b++) begin
      s = b % 3;
      for (int c = 0; c < f.nc; c++) begin
        // round-robin pairing of entries 0 to 7
        round = ((b / 3) * f.nc + c) % 7;
        partner[7] = round;
        partner[round] = 7;
        for (int k = 1; k < 4; k++) begin
          partner[(round + k) % 7] = (round - k + 7) % 7;
          partner[(round - k + 7) % 7] = (round + k) % 7;
        end
        pairs = 0;
        for (int e = 0; e < 8; e++)
          if (e < partner[e]) begin
            pair_of[e] = pairs;
            pair_of[partner[e]] = pairs;
            pairs++;
          end
        cells.delete();
        for (int i = 0; i < 64; i++) cells.push_back(i);
        for (int i = 63; i > 0; i--) begin
          j = urange(0, i);
          swap = cells[i];
          cells[i] = cells[j];
          cells[j] = swap;
        end
        for (int r = 0; r < 8; r++)
          for (int e = 0; e < 8; e++) begin
            target = cells[4 * r + pair_of[e]];
            aim_landing(f, s, 8 * b + r, 8 * c + e, target / 8 - r, target % 8 - e);
          end
      end
    end
    f.compute();
  endtask

  // components whose product with the distances lies within two of the point where the
  // rounded projection moves to the next unit, so the landing depends on its lowest bits
  task automatic aim_rounding(frame_c f);
    int numerators [$];
    int found_dist [$];
    int found_mv [$];
    int found_unit [$];
    int choice [$];
    int count [32];
    int numerator;
    int distance;
    int boundary;
    int reference;
    int k;
    int row;
    int col;
    foreach (count[n]) count[n] = 0;
    for (int n = 1; n < 32; n++)
      for (int d = 1; d < 32; d++)
        for (int u = 1; u < 16; u++) begin
          boundary = (u << 20) - 8192;
          for (int p = boundary - 2; p <= boundary + 1; p++)
            if (p % (n * DIV_MULT[d]) == 0 && p / (n * DIV_MULT[d]) <= 4095) count[n]++;
        end
    for (int n = 1; n < 32; n++) if (count[n] >= 3) numerators.push_back(n);
    for (int s = 0; s < 3; s++) begin
      numerator = pick(numerators);
      f.setup.slot[s].negative = rand32() % 2;
      f.setup.slot[s].cur_dist = 8'(chance(50) ? -numerator : numerator);
      found_dist.delete();
      found_mv.delete();
      found_unit.delete();
      for (int d = 1; d < 32; d++)
        for (int u = 1; u < 16; u++) begin
          boundary = (u << 20) - 8192;
          for (int p = boundary - 2; p <= boundary + 1; p++)
            if (p % (numerator * DIV_MULT[d]) == 0 && p / (numerator * DIV_MULT[d]) <= 4095) begin
              found_dist.push_back(d);
              found_mv.push_back(p / (numerator * DIV_MULT[d]));
              found_unit.push_back(u);
            end
        end
      // up to seven distances, one for each reference frame
      choice.delete();
      foreach (found_dist[i]) begin
        k = -1;
        foreach (choice[j]) if (found_dist[choice[j]] == found_dist[i]) k = j;
        if (k < 0 && choice.size() < 7) choice.push_back(i);
      end
      for (int f2 = 1; f2 <= 7; f2++)
        f.setup.slot[s].ref_dist[f2] = 8'(found_dist[choice[(f2 - 1) % choice.size()]]);
      for (int y = 0; y < f.h8; y++)
        for (int x = 0; x < f.w8; x++) begin
          reference = urange(1, 7);
          distance = int'($signed(f.setup.slot[s].ref_dist[reference]));
          k = -1;
          foreach (found_dist[i]) if (found_dist[i] == distance && (k < 0 || chance(40))) k = i;
          col = found_mv[k];
          row = 0;
          if (chance(30)) begin
            foreach (found_dist[i]) if (found_dist[i] == distance && found_unit[i] <= 7 && chance(50)) row = found_mv[i];
          end
          f.saved[saved_index(f.setup, s, y, x)] = make_entry(reference, chance(50) ? -row : row, chance(50) ? -col : col);
        end
    end
    f.compute();
  endtask

  // distances over their whole range, with vectors scaled so that most sources still land
  task automatic aim_scaled(frame_c f);
    int numerator;
    int denominator;
    int reference;
    int row;
    int col;
    for (int s = 0; s < 3; s++) begin
      f.setup.slot[s].negative = rand32() % 2;
      f.setup.slot[s].cur_dist = 8'(urange(1, 31) * (chance(50) ? -1 : 1));
      for (int k = 1; k <= 7; k++) f.setup.slot[s].ref_dist[k] = 8'(urange(1, 31));
    end
    for (int s = 0; s < 3; s++)
      for (int y = 0; y < f.h8; y++)
        for (int x = 0; x < f.w8; x++) begin
          reference = urange(1, 7);
          numerator = int'($signed(f.setup.slot[s].cur_dist));
          denominator = int'($signed(f.setup.slot[s].ref_dist[reference]));
          row = (64 * urange(-7, 7) + urange(-63, 63)) * denominator / numerator;
          col = (64 * urange(-12, 12) + urange(-63, 63)) * denominator / numerator;
          f.saved[saved_index(f.setup, s, y, x)] = make_entry(reference, clip3(-4095, 4095, row), clip3(-4095, 4095, col));
        end
    f.compute();
  endtask

  task automatic test_values();
    frame_c frames [$];
    frame_c f;
    int curs [$] = '{45, -100, 32, -32, 31, -31, 127, -128, 0};
    int edge_widths [$] = '{21, 12, 40, 9, 30};
    scenario = "values";
    ms_gap_pct = 5;
    req_gap_pct = 5;
    rsp_ready_pct = 95;

    f = new_frame(24, 16, 0, 3'b111, MOTION_EXTREME, DIST_EXTREME);
    f.plan_sb64(-1, 0, 0);
    f.build_stream();
    frames.push_back(f);

    for (int i = 0; i < 3; i++) begin
      f = new_frame(24, 16, 0, 3'b111, MOTION_RANDOM, DIST_RANDOM);
      for (int s = 0; s < 3; s++) begin
        f.setup.slot[s].cur_dist = 8'(curs[3 * i + s]);
        f.setup.slot[s].negative = (i + s) % 2;
        f.setup.slot[s].ref_dist[1] = 8'(0);
        f.setup.slot[s].ref_dist[2] = 8'(1);
        f.setup.slot[s].ref_dist[3] = 8'(31);
        f.setup.slot[s].ref_dist[4] = 8'(32);
        f.setup.slot[s].ref_dist[5] = 8'(-1);
        f.setup.slot[s].ref_dist[6] = 8'(urange(2, 30));
        f.setup.slot[s].ref_dist[7] = 8'(i == 2 ? 64 : 17);
      end
      f.compute();
      f.plan_sb64(-1, 0, 0);
      f.build_stream();
      frames.push_back(f);
    end

    // ties inside a slot and overwrites across slots
    f = new_frame(24, 16, 0, 3'b111, MOTION_RANDOM, DIST_TYPICAL);
    for (int s = 0; s < 3; s++) begin
      f.setup.slot[s].negative = 0;
      f.setup.slot[s].cur_dist = 8'(1);
      f.setup.slot[s].ref_dist[1] = 8'(1);
    end
    for (int y = 0; y < 16; y++)
      for (int x = 0; x < 24; x++) begin
        // slot 0 converges on two targets per band, slot 1 on one, slot 2 partly
        aim_landing(f, 0, y, x, (8 * (y / 8) + 3) - y, ((x < 12) ? 5 : 17) - x);
        if (x % 3 != 0) aim_landing(f, 1, y, x, (8 * (y / 8) + 3) - y, 17 - x);
        if (x % 2 == 0) aim_landing(f, 2, y, x, 0, 0);
      end
    f.compute();
    f.plan_sb64(-1, 0, 0);
    f.build_stream();
    frames.push_back(f);

    // landings on and just beyond the edges of the band, the column range and the frame
    f = new_frame(29, 21, 0, 3'b111, MOTION_RANDOM, DIST_TYPICAL);
    aim_edges(f);
    f.plan_sb64(-1, 0, 0);
    f.build_stream();
    frames.push_back(f);

    // sign of every component, limits of the saved range, reserved bit
    f = new_frame(24, 16, 0, 3'b101, MOTION_EXTREME, DIST_TYPICAL);
    for (int y = 0; y < 16; y++)
      for (int x = 0; x < 24; x++) begin
        f.saved[saved_index(f.setup, 0, y, x)] =
            make_entry(urange(1, 7), pick('{4095, -4095, 4096, -4096, 0, 8191, -8192}), pick('{4095, -4095, 4096, -4096, 0, -1}));
        f.saved[saved_index(f.setup, 2, y, x)] = make_entry(urange(0, 7), urange(-64, 64), urange(-600, 600));
      end
    f.setup.slot[0].cur_dist = 8'(1);
    f.setup.slot[0].negative = 1;
    for (int k = 1; k <= 7; k++) f.setup.slot[0].ref_dist[k] = 8'(31);
    f.compute();
    f.plan_sb64(-1, 0, 0);
    f.build_stream();
    frames.push_back(f);
    foreach (frames[i]) $display("[%s] frame %0d: %0d of %0d positions hit", scenario, frames[i].serial, frames[i].hits(), frames[i].w8 * frames[i].h8);
    value_coverage(frames);
    run_frames(frames);
    frames.delete();

    // every entry lands on its own position, so each word of both memories of a slot is read
    // back, after beats that were written on consecutive cycles
    scenario = "values-readback";
    ms_gap_pct = 0;
    f = new_frame(64, 24, 0, 3'b111, MOTION_RANDOM, DIST_TYPICAL);
    for (int k = 0; k < 3; k++) begin
      f.setup.slot[k].negative = rand32() % 2;
      f.setup.slot[k].cur_dist = 8'(1);
      f.setup.slot[k].ref_dist[1] = 8'(1);
    end
    for (int k = 0; k < 3; k++)
      for (int y = 0; y < 24; y++)
        for (int x = 0; x < 64; x++)
          if (y / 8 == k) aim_landing(f, k, y, x, 0, 0);
          else f.saved[saved_index(f.setup, k, y, x)] = make_entry(0, urange(-4095, 4095), urange(-4095, 4095));
    f.compute();
    check(f.hits() == 64 * 24, "bench: read-back frame does not hit every position");
    f.plan_sb64(0, 0, 0);
    f.build_stream();
    frames.push_back(f);
    run_frames(frames);
    frames.delete();
    ms_gap_pct = 5;

    // group priority for every pair of entries, and the product over the distances
    scenario = "values-groups";
    f = new_frame(64, 72, 0, 3'b111, MOTION_RANDOM, DIST_TYPICAL);
    aim_pairs(f);
    f.plan_sb64(0, 0, 0);
    f.build_stream();
    frames.push_back(f);
    for (int i = 0; i < 3; i++) begin
      f = new_frame(32, 16, 0, 3'b111, MOTION_RANDOM, DIST_TYPICAL);
      aim_scaled(f);
      f.plan_sb64(-1, 0, 0);
      f.build_stream();
      frames.push_back(f);
    end
    foreach (frames[i]) $display("[%s] frame %0d: %0d of %0d positions hit", scenario, frames[i].serial, frames[i].hits(), frames[i].w8 * frames[i].h8);
    run_frames(frames);
    frames.delete();

    // projections on the rounding boundary of the landing unit
    scenario = "values-rounding";
    for (int i = 0; i < 4; i++) begin
      f = new_frame(32, 16, 0, 3'b111, MOTION_RANDOM, DIST_TYPICAL);
      aim_rounding(f);
      // 569 * 27 * Div_Mult[24] lies two below the point where the landing moves to unit 10,
      // and no other legal component and distances come one or two below such a point
      if (i == 3) begin
        f.setup.slot[2].cur_dist = 8'(chance(50) ? -27 : 27);
        for (int k = 1; k <= 7; k++) f.setup.slot[2].ref_dist[k] = 8'(24);
        for (int y = 0; y < f.h8; y++)
          for (int x = 0; x < f.w8; x++)
            f.saved[saved_index(f.setup, 2, y, x)] = make_entry(urange(1, 7), 0, chance(50) ? -569 : 569);
        f.compute();
      end
      f.plan_sb64(-1, 0, 0);
      f.build_stream();
      frames.push_back(f);
    end
    foreach (frames[i]) $display("[%s] frame %0d: %0d of %0d positions hit", scenario, frames[i].serial, frames[i].hits(), frames[i].w8 * frames[i].h8);
    run_frames(frames);
    frames.delete();

    // right frame edge one to eight units into the last column, and on a column boundary
    scenario = "values-right-edge";
    foreach (edge_widths[i]) begin
      f = new_frame(edge_widths[i], 8 + 4 * (i % 2), 0, 3'b111, MOTION_RANDOM, DIST_TYPICAL);
      aim_right(f);
      f.plan_sb64(-1, 0, 0);
      f.build_stream();
      frames.push_back(f);
    end
    run_frames(frames);
  endtask

  // the expected words must contain the cases that the scenario is about
  task automatic value_coverage(frame_c frames [$]);
    int offset_one;
    int offset_max;
    int limit_row;
    int limit_col;
    int negative_row;
    int negative_col;
    logic [31:0] word;
    offset_one = 0;
    offset_max = 0;
    limit_row = 0;
    limit_col = 0;
    negative_row = 0;
    negative_col = 0;
    foreach (frames[i])
      foreach (frames[i].requests[k]) begin
        word = frames[i].requests[k].expected;
        if (!word[31]) continue;
        if (word[30:26] == 1) offset_one++;
        if (word[30:26] == 31) offset_max++;
        if (word[25:13] == 13'd4095 || word[25:13] == 13'h1001) limit_row++;
        if (word[12:0] == 13'd4095 || word[12:0] == 13'h1001) limit_col++;
        if (word[25]) negative_row++;
        if (word[12]) negative_col++;
      end
    $display("[%s] expected hits: offset 1 %0d, offset 31 %0d, row at 4095 %0d, column at 4095 %0d, negative row %0d, negative column %0d",
             scenario, offset_one, offset_max, limit_row, limit_col, negative_row, negative_col);
    check(offset_one > 0 && offset_max > 0 && limit_row > 0 && limit_col > 0 && negative_row > 0 && negative_col > 0,
          "value scenarios miss a case");
  endtask

  // record check, status codes and STREAM_STATUS

  task automatic bad_record(frame_c f, int band, int column, int rule, int bit_index = 0, int beat = 1);
    beat_t b;
    logic [3:0] slots;
    bit well_formed;
    f.record_beats(band, column, f.record_count == 0, f.enables());
    case (rule)
      1: f.scratch[5].user[15:9] = f.scratch[5].user[15:9] + 1;
      2: f.scratch[20].user[8:2] = f.scratch[20].user[8:2] ^ 7'h01;
      3: f.scratch[9].user[16] = ~f.scratch[9].user[16];
      4: f.scratch.delete(3);
      5: begin
        b = f.scratch[10];
        f.scratch.insert(10, b);
      end
      6: begin
        // first run moved behind the second
        for (int k = 0; k < 16; k++) begin
          b = f.scratch.pop_front();
          b.last = 0;
          f.scratch.push_back(b);
        end
        foreach (f.scratch[i]) f.scratch[i].last = (i == f.scratch.size() - 1);
      end
      7: for (int k = 16; k < 32; k++) f.scratch[k].user[1:0] = 2'd3;
      8: f.scratch[7].last = 1'b1;
      9: f.scratch[beat].user[9 + bit_index] = ~f.scratch[beat].user[9 + bit_index];
      10: f.scratch[beat].user[2 + bit_index] = ~f.scratch[beat].user[2 + bit_index];
      11: for (int k = 0; k < 16; k++) f.scratch[k].user[1:0] = 2'd3;
      12: f.scratch[20].user[1:0] = f.scratch[36].user[1:0];
      13: for (int k = 16; k < 32; k++) f.scratch[k].user[1:0] = f.scratch[0].user[1:0];
      14: f.scratch[f.scratch.size() - 1].user[16] = ~f.scratch[0].user[16];
      default: ;
    endcase
    if (rule != 8) begin
      well_formed = record_well_formed(f.scratch, slots);
      check(!well_formed, $sformatf("bench: rule %0d record is well formed", rule));
    end
    f.push_scratch(1);
  endtask

  task automatic test_errors();
    frame_c frames [$];
    frame_c f;
    frame_c g;
    int back;
    int held;
    int gap;
    int base;
    scenario = "errors-no-frame";
    ms_gap_pct = 5;
    req_gap_pct = 10;
    rsp_ready_pct = 90;
    status_one_request(0, 0);
    status_one_request(3, 7);
    status_one_request(517, 1000);
    wait_answered(1000);
    repeat (8) @(posedge ring_clk);
    ring_expect(ADDR_STREAM_STATUS, 0, "status 1 sets no error");

    // one malformed record per rule, the end of band 1 among them
    scenario = "errors-record-check";
    f = new_frame(64, 24, 0, 3'b011, MOTION_RANDOM, DIST_TYPICAL);
    for (int b2 = 0; b2 < 3; b2++)
      for (int c = 0; c < 8; c++) begin
        case (b2 * 8 + c)
          2: bad_record(f, b2, c, 1);
          5: bad_record(f, b2, c, 2);
          8: bad_record(f, b2, c, 3);
          11: bad_record(f, b2, c, 4);
          15: bad_record(f, b2, c, 5);
          18: bad_record(f, b2, c, 6);
          21: bad_record(f, b2, c, 7);
          default: f.add_record(b2, c);
        endcase
      end
    f.plan_sb64(3, 0, 1);
    frames.push_back(f);
    run_frames(frames);
    frames.delete();
    repeat (8) @(posedge ring_clk);
    ring_expect(ADDR_STREAM_STATUS, 7, "seven malformed records");

    // malformed first record, missing ms_tlast, ms_tlast inside a run, a request outside the frame
    scenario = "errors-first-and-last";
    f = new_frame(32, 16, 0, 3'b111, MOTION_RANDOM, DIST_TYPICAL);
    bad_record(f, 0, 0, 3);
    f.add_record(0, 1);
    f.record_beats(0, 2, 0, f.enables());
    f.scratch[f.scratch.size() - 1].last = 1'b0;
    f.push_scratch(1);
    f.record_beats(0, 2, 0, f.enables());
    f.push_scratch(1);
    f.add_record(0, 3);
    f.add_record(1, 0);
    bad_record(f, 1, 1, 8);
    f.add_record(1, 2);
    f.add_record(1, 3);
    f.plan_sb64(4, 0, 1);
    f.add_request(1000, 5);
    frames.push_back(f);
    run_frames(frames);
    frames.delete();
    repeat (8) @(posedge ring_clk);
    ring_expect(ADDR_STREAM_STATUS, 'h10 | 11, "eleven malformed records and a request outside the frame");

    // back within the band: the records it needs were retired eight columns ago, so it
    // meets a held record right of them and ends at once, leaving the ring as it is
    scenario = "errors-order-within-band";
    rsp_ready_pct = 100;
    f = new_frame(128, 16, 0, 3'b001, MOTION_RANDOM, DIST_TYPICAL);
    f.build_stream();
    for (int c = 0; c <= 12; c++) f.visit_block(0, c, 2, 0);
    back = f.requests.size();
    f.add_status_request(urange(0, 7), urange(0, 39), 4);
    f.requests[back].pause = 300;
    f.requests[back].max_latency = 20;
    for (int c = 12; c < 16; c++) f.visit_block(0, c, 2, 0);
    for (int c = 0; c < 16; c++) f.visit_block(1, c, 2, 1);
    frames.push_back(f);
    run_frames(frames);
    frames.delete();

    // records that the stream never sent: status 4 for the columns that need them. In band 1
    // the search ends once a record right of them is held. The last column of band 0 has
    // none right of it, and a full ring behind it cannot be told from a legal tiled order
    // whose unread later bands fill the ring before the next tile's records come, so from
    // the first request that needs it the frame's requests may also get status 4. The
    // next frame's first record ends that search, and the next frame is whole.
    scenario = "errors-order-missing";
    f = new_frame(64, 16, 0, 3'b010, MOTION_RANDOM, DIST_TYPICAL);
    g = new_frame(32, 16, 0, 3'b011, MOTION_RANDOM, DIST_TYPICAL);
    gap = urange(1, 4);
    f.missing[7] = 1;
    f.missing[128 + gap] = 1;
    f.build_stream();
    g.build_stream();
    f.plan_sb64(2, 0, 1);
    foreach (f.requests[i])
      if (f.requests[i].band == 0 && f.requests[i].col_high == 7) begin
        f.allow_status(i, 4);
        break;
      end
    g.plan_sb64(3, 0, 1);
    frames.push_back(f);
    frames.push_back(g);
    run_frames(frames);
    frames.delete();

    // back to band 0 with the next frame's first record held: status 4 at once and nothing
    // retired, so column 6 still loads column 7 from the ring and the next frame is whole
    scenario = "errors-order-next-frame";
    f = new_frame(64, 24, 0, 3'b001, MOTION_RANDOM, DIST_TYPICAL);
    g = new_frame(32, 16, 0, 3'b011, MOTION_RANDOM, DIST_TYPICAL);
    f.build_stream();
    g.build_stream();
    for (int b = 0; b < 2; b++)
      for (int c = 0; c < 8; c++) f.visit_block(b, c, 2, 0);
    for (int c = 0; c < 5; c++) f.visit_block(2, c, 2, 0);
    held = f.requests.size();
    f.visit_block(2, 5, 2, 0);
    back = f.requests.size();
    f.add_status_request(urange(0, 15), urange(0, 63), 4);
    f.requests[back].after_record = g.record_of[0];
    f.requests[back].pause = 20;
    f.requests[back].max_latency = 20;
    f.visit_block(2, 6, 2, 0);
    f.visit_block(2, 7, 2, 0);
    g.plan_sb64(3, 0, 1);
    frames.push_back(f);
    frames.push_back(g);
    // the stream stops after band 2 column 5, so the search for column 5 empties the ring
    // down to column 4 before columns 6 and 7 and the next frame's records arrive
    base = responses;
    ms_stop_at = beats_accepted + ms_q.size() + int'(ms_busy) + 22 * f.record_beat_count();
    launch_frames(frames);
    while (responses < base + held) @(posedge vclk);
    repeat (300) @(posedge vclk);
    ms_stop_at = -1;
    wait_answered(40000);
    wait_commits();
    frames.delete();

    // back to band 0 with the ring not full: the specification promises status 4 for the
    // request itself, and for each later request of the frame either its own answer or
    // status 4, depending on how many records the search retired on the way
    scenario = "errors-order-earlier-band";
    rsp_ready_pct = 90;
    f = new_frame(64, 24, 0, 3'b001, MOTION_RANDOM, DIST_TYPICAL);
    f.build_stream();
    for (int c = 0; c < 8; c++) f.visit_block(0, c, 2, 0);
    for (int c = 0; c < 4; c++) f.visit_block(1, c, 2, 0);
    f.add_status_request(urange(0, 7), urange(0, 23), 4);
    back = f.requests.size();
    for (int c = 4; c < 8; c++) f.visit_block(1, c, 2, 0);
    for (int c = 0; c < 8; c++) f.visit_block(2, c, 2, 1);
    f.allow_status(back, 4);
    frames.push_back(f);

    // slot set that differs from the setup, and enough malformed records to saturate the count
    f = new_frame(32, 16, 0, 3'b101, MOTION_RANDOM, DIST_TYPICAL);
    f.add_record(0, 0);
    f.record_beats(0, 1, 0, 4'b0001);
    f.push_scratch(1);
    bad_record(f, 0, 2, 1);
    bad_record(f, 0, 3, 2);
    bad_record(f, 1, 0, 4);
    bad_record(f, 1, 1, 5);
    f.add_record(1, 2);
    bad_record(f, 1, 3, 6);
    f.plan_sb64(3, 0, 1);
    frames.push_back(f);
    run_frames(frames);
    frames.delete();
    repeat (8) @(posedge ring_clk);
    ring_expect(ADDR_STREAM_STATUS, 'h10 | 15, "dropped-record count held at 15");

    // vrst_n clears STREAM_STATUS, and no frame is active after it
    scenario = "errors-after-vrst";
    flush_traffic();
    vclk_offset();
    vrst_pulse(6.0 * vclk_period);
    repeat (10) @(posedge vclk);
    repeat (8) @(posedge ring_clk);
    ring_expect(ADDR_STREAM_STATUS, 0, "STREAM_STATUS after vrst_n");
    status_one_request(8, 8);
    wait_answered(1000);

    // slot sets that differ from the setup in the last ring place: the first eight records
    // after the reset fill every place, and ms_tready stays low at the start of the ninth
    scenario = "errors-slots-last-place";
    f = new_frame(64, 16, 0, 3'b101, MOTION_RANDOM, DIST_TYPICAL);
    for (int b2 = 0; b2 < 2; b2++)
      for (int c = 0; c < 8; c++)
        if (c < 7) begin
          f.add_record(b2, c);
        end else begin
          f.record_beats(b2, c, 0, b2 == 0 ? 4'b0001 : 4'b0111);
          f.push_scratch(1);
        end
    f.plan_sb64(3, 0, 1);
    f.requests[0].after_record = f.record_of[7];
    f.requests[0].pause = 200;
    frames.push_back(f);
    base = beats_accepted;
    check(ms_q.size() == 0 && !ms_busy, "bench: stream beats left before the ring fills");
    launch_frames(frames);
    while (!record_arrival.exists(f.record_of[7]) && vedge - progress_edge < 5000) @(posedge vclk);
    repeat (150) @(posedge vclk);
    check(beats_accepted - base == 7 * 32 + 16,
          $sformatf("%0d beats accepted before any request, expected the eight records of %0d beats", beats_accepted - base, 7 * 32 + 16));
    wait_answered(30000);
    wait_commits();
    frames.delete();
    repeat (8) @(posedge ring_clk);
    ring_expect(ADDR_STREAM_STATUS, 0, "slot-set mismatches are not counted");
    $display("[%s] %0d errors so far", scenario, errors);

    // every bit of the band and column tags, flipped on one beat of a record
    scenario = "errors-tags";
    f = new_frame(64, 32, 0, 3'b011, MOTION_RANDOM, DIST_TYPICAL);
    for (int i = 0; i < 32; i++)
      if (i % 2 == 1 && i < 29)
        bad_record(f, i / 8, i % 8, i < 15 ? 9 : 10, (i / 2) % 7, pick('{1, 15, 16, 31, urange(1, 31)}));
      else
        f.add_record(i / 8, i % 8);
    f.plan_sb64(2, 0, 1);
    frames.push_back(f);
    run_frames(frames);
    frames.delete();
    repeat (8) @(posedge ring_clk);
    ring_expect(ADDR_STREAM_STATUS, 14, "fourteen records with a tag changed inside");

    // slot 3 in the first run, a slot change inside a run, a repeated slot, bit 16 on the last beat
    scenario = "errors-slot-runs";
    f = new_frame(32, 16, 0, 3'b111, MOTION_RANDOM, DIST_TYPICAL);
    f.add_record(0, 0);
    bad_record(f, 0, 1, 11);
    f.add_record(0, 2);
    bad_record(f, 0, 3, 12);
    bad_record(f, 1, 0, 13);
    f.add_record(1, 1);
    bad_record(f, 1, 2, 14);
    f.add_record(1, 3);
    f.plan_sb64(3, 0, 1);
    frames.push_back(f);
    run_frames(frames);
    frames.delete();

    scenario = "errors-after-vrst";
    f = new_frame(24, 16, 0, 3'b110, MOTION_RANDOM, DIST_RANDOM);
    f.build_stream();
    f.plan_sb64(4, 0, 1);
    add_outside(f, 3);
    frames.push_back(f);
    run_frames(frames);
    repeat (8) @(posedge ring_clk);
    ring_expect(ADDR_STREAM_STATUS, 'h10 | 15, "dropped-record count held at 15 after vrst_n");
  endtask

  // ring node registers, framing, pass-through and commit rules

  function automatic int register_mask(int addr);
    if (addr == ADDR_FRAME_W_LO || addr == ADDR_FRAME_H_LO) return 'hff;
    if (addr == ADDR_FRAME_W_HI || addr == ADDR_FRAME_H_HI) return 'h03;
    if (addr == ADDR_FRAME_CTRL) return 'h01;
    for (int k = 0; k < 3; k++) begin
      if (addr == 'h10 + 16 * k) return 'h03;
      if (addr >= 'h11 + 16 * k && addr <= 'h18 + 16 * k) return 'hff;
    end
    return 0;
  endfunction

  task automatic test_ring();
    frame_c frames [$];
    frame_c fa;
    frame_c fb;
    int written [256];
    bit done;
    scenario = "ring-reset-values";
    for (int a = 0; a < 'h40; a++) ring_expect(a, 0, "after reset");
    ring_expect('h7f, 0, "unused address");
    ring_expect('hff, 0, "unused address");

    scenario = "ring-readback";
    for (int a = 0; a < 'h40; a++) begin
      if (a == ADDR_COMMIT || a == ADDR_RING_STATUS) continue;
      written[a] = urange(0, 255);
      ring_write(a, written[a]);
    end
    ring_write('h80, 'h5a);
    ring_write('hc3, 'ha5);
    for (int a = 0; a < 'h40; a++) begin
      if (a == ADDR_COMMIT || a == ADDR_RING_STATUS || a == ADDR_STREAM_STATUS) continue;
      ring_expect(a, written[a] & register_mask(a), "readback");
    end
    ring_expect(ADDR_STREAM_STATUS, 0, "STREAM_STATUS is read only");
    ring_expect('h80, 0, "unused address");
    ring_write(ADDR_RING_STATUS, 'h01);
    ring_expect(ADDR_RING_STATUS, 0, "commit bit is read only");

    scenario = "ring-other-nodes";
    ring_packet(1, 'h14, ADDR_FRAME_W_LO, 'h11);
    ring_packet(1, 'h16, ADDR_FRAME_H_LO, 'h22);
    ring_packet(1, 'h55, 'h10, 'h03);
    ring_packet(0, 'h14, ADDR_FRAME_W_LO, 'h33);
    ring_expect(ADDR_FRAME_W_LO, written[ADDR_FRAME_W_LO], "write to another node");
    ring_expect(ADDR_FRAME_H_LO, written[ADDR_FRAME_H_LO], "write to another node");
    ring_expect('h10, written['h10] & 3, "write to another node");
    ring_expect(ADDR_FRAME_CTRL, written[ADDR_FRAME_CTRL] & 1, "write to another node");

    scenario = "ring-short-packets";
    ring_push(1, 'h80 | NODE_ID);
    ring_push(1, ADDR_FRAME_W_LO);
    ring_idle(1);
    ring_push(1, 'h77);
    ring_idle(2);
    ring_push(1, 'h80 | NODE_ID);
    ring_idle(1);
    ring_expect(ADDR_FRAME_W_LO, written[ADDR_FRAME_W_LO], "packet cut short");
    ring_write(ADDR_FRAME_W_LO, 'h3c);
    ring_expect(ADDR_FRAME_W_LO, 'h3c, "packet after short ones");
    ring_drain();

    // a commit waits while the pending setup is full: writes are ignored, a second COMMIT refused
    scenario = "ring-commit-rules";
    clear_shadow();
    for (int a = 0; a < 'h40; a++) if (register_mask(a) != 0) shadow[a] = 8'(written[a] & register_mask(a));
    shadow[ADDR_FRAME_W_LO] = 'h3c;
    fa = new_frame(16, 16, 0, 3'b011, MOTION_RANDOM, DIST_TYPICAL);
    fb = new_frame(24, 8, 0, 3'b110, MOTION_RANDOM, DIST_TYPICAL);
    fa.build_stream();
    fa.plan_sb64(6, 0, 1);
    fb.build_stream();
    fb.plan_sb64(6, 0, 1);
    write_setup(fa.setup);
    ring_write(ADDR_COMMIT, 0);
    wait_commit_done(2000, done);
    check(done, "first commit does not complete");
    write_setup(fb.setup);
    ring_write(ADDR_COMMIT, 'h5a);
    repeat (40) @(posedge ring_clk);
    ring_expect(ADDR_RING_STATUS, 'h01, "second commit waits for the pending setup");
    ring_write('h11 + 16 * 2, int'(fb.setup.slot[2].cur_dist) ^ 'h55);
    shadow['h11 + 16 * 2] = fb.setup.slot[2].cur_dist;
    ring_expect('h11 + 16 * 2, int'(fb.setup.slot[2].cur_dist), "setup write during a commit");
    ring_expect(ADDR_RING_STATUS, 'h05, "setup write ignored");
    ring_write(ADDR_COMMIT, 0);
    ring_expect(ADDR_RING_STATUS, 'h07, "commit refused");
    ring_write(ADDR_RING_STATUS, 'h06);
    ring_expect(ADDR_RING_STATUS, 'h01, "status bits cleared by writing ones");
    queue_stream(fa);
    queue_stream(fb);
    queue_requests(fa);
    wait_answered(50000);
    wait_commit_done(4000, done);
    check(done, "second commit does not complete after the frame start");
    queue_requests(fb);
    wait_answered(50000);
    $display("[%s] two frames answered, %0d errors so far", scenario, errors);

    // packets with no idle cycle between them
    scenario = "ring-back-to-back";
    for (int k = 0; k < 3; k++) begin
      written['h12 + 16 * k] = urange(0, 255);
      ring_packet(1, NODE_ID, 'h12 + 16 * k, written['h12 + 16 * k], 0);
      ring_packet(0, 'h16, 'h12 + 16 * k, rand32(), 0);
    end
    ring_packet(1, NODE_ID, ADDR_FRAME_H_HI, 'h02, 0);
    ring_results.delete();
    ring_result_addrs.delete();
    ring_packet(0, NODE_ID, 'h12, 0, 0);
    ring_packet(0, NODE_ID, 'h22, 0, 0);
    ring_packet(0, NODE_ID, 'h32, 0, 1);
    ring_check_reads('{'h12, 'h22, 'h32}, '{written['h12], written['h22], written['h32]});
    ring_expect(ADDR_FRAME_H_HI, 'h02, "back-to-back write");
    ring_drain();

    test_mode_ring();

    // normal traffic with ring reads in between
    scenario = "ring-status-reads";
    frames.push_back(new_frame(24, 16, 0, 3'b111, MOTION_RANDOM, DIST_RANDOM));
    frames[0].build_stream();
    frames[0].plan_sb64(4, 0, 1);
    run_frames(frames);
    ring_expect(ADDR_RING_STATUS, 0, "idle");
    ring_expect(ADDR_STREAM_STATUS, 0, "no error");
  endtask

  task automatic ring_check_reads(int addrs [$], int values [$]);
    int t;
    t = 0;
    while (ring_results.size() < addrs.size() && t < 2000) begin
      @(posedge ring_clk);
      t++;
    end
    foreach (addrs[i]) begin
      if (ring_results.size() == 0) begin
        fail($sformatf("no read result for address %02h", addrs[i]));
        break;
      end
      check(ring_result_addrs.pop_front() == addrs[i] && ring_results.pop_front() == (values[i] & register_mask(addrs[i])),
            $sformatf("back-to-back read of %02h", addrs[i]));
    end
  endtask

  // test mode: the ring node runs on vclk while scan_mode is 1, also with scan_en at 0
  task automatic vclk_ring_packet(bit write, int node, int addr, int data, output int result);
    logic [7:0] bytes [3];
    logic [7:0] expected;
    bytes[0] = {write, 7'(node)};
    bytes[1] = 8'(addr);
    bytes[2] = 8'(data);
    result = -1;
    for (int i = 0; i <= 3; i++) begin
      @(negedge vclk);
      if (i > 0) begin
        check(ring_out_valid === 1'b1, $sformatf("test mode: ring_out_valid %b one vclk cycle after byte %0d", ring_out_valid, i - 1));
        expected = bytes[i - 1];
        if (i == 3 && !write && node == NODE_ID) result = int'(ring_out_data);
        else check(ring_out_data === expected, $sformatf("test mode: ring byte %02h passed as %02h", expected, ring_out_data));
      end
      ring_in_valid = (i < 3);
      ring_in_data = (i < 3) ? bytes[i] : 8'(rand32());
    end
    @(negedge vclk);
    check(ring_out_valid === 1'b0, "test mode: ring_out_valid after the packet");
  endtask

  task automatic test_mode_ring();
    int value;
    int data [3];
    scenario = "ring-test-mode";
    ring_drain();
    ring_on_vclk = 1;
    ring_in_valid = 1'b0;
    ring_prev_valid = 1'b0;
    @(negedge vclk);
    scan_mode = 1'b1;
    scan_en = 1'b0;
    repeat (4) @(negedge vclk);
    for (int k = 0; k < 3; k++) data[k] = urange(0, 255);
    vclk_ring_packet(1, NODE_ID, ADDR_FRAME_W_LO, data[0], value);
    vclk_ring_packet(1, NODE_ID, 'h11 + 16 * urange(0, 2) + urange(0, 7), data[1], value);
    vclk_ring_packet(1, 'h16, ADDR_FRAME_W_LO, data[2], value);
    vclk_ring_packet(0, NODE_ID, ADDR_FRAME_W_LO, data[2] ^ 'hff, value);
    check(value == data[0], $sformatf("test mode: FRAME_W_LO reads %02h, expected %02h", value, data[0]));

    // back to functional mode inside a ring reset, since the clock switch may glitch
    ring_rst_n = 1'b0;
    repeat (6) @(negedge vclk);
    scan_mode = 1'b0;
    clear_shadow();
    ring_on_vclk = 0;
    repeat (6) @(posedge ring_clk);
    #(2.0);
    ring_rst_n = 1'b1;
    ring_rise_edge = redge;
    first_ring_read(ADDR_FRAME_W_LO, 0);
    $display("[%s] %0d errors so far", scenario, errors);
  endtask

  // commit handshake against resets

  task automatic paired_frames(output frame_c fa, output frame_c fb);
    fb = new_frame(6, 5, 0, 3'b001, MOTION_RANDOM, DIST_RANDOM);
    fa = new_frame(8, 8, 0, 3'b001, MOTION_RANDOM, DIST_RANDOM);
    foreach (fa.saved[i]) fa.saved[i] = '0;
    for (int y = 0; y < 5; y++)
      for (int x = 0; x < 6; x++)
        fa.saved[saved_index(fa.setup, 0, y, x)] = fb.saved[saved_index(fb.setup, 0, y, x)];
    // every register of A differs from reset
    fa.setup.sb128 = 1;
    fa.setup.slot[0].negative = 1;
    if (fa.setup.slot[0].cur_dist == 0) fa.setup.slot[0].cur_dist = 8'(3);
    for (int f = 1; f <= 7; f++) if (fa.setup.slot[0].ref_dist[f] == 0) fa.setup.slot[0].ref_dist[f] = 8'(f);
    for (int s = 1; s < 3; s++) begin
      fa.setup.slot[s].negative = 1;
      fa.setup.slot[s].cur_dist = 8'(urange(1, 100));
      for (int f = 1; f <= 7; f++) fa.setup.slot[s].ref_dist[f] = 8'(urange(1, 100));
    end
    fb.setup.slot[0].negative = 0;
    fa.compute();
    fb.compute();
    fa.build_stream();
  endtask

  // after a reset around the commit of A: the frame runs with A whole or, once B is committed, with B
  task automatic resolve_commit(frame_c fa, frame_c fb, string where);
    request_t r;
    frame_c chosen;
    int t;
    bit done;
    bit committed_b;
    bit b_used;
    wait_commit_done(2000, done);
    check(done, $sformatf("%s: commit in progress does not complete", where));
    queue_stream(fa);
    r = fa.make_request(6, 7, fa.expect_at(6, 7));
    r.alternative = fb.expect_at(6, 7);
    r.either = 1;
    queue_request(r);
    t = 0;
    while (fly_req.size() + req_q.size() + int'(req_busy) > 0 && t < 600) begin
      @(posedge vclk);
      t++;
    end
    committed_b = 0;
    if (t >= 600) begin
      write_setup(fb.setup);
      ring_write(ADDR_COMMIT, 0);
      committed_b = 1;
    end
    wait_answered(20000);
    b_used = last_choice;
    check(!b_used || committed_b, $sformatf("%s: answered with setup B before B was committed", where));
    chosen = b_used ? fb : fa;
    chosen.started = 1;
    for (int y = 0; y < 8; y++)
      for (int x = 0; x < 8; x++)
        if (chance(60)) chosen.add_request(y, x);
    foreach (chosen.requests[i]) queue_request(chosen.requests[i]);
    wait_answered(20000);
    wait_commit_done(2000, done);
    check(done, $sformatf("%s: commit of B does not complete", where));
    if (b_used) $display("[%s] %s: commit lost, setup B used", scenario, where);
    else $display("[%s] %s: setup A whole", scenario, where);
  endtask

  task automatic test_commit_reset();
    frame_c fa;
    frame_c fb;
    realtime start;
    real offset;
    ms_gap_pct = 0;
    req_gap_pct = 0;
    rsp_ready_pct = 100;

    // ring_rst_n acting at each ring edge of the handshake
    scenario = "commit-ring-reset";
    for (int k = -2; k <= 9; k++) begin
      paired_frames(fa, fb);
      write_setup(fa.setup);
      ring_drain();
      ring_push(0, 0, 1);
      ring_idle(5);
      ring_packet(1, NODE_ID, ADDR_COMMIT, 0);
      shadow[ADDR_COMMIT] = 0;
      while (ring_q.size() > 9) @(posedge vclk);
      start = ring_mark_time + 2.0 * ring_half * 8.5;
      offset = 2.0 * ring_half * (real'(k) - 3.0 + 0.1 + 0.8 * real'(urange(0, 999)) / 1000.0);
      if (trace) $display("%0.1f ns [%s] commit sampled at %0.1f ns, ring_rst_n falls at %0.1f ns", $realtime, scenario, start, start + offset);
      #(start + offset - $realtime);
      ring_pulse(2.0 * ring_half * real'(urange(4, 6)));
      ring_drain();
      resolve_commit(fa, fb, $sformatf("ring reset acting at handshake ring cycle %0d", k));
    end

    // vrst_n acting at each vclk edge of the capture and at points of the ring crossing
    scenario = "commit-vrst";
    for (int j = -3; j <= 22; j++) begin
      paired_frames(fa, fb);
      write_setup(fa.setup);
      ring_drain();
      ring_push(0, 0, 1);
      ring_idle(5);
      ring_packet(1, NODE_ID, ADDR_COMMIT, 0);
      while (ring_q.size() > 9) @(posedge vclk);
      start = ring_mark_time + 2.0 * ring_half * 8.5;
      offset = (j <= 12) ? vclk_period * (real'(j) - 3.0 + 0.2 + 0.6 * real'(urange(0, 999)) / 1000.0)
                         : 2.0 * ring_half * real'(j - 11) * 0.9;
      #(start + offset - $realtime);
      vrst_pulse(vclk_period * real'(urange(4, 7)));
      ring_drain();
      repeat (20) @(posedge vclk);
      resolve_commit(fa, fb, $sformatf("vrst_n acting %0.1f ns after the commit", offset + 3.0 * vclk_period));
    end

    // the request rises while vrst_n is low, ring_rst_n lands around the capture
    scenario = "commit-vrst-then-ring";
    for (int j = 0; j < 12; j++) begin
      paired_frames(fa, fb);
      vclk_offset();
      vrst_n = 1'b0;
      write_setup(fa.setup);
      ring_write(ADDR_COMMIT, 0);
      ring_drain();
      repeat (6) @(posedge ring_clk);
      vclk_offset();
      offset = -36.0 + 3.5 * real'(j) + real'(urange(0, 999)) / 1000.0;
      fork
        begin
          #(40.0);
          vrst_n = 1'b1;
          vrst_rise_edge = vedge;
        end
        begin
          #(40.0 + offset);
          ring_pulse(2.0 * ring_half * 4.2);
        end
      join
      repeat (20) @(posedge vclk);
      ring_drain();
      resolve_commit(fa, fb, $sformatf("ring_rst_n falling %0.1f ns after vrst_n rose", offset));
    end
  endtask

  // each reset alone and both together in mid-traffic, the first access after each

  task automatic midframe_traffic(output frame_c f, input int w8, input int h8, input logic [2:0] enables);
    f = new_frame(w8, h8, 0, enables, MOTION_RANDOM, DIST_RANDOM);
    f.build_stream();
    f.plan_sb64(6, 0, 1);
  endtask

  task automatic test_resets();
    frame_c frames [$];
    frame_c f;
    frame_c g;
    bit done;
    int stop;
    int base;
    ms_gap_pct = 10;
    req_gap_pct = 10;
    rsp_ready_pct = 80;

    for (int round = 0; round < 2; round++) begin
      // vrst_n alone
      scenario = "reset-vrst-alone";
      midframe_traffic(f, 40, 24, 3'b111);
      frames.delete();
      frames.push_back(f);
      base = responses;
      launch_frames(frames);
      wait_commits();
      while (responses < base + f.requests.size() / (2 + round)) @(posedge vclk);
      vclk_offset();
      flush_traffic();
      vrst_n = 1'b0;
      #(vclk_period * real'(urange(4, 12)) + 0.3);
      g = new_frame(24, 16, 0, 3'b011, MOTION_RANDOM, DIST_RANDOM);
      g.build_stream();
      g.plan_sb64(5, 0, 1);
      start_watching(1, 1);
      status_one_request(2, 3);
      queue_stream(g);
      vrst_n = 1'b1;
      vrst_rise_edge = vedge;
      expect_first_accesses(1, 1);
      wait_answered(2000);
      frames.delete();
      frames.push_back(g);
      launch_frames(frames, 0);
      wait_answered(30000);
      wait_commits();
      repeat (8) @(posedge ring_clk);
      ring_expect(ADDR_STREAM_STATUS, 0, "after vrst_n in mid-traffic");
      $display("[%s] %0d errors so far", scenario, errors);

      // ring_rst_n alone: the frame goes on, the next setup is written again
      scenario = "reset-ring-alone";
      midframe_traffic(f, 40, 16, 3'b101);
      midframe_traffic(g, 24, 16, 3'b110);
      ring_drain();
      write_setup(f.setup);
      ring_write(ADDR_COMMIT, 0);
      wait_commit_done(2000, done);
      check(done, "commit before ring_rst_n");
      base = responses;
      queue_stream(f);
      queue_requests(f);
      queue_stream(g);
      while (responses < base + f.requests.size() / 3) @(posedge vclk);
      write_setup(g.setup);
      repeat (urange(3, 30)) @(posedge ring_clk);
      ring_offset();
      ring_q.delete();
      ring_pulse(2.0 * ring_half * real'(urange(4, 9)));
      first_ring_read(ADDR_FRAME_W_LO, 0);
      ring_expect(ADDR_RING_STATUS, 0, "RING_STATUS after ring_rst_n");
      for (int k = 0; k < 3; k++) ring_expect('h10 + 16 * k, 0, "slot control after ring_rst_n");
      wait_answered(30000);
      queue_requests(g);
      write_setup(g.setup);
      ring_write(ADDR_COMMIT, 0);
      wait_commit_done(5000, done);
      check(done, "commit after ring_rst_n");
      wait_answered(30000);
      $display("[%s] %0d errors so far", scenario, errors);

      // both together, in either order
      scenario = "reset-both";
      midframe_traffic(f, 32, 16, 3'b111);
      frames.delete();
      frames.push_back(f);
      base = responses;
      launch_frames(frames);
      wait_commits();
      while (responses < base + f.requests.size() / 2) @(posedge vclk);
      vclk_offset();
      flush_traffic();
      ring_q.delete();
      g = new_frame(16, 16, 0, 3'b100, MOTION_RANDOM, DIST_RANDOM);
      g.build_stream();
      g.plan_sb64(5, 0, 1);
      fork
        begin
          if (round == 0) #(real'(urange(0, 30)));
          ring_pulse(2.0 * ring_half * real'(urange(4, 6)));
          first_ring_read(ADDR_FRAME_H_LO, 0);
        end
        begin
          if (round == 1) #(real'(urange(0, 30)));
          vrst_n = 1'b0;
          #(vclk_period * real'(urange(4, 40)) + 0.3);
          start_watching(1, 1);
          status_one_request(9, 1);
          queue_stream(g);
          vrst_n = 1'b1;
          vrst_rise_edge = vedge;
          expect_first_accesses(1, 1);
        end
      join
      wait_answered(2000);
      write_setup(g.setup);
      ring_write(ADDR_COMMIT, 0);
      queue_requests(g);
      wait_answered(30000);
      $display("[%s] %0d errors so far", scenario, errors);
    end

    // vrst_n after beat 15 of a frame's first record: the rest passes the check with other slots
    scenario = "reset-cut-first-record";
    f = new_frame(24, 16, 0, 3'b111, MOTION_RANDOM, DIST_TYPICAL);
    f.build_stream();
    f.bad[0] = 1;
    f.plan_sb64(5, 0, 1);
    ring_drain();
    write_setup(f.setup);
    ring_write(ADDR_COMMIT, 0);
    wait_commit_done(2000, done);
    ms_stop_at = beats_accepted + 16;
    queue_stream(f);
    while (beats_accepted < ms_stop_at) @(posedge vclk);
    repeat (5) @(posedge vclk);
    vclk_offset();
    vrst_pulse(vclk_period * 6.0);
    repeat (6) @(posedge vclk);
    ring_write(ADDR_COMMIT, 0);
    wait_commit_done(2000, done);
    check(done, "commit after vrst_n");
    ms_stop_at = -1;
    queue_requests(f);
    wait_answered(30000);
    repeat (8) @(posedge ring_clk);
    ring_expect(ADDR_STREAM_STATUS, 0, "the rest of a record cut at a run boundary is well formed");

    // vrst_n inside a later record: its rest and the frame's other records are retired at the next frame start
    scenario = "reset-cut-later-record";
    f = new_frame(32, 16, 0, 3'b011, MOTION_RANDOM, DIST_TYPICAL);
    f.build_stream();
    f.plan_sb64(3, 0, 1);
    g = new_frame(24, 16, 0, 3'b101, MOTION_RANDOM, DIST_TYPICAL);
    g.build_stream();
    g.plan_sb64(5, 0, 1);
    write_setup(f.setup);
    ring_write(ADDR_COMMIT, 0);
    wait_commit_done(2000, done);
    stop = 3 * 32 + 20;
    ms_stop_at = beats_accepted + stop;
    queue_stream(f);
    queue_stream(g);
    for (int i = 0; i < 6; i++) queue_request(f.requests[i]);
    while (beats_accepted < ms_stop_at || fly_req.size() + req_q.size() > 0) @(posedge vclk);
    repeat (5) @(posedge vclk);
    vclk_offset();
    vrst_pulse(vclk_period * 5.0);
    repeat (6) @(posedge vclk);
    ms_stop_at = -1;
    write_setup(g.setup);
    ring_write(ADDR_COMMIT, 0);
    queue_requests(g);
    wait_answered(30000);
    repeat (8) @(posedge ring_clk);
    ring_expect(ADDR_STREAM_STATUS, 1, "the rest of a record cut inside a run is malformed");
  endtask

  // minimum-length resets from a random state

  task automatic random_traffic(int count);
    frame_c frames [$];
    frame_c f;
    for (int i = 0; i < count; i++) begin
      f = new_frame(8 * urange(1, 4), 8 * urange(1, 2) - urange(0, 3), chance(30), 3'(urange(0, 7)), MOTION_RANDOM, DIST_RANDOM);
      if (f.setup.sb128) f.plan_sb128(QUAD_RANDOM, 3, 0);
      else f.plan_sb64(3, 10, 1);
      f.build_stream();
      if (f.requests.size() == 0) f.add_request(0, 0);
      frames.push_back(f);
    end
    run_frames(frames);
  endtask

  task automatic test_reset_min();
    frame_c frames [$];
    frame_c f;
    ms_gap_pct = 10;
    req_gap_pct = 10;
    rsp_ready_pct = 85;

    // both at their minimum length, out of the state that the simulator started in
    scenario = "reset-min-start";
    repeat (30) @(posedge vclk);
    vclk_offset();
    start_watching(1, 1);
    status_one_request(0, 1);
    f = new_frame(16, 8, 0, 3'b010, MOTION_RANDOM, DIST_RANDOM);
    f.build_stream();
    f.plan_sb64(4, 0, 1);
    queue_stream(f);
    fork
      vrst_pulse(4.0 * vclk_period);
      begin
        #(real'(urange(0, 15)));
        ring_pulse(4.0 * 2.0 * ring_half);
        first_ring_read(ADDR_RING_STATUS, 0);
      end
    join
    expect_first_accesses(1, 1);
    wait_answered(2000);
    frames.push_back(f);
    launch_frames(frames, 0);
    wait_answered(30000);
    wait_commits();
    random_traffic(2);

    for (int round = 0; round < 6; round++) begin
      // traffic left running at the reset
      f = new_frame(32, 16, chance(30), 3'b111, MOTION_RANDOM, DIST_RANDOM);
      f.build_stream();
      if (f.setup.sb128) f.plan_sb128(QUAD_RANDOM, 4, 0);
      else f.plan_sb64(6, 0, 1);
      frames.delete();
      frames.push_back(f);
      launch_frames(frames);
      wait_commits();
      repeat (urange(300, 2500)) @(posedge vclk);
      case (round % 3)
        0: begin
          scenario = "reset-min-vrst";
          vclk_offset();
          flush_traffic();
          fork
            vrst_pulse(4.0 * vclk_period);
            access_in_reset(1, 1);
          join
          expect_first_accesses(1, 0);
        end
        1: begin
          scenario = "reset-min-ring";
          ring_drain();
          ring_offset();
          ring_pulse(4.0 * 2.0 * ring_half);
          first_ring_read(ADDR_FRAME_CTRL, 0);
        end
        default: begin
          scenario = "reset-min-both";
          vclk_offset();
          flush_traffic();
          ring_q.delete();
          fork
            begin
              #(real'(urange(0, 20)));
              ring_pulse(4.0 * 2.0 * ring_half);
              first_ring_read(ADDR_FRAME_W_LO, 0);
            end
            begin
              #(real'(urange(0, 20)));
              fork
                vrst_pulse(4.0 * vclk_period);
                access_in_reset(4, 4);
              join
              expect_first_accesses(1, 0);
            end
          join
        end
      endcase
      wait_answered(30000);
      ring_drain();
      scenario = $sformatf("reset-min-after-%0d", round);
      random_traffic(2);
    end
  endtask

  // random frames, orders and handshakes

  task automatic test_random();
    frame_c frames [$];
    frame_c f;
    int w8;
    int h8;
    bit sb128;
    scenario = "random";
    for (int batch = 0; batch < 5; batch++) begin
      ms_gap_pct = urange(0, 40);
      req_gap_pct = urange(0, 40);
      rsp_bursty = chance(30);
      rsp_ready_pct = urange(40, 100);
      frames.delete();
      for (int i = 0; i < 3; i++) begin
        sb128 = chance(30);
        w8 = urange(1, 56);
        h8 = urange(1, 32);
        f = new_frame(w8, h8, sb128, chance(10) ? 3'b000 : 3'(urange(1, 7)),
                      pick('{MOTION_RANDOM, MOTION_EXTREME, MOTION_SPARSE, MOTION_SMOOTH}),
                      pick('{DIST_TYPICAL, DIST_RANDOM, DIST_EXTREME}));
        if (chance(30)) aim_edges(f);
        if (!sb128 && f.nc >= 5 && chance(40)) f.tile_start.push_back(urange(2, f.nc - 2));
        f.build_stream();
        if (sb128) f.plan_sb128(QUAD_RANDOM, urange(1, 6), 10);
        else f.plan_sb64(chance(20) ? -1 : urange(1, 8), 10, 1);
        if (chance(30)) add_outside(f, urange(1, 3));
        if (f.requests.size() == 0) f.add_request(urange(0, h8 - 1), urange(0, w8 - 1));
        frames.push_back(f);
      end
      run_frames(frames);
    end
  endtask

  // main

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", vclk_period));
    trace = $test$plusargs("trace");
    seed_random(seed);
    ring_half = 5.0 + 0.001 * real'(urange(3, 45));
    clear_shadow();
    $display("test %s seed %0d vclk %0.3f ns ring_clk %0.3f ns", test_name, seed, vclk_period, 2.0 * ring_half);
    fork
      forever #(vclk_period / 2.0) vclk = ~vclk;
      begin
        #(real'(urange(0, 9999)) / 1000.0);
        forever #(ring_half) ring_clk = ~ring_clk;
      end
    join_none

    // reset_min starts out of reset in the simulator's start state, the others in both resets
    if (test_name == "reset_min") begin
      vrst_n = 1'b1;
      ring_rst_n = 1'b1;
    end else begin
      #(60.0);
      ring_rst_n = 1'b1;
      ring_rise_edge = redge;
      #(3.3);
      vrst_n = 1'b1;
      vrst_rise_edge = vedge;
      repeat (8) @(posedge ring_clk);
    end

    case (test_name)
      "workload": test_workload();
      "order": test_order();
      "sb128": test_sb128();
      "backpressure": test_backpressure();
      "frames": test_frames();
      "values": test_values();
      "errors": test_errors();
      "ring": test_ring();
      "commit_reset": test_commit_reset();
      "resets": test_resets();
      "reset_min": test_reset_min();
      "random": test_random();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    repeat (20) @(posedge vclk);
    check(fly_req.size() == 0, "requests left unanswered");
    end_test();
  end

endmodule
