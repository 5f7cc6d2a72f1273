`timescale 1ps / 1ps

module mfp_smoke_tb;

  localparam int W8 = 24;
  localparam int H8 = 8;
  localparam int NC = 3;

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

  always #500 vclk = ~vclk;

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

  // setup of the frame under test
  int slot_enabled [3] = '{1, 0, 1};
  int slot_sign [3] = '{1, 1, -1};
  int cur_dist [3] = '{1, 0, 2};
  int ref_dist [3][8] = '{'{0, 1, 2, 0, 0, 0, 0, 0}, '{0, 0, 0, 0, 0, 0, 0, 0}, '{0, 2, 1, 0, 0, 0, 0, 0}};

  // saved motion: [slot][unit row][unit column]
  logic [31:0] motion [3][H8][W8];

  function automatic int div_mult(input int d);
    return (d == 1) ? 16384 : (d == 2) ? 8192 : 0;
  endfunction

  function automatic int round2signed(input longint value, input int n);
    if (value >= 0) begin
      return int'((value + (longint'(1) << (n - 1))) >>> n);
    end
    return -int'((-value + (longint'(1) << (n - 1))) >>> n);
  endfunction

  function automatic int component(input logic [13:0] value);
    return int'(signed'(value));
  endfunction

  function automatic int offset_of(input int mv, input int n, input int d);
    int p;
    p = round2signed(longint'(mv) * n * div_mult(d), 14);
    if (p > 16383) begin
      p = 16383;
    end
    if (p < -16383) begin
      p = -16383;
    end
    return (p >= 0) ? (p >>> 6) : -((-p) >>> 6);
  endfunction

  // scatter projection in the standard's order: the last writer stays
  logic [31:0] expected_hit [H8][W8];

  task automatic project();
    for (int y = 0; y < H8; y++) begin
      for (int x = 0; x < W8; x++) begin
        expected_hit[y][x] = 32'd0;
      end
    end
    for (int s = 0; s < 3; s++) begin
      if (slot_enabled[s] != 0) begin
        for (int y = 0; y < H8; y++) begin
          for (int x = 0; x < W8; x++) begin
            int f;
            int mvr;
            int mvc;
            int d;
            int n;
            int ly;
            int lx;
            f = int'(motion[s][y][x][31:29]);
            mvr = component(motion[s][y][x][27:14]);
            mvc = component(motion[s][y][x][13:0]);
            d = ref_dist[s][f];
            n = cur_dist[s];
            if (f != 0 && mvr >= -4095 && mvr <= 4095 && mvc >= -4095 && mvc <= 4095 && d >= 1 && d <= 31) begin
              ly = y + slot_sign[s] * offset_of(mvr, n, d);
              lx = x + slot_sign[s] * offset_of(mvc, n, d);
              if (ly >= 0 && ly < H8 && ly / 8 == y / 8 && lx >= 0 && lx < W8 && lx >= 8 * (x / 8) - 8 && lx <= 8 * (x / 8) + 15) begin
                expected_hit[ly][lx] = {1'b1, 5'(d), 13'(mvr), 13'(mvc)};
              end
            end
          end
        end
      end
    end
  endtask

  // cycle counter and port monitor, sampling before each rising edge
  longint cycle = 0;
  longint accept_cycle [$];
  logic [31:0] expected [$];
  int          latency_five = 0;
  int          latency_long = 0;
  int          responses = 0;
  int          hits = 0;
  longint      last_accept = -10;
  int          back_to_back = 0;

  always @(posedge vclk) begin
    cycle <= cycle + 1;
    if (req_valid & req_ready) begin
      accept_cycle.push_back(cycle);
      if (cycle == last_accept + 1) begin
        back_to_back <= back_to_back + 1;
      end
      last_accept <= cycle;
    end
    if (rsp_valid & rsp_ready) begin
      logic [31:0] want;
      want = expected.pop_front();
      responses <= responses + 1;
      if (want[31]) begin
        hits <= hits + 1;
      end
      if (rsp_data !== want) begin
        $display("ERROR: response %0d: got %08h, expected %08h", responses, rsp_data, want);
        errors++;
      end
    end
  end

  // latency, with rsp_ready high a response is taken at the edge after rsp_valid rises
  always @(posedge vclk) begin
    if (rsp_valid & rsp_ready) begin
      longint latency;
      latency = cycle - 1 - accept_cycle.pop_front();
      if (latency == 5) begin
        latency_five <= latency_five + 1;
      end else begin
        latency_long <= latency_long + 1;
        $display("response %0d: latency %0d", responses, latency);
      end
    end
  end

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

  task automatic send_request(input int row, input int col, input logic first, input logic [31:0] want);
    request_t r;
    r.row = 10'(row);
    r.col = 10'(col);
    r.first = first;
    request_queue.push_back(r);
    expected.push_back(want);
  endtask

  // stream driver
  typedef struct {
    logic [127:0] data;
    logic [16:0]  user;
    logic         last;
  } beat_t;

  beat_t beat_queue [$];

  always @(posedge vclk) begin
    if (~ms_tvalid | ms_tready) begin
      if (beat_queue.size() > 0) begin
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

  task automatic send_record(input int band, input int col, input logic first);
    int last_slot;
    last_slot = 0;
    for (int s = 0; s < 3; s++) begin
      if (slot_enabled[s] != 0) begin
        last_slot = s;
      end
    end
    for (int s = 0; s < 3; s++) begin
      if (slot_enabled[s] != 0) begin
        for (int k = 0; k < 16; k++) begin
          beat_t b;
          for (int j = 0; j < 4; j++) begin
            int e;
            e = 4 * k + j;
            b.data[32*j +: 32] = motion[s][8 * band + e / 8][8 * col + e % 8];
          end
          b.user = {first, 7'(band), 7'(col), 2'(s)};
          b.last = (s == last_slot) && (k == 15);
          beat_queue.push_back(b);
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

  // reset timing: edges after vrst_n rises until the ready outputs rise
  int edges_after_release = 0;
  int req_ready_edge = 0;
  int ms_tready_edge = 0;

  always @(posedge vclk) begin
    if (vrst_n) begin
      edges_after_release <= edges_after_release + 1;
      if (req_ready && req_ready_edge == 0) begin
        req_ready_edge <= edges_after_release;
      end
      if (ms_tready && ms_tready_edge == 0) begin
        ms_tready_edge <= edges_after_release;
      end
    end
  end

  // load depth: edges from the load start to the window holding the record
  longint load_start_cycle;
  int     load_edges = 0;

  logic [2:0] window_valid_before = 3'd0;

  always @(posedge vclk) begin
    window_valid_before <= dut.u_ring_ctrl.win_valid;
    if (dut.u_ring_ctrl.load_start) begin
      load_start_cycle <= cycle;
    end
    if ((dut.u_ring_ctrl.win_valid & ~window_valid_before) != 3'd0) begin
      load_edges <= int'(cycle - 1 - load_start_cycle);
    end
  end

  // stimulus
  logic [7:0] value;

  initial begin
    for (int s = 0; s < 3; s++) begin
      for (int y = 0; y < H8; y++) begin
        for (int x = 0; x < W8; x++) begin
          logic [2:0] f;
          int mvr;
          int mvc;
          f = 3'($urandom_range(0, 3));
          mvr = $urandom_range(0, 14 * 64) - 7 * 64;
          mvc = $urandom_range(0, 40 * 64) - 20 * 64;
          if ($urandom_range(0, 15) == 0) begin
            mvc = 5000;
          end
          motion[s][y][x] = {f, 1'b0, 14'(mvr), 14'(mvc)};
        end
      end
    end
    project();

    // resets: release vrst_n 300 ps after a rising edge
    repeat (6) @(posedge ring_clk);
    ring_rst_n = 1'b1;
    @(posedge vclk);
    #300;
    vrst_n = 1'b1;
    repeat (10) @(posedge vclk);
    if (req_ready_edge != 4 || ms_tready_edge != 4) begin
      $display("ERROR: ready rose at edge %0d (req) and %0d (stream), expected 4", req_ready_edge, ms_tready_edge);
      errors++;
    end

    // a request before any frame start
    send_request(0, 0, 1'b0, {1'b0, 5'd1, 26'd0});
    wait (responses == 1);

    // setup
    ring_write(8'h00, 8'(W8 - 1));
    ring_write(8'h01, 8'((W8 - 1) >> 8));
    ring_write(8'h02, 8'(H8 - 1));
    ring_write(8'h03, 8'((H8 - 1) >> 8));
    for (int s = 0; s < 3; s++) begin
      ring_write(8'(16 * s + 16), {6'd0, slot_sign[s] < 0, slot_enabled[s] != 0});
      ring_write(8'(16 * s + 17), 8'(cur_dist[s]));
      for (int f = 1; f < 8; f++) begin
        ring_write(8'(16 * s + 17 + f), 8'(ref_dist[s][f]));
      end
    end
    ring_read(8'h00, value);
    if (value != 8'(W8 - 1)) begin
      $display("ERROR: FRAME_W_LO reads %02h", value);
      errors++;
    end
    ring_read(8'h32, value);
    if (value != 8'h02) begin
      $display("ERROR: REF_DIST[2][1] reads %02h", value);
      errors++;
    end
    ring_write(8'h08, 8'h00);
    ring_read(8'h09, value);
    while (value[0]) begin
      ring_read(8'h09, value);
    end
    if (value != 8'h00) begin
      $display("ERROR: RING_STATUS reads %02h after the commit", value);
      errors++;
    end

    // records, then every position of the band column by column
    for (int c = 0; c < NC; c++) begin
      send_record(0, c, c == 0);
    end
    for (int c = 0; c < NC; c++) begin
      for (int y = 0; y < H8; y++) begin
        for (int x = 8 * c; x < 8 * c + 8; x++) begin
          send_request(y, x, (c == 0) && (y == 0) && (x == 0), expected_hit[y][x]);
        end
      end
    end
    send_request(H8, 3, 1'b0, {1'b0, 5'd2, 26'd0});
    wait (responses == 2 + H8 * W8);
    repeat (4) @(posedge vclk);

    // a full response queue: eight responses and two buffered requests
    @(negedge vclk);
    rsp_ready = 1'b0;
    for (int i = 0; i < 12; i++) begin
      send_request(i % 8, 16 + i % 8, 1'b0, expected_hit[i % 8][16 + i % 8]);
    end
    repeat (30) @(posedge vclk);
    if (request_queue.size() != 1 || !req_valid || req_ready) begin
      $display("ERROR: with rsp_ready low: %0d requests left in the driver, req_ready %0b", request_queue.size(), req_ready);
      errors++;
    end
    @(negedge vclk);
    rsp_ready = 1'b1;
    wait (responses == 2 + H8 * W8 + 12);

    ring_read(8'h0A, value);
    if (value != 8'h10) begin
      $display("ERROR: STREAM_STATUS reads %02h, expected 10", value);
      errors++;
    end

    $display("FIGURE reset_ready_edge %0d", req_ready_edge);
    $display("FIGURE load_depth %0d", load_edges - 192 / dut.LANES);
    $display("FIGURE latency_five %0d latency_longer %0d", latency_five, latency_long);
    $display("FIGURE back_to_back_accepts %0d", back_to_back);
    $display("FIGURE hits_checked %0d of %0d responses", hits, responses);
    if (back_to_back < H8 * W8 - 3 * NC) begin
      $display("ERROR: only %0d requests accepted in the cycle after the one before", back_to_back);
      errors++;
    end
    if (latency_five < H8 * W8 - NC) begin
      $display("ERROR: only %0d responses with a latency of 5", latency_five);
      errors++;
    end
    $display("%0d passed, %0d failed", responses, errors);
    if (errors != 0) begin
      $fatal(1, "mfp_smoke_tb: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #200000000;
    $display("ERROR: timeout");
    $finish;
  end

endmodule
