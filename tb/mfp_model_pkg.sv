package mfp_model_pkg;

  typedef struct packed {
    logic            enable;
    logic            negative;
    logic [7:0]      cur_dist;
    logic [7:1][7:0] ref_dist;
  } slot_setup_t;

  typedef struct packed {
    logic [10:0]       w8;
    logic [10:0]       h8;
    logic              sb128;
    slot_setup_t [2:0] slot;
  } frame_setup_t;

  localparam int MAX_FRAME_DISTANCE = 31;
  localparam int REFMVS_LIMIT = 4095;
  localparam int PROJ_LIMIT = 16383;

  // Div_Mult, AV1 Bitstream and Decoding Process Specification, section 7.9.3
  localparam int DIV_MULT [32] = '{
    0, 16384, 8192, 5461, 4096, 3276, 2730, 2340,
    2048, 1820, 1638, 1489, 1365, 1260, 1170, 1092,
    1024, 963, 910, 862, 819, 780, 744, 712,
    682, 655, 630, 606, 585, 564, 546, 528
  };

  function automatic longint clip3(longint low, longint high, longint value);
    if (value < low) return low;
    if (value > high) return high;
    return value;
  endfunction

  function automatic longint round2signed(longint value, int n);
    longint half;
    half = longint'(1) << (n - 1);
    if (value >= 0) return (value + half) >>> n;
    return -((-value + half) >>> n);
  endfunction

  function automatic int mv_row(logic [31:0] entry);
    return int'($signed(entry[27:14]));
  endfunction

  function automatic int mv_col(logic [31:0] entry);
    return int'($signed(entry[13:0]));
  endfunction

  function automatic bit entry_saved(logic [31:0] entry);
    int row;
    int col;
    row = mv_row(entry);
    col = mv_col(entry);
    if (entry[31:29] == 3'd0) return 0;
    if (row < -REFMVS_LIMIT || row > REFMVS_LIMIT) return 0;
    if (col < -REFMVS_LIMIT || col > REFMVS_LIMIT) return 0;
    return 1;
  endfunction

  // get_mv_projection for one component
  function automatic int project_component(int mv, int numerator, int denominator);
    longint scaled;
    scaled = round2signed(longint'(mv) * longint'(numerator) * longint'(DIV_MULT[denominator]), 14);
    return int'(clip3(-PROJ_LIMIT, PROJ_LIMIT, scaled));
  endfunction

  // projected component in 8x8 units, rounded towards zero
  function automatic int unit_offset(int projected);
    if (projected >= 0) return projected >>> 6;
    return -((-projected) >>> 6);
  endfunction

  function automatic logic [31:0] hit_word(int distance, int row, int col);
    logic [31:0] word;
    word = '0;
    word[31] = 1'b1;
    word[30:26] = distance[4:0];
    word[25:13] = row[12:0];
    word[12:0] = col[12:0];
    return word;
  endfunction

  function automatic logic [31:0] status_word(int code);
    logic [31:0] word;
    word = '0;
    word[30:26] = code[4:0];
    return word;
  endfunction

  function automatic int saved_index(frame_setup_t setup, int slot, int y, int x);
    return (slot * int'(setup.h8) + y) * int'(setup.w8) + x;
  endfunction

  // sequential projection in scatter form: every source of slots 0, 1, 2 in raster
  // order writes the position that it lands on, so the last writer stays
  function automatic void project_frame(input frame_setup_t setup, input logic [31:0] saved [],
                                        output logic [31:0] field []);
    int w8;
    int h8;
    int numerator;
    int denominator;
    int sign;
    int row;
    int col;
    int row_units;
    int col_units;
    int land_y;
    int land_x;
    int band_top;
    int column_left;
    logic [31:0] entry;

    w8 = int'(setup.w8);
    h8 = int'(setup.h8);
    field = new[w8 * h8];
    foreach (field[i]) field[i] = status_word(0);

    for (int s = 0; s < 3; s++) begin
      if (!setup.slot[s].enable) continue;
      numerator = int'($signed(setup.slot[s].cur_dist));
      // the standard projects no source of a reference further than MAX_FRAME_DISTANCE from the current frame
      if (numerator < -MAX_FRAME_DISTANCE || numerator > MAX_FRAME_DISTANCE) continue;
      sign = setup.slot[s].negative ? -1 : 1;

      for (int y = 0; y < h8; y++) begin
        for (int x = 0; x < w8; x++) begin
          entry = saved[saved_index(setup, s, y, x)];
          if (!entry_saved(entry)) continue;

          denominator = int'($signed(setup.slot[s].ref_dist[entry[31:29]]));
          if (denominator < 1 || denominator > MAX_FRAME_DISTANCE) continue;

          row = mv_row(entry);
          col = mv_col(entry);
          row_units = unit_offset(project_component(row, numerator, denominator));
          col_units = unit_offset(project_component(col, numerator, denominator));

          land_y = y + sign * row_units;
          band_top = (y / 8) * 8;
          if (land_y < 0 || land_y >= h8) continue;
          if (land_y < band_top || land_y > band_top + 7) continue;

          land_x = x + sign * col_units;
          column_left = (x / 8) * 8;
          if (land_x < 0 || land_x >= w8) continue;
          if (land_x < column_left - 8 || land_x > column_left + 15) continue;

          field[land_y * w8 + land_x] = hit_word(denominator, row, col);
        end
      end
    end
  endfunction

endpackage
