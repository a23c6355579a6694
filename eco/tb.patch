--- a/design.json
+++ b/design.json
@@ -72,7 +72,8 @@
       "+test=limits",
       "+test=direction",
       "+test=shortpush",
-      "+test=cfgchange"
+      "+test=cfgchange",
+      "+test=status"
     ]
   },
   "spec": "doc/specification.rst",
--- a/tb/swd_tb.sv
+++ b/tb/swd_tb.sv
@@ -8,8 +8,8 @@
   localparam int MAX_WORDS = 8192;
   localparam int MAX_ERRORS = 10;
 
-  // ID with the metal revision 1 in bits 11:8
-  localparam logic [31:0] ID_EXPECTED = 32'h5357_0101;
+  // ID with the metal revision 2 in bits 11:8
+  localparam logic [31:0] ID_EXPECTED = 32'h5357_0201;
 
   // MONITOR STATES
   localparam int AT_HEADER = 0;
@@ -426,9 +426,22 @@
   // RESULT BUS
   int ready_mode = 0;                // 0 always ready, 1 random drops
   int ready_hold = 0;                // cycles of forced back-pressure
+  bit ready_block = 1'b0;            // res_ready low until released word by word
+  int ready_pass = 0;                // words to let through while blocked
+  int words_taken = 0;
 
+  // While blocked, res_ready rises for one edge only, and only when a word waits and the edge
+  // before refused it, so that each pass takes exactly one word.
   always @(posedge clk_core) begin
-    if (ready_hold > 0) begin
+    if (res_valid && res_ready) words_taken++;
+    if (ready_block) begin
+      if (ready_pass > 0 && res_valid && !res_ready) begin
+        ready_pass--;
+        res_ready <= 1'b1;
+      end else begin
+        res_ready <= 1'b0;
+      end
+    end else if (ready_hold > 0) begin
       ready_hold--;
       res_ready <= 1'b0;
     end else if (ready_mode == 0) begin
@@ -459,17 +472,29 @@
   longint tile_start_ns [$];
   logic bist_en_seen = 1'b0;
   bit offering_stray = 1'b0;
+  int tile_beats_taken = 0;          // beats of the open tile as the loader frames them, 0 outside a tile
 
   always @(posedge clk_core) begin
     bit taken;
     bit offer;
     taken = powered && trk_valid && trk_ready;
     if (taken && bist_active) fail("beat taken while bist_active is high");
+
+    // A tile start inside a tile restarts the tile and may come after bist_en. Outside a tile
+    // no tile may open once bist_en is seen.
+    if (!rst_core_n) begin
+      tile_beats_taken = 0;
+    end else if (taken && trk_tile_start) begin
+      if (bist_en_seen && tile_beats_taken == 0) fail("first beat of a tile taken after bist_en was seen");
+      tile_beats_taken = 1;
+    end else if (taken && tile_beats_taken > 0) begin
+      tile_beats_taken = (tile_beats_taken == BEATS - 1) ? 0 : tile_beats_taken + 1;
+    end
+
     if (taken && offering_stray) begin
       stray_beats--;
     end else if (taken) begin
       if (trk_tile_start) begin
