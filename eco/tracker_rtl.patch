diff -ru a/rtl/swd_loader.sv b/rtl/swd_loader.sv
--- a/rtl/swd_loader.sv
+++ b/rtl/swd_loader.sv
@@ -16,7 +16,7 @@
   input  swd_cfg_t    cfg,
   input  logic        load_allowed,    // a new tile may open in the next cycle
   input  logic        bist_en,         // raw port, closes the tracker port at the edge that sees it
-  output logic        busy,            // a tile or a beat is in the loader
+  output logic        busy,            // a tile is open or opens in the port register
   output logic        tile_done,       // the tile's last beat is written in this cycle
   output logic        frame_error,
   output logic [7:0]  tile_number,
@@ -90,13 +90,18 @@
   end
 
   // READY
-  // Inside a tile the port stays open until the last beat may be on the wire. Outside a tile it
-  // follows the sequencer, and it closes at the edge that sees bist_en so that no tile opens after it.
+  // The next value counts the beat that moves at this edge. A tile start that moves keeps the port
+  // open, and inside a tile the port closes only with the last beat. Outside a tile it follows the
+  // sequencer, and it closes at the edge that sees bist_en so that no tile opens after it.
+  logic beat_moves;
   logic ready_next;
 
   always_comb begin
-    if (inside_next) begin
-      ready_next = !(trk_ready & (count_next == 10'(BEATS - 1)));
+    beat_moves = trk_valid & trk_ready;
+    if (beat_moves & trk_tile_start) begin
+      ready_next = 1'b1;
+    end else if (inside_next) begin
+      ready_next = !(beat_moves & (count_next == 10'(BEATS - 1)));
     end else begin
       ready_next = load_allowed & !bist_en;
     end
@@ -110,8 +115,9 @@
     end
   end
 
+  // A stray beat in the port register is dropped, so it does not count.
   always_comb begin
-    busy = inside_tile | beat_valid;
+    busy = inside_tile | tile_opens;
   end
 
   // PUSH BOOKKEEPING
