--- a/tb/README.rst
+++ b/tb/README.rst
@@ -21,32 +21,56 @@
 ==============  ===========================================================
 directed        Special operands (a = 0, q = 0, D < 0, NaN, infinities,
                 equal roots) and the register map: reset values, read-only
-                and unmapped addresses, refused mask writes.
+                and unmapped addresses, refused mask writes. New in release
+                1.2: TILE_BUSY at reset and after the jobs, and writes to it
+                that end with ``apb_pslverr`` and leave CTRL and
+                TILE_DISABLE as they were.
 random          Random and realistic vectors with random ``job_valid`` and
                 ``res_ready``, jobs taken back while ``job_ready`` is low,
-                counter reads in mid-traffic.
+                counter reads in mid-traffic. New in release 1.2: a
+                TILE_BUSY read after the counter reads of each phase.
 backpressure    ``res_ready`` low for long stretches and released one
-                result at a time, with ``job_valid`` held high.
+                result at a time, with ``job_valid`` held high. New in
+                release 1.2: a TILE_BUSY read with the block full, which
+                must show every tile busy.
 fill            Fill beats against dispatch reads, jobs on the edge of the
                 last beat, beats out of order and beat 3, refills with the
                 second patch set, a core reset between two beats of a fill.
 mask            Tiles disabled and enabled in mid-traffic, the refused
                 write that would disable every tile, ENABLE cleared with
-                jobs queued.
+                jobs queued. New in release 1.2: a job on each tile in
+                turn, with jobs on up to three tiles above it. TILE_BUSY
+                must show the tile busy when read just after the claim,
+                and idle while its result waits at the port with
+                ``res_ready`` low. Then a tile is disabled under traffic
+                and read until its bit falls, its last result must leave,
+                and it must read idle while the other tiles keep working.
+                Then TILE_DISABLE is written and TILE_BUSY read back to
+                back, with a job offered in each core cycle of the last two
+                pclk cycles of the write. Both outcomes must occur. A tile
+                that reads idle must stay idle, and one that reads busy
+                must go idle.
 reset_core      Core reset alone in mid-traffic at random phases, INFO and
                 a counter read during the reset, a job and a beat offered
                 in the first cycle after it, latency of each tile position
                 right after the reset. Then a core reset of minimum length
                 in each core cycle of a CTRL or TILE_DISABLE write and its
-                crossing to the core.
+                crossing to the core. New in release 1.2: a TILE_BUSY read
+                starting in each pclk cycle from nine before a core reset
+                of minimum length to the first after it, with two tiles
+                busy, and a read of every tile idle once INFO shows the
+                core running.
 reset_apb       APB reset alone in mid-traffic and in the middle of a
                 counter read, and an APB access in the first cycle after
                 it. Then an APB reset of minimum length in each pclk cycle
                 of a counter read, a CTRL write and a TILE_DISABLE write,
-                and of the crossing after each.
+                and of the crossing after each. New in release 1.2: the
+                same for a TILE_BUSY read, with two jobs claimed just
+                before the reset, which the first read after it must show
+                busy.
 reset_both      Both resets together at their minimum lengths from a random
                 state, then a core reset starting in each cycle of a
-                counter read.
+                counter read, and (new in release 1.2) of a TILE_BUSY read.
 workload        Sustained traffic with every handshake ready. Prints
                 ``FIGURE cycles_per_job`` and ``FIGURE tiles``, and gives
                 the activity for the power analysis, whose steady-state
@@ -70,6 +94,34 @@
 ``fill_ready`` is low only for single cycles while a job is in the block. The
 test plan (``doc/test_plan.rst``) gives the pass criteria.
 
+TILE_BUSY reads
+---------------
+
+New in release 1.2, every TILE_BUSY read in any run is judged against what
+the ports tell about each tile. A tile's bit must be 1 from the edge after
+its claim until the tile schedule (L = 134 cycles) has run, and 0 from the
+first cycle in which ``res_valid`` offers its result until the tile is
+claimed again. In between it may be either. The copy may come from any
+core cycle between the read's setup phase and its completion, so each bit
+is checked against every value it may have over that window.
+
+The bench knows which tile takes a job when the job enters an idle block,
+or queues behind jobs that it has placed while every enabled tile below
+stays busy until the claim. A queued job may be claimed up to 14 cycles
+(the handoff bound) after the job ahead of it. A job that the bench cannot place
+makes every free enabled tile unknown until all such jobs have offered
+their results. A disabled tile that reads 0 must read 0 until it is
+enabled again.
+
+The count of busy tiles may not exceed the jobs whose results have not yet
+been offered, and may fall at most nine below it (four queued jobs, two
+results in each collector and one in the output buffer behind the offered
+one). Bits at and above NUM_TILES must read 0. A read must end with
+``apb_pslverr`` if its setup phase falls in a core reset, or if it
+completes more than four pclk cycles after ``core_rst_n`` falls. Without
+``apb_pslverr`` it may return only a copy from before the reset, or from
+after it with the tiles not claimed since reading 0.
+
 The clock gates are checked outside this bench by ``make gating-check``,
 which builds it with the probes of ``tests/gating`` (test plan, Clock gates).
 
--- a/tb/garfish_bpi_tb.sv
+++ b/tb/garfish_bpi_tb.sv
@@ -6,6 +6,7 @@
   localparam logic [11:0] CTRL_ADDRESS             = 12'h000;
   localparam logic [11:0] TILE_DISABLE_ADDRESS     = 12'h004;
   localparam logic [11:0] INFO_ADDRESS             = 12'h008;
