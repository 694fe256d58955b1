// Divisor or root multiples for one digit

module divsqrt_multiple (
  input  logic        sqrt,
  input  logic [23:0] divisor,
  input  logic [32:0] quotient,
  input  logic [32:0] quotient_minus,
  input  logic [32:0] digit_high,
  output logic [33:0] plus_one,
  output logic [33:0] plus_two,
  output logic [33:0] minus_one,
  output logic [33:0] minus_two
);

  // The root term for digit s at weight c is s*(S + s*c/2). For a negative
  // digit it is built from S - 4c, so every multiple is a plain OR of
  // pattern bits below the partial root.
  logic [33:0] high;
  logic [33:0] low;
  logic [33:0] half;
  logic [33:0] root_plus_one;
  logic [33:0] root_plus_two;
  logic [33:0] root_minus_one;
  logic [33:0] root_minus_two;

  assign high = {digit_high, 1'b0};
  assign low  = {1'b0, digit_high};
  assign half = {2'b00, digit_high[32:1]};

  assign root_plus_one  = {quotient, 1'b0} | half;
  assign root_plus_two  = {quotient[31:0], 2'b00} | {low[32:0], 1'b0};
  assign root_minus_one = {quotient_minus, 1'b0} | high | low | half;
  assign root_minus_two = {quotient_minus[31:0], 2'b00} | {high[32:0], 1'b0} | {low[32:0], 1'b0};

  assign plus_one  = sqrt ? root_plus_one  : {1'b0, divisor, 9'd0};
  assign plus_two  = sqrt ? root_plus_two  : {divisor, 10'd0};
  assign minus_one = sqrt ? root_minus_one : {1'b0, divisor, 9'd0};
  assign minus_two = sqrt ? root_minus_two : {divisor, 10'd0};

endmodule
