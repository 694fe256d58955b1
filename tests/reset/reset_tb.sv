// Four-state reset bench: no control output of the top is unknown after reset

module reset_tb;

  localparam int CORE_RESET_CYCLES = 40;
  localparam int APB_RESET_CYCLES  = 4;
  localparam int IDLE_CYCLES       = 400;
  // Port flops take the reset at the third edge (E2) after the pin falls
  localparam int SETTLE_EDGES      = 4;
  localparam int SHOWN             = 10;

  logic         core_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         pclk = 1'b0;
  logic         presetn = 1'b0;
  logic         job_valid;
  wire          job_ready;
  logic [223:0] job_ray;
  logic [7:0]   job_tag;
  logic [7:0]   job_slot;
  wire          res_valid;
  logic         res_ready;
  wire  [7:0]   res_tag;
  wire          res_hit;
  wire  [31:0]  res_t;
  wire  [31:0]  res_u;
  wire  [31:0]  res_v;
  logic         fill_valid;
  wire          fill_ready;
  logic [7:0]   fill_slot;
  logic [1:0]   fill_beat;
  logic [127:0] fill_data;
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [11:0]  apb_paddr;
  logic [31:0]  apb_pwdata;
  wire  [31:0]  apb_prdata;
  wire          apb_pready;
  wire          apb_pslverr;
  logic         scan_en;
  logic         test_mode;
  logic [10:0]  scan_in;
  wire  [10:0]  scan_out;

  bit unknown_inputs;
  int core_edges;
  int pclk_edges;
  int errors;
  int checks;

  garfish_bpi dut (.*);

  always #0.5555ns core_clk = ~core_clk;

  initial begin
    #3.3ns;
    forever #5ns pclk = ~pclk;
  end

  // With +inputs=x every input but the clocks and resets is X during the
  // reset, and the data inputs stay X after it.
  task automatic drive_inputs(bit in_reset);
    logic control;
    logic data;

    control = unknown_inputs && in_reset ? 1'bx : 1'b0;
    data = unknown_inputs ? 1'bx : 1'b0;
    job_valid   = control;
    res_ready   = unknown_inputs && in_reset ? 1'bx : 1'b1;
    fill_valid  = control;
    apb_psel    = control;
    apb_penable = control;
    scan_en     = control;
    test_mode   = control;
    job_ray     = {224{data}};
    job_tag     = {8{data}};
    job_slot    = {8{data}};
    fill_slot   = {8{data}};
    fill_beat   = {2{data}};
    fill_data   = {128{data}};
    apb_pwrite  = data;
    apb_paddr   = {12{data}};
    apb_pwdata  = {32{data}};
    scan_in     = {11{data}};
  endtask

  task automatic report(string name, int edge_count, logic [31:0] value);
    checks++;
    if (!$isunknown(value))
      return;
    errors++;
    if (errors <= SHOWN)
      $display("%s is %h at edge %0d (%0.3f ns)", name, value, edge_count, $realtime / 1ns);
  endtask

  // Checks, half a cycle after each rising edge
  always @(negedge core_clk) begin
    if (core_edges >= SETTLE_EDGES) begin
      report("job_ready", core_edges, job_ready);
      report("fill_ready", core_edges, fill_ready);
      report("res_valid", core_edges, res_valid);
      report("scan_out", core_edges, scan_out);
      if (res_valid === 1'b1)
        report("result", core_edges, {res_tag, res_hit} ^ res_t ^ res_u ^ res_v);
    end
  end

  always @(negedge pclk) begin
    if (pclk_edges >= SETTLE_EDGES) begin
      report("apb_pready", pclk_edges, apb_pready);
      report("apb_pslverr", pclk_edges, apb_pslverr);
      if (apb_pready === 1'b1)
        report("apb_prdata", pclk_edges, apb_prdata);
    end
  end

  always @(posedge core_clk)
    core_edges++;

  always @(posedge pclk)
    pclk_edges++;

  // APB access with its wait states
  task automatic access(logic write, logic [11:0] address, logic [31:0] value);
    @(posedge pclk);
    apb_psel   <= 1'b1;
    apb_pwrite <= write;
    apb_paddr  <= address;
    apb_pwdata <= value;
    @(posedge pclk);
    apb_penable <= 1'b1;
    for (int wait_cycles = 0; apb_pready !== 1'b1; wait_cycles++) begin
      if (wait_cycles > 50) begin
        errors++;
        $display("access to %h: no apb_pready", address);
        break;
      end
      @(posedge pclk);
    end
    apb_psel    <= 1'b0;
    apb_penable <= 1'b0;
  endtask

  initial begin
    unknown_inputs = $test$plusargs("inputs=x");
    drive_inputs(1'b1);

    // Both resets from time 0, each for its minimum low time
    fork
      begin
        wait (core_edges >= CORE_RESET_CYCLES && pclk_edges >= 3);
        #0.2ns core_rst_n = 1'b1;
      end
      begin
        wait (pclk_edges >= APB_RESET_CYCLES);
        #1ns presetn = 1'b1;
      end
    join
    drive_inputs(1'b0);

    repeat (IDLE_CYCLES)
      @(posedge core_clk);

    // ENABLE lets the queue state reach job_ready
    access(1'b1, 12'h000, 32'h1);
    repeat (IDLE_CYCLES / 4)
      @(posedge core_clk);
    access(1'b0, 12'h008, '0);
    access(1'b0, 12'h000, '0);
    repeat (4)
      @(posedge pclk);

    if (errors == 0)
      $display("RESET PASS %0d checks, inputs %s", checks, unknown_inputs ? "X" : "idle");
    else
      $fatal(1, "RESET FAIL %0d of %0d checks unknown", errors, checks);
    $finish;
  end

endmodule
