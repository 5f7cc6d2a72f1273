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

  // carry-save pair
  typedef struct packed {
    logic [30:0] sum;
    logic [30:0] carry;
  } pair_t;

  function automatic pair_t compress(input logic [30:0] a, input logic [30:0] b, input logic [30:0] c);
    pair_t result;
    result.sum = a ^ b ^ c;
    result.carry = ((a & b) | (a & c) | (b & c)) << 1;
    return result;
  endfunction

  // factor n * Div_Mult[d], carry into bit 10 kept apart in bit 19
  function automatic logic [19:0] factor_of(input logic [4:0] numerator, input logic [14:0] reciprocal);
    logic [30:0] row [5];
    pair_t       level1;
    pair_t       level2;
    pair_t       level3;
    logic [10:0] low;
    logic [8:0]  high;

    for (int i = 0; i < 5; i++) begin
      row[i] = numerator[i] ? 31'(reciprocal) << i : 31'd0;
    end

    level1 = compress(row[0], row[1], row[2]);
    level2 = compress(level1.sum, level1.carry, row[3]);
    level3 = compress(level2.sum, level2.carry, row[4]);

    low = 11'(level3.sum[9:0]) + 11'(level3.carry[9:0]);
    high = level3.sum[18:10] + level3.carry[18:10];
    return {low[10], high, low[9:0]};
  endfunction

  // |mv| * (factor + 1024 * factor_carry) + 8192 from radix-4 digits of |mv|
  // a negative row is the complement of its field with the top bit inverted, so no row needs sign
  // extension. its +1 and the 2^20 taken back per field are in the constant row.
  localparam logic [30:0] ROW_CONSTANT = 31'((683 << 20) + 8192);

  function automatic pair_t scaled(input logic [11:0] mag, input logic [18:0] factor, input logic factor_carry);
    logic [12:0] bits;
    logic        one;
    logic        two;
    logic        negative;
    logic [19:0] multiple;
    logic [30:0] row [9];
    pair_t       level1 [3];
    pair_t       level2 [2];
    pair_t       level3;

    bits = {mag, 1'b0};
    row[6] = mag[11] ? 31'(factor) << 12 : 31'd0;
    row[7] = ROW_CONSTANT;
    row[8] = factor_carry ? 31'(mag) << 10 : 31'd0;
    for (int j = 0; j < 6; j++) begin
      one = bits[2*j+1] ^ bits[2*j];
      two = (bits[2*j+2] & ~bits[2*j+1] & ~bits[2*j]) | (~bits[2*j+2] & bits[2*j+1] & bits[2*j]);
      negative = bits[2*j+2];
      multiple = one ? {1'b0, factor} : two ? {factor, 1'b0} : 20'd0;
      row[j] = 31'({~negative, multiple ^ {20{negative}}}) << (2 * j);
      row[7][2*j] = negative;
    end

    level1[0] = compress(row[0], row[1], row[2]);
    level1[1] = compress(row[3], row[4], row[5]);
    level1[2] = compress(row[6], row[7], row[8]);
    level2[0] = compress(level1[0].sum, level1[0].carry, level1[1].sum);
    level2[1] = compress(level1[1].carry, level1[2].sum, level1[2].carry);
    level3 = compress(level2[0].sum, level2[0].carry, level2[1].sum);
    return compress(level3.sum, level3.carry, level2[1].carry);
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

  // stage 1: distance select, numerator, source against the last band and block
  logic [2:0]  frame;
  logic [13:0] row_mv;
  logic [13:0] col_mv;
  logic [7:0]  distance_ok;
  logic [4:0]  distance;
  logic [7:0]  cur_abs;
  logic [4:0]  numerator;
  logic [6:0]  row_band;
  logic [6:0]  last_band;
  logic [6:0]  col_block;
  logic [6:0]  last_block;
  logic [6:0]  block_before_last;
  logic [7:0]  block_after_last;

  assign frame = in_entry[31:29];
  assign row_mv = in_entry[27:14];
  assign col_mv = in_entry[13:0];

  // per-frame distance checks
  always_comb begin
    distance_ok[0] = 1'b0;
    for (int f = 1; f < 8; f++) begin
      distance_ok[f] = (in_ref_dist[8*f-1 -: 3] == 3'd0) & (in_ref_dist[8*f-4 -: 5] != 5'd0);
    end
  end

  always_comb begin
    case (frame)
      3'd1:    distance = in_ref_dist[4:0];
      3'd2:    distance = in_ref_dist[12:8];
      3'd3:    distance = in_ref_dist[20:16];
      3'd4:    distance = in_ref_dist[28:24];
      3'd5:    distance = in_ref_dist[36:32];
      3'd6:    distance = in_ref_dist[44:40];
      3'd7:    distance = in_ref_dist[52:48];
      default: distance = 5'd0;
    endcase
  end

  // a slot further than 31 frames from the current frame projects nothing
  logic        cur_near;

  assign cur_abs = in_cur_dist[7] ? 8'(-in_cur_dist) : in_cur_dist;
  assign cur_near = (cur_abs[7:5] == 3'd0);
  assign numerator = cur_abs[4:0];

  // bands and blocks, neighbours of the last block from the setup
  assign row_band = in_src_y[9:3];
  assign last_band = in_h8_m1[9:3];
  assign col_block = in_src_x[9:3];
  assign last_block = in_w8_m1[9:3];
  assign block_before_last = last_block - 7'd1;
  assign block_after_last = 8'(last_block) + 8'd1;

  logic        s1_usable;
  logic [4:0]  s1_distance;
  logic [4:0]  s1_numerator;
  logic [13:0] s1_row_mv;
  logic [13:0] s1_col_mv;
  logic        s1_row_back;
  logic        s1_col_back;
  logic        s1_band_inner;
  logic        s1_band_last;
  logic        s1_block_inner;
  logic        s1_block_next_last;
  logic        s1_block_last;
  logic        s1_block_beyond;
  logic        s1_block_first;
  logic [2:0]  s1_row_unit;
  logic [2:0]  s1_row_edge;
  logic [2:0]  s1_col_unit;
  logic [2:0]  s1_col_edge;
  logic [1:0]  s1_pos;
  logic [7:0]  s1_index;

  always_ff @(posedge lane_clock) begin
    s1_usable <= in_en & cur_near & distance_ok[frame];
    s1_distance <= distance;
    s1_numerator <= numerator;
    s1_row_mv <= row_mv;
    s1_col_mv <= col_mv;
    s1_row_back <= row_mv[13] ^ in_cur_dist[7] ^ in_sign;
    s1_col_back <= col_mv[13] ^ in_cur_dist[7] ^ in_sign;
    s1_band_inner <= row_band < last_band;
    s1_band_last <= row_band == last_band;
    s1_block_inner <= (last_block != 7'd0) & (col_block < block_before_last);
    s1_block_next_last <= (last_block != 7'd0) & (col_block == block_before_last);
    s1_block_last <= col_block == last_block;
    s1_block_beyond <= 8'(col_block) == block_after_last;
    s1_block_first <= col_block == 7'd0;
    s1_row_unit <= in_src_y[2:0];
    s1_row_edge <= in_h8_m1[2:0];
    s1_col_unit <= in_src_x[2:0];
    s1_col_edge <= in_w8_m1[2:0];
    s1_pos <= in_pos;
    s1_index <= in_index;
  end

  // stage 2: factor, magnitudes, landing limits
  // forward offsets land from 0 up to the limit, backward ones between two limits, where the
  // lower one is above 0 only for a source beyond the last row or column
  logic signed [3:0] row_room;
  logic signed [3:0] col_room;
  logic              row_possible;
  logic              col_possible;
  logic [2:0]        row_min;
  logic [2:0]        row_max;
  logic [3:0]        col_min;
  logic [3:0]        col_max;

  assign row_room = signed'({1'b0, s1_row_edge}) - signed'({1'b0, s1_row_unit});
  assign col_room = signed'({1'b0, s1_col_edge}) - signed'({1'b0, s1_col_unit});

  always_comb begin
    if (s1_row_back) begin
      row_possible = s1_band_inner | s1_band_last;
      row_min = (s1_band_last & row_room[3]) ? 3'(-row_room) : 3'd0;
      row_max = s1_row_unit;
    end else begin
      row_possible = s1_band_inner | (s1_band_last & ~row_room[3]);
      row_min = 3'd0;
      row_max = s1_band_inner ? ~s1_row_unit : 3'(row_room);
    end

    if (s1_col_back) begin
      col_possible = s1_block_inner | s1_block_next_last | s1_block_last | s1_block_beyond;
      if (s1_block_beyond) begin
        col_min = 4'(4'sd8 - col_room);
      end else if (s1_block_last & col_room[3]) begin
        col_min = 4'(-col_room);
      end else begin
        col_min = 4'd0;
      end
      col_max = {~s1_block_first, s1_col_unit};
    end else begin
      col_possible = s1_block_inner | s1_block_next_last | (s1_block_last & ~col_room[3]);
      col_min = 4'd0;
      if (s1_block_inner) begin
        col_max = {1'b1, ~s1_col_unit};
      end else if (s1_block_next_last) begin
        col_max = 4'(4'sd8 + col_room);
      end else begin
        col_max = 4'(col_room);
      end
    end
  end

  logic        s2_projected;
  logic [11:0] s2_row_mag;
  logic [11:0] s2_col_mag;
  logic [18:0] s2_factor;
  logic        s2_factor_carry;
  logic        s2_row_back;
  logic        s2_col_back;
  logic [2:0]  s2_row_base;
  logic [2:0]  s2_col_base;
  logic [2:0]  s2_row_min;
  logic [2:0]  s2_row_max;
  logic [3:0]  s2_col_min;
  logic [3:0]  s2_col_max;
  logic [1:0]  s2_pos;
  logic [7:0]  s2_index;

  // a backward code is base - offset, formed as the complement of ~base + offset
  always_ff @(posedge lane_clock) begin
    s2_projected <= s1_usable & saved(s1_row_mv) & saved(s1_col_mv) & row_possible & col_possible;
    s2_row_mag <= magnitude(s1_row_mv);
    s2_col_mag <= magnitude(s1_col_mv);
    {s2_factor_carry, s2_factor} <= factor_of(s1_numerator, div_mult(s1_distance));
    s2_row_back <= s1_row_back;
    s2_col_back <= s1_col_back;
    s2_row_base <= s1_row_unit ^ {3{s1_row_back}};
    s2_col_base <= s1_col_unit ^ {3{s1_col_back}};
    s2_row_min <= row_min;
    s2_row_max <= row_max;
    s2_col_min <= col_min;
    s2_col_max <= col_max;
    s2_pos <= s1_pos;
    s2_index <= s1_index;
  end

  // stage 3: products in carry-save form
  // the carry out of bits 9:0 and the generate and propagate of bits 19:10 are all that the
  // offset in bits 30:20 needs of the low bits
  pair_t       row_product;
  pair_t       col_product;
  logic [10:0] row_block_low;
  logic [10:0] row_block_mid;
  logic [10:0] col_block_low;
  logic [10:0] col_block_mid;

  assign row_product = scaled(s2_row_mag, s2_factor, s2_factor_carry);
  assign col_product = scaled(s2_col_mag, s2_factor, s2_factor_carry);
  assign row_block_low = 11'(row_product.sum[9:0]) + 11'(row_product.carry[9:0]);
  assign row_block_mid = 11'(row_product.sum[19:10]) + 11'(row_product.carry[19:10]);
  assign col_block_low = 11'(col_product.sum[9:0]) + 11'(col_product.carry[9:0]);
  assign col_block_mid = 11'(col_product.sum[19:10]) + 11'(col_product.carry[19:10]);

  logic        s3_projected;
  logic [10:0] s3_row_sum;
  logic [10:0] s3_row_carry;
  logic        s3_row_low_carry;
  logic        s3_row_generate;
  logic        s3_row_propagate;
  logic [10:0] s3_col_sum;
  logic [10:0] s3_col_carry;
  logic        s3_col_low_carry;
  logic        s3_col_generate;
  logic        s3_col_propagate;
  logic        s3_row_back;
  logic        s3_col_back;
  logic [2:0]  s3_row_base;
  logic [2:0]  s3_col_base;
  logic [2:0]  s3_row_min;
  logic [2:0]  s3_row_max;
  logic [3:0]  s3_col_min;
  logic [3:0]  s3_col_max;
  logic [1:0]  s3_pos;
  logic [7:0]  s3_index;

  always_ff @(posedge lane_clock) begin
    s3_projected <= s2_projected;
    s3_row_sum <= row_product.sum[30:20];
    s3_row_carry <= row_product.carry[30:20];
    s3_row_low_carry <= row_block_low[10];
    s3_row_generate <= row_block_mid[10];
    s3_row_propagate <= &(row_product.sum[19:10] ^ row_product.carry[19:10]);
    s3_col_sum <= col_product.sum[30:20];
    s3_col_carry <= col_product.carry[30:20];
    s3_col_low_carry <= col_block_low[10];
    s3_col_generate <= col_block_mid[10];
    s3_col_propagate <= &(col_product.sum[19:10] ^ col_product.carry[19:10]);
    s3_row_back <= s2_row_back;
    s3_col_back <= s2_col_back;
    s3_row_base <= s2_row_base;
    s3_col_base <= s2_col_base;
    s3_row_min <= s2_row_min;
    s3_row_max <= s2_row_max;
    s3_col_min <= s2_col_min;
    s3_col_max <= s2_col_max;
    s3_pos <= s2_pos;
    s3_index <= s2_index;
  end

  // stage 4: offsets, landing checks, codes
  // an offset past 7 rows or 15 columns never lands, which also covers the 16383 clamp of the
  // projected vector
  logic        row_mid_carry;
  logic        col_mid_carry;
  logic [10:0] row_offset;
  logic [10:0] col_offset;
  logic        row_ok;
  logic        col_ok;
  logic [2:0]  row_code;
  logic [4:0]  col_code;

  assign row_mid_carry = s3_row_generate | (s3_row_propagate & s3_row_low_carry);
  assign col_mid_carry = s3_col_generate | (s3_col_propagate & s3_col_low_carry);
  assign row_offset = s3_row_sum + s3_row_carry + 11'(row_mid_carry);
  assign col_offset = s3_col_sum + s3_col_carry + 11'(col_mid_carry);

  assign row_ok = (row_offset[10:3] == 8'd0) & (row_offset[2:0] >= s3_row_min) & (row_offset[2:0] <= s3_row_max);
  assign col_ok = (col_offset[10:4] == 7'd0) & (col_offset[3:0] >= s3_col_min) & (col_offset[3:0] <= s3_col_max);

  assign row_code = (s3_row_base + row_offset[2:0]) ^ {3{s3_row_back}};
  assign col_code = ({s3_col_back, ~s3_col_back, s3_col_base} + 5'(col_offset[3:0])) ^ {5{s3_col_back}};

  always_ff @(posedge lane_clock) begin
    out_pos <= s3_pos;
    out_index <= s3_index;
    if (s3_projected & row_ok & col_ok) begin
      out_code <= {row_code, col_code};
    end else begin
      out_code <= 8'hFF;
    end
  end

endmodule
