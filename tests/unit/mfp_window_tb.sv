`timescale 1ns / 1ps

module mfp_window_tb;

  logic         clk = 1'b0;
  logic         test_en;
  logic [8:0]   tgt_en;
  logic [71:0]  tgt_code;

  // one window per legal lane count, each with its own write port
  logic         wide_valid;
  logic [1:0]   wide_pos;
  logic [7:0]   wide_base;
  logic [31:0]  wide_code;
  logic [71:0]  wide_hit;
  logic [215:0] wide_x;
  logic         narrow_valid;
  logic [1:0]   narrow_pos;
  logic [7:0]   narrow_base;
  logic [15:0]  narrow_code;
  logic [71:0]  narrow_hit;
  logic [215:0] narrow_x;

  always #0.5 clk = ~clk;

  mfp_window #(.LANES(4)) wide (
    .clk      (clk),
    .test_en  (test_en),
    .wr_valid (wide_valid),
    .wr_pos   (wide_pos),
    .wr_base  (wide_base),
    .wr_code  (wide_code),
    .tgt_en   (tgt_en),
    .tgt_code (tgt_code),
    .grp_hit  (wide_hit),
    .grp_x    (wide_x)
  );

  mfp_window #(.LANES(2)) narrow (
    .clk      (clk),
    .test_en  (test_en),
    .wr_valid (narrow_valid),
    .wr_pos   (narrow_pos),
    .wr_base  (narrow_base),
    .wr_code  (narrow_code),
    .tgt_en   (tgt_en),
    .tgt_code (tgt_code),
    .grp_hit  (narrow_hit),
    .grp_x    (narrow_x)
  );

  // codes as written, [position][flat index 64 * ref + entry]
  logic [7:0]   wide_model [3][192];
  logic [7:0]   narrow_model [3][192];
  logic [71:0]  expect_hit [2];
  logic [215:0] expect_x [2];
  bit           expect_ready = 1'b0;
  logic [7:0]   alphabet [8];
  int           passed = 0;
  int           failed = 0;
  int           hits_seen = 0;

  // highest matching column of every group, searched entry by entry with the target copy 3 * ref + pos
  task automatic search(input logic [7:0] model [3][192], output logic [71:0] hit, output logic [215:0] x);
    int g;
    int k;
    hit = '0;
    x = '0;
    for (int r = 0; r < 3; r++) begin
      for (int p = 0; p < 3; p++) begin
        for (int row = 0; row < 8; row++) begin
          g = (3 * r + p) * 8 + row;
          k = 3 * r + p;
          for (int col = 0; col < 8; col++) begin
            if (tgt_en[k] && model[p][64 * r + 8 * row + col] == tgt_code[8*k +: 8]) begin
              hit[g] = 1'b1;
              x[3*g +: 3] = 3'(col);
            end
          end
        end
      end
    end
  endtask

  task automatic check_group_results();
    if (!expect_ready) return;
    if (wide_hit === expect_hit[0] && wide_x === expect_x[0]) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 20) $display("FAIL four lanes: hit %h x %h, expected %h %h", wide_hit, wide_x, expect_hit[0], expect_x[0]);
    end
    if (narrow_hit === expect_hit[1] && narrow_x === expect_x[1]) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 20) $display("FAIL two lanes: hit %h x %h, expected %h %h", narrow_hit, narrow_x, expect_hit[1], expect_x[1]);
    end
    hits_seen += $countones(expect_hit[0]);
  endtask

  function automatic logic [7:0] random_code();
    case ($urandom_range(0, 9))
      0:       return 8'hFF;
      1:       return 8'($urandom);
      2:       return alphabet[$urandom_range(0, 7)] ^ (8'd1 << $urandom_range(0, 7));
      default: return alphabet[$urandom_range(0, 7)];
    endcase
  endfunction

  // one cycle: outputs of the last cycle checked, new targets and writes applied
  task automatic step(bit write_wide, bit write_narrow);
    @(negedge clk);
    check_group_results();

    // copies of one position mostly agree, as ring control drives them; a differing copy must act alone
    tgt_en = {3{3'($urandom)}};
    for (int p = 0; p < 3; p++) begin
      tgt_code[8*p +: 8] = ($urandom_range(0, 9) == 0) ? 8'($urandom) : alphabet[$urandom_range(0, 7)];
      tgt_code[8*(p+3) +: 8] = tgt_code[8*p +: 8];
      tgt_code[8*(p+6) +: 8] = tgt_code[8*p +: 8];
    end
    if ($urandom_range(0, 1) == 0) begin
      tgt_en = 9'($urandom);
      for (int k = 0; k < 9; k++) begin
        if ($urandom_range(0, 2) == 0) tgt_code[8*k +: 8] = alphabet[$urandom_range(0, 7)];
      end
    end
    search(wide_model, expect_hit[0], expect_x[0]);
    search(narrow_model, expect_hit[1], expect_x[1]);
    expect_ready = 1'b1;

    // a write lands at the coming edge, after this cycle's compare
    wide_valid = write_wide;
    wide_pos = 2'($urandom_range(0, 2));
    wide_base = 8'(4 * $urandom_range(0, 47));
    for (int l = 0; l < 4; l++) wide_code[8*l +: 8] = random_code();
    if (write_wide) begin
      for (int l = 0; l < 4; l++) wide_model[wide_pos][wide_base + l] = wide_code[8*l +: 8];
    end

    narrow_valid = write_narrow;
    narrow_pos = 2'($urandom_range(0, 2));
    narrow_base = 8'(2 * $urandom_range(0, 95));
    for (int l = 0; l < 2; l++) narrow_code[8*l +: 8] = random_code();
    if (write_narrow) begin
      for (int l = 0; l < 2; l++) narrow_model[narrow_pos][narrow_base + l] = narrow_code[8*l +: 8];
    end
  endtask

  // a whole position loaded in order, as a record load does
  task automatic load(int position);
    logic [7:0] codes [192];
    for (int i = 0; i < 192; i++) codes[i] = random_code();
    for (int i = 0; i < 192; i += 4) begin
      @(negedge clk);
      check_group_results();
      expect_ready = 1'b0;
      tgt_en = '0;
      wide_valid = 1'b1;
      wide_pos = 2'(position);
      wide_base = 8'(i);
      narrow_valid = 1'b1;
      narrow_pos = 2'(position);
      narrow_base = 8'(i);
      for (int l = 0; l < 4; l++) begin
        wide_code[8*l +: 8] = codes[i + l];
        wide_model[position][i + l] = codes[i + l];
      end
      for (int l = 0; l < 2; l++) begin
        narrow_code[8*l +: 8] = codes[i + l];
        narrow_model[position][i + l] = codes[i + l];
      end
      @(negedge clk);
      narrow_base = 8'(i + 2);
      for (int l = 0; l < 2; l++) begin
        narrow_code[8*l +: 8] = codes[i + 2 + l];
        narrow_model[position][i + 2 + l] = codes[i + 2 + l];
      end
      wide_valid = 1'b0;
    end
    @(negedge clk);
    wide_valid = 1'b0;
    narrow_valid = 1'b0;
  endtask

  task automatic new_alphabet();
    for (int k = 0; k < 8; k++) begin
      alphabet[k] = {3'($urandom), 5'($urandom_range(0, 23))};
    end
  endtask

  // a single code per row bit and per column bit, so that every compare bit is seen alone
  task automatic run_single_bits();
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      for (int k = 0; k < 8; k++) alphabet[k] = 8'h5A;
      alphabet[1] = 8'h5A ^ (8'd1 << bit_index);
      for (int p = 0; p < 3; p++) load(p);
      repeat (200) step(1'b0, 1'b0);
    end
  endtask

  // test enable opens every clock gate, so each entry takes the write data of its lane
  task automatic run_test_enable();
    @(negedge clk);
    check_group_results();
    expect_ready = 1'b0;
    tgt_en = '0;
    test_en = 1'b1;
    wide_valid = 1'b0;
    narrow_valid = 1'b0;
    wide_base = 8'($urandom);
    narrow_base = 8'($urandom);
    for (int l = 0; l < 4; l++) wide_code[8*l +: 8] = random_code();
    for (int l = 0; l < 2; l++) narrow_code[8*l +: 8] = random_code();
    for (int p = 0; p < 3; p++) begin
      for (int i = 0; i < 192; i++) begin
        wide_model[p][i] = wide_code[8*(i % 4) +: 8];
        if ((i / 2) % 2 == int'(narrow_base[1])) narrow_model[p][i] = narrow_code[8*(i % 2) +: 8];
      end
    end
    @(negedge clk);
    test_en = 1'b0;
  endtask

  initial begin
    test_en = 1'b0;
    tgt_en = '0;
    tgt_code = '0;
    wide_valid = 1'b0;
    narrow_valid = 1'b0;
    wide_pos = '0;
    wide_base = '0;
    wide_code = '0;
    narrow_pos = '0;
    narrow_base = '0;
    narrow_code = '0;
    new_alphabet();

    run_single_bits();

    for (int round = 0; round < 60; round++) begin
      new_alphabet();
      for (int p = 0; p < 3; p++) load(p);
      repeat (400) step(1'b0, 1'b0);
      repeat (400) step($urandom_range(0, 3) == 0, $urandom_range(0, 3) == 0);
      if (round % 10 == 9) begin
        run_test_enable();
        repeat (100) step(1'b0, 1'b0);
      end
    end

    @(negedge clk);
    check_group_results();
    $display("window: %0d group hits compared", hits_seen);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1);
    $finish;
  end

endmodule
