// Clock gates of every tile against the tile schedule and the core resets

module garfish_gating_check (
  input logic   core_clk,
  input logic   core_rst_n,
  input longint core_cycle,
  input int     core_low_count,
  input int     core_last_low,
  input bit     core_checks_on,
  input bit     run_finished,
  input int     num_tiles
);

  import garfish_gating::*;

  localparam int SCHEDULE_LENGTH = 134;
  localparam int FMA_OPERATIONS  = 110;
  localparam logic [63:0] ALL_TILE_GATES = (64'h1 << SLOTS) - 64'h1;
  localparam int PRINTED_FAILURES = 20;

  // The gates see a core reset after the synchronizer (2), the port step (1),
  // the spine registers (3) and one gated edge (1)
  localparam int GATE_RESET_DELAY = 7;

  // Phase of a tile as its gates show it
  localparam int TILE_UNKNOWN = 0;
  localparam int TILE_IDLE    = 1;
  localparam int TILE_RUNNING = 2;
  localparam int TILE_HELD    = 3;

  bit          visible       [MAX_TILES] = '{default: 1'b0};
  int          phase         [MAX_TILES] = '{default: TILE_UNKNOWN};
  longint      load_edge     [MAX_TILES];
  bit          root_before   [MAX_TILES] = '{default: 1'b0};
  bit          wake_open     [MAX_TILES] = '{default: 1'b0};
  logic [3:0]  issue_history [MAX_TILES][2];
  int          issues        [MAX_TILES];
  logic [5:0]  captured      [MAX_TILES];
  bit          reset_seen    [MAX_TILES] = '{default: 1'b0};
  logic [63:0] reset_missing [MAX_TILES] = '{default: '0};
  logic [MAX_TOP_GATES-1:0] top_reset_missing = '0;
  bit          started       = 1'b0;
  bit          in_reset      = 1'b0;
  int          jobs          = 0;
  int          resets        = 0;
  int          failures      = 0;

  // Loop bounds in variables keep Verilator from unrolling the loops, which
  // would multiply the build time
  int          tile_limit    = MAX_TILES;
  int          slot_limit    = SLOTS;

  function automatic void fail(string message);
    failures++;
    if (failures <= PRINTED_FAILURES)
      $display("GATING FAIL %s (core cycle %0d, %0.3f ns)", message, core_cycle, $realtime / 1ns);
  endfunction

  function automatic void tile_fail(int tile, string message);
    fail($sformatf("tile %0d %s", tile, message));
  endfunction

  // Edges after the load edge (end of schedule cycle e - 1) at which the
  // divide unit works: read cycle R to R + 9 of each operation
  function automatic bit divide_open(int edge_number);
    int reads [7] = '{39, 53, 62, 95, 104, 113, 122};
    foreach (reads[i])
      if (edge_number >= reads[i] + 1 && edge_number <= reads[i] + 10)
        return 1'b1;
    return 1'b0;
  endfunction

  // sqrt(D), u1 and u2 are written to the register space
  function automatic bit divide_write(int edge_number);
    return edge_number == 50 || edge_number == 64 || edge_number == 73;
  endfunction

  // u1, u2, t1, v1, t2 and v2 are captured in their write cycles
  function automatic bit capture_edge(int edge_number);
    return edge_number == 64 || edge_number == 73 || edge_number == 106 || edge_number == 115
        || edge_number == 124 || edge_number == 133;
  endfunction

  function automatic int first_set(logic [63:0] bits);
    for (int i = 0; i < 64; i++)
      if (bits[i])
        return i;
    return -1;
  endfunction

  function automatic void check_job_edge(int tile, logic [63:0] fired, int writes);
    int edge_number;
    int base;
    int due;
    edge_number = int'(core_cycle - load_edge[tile]);
    if (!fired[ROOT])
      tile_fail(tile, $sformatf("root gate closed in schedule cycle %0d", edge_number - 1));
    if (fired[DIVIDE] != divide_open(edge_number))
      tile_fail(tile, $sformatf("divide unit gate %s in schedule cycle %0d", fired[DIVIDE] ? "open" : "closed",
                                edge_number - 1));

    // Stage k of a pipe loads k cycles after its operand flops, the port writes after stage 3
    due = int'(divide_write(edge_number));
    for (int pipe = 0; pipe < 2; pipe++) begin
      base = pipe == 0 ? FMA0 : FMA1;
      for (int k = 1; k <= 3; k++)
        if (fired[base + k] != issue_history[tile][pipe][k - 1])
          tile_fail(tile, $sformatf("%s %s in schedule cycle %0d, operand gate %s %0d cycles before",
                                    gate_name(base + k), fired[base + k] ? "open" : "closed", edge_number - 1,
                                    issue_history[tile][pipe][k - 1] ? "open" : "closed", k));
      due += int'(issue_history[tile][pipe][3]);
      issue_history[tile][pipe] = {issue_history[tile][pipe][2:0], fired[base]};
      issues[tile] += int'(fired[base]);
    end
    if (writes != due)
      tile_fail(tile, $sformatf("%0d register-file and operand word gates open in schedule cycle %0d, %0d writes due",
                                writes, edge_number - 1, due));

    // Result unit
    if (fired[JOB])
      tile_fail(tile, $sformatf("result unit job gate open in schedule cycle %0d", edge_number - 1));
    for (int j = 0; j < 6; j++)
      if (fired[CAPTURE + j]) begin
        if (!capture_edge(edge_number) || captured[tile][j])
          tile_fail(tile, $sformatf("%s open in schedule cycle %0d", gate_name(CAPTURE + j), edge_number - 1));
        captured[tile][j] = 1'b1;
      end
    if (fired[RESULT] != (edge_number == SCHEDULE_LENGTH))
      tile_fail(tile, $sformatf("result register gate %s in schedule cycle %0d", fired[RESULT] ? "open" : "closed",
                                edge_number - 1));

    if (edge_number == SCHEDULE_LENGTH) begin
      if (issues[tile] != FMA_OPERATIONS)
        tile_fail(tile, $sformatf("%0d FMA operand loads in a job, the schedule has %0d operations",
                                  issues[tile], FMA_OPERATIONS));
      if (captured[tile] != 6'b111111)
        tile_fail(tile, $sformatf("capture gates opened %06b in a job", captured[tile]));
      jobs++;
      phase[tile] = TILE_HELD;
    end
  endfunction

  // Core edges since core_rst_n was last low. A reset that falls between
  // a wake and its load cancels the load, which is no fault of the gate.
  int since_reset_pin = 1000;

  function automatic void check_tile(int tile, logic [63:0] fired);
    int entries;
    int words;
    logic [63:0] leaf;
    entries = $countones(fired[ENTRY +: 16]);
    words = $countones(fired[WORD +: 19]);

    // Reset opens every gate, while a job writes at most three addresses a
    // cycle. Nothing is known of a tile before its first reset.
    if (entries > 3) begin
      phase[tile] = TILE_IDLE;
      reset_seen[tile] = 1'b1;
      wake_open[tile] = 1'b0;
    end else if (phase[tile] != TILE_UNKNOWN && words == 19) begin
      // Load: the root gate opened a cycle earlier and no unit works yet
      leaf = fired & ~((64'h1 << ROOT) | (64'h1 << JOB) | (((64'h1 << 19) - 64'h1) << WORD));
      if (phase[tile] == TILE_RUNNING)
        tile_fail(tile, "loaded while running");
      if (!root_before[tile])
        tile_fail(tile, "root gate closed in the cycle before the load");
      if (!fired[ROOT] || !fired[JOB])
        tile_fail(tile, "root or result unit job gate closed in the load cycle");
      if (leaf != 0)
        tile_fail(tile, $sformatf("%s open in the load cycle", gate_name(first_set(leaf))));
      phase[tile] = TILE_RUNNING;
      load_edge[tile] = core_cycle;
      issue_history[tile][0] = '0;
      issue_history[tile][1] = '0;
      issues[tile] = 0;
      captured[tile] = '0;
      wake_open[tile] = 1'b0;
    end else if (phase[tile] == TILE_RUNNING) begin
      check_job_edge(tile, fired, entries + words);
    end else if (phase[tile] != TILE_UNKNOWN) begin
      // Holding a result or idle: only the root gate may open, and an idle
      // tile opens it only in the cycle before a load
      leaf = fired & ~(64'h1 << ROOT);
      if (leaf != 0)
        tile_fail(tile, $sformatf("%s open while the tile runs no job", gate_name(first_set(leaf))));
      if (phase[tile] == TILE_IDLE && wake_open[tile] && since_reset_pin > 8)
        tile_fail(tile, "root gate opened while idle, and no load followed");
      if (phase[tile] == TILE_HELD && !fired[ROOT])
        phase[tile] = TILE_IDLE;
      wake_open[tile] = phase[tile] == TILE_IDLE && fired[ROOT];
    end
    root_before[tile] = fired[ROOT];
  endfunction

  // Reset is ORed into every enable, so every gate passes every edge once
  // the reset has reached it
  function automatic void check_reset();
    if (core_low_count > GATE_RESET_DELAY) begin
      if (!in_reset)
        resets++;
      in_reset = 1'b1;
      for (int t = 0; t < tile_limit; t++)
        if (visible[t])
          reset_missing[t] |= tile_present[t] & ~tile_fired[t];
      top_reset_missing |= top_present & ~top_fired;
      return;
    end
    if (!in_reset)
      return;
    in_reset = 1'b0;
    for (int t = 0; t < tile_limit; t++) begin
      for (int slot = 0; slot < slot_limit; slot++)
        if (reset_missing[t][slot])
          tile_fail(t, $sformatf("%s missed edges in a core reset of %0d cycles", gate_name(slot), core_last_low));
      reset_missing[t] = '0;
    end
    for (int g = 0; g < top_count; g++)
      if (top_reset_missing[g])
        fail($sformatf("%s missed edges in a core reset of %0d cycles", top_name[g], core_last_low));
    top_reset_missing = '0;
  endfunction

  // Every gate has passed or skipped this edge by the falling edge
  always @(negedge core_clk) begin
    if (!started) begin
      started = 1'b1;
      locate_gates();
      for (int t = 0; t < tile_limit; t++)
        visible[t] = tile_present[t] == ALL_TILE_GATES;
    end

    // A tile is followed only from the first reset that has surely reached
    // it, because a random start state can open its gates before that
    if (!core_rst_n)
      since_reset_pin = 0;
    else if (since_reset_pin < 1000)
      since_reset_pin++;
    if (core_checks_on && !run_finished) begin
      check_reset();
      for (int t = 0; t < tile_limit; t++)
        if (visible[t] && resets != 0)
          check_tile(t, tile_fired[t]);
    end
    for (int t = 0; t < tile_limit; t++)
      tile_fired[t] = '0;
    top_fired = '0;
  end

  // Summary
  final begin
    int tiles_found;
    tiles_found = 0;
    for (int t = 0; t < tile_limit; t++)
      if (visible[t])
        tiles_found++;
    $display("clock gates: %0d of the top, %0d in each of %0d tiles, %0d jobs checked, %0d core resets",
             top_count, SLOTS, tiles_found, jobs, resets);

    if (gate_overflow)
      fail($sformatf("more than %0d clock gates", MAX_GATES));
    if (unknown_gate != "")
      fail($sformatf("clock gate %s belongs to no known unit", unknown_gate));
    if (tiles_found == 0)
      fail("no tile clock gate found");
    for (int t = 0; t < num_tiles && t < tile_limit; t++) begin
      if (!visible[t])
        fail($sformatf("tile %0d has %0d of its %0d clock gates", t, $countones(tile_present[t]), SLOTS));
      else if (!reset_seen[t])
        fail($sformatf("tile %0d clock gates never saw a reset", t));
    end
    if (jobs == 0)
      fail("no job was checked against the clock gates");

    if (failures == 0)
      $display("GATING PASS");
    else
      $display("GATING FAIL %0d failures", failures);
  end

endmodule

// The checker is bound into the bench, which keeps the bench file as the
// sign-off command runs it, and reads the bench's own cycle and reset counts.
bind garfish_bpi_tb garfish_gating_check u_gating_check (
  .core_clk       (core_clk),
  .core_rst_n     (core_rst_n),
  .core_cycle     (core_cycle),
  .core_low_count (core_low_count),
  .core_last_low  (core_last_low),
  .core_checks_on (core_checks_on),
  .run_finished   (run_finished),
  .num_tiles      (num_tiles)
);
