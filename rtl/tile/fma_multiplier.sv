// Radix-4 Booth multiplier reduced to carry-save form
//
// The two outputs add up to the 48-bit product modulo 2^49, which is all the
// adder after this needs. Sign extension of the Booth rows is folded into one
// constant, carried in the row that also holds the negate bits.

module fma_multiplier (
  input  logic [23:0] multiplicand,
  input  logic [23:0] multiplier,
  output logic [48:0] product_sum,
  output logic [48:0] product_carry
);

  localparam int ROWS = 13;

  logic [26:0]     digits;
  logic [ROWS-1:0] negate;
  logic [48:0]     rows [ROWS+1];

  assign digits = {2'b00, multiplier, 1'b0};

  // Booth rows
  for (genvar j = 0; j < ROWS; j++) begin : g_row
    logic [2:0]  triple;
    logic        one;
    logic        two;
    logic [24:0] magnitude;
    logic [24:0] selected;

    assign triple = digits[2*j+2:2*j];
    assign one = triple[1] ^ triple[0];
    assign two = (triple[2] & ~triple[1] & ~triple[0]) | (~triple[2] & triple[1] & triple[0]);
    assign negate[j] = triple[2];
    assign magnitude = ({25{one}} & {1'b0, multiplicand}) | ({25{two}} & {multiplicand, 1'b0});
    assign selected = magnitude ^ {25{negate[j]}};

    // the top digit is never negative, so its row needs no sign bit
    if (j == ROWS - 1) begin : g_top
      assign rows[j] = {selected, 24'b0};
    end else begin : g_lower
      assign rows[j] = 49'({~negate[j], selected}) << (2 * j);
    end
  end

  // negate bits and sign extension constant
  for (genvar i = 0; i < 25; i++) begin : g_negate
    if (i % 2 == 0) begin : g_even
      assign rows[ROWS][i] = negate[i/2];
    end else begin : g_odd
      assign rows[ROWS][i] = 1'b0;
    end
  end
  assign rows[ROWS][48:25] = 24'hAAAAAB;

  // compressor tree
  logic [48:0] level1 [8];
  logic [48:0] level2 [6];
  logic [48:0] level3 [4];
  logic [48:0] level4 [2];
  logic [48:0] level5 [2];

  for (genvar k = 0; k < 4; k++) begin : g_level1
    fma_csa u_csa (
      .x     (rows[3*k]),
      .y     (rows[3*k+1]),
      .z     (rows[3*k+2]),
      .sum   (level1[2*k]),
      .carry (level1[2*k+1])
    );
  end

  for (genvar k = 0; k < 3; k++) begin : g_level2
    fma_csa u_csa (
      .x     (level1[3*k]),
      .y     (level1[3*k+1]),
      .z     ((k == 2) ? rows[12] : level1[3*k+2]),
      .sum   (level2[2*k]),
      .carry (level2[2*k+1])
    );
  end

  fma_csa u_level3_low (
    .x     (level2[0]),
    .y     (level2[1]),
    .z     (level2[2]),
    .sum   (level3[0]),
    .carry (level3[1])
  );

  fma_csa u_level3_high (
    .x     (level2[3]),
    .y     (level2[4]),
    .z     (rows[ROWS]),
    .sum   (level3[2]),
    .carry (level3[3])
  );

  fma_csa u_level4 (
    .x     (level3[0]),
    .y     (level3[1]),
    .z     (level3[2]),
    .sum   (level4[0]),
    .carry (level4[1])
  );

  fma_csa u_level5 (
    .x     (level4[0]),
    .y     (level4[1]),
    .z     (level3[3]),
    .sum   (level5[0]),
    .carry (level5[1])
  );

  fma_csa u_level6 (
    .x     (level5[0]),
    .y     (level5[1]),
    .z     (level2[5]),
    .sum   (product_sum),
    .carry (product_carry)
  );

endmodule
