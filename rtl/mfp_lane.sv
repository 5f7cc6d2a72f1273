module mfp_lane (
  input  logic        clk,
  input  logic        test_en,
  input  logic        in_valid,
  input  logic [31:0] in_entry,
  input  logic [9:0]  in_src_y,
  input  logic [9:0]  in_src_x,
  input  logic        in_en,
  input  logic        in_sign,
  input  logic [7:0]  in_cur_dist,
  input  logic [55:0] in_ref_dist,
  input  logic [9:0]  in_w8_m1,
  input  logic [9:0]  in_h8_m1,
  input  logic [1:0]  in_pos,
  input  logic [7:0]  in_index,
  output logic        out_valid,
  output logic [7:0]  out_code,
  output logic [1:0]  out_pos,
  output logic [7:0]  out_index
);

  // cycles from an entry at the input to its code at the output
  localparam int LANE_DEPTH = 4;

  // fields that travel beside the arithmetic
  typedef struct packed {
    logic [1:0]        pos;
    logic [7:0]        index;
    logic              projected;
    logic              row_back;
    logic              col_back;
    logic [2:0]        row_base;
    logic signed [3:0] row_room;
    logic [2:0]        col_base;
    logic              first_column;
    logic signed [4:0] col_room;
  } sideband_t;

  // reciprocal table Div_Mult, AV1 Bitstream and Decoding Process Specification, section 7.9.3
  function automatic logic [14:0] div_mult(input logic [4:0] d);
    case (d)
      5'd1:    return 15'd16384;
      5'd2:    return 15'd8192;
      5'd3:    return 15'd5461;
      5'd4:    return 15'd4096;
      5'd5:    return 15'd3276;
      5'd6:    return 15'd2730;
      5'd7:    return 15'd2340;
      5'd8:    return 15'd2048;
      5'd9:    return 15'd1820;
      5'd10:   return 15'd1638;
      5'd11:   return 15'd1489;
      5'd12:   return 15'd1365;
      5'd13:   return 15'd1260;
      5'd14:   return 15'd1170;
      5'd15:   return 15'd1092;
      5'd16:   return 15'd1024;
      5'd17:   return 15'd963;
      5'd18:   return 15'd910;
      5'd19:   return 15'd862;
      5'd20:   return 15'd819;
      5'd21:   return 15'd780;
      5'd22:   return 15'd744;
      5'd23:   return 15'd712;
      5'd24:   return 15'd682;
      5'd25:   return 15'd655;
      5'd26:   return 15'd630;
      5'd27:   return 15'd606;
      5'd28:   return 15'd585;
      5'd29:   return 15'd564;
      5'd30:   return 15'd546;
      5'd31:   return 15'd528;
      default: return 15'd0;
    endcase
  endfunction

  function automatic logic saved(input logic [13:0] component);
    return (component[13] == component[12]) & (component != 14'h3000);
  endfunction

  function automatic logic [11:0] magnitude(input logic [13:0] component);
    return component[13] ? 12'(~component[11:0] + 12'd1) : component[11:0];
  endfunction

  logic lane_clock;
  logic s1_valid;
  logic s2_valid;
  logic s3_valid;

  mfp_clock_gate u_gate (
    .clk     (clk),
    .en      (in_valid | s1_valid | s2_valid | s3_valid),
    .test_en (test_en),
    .gclk    (lane_clock)
  );

  // valid bits run on the free clock so that the pipeline empties without a reset
  always_ff @(posedge clk) begin
    s1_valid <= in_valid;
    s2_valid <= s1_valid;
    s3_valid <= s2_valid;
    out_valid <= s3_valid;
  end

  // stage 1: reference distance, reciprocal, magnitudes, frame limits
  logic [2:0]        frame;
  logic [13:0]       row_mv;
  logic [13:0]       col_mv;
  logic [7:0]        distance;
  logic              distance_ok;
  logic [7:0]        cur_abs;
  logic [4:0]        numerator;
  logic signed [10:0] row_space;
  logic signed [10:0] col_space;
  logic signed [3:0] row_space_limited;
  logic signed [4:0] col_space_limited;
  logic signed [3:0] row_band_room;
  logic signed [4:0] col_band_room;
  sideband_t         side_in;

  assign frame = in_entry[31:29];
  assign row_mv = in_entry[27:14];
  assign col_mv = in_entry[13:0];

  always_comb begin
    case (frame)
      3'd1:    distance = in_ref_dist[7:0];
      3'd2:    distance = in_ref_dist[15:8];
      3'd3:    distance = in_ref_dist[23:16];
      3'd4:    distance = in_ref_dist[31:24];
      3'd5:    distance = in_ref_dist[39:32];
      3'd6:    distance = in_ref_dist[47:40];
      3'd7:    distance = in_ref_dist[55:48];
      default: distance = 8'd0;
    endcase
  end

  assign distance_ok = (distance[7:5] == 3'd0) & (distance[4:0] != 5'd0);

  // numerator clipped to -31..31
  assign cur_abs = in_cur_dist[7] ? 8'(-in_cur_dist) : in_cur_dist;
  assign numerator = (cur_abs[7:5] != 3'd0) ? 5'd31 : cur_abs[4:0];

  // room left towards the frame edge, limited to the reach of a valid offset
  assign row_space = signed'({1'b0, in_h8_m1}) - signed'({1'b0, in_src_y});
  assign col_space = signed'({1'b0, in_w8_m1}) - signed'({1'b0, in_src_x});

  always_comb begin
    if (row_space > 11'sd7) begin
      row_space_limited = 4'sd7;
    end else if (row_space < -11'sd8) begin
      row_space_limited = -4'sd8;
    end else begin
      row_space_limited = row_space[3:0];
    end

    if (col_space > 11'sd15) begin
      col_space_limited = 5'sd15;
    end else if (col_space < -11'sd16) begin
      col_space_limited = -5'sd16;
    end else begin
      col_space_limited = col_space[4:0];
    end
  end

  assign row_band_room = signed'({1'b0, ~in_src_y[2:0]});
  assign col_band_room = signed'({2'b01, ~in_src_x[2:0]});

  always_comb begin
    side_in.pos = in_pos;
    side_in.index = in_index;
    side_in.projected = in_en & (frame != 3'd0) & saved(row_mv) & saved(col_mv) & distance_ok;
    side_in.row_back = row_mv[13] ^ in_cur_dist[7] ^ in_sign;
    side_in.col_back = col_mv[13] ^ in_cur_dist[7] ^ in_sign;
    side_in.row_base = in_src_y[2:0];
    side_in.row_room = (row_space_limited < row_band_room) ? row_space_limited : row_band_room;
    side_in.col_base = in_src_x[2:0];
    side_in.first_column = (in_src_x[9:3] == 7'd0);
    side_in.col_room = (col_space_limited < col_band_room) ? col_space_limited : col_band_room;
  end

  sideband_t   s1_side;
  logic [11:0] s1_row_mag;
  logic [11:0] s1_col_mag;
  logic [14:0] s1_reciprocal;
  logic [4:0]  s1_numerator;

  always_ff @(posedge lane_clock) begin
    s1_side <= side_in;
    s1_row_mag <= magnitude(row_mv);
    s1_col_mag <= magnitude(col_mv);
    s1_reciprocal <= div_mult(distance[4:0]);
    s1_numerator <= numerator;
  end

  // stage 2: factor n * Div_Mult[d]
  sideband_t   s2_side;
  logic [11:0] s2_row_mag;
  logic [11:0] s2_col_mag;
  logic [18:0] s2_factor;

  always_ff @(posedge lane_clock) begin
    s2_side <= s1_side;
    s2_row_mag <= s1_row_mag;
    s2_col_mag <= s1_col_mag;
    s2_factor <= 19'(s1_numerator) * 19'(s1_reciprocal);
  end

  // stage 3: partial products of each magnitude half
  // the six low bits of the low product cannot carry into the rounding bit, so they are dropped
  logic [24:0] row_high;
  logic [24:0] row_low;
  logic [24:0] col_high;
  logic [24:0] col_low;
  sideband_t   s3_side;
  logic [24:0] s3_row_high;
  logic [18:0] s3_row_low;
  logic [24:0] s3_col_high;
  logic [18:0] s3_col_low;

  assign row_high = 25'(s2_row_mag[11:6]) * 25'(s2_factor);
  assign row_low = 25'(s2_row_mag[5:0]) * 25'(s2_factor);
  assign col_high = 25'(s2_col_mag[11:6]) * 25'(s2_factor);
  assign col_low = 25'(s2_col_mag[5:0]) * 25'(s2_factor);

  always_ff @(posedge lane_clock) begin
    s3_side <= s2_side;
    s3_row_high <= row_high;
    s3_row_low <= row_low[24:6];
    s3_col_high <= col_high;
    s3_col_low <= col_low[24:6];
  end

  // stage 4: rounding, offsets, landing checks
  // the sums hold (|mv| * factor + 8192) >> 6, so bits 18:14 are the offset in units.
  // an offset of 32 or more leaves every band and column range, which also covers the
  // 16383 clamp of the projected vector.
  logic [24:0]       row_sum;
  logic [24:0]       col_sum;
  logic              row_far;
  logic              col_far;
  logic [4:0]        row_offset;
  logic [4:0]        col_offset;
  logic signed [6:0] row_reach;
  logic signed [6:0] col_reach;
  logic              row_ok;
  logic              col_ok;
  logic [2:0]        row_code;
  logic [4:0]        col_code;
  logic [4:0]        col_start;

  assign row_sum = s3_row_high + 25'(s3_row_low) + 25'd128;
  assign col_sum = s3_col_high + 25'(s3_col_low) + 25'd128;
  assign row_far = |row_sum[24:19];
  assign col_far = |col_sum[24:19];
  assign row_offset = row_sum[18:14];
  assign col_offset = col_sum[18:14];

  // room is the largest forward offset, and its negative the smallest backward one
  assign row_reach = signed'({2'b00, row_offset}) + 7'(s3_side.row_room);
  assign col_reach = signed'({2'b00, col_offset}) + 7'(s3_side.col_room);

  always_comb begin
    if (s3_side.row_back) begin
      row_ok = (row_offset <= 5'(s3_side.row_base)) & ~row_reach[6];
    end else begin
      row_ok = ~s3_side.row_room[3] & (row_offset <= 5'(s3_side.row_room[2:0]));
    end

    if (s3_side.col_back) begin
      col_ok = (col_offset <= {1'b0, ~s3_side.first_column, s3_side.col_base}) & ~col_reach[6];
    end else begin
      col_ok = ~s3_side.col_room[4] & (col_offset <= 5'(s3_side.col_room[3:0]));
    end
  end

  assign col_start = {2'b01, s3_side.col_base};
  assign row_code = s3_side.row_back ? s3_side.row_base - row_offset[2:0] : s3_side.row_base + row_offset[2:0];
  assign col_code = s3_side.col_back ? col_start - col_offset : col_start + col_offset;

  always_ff @(posedge lane_clock) begin
    out_pos <= s3_side.pos;
    out_index <= s3_side.index;
    if (s3_side.projected & ~row_far & ~col_far & row_ok & col_ok) begin
      out_code <= {row_code, col_code};
    end else begin
      out_code <= 8'hFF;
    end
  end

endmodule
