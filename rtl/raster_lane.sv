// ============================================================================
//  raster_lane.sv   Capsule coverage of one span pixel
// ============================================================================

// Seven register stages, each on its own gated clock. A stage loads only when
// the span entering it is valid, so the lane never stalls and the array never
// marks stale data valid.
//
// Multi-operand sums are carry-save trees written out here, so the stage
// depths do not depend on how the synthesis tool maps them.
//
// Some widths are narrower than in the integer definition of the coverage,
// with the same result. A pixel whose end-cap or across distance exceeds 511 has
// a squared distance above 4 * 511^2, which leaves zero coverage for any width
// up to 511, so both distances saturate at 511. The reciprocal width is at
// least 128, so a difference at or above 16383 gives coverage 15 and one at
// or below -16384 gives coverage 0, and the difference saturates to 15 bits.

module raster_lane #(
  parameter int LANE = 0
) (
  input  logic               clk,
  input  logic               test_en,
  input  logic [6:0]         stage_load,

  // span terms, stage 1
  input  logic signed [25:0] along,
  input  logic signed [25:0] across,
  input  logic signed [13:0] dir_x,
  input  logic signed [13:0] dir_y,

  // segment constants, each in the stage that uses it
  input  logic [9:0]         length,      // stage 2
  input  logic [17:0]        width_sq,    // stage 4
  input  logic [16:0]        width_inv,   // stage 5
  input  logic               in_panel,    // stage 7

  output logic [3:0]         coverage
);

  localparam int STAGES = 7;
  localparam int W      = 32;

  typedef logic [W-1:0]        word_t;
  typedef logic [8:0][W-1:0]   rows_t;

  // ==========================================================================
  //  Stage clocks
  // ==========================================================================
  logic [STAGES-1:0] stage_clk;

  for (genvar stage = 0; stage < STAGES; stage++) begin : g_gate
    clock_gate u_gate (
      .clk     (clk),
      .enable  (stage_load[stage]),
      .test_en (test_en),
      .gclk    (stage_clk[stage])
    );
  end

  // ==========================================================================
  //  Stage 1: lane offset and 1/16 pixel distances
  // ==========================================================================
  // 16 * LANE * dir is one shifted copy of dir per set bit of LANE. The across
  // copies are subtracted, so their +1 terms are gathered in one constant row.
  rows_t              along_rows;
  rows_t              across_rows;
  logic signed [13:0] along_1;
  logic signed [13:0] across_1;

  always_comb begin
    along_rows     = '0;
    across_rows    = '0;
    along_rows[0]  = W'(along);
    across_rows[0] = W'(across);
    for (int bit_index = 0; bit_index < 4; bit_index++) begin
      if (LANE[bit_index]) begin
        along_rows[bit_index + 1]  = W'(dir_x) << (bit_index + 4);
        across_rows[bit_index + 1] = ~(W'(dir_y) << (bit_index + 4));
        across_rows[5]             = across_rows[5] + W'(1);
      end
    end
  end

  always_ff @(posedge stage_clk[0]) begin
    along_1  <= 14'(add_rows(along_rows, 1'b0, 1'b0) >> 12);
    across_1 <= 14'(add_rows(across_rows, 1'b0, 1'b0) >> 12);
  end

  // ==========================================================================
  //  Stage 2: end-cap and across distances as saturated magnitudes
  // ==========================================================================
  logic signed [14:0] beyond_end;
  logic [14:0]        cap_distance;
  logic [14:0]        across_distance;
  logic [8:0]         cap_2;
  logic [8:0]         across_2;

  assign beyond_end = 15'(along_1) - 15'(length);

  always_comb begin
    if (along_1 < 0) begin
      cap_distance = -15'(along_1);
    end else if (beyond_end >= 0) begin
      cap_distance = beyond_end;
    end else begin
      cap_distance = '0;
    end

    if (across_1 < 0) begin
      across_distance = -15'(across_1);
    end else begin
      across_distance = 15'(across_1);
    end
  end

  always_ff @(posedge stage_clk[1]) begin
    cap_2    <= saturate_magnitude(cap_distance);
    across_2 <= saturate_magnitude(across_distance);
  end

  // ==========================================================================
  //  Stage 3: squared distance, carry-save
  // ==========================================================================
  logic [18:0] distance_sum_3;
  logic [18:0] distance_carry_3;

  always_ff @(posedge stage_clk[2]) begin
    {distance_sum_3, distance_carry_3} <= squares_saved(cap_2, across_2);
  end

  // ==========================================================================
  //  Stage 4: squared radius less four times the squared distance
  // ==========================================================================
  // Both subtrahends are inverted. Their two +1 terms go into the free low
  // bit of the carry row and the carry input.
  rows_t       diff_rows;
  logic [21:0] diff_4;

  always_comb begin
    diff_rows    = '0;
    diff_rows[0] = W'(width_sq);
    diff_rows[1] = ~(W'(distance_sum_3) << 2);
    diff_rows[2] = ~(W'(distance_carry_3) << 2);
  end

  always_ff @(posedge stage_clk[3]) begin
    diff_4 <= 22'(add_rows(diff_rows, 1'b1, 1'b1));
  end

  // ==========================================================================
  //  Stage 5: saturation and Booth digits
  // ==========================================================================
  // The saturated difference is registered as radix-4 Booth digits, one
  // select for each of +1, +2, -1 and -2, so stage 6 starts at the partial
  // products with no inversion after the select.
  logic [14:0] diff_saturated;
  logic [15:0] booth_bits;
  logic [7:0]  plus_one_5;
  logic [7:0]  plus_two_5;
  logic [7:0]  minus_one_5;
  logic [7:0]  minus_two_5;
  logic [16:0] width_inv_5;

  always_comb begin
    if (diff_4[21] && !(&diff_4[20:14])) begin
      diff_saturated = 15'h4000;
    end else if (!diff_4[21] && (|diff_4[20:14])) begin
      diff_saturated = 15'h3fff;
    end else begin
      diff_saturated = diff_4[14:0];
    end
  end

  assign booth_bits = {diff_saturated[14], diff_saturated};

  // Each lane keeps its own copy of the reciprocal width, because one shared
  // register would drive every partial product of every lane.
  always_ff @(posedge stage_clk[4]) begin
    width_inv_5 <= width_inv;
    for (int digit = 0; digit < 8; digit++) begin
      plus_one_5[digit]  <= booth_select(booth_bits, digit, 3'b001, 3'b010);
      plus_two_5[digit]  <= booth_select(booth_bits, digit, 3'b011, 3'b011);
      minus_one_5[digit] <= booth_select(booth_bits, digit, 3'b101, 3'b110);
      minus_two_5[digit] <= booth_select(booth_bits, digit, 3'b100, 3'b100);
    end
  end

  // ==========================================================================
  //  Stage 6: product with the reciprocal width, in two halves
  // ==========================================================================
  // Digits 0 to 3 form the low half and 4 to 7 the high half, 2^8 above it.
  // The low product is floored by 2^8 before it is registered. Floors by
  // powers of two compose, so stage 7 stays exact.
  rows_t              high_rows;
  rows_t              low_rows;
  logic [7:0]         negative;
  logic signed [23:0] high_6;
  logic signed [16:0] low_6;

  always_comb begin
    high_rows = '0;
    low_rows  = '0;
    negative  = minus_one_5 | minus_two_5;
    for (int digit = 0; digit < 8; digit++) begin
      word_t multiple;
      multiple = ({W{plus_one_5[digit]}} & W'(width_inv_5))
               | ({W{plus_two_5[digit]}} & (W'(width_inv_5) << 1))
               | ({W{minus_one_5[digit]}} & ~W'(width_inv_5))
               | ({W{minus_two_5[digit]}} & ~(W'(width_inv_5) << 1));
      if (digit < 4) begin
        low_rows[digit] = multiple << (2 * digit);
      end else begin
        high_rows[digit - 4] = multiple << (2 * (digit - 4));
      end
    end

    // Each row's +1 of negation goes into the empty low bits of the next row,
    // and the last row's into a fifth row.
    for (int digit = 0; digit < 3; digit++) begin
      low_rows[digit + 1]  = low_rows[digit + 1] | (W'(negative[digit]) << (2 * digit));
      high_rows[digit + 1] = high_rows[digit + 1] | (W'(negative[digit + 4]) << (2 * digit));
    end
    low_rows[4]  = W'(negative[3]) << 6;
    high_rows[4] = W'(negative[7]) << 6;
  end

  always_ff @(posedge stage_clk[5]) begin
    high_6 <= 24'(add_rows(high_rows, 1'b0, 1'b0));
    low_6  <= 17'(add_rows(low_rows, 1'b0, 1'b0) >> 8);
  end

  // ==========================================================================
  //  Stage 7: level, clamp and panel mask
  // ==========================================================================
  // The coverage is level + 8 within 0 to 15.
  logic [13:0] level;
  logic [3:0]  clamped;

  assign level = 14'((W'(high_6) + W'(low_6)) >> 10);

  always_comb begin
    if (level[13] && !(&level[12:3])) begin
      clamped = 4'd0;
    end else if (!level[13] && (|level[12:3])) begin
      clamped = 4'd15;
    end else begin
      clamped = {~level[3], level[2:0]};
    end
  end

  always_ff @(posedge stage_clk[6]) begin
    coverage <= in_panel ? clamped : 4'd0;
  end

  // ==========================================================================
  //  Arithmetic
  // ==========================================================================
  // true when the digit's bit triple is either code
  function automatic logic booth_select(input logic [15:0] bits, input int digit,
                                        input logic [2:0] code_a, input logic [2:0] code_b);
    logic [2:0] triple;
    triple = {bits[2 * digit + 1], bits[2 * digit], digit == 0 ? 1'b0 : bits[2 * digit - 1]};
    return triple == code_a || triple == code_b;
  endfunction

  function automatic logic [8:0] saturate_magnitude(input logic [14:0] value);
    if (|value[14:9]) begin
      return 9'd511;
    end
    return value[8:0];
  endfunction

  // x^2 as one row per bit: x_i at 2i and x_i * x_j (j > i) at i + j + 1
  function automatic rows_t square_rows(input logic [8:0] value);
    rows_t rows;
    rows = '0;
    for (int i = 0; i < 9; i++) begin
      if (value[i]) begin
        rows[i] = ((W'(value) >> (i + 1)) << (2 * i + 2)) | (W'(1) << (2 * i));
      end
    end
    return rows;
  endfunction

  // cap^2 + across^2 as a sum and a carry row. Both are below 2^19, so the
  // upper bits of the words are dropped.
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic [37:0] squares_saved(input logic [8:0] first, input logic [8:0] second);
    word_t first_sum;
    word_t first_carry;
    word_t second_sum;
    word_t second_carry;
    word_t merged_sum;
    word_t merged_carry;
    word_t sum;
    word_t carry;
    {first_sum, first_carry}   = reduce_rows(square_rows(first));
    {second_sum, second_carry} = reduce_rows(square_rows(second));
    {merged_sum, merged_carry} = carry_save(first_sum, first_carry, second_sum);
    {sum, carry}               = carry_save(merged_sum, merged_carry, second_carry);
    return {sum[18:0], carry[18:0]};
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  // Nine rows in four carry-save levels, as {sum, carry}
  function automatic logic [2*W-1:0] reduce_rows(input rows_t rows);
    logic [5:0][W-1:0] level_1;
    logic [3:0][W-1:0] level_2;
    logic [1:0][W-1:0] level_3;
    {level_1[0], level_1[1]} = carry_save(rows[0], rows[1], rows[2]);
    {level_1[2], level_1[3]} = carry_save(rows[3], rows[4], rows[5]);
    {level_1[4], level_1[5]} = carry_save(rows[6], rows[7], rows[8]);
    {level_2[0], level_2[1]} = carry_save(level_1[0], level_1[1], level_1[2]);
    {level_2[2], level_2[3]} = carry_save(level_1[3], level_1[4], level_1[5]);
    {level_3[0], level_3[1]} = carry_save(level_2[0], level_2[1], level_2[2]);
    return carry_save(level_3[0], level_3[1], level_2[3]);
  endfunction

  // The first carry input goes into the free low bit of the carry row.
  function automatic word_t add_rows(input rows_t rows, input logic carry_low,
                                     input logic carry_in);
    word_t sum;
    word_t carry;
    {sum, carry} = reduce_rows(rows);
    carry[0]     = carry_low;
    return sum + carry + W'(carry_in);
  endfunction

  // full adders across the word, as {sum, carry}
  function automatic logic [2*W-1:0] carry_save(input word_t a, input word_t b, input word_t c);
    return {a ^ b ^ c, ((a & b) | (a & c) | (b & c)) << 1};
  endfunction

endmodule
