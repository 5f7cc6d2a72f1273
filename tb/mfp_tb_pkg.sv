package mfp_tb_pkg;
  import mfp_model_pkg::*;

  localparam int NODE_ID = 'h15;

  // record load of the interface specification with the design's two lanes
  localparam int LANES = 2;
  localparam int LOAD_DEPTH = 5;
  localparam int LOAD_CYCLES = 192 / LANES + LOAD_DEPTH;

  localparam int ADDR_FRAME_W_LO = 'h00;
  localparam int ADDR_FRAME_W_HI = 'h01;
  localparam int ADDR_FRAME_H_LO = 'h02;
  localparam int ADDR_FRAME_H_HI = 'h03;
  localparam int ADDR_FRAME_CTRL = 'h04;
  localparam int ADDR_COMMIT = 'h08;
  localparam int ADDR_RING_STATUS = 'h09;
  localparam int ADDR_STREAM_STATUS = 'h0A;

  // motion and distance profiles
  localparam int MOTION_SMOOTH = 0;
  localparam int MOTION_RANDOM = 1;
  localparam int MOTION_EXTREME = 2;
  localparam int MOTION_SPARSE = 3;
  localparam int DIST_TYPICAL = 0;
  localparam int DIST_RANDOM = 1;
  localparam int DIST_EXTREME = 2;

  // order of quadrants inside a 128 x 128 superblock
  localparam int QUAD_RASTER = 0;
  localparam int QUAD_VERT_A = 1;
  localparam int QUAD_MIXED = 2;
  localparam int QUAD_RANDOM = 3;

  typedef struct packed {
    logic [127:0] data;
    logic [16:0]  user;
    logic         last;
    logic [31:0]  record;
  } beat_t;

  typedef struct packed {
    logic [9:0]  row;
    logic [9:0]  col;
    logic        first;
    logic [31:0] expected;
    logic [31:0] alternative;
    logic        either;
    logic [31:0] frame;
    logic [7:0]  band;
    logic [7:0]  col_low;
    logic [7:0]  col_high;
    logic        needs_none;
    logic [15:0] pause;
    logic [31:0] after_record;
    logic [7:0]  max_latency;
  } request_t;

  // xorshift64* generator, seeded from +seed
  longint unsigned prng_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic int unsigned rand32();
    prng_state = prng_state ^ (prng_state >> 12);
    prng_state = prng_state ^ (prng_state << 25);
    prng_state = prng_state ^ (prng_state >> 27);
    return int'((prng_state * 64'h2545_F491_4F6C_DD1D) >> 32);
  endfunction

  function automatic void seed_random(int seed);
    prng_state = 64'h9E37_79B9_7F4A_7C15 ^ (longint'(seed) * 64'hD1B5_4A32_D192_ED03);
    if (prng_state == 0) prng_state = 1;
    repeat (8) void'(rand32());
  endfunction

  function automatic int urange(int low, int high);
    if (high <= low) return low;
    return low + int'(rand32() % (high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return int'(rand32() % 100) < percent;
  endfunction

  function automatic int pick(int values [$]);
    return values[urange(0, values.size() - 1)];
  endfunction

  function automatic logic [31:0] make_entry(int reference, int row, int col);
    logic [31:0] entry;
    entry = '0;
    entry[31:29] = reference[2:0];
    entry[28] = rand32() % 2;
    entry[27:14] = row[13:0];
    entry[13:0] = col[13:0];
    return entry;
  endfunction

  function automatic int word_status(logic [31:0] word);
    if (word[31]) return -1;
    return int'(word[30:26]);
  endfunction

  function automatic bit word_is_error(logic [31:0] word);
    return !word[31] && word[30:26] != 0;
  endfunction

  // record check of the interface specification, applied to one record as split at ms_tlast
  function automatic bit record_well_formed(beat_t beats [$], output logic [3:0] slots);
    int run_length;
    int run_slot;
    int last_slot;
    slots = '0;
    if (beats.size() == 0) return 0;
    run_length = 0;
    run_slot = -1;
    last_slot = -1;
    for (int i = 0; i < beats.size(); i++) begin
      if (beats[i].user[16:2] != beats[0].user[16:2]) return 0;
      if (beats[i].last != (i == beats.size() - 1)) return 0;
      if (run_length == 16) begin
        run_length = 0;
        last_slot = run_slot;
        run_slot = -1;
      end
      if (run_length == 0) begin
        run_slot = int'(beats[i].user[1:0]);
        if (run_slot == 3 || run_slot <= last_slot) return 0;
        slots[run_slot] = 1'b1;
      end else if (int'(beats[i].user[1:0]) != run_slot) begin
        return 0;
      end
      run_length++;
    end
    return run_length == 16;
  endfunction

  int record_counter = 0;

  function automatic int next_record();
    record_counter++;
    return record_counter;
  endfunction

  class frame_c;
    int serial;
    frame_setup_t setup;
    int w8;
    int h8;
    int nb;
    int nc;
    logic [31:0] saved [];
    logic [31:0] field [];
    bit bad [int];
    bit missing [int];
    bit skip [int];
    int record_of [int];
    int tile_start [$];
    beat_t beats [$];
    beat_t scratch [$];
    request_t requests [$];
    bit started;
    int record_count;

    function new(int serial, int w8, int h8, bit sb128, logic [2:0] enables);
      this.serial = serial;
      this.w8 = w8;
      this.h8 = h8;
      nb = (h8 + 7) / 8;
      nc = (w8 + 7) / 8;
      setup = '0;
      setup.w8 = 11'(w8);
      setup.h8 = 11'(h8);
      setup.sb128 = sb128;
      for (int s = 0; s < 3; s++) setup.slot[s].enable = enables[s];
      saved = new[3 * w8 * h8];
      foreach (saved[i]) saved[i] = '0;
      tile_start.push_back(0);
      started = 0;
      record_count = 0;
    endfunction

    function bit has_records();
      return setup.slot[0].enable || setup.slot[1].enable || setup.slot[2].enable;
    endfunction

    function logic [3:0] enables();
      return {1'b0, setup.slot[2].enable, setup.slot[1].enable, setup.slot[0].enable};
    endfunction

    function void random_distances(int profile);
      int extremes [$] = '{0, 1, 31, 32, -1, -31, -32, 127, -128, 2, 15, 16, 30, 33, 64, -64};
      for (int s = 0; s < 3; s++) begin
        setup.slot[s].negative = rand32() % 2;
        case (profile)
          DIST_TYPICAL: begin
            setup.slot[s].cur_dist = 8'(urange(1, 4) * (chance(30) ? -1 : 1));
            for (int f = 1; f <= 7; f++) setup.slot[s].ref_dist[f] = 8'(chance(12) ? urange(-3, 0) : urange(1, 6));
          end
          DIST_RANDOM: begin
            setup.slot[s].cur_dist = 8'(urange(-20, 20));
            for (int f = 1; f <= 7; f++) setup.slot[s].ref_dist[f] = 8'(chance(15) ? urange(-40, 40) : urange(1, 31));
          end
          default: begin
            setup.slot[s].cur_dist = 8'(chance(60) ? pick(extremes) : urange(-128, 127));
            for (int f = 1; f <= 7; f++) setup.slot[s].ref_dist[f] = 8'(chance(70) ? pick(extremes) : urange(-128, 127));
          end
        endcase
      end
    endfunction

    function logic [31:0] random_entry(int profile, int s, int y, int x);
      int reference;
      int row;
      int col;
      int boundary [$] = '{4095, -4095, 4096, -4096, 8191, -8192, 0, 1, -1, 32, -32, 31, -31, 4000, -4000, 2047, -2048};
      case (profile)
        MOTION_SMOOTH: begin
          if (chance(8)) return make_entry(0, urange(-50, 50), urange(-50, 50));
          reference = chance(70) ? 1 + s : urange(1, 7);
          row = (s == 1 ? -90 : 70) + 20 * ((x / 4) % 3) + urange(-60, 60);
          col = (s == 2 ? -300 : 260) + 15 * (y % 5) + urange(-160, 160);
          return make_entry(reference, row, col);
        end
        MOTION_RANDOM: begin
          reference = chance(12) ? 0 : urange(1, 7);
          return make_entry(reference, urange(-320, 320), urange(-1100, 1100));
        end
        MOTION_SPARSE: begin
          if (!chance(25)) return make_entry(0, urange(-8192, 8191), urange(-8192, 8191));
          return make_entry(urange(1, 7), urange(-400, 400), urange(-900, 900));
        end
        default: begin
          reference = chance(10) ? 0 : urange(1, 7);
          row = chance(40) ? pick(boundary) : urange(-600, 600);
          col = chance(40) ? pick(boundary) : urange(-1400, 1400);
          if (chance(10)) row = urange(-8192, 8191);
          if (chance(10)) col = urange(-8192, 8191);
          return make_entry(reference, row, col);
        end
      endcase
    endfunction

    function void random_motion(int profile);
      for (int s = 0; s < 3; s++)
        for (int y = 0; y < h8; y++)
          for (int x = 0; x < w8; x++)
            saved[saved_index(setup, s, y, x)] = random_entry(profile, s, y, x);
    endfunction

    function void compute();
      project_frame(setup, saved, field);
    endfunction

    function int hits();
      int count;
      count = 0;
      foreach (field[i]) if (field[i][31]) count++;
      return count;
    endfunction

    function logic [31:0] entry_at(int s, int y, int x);
      if (y >= h8 || x >= w8) return '0;
      return saved[saved_index(setup, s, y, x)];
    endfunction

    // records

    function void record_beats(int band, int column, bit first, logic [3:0] slots);
      beat_t beat;
      int record;
      scratch.delete();
      record = next_record();
      for (int s = 0; s < 3; s++) begin
        if (!slots[s]) continue;
        for (int k = 0; k < 16; k++) begin
          beat = '0;
          for (int e = 0; e < 4; e++)
            beat.data[32 * e +: 32] = entry_at(s, 8 * band + k / 2, 8 * column + 4 * (k % 2) + e);
          beat.user[16] = first;
          beat.user[15:9] = 7'(band);
          beat.user[8:2] = 7'(column);
          beat.user[1:0] = 2'(s);
          beat.record = 32'(record);
          scratch.push_back(beat);
        end
      end
      if (scratch.size() > 0) scratch[scratch.size() - 1].last = 1'b1;
    endfunction

    function void push_scratch(bit is_bad);
      int band;
      int column;
      if (scratch.size() == 0) return;
      band = int'(scratch[0].user[15:9]);
      column = int'(scratch[0].user[8:2]);
      foreach (scratch[i]) beats.push_back(scratch[i]);
      record_of[band * 128 + column] = int'(scratch[0].record);
      if (is_bad) bad[band * 128 + column] = 1;
      else if (bad.exists(band * 128 + column)) bad.delete(band * 128 + column);
      record_count++;
    endfunction

    function void add_record(int band, int column);
      if (band < 0 || band >= nb || column < 0 || column >= nc) return;
      if (missing.exists(band * 128 + column)) return;
      record_beats(band, column, record_count == 0, enables());
      push_scratch(0);
    endfunction

    function int tile_end(int t);
      return (t + 1 < tile_start.size()) ? tile_start[t + 1] - 1 : nc - 1;
    endfunction

    // record order of the interface specification, section Record order
    function void build_stream();
      if (!has_records()) return;
      for (int t = 0; t < tile_start.size(); t++) begin
        if (!setup.sb128) begin
          for (int b = 0; b < nb; b++)
            for (int c = tile_start[t] - 1; c <= tile_end(t) + 1; c++)
              add_record(b, c);
        end else begin
          for (int pair = 0; pair < nb; pair += 2)
            for (int cp = tile_start[t]; cp <= tile_end(t); cp += 2)
              for (int b = pair; b <= pair + 1; b++)
                for (int c = cp - 1; c <= cp + 2; c++)
                  add_record(b, c);
        end
      end
    endfunction

    // requests

    function logic [31:0] expect_at(int row, int col);
      int band;
      int column;
      if (row >= h8 || col >= w8) return status_word(2);
      band = row / 8;
      column = col / 8;
      for (int c = column - 1; c <= column + 1; c++)
        if (c >= 0 && c < nc && bad.exists(band * 128 + c)) return status_word(3);
      for (int c = column - 1; c <= column + 1; c++)
        if (c >= 0 && c < nc && missing.exists(band * 128 + c)) return status_word(4);
      return field[row * w8 + col];
    endfunction

    function request_t make_request(int row, int col, logic [31:0] expected);
      request_t request;
      request = '0;
      request.row = 10'(row);
      request.col = 10'(col);
      request.first = !started;
      started = 1;
      request.expected = expected;
      request.frame = 32'(serial);
      request.band = 8'(row / 8);
      request.col_low = 8'((col / 8 > 0) ? col / 8 - 1 : 0);
      request.col_high = 8'((col / 8 + 1 < nc) ? col / 8 + 1 : nc - 1);
      request.needs_none = !has_records() || row >= h8 || col >= w8;
      return request;
    endfunction

    function void add_request(int row, int col);
      requests.push_back(make_request(row, col, expect_at(row, col)));
    endfunction

    function void add_status_request(int row, int col, int code);
      requests.push_back(make_request(row, col, status_word(code)));
    endfunction

    // requests from index on may also be answered with the status code
    function void allow_status(int from, int code);
      for (int i = from; i < requests.size(); i++) begin
        requests[i].alternative = status_word(code);
        requests[i].either = 1;
      end
    endfunction

    function int record_beat_count();
      return 16 * (int'(setup.slot[0].enable) + int'(setup.slot[1].enable) + int'(setup.slot[2].enable));
    endfunction

    function void visit_block(int band, int column, int count, bit edges);
      int rows;
      int cols;
      int units [$];
      int swap;
      int j;
      if (band >= nb || column >= nc) return;
      rows = (8 * band + 8 <= h8) ? 8 : h8 - 8 * band;
      cols = (8 * column + 8 <= w8) ? 8 : w8 - 8 * column;
      if (count <= 0) begin
        for (int i = 0; i < rows * cols; i++) units.push_back(i);
        if (count < 0) begin
          for (int i = units.size() - 1; i > 0; i--) begin
            j = urange(0, i);
            swap = units[i];
            units[i] = units[j];
            units[j] = swap;
          end
        end
      end else begin
        for (int i = 0; i < count; i++) units.push_back(urange(0, rows * cols - 1));
        if (edges) begin
          units.push_back(urange(0, rows - 1) * cols);
          units.push_back(urange(0, rows - 1) * cols + cols - 1);
          units.push_back(urange(0, rows * cols - 1));
        end
      end
      foreach (units[i]) add_request(8 * band + units[i] / cols, 8 * column + units[i] % cols);
    endfunction

    // count 0: every unit in raster order; -1: every unit shuffled; n: n random units
    function void plan_sb64(int count, int skip_percent, bit edges);
      for (int t = 0; t < tile_start.size(); t++)
        for (int b = 0; b < nb; b++)
          for (int c = tile_start[t]; c <= tile_end(t); c++) begin
            if (skip.exists(b * 128 + c) || chance(skip_percent)) continue;
            visit_block(b, c, count, edges);
          end
    endfunction

    function void plan_sb128(int order, int count, int skip_percent);
      int quads [$];
      int units [$];
      int band;
      int column;
      int mode;
      int swap;
      int j;
      for (int t = 0; t < tile_start.size(); t++)
        for (int pair = 0; pair < nb; pair += 2)
          for (int cp = tile_start[t]; cp <= tile_end(t); cp += 2) begin
            mode = (order == QUAD_RANDOM) ? urange(0, 2) : order;
            case (mode)
              QUAD_VERT_A: quads = '{0, 2, 1, 3};
              default: quads = '{0, 1, 2, 3};
            endcase
            if (mode == QUAD_MIXED) begin
              units.delete();
              foreach (quads[q]) begin
                band = pair + quads[q] / 2;
                column = cp + quads[q] % 2;
                if (band >= nb || column > tile_end(t) || skip.exists(band * 128 + column)) continue;
                for (int u = 0; u < (count > 0 ? count : 64); u++)
                  units.push_back((band * 128 + column) * 64 + urange(0, 63));
              end
              for (int i = units.size() - 1; i > 0; i--) begin
                j = urange(0, i);
                swap = units[i];
                units[i] = units[j];
                units[j] = swap;
              end
              foreach (units[i]) begin
                band = units[i] / 64 / 128;
                column = units[i] / 64 % 128;
                if (8 * band + (units[i] % 64) / 8 < h8 && 8 * column + units[i] % 8 < w8)
                  add_request(8 * band + (units[i] % 64) / 8, 8 * column + units[i] % 8);
              end
            end else begin
              foreach (quads[q]) begin
                band = pair + quads[q] / 2;
                column = cp + quads[q] % 2;
                if (band >= nb || column > tile_end(t)) continue;
                if (skip.exists(band * 128 + column) || chance(skip_percent)) continue;
                visit_block(band, column, count, 1);
              end
            end
          end
    endfunction
  endclass

endpackage
