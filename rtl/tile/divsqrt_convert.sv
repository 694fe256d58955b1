// On-the-fly conversion of one digit

module divsqrt_convert (
  input  logic [32:0] quotient,
  input  logic [32:0] quotient_minus,
  input  logic [32:0] digit_high,
  input  logic        plus,
  input  logic        minus,
  input  logic        double,
  output logic [32:0] next_quotient,
  output logic [32:0] next_quotient_minus
);

  logic [32:0] digit_low;
  logic        quotient_high;
  logic        quotient_low;
  logic        minus_high;
  logic        minus_low;

  assign digit_low = {1'b0, digit_high[32:1]};

  // The new Q appends s to Q, or 4+s to QM for a negative digit. The new
  // QM appends s-1 to Q for a positive digit, or 3+s to QM.
  assign quotient_high = (plus & double) | minus;
  assign quotient_low  = ~double & (plus | minus);
  assign minus_high    = ~plus & ~(minus & double);
  assign minus_low     = double | (~plus & ~minus);

  assign next_quotient = (minus ? quotient_minus : quotient)
                       | (quotient_high ? digit_high : 33'd0)
                       | (quotient_low ? digit_low : 33'd0);

  assign next_quotient_minus = (plus ? quotient : quotient_minus)
                             | (minus_high ? digit_high : 33'd0)
                             | (minus_low ? digit_low : 33'd0);

endmodule
