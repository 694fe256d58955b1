// Result collectors and arbiter under sustained production and back-pressure

`timescale 1ns / 1ps

module top_collector_tb;

  parameter int HALF = 8;

  localparam int WIDTH    = 105;
  localparam int PATIENCE = 2 * HALF;
  localparam int BOUND    = 3 * HALF - 1;
  localparam int LONGEST  = 4 * (HALF + 1) + 1;

  logic clk = 1'b0;
  logic reset = 1'b1;

  always #0.5555 clk = !clk;

  logic [HALF-1:0]  result_valid [2];
  logic [HALF-1:0]  result_take [2];
  logic [WIDTH-1:0] result [2][HALF];
  logic [HALF-1:0]  idle_seen [2];
  logic [1:0]       half_valid;
  logic [WIDTH-1:0] half_result [2];
  logic [1:0]       half_pop;
  logic             res_valid;
  logic             res_ready = 1'b0;
  logic [WIDTH-1:0] res_result;
  logic             delivered;

  for (genvar h = 0; h < 2; h++) begin : g_half
    result_collector #(
      .TILES (HALF),
      .INNER (4),
      .WIDTH (WIDTH)
    ) u_collector (
      .clk               (clk),
      .reset             (reset),
      .test_mode         (1'b0),
      .tile_idle         (~result_valid[h]),
      .tile_result_valid (result_valid[h]),
      .tile_result       (result[h]),
      .tile_result_take  (result_take[h]),
      .idle_seen         (idle_seen[h]),
      .result_valid      (half_valid[h]),
      .result            (half_result[h]),
      .result_pop        (half_pop[h])
    );
  end

  result_arbiter #(
    .WIDTH (WIDTH)
  ) u_arbiter (
    .clk         (clk),
    .reset       (reset),
    .port_reset  (reset),
    .test_mode   (1'b0),
    .west_valid  (half_valid[0]),
    .west_result (half_result[0]),
    .west_pop    (half_pop[0]),
    .east_valid  (half_valid[1]),
    .east_result (half_result[1]),
    .east_pop    (half_pop[1]),
    .res_valid   (res_valid),
    .res_ready   (res_ready),
    .res_result  (res_result),
    .delivered   (delivered)
  );

  int failures = 0;
  int tests_passed = 0;
  int tests_failed = 0;
  int ready_percent = 100;
  int produce = 0;
  int gap_least = 0;
  int gap_limit = 2;
  int produced = 0;
  int delivered_count = 0;
  int centre_loads [2] = '{0, 0};
  int sequence_number [2][HALF];
  int expected_sequence [2][HALF];
  int waiting [2][HALF];
  int loads_at_patience [2][HALF];
  int max_wait = 0;
  int max_ahead = 0;
  int served [2][HALF];
  int delivered_at [2][HALF];
  logic [HALF-1:0] offer [2] = '{'0, '0};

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

  always @(negedge clk)
    res_ready <= $urandom_range(99) < ready_percent;

  always @(posedge clk) begin
    if (g_half[0].u_collector.centre_load && !reset)
      centre_loads[0]++;
    if (g_half[1].u_collector.centre_load && !reset)
      centre_loads[1]++;

    if (res_valid && res_ready && !reset) begin
      int h;
      int j;
      h = int'(res_result[104]);
      j = int'(res_result[102:97]);
      check(int'(res_result[95:64]) == expected_sequence[h][j],
            $sformatf("half %0d tile %0d: result %0d, expected %0d", h, j, res_result[95:64], expected_sequence[h][j]));
      expected_sequence[h][j]++;
      delivered_at[h][j] = delivered_count;
      delivered_count++;
    end
  end

  // Stand-in tiles: a result is held until taken, the next follows after a short gap
  for (genvar h = 0; h < 2; h++) begin : g_source
    for (genvar j = 0; j < HALF; j++) begin : g_tile
      int gap = 0;

      always @(posedge clk) begin
        if (reset) begin
          result_valid[h][j] <= 1'b0;
          sequence_number[h][j] = 0;
          expected_sequence[h][j] = 0;
          served[h][j] = 0;
        end else if (result_valid[h][j]) begin
          waiting[h][j]++;
          if (waiting[h][j] == PATIENCE)
            loads_at_patience[h][j] = centre_loads[h];
          if (result_take[h][j]) begin
            int ahead;
            ahead = waiting[h][j] >= PATIENCE ? centre_loads[h] - loads_at_patience[h][j] : 0;
            if (ahead > max_ahead)
              max_ahead = ahead;
            check(ahead <= BOUND, $sformatf("half %0d tile %0d passed by %0d results after waiting", h, j, ahead));
            if (waiting[h][j] > max_wait)
              max_wait = waiting[h][j];
            result_valid[h][j] <= 1'b0;
            sequence_number[h][j]++;
            served[h][j]++;
            gap = $urandom_range(gap_limit, gap_least);
          end
        end else if (gap > 0) begin
          gap--;
        end else if (produce > 0 || offer[h][j]) begin
          offer[h][j] = 1'b0;
          result_valid[h][j] <= 1'b1;
          result[h][j] <= {1'(h), 1'b0, 6'(j), 1'b0, 32'(sequence_number[h][j]), 64'd0};
          waiting[h][j] = 0;
          produced++;
        end
      end

      always @(posedge clk)
        if (!reset)
          check(!result_take[h][j] || result_valid[h][j], "take without a result");
    end
  end

  task automatic run(input int cycles, input int percent, input int least, input int limit);
    ready_percent = percent;
    gap_least = least;
    gap_limit = limit;
    max_wait = 0;
    max_ahead = 0;
    produce = 1;
    repeat (cycles) @(negedge clk);
    produce = 0;
    ready_percent = 100;
    repeat (400) @(negedge clk);
    check(delivered_count == produced, $sformatf("produced %0d, delivered %0d", produced, delivered_count));
    for (int h = 0; h < 2; h++)
      for (int j = 0; j < HALF; j++)
        check(served[h][j] > 0, $sformatf("half %0d tile %0d never served", h, j));
  endtask

  task automatic offer_and_wait(input int j);
    int previous;
    previous = served[0][j];
    offer[0][j] = 1'b1;
    for (int cycle = 0; cycle < 100 && served[0][j] == previous; cycle++)
      @(negedge clk);
    check(served[0][j] != previous, $sformatf("west tile %0d not taken", j));
  endtask

  // West half only, with res_ready low the four results fill both output
  // buffer entries, the centre and the re-timing register.
  task automatic wait_as_candidates(input logic [HALF-1:0] tiles);
    ready_percent = 0;
    repeat (4) offer_and_wait(5);
    offer[0] = tiles;
    repeat (3 * PATIENCE) @(negedge clk);
    ready_percent = 100;
    repeat (60) @(negedge clk);
  endtask

  initial begin
    int start_failures;

    repeat (5) @(negedge clk);
    reset <= 1'b0;

    start_failures = failures;
    run(20000, 20, 0, 2);
    $display("back-pressure: longest wait %0d cycles, at most %0d results passed a waiting tile (bound %0d)",
             max_wait, max_ahead, BOUND);
    finish_test("fairness_under_back_pressure", start_failures);

    start_failures = failures;
    run(20000, 3, 0, 0);
    $display("heavy back-pressure: longest wait %0d cycles, at most %0d results passed (bound %0d)",
             max_wait, max_ahead, BOUND);
    finish_test("fairness_heavy_back_pressure", start_failures);

    start_failures = failures;
    run(20000, 100, 0, 0);
    $display("no back-pressure, continuous results: longest wait %0d cycles, at most %0d results passed", max_wait, max_ahead);
    finish_test("saturated_without_back_pressure", start_failures);

    // A tile's next result is at least a job's latency away
    start_failures = failures;
    run(40000, 100, 146, 200);
    $display("no back-pressure, one result per job: longest wait %0d cycles (bound %0d)", max_wait, LONGEST);
    check(max_wait <= LONGEST, "wait without back-pressure");
    finish_test("wait_without_back_pressure", start_failures);

    // Tile 0 is the holder once, then tiles 0 and 7 become candidates in the
    // same cycle. Round-robin after tile 0, tile 7 must be the holder.
    start_failures = failures;
    gap_least = 0;
    gap_limit = 0;
    wait_as_candidates(HALF'(1));
    wait_as_candidates({1'b1, (HALF - 2)'(0), 1'b1});
    check(delivered_count == produced, $sformatf("produced %0d, delivered %0d", produced, delivered_count));
    check(delivered_at[0][HALF - 1] < delivered_at[0][0], "west tile 0 served ahead of the next candidate after it");
    finish_test("holder_after_tile_0", start_failures);

    $display("%0d passed, %0d failed", tests_passed, tests_failed);
    $finish;
  end

endmodule
