// APB register block in the pclk domain. The bus signals are registered at
// the pins and every access completes with a registered pready, at the
// earliest two cycles after the access phase starts. A counter read raises a
// snapshot request to the core domain and completes from the holding register
// once the acknowledge arrives, or with PSLVERR if the core domain is seen in
// reset first.

module apb_regs #(
  parameter int NUM_TILES = 16
) (
  input  logic                 pclk,
  input  logic                 reset,
  input  logic                 port_reset,
  input  logic                 apb_psel,
  input  logic                 apb_penable,
  input  logic                 apb_pwrite,
  input  logic [11:0]          apb_paddr,
  /* verilator lint_off UNUSEDSIGNAL */
  // No register holds more bits than there are tiles
  input  logic [31:0]          apb_pwdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0]          apb_prdata,
  output logic                 apb_pready,
  output logic                 apb_pslverr,
  output logic                 enable,
  output logic [NUM_TILES-1:0] tile_disable,
  output logic                 snapshot_request,
  input  logic                 snapshot_acknowledge,
  input  logic [63:0]          snapshot,
  input  logic                 core_reset
);

  localparam logic [11:0] ADDRESS_CTRL             = 12'h000;
  localparam logic [11:0] ADDRESS_TILE_DISABLE     = 12'h004;
  localparam logic [11:0] ADDRESS_INFO             = 12'h008;
  localparam logic [11:0] ADDRESS_JOBS_ACCEPTED    = 12'h010;
  localparam logic [11:0] ADDRESS_RESULTS_RETURNED = 12'h014;

  logic        select_q;
  logic        enable_q;
  logic        write_q;
  logic [11:0] address_q;
  logic [NUM_TILES-1:0] write_data_q;
  logic        acknowledge_sync;
  logic        core_reset_sync;
  logic        access;
  logic        finished;
  logic        counter_wait;
  logic        start;
  logic        complete;
  logic        error;
  logic [31:0] read_data;
  logic        counter_read;

  // Bus registers
  always_ff @(posedge pclk) begin
    if (reset) begin
      select_q <= 1'b0;
      enable_q <= 1'b0;
    end else begin
      select_q <= apb_psel;
      enable_q <= apb_penable;
    end
  end

  always_ff @(posedge pclk) begin
    write_q      <= apb_pwrite;
    address_q    <= apb_paddr;
    write_data_q <= apb_pwdata[NUM_TILES-1:0];
  end

  // Core domain status
  sync_2ff u_acknowledge_sync (
    .clk (pclk),
    .d   (snapshot_acknowledge),
    .q   (acknowledge_sync)
  );

  sync_2ff u_core_reset_sync (
    .clk (pclk),
    .d   (core_reset),
    .q   (core_reset_sync)
  );

  // The registered access phase stays visible for a cycle after pready, so
  // a finished access is ignored until penable has been seen low.
  assign access = select_q && enable_q;
  assign start = access && !finished && !counter_wait;
  assign counter_read = !write_q && (address_q == ADDRESS_JOBS_ACCEPTED ||
                                     address_q == ADDRESS_RESULTS_RETURNED);

  // Decode
  always_comb begin
    complete = 1'b0;
    error = 1'b0;
    read_data = '0;

    if (start) begin
      complete = 1'b1;
      case (address_q)
        ADDRESS_CTRL:
          read_data = {31'd0, enable};
        ADDRESS_TILE_DISABLE: begin
          read_data = 32'(tile_disable);
          error = write_q && &write_data_q;
        end
        ADDRESS_INFO: begin
          read_data = {23'd0, core_reset_sync, 3'd0, 5'(NUM_TILES)};
          error = write_q;
        end
        ADDRESS_JOBS_ACCEPTED, ADDRESS_RESULTS_RETURNED: begin
          error = write_q || core_reset_sync;
          complete = error;
        end
        default:
          error = 1'b1;
      endcase
    end else if (counter_wait) begin
      error = core_reset_sync;
      complete = core_reset_sync || (snapshot_request && acknowledge_sync);
      if (address_q == ADDRESS_JOBS_ACCEPTED)
        read_data = snapshot[31:0];
      else
        read_data = snapshot[63:32];
    end

    if (error || write_q)
      read_data = '0;
  end

  // Access state
  always_ff @(posedge pclk) begin
    if (reset) begin
      finished         <= 1'b0;
      counter_wait     <= 1'b0;
      snapshot_request <= 1'b0;
    end else begin
      if (complete)
        finished <= 1'b1;
      else if (!access)
        finished <= 1'b0;

      if (start && counter_read && !error)
        counter_wait <= 1'b1;
      else if (complete)
        counter_wait <= 1'b0;

      // A new request waits for the previous acknowledge to fall
      if (complete)
        snapshot_request <= 1'b0;
      else if (counter_wait && !acknowledge_sync)
        snapshot_request <= 1'b1;
    end
  end

  always_ff @(posedge pclk) begin
    if (port_reset) begin
      apb_pready  <= 1'b0;
      apb_pslverr <= 1'b0;
    end else begin
      apb_pready  <= complete;
      apb_pslverr <= complete && error;
    end
  end

  always_ff @(posedge pclk) begin
    if (complete)
      apb_prdata <= read_data;
  end

  // Register writes
  always_ff @(posedge pclk) begin
    if (reset) begin
      enable       <= 1'b0;
      tile_disable <= '0;
    end else if (start && write_q && !error) begin
      if (address_q == ADDRESS_CTRL)
        enable <= write_data_q[0];
      if (address_q == ADDRESS_TILE_DISABLE)
        tile_disable <= write_data_q;
    end
  end

endmodule
