diff -ru a/rtl/offing_rse.sv b/rtl/offing_rse.sv
--- a/rtl/offing_rse.sv	2026-12-24 18:41:35.297425049 +0000
+++ b/rtl/offing_rse.sv	2026-12-24 18:41:35.660001680 +0000
@@ -146,6 +146,7 @@
   logic       count_miss;
   logic       count_swap;
   logic       count_error;
+  logic       count_tracker_full;
   logic       status_source_lo;
   logic       status_draining;
   logic       status_switching;
@@ -183,6 +184,7 @@
     .count_miss       (count_miss),
     .count_swap       (count_swap),
     .count_error      (count_error),
+    .count_tracker_full (count_tracker_full),
     .status_source_lo (status_source_lo),
     .status_draining  (status_draining),
     .status_switching (status_switching),
@@ -521,7 +523,8 @@
     .answer_take     (answer_take),
     .finish          (finish),
     .finish_entry    (finish_entry),
-    .idle            (tracker_idle)
+    .idle            (tracker_idle),
+    .request_held_full (count_tracker_full)
   );
 
   // swap slots and line buffer
diff -ru a/rtl/rse_regs.sv b/rtl/rse_regs.sv
--- a/rtl/rse_regs.sv	2026-12-24 18:41:35.300181664 +0000
+++ b/rtl/rse_regs.sv	2026-12-24 18:41:35.660683474 +0000
@@ -32,6 +32,7 @@
   input  logic        count_miss,
   input  logic        count_swap,
   input  logic        count_error,
+  input  logic        count_tracker_full,
 
   input  logic        status_source_lo,
   input  logic        status_draining,
@@ -52,6 +53,7 @@
   localparam logic [9:0] ADDR_CNT_MISS  = 10'h00b;
   localparam logic [9:0] ADDR_CNT_SWAP  = 10'h00c;
   localparam logic [9:0] ADDR_CNT_ERROR = 10'h00d;
+  localparam logic [9:0] ADDR_CNT_TRACKER_FULL = 10'h00e;
 
   localparam logic [31:0] ID_VALUE = 32'h5253_4501;
 
@@ -232,6 +234,7 @@
   logic [31:0] count_miss_value;
   logic [31:0] count_swap_value;
   logic [31:0] count_error_value;
+  logic [31:0] count_tracker_full_value;
   logic [31:0] status_value;
   logic [31:0] read_value;
 
@@ -332,6 +335,13 @@
       count_error_value <= count_error_value + 32'd1;
   end
 
+  always_ff @(posedge clk_mc) begin
+    if (regfile_reset || (write_access && cross_address == ADDR_CNT_TRACKER_FULL))
+      count_tracker_full_value <= '0;
+    else if (count_tracker_full)
+      count_tracker_full_value <= count_tracker_full_value + 32'd1;
+  end
+
   // read data, held while the acknowledge is high
   assign status_value = {26'd0, engine_idle, status_paused, status_switching,
                          status_draining, status_source_lo, engine_ready};
@@ -349,6 +359,7 @@
       ADDR_CNT_MISS:  read_value = count_miss_value;
       ADDR_CNT_SWAP:  read_value = count_swap_value;
       ADDR_CNT_ERROR: read_value = count_error_value;
+      ADDR_CNT_TRACKER_FULL: read_value = count_tracker_full_value;
       default:        read_value = '0;
     endcase
   end
diff -ru a/rtl/rse_tracker.sv b/rtl/rse_tracker.sv
--- a/rtl/rse_tracker.sv	2026-12-24 18:41:35.301382721 +0000
+++ b/rtl/rse_tracker.sv	2026-12-24 18:41:35.659142036 +0000
@@ -103,7 +103,8 @@
   input  logic         finish,
   input  logic [$clog2(TRACKER_DEPTH)-1:0] finish_entry,
 
-  output logic         idle
+  output logic         idle,
+  output logic         request_held_full
 );
 
   localparam int EW = $clog2(TRACKER_DEPTH);
@@ -713,4 +714,7 @@
 
   assign idle = entry_free == '1 && !s2_valid && !s3_valid;
 
+  // a request waits at the queue head with every entry taken, whatever else holds it
+  assign request_held_full = request_valid && !free_found;
+
 endmodule
