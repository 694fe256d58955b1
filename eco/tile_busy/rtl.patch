diff -ru a/rtl/top/apb_regs.sv b/rtl/top/apb_regs.sv
--- a/rtl/top/apb_regs.sv
+++ b/rtl/top/apb_regs.sv
@@ -3,36 +3,37 @@
 // earliest two cycles after the access phase starts. A counter read raises a
 // snapshot request to the core domain and completes from the holding register
 // once the acknowledge arrives, or with PSLVERR if the core domain is seen in
-// reset first.
+// reset first. TILE_BUSY is read the same way.
 
 module apb_regs #(
   parameter int NUM_TILES = 16
 ) (
-  input  logic                 pclk,
-  input  logic                 reset,
-  input  logic                 port_reset,
-  input  logic                 apb_psel,
-  input  logic                 apb_penable,
-  input  logic                 apb_pwrite,
-  input  logic [11:0]          apb_paddr,
+  input  logic                  pclk,
+  input  logic                  reset,
+  input  logic                  port_reset,
+  input  logic                  apb_psel,
+  input  logic                  apb_penable,
+  input  logic                  apb_pwrite,
+  input  logic [11:0]           apb_paddr,
   /* verilator lint_off UNUSEDSIGNAL */
   // No register holds more bits than there are tiles
-  input  logic [31:0]          apb_pwdata,
+  input  logic [31:0]           apb_pwdata,
   /* verilator lint_on UNUSEDSIGNAL */
-  output logic [31:0]          apb_prdata,
-  output logic                 apb_pready,
-  output logic                 apb_pslverr,
-  output logic                 enable,
-  output logic [NUM_TILES-1:0] tile_disable,
-  output logic                 snapshot_request,
-  input  logic                 snapshot_acknowledge,
-  input  logic [63:0]          snapshot,
-  input  logic                 core_reset
+  output logic [31:0]           apb_prdata,
+  output logic                  apb_pready,
+  output logic                  apb_pslverr,
+  output logic                  enable,
+  output logic [NUM_TILES-1:0]  tile_disable,
+  output logic                  snapshot_request,
+  input  logic                  snapshot_acknowledge,
+  input  logic [63+NUM_TILES:0] snapshot,
+  input  logic                  core_reset
 );
 
   localparam logic [11:0] ADDRESS_CTRL             = 12'h000;
   localparam logic [11:0] ADDRESS_TILE_DISABLE     = 12'h004;
   localparam logic [11:0] ADDRESS_INFO             = 12'h008;
+  localparam logic [11:0] ADDRESS_TILE_BUSY        = 12'h00C;
   localparam logic [11:0] ADDRESS_JOBS_ACCEPTED    = 12'h010;
   localparam logic [11:0] ADDRESS_RESULTS_RETURNED = 12'h014;
 
@@ -87,7 +88,8 @@
   assign access = select_q && enable_q;
   assign start = access && !finished && !counter_wait;
   assign counter_read = !write_q && (address_q == ADDRESS_JOBS_ACCEPTED ||
-                                     address_q == ADDRESS_RESULTS_RETURNED);
+                                     address_q == ADDRESS_RESULTS_RETURNED ||
+                                     address_q == ADDRESS_TILE_BUSY);
 
   // Decode
   always_comb begin
