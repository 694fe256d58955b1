// Every divide with an exact quotient through the divide unit and its mutant

module divide_sweep_tb;

  logic        clk = 1'b0;
  logic        rst = 1'b1;
  logic        issue = 1'b0;
  logic [31:0] a = '0;
  logic [31:0] b = '0;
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
    .sqrt         (1'b0),
    .a            (a),
    .b            (b),
    .busy         (),
    .result_valid (gold_valid),
    .result       (gold_result)
  );

  fp32_divsqrt_mutant u_mutant (
    .clk          (clk),
    .rst          (rst),
    .test_mode    (1'b0),
    .issue        (issue),
    .sqrt         (1'b0),
    .a            (a),
    .b            (b),
    .busy         (),
    .result_valid (mutant_valid),
    .result       (mutant_result)
  );

  // The final remainder can be zero only if the divisor's odd part divides
  // the dividend's significand, so only those pairs are issued. Both
  // exponents are 127, which keeps the quotient normal.
  localparam longint unsigned LOW = 64'd1 << 23;
  localparam longint unsigned HIGH = 64'd1 << 24;

  longint unsigned first = 0;
  longint unsigned last = 0;
  longint unsigned index = 0;
  longint unsigned issued = 0;
  longint unsigned checked = 0;
  longint unsigned different = 0;
  logic [63:0] operand [$];

  always @(posedge clk) begin
    if (!rst && gold_valid) begin
      logic [63:0] pair;
      pair = operand.pop_front();
      checked++;
      if (mutant_valid !== 1'b1 || mutant_result !== gold_result) begin
        different++;
        if (different <= 5)
          $display("divide %h / %h: result %h, mutant %h", pair[63:32], pair[31:0], gold_result, mutant_result);
      end
    end
  end

  initial begin
    void'($value$plusargs("first=%d", first));
    void'($value$plusargs("last=%d", last));

    repeat (3) @(negedge clk);
    rst = 1'b0;
    @(negedge clk);

    // Pairs are numbered divisor by divisor, and this run issues numbers
    // first to last - 1, each in the last cycle of the one before.
    for (longint unsigned divisor = LOW; divisor < HIGH; divisor++) begin
      longint unsigned odd;
      longint unsigned start;
      longint unsigned count;

      odd = divisor;
      while (odd[0] == 1'b0)
        odd >>= 1;
      start = (LOW + odd - 1) / odd * odd;
      count = start < HIGH ? (HIGH - 1 - start) / odd + 1 : 0;

      if (index + count > first && index < last) begin
        for (longint unsigned dividend = start; dividend < HIGH; dividend += odd) begin
          if (index >= first && index < last) begin
            issue = 1'b1;
            a = {9'h07F, dividend[22:0]};
            b = {9'h07F, divisor[22:0]};
            operand.push_back({a, b});
            issued++;
            @(negedge clk);
            issue = 1'b0;
            repeat (8) @(negedge clk);
          end
          index++;
        end
      end else begin
        index += count;
      end
    end
    repeat (12) @(negedge clk);

    $display("%0d divides of %0d, %0d checked, %0d different", issued, index, checked, different);
    if (checked == issued && checked == last - first && different == 0)
      $display("SWEEP EQUAL");
    else
      $display("SWEEP DIFFERENT");
    $finish;
  end

endmodule
