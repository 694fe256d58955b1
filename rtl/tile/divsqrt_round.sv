// Final digit correction, rounding and result pack

module divsqrt_round (
  input  logic        sqrt,
  input  logic [33:0] residual_sum,
  input  logic [33:0] residual_carry,
  input  logic [30:0] quotient,
  input  logic [30:6] quotient_minus,
  input  logic [9:0]  exponent,
  input  logic        sign,
  input  logic        force_nan,
  input  logic        force_infinity,
  input  logic        force_zero,
  output logic [31:0] result
);

  // A negative final residual means the digits overshoot by one unit, so
  // QM holds the truncated result and the remainder is non-zero. Both
  // candidates are rounded before the residual sign is known.

  // residual sign and zero
  logic [33:0] residual;
  logic        negative;
  logic        nonzero;

  assign residual = residual_sum + residual_carry;
  assign negative = residual[33];
  assign nonzero  = |residual;

  // significand fields, the quotient from 2^-2 and the root from 2^-1
  logic [22:0] fraction;
  logic        least;
  logic        round;
  logic        below;
  logic [22:0] fraction_minus;
  logic        round_minus;

  assign fraction       = sqrt ? quotient[30:8] : quotient[29:7];
  assign least          = fraction[0];
  assign round          = sqrt ? quotient[7] : quotient[6];
  assign below          = sqrt ? |quotient[6:0] : |quotient[5:0];
  assign fraction_minus = sqrt ? quotient_minus[30:8] : quotient_minus[29:7];
  assign round_minus    = sqrt ? quotient_minus[7] : quotient_minus[6];

  // round to nearest even, the carry running into the exponent field
  logic [30:0] truncated;
  logic [30:0] incremented;
  logic [30:0] rounded_minus;
  logic [30:0] magnitude;

  assign truncated     = {exponent[7:0], fraction};
  assign incremented   = truncated + 31'd1;
  assign rounded_minus = {exponent[7:0], fraction_minus} + {30'd0, round_minus};

  always_comb begin
    if (negative)
      magnitude = rounded_minus;
    else if (round & (least | below | nonzero))
      magnitude = incremented;
    else
      magnitude = truncated;
  end

  // range and special results
  logic overflow;
  logic underflow;

  assign overflow  = ~exponent[9] & (exponent[8:0] >= 9'd255);
  assign underflow = exponent[9] | ((exponent == 10'd0) & ~magnitude[23]);

  always_comb begin
    if (force_nan)
      result = 32'h7FC0_0000;
    else if (force_infinity | overflow)
      result = {sign, 8'hFF, 23'd0};
    else if (force_zero | underflow)
      result = {sign, 31'd0};
    else
      result = {sign, magnitude};
  end

endmodule
