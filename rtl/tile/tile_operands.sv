// Operand registers of the tile: ray words 0 to 6 and patch words 0 to 11

module tile_operands (
  input  logic             clk,
  input  logic             rst,
  input  logic             test_mode,
  input  logic             load,
  input  logic [607:0]     operands,
  input  logic [2:0]       write_enable,
  input  logic [2:0][5:0]  write_address,
  input  logic [2:0][31:0] write_data,
  output logic [18:0][31:0] word
);

  for (genvar i = 0; i < 19; i++) begin : g_word
    logic [2:0]  hit;
    logic [31:0] next_value;
    logic [31:0] value;
    logic        word_clk;

    for (genvar k = 0; k < 3; k++) begin : g_hit
      assign hit[k] = write_enable[k] && write_address[k] == 6'(16 + i);
    end

    // Load over W2 over W1 over W0
    always_comb begin
      if (load)
        next_value = operands[32*i +: 32];
      else if (hit[2])
        next_value = write_data[2];
      else if (hit[1])
        next_value = write_data[1];
      else
        next_value = write_data[0];
    end

    clock_gate u_gate (
      .clk         (clk),
      .enable      (load || |hit || rst),
      .test_enable (test_mode),
      .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk)
      value <= next_value;

    assign word[i] = value;
  end

endmodule
