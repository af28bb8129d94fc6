// FP32 fused multiply-add lane
//
// The lane computes a*b + c exactly and rounds once to nearest even, reading
// denormal inputs as zero and flushing tiny results. The addend is first
// aligned against the product in a 75-bit field, and the radix-4 Booth partial
// products and the addend are compressed to two rows. A compound adder gives
// the magnitude of the sum, which is normalised by its leading-zero count and
// rounded, while special operands pass alongside as flags.
module fma_lane (
  input  logic        clk,
  input  logic        rst,
  input  logic        in_valid,
  input  logic [31:0] a,
  input  logic [31:0] b,
  input  logic [31:0] c,
  input  logic        relu,
  output logic        out_valid,
  output logic [31:0] result
);

  // Sum of -2^(25+2j) over the 13 Booth rows, modulo 2^75. Each row carries
  // an inverted sign bit at column 2j+25 instead of a full sign extension, and
  // this constant takes the extensions back out.
  localparam logic [74:0] SIGN_CORRECTION = 75'h7ff_fffd_5555_5600_0000;

  typedef struct packed {
    logic [74:0] sum;
    logic [74:0] carry;
  } pair_t;

  // 4:2 compressor on whole rows, modulo 2^75
  function automatic pair_t compress(input logic [74:0] w, input logic [74:0] x,
                                     input logic [74:0] y, input logic [74:0] z);
    logic [74:0] partial;
    logic [74:0] inner;
    partial = w ^ x ^ y;
    inner = ((w & x) | (w & y) | (x & y)) << 1;
    compress.sum = partial ^ (z ^ inner);
    compress.carry = ((partial & z) | (partial & inner) | (z & inner)) << 1;
  endfunction

  // valid pipeline
  logic [4:0] valid_pipe;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_pipe <= '0;
    end else begin
      valid_pipe <= {valid_pipe[3:0], in_valid};
    end
  end

  assign out_valid = valid_pipe[4];

  // stage 1: unpack, specials, addend alignment

  logic       a_sign;
  logic       b_sign;
  logic       c_sign;
  logic [7:0] a_exp;
  logic [7:0] b_exp;
  logic [7:0] c_exp;
  logic       a_zero;
  logic       b_zero;
  logic       c_zero;
  logic       a_inf;
  logic       b_inf;
  logic       c_inf;
  logic       a_nan;
  logic       b_nan;
  logic       c_nan;

  assign a_sign = a[31];
  assign b_sign = b[31];
  assign c_sign = c[31];
  assign a_exp = a[30:23];
  assign b_exp = b[30:23];
  assign c_exp = c[30:23];
  assign a_zero = a_exp == 8'h00;
  assign b_zero = b_exp == 8'h00;
  assign c_zero = c_exp == 8'h00;
  assign a_inf = a_exp == 8'hff && a[22:0] == 23'd0;
  assign b_inf = b_exp == 8'hff && b[22:0] == 23'd0;
  assign c_inf = c_exp == 8'hff && c[22:0] == 23'd0;
  assign a_nan = a_exp == 8'hff && a[22:0] != 23'd0;
  assign b_nan = b_exp == 8'hff && b[22:0] != 23'd0;
  assign c_nan = c_exp == 8'hff && c[22:0] != 23'd0;

  // special results
  logic product_sign;
  logic product_zero;
  logic product_inf;
  logic invalid;
  logic infinite;
  logic inf_sign;

  assign product_sign = a_sign ^ b_sign;
  assign product_zero = a_zero | b_zero;
  assign product_inf = a_inf | b_inf;
  assign invalid = a_nan | b_nan | c_nan | (product_inf & product_zero) | (product_inf & c_inf & (product_sign ^ c_sign));
  assign infinite = product_inf | c_inf;
  assign inf_sign = product_inf ? product_sign : c_sign;

  // Field bit 0 is the product's LSB and the addend starts at bits 73:50.
  // The shift moves the addend down to its place relative to the product.
  logic signed [9:0] shift_raw;
  logic signed [9:0] product_exp;
  logic              addend_frame;
  logic [6:0]        shift;
  logic signed [9:0] field_exp;

  assign product_exp = $signed({2'b00, a_exp}) + $signed({2'b00, b_exp}) - 10'sd100;
  assign shift_raw = product_exp - $signed({2'b00, c_exp});
  assign addend_frame = ~c_zero & (product_zero | shift_raw < 0);

  // An addend far above the product keeps two clear bits above it, which is
  // enough for the product to act only as round and sticky bits.
  always_comb begin
    if (product_zero || shift_raw < 0) begin
      shift = 7'd0;
    end else if (shift_raw > 10'sd74) begin
      shift = 7'd74;
    end else begin
      shift = shift_raw[6:0];
    end
  end

  // exponent of the result when its leading one sits at field bit 73
  assign field_exp = addend_frame ? $signed({2'b00, c_exp}) : product_exp;

  logic [23:0] c_significand;
  logic [97:0] addend_wide;
  logic        effective_sub;
  logic [74:0] addend_row;
  logic        addend_sticky;

  assign c_significand = c_zero ? 24'd0 : {1'b1, c[22:0]};
  assign addend_wide = {c_significand, 74'd0} >> shift;
  assign effective_sub = product_sign ^ c_sign;
  assign addend_row = {1'b0, addend_wide[97:24]} ^ {75{effective_sub}};
  assign addend_sticky = |addend_wide[23:0];

  logic              s1_relu;
  logic [23:0]       s1_a_significand;
  logic [23:0]       s1_b_significand;
  logic [74:0]       s1_addend;
  logic              s1_sticky;
  logic signed [9:0] s1_exp;
  logic              s1_product_sign;
  logic              s1_c_sign;
  logic              s1_invalid;
  logic              s1_infinite;
  logic              s1_inf_sign;

  always_ff @(posedge clk) begin
    s1_relu <= relu;
    s1_a_significand <= a_zero ? 24'd0 : {1'b1, a[22:0]};
    s1_b_significand <= b_zero ? 24'd0 : {1'b1, b[22:0]};
    s1_addend <= addend_row;
    s1_sticky <= addend_sticky;
    s1_exp <= field_exp;
    s1_product_sign <= product_sign;
    s1_c_sign <= c_sign;
    s1_invalid <= invalid;
    s1_infinite <= infinite;
    s1_inf_sign <= inf_sign;
  end

  // stage 2: Booth partial products and compression with the addend

  logic [26:0] booth_bits;
  logic [74:0] rows [13];
  logic [12:0] row_negative;
  logic [74:0] correction;

  assign booth_bits = {2'b00, s1_b_significand, 1'b0};

  for (genvar j = 0; j < 13; j++) begin : gen_row
    logic [2:0]  triple;
    logic        one;
    logic        two;
    logic [24:0] magnitude;
    logic [24:0] row_bits;

    assign triple = booth_bits[2*j+2 -: 3];
    assign one = triple[1] ^ triple[0];
    assign two = (triple[2] & ~triple[1] & ~triple[0]) | (~triple[2] & triple[1] & triple[0]);
    assign row_negative[j] = triple[2];
    assign magnitude = ({25{one}} & {1'b0, s1_a_significand}) | ({25{two}} & {s1_a_significand, 1'b0});
    assign row_bits = magnitude ^ {25{triple[2]}};
    assign rows[j] = {49'd0, ~triple[2], row_bits} << (2 * j);
  end

  // the +1 of each negative row goes into the correction row
  always_comb begin
    correction = SIGN_CORRECTION;
    for (int j = 0; j < 13; j++) begin
      correction[2*j] = row_negative[j];
    end
  end

  pair_t level1 [4];
  pair_t level2 [2];
  pair_t level3;

  assign level1[0] = compress(rows[0], rows[1], rows[2], rows[3]);
  assign level1[1] = compress(rows[4], rows[5], rows[6], rows[7]);
  assign level1[2] = compress(rows[8], rows[9], rows[10], rows[11]);
  assign level1[3] = compress(rows[12], correction, s1_addend, 75'd0);
  assign level2[0] = compress(level1[0].sum, level1[0].carry, level1[1].sum, level1[1].carry);
  assign level2[1] = compress(level1[2].sum, level1[2].carry, level1[3].sum, level1[3].carry);
  assign level3 = compress(level2[0].sum, level2[0].carry, level2[1].sum, level2[1].carry);

  logic              s2_relu;
  logic [74:0]       s2_sum;
  logic [74:0]       s2_carry;
  logic              s2_sticky;
  logic signed [9:0] s2_exp;
  logic              s2_product_sign;
  logic              s2_c_sign;
  logic              s2_invalid;
  logic              s2_infinite;
  logic              s2_inf_sign;

  always_ff @(posedge clk) begin
    s2_relu <= s1_relu;
    s2_sum <= level3.sum;
    s2_carry <= level3.carry;
    s2_sticky <= s1_sticky;
    s2_exp <= s1_exp;
    s2_product_sign <= s1_product_sign;
    s2_c_sign <= s1_c_sign;
    s2_invalid <= s1_invalid;
    s2_infinite <= s1_infinite;
    s2_inf_sign <= s1_inf_sign;
  end

  // stage 3: compound add and magnitude

  // Sklansky prefix, giving both sum and sum + 1 from one carry tree
  logic [74:0] bit_generate;
  logic [74:0] bit_propagate;
  logic [74:0] group_generate [8];
  logic [74:0] group_propagate [8];

  assign bit_generate = s2_sum & s2_carry;
  assign bit_propagate = s2_sum ^ s2_carry;

  always_comb begin
    group_generate[0] = bit_generate;
    group_propagate[0] = bit_propagate;
    for (int level = 0; level < 7; level++) begin
      group_generate[level+1] = group_generate[level];
      group_propagate[level+1] = group_propagate[level];
      for (int i = 0; i < 75; i++) begin
        if (((i >> level) & 1) == 1) begin
          group_generate[level+1][i] = group_generate[level][i] | (group_propagate[level][i] & group_generate[level][((i >> level) << level) - 1]);
          group_propagate[level+1][i] = group_propagate[level][i] & group_propagate[level][((i >> level) << level) - 1];
        end
      end
    end
  end

  logic [73:0] sum_plain;
  logic [74:0] sum_plus_one;
  logic        effective_sub_s2;
  logic        negative;
  logic [73:0] magnitude;

  assign sum_plain = bit_propagate[73:0] ^ {group_generate[7][72:0], 1'b0};
  assign sum_plus_one = bit_propagate ^ {group_generate[7][73:0] | group_propagate[7][73:0], 1'b1};

  // With an effective subtraction the rows hold P + ~C, so P - C is the sum
  // plus one and C - P is the inverted sum. Addend bits lost below the field
  // make the exact difference the plain sum plus a fraction, kept as sticky.
  assign effective_sub_s2 = s2_product_sign ^ s2_c_sign;
  assign negative = effective_sub_s2 & sum_plus_one[74];

  always_comb begin
    if (negative) begin
      magnitude = ~sum_plain;
    end else if (effective_sub_s2 && !s2_sticky) begin
      magnitude = sum_plus_one[73:0];
    end else begin
      magnitude = sum_plain;
    end
  end

  logic              s3_relu;
  logic [73:0]       s3_magnitude;
  logic              s3_sticky;
  logic signed [9:0] s3_exp;
  logic              s3_sign;
  logic              s3_zero_sign;
  logic              s3_invalid;
  logic              s3_infinite;
  logic              s3_inf_sign;

  always_ff @(posedge clk) begin
    s3_relu <= s2_relu;
    s3_magnitude <= magnitude;
    s3_sticky <= s2_sticky;
    s3_exp <= s2_exp;
    s3_sign <= s2_product_sign ^ negative;
    s3_zero_sign <= s2_product_sign & s2_c_sign;
    s3_invalid <= s2_invalid;
    s3_infinite <= s2_infinite;
    s3_inf_sign <= s2_inf_sign;
  end

  // stage 4: leading-zero count and normalisation

  // leading zeros of each aligned block, pairs merged level by level
  logic [127:0] count_input;
  logic         block_any [8][128];
  logic [6:0]   block_zeros [8][128];

  assign count_input = {s3_magnitude, 54'd0};

  always_comb begin
    for (int i = 0; i < 128; i++) begin
      block_any[0][i] = count_input[i];
      block_zeros[0][i] = 7'd0;
    end
    for (int level = 1; level < 8; level++) begin
      for (int i = 0; i < 128; i++) begin
        if (i < (128 >> level)) begin
          block_any[level][i] = block_any[level-1][2*i+1] | block_any[level-1][2*i];
          if (block_any[level-1][2*i+1]) begin
            block_zeros[level][i] = block_zeros[level-1][2*i+1];
          end else begin
            block_zeros[level][i] = block_zeros[level-1][2*i] | (7'd1 << (level - 1));
          end
        end else begin
          block_any[level][i] = 1'b0;
          block_zeros[level][i] = 7'd0;
        end
      end
    end
  end

  logic [6:0]  leading_zeros;
  logic        sum_zero;
  logic [73:0] normalized;

  assign leading_zeros = block_zeros[7][0];
  assign sum_zero = ~block_any[7][0];
  assign normalized = s3_magnitude << leading_zeros;

  logic              s4_relu;
  logic [22:0]       s4_fraction;
  logic              s4_round;
  logic              s4_sticky;
  logic signed [9:0] s4_exp;
  logic              s4_sign;
  logic              s4_zero;
  logic              s4_invalid;
  logic              s4_infinite;
  logic              s4_inf_sign;

  always_ff @(posedge clk) begin
    s4_relu <= s3_relu;
    s4_fraction <= normalized[72:50];
    s4_round <= normalized[49];
    s4_sticky <= (|normalized[48:0]) | s3_sticky;
    s4_exp <= s3_exp - $signed({3'b000, leading_zeros});
    s4_sign <= sum_zero ? s3_zero_sign : s3_sign;
    s4_zero <= sum_zero;
    s4_invalid <= s3_invalid;
    s4_infinite <= s3_infinite;
    s4_inf_sign <= s3_inf_sign;
  end

  // stage 5: round, range and specials

  logic              round_up;
  logic [23:0]       rounded;
  logic signed [9:0] rounded_exp;
  logic [31:0]       packed_result;

  assign round_up = s4_round & (s4_sticky | s4_fraction[0]);
  // a carry out of the fraction leaves it zero and moves the exponent up
  assign rounded = {1'b0, s4_fraction} + {23'd0, round_up};
  assign rounded_exp = s4_exp + $signed({9'd0, rounded[23]});

  always_comb begin
    if (s4_invalid) begin
      packed_result = ge_pkg::FP_QNAN;
    end else if (s4_infinite) begin
      packed_result = {s4_inf_sign, 8'hff, 23'd0};
    end else if (s4_zero || rounded_exp <= 0) begin
      packed_result = {s4_sign, 31'd0};
    end else if (rounded_exp >= 10'sd255) begin
      packed_result = {s4_sign, 8'hff, 23'd0};
    end else begin
      packed_result = {s4_sign, rounded_exp[7:0], rounded[22:0]};
    end
  end

  // relu passes only results above zero, so NaN and -0 give +0 as well
  always_ff @(posedge clk) begin
    if (s4_relu && (packed_result[31] || s4_invalid)) begin
      result <= 32'd0;
    end else begin
      result <= packed_result;
    end
  end

endmodule
