// The schedule never reads the divide unit while it is busy

module divide_spacing_check (
  input  logic clk,
  input  logic rst,
  input  logic start,
  output logic bad
);

  logic div_issue;

  tile_sequencer u_sequencer (
    .clk                 (clk),
    .rst                 (rst),
    .start               (start),
    .running             (),
    .finish              (),
    .read_addr           (),
    .fma0_issue          (),
    .fma0_negate_product (),
    .fma0_negate_addend  (),
    .fma0_copysign       (),
    .fma1_issue          (),
    .fma1_negate_product (),
    .fma1_negate_addend  (),
    .fma1_copysign       (),
    .div_issue           (div_issue),
    .div_sqrt            (),
    .write_enable        (),
    .write_addr          (),
    .capture             ()
  );

  // Same count as the divide unit's environment
  logic [3:0] remaining;

  always_ff @(posedge clk) begin
    if (rst)
      remaining <= 4'd0;
    else if (div_issue)
      remaining <= 4'd8;
    else if (remaining != 4'd0)
      remaining <= remaining - 4'd1;
  end

  assign bad = div_issue && remaining != 4'd0;

endmodule
