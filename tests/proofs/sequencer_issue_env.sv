// Sequencer outputs with pipe 0's issue left out in the cycle after a reset cycle

module sequencer_issue_env (
  input  logic        clk,
  input  logic        rst,
  input  logic        start,
  output logic        running,
  output logic        finish,
  output logic [35:0] read_addr,
  output logic        fma0_issue_used,
  output logic        fma0_negate_product,
  output logic        fma0_negate_addend,
  output logic        fma0_copysign,
  output logic        fma1_issue,
  output logic        fma1_negate_product,
  output logic        fma1_negate_addend,
  output logic        fma1_copysign,
  output logic        div_issue,
  output logic        div_sqrt,
  output logic [2:0]  write_enable,
  output logic [17:0] write_addr,
  output logic [8:0]  capture
);

  logic fma0_issue;
  logic after_reset;

  tile_sequencer u_sequencer (
    .clk                 (clk),
    .rst                 (rst),
    .start               (start),
    .running             (running),
    .finish              (finish),
    .read_addr           (read_addr),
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
    .write_addr          (write_addr),
    .capture             (capture)
  );

  always_ff @(posedge clk)
    after_reset <= rst;

  assign fma0_issue_used = fma0_issue && !after_reset;

endmodule
