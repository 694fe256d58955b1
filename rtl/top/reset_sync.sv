// Reset synchronizer with a port step ahead of the logic reset

module reset_sync (
  input  logic clk,
  input  logic reset_n,
  output logic port_reset,
  output logic reset
);

  logic reset_n_sync;

  sync_2ff u_sync (
    .clk (clk),
    .d   (reset_n),
    .q   (reset_n_sync)
  );

  always_ff @(posedge clk)
    reset <= !reset_n_sync;

  // Port flops drop one cycle before the logic resets and release with it
  assign port_reset = !reset_n_sync || reset;

endmodule
