// Radix-4 quotient digit selection

module divsqrt_select (
  input  logic signed [7:0] estimate,
  input  logic        [2:0] divisor_index,
  output logic              plus,
  output logic              minus,
  output logic              double
);

  // The estimate is 4w with both carry-save rows truncated to 2^-5, so it
  // needs eight bits rather than seven. The index is the divisor or partial
  // root truncated to 0.1xxx, with a root of 1.0 in the last interval. One
  // table serves both operations from the third root digit on.
  logic signed [7:0] limit_one;
  logic signed [7:0] limit_two;

  always_comb begin
    limit_one = (divisor_index < 3'd2) ? 8'sd8 : 8'sd12;
    case (divisor_index)
      3'd0:    limit_two = 8'sd25;
      3'd1:    limit_two = 8'sd28;
      3'd2:    limit_two = 8'sd32;
      3'd3:    limit_two = 8'sd34;
      3'd4:    limit_two = 8'sd36;
      3'd5:    limit_two = 8'sd40;
      3'd6:    limit_two = 8'sd44;
      default: limit_two = 8'sd48;
    endcase
  end

  assign plus   = estimate >= limit_one;
  assign minus  = estimate < -limit_one;
  assign double = (estimate >= limit_two) | (estimate < -limit_two);

endmodule
