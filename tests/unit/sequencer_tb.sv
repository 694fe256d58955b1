// Sequencer trace for the schedule comparison

module sequencer_tb;

  logic        clk = 1'b0;
  logic        rst;
  logic        start;
  logic        running;
  logic        finish;
  logic [35:0] read_addr;
  logic        fma0_issue;
  logic        fma0_negate_product;
  logic        fma0_negate_addend;
  logic        fma0_copysign;
  logic        fma1_issue;
  logic        fma1_negate_product;
  logic        fma1_negate_addend;
  logic        fma1_copysign;
  logic        div_issue;
  logic        div_sqrt;
  logic [2:0]  write_enable;
  logic [17:0] write_addr;
  logic [8:0]  capture;

  int job_cycle = -1;

  tile_sequencer u_sequencer (.*);

  always #5 clk = ~clk;

  // cycle count from the start of each job
  always @(posedge clk) begin
    if (rst)
      job_cycle <= -1;
    else if (start)
      job_cycle <= 0;
    else if (job_cycle >= 0)
      job_cycle <= job_cycle + 1;
  end

  always @(negedge clk) begin
    if (job_cycle >= 0)
      $write("job %0d ", job_cycle);
    else
      $write("idle ");
    $display("%h %h %h %h %h %h %h", running, finish, read_addr,
             {fma0_issue, fma0_negate_product, fma0_negate_addend, fma0_copysign,
              fma1_issue, fma1_negate_product, fma1_negate_addend, fma1_copysign,
              div_issue, div_sqrt},
             write_enable, write_addr, capture);
  end

  // two jobs back to back, then a job cut short by reset
  initial begin
    rst = 1'b1;
    start = 1'b0;
    repeat (3) @(negedge clk);
    rst = 1'b0;
    repeat (4) @(negedge clk);
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;
    wait (finish);
    repeat (2) @(negedge clk);
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;
    repeat (150) @(negedge clk);
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;
    repeat (60) @(negedge clk);
    rst = 1'b1;
    @(negedge clk);
    rst = 1'b0;
    repeat (10) @(negedge clk);
    $finish;
  end

endmodule