+  localparam logic [11:0] TILE_BUSY_ADDRESS        = 12'h00C;
   localparam logic [11:0] JOBS_ACCEPTED_ADDRESS    = 12'h010;
   localparam logic [11:0] RESULTS_RETURNED_ADDRESS = 12'h014;
 
@@ -30,6 +31,7 @@
   localparam int ALWAYS   = 1;
   localparam int RANDOMLY = 2;
   localparam int PERIODIC = 3;
+  localparam int HOLD     = 4;
 
   localparam int PLAN_SIZE = 16384;
   localparam int LOG_SIZE  = 16384;
@@ -39,6 +41,18 @@
   localparam int  LATENCY_LIMIT = 176;
   localparam int  INNER_TILES   = 4;
 
+  // Tile schedule L and the handoff bound from the specification, and the
+  // results that the block can hold outside its tiles (four queued jobs, two
+  // in each collector and one behind the offered result)
+  localparam int TILE_SCHEDULE = 134;
+  localparam int HANDOFF_LIMIT = 14;
+  localparam int HELD_OUTSIDE  = 9;
+
+  // Tile states of the busy model
+  localparam int TILE_IDLE    = 0;
+  localparam int TILE_CLAIMED = 1;
+  localparam int TILE_UNKNOWN = 2;
+
   // Design ports
   logic         core_clk;
   logic         core_rst_n;
@@ -149,6 +163,8 @@
   bit     apb_checks_on;
   bit     core_enable_expected;
   realtime core_reset_fall_time;
+  realtime core_reset_rise_time;
+  realtime apb_reset_fall_time;
   longint last_busy_cycle;
   bit     fill_ready_was_low;
 
@@ -179,6 +195,7 @@
   int     fill_mode;
   int     fill_percent;
   int     ready_phase;
+  int     held_tag;
   bit     job_taken;
   bit     beat_taken;
   int     current_job;
@@ -219,6 +236,33 @@
   bit          result_held;
   logic [104:0] result_held_value;
 
+  // Busy model: what each tile's TILE_BUSY bit may be, from the ports alone
+  int          tile_state       [32];
+  longint      tile_claim_first [32];
+  longint      tile_claim_last  [32];
+  int          tile_job_tag     [32];
+  int          tag_tile         [256];
+  bit          tag_offered      [256];
+  int          unoffered_count;
+  int          untracked_count;
+  int          accepted_now;
+  longint      dispatch_free_cycle;
+  logic [31:0] core_mask;
+  bit          core_mask_known;
+  logic [31:0] next_core_mask;
+  realtime     core_mask_settle_time;
+  logic [31:0] apb_mask;
+  logic [31:0] pinned_tiles;
+
+  // Window of the TILE_BUSY read in progress
+  bit          busy_window_open;
+  bit          busy_window_closing;
+  logic [31:0] busy_window_mask;
+  logic [31:0] busy_may_be_zero;
+  logic [31:0] busy_may_be_one;
+  int          busy_unoffered_min;
+  int          busy_unoffered_max;
+
   //--------------------------------------------------------------------------
   // Messages
 
@@ -449,6 +493,7 @@
     slot_outstanding[slot]++;
     outstanding_count++;
     accepted_since_reset++;
+    busy_accept(tag);
     if (accept_total < LOG_SIZE) begin
       accept_log_cycle[accept_total] = core_cycle;
       accept_log_time[accept_total] = $realtime;
@@ -489,6 +534,186 @@
   endfunction
 
   //--------------------------------------------------------------------------