-        if (bist_en_seen) fail("first beat of a tile taken after bist_en was seen");
         if (push_open && report_timing) $display("tile period %0d cycles", longint'(cycle) - tile_start_cycle);
         if (push_open && longint'(cycle) - tile_start_cycle > tile_cycles_max) tile_cycles_max = longint'(cycle) - tile_start_cycle;
         if (!push_open) push_start_ns.push_back(now_ns());
@@ -1584,6 +1609,7 @@
     int edges;
     int kept;
     int refused;
+    int dropped;
     load_case("short");
     watchdog_us = 2500.0;
     power_on();
@@ -1690,6 +1716,48 @@
     check_counters(3 * case_frame_errors);
     bist_forget();
 
+    // A tile start offered inside a loading tile after bist_en rose. The partial tile is dropped
+    // with one framing error, and the new tile is taken to its end and sends its record before
+    // entry. It takes the dropped tile's number and stays in its push, with the configuration of
+    // the dropped tile's first beat, although a new VSCALE lands before the restart.
+    expect_case(3);
+    taken_before = tiles_seen;
+    restart_beats(beat_count);
+    wait_beats(100, case_limit_cycles());
+    reg_write(ADDR_VSCALE, 32'h0000_1000);
+    wait_cfg_landed();
+    wait_beats(beat_next + int'(next_random() % 200), case_limit_cycles());
+    core_edge();
+    bist_en = 1'b1;
+    wait_core_cycles(3);
+    @(negedge clk_core);
+    beat_stop = beat_next;
+    @(negedge clk_core);
+    dropped = beat_next;
+    if (dropped >= BEATS - 16 || tile_beats_taken != dropped) fail($sformatf("restart meant for a loading tile comes after %0d beats", dropped));
+    beat_next = 0;
+    beat_stop = beat_count;
+    edges = 0;
+    while (beat_next == 0) begin
+      core_edge();
+      edges++;
+      if (edges > 4) begin
+        fail("tile start inside a loading tile not taken after bist_en rose");
+        finish_run();
+      end
+    end
+    bist_enter(taken_before + 1, edges);
+    if (beat_next != BEATS) fail($sformatf("%0d beats taken after the restart before entry, expected %0d", beat_next, BEATS));
+    wait_counter(ADDR_FRAME_ERRORS, 3 * case_frame_errors + 1, "FRAME_ERRORS");
+    wait_counter(ADDR_TILES, tiles_seen, "TILES");
+    bist_first_accesses(2, 6);
+    bist_exit();
+    wait_beats(beat_count, case_limit_cycles());
+    wait_results(case_limit_cycles());
+    check_counters(4 * case_frame_errors + 1);
+    $display("restart inside a loading tile after bist_en: %0d beats dropped, %0d tile records", dropped, tiles_seen - taken_before);
+    bist_forget();
+
     // Entry from an idle core, with a taken and a refused write at exit
     core_edge();
     bist_en = 1'b1;
@@ -1781,6 +1849,285 @@
     if (trk_ready !== 1'b1 || res_valid !== 1'b0 || bist_active !== 1'b0) fail("trk_ready, res_valid or bist_active not at rest after power-up");
   endtask
 
+  // STATUS BETWEEN RESET AND CONFIGURED
+  // Reads follow each other as closely as the port allows: each request rises in the cycle after
+  // the acknowledge of the one before was seen low, and the first is held through the release of
+  // rst_reg_n.
+  logic [31:0] burst_values [$];
+  longint burst_requests [$];        // request raised, ns after the reset's assertion
+  int status_cases = 0;
+  int status_cases_failed = 0;
+
+  task automatic read_status_burst(input longint asserted_ns, input bit stop_at_configured);
+    logic [31:0] value;
+    bit pending_seen;
+    int edges;
+    burst_values.delete();
+    burst_requests.delete();
+    pending_seen = stop_at_configured;
+    while (reg_lock) reg_edge();
+    reg_lock = 1'b1;
+    forever begin
+      reg_req = 1'b1;
+      reg_we = 1'b0;
+      reg_addr = ADDR_STATUS;
+      reg_request_ns = now_ns();
+      burst_requests.push_back(now_ns() - asserted_ns);
+      edges = 0;
+      do begin
+        reg_edge();
+        edges++;
+        if (edges > 40) begin
+          fail("no acknowledge for a STATUS read after a reset");
+          finish_run();
+        end
+      end while (reg_ack !== 1'b1);
+      value = reg_rdata;
+      burst_values.push_back(value);
+      reg_req = 1'b0;
+      edges = 0;
+      do begin
+        reg_edge();
+        edges++;
+        if (edges > 16) begin
+          fail("reg_ack stays high");
+          finish_run();
+        end
+      end while (reg_ack !== 1'b0);
+      if (value[0]) pending_seen = 1'b1;
+      if (value === 32'h10 && pending_seen) break;
+      if (burst_values.size() >= 200) break;
+    end
+    reg_lock = 1'b0;
+  endtask
+
+  // The reads as runs of equal values, such as "00000001 x14, 00000010"
+  function automatic string burst_text();
+    string text;
+    int repeats;
+    text = "";
+    for (int i = 0; i < burst_values.size(); i += repeats) begin
+      repeats = 1;
+      while (i + repeats < burst_values.size() && burst_values[i+repeats] === burst_values[i]) repeats++;
+      if (i > 0) text = {text, ", "};
+      text = {text, $sformatf("%h", burst_values[i])};
+      if (repeats > 1) text = {text, $sformatf(" x%0d", repeats)};
+    end
+    return text;
+  endfunction
+
+  // Resets of the chosen domains at their minimum length, at a phase of clk_reg, with the reads
+  // starting at the assertion. After both resets only 0x01 comes before 0x10. After rst_reg_n
+  // alone the core stays configured, so core_configured may read 1 before the reset values land,
+  // and once it does it stays. After rst_core_n alone the first read may still give the old 0x10
+  // for the synchronizer lag, and core_configured may keep its old 1 for the status crossing's lag.
+  task automatic status_after_reset(input string name, input bit core, input bit register, input real phase);
+    longint asserted_ns;
+    int first_bad;
+    bit configured_seen;
+    string reason;
+    reg_edge();
+    #(phase * reg_period_ns * 1ns);
+    asserted_ns = now_ns();
+    if (core) begin
+      rst_core_n = 1'b0;
+      clear_monitor();
+    end
+    if (register) begin
+      rst_reg_n = 1'b0;
+      reset_register_model();
+    end
+    fork
+      begin
+        if (core) begin
+          #(4.0 * period_ns * 1ns);
+          rst_core_n = 1'b1;
+        end
+      end
+      begin
+        if (register) begin
+          #(4.0 * reg_period_ns * 1ns);
+          rst_reg_n = 1'b1;
+        end
+      end
+      read_status_burst(asserted_ns, register);
+    join
+
+    // The values allowed between the reset and the configured core
+    first_bad = -1;
+    configured_seen = 1'b0;
+    reason = "";
+    for (int i = 0; i < burst_values.size() && first_bad < 0; i++) begin
+      logic [31:0] value;
+      bit last;
+      value = burst_values[i];
+      last = i == burst_values.size() - 1;
+      if (value === 32'h0) begin
+        first_bad = i;
+        reason = "cfg_pending and core_configured both 0";
+      end else if (last && value !== 32'h10) begin
+        first_bad = i;
+        reason = "core not configured after 200 reads";
+      end else if (register && core && !last && value !== 32'h01) begin
+        first_bad = i;
+        reason = "only 00000001 may come before 00000010";
+      end else if (register && !core && !last && value !== 32'h01 && value !== 32'h11) begin
+        first_bad = i;
+        reason = "only 00000001 and 00000011 may come before 00000010";
+      end else if (register && !core && configured_seen && !value[4]) begin
+        first_bad = i;
+        reason = "core_configured fell again, although the core kept its configuration";
+      end else if (!register && !last && value !== 32'h01 && value !== 32'h11 && !(i == 0 && value === 32'h10 && burst_requests[i] < longint'(2.0 * reg_period_ns))) begin
+        first_bad = i;
+        reason = "only the old 00000010 of the first read, then cfg_pending, may come before 00000010";
+      end
+      if (value[4]) configured_seen = 1'b1;
+    end
+    status_cases++;
+    $display("status case %s: %0d reads from the reset on: %s", name, burst_values.size(), burst_text());
+    if (first_bad >= 0) begin
+      status_cases_failed++;
+      fail($sformatf("status case %s: read %0d of %0d, requested %0d ns after the reset, gives STATUS %h (%s)",
+                     name, first_bad + 1, burst_values.size(), burst_requests[first_bad], burst_values[first_bad], reason));
+    end
+    wait_configured();
+  endtask
+
+  // STATUS WHILE A FIT RECORD WAITS
+  // The fit record of the push is held on the bus and then let through one word at a time, each
+  // word waiting for FIT_HOLD_NS. A STATUS read that is requested STATUS_AGE_NS or more after the
+  // waiting word appeared, and answered before it moves, must show fit_busy. Once STATUS shows
+  // fit_busy low, the next PUSHES read must count the record.
+  localparam longint FIT_HOLD_NS = 3000;
+  bit fit_word_waiting = 1'b0;
+  longint fit_word_ns = 0;           // the waiting word appeared on res_valid
+  longint fit_record_ns = -1;        // the record's header appeared on res_valid
+  int fit_word_index = 0;            // of the waiting word in its record, from 0
+  bit fit_polling = 1'b0;
+  bit fit_held = 1'b0;               // every word of the record has been let through
+
+  task automatic poll_fit_status(input longint pushes_before, output int busy_reads, output int busy_faults, output int count_reads, output int count_faults);
+    logic [31:0] status;
+    logic [31:0] pushes;
+    longint since;
+    bit waiting;
+    bit idle_seen;
+    int reads_after;
+    busy_reads = 0;
+    reads_after = 0;
+    busy_faults = 0;
+    count_reads = 0;
+    count_faults = 0;
+    while (fit_polling) begin
+      waiting = fit_word_waiting;
+      since = fit_word_ns;
+      read_status(status);
+      idle_seen = !status[3] && fit_record_ns >= 0 && fit_record_ns + STATUS_AGE_NS <= reg_request_ns;
+      if (waiting && fit_word_waiting && fit_word_ns == since && since + STATUS_AGE_NS <= reg_request_ns) begin
+        busy_reads++;
+        if (!status[3]) begin
+          busy_faults++;
+          if (busy_faults == 1)
+            fail($sformatf("status case fit_busy: STATUS %h shows no fit_busy, read %0d ns after word %0d of the fit record appeared on res_valid and still waits",
+                           status, reg_request_ns - since, fit_word_index));
+        end
+      end
+      reg_read(ADDR_PUSHES, pushes);
+      if (idle_seen) begin
+        count_reads++;
+        if (pushes < 32'(pushes_before + 1)) begin
+          count_faults++;
+          if (count_faults == 1)
+            fail($sformatf("status case fit_busy: STATUS %h shows fit_busy low, but the PUSHES read after it gives %0d, not %0d",
+                           status, pushes, pushes_before + 1));
+        end
+      end
+      if (idle_seen && fit_held) fit_polling = 1'b0;
+      if (fit_held) reads_after++;
+      if (fit_polling && reads_after > 40) begin
+        fail($sformatf("status case fit_busy: STATUS %h still shows fit_busy %0d reads after the record was taken", status, reads_after));
+        fit_polling = 1'b0;
+      end
+    end
+  endtask
+
+  task automatic hold_fit_record(input longint pushes_before, output int words);
+    int length;
+    int taken;
+    fit_polling = 1'b1;
+    fit_held = 1'b0;
+    fit_record_ns = -1;
+    ready_block = 1'b1;
+    while (!(res_valid === 1'b1 && res_data[31:30] == RECORD_FIT && monitor_state == AT_HEADER)) core_edge();
+    fit_record_ns = now_ns();
+    length = (res_data[29:28] == 2'd0) ? 3 : 1;
+    words = 0;
+    while (words < length) begin
+      fit_word_index = words;
+      fit_word_ns = now_ns();
+      fit_word_waiting = 1'b1;
+      #(FIT_HOLD_NS * 1ns);
+      core_edge();
+      if (res_valid !== 1'b1) fail($sformatf("status case fit_busy: fit word %0d of %0d no longer on res_valid after the hold", words, length));
+      fit_word_waiting = 1'b0;
+      taken = words_taken;
+      ready_pass = 1;
+      while (words_taken == taken) core_edge();
+      words++;
+      core_edge();
+    end
+    fit_held = 1'b1;
+    ready_block = 1'b0;
+  endtask
+
+  task automatic test_status();
+    int fits_before;
+    int errors_before;
+    int words;
+    int busy_reads;
+    int busy_faults;
+    int count_reads;
+    int count_faults;
+    watchdog_us = 1500.0;
+    power_on();
+    wait_configured();
+
+    // From reset to configured
+    status_after_reset("reset_both", 1'b1, 1'b1, 0.37);
+    status_after_reset("reset_reg", 1'b0, 1'b1, 0.61);
+    status_after_reset("reset_core", 1'b1, 1'b0, 0.23);
+    status_after_reset("reset_both_late", 1'b1, 1'b1, 0.83);
+    for (int address = ADDR_BAND; address <= ADDR_FIT_V0; address++) check_register(8'(address));
+
+    // The first push of a case of one-tile pushes alone, so that nothing but its fit record
+    // follows its tile record. The other pushes follow once the record is through.
+    load_case("shortpush");
+    expect_case(0);
+    for (int i = 0; i < write_count; i++) reg_write(case_writes[i][39:32], case_writes[i][31:0]);
+    wait_cfg_landed();
+    restart_beats(BEATS);
+    while (tiles_seen < 1) core_edge();
+    fits_before = fits_seen;
+    errors_before = errors;
+    fork
+      hold_fit_record(longint'(fits_before), words);
+      poll_fit_status(longint'(fits_before), busy_reads, busy_faults, count_reads, count_faults);
+    join
+    if (fits_seen != fits_before + 1) fail($sformatf("status case fit_busy: %0d fit records taken, expected 1", fits_seen - fits_before));
+    if (busy_reads < 3 * words) fail($sformatf("status case fit_busy: only %0d STATUS reads while a fit word waited", busy_reads));
+    status_cases++;
+    if (errors != errors_before) status_cases_failed++;
+    $display("status case fit_busy: %0d words held %0d ns each, %0d of %0d STATUS reads without fit_busy while a word waited, %0d of %0d PUSHES reads short after fit_busy fell",
+             words, FIT_HOLD_NS, busy_faults, busy_reads, count_faults, count_reads);
+
+    @(negedge clk_core);
+    beat_stop = beat_count;
+    wait_beats(beat_count, case_limit_cycles());
+    wait_results(case_limit_cycles());
+    check_counters(case_frame_errors);
+    $display("%0d of %0d status cases failed", status_cases_failed, status_cases);
+  endtask
+
   // CORE BUSY
   // A tile is in the core from its first beat until the last word of its record is taken.
   // A read counts only when its snapshot must fall in that span: the tile opened 2 us before
@@ -1838,6 +2185,7 @@
       "reset_both": test_reset_both();
       "start": test_start();
       "bist": test_bist();
+      "status": test_status();
       "limits", "direction", "shortpush", "cfgchange", "short": test_case(test_name);
       default: fail($sformatf("unknown test %s", test_name));
     endcase
--- a/tb/xcheck_tb.sv
+++ b/tb/xcheck_tb.sv
@@ -4,7 +4,7 @@
   localparam real REG_PERIOD_NS = 20.0;
   localparam int IDLE_CYCLES = 300;
   localparam int ACK_LIMIT = 16;
-  localparam logic [31:0] ID_VALUE = 32'h5357_0101;
+  localparam logic [31:0] ID_VALUE = 32'h5357_0201;
 
   // CLOCKS
   logic clk_core = 1'b0;
diff -ru a/tb/unit/swd_regs_tb.sv b/tb/unit/swd_regs_tb.sv
--- a/tb/unit/swd_regs_tb.sv
+++ b/tb/unit/swd_regs_tb.sv
@@ -276,7 +276,7 @@
 
   function automatic logic [31:0] model_read(input logic [7:0] address);
     case (address)
-      ADDR_ID:         return 32'h5357_0101;
+      ADDR_ID:         return 32'h5357_0201;
       ADDR_BAND:       return {19'd0, model.band_hi, 3'd0, model.band_lo};
       ADDR_WAVENUMBER: return {15'd0, model.direction, 4'd0, model.wn_hi, 4'd0, model.wn_lo};
       ADDR_VSCALE:     return {16'd0, model.vscale};
