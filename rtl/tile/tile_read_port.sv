// One read port of the tile's register space, with write bypass

module tile_read_port (
  input  logic [5:0]        address,
  input  logic [31:0]       register_value,
  input  logic [18:0][31:0] operand_word,
  input  logic [2:0]        write_enable,
  input  logic [2:0][5:0]   write_address,
  input  logic [2:0][31:0]  write_data,
  output logic [31:0]       value
);

  logic [31:0] register_part;
  logic [31:0] operand_part;
  logic [31:0] constant_part;
  logic [31:0] stored;

  // Stored word
  assign register_part = address[5:4] == 2'b00 ? register_value : 32'h0;

  always_comb begin
    operand_part = 32'h0;
    for (int k = 0; k < 19; k++)
      operand_part |= operand_word[k] & {32{address == 6'(16 + k)}};
  end

  // Constants, +0.0 at 40 and at unused addresses
  always_comb begin
    case (address)
      6'd41:   constant_part = 32'h8000_0000;
      6'd42:   constant_part = 32'h3F80_0000;
      6'd43:   constant_part = 32'h4000_0000;
      6'd44:   constant_part = 32'h4080_0000;
      6'd45:   constant_part = 32'h3F00_0000;
      default: constant_part = 32'h0;
    endcase
  end

  assign stored = register_part | operand_part | constant_part;

  // Bypass, W2 over W1 over W0
  logic [2:0]  bypass;
  logic [31:0] bypass_data;

  // A write outside addresses 0 to 34 stores nothing, so it is not bypassed either.
  for (genvar k = 0; k < 3; k++) begin : g_bypass
    assign bypass[k] = write_enable[k] && write_address[k] <= 6'd34 && write_address[k] == address;
  end

  always_comb begin
    if (bypass[2])
      bypass_data = write_data[2];
    else if (bypass[1])
      bypass_data = write_data[1];
    else
      bypass_data = write_data[0];
  end

  assign value = |bypass ? bypass_data : stored;

endmodule
