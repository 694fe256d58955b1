// Divide and square-root unit testbench

module divsqrt_tb;

  localparam int VECTOR_LIMIT = 16384;

  logic        clk;
  logic        rst;
  logic        test_mode;
  logic        issue;
  logic        sqrt;
  logic [31:0] a;
  logic [31:0] b;
  logic        busy;
  logic        result_valid;
  logic [31:0] result;

  initial clk = 1'b0;
  always #5 clk = ~clk;

  fp32_divsqrt dut (
    .clk          (clk),
    .rst          (rst),
    .test_mode    (test_mode),
    .issue        (issue),
    .sqrt         (sqrt),
    .a            (a),
    .b            (b),
    .busy         (busy),
    .result_valid (result_valid),
    .result       (result)
  );

  // vectors: operation, a, b, expected result
  logic [99:0] vectors [VECTOR_LIMIT];
  int          vector_count;
  int          divide_list [$];
  int          root_list [$];
  string       path;

  // operations in flight
  int          pending_cycle [$];
  int          pending_vector [$];

  int          cycle;
  int          passed;
  int          failed;
  int          issued;
  int          last_issue;
  int          gap;
  logic        last_was_sqrt;

  function automatic logic expect_busy(int now);
    foreach (pending_cycle[i])
      if (now >= pending_cycle[i] + 1 && now <= pending_cycle[i] + 9)
        return 1'b1;
    return 1'b0;
  endfunction

  task automatic check_outputs();
    logic due;
    due = 1'b0;

    if (busy !== expect_busy(cycle)) begin
      $error("cycle %0d: busy %b, expected %b", cycle, busy, expect_busy(cycle));
      failed++;
    end

    if (pending_cycle.size() > 0 && pending_cycle[0] + 10 == cycle) begin
      logic [96:0] vector;
      due = 1'b1;
      vector = vectors[pending_vector[0]][96:0];
      if (result_valid !== 1'b1 || result !== vector[31:0]) begin
        $error("%s %h %h: result %h valid %b, expected %h",
               vector[96] ? "sqrt" : "div", vector[95:64], vector[63:32], result, result_valid, vector[31:0]);
        failed++;
      end else begin
        passed++;
      end
      void'(pending_cycle.pop_front());
      void'(pending_vector.pop_front());
    end

    if (!due && result_valid !== 1'b0) begin
      $error("cycle %0d: result_valid without an operation due", cycle);
      failed++;
    end
  endtask

  task automatic issue_vector(int index);
    issue = 1'b1;
    sqrt  = vectors[index][96];
    a     = vectors[index][95:64];
    b     = vectors[index][63:32];
    pending_cycle.push_back(cycle);
    pending_vector.push_back(index);
    last_issue    = cycle;
    last_was_sqrt = sqrt;
    issued++;
  endtask

  initial begin
    if (!$value$plusargs("vectors=%s", path))
      path = "tests/cases/divsqrt_vectors.hex";
    foreach (vectors[i])
      vectors[i] = {4'hF, 96'd0};
    $readmemh(path, vectors);
    vector_count = 0;
    while (vector_count < VECTOR_LIMIT && vectors[vector_count][99:96] != 4'hF)
      vector_count++;
    if (vector_count == 0)
      $fatal(1, "no vectors read from %s", path);
    for (int i = 0; i < vector_count; i++)
      if (vectors[i][96])
        root_list.push_back(i);
      else
        divide_list.push_back(i);

    test_mode = 1'b0;
    issue     = 1'b0;
    sqrt      = 1'b0;
    a         = '0;
    b         = '0;
    rst       = 1'b1;
    repeat (3) @(negedge clk);
    rst = 1'b0;

    // After reset nothing is busy or valid. Operations alternate between
    // divide and square root while both lists last, most of them read in
    // the last busy cycle of the one before.
    passed        = 0;
    failed        = 0;
    issued        = 0;
    last_issue    = -100;
    last_was_sqrt = 1'b1;
    gap           = 0;
    cycle         = 0;
    while (divide_list.size() + root_list.size() > 0 || pending_cycle.size() > 0) begin
      check_outputs();
      issue = 1'b0;
      sqrt  = ~sqrt;
      a     = ~a;
      b     = ~b;
      if (divide_list.size() + root_list.size() > 0 && cycle >= last_issue + 9 + gap) begin
        if ((last_was_sqrt && divide_list.size() > 0) || root_list.size() == 0)
          issue_vector(divide_list.pop_front());
        else
          issue_vector(root_list.pop_front());
        gap = (issued % 5 == 0) ? (issued / 5) % 7 : 0;
      end
      @(negedge clk);
      cycle++;
      if (cycle > 20 * VECTOR_LIMIT)
        $fatal(1, "timeout");
    end

    // reset in the middle of an operation
    issue_vector(0);
    void'(pending_cycle.pop_front());
    void'(pending_vector.pop_front());
    @(negedge clk);
    issue = 1'b0;
    repeat (3) @(negedge clk);
    rst = 1'b1;
    @(negedge clk);
    rst = 1'b0;
    repeat (12) begin
      if (busy !== 1'b0 || result_valid !== 1'b0) begin
        $error("busy %b result_valid %b after reset", busy, result_valid);
        failed++;
      end
      @(negedge clk);
    end

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0 || passed != vector_count)
      $fatal(1, "%0d of %0d vectors passed", passed, vector_count);
    $finish;
  end

endmodule
