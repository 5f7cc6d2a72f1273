`timescale 1ns / 1ps

// Unit bench of the vclk side of the stream status write (release 1.3), from the interface
// specification, section Status write: a write takes its number off the dropped-record count, which
// stops at 0, and bit 4 clears the request order error; both fields apply together in one vclk cycle
// (the write's cycle), and a drop or an order event in that cycle counts after the write. At the
// block's ports the write's cycle is not visible and the two kinds of event reach this unit with
// latencies of their own; here both enter in the same cycle, so the bench checks that they meet
// the write in the same cycle.
module mfp_cfg_cdc_status_tb;

  logic         clk = 1'b0;
  logic         reset = 1'b1;
  logic         ring_rst_n = 1'b1;
  logic         drop_event = 1'b0;
  logic         order_event = 1'b0;
  logic         status_req = 1'b0;
  logic [4:0]   status_bits = '0;
  logic [3:0]   dropped_gray;
  logic         order_error;
  logic         status_ack;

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
    .status_ack    (status_ack)
  );

  int passed = 0;
  int failed = 0;

  task automatic check(input bit ok, input string what);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 30) $display("FAIL %s", what);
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

  // inputs change just after a rising edge, as from registers
  task automatic tick(input int n = 1);
    repeat (n) @(posedge clk);
    #0.1;
  endtask

  task automatic do_reset();
    reset = 1'b1;
    drop_event = 1'b0;
    order_event = 1'b0;
    status_req = 1'b0;
    status_bits = '0;
    tick(3);
    reset = 1'b0;
    tick(1);
    check(count() == 0 && order_error == 0 && status_ack == 0, "reset clears the count, the error and the acknowledge");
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
  task automatic write(input logic [4:0] bits, input int at = -100, input bit drop = 1'b0,
                       input bit order = 1'b0, input int hold = 0);
    int cycle;
    int waited;
    // events ahead of the request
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

  int outcome_count [int];
  int outcome_error [int];
  int first_kept;
  int apply_cycle;

  initial begin
    tick(1);
    do_reset();

    // every count written with every number: the count is max(count - number, 0) and the error stays
    for (int n = 0; n <= 17; n++) begin
      for (int m = 0; m < 16; m++) begin
        do_reset();
        drops(n);
        check(count() == (n > 15 ? 15 : n), $sformatf("%0d drops counted as %0d", n, count()));
        write(5'(m));
        check(count() == ((n > 15 ? 15 : n) > m ? (n > 15 ? 15 : n) - m : 0),
              $sformatf("count %0d less %0d gives %0d", n > 15 ? 15 : n, m, count()));
        check(order_error == 0, $sformatf("count write %0d leaves the clear error", m));
      end
    end

    // bit 4 alone and with a number: it clears the error, and 0 there leaves it
    for (int m = 0; m < 16; m++) begin
      do_reset();
      set_error();
      drops(3);
      write({1'b0, 4'(m)});
      check(order_error == 1, $sformatf("write %02h leaves the error set", m));
      write({1'b1, 4'd0});
      check(order_error == 0, "write 10 clears the error");
      check(count() == (3 > m ? 3 - m : 0), $sformatf("write 10 leaves the count at %0d", count()));
    end

    // one write applies once, however long its request stays high
    do_reset();
    drops(9);
    write(5'd2, -100, 1'b0, 1'b0, 25);
    check(count() == 7, $sformatf("a request held 25 cycles takes 2 off once: %0d", count()));
    write(5'd2);
    check(count() == 5, $sformatf("a second write takes 2 off again: %0d", count()));

    // the write's cycle: count 0 with the error set, write 0x11, a drop and an order event together
    // in one cycle at each offset from the request. Before the write's cycle the drop is taken off and
    // the error cleared; in it and after, both stay. Count and error must therefore agree at every
    // offset, and change once, from 0 to 1, in the same cycle.
    first_kept = -100;
    for (int k = -3; k <= 12; k++) begin
      do_reset();
      set_error();
      write(5'h11, k, 1'b1, 1'b1);
      outcome_count[k] = count();
      outcome_error[k] = order_error;
      check(outcome_count[k] == outcome_error[k],
            $sformatf("drop and order event at request cycle %0d: count %0d, error %0d", k, outcome_count[k], outcome_error[k]));
      if (outcome_count[k] == 1 && first_kept == -100) first_kept = k;
      if (first_kept != -100) begin
        check(outcome_count[k] == 1 && outcome_error[k] == 1,
              $sformatf("events at request cycle %0d, after the write's cycle %0d, kept", k, first_kept));
      end
    end
    check(first_kept > -3 && first_kept < 12, $sformatf("the write's cycle %0d lies inside the sweep", first_kept));
    apply_cycle = first_kept;
    $display("the write's cycle is request cycle %0d", apply_cycle);

    // the order event alone and the drop alone meet the write in that same cycle
    for (int k = apply_cycle - 1; k <= apply_cycle + 1; k++) begin
      do_reset();
      set_error();
      write(5'h10, k, 1'b0, 1'b1);
      check(order_error == (k >= apply_cycle), $sformatf("order event alone at request cycle %0d: error %0d", k, order_error));
      do_reset();
      write(5'h01, k, 1'b1, 1'b0);
      check(count() == (k >= apply_cycle ? 1 : 0), $sformatf("drop alone at request cycle %0d: count %0d", k, count()));
    end

    // the specification's table: count 5 written 5 ends at 1 wherever the drop lands; count 15 written
    // 15 ends at 0 with a drop before the write's cycle, which 15 does not hold, and at 1 from it on
    for (int k = apply_cycle - 2; k <= apply_cycle + 2; k++) begin
      do_reset();
      drops(5);
      write(5'h05, k, 1'b1, 1'b0);
      check(count() == 1, $sformatf("count 5 less 5, a drop at request cycle %0d: %0d", k, count()));
      do_reset();
      drops(15);
      write(5'h0f, k, 1'b1, 1'b0);
      check(count() == (k >= apply_cycle ? 1 : 0), $sformatf("count 15 less 15, a drop at request cycle %0d: %0d", k, count()));
      // a count write leaves the error alone, whatever cycle the order event lands in
      do_reset();
      drops(2);
      write(5'h01, k, 1'b0, 1'b1);
      check(order_error == 1 && count() == 1, $sformatf("count write with an order event at request cycle %0d", k));
    end

    // the vclk reset during a write: both fields cleared, and a request still high afterwards takes
    // effect on the cleared fields and then completes
    do_reset();
    drops(6);
    set_error();
    status_bits = 5'h13;
    status_req = 1'b1;
    tick(1);
    reset = 1'b1;
    tick(2);
    reset = 1'b0;
    tick(1);
    check(count() == 0 && order_error == 0, "the vclk reset clears both fields during a write");
    begin
      int waited = 0;
      while (!status_ack && waited < 40) begin tick(1); waited++; end
    end
    check(status_ack == 1 && count() == 0 && order_error == 0, "the write after the reset leaves the fields cleared");
    drop_event = 1'b1;
    tick(1);
    drop_event = 1'b0;
    status_req = 1'b0;
    tick(8);
    check(count() == 1 && status_ack == 0, "a drop after the reset counts, and the write completes");

    // a ring reset: the request is ignored while ring_rst_n is low
    do_reset();
    drops(4);
    ring_rst_n = 1'b0;
    tick(3);
    status_bits = 5'h04;
    status_req = 1'b1;
    tick(15);
    check(count() == 4 && status_ack == 0, "the request is ignored while the ring reset is low");
    status_req = 1'b0;
    tick(2);
    ring_rst_n = 1'b1;
    tick(4);
    write(5'h03);
    check(count() == 1, $sformatf("after the ring reset a write applies: %0d", count()));

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "mfp_cfg_cdc_status_tb failed");
    $finish;
  end

  initial begin
    #200000;
    $display("FAIL time-out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "time-out");
  end

endmodule
