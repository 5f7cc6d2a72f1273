module mfp_fourstate_tb;

  localparam logic [6:0] NODE_ID = 7'h15;
  localparam logic [31:0] NO_FRAME = {1'b0, 5'd1, 26'd0};

  logic         vclk = 1'b0;
  logic         vrst_n = 1'b1;
  logic [127:0] ms_tdata = 'x;
  logic         ms_tvalid = 1'b0;
  logic         ms_tready;
  logic         ms_tlast = 1'bx;
  logic [16:0]  ms_tuser = 'x;
  logic         req_valid = 1'b0;
  logic         req_ready;
  logic [9:0]   req_row = 'x;
  logic [9:0]   req_col = 'x;
  logic         req_first = 1'bx;
  logic         rsp_valid;
  logic         rsp_ready = 1'b1;
  logic [31:0]  rsp_data;
  logic         ring_clk = 1'b0;
  logic         ring_rst_n = 1'b1;
  logic         ring_in_valid = 1'b0;
  logic [7:0]   ring_in_data = 'x;
  logic         ring_out_valid;
  logic [7:0]   ring_out_data;
  logic         scan_en = 1'b0;
  logic         scan_mode = 1'b0;
  logic [11:0]  scan_in = 'x;
  logic [11:0]  scan_out;

  mfp dut (.*);

  // clocks, the ring clock at an odd phase
  always #0.5 vclk = ~vclk;

  initial begin
    #0.37;
    forever #5 ring_clk = ~ring_clk;
  end

  longint vclk_edges = 0;
  longint ring_edges = 0;

  always @(posedge vclk) vclk_edges++;
  always @(posedge ring_clk) ring_edges++;

  // rising edges at which each reset pin changed
  longint vrst_fall = -1;
  longint vrst_rise = -1;
  longint ring_fall = -1;
  longint ring_rise = -1;

  function automatic bit settled(longint edges, longint fall);
    return fall >= 0 && edges - fall >= 3;
  endfunction

  function automatic bit in_reset(longint edges, longint fall, longint rise);
    return settled(edges, fall) && (rise < fall || edges - rise < 3);
  endfunction

  // checks
  int checks = 0;
  int failures = 0;

  function automatic void expect_that(bit condition, string message);
    checks++;
    if (!condition) begin
      failures++;
      if (failures <= 20) begin
        $error("%s", message);
      end
    end
  endfunction

  int responses = 0;
  int ring_bytes = 0;
  logic [31:0] first_response;

  // scan_out is left unchecked because it is unspecified in functional mode, and the RTL ties it off
  // until the layout stitches the chains
  always @(negedge vclk) begin
    if (settled(vclk_edges, vrst_fall)) begin
      expect_that(!$isunknown({ms_tready, req_ready, rsp_valid}),
                  $sformatf("vclk edge %0d: ms_tready %b, req_ready %b, rsp_valid %b", vclk_edges, ms_tready,
                            req_ready, rsp_valid));
      if (in_reset(vclk_edges, vrst_fall, vrst_rise)) begin
        expect_that({ms_tready, req_ready, rsp_valid} === 3'b000,
                    $sformatf("vclk edge %0d: ready or valid high in reset (%b %b %b)", vclk_edges, ms_tready,
                              req_ready, rsp_valid));
      end
      if (vrst_rise > vrst_fall && vclk_edges - vrst_rise == 4) begin
        expect_that(ms_tready === 1'b1 && req_ready === 1'b1,
                    $sformatf("ms_tready %b and req_ready %b at the fourth edge after vrst_n rises", ms_tready,
                              req_ready));
      end
      if (rsp_valid === 1'b1) begin
        expect_that(!$isunknown(rsp_data), $sformatf("vclk edge %0d: rsp_data %h while rsp_valid", vclk_edges,
                                                    rsp_data));
        if (rsp_ready === 1'b1) begin
          if (responses == 0) begin
            first_response = rsp_data;
          end
          responses++;
        end
      end
    end
  end

  always @(negedge ring_clk) begin
    if (settled(ring_edges, ring_fall)) begin
      expect_that(!$isunknown(ring_out_valid), $sformatf("ring edge %0d: ring_out_valid %b", ring_edges,
                                                         ring_out_valid));
      if (in_reset(ring_edges, ring_fall, ring_rise)) begin
        expect_that(ring_out_valid === 1'b0, $sformatf("ring edge %0d: ring_out_valid high in reset", ring_edges));
      end
      if (ring_out_valid === 1'b1) begin
        expect_that(!$isunknown(ring_out_data), $sformatf("ring edge %0d: ring_out_data %h while ring_out_valid",
                                                          ring_edges, ring_out_data));
        ring_bytes++;
      end
    end
  end

  // resets at their minimum low time
  task automatic vrst_pulse();
    @(negedge vclk);
    vrst_n = 1'b0;
    vrst_fall = vclk_edges;
    repeat (4) @(posedge vclk);
    @(negedge vclk);
    vrst_n = 1'b1;
    vrst_rise = vclk_edges;
  endtask

  task automatic ring_pulse();
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    ring_fall = ring_edges;
    repeat (4) @(posedge ring_clk);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    ring_rise = ring_edges;
  endtask

  // ring packets
  task automatic ring_byte(logic valid, logic [7:0] data);
    @(negedge ring_clk);
    ring_in_valid = valid;
    ring_in_data = valid ? data : 8'hxx;
  endtask

  task automatic ring_packet(logic write, logic [6:0] node, logic [7:0] address, logic [7:0] data);
    ring_byte(1'b1, {write, node});
    ring_byte(1'b1, address);
    ring_byte(1'b1, data);
    ring_byte(1'b0, 8'hxx);
  endtask

  // stream beats and requests, taken at the rising edge after ready is seen high
  task automatic stream_beat(logic [127:0] data, logic [16:0] user, logic last);
    int wait_cycles = 0;
    ms_tvalid = 1'b1;
    ms_tdata = data;
    ms_tuser = user;
    ms_tlast = last;
    while (ms_tready !== 1'b1 && wait_cycles < 200) begin
      @(negedge vclk);
      wait_cycles++;
    end
    expect_that(ms_tready === 1'b1, "ms_tready stays low for 200 cycles");
    @(negedge vclk);
    ms_tvalid = 1'b0;
    ms_tdata = 'x;
    ms_tuser = 'x;
    ms_tlast = 1'bx;
  endtask

  task automatic request(logic [9:0] row, logic [9:0] col, logic first);
    int wait_cycles = 0;
    req_valid = 1'b1;
    req_row = row;
    req_col = col;
    req_first = first;
    while (req_ready !== 1'b1 && wait_cycles < 400) begin
      @(negedge vclk);
      wait_cycles++;
    end
    expect_that(req_ready === 1'b1, "req_ready stays low for 400 cycles");
    @(negedge vclk);
    req_valid = 1'b0;
    req_row = 'x;
    req_col = 'x;
    req_first = 1'bx;
  endtask

  task automatic wait_responses(int count, int limit);
    for (int cycle = 0; cycle < limit && responses < count; cycle++) begin
      @(negedge vclk);
    end
    expect_that(responses >= count, $sformatf("%0d of %0d responses after %0d cycles", responses, count, limit));
  endtask

  string order;
  int sent;
  logic [31:0] entry;
  logic [127:0] beat;

  initial begin
    if (!$value$plusargs("order=%s", order)) begin
      order = "overlap";
    end

    // run from the unknown start state before the resets
    repeat (20) @(posedge vclk);

    // both resets, overlapping in three orders
    case (order)
      "overlap": begin
        fork
          ring_pulse();
          begin
            #20;
            vrst_pulse();
          end
        join
      end
      "vclk_first": begin
        @(posedge ring_clk);
        fork
          ring_pulse();
          begin
            #3;
            vrst_pulse();
          end
        join
      end
      "ring_first": begin
        @(posedge ring_clk);
        fork
          ring_pulse();
          begin
            #38;
            vrst_pulse();
          end
        join
      end
      default: $fatal(1, "unknown order %s", order);
    endcase
    wait (settled(ring_edges, ring_rise) && settled(vclk_edges, vrst_rise) && vclk_edges - vrst_rise >= 5);
    @(negedge vclk);

    // a request before any frame is answered with status 1
    request(10'd3, 10'd5, 1'b0);
    wait_responses(1, 50);
    expect_that(first_response === NO_FRAME, $sformatf("first response %h, %h expected", first_response, NO_FRAME));

    // setup of one 8 x 8 frame with slot 0, a read, a packet for another node, and the commit
    ring_packet(1'b1, NODE_ID, 8'h00, 8'd7);
    ring_packet(1'b1, NODE_ID, 8'h02, 8'd7);
    ring_packet(1'b1, NODE_ID, 8'h10, 8'h01);
    ring_packet(1'b1, NODE_ID, 8'h11, 8'h01);
    ring_packet(1'b1, NODE_ID, 8'h12, 8'h01);
    ring_packet(1'b0, NODE_ID, 8'h10, 8'h00);
    ring_packet(1'b0, 7'h22, 8'h10, 8'h5a);
    ring_packet(1'b1, NODE_ID, 8'h08, 8'h00);
    sent = 8 * 3;

    // the frame's one record (band 0, column 0, slot 0)
    @(negedge vclk);
    for (int k = 0; k < 16; k++) begin
      for (int e = 0; e < 4; e++) begin
        entry = {3'($urandom_range(0, 7)), 1'b0, 14'($urandom_range(0, 255)) - 14'd128,
                 14'($urandom_range(0, 255)) - 14'd128};
        beat[32*e +: 32] = entry;
      end
      stream_beat(beat, {1'b1, 7'd0, 7'd0, 2'd0}, k == 15);
    end

    // the frame start and a few requests in the frame, with back pressure for a while
    fork
      begin
        request(10'd0, 10'd0, 1'b1);
        for (int r = 0; r < 12; r++) begin
          request(10'($urandom_range(0, 7)), 10'($urandom_range(0, 7)), 1'b0);
        end
      end
      begin
        for (int cycle = 0; cycle < 1000 && responses < 3; cycle++) begin
          @(negedge vclk);
        end
        @(negedge vclk);
        #0.2 rsp_ready = 1'b0;
        repeat (30) @(negedge vclk);
        #0.2 rsp_ready = 1'b1;
      end
    join
    wait_responses(14, 2000);
    repeat (50) @(negedge vclk);
    expect_that(ring_bytes >= sent, $sformatf("%0d of %0d ring bytes passed", ring_bytes, sent));

    $display("fourstate %s: %0d responses, %0d ring bytes", order, responses, ring_bytes);
    $display("fourstate %s: %0d passed, %0d failed", order, checks - failures, failures);
    if (failures != 0) begin
      $fatal(1, "fourstate %s: %0d checks failed", order, failures);
    end
    $finish;
  end

  initial begin
    #20us;
    $fatal(1, "fourstate: time limit reached");
  end

endmodule
