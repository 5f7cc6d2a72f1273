diff -ruN a/tb/mfp_tb.sv b/tb/mfp_tb.sv
--- a/tb/mfp_tb.sv
+++ b/tb/mfp_tb.sv
@@ -1810,10 +1810,10 @@
       if (a == ADDR_COMMIT || a == ADDR_RING_STATUS || a == ADDR_STREAM_STATUS) continue;
       ring_expect(a, written[a] & register_mask(a), "readback");
     end
-    ring_expect(ADDR_STREAM_STATUS, 0, "STREAM_STATUS is read only");
+    ring_expect(ADDR_STREAM_STATUS, 0, "a write to a clear STREAM_STATUS leaves it clear");
     ring_expect('h80, 0, "unused address");
-    ring_write(ADDR_RING_STATUS, 'h01);
-    ring_expect(ADDR_RING_STATUS, 0, "commit bit is read only");
+    ring_write(ADDR_RING_STATUS, 'h09);
+    ring_expect(ADDR_RING_STATUS, 0, "commit and status write bits are read only");
 
     scenario = "ring-other-nodes";
     ring_packet(1, 'h14, ADDR_FRAME_W_LO, 'h11);
@@ -2954,6 +2954,587 @@
       end
   endtask
 
+  // status write of release 1.3
+
+  function automatic int status_value(int count, bit error);
+    return {error, 4'(count)};
+  endfunction
+
+  function automatic int count_after_write(int count, int taken);
+    return count > taken ? count - taken : 0;
+  endfunction
+
+  // a one-beat record, which the record check drops
+  task automatic queue_drop();
+    beat_t b;
+    b = '0;
+    b.data = {rand32(), rand32(), rand32(), rand32()};
+    b.user[1:0] = 2'(urange(0, 2));
+    b.user[8:2] = 7'(urange(0, 127));
+    b.user[15:9] = 7'(urange(0, 67));
+    b.last = 1'b1;
+    b.record = 32'(next_record());
+    ms_q.push_back(b);
+  endtask
+
+  task automatic add_drops(int count);
+    longint target;
+    int t;
+    target = beats_accepted + count;
+    repeat (count) queue_drop();
+    t = 0;
+    while (beats_accepted < target && t < 2000) begin
+      @(posedge vclk);
+      t++;
+    end
+    check(beats_accepted == target, $sformatf("%0d drop records not accepted", target - beats_accepted));
+  endtask
+
+  task automatic expect_stream_status(int expected, string what);
+    repeat (8) @(posedge ring_clk);
+    ring_expect(ADDR_STREAM_STATUS, expected, what);
+  endtask
+
+  task automatic wait_status_done(string what, output int value);
+    int polls;
+    polls = 0;
+    ring_read(ADDR_RING_STATUS, value);
+    while ((value & 'h08) != 0 && polls < 20) begin
+      ring_read(ADDR_RING_STATUS, value);
+      polls++;
+    end
+    check((value & 'h08) == 0, $sformatf("%s: status write does not complete", what));
+  endtask
+
+  // a write, the RING_STATUS read right behind it and the wait for its end
+  task automatic status_write(int data, string what);
+    int value;
+    ring_packet(1, NODE_ID, ADDR_STREAM_STATUS, data, 0);
+    ring_read(ADDR_RING_STATUS, value);
+    check((value & 'h18) == 'h08, $sformatf("%s: RING_STATUS %02h behind a STREAM_STATUS write", what, value));
+    wait_status_done(what, value);
+    check((value & 'h1e) == 0, $sformatf("%s: RING_STATUS %02h after a status write", what, value));
+  endtask
+
+  // vclk edge n rises at (n - 0.5) periods
+  function automatic longint vclk_edge_after(realtime t);
+    return longint'($floor(t / vclk_period + 0.5)) + 1;
+  endfunction
+
+  // a write whose data byte is sampled at a ring edge the given fraction of a vclk period
+  // after a vclk edge (a negative phase takes the next ring cycle)
+  realtime ring_period = 0;
+
+  task automatic status_write_at(int data, real phase, output realtime sample, output longint first_edge);
+    realtime edge_time;
+    real position;
+    int idle;
+    ring_drain();
+    // the simulator rounds the generator's half period, so the ring period is measured
+    if (ring_period == 0) begin
+      @(posedge ring_clk);
+      edge_time = $realtime;
+      repeat (100) @(posedge ring_clk);
+      ring_period = ($realtime - edge_time) / 100.0;
+    end
+    @(posedge ring_clk);
+    edge_time = $realtime;
+    #(1.0);
+    idle = 0;
+    sample = edge_time + 3.0 * ring_period;
+    while (phase >= 0.0 && idle < 1000) begin
+      sample = edge_time + real'(idle + 3) * ring_period;
+      position = sample / vclk_period + 0.5 - $floor(sample / vclk_period + 0.5);
+      if (position > phase - 0.05 && position < phase + 0.05) break;
+      idle++;
+    end
+    ring_idle(idle);
+    ring_push(1, 'h80 | NODE_ID);
+    ring_push(1, ADDR_STREAM_STATUS);
+    ring_push(1, data, 1);
+    ring_idle(1);
+    first_edge = vclk_edge_after(sample);
+  endtask
+
+  // the posedge before edge n, a quarter period on, so that a queued transfer takes edge n
+  task automatic wait_before_edge(longint n);
+    do begin
+      @(posedge vclk);
+      #(0.25 * vclk_period);
+    end while (vedge < n - 1);
+    check(vedge == n - 1, $sformatf("bench: edge %0d planned, %0d passed", n, vedge));
+  endtask
+
+  task automatic drop_at(longint n);
+    int record;
+    wait_before_edge(n);
+    queue_drop();
+    record = int'(ms_q[ms_q.size() - 1].record);
+    repeat (3) @(posedge vclk);
+    check(record_arrival.exists(record) && record_arrival[record] == n,
+          $sformatf("bench: drop record planned at edge %0d, taken at %0d", n,
+                    record_arrival.exists(record) ? record_arrival[record] : -1));
+  endtask
+
+  task automatic order_event_at(longint n);
+    int accepted_before;
+    wait_before_edge(n);
+    accepted_before = accepted_requests;
+    outside_request();
+    @(posedge vclk);
+    check(accepted_requests == accepted_before + 1 && fly_acc[fly_acc.size() - 1] == n,
+          $sformatf("bench: request outside the frame planned at edge %0d, not taken there", n));
+  endtask
+
+  task automatic check_write_sample(realtime sample);
+    check(ring_mark_time + ring_period / 2.0 > sample - 0.01 && ring_mark_time + ring_period / 2.0 < sample + 0.01,
+          $sformatf("bench: write planned at %0.3f ns, sampled at %0.3f ns", sample, ring_mark_time + ring_period / 2.0));
+  endtask
+
+  // frames for order events: no slot enabled, so the ring is left alone
+
+  frame_c status_frame;
+
+  task automatic start_status_frame();
+    bit done;
+    status_frame = new_frame(8, 8, 0, 3'b000, MOTION_RANDOM, DIST_TYPICAL);
+    status_frame.setup.slot = '0;
+    write_setup(status_frame.setup);
+    ring_write(ADDR_COMMIT, 0);
+    wait_commit_done(2000, done);
+    check(done, "commit of a frame for order events");
+    status_frame.add_request(urange(0, 7), urange(0, 7));
+    queue_requests(status_frame);
+    wait_answered(2000);
+  endtask
+
+  task automatic outside_request();
+    status_frame.add_request(urange(8, 1023), urange(0, 1023));
+    queue_request(status_frame.requests[status_frame.requests.size() - 1]);
+  endtask
+
+  task automatic set_order_error();
+    outside_request();
+    wait_answered(2000);
+  endtask
+
+  task automatic vrst_min();
+    flush_traffic();
+    vclk_offset();
+    vrst_pulse(4.0 * vclk_period);
+    repeat (8) @(posedge vclk);
+  endtask
+
+  // each field alone and together, the count at 15, a refused write, reads during a write
+
+  task automatic test_status_write();
+    frame_c frames [$];
+    frame_c f;
+    int value;
+    int count;
+    int results [$];
+    int ring_value;
+    int stream_value;
+    int masked;
+    int final_value;
+    int reads_inside;
+    bit refused_seen;
+    bit taken_seen;
+    ms_gap_pct = 0;
+    req_gap_pct = 0;
+    rsp_ready_pct = 100;
+
+    scenario = "status-idle";
+    ring_expect(ADDR_STREAM_STATUS, 0, "after reset");
+    status_write('h1f, "write to a clear register");
+    expect_stream_status(0, "write to a clear register");
+    ring_write(ADDR_RING_STATUS, 'h18);
+    ring_expect(ADDR_RING_STATUS, 0, "bits 3 and 4 written while clear");
+
+    // a commit and a status write together, each with its own handshake
+    scenario = "status-with-commit";
+    add_drops(6);
+    expect_stream_status(6, "six drops");
+    status_frame = new_frame(8, 8, 0, 3'b000, MOTION_RANDOM, DIST_TYPICAL);
+    write_setup(status_frame.setup);
+    ring_packet(1, NODE_ID, ADDR_COMMIT, 0, 0);
+    status_write('h01, "status write during a commit");
+    status_frame.add_request(urange(0, 7), urange(0, 7));
+    queue_requests(status_frame);
+    wait_answered(2000);
+    expect_stream_status(5, "status write during a commit");
+
+    scenario = "status-fields";
+    set_order_error();
+    expect_stream_status('h15, "order error and five drops");
+    status_write('h02, "count alone");
+    expect_stream_status('h13, "count alone");
+    status_write('h10, "error alone");
+    expect_stream_status('h03, "error alone");
+    set_order_error();
+    expect_stream_status('h13, "order error again");
+    status_write('h12, "both fields");
+    expect_stream_status('h01, "both fields");
+    set_order_error();
+    status_write('h1e, "more than the count");
+    expect_stream_status(0, "more than the count");
+    add_drops(2);
+    expect_stream_status(2, "drops after a write");
+    status_write('h00, "nothing taken off");
+    expect_stream_status(2, "nothing taken off");
+
+    // three frames with six drops ahead of each first record, which the frame start retires
+    scenario = "status-count-15";
+    for (int i = 0; i < 3; i++) begin
+      f = new_frame(8, 8, 0, 3'b001, MOTION_RANDOM, DIST_TYPICAL);
+      repeat (6) queue_drop();
+      f.build_stream();
+      f.add_request(urange(0, 7), urange(0, 7));
+      frames.delete();
+      frames.push_back(f);
+      run_frames(frames);
+    end
+    status_frame = f;
+    expect_stream_status(15, "count held at 15");
+    ring_read(ADDR_STREAM_STATUS, count);
+    status_write(count & 'hf, "count 15 written back");
+    expect_stream_status(0, "count 15 written back");
+    for (int i = 0; i < 2; i++) begin
+      f = new_frame(8, 8, 0, 3'b001, MOTION_RANDOM, DIST_TYPICAL);
+      repeat (6 + i) queue_drop();
+      f.build_stream();
+      f.add_request(urange(0, 7), urange(0, 7));
+      frames.delete();
+      frames.push_back(f);
+      run_frames(frames);
+    end
+    status_frame = f;
+    expect_stream_status(13, "thirteen drops");
+    ring_read(ADDR_STREAM_STATUS, count);
+    add_drops(4);
+    expect_stream_status(15, "drops between the read and the write, held at 15");
+    status_write(count & 'hf, "count 13 written back at 15");
+    expect_stream_status(2, "count 13 written back at 15");
+    set_order_error();
+    status_write('h1f, "both fields at their limits");
+    expect_stream_status(0, "both fields at their limits");
+
+    // a second write while bit 3 is high is refused, one after it is taken
+    scenario = "status-refused";
+    for (int gap = 0; gap <= 10; gap++) begin
+      vrst_min();
+      add_drops(7);
+      expect_stream_status(7, "seven drops");
+      ring_packet(1, NODE_ID, ADDR_STREAM_STATUS, 'h01, gap);
+      ring_packet(1, NODE_ID, ADDR_STREAM_STATUS, 'h04, 0);
+      ring_read(ADDR_RING_STATUS, value);
+      if (gap == 0) check((value & 'h10) != 0, $sformatf("second write at once: RING_STATUS %02h, bit 4 expected", value));
+      wait_status_done("second write", value);
+      repeat (8) @(posedge ring_clk);
+      ring_read(ADDR_STREAM_STATUS, count);
+      check(value == 'h10 && count == 6 || value == 0 && count == 2,
+            $sformatf("gap %0d: RING_STATUS %02h with STREAM_STATUS %02h, expected 10 with 06 (refused) or 00 with 02", gap, value, count));
+      if (value == 'h10) begin
+        check(!taken_seen, $sformatf("gap %0d: second write refused after a shorter gap was taken", gap));
+        refused_seen = 1;
+        ring_write(ADDR_RING_STATUS, 'h06);
+        ring_expect(ADDR_RING_STATUS, 'h10, "refused bit kept by writing bits 1 and 2");
+        ring_write(ADDR_RING_STATUS, 'h08);
+        ring_expect(ADDR_RING_STATUS, 'h10, "refused bit kept by writing bit 3");
+        ring_write(ADDR_RING_STATUS, 'h10);
+        ring_expect(ADDR_RING_STATUS, 0, "refused bit cleared by writing 1");
+      end else begin
+        taken_seen = 1;
+      end
+      status_write('h0f, "clear before the next gap");
+    end
+    check(refused_seen && taken_seen, "the second write was not both refused and taken over the gaps");
+
+    // reads back to back from the write on: count 0 and the error hidden if cleared while
+    // bit 3 is high, the new value once it has fallen, and never the old value
+    scenario = "status-reads-during";
+    for (int round = 0; round < 4; round++) begin
+      vrst_min();
+      start_status_frame();
+      add_drops(7);
+      if (round % 2 == 0) set_order_error();
+      expect_stream_status(status_value(7, round % 2 == 0), "before the reads");
+      value = (round < 2) ? 'h13 : 'h02;
+      if (round % 2 == 0) value = 'h13 - 16 * (round / 2);
+      masked = status_value(0, round % 2 == 0 && (value & 'h10) == 0);
+      final_value = status_value(count_after_write(7, value & 'hf), round % 2 == 0 && (value & 'h10) == 0);
+      ring_results.delete();
+      ring_result_addrs.delete();
+      ring_idle(round);
+      ring_packet(1, NODE_ID, ADDR_STREAM_STATUS, value, 0);
+      for (int i = 0; i < 8; i++) begin
+        ring_packet(0, NODE_ID, ADDR_STREAM_STATUS, 0, 0);
+        ring_packet(0, NODE_ID, ADDR_RING_STATUS, 0, i == 7);
+      end
+      ring_drain();
+      results.delete();
+      foreach (ring_results[i]) results.push_back(ring_results[i]);
+      check(results.size() == 16, $sformatf("bench: %0d read results", results.size()));
+      reads_inside = 0;
+      // the write itself raises bit 3, so the first read is inside it
+      for (int i = 0; 2 * i + 1 < results.size(); i++) begin
+        stream_value = results[2 * i];
+        ring_value = results[2 * i + 1];
+        if (i > 0 && (results[2 * i - 1] & 'h08) == 0) begin
+          check((ring_value & 'h08) == 0, $sformatf("write %02h: RING_STATUS bit 3 set again", value));
+          check(stream_value == final_value, $sformatf("write %02h: STREAM_STATUS %02h after the write, expected %02h", value, stream_value, final_value));
+        end else if ((ring_value & 'h08) != 0 || i == 0) begin
+          reads_inside++;
+          check(stream_value == masked, $sformatf("write %02h: STREAM_STATUS %02h during the write, expected %02h", value, stream_value, masked));
+        end else begin
+          check(stream_value == masked || stream_value == final_value,
+                $sformatf("write %02h: STREAM_STATUS %02h as bit 3 falls, expected %02h or %02h", value, stream_value, masked, final_value));
+        end
+      end
+      check(results.size() == 16 && (results[15] & 'h18) == 0, "status write does not complete behind the reads");
+      $display("[%s] write %02h: %0d reads inside the write", scenario, value, reads_inside);
+      status_write('h1f, "clear after the reads");
+    end
+  endtask
+
+  // events in the vclk cycle in which the write takes effect, one before and one after,
+  // at several phases of the write against vclk, and drops across the whole crossing
+  task automatic test_status_cycle();
+    real phases [4] = '{0.15, 0.4, 0.65, 0.9};
+    int first_low;
+    int first_high;
+    int apply;
+    int value;
+    int outcome [int];
+    realtime sample;
+    longint first_edge;
+    ms_gap_pct = 0;
+    req_gap_pct = 0;
+    rsp_ready_pct = 100;
+    first_low = -3;
+    first_high = 12;
+
+    foreach (phases[p]) begin
+      // count 0 and one taken off: a drop before the write's cycle is taken off, one in it or later stays
+      scenario = $sformatf("status-cycle-drop-%0.2f", phases[p]);
+      outcome.delete();
+      for (int k = first_low; k <= first_high; k++) begin
+        vrst_min();
+        status_write_at('h01, phases[p], sample, first_edge);
+        drop_at(first_edge + k);
+        wait_status_done("drop beside the write", value);
+        check_write_sample(sample);
+        repeat (8) @(posedge ring_clk);
+        ring_read(ADDR_STREAM_STATUS, outcome[k]);
+        check(outcome[k] == 0 || outcome[k] == 1, $sformatf("drop at edge %0d of the write: count %02h", k, outcome[k]));
+      end
+      apply = -100;
+      for (int k = first_low; k <= first_high; k++) begin
+        if (outcome[k] == 1 && apply == -100) apply = k;
+        if (apply != -100) check(outcome[k] == 1, $sformatf("drop at edge %0d after the write's cycle taken off", k));
+      end
+      check(apply > first_low && apply < first_high, $sformatf("the write's cycle %0d lies outside the sweep", apply));
+      $display("[%s] a drop transferred at write edge %0d or later lands in or after the write's cycle", scenario, apply);
+
+      // count 5, five taken off, a drop in the cycle before, the cycle of and the cycle after the write
+      for (int k = apply - 1; k <= apply + 1; k++) begin
+        vrst_min();
+        add_drops(5);
+        expect_stream_status(5, "five drops");
+        status_write_at('h05, phases[p], sample, first_edge);
+        drop_at(first_edge + k);
+        wait_status_done("count 5 less 5", value);
+        check_write_sample(sample);
+        expect_stream_status(1, $sformatf("count 5, five taken off, a drop at write edge %0d (its cycle %0d)", k, apply));
+      end
+
+      // order error set and cleared: an event before the write's cycle is cleared, one in it or later stays
+      scenario = $sformatf("status-cycle-order-%0.2f", phases[p]);
+      vrst_min();
+      start_status_frame();
+      outcome.delete();
+      for (int k = first_low; k <= first_high; k++) begin
+        set_order_error();
+        expect_stream_status('h10, "order error");
+        status_write_at('h10, phases[p], sample, first_edge);
+        order_event_at(first_edge + k);
+        wait_status_done("order event beside the write", value);
+        check_write_sample(sample);
+        wait_answered(100);
+        repeat (8) @(posedge ring_clk);
+        ring_read(ADDR_STREAM_STATUS, outcome[k]);
+        check(outcome[k] == 0 || outcome[k] == 'h10, $sformatf("order event at edge %0d of the write: %02h", k, outcome[k]));
+        status_write('h10, "clear the order error");
+      end
+      apply = -100;
+      for (int k = first_low; k <= first_high; k++) begin
+        if (outcome[k] == 'h10 && apply == -100) apply = k;
+        if (apply != -100) check(outcome[k] == 'h10, $sformatf("order event at edge %0d after the write's cycle cleared", k));
+      end
+      check(apply > first_low && apply < first_high, $sformatf("the write's cycle %0d lies outside the sweep", apply));
+      $display("[%s] an order event taken at write edge %0d or later lands in or after the write's cycle", scenario, apply);
+
+      // a count write leaves the error alone, whatever cycle the event lands in
+      for (int k = apply - 1; k <= apply + 1; k++) begin
+        expect_stream_status(0, "clear");
+        add_drops(2);
+        status_write_at('h01, phases[p], sample, first_edge);
+        order_event_at(first_edge + k);
+        wait_status_done("order event beside a count write", value);
+        check_write_sample(sample);
+        wait_answered(100);
+        expect_stream_status('h11, $sformatf("count 2 less 1, an order event at write edge %0d", k));
+        status_write('h11, "clear");
+      end
+    end
+
+    // the host reads 3, and a drop lands anywhere from before its write to after the handshake
+    scenario = "status-cycle-read-then-write";
+    for (int k = -25; k <= 70; k++) begin
+      vrst_min();
+      add_drops(3);
+      expect_stream_status(3, "three drops");
+      ring_read(ADDR_STREAM_STATUS, value);
+      status_write_at(value, -1.0, sample, first_edge);
+      drop_at(first_edge + k);
+      wait_status_done("a drop between the read and the write", value);
+      check_write_sample(sample);
+      expect_stream_status(1, $sformatf("count 3 written back, a drop at write edge %0d", k));
+    end
+  endtask
+
+  // resets during a status write, each at its minimum length
+
+  task automatic first_vclk_accesses();
+    #(3.6 * vclk_period);
+    start_watching(1, 1);
+    status_one_request(urange(0, 1023), urange(0, 1023));
+    queue_drop();
+  endtask
+
+  task automatic check_after_reset(int expected, string where);
+    int value;
+    wait_status_done(where, value);
+    check(value == 0, $sformatf("%s: RING_STATUS %02h after the reset", where, value));
+    wait_answered(2000);
+    expect_stream_status(expected, where);
+    status_write('h11, where);
+    expect_stream_status(status_value(count_after_write(expected & 'hf, 1), 0), $sformatf("%s: the next write", where));
+  endtask
+
+  task automatic test_status_resets();
+    realtime sample;
+    longint first_edge;
+    realtime start;
+    real offset;
+    int value;
+    int count;
+    bit taken_seen;
+    bit lost_seen;
+    ms_gap_pct = 0;
+    req_gap_pct = 0;
+    rsp_ready_pct = 100;
+
+    // both at their minimum length out of the simulator's start state, the write in the first ring cycle
+    scenario = "status-reset-start";
+    repeat (30) @(posedge vclk);
+    vclk_offset();
+    start_watching(0, 1);
+    repeat (2) queue_drop();
+    fork
+      vrst_pulse(4.0 * vclk_period);
+      begin
+        // the low times must overlap, or the ring node's unknown start state can reach vclk
+        #(real'(urange(0, 3)));
+        ring_pulse(4.0 * 2.0 * ring_half);
+        ring_start_edge = ring_rise_edge + 3;
+        ring_packet(1, NODE_ID, ADDR_STREAM_STATUS, 'h11, 0);
+        ring_read(ADDR_RING_STATUS, value);
+        ring_start_edge = -1;
+        check((value & 'h18) == 'h08, $sformatf("write in the first ring cycle: RING_STATUS %02h", value));
+      end
+    join
+    expect_first_accesses(0, 1);
+    check_after_reset(1, "both resets from the start state, a write in the first ring cycle");
+
+    // vrst_n alone in each vclk cycle of the capture and through the acknowledge's round trip
+    scenario = "status-reset-vrst";
+    for (int j = -3; j <= 80; j += (j < 12) ? 1 : 4) begin
+      add_drops(3);
+      expect_stream_status(3, "three drops");
+      status_write_at('h12, -1.0, sample, first_edge);
+      wait_before_edge(first_edge + j);
+      #(vclk_period * (0.1 + 0.6 * real'(urange(0, 999)) / 1000.0));
+      flush_traffic();
+      fork
+        vrst_pulse(4.0 * vclk_period);
+        first_vclk_accesses();
+      join
+      expect_first_accesses(1, 1);
+      check_write_sample(sample);
+      check_after_reset(1, $sformatf("vrst_n at write edge %0d", j));
+    end
+
+    // ring_rst_n alone in each ring cycle of the handshake: the write stands or is lost whole
+    scenario = "status-reset-ring";
+    ring_drain();
+    ring_offset();
+    ring_pulse(4.0 * 2.0 * ring_half);
+    repeat (6) @(posedge ring_clk);
+    for (int k = -2; k <= 9; k++) begin
+      vrst_min();
+      start_status_frame();
+      set_order_error();
+      add_drops(5);
+      expect_stream_status('h15, "order error and five drops");
+      status_write_at('h12, -1.0, sample, first_edge);
+      offset = 2.0 * ring_half * (real'(k) + 0.1 + 0.8 * real'(urange(0, 999)) / 1000.0);
+      #(sample + offset - $realtime);
+      ring_q.delete();
+      ring_pulse(4.0 * 2.0 * ring_half);
+      first_ring_read(ADDR_RING_STATUS, 0);
+      repeat (8) @(posedge ring_clk);
+      ring_read(ADDR_STREAM_STATUS, value);
+      check(value == 'h03 || value == 'h15,
+            $sformatf("ring_rst_n at write ring cycle %0d: STREAM_STATUS %02h, expected 03 (taken) or 15 (lost)", k, value));
+      if (value == 'h03) taken_seen = 1;
+      if (value == 'h15) lost_seen = 1;
+      if (value == 'h15) check(!taken_seen, $sformatf("ring_rst_n at write ring cycle %0d: lost after an earlier reset let it stand", k));
+      status_write('h11, "the write after ring_rst_n");
+      expect_stream_status(status_value(count_after_write(value & 'hf, 1), 0), $sformatf("ring_rst_n at write ring cycle %0d: the next write", k));
+    end
+    check(taken_seen && lost_seen, "ring_rst_n: the write was not both taken and lost over the sweep");
+
+    // both together, overlapping in either order
+    scenario = "status-reset-both";
+    for (int j = 0; j < 16; j++) begin
+      vrst_min();
+      add_drops(4);
+      expect_stream_status(4, "four drops");
+      status_write_at('h13, -1.0, sample, first_edge);
+      offset = (j < 8) ? vclk_period * (real'(j) - 2.0) : 2.0 * ring_half * (real'(j - 8) * 0.6);
+      #(sample + offset + vclk_period * 0.1 * real'(urange(1, 9)) - $realtime);
+      flush_traffic();
+      ring_q.delete();
+      fork
+        begin
+          if (j % 2 == 1) #(real'(urange(0, 3)));
+          ring_pulse(4.0 * 2.0 * ring_half);
+          first_ring_read(ADDR_RING_STATUS, 0);
+        end
+        begin
+          if (j % 2 == 0) #(real'(urange(0, 30)));
+          fork
+            vrst_pulse(4.0 * vclk_period);
+            first_vclk_accesses();
+          join
+          expect_first_accesses(1, 1);
+        end
+      join
+      check_after_reset(1, $sformatf("both resets %0.1f ns from the write", offset));
+    end
+  endtask
+
   // main
 
   initial begin
@@ -2973,8 +3554,8 @@
       end
     join_none
 
-    // reset_min starts out of reset in the simulator's start state, the others in both resets
-    if (test_name == "reset_min") begin
+    // reset_min and status_resets start out of reset in the simulator's start state, the others in both resets
+    if (test_name == "reset_min" || test_name == "status_resets") begin
       vrst_n = 1'b1;
       ring_rst_n = 1'b1;
     end else begin
@@ -3003,6 +3584,9 @@
       "distance": test_distance();
       "tile_search": test_tile_search();
       "commit_window": test_commit_window();
+      "status_write": test_status_write();
+      "status_cycle": test_status_cycle();
+      "status_resets": test_status_resets();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     repeat (20) @(posedge vclk);
