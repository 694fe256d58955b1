// Tile against the model's job vectors, bit for bit

module tile_job_tb #(
  parameter int LATENCY = 134,
  parameter int MAX_JOBS = 4096
);

  logic         core_clk = 1'b0;
  logic         tile_rst_n;
  logic         wake;
  logic         load;
  logic [607:0] operands;
  logic [7:0]   tag;
  logic         idle;
  logic         result_valid;
  logic         result_take;
  logic [7:0]   result_tag;
  logic         result_hit;
  logic [31:0]  result_t;
  logic [31:0]  result_u;
  logic [31:0]  result_v;
  logic [3:0]   scan_out;

  always #5 core_clk = !core_clk;

  bpi_tile dut (
    .core_clk     (core_clk),
    .tile_rst_n   (tile_rst_n),
    .wake         (wake),
    .load         (load),
    .operands     (operands),
    .tag          (tag),
    .idle         (idle),
    .result_valid (result_valid),
    .result_take  (result_take),
    .result_tag   (result_tag),
    .result_hit   (result_hit),
    .result_t     (result_t),
    .result_u     (result_u),
    .result_v     (result_v),
    .scan_en      (1'b0),
    .test_mode    (1'b0),
    .scan_in      (4'b0000),
    .scan_out     (scan_out)
  );

  // Vectors
  logic [383:0] patches [256];
  logic [343:0] jobs [MAX_JOBS];
  int job_count;

  int passed;
  int failed;
  int cycle;

  task automatic check(input logic condition, input string what);
    if (condition === 1'b1) begin
      passed++;
    end else begin
      failed++;
      $error("cycle %0d: %s", cycle, what);
    end
  endtask

  task automatic next_cycle();
    @(negedge core_clk);
    cycle++;
    wake = 1'b0;
    load = 1'b0;
    result_take = 1'b0;
  endtask

  task automatic reset_tile(input int length);
    tile_rst_n = 1'b0;
    repeat (length)
      next_cycle();
    tile_rst_n = 1'b1;
    next_cycle();
    next_cycle();
    check(idle == 1'b1 && result_valid == 1'b0, "state after reset");
  endtask

  // Load one job; returns the load cycle
  task automatic load_job(input int index, output int load_cycle);
    logic [343:0] job;
    job = jobs[index];
    wake = 1'b1;
    next_cycle();
    check(idle == 1'b1, "idle before the load");
    load = 1'b1;
    operands = {patches[job[239:232]], job[223:0]};
    tag = job[231:224];
    load_cycle = cycle;
    next_cycle();
    check(idle == 1'b0, "idle falls the cycle after the load");
  endtask

  task automatic run_job(input int index, input int hold);
    logic [343:0] job;
    int load_cycle;
    job = jobs[index];
    load_job(index, load_cycle);

    while (!result_valid && cycle < load_cycle + LATENCY + 20) begin
      check(idle == 1'b0, "idle low while the job runs");
      next_cycle();
    end
    // The load cycle ends at the edge before load_cycle + 1
    check(cycle - load_cycle - 1 == LATENCY,
          $sformatf("job %0d: result_valid rose %0d edges after the load", index,
                    cycle - load_cycle - 1));
    check(result_tag == job[231:224] && result_hit == job[247:240] && result_t == job[279:248] &&
          result_u == job[311:280] && result_v == job[343:312],
          $sformatf("job %0d slot %0d: hit %b t %h u %h v %h tag %h, expected %b %h %h %h tag %h",
                    index, job[239:232], result_hit, result_t, result_u, result_v, result_tag,
                    job[240], job[279:248], job[311:280], job[343:312], job[231:224]));

    for (int i = 0; i < hold; i++) begin
      next_cycle();
      check(result_valid == 1'b1 && result_t == job[279:248] && idle == 1'b0,
            "result held until taken");
    end
    result_take = 1'b1;
    next_cycle();
    check(result_valid == 1'b0 && idle == 1'b1, "taken: result_valid falls and idle rises");
  endtask

  initial begin
    string jobs_file;
    string patches_file;
    int load_cycle;
    int gap;

    if (!$value$plusargs("jobs=%s", jobs_file))
      jobs_file = "tests/cases/jobs_realistic.hex";
    if (!$value$plusargs("patches=%s", patches_file))
      patches_file = "tests/cases/patches_a.hex";

    // Unfilled lines keep a hit byte of FF, which no job has
    for (int i = 0; i < MAX_JOBS; i++)
      jobs[i] = '1;
    $readmemh(patches_file, patches);
    $readmemh(jobs_file, jobs);
    job_count = 0;
    while (job_count < MAX_JOBS && jobs[job_count][247:240] != 8'hFF)
      job_count++;
    if (job_count < 8)
      $fatal(1, "%s holds %0d jobs", jobs_file, job_count);

    passed = 0;
    failed = 0;
    cycle = 0;
    tile_rst_n = 1'b0;
    wake = 1'b0;
    load = 1'b0;
    result_take = 1'b0;
    operands = '0;
    tag = '0;
    next_cycle();
    reset_tile(6);

    // One job alone, then a job cut by a reset and run again
    run_job(0, 3);
    load_job(1, load_cycle);
    repeat (LATENCY / 2)
      next_cycle();
    reset_tile(3);
    run_job(1, 0);

    // Every job, back to back or with gaps
    for (int index = 0; index < job_count; index++) begin
      gap = $urandom_range(3) == 0 ? $urandom_range(4) : 0;
      repeat (gap)
        next_cycle();
      run_job(index, $urandom_range(2));
    end

    $display("tile_job_tb: %0d jobs from %s, %0d cycles", job_count, jobs_file, cycle);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $fatal(1, "tile_job_tb failed");
    $finish;
  end

endmodule
