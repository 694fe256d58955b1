// Product plus aligned addend, returned as a magnitude
//
// The addend arrives complemented for a subtraction, with its low part already
// merged into the product, so the low adder gives product + ~addend and its
// increment together. A negative difference is the complement of the first
// and a positive one is the second. Only the addend reaches above the
// product, so the upper bits are the addend or its increment, picked by the
// carry out of the low part.

module fma_add (
  input  logic [49:0] low_sum,
  input  logic [49:2] low_carry,
  input  logic [26:0] upper,
  input  logic        subtract,
  output logic [75:0] magnitude,
  output logic        negative
);

  // low part
  logic [49:0] low;
  logic [49:0] low_plus_one;

  fma_compound_adder #(.WIDTH(50)) u_adder (
    .x            (low_sum),
    .y            ({low_carry, 2'b0}),
    .sum          (low),
    .sum_plus_one (low_plus_one)
  );

  // upper part
  logic [26:0] upper_plus_one;

  assign upper_plus_one = upper + 27'd1;

  // total and magnitude
  logic [75:0] total;
  logic [75:0] total_plus_one;

  assign total = {low[49] ? upper_plus_one : upper, low[48:0]};
  assign total_plus_one = {low_plus_one[49] ? upper_plus_one : upper, low_plus_one[48:0]};

  assign negative = subtract & total[75];

  always_comb begin
    if (!subtract)
      magnitude = total;
    else if (total[75])
      magnitude = ~total;
    else
      magnitude = total_plus_one;
  end

endmodule
