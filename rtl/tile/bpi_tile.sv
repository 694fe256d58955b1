// Garfish-BPI tile: one ray against one bilinear patch
//
// A load copies the ray, the patch and the tag into the operand registers,
// and the sequencer then runs the fixed schedule through two FMA pipes and the
// divide/square-root unit, which read and write the register space through
// six read ports and three write ports. The result unit captures both roots,
// applies the hit rule in the last schedule cycle and holds the result until
// it is taken. The tile clock runs only while a job or a result is held.

module bpi_tile (
  input  logic         core_clk,
  input  logic         tile_rst_n,
  input  logic         wake,
  input  logic         load,
  input  logic [607:0] operands,
  input  logic [7:0]   tag,
  output logic         idle,
  output logic         result_valid,
  input  logic         result_take,
  output logic [7:0]   result_tag,
  output logic         result_hit,
  output logic [31:0]  result_t,
  output logic [31:0]  result_u,
  output logic [31:0]  result_v,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out
);

  // Reset and root clock gate
  logic rst;
  logic running;
  logic tile_clk;

  always_ff @(posedge core_clk)
    rst <= !tile_rst_n;

  clock_gate u_root_gate (
    .clk         (core_clk),
    .enable      (wake || load || running || result_valid || rst),
    .test_enable (test_mode),
    .gated_clk   (tile_clk)
  );

  // Sequencer
  logic             finish;
  logic [5:0][5:0]  read_address;
  logic             fma0_issue;
  logic             fma0_negate_product;
  logic             fma0_negate_addend;
  logic             fma0_copysign;
  logic             fma1_issue;
  logic             fma1_negate_product;
  logic             fma1_negate_addend;
  logic             fma1_copysign;
  logic             div_issue;
  logic             div_sqrt;
  logic [2:0]       write_enable;
  logic [2:0][5:0]  write_address;
  logic [8:0]       capture;

  tile_sequencer u_sequencer (
    .clk                 (tile_clk),
    .rst                 (rst),
    .start               (load),
    .running             (running),
    .finish              (finish),
    .read_addr           (read_address),
    .fma0_issue          (fma0_issue),
    .fma0_negate_product (fma0_negate_product),
    .fma0_negate_addend  (fma0_negate_addend),
    .fma0_copysign       (fma0_copysign),
    .fma1_issue          (fma1_issue),
    .fma1_negate_product (fma1_negate_product),
    .fma1_negate_addend  (fma1_negate_addend),
    .fma1_copysign       (fma1_copysign),
    .div_issue           (div_issue),
    .div_sqrt            (div_sqrt),
    .write_enable        (write_enable),
    .write_addr          (write_address),
    .capture             (capture)
  );

  // Register space
  logic [2:0][31:0]  write_data;
  logic [5:0][3:0]   register_index;
  logic [5:0][31:0]  register_value;
  logic [18:0][31:0] operand_word;
  logic [5:0][31:0]  read_value;

  for (genvar p = 0; p < 6; p++) begin : g_index
    assign register_index[p] = read_address[p][3:0];
  end

  tile_regfile u_regfile (
    .clk           (tile_clk),
    .rst           (rst),
    .test_mode     (test_mode),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data),
    .read_index    (register_index),
    .read_data     (register_value)
  );

  tile_operands u_operands (
    .clk           (tile_clk),
    .rst           (rst),
    .test_mode     (test_mode),
    .load          (load),
    .operands      (operands),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data),
    .word          (operand_word)
  );

  for (genvar p = 0; p < 6; p++) begin : g_read_port
    tile_read_port u_read_port (
      .address        (read_address[p]),
      .register_value (register_value[p]),
      .operand_word   (operand_word),
      .write_enable   (write_enable),
      .write_address  (write_address),
      .write_data     (write_data),
      .value          (read_value[p])
    );
  end

  // Arithmetic units
  // The schedule times every write, so the units' valid and busy outputs are
  // left open here.
  /* verilator lint_off PINCONNECTEMPTY */
  fp32_fma u_fma0 (
    .clk            (tile_clk),
    .rst            (rst),
    .test_mode      (test_mode),
    .issue          (fma0_issue),
    .a              (read_value[0]),
    .b              (read_value[1]),
    .c              (read_value[2]),
    .negate_product (fma0_negate_product),
    .negate_addend  (fma0_negate_addend),
    .copysign       (fma0_copysign),
    .result_valid   (),
    .result         (write_data[0])
  );

  fp32_fma u_fma1 (
    .clk            (tile_clk),
    .rst            (rst),
    .test_mode      (test_mode),
    .issue          (fma1_issue),
    .a              (read_value[3]),
    .b              (read_value[4]),
    .c              (read_value[5]),
    .negate_product (fma1_negate_product),
    .negate_addend  (fma1_negate_addend),
    .copysign       (fma1_copysign),
    .result_valid   (),
    .result         (write_data[1])
  );

  fp32_divsqrt u_divsqrt (
    .clk          (tile_clk),
    .rst          (rst),
    .test_mode    (test_mode),
    .issue        (div_issue),
    .sqrt         (div_sqrt),
    .a            (read_value[3]),
    .b            (read_value[4]),
    .busy         (),
    .result_valid (),
    .result       (write_data[2])
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // Result
  tile_result u_result (
    .clk          (tile_clk),
    .rst          (rst),
    .test_mode    (test_mode),
    .load         (load),
    .t_max        (operands[223:192]),
    .tag          (tag),
    .write_data   (write_data),
    .capture      (capture),
    .finish       (finish),
    .result_take  (result_take),
    .idle         (idle),
    .result_valid (result_valid),
    .result_tag   (result_tag),
    .result_hit   (result_hit),
    .result_t     (result_t),
    .result_u     (result_u),
    .result_v     (result_v)
  );

  // Scan chains are stitched in the layout.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [4:0] scan_unused;
  assign scan_unused = {scan_en, scan_in};
  /* verilator lint_on UNUSEDSIGNAL */

  assign scan_out = 4'b0000;

endmodule
