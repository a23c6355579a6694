module swd_tb;

  import swd_pkg::*;

  // LIMITS OF THE CASE FILES
  localparam int MAX_WRITES = 256;
  localparam int MAX_BEATS = 32768;
  localparam int MAX_WORDS = 8192;
  localparam int MAX_ERRORS = 10;

  // ID with the metal revision 1 in bits 11:8
  localparam logic [31:0] ID_EXPECTED = 32'h5357_0101;

  // MONITOR STATES
  localparam int AT_HEADER = 0;
  localparam int IN_TILE = 1;
  localparam int IN_FIT = 2;

  // CLOCKS
  real period_ns = 8.68;
  real reg_period_ns = 20.0;
  logic clk_core = 1'b0;
  logic clk_reg = 1'b0;

  // The register clock starts at an odd offset so that the two clocks never share edges.
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0 * 1ns) clk_core = ~clk_core;
  end

  initial begin
    #(3.1416ns);
    forever #(reg_period_ns / 2.0 * 1ns) clk_reg = ~clk_reg;
  end

  // PORTS
  logic rst_core_n = 1'b1;
  logic rst_reg_n = 1'b1;
  logic trk_valid = 1'b0;
  logic trk_ready;
  logic [31:0] trk_data = '0;
  logic trk_tile_start = 1'b0;
  logic trk_push_last = 1'b0;
  logic res_valid;
  logic res_ready = 1'b0;
  logic [31:0] res_data;
  logic reg_req = 1'b0;
  logic reg_ack;
  logic reg_we = 1'b0;
  logic [7:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic [31:0] reg_rdata;
  logic bist_en = 1'b0;
  logic bist_active;
  logic [2:0] bist_bank = '0;
  logic bist_men = 1'b0;
  logic bist_wen = 1'b0;
  logic bist_ren = 1'b0;
  logic [8:0] bist_addr = '0;
  logic [31:0] bist_din = '0;
  logic [31:0] bist_bm = '0;
  logic [31:0] bist_dout;
  logic scan_en = 1'b0;
  logic test_mode = 1'b1;             // until power_on has asserted the resets
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  swd dut (
    .clk_core(clk_core),
    .clk_reg(clk_reg),
    .rst_core_n(rst_core_n),
    .rst_reg_n(rst_reg_n),
    .trk_valid(trk_valid),
    .trk_ready(trk_ready),
    .trk_data(trk_data),
    .trk_tile_start(trk_tile_start),
    .trk_push_last(trk_push_last),
    .res_valid(res_valid),
    .res_ready(res_ready),
    .res_data(res_data),
    .reg_req(reg_req),
    .reg_ack(reg_ack),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_rdata(reg_rdata),
    .bist_en(bist_en),
    .bist_active(bist_active),
    .bist_bank(bist_bank),
    .bist_men(bist_men),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_addr(bist_addr),
    .bist_din(bist_din),
    .bist_bm(bist_bm),
    .bist_dout(bist_dout),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // RUN STATE
  string test_name = "workload";
  int unsigned seed = 1;
  int unsigned random_state = 32'h2545_f491;
  int errors = 0;
  real watchdog_us = 3000.0;
  bit powered = 1'b0;                // both resets have been released once
  longint unsigned cycle = 0;        // clk_core edges

  always @(posedge clk_core) cycle <= cycle + 1;

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  // Tasks sample and drive just after an edge. Simulators differ in whether a process woken
  // by an edge sees that edge's non-blocking updates, and a small delay removes the doubt.
  task automatic core_edge();
    @(posedge clk_core);
    #1ps;
  endtask

  task automatic reg_edge();
    @(posedge clk_reg);
    #1ps;
  endtask

  function automatic bit chance(int percent);
    return (next_random() % 100) < percent;
  endfunction

  function automatic longint now_ns();
    return longint'($realtime / 1ns);
  endfunction

  task automatic finish_run();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
      $error("test %s failed", test_name);
    end
    $finish;
  endtask

  task automatic fail(input string message);
    errors++;
    $display("ERROR at %0d ns: %s", now_ns(), message);
    if (errors >= MAX_ERRORS) finish_run();
  endtask

  initial begin
    #1ns;
    #(watchdog_us * 1us);
    fail($sformatf("watchdog after %0.0f us", watchdog_us));
    finish_run();
  end

  // CASE FILES
  logic [31:0] case_meta [0:2];
  logic [59:0] case_writes [0:MAX_WRITES-1];
  logic [35:0] case_beats [0:MAX_BEATS-1];
  logic [31:0] case_results [0:MAX_WORDS-1];
  int write_count = 0;
  int beat_count = 0;
  int word_count = 0;
  int case_tiles = 0;                // tile records of the case
  int case_pushes = 0;
  int case_frame_errors = 0;
  bit case_tile_complete [0:MAX_BEATS-1]; // the beat opens a tile that runs to its end

  task automatic load_case(input string name);
    string prefix;
    prefix = {"tests/cases/", name};
    foreach (case_meta[i]) case_meta[i] = '1;
    $readmemh({prefix, ".meta.hex"}, case_meta);
    if (case_meta[0] === '1 || case_meta[1] === '1 || case_meta[2] === '1) begin
      fail($sformatf("case %s has no readable meta file", name));
      finish_run();
    end
    write_count = int'(case_meta[0]);
    beat_count = int'(case_meta[1]);
    word_count = int'(case_meta[2]);
    if (write_count > MAX_WRITES || beat_count > MAX_BEATS || word_count > MAX_WORDS || beat_count == 0 || word_count == 0) begin
      fail($sformatf("case %s does not fit the bench: %0d writes, %0d beats, %0d words", name, write_count, beat_count, word_count));
      finish_run();
    end
    foreach (case_beats[i]) case_beats[i] = '1;
    foreach (case_results[i]) case_results[i] = '1;
    foreach (case_writes[i]) case_writes[i] = '1;
    if (write_count > 0) $readmemh({prefix, ".regs.hex"}, case_writes);
    $readmemh({prefix, ".beats.hex"}, case_beats);
    $readmemh({prefix, ".results.hex"}, case_results);
    if ((write_count > 0 && case_writes[write_count-1] === '1) || case_beats[beat_count-1] === '1 || case_results[word_count-1] === 32'hffff_ffff)
      fail($sformatf("case %s is shorter than its meta file says", name));
    case_tiles = 0;
    case_pushes = 0;
    for (int i = 0; i < word_count; i++) begin
      if (case_results[i][31:30] == RECORD_TILE) case_tiles++;
      if (case_results[i][31:30] == RECORD_FIT) begin
        case_pushes++;
        if (case_results[i][29:28] == 2'd0) i += 2;
      end
    end
    case_frame_errors = count_frame_errors();
    mark_complete_tiles();
    for (int i = 1; i < write_count; i++)
      if (case_writes[i][59:40] < case_writes[i-1][59:40]) fail($sformatf("case %s: register writes out of order", name));
    $display("case %s: %0d writes, %0d beats, %0d tile records, %0d pushes, %0d framing errors, %0d result words",
             name, write_count, beat_count, case_tiles, case_pushes, case_frame_errors, word_count);
  endtask

  // Framing rules of the tracker input applied to the case's beats
  function automatic int count_frame_errors();
    int count;
    int in_tile;
    count = 0;
    in_tile = 0;
    for (int i = 0; i < beat_count; i++) begin
      if (case_beats[i][32]) begin
        if (in_tile > 0) count++;
        in_tile = 1;
      end else if (in_tile == 0) begin
        count++;
      end else begin
        in_tile++;
      end
      if (in_tile == BEATS) in_tile = 0;
    end
    return count;
  endfunction

  function automatic void mark_complete_tiles();
    for (int i = 0; i < beat_count; i++) begin
      case_tile_complete[i] = case_beats[i][32] && i + BEATS <= beat_count;
      for (int j = i + 1; case_tile_complete[i] && j < i + BEATS; j++)
        if (case_beats[j][32]) case_tile_complete[i] = 1'b0;
    end
  endfunction

  function automatic int write_beat(int index);
    return int'(case_writes[index][59:40]);
  endfunction

  // STATUS AGE
  // Every read whose request is sampled this long after a change of the core's status returns it.
  localparam longint STATUS_AGE_NS = 500;
  longint tile_record_ns [$];        // last word of each tile record since core reset taken
  longint reg_request_ns = 0;        // reg_req of the latest access raised
  longint status_age_max_ns = 0;     // oldest TILES read seen

  // EXPECTED RECORDS
  // Tile records and fit records are kept in two queues, because a fit record may pass
  // the tile records of the next push.
  logic [31:0] expect_tile_words [$];
  int expect_tile_lengths [$];
  bit expect_tile_last [$];
  logic [31:0] expect_fit_words [$];
  int expect_fit_lengths [$];
  int expect_fit_after [$];          // tile records that must precede the fit record
  int tiles_expected = 0;

  task automatic expect_case(input int push_offset);
    int position;
    int length;
    logic [31:0] word;
    position = 0;
    while (position < word_count) begin
      word = case_results[position];
      if (word[31:30] == RECORD_TILE) begin
        length = 1;
        while (position + length < word_count && case_results[position+length][31:30] == RECORD_BIN) length++;
        for (int i = 0; i < length; i++) expect_tile_words.push_back(case_results[position+i]);
        expect_tile_lengths.push_back(length);
        expect_tile_last.push_back(word[21]);
        tiles_expected++;
      end else if (word[31:30] == RECORD_FIT) begin
        length = (word[29:28] == 2'd0) ? 3 : 1;
        if (position + length > word_count) fail("case results end inside a fit record");
        word[23:16] = word[23:16] + 8'(push_offset);
        expect_fit_words.push_back(word);
        for (int i = 1; i < length; i++) expect_fit_words.push_back(case_results[position+i]);
        expect_fit_lengths.push_back(length);
        expect_fit_after.push_back(tiles_expected);
      end else begin
        fail($sformatf("case result word %0d (%h) is not a record header", position, word));
        length = 1;
      end
      position += length;
    end
  endtask

  // RESULT MONITOR
  int monitor_state = AT_HEADER;
  int monitor_left = 0;
  bit monitor_last_tile = 1'b0;
  int tiles_seen = 0;                // complete tile records since core reset
  int fits_seen = 0;
  longint saturation_sum = 0;
  bit saturation_clamped = 1'b0;
  longint last_tile_done [$];        // cycle of each push's last bin word
  longint tile_open_ns [$];          // first beat of every complete tile since core reset
  longint fit_cycles_max = 0;
  bit report_timing = 1'b0;
  bit bist_entry_check = 1'b0;
  int bist_entry_tiles = 0;
  logic bist_active_seen = 1'b0;
  logic res_valid_seen = 1'b0;
  logic [31:0] res_data_seen = '0;
  logic res_ready_seen = 1'b0;

  function automatic bit results_done();
    return expect_tile_lengths.size() == 0 && expect_fit_lengths.size() == 0 && monitor_state == AT_HEADER;
  endfunction

  task automatic clear_monitor();
    expect_tile_words.delete();
    expect_tile_lengths.delete();
    expect_tile_last.delete();
    expect_fit_words.delete();
    expect_fit_lengths.delete();
    expect_fit_after.delete();
    last_tile_done.delete();
    tile_record_ns.delete();
    tile_open_ns.delete();
    tiles_expected = 0;
    monitor_state = AT_HEADER;
    monitor_left = 0;
    tiles_seen = 0;
    fits_seen = 0;
    saturation_sum = 0;
    saturation_clamped = 1'b0;
  endtask

  task automatic compare_word(input logic [31:0] seen, input logic [31:0] expected, input string what);
    if (seen !== expected) fail($sformatf("%s: got %h, expected %h (tile record %0d, fit record %0d)", what, seen, expected, tiles_seen, fits_seen));
  endtask

  task automatic take_word(input logic [31:0] word);
    case (monitor_state)
      AT_HEADER: begin
        if (word[31:30] == RECORD_TILE) begin
          if (expect_tile_lengths.size() == 0) begin
            fail($sformatf("unexpected tile record, header %h", word));
          end else begin
            compare_word(word, expect_tile_words.pop_front(), "tile header");
            monitor_left = expect_tile_lengths.pop_front() - 1;
            monitor_last_tile = expect_tile_last.pop_front();
            saturation_sum += word[14:0];
            if (word[14:0] == 15'h7fff) saturation_clamped = 1'b1;
            monitor_state = IN_TILE;
          end
        end else if (word[31:30] == RECORD_FIT) begin
          if (expect_fit_lengths.size() == 0) begin
            fail($sformatf("unexpected fit record, header %h", word));
          end else begin
            if (tiles_seen < expect_fit_after[0])
              fail($sformatf("fit record %0d before its push's last tile record (%0d of %0d tile records seen)", fits_seen, tiles_seen, expect_fit_after[0]));
            void'(expect_fit_after.pop_front());
            compare_word(word, expect_fit_words.pop_front(), "fit header");
            monitor_left = expect_fit_lengths.pop_front() - 1;
            if (last_tile_done.size() > 0) begin
              longint span;
              span = longint'(cycle) - last_tile_done.pop_front();
              if (span > fit_cycles_max) fit_cycles_max = span;
              if (report_timing) $display("fit record %0d: %0d cycles after its push's last bin word", fits_seen, span);
            end
            monitor_state = IN_FIT;
          end
        end else begin
          fail($sformatf("word %h outside a record", word));
        end
      end
      IN_TILE: begin
        compare_word(word, expect_tile_words.pop_front(), "bin word");
        monitor_left--;
      end
      default: begin
        compare_word(word, expect_fit_words.pop_front(), "fit parameter");
        monitor_left--;
      end
    endcase
    if (monitor_state != AT_HEADER && monitor_left == 0) begin
      if (monitor_state == IN_TILE) begin
        tiles_seen++;
        if (monitor_last_tile) last_tile_done.push_back(longint'(cycle));
        tile_record_ns.push_back(now_ns());
      end else begin
        fits_seen++;
      end
      monitor_state = AT_HEADER;
    end
  endtask

  always @(posedge clk_core) begin
    if (powered && rst_core_n) begin
      if ($isunknown({trk_ready, res_valid, bist_active})) fail("unknown value on trk_ready, res_valid or bist_active");
      if (res_valid && $isunknown(res_data)) fail("unknown value on res_data");

      // A word on offer stays until it is taken.
      if (res_valid_seen && !res_ready_seen && (!res_valid || res_data !== res_data_seen))
        fail($sformatf("result word %h withdrawn or changed before it was taken", res_data_seen));

      if (bist_active && !bist_active_seen && bist_entry_check) begin
        if (monitor_state == IN_TILE || tiles_seen < bist_entry_tiles)
          fail($sformatf("bist_active rose before the tile in flight had sent its record (%0d of %0d tile records)", tiles_seen, bist_entry_tiles));
        bist_entry_check = 1'b0;
      end

      if (res_valid && res_ready) take_word(res_data);
    end
    if (powered && !rst_core_n && (trk_ready !== 1'b0 || res_valid !== 1'b0 || bist_active !== 1'b0))
      fail("trk_ready, res_valid or bist_active high during core reset");
    res_valid_seen <= rst_core_n && res_valid;
    res_data_seen <= res_data;
    res_ready_seen <= res_ready;
    bist_active_seen <= rst_core_n && bist_active;
  end

  // RESULT BUS
  int ready_mode = 0;                // 0 always ready, 1 random drops
  int ready_hold = 0;                // cycles of forced back-pressure

  always @(posedge clk_core) begin
    if (ready_hold > 0) begin
      ready_hold--;
      res_ready <= 1'b0;
    end else if (ready_mode == 0) begin
      res_ready <= 1'b1;
    end else begin
      int draw;
      draw = int'(next_random() % 1000);
      if (draw < 250) begin
        res_ready <= 1'b0;
      end else if (draw < 270) begin
        ready_hold = int'(next_random() % 24);
        res_ready <= 1'b0;
      end else begin
        res_ready <= 1'b1;
      end
    end
  end

  // TRACKER DRIVER
  int beat_next = 0;                 // changed by the tests only at a falling edge
  int beat_stop = 0;
  int gap_percent = 0;
  int stray_beats = 0;               // beats without tile_start, offered before the case's beats
  bit push_open = 1'b0;
  longint tile_start_cycle = 0;
  longint tile_cycles_max = 0;
  longint push_start_ns [$];
  longint tile_start_ns [$];
  logic bist_en_seen = 1'b0;
  bit offering_stray = 1'b0;

  always @(posedge clk_core) begin
    bit taken;
    bit offer;
    taken = powered && trk_valid && trk_ready;
    if (taken && bist_active) fail("beat taken while bist_active is high");
    if (taken && offering_stray) begin
      stray_beats--;
    end else if (taken) begin
      if (trk_tile_start) begin
        if (bist_en_seen) fail("first beat of a tile taken after bist_en was seen");
        if (push_open && report_timing) $display("tile period %0d cycles", longint'(cycle) - tile_start_cycle);
        if (push_open && longint'(cycle) - tile_start_cycle > tile_cycles_max) tile_cycles_max = longint'(cycle) - tile_start_cycle;
        if (!push_open) push_start_ns.push_back(now_ns());
        if (case_tile_complete[beat_next]) tile_open_ns.push_back(now_ns());
        tile_start_ns.push_back(now_ns());
        tile_start_cycle = longint'(cycle);
        push_open = !trk_push_last;
      end
      beat_next++;
    end
    bist_en_seen <= bist_en;

    // Hold an offered beat until it is taken, and draw a gap only between beats.
    if (trk_valid && !taken) offer = 1'b1;
    else offer = !chance(gap_percent);
    if (stray_beats > 0) begin
      if (!trk_valid || taken) trk_data <= next_random();
      offering_stray = offer;
      trk_valid <= offer;
      trk_tile_start <= 1'b0;
      trk_push_last <= 1'b0;
    end else begin
      offering_stray = 1'b0;
      offer = offer && beat_next < beat_stop && beat_next < beat_count;
      trk_valid <= offer;
      if (beat_next < beat_count) begin
        trk_data <= case_beats[beat_next][31:0];
        trk_tile_start <= case_beats[beat_next][32];
        trk_push_last <= case_beats[beat_next][33];
      end
    end
  end

  task automatic restart_beats(input int stop);
    @(negedge clk_core);
    beat_next = 0;
    beat_stop = stop;
    push_open = 1'b0;
  endtask

  task automatic wait_beats(input int target, input int limit_cycles);
    int waited;
    waited = 0;
    while (beat_next < target) begin
      core_edge();
      waited++;
      if (waited > limit_cycles) begin
        fail($sformatf("tracker stalled: %0d of %0d beats taken", beat_next, target));
        finish_run();
      end
    end
  endtask

  task automatic wait_results(input int limit_cycles);
    int waited;
    waited = 0;
    while (!results_done()) begin
      core_edge();
      waited++;
      if (waited > limit_cycles) begin
        fail($sformatf("results missing: %0d tile records and %0d fit records still expected", expect_tile_lengths.size(), expect_fit_lengths.size()));
        finish_run();
      end
    end
  endtask

  task automatic wait_core_cycles(input int count);
    repeat (count) core_edge();
  endtask

  // REGISTER PORT
  bit reg_lock = 1'b0;
  int reg_latency = 0;               // clk_reg edges from request to acknowledge, measured once
  logic [31:0] reg_expect [0:255];
  bit write_rejected = 1'b0;
  int reg_reset_age = 0;             // clk_reg edges since rst_reg_n was seen high
  int req_low_edges = 0;
  logic reg_ack_seen = 1'b0;
  logic [31:0] reg_rdata_seen = '0;

  function automatic logic [31:0] register_reset_value(input logic [7:0] address);
    case (address)
      ADDR_ID: return ID_EXPECTED;
      ADDR_BAND: return 32'h0000_1801;
      ADDR_WAVENUMBER: return 32'h0000_0f01;
      ADDR_VSCALE: return 32'h0000_1000;
      ADDR_FSTEP: return 32'h0000_fb54;
      ADDR_FIT_V0: return 32'h0001_0000;
      default: return 32'h0;
    endcase
  endfunction

  function automatic logic [31:0] register_mask(input logic [7:0] address);
    case (address)
      ADDR_BAND: return 32'h0000_1f1f;
      ADDR_WAVENUMBER: return 32'h0001_0f0f;
      ADDR_VSCALE: return 32'h0000_ffff;
      ADDR_FSTEP, ADDR_FIT_V0: return 32'hffff_ffff;
      default: return 32'h0;
    endcase
  endfunction

  function automatic bit band_valid(input logic [31:0] value);
    int low;
    int high;
    low = int'(value[4:0]);
    high = int'(value[12:8]);
    return low >= 1 && low <= high && high - low <= 23;
  endfunction

  function automatic bit wavenumber_valid(input logic [31:0] value);
    int low;
    int high;
    low = int'(value[3:0]);
    high = int'(value[11:8]);
    return low >= 1 && high >= 1 && high - low >= 2;
  endfunction

  task automatic reset_register_model();
    for (int i = 0; i < 256; i++) reg_expect[i] = register_reset_value(8'(i));
    write_rejected = 1'b0;
  endtask

  // One four-phase access. Returns 0 when rst_reg_n cut it off.
  task automatic reg_access(input bit write, input logic [7:0] address, input logic [31:0] wdata, output logic [31:0] rdata, output bit done);
    int edges;
    bit settled;                     // the request starts after the dead cycles of a register reset
    done = 1'b0;
    rdata = '0;
    while (reg_lock) reg_edge();
    reg_lock = 1'b1;
    reg_edge();
    if (rst_reg_n) begin
      settled = reg_reset_age > 3;
      reg_req = 1'b1;
      reg_request_ns = now_ns();
      reg_we = write;
      reg_addr = address;
      reg_wdata = wdata;
      edges = 0;
      do begin
        reg_edge();
        edges++;
        if (edges > 16) begin
          fail($sformatf("no acknowledge for address %h", address));
          finish_run();
        end
      end while (reg_ack !== 1'b1 && rst_reg_n);
      if (rst_reg_n) begin
        if (reg_latency == 0) reg_latency = edges;
        else if (settled && edges != reg_latency) fail($sformatf("acknowledge after %0d edges, earlier accesses took %0d", edges, reg_latency));
        rdata = reg_rdata;
        reg_req = 1'b0;
        edges = 0;
        do begin
          reg_edge();
          edges++;
          if (edges > 16) begin
            fail("reg_ack stays high");
            finish_run();
          end
        end while (reg_ack !== 1'b0 && rst_reg_n);
        if (rst_reg_n && edges != reg_latency) fail($sformatf("acknowledge fell after %0d edges, rose after %0d", edges, reg_latency));
        done = 1'b1;
      end else begin
        reg_req = 1'b0;
      end
    end
    reg_lock = 1'b0;
  endtask

  task automatic reg_read(input logic [7:0] address, output logic [31:0] value);
    bit done;
    reg_access(1'b0, address, '0, value, done);
    if (!done) fail($sformatf("read of %h cut off by a register reset", address));
  endtask

  task automatic reg_write(input logic [7:0] address, input logic [31:0] value);
    logic [31:0] unused;
    bit done;
    reg_access(1'b1, address, value, unused, done);
    if (!done) begin
      fail($sformatf("write of %h cut off by a register reset", address));
    end else if (address == ADDR_BAND || address == ADDR_WAVENUMBER) begin
      if ((address == ADDR_BAND) ? band_valid(value) : wavenumber_valid(value)) begin
        reg_expect[address] = value & register_mask(address);
        write_rejected = 1'b0;
      end else begin
        write_rejected = 1'b1;
      end
    end else if (register_mask(address) != 0) begin
      reg_expect[address] = value & register_mask(address);
    end
  endtask

  task automatic check_register(input logic [7:0] address);
    logic [31:0] value;
    reg_read(address, value);
    if (value !== reg_expect[address]) fail($sformatf("register %h reads %h, expected %h", address, value, reg_expect[address]));
  endtask

  task automatic check_configuration_registers();
    for (int address = 0; address <= 5; address++) check_register(8'(address));
  endtask

  task automatic read_status(output logic [31:0] status);
    reg_read(ADDR_STATUS, status);
    if (status[31:6] !== '0) fail($sformatf("STATUS %h has unused bits set", status));
    if (status[5] !== write_rejected) fail($sformatf("STATUS.write_rejected is %b, expected %b", status[5], write_rejected));
  endtask

  task automatic wait_status(input logic [31:0] mask, input logic [31:0] value, input string what);
    logic [31:0] status;
    int reads;
    reads = 0;
    do begin
      read_status(status);
      reads++;
      if (reads > 400) begin
        fail($sformatf("STATUS %h never showed %s", status, what));
        finish_run();
      end
    end while ((status & mask) !== value);
  endtask

  task automatic restore_configuration();
    for (int address = ADDR_BAND; address <= ADDR_FIT_V0; address++) reg_write(8'(address), register_reset_value(8'(address)));
    wait_cfg_landed();
  endtask

  task automatic wait_configured();
    wait_status(32'h11, 32'h10, "core_configured without cfg_pending");
  endtask

  task automatic wait_cfg_landed();
    wait_status(32'h1, 32'h0, "cfg_pending cleared");
  endtask

  // Status registers lag the core, so they are polled until they settle.
  task automatic wait_counter(input logic [7:0] address, input longint expected, input string name);
    logic [31:0] value;
    int reads;
    reads = 0;
    do begin
      reg_read(address, value);
      reads++;
      if (reads > 40) begin
        fail($sformatf("%s reads %0d, expected %0d", name, value, expected));
        return;
      end
    end while (value !== 32'(expected));
  endtask

  task automatic check_counters(input int frame_errors);
    wait_counter(ADDR_TILES, tiles_seen, "TILES");
    wait_counter(ADDR_PUSHES, fits_seen, "PUSHES");
    wait_counter(ADDR_FRAME_ERRORS, frame_errors, "FRAME_ERRORS");
    if (!saturation_clamped) begin
      wait_counter(ADDR_SATURATIONS, saturation_sum, "SATURATIONS");
    end else begin
      logic [31:0] value;
      reg_read(ADDR_SATURATIONS, value);
      if (value < saturation_sum) fail($sformatf("SATURATIONS reads %0d, below the %0d of the tile headers", value, saturation_sum));
    end
  endtask

  always @(posedge clk_reg) begin
    if (!rst_reg_n) reg_reset_age = 0;
    else if (reg_reset_age < 1000) reg_reset_age++;
    if (reg_req) req_low_edges = 0;
    else if (req_low_edges < 1000) req_low_edges++;
    if (powered) begin
      if (rst_reg_n && $isunknown(reg_ack)) fail("unknown value on reg_ack");
      if (reg_ack === 1'b1 && reg_reset_age <= 3) fail("reg_ack high during or within two cycles of a register reset");
      if (reg_ack === 1'b1 && req_low_edges > 4) fail("reg_ack high without a request");
      if (reg_ack === 1'b1 && !reg_we && $isunknown(reg_rdata)) fail("unknown read data");
      if (reg_ack === 1'b1 && reg_ack_seen && !reg_we && reg_req && reg_rdata !== reg_rdata_seen) fail("read data changed while reg_ack is high");
    end
    reg_ack_seen <= reg_ack;
    reg_rdata_seen <= reg_rdata;
  end

  // A TILES read must count every tile record sent STATUS_AGE_NS before its request.
  task automatic check_status_age(input logic [31:0] value);
    int due;
    due = 0;
    foreach (tile_record_ns[i]) if (tile_record_ns[i] + STATUS_AGE_NS <= reg_request_ns) due = i + 1;
    if (value < 32'(due)) fail($sformatf("TILES reads %0d, although %0d tile records were sent %0d ns before the request", value, due, STATUS_AGE_NS));
    if (value < 32'(tile_record_ns.size()) && reg_request_ns - tile_record_ns[value] > status_age_max_ns)
      status_age_max_ns = reg_request_ns - tile_record_ns[value];
  endtask

  // A framing error from one stray beat, which changes the status once
  task automatic stray_beat();
    @(negedge clk_core);
    stray_beats = 1;
    while (stray_beats > 0) core_edge();
  endtask

  // CASE STREAM
  // Register writes of the case are applied before their beat is offered, each group
  // followed by a wait for cfg_pending to clear.
  task automatic stream_case(input int limit_cycles);
    int write_index;
    int barrier;
    write_index = 0;
    restart_beats(0);
    forever begin
      barrier = (write_index < write_count) ? write_beat(write_index) : beat_count;
      beat_stop = barrier;
      wait_beats(barrier, limit_cycles);
      if (write_index >= write_count) break;
      while (write_index < write_count && write_beat(write_index) == barrier) begin
        reg_write(case_writes[write_index][39:32], case_writes[write_index][31:0]);
        write_index++;
      end
      wait_cfg_landed();
    end
  endtask

  // Starts a case whose writes all come before beat 0 and lets its beats run.
  task automatic start_case(input bit apply_writes);
    for (int i = 0; i < write_count; i++) begin
      if (write_beat(i) != 0) begin
        fail("case has register writes after beat 0, which this test cannot interleave");
        finish_run();
      end
      if (apply_writes) reg_write(case_writes[i][39:32], case_writes[i][31:0]);
    end
    if (apply_writes && write_count > 0) wait_cfg_landed();
    restart_beats(beat_count);
  endtask

  function automatic int case_limit_cycles();
    return 60000 + 9000 * case_tiles + 40000 * case_pushes;
  endfunction

  task automatic run_case(input int push_offset);
    expect_case(push_offset);
    stream_case(case_limit_cycles());
    wait_results(case_limit_cycles());
  endtask

  // RESETS
  // A reset that is low from time zero is no edge, and a reset synchronizer may start low, so in
  // simulation a flop behind a gate that is closed in reset would keep its start state, although
  // its clear is a level in silicon. Both resets are therefore asserted before the first clock
  // edge through the test-mode bypass, which takes the pins to every clear, and the bench leaves
  // test mode with both resets still low.
  task automatic power_on();
    #(1ns);
    rst_core_n = 1'b0;
    rst_reg_n = 1'b0;
    #(1ns);
    test_mode = 1'b0;
    reset_register_model();
    repeat (6) reg_edge();
    @(negedge clk_core);
    rst_core_n = 1'b1;
    powered = 1'b1;
    @(negedge clk_reg);
    rst_reg_n = 1'b1;
    repeat (4) reg_edge();
  endtask

  // rst_core_n low for exactly the minimum of four clk_core cycles, at a phase within the
  // cycle. The tracker is set back to the case's first beat while the reset is low.
  task automatic pulse_core_reset(input real phase, input int stop);
    realtime asserted;
    core_edge();
    #(phase * period_ns * 1ns);
    rst_core_n = 1'b0;
    asserted = $realtime;
    clear_monitor();
    #(0.01ns);
    if (trk_ready !== 1'b0 || res_valid !== 1'b0) fail("trk_ready or res_valid still high after rst_core_n was asserted");
    restart_beats(stop);
    #(asserted + 4.0 * period_ns * 1ns - $realtime);
    rst_core_n = 1'b1;
  endtask

  // Checks that trk_ready stays low until the core has its configuration again.
  task automatic check_ready_after_core_reset();
    int edges;
    edges = 0;
    while (trk_ready !== 1'b1) begin
      core_edge();
      edges++;
      if (edges > 400) begin
        fail("trk_ready does not rise after the core reset");
        return;
      end
    end
    if (edges <= 3) fail($sformatf("trk_ready rose %0d cycles after the core reset, before a configuration could arrive", edges));
  endtask

  task automatic assert_reg_reset();
    rst_reg_n = 1'b0;
    reset_register_model();
    #(0.01ns);
    if (reg_ack !== 1'b0) fail("reg_ack still high after rst_reg_n was asserted");
  endtask

  // Releases rst_reg_n and raises a read of ID at the same moment, so that the request is
  // on the port in the first cycle after the reset. Only the request sampled in the third
  // cycle may be answered.
  task automatic release_reg_reset_with_access();
    int edges;
    while (reg_lock) reg_edge();
    reg_lock = 1'b1;
    rst_reg_n = 1'b1;
    reg_req = 1'b1;
    reg_we = 1'b0;
    reg_addr = ADDR_ID;
    edges = 0;
    do begin
      reg_edge();
      edges++;
      if (edges > 16) begin
        fail("no acknowledge after the register reset");
        finish_run();
      end
    end while (reg_ack !== 1'b1);
    if (reg_latency != 0 && edges != reg_latency + 2)
      fail($sformatf("first acknowledge after the register reset came %0d edges after release, expected %0d", edges, reg_latency + 2));
    if (reg_rdata !== ID_EXPECTED) fail($sformatf("ID reads %h after the register reset", reg_rdata));
    reg_req = 1'b0;
    do reg_edge(); while (reg_ack !== 1'b0);
    reg_lock = 1'b0;
  endtask

  // BIST PORT
  logic [31:0] bist_memory [0:7][0:511];
  bit bist_known [0:7][0:511];       // written in full through BIST since the core last had the banks
  longint bist_due_cycle [$];
  logic [31:0] bist_due_data [$];
  bit bist_due_capture [$];          // the model takes the word from bist_dout
  int bist_due_bank [$];
  int bist_due_address [$];
  bit bist_checking = 1'b0;
  bit bist_have_last = 1'b0;
  logic [31:0] bist_last = '0;
  int bist_reads_checked = 0;

  // A read driven after edge c is sampled at c+1, and its data stands on bist_dout after c+5.
  always @(posedge clk_core) begin
    if (bist_checking) begin
      if (bist_due_cycle.size() > 0 && bist_due_cycle[0] == longint'(cycle)) begin
        if (!bist_due_capture[0]) begin
          if (bist_dout !== bist_due_data[0]) fail($sformatf("bist_dout %h, expected %h", bist_dout, bist_due_data[0]));
          bist_reads_checked++;
        end else begin
          if ($isunknown(bist_dout)) fail($sformatf("bist_dout %h unknown", bist_dout));
          bist_memory[bist_due_bank[0]][bist_due_address[0]] = bist_dout;
          bist_known[bist_due_bank[0]][bist_due_address[0]] = 1'b1;
        end
        bist_last = bist_dout;
        bist_have_last = 1'b1;
        void'(bist_due_cycle.pop_front());
        void'(bist_due_data.pop_front());
        void'(bist_due_capture.pop_front());
        void'(bist_due_bank.pop_front());
        void'(bist_due_address.pop_front());
      end else if (bist_have_last && bist_dout !== bist_last) begin
        fail($sformatf("bist_dout changed to %h without a read (holds %h)", bist_dout, bist_last));
      end
    end
  end

  // The core writes the banks with its tiles, so the model keeps no word across a tile.
  task automatic bist_forget();
    foreach (bist_known[bank, address]) bist_known[bank][address] = 1'b0;
  endtask

  task automatic bist_access(input int bank, input bit enable, input bit write, input bit read, input int address, input logic [31:0] data, input logic [31:0] mask);
    core_edge();
    bist_drive(bank, enable, write, read, address, data, mask);
  endtask

  // Drives an access in the cycle that follows the current edge. A read carries random data and
  // mask, which the BIST port must ignore, so that a write taken by mistake changes the bank.
  task automatic bist_drive(input int bank, input bit enable, input bit write, input bit read, input int address, input logic [31:0] data, input logic [31:0] mask);
    if (!write) begin
      data = next_random();
      mask = next_random();
    end
    bist_bank = 3'(bank);
    bist_men = enable;
    bist_wen = write;
    bist_ren = read;
    bist_addr = 9'(address);
    bist_din = data;
    bist_bm = mask;
    if (enable && read) begin
      if (!bist_known[bank][address]) fail($sformatf("bench reads bank %0d word %0d before writing it through BIST", bank, address));
      bist_due_cycle.push_back(longint'(cycle) + 5);
      bist_due_data.push_back(bist_memory[bank][address]);
      bist_due_capture.push_back(1'b0);
      bist_due_bank.push_back(bank);
      bist_due_address.push_back(address);
    end
    if (enable && write) begin
      bist_memory[bank][address] = (bist_memory[bank][address] & ~mask) | (data & mask);
      if (mask == '1) bist_known[bank][address] = 1'b1;
    end
  endtask

  // A read of a word that the core left, which the model takes from bist_dout
  task automatic bist_capture(input int bank, input int address);
    core_edge();
    bist_bank = 3'(bank);
    bist_men = 1'b1;
    bist_wen = 1'b0;
    bist_ren = 1'b1;
    bist_addr = 9'(address);
    bist_din = next_random();
    bist_bm = next_random();
    bist_due_cycle.push_back(longint'(cycle) + 5);
    bist_due_data.push_back('0);
    bist_due_capture.push_back(1'b1);
    bist_due_bank.push_back(bank);
    bist_due_address.push_back(address);
  endtask

  task automatic bist_write(input int bank, input int address);
    bist_access(bank, 1'b1, 1'b1, 1'b0, address, next_random(), next_random());
  endtask

  task automatic bist_read(input int bank, input int address);
    bist_access(bank, 1'b1, 1'b0, 1'b1, address, '0, '0);
  endtask

  task automatic bist_idle();
    core_edge();
    bist_men = 1'b0;
    bist_wen = 1'b0;
    bist_ren = 1'b0;
  endtask

  // Returns just after the edge at which bist_active is first seen high, so that the caller's
  // next access falls in the first cycle that may carry one.
  task automatic bist_enter(input int tiles_before, output int edges);
    bist_entry_tiles = tiles_before;
    bist_entry_check = 1'b1;
    edges = 0;
    while (bist_active !== 1'b1) begin
      core_edge();
      edges++;
      if (edges > 20000) begin
        fail("bist_active never rose");
        finish_run();
      end
    end
    bist_have_last = 1'b0;
    bist_checking = 1'b1;
  endtask

  // From the first cycle after entry: a full write, its read in the next cycle, then a write of
  // the other set at the same address and reads of both
  task automatic bist_first_accesses(input int bank, input int other_bank);
    int address;
    address = int'(next_random() % 512);
    bist_drive(bank, 1'b1, 1'b1, 1'b0, address, next_random(), '1);
    bist_read(bank, address);
    bist_access(other_bank, 1'b1, 1'b1, 1'b0, address, next_random(), '1);
    bist_read(bank, address);
    bist_read(other_bank, address);
    bist_idle();
  endtask

  // Reads of all eight banks at one address in consecutive cycles, in bank order or shuffled
  task automatic bist_read_banks(input int address, input bit shuffled);
    int order [8];
    foreach (order[i]) order[i] = i;
    if (shuffled) begin
      for (int i = 7; i > 0; i--) begin
        int pick;
        int swap;
        pick = int'(next_random() % (i + 1));
        swap = order[i];
        order[i] = order[pick];
        order[pick] = swap;
      end
    end
    foreach (order[i]) bist_read(order[i], address);
  endtask

  // One bank of set A and one of set B at one address, changing set in every cycle, so that each
  // kind of access follows a write of the other set both ways round
  task automatic bist_cross_sets(input int bank_a, input int bank_b, input int address);
    bist_write(bank_a, address);
    bist_read(bank_b, address);
    bist_write(bank_b, address);
    bist_read(bank_a, address);
    bist_write(bank_a, address);
    bist_write(bank_b, address);
    bist_read(bank_a, address);
    bist_read(bank_b, address);
    bist_write(bank_b, address);
    bist_write(bank_a, address);
    bist_read(bank_b, address);
    bist_read(bank_a, address);
  endtask

  // Random accesses that change set in every cycle. Most keep the address of the access before.
  task automatic bist_alternate(input int count);
    int address;
    int bank;
    address = int'(next_random() % 512);
    for (int step = 0; step < count; step++) begin
      bank = (step % 2) * 4 + int'(next_random() % 4);
      if (chance(30)) address = int'(next_random() % 512);
      if (chance(50)) bist_write(bank, address);
      else bist_read(bank, address);
    end
  endtask

  task automatic bist_exit();
    bist_idle();
    repeat (8) core_edge();
    if (bist_due_cycle.size() != 0) fail("BIST reads still due at exit");
    bist_checking = 1'b0;
    bist_en = 1'b0;
    core_edge();
    if (bist_active !== 1'b0) fail("bist_active did not fall at the edge after bist_en fell");

    // The banks come back to the core four cycles after bist_active falls.
    repeat (3) begin
      if (trk_ready !== 1'b0) fail("trk_ready high before the banks are back from BIST");
      core_edge();
    end
  endtask

  // Reads in the last cycle before bist_en falls and in the cycle that it falls, both taken,
  // then a read in the next cycle, which bist_active low refuses, so bist_dout holds.
  task automatic bist_exit_with_reads(input int first_bank, input int first, input int second_bank, input int second, input int refused_bank, input int refused);
    if (bist_memory[second_bank][second] === bist_memory[refused_bank][refused]) fail("BIST exit reads chosen with equal data");
    bist_read(first_bank, first);
    core_edge();
    bist_en = 1'b0;
    bist_drive(second_bank, 1'b1, 1'b0, 1'b1, second, '0, '0);
    core_edge();
    if (bist_active !== 1'b0) fail("bist_active did not fall at the edge after bist_en fell");
    bist_bank = 3'(refused_bank);
    bist_men = 1'b1;
    bist_wen = 1'b0;
    bist_ren = 1'b1;
    bist_addr = 9'(refused);
    bist_idle();
    repeat (6) core_edge();
    if (bist_due_cycle.size() != 0) fail("BIST reads still due after exit");
    bist_checking = 1'b0;
  endtask

  // A masked write in the cycle that bist_en falls is taken. A write of the inverted word in the
  // next cycle is refused, which the next entry reads back.
  task automatic bist_exit_with_writes(input int bank, input int address, input int refused_bank, input int refused);
    core_edge();
    bist_en = 1'b0;
    bist_drive(bank, 1'b1, 1'b1, 1'b0, address, next_random(), next_random());
    core_edge();
    if (bist_active !== 1'b0) fail("bist_active did not fall at the edge after bist_en fell");
    bist_bank = 3'(refused_bank);
    bist_men = 1'b1;
    bist_wen = 1'b1;
    bist_ren = 1'b0;
    bist_addr = 9'(refused);
    bist_din = ~bist_memory[refused_bank][refused];
    bist_bm = '1;
    bist_idle();
    repeat (6) core_edge();
    bist_checking = 1'b0;
  endtask

  // Words out of place after a tile of one negative value, with the given set loaded. Only
  // points whose combined digits are all 0 hold data, with a zero imaginary part: in the loaded
  // set bin (0, 0) in its first bank at word 0, and in the other set, which holds the fifth
  // pass, the points (0, l0) in bank l0 at word 16 l0.
  function automatic int constant_spectrum_faults(input int loaded);
    int faults;
    faults = 0;
    for (int bank = 0; bank < 8; bank++) begin
      for (int address = 0; address < 512; address++) begin
        bit held;
        logic [31:0] word;
        word = bist_memory[bank][address];
        if (bank / 4 == loaded) held = bank % 4 == 0 && address == 0;
        else held = address == 16 * (bank % 4);
        if (held ? (word[31] !== 1'b1 || word[15:0] !== 16'h0) : (word !== 32'h0)) faults++;
      end
    end
    return faults;
  endfunction

  function automatic logic [31:0] bist_pattern(int bank, int address, int round);
    return {8'(bank * 37 + round), 8'(address), 7'(address >> 1) ^ 7'(round), address[0], 8'(~bank)} ^ (round[0] ? 32'haaaa_5555 : 32'h0);
  endfunction

  // TESTS
  task automatic test_workload();
    logic [31:0] status;
    longint busy_start;
    longint busy_end;
    longint idle_start;
    longint idle_end;
    load_case("workload");
    watchdog_us = 2000.0;
    report_timing = 1'b1;
    power_on();
    wait_configured();
    run_case(0);
    check_counters(case_frame_errors);
    $display("FIGURE tile_cycles %0d", tile_cycles_max);
    $display("FIGURE fit_cycles %0d", fit_cycles_max);
    $display("FIGURE bank_stalls %0d", tile_cycles_max - TILE_PERIOD);
    $display("FIGURE lanes %0d", LANES);
    if (push_start_ns.size() >= 3) begin
      busy_start = push_start_ns[1];
      busy_end = push_start_ns[push_start_ns.size()-1];
    end else begin
      busy_start = tile_start_ns[0];
      busy_end = tile_start_ns[tile_start_ns.size()-1];
    end
    $display("FIGURE busy_start_ns %0d", busy_start);
    $display("FIGURE busy_end_ns %0d", busy_end);

    // Idle window: both clocks run, no tile is pending.
    #(2us);
    wait_status(32'h3f, 32'h10, "an idle core");
    idle_start = now_ns();
    $display("FIGURE idle_start_ns %0d", idle_start);
    #(20us);
    idle_end = now_ns();
    $display("FIGURE idle_end_ns %0d", idle_end);
    if (trk_ready !== 1'b1) fail("trk_ready low in the idle window");
    read_status(status);
    if (status !== 32'h10) fail($sformatf("STATUS %h at the end of the idle window", status));
  endtask

  task automatic test_stalls();
    load_case("workload");
    watchdog_us = 4000.0;
    report_timing = 1'b1;
    power_on();
    wait_configured();
    gap_percent = 30;
    ready_mode = 1;
    fork
      begin
        // One long back-pressure episode that stops the search, the passes and the tracker.
        while (monitor_state != IN_TILE) core_edge();
        ready_hold = 6000;
        while (ready_hold > 100) core_edge();
        if (trk_ready !== 1'b0) fail("trk_ready still high after long back-pressure");

        // A second episode around the end of the first fit, so that a fit record and a tile
        // record wait for the bus together.
        while (last_tile_done.size() == 0 && fits_seen == 0) core_edge();
        wait_core_cycles(9000);
        ready_hold = 9000;

        // A third from the middle of the first tile record after the second push until well
        // after that push's fit has ended. The fit record then waits while the tile record
        // still holds the port, and it must come out whole after it.
        while (tiles_seen < 6) core_edge();
        while (monitor_state != IN_TILE || monitor_left < 8) core_edge();
        ready_hold = 20000;
      end
      run_case(0);
    join
    ready_mode = 0;
    gap_percent = 0;
    check_counters(case_frame_errors);
  endtask

  task automatic test_registers();
    logic [31:0] value;
    logic [31:0] status;
    logic [7:0] address;
    bit core_busy_seen;
    bit fit_busy_seen;
    bit traffic_on;
    longint last_tiles;
    load_case("short");
    watchdog_us = 2500.0;
    power_on();

    // Reset values, first read straight after reset
    reg_read(ADDR_STATUS, status);
    if (status !== 32'h01 && status !== 32'h11 && status !== 32'h10) fail($sformatf("STATUS %h after reset", status));
    for (int a = 0; a < 16; a++) begin
      if (a != ADDR_STATUS) check_register(8'(a));
    end
    wait_configured();
    read_status(status);
    if (status !== 32'h10) fail($sformatf("STATUS %h once configured", status));

    // Unused addresses
    for (int i = 0; i < 24; i++) begin
      case (i)
        0: address = 8'h06;
        1: address = 8'h07;
        2: address = 8'h0d;
        3: address = 8'h0e;
        4: address = 8'h0f;
        5: address = 8'h10;
        6: address = 8'h80;
        7: address = 8'hff;
        default: address = 8'(13 + next_random() % 243);
      endcase
      check_register(address);
      reg_write(address, next_random());
      check_register(address);
    end

    // Read-only registers
    for (int a = ADDR_STATUS; a <= ADDR_PUSHES; a++) reg_write(8'(a), next_random() | 32'h20);
    reg_write(ADDR_ID, 32'h0);
    check_register(ADDR_ID);
    read_status(status);
    if (status !== 32'h10) fail($sformatf("STATUS %h after writes to read-only registers", status));
    for (int a = ADDR_SATURATIONS; a <= ADDR_PUSHES; a++) check_register(8'(a));
    check_configuration_registers();

    // Limits of BAND and WAVENUMBER
    reg_write(ADDR_BAND, 32'h0000_1800);
    check_register(ADDR_BAND);
    read_status(status);
    reg_write(ADDR_VSCALE, 32'h0000_2345);
    read_status(status);
    reg_write(ADDR_BAND, 32'hffff_f8e1);            // unused bits set
    read_status(status);
    check_register(ADDR_BAND);
    reg_write(ADDR_BAND, 32'h0000_1901);
    reg_write(ADDR_BAND, 32'h0000_1f08);
    reg_write(ADDR_BAND, 32'h0000_1f1f);
    reg_write(ADDR_BAND, 32'h0000_0405);
    read_status(status);
    check_register(ADDR_BAND);
    reg_write(ADDR_WAVENUMBER, 32'h0000_0201);
    read_status(status);
    reg_write(ADDR_WAVENUMBER, 32'h0001_0301);
    reg_write(ADDR_WAVENUMBER, 32'h0000_0f0f);
    read_status(status);
    reg_write(ADDR_WAVENUMBER, 32'h0000_0f0d);
    reg_write(ADDR_WAVENUMBER, 32'h0000_0300);
    reg_write(ADDR_WAVENUMBER, 32'h0000_030a);
    read_status(status);
    check_register(ADDR_WAVENUMBER);
    for (int i = 0; i < 60; i++) begin
      case (next_random() % 5)
        0: address = ADDR_BAND;
        1: address = ADDR_WAVENUMBER;
        2: address = ADDR_VSCALE;
        3: address = ADDR_FSTEP;
        default: address = ADDR_FIT_V0;
      endcase
      value = next_random();
      if (address == ADDR_BAND && chance(50)) value[12:8] = value[4:0] + 5'(next_random() % 24);
      if (address == ADDR_WAVENUMBER && chance(50)) value[11:8] = value[3:0] + 4'(2 + next_random() % 6);
      reg_write(address, value);
      check_register(address);
      if (chance(40)) read_status(status);
    end
    restore_configuration();

    // Stray beats outside a tile are dropped and counted.
    @(negedge clk_core);
    stray_beats = 3;
    while (stray_beats > 0) core_edge();

    // A push with register traffic beside it. Writes during the push must not reach it.
    core_busy_seen = 1'b0;
    fit_busy_seen = 1'b0;
    last_tiles = 0;
    traffic_on = 1'b1;
    fork
      run_case(0);
      begin
        while (beat_next == 0) reg_edge();
        while (traffic_on) begin
          case (next_random() % 6)
            0: begin
              value = next_random();
              value[12:8] = value[4:0] + 5'(next_random() % 24);
              reg_write(ADDR_BAND, value);
            end
            1: begin
              value = next_random();
              value[11:8] = value[3:0] + 4'(2 + next_random() % 6);
              reg_write(ADDR_WAVENUMBER, value);
            end
            2: reg_write(8'(ADDR_VSCALE + next_random() % 3), next_random());
            3: begin
              read_status(status);
              if (status[1]) core_busy_seen = 1'b1;
              if (status[3]) fit_busy_seen = 1'b1;
            end
            4: begin
              reg_read(ADDR_TILES, value);
              if (value < last_tiles) fail($sformatf("TILES went back from %0d to %0d", last_tiles, value));
              last_tiles = value;
              check_status_age(value);
            end
            default: check_register(8'(next_random() % 6));
          endcase
          if (results_done()) traffic_on = 1'b0;
        end
      end
    join
    if (!core_busy_seen) fail("STATUS.core_busy never seen during the push");
    if (!fit_busy_seen) fail("STATUS.fit_busy never seen during the fit");
    check_configuration_registers();
    check_counters(3 + case_frame_errors);

    $display("status age up to %0d ns in TILES reads", status_age_max_ns);

    // The next push takes the configuration that landed before its first beat.
    restore_configuration();
    @(negedge clk_core);
    stray_beats = 2;
    while (stray_beats > 0) core_edge();
    run_case(1);
    check_counters(5 + 2 * case_frame_errors);
    check_configuration_registers();
  endtask

  task automatic test_reset_core();
    logic [31:0] status;
    load_case("short");
    watchdog_us = 2500.0;
    power_on();
    wait_configured();

    // Reset in the middle of the second tile's load, with the first tile record held
    // half-way on the bus
    expect_case(0);
    start_case(1'b1);
    while (monitor_state != IN_TILE || monitor_left > 8) core_edge();
    ready_hold = 3000;
    wait_core_cycles(40);
    if (beat_next <= BEATS || beat_next >= 2 * BEATS) fail($sformatf("core reset meant for the second tile's load comes at beat %0d", beat_next));
    pulse_core_reset(0.37, beat_count);
    ready_hold = 0;
    check_ready_after_core_reset();
    check_configuration_registers();

    // Reset while the fit runs
    expect_case(0);
    wait_beats(beat_count, case_limit_cycles());
    while (tiles_seen < case_tiles) core_edge();
    wait_core_cycles(1500);
    read_status(status);
    if (!status[3]) fail($sformatf("STATUS %h shows no fit running", status));
    if (fits_seen != 0) fail("fit record came before the reset meant for its fit");
    pulse_core_reset(0.81, beat_count);
    check_ready_after_core_reset();

    // Fresh push with the configuration the register file kept
    expect_case(0);
    wait_beats(beat_count, case_limit_cycles());
    wait_results(case_limit_cycles());
    check_configuration_registers();
    check_counters(case_frame_errors);

    // Resets during a status transfer, which the core starts for a framing error
    for (int offset = 0; offset < 8; offset++) begin
      stray_beat();
      #((3.0 + 37.0 * offset) * 1ns);
      pulse_core_reset(0.3, 0);
      check_ready_after_core_reset();
      wait_configured();
      check_counters(0);
    end

    // In test mode the resets reach the flops without their synchronizers.
    test_mode = 1'b1;
    pulse_core_reset(0.5, 0);
    #(0.3 * reg_period_ns * 1ns);
    assert_reg_reset();
    #(4.0 * reg_period_ns * 1ns);
    rst_reg_n = 1'b1;
    repeat (4) reg_edge();
    wait_configured();
    check_configuration_registers();
    wait_core_cycles(4);
    if (trk_ready !== 1'b1) fail("trk_ready low after the resets in test mode");
    test_mode = 1'b0;
    pulse_core_reset(0.5, 0);
    wait_configured();
    wait_core_cycles(3000);
  endtask

  task automatic test_reset_reg();
    logic [31:0] value;
    bit done;
    realtime asserted;
    int frame_errors;
    load_case("short");
    watchdog_us = 2500.0;
    power_on();
    wait_configured();
    check_register(ADDR_ID);
    expect_case(0);
    start_case(1'b1);

    // Reset in the middle of a read during the first tile
    wait_beats(200, case_limit_cycles());
    fork
      begin
        reg_access(1'b0, ADDR_BAND, '0, value, done);
        if (done) fail("read completed although rst_reg_n cut it off");
      end
      begin
        while (reg_req !== 1'b1) reg_edge();
        #(0.3 * reg_period_ns * 1ns);
        assert_reg_reset();
        asserted = $realtime;
      end
    join
    #(asserted + 4.0 * reg_period_ns * 1ns - $realtime);
    release_reg_reset_with_access();
    check_configuration_registers();
    wait_configured();

    // Resets at every phase of a configuration transfer
    for (int offset = 0; offset < 24; offset++) begin
      fork
        reg_access(1'b1, ADDR_BAND, 32'h0000_1205, value, done);
        begin
          while (reg_req !== 1'b1) reg_edge();
          #((1.0 + 6.3 * offset) * 1ns);
          rst_reg_n = 1'b0;
          reset_register_model();
        end
      join
      #(4.0 * reg_period_ns * 1ns);
      rst_reg_n = 1'b1;
      wait_configured();
      check_configuration_registers();
    end

    // The push in progress keeps its configuration, and the next one takes the case's writes.
    wait_beats(beat_count, case_limit_cycles());
    wait_results(case_limit_cycles());
    run_case(1);
    check_configuration_registers();
    check_counters(2 * case_frame_errors);

    // Resets during a status transfer. The core's status does not change afterwards, so the
    // counts come back only if the crossing sends its word again after the reset.
    frame_errors = 2 * case_frame_errors;
    for (int offset = 0; offset < 8; offset++) begin
      stray_beat();
      frame_errors++;
      #((3.0 + 37.0 * offset) * 1ns);
      assert_reg_reset();
      #(4.0 * reg_period_ns * 1ns);
      rst_reg_n = 1'b1;
      wait_configured();
      check_counters(frame_errors);
    end
  endtask

  task automatic test_reset_both();
    logic [31:0] value;
    bit done;
    load_case("short");
    watchdog_us = 2500.0;
    power_on();
    wait_configured();
    for (int round = 0; round < 24; round++) begin
      // Random start state: part of a push, some back-pressure, a transfer under way
      expect_case(0);
      start_case(1'b1);
      if (chance(50)) ready_mode = 1;
      wait_core_cycles(int'(next_random() % 6000));
      fork
        reg_access(1'b1, 8'(ADDR_BAND + next_random() % 5), 32'h0000_0b03, value, done);
        begin
          while (reg_req !== 1'b1) reg_edge();
          #((1.0 + 6.1 * round + (next_random() % 1000) / 1000.0) * 1ns);
          rst_core_n = 1'b0;
          rst_reg_n = 1'b0;
          reset_register_model();
          clear_monitor();
          ready_mode = 0;
          fork
            #(4.0 * period_ns * 1ns) rst_core_n = 1'b1;
            #(4.0 * reg_period_ns * 1ns) rst_reg_n = 1'b1;
            restart_beats(0);
          join
        end
      join
      wait_configured();
      check_configuration_registers();
      wait_counter(ADDR_TILES, 0, "TILES");
      wait_counter(ADDR_PUSHES, 0, "PUSHES");
    end

    // Clean push after the last reset
    run_case(0);
    check_counters(case_frame_errors);
    check_configuration_registers();
  endtask

  task automatic test_bist();
    logic [31:0] mask;
    int taken_before;
    int entry_edges;
    int reset_edges;
    int edges;
    int kept;
    int refused;
    load_case("short");
    watchdog_us = 2500.0;
    power_on();
    wait_configured();
    bist_forget();

    // Entry in the middle of the first tile's load
    expect_case(0);
    start_case(1'b1);
    wait_beats(500 + int'(next_random() % 300), case_limit_cycles());
    core_edge();
    bist_en = 1'b1;
    bist_enter(1, edges);
    bist_first_accesses(0, 7);
    wait_status(32'h4, 32'h4, "bist_active");

    // Every bank through the BIST port
    for (int bank = 0; bank < 8; bank++)
      for (int address = 0; address < 512; address++)
        bist_access(bank, 1'b1, 1'b1, 1'b0, address, bist_pattern(bank, address, 0), '1);
    for (int bank = 0; bank < 8; bank++)
      for (int address = 0; address < 512; address++)
        bist_read(bank, address);

    // Eight banks back to back
    bist_read_banks(0, 1'b0);
    bist_read_banks(511, 1'b0);
    for (int round = 0; round < 16; round++) bist_read_banks(int'(next_random() % 512), 1'b1);

    // Sets A and B in alternate cycles
    for (int pair = 0; pair < 16; pair++) bist_cross_sets(pair % 4, 4 + (pair + pair / 4) % 4, int'(next_random() % 512));
    bist_alternate(400);
    for (int round = 0; round < 4; round++) bist_read_banks(int'(next_random() % 512), 1'b1);

    // Masked writes, ignored accesses and read-write pairs in one bank
    for (int bank = 0; bank < 8; bank++) begin
      for (int step = 0; step < 24; step++) begin
        int address;
        address = int'(next_random() % 512);
        mask = next_random();
        case (step % 4)
          0: bist_access(bank, 1'b1, 1'b1, 1'b0, address, bist_pattern(bank, address, 1), mask);
          1: bist_access(bank, 1'b0, 1'b1, 1'b0, address, ~bist_pattern(bank, address, 2), '1);
          2: begin
            bist_read(bank, address);
            bist_access(bank, 1'b1, 1'b1, 1'b0, address, bist_pattern(bank, address, 3), mask);
          end
          default: begin
            bist_access(bank, 1'b1, 1'b1, 1'b0, address, bist_pattern(bank, address, 4), '1);
            bist_read(bank, address);
            bist_access(bank, 1'b0, 1'b0, 1'b1, address ^ 1, '0, '0);
          end
        endcase
        bist_read(bank, address);
        if (step % 3 == 0) bist_idle();
      end
    end
    for (int bank = 0; bank < 8; bank++)
      for (int address = 0; address < 512; address += 17)
        bist_read(bank, address);
    bist_exit_with_reads(2, 200, 5, 201, 6, 202);
    if (bist_reads_checked < 8 * 512) fail($sformatf("only %0d BIST reads checked", bist_reads_checked));
    wait_status(32'h4, 32'h0, "BIST ended");

    // The push goes on with its second tile after exit.
    wait_beats(beat_count, case_limit_cycles());
    while (tiles_seen < case_tiles) core_edge();
    bist_forget();

    // A first beat offered in the cycle that bist_en rises, with the fit running
    restart_beats(0);
    expect_case(1);
    taken_before = tiles_seen;
    @(negedge clk_core);
    beat_stop = beat_count;
    core_edge();
    bist_en = 1'b1;
    if (trk_valid !== 1'b1 || trk_tile_start !== 1'b1) fail("first beat not offered in the cycle that bist_en rose");
    if (trk_ready !== 1'b1) fail("trk_ready low in the cycle that bist_en rose");
    core_edge();
    if (beat_next != 1) fail("first beat offered with bist_en was not taken");
    bist_enter(taken_before + 1, edges);
    bist_first_accesses(5, 2);
    for (int address = 0; address < 64; address++) begin
      bist_access(address % 8, 1'b1, 1'b1, 1'b0, address, bist_pattern(address % 8, address, 5), '1);
      bist_read(address % 8, address);
    end
    bist_exit_with_reads(0, 0, 4, 12, 0, 16);
    wait_beats(beat_count, case_limit_cycles());
    wait_results(case_limit_cycles());

    // Normal push after BIST, its last tile record held on the bus
    fork
      run_case(2);
      begin
        logic [31:0] status;
        while (tiles_seen < tiles_expected - 1 || monitor_state != IN_TILE) core_edge();
        ready_hold = 2000;
        wait_core_cycles(300);
        read_status(status);
        if (!status[1]) fail($sformatf("STATUS %h shows no core_busy while a tile record waits for the bus", status));
      end
    join
    check_counters(3 * case_frame_errors);
    bist_forget();

    // Entry from an idle core, with a taken and a refused write at exit
    core_edge();
    bist_en = 1'b1;
    bist_enter(tiles_seen, entry_edges);
    if (entry_edges > 100) fail($sformatf("bist_active rose %0d cycles after bist_en from an idle core", entry_edges));
    bist_first_accesses(3, 4);
    kept = int'(next_random() % 512);
    refused = int'(next_random() % 512);
    bist_access(6, 1'b1, 1'b1, 1'b0, kept, next_random(), '1);
    bist_access(1, 1'b1, 1'b1, 1'b0, refused, next_random(), '1);
    bist_read(6, kept);
    bist_read(1, refused);
    bist_exit_with_writes(6, kept, 1, refused);

    // Entry again from idle, reading both words in the first cycles
    core_edge();
    bist_en = 1'b1;
    bist_enter(tiles_seen, edges);
    bist_drive(1, 1'b1, 1'b0, 1'b1, refused, '0, '0);
    bist_read(6, kept);
    bist_idle();
    wait_core_cycles(20);
    if (bist_due_cycle.size() != 0) fail("BIST reads still due before the core reset");
    bist_checking = 1'b0;

    // A core reset in BIST with bist_en held high. The core enters again, but it may not see
    // bist_en before its reset has left the two-stage synchronizer, so the entry takes at least
    // two cycles more than from idle.
    pulse_core_reset(0.62, 0);
    reset_edges = 0;
    while (bist_active !== 1'b1) begin
      core_edge();
      reset_edges++;
      if (reset_edges > 100) begin
        fail("bist_active never rose after a core reset with bist_en high");
        finish_run();
      end
    end
    if (reset_edges < entry_edges + 2)
      fail($sformatf("bist_active rose %0d cycles after the core reset, an idle entry takes %0d", reset_edges, entry_edges));
    bist_have_last = 1'b0;
    bist_checking = 1'b1;
    bist_first_accesses(4, 3);
    bist_exit();
    wait_configured();
    check_counters(0);

    // Entry during the first tile of the limits case, a constant full-scale tile. Both sets are
    // read through BIST, and the push goes on after exit.
    load_case("limits");
    fork
      run_case(0);
      begin
        int faults_a;
        int faults_b;
        wait_beats(600, case_limit_cycles());
        core_edge();
        bist_en = 1'b1;
        bist_enter(1, edges);
        for (int bank = 0; bank < 8; bank++)
          for (int address = 0; address < 512; address++)
            bist_capture(bank, address);
        bist_idle();
        wait_core_cycles(8);
        faults_a = constant_spectrum_faults(0);
        faults_b = constant_spectrum_faults(1);
        if (faults_a != 0 && faults_b != 0)
          fail($sformatf("spectrum of the constant tile through BIST: %0d words out of place with set A loaded, %0d with set B", faults_a, faults_b));
        bist_read_banks(0, 1'b1);
        bist_cross_sets(0, 4, 16);
        bist_exit();
      end
    join
    check_counters(case_frame_errors);
    $display("%0d BIST reads checked", bist_reads_checked);
  endtask

  // Reset values after power-up, the short run of the random-start checks
  task automatic test_start();
    logic [31:0] status;
    watchdog_us = 100.0;
    power_on();
    wait_configured();
    check_configuration_registers();
    for (int address = ADDR_SATURATIONS; address <= ADDR_PUSHES; address++) check_register(8'(address));
    read_status(status);
    if (status !== 32'h10) fail($sformatf("STATUS %h after power-up", status));
    wait_core_cycles(4);
    if (trk_ready !== 1'b1 || res_valid !== 1'b0 || bist_active !== 1'b0) fail("trk_ready, res_valid or bist_active not at rest after power-up");
  endtask

  // CORE BUSY
  // A tile is in the core from its first beat until the last word of its record is taken.
  // A read counts only when its snapshot must fall in that span: the tile opened 2 us before
  // the request, which covers the crossing's lag, and its record is still due at the end.
  bit busy_watch = 1'b0;
  int busy_reads = 0;

  task automatic watch_core_busy();
    logic [31:0] status;
    logic [31:0] value;
    longint request_ns;
    while (busy_watch) begin
      request_ns = now_ns();
      read_status(status);
      if (tile_open_ns.size() > tiles_seen && tile_open_ns[tiles_seen] + 2000 <= request_ns) begin
        busy_reads++;
        if (!status[1]) fail($sformatf("STATUS %h shows no core_busy while tile %0d is in the core", status, tiles_seen));
      end
      reg_read(ADDR_TILES, value);
      check_status_age(value);
      repeat (int'(next_random() % 8)) reg_edge();
    end
  endtask

  task automatic test_case(input string name);
    load_case(name);
    watchdog_us = 3000.0;
    power_on();
    wait_configured();
    busy_watch = 1'b1;
    fork
      begin
        run_case(0);
        busy_watch = 1'b0;
      end
      watch_core_busy();
    join
    if (busy_reads == 0) fail("STATUS never read while a tile was in the core");
    $display("status age up to %0d ns in TILES reads", status_age_max_ns);
    check_counters(case_frame_errors);
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    random_state = random_state ^ (seed * 32'h9e37_79b9);
    if (random_state == 0) random_state = 1;
    $display("test %s seed %0d", test_name, seed);
    case (test_name)
      "workload": test_workload();
      "stalls": test_stalls();
      "registers": test_registers();
      "reset_core": test_reset_core();
      "reset_reg": test_reset_reg();
      "reset_both": test_reset_both();
      "start": test_start();
      "bist": test_bist();
      "limits", "direction", "shortpush", "cfgchange", "short": test_case(test_name);
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    // Nothing more may arrive.
    wait_core_cycles(2000);
    if (!results_done()) fail("results still expected at the end");
    finish_run();
  end

endmodule
