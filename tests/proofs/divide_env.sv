// Divide unit with issues spaced as the schedule spaces them

module divide_env (
  input  logic        clk,
  input  logic        rst,
  input  logic        issue_request,
  input  logic        sqrt,
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic        busy,
  output logic        result_valid,
  output logic [31:0] result
);

  // An issue is let through only in the last cycle of the one before or later.
  logic [3:0] remaining;
  logic       issue;

  assign issue = issue_request && remaining == 4'd0;

  always_ff @(posedge clk) begin
    if (rst)
      remaining <= 4'd0;
    else if (issue)
      remaining <= 4'd8;
    else if (remaining != 4'd0)
      remaining <= remaining - 4'd1;
  end

  fp32_divsqrt u_divsqrt (
    .clk          (clk),
    .rst          (rst),
    .test_mode    (1'b0),
    .issue        (issue),
    .sqrt         (sqrt),
    .a            (a),
    .b            (b),
    .busy         (busy),
    .result_valid (result_valid),
    .result       (result)
  );

endmodule
