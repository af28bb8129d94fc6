// FP32 to 32-bit fixed point, one register stage inside
module fp_to_fixed #(
  parameter int TAG_BITS = 2
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        in_valid,
  input  logic [31:0] value,
  input  logic        to_unsigned,
  input  logic [TAG_BITS-1:0] in_tag,
  output logic        out_valid,
  output logic [31:0] result,
  output logic [TAG_BITS-1:0] out_tag
);

  // Signed results carry 8 fraction bits and unsigned ones 24. The first
  // stage aligns the significand, the second rounds to nearest even and
  // saturates, and its output goes straight to the caller's register.

  logic       sign;
  logic [7:0] exponent;
  logic       is_nan;
  logic       is_inf;
  logic       is_zero;

  assign sign = value[31];
  assign exponent = value[30:23];
  assign is_nan = exponent == 8'hff && value[22:0] != 23'd0;
  assign is_inf = exponent == 8'hff && value[22:0] == 23'd0;
  assign is_zero = exponent == 8'h00;

  // scaled value is {1, fraction} * 2^(scaled_exp - 23)
  logic signed [9:0] scaled_exp;
  logic              too_big;
  logic              too_small;
  logic [5:0]        shift;

  assign scaled_exp = $signed({2'b00, exponent}) - 10'sd127 + (to_unsigned ? 10'sd24 : 10'sd8);
  assign too_big = is_inf | (scaled_exp > 10'sd32);
  assign too_small = is_zero | (scaled_exp < -10'sd1);
  assign shift = too_big || too_small ? 6'd0 : 6'(10'sd32 - scaled_exp);

  // integer part in the top 33 bits, then guard, then 32 sticky bits
  logic [65:0] aligned;

  assign aligned = {1'b1, value[22:0], 42'd0} >> shift;

  // stage 1 registers
  logic        s1_valid;
  logic        s1_sign;
  logic        s1_unsigned;
  logic        s1_nan;
  logic        s1_big;
  logic        s1_small;
  logic [32:0] s1_integer;
  logic        s1_round;
  logic [TAG_BITS-1:0] s1_tag;

  always_ff @(posedge clk) begin
    if (rst) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    s1_sign <= sign;
    s1_unsigned <= to_unsigned;
    s1_nan <= is_nan;
    s1_big <= too_big;
    s1_small <= too_small;
    s1_integer <= aligned[65:33];
    s1_round <= aligned[32] & ((aligned[31:0] != 32'd0) | aligned[33]);
    s1_tag <= in_tag;
  end

  // stage 2: round, negate, saturate
  logic [33:0] magnitude;
  logic [31:0] negated;
  logic [31:0] fixed;

  assign magnitude = {1'b0, s1_integer} + {33'd0, s1_round};
  assign negated = ~s1_integer[31:0] + {31'd0, ~s1_round};

  always_comb begin
    if (s1_nan || s1_small) begin
      fixed = 32'd0;
    end else if (s1_unsigned) begin
      if (s1_sign) begin
        fixed = 32'd0;
      end else if (s1_big || magnitude[33:32] != 2'b00) begin
        fixed = 32'hffff_ffff;
      end else begin
        fixed = magnitude[31:0];
      end
    end else if (s1_sign) begin
      if (s1_big || magnitude > 34'h0_8000_0000) begin
        fixed = 32'h8000_0000;
      end else begin
        fixed = negated[31:0];
      end
    end else begin
      if (s1_big || magnitude > 34'h0_7fff_ffff) begin
        fixed = 32'h7fff_ffff;
      end else begin
        fixed = magnitude[31:0];
      end
    end
  end

  assign out_valid = s1_valid;
  assign result = fixed;
  assign out_tag = s1_tag;

endmodule
