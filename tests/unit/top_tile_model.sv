// Behavioural stand-in for the tile in the top's unit tests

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

  int   latency = 150;
  int   remaining;
  int   protocol_errors = 0;
  logic running;
  logic wake_before;

  initial begin
    void'($value$plusargs("tile_latency=%d", latency));
  end

  always_ff @(posedge core_clk) begin
    wake_before <= wake;
    if (!tile_rst_n) begin
      idle <= 1'b1;
      running <= 1'b0;
      result_valid <= 1'b0;
    end else begin
      if (load) begin
        if (!idle || running || result_valid || !wake_before) begin
          protocol_errors <= protocol_errors + 1;
          $display("tile %m: load without wake or while busy");
        end
        idle <= 1'b0;
        running <= 1'b1;
        remaining <= latency;
        result_tag <= tag;
        result_hit <= tag[0];
        result_t <= operands[255:224];
        result_u <= operands[607:576];
        result_v <= operands[31:0];
      end else if (running) begin
        remaining <= remaining - 1;
        if (remaining == 1) begin
          running <= 1'b0;
          result_valid <= 1'b1;
        end
      end
      if (result_take) begin
        if (!result_valid) begin
          protocol_errors <= protocol_errors + 1;
          $display("tile %m: take without a result");
        end
        result_valid <= 1'b0;
        idle <= 1'b1;
      end
    end
  end

  assign scan_out = scan_en && test_mode ? scan_in : 4'd0;

endmodule
