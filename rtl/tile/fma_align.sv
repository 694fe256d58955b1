// Addend alignment against the product

module fma_align (
  input  logic [23:0] significand,
  input  logic [6:0]  shift,
  output logic [74:0] aligned
);

  logic [73:0] shifted;
  logic [23:0] lost;

  assign shifted = {significand, 50'b0} >> shift;

  // bits that fall below the window
  for (genvar i = 0; i < 24; i++) begin : g_lost
    assign lost[i] = significand[i] & (shift > 7'(50 + i));
  end

  assign aligned = {shifted, |lost};

endmodule
