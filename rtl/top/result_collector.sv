// Result collector of one half. A slot passes the outer tiles into the
// re-timing register and the inner tiles into the centre register, and the
// first tile on its way with a result takes it if it is empty. Takes are
// decided a cycle ahead from registered state, so result_take and every slot
// select come from flops. A tile whose result has waited PATIENCE cycles can
// become the holder, one at a time in round-robin order, and no tile outside
// the holder inserts until it has been served.

module result_collector #(
  parameter int TILES = 8,
  parameter int INNER = 4,
  parameter int WIDTH = 105
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             test_mode,
  input  logic [TILES-1:0] tile_idle,
  input  logic [TILES-1:0] tile_result_valid,
  input  logic [WIDTH-1:0] tile_result [TILES],
  output logic [TILES-1:0] tile_result_take,
  output logic [TILES-1:0] idle_seen,
  output logic             result_valid,
  output logic [WIDTH-1:0] result,
  input  logic             result_pop
);

  localparam int OUTER       = TILES - INNER;
  localparam int PATIENCE    = 2 * TILES;
  localparam int COUNT_WIDTH = $clog2(PATIENCE + 1);
  localparam int INDEX_WIDTH = $clog2(TILES);

  logic [OUTER-1:0]       idle_retime;
  logic [TILES-1:0]       allowed;
  logic [TILES-1:1]       blocked;
  logic                   retime_valid;
  logic                   centre_valid;
  logic [WIDTH-1:0]       retime_data;
  logic [WIDTH-1:0]       centre_data;
  logic [WIDTH-1:0]       outer_slot;
  logic [WIDTH-1:0]       inner_slot;
  logic                   retime_valid_next;
  logic [TILES-1:0]       take_next;
  logic                   outer_take;
  logic                   inner_take;
  logic                   centre_load;
  logic                   retime_clk;
  logic                   centre_clk;
  logic [TILES-1:0]       waited;
  logic [TILES-1:0]       candidate;
  logic                   holder_valid;
  logic                   holder_valid_next;
  logic [INDEX_WIDTH-1:0] holder;
  logic [INDEX_WIDTH-1:0] holder_next;
  logic [INDEX_WIDTH-1:0] last_holder;
  logic [INDEX_WIDTH-1:0] search_start;

  // Status return
  always_ff @(posedge clk) begin
    if (reset) begin
      idle_retime <= '0;
      idle_seen   <= '0;
    end else begin
      idle_retime <= tile_idle[TILES-1:INNER];
      idle_seen   <= {idle_retime, tile_idle[INNER-1:0]};
    end
  end

  // Takes for the next cycle, so that result_take comes from a flop. The
  // centre counts as free only if it is empty and not loading now, which
  // keeps the arbiter's pop out of this path.
  assign allowed = tile_result_valid & ~tile_result_take & ~{blocked, 1'b0};
  assign retime_valid_next = outer_take || (retime_valid && centre_valid);

  always_comb begin
    logic free;

    free = !retime_valid_next;
    for (int j = TILES - 1; j >= INNER; j--) begin
      take_next[j] = allowed[j] && free;
      free = free && !allowed[j];
    end

    free = !retime_valid_next && !centre_valid && !centre_load;
    for (int i = INNER - 1; i >= 0; i--) begin
      take_next[i] = allowed[i] && free;
      free = free && !allowed[i];
    end
  end

  always_ff @(posedge clk) begin
    if (reset)
      tile_result_take <= '0;
    else
      tile_result_take <= take_next;
  end

  // Passing slot
  always_comb begin
    outer_slot = tile_result[TILES-1];
    for (int j = TILES - 2; j >= INNER; j--)
      if (tile_result_take[j])
        outer_slot = tile_result[j];

    inner_slot = retime_data;
    for (int i = INNER - 1; i >= 0; i--)
      if (tile_result_take[i])
        inner_slot = tile_result[i];
  end

  assign outer_take  = tile_result_take[TILES-1:INNER] != '0;
  assign inner_take  = tile_result_take[INNER-1:0] != '0;
  assign centre_load = !centre_valid && (retime_valid || inner_take);

  // Slot registers
  always_ff @(posedge clk) begin
    if (reset) begin
      retime_valid <= 1'b0;
      centre_valid <= 1'b0;
    end else begin
      retime_valid <= retime_valid_next;
      centre_valid <= centre_load || (centre_valid && !result_pop);
    end
  end

  clock_gate u_retime_gate (
    .clk         (clk),
    .enable      (outer_take || reset),
    .test_enable (test_mode),
    .gated_clk   (retime_clk)
  );

  always_ff @(posedge retime_clk)
    retime_data <= outer_slot;

  clock_gate u_centre_gate (
    .clk         (clk),
    .enable      (centre_load || reset),
    .test_enable (test_mode),
    .gated_clk   (centre_clk)
  );

  always_ff @(posedge centre_clk)
    centre_data <= inner_slot;

  assign result_valid = centre_valid;
  assign result = centre_data;

  // Waiting time of each result
  for (genvar j = 0; j < TILES; j++) begin : g_wait
    logic [COUNT_WIDTH-1:0] wait_count;

    always_ff @(posedge clk) begin
      if (reset || !tile_result_valid[j] || tile_result_take[j])
        wait_count <= '0;
      else if (wait_count != COUNT_WIDTH'(PATIENCE))
        wait_count <= wait_count + COUNT_WIDTH'(1);
    end

    assign waited[j] = wait_count == COUNT_WIDTH'(PATIENCE);
  end

  // Holder, kept until its take, then the next candidate after it. Only
  // local flops feed this, not the tiles' outputs.
  assign candidate = waited & ~tile_result_take;
  assign search_start = holder_valid ? holder : last_holder;

  always_comb begin
    holder_valid_next = holder_valid && !tile_result_take[holder];
    holder_next = holder;
    if (!holder_valid_next) begin
      for (int k = TILES; k >= 1; k--) begin
        for (int j = 0; j < TILES; j++) begin
          if (candidate[j] && j == (int'(search_start) + k) % TILES) begin
            holder_valid_next = 1'b1;
            holder_next = INDEX_WIDTH'(j);
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      holder_valid <= 1'b0;
      holder       <= '0;
      last_holder  <= '0;
      blocked      <= '0;
    end else begin
      holder_valid <= holder_valid_next;
      holder       <= holder_next;
      if (holder_valid)
        last_holder <= holder;
      for (int j = 1; j < TILES; j++)
        blocked[j] <= holder_valid_next && j > int'(holder_next);
    end
  end

endmodule
