`timescale 1ns / 1ps

module mfp_ingest_fast_tb;

  logic         clk = 1'b0;
  logic         reset;
  logic         reset_next;
  logic         test_en;
  logic [127:0] ms_tdata;
  logic         ms_tvalid;
  logic         ms_tready;
  logic         ms_tlast;
  logic [16:0]  ms_tuser;
  logic [7:0]   slot_busy;
  logic [7:0]   slot_release;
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
  logic         offer_held;
  logic [5:0]   write_en;
  logic [6:0]   write_addr;
  logic [127:0] write_data;

  always #0.5 clk = ~clk;

  mfp_ingest dut (.*);

  typedef struct {
    logic [127:0] data;
    logic [16:0]  user;
    logic         last;
  } beat_t;

  typedef struct {
    longint       due;
    int           record;
    logic [5:0]   enable;
    logic [3:0]   index;
    logic [127:0] data;
  } write_t;

  typedef struct {
    longint     due;
    int         record;
    logic [6:0] band;
    logic [6:0] col;
    logic       first;
    logic [2:0] frame;
    logic       error;
    logic [2:0] mask;
  } done_t;

  typedef struct {
    longint due;
    int     record;
  } alloc_t;

  typedef enum {OFFER_ALWAYS, OFFER_RANDOM, OFFER_PATTERN} offer_t;
  typedef enum {RELEASE_NONE, RELEASE_EAGER, RELEASE_RANDOM} release_t;

  longint cycle = 0;
  int     passed = 0;
  int     failed = 0;

  // source
  beat_t    source [$];
  beat_t    offered;
  bit       holding = 0;
  offer_t   offer_mode = OFFER_ALWAYS;
  int       offer_pct = 100;
  int       pattern = 0;
  int       pattern_length = 0;
  int       pattern_step = 0;
  int       idle_last = -1;
  longint   stop_at = -1;
  longint   beats_accepted = 0;

  // block side
  release_t release_mode = RELEASE_EAGER;
  int       release_pct = 50;
  int       release_keep = 0;
  int       reset_pct_per_mille = 0;
  int       reset_left = 0;
  bit       scan_random = 1;
  logic [7:0] busy = 8'd0;
  int       place_of [int];
  int       arrived [$];
  int       taken = 0;

  // record check, kept as the interface specification states it
  bit          model_start = 1;
  int          model_position;
  logic [1:0]  model_ref;
  logic [14:0] model_tag;
  logic        model_error;
  logic [2:0]  model_mask;
  logic [2:0]  model_frame;
  logic [2:0]  frame_count = 3'd0;
  int          record_count = 0;

  write_t writes [$];
  done_t  dones [$];
  alloc_t allocs [$];

  // what the previous cycle showed
  bit prev_ready = 0;
  bit prev_valid = 0;
  bit prev_last = 0;
  bit prev_start = 1;
  bit prev_reset = 1;
  bit prev_reset_next = 1;

  // events the directed and random runs must reach
  int stall_cycles = 0;
  int idle_drops_inside = 0;
  int idle_drops_start = 0;
  int cut_records = 0;
  int inside_waits = 0;
  int rate_cycles = 0;

  function automatic void fail(string message);
    failed++;
    if (failed <= 25) $display("FAIL cycle %0d: %s", cycle, message);
  endfunction

  function automatic void check(bit condition, string message);
    if (condition) passed++;
    else fail(message);
  endfunction

  // stream records
  function automatic logic [16:0] tag_user(int band, int col, bit first, int ref_slot);
    return {first, 7'(band), 7'(col), 2'(ref_slot)};
  endfunction

  function automatic logic [127:0] random_data();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  task automatic push_record(logic [2:0] slots, int band, int col, bit first);
    beat_t beat;
    int    total;
    int    count;

    total = 16 * $countones(slots);
    count = 0;
    for (int s = 0; s < 3; s++) begin
      if (slots[s]) begin
        for (int k = 0; k < 16; k++) begin
          count++;
          beat.data = random_data();
          beat.user = tag_user(band, col, first, s);
          beat.last = (count == total);
          source.push_back(beat);
        end
      end
    end
  endtask

  task automatic push_legal();
    logic [2:0] slots;
    slots = 3'($urandom_range(1, 7));
    push_record(slots, $urandom_range(0, 67), $urandom_range(0, 127), $urandom_range(0, 7) == 0);
  endtask

  // a record broken in one of the ways the record check names
  task automatic push_malformed();
    int    first_index;
    int    kind;
    int    pick;
    beat_t beat;

    first_index = source.size();
    push_record(3'($urandom_range(1, 7)), $urandom_range(0, 67), $urandom_range(0, 127), $urandom_range(0, 3) == 0);
    kind = $urandom_range(0, 6);
    pick = first_index + $urandom_range(0, source.size() - first_index - 1);
    case (kind)
      0: begin
        source[pick].last = 1'b1;
        while (source.size() > pick + 1) void'(source.pop_back());
      end
      1: begin
        beat = source[pick];
        beat.user = beat.user ^ (17'd4 << $urandom_range(0, 14));
        source[pick] = beat;
      end
      2: source[pick].user[1:0] = 2'd3;
      3: source[pick].user[1:0] = source[pick].user[1:0] + 2'($urandom_range(1, 3));
      4: source[source.size() - 1].last = 1'b0;
      5: begin
        beat = source[first_index];
        beat.last = 1'b1;
        while (source.size() > first_index) void'(source.pop_back());
        source.push_back(beat);
      end
      default: source[pick].last = 1'b1;
    endcase
  endtask

  task automatic push_mixed(int records, int malformed_pct);
    repeat (records) begin
      if ($urandom_range(0, 99) < malformed_pct) push_malformed();
      else push_legal();
    end
  endtask

  // stimulus of one cycle, driven at the falling edge
  function automatic bit want_offer();
    bit bit_now;
    case (offer_mode)
      OFFER_ALWAYS: return 1;
      OFFER_RANDOM: return $urandom_range(0, 99) < offer_pct;
      default: begin
        if (pattern_step >= pattern_length) return 1;
        bit_now = pattern[pattern_step];
        return bit_now;
      end
    endcase
  endfunction

  task automatic drive_stream();
    bit offer;
    offer = want_offer();
    if (offer_mode == OFFER_PATTERN && pattern_step < pattern_length) pattern_step++;
    if (!holding && offer && source.size() > 0 && (stop_at < 0 || beats_accepted < stop_at)) begin
      offered = source.pop_front();
      holding = 1;
    end
    ms_tvalid = holding;
    if (holding) begin
      ms_tdata = offered.data;
      ms_tuser = offered.user;
      ms_tlast = offered.last;
    end else begin
      ms_tdata = random_data();
      ms_tuser = 17'($urandom);
      ms_tlast = (idle_last < 0) ? 1'($urandom) : 1'(idle_last);
    end
  endtask

  task automatic drive_release();
    bit go;
    slot_release = 8'd0;
    if (reset || arrived.size() <= release_keep) return;
    case (release_mode)
      RELEASE_NONE: go = 0;
      RELEASE_EAGER: go = 1;
      default: go = ($urandom_range(0, 99) < release_pct);
    endcase
    if (go) slot_release = 8'd1 << place_of[arrived[0]];
  endtask

  task automatic drive_reset();
    if (reset_left == 0 && reset_pct_per_mille > 0 && $urandom_range(0, 999) < reset_pct_per_mille) begin
      reset_left = $urandom_range(1, 8);
    end
    reset_next = (reset_left > 0);
    if (reset_left > 0) reset_left--;
  endtask

  // the port and the record check at the edge that takes a beat
  task automatic take_beat();
    int          index;
    logic [1:0]  ref_slot;
    logic [14:0] tag;
    bit          order_error;
    write_t      item;
    done_t       report;
    alloc_t      claim;

    ref_slot = offered.user[1:0];
    tag = offered.user[16:2];
    if (model_start) begin
      record_count++;
      model_position = 0;
      model_tag = tag;
      model_error = 0;
      model_mask = 3'd0;
      model_frame = offered.user[16] ? frame_count + 3'd1 : frame_count;
      frame_count = model_frame;
      claim.due = cycle + 1;
      claim.record = record_count;
      allocs.push_back(claim);
      taken++;
    end else begin
      model_position++;
    end
    index = model_position % 16;
    if (ref_slot == 2'd3) order_error = 1;
    else if (model_start) order_error = 0;
    else if (index == 0) order_error = (ref_slot <= model_ref);
    else order_error = (ref_slot != model_ref);
    model_error |= order_error | (!model_start && tag != model_tag) | (offered.last && index != 15);
    if (ref_slot != 2'd3) model_mask[ref_slot] = 1'b1;
    model_ref = ref_slot;

    item.due = cycle + 3;
    item.record = record_count;
    item.enable = (ref_slot == 2'd3) ? 6'd0 : 6'b000011 << (2 * ref_slot);
    item.index = 4'(index);
    item.data = offered.data;
    if (item.enable != 6'd0) writes.push_back(item);

    if (offered.last) begin
      report.due = cycle + 3;
      report.record = record_count;
      report.band = model_tag[13:7];
      report.col = model_tag[6:0];
      report.first = model_tag[14];
      report.frame = model_frame;
      report.error = model_error;
      report.mask = model_mask;
      dones.push_back(report);
    end
    model_start = offered.last;
    holding = 0;
    beats_accepted++;
  endtask

  // checks of the outputs of one cycle
  task automatic check_ready();
    bit need;
    bit would_need;

    if (prev_reset || prev_reset_next) begin
      check(ms_tready === 1'b0, "ms_tready high during or right after reset");
      return;
    end
    need = model_start && taken >= 8;
    if (need) stall_cycles++;
    if (ms_tready === 1'b1) begin
      check(!need, $sformatf("ms_tready high at the start of a record with %0d places taken", taken));
    end else if (!need) begin
      // an offer that was not taken counts as taken, with its ms_tlast
      would_need = prev_ready && !prev_valid && prev_last && (taken + int'(prev_start) >= 8);
      check(would_need, $sformatf("ms_tready low without need: start %0d, %0d places taken, previous ready %0d valid %0d last %0d",
                                  model_start, taken, prev_ready, prev_valid, prev_last));
      if (would_need && prev_start) idle_drops_start++;
      if (would_need && !prev_start) idle_drops_inside++;
    end
    check(ms_tready === 1'b0 || ms_tready === 1'b1, "ms_tready unknown");
  endtask

  task automatic check_writes();
    write_t item;
    if (writes.size() > 0 && writes[0].due == cycle) begin
      item = writes.pop_front();
      if (!place_of.exists(item.record)) begin
        fail($sformatf("write of record %0d before its slot was claimed", item.record));
      end else begin
        check(write_en === item.enable && write_addr === {3'(place_of[item.record]), item.index} && write_data === item.data,
              $sformatf("write en %b addr %h, expected en %b addr %h of record %0d, data %s", write_en, write_addr, item.enable,
                        {3'(place_of[item.record]), item.index}, item.record, write_data === item.data ? "equal" : "differs"));
      end
    end else begin
      check(write_en === 6'd0, $sformatf("write en %b addr %h without a beat", write_en, write_addr));
    end
  endtask

  task automatic check_dones();
    done_t report;
    if (dones.size() > 0 && dones[0].due == cycle) begin
      report = dones.pop_front();
      check(done_valid === 1'b1 && done_slot === 3'(place_of[report.record]) && done_band === report.band && done_col === report.col &&
            done_first === report.first && done_frame === report.frame && done_error === report.error && done_mask === report.mask,
            $sformatf("record %0d reported valid %b slot %0d band %0d col %0d first %b frame %0d error %b mask %b, expected slot %0d band %0d col %0d first %b frame %0d error %b mask %b",
                      report.record, done_valid, done_slot, done_band, done_col, done_first, done_frame, done_error, done_mask,
                      place_of[report.record], report.band, report.col, report.first, report.frame, report.error, report.mask));
      if (!reset && done_valid === 1'b1) arrived.push_back(report.record);
    end else begin
      check(done_valid === 1'b0, "record reported without a last beat");
    end
  endtask

  task automatic check_allocs();
    alloc_t claim;
    int     lowest;
    lowest = -1;
    for (int s = 7; s >= 0; s--) if (!busy[s]) lowest = s;
    if (allocs.size() > 0 && allocs[0].due == cycle) begin
      claim = allocs.pop_front();
      check(alloc_valid === 1'b1 && lowest >= 0 && alloc_slot === 3'(lowest),
            $sformatf("claim of record %0d: valid %b slot %0d, lowest free %0d (busy %b)", claim.record, alloc_valid, alloc_slot, lowest, busy));
      place_of[claim.record] = int'(alloc_slot);
    end else begin
      check(alloc_valid === 1'b0, "slot claimed without a record start");
    end
  endtask

  task automatic step();
    bit     accept;
    bit     start_before;
    logic [7:0] claimed;

    @(negedge clk);
    cycle++;
    reset = prev_reset_next;
    slot_busy = busy;
    drive_reset();
    drive_release();
    drive_stream();
    test_en = scan_random && ($urandom_range(0, 15) == 0);
    #0.1;

    check_ready();
    check_writes();
    check_dones();
    check_allocs();
    if (ms_tvalid && ms_tready === 1'b0 && !model_start) inside_waits++;
    if (ms_tvalid && ms_tready === 1'b1) rate_cycles++;

    // state after the next rising edge
    start_before = model_start;
    accept = ms_tvalid && (ms_tready === 1'b1);
    prev_ready = (ms_tready === 1'b1);
    prev_valid = ms_tvalid;
    prev_last = ms_tlast;
    if (accept) take_beat();
    prev_start = start_before;

    claimed = alloc_valid ? 8'd1 << alloc_slot : 8'd0;
    if (slot_release != 8'd0) begin
      void'(arrived.pop_front());
      taken--;
    end
    if (reset) begin
      if (writes.size() > 0 || dones.size() > 0 || !model_start) cut_records++;
      while (writes.size() > 0 && writes[writes.size() - 1].due > cycle) void'(writes.pop_back());
      while (dones.size() > 0 && dones[dones.size() - 1].due > cycle) void'(dones.pop_back());
      while (allocs.size() > 0 && allocs[allocs.size() - 1].due > cycle) void'(allocs.pop_back());
      busy = 8'd0;
      arrived.delete();
      taken = 0;
      model_start = 1;
      frame_count = 3'd0;
    end else begin
      busy = (busy | claimed) & ~slot_release;
    end
    prev_reset = reset;
    prev_reset_next = reset_next;
  endtask

  // run until the source is empty and the pipeline has drained
  task automatic drain(int limit);
    int spent;
    spent = 0;
    while ((source.size() > 0 || holding || writes.size() > 0 || dones.size() > 0 || allocs.size() > 0) && spent < limit) begin
      step();
      spent++;
    end
    if (spent >= limit) fail($sformatf("stream did not drain in %0d cycles, %0d beats left", limit, source.size() + int'(holding)));
  endtask

  task automatic do_reset(int length);
    reset_left = length;
    repeat (length + 3) step();
  endtask

  // ring states at which an offer pattern is played
  localparam int PLENTY = 0;
  localparam int LAST_FREE = 1;
  localparam int LAST_TAKEN = 2;
  localparam int ALL_TAKEN = 3;

  task automatic run_pattern(int state, int bits, bit last_value);
    longint start_edge;

    source.delete();
    holding = 0;
    offer_mode = OFFER_ALWAYS;
    release_mode = RELEASE_NONE;
    idle_last = -1;
    do_reset($urandom_range(1, 4));
    start_edge = cycle;
    if (state != PLENTY) begin
      repeat (state == LAST_FREE ? 7 : 8) push_record(3'b001, 1, 2, 0);
      stop_at = beats_accepted + 7 * 16 + (state == LAST_TAKEN ? 3 : 0) + (state == ALL_TAKEN ? 16 : 0);
      while (beats_accepted < stop_at && cycle < start_edge + 1000) step();
      check(beats_accepted == stop_at, "pattern: the ring was not filled");
      repeat (4) step();
      stop_at = -1;
    end
    push_record(3'b011, 3, 4, 0);
    push_record(3'b001, 3, 5, 0);
    offer_mode = OFFER_PATTERN;
    pattern = bits;
    pattern_length = 6;
    pattern_step = 0;
    idle_last = last_value;
    start_edge = cycle;
    while (cycle < start_edge + 8) begin
      if (cycle == start_edge + 3 && state >= LAST_TAKEN) release_mode = RELEASE_EAGER;
      step();
      release_mode = RELEASE_NONE;
    end
    offer_mode = OFFER_ALWAYS;
    idle_last = -1;
    release_mode = RELEASE_EAGER;
    drain(2000);
  endtask

  // back-to-back beats with places to spare, so ms_tready never falls
  task automatic run_full_rate();
    int rate_before;
    int offered_cycles;
    source.delete();
    holding = 0;
    release_mode = RELEASE_EAGER;
    release_keep = 3;
    offer_mode = OFFER_ALWAYS;
    do_reset(2);
    repeat (40) push_record(3'($urandom_range(1, 7)), 0, 1, 0);
    rate_before = rate_cycles;
    offered_cycles = 0;
    while (source.size() > 0 || holding) begin
      step();
      if (ms_tvalid) offered_cycles++;
    end
    check(rate_cycles - rate_before == offered_cycles, $sformatf("full rate: %0d beats in %0d offered cycles", rate_cycles - rate_before, offered_cycles));
    release_keep = 0;
    drain(200);
  endtask

  // the ninth record waits for a place, then the ring drains
  task automatic run_ring_full();
    source.delete();
    holding = 0;
    offer_mode = OFFER_ALWAYS;
    release_mode = RELEASE_NONE;
    do_reset(3);
    repeat (12) push_record(3'b101, 2, 3, 0);
    repeat (400) step();
    check(taken == 8 && model_start && holding,
          $sformatf("ring full: %0d places taken, start %0d, beat held %0d", taken, model_start, holding));
    release_mode = RELEASE_RANDOM;
    release_pct = 5;
    drain(5000);
  endtask

  task automatic run_random(int cycles, int malformed_pct);
    longint last_cycle;
    source.delete();
    holding = 0;
    do_reset(4);
    reset_pct_per_mille = 1;
    last_cycle = cycle + cycles;
    while (cycle < last_cycle) begin
      if (source.size() < 64) push_mixed(4, malformed_pct);
      if (cycle % 500 == 0) begin
        offer_mode = offer_t'($urandom_range(0, 1));
        offer_pct = $urandom_range(10, 100);
        release_mode = release_t'($urandom_range(0, 2));
        release_pct = $urandom_range(1, 60);
        release_keep = $urandom_range(0, 7);
      end
      step();
    end
    reset_pct_per_mille = 0;
    offer_mode = OFFER_ALWAYS;
    release_mode = RELEASE_EAGER;
    release_keep = 0;
    source.delete();
    drain(500);
  endtask

  initial begin
    reset = 1'b1;
    reset_next = 1'b1;
    test_en = 1'b0;
    ms_tvalid = 1'b0;
    ms_tdata = '0;
    ms_tlast = 1'b0;
    ms_tuser = '0;
    slot_busy = 8'd0;
    slot_release = 8'd0;
    reset_left = 4;
    repeat (6) step();

    run_full_rate();
    run_ring_full();
    for (int state = PLENTY; state <= ALL_TAKEN; state++) begin
      for (int bits = 0; bits < 64; bits++) begin
        run_pattern(state, bits, 1'b0);
        run_pattern(state, bits, 1'b1);
      end
    end
    run_random(100000, 0);
    run_random(100000, 30);

    check(stall_cycles > 0, "no cycle at a record start with every place taken");
    check(idle_drops_inside > 0 && idle_drops_start > 0, "the ready drops after an idle offer were not both reached");
    check(cut_records > 0, "no reset cut a record");
    check(inside_waits > 0, "no beat waited inside a record");
    $display("ingest: %0d records, %0d beats, %0d stalled cycles, %0d and %0d idle drops inside and at a start, %0d cut by reset",
             record_count, beats_accepted, stall_cycles, idle_drops_inside, idle_drops_start, cut_records);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1);
    $finish;
  end

endmodule
