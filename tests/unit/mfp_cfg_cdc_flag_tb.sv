`timescale 1ns / 1ps

// The specification places the write's cycle, in which the flag decides between taking and refusing
// a status write, in the vclk cycle that raises the acknowledge. The reference model therefore applies
// each write in the cycle in which the acknowledge rises, and is compared with the outputs every cycle.
module mfp_cfg_cdc_flag_tb;

  logic         clk = 1'b0;
  logic         reset = 1'b1;
  logic         ring_rst_n = 1'b1;
  logic         drop_event = 1'b0;
  logic         order_event = 1'b0;
  logic         status_req = 1'b0;
  logic [5:0]   status_bits = '0;
  logic [3:0]   dropped_gray;
  logic         order_error;
  logic         status_ack;
  logic         status_flag;

  // the commit side stays idle
  logic         commit_ack;
  logic         pending_valid;
  logic [9:0]   frame_w8_m1;
  logic [9:0]   frame_h8_m1;
  logic         frame_sb128;
  logic [2:0]   slot_en;
  logic [2:0]   slot_sign;
  logic [23:0]  slot_cur_dist;
  logic [167:0] slot_ref_dist;

  always #0.5 clk = ~clk;

  mfp_cfg_cdc dut (
    .clk           (clk),
    .reset         (reset),
    .ring_rst_n    (ring_rst_n),
    .commit_req    (1'b0),
    .commit_busy   (1'b0),
    .commit_ack    (commit_ack),
    .node_w8_m1    ('0),
    .node_h8_m1    ('0),
    .node_sb128    (1'b0),
    .node_en       ('0),
    .node_sign     ('0),
    .node_cur_dist ('0),
    .node_ref_dist ('0),
    .pending_valid (pending_valid),
    .activate      (1'b0),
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
    .order_error   (order_error),
    .status_req    (status_req),
    .status_bits   (status_bits),
    .status_ack    (status_ack),
    .status_flag   (status_flag)
  );

  int passed = 0;
  int failed = 0;

  task automatic check(input bit ok, input string what);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 30) $display("FAIL %0t: %s", $time, what);
    end
  endtask

  function automatic int count();
    logic [3:0] b;
    b[3] = dropped_gray[3];
    b[2] = b[3] ^ dropped_gray[2];
    b[1] = b[2] ^ dropped_gray[1];
    b[0] = b[1] ^ dropped_gray[0];
    return int'(b);
  endfunction

  // reference model
  bit       model_valid = 1'b0;
  int       model_count;
  bit       model_error;
  bit       model_flag;
  bit       ack_before = 1'b0;
  bit [3:0] ring_history = '1;
  bit [3:0] request_history = '0;
  int       edges = 0;
  int       reset_end = -100;
  bit       reapply_due = 1'b0;
  int       takes = 0;
  int       refusals = 0;
  int       reapplied = 0;
  int       mismatches = 0;

  // the inputs are sampled at the edge, the outputs just after it
  always @(posedge clk) begin
    logic       in_reset;
    logic       in_drop;
    logic       in_order;
    logic       in_ring;
    logic       in_request;
    logic [5:0] in_bits;
    bit         rose;
    int         left;

    in_reset = reset;
    in_drop = drop_event;
    in_order = order_event;
    in_ring = ring_rst_n;
    in_request = status_req;
    in_bits = status_bits;
    #0.05;
    edges++;
    rose = status_ack && !ack_before;

    if (in_reset) begin
      model_valid = 1'b1;
      model_count = 0;
      model_error = 1'b0;
      model_flag = 1'b1;
      reset_end = edges + 1;
      // a request held through the reset by a running ring node must be applied again
      reapply_due = in_request && request_history[0] && request_history[1] && in_ring && ring_history[0] &&
                    ring_history[1] && ring_history[2];
      if (status_ack !== 1'b0 || status_flag !== 1'b1) begin
        check(1'b0, $sformatf("reset: acknowledge %b, flag %b", status_ack, status_flag));
      end
    end else if (model_valid) begin
      if (rose) begin
        check(ring_history[1] && ring_history[2],
              $sformatf("acknowledge rises at edge %0d within two cycles of ring_rst_n low", edges));
        check(request_history[1] || request_history[2],
              $sformatf("acknowledge rises at edge %0d with no request", edges));
        if (in_bits[5] || !model_flag) begin
          left = model_count - int'(in_bits[3:0]);
          model_count = left < 0 ? 0 : left;
          if (in_bits[4]) model_error = 1'b0;
          model_flag = 1'b0;
          takes++;
        end else begin
          refusals++;
        end
      end
      if (in_drop && model_count != 15) model_count++;
      if (in_order) model_error = 1'b1;

      // before the first stream transfer can be accepted, two edges after the reset ends
      if (reapply_due && edges == reset_end + 1) begin
        check(status_ack === 1'b1, "a request held through the reset is applied again before the first transfer");
        reapplied++;
        reapply_due = 1'b0;
      end
      if (!(in_request && in_ring)) reapply_due = 1'b0;
    end

    if (model_valid) begin
      if (count() != model_count || order_error !== model_error || status_flag !== model_flag) begin
        mismatches++;
        check(1'b0, $sformatf("edge %0d: count %0d error %b flag %b, model %0d %b %b", edges, count(), order_error,
                              status_flag, model_count, model_error, model_flag));
      end else begin
        passed++;
      end
    end

    ack_before = status_ack;
    ring_history = {ring_history[2:0], in_ring};
    request_history = {request_history[2:0], in_request};
  end

  // inputs change just after a rising edge, as from registers
  task automatic tick(input int n = 1);
    repeat (n) @(posedge clk);
    #0.1;
  endtask

  task automatic do_reset(input int length = 4);
    reset = 1'b1;
    drop_event = 1'b0;
    order_event = 1'b0;
    status_req = 1'b0;
    status_bits = '0;
    tick(length);
    reset = 1'b0;
    tick(1);
    check(count() == 0 && order_error == 0 && status_ack == 0 && status_flag == 1,
          "reset clears the count, the error and the acknowledge and sets the flag");
  endtask

  task automatic drops(input int n);
    for (int i = 0; i < n; i++) begin
      drop_event = 1'b1;
      tick(1);
      drop_event = 1'b0;
      tick(1);
    end
    tick(1);
  endtask

  task automatic set_error();
    order_event = 1'b1;
    tick(1);
    order_event = 1'b0;
    tick(2);
    check(order_error == 1, "an order event sets the error");
  endtask

  // a whole four-phase write; events (drop, order) in the cycle that starts 'at' cycles after the
  // request rises, none when 'at' is below -10
  int ack_cycle;

  task automatic write(input logic [5:0] bits, input int at = -100, input bit drop = 1'b0,
                       input bit order = 1'b0, input int hold = 0);
    int cycle;
    int waited;
    for (int c = (at < 0 && at > -100) ? at : 0; c < 0; c++) begin
      drop_event = drop && c == at;
      order_event = order && c == at;
      tick(1);
    end
    drop_event = 1'b0;
    order_event = 1'b0;
    status_bits = bits;
    status_req = 1'b1;
    cycle = 0;
    waited = 0;
    while (!status_ack && waited < 40) begin
      drop_event = drop && cycle == at;
      order_event = order && cycle == at;
      tick(1);
      cycle++;
      waited++;
    end
    ack_cycle = cycle - 1;
    check(status_ack == 1, $sformatf("write %02h acknowledged", bits));
    for (int c = 0; c < hold; c++) begin
      drop_event = drop && cycle == at;
      order_event = order && cycle == at;
      tick(1);
      cycle++;
    end
    status_req = 1'b0;
    waited = 0;
    while (status_ack && waited < 40) begin
      drop_event = drop && cycle == at;
      order_event = order && cycle == at;
      tick(1);
      cycle++;
      waited++;
    end
    check(status_ack == 0, $sformatf("write %02h acknowledge falls", bits));
    while (cycle <= at) begin
      drop_event = drop && cycle == at;
      order_event = order && cycle == at;
      tick(1);
      cycle++;
    end
    drop_event = 1'b0;
    order_event = 1'b0;
    status_bits = '0;
    tick(2);
  endtask

  task automatic clear_flag();
    write(6'h20);
    check(status_flag == 0, "a write of 0x20 clears the flag");
  endtask

  // random traffic: drops, order events, writes from an emulated ring node whose acknowledge
  // synchronizer takes a random number of vclk cycles, vclk resets at and above the minimum length,
  // and ring resets during which the node keeps its request for a few cycles before its own reset
  int unsigned random_state;

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic bit chance(int unsigned one_in);
    return next_random() % one_in == 0;
  endfunction

  function automatic int pick(int low, int high);
    return low + int'(next_random() % unsigned'(high - low + 1));
  endfunction

  typedef enum int {NODE_IDLE, NODE_WAIT_ACK, NODE_WAIT_FALL, NODE_IN_RESET} node_state_t;

  task automatic random_run(input int unsigned seed, input int cycles);
    node_state_t node_state = NODE_IDLE;
    int          node_wait = 0;
    int          node_delay = 2;
    int          node_cycles = 0;
    int          node_reset_at = 0;
    int          reset_left = 0;
    int          ring_low_left = 0;
    int unsigned drop_rate = 4;
    bit [63:0]   ack_line = '0;
    int          writes = 0;

    random_state = seed;
    do_reset();
    for (int cycle = 0; cycle < cycles; cycle++) begin
      if (cycle % 500 == 0) begin
        drop_rate = (next_random() % 4 == 0) ? 0 : 1 << pick(0, 4);
      end
      drop_event = drop_rate != 0 && chance(drop_rate);
      order_event = chance(24);

      // vclk reset
      if (reset_left > 0) begin
        reset_left--;
        reset = reset_left > 0;
      end else if (chance(400)) begin
        reset_left = chance(3) ? pick(5, 9) : 4;
        reset = 1'b1;
      end

      // ring reset pin, and the node's own reset a few cycles after it falls
      if (ring_low_left > 0) begin
        ring_low_left--;
        if (ring_low_left == node_reset_at) begin
          status_req = 1'b0;
          status_bits = '0;
          node_state = NODE_IN_RESET;
        end
        if (ring_low_left == 0) begin
          ring_rst_n = 1'b1;
          node_wait = pick(30, 45);
        end
      end else if (chance(2500)) begin
        ring_rst_n = 1'b0;
        ring_low_left = pick(40, 80);
        node_reset_at = ring_low_left - pick(3, 30);
      end

      // the node sees the acknowledge through a delay of its own
      ack_line = {ack_line[62:0], status_ack};
      case (node_state)
        NODE_IDLE: begin
          if (chance(25)) begin
            status_bits = 6'(next_random());
            if (chance(3)) status_bits[3:0] = 4'(model_count);
            status_req = 1'b1;
            node_delay = pick(2, 25);
            node_cycles = 0;
            node_state = NODE_WAIT_ACK;
            writes++;
          end
        end
        NODE_WAIT_ACK: begin
          node_cycles++;
          if (ack_line[node_delay]) begin
            status_req = 1'b0;
            node_state = NODE_WAIT_FALL;
          end else if (node_cycles > 300) begin
            check(1'b0, $sformatf("seed %0d: no acknowledge 300 cycles after the request", seed));
            status_req = 1'b0;
            node_state = NODE_WAIT_FALL;
          end
        end
        NODE_WAIT_FALL: begin
          if (!ack_line[node_delay]) node_state = NODE_IDLE;
        end
        default: begin
          if (ring_low_left == 0) begin
            node_wait--;
            if (node_wait <= 0) node_state = NODE_IDLE;
          end
        end
      endcase
      tick(1);
    end
    reset = 1'b0;
    ring_rst_n = 1'b1;
    status_req = 1'b0;
    drop_event = 1'b0;
    order_event = 1'b0;
    tick(60);
    check(writes > cycles / 60, $sformatf("seed %0d: %0d writes in %0d cycles", seed, writes, cycles));
  endtask

  int outcome_count [int];
  int outcome_error [int];
  int first_kept;
  int apply_cycle;
  int base_takes;
  int base_refusals;
  int base_reapplied;

  initial begin
    tick(1);
    do_reset();

    // reset sets the flag, from clear and from set
    check(status_flag == 1, "the flag is set after the first reset");
    clear_flag();
    do_reset();
    check(status_flag == 1, "a reset sets the flag again after a write cleared it");
    do_reset(1);
    check(status_flag == 1, "a one-cycle reset sets the flag");

    // flag set, bit 5 at 0: refused whatever the count and number, and acknowledged
    for (int n = 0; n <= 16; n++) begin
      for (int m = 0; m < 16; m += 3) begin
        do_reset();
        drops(n);
        set_error();
        write({2'b01, 4'(m)});
        check(count() == (n > 15 ? 15 : n) && order_error == 1 && status_flag == 1,
              $sformatf("count %0d, write %02h with the flag set: count %0d error %b flag %b", n, {2'b01, 4'(m)},
                        count(), order_error, status_flag));
      end
    end

    // flag set, bit 5 at 1: takes effect and clears the flag
    for (int n = 0; n <= 16; n++) begin
      for (int m = 0; m < 16; m++) begin
        do_reset();
        drops(n);
        set_error();
        write({2'b10, 4'(m)});
        check(count() == ((n > 15 ? 15 : n) > m ? (n > 15 ? 15 : n) - m : 0) && order_error == 1 && status_flag == 0,
              $sformatf("count %0d, write %02h: count %0d error %b flag %b", n, {2'b10, 4'(m)}, count(), order_error,
                        status_flag));
      end
    end
    do_reset();
    set_error();
    write(6'h30);
    check(order_error == 0 && status_flag == 0, "write 30 with the flag set clears the error and the flag");

    // flag clear: every write takes effect, bit 5 at 0 or 1, and the flag stays clear
    for (int b = 0; b < 64; b++) begin
      do_reset();
      clear_flag();
      drops(9);
      set_error();
      write(6'(b));
      check(count() == (9 > b % 16 ? 9 - b % 16 : 0) && order_error == !b[4] && status_flag == 0,
            $sformatf("write %02h with the flag clear: count %0d error %b flag %b", b, count(), order_error, status_flag));
    end

    // one write applies once however long its request stays high, and a refused write stays refused
    do_reset();
    drops(9);
    write(6'h02, -100, 1'b0, 1'b0, 25);
    check(count() == 9 && status_flag == 1, "a refused request held 25 cycles changes nothing");
    write(6'h22, -100, 1'b0, 1'b0, 25);
    check(count() == 7 && status_flag == 0, $sformatf("a request held 25 cycles takes 2 off once: %0d", count()));
    write(6'h02);
    check(count() == 5, $sformatf("a second write takes 2 off again: %0d", count()));

    // the specification's cases
    do_reset();
    write(6'h20);
    check(count() == 0 && order_error == 0 && status_flag == 0, "power-up: 0x20 written back clears the flag");
    drops(10);
    check(count() == 10 && status_flag == 0, "count 10 read as 0x0A");
    do_reset();
    drops(1);
    write(6'h0a);
    check(count() == 1 && status_flag == 1, "0x0A read before a reset is refused after it: count 1, flag set");
    write(6'h21);
    check(count() == 0 && status_flag == 0, "0x21 read after the reset takes 1 off and clears the flag");
    do_reset();
    drops(10);
    write(6'h2a);
    check(count() == 0 && status_flag == 0, "0x2A read after the reset takes 10 off and clears the flag");
    drops(5);
    write(6'h05);
    check(count() == 0 && status_flag == 0, "0x05 with no reset takes effect as in release 1.3");

    // the write's cycle, found with the flag clear: count 0 with the error set, write 0x31, a drop and
    // an order event together at each offset from the request. Before the write's cycle the drop is
    // taken off and the error cleared, in it and after both stay.
    first_kept = -100;
    for (int k = -3; k <= 12; k++) begin
      do_reset();
      clear_flag();
      set_error();
      write(6'h31, k, 1'b1, 1'b1);
      outcome_count[k] = count();
      outcome_error[k] = order_error;
      check(outcome_count[k] == outcome_error[k],
            $sformatf("drop and order event at request cycle %0d: count %0d, error %0d", k, outcome_count[k],
                      outcome_error[k]));
      if (outcome_count[k] == 1 && first_kept == -100) first_kept = k;
      if (first_kept != -100) begin
        check(outcome_count[k] == 1 && outcome_error[k] == 1,
              $sformatf("events at request cycle %0d, after the write's cycle %0d, kept", k, first_kept));
      end
    end
    check(first_kept > -3 && first_kept < 12, $sformatf("the write's cycle %0d lies inside the sweep", first_kept));
    apply_cycle = first_kept;
    check(ack_cycle == apply_cycle, $sformatf("the acknowledge rises at the end of the write's cycle %0d (%0d)",
                                              apply_cycle, ack_cycle));
    $display("the write's cycle is request cycle %0d", apply_cycle);

    // a refused write with a drop and an order event at each offset around its cycle: both count
    for (int k = apply_cycle - 2; k <= apply_cycle + 2; k++) begin
      do_reset();
      drops(3);
      write(6'h1f, k, 1'b1, 1'b1);
      check(count() == 4 && order_error == 1 && status_flag == 1,
            $sformatf("refused write, drop and order event at request cycle %0d: count %0d error %b flag %b", k,
                      count(), order_error, status_flag));
      do_reset();
      drops(15);
      write(6'h0f, k, 1'b1, 1'b0);
      check(count() == 15 && status_flag == 1, $sformatf("refused write at count 15, drop at cycle %0d", k));
      do_reset();
      set_error();
      write(6'h10, k, 1'b0, 1'b1);
      check(order_error == 1 && status_flag == 1, $sformatf("refused 0x10, order event at cycle %0d", k));
      // the same offsets with bit 5 set: taken, and the events in and after its cycle stay
      do_reset();
      set_error();
      write(6'h31, k, 1'b1, 1'b1);
      check(count() == (k >= apply_cycle) && order_error == (k >= apply_cycle) && status_flag == 0,
            $sformatf("write 0x31 with the flag set, events at cycle %0d: count %0d error %b", k, count(), order_error));
    end

    // a vclk reset at each cycle of a write, bit 5 at 0 and 1, from the flag set and clear. A request
    // still high when the reset ends is applied again, and bit 5 decides on the set flag.
    for (int b = 0; b < 2; b++) begin
      for (int start_clear = 0; start_clear < 2; start_clear++) begin
        for (int k = 0; k <= 16; k++) begin
          bit held;
          do_reset();
          if (start_clear) clear_flag();
          drops(6);
          set_error();
          base_takes = takes;
          status_bits = {1'(b), 5'h13};
          status_req = 1'b1;
          held = 1'b1;
          for (int c = 0; c < k; c++) begin
            tick(1);
            if (status_ack) begin
              status_req = 1'b0;
              held = 1'b0;
            end
          end
          reset = 1'b1;
          tick(4);
          reset = 1'b0;
          tick(1);
          drop_event = 1'b1;
          tick(1);
          drop_event = 1'b0;
          for (int c = 0; c < 40 && status_req && !status_ack; c++) tick(1);
          status_req = 1'b0;
          for (int c = 0; c < 40 && status_ack; c++) tick(1);
          tick(2);
          check(status_ack == 0, $sformatf("reset at cycle %0d: the write completes", k));
          if (held) begin
            check(count() == 1 && order_error == 0 && status_flag == !b,
                  $sformatf("reset at cycle %0d, held write %02h: count %0d error %b flag %b", k, {1'(b), 5'h13},
                            count(), order_error, status_flag));
          end else begin
            check(count() == 1 && order_error == 0 && status_flag == 1,
                  $sformatf("reset at cycle %0d after the write: count %0d error %b flag %b", k, count(), order_error,
                            status_flag));
          end
        end
      end
    end

    // a request high when the reset ends, with each bit 5, and a drop in the first cycle in which a
    // stream transfer can be accepted
    for (int b = 0; b < 2; b++) begin
      do_reset();
      clear_flag();
      drops(6);
      set_error();
      status_bits = {1'(b), 5'h11};
      status_req = 1'b1;
      tick(1);
      reset = 1'b1;
      tick(4);
      reset = 1'b0;
      tick(1);
      check(count() == 0 && order_error == 0 && status_flag == 1, "the vclk reset clears both fields and sets the flag");
      drop_event = 1'b1;
      order_event = 1'b1;
      tick(1);
      drop_event = 1'b0;
      order_event = 1'b0;
      check(status_ack == 1, "the held write is acknowledged in the first cycle that can take a transfer");
      status_req = 1'b0;
      tick(8);
      check(count() == 1 && order_error == 1 && status_flag == !b && status_ack == 0,
            $sformatf("held write %02h after the reset: count %0d error %b flag %b", {1'(b), 5'h11}, count(),
                      order_error, status_flag));
    end

    // the request is ignored while ring_rst_n is low, and a write takes effect after it rises
    do_reset();
    drops(4);
    set_error();
    ring_rst_n = 1'b0;
    tick(2);
    status_bits = 6'h34;
    status_req = 1'b1;
    tick(40);
    check(count() == 4 && order_error == 1 && status_flag == 1 && status_ack == 0,
          "the request is ignored while the ring reset is low");
    status_req = 1'b0;
    status_bits = '0;
    tick(2);
    ring_rst_n = 1'b1;
    tick(4);
    write(6'h23);
    check(count() == 1 && status_flag == 0, $sformatf("after the ring reset a write applies: %0d", count()));

    // the ring reset at each cycle of a write: the write stands or is lost with both fields and the
    // flag together, and is never applied from two cycles after the pin falls
    for (int b = 0; b < 2; b++) begin
      for (int k = 0; k <= 10; k++) begin
        do_reset();
        drops(5);
        set_error();
        base_takes = takes;
        base_refusals = refusals;
        status_bits = {1'(b), 5'h15};
        status_req = 1'b1;
        for (int c = 0; c < k; c++) tick(1);
        ring_rst_n = 1'b0;
        tick(20);
        status_req = 1'b0;
        status_bits = '0;
        tick(30);
        ring_rst_n = 1'b1;
        tick(10);
        check(status_ack == 0, $sformatf("ring reset at cycle %0d: the acknowledge falls", k));
        if (takes > base_takes) begin
          check(b == 1 && count() == 0 && order_error == 0 && status_flag == 0,
                $sformatf("ring reset at cycle %0d: the write stands whole (count %0d error %b flag %b)", k, count(),
                          order_error, status_flag));
        end else begin
          check(count() == 5 && order_error == 1 && status_flag == 1,
                $sformatf("ring reset at cycle %0d: the write is lost whole (count %0d error %b flag %b)", k, count(),
                          order_error, status_flag));
        end
        if (k == 0) check(takes == base_takes && refusals == base_refusals, "a request after the pin fell is ignored");
        if (k >= apply_cycle + 2) check(takes + refusals > base_takes + base_refusals,
                                        $sformatf("a write applied before the ring reset at cycle %0d stands", k));
      end
    end

    // random sequences against the model
    for (int seed = 1; seed <= 12; seed++) begin
      base_reapplied = reapplied;
      base_takes = takes;
      base_refusals = refusals;
      random_run(32'h9e3779b9 * seed, 20000);
      check(takes > base_takes && refusals > base_refusals && reapplied > base_reapplied,
            $sformatf("seed %0d: %0d writes taken, %0d refused, %0d applied again after a reset", seed,
                      takes - base_takes, refusals - base_refusals, reapplied - base_reapplied));
    end
    $display("%0d writes taken, %0d refused, %0d applied again after a reset, %0d model mismatches", takes, refusals,
             reapplied, mismatches);

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "mfp_cfg_cdc_flag_tb failed");
    $finish;
  end

  initial begin
    #2000000;
    $display("FAIL time-out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "time-out");
  end

endmodule
