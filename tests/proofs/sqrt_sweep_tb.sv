// Every square root significand through the divide unit and its mutant

module sqrt_sweep_tb;

  logic        clk = 1'b0;
  logic        rst = 1'b1;
  logic        issue = 1'b0;
  logic [31:0] a = '0;
  logic        gold_valid;
  logic        mutant_valid;
  logic [31:0] gold_result;
  logic [31:0] mutant_result;

  always #1 clk = !clk;

  fp32_divsqrt u_gold (
    .clk          (clk),
    .rst          (rst),
    .test_mode    (1'b0),
    .issue        (issue),
    .sqrt         (1'b1),
    .a            (a),
    .b            (32'h0),
    .busy         (),
    .result_valid (gold_valid),
    .result       (gold_result)
  );

  fp32_divsqrt_mutant u_mutant (
    .clk          (clk),
    .rst          (rst),
    .test_mode    (1'b0),
    .issue        (issue),
    .sqrt         (1'b1),
    .a            (a),
    .b            (32'h0),
    .busy         (),
    .result_valid (mutant_valid),
    .result       (mutant_result)
  );

  // Bit 23 of a is the low exponent bit, which picks the radicand's alignment.
  // Exponents 126 and 127 give a normal root, so a difference in rounding
  // cannot hide behind a special result.
  localparam int unsigned COUNT = 1 << 24;

  int unsigned first = 0;
  int unsigned last = COUNT;
  int unsigned issued = 0;
  int unsigned checked = 0;
  int unsigned different = 0;
  logic [31:0] operand [$];

  always @(posedge clk) begin
    if (!rst && gold_valid) begin
      logic [31:0] radicand;
      radicand = operand.pop_front();
      checked++;
      if (mutant_valid !== 1'b1 || mutant_result !== gold_result) begin
        different++;
        if (different <= 5)
          $display("sqrt %h: result %h, mutant %h", radicand, gold_result, mutant_result);
      end
    end
  end

  initial begin
    void'($value$plusargs("first=%d", first));
    void'($value$plusargs("last=%d", last));

    repeat (3) @(negedge clk);
    rst = 1'b0;
    @(negedge clk);

    // Each read comes in the last cycle of the one before, the closest spacing.
    for (int unsigned value = first; value < last; value++) begin
      issue = 1'b1;
      a = {1'b0, 7'h3F, value[23:0]};
      operand.push_back(a);
      issued++;
      @(negedge clk);
      issue = 1'b0;
      repeat (8) @(negedge clk);
    end
    repeat (12) @(negedge clk);

    $display("%0d roots, %0d checked, %0d different", issued, checked, different);
    if (checked == issued && checked == last - first && different == 0)
      $display("SWEEP EQUAL");
    else
      $display("SWEEP DIFFERENT");
    $finish;
  end

endmodule
