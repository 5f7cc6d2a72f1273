`timescale 1ps / 1ps

module mfp_ring_ctrl_fast_tb;
  import mfp_model_pkg::*;

  localparam int H8 = 8;
  localparam int MAX_W8 = 24;
  localparam int FRAMES = 4;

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
  int     loads [FRAMES + 1];

  always @(posedge vclk) begin
    cycle <= cycle + 1;
    if (dut.u_ring_ctrl.activate) begin
      frame_starts <= frame_starts + 1;
    end
    if (dut.u_ring_ctrl.load_start) begin
      loads[frame_starts] <= loads[frame_starts] + 1;
    end
  end

  // response checker, every response against the model
  typedef struct {
    logic [31:0] want;
    int          frame;
    bit          first;
  } expect_t;

  expect_t expected [$];
  longint  accept_cycle [$];
  int      responses = 0;
  int      hits = 0;
  int      changed = 0;
  int      first_latency [FRAMES];

  always @(posedge vclk) begin
    if (req_valid & req_ready) begin
      accept_cycle.push_back(cycle);
    end
    if (rsp_valid & rsp_ready) begin
      expect_t entry;
      longint  latency;
      entry = expected.pop_front();
      latency = cycle - 1 - accept_cycle.pop_front();
      responses <= responses + 1;
      if (entry.want[31]) begin
        hits <= hits + 1;
      end
      if (entry.first) begin
        first_latency[entry.frame] <= int'(latency);
      end
      if (rsp_data !== entry.want) begin
        $display("ERROR: frame %0d response %0d: got %08h, expected %08h", entry.frame, responses, rsp_data, entry.want);
        errors++;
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
          request_queue.push_back(request);
          expected.push_back(entry);
          if (index % 2 == 1 && field[index][y * w8 + x] != field[index - 1][y * w8 + x]) begin
            changed++;
          end
        end
      end
    end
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

  task automatic write_setup(input int index);
    ring_write(8'h00, 8'(setup[index].w8 - 1));
    ring_write(8'h01, 8'((setup[index].w8 - 1) >> 8));
    ring_write(8'h02, 8'(setup[index].h8 - 1));
    ring_write(8'h03, 8'((setup[index].h8 - 1) >> 8));
    for (int s = 0; s < 3; s++) begin
      ring_write(8'(16 * s + 16), {6'd0, setup[index].slot[s].negative, setup[index].slot[s].enable});
      ring_write(8'(16 * s + 17), setup[index].slot[s].cur_dist);
      for (int f = 1; f < 8; f++) begin
        ring_write(8'(16 * s + 17 + f), setup[index].slot[s].ref_dist[f]);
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
    write_setup(index);
    commit_and_wait();
    write_setup(index + 1);
    ring_write(8'h08, 8'h00);
    send_records(index);
    send_records(index + 1);
    send_requests(index);
    send_requests(index + 1);
    wait (expected.size() == 0);
    repeat (10) @(posedge vclk);
  endtask

  initial begin
    for (int i = 0; i <= FRAMES; i++) begin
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
