// Garfish-BPI top. Jobs enter a four-entry queue, the dispatcher reads the
// patch for the head job from the patch buffer and launches ray and patch on
// the spine of the half that holds the chosen tile. Results come back through
// one collector per half and an arbiter that alternates between the halves.
// The APB register block runs on pclk and reaches the core domain only through
// synchronizers.

module garfish_bpi #(
  parameter int NUM_TILES = 16
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         pclk,
  input  logic         presetn,

  input  logic         job_valid,
  output logic         job_ready,
  input  logic [223:0] job_ray,
  input  logic [7:0]   job_tag,
  input  logic [7:0]   job_slot,

  output logic         res_valid,
  input  logic         res_ready,
  output logic [7:0]   res_tag,
  output logic         res_hit,
  output logic [31:0]  res_t,
  output logic [31:0]  res_u,
  output logic [31:0]  res_v,

  input  logic         fill_valid,
  output logic         fill_ready,
  input  logic [7:0]   fill_slot,
  input  logic [1:0]   fill_beat,
  input  logic [127:0] fill_data,

  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  input  logic         scan_en,
  input  logic         test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  // Chains 8 to 10 pass no tile
  input  logic [10:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [10:0]  scan_out
);

  localparam int HALF   = NUM_TILES / 2;
  localparam int INNER  = 4;
  localparam int RESULT = 105;

  logic                 core_port_reset;
  logic                 core_reset;
  logic                 apb_port_reset;
  logic                 apb_reset;
  logic                 enable_apb;
  logic [NUM_TILES-1:0] tile_disable_apb;
  logic                 enable_core;
  logic [NUM_TILES-1:0] tile_disable_core;
  logic                 snapshot_request;
  logic                 snapshot_acknowledge;
  logic [63:0]          snapshot;
  logic                 job_accepted;
  logic                 result_delivered;
  logic                 head_valid;
  logic [223:0]         head_ray;
  logic [7:0]           head_tag;
  logic [7:0]           head_slot;
  logic                 pop;
  logic                 fill_write;
  logic [1:0]           fill_write_beat;
  logic [7:0]           fill_write_slot;
  logic [127:0]         fill_write_data;
  logic                 read_pending_next;
  logic                 ram_read;
  logic [7:0]           ram_read_slot;
  logic [383:0]         ram_read_data;
  logic                 launching;
  logic [NUM_TILES-1:0] selected;
  logic [NUM_TILES-1:0] idle_seen;
  logic [NUM_TILES-1:0] tile_wake;
  logic [NUM_TILES-1:0] tile_load;
  logic [NUM_TILES-1:0] tile_reset_n;
  logic [NUM_TILES-1:0] tile_idle;
  logic [NUM_TILES-1:0] tile_result_valid;
  logic [NUM_TILES-1:0] tile_result_take;
  logic [RESULT-1:0]    tile_result [NUM_TILES];
  logic [607:0]         operands [2][2];
  logic [7:0]           tag [2][2];
  logic [1:0]           half_valid;
  logic [RESULT-1:0]    half_result [2];
  logic [1:0]           half_pop;
  logic [RESULT-1:0]    res_result;
  logic [3:0]           chain [NUM_TILES+2];

  // Resets
  reset_sync u_core_reset (
    .clk        (core_clk),
    .reset_n    (core_rst_n),
    .port_reset (core_port_reset),
    .reset      (core_reset)
  );

  reset_sync u_apb_reset (
    .clk        (pclk),
    .reset_n    (presetn),
    .port_reset (apb_port_reset),
    .reset      (apb_reset)
  );

  // Register block
  apb_regs #(
    .NUM_TILES (NUM_TILES)
  ) u_apb_regs (
    .pclk                 (pclk),
    .reset                (apb_reset),
    .port_reset           (apb_port_reset),
    .apb_psel             (apb_psel),
    .apb_penable          (apb_penable),
    .apb_pwrite           (apb_pwrite),
    .apb_paddr            (apb_paddr),
    .apb_pwdata           (apb_pwdata),
    .apb_prdata           (apb_prdata),
    .apb_pready           (apb_pready),
    .apb_pslverr          (apb_pslverr),
    .enable               (enable_apb),
    .tile_disable         (tile_disable_apb),
    .snapshot_request     (snapshot_request),
    .snapshot_acknowledge (snapshot_acknowledge),
    .snapshot             (snapshot),
    .core_reset           (core_reset)
  );

  // Each bit crosses on its own, and a mix of old and new bits only delays dispatch
  sync_2ff #(
    .WIDTH (NUM_TILES + 1)
  ) u_control_sync (
    .clk (core_clk),
    .d   ({enable_apb, tile_disable_apb}),
    .q   ({enable_core, tile_disable_core})
  );

  counter_snapshot u_counters (
    .clk              (core_clk),
    .reset            (core_reset),
    .test_mode        (test_mode),
    .job_accepted     (job_accepted),
    .result_delivered (result_delivered),
    .request          (snapshot_request),
    .acknowledge      (snapshot_acknowledge),
    .snapshot         (snapshot)
  );

  // Jobs
  job_queue u_job_queue (
    .clk        (core_clk),
    .reset      (core_reset),
    .port_reset (core_port_reset),
    .test_mode  (test_mode),
    .enable     (enable_core),
    .job_valid  (job_valid),
    .job_ready  (job_ready),
    .job_ray    (job_ray),
    .job_tag    (job_tag),
    .job_slot   (job_slot),
    .accepted   (job_accepted),
    .head_valid (head_valid),
    .head_ray   (head_ray),
    .head_tag   (head_tag),
    .head_slot  (head_slot),
    .pop        (pop)
  );

  dispatcher #(
    .NUM_TILES (NUM_TILES)
  ) u_dispatcher (
    .clk               (core_clk),
    .reset             (core_reset),
    .head_valid        (head_valid),
    .head_slot         (head_slot),
    .pop               (pop),
    .tile_idle         (idle_seen),
    .tile_disable      (tile_disable_core),
    .fill_write        (fill_write),
    .read_pending_next (read_pending_next),
    .ram_read          (ram_read),
    .ram_read_slot     (ram_read_slot),
    .launching         (launching),
    .selected          (selected)
  );

  // Patch buffer
  fill_port u_fill_port (
    .clk               (core_clk),
    .reset             (core_reset),
    .port_reset        (core_port_reset),
    .test_mode         (test_mode),
    .fill_valid        (fill_valid),
    .fill_ready        (fill_ready),
    .fill_slot         (fill_slot),
    .fill_beat         (fill_beat),
    .fill_data         (fill_data),
    .read_pending_next (read_pending_next),
    .write             (fill_write),
    .write_beat        (fill_write_beat),
    .write_slot        (fill_write_slot),
    .write_data        (fill_write_data)
  );

  patch_ram u_patch_ram (
    .clk        (core_clk),
    .write      (fill_write),
    .write_beat (fill_write_beat),
    .write_slot (fill_write_slot),
    .write_data (fill_write_data),
    .read       (ram_read),
    .read_slot  (ram_read_slot),
    .read_data  (ram_read_data)
  );

  // Halves: 0 west (tiles 0 to HALF-1), 1 east, both numbered from the centre
  for (genvar h = 0; h < 2; h++) begin : g_half
    localparam int FIRST = h * HALF;

    logic [HALF-1:0]   wake_next;
    logic [HALF-1:0]   load_next;
    logic [RESULT-1:0] result [HALF];

    assign wake_next = ram_read ? selected[FIRST +: HALF] : '0;
    assign load_next = launching ? selected[FIRST +: HALF] : '0;

    job_spine #(
      .TILES (HALF),
      .INNER (INNER)
    ) u_spine (
      .clk            (core_clk),
      .reset          (core_reset),
      .test_mode      (test_mode),
      .wake_next      (wake_next),
      .load_next      (load_next),
      .operands       ({ram_read_data, head_ray}),
      .tag            (head_tag),
      .tile_wake      (tile_wake[FIRST +: HALF]),
      .tile_load      (tile_load[FIRST +: HALF]),
      .tile_reset_n   (tile_reset_n[FIRST +: HALF]),
      .inner_operands (operands[h][0]),
      .inner_tag      (tag[h][0]),
      .outer_operands (operands[h][1]),
      .outer_tag      (tag[h][1])
    );

    for (genvar i = 0; i < HALF; i++) begin : g_result
      assign result[i] = tile_result[FIRST + i];
    end

    result_collector #(
      .TILES (HALF),
      .INNER (INNER),
      .WIDTH (RESULT)
    ) u_collector (
      .clk               (core_clk),
      .reset             (core_reset),
      .test_mode         (test_mode),
      .tile_idle         (tile_idle[FIRST +: HALF]),
      .tile_result_valid (tile_result_valid[FIRST +: HALF]),
      .tile_result       (result),
      .tile_result_take  (tile_result_take[FIRST +: HALF]),
      .idle_seen         (idle_seen[FIRST +: HALF]),
      .result_valid      (half_valid[h]),
      .result            (half_result[h]),
      .result_pop        (half_pop[h])
    );

    // Scan chains 4h to 4h+3 run from the centre outward
    assign chain[FIRST + h] = scan_in[4*h +: 4];
    assign scan_out[4*h +: 4] = chain[FIRST + h + HALF];
  end

  // Tiles
  for (genvar i = 0; i < NUM_TILES; i++) begin : g_tile
    localparam int SIDE  = i / HALF;
    localparam int OUTER = (i % HALF) >= INNER ? 1 : 0;

    bpi_tile u_tile (
      .core_clk     (core_clk),
      .tile_rst_n   (tile_reset_n[i]),
      .wake         (tile_wake[i]),
      .load         (tile_load[i]),
      .operands     (operands[SIDE][OUTER]),
      .tag          (tag[SIDE][OUTER]),
      .idle         (tile_idle[i]),
      .result_valid (tile_result_valid[i]),
      .result_take  (tile_result_take[i]),
      .result_tag   (tile_result[i][104:97]),
      .result_hit   (tile_result[i][96]),
      .result_t     (tile_result[i][95:64]),
      .result_u     (tile_result[i][63:32]),
      .result_v     (tile_result[i][31:0]),
      .scan_en      (scan_en),
      .test_mode    (test_mode),
      .scan_in      (chain[i + SIDE]),
      .scan_out     (chain[i + SIDE + 1])
    );
  end

  // The layout flow stitches the top's own flops into chains 8 to 10
  assign scan_out[10:8] = '0;

  // Results
  result_arbiter #(
    .WIDTH (RESULT)
  ) u_result_arbiter (
    .clk         (core_clk),
    .reset       (core_reset),
    .port_reset  (core_port_reset),
    .test_mode   (test_mode),
    .west_valid  (half_valid[0]),
    .west_result (half_result[0]),
    .west_pop    (half_pop[0]),
    .east_valid  (half_valid[1]),
    .east_result (half_result[1]),
    .east_pop    (half_pop[1]),
    .res_valid   (res_valid),
    .res_ready   (res_ready),
    .res_result  (res_result),
    .delivered   (result_delivered)
  );

  assign {res_tag, res_hit, res_t, res_u, res_v} = res_result;

endmodule
