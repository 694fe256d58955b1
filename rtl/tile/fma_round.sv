// Normalize, round to nearest even and pack
//
// The exponent is checked after rounding, so a sum that rounds up to 2^-126
// stays normal and one that rounds up to 2^128 becomes an infinity.

module fma_round (
  input  logic [75:0]       magnitude,
  input  logic [6:0]        leading_zeros,
  input  logic              zero,
  input  logic              sign,
  input  logic signed [9:0] exponent_base,
  output logic [31:0]       result
);

  // normalize
  logic [74:0] normalized;
  logic [22:0] fraction;
  logic        round_bit;
  logic        sticky;

  // the leading one is dropped with the top bit
  assign normalized = 75'(magnitude << leading_zeros);
  assign fraction = normalized[74:52];
  assign round_bit = normalized[51];
  assign sticky = |normalized[50:0];

  // exponent with and without a carry out of rounding
  logic signed [9:0] exponent;
  logic signed [9:0] exponent_plus_one;
  logic              underflow;
  logic              underflow_plus_one;
  logic              overflow;
  logic              overflow_plus_one;

  assign exponent = exponent_base - 10'(leading_zeros);
  assign exponent_plus_one = exponent_base - 10'(leading_zeros) + 10'sd1;
  assign underflow = exponent < 10'sd1;
  assign underflow_plus_one = exponent_plus_one < 10'sd1;
  assign overflow = exponent > 10'sd254;
  assign overflow_plus_one = exponent_plus_one > 10'sd254;

  // round
  logic        round_up;
  logic [23:0] rounded;
  logic        carry_out;

  assign round_up = round_bit & (sticky | fraction[0]);
  assign rounded = {1'b0, fraction} + 24'(round_up);
  assign carry_out = rounded[23];

  // pack
  logic [7:0] exponent_field;

  assign exponent_field = carry_out ? exponent_plus_one[7:0] : exponent[7:0];

  always_comb begin
    if (zero)
      result = 32'h0000_0000;
    else if (carry_out ? underflow_plus_one : underflow)
      result = {sign, 31'b0};
    else if (carry_out ? overflow_plus_one : overflow)
      result = {sign, 8'hFF, 23'b0};
    else
      result = {sign, exponent_field, rounded[22:0]};
  end

endmodule
