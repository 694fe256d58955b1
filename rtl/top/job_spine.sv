// Job spine of one half. A launch register at the centre drives the inner
// tiles, and a re-timing register between the inner and outer tiles drives
// the rest one cycle later. Wake and load strobes travel with the data, so an
// outer tile sees both one cycle after an inner tile would. The tile reset
// passes one extra register for the inner tiles, so every tile leaves reset
// on the same cycle.

module job_spine #(
  parameter int TILES = 8,
  parameter int INNER = 4
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             test_mode,
  input  logic [TILES-1:0] wake_next,
  input  logic [TILES-1:0] load_next,
  input  logic [607:0]     operands,
  input  logic [7:0]       tag,
  output logic [TILES-1:0] tile_wake,
  output logic [TILES-1:0] tile_load,
  output logic [TILES-1:0] tile_reset_n,
  output logic [607:0]     inner_operands,
  output logic [7:0]       inner_tag,
  output logic [607:0]     outer_operands,
  output logic [7:0]       outer_tag
);

  localparam int OUTER = TILES - INNER;

  logic [TILES-1:0] wake_launch;
  logic [TILES-1:0] load_launch;
  logic [OUTER-1:0] wake_retime;
  logic [OUTER-1:0] load_retime;
  logic             launch_clk;
  logic             retime_clk;
  logic             reset_launch;
  logic             reset_inner;
  logic             reset_outer;

  // Strobes
  always_ff @(posedge clk) begin
    if (reset) begin
      wake_launch <= '0;
      load_launch <= '0;
      wake_retime <= '0;
      load_retime <= '0;
    end else begin
      wake_launch <= wake_next;
      load_launch <= load_next;
      wake_retime <= wake_launch[TILES-1:INNER];
      load_retime <= load_launch[TILES-1:INNER];
    end
  end

  // Launch register
  clock_gate u_launch_gate (
    .clk         (clk),
    .enable      (load_next != '0 || reset),
    .test_enable (test_mode),
    .gated_clk   (launch_clk)
  );

  always_ff @(posedge launch_clk) begin
    inner_operands <= operands;
    inner_tag      <= tag;
  end

  // Re-timing register
  clock_gate u_retime_gate (
    .clk         (clk),
    .enable      (load_launch[TILES-1:INNER] != '0 || reset),
    .test_enable (test_mode),
    .gated_clk   (retime_clk)
  );

  always_ff @(posedge retime_clk) begin
    outer_operands <= inner_operands;
    outer_tag      <= inner_tag;
  end

  // Tile reset alignment
  always_ff @(posedge clk) begin
    reset_launch <= reset;
    reset_inner  <= reset_launch;
    reset_outer  <= reset_launch;
  end

  assign tile_wake = {wake_retime, wake_launch[INNER-1:0]};
  assign tile_load = {load_retime, load_launch[INNER-1:0]};
  assign tile_reset_n = {{OUTER{!reset_outer}}, {INNER{!reset_inner}}};

endmodule
