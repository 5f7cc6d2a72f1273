`timescale 1ps / 1ps

module mfp_ring_ctrl_fast_tb;
  import mfp_model_pkg::*;

  localparam int H8 = 8;
  localparam int MAX_W8 = 24;
  localparam int FRAMES = 4;
  localparam int SWEEPS = 2;
  localparam int WAIT_LIMIT = 3000;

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
  logic         rsp_ready = 1'b1;
  logic [31:0]  rsp_data;
  logic         ring_clk = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic         ring_in_valid = 1'b0;
  logic [7:0]   ring_in_data = '0;
  logic         ring_out_valid;
  logic [7:0]   ring_out_data;
  logic [11:0]  scan_out;

  // the grade's clock, 0.909 ns
  always #454 vclk = ~vclk;

  initial begin
    #3300;
    forever #5000 ring_clk = ~ring_clk;
  end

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
    .scan_en        (1'b0),
    .scan_mode      (1'b0),
    .scan_in        (12'd0),
    .scan_out       (scan_out)
  );

  int errors = 0;

  // frames under test: two one-band frames of two columns, then two of three
  int           frame_w8 [FRAMES] = '{16, 16, 24, 24};
  frame_setup_t setup [FRAMES];
  logic [31:0]  saved [FRAMES][];
  logic [31:0]  field [FRAMES][];

  function automatic slot_setup_t make_slot(input bit enable, input bit negative, input int cur, input int first_dist);
    slot_setup_t slot;
    slot = '0;
    slot.enable = enable;
    slot.negative = negative;
    slot.cur_dist = 8'(cur);
    for (int f = 1; f < 8; f++) begin
      slot.ref_dist[f] = 8'(first_dist + f - 1);
    end
    return slot;
  endfunction

  // saved motion that mostly lands in the window, different in every frame
  task automatic make_frame(input int index);
    int w8;
    w8 = frame_w8[index];
    setup[index] = '0;
    setup[index].w8 = 11'(w8);
    setup[index].h8 = 11'(H8);
    setup[index].slot[0] = make_slot(1'b1, index % 2 == 1, 1 + index % 2, 1);
    setup[index].slot[1] = make_slot(index >= 2, 1'b0, 2, 2);
    setup[index].slot[2] = make_slot(1'b1, index % 2 == 0, 2, 1 + index % 3);
    saved[index] = new[3 * H8 * w8];
    foreach (saved[index][i]) begin
      int mvr;
      int mvc;
      mvr = $urandom_range(0, 14 * 64) - 7 * 64;
      mvc = $urandom_range(0, 40 * 64) - 20 * 64;
      saved[index][i] = {3'($urandom_range(0, 3)), 1'b0, 14'(mvr), 14'(mvc)};
    end
    project_frame(setup[index], saved[index], field[index]);
  endtask

  // cycle counter, load and frame start probes
  longint cycle = 0;
  int     frame_starts = 0;
  int     loads [FRAMES + SWEEPS + 1];
  int     trial_loads = 0;

  always @(posedge vclk) begin
    cycle <= cycle + 1;
    if (dut.u_ring_ctrl.activate) begin
      frame_starts <= frame_starts + 1;
    end
    if (dut.u_ring_ctrl.load_start) begin
      loads[frame_starts] <= loads[frame_starts] + 1;
      trial_loads <= trial_loads + 1;
    end
  end

  // response checker, every response against the model
  typedef struct {
    logic [31:0] want;
    int          frame;
    bit          first;
    int          trial;
  } expect_t;

  expect_t expected [$];
  longint  accept_cycle [$];
  int      responses = 0;
  int      hits = 0;
  int      changed = 0;
  int      first_latency [FRAMES];
  longint  last_accept = 0;
  bit      checking = 1'b0;
  int      trial_latency = 0;
  logic [31:0] trial_response;

  always @(posedge vclk) begin
    if (req_valid & req_ready) begin
      accept_cycle.push_back(cycle);
      last_accept = cycle;
    end
    // outputs count once the reset has acted
    if (checking & rsp_valid & rsp_ready) begin
      expect_t entry;
      longint  latency;
      entry = expected.pop_front();
      latency = cycle - 1 - accept_cycle.pop_front();
      responses <= responses + 1;
      if (entry.want[31]) begin
        hits <= hits + 1;
      end
      if (entry.first && entry.frame < FRAMES) begin
        first_latency[entry.frame] <= int'(latency);
      end
      if (entry.trial >= 0) begin
        trial_latency = int'(latency);
        trial_response = rsp_data;
      end
      if (rsp_data !== entry.want) begin
        $display("ERROR: frame %0d response %0d: got %08h (%s), expected %08h (%s)", entry.frame, responses,
                 rsp_data, fields(rsp_data), entry.want, fields(entry.want));
        errors++;
      end
    end

    // a request that never gets its answer ends the run here rather than at the timeout
    if (accept_cycle.size() > 0 && cycle - accept_cycle[0] > WAIT_LIMIT) begin
      $display("ERROR: request accepted in cycle %0d unanswered after %0d cycles, %0d loads meanwhile",
               accept_cycle[0], WAIT_LIMIT, trial_loads);
      $display("%0d passed, %0d failed", responses, errors + 1);
      $fatal(1, "mfp_ring_ctrl_fast_tb: request unanswered");
    end
  end

  function automatic string fields(logic [31:0] word);
    if (word[31]) begin
      return $sformatf("hit, offset %0d, row %0d, column %0d", word[30:26], $signed(word[25:13]), $signed(word[12:0]));
    end
    return $sformatf("status %0d", word[30:26]);
  endfunction

  // request driver
  typedef struct {
    logic [9:0] row;
    logic [9:0] col;
    logic       first;
  } request_t;

  request_t request_queue [$];

  always @(posedge vclk) begin
    if (~req_valid | req_ready) begin
      if (request_queue.size() > 0) begin
        request_t next;
        next = request_queue.pop_front();
        req_valid <= 1'b1;
        req_row <= next.row;
        req_col <= next.col;
        req_first <= next.first;
      end else begin
        req_valid <= 1'b0;
      end
    end
  end

  // every position of the frame, column by column
  task automatic send_requests(input int index);
    int w8;
    w8 = frame_w8[index];
    for (int c = 0; c < w8 / 8; c++) begin
      for (int y = 0; y < H8; y++) begin
        for (int x = 8 * c; x < 8 * c + 8; x++) begin
          request_t request;
          expect_t  entry;
          request.row = 10'(y);
          request.col = 10'(x);
          request.first = (c == 0) && (y == 0) && (x == 0);
          entry.want = field[index][y * w8 + x];
          entry.frame = index;
          entry.first = request.first;
          entry.trial = -1;
          request_queue.push_back(request);
          expected.push_back(entry);
          if (index % 2 == 1 && field[index][y * w8 + x] != field[index - 1][y * w8 + x]) begin
            changed++;
          end
        end
      end
    end
  endtask

  // stream driver, in which a beat waits until as many gates are open as its gate number
  typedef struct {
    logic [127:0] data;
    logic [16:0]  user;
    logic         last;
    int           gate;
  } beat_t;

  beat_t beat_queue [$];
  int    gates_open = 0;

  always @(posedge vclk) begin
    if (~ms_tvalid | ms_tready) begin
      if (beat_queue.size() > 0 && beat_queue[0].gate <= gates_open) begin
        beat_t next;
        next = beat_queue.pop_front();
        ms_tvalid <= 1'b1;
        ms_tdata <= next.data;
        ms_tuser <= next.user;
        ms_tlast <= next.last;
      end else begin
        ms_tvalid <= 1'b0;
      end
    end
  end

  task automatic send_records(input int index);
    int w8;
    int last_slot;
    w8 = frame_w8[index];
    for (int s = 0; s < 3; s++) begin
      if (setup[index].slot[s].enable) begin
        last_slot = s;
      end
    end
    for (int c = 0; c < w8 / 8; c++) begin
      for (int s = 0; s < 3; s++) begin
        if (setup[index].slot[s].enable) begin
          for (int k = 0; k < 16; k++) begin
            beat_t b;
            for (int j = 0; j < 4; j++) begin
              int e;
              e = 4 * k + j;
              b.data[32*j +: 32] = saved[index][saved_index(setup[index], s, e / 8, 8 * c + e % 8)];
            end
            b.user = {c == 0, 7'd0, 7'(c), 2'(s)};
            b.last = (s == last_slot) && (k == 15);
            b.gate = 0;
            beat_queue.push_back(b);
          end
        end
      end
    end
  endtask

  // ring driver and read capture
  logic [7:0] ring_queue [$];
  int         out_index = 0;
  logic       out_read = 1'b0;
  logic [7:0] read_result;
  int         read_count = 0;

  always @(posedge ring_clk) begin
    if (ring_queue.size() > 0) begin
      ring_in_valid <= 1'b1;
      ring_in_data <= ring_queue.pop_front();
    end else begin
      ring_in_valid <= 1'b0;
    end

    if (ring_out_valid) begin
      if (out_index == 0) begin
        out_read <= (ring_out_data == 8'h15);
      end
      if (out_index == 2 && out_read) begin
        read_result <= ring_out_data;
        read_count <= read_count + 1;
      end
      out_index <= (out_index == 2) ? 0 : out_index + 1;
    end else begin
      out_index <= 0;
    end
  end

  task automatic ring_write(input logic [7:0] address, input logic [7:0] data);
    ring_queue.push_back(8'h95);
    ring_queue.push_back(address);
    ring_queue.push_back(data);
    repeat (5) @(posedge ring_clk);
  endtask

  task automatic ring_read(input logic [7:0] address, output logic [7:0] data);
    int count;
    count = read_count;
    ring_queue.push_back(8'h15);
    ring_queue.push_back(address);
    ring_queue.push_back(8'h00);
    while (read_count == count) begin
      @(posedge ring_clk);
    end
    data = read_result;
  endtask

  task automatic write_setup(input frame_setup_t frame);
    ring_write(8'h00, 8'(frame.w8 - 1));
    ring_write(8'h01, 8'((frame.w8 - 1) >> 8));
    ring_write(8'h02, 8'(frame.h8 - 1));
    ring_write(8'h03, 8'((frame.h8 - 1) >> 8));
    ring_write(8'h04, {7'd0, frame.sb128});
    for (int s = 0; s < 3; s++) begin
      ring_write(8'(16 * s + 16), {6'd0, frame.slot[s].negative, frame.slot[s].enable});
      ring_write(8'(16 * s + 17), frame.slot[s].cur_dist);
      for (int f = 1; f < 8; f++) begin
        ring_write(8'(16 * s + 17 + f), frame.slot[s].ref_dist[f]);
      end
    end
  endtask

  task automatic commit_and_wait();
    logic [7:0] value;
    ring_write(8'h08, 8'h00);
    ring_read(8'h09, value);
    while (value[0]) begin
      ring_read(8'h09, value);
    end
  endtask

  // two frames back to back: the second's setup is committed while the first waits to start, and its
  // records and requests follow the first's without a gap
  task automatic run_pair(input int index);
    write_setup(setup[index]);
    commit_and_wait();
    write_setup(setup[index + 1]);
    ring_write(8'h08, 8'h00);
    send_records(index);
    send_records(index + 1);
    send_requests(index);
    send_requests(index + 1);
    wait (expected.size() == 0);
    repeat (10) @(posedge vclk);
  endtask

  // search sweeps: a request needs a record whose last beat is held back, then let go at a chosen
  // cycle, so that the record is reported in every cycle of the search around it
  localparam int OFFSET_LOW = -6;
  localparam int OFFSET_HIGH = 13;
  localparam int FULL_TRIALS = 8;

  frame_setup_t sweep_setup [SWEEPS];
  logic [31:0]  sweep_saved [SWEEPS][];
  logic [31:0]  sweep_field [SWEEPS][];

  task automatic make_sweep(input int index, input frame_setup_t frame);
    sweep_setup[index] = frame;
    sweep_saved[index] = new[3 * int'(frame.h8) * int'(frame.w8)];
    foreach (sweep_saved[index][i]) begin
      int mvr;
      int mvc;
      mvr = $urandom_range(0, 14 * 64) - 7 * 64;
      mvc = $urandom_range(0, 40 * 64) - 20 * 64;
      sweep_saved[index][i] = {3'($urandom_range(0, 3)), 1'b0, 14'(mvr), 14'(mvc)};
    end
    project_frame(frame, sweep_saved[index], sweep_field[index]);
  endtask

  // the record's last beat waits behind the given gate
  task automatic push_record(input int index, input int band, input int column, input int gate);
    frame_setup_t frame;
    int           last_slot;
    frame = sweep_setup[index];
    for (int s = 0; s < 3; s++) begin
      if (frame.slot[s].enable) begin
        last_slot = s;
      end
    end
    for (int s = 0; s < 3; s++) begin
      if (frame.slot[s].enable) begin
        for (int k = 0; k < 16; k++) begin
          beat_t b;
          for (int j = 0; j < 4; j++) begin
            int e;
            e = 4 * k + j;
            b.data[32*j +: 32] = sweep_saved[index][saved_index(frame, s, 8 * band + e / 8, 8 * column + e % 8)];
          end
          b.user = {(band == 0) && (column == 0), 7'(band), 7'(column), 2'(s)};
          b.last = (s == last_slot) && (k == 15);
          b.gate = b.last ? gate : 0;
          beat_queue.push_back(b);
        end
      end
    end
  endtask

  task automatic push_request(input int index, input int position, input bit first, input int trial);
    request_t request;
    expect_t  entry;
    int       w8;
    w8 = int'(sweep_setup[index].w8);
    request.row = 10'(position / w8);
    request.col = 10'(position % w8);
    request.first = first;
    entry.want = sweep_field[index][position];
    entry.frame = FRAMES + index;
    entry.first = first;
    entry.trial = trial;
    request_queue.push_back(request);
    expected.push_back(entry);
  endtask

  // a position of the block whose answer changes when the held record is left out, so that an answer
  // given without that record cannot pass
  function automatic int pick_position(input int index, input int band, input int column, input int held_column);
    frame_setup_t frame;
    logic [31:0]  without [];
    logic [31:0]  other [];
    int           candidates [$];
    int           w8;
    frame = sweep_setup[index];
    w8 = int'(frame.w8);
    without = sweep_saved[index];
    for (int s = 0; s < 3; s++) begin
      for (int e = 0; e < 64; e++) begin
        without[saved_index(frame, s, 8 * band + e / 8, 8 * held_column + e % 8)] = '0;
      end
    end
    project_frame(frame, without, other);
    for (int y = 8 * band; y < 8 * band + 8; y++) begin
      for (int x = 8 * column; x < 8 * column + 8; x++) begin
        if (other[y * w8 + x] != sweep_field[index][y * w8 + x]) begin
          candidates.push_back(y * w8 + x);
        end
      end
    end
    if (candidates.size() == 0) begin
      return -1;
    end
    return candidates[$urandom_range(0, candidates.size() - 1)];
  endfunction

  function automatic int random_position(input int index, input int band, input int column);
    return (8 * band + $urandom_range(0, 7)) * int'(sweep_setup[index].w8) + 8 * column + $urandom_range(0, 7);
  endfunction

  // search state in the cycle in which the held record is reported, and the complete records before it
  int     held_band = -1;
  int     held_column = -1;
  bit     held_seen = 1'b0;
  string  held_state;
  int     held_count;
  longint held_cycle;
  longint last_beat_cycle = 0;
  int     quiet = 0;

  always @(posedge vclk) begin
    string state;
    state = dut.u_ring_ctrl.state.name();
    if (ms_tvalid & ms_tready & ms_tlast) begin
      last_beat_cycle = cycle;
    end
    if (dut.u_ring_ctrl.done_valid && !held_seen && int'(dut.u_ring_ctrl.done_band) == held_band
        && int'(dut.u_ring_ctrl.done_col) == held_column) begin
      held_seen = 1'b1;
      held_state = state;
      held_count = int'(dut.u_ring_ctrl.arrival_count);
      held_cycle = cycle;
    end
    quiet <= (state == "EVAL" || state == "DECIDE") ? quiet + 1 : 0;
  end

  task automatic arm_held(input int band, input int column);
    held_band = band;
    held_column = column;
    held_seen = 1'b0;
  endtask

  // the stream stands before the trial's gated beat, and the search has stood still for a while
  task automatic wait_gate(input int trial, input int still, input string sweep);
    int waited;
    waited = 0;
    while (!(beat_queue.size() > 0 && beat_queue[0].gate == trial && ms_tvalid == 1'b0 && quiet >= still)) begin
      @(posedge vclk);
      #1;
      waited++;
      if (waited == WAIT_LIMIT) begin
        $display("ERROR: sweep %s trial %0d: the stream never reached the held beat", sweep, trial);
        $display("%0d passed, %0d failed", responses, errors + 1);
        $fatal(1, "mfp_ring_ctrl_fast_tb: stream stalled");
      end
    end
  endtask

  function automatic string trial_line(input int trial);
    return $sformatf("trial %0d: record (%0d, %0d) reported in %s after %0d complete records, loads %0d, answer after %0d cycles: %s",
                     trial, held_band, held_column, held_state, held_count, trial_loads, trial_latency, fields(trial_response));
  endfunction

  // one band, a trial per column: the request in column t needs record t + 1, whose last beat goes
  // from 6 cycles before to 13 cycles after the request's acceptance; the window holds the other two.
  // A record that is complete before the search is loaded without a retire, so early and late
  // offsets take turns, and the late ones, which retire down to the needed records, keep places free
  // for the held record
  task automatic run_sweep_wait();
    frame_setup_t frame;
    int           trials;
    int           columns;
    int           offsets [$];
    int           offset;
    int           position;
    int           measured;
    int           reported [string];

    trials = OFFSET_HIGH - OFFSET_LOW + 1;
    columns = trials + 2;
    for (int k = 0; offsets.size() < trials; k++) begin
      offsets.push_back(OFFSET_LOW + k);
      if (offsets.size() < trials) begin
        offsets.push_back(OFFSET_HIGH - k);
      end
    end
    frame = '0;
    frame.w8 = 11'(8 * columns);
    frame.h8 = 11'd8;
    frame.slot[0] = make_slot(1'b1, 1'b0, 1, 1);
    frame.slot[2] = make_slot(1'b1, 1'b1, 2, 2);
    make_sweep(0, frame);
    write_setup(frame);
    commit_and_wait();

    gates_open = 0;
    for (int c = 0; c < columns; c++) begin
      push_record(0, 0, c, (c < 2) ? 0 : c - 1);
    end
    push_request(0, random_position(0, 0, 0), 1'b1, -1);
    wait (expected.size() == 0);

    for (int t = 1; t <= trials; t++) begin
      offset = offsets[t - 1];
      position = pick_position(0, 0, t, t + 1);
      if (position < 0) begin
        $display("ERROR: sweep trial %0d: no position of column %0d depends on record %0d", t, t, t + 1);
        errors++;
        position = random_position(0, 0, t);
      end

      // the stream stands at the gate and the block is idle
      wait_gate(t, 0, "wait");
      repeat (20) @(posedge vclk);
      #1;
      arm_held(0, t + 1);
      trial_loads = 0;
      for (int step = 0; step <= ((offset < 0) ? -offset : offset); step++) begin
        if (step == ((offset < 0) ? -offset : 0)) begin
          push_request(0, position, 1'b0, t);
        end
        if (step == ((offset < 0) ? 0 : offset)) begin
          gates_open = t;
        end
        @(posedge vclk);
        #1;
      end
      wait (expected.size() == 0);
      repeat (2) @(posedge vclk);

      measured = int'(last_beat_cycle - last_accept);
      $display("sweep wait, last beat %0d cycles after the request, %s", measured, trial_line(t));
      if (!held_seen) begin
        $display("ERROR: sweep trial %0d: record %0d was never reported", t, t + 1);
        errors++;
      end else begin
        reported[held_state]++;
      end
      if (measured != offset) begin
        $display("ERROR: sweep trial %0d: last beat %0d cycles after the request, %0d intended", t, measured, offset);
        errors++;
      end
      if (trial_loads != 1) begin
        $display("ERROR: sweep trial %0d: %0d loads for one missing record", t, trial_loads);
        errors++;
      end
    end

    // both cycles of a search step must have seen the record arrive
    foreach (reported[state]) begin
      $display("FIGURE sweep wait: %0d trials reported in %s", reported[state], state);
    end
    if (!reported.exists("EVAL") || !reported.exists("DECIDE")) begin
      $display("ERROR: sweep wait never reported the record in both cycles of a search step");
      errors++;
    end
  endtask

  // 128 x 128 superblocks on one band pair, in the locked bench's record order: superblock s keeps
  // columns 2s - 1 to 2s + 2 of both bands, eight records, so the ring fills with kept records. The
  // request in the lower right quadrant needs (1, 2s + 2), the last of them, which is let go in
  // successive cycles of the search step while seven records are complete
  task automatic run_sweep_full();
    frame_setup_t frame;
    int           columns;
    int           position;
    longint       reference;
    int           reported [string];

    columns = 2 * FULL_TRIALS + 3;
    frame = '0;
    frame.w8 = 11'(8 * columns);
    frame.h8 = 11'd16;
    frame.sb128 = 1'b1;
    frame.slot[0] = make_slot(1'b1, 1'b0, 1, 1);
    frame.slot[1] = make_slot(1'b1, 1'b1, 2, 2);
    frame.slot[2] = make_slot(1'b1, 1'b0, 3, 1);
    make_sweep(1, frame);
    write_setup(frame);
    commit_and_wait();

    gates_open = 0;
    for (int pair = 0; pair < columns; pair += 2) begin
      for (int b = 0; b < 2; b++) begin
        for (int c = pair - 1; c <= pair + 2; c++) begin
          if (c >= 0 && c < columns) begin
            push_record(1, b, c, (pair > 0 && b == 1 && c == pair + 2) ? pair / 2 : 0);
          end
        end
      end
    end
    push_request(1, random_position(1, 1, 1), 1'b1, -1);
    wait (expected.size() == 0);

    for (int t = 1; t <= FULL_TRIALS; t++) begin
      position = pick_position(1, 1, 2 * t + 1, 2 * t + 2);
      if (position < 0) begin
        $display("ERROR: sweep trial %0d: no position of (1, %0d) depends on record (1, %0d)", t, 2 * t + 1, 2 * t + 2);
        errors++;
        position = random_position(1, 1, 2 * t + 1);
      end
      @(posedge vclk);
      #1;
      arm_held(1, 2 * t + 2);
      trial_loads = 0;
      push_request(1, position, 1'b0, t);

      // the search retires the previous superblock's records and loads what it can, then waits
      wait_gate(t, 12, "full ring");
      do begin
        @(posedge vclk);
        #1;
      end while (dut.u_ring_ctrl.state.name() != "EVAL");
      reference = cycle;
      repeat (t - 1) begin
        @(posedge vclk);
        #1;
      end
      gates_open = t;
      wait (expected.size() == 0);
      repeat (2) @(posedge vclk);

      $display("sweep full ring, report %0d cycles after an EVAL, %s", int'(held_cycle - reference), trial_line(t));
      if (!held_seen) begin
        $display("ERROR: sweep trial %0d: record (1, %0d) was never reported", t, 2 * t + 2);
        errors++;
      end else begin
        reported[held_state]++;
        if (held_count != 7) begin
          $display("ERROR: sweep trial %0d: %0d complete records when the last arrived, 7 intended", t, held_count);
          errors++;
        end
      end
    end

    foreach (reported[state]) begin
      $display("FIGURE sweep full ring: %0d trials reported in %s", reported[state], state);
    end
    if (!reported.exists("EVAL") || !reported.exists("DECIDE")) begin
      $display("ERROR: sweep full ring never reported the record in both cycles of a search step");
      errors++;
    end
  endtask

  initial begin
    for (int i = 0; i <= FRAMES + SWEEPS; i++) begin
      loads[i] = 0;
    end
    for (int i = 0; i < FRAMES; i++) begin
      make_frame(i);
    end

    repeat (6) @(posedge ring_clk);
    ring_rst_n = 1'b1;
    @(posedge vclk);
    #300;
    vrst_n = 1'b1;
    repeat (10) @(posedge vclk);
    checking = 1'b1;

    // the ring node takes packets from the fourth ring_clk cycle after its reset
    repeat (6) @(posedge ring_clk);

    run_pair(0);
    run_pair(2);

    // every frame starts from an empty window and loads each of its columns once
    for (int i = 0; i < FRAMES; i++) begin
      $display("FIGURE frame %0d: %0d columns, %0d loads, first response after %0d cycles", i, frame_w8[i] / 8, loads[i + 1], first_latency[i]);
      if (loads[i + 1] != frame_w8[i] / 8) begin
        $display("ERROR: frame %0d made %0d loads, expected %0d", i, loads[i + 1], frame_w8[i] / 8);
        errors++;
      end
      if (first_latency[i] <= 192 / dut.LANES) begin
        $display("ERROR: frame %0d answered its first request after %0d cycles, without a load", i, first_latency[i]);
        errors++;
      end
    end
    if (frame_starts != FRAMES) begin
      $display("ERROR: %0d frame starts, expected %0d", frame_starts, FRAMES);
      errors++;
    end

    // the second frame of each pair must differ from the first where it is read, or a stale answer passes
    $display("FIGURE hits %0d of %0d responses, %0d positions changed between the frames of a pair", hits, responses, changed);
    if (changed < 2 * H8 * 8 || hits < responses / 4) begin
      $display("ERROR: too few hits or changed positions to show a stale window");
      errors++;
    end

    run_sweep_wait();
    run_sweep_full();
    if (frame_starts != FRAMES + SWEEPS) begin
      $display("ERROR: %0d frame starts, expected %0d", frame_starts, FRAMES + SWEEPS);
      errors++;
    end

    $display("%0d passed, %0d failed", responses, errors);
    if (errors != 0) begin
      $fatal(1, "mfp_ring_ctrl_fast_tb: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #400000000;
    $display("ERROR: timeout");
    $display("%0d passed, %0d failed", responses, errors + 1);
    $fatal(1, "mfp_ring_ctrl_fast_tb: timeout");
  end

endmodule
