diff -ru a/tb/swd_tb.sv b/tb/swd_tb.sv
--- a/tb/swd_tb.sv
+++ b/tb/swd_tb.sv
@@ -1234,9 +1234,149 @@
     if (status !== 32'h10) fail($sformatf("STATUS %h at the end of the idle window", status));
   endtask
 
+  // TRACKER PORT
+  // trk_ready stays high from a tile's first beat until its last beat is taken, and trk_valid may
+  // fall before its beat is taken. Each case runs the short case, whose records are compared as
+  // usual, and the watcher checks trk_ready after every edge at which a tile is open.
+  // +tracker_case=N runs case N alone (1 to 4), for a check against one fault at a time.
+  bit tracker_watch = 1'b0;
+  int tracker_ready_faults = 0;
+  int tracker_pushes = 0;
+  int tracker_frame_errors = 0;
+
+  task automatic watch_tracker_ready();
+    while (tracker_watch) begin
+      core_edge();
+      if (tile_beats_taken > 0 && trk_ready !== 1'b1) begin
+        tracker_ready_faults++;
+        if (tracker_ready_faults <= 3)
+          fail($sformatf("trk_ready low inside a loading tile, %0d of its beats taken", tile_beats_taken));
+      end
+    end
+  endtask
+
+  task automatic tracker_expect_short();
+    load_case("short");
+    for (int i = 0; i < write_count; i++) reg_write(case_writes[i][39:32], case_writes[i][31:0]);
+    if (write_count > 0) wait_cfg_landed();
+    expect_case(tracker_pushes);
+    tracker_pushes += case_pushes;
+  endtask
+
+  task automatic tracker_finish_case();
+    wait_beats(beat_count, case_limit_cycles());
+    wait_results(case_limit_cycles());
+    tracker_frame_errors += case_frame_errors;
+  endtask
+
+  // A gap of two cycles before a tile's last beat, which is then held; in the second tile, from
+  // beat 1,000 on, each beat is offered for one edge and withdrawn at the next.
+  task automatic tracker_gap_cases();
+    int alternate;
+    tracker_expect_short();
+    restart_beats(BEATS - 1);
+    wait_beats(BEATS - 1, case_limit_cycles());
+    repeat (2) begin
+      core_edge();
+      if (trk_valid !== 1'b0) fail("tracker bench offered a beat inside its gap");
+    end
+    @(negedge clk_core);
+    beat_stop = BEATS;
+    repeat (2) core_edge();
+    if (beat_next != BEATS) fail("a tile's last beat after a gap was not taken at the first edge that offered it");
+
+    beat_stop = BEATS + 1000;
+    wait_beats(BEATS + 1000, case_limit_cycles());
+    alternate = 0;
+    while (beat_next < 2 * BEATS) begin
+      @(negedge clk_core);
+      beat_stop = (alternate % 2 == 0) ? beat_next + 1 : beat_next;
+      alternate++;
+      if (alternate > 8 * BEATS) begin
+        fail($sformatf("beats offered on alternate edges: %0d of %0d taken", beat_next, 2 * BEATS));
+        finish_run();
+      end
+    end
+    @(negedge clk_core);
+    beat_stop = beat_count;
+    tracker_finish_case();
+  endtask
+
+  // A tile start offered in the place of a tile's last beat: the partial tile is dropped with a
+  // framing error, and the new tile is the case's first.
+  task automatic tracker_restart_case();
+    tracker_expect_short();
+    for (int i = beat_count - 1; i >= 0; i--) case_beats[i + BEATS - 1] = case_beats[i];
+    beat_count += BEATS - 1;
+    case_frame_errors = count_frame_errors();
+    mark_complete_tiles();
+    if (case_frame_errors != 1) fail($sformatf("restart case has %0d framing errors, expected 1", case_frame_errors));
+    restart_beats(beat_count);
+    tracker_finish_case();
+  endtask
+
+  // A tile's first beat offered in the cycle in which bist_en rises, with trk_ready high. The beat
+  // is taken, and the tile is loaded whole and sends its record before bist_active rises.
+  task automatic tracker_bist_case();
+    int edges;
+    tracker_expect_short();
+    while (trk_ready !== 1'b1) core_edge();
+    restart_beats(BEATS);
+    core_edge();
+    if (trk_valid !== 1'b1 || trk_tile_start !== 1'b1 || trk_ready !== 1'b1) fail("tracker bench did not offer the tile start with trk_ready high");
+    bist_en = 1'b1;
+    core_edge();
+    if (beat_next != 1) fail("first beat offered as bist_en rose was not taken");
+    bist_enter(tiles_seen + 1, edges);
+    if (beat_next != BEATS) fail($sformatf("BIST entered with %0d of the tile's beats taken", beat_next));
+    bist_exit();
+    @(negedge clk_core);
+    beat_stop = beat_count;
+    tracker_finish_case();
+  endtask
+
+  // Stray beats on an idle core, each followed by STATUS reads: no read shows core_busy.
+  task automatic tracker_stray_case();
+    logic [31:0] status;
+    wait_status(32'h3f, 32'h10, "an idle core");
+    repeat (4) begin
+      stray_beat();
+      repeat (4) begin
+        read_status(status);
+        if ((status & 32'h3f) !== 32'h10) fail($sformatf("STATUS %h after a stray beat on an idle core, expected core_busy 0", status));
+      end
+      wait_core_cycles(200);
+    end
+    tracker_frame_errors += 4;
+  endtask
+
+  task automatic test_tracker_port();
+    int only;
+    only = 0;
+    void'($value$plusargs("tracker_case=%d", only));
+    power_on();
+    clear_monitor();
+    wait_configured();
+    gap_percent = 0;
+    ready_mode = 0;
+    tracker_watch = 1'b1;
+    fork
+      watch_tracker_ready();
+      begin
+        if (only == 0 || only == 1) tracker_gap_cases();
+        if (only == 0 || only == 2) tracker_restart_case();
+        if (only == 0 || only == 3) tracker_bist_case();
+        if (only == 0 || only == 4) tracker_stray_case();
+        tracker_watch = 1'b0;
+      end
+    join
+    check_counters(tracker_frame_errors);
+    $display("tracker port: %0d pushes, %0d framing errors, trk_ready low %0d times inside a tile", tracker_pushes, tracker_frame_errors, tracker_ready_faults);
+  endtask
+
   task automatic test_stalls();
     load_case("workload");
-    watchdog_us = 4000.0;
+    watchdog_us = 6000.0;
     report_timing = 1'b1;
     power_on();
     wait_configured();
@@ -1268,6 +1408,7 @@
     ready_mode = 0;
     gap_percent = 0;
     check_counters(case_frame_errors);
+    test_tracker_port();
   endtask
 
   task automatic test_registers();
