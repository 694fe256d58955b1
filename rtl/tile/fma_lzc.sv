// Leading zero count

module fma_lzc #(
  parameter int WIDTH = 76,
  parameter int COUNT_WIDTH = 7
) (
  input  logic [WIDTH-1:0]       value,
  output logic [COUNT_WIDTH-1:0] count,
  output logic                   zero
);

  localparam int PADDED = 1 << COUNT_WIDTH;

  logic [PADDED-1:0] padded;

  assign padded = {value, {(PADDED - WIDTH){1'b0}}};

  // tree of pairs, level l holds groups of 2^(l+1) bits
  for (genvar l = 0; l < COUNT_WIDTH; l++) begin : g_level
    localparam int GROUPS = PADDED >> (l + 1);
    logic [GROUPS-1:0] empty;
    logic [l:0]        counts [GROUPS];

    for (genvar g = 0; g < GROUPS; g++) begin : g_group
      if (l == 0) begin : g_leaf
        assign empty[g] = ~padded[2*g+1] & ~padded[2*g];
        assign counts[g] = ~padded[2*g+1];
      end else begin : g_node
        logic high_empty;
        logic [l-1:0] high_count;
        logic [l-1:0] low_count;
        assign high_empty = g_level[l-1].empty[2*g+1];
        assign high_count = g_level[l-1].counts[2*g+1];
        assign low_count = g_level[l-1].counts[2*g];
        assign empty[g] = high_empty & g_level[l-1].empty[2*g];
        assign counts[g] = high_empty ? {1'b1, low_count} : {1'b0, high_count};
      end
    end
  end

  assign count = g_level[COUNT_WIDTH-1].counts[0];
  assign zero = g_level[COUNT_WIDTH-1].empty[0];

endmodule
