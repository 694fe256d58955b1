// Event counters and their snapshot for the register block. A request from
// the APB side copies both counters into a holding register and raises the
// acknowledge, and the acknowledge falls once the request has fallen. The
// holding register stays still while the acknowledge is high, so the APB side
// may read it as qualified data.

module counter_snapshot (
  input  logic        clk,
  input  logic        reset,
  input  logic        test_mode,
  input  logic        job_accepted,
  input  logic        result_delivered,
  input  logic        request,
  output logic        acknowledge,
  output logic [63:0] snapshot
);

  logic        request_sync;
  logic        capture;
  logic        snapshot_clk;
  logic [31:0] jobs_accepted;
  logic [31:0] results_returned;

  always_ff @(posedge clk) begin
    if (reset) begin
      jobs_accepted    <= '0;
      results_returned <= '0;
    end else begin
      if (job_accepted)
        jobs_accepted <= jobs_accepted + 32'd1;
      if (result_delivered)
        results_returned <= results_returned + 32'd1;
    end
  end

  // Handshake
  sync_2ff u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_sync)
  );

  assign capture = request_sync && !acknowledge && !reset;

  always_ff @(posedge clk) begin
    if (reset)
      acknowledge <= 1'b0;
    else
      acknowledge <= request_sync;
  end

  clock_gate u_snapshot_gate (
    .clk         (clk),
    .enable      (capture || reset),
    .test_enable (test_mode),
    .gated_clk   (snapshot_clk)
  );

  // The APB side may still read this register for two pclk cycles after a
  // reset has dropped the acknowledge. It loads only on a capture, which a
  // reset holds off, so the cleared counters never reach it.
  always_ff @(posedge snapshot_clk) begin
    if (capture)
      snapshot <= {results_returned, jobs_accepted};
  end

endmodule
