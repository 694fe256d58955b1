// Unit testbench of the FMA pipe

module fma_tb;

  parameter int MAX_VECTORS = 1 << 16;

  logic        clk;
  logic        rst = 1'b1;
  logic        test_mode = 1'b0;
  logic        issue = 1'b0;
  logic [31:0] a = '0;
  logic [31:0] b = '0;
  logic [31:0] c = '0;
  logic        negate_product = 1'b0;
  logic        negate_addend = 1'b0;
  logic        copysign = 1'b0;
  logic        result_valid;
  logic [31:0] result;

  fp32_fma u_fma (
    .clk            (clk),
    .rst            (rst),
    .test_mode      (test_mode),
    .issue          (issue),
    .a              (a),
    .b              (b),
    .c              (c),
    .negate_product (negate_product),
    .negate_addend  (negate_addend),
    .copysign       (copysign),
    .result_valid   (result_valid),
    .result         (result)
  );

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  // each line: marker and controls, a, b, c, expected result
  logic [131:0] vectors [MAX_VECTORS];
  string        path;
  int           count;

  initial begin
    if (!$value$plusargs("vectors=%s", path))
      path = "tests/cases/fma_vectors.hex";
    $readmemh(path, vectors);
    count = 0;
    while (count < MAX_VECTORS && vectors[count][131] === 1'b1)
      count++;
    if (count == 0)
      $fatal(1, "no vectors read from %s", path);
  end

  // results expected in the next four cycles
  logic        expect_valid [4];
  logic [31:0] expect_result [4];
  int          expect_index [4];
  int          mismatches = 0;
  int          checked = 0;

  task automatic check_output();
    if (result_valid !== expect_valid[3]) begin
      mismatches++;
      $display("result_valid %b, expected %b", result_valid, expect_valid[3]);
    end else if (result_valid && result !== expect_result[3]) begin
      mismatches++;
      if (mismatches <= 20)
        $display("vector %0d: %h got %h expected %h", expect_index[3], vectors[expect_index[3]], result,
                 expect_result[3]);
    end
    if (expect_valid[3])
      checked++;
    for (int k = 3; k > 0; k--) begin
      expect_valid[k] = expect_valid[k-1];
      expect_result[k] = expect_result[k-1];
      expect_index[k] = expect_index[k-1];
    end
    expect_valid[0] = 1'b0;
  endtask

  task automatic drive(input bit do_issue, input int index);
    issue = do_issue;
    if (do_issue) begin
      {negate_product, negate_addend, copysign} = vectors[index][130:128];
      a = vectors[index][127:96];
      b = vectors[index][95:64];
      c = vectors[index][63:32];
      expect_valid[0] = 1'b1;
      expect_result[0] = vectors[index][31:0];
      expect_index[0] = index;
    end else begin
      a = 32'hDEAD_BEEF;
      b = 32'h7FC0_0000;
      c = 32'h1234_5678;
    end
  endtask

  // issue pattern: back to back, then random gaps, with one reset and a
  // stretch of open clock gates
  int          next;
  int          cycle;
  bit          reset_done = 1'b0;
  logic [15:0] lfsr = 16'hACE1;

  initial begin
    for (int k = 0; k < 4; k++)
      expect_valid[k] = 1'b0;
    next = 0;
    cycle = 0;
    repeat (4) @(negedge clk);
    rst = 1'b0;

    while (next < count || cycle < 8) begin
      @(negedge clk);
      check_output();
      lfsr = {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
      test_mode = next >= count / 2 && next < count / 2 + 500;

      if (next >= count / 3 && !reset_done) begin
        // Reset with operations in flight. None of them may come out, so
        // they are issued again afterwards.
        for (int k = 1; k < 4; k++)
          if (expect_valid[k])
            next = expect_index[k];
        for (int k = 0; k < 4; k++)
          expect_valid[k] = 1'b0;
        rst = 1'b1;
        drive(1'b0, 0);
        @(negedge clk);
        check_output();
        rst = 1'b0;
        drive(1'b0, 0);
        reset_done = 1'b1;
      end else if (next < count && (next < 1000 || lfsr[1:0] != 2'b00 || lfsr[7:2] == 6'b0)) begin
        drive(1'b1, next);
        next++;
        cycle = 0;
      end else begin
        drive(1'b0, 0);
        if (next >= count)
          cycle++;
      end
    end

    if (checked != count)
      $fatal(1, "%0d of %0d vectors came out", checked, count);
    $display("fma_tb: %0d vectors from %s, %0d mismatches", checked, path, mismatches);
    $display("%0d passed, %0d failed", checked - mismatches, mismatches);
    if (mismatches != 0)
      $fatal(1, "result mismatches");
    $finish;
  end

endmodule
