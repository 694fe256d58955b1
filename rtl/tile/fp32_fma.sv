// FP32 fused multiply-add pipe
//
// The first stage forms the product in carry-save form, aligns the addend in
// a 76-bit window against it and merges the two. The second stage adds them
// into a magnitude and counts its leading zeros, and the third normalizes,
// rounds and packs. Special operands bypass the datapath to the result flop.

module fp32_fma (
  input  logic        clk,
  input  logic        rst,
  input  logic        test_mode,
  input  logic        issue,
  input  logic [31:0] a,
  input  logic [31:0] b,
  input  logic [31:0] c,
  input  logic        negate_product,
  input  logic        negate_addend,
  input  logic        copysign,
  output logic        result_valid,
  output logic [31:0] result
);

  // valid bits
  logic operand_valid;
  logic stage1_valid;
  logic stage2_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      operand_valid <= 1'b0;
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      result_valid <= 1'b0;
    end else begin
      operand_valid <= issue;
      stage1_valid <= operand_valid;
      stage2_valid <= stage1_valid;
      result_valid <= stage2_valid;
    end
  end

  // clock gates
  logic operand_clk;
  logic stage1_clk;
  logic stage2_clk;
  logic result_clk;

  clock_gate u_operand_gate (
    .clk         (clk),
    .enable      (issue | rst),
    .test_enable (test_mode),
    .gated_clk   (operand_clk)
  );

  clock_gate u_stage1_gate (
    .clk         (clk),
    .enable      (operand_valid | rst),
    .test_enable (test_mode),
    .gated_clk   (stage1_clk)
  );

  clock_gate u_stage2_gate (
    .clk         (clk),
    .enable      (stage1_valid | rst),
    .test_enable (test_mode),
    .gated_clk   (stage2_clk)
  );

  clock_gate u_result_gate (
    .clk         (clk),
    .enable      (stage2_valid | rst),
    .test_enable (test_mode),
    .gated_clk   (result_clk)
  );

  // operand flops
  logic [31:0] a_q;
  logic [31:0] b_q;
  logic [31:0] c_q;
  logic        negate_product_q;
  logic        negate_addend_q;
  logic        copysign_q;

  always_ff @(posedge operand_clk) begin
    a_q <= a;
    b_q <= b;
    c_q <= c;
    negate_product_q <= negate_product;
    negate_addend_q <= negate_addend;
    copysign_q <= copysign;
  end

  // operand classes
  logic [7:0] a_exponent;
  logic [7:0] b_exponent;
  logic [7:0] c_exponent;
  logic       a_zero;
  logic       b_zero;
  logic       c_zero;
  logic       a_infinite;
  logic       b_infinite;
  logic       c_infinite;
  logic       any_nan;

  assign a_exponent = a_q[30:23];
  assign b_exponent = b_q[30:23];
  assign c_exponent = c_q[30:23];
  assign a_zero = a_exponent == 8'h00;
  assign b_zero = b_exponent == 8'h00;
  assign c_zero = c_exponent == 8'h00;
  assign a_infinite = a_exponent == 8'hFF && a_q[22:0] == 23'b0;
  assign b_infinite = b_exponent == 8'hFF && b_q[22:0] == 23'b0;
  assign c_infinite = c_exponent == 8'hFF && c_q[22:0] == 23'b0;
  assign any_nan = (a_exponent == 8'hFF && a_q[22:0] != 23'b0)
                || (b_exponent == 8'hFF && b_q[22:0] != 23'b0)
                || (c_exponent == 8'hFF && c_q[22:0] != 23'b0);

  // signs
  logic addend_sign;
  logic product_sign;
  logic subtract;

  assign addend_sign = c_q[31] ^ negate_addend_q;
  assign product_sign = copysign_q ? addend_sign : a_q[31] ^ b_q[31] ^ negate_product_q;
  assign subtract = (product_sign ^ addend_sign) & ~c_zero;

  // special results
  logic        product_infinite;
  logic        product_zero;
  logic        special;
  logic [31:0] special_result;

  assign product_infinite = a_infinite | b_infinite;
  assign product_zero = a_zero | b_zero;

  always_comb begin
    special = 1'b1;
    if (any_nan || (product_infinite && product_zero) || (product_infinite && c_infinite && product_sign != addend_sign))
      special_result = 32'h7FC0_0000;
    else if (product_infinite)
      special_result = {product_sign, 8'hFF, 23'b0};
    else if (c_infinite)
      special_result = {addend_sign, 8'hFF, 23'b0};
    else if (product_zero && c_zero)
      special_result = {product_sign & addend_sign, 31'b0};
    else if (product_zero)
      special_result = {addend_sign, c_q[30:0]};
    else begin
      special = 1'b0;
      special_result = 32'b0;
    end
  end

  // multiplier
  logic [48:0] product_sum;
  logic [48:0] product_carry;

  fma_multiplier u_multiplier (
    .multiplicand  ({~a_zero, a_q[22:0]}),
    .multiplier    ({~b_zero, b_q[22:0]}),
    .product_sum   (product_sum),
    .product_carry (product_carry)
  );

  // An addend far above the product is held at the top of the window. The
  // product then lies below the round bit, so only its sticky contribution
  // counts and its scale does not matter.
  logic signed [10:0] shift_distance;
  logic               addend_on_top;
  logic [6:0]         shift;
  logic signed [9:0]  exponent_base;

  assign shift_distance = 11'(a_exponent) + 11'(b_exponent) - 11'(c_exponent) - 11'sd100;
  assign addend_on_top = shift_distance < 11'sd0 && !c_zero;

  always_comb begin
    if (addend_on_top)
      shift = 7'd0;
    else if (shift_distance > 11'sd127 || c_zero)
      shift = 7'd127;
    else
      shift = shift_distance[6:0];
  end

  // biased exponent of the top window bit
  assign exponent_base = addend_on_top ? 10'(c_exponent) + 10'sd1 : 10'(a_exponent) + 10'(b_exponent) - 10'sd99;

  // addend alignment
  logic [74:0] aligned;

  fma_align u_align (
    .significand ({~c_zero, c_q[22:0]}),
    .shift       (shift),
    .aligned     (aligned)
  );

  // merge the addend into the carry-save product
  logic [74:0] addend;
  logic [49:0] low_sum;
  // the two lowest carry bits are always zero and are not kept
  /* verilator lint_off UNUSEDSIGNAL */
  logic [49:0] low_carry;
  /* verilator lint_on UNUSEDSIGNAL */

  assign addend = aligned ^ {75{subtract}};

  fma_csa #(.WIDTH(50)) u_merge (
    .x     ({product_sum, 1'b0}),
    .y     ({product_carry, 1'b0}),
    .z     ({1'b0, addend[48:0]}),
    .sum   (low_sum),
    .carry (low_carry)
  );

  // stage 1 flops
  logic [49:0]       low_sum_q;
  logic [49:2]       low_carry_q;
  logic [25:0]       upper_q;
  logic              subtract_q;
  logic              product_sign_q;
  logic              addend_sign_q;
  logic signed [9:0] exponent_base_q;
  logic              special_q;
  logic [31:0]       special_result_q;

  always_ff @(posedge stage1_clk) begin
    low_sum_q <= low_sum;
    low_carry_q <= low_carry[49:2];
    upper_q <= addend[74:49];
    subtract_q <= subtract;
    product_sign_q <= product_sign;
    addend_sign_q <= addend_sign;
    exponent_base_q <= exponent_base;
    special_q <= special;
    special_result_q <= special_result;
  end

  // add
  logic [75:0] magnitude;
  logic        negative;

  fma_add u_add (
    .low_sum   (low_sum_q),
    .low_carry (low_carry_q),
    .upper     ({subtract_q, upper_q}),
    .subtract  (subtract_q),
    .magnitude (magnitude),
    .negative  (negative)
  );

  // leading zeros
  logic [6:0] leading_zeros;
  logic       magnitude_zero;

  fma_lzc u_lzc (
    .value (magnitude),
    .count (leading_zeros),
    .zero  (magnitude_zero)
  );

  // stage 2 flops
  logic [75:0]       magnitude_q;
  logic [6:0]        leading_zeros_q;
  logic              magnitude_zero_q;
  logic              sign_q;
  logic signed [9:0] exponent_base_2_q;
  logic              special_2_q;
  logic [31:0]       special_result_2_q;

  always_ff @(posedge stage2_clk) begin
    magnitude_q <= magnitude;
    leading_zeros_q <= leading_zeros;
    magnitude_zero_q <= magnitude_zero;
    sign_q <= negative ? addend_sign_q : product_sign_q;
    exponent_base_2_q <= exponent_base_q;
    special_2_q <= special_q;
    special_result_2_q <= special_result_q;
  end

  // normalize and round
  logic [31:0] rounded;

  fma_round u_round (
    .magnitude     (magnitude_q),
    .leading_zeros (leading_zeros_q),
    .zero          (magnitude_zero_q),
    .sign          (sign_q),
    .exponent_base (exponent_base_2_q),
    .result        (rounded)
  );

  // result flop
  always_ff @(posedge result_clk) begin
    result <= special_2_q ? special_result_2_q : rounded;
  end

endmodule
