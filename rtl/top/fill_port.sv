// Fill port register and fill_ready

module fill_port (
  input  logic         clk,
  input  logic         reset,
  input  logic         port_reset,
  input  logic         test_mode,
  input  logic         fill_valid,
  output logic         fill_ready,
  input  logic [7:0]   fill_slot,
  input  logic [1:0]   fill_beat,
  input  logic [127:0] fill_data,
  input  logic         read_pending_next,
  output logic         write,
  output logic [1:0]   write_beat,
  output logic [7:0]   write_slot,
  output logic [127:0] write_data
);

  logic keep;
  logic gated_clk;

  // Beat 3 is taken and dropped
  assign keep = fill_valid && fill_ready && fill_beat != 2'd3;

  always_ff @(posedge clk) begin
    if (reset)
      write <= 1'b0;
    else
      write <= keep;
  end

  // A beat that will displace a read holds off the next beat, so the read
  // goes in the cycle after the write.
  always_ff @(posedge clk) begin
    if (port_reset)
      fill_ready <= 1'b0;
    else
      fill_ready <= !(keep && read_pending_next);
  end

  clock_gate u_gate (
    .clk         (clk),
    .enable      (keep || reset),
    .test_enable (test_mode),
    .gated_clk   (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    write_beat <= fill_beat;
    write_slot <= fill_slot;
    write_data <= fill_data;
  end

endmodule
