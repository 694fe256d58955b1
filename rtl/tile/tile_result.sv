// Result unit of the tile
//
// The unit copies t, u and v of both roots from the write ports by the
// schedule's capture codes, and keeps t-max and the tag from the load. In the
// finish cycle it applies the hit rule and loads the result register, which
// is held until taken. The hit rule reads the capture registers, so the last
// capture must come at least one cycle before finish.

module tile_result (
  input  logic             clk,
  input  logic             rst,
  input  logic             test_mode,
  input  logic             load,
  input  logic [31:0]      t_max,
  input  logic [7:0]       tag,
  input  logic [2:0][31:0] write_data,
  input  logic [8:0]       capture,
  input  logic             finish,
  input  logic             result_take,
  output logic             idle,
  output logic             result_valid,
  output logic [7:0]       result_tag,
  output logic             result_hit,
  output logic [31:0]      result_t,
  output logic [31:0]      result_u,
  output logic [31:0]      result_v
);

  localparam logic [30:0] ONE_MAGNITUDE = 31'h3F80_0000;

  // Job constants
  logic        job_clk;
  logic [31:0] t_limit;

  clock_gate u_job_gate (
    .clk         (clk),
    .enable      (load || rst),
    .test_enable (test_mode),
    .gated_clk   (job_clk)
  );

  always_ff @(posedge job_clk) begin
    t_limit    <= t_max;
    result_tag <= tag;
  end

  // Root capture, codes 1 to 6 are u1, v1, t1, u2, v2, t2
  logic [5:0][31:0] captured;

  for (genvar j = 0; j < 6; j++) begin : g_capture
    logic [2:0]  hit;
    logic [31:0] next_value;
    logic [31:0] value;
    logic        capture_clk;

    for (genvar k = 0; k < 3; k++) begin : g_hit
      assign hit[k] = capture[3*k +: 3] == 3'(j + 1);
    end

    always_comb begin
      if (hit[2])
        next_value = write_data[2];
      else if (hit[1])
        next_value = write_data[1];
      else
        next_value = write_data[0];
    end

    clock_gate u_gate (
      .clk         (clk),
      .enable      (|hit || rst),
      .test_enable (test_mode),
      .gated_clk   (capture_clk)
    );

    always_ff @(posedge capture_clk)
      value <= next_value;

    assign captured[j] = value;
  end

  // Hit rule
  function automatic logic in_unit_interval(input logic [31:0] x);
    return x[30:0] == 31'h0 || (!x[31] && x[30:0] <= ONE_MAGNITUDE);
  endfunction

  logic       t_limit_nan;
  logic [1:0] root_valid;
  logic       choose_second;

  assign t_limit_nan = t_limit[30:23] == 8'hFF && t_limit[22:0] != 23'h0;

  for (genvar r = 0; r < 2; r++) begin : g_root
    logic [31:0] u;
    logic [31:0] v;
    logic [31:0] t;

    assign u = captured[3*r];
    assign v = captured[3*r + 1];
    assign t = captured[3*r + 2];

    // Sign-magnitude compares, so -0 equals +0 and a NaN t or t-max never passes
    assign root_valid[r] = !t[31] && t[30:0] != 31'h0 &&
                           !t_limit[31] && !t_limit_nan && t[30:0] <= t_limit[30:0] &&
                           in_unit_interval(u) && in_unit_interval(v);
  end

  assign choose_second = root_valid[1] && (!root_valid[0] || captured[5][30:0] < captured[2][30:0]);

  // Result register
  logic result_clk;

  clock_gate u_result_gate (
    .clk         (clk),
    .enable      (finish || rst),
    .test_enable (test_mode),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    result_hit <= |root_valid;
    if (!root_valid[0] && !root_valid[1]) begin
      result_u <= 32'h0;
      result_v <= 32'h0;
      result_t <= 32'h0;
    end else if (choose_second) begin
      result_u <= captured[3];
      result_v <= captured[4];
      result_t <= captured[5];
    end else begin
      result_u <= captured[0];
      result_v <= captured[1];
      result_t <= captured[2];
    end
  end

  // Job status
  always_ff @(posedge clk) begin
    if (rst)
      result_valid <= 1'b0;
    else if (finish)
      result_valid <= 1'b1;
    else if (result_take)
      result_valid <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (rst)
      idle <= 1'b1;
    else if (load)
      idle <= 1'b0;
    else if (result_take)
      idle <= 1'b1;
  end

endmodule
