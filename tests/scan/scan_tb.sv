// Shift bench for the scan chains of one level's netlist

module scan_tb;

  import scan_chains::*;

  localparam int CYCLES = 2 * LONGEST + 256;
  localparam int SHOWN  = 8;

  logic              clock = 1'b0;
  logic              scan_en = 1'b1;
  logic              test_mode = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  bit   [CHAINS-1:0] sent [CYCLES];
  int unsigned       state [CHAINS];
  int                compared;
  int                errors;

  scan_harness harness (
    .clock,
    .scan_en,
    .test_mode,
    .scan_in,
    .scan_out
  );

  always #5 clock = ~clock;

  function automatic bit next_random(int k);
    state[k] ^= state[k] << 13;
    state[k] ^= state[k] >> 17;
    state[k] ^= state[k] << 5;
    return state[k][0];
  endfunction

  // Alternating bits first, then pairs, then random bits
  function automatic bit pattern(int k, int cycle);
    if (cycle < 64)
      return cycle[0];
    if (cycle < 128)
      return cycle[1];
    return next_random(k);
  endfunction

  initial begin
    int seed;

    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    for (int k = 0; k < CHAINS; k++)
      state[k] = 32'h9e3779b9 ^ (seed * 32'h2545f491) ^ (k * 32'h61c88647) | 1;

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int k = 0; k < CHAINS; k++)
        sent[cycle][k] = pattern(k, cycle);
      scan_in = sent[cycle];
      @(posedge clock);
      @(negedge clock);

      // Each flop inverts, so the data leaves inverted after an odd length
      for (int k = 0; k < CHAINS; k++) begin
        if (cycle >= LENGTH[k] - 1) begin
          logic expected;
          expected = sent[cycle - LENGTH[k] + 1][k] ^ LENGTH[k][0];
          compared++;
          if (scan_out[k] !== expected) begin
            errors++;
            if (errors <= SHOWN)
              $display("chain %0d cycle %0d: scan_out %b, expected %b", k, cycle, scan_out[k], expected);
          end
        end
      end
    end

    if (errors == 0 && compared > 0)
      $display("SCAN PASS %0d chains, longest %0d, %0d bits compared", CHAINS, LONGEST, compared);
    else
      $fatal(1, "SCAN FAIL %0d of %0d bits wrong", errors, compared);
    $finish;
  end

endmodule
