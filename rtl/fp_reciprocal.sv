// FP32 reciprocal, correctly rounded
//
// A restoring radix-2 divider finds 25 quotient bits of 2/m for the
// significand m of x, a few steps in each stage, and the last stage rounds to
// nearest even with the final remainder as sticky bit. The number of steps in
// a stage follows from ge_pkg::RCP_LATENCY. A significand of exactly 1.0 and
// the special operands skip the division as flags.
module fp_reciprocal (
  input  logic        clk,
  input  logic        rst,
  input  logic        in_valid,
  input  logic [31:0] x,
  output logic        out_valid,
  output logic [31:0] result
);

  import ge_pkg::RCP_LATENCY;

  localparam int QUOTIENT_BITS = 25;

  // every stage but the last takes this many steps, the last takes the rest
  localparam int STEPS_PER_STAGE = (QUOTIENT_BITS - 1 + RCP_LATENCY - 2) / (RCP_LATENCY - 1);

  typedef struct packed {
    logic       sign;
    logic [7:0] exp;
    logic       nan;
    logic       inf;
    logic       zero;
    logic       power_of_two;
  } tag_t;

  // valid pipeline
  logic [RCP_LATENCY-1:0] valid_pipe;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_pipe <= '0;
    end else begin
      valid_pipe <= {valid_pipe[RCP_LATENCY-2:0], in_valid};
    end
  end

  assign out_valid = valid_pipe[RCP_LATENCY-1];

  // Operand classes. For x = m * 2^(e-127) with m above 1.0, 1/x is
  // (2/m) * 2^(126-e) with 2/m between 1 and 2, so the result exponent is
  // 253 - e, and 254 - e when m is 1.0. A result exponent of 0 or below
  // means the result is under 2^-126 and flushes to zero.
  logic [7:0] x_exp;
  logic       x_power_of_two;
  tag_t       x_tag;

  assign x_exp = x[30:23];
  assign x_power_of_two = x[22:0] == 23'd0;

  always_comb begin
    x_tag.sign = x[31];
    x_tag.exp = x_power_of_two ? 8'd254 - x_exp : 8'd253 - x_exp;
    x_tag.nan = x_exp == 8'hff && !x_power_of_two;
    x_tag.inf = x_exp == 8'h00;
    x_tag.zero = (x_exp == 8'hff && x_power_of_two) || x_exp == 8'hfe || (x_exp == 8'hfd && !x_power_of_two);
    x_tag.power_of_two = x_power_of_two;
  end

  for (genvar s = 0; s < RCP_LATENCY; s++) begin : gen_stage
    localparam int FIRST = s * STEPS_PER_STAGE < QUOTIENT_BITS ? s * STEPS_PER_STAGE : QUOTIENT_BITS;
    localparam int NEXT = s == RCP_LATENCY - 1 ? QUOTIENT_BITS : (FIRST + STEPS_PER_STAGE < QUOTIENT_BITS ? FIRST + STEPS_PER_STAGE : QUOTIENT_BITS);

    logic [23:0] remainder_in;
    logic [22:0] fraction_in;
    logic [24:0] quotient_in;
    tag_t        tag_in;

    if (s == 0) begin : gen_input
      assign remainder_in = 24'h800000;
      assign fraction_in = x[22:0];
      assign quotient_in = '0;
      assign tag_in = x_tag;
    end else begin : gen_chain
      assign remainder_in = gen_stage[s-1].gen_register.remainder_q;
      assign fraction_in = gen_stage[s-1].gen_register.fraction_q;
      assign quotient_in = gen_stage[s-1].gen_register.quotient_q;
      assign tag_in = gen_stage[s-1].gen_register.tag_q;
    end

    // The remainder stays below the divisor, so twice it fits in 25 bits and
    // the difference takes its sign from bit 24.
    logic [23:0] remainder;
    logic [24:0] quotient;
    logic [24:0] difference;

    always_comb begin
      remainder = remainder_in;
      quotient = quotient_in;
      difference = '0;
      for (int i = FIRST; i < NEXT; i++) begin
        difference = {remainder, 1'b0} - {2'b01, fraction_in};
        quotient = {quotient[23:0], ~difference[24]};
        if (difference[24]) begin
          remainder = {remainder[22:0], 1'b0};
        end else begin
          remainder = difference[23:0];
        end
      end
    end

    if (s < RCP_LATENCY - 1) begin : gen_register
      logic [23:0] remainder_q;
      logic [22:0] fraction_q;
      logic [24:0] quotient_q;
      tag_t        tag_q;

      always_ff @(posedge clk) begin
        remainder_q <= remainder;
        fraction_q <= fraction_in;
        quotient_q <= quotient;
        tag_q <= tag_in;
      end
    end else begin : gen_round
      // For m above 1.0 the truncated 2/m is at most 2 - 2^-22, so rounding
      // never carries out of the significand.
      logic        round_up;
      logic [23:0] rounded;

      assign round_up = quotient[0] & (quotient[1] | (remainder != 24'd0));
      assign rounded = quotient[24:1] + {23'd0, round_up};

      always_ff @(posedge clk) begin
        if (tag_in.nan) begin
          result <= ge_pkg::FP_QNAN;
        end else if (tag_in.inf) begin
          result <= {tag_in.sign, 8'hff, 23'd0};
        end else if (tag_in.zero) begin
          result <= {tag_in.sign, 31'd0};
        end else if (tag_in.power_of_two) begin
          result <= {tag_in.sign, tag_in.exp, 23'd0};
        end else begin
          result <= {tag_in.sign, tag_in.exp, rounded[22:0]};
        end
      end
    end
  end

endmodule
