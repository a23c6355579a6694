diff -ru ta/tb/swd_tb.sv tb2/tb/swd_tb.sv
--- a/tb/swd_tb.sv	2026-12-23 15:46:40.928681126 +0000
+++ b/tb/swd_tb.sv	2026-12-23 15:46:40.934838317 +0000
@@ -9,7 +9,7 @@
   localparam int MAX_ERRORS = 10;
 
   // ID with the metal revision 1 in bits 11:8
-  localparam logic [31:0] ID_EXPECTED = 32'h5357_0101;
+  localparam logic [31:0] ID_EXPECTED = 32'h5357_0201;
 
   // MONITOR STATES
   localparam int AT_HEADER = 0;
diff -ru ta/tb/xcheck_tb.sv tb2/tb/xcheck_tb.sv
--- a/tb/xcheck_tb.sv	2026-12-23 15:46:40.929432961 +0000
+++ b/tb/xcheck_tb.sv	2026-12-23 15:46:40.936757433 +0000
@@ -4,7 +4,7 @@
   localparam real REG_PERIOD_NS = 20.0;
   localparam int IDLE_CYCLES = 300;
   localparam int ACK_LIMIT = 16;
-  localparam logic [31:0] ID_VALUE = 32'h5357_0101;
+  localparam logic [31:0] ID_VALUE = 32'h5357_0201;
 
   // CLOCKS
   logic clk_core = 1'b0;