+  // Busy model
+  //
+  // A tile's TILE_BUSY bit is 1 from the claim until at least L cycles later,
+  // and 0 from the first offer of its result. Between the two it may be
+  // either. The bench knows which tile takes a job only when the job enters
+  // an idle block or queues behind jobs it knows, so jobs that it cannot
+  // place make the free tiles unknown until every such job has been offered.
+
+  function automatic void busy_clear();
+    for (int t = 0; t < 32; t++) begin
+      tile_state[t] = TILE_IDLE;
+      tile_claim_first[t] = 0;
+      tile_claim_last[t] = 0;
+      tile_job_tag[t] = -1;
+    end
+    for (int i = 0; i < 256; i++) begin
+      tag_tile[i] = -1;
+      tag_offered[i] = 1'b0;
+    end
+    unoffered_count = 0;
+    untracked_count = 0;
+    dispatch_free_cycle = 64'h7FFF_FFFF_FFFF_FFFF;
+  endfunction
+
+  // An accepted job is claimed at the edge after acceptance in an idle
+  // block, else in the order of the queue
+  function automatic void busy_accept(int tag);
+    int tile;
+    bit placed;
+    longint first;
+    longint last;
+
+    unoffered_count++;
+    accepted_now++;
+    tag_offered[tag] = 1'b0;
+    tag_tile[tag] = -1;
+    first = core_cycle + 2;
+    last = (dispatch_free_cycle > first) ? dispatch_free_cycle : first;
+
+    // Lowest enabled idle tile, with every enabled tile below it busy until the claim
+    tile = -1;
+    placed = core_mask_known && untracked_count == 0 && core_low_count == 0;
+    for (int t = 0; t < num_tiles && placed && tile < 0; t++) begin
+      if (core_mask[t] || pinned_tiles[t])
+        continue;
+      if (tile_state[t] == TILE_IDLE)
+        tile = t;
+      else if (tile_state[t] != TILE_CLAIMED || tile_claim_first[t] + TILE_SCHEDULE <= last)
+        placed = 1'b0;
+    end
+
+    if (placed && tile >= 0) begin
+      tile_state[tile] = TILE_CLAIMED;
+      tile_claim_first[tile] = first;
+      tile_claim_last[tile] = last;
+      tile_job_tag[tile] = tag;
+      tag_tile[tag] = tile;
+      dispatch_free_cycle = last + HANDOFF_LIMIT;
+    end else begin
+      untracked_count++;
+      for (int t = 0; t < num_tiles; t++)
+        if (tile_state[t] == TILE_IDLE && !pinned_tiles[t] && (!core_mask_known || !core_mask[t]))
+          tile_state[t] = TILE_UNKNOWN;
+    end
+  endfunction
+
+  // The first cycle in which res_valid offers the result
+  function automatic void busy_offer(int tag);
+    int tile;
+    tag_offered[tag] = 1'b1;
+    unoffered_count--;
+    tile = tag_tile[tag];
+    if (tile >= 0) begin
+      if (tile_state[tile] == TILE_CLAIMED && tile_job_tag[tile] == tag) begin
+        // A job that the bench could not place may still take the tile
+        if (untracked_count > 0 && !(core_mask_known && core_mask[tile]))
+          tile_state[tile] = TILE_UNKNOWN;
+        else
+          tile_state[tile] = TILE_IDLE;
+      end
+    end else begin
+      untracked_count--;
+      if (untracked_count == 0)
+        for (int t = 0; t < num_tiles; t++)
+          if (tile_state[t] == TILE_UNKNOWN)
+            tile_state[t] = TILE_IDLE;
+    end
+  endfunction
+
+  // 0 or 1 where the bit is known in this cycle, 2 where it may be either
+  function automatic int busy_expected(int tile);
+    if (pinned_tiles[tile])
+      return 0;
+    case (tile_state[tile])
+      TILE_IDLE:
+        return 0;
+      TILE_CLAIMED: begin
+        if (core_cycle < tile_claim_first[tile])
+          return 0;
+        if (core_cycle >= tile_claim_last[tile] && core_cycle < tile_claim_first[tile] + TILE_SCHEDULE)
+          return 1;
+        return 2;
+      end
+      default:
+        return 2;
+    endcase
+  endfunction
+
+  // Once per core cycle, after the handshakes
+  function automatic void busy_sample();
+    int in_block;
+
+    if (!core_mask_known && core_low_count == 0 && core_high_count > 8 && $realtime >= core_mask_settle_time) begin
+      core_mask = next_core_mask;
+      core_mask_known = 1'b1;
+    end
+    if (core_high_count == 1)
+      dispatch_free_cycle = core_cycle + 2 * HANDOFF_LIMIT;
+
+    // The read's copy is of some cycle in its window. Cycles in a core
+    // reset are left out, because a copy taken there must not be returned.
+    if (busy_window_open && core_low_count < 2) begin
+      for (int t = 0; t < num_tiles; t++)
+        case (busy_expected(t))
+          0:       busy_may_be_zero[t] = 1'b1;
+          1:       busy_may_be_one[t] = 1'b1;
+          default: begin
+            busy_may_be_zero[t] = 1'b1;
+            busy_may_be_one[t] = 1'b1;
+          end
+        endcase
+      in_block = unoffered_count - accepted_now;
+      if (in_block < busy_unoffered_min)
+        busy_unoffered_min = in_block;
+      if (unoffered_count > busy_unoffered_max)
+        busy_unoffered_max = unoffered_count;
+    end
+    if (busy_window_closing) begin
+      busy_window_open = 1'b0;
+      busy_window_closing = 1'b0;
+    end
+  endfunction
+
+  function automatic void busy_window_start();
+    busy_window_open = 1'b1;
+    busy_window_closing = 1'b0;
+    busy_window_mask = apb_mask;
+    busy_may_be_zero = '0;
+    busy_may_be_one = '0;
+    busy_unoffered_min = 1 << 30;
+    busy_unoffered_max = 0;
+  endfunction
+
+  // A write to TILE_DISABLE leaves the core's mask unknown until it has acted
+  function automatic void mask_write_start(logic [31:0] value);
+    core_mask_known = 1'b0;
+    core_mask_settle_time = 1.0e12 * 1ns;
+    pinned_tiles &= value;
+  endfunction
+
+  function automatic void mask_write_end(logic [31:0] value, logic error, realtime start_time);
+    if (apb_reset_fall_time >= start_time)
+      return;
+    if (!error)
+      apb_mask = value & populated_mask;
+    next_core_mask = apb_mask;
+    core_mask_settle_time = $realtime + (0.5 + 9.0 * core_period) * 1ns;
+  endfunction
+
+  // A core reset keeps the mask and the pinned tiles, an APB reset clears both
+  function automatic void busy_apb_reset();
+    apb_reset_fall_time = $realtime;
+    apb_mask = '0;
+    pinned_tiles = '0;
+    core_mask_known = 1'b0;
+    next_core_mask = '0;
+    core_mask_settle_time = $realtime + (5.0 * pclk_period + 9.0 * core_period) * 1ns;
+  endfunction
+
+  //--------------------------------------------------------------------------
   // Core clock: sample just before the rising edge, drive after it
 
   function automatic void core_sample();
@@ -507,9 +732,11 @@
     if (!core_checks_on && core_low_count == 4) begin
       core_checks_on = 1'b1;
       clear_scoreboard();
+      busy_clear();
     end
     if (!core_checks_on)
       return;
+    accepted_now = 0;
 
     // Ports while in reset
     if ($isunknown({job_ready, fill_ready, res_valid}))
