`timescale 1ns / 1ps

module mfp_lane_tb;

  localparam int DEPTH = 4;

  logic        clk = 1'b0;
  logic        test_en;
  logic        in_valid;
  logic [31:0] in_entry;
  logic [9:0]  in_src_y;
  logic [9:0]  in_src_x;
  logic        in_en;
  logic        in_sign;
  logic [7:0]  in_cur_dist;
  logic [55:0] in_ref_dist;
  logic [9:0]  in_w8_m1;
  logic [9:0]  in_h8_m1;
  logic [1:0]  in_pos;
  logic [7:0]  in_index;
  logic        out_valid;
  logic [7:0]  out_code;
  logic [1:0]  out_pos;
  logic [7:0]  out_index;

  always #0.5 clk = ~clk;

  mfp_lane dut (.*);

  // one projection job as the setup and the record give it
  typedef struct {
    logic [31:0] entry;
    int          y;
    int          x;
    bit          en;
    bit          sign;
    int          cur_dist;
    int          ref_dist [8];
    int          w8;
    int          h8;
  } job_t;

  typedef struct {
    longint     due;
    logic [7:0] code;
    logic [1:0] pos;
    logic [7:0] index;
    string      name;
  } expect_t;

  expect_t pending [$];
  longint  cycle = 0;
  int      passed = 0;
  int      failed = 0;
  int      landed = 0;

  // reference computation, written from the projection rules of the interface specification
  function automatic longint clip3(longint low, longint high, longint value);
    if (value < low) return low;
    if (value > high) return high;
    return value;
  endfunction

  function automatic longint round2signed(longint value, int n);
    if (value >= 0) return (value + (64'sd1 << (n - 1))) >>> n;
    return -((-value + (64'sd1 << (n - 1))) >>> n);
  endfunction

  // the table of the AV1 specification, section 7.9.3, holds 2^14 / d rounded down
  function automatic longint reciprocal(int d);
    return 16384 / d;
  endfunction

  function automatic int offset_of(int mv, int n, int d);
    longint projected;
    projected = clip3(-16383, 16383, round2signed(longint'(mv) * n * reciprocal(d), 14));
    if (projected >= 0) return int'(projected >>> 6);
    return -int'((-projected) >>> 6);
  endfunction

  function automatic logic [7:0] model(job_t job);
    int frame;
    int mv [2];
    int d;
    int n;
    int s;
    int row;
    int col;
    int column_left;

    frame = job.entry[31:29];
    mv[0] = int'(signed'(job.entry[27:14]));
    mv[1] = int'(signed'(job.entry[13:0]));
    if (!job.en || frame == 0) return 8'hFF;
    if (mv[0] < -4095 || mv[0] > 4095 || mv[1] < -4095 || mv[1] > 4095) return 8'hFF;
    d = job.ref_dist[frame];
    if (d < 1 || d > 31) return 8'hFF;
    if (job.cur_dist < -31 || job.cur_dist > 31) return 8'hFF;
    n = job.cur_dist;
    s = job.sign ? -1 : 1;
    row = job.y + s * offset_of(mv[0], n, d);
    col = job.x + s * offset_of(mv[1], n, d);
    column_left = 8 * (job.x / 8) - 8;
    if (row < 0 || row > job.h8 - 1 || row / 8 != job.y / 8) return 8'hFF;
    if (col < 0 || col > job.w8 - 1 || col < column_left || col > column_left + 23) return 8'hFF;
    return {3'(row % 8), 5'(col - column_left)};
  endfunction

  // stimulus
  task automatic drive_idle();
    @(negedge clk);
    check_outputs();
    in_valid = 1'b0;
    in_entry = $urandom;
    in_src_y = 10'($urandom);
    in_src_x = 10'($urandom);
    in_en = 1'($urandom);
    in_pos = 2'($urandom);
    in_index = 8'($urandom);
    test_en = ($urandom_range(0, 15) == 0);
    cycle++;
  endtask

  task automatic drive(job_t job, string name);
    expect_t item;

    @(negedge clk);
    check_outputs();
    in_valid = 1'b1;
    in_entry = job.entry;
    in_src_y = 10'(job.y);
    in_src_x = 10'(job.x);
    in_en = job.en;
    in_sign = job.sign;
    in_cur_dist = 8'(job.cur_dist);
    for (int f = 1; f < 8; f++) begin
      in_ref_dist[8*f-1 -: 8] = 8'(job.ref_dist[f]);
    end
    in_w8_m1 = 10'(job.w8 - 1);
    in_h8_m1 = 10'(job.h8 - 1);
    in_pos = 2'($urandom);
    in_index = 8'($urandom);
    test_en = ($urandom_range(0, 15) == 0);
    item.due = cycle + DEPTH;
    item.code = model(job);
    item.pos = in_pos;
    item.index = in_index;
    item.name = name;
    if (item.code != 8'hFF) landed++;
    pending.push_back(item);
    cycle++;
  endtask

  task automatic check_outputs();
    expect_t item;

    if (pending.size() != 0 && pending[0].due == cycle) begin
      item = pending.pop_front();
      if (out_valid === 1'b1 && out_code === item.code && out_pos === item.pos && out_index === item.index) begin
        passed++;
      end else begin
        failed++;
        if (failed <= 20) begin
          $display("FAIL %s: valid %b code %h pos %0d index %0d, expected code %h pos %0d index %0d",
                   item.name, out_valid, out_code, out_pos, out_index, item.code, item.pos, item.index);
        end
      end
    end else if (out_valid !== 1'b0) begin
      failed++;
      if (failed <= 20) $display("FAIL output valid without an entry at cycle %0d", cycle);
    end
  endtask

  function automatic logic [31:0] make_entry(int frame, int row_mv, int col_mv);
    return {3'(frame), 1'($urandom), 14'(row_mv), 14'(col_mv)};
  endfunction

  function automatic job_t base_job();
    job_t job;
    job.entry = 32'd0;
    job.y = 80;
    job.x = 160;
    job.en = 1'b1;
    job.sign = 1'b0;
    job.cur_dist = 1;
    job.ref_dist[0] = 0;
    for (int f = 1; f < 8; f++) job.ref_dist[f] = 1;
    job.w8 = 1024;
    job.h8 = 544;
    return job;
  endfunction

  // component whose offset is o units with n = 1 and d = 1, low bits random
  function automatic int component_for(int o);
    int fraction;
    fraction = $urandom_range(0, 63);
    if (o >= 0) return 64 * o + fraction;
    return -(64 * (-o) + fraction);
  endfunction

  // band edges and the column range around the source column
  task automatic run_local_sweep();
    job_t job;
    for (int b = 0; b < 8; b++) begin
      for (int a = 0; a < 8; a++) begin
        for (int row_offset = -9; row_offset <= 9; row_offset += 3) begin
          for (int col_offset = -25; col_offset <= 25; col_offset++) begin
            job = base_job();
            job.y = 80 + b;
            job.x = 160 + a;
            job.sign = 1'($urandom);
            job.cur_dist = job.sign ? -1 : 1;
            job.entry = make_entry(1 + $urandom_range(0, 6), component_for(row_offset), component_for(col_offset));
            drive(job, "local sweep");
          end
        end
      end
    end
  endtask

  // offsets 0, 1, 31, 32 and beyond, each way; past 31 the low bits alone would land
  task automatic run_offset_cases();
    int offsets [] = '{0, 1, 2, 7, 8, 15, 16, 23, 24, 31, 32, 33, 34, 35, 40, 48, 63, 64, 66, 96, 128, 130, 255, 256, 259, 1000};
    job_t job;
    int n;
    int mv;
    int other;
    foreach (offsets[i]) begin
      for (int sense = 0; sense < 8; sense++) begin
        job = base_job();
        job.y = 80 + $urandom_range(0, 7);
        job.x = 160 + $urandom_range(0, 7);
        job.sign = sense[0];
        if (offsets[i] > 62) begin
          n = 31;
          mv = (64 * offsets[i] + 30) / 31;
          if (mv > 4095) mv = 4095;
          other = 0;
        end else begin
          n = 1;
          mv = 64 * offsets[i] + $urandom_range(0, 63);
          other = component_for($urandom_range(0, 6) - 3);
        end
        job.cur_dist = sense[1] ? -n : n;
        if (sense[2]) begin
          job.entry = make_entry(3, other, mv);
        end else begin
          job.entry = make_entry(3, mv, other);
        end
        drive(job, "offset");
        job.entry[27:0] = {14'(-int'(signed'(job.entry[27:14]))), 14'(-int'(signed'(job.entry[13:0])))};
        drive(job, "offset negated");
      end
    end
  endtask

  // components at the storage limit and past it
  task automatic run_limit_cases();
    int values [] = '{0, 1, -1, 4095, -4095, 4096, -4096, 4094, -4094, 8191, -8192, 4097, -4097, 63, -63, 64, -64};
    job_t job;
    foreach (values[i]) begin
      foreach (values[j]) begin
        for (int n = 0; n < 4; n++) begin
          job = base_job();
          job.cur_dist = (n == 0) ? 1 : (n == 1) ? -1 : (n == 2) ? 0 : 31;
          job.ref_dist[2] = (n == 3) ? 31 : 1;
          job.entry = make_entry(2, values[i], values[j]);
          drive(job, "component limit");
        end
      end
    end
  endtask

  // distances: REF_DIST valid in 1..31, CUR_DIST in -31..31
  task automatic run_distance_cases();
    int distances [] = '{-128, -32, -31, -2, -1, 0, 1, 2, 30, 31, 32, 33, 64, 127};
    job_t job;
    foreach (distances[i]) begin
      foreach (distances[j]) begin
        for (int repeat_index = 0; repeat_index < 4; repeat_index++) begin
          job = base_job();
          job.cur_dist = distances[i];
          for (int f = 1; f < 8; f++) job.ref_dist[f] = distances[$urandom_range(0, distances.size() - 1)];
          job.ref_dist[5] = distances[j];
          job.entry = make_entry(5, $urandom_range(0, 600) - 300, $urandom_range(0, 1200) - 600);
          drive(job, "distance");
        end
      end
    end
  endtask

  // every reference frame index picks its own distance
  task automatic run_frame_select();
    job_t job;
    for (int frame = 0; frame < 8; frame++) begin
      for (int k = 0; k < 64; k++) begin
        job = base_job();
        for (int f = 1; f < 8; f++) job.ref_dist[f] = 1 + $urandom_range(0, 31);
        job.ref_dist[frame == 0 ? 1 : frame] = 1 + (k % 8);
        job.cur_dist = 1 + $urandom_range(0, 8);
        job.entry = make_entry(frame, $urandom_range(0, 1000) - 500, $urandom_range(0, 1000) - 500);
        drive(job, "frame select");
      end
    end
  endtask

  // frame edges, sources inside and beyond the frame
  task automatic run_edge_cases();
    int widths [] = '{1, 2, 7, 8, 9, 15, 16, 17, 24, 25, 1000, 1023, 1024};
    int heights [] = '{1, 2, 7, 8, 9, 16, 17, 543, 544};
    job_t job;
    int y;
    int x;
    foreach (widths[i]) begin
      foreach (heights[j]) begin
        for (int k = 0; k < 72; k++) begin
          job = base_job();
          job.w8 = widths[i];
          job.h8 = heights[j];
          case (k % 6)
            0: x = 0;
            1: x = widths[i] - 1;
            2: x = widths[i];
            3: x = widths[i] + $urandom_range(1, 20);
            4: x = 8 * ((widths[i] - 1) / 8) + $urandom_range(0, 7);
            default: x = $urandom_range(0, widths[i] - 1);
          endcase
          case ((k / 6) % 6)
            0: y = 0;
            1: y = heights[j] - 1;
            2: y = heights[j];
            3: y = heights[j] + $urandom_range(1, 20);
            4: y = 8 * ((heights[j] - 1) / 8) + $urandom_range(0, 7);
            default: y = $urandom_range(0, heights[j] - 1);
          endcase
          job.x = (x > 1023) ? 1023 : x;
          job.y = (y > 1023) ? 1023 : y;
          job.sign = 1'($urandom);
          job.cur_dist = 1;
          job.entry = make_entry(1, component_for($urandom_range(0, 18) - 9), component_for($urandom_range(0, 50) - 25));
          drive(job, "frame edge");
        end
      end
    end
  endtask

  // sources past the right and bottom frame edges, every offset back into the frame
  task automatic run_outside_sweep();
    int sizes [] = '{9, 16, 17, 100};
    job_t job;
    foreach (sizes[i]) begin
      for (int beyond = 0; beyond <= 24; beyond++) begin
        for (int col_offset = -25; col_offset <= 25; col_offset++) begin
          job = base_job();
          job.w8 = sizes[i];
          job.x = sizes[i] + beyond;
          job.sign = 1'($urandom);
          job.cur_dist = job.sign ? -1 : 1;
          job.entry = make_entry(6, 0, component_for(col_offset));
          drive(job, "beyond right edge");
        end
        for (int row_offset = -9; row_offset <= 9; row_offset++) begin
          job = base_job();
          job.h8 = sizes[i];
          job.y = sizes[i] + (beyond % 17);
          job.sign = 1'($urandom);
          job.cur_dist = job.sign ? -1 : 1;
          job.entry = make_entry(6, component_for(row_offset), 0);
          drive(job, "beyond bottom edge");
        end
      end
    end
  endtask

  // products next to a rounding step of the offset, on either side and at the tie
  task automatic run_rounding_cases();
    job_t job;
    int found;
    longint product;
    longint rest;
    for (int d = 1; d < 32; d++) begin
      found = 0;
      for (int n = 1; n < 32 && found < 24; n++) begin
        for (int mv = 1; mv < 4096 && found < 24; mv++) begin
          product = longint'(mv) * n * reciprocal(d);
          rest = (product + 8192) % (64'sd1 << 20);
          if ((product + 8192) >>> 20 <= 11 && product >= 1024 && (rest < 256 || rest >= (64'sd1 << 20) - 256)) begin
            job = base_job();
            job.x = 164;
            job.cur_dist = found[0] ? -n : n;
            for (int f = 1; f < 8; f++) job.ref_dist[f] = d;
            job.sign = 1'($urandom);
            if (!found[1] || (product + 8192) >>> 20 > 3) begin
              job.entry = make_entry(7, 0, found[2] ? mv : -mv);
            end else begin
              job.y = 84;
              job.entry = make_entry(7, found[2] ? mv : -mv, 0);
            end
            drive(job, "rounding step");
            found++;
          end
        end
      end
    end
  endtask

  // per reciprocal, cases on both sides of a rounding step, so that a table value off by the
  // smallest visible amount lands elsewhere; some entries (powers of two) hide an error of one
  int widest_delta = 0;

  task automatic run_table_cases();
    job_t job;
    int found;
    int delta;
    longint exact;
    longint moved;
    for (int d = 1; d < 32; d++) begin
      found = 0;
      for (delta = 1; delta <= 64 && found == 0; delta++) begin
        for (int n = 1; n < 32 && found < 4; n++) begin
          for (int mv = 1; mv < 4096 && found < 4; mv++) begin
            exact = (longint'(mv) * n * reciprocal(d) + 8192) >>> 20;
            moved = (longint'(mv) * n * (reciprocal(d) + (found[0] ? -delta : delta)) + 8192) >>> 20;
            if (exact <= 11 && moved != exact) begin
              job = base_job();
              job.x = 164;
              job.cur_dist = found[1] ? -n : n;
              for (int f = 1; f < 8; f++) job.ref_dist[f] = d;
              job.sign = 1'($urandom);
              job.entry = make_entry(4, 0, ($urandom_range(0, 1) != 0) ? mv : -mv);
              drive(job, "reciprocal table");
              if (delta > widest_delta) widest_delta = delta;
              found++;
            end
          end
        end
      end
      if (found == 0) begin
        failed++;
        $display("FAIL no sensitive case found for distance %0d", d);
      end
    end
  endtask

  // every magnitude, numerator and distance whose offset can land, row and column, each way
  task automatic run_product_sweep();
    job_t   job;
    longint factor;
    int     reach;
    int     value;
    bit     negative;
    bit     back;
    for (int d = 1; d < 32; d++) begin
      for (int n = 1; n < 32; n++) begin
        factor = longint'(n) * reciprocal(d);
        for (int row = 0; row < 2; row++) begin
          reach = row ? 8 : 16;
          for (int mv = 0; mv < 4096 && longint'(mv) * factor + 8192 < (64'sd1 << 20) * reach; mv++) begin
            job = base_job();
            for (int f = 1; f < 8; f++) job.ref_dist[f] = d;
            job.cur_dist = ($urandom_range(0, 1) != 0) ? -n : n;
            negative = 1'($urandom);
            back = 1'($urandom);
            job.sign = back ^ negative ^ (job.cur_dist < 0);
            value = negative ? -mv : mv;
            if (row != 0) begin
              job.y = back ? 87 : 80;
              job.entry = make_entry(1 + $urandom_range(0, 6), value, 0);
            end else begin
              job.x = back ? 167 : 160;
              job.entry = make_entry(1 + $urandom_range(0, 6), 0, value);
            end
            drive(job, "product sweep");
          end
        end
      end
    end
  endtask

  // random entries
  function automatic int random_component();
    case ($urandom_range(0, 9))
      0, 1:    return $urandom_range(0, 400) - 200;
      2, 3, 4: return $urandom_range(0, 4200) - 2100;
      5:       return $urandom_range(0, 40) + 4075;
      6:       return -($urandom_range(0, 40) + 4075);
      default: return int'(signed'(14'($urandom)));
    endcase
  endfunction

  // component that gives an offset of about -reach..reach units with the job's setup
  // a CUR_DIST beyond -31..31 is aimed with the numerator clipped, so that a lane which clips it
  // instead of dropping the entry lands it
  function automatic int aimed_component(job_t job, int reach);
    int n;
    int d;
    int value;
    n = int'(clip3(-31, 31, job.cur_dist));
    d = job.ref_dist[job.entry[31:29]];
    if (n == 0 || d < 1 || d > 31) return random_component();
    // the casts keep the division signed
    value = ((int'($urandom_range(0, 2 * reach)) - reach) * 64 * d + int'($urandom_range(0, 63))) / n;
    return int'(clip3(-4095, 4095, value));
  endfunction

  // CUR_DIST at the edges of -31..31 and beyond them, entries aimed to land at 31 or -31
  task automatic run_cur_dist_cases();
    int distances [] = '{31, -31, 32, -32, 40, -51, 127, -128};
    job_t job;
    job_t clipped;
    int near_landed;
    int tries;
    foreach (distances[i]) begin
      near_landed = 0;
      for (tries = 0; tries < 4000 && near_landed < 200; tries++) begin
        job = base_job();
        job.y = 80 + $urandom_range(0, 7);
        job.x = 160 + $urandom_range(0, 7);
        job.sign = 1'($urandom);
        job.cur_dist = distances[i];
        for (int f = 1; f < 8; f++) job.ref_dist[f] = $urandom_range(1, 31);
        job.entry = make_entry($urandom_range(1, 7), 0, 0);
        job.entry[27:0] = {14'(aimed_component(job, 9)), 14'(aimed_component(job, 25))};
        clipped = job;
        clipped.cur_dist = int'(clip3(-31, 31, job.cur_dist));
        if (model(clipped) != 8'hFF) near_landed++;
        drive(job, $sformatf("CUR_DIST %0d", distances[i]));
      end

      if (near_landed < 200) begin
        failed++;
        $display("FAIL CUR_DIST %0d: %0d of %0d entries land at 31 or -31", distances[i], near_landed, tries);
      end
    end
  endtask

  task automatic run_random(int count);
    job_t job;
    for (int k = 0; k < count; k++) begin
      job = base_job();
      if ($urandom_range(0, 1) != 0) begin
        job.w8 = $urandom_range(1, 1024);
        job.h8 = $urandom_range(1, 544);
      end
      job.y = $urandom_range(0, job.h8 + 15);
      job.x = $urandom_range(0, job.w8 + 23);
      if (job.y > 1023) job.y = 1023;
      if (job.x > 1023) job.x = 1023;
      job.en = ($urandom_range(0, 19) != 0);
      job.sign = 1'($urandom);
      job.cur_dist = ($urandom_range(0, 9) < 7) ? $urandom_range(0, 62) - 31 : int'(signed'(8'($urandom)));
      for (int f = 1; f < 8; f++) begin
        job.ref_dist[f] = ($urandom_range(0, 9) < 7) ? $urandom_range(1, 31) : int'(signed'(8'($urandom)));
      end
      job.entry = make_entry(($urandom_range(0, 9) == 0) ? 0 : $urandom_range(1, 7), random_component(), random_component());
      if ($urandom_range(0, 1) != 0) begin
        job.entry[27:0] = {14'(aimed_component(job, 12)), 14'(aimed_component(job, 28))};
      end
      drive(job, "random");
      if ($urandom_range(0, 7) == 0) begin
        repeat ($urandom_range(1, 6)) drive_idle();
      end
    end
  endtask

  initial begin
    in_valid = 1'b0;
    in_entry = '0;
    in_src_y = '0;
    in_src_x = '0;
    in_en = 1'b0;
    in_sign = 1'b0;
    in_cur_dist = '0;
    in_ref_dist = '0;
    in_w8_m1 = '0;
    in_h8_m1 = '0;
    in_pos = '0;
    in_index = '0;
    test_en = 1'b0;

    // the valid bits have no reset and empty within the lane depth
    repeat (DEPTH + 1) @(negedge clk);

    run_local_sweep();
    run_offset_cases();
    run_limit_cases();
    run_distance_cases();
    run_cur_dist_cases();
    run_frame_select();
    run_edge_cases();
    run_outside_sweep();
    run_table_cases();
    run_rounding_cases();
    run_product_sweep();
    run_random(200000);
    repeat (DEPTH + 2) drive_idle();

    if (pending.size() != 0) begin
      failed += pending.size();
      $display("FAIL %0d entries never came out", pending.size());
    end
    $display("lane: %0d of %0d checked entries landed, table checked to within %0d", landed, passed + failed, widest_delta);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1);
    $finish;
  end

endmodule
