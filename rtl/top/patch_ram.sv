// Patch buffer of 256 slots of twelve words in six single-port SRAMs

module patch_ram (
  input  logic         clk,
  input  logic         write,
  input  logic [1:0]   write_beat,
  input  logic [7:0]   write_slot,
  input  logic [127:0] write_data,
  input  logic         read,
  input  logic [7:0]   read_slot,
  output logic [383:0] read_data
);

  logic [5:0] write_ram;
  logic [7:0] address;

  // SRAMs 2k and 2k+1 take beat k
  assign write_ram[0] = write && write_beat == 2'd0;
  assign write_ram[1] = write && write_beat == 2'd0;
  assign write_ram[2] = write && write_beat == 2'd1;
  assign write_ram[3] = write && write_beat == 2'd1;
  assign write_ram[4] = write && write_beat == 2'd2;
  assign write_ram[5] = write && write_beat == 2'd2;

  assign address = write ? write_slot : read_slot;

  fakeram_256x64 u_ram0 (
    .rd_out  (read_data[63:0]),
    .addr_in (address),
    .we_in   (write_ram[0]),
    .wd_in   (write_data[63:0]),
    .clk     (clk),
    .ce_in   (write_ram[0] || read)
  );

  fakeram_256x64 u_ram1 (
    .rd_out  (read_data[127:64]),
    .addr_in (address),
    .we_in   (write_ram[1]),
    .wd_in   (write_data[127:64]),
    .clk     (clk),
    .ce_in   (write_ram[1] || read)
  );

  fakeram_256x64 u_ram2 (
    .rd_out  (read_data[191:128]),
    .addr_in (address),
    .we_in   (write_ram[2]),
    .wd_in   (write_data[63:0]),
    .clk     (clk),
    .ce_in   (write_ram[2] || read)
  );

  fakeram_256x64 u_ram3 (
    .rd_out  (read_data[255:192]),
    .addr_in (address),
    .we_in   (write_ram[3]),
    .wd_in   (write_data[127:64]),
    .clk     (clk),
    .ce_in   (write_ram[3] || read)
  );

  fakeram_256x64 u_ram4 (
    .rd_out  (read_data[319:256]),
    .addr_in (address),
    .we_in   (write_ram[4]),
    .wd_in   (write_data[63:0]),
    .clk     (clk),
    .ce_in   (write_ram[4] || read)
  );

  fakeram_256x64 u_ram5 (
    .rd_out  (read_data[383:320]),
    .addr_in (address),
    .we_in   (write_ram[5]),
    .wd_in   (write_data[127:64]),
    .clk     (clk),
    .ce_in   (write_ram[5] || read)
  );

endmodule