@@ -554,19 +781,26 @@
         fail("unknown result fields while res_valid is 1");
       else if (!tag_outstanding[res_tag])
         fail($sformatf("result offered with tag %0d that is not in flight", res_tag));
-      else if (res_ready)
-        take_result();
       else begin
-        result_held = 1'b1;
-        result_held_value = result_value;
+        if (!tag_offered[res_tag])
+          busy_offer(int'(res_tag));
+        if (res_ready)
+          take_result();
+        else begin
+          result_held = 1'b1;
+          result_held_value = result_value;
+        end
       end
     end
 
     // Discard at the first edge at which the ports are closed
-    if (core_low_count == 4)
+    if (core_low_count == 4) begin
       discard_in_flight();
+      busy_clear();
+    end
     if (core_low_count >= 1)
       result_held = 1'b0;
+    busy_sample();
   endfunction
 
   function automatic bit beat_allowed(int beat_entry);
@@ -633,6 +867,7 @@
           ready_phase = 0;
         res_ready = (ready_phase == 0);
       end
+      HOLD:     res_ready = !(res_valid && int'(res_tag) == held_tag);
       default:  res_ready = 1'b0;
     endcase
 
@@ -778,6 +1013,12 @@
       fail("APB output changed away from a rising edge of pclk");
   end
 
+  always @(posedge core_rst_n)
+    core_reset_rise_time = $realtime;
+
+  always @(negedge presetn)
+    busy_apb_reset();
+
   task automatic run_watchdog();
     forever begin
       @(core_driven);
@@ -818,6 +1059,10 @@
     response.start_time = $realtime;
     response.accepted_at_start = accepted_since_reset;
     response.returned_at_start = returned_since_reset;
+    if (write && address == TILE_DISABLE_ADDRESS)
+      mask_write_start(write_data);
+    if (!write && address == TILE_BUSY_ADDRESS)
+      busy_window_start();
     @(pclk_driven);
     apb_penable = 1'b1;
     forever begin
@@ -843,10 +1088,84 @@
       fail($sformatf("APB access to %03h completed with unknown data or error", address));
     if (!response.dropped && !write && response.error && response.data !== 32'h0)
       fail($sformatf("APB read of %03h with an error returned %08h, not 0", address, response.data));
+    if (!write && address == TILE_BUSY_ADDRESS) begin
+      if (response.dropped)
+        busy_window_open = 1'b0;
+      else
+        busy_window_closing = 1'b1;
+    end
+    if (write && address == TILE_DISABLE_ADDRESS && !response.dropped)
+      mask_write_end(write_data, response.error, response.start_time);
     @(pclk_driven);
     apb_psel = 1'b0;
     apb_penable = 1'b0;
     apb_pwrite = 1'b0;
+    if (!write && address == TILE_BUSY_ADDRESS && !response.dropped) begin
+      while (busy_window_open)
+        @(core_driven);
+      busy_judge(response);
+    end
+  endtask
+
+  // A TILE_BUSY read against the busy model and the last core reset
+  function automatic void busy_judge(apb_response_t response);
+    realtime setup_edge;
+    realtime fall;
+    realtime rise;
+    bit started_in_reset;
+    bit must_fail;
+    bit may_fail;
+    int ones;
+    logic [31:0] data;
+
+    data = response.data;
+    if ((data & ~populated_mask) != 32'h0)
+      fail($sformatf("TILE_BUSY reads %08h: bits at and above NUM_TILES = %0d are not 0", data, num_tiles));
+
+    // The slave samples the setup phase one pclk cycle after it is driven
+    setup_edge = response.start_time + (pclk_period - 1.0) * 1ns;
+    fall = core_reset_fall_time;
+    rise = core_reset_rise_time;
+    started_in_reset = fall <= setup_edge && (rise < fall || setup_edge < rise);
+    must_fail = started_in_reset
+                || (setup_edge < fall && response.end_time - fall > (2.0 * core_period + 4.0 * pclk_period) * 1ns);
+    may_fail = response.end_time >= fall
+               && (rise < fall || setup_edge <= rise + (3.0 * pclk_period + 4.0 * core_period) * 1ns);
+    if (response.error) begin
+      if (!may_fail)
+        fail($sformatf("TILE_BUSY read from %0.1f to %0.1f ns ended with pslverr with the core out of reset",
+                       response.start_time / 1ns, response.end_time / 1ns));
+      return;
+    end
+    if (must_fail) begin
+      fail($sformatf("TILE_BUSY read from %0.1f to %0.1f ns across a core reset at %0.1f ns returned %08h without pslverr",
+                     response.start_time / 1ns, response.end_time / 1ns, fall / 1ns, data));
+      return;
+    end
+
+    for (int t = 0; t < num_tiles; t++)
+      if ((data[t] && !busy_may_be_one[t]) || (!data[t] && !busy_may_be_zero[t]))
+        fail($sformatf("TILE_BUSY reads %08h from %0.1f to %0.1f ns: tile %0d cannot read %0b in that window",
+                       data, response.start_time / 1ns, response.end_time / 1ns, t, data[t]));
+    ones = $countones(data);
+    if (ones > busy_unoffered_max)
+      fail($sformatf("TILE_BUSY reads %08h: %0d tiles busy, at most %0d jobs without an offered result",
+                     data, ones, busy_unoffered_max));
+    if (ones < busy_unoffered_min - HELD_OUTSIDE)
+      fail($sformatf("TILE_BUSY reads %08h: %0d tiles busy, at least %0d jobs without an offered result",
+                     data, ones, busy_unoffered_min));
+
+    // A disabled tile that reads 0 takes no job while it stays disabled
+    if (apb_reset_fall_time < response.start_time)
+      pinned_tiles |= busy_window_mask & ~data & populated_mask;
+  endfunction
+
+  task automatic busy_read(output logic [31:0] data);
+    apb_response_t response;
+    apb_access(1'b0, TILE_BUSY_ADDRESS, 32'h0, response);
+    data = response.data;
+    if (response.error)
+      fail($sformatf("TILE_BUSY read ended with pslverr, data %08h", response.data));
   endtask
 
   task automatic apb_write(input logic [11:0] address, input logic [31:0] data, input bit error_expected);
@@ -1135,6 +1454,7 @@
     expect_read(TILE_DISABLE_ADDRESS, 32'h0, 1'b0);
     expect_read(JOBS_ACCEPTED_ADDRESS, 32'h0, 1'b0);
     expect_read(RESULTS_RETURNED_ADDRESS, 32'h0, 1'b0);
+    expect_read(TILE_BUSY_ADDRESS, 32'h0, 1'b0);
     apb_read(INFO_ADDRESS, info, error);
 
     // CTRL
@@ -1172,8 +1492,21 @@
     apb_write(RESULTS_RETURNED_ADDRESS, 32'h8765_4321, 1'b1);
     expect_read(RESULTS_RETURNED_ADDRESS, 32'h0, 1'b0);
 
-    // Unmapped addresses, some of them aliases of CTRL and TILE_DISABLE
-    unmapped[0] = 12'h00C;
+    // TILE_BUSY writes change neither the register nor the ones they could alias
+    apb_write(CTRL_ADDRESS, 32'h1, 1'b0);
+    apb_write(TILE_DISABLE_ADDRESS, 32'h0000_0006, 1'b0);
+    apb_write(TILE_BUSY_ADDRESS, 32'hFFFF_FFFF, 1'b1);
+    apb_write(TILE_BUSY_ADDRESS, 32'h0000_0000, 1'b1);
+    apb_write(TILE_BUSY_ADDRESS, 32'h0000_0009, 1'b1);
+    expect_read(CTRL_ADDRESS, 32'h1, 1'b0);
+    expect_read(TILE_DISABLE_ADDRESS, 32'h0000_0006, 1'b0);
+    expect_read(TILE_BUSY_ADDRESS, 32'h0, 1'b0);
+    expect_read(JOBS_ACCEPTED_ADDRESS, 32'h0, 1'b0);
+    apb_write(CTRL_ADDRESS, 32'h0, 1'b0);
+    apb_write(TILE_DISABLE_ADDRESS, 32'h0, 1'b0);
+
+    // Unmapped addresses, some of them aliases of mapped registers
+    unmapped[0] = 12'h40C;
     unmapped[1] = 12'h018;
     unmapped[2] = 12'h01C;
     unmapped[3] = 12'h020;
@@ -1201,6 +1534,7 @@
     plan_jobs(DIRECTED, 0, job_total[DIRECTED]);
     wait_all(20000);
     check_counters_quiet();
+    expect_read(TILE_BUSY_ADDRESS, 32'h0, 1'b0);
   endtask
 
   //--------------------------------------------------------------------------
@@ -1209,6 +1543,7 @@
   task automatic test_random();
     int random_count;
     int realistic_count;
+    logic [31:0] busy;
     start_up(1'b1);
     random_count = (job_total[RANDOM] < 600) ? job_total[RANDOM] : 600;
     realistic_count = (job_total[REALISTIC] < 200) ? job_total[REALISTIC] : 200;
@@ -1226,6 +1561,7 @@
       job_percent = random_range(20, 100);
       ready_percent = random_range(20, 100);
       check_counters_in_flight();
+      busy_read(busy);
     end
     ready_mode = ALWAYS;
     job_mode = ALWAYS;
@@ -1243,6 +1579,7 @@
     int count;
     int capacity;
     int accepted_before;
+    logic [31:0] busy;
     start_up(1'b1);
     count = (job_total[RANDOM] < 300) ? job_total[RANDOM] : 300;
     fill_and_wait(RANDOM, 0, count);
@@ -1262,6 +1599,13 @@
     if (accept_total != accepted_before)
       fail("jobs taken while every tile and the queue were full");
 
+    // Queued jobs wait for a tile, so every tile holds a job or a result
+    busy_read(busy);
+    $display("TILE_BUSY reads %08h with res_ready low, %0d jobs without an offered result", busy,
+             busy_unoffered_min);
+    if (busy !== populated_mask)
+      fail($sformatf("TILE_BUSY reads %08h with the block full, expected %08h", busy, populated_mask));
+
     // One result at a time: never more in flight than when full
     for (int i = 0; i < 8; i++) begin
       ready_mode = ALWAYS;
@@ -1480,6 +1824,182 @@
                      mask, delivered, enabled, window, expected));
   endtask
 
+  // Drained block with the tiles below the given one disabled, so that the
+  // next job goes to that tile
+  task automatic busy_lead_tile(input int tile);
+    ready_mode = ALWAYS;
+    job_mode = OFF;
+    wait_drained(3000);
+    set_mask(populated_mask & ((32'h1 << tile) - 32'h1));
+    wait_cycles(12);
+  endtask
+
+  task automatic busy_wait_accepted(input int tag, input int tile);
+    int waited;
+    waited = 0;
+    while (!tag_outstanding[tag] && waited < 400) begin
+      @(core_driven);
+      waited++;
+    end
+    if (!tag_outstanding[tag])
+      fail($sformatf("job with tag %0d for tile %0d not taken", tag, tile));
+    else if (tag_tile[tag] != tile)
+      fail($sformatf("bench: job with tag %0d not placed on tile %0d", tag, tile));
+  endtask
+
+  // One job on the given tile, with jobs on the tiles above it. Its bit must
+  // read 1 just after the claim, and 0 while its result waits at the port.
+  task automatic busy_rise_and_fall(input int tile, inout int index, input int count);
+    int tag;
+    int others;
+    int reads;
+    logic [31:0] busy;
+
+    busy_lead_tile(tile);
+    others = (num_tiles - 1 - tile < 3) ? num_tiles - 1 - tile : 3;
+    tag = job_tag_of((REALISTIC << 16) | (index % count));
+    held_tag = tag;
+    ready_mode = HOLD;
+    plan_jobs_within(REALISTIC, index, 1 + others, count);
+    index += 1 + others;
+    job_mode = ALWAYS;
+    busy_wait_accepted(tag, tile);
+    wait_cycles(2);
+
+    // Busy from the edge after acceptance
+    busy_read(busy);
+    if (busy_may_be_zero[tile])
+      fail($sformatf("bench: first TILE_BUSY read on tile %0d not inside its busy window", tile));
+    if (tile % 4 == 0) begin
+      apb_write(TILE_BUSY_ADDRESS, random_word(), 1'b1);
+      expect_read(TILE_DISABLE_ADDRESS, populated_mask & ((32'h1 << tile) - 32'h1), 1'b0);
+    end
+
+    // Read on until the result is offered, then once more while it waits
+    reads = 0;
+    while (!(res_valid && int'(res_tag) == tag) && reads < 12) begin
+      busy_read(busy);
+      reads++;
+    end
+    if (!(res_valid && int'(res_tag) == tag))
+      fail($sformatf("result of tile %0d not offered after %0d TILE_BUSY reads", tile, reads));
+    busy_read(busy);
+    if (busy_may_be_one[tile] || !(res_valid && int'(res_tag) == tag))
+      fail($sformatf("bench: TILE_BUSY read on tile %0d not made while its result waited", tile));
+    held_tag = -1;
+    ready_mode = ALWAYS;
+  endtask
+
+  // A tile disabled under traffic is read until its bit falls. Its last
+  // result then leaves the block, and it takes no job while the other tiles
+  // keep working.
+  task automatic busy_disable_drain(input int tile, inout int index, input int count);
+    int tag;
+    int reads;
+    int waited;
+    int accepted_then;
+    logic [31:0] busy;
+
+    busy_lead_tile(tile);
+    tag = job_tag_of((REALISTIC << 16) | (index % count));
+    plan_job(REALISTIC, index % count);
+    index++;
+    job_mode = ALWAYS;
+    busy_wait_accepted(tag, tile);
+
+    set_mask(32'h1 << tile);
+    plan_jobs_within(REALISTIC, index, 6 * num_tiles, count);
+    index += 6 * num_tiles;
+    ready_mode = RANDOMLY;
+    ready_percent = 70;
+    reads = 0;
+    do begin
+      busy_read(busy);
+      reads++;
+    end while (busy[tile] && reads < 20);
+    if (busy[tile])
+      fail($sformatf("tile %0d still busy %0d TILE_BUSY reads after it was disabled", tile, reads));
+    $display("tile %0d disabled under traffic: bit fell by TILE_BUSY read %0d", tile, reads);
+
+    // Its result leaves, and RESULTS_RETURNED counts it
+    waited = 0;
+    while (tag_outstanding[tag] && waited < 400) begin
+      @(core_driven);
+      waited++;
+    end
+    if (tag_outstanding[tag])
+      fail($sformatf("last job of disabled tile %0d not returned %0d cycles after its bit fell", tile, waited));
+    check_counters_in_flight();
+
+    accepted_then = accept_total;
+    for (int i = 0; i < 4; i++) begin
+      wait_cycles(100);
+      busy_read(busy);
+    end
+    if (!pinned_tiles[tile])
+      fail($sformatf("bench: disabled tile %0d not held at 0", tile));
+    if (accept_total - accepted_then < num_tiles)
+      fail($sformatf("only %0d jobs taken while tile %0d was disabled", accept_total - accepted_then, tile));
+    check_counters_in_flight();
+    drop_jobs();
+    ready_mode = ALWAYS;
+    wait_drained(3000);
+    set_mask(32'h0);
+  endtask
+
+  // TILE_DISABLE written and TILE_BUSY read back to back, with a job offered
+  // so that the dispatcher may claim the tile around the write's completion.
+  // A tile that reads 0 never takes a job while disabled, and one that reads
+  // 1 completes its job and goes idle.
+  task automatic busy_disable_against_claim(input int offset, inout int index, input int count,
+                                            inout int zeros, inout int ones);
+    int tile;
+    int reads;
+    logic [31:0] lower;
+    logic [31:0] busy;
+    apb_response_t response;
+
+    tile = random_range(0, num_tiles - 2);
+    busy_lead_tile(tile);
+    lower = populated_mask & ((32'h1 << tile) - 32'h1);
+    plan_job(REALISTIC, index % count);
+    index++;
+    fork
+      begin
+        apb_write(TILE_DISABLE_ADDRESS, lower | (32'h1 << tile), 1'b0);
+        apb_access(1'b0, TILE_BUSY_ADDRESS, 32'h0, response);
+      end
+      begin
+        @(pclk_driven);
+        #((real'(offset) + random_fraction()) * core_period * 1ns);
+        job_mode = ALWAYS;
+      end
+    join
+    if (response.error)
+      fail("TILE_BUSY read after a TILE_DISABLE write ended with pslverr");
+    busy = response.data;
+    if (busy[tile]) begin
+      ones++;
+      reads = 0;
+      while (busy[tile] && reads < 12) begin
+        busy_read(busy);
+        reads++;
+      end
+      if (busy[tile])
+        fail($sformatf("disabled tile %0d still busy %0d TILE_BUSY reads after it read 1", tile, reads));
+    end else begin
+      zeros++;
+    end
+
+    // Jobs for every enabled tile and one more pass it by
+    if (!pinned_tiles[tile])
+      fail($sformatf("bench: disabled tile %0d not held at 0", tile));
+    plan_jobs_within(REALISTIC, index, num_tiles - tile, count);
+    index += num_tiles - tile;
+    wait_jobs_sent(1000);
+    busy_read(busy);
+  endtask
+
   task automatic test_mask();
     int count;
     int minimum_latency;
@@ -1487,6 +2007,10 @@
     int interval;
     int second;
     int accepted_then;
+    int index;
+    int write_cycles;
+    int zeros;
+    int ones;
     apb_response_t response;
     logic [31:0] mask;
 
@@ -1540,6 +2064,31 @@
     drop_jobs();
     wait_all(3000);
     check_counters_quiet();
+
+    // TILE_BUSY on every tile, then on disabled tiles
+    index = 0;
+    for (int tile = 0; tile < num_tiles; tile++)
+      busy_rise_and_fall(tile, index, count);
+    busy_disable_drain(random_range(0, num_tiles / 2 - 1), index, count);
+    busy_disable_drain(random_range(num_tiles / 2, num_tiles - 1), index, count);
+
+    // TILE_DISABLE against a claim, with the job offered in each core cycle
+    // of the last two pclk cycles of the write. The register loads a pclk
+    // cycle before the completing edge.
+    access_length(1'b1, TILE_DISABLE_ADDRESS, 32'h0, write_cycles);
+    write_cycles = int'(real'(write_cycles) * pclk_period / core_period);
+    zeros = 0;
+    ones = 0;
+    for (int offset = write_cycles - 20; offset <= write_cycles + 2; offset++)
+      busy_disable_against_claim(offset, index, count, zeros, ones);
+    $display("TILE_DISABLE against a claim: the tile read busy after %0d writes and idle after %0d", ones, zeros);
+    if (zeros == 0 || ones == 0)
+      fail("the jobs did not meet the TILE_DISABLE writes both before and after they acted");
+    job_mode = ALWAYS;
+    set_mask(32'h0);
+    wait_all(3000);
+    check_counters_quiet();
+    expect_read(TILE_BUSY_ADDRESS, 32'h0, 1'b0);
   endtask
 
   //--------------------------------------------------------------------------
@@ -1761,6 +2310,68 @@
     check_counters_quiet();
   endtask
 
+  // Two jobs on known tiles, from a drained block under a new mask
+  task automatic busy_two_jobs(inout int index, input int count);
+    ready_mode = ALWAYS;
+    job_mode = OFF;
+    wait_drained(3000);
+    set_mask(mask_leaving(random_range(3, num_tiles)));
+    wait_cycles(12);
+    plan_jobs_within(RANDOM, index, 2, count);
+    index += 2;
+  endtask
+
+  // A TILE_BUSY read starts in each pclk cycle from nine before a
+  // minimum-length core reset to the first after it, with two tiles busy. It
+  // ends with pslverr, the copy from before the reset or, once the core runs
+  // again, 0.
+  task automatic core_reset_in_busy_read(inout int index, input int count);
+    int span;
+    int errors;
+    int copies;
+    int cleared;
+    logic [31:0] busy;
+    apb_response_t response;
+
+    span = 10 + int'($ceil(core_reset_minimum() / pclk_period)) + 2;
+    errors = 0;
+    copies = 0;
+    cleared = 0;
+    for (int offset = 0; offset < span; offset++) begin
+      busy_two_jobs(index, count);
+      job_mode = ALWAYS;
+      wait_jobs_sent(200);
+      job_mode = OFF;
+      fork
+        begin
+          @(pclk_driven);
+          wait_pclk(9);
+          #(random_fraction() * pclk_period * 1ns);
+          pulse_core_reset(core_reset_minimum());
+        end
+        begin
+          @(pclk_driven);
+          wait_pclk(offset);
+          apb_access(1'b0, TILE_BUSY_ADDRESS, 32'h0, response);
+        end
+      join
+      if (response.error)
+        errors++;
+      else if (response.data != 32'h0)
+        copies++;
+      else
+        cleared++;
+
+      // No tile has been claimed since the reset
+      wait_core_seen_running();
+      busy_read(busy);
+    end
+    $display("TILE_BUSY reads from before to after a core reset: %0d ended with pslverr, %0d busy, %0d idle",
+             errors, copies, cleared);
+    if (errors == 0 || copies == 0)
+      fail("the TILE_BUSY reads did not meet the core reset both before and during it");
+  endtask
+
   task automatic test_reset_core();
     int count;
     int index;
@@ -1850,6 +2461,8 @@
 
     // Minimum-length resets across the control writes and their crossing
     core_reset_in_control_writes(index, count);
+    core_reset_in_busy_read(index, count);
+    set_mask(32'h0);
   endtask
 
   //--------------------------------------------------------------------------
@@ -2041,6 +2654,59 @@
       fail($sformatf("the APB resets did not cover both ends of the write to %03h", address));
   endtask
 
+  // presetn at its minimum length falls in each pclk cycle of a TILE_BUSY
+  // read and of the four after it, just after two jobs are claimed. The
+  // first access after the reset reads both tiles busy.
+  task automatic apb_reset_in_busy_read(inout int index, input int count);
+    int read_cycles;
+    int completed;
+    int dropped;
+    int known;
+    logic [31:0] busy;
+    apb_response_t response;
+
+    set_enable(1'b1);
+    access_length(1'b0, TILE_BUSY_ADDRESS, 32'h0, read_cycles);
+    completed = 0;
+    dropped = 0;
+    for (int offset = 0; offset < read_cycles + 4; offset++) begin
+      set_enable(1'b1);
+      busy_two_jobs(index, count);
+      fork
+        apb_access(1'b0, TILE_BUSY_ADDRESS, 32'h0, response);
+        begin
+          @(pclk_driven);
+          wait_pclk(offset);
+          job_mode = ALWAYS;
+          wait_jobs_sent(100);
+          core_enable_expected = 1'b0;
+          pulse_apb_reset(4.0 * pclk_period);
+        end
+      join
+      job_mode = OFF;
+      if (response.dropped)
+        dropped++;
+      else
+        completed++;
+
+      busy_read(busy);
+      known = 0;
+      for (int t = 0; t < num_tiles; t++)
+        if (!busy_may_be_zero[t])
+          known++;
+      if (known != 2)
+        fail($sformatf("bench: %0d tiles known busy in the first TILE_BUSY read after presetn, not 2", known));
+      expect_read(CTRL_ADDRESS, 32'h0, 1'b0);
+      expect_read(TILE_DISABLE_ADDRESS, 32'h0, 1'b0);
+    end
+    $display("presetn in each of %0d pclk cycles of a %0d-cycle TILE_BUSY read: %0d reads completed, %0d dropped",
+             read_cycles + 4, read_cycles, completed, dropped);
+    if (completed == 0 || dropped == 0)
+      fail("the APB resets did not cover both ends of the TILE_BUSY read");
+    ready_mode = ALWAYS;
+    wait_drained(3000);
+  endtask
+
   task automatic test_reset_apb();
     int count;
     int index;
@@ -2142,6 +2808,7 @@
     apb_reset_in_counter_read(index, count);
     apb_reset_in_control_write(1'b0, index, count);
     apb_reset_in_control_write(1'b1, index, count);
+    apb_reset_in_busy_read(index, count);
   endtask
 
   //--------------------------------------------------------------------------
@@ -2271,6 +2938,33 @@
     $display("counter reads across a core reset: %0d ended with pslverr, %0d returned the count", read_errors, read_values);
     if (read_errors == 0 || read_values == 0)
       fail("the core resets did not cover both ends of the counter read");
+
+    // The same for TILE_BUSY, whose outcome the busy model judges
+    read_errors = 0;
+    read_values = 0;
+    for (int offset = 0; offset < handshake_cycles + 3; offset++) begin
+      jobs_now = 1 + offset % 3;
+      plan_jobs_within(RANDOM, index, jobs_now, count);
+      index += jobs_now;
+      wait_jobs_sent(200);
+      wait_core_seen_running();
+      fork
+        apb_access(1'b0, TILE_BUSY_ADDRESS, 32'h0, response);
+        begin
+          @(pclk_driven);
+          #((real'(offset) + random_fraction()) * core_period * 1ns);
+          pulse_core_reset(core_reset_minimum());
+        end
+      join
+      if (response.error)
+        read_errors++;
+      else
+        read_values++;
+      wait_cycles(6);
+    end
+    $display("TILE_BUSY reads across a core reset: %0d ended with pslverr, %0d returned the bits", read_errors, read_values);
+    if (read_errors == 0 || read_values == 0)
+      fail("the core resets did not cover both ends of the TILE_BUSY read");
     drop_jobs();
     wait_all(3000);
     check_counters_quiet();
@@ -2584,6 +3278,24 @@
     apb_checks_on = 1'b0;
     core_enable_expected = 1'b0;
     core_reset_fall_time = 0;
+    core_reset_rise_time = 0;
+    apb_reset_fall_time = 0;
+    held_tag = -1;
+    core_mask = '0;
+    core_mask_known = 1'b1;
+    next_core_mask = '0;
+    core_mask_settle_time = 0;
+    apb_mask = '0;
+    pinned_tiles = '0;
+    accepted_now = 0;
+    busy_window_open = 1'b0;
+    busy_window_closing = 1'b0;
+    busy_window_mask = '0;
+    busy_may_be_zero = '0;
+    busy_may_be_one = '0;
+    busy_unoffered_min = 0;
+    busy_unoffered_max = 0;
+    busy_clear();
     last_busy_cycle = 0;
     fill_ready_was_low = 1'b0;
     error_count = 0;
@@ -2661,10 +3373,10 @@
       "random":       watchdog_cycles = 20000;
       "backpressure": watchdog_cycles = 10000;
       "fill":         watchdog_cycles = 20000;
-      "mask":         watchdog_cycles = 16000;
+      "mask":         watchdog_cycles = 40000;
       "reset_core":   watchdog_cycles = 60000;
       "reset_apb":    watchdog_cycles = 40000;
-      "reset_both":   watchdog_cycles = 25000;
+      "reset_both":   watchdog_cycles = 40000;
       "workload":     watchdog_cycles = 10000;
       "latency":      watchdog_cycles = 12000;
       "fairness":     watchdog_cycles = 40000;
