// Gold and mutant tiles on the same inputs, through resets at chosen steps

module tile_twin_tb;

  logic         clk = 1'b0;
  logic         tile_rst_n = 1'b0;
  logic         wake = 1'b0;
  logic         load = 1'b0;
  logic [607:0] operands = '0;
  logic [7:0]   tag = '0;
  logic         result_take = 1'b0;

  always #1 clk = !clk;

  typedef struct packed {
    logic        idle;
    logic        result_valid;
    logic [7:0]  result_tag;
    logic        result_hit;
    logic [31:0] result_t;
    logic [31:0] result_u;
    logic [31:0] result_v;
  } outputs_t;

  outputs_t gold;
  outputs_t mutant;

  /* verilator lint_off PINCONNECTEMPTY */
  bpi_tile u_gold (
    .core_clk     (clk),
    .tile_rst_n   (tile_rst_n),
    .wake         (wake),
    .load         (load),
    .operands     (operands),
    .tag          (tag),
    .idle         (gold.idle),
    .result_valid (gold.result_valid),
    .result_take  (result_take),
    .result_tag   (gold.result_tag),
    .result_hit   (gold.result_hit),
    .result_t     (gold.result_t),
    .result_u     (gold.result_u),
    .result_v     (gold.result_v),
    .scan_en      (1'b0),
    .test_mode    (1'b0),
    .scan_in      (4'b0000),
    .scan_out     ()
  );

  bpi_tile_mutant u_mutant (
    .core_clk     (clk),
    .tile_rst_n   (tile_rst_n),
    .wake         (wake),
    .load         (load),
    .operands     (operands),
    .tag          (tag),
    .idle         (mutant.idle),
    .result_valid (mutant.result_valid),
    .result_take  (result_take),
    .result_tag   (mutant.result_tag),
    .result_hit   (mutant.result_hit),
    .result_t     (mutant.result_t),
    .result_u     (mutant.result_u),
    .result_v     (mutant.result_v),
    .scan_en      (1'b0),
    .test_mode    (1'b0),
    .scan_in      (4'b0000),
    .scan_out     ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // Result fields that differ while result_valid is 0 are counted apart,
  // because they mean nothing then.
  int cycles = 0;
  int field_cycles = 0;
  int other_cycles = 0;

  always @(negedge clk) begin
    cycles++;
    if (gold.idle !== mutant.idle || gold.result_valid !== mutant.result_valid ||
        gold.result_tag !== mutant.result_tag ||
        (gold.result_valid && gold[96:0] !== mutant[96:0])) begin
      other_cycles++;
      if (other_cycles <= 5)
        $display("cycle %0d: gold %h, mutant %h", cycles, gold, mutant);
    end else if (gold !== mutant) begin
      field_cycles++;
      if (field_cycles <= 5)
        $display("cycle %0d: result fields differ while result_valid is 0", cycles);
    end
  end

  task automatic reset_tile();
    tile_rst_n = 1'b0;
    repeat (40) @(negedge clk);
    tile_rst_n = 1'b1;
    repeat (4) @(negedge clk);
  endtask

  // The model's realistic jobs, in order
  logic [383:0] patches [256];
  logic [343:0] jobs [1000];
  int next_job = 0;

  // A load in the last reset cycle, then a job started at once
  task automatic load_in_reset();
    tile_rst_n = 1'b0;
    repeat (39) @(negedge clk);
    tile_rst_n = 1'b1;
    load = 1'b1;
    operands = {patches[jobs[next_job % 1000][239:232]], jobs[next_job % 1000][223:0]};
    next_job++;
    @(negedge clk);
    load = 1'b0;
  endtask

  task automatic start_job();
    logic [343:0] job;
    job = jobs[next_job % 1000];
    next_job++;
    wake = 1'b1;
    @(negedge clk);
    wake = 1'b0;
    load = 1'b1;
    operands = {patches[job[239:232]], job[223:0]};
    tag = job[231:224];
    @(negedge clk);
    load = 1'b0;
  endtask

  task automatic finish_job();
    int waited = 0;
    while (!gold.result_valid && waited < 200) begin
      @(negedge clk);
      waited++;
    end
    result_take = 1'b1;
    @(negedge clk);
    result_take = 1'b0;
    repeat (4) @(negedge clk);
  endtask

  // Resets 1 to 6 cycles after a load catch pipe 0's first results, and
  // resets 127 to 135 cycles after a load fall on the last schedule steps.
  // Then a load in the last reset cycle is followed by resets 1 to 3
  // cycles after the next load, which catch the result of a stray issue.
  int reset_after [] = '{1, 2, 3, 4, 5, 6, 127, 128, 129, 130, 131, 132, 133, 134, 135};

  initial begin
    $readmemh("tests/cases/patches_a.hex", patches);
    $readmemh("tests/cases/jobs_realistic.hex", jobs);
    reset_tile();
    foreach (reset_after[k]) begin
      start_job();
      repeat (reset_after[k]) @(negedge clk);
      reset_tile();
      start_job();
      finish_job();
    end
    for (int trial = 0; trial < 60; trial++) begin
      load_in_reset();
      start_job();
      repeat (1 + trial % 3) @(negedge clk);
      reset_tile();
      start_job();
      finish_job();
    end

    $display("%0d cycles, %0d with a difference, %0d more with result fields differing while result_valid is 0",
             cycles, other_cycles, field_cycles);
    if (other_cycles > 0)
      $display("TWIN DIFFERENT");
    else if (field_cycles > 0)
      $display("TWIN FIELDS");
    else
      $display("TWIN EQUAL");
    $finish;
  end

endmodule
