// Register file r0 to r15 of the tile

module tile_regfile (
  input  logic             clk,
  input  logic             rst,
  input  logic             test_mode,
  input  logic [2:0]       write_enable,
  input  logic [2:0][5:0]  write_address,
  input  logic [2:0][31:0] write_data,
  input  logic [5:0][3:0]  read_index,
  output logic [5:0][31:0] read_data
);

  logic [15:0][31:0] entry;

  for (genvar i = 0; i < 16; i++) begin : g_entry
    logic [2:0]  hit;
    logic [31:0] next_value;
    logic [31:0] value;
    logic        entry_clk;

    for (genvar k = 0; k < 3; k++) begin : g_hit
      assign hit[k] = write_enable[k] && write_address[k] == 6'(i);
    end

    // W2 over W1 over W0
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
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk)
      value <= next_value;

    assign entry[i] = value;
  end

  // Read ports
  for (genvar p = 0; p < 6; p++) begin : g_read
    assign read_data[p] = entry[read_index[p]];
  end

endmodule
