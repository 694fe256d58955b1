// Job queue: occupancy limit with job_valid held, order, ENABLE

`timescale 1ns / 1ps

module top_job_queue_tb;

  logic         clk = 1'b0;
  logic         reset = 1'b1;
  logic         enable = 1'b1;
  logic         job_valid = 1'b0;
  logic         job_ready;
  logic [223:0] job_ray = '0;
  logic [7:0]   job_tag = '0;
  logic [7:0]   job_slot = '0;
  logic         accepted;
  logic         head_valid;
  logic [223:0] head_ray;
  logic [7:0]   head_tag;
  logic [7:0]   head_slot;
  logic         pop = 1'b0;

  always #0.5555 clk = !clk;

  job_queue dut (
    .clk        (clk),
    .reset      (reset),
    .port_reset (reset),
    .test_mode  (1'b0),
    .enable     (enable),
    .job_valid  (job_valid),
    .job_ready  (job_ready),
    .job_ray    (job_ray),
    .job_tag    (job_tag),
    .job_slot   (job_slot),
    .accepted   (accepted),
    .head_valid (head_valid),
    .head_ray   (head_ray),
    .head_tag   (head_tag),
    .head_slot  (head_slot),
    .pop        (pop)
  );

  int   failures = 0;
  int   tests_passed = 0;
  int   tests_failed = 0;
  int   accepts = 0;
  int   pops = 0;
  int   next_tag = 0;
  int   expected_tag = 0;
  bit   random_pop = 1'b0;

  function automatic void check(input bit condition, input string message);
    if (!condition) begin
      failures++;
      $display("FAIL: %s", message);
    end
  endfunction

  task automatic finish_test(input string name, input int start_failures);
    if (failures == start_failures) begin
      tests_passed++;
      $display("PASS %s", name);
    end else begin
      tests_failed++;
      $display("FAIL %s", name);
    end
  endtask

  // Scoreboard
  always @(posedge clk) begin
    if (!reset) begin
      if (job_valid && job_ready) begin
        accepts++;
        next_tag++;
      end
      if (pop) begin
        check(head_valid, "pop of an empty queue");
        check(head_tag == 8'(expected_tag), $sformatf("head tag %0d, expected %0d", head_tag, expected_tag));
        check(head_ray == {28{head_tag}} && head_slot == ~head_tag, "head fields");
        expected_tag++;
        pops++;
      end
      check(accepts - pops <= 4, $sformatf("%0d jobs in a four-entry queue", accepts - pops));
    end
  end

  always @(negedge clk) begin
    job_tag <= 8'(next_tag);
    job_ray <= {28{8'(next_tag)}};
    job_slot <= ~8'(next_tag);
    pop <= random_pop && head_valid && $urandom_range(3) == 0;
  end

  initial begin
    int start_failures;

    repeat (4) @(negedge clk);
    reset <= 1'b0;

    // job_valid held, nothing popped
    start_failures = failures;
    job_valid <= 1'b1;
    repeat (30) @(negedge clk);
    check(accepts == 4, $sformatf("took %0d jobs with job_valid held", accepts));
    check(!job_ready, "job_ready low when full");
    finish_test("fifth_job_refused", start_failures);

    // Pops free entries again, in order
    start_failures = failures;
    random_pop = 1'b1;
    repeat (2000) @(negedge clk);
    job_valid <= 1'b0;
    repeat (60) @(negedge clk);
    check(pops == accepts && pops > 100, $sformatf("accepted %0d, popped %0d", accepts, pops));
    finish_test("order_under_random_pop", start_failures);

    // ENABLE low stops new jobs only
    start_failures = failures;
    random_pop = 1'b0;
    job_valid <= 1'b1;
    repeat (3) @(negedge clk);
    enable <= 1'b0;
    @(negedge clk);
    begin
      int taken;
      taken = accepts;
      repeat (20) @(negedge clk);
      check(!job_ready && accepts == taken, "job_ready low with ENABLE 0");
      check(head_valid, "accepted jobs kept with ENABLE 0");
    end
    random_pop = 1'b1;
    repeat (40) @(negedge clk);
    check(!head_valid, "queue drained with ENABLE 0");
    finish_test("enable_low", start_failures);

    $display("%0d passed, %0d failed", tests_passed, tests_failed);
    $finish;
  end

endmodule
