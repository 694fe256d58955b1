// Result arbiter and two-entry output buffer. The halves take turns when both
// offer a result, and a push needs only the registered free entry, so
// res_ready reaches nothing but the buffer's own flops.

module result_arbiter #(
  parameter int WIDTH = 105
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             port_reset,
  input  logic             test_mode,
  input  logic             west_valid,
  input  logic [WIDTH-1:0] west_result,
  output logic             west_pop,
  input  logic             east_valid,
  input  logic [WIDTH-1:0] east_result,
  output logic             east_pop,
  output logic             res_valid,
  input  logic             res_ready,
  output logic [WIDTH-1:0] res_result,
  output logic             delivered
);

  logic             prefer_east;
  logic             pick_west;
  logic             push;
  logic             advance;
  logic             spare_valid;
  logic [WIDTH-1:0] spare_result;
  logic [WIDTH-1:0] push_result;
  logic             output_clk;
  logic             spare_clk;

  // Turn between halves
  assign pick_west = west_valid && !(east_valid && prefer_east);
  assign push = !spare_valid && (west_valid || east_valid);
  assign west_pop = push && pick_west;
  assign east_pop = push && !pick_west;
  assign push_result = pick_west ? west_result : east_result;

  always_ff @(posedge clk) begin
    if (reset)
      prefer_east <= 1'b0;
    else if (push)
      prefer_east <= pick_west;
  end

  // Output buffer
  assign advance = !res_valid || res_ready;

  always_ff @(posedge clk) begin
    if (port_reset)
      res_valid <= 1'b0;
    else if (advance)
      res_valid <= spare_valid || push;
  end

  always_ff @(posedge clk) begin
    if (reset)
      spare_valid <= 1'b0;
    else if (advance)
      spare_valid <= 1'b0;
    else if (push)
      spare_valid <= 1'b1;
  end

  clock_gate u_output_gate (
    .clk         (clk),
    .enable      ((advance && (spare_valid || push)) || reset),
    .test_enable (test_mode),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk)
    res_result <= spare_valid ? spare_result : push_result;

  clock_gate u_spare_gate (
    .clk         (clk),
    .enable      ((!advance && push) || reset),
    .test_enable (test_mode),
    .gated_clk   (spare_clk)
  );

  always_ff @(posedge spare_clk)
    spare_result <= push_result;

  always_ff @(posedge clk) begin
    if (reset)
      delivered <= 1'b0;
    else
      delivered <= res_valid && res_ready;
  end

endmodule
