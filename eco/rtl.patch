diff -ru a/rtl/swd.sv b/rtl/swd.sv
--- a/rtl/swd.sv
+++ b/rtl/swd.sv
@@ -149,6 +149,7 @@
   logic        fit_busy;
   logic        tile_record_sent;
   logic        fit_record_sent;
+  logic        fit_record_held;
   logic        core_access;
   logic        bist_enable;
   logic        fft_out_valid;
@@ -196,6 +197,7 @@
     .fit_busy            (fit_busy),
     .tile_record_sent    (tile_record_sent),
     .fit_record_sent     (fit_record_sent),
+    .fit_record_held     (fit_record_held),
     .core_access         (core_access),
     .bist_enable         (bist_enable),
     .bist_active         (bist_active),
@@ -453,7 +455,8 @@
     .res_data         (res_data),
     .res_ready        (res_ready),
     .tile_record_sent (tile_record_sent),
-    .fit_record_sent  (fit_record_sent)
+    .fit_record_sent  (fit_record_sent),
+    .fit_record_held  (fit_record_held)
   );
 
 endmodule
diff -ru a/rtl/swd_ctrl.sv b/rtl/swd_ctrl.sv
--- a/rtl/swd_ctrl.sv
+++ b/rtl/swd_ctrl.sv
@@ -48,6 +48,7 @@
   input  logic        fit_busy,
   input  logic        tile_record_sent,
   input  logic        fit_record_sent,
+  input  logic        fit_record_held,
 
   // BIST
   output logic        core_access,
@@ -442,7 +443,7 @@
     status.core_busy = loader_busy | (engine_state != ENGINE_IDLE) | (spectrum_state != SPECTRUM_EMPTY)
                      | (records_pending != 2'd0);
     status.bist_active = bist_active;
-    status.fit_busy = fit_busy;
+    status.fit_busy = fit_busy | fit_record_held;
     status.saturations = saturations;
     status.tiles = tiles;
     status.frame_errors = frame_errors;
diff -ru a/rtl/swd_pkg.sv b/rtl/swd_pkg.sv
--- a/rtl/swd_pkg.sv
+++ b/rtl/swd_pkg.sv
@@ -30,7 +30,7 @@
   localparam logic [7:0] ADDR_FRAME_ERRORS = 8'h0b;
   localparam logic [7:0] ADDR_PUSHES = 8'h0c;
   localparam logic [31:0] ID_VALUE = 32'h5357_0001;  // ID with the revision field at 0
-  localparam logic [3:0] REVISION = 4'h1;              // ID[11:8], set in metal
+  localparam logic [3:0] REVISION = 4'h2;              // ID[11:8], set in metal
 
   // RECORD TYPES
   localparam logic [1:0] RECORD_TILE = 2'd0;
diff -ru a/rtl/swd_regs.sv b/rtl/swd_regs.sv
--- a/rtl/swd_regs.sv
+++ b/rtl/swd_regs.sv
@@ -91,12 +91,15 @@
   logic     config_taken;
   logic     core_configured_seen;
   logic     config_pending;
+  logic     snapshot_configured;  // core_configured as the status crossing last delivered it
   logic     config_update;
   logic     registers_clk;
 
   assign config_load = config_dirty || !core_configured_seen;
   assign config_taken = config_load && !config_busy;
-  assign config_pending = config_dirty || config_busy || !core_configured_seen;
+  // cfg_pending holds until the status crossing has delivered core_configured, so STATUS never
+  // reads both bits low after a reset.
+  assign config_pending = config_dirty || config_busy || !core_configured_seen || !snapshot_configured;
 
   // A write in the cycle of a load sets dirty again, so the next transfer carries it.
   always_ff @(posedge clk_reg or negedge rst_reg_n) begin
@@ -212,7 +215,6 @@
   // STATUS CROSSING
   logic [STATUS_WIDTH-1:0] status_snapshot;
   swd_status_t             snapshot;
-  logic                    snapshot_configured;
 
   // The status word is sent only when it has changed, so the crossing rests while the core idles.
   swd_handshake #(
diff -ru a/rtl/swd_results.sv b/rtl/swd_results.sv
--- a/rtl/swd_results.sv
+++ b/rtl/swd_results.sv
@@ -14,7 +14,8 @@
   output logic [31:0] res_data,
   input  logic        res_ready,
   output logic        tile_record_sent,
-  output logic        fit_record_sent
+  output logic        fit_record_sent,
+  output logic        fit_record_held     // fit words in the output or skid register, or not yet counted
 );
 
   // ARBITRATION
@@ -118,4 +119,8 @@
     end
   end
 
+  // The fit unit is idle once it has handed over its last word, so the words still held here, and
+  // the cycle in which PUSHES counts the record, keep STATUS.fit_busy high.
+  assign fit_record_held = (res_valid && output_fit) || (skid_valid && skid_fit) || fit_record_sent;
+
 endmodule
