// Carry-save adder over whole words

module fma_csa #(
  parameter int WIDTH = 49
) (
  input  logic [WIDTH-1:0] x,
  input  logic [WIDTH-1:0] y,
  input  logic [WIDTH-1:0] z,
  output logic [WIDTH-1:0] sum,
  output logic [WIDTH-1:0] carry
);

  logic [WIDTH-2:0] low_x;
  logic [WIDTH-2:0] low_y;
  logic [WIDTH-2:0] low_z;

  assign sum = x ^ y ^ z;

  // the carry out of the top bit is dropped
  assign low_x = x[WIDTH-2:0];
  assign low_y = y[WIDTH-2:0];
  assign low_z = z[WIDTH-2:0];
  assign carry = {(low_x & low_y) | (low_x & low_z) | (low_y & low_z), 1'b0};

endmodule
