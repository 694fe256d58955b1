// Radix-4 SRT divide and square root with a carry-save residual, two
// digits a cycle and on-the-fly conversion. The first cycle after the read
// decodes the operands, seven cycles form fourteen digits and the last one
// corrects, rounds and packs, whatever the operands. The operand flops hold
// until the next read, which may come in that last cycle.

module fp32_divsqrt (
  input  logic        clk,
  input  logic        rst,
  input  logic        test_mode,
  input  logic        issue,
  input  logic        sqrt,
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic        busy,
  output logic        result_valid,
  output logic [31:0] result
);

  // The cycle count and result_valid run on the free clock, so that
  // result_valid falls after its one cycle with the gate closed.

  // cycle count
  logic [8:0] phase;

  always_ff @(posedge clk) begin
    if (rst) begin
      phase        <= '0;
      result_valid <= 1'b0;
    end else begin
      phase        <= {phase[7:0], issue};
      result_valid <= phase[8];
    end
  end

  assign busy = |phase;

  // working clock
  logic work_clk;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (issue | busy | rst),
    .test_enable (test_mode),
    .gated_clk   (work_clk)
  );

  // operands
  logic        operand_sqrt;
  logic [31:0] operand_a;
  logic [31:0] operand_b;

  always_ff @(posedge work_clk) begin
    if (issue) begin
      operand_sqrt <= sqrt;
      operand_a    <= a;
      operand_b    <= b;
    end
  end

  // decode
  logic [33:0] start_residual_sum;
  logic [33:0] start_residual_carry;
  logic [32:0] start_quotient;
  logic [32:0] start_quotient_minus;
  logic [7:0]  start_pair;
  logic [9:0]  start_exponent;
  logic        start_sign;
  logic        start_nan;
  logic        start_infinity;
  logic        start_zero;

  divsqrt_unpack u_unpack (
    .sqrt           (operand_sqrt),
    .a              (operand_a),
    .b              (operand_b),
    .residual_sum   (start_residual_sum),
    .residual_carry (start_residual_carry),
    .quotient       (start_quotient),
    .quotient_minus (start_quotient_minus),
    .pair           (start_pair),
    .exponent       (start_exponent),
    .sign           (start_sign),
    .force_nan      (start_nan),
    .force_infinity (start_infinity),
    .force_zero     (start_zero)
  );

  logic [9:0] exponent;
  logic       sign;
  logic       force_nan;
  logic       force_infinity;
  logic       force_zero;

  always_ff @(posedge work_clk) begin
    if (phase[0]) begin
      exponent       <= start_exponent;
      sign           <= start_sign;
      force_nan      <= start_nan;
      force_infinity <= start_infinity;
      force_zero     <= start_zero;
    end
  end

  // recurrence
  logic [33:0] residual_sum;
  logic [33:0] residual_carry;
  logic [32:0] quotient;
  logic [32:0] quotient_minus;
  logic [7:0]  pair;
  logic [33:0] next_residual_sum;
  logic [33:0] next_residual_carry;
  logic [32:0] next_quotient;
  logic [32:0] next_quotient_minus;

  divsqrt_iteration u_iteration (
    .sqrt                (operand_sqrt),
    .divisor             ({1'b1, operand_b[22:0]}),
    .pair                (pair),
    .residual_sum        (residual_sum),
    .residual_carry      (residual_carry),
    .quotient            (quotient),
    .quotient_minus      (quotient_minus),
    .next_residual_sum   (next_residual_sum),
    .next_residual_carry (next_residual_carry),
    .next_quotient       (next_quotient),
    .next_quotient_minus (next_quotient_minus)
  );

  always_ff @(posedge work_clk) begin
    if (phase[0]) begin
      residual_sum   <= start_residual_sum;
      residual_carry <= start_residual_carry;
      quotient       <= start_quotient;
      quotient_minus <= start_quotient_minus;
      pair           <= start_pair;
    end else begin
      residual_sum   <= next_residual_sum;
      residual_carry <= next_residual_carry;
      quotient       <= next_quotient;
      quotient_minus <= next_quotient_minus;
      pair           <= {pair[6:0], 1'b0};
    end
  end

  // result
  logic [31:0] rounded;

  divsqrt_round u_round (
    .sqrt           (operand_sqrt),
    .residual_sum   (residual_sum),
    .residual_carry (residual_carry),
    .quotient       (quotient[30:0]),
    .quotient_minus (quotient_minus[30:6]),
    .exponent       (exponent),
    .sign           (sign),
    .force_nan      (force_nan),
    .force_infinity (force_infinity),
    .force_zero     (force_zero),
    .result         (rounded)
  );

  always_ff @(posedge work_clk) begin
    if (phase[8])
      result <= rounded;
  end

endmodule