@@ -108,7 +110,7 @@
           read_data = {23'd0, core_reset_sync, 3'd0, 5'(NUM_TILES)};
           error = write_q;
         end
-        ADDRESS_JOBS_ACCEPTED, ADDRESS_RESULTS_RETURNED: begin
+        ADDRESS_JOBS_ACCEPTED, ADDRESS_RESULTS_RETURNED, ADDRESS_TILE_BUSY: begin
           error = write_q || core_reset_sync;
           complete = error;
         end
@@ -120,6 +122,8 @@
       complete = core_reset_sync || (snapshot_request && acknowledge_sync);
       if (address_q == ADDRESS_JOBS_ACCEPTED)
         read_data = snapshot[31:0];
+      else if (address_q == ADDRESS_TILE_BUSY)
+        read_data = 32'(snapshot[64 +: NUM_TILES]);
       else
         read_data = snapshot[63:32];
     end
diff -ru a/rtl/top/counter_snapshot.sv b/rtl/top/counter_snapshot.sv
--- a/rtl/top/counter_snapshot.sv
+++ b/rtl/top/counter_snapshot.sv
@@ -1,18 +1,21 @@
 // Event counters and their snapshot for the register block. A request from
-// the APB side copies both counters into a holding register and raises the
-// acknowledge, and the acknowledge falls once the request has fallen. The
-// holding register stays still while the acknowledge is high, so the APB side
-// may read it as qualified data.
-
-module counter_snapshot (
-  input  logic        clk,
-  input  logic        reset,
-  input  logic        test_mode,
-  input  logic        job_accepted,
-  input  logic        result_delivered,
-  input  logic        request,
-  output logic        acknowledge,
-  output logic [63:0] snapshot
+// the APB side copies both counters and the tiles' busy bits into a holding
+// register and raises the acknowledge, and the acknowledge falls once the
+// request has fallen. The holding register stays still while the acknowledge
+// is high, so the APB side may read it as qualified data.
+
+module counter_snapshot #(
+  parameter int NUM_TILES = 16
+) (
+  input  logic                  clk,
+  input  logic                  reset,
+  input  logic                  test_mode,
+  input  logic                  job_accepted,
+  input  logic                  result_delivered,
+  input  logic [NUM_TILES-1:0]  busy,
+  input  logic                  request,
+  output logic                  acknowledge,
+  output logic [63+NUM_TILES:0] snapshot
 );
 
   logic        request_sync;
@@ -61,7 +64,7 @@
   // reset holds off, so the cleared counters never reach it.
   always_ff @(posedge snapshot_clk) begin
     if (capture)
-      snapshot <= {results_returned, jobs_accepted};
+      snapshot <= {busy, results_returned, jobs_accepted};
   end
 
 endmodule
diff -ru a/rtl/top/dispatcher.sv b/rtl/top/dispatcher.sv
--- a/rtl/top/dispatcher.sv
+++ b/rtl/top/dispatcher.sv
@@ -3,7 +3,8 @@
 // follows in the next free cycle of the patch buffer, and the launch cycle
 // after it takes the read data into the spine and pops the queue. A claim
 // lasts until the tile's own idle status is seen low, which covers the return
-// latency of that status.
+// latency of that status. A tile is busy while it is claimed or its idle
+// status is not seen.
 
 module dispatcher #(
   parameter int NUM_TILES = 16
@@ -20,7 +21,8 @@
   output logic                 ram_read,
   output logic [7:0]           ram_read_slot,
   output logic                 launching,
-  output logic [NUM_TILES-1:0] selected
+  output logic [NUM_TILES-1:0] selected,
+  output logic [NUM_TILES-1:0] busy
 );
 
   logic                 reading;
@@ -38,6 +40,7 @@
   assign ram_read = reading && !fill_write;
   assign read_pending_next = decide || (reading && fill_write);
   assign pop = launching;
+  assign busy = claimed | ~tile_idle;
 
   always_ff @(posedge clk) begin
     if (reset) begin
diff -ru a/rtl/top/garfish_bpi.sv b/rtl/top/garfish_bpi.sv
--- a/rtl/top/garfish_bpi.sv
+++ b/rtl/top/garfish_bpi.sv
@@ -65,7 +65,7 @@
   logic [NUM_TILES-1:0] tile_disable_core;
   logic                 snapshot_request;
   logic                 snapshot_acknowledge;
-  logic [63:0]          snapshot;
+  logic [63+NUM_TILES:0] snapshot;
   logic                 job_accepted;
   logic                 result_delivered;
   logic                 head_valid;
@@ -83,6 +83,7 @@
   logic [383:0]         ram_read_data;
   logic                 launching;
   logic [NUM_TILES-1:0] selected;
+  logic [NUM_TILES-1:0] tile_busy;
   logic [NUM_TILES-1:0] idle_seen;
   logic [NUM_TILES-1:0] tile_wake;
   logic [NUM_TILES-1:0] tile_load;
@@ -146,12 +147,15 @@
     .q   ({enable_core, tile_disable_core})
   );
 
-  counter_snapshot u_counters (
+  counter_snapshot #(
+    .NUM_TILES (NUM_TILES)
+  ) u_counters (
     .clk              (core_clk),
     .reset            (core_reset),
     .test_mode        (test_mode),
     .job_accepted     (job_accepted),
     .result_delivered (result_delivered),
+    .busy             (tile_busy),
     .request          (snapshot_request),
     .acknowledge      (snapshot_acknowledge),
     .snapshot         (snapshot)
@@ -192,7 +196,8 @@
     .ram_read          (ram_read),
     .ram_read_slot     (ram_read_slot),
     .launching         (launching),
-    .selected          (selected)
+    .selected          (selected),
+    .busy              (tile_busy)
   );
 
   // Patch buffer
