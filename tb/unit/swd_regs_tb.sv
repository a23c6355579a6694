// Unit testbench of the register file and its crossings between clk_reg and clk_core.
module swd_regs_tb;
  import swd_pkg::*;

  localparam int STATUS_WIDTH = $bits(swd_status_t) + 1;
  localparam int NONE = -1;

  // RUN SETTINGS
  int unsigned reg_period_ps;
  int unsigned core_period_ps;
  int unsigned seed;
  int unsigned random_rounds;
  real         reg_period;   // ns
  real         core_period;  // ns

  // CHECK COUNTS
  int unsigned passed;
  int unsigned failed;
  int unsigned reset_hits[3][2];  // resets placed in a transfer, by reset and crossing
  int unsigned first_accesses[2];  // exact first-cycle accesses after rst_core_n and rst_reg_n
  int unsigned dropped_accesses;
  int unsigned rejected_writes;
  int unsigned pending_seen;

  function automatic void check(input bit condition, input string message);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 30) begin
        $display("%0.3f ns ERROR %s", $realtime, message);
      end
    end
  endfunction

  // CLOCKS
  logic clk_reg;
  logic clk_core_free;
  logic clk_core;
  logic core_gate_enable;
  logic scan_enable;

  swd_clock_gate u_core_gate (
    .clk        (clk_core_free),
    .rst_n      (1'b1),
    .enable     (core_gate_enable),
    .test_enable(scan_enable),
    .gated_clk  (clk_core)
  );

  // RESETS
  logic rst_reg_raw_n;
  logic rst_core_raw_n;
  logic rst_reg_n;
  logic rst_core_n;

  swd_reset_sync u_reg_reset (
    .clk      (clk_reg),
    .rst_in_n (rst_reg_raw_n),
    .test_mode(1'b0),
    .rst_out_n(rst_reg_n)
  );

  swd_reset_sync u_core_reset (
    .clk      (clk_core),
    .rst_in_n (rst_core_raw_n),
    .test_mode(1'b0),
    .rst_out_n(rst_core_n)
  );

  // Reset synchronizer in test mode, checked on its own
  logic bypass_in_n;
  logic bypass_mode;
  logic bypass_out_n;

  swd_reset_sync u_bypass (
    .clk      (clk_reg),
    .rst_in_n (bypass_in_n),
    .test_mode(bypass_mode),
    .rst_out_n(bypass_out_n)
  );

  // DEVICE UNDER TEST
  logic        reg_req;
  logic        reg_we;
  logic [7:0]  reg_addr;
  logic [31:0] reg_wdata;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  swd_cfg_t    cfg;
  logic        cfg_valid;
  swd_status_t status;

  swd_regs dut (
    .clk_reg   (clk_reg),
    .rst_reg_n (rst_reg_n),
    .scan_en   (1'b0),
    .reg_req   (reg_req),
    .reg_we    (reg_we),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata),
    .clk_core  (clk_core),
    .rst_core_n(rst_core_n),
    .cfg       (cfg),
    .cfg_valid (cfg_valid),
    .status    (status)
  );

  // STATUS SOURCE
  // Every field is a different function of one value that steps each core cycle
  // from a random base per core reset, so a snapshot mixed from two cycles or
  // from a reset copy does not decode.
  logic [31:0] status_count;
  logic [31:0] status_base;
  logic [31:0] status_value;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      status_count <= '0;
    end else begin
      status_count <= status_count + 32'd1;
    end
  end

  assign status_value = status_base + status_count;

  always_comb begin
    status.tiles = status_value;
    status.saturations = status_value * 32'd3;
    status.frame_errors = ~status_value;
    status.pushes = status_value ^ 32'h5a5a_5a5a;
    status.core_busy = status_value[3];
    status.bist_active = status_value[4];
    status.fit_busy = status_value[5];
  end

  // CORE EPOCHS
  logic [31:0] epoch_base[$];
  int          epoch_count_max[$];
  int          epoch_valid_from[$];  // first count sampled with cfg_valid high

  function automatic void new_epoch();
    status_base = 32'h1000_0000 + ($urandom % 32'hd000_0000);
    epoch_base.push_back(status_base);
    epoch_count_max.push_back(0);
    epoch_valid_from.push_back(NONE);
  endfunction

  always @(posedge clk_core) begin
    if (rst_core_raw_n === 1'b1 && rst_core_n === 1'b1 && epoch_base.size() > 0) begin
      epoch_count_max[epoch_base.size() - 1] = int'(status_count);
      if (cfg_valid === 1'b1 && epoch_valid_from[epoch_base.size() - 1] == NONE) begin
        epoch_valid_from[epoch_base.size() - 1] = int'(status_count);
      end
    end
  end

  // Decodes a snapshot to its epoch and count, or returns 0 if it is not one.
  function automatic bit decode_snapshot(input logic [STATUS_WIDTH-1:0] word, output int epoch, output int count);
    swd_status_t fields;
    logic        configured;
    logic [31:0] value;
    logic [31:0] offset;
    bit          expected_configured;
    fields = word[STATUS_WIDTH-2:0];
    configured = word[STATUS_WIDTH-1];
    value = fields.tiles;
    epoch = NONE;
    count = 0;
    if (fields.saturations !== value * 32'd3) return 0;
    if (fields.frame_errors !== ~value) return 0;
    if (fields.pushes !== (value ^ 32'h5a5a_5a5a)) return 0;
    if (fields.core_busy !== value[3]) return 0;
    if (fields.bist_active !== value[4]) return 0;
    if (fields.fit_busy !== value[5]) return 0;
    for (int index = epoch_base.size() - 1; index >= 0; index--) begin
      offset = value - epoch_base[index];
      if (offset <= 32'(epoch_count_max[index])) begin
        epoch = index;
        count = int'(offset);
        break;
      end
    end
    if (epoch == NONE) return 0;
    expected_configured = epoch_valid_from[epoch] != NONE && count >= epoch_valid_from[epoch];
    return configured === expected_configured;
  endfunction

  // REGISTER MODEL
  swd_cfg_t model;
  bit       model_rejected;
  swd_cfg_t history[$];       // every value the registers have held
  int       reg_reset_index;  // history entry of the last register reset
  realtime  reg_reset_time;
  realtime  last_match_time;  // last time the core held the model with cfg_valid high

  function automatic void note_match();
    if (cfg_valid === 1'b1 && cfg === model) begin
      last_match_time = $realtime;
    end
  endfunction

  function automatic void model_changed();
    history.push_back(model);
    last_match_time = -1.0e9;
    note_match();
  endfunction

  function automatic void model_reset();
    model = CFG_RESET;
    model_rejected = 1'b0;
    model_changed();
    reg_reset_index = history.size() - 1;
    reg_reset_time = $realtime;
  endfunction

  function automatic bit band_allowed(input logic [31:0] data);
    int low;
    int high;
    low = int'(data[4:0]);
    high = int'(data[12:8]);
    return low >= 1 && low <= high && high <= 31 && high - low <= 23;
  endfunction

  function automatic bit wavenumber_allowed(input logic [31:0] data);
    int low;
    int high;
    low = int'(data[3:0]);
    high = int'(data[11:8]);
    return low >= 1 && high <= 15 && high - low >= 2;
  endfunction

  function automatic void model_write(input logic [7:0] address, input logic [31:0] data);
    case (address)
      ADDR_BAND: begin
        if (band_allowed(data)) begin
          model.band_lo = data[4:0];
          model.band_hi = data[12:8];
          model_rejected = 1'b0;
          model_changed();
        end else begin
          model_rejected = 1'b1;
          rejected_writes++;
        end
      end
      ADDR_WAVENUMBER: begin
        if (wavenumber_allowed(data)) begin
          model.wn_lo = data[3:0];
          model.wn_hi = data[11:8];
          model.direction = data[16];
          model_rejected = 1'b0;
          model_changed();
        end else begin
          model_rejected = 1'b1;
          rejected_writes++;
        end
      end
      ADDR_VSCALE: begin
        model.vscale = data[15:0];
        model_changed();
      end
      ADDR_FSTEP: begin
        model.fstep = data;
        model_changed();
      end
      ADDR_FIT_V0: begin
        model.fit_v0 = data;
        model_changed();
      end
      default: begin
      end
    endcase
  endfunction

  function automatic logic [31:0] model_read(input logic [7:0] address);
    case (address)
      ADDR_ID:         return 32'h5357_0101;
      ADDR_BAND:       return {19'd0, model.band_hi, 3'd0, model.band_lo};
      ADDR_WAVENUMBER: return {15'd0, model.direction, 4'd0, model.wn_hi, 4'd0, model.wn_lo};
      ADDR_VSCALE:     return {16'd0, model.vscale};
      ADDR_FSTEP:      return model.fstep;
      ADDR_FIT_V0:     return model.fit_v0;
      default:         return 32'd0;
    endcase
  endfunction

  // EVENT COUNTS
  int unsigned free_core_edges;
  int unsigned gated_core_edges;
  int unsigned config_requests;
  int unsigned status_requests;
  realtime     last_reg_edge_time;

  always @(posedge clk_core_free) free_core_edges++;
  always @(posedge clk_core) gated_core_edges++;
  always @(posedge dut.u_config.request) config_requests++;
  always @(posedge dut.u_status.request) status_requests++;
  always @(posedge clk_reg) last_reg_edge_time = $realtime;

  // MONITORS
  bit monitors_on;
  bit core_reset_flag;  // a core reset since the last core monitor sample

  always @(negedge rst_core_raw_n) begin
    core_reset_flag = 1'b1;
  end

  // Register port cycle model
  logic model_request_q;
  logic model_ack;
  int   reg_edges_since_release;
  logic previous_ack;
  logic [31:0] previous_rdata;

  always @(posedge clk_reg or negedge rst_reg_n) begin
    if (!rst_reg_n) begin
      model_request_q <= 1'b0;
      model_ack <= 1'b0;
    end else begin
      model_request_q <= reg_req;
      model_ack <= model_request_q;
    end
  end

  always @(posedge clk_reg or negedge rst_reg_raw_n) begin
    if (!rst_reg_raw_n) begin
      reg_edges_since_release <= 0;
    end else if (reg_edges_since_release < 1000) begin
      reg_edges_since_release <= reg_edges_since_release + 1;
    end
  end

  always @(negedge clk_reg) begin
    if (monitors_on) begin
      check(!$isunknown({reg_ack, reg_rdata}), "register port output unknown");
      check(reg_ack === model_ack, "reg_ack out of its cycle");
      if (reg_edges_since_release < 4) begin
        check(reg_ack === 1'b0, "reg_ack during rst_reg_n or its release");
      end
      if (reg_ack === 1'b1 && previous_ack === 1'b1) begin
        check(reg_rdata === previous_rdata, "reg_rdata changed while reg_ack was high");
      end
    end
    previous_ack = reg_ack;
    previous_rdata = reg_rdata;
    note_match();
  end

  // Status snapshot, checked whenever it is replaced
  logic [STATUS_WIDTH-1:0] snapshot_at_edge;
  bit                      snapshot_landed;
  int                      snapshot_epoch;
  int                      snapshot_count;
  int unsigned             snapshot_updates;

  always @(posedge clk_reg) begin
    snapshot_at_edge <= dut.status_snapshot;
  end

  always @(negedge rst_reg_raw_n) begin
    snapshot_landed = 1'b0;
  end

  always @(negedge clk_reg) begin
    int epoch;
    int count;
    bit coherent;
    if (monitors_on && rst_reg_n === 1'b1 && dut.u_status.destination_update === 1'b1) begin
      coherent = decode_snapshot(dut.status_snapshot, epoch, count);
      check(coherent, $sformatf("status snapshot is not one core cycle's status: %h", dut.status_snapshot));
      if (coherent) begin
        check(epoch > snapshot_epoch || (epoch == snapshot_epoch && count >= snapshot_count), "status snapshot went back in time");
        snapshot_epoch = epoch;
        snapshot_count = count;
      end
      snapshot_landed = 1'b1;
      snapshot_updates++;
    end
    if (monitors_on && rst_reg_raw_n === 1'b1 && rst_reg_n === 1'b1 && !snapshot_landed) begin
      check(dut.status_snapshot === '0, "status snapshot changed without an update");
    end
  end

  // Core copy of the configuration
  int       delivered_index;
  logic     previous_valid;
  swd_cfg_t previous_cfg;

  function automatic int find_history(input int first);
    for (int index = first; index < history.size(); index++) begin
      if (history[index] === cfg) begin
        return index;
      end
    end
    return NONE;
  endfunction

  // A copy from before rst_reg_n may still land while the core finishes a capture it
  // began before the reset, but never later.
  function automatic void delivered();
    int found;
    found = find_history(delivered_index > reg_reset_index ? delivered_index : reg_reset_index);
    if (found == NONE) begin
      found = find_history(delivered_index);
      if (found != NONE) begin
        check($realtime - reg_reset_time < 4.0 * core_period,
              $sformatf("configuration %0d from before rst_reg_n (%0d) landed %0.3f ns after it", found, reg_reset_index, $realtime - reg_reset_time));
      end
    end
    check(found != NONE, $sformatf("core holds a configuration the registers never held after the last one: %h", cfg));
    if (found != NONE) begin
      delivered_index = found;
    end
  endfunction

  always @(negedge clk_core) begin
    if (monitors_on) begin
      check(!$isunknown({cfg_valid, cfg}), "core configuration output unknown");
      if (rst_core_n !== 1'b1) begin
        check(cfg_valid === 1'b0, "cfg_valid high in core reset");
      end else begin
        if (cfg_valid === 1'b1 && (previous_valid !== 1'b1 || cfg !== previous_cfg)) begin
          delivered();
        end
        if (previous_valid === 1'b1 && cfg_valid !== 1'b1 && !core_reset_flag) begin
          check(1'b0, "cfg_valid fell without a core reset");
        end
      end
    end
    core_reset_flag = 1'b0;
    previous_valid = cfg_valid;
    previous_cfg = cfg;
    note_match();
  end

  // HOST
  logic reg_reset_flag;  // a register reset since the access began

  always @(negedge rst_reg_raw_n) begin
    reg_reset_flag = 1'b1;
  end

  task automatic check_read(input logic [7:0] address, input logic [31:0] data);
    swd_status_t fields;
    logic        configured;
    int          epoch;
    int          count;
    fields = snapshot_at_edge[STATUS_WIDTH-2:0];
    configured = snapshot_at_edge[STATUS_WIDTH-1];
    case (address)
      ADDR_STATUS: begin
        check(data[31:6] === '0, "STATUS unused bits");
        check(data[5] === model_rejected, "STATUS.write_rejected");
        check(data[4:1] === {configured, fields.fit_busy, fields.bist_active, fields.core_busy}, "STATUS differs from the snapshot");
        if (data[0] === 1'b0) begin
          check($realtime - last_match_time <= 4.0 * reg_period + core_period, "cfg_pending low while the core lacks the registers");
        end else begin
          pending_seen++;
        end
      end
      ADDR_SATURATIONS: begin
        check(data === fields.saturations, "SATURATIONS differs from the snapshot");
      end
      ADDR_TILES: begin
        check(data === fields.tiles, "TILES differs from the snapshot");
      end
      ADDR_FRAME_ERRORS: begin
        check(data === fields.frame_errors, "FRAME_ERRORS differs from the snapshot");
      end
      ADDR_PUSHES: begin
        check(data === fields.pushes, "PUSHES differs from the snapshot");
      end
      default: begin
        check(data === model_read(address), $sformatf("read of %h gave %h, expected %h", address, data, model_read(address)));
      end
    endcase
    if (address >= ADDR_SATURATIONS && address <= ADDR_PUSHES) begin
      check(snapshot_at_edge === '0 || decode_snapshot(snapshot_at_edge, epoch, count), "counter read from an incoherent snapshot");
    end
  endtask

  // One four-phase access. Returns done = 0 if a register reset dropped it.
  task automatic reg_access(input logic we, input logic [7:0] address, input logic [31:0] data, output logic [31:0] read_value, output bit done);
    int wait_cycles;
    done = 1'b0;
    read_value = '0;
    @(negedge clk_reg);
    if (rst_reg_raw_n !== 1'b1) begin
      return;
    end
    reg_reset_flag = 1'b0;
    reg_req = 1'b1;
    reg_we = we;
    reg_addr = address;
    reg_wdata = data;
    wait_cycles = 0;
    do begin
      @(negedge clk_reg);
      wait_cycles++;
    end while (reg_ack !== 1'b1 && !reg_reset_flag && rst_reg_raw_n === 1'b1 && wait_cycles < 50);
    if (reg_ack === 1'b1 && !reg_reset_flag && rst_reg_raw_n === 1'b1) begin
      read_value = reg_rdata;
      check_read(address, read_value);
      if (we) begin
        model_write(address, data);
      end
      done = 1'b1;
    end else begin
      check(reg_reset_flag || rst_reg_raw_n !== 1'b1, "no reg_ack for a request");
      dropped_accesses++;
    end
    reg_req = 1'b0;
    reg_we = 1'($urandom_range(0, 1));
    reg_addr = 8'($urandom);
    reg_wdata = $urandom;
    wait_cycles = 0;
    while (reg_ack !== 1'b0 && wait_cycles < 50) begin
      @(negedge clk_reg);
      wait_cycles++;
    end
    check(reg_ack === 1'b0, "reg_ack stuck high");
  endtask

  function automatic logic [31:0] random_band();
    logic [31:0] data;
    int          low;
    int          width;
    data = $urandom;
    if ($urandom_range(0, 9) < 7) begin
      low = $urandom_range(1, 31);
      width = $urandom_range(0, 23);
      if (low + width > 31) width = 31 - low;
      data[4:0] = 5'(low);
      data[12:8] = 5'(low + width);
    end
    return data;
  endfunction

  function automatic logic [31:0] random_wavenumber();
    logic [31:0] data;
    int          low;
    data = $urandom;
    if ($urandom_range(0, 9) < 7) begin
      low = $urandom_range(1, 13);
      data[3:0] = 4'(low);
      data[11:8] = 4'($urandom_range(low + 2, 15));
    end
    return data;
  endfunction

  function automatic logic [31:0] random_data(input logic [7:0] address);
    if (address == ADDR_BAND) return random_band();
    if (address == ADDR_WAVENUMBER) return random_wavenumber();
    return $urandom;
  endfunction

  task automatic random_access(output bit done);
    logic [31:0] value;
    logic [7:0]  address;
    int          choice;
    choice = $urandom_range(0, 99);
    if (choice < 35) begin
      address = 8'($urandom_range(1, 5));
      reg_access(1'b1, address, random_data(address), value, done);
    end else if (choice < 42) begin
      reg_access(1'b1, 8'($urandom), $urandom, value, done);
    end else if (choice < 75) begin
      reg_access(1'b0, 8'($urandom_range(0, 12)), '0, value, done);
    end else if (choice < 80) begin
      reg_access(1'b0, 8'($urandom), '0, value, done);
    end else begin
      reg_access(1'b0, 8'($urandom_range(8, 12)), '0, value, done);
    end
  endtask

  // Background traffic, ended by traffic_stop or a register reset
  bit traffic_stop;
  bit traffic_running;

  task automatic traffic(input bit configuration_first, input bit keep_going);
    bit          done;
    logic [31:0] value;
    logic [7:0]  address;
    done = 1'b1;
    if (configuration_first) begin
      address = 8'($urandom_range(3, 5));
      reg_access(1'b1, address, random_data(address), value, done);
    end
    if (configuration_first && keep_going && done) begin
      address = 8'($urandom_range(1, 5));
      reg_access(1'b1, address, random_data(address), value, done);
    end
    while (keep_going && done && !traffic_stop && rst_reg_raw_n === 1'b1) begin
      random_access(done);
      for (int gap = $urandom_range(0, 3); gap > 0 && rst_reg_raw_n === 1'b1; gap--) begin
        @(negedge clk_reg);
      end
    end
    traffic_running = 1'b0;
  endtask

  task automatic start_traffic(input bit configuration_first, input bit keep_going);
    traffic_stop = 1'b0;
    traffic_running = 1'b1;
    fork
      traffic(configuration_first, keep_going);
    join_none
  endtask

  task automatic stop_traffic();
    traffic_stop = 1'b1;
    wait (traffic_running == 1'b0);
    traffic_stop = 1'b0;
  endtask

  // Waits until cfg_pending is low, then checks the core's copy and that status keeps moving.
  task automatic wait_settled(input string where);
    logic [31:0] value;
    logic [31:0] first_tiles;
    bit          done;
    int          tries;
    int          epoch;
    int          count;
    tries = 0;
    do begin
      reg_access(1'b0, ADDR_STATUS, '0, value, done);
      tries++;
    end while ((!done || value[0] !== 1'b0) && tries < 200);
    check(done && value[0] === 1'b0, {"cfg_pending stuck high ", where});
    check(cfg_valid === 1'b1 && cfg === model, {"core copy differs from the registers ", where});
    reg_access(1'b0, ADDR_TILES, '0, first_tiles, done);
    repeat (40) @(negedge clk_reg);
    repeat (40) @(negedge clk_core_free);
    reg_access(1'b0, ADDR_STATUS, '0, value, done);
    check(value[4] === 1'b1, {"STATUS.core_configured low after settling ", where});
    reg_access(1'b0, ADDR_TILES, '0, value, done);
    check(value != first_tiles, {"status snapshot stopped ", where});
    check(decode_snapshot(snapshot_at_edge, epoch, count) && epoch == epoch_base.size() - 1, {"status snapshot not from the current core epoch ", where});
  endtask

  // RESETS
  // A reset is placed away from both edges of the clock that it is aligned to.
  function automatic real reset_phase(input real period);
    return period * (($urandom_range(0, 1) == 1 ? $urandom_range(5, 45) : $urandom_range(55, 95)) / 100.0);
  endfunction

  task automatic assert_reg_reset();
    rst_reg_raw_n = 1'b0;
    model_reset();
    wait (rst_reg_n === 1'b0);
  endtask

  task automatic assert_core_reset();
    rst_core_raw_n = 1'b0;
    new_epoch();
    wait (rst_core_n === 1'b0);
  endtask

  task automatic release_core_reset_after(input realtime length);
    fork
      begin
        #(length);
        rst_core_raw_n = 1'b1;
      end
    join_none
  endtask

  // Holds reg_req through the release at release_time and checks that the request
  // is answered exactly at the fourth clk_reg edge after rst_reg_n rises.
  task automatic release_reg_reset_with_access(input realtime release_time);
    logic [31:0] value;
    logic [7:0]  address;
    logic        we;
    logic [31:0] data;
    int          choice;
    stop_traffic();
    choice = $urandom_range(0, 2);
    we = choice == 2;
    address = choice == 0 ? ADDR_STATUS : 8'($urandom_range(1, 5));
    data = random_data(address);
    reg_req = 1'b1;
    reg_we = we;
    reg_addr = address;
    reg_wdata = data;
    check(release_time > $realtime, "register reset released before its first access was set up");
    #(release_time - $realtime);
    rst_reg_raw_n = 1'b1;
    wait (reg_edges_since_release == 3);
    @(negedge clk_reg);
    check(reg_ack === 1'b0, "reg_ack early after rst_reg_n");
    wait (reg_edges_since_release == 4);
    @(negedge clk_reg);
    check(reg_ack === 1'b1, "no reg_ack for a request sampled in the third cycle after rst_reg_n");
    if (reg_ack === 1'b1) begin
      value = reg_rdata;
      if (address == ADDR_STATUS) begin
        check(value === 32'h0000_0001, $sformatf("STATUS right after rst_reg_n is %h", value));
      end else begin
        check(value === model_read(address), "register not at its reset value after rst_reg_n");
      end
      if (we) begin
        model_write(address, data);
      end
      first_accesses[1]++;
    end
    reg_req = 1'b0;
    while (reg_ack !== 1'b0) @(negedge clk_reg);
  endtask

  // Raises a request as the core leaves reset, so that clk_reg samples it at its first
  // edge after the release when nothing else holds the port.
  task automatic access_after_core_release();
    logic [31:0] value;
    logic [7:0]  address;
    logic [31:0] data;
    logic        we;
    stop_traffic();
    address = 8'($urandom_range(1, 8));
    data = random_data(address);
    we = address != ADDR_STATUS && $urandom_range(0, 1) == 1;
    if (rst_core_n !== 1'b1) begin
      @(posedge rst_core_n);
      if (last_reg_edge_time < $realtime) begin
        first_accesses[0]++;
      end
    end
    reg_req = 1'b1;
    reg_we = we;
    reg_addr = address;
    reg_wdata = data;
    @(posedge clk_reg);
    @(negedge clk_reg);
    @(negedge clk_reg);
    check(reg_ack === 1'b1, "no reg_ack for an access right after rst_core_n");
    if (reg_ack === 1'b1) begin
      value = reg_rdata;
      check_read(address, value);
      if (we) begin
        model_write(address, data);
      end
    end
    reg_req = 1'b0;
    while (reg_ack !== 1'b0) @(negedge clk_reg);
  endtask

  // Places a reset a given number of cycles of its own clock after a transfer starts.
  // which_reset: 0 core, 1 register, 2 both. crossing: 0 configuration, 1 status.
  // Returns ended = 1 once the reset came after the transfer had finished.
  task automatic reset_in_transfer(input int which_reset, input int crossing, input int offset, input bit quiet, output bit ended);
    realtime     phase;
    realtime     asserted;
    int unsigned started;
    if (crossing == 0) begin
      started = config_requests;
      start_traffic(1'b1, !quiet);
      wait (config_requests != started);
      started = config_requests;
    end else begin
      started = status_requests;
      start_traffic(1'b0, !quiet);
      wait (status_requests != started);
      started = status_requests;
    end
    if (which_reset == 0) begin
      repeat (offset) @(posedge clk_core);
      phase = reset_phase(core_period);
    end else begin
      repeat (offset) @(posedge clk_reg);
      phase = reset_phase(reg_period);
    end
    #(phase);
    if (crossing == 0) begin
      ended = config_requests != started || (dut.u_config.request === 1'b0 && dut.u_config.acknowledge_seen === 1'b0);
    end else begin
      ended = status_requests != started || (dut.u_status.request === 1'b0 && dut.u_status.acknowledge_seen === 1'b0);
    end
    if (!ended) begin
      reset_hits[which_reset][crossing]++;
    end
    asserted = $realtime;
    if (which_reset != 1) begin
      assert_core_reset();
      release_core_reset_after(4.0 * core_period);
    end
    if (which_reset == 0) begin
      if (quiet) begin
        access_after_core_release();
      end else begin
        wait (rst_core_n === 1'b1);
        stop_traffic();
      end
    end else begin
      assert_reg_reset();
      release_reg_reset_with_access(asserted + 4.0 * reg_period);
      wait (rst_core_raw_n === 1'b1);
    end
    wait_settled($sformatf("after reset %0d in transfer %0d at %0d", which_reset, crossing, offset));
  endtask

  // Random resets of random length during traffic.
  task automatic random_reset_round();
    int which_reset;
    int core_cycles;
    int reg_cycles;
    which_reset = $urandom_range(0, 2);
    core_cycles = $urandom_range(4, 40);
    reg_cycles = $urandom_range(4, 20);
    start_traffic(1'b0, 1'b1);
    #(reg_period * $urandom_range(1, 60) + $urandom_range(0, 999) / 100.0);
    if (which_reset != 1) begin
      assert_core_reset();
      release_core_reset_after(core_cycles * core_period);
    end
    if (which_reset != 0) begin
      assert_reg_reset();
      #(reg_cycles * reg_period);
      rst_reg_raw_n = 1'b1;
    end
    wait (rst_core_raw_n === 1'b1 && rst_reg_n === 1'b1);
    stop_traffic();
    wait_settled("after a random reset");
  endtask

  // CLOCK GATE AND RESET SYNCHRONIZER CHECKS
  task automatic check_clock_gate();
    int unsigned free_start;
    int unsigned gated_start;
    for (int mode = 0; mode < 3; mode++) begin
      @(negedge clk_core_free);
      core_gate_enable = mode == 0;
      scan_enable = mode == 2;
      @(negedge clk_core_free);
      free_start = free_core_edges;
      gated_start = gated_core_edges;
      repeat (10) @(negedge clk_core_free);
      check(gated_core_edges - gated_start == (mode == 1 ? 0 : free_core_edges - free_start),
            $sformatf("clock gate mode %0d passed %0d of %0d edges", mode, gated_core_edges - gated_start, free_core_edges - free_start));
    end
    core_gate_enable = 1'b1;
    scan_enable = 1'b0;
  endtask

  task automatic check_reset_bypass();
    bypass_mode = 1'b0;
    bypass_in_n = 1'b0;
    repeat (2) @(posedge clk_reg);
    #(reg_period / 4.0);
    check(bypass_out_n === 1'b0, "reset synchronizer not in reset");
    bypass_in_n = 1'b1;
    @(posedge clk_reg);
    #(reg_period / 4.0);
    check(bypass_out_n === 1'b0, "reset synchronizer released after one edge");
    @(posedge clk_reg);
    #(reg_period / 4.0);
    check(bypass_out_n === 1'b1, "reset synchronizer not released after two edges");
    bypass_in_n = 1'b0;
    #(0.01);
    check(bypass_out_n === 1'b0, "reset synchronizer does not assert at once");
    bypass_mode = 1'b1;
    #(0.01);
    bypass_in_n = 1'b1;
    #(0.01);
    check(bypass_out_n === 1'b1, "test mode does not pass the reset pin through");
    bypass_in_n = 1'b0;
    #(0.01);
    check(bypass_out_n === 1'b0, "test mode does not pass the reset pin through");
  endtask

  // Stops the core clock at random while traffic runs.
  task automatic clock_pauses(input int rounds);
    start_traffic(1'b0, 1'b1);
    repeat (rounds) begin
      #(core_period * $urandom_range(1, 60) + $urandom_range(0, 999) / 100.0);
      core_gate_enable = 1'b0;
      #(core_period * $urandom_range(1, 80) + $urandom_range(0, 999) / 100.0);
      core_gate_enable = 1'b1;
    end
    stop_traffic();
    wait_settled("after core clock pauses");
  endtask

  // SEQUENCE
  initial begin
    realtime     reg_phase;
    realtime     core_phase;
    realtime     asserted;
    logic [31:0] value;
    bit          done;
    bit          ended;
    int          offset;

    if (!$value$plusargs("reg_period_ps=%d", reg_period_ps)) reg_period_ps = 20000;
    if (!$value$plusargs("core_period_ps=%d", core_period_ps)) core_period_ps = 8680;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("random_rounds=%d", random_rounds)) random_rounds = 300;
    void'($urandom(seed));
    reg_period_ps = reg_period_ps / 2 * 2;
    core_period_ps = core_period_ps / 2 * 2;
    reg_period = reg_period_ps / 1000.0;
    core_period = core_period_ps / 1000.0;
    $display("swd_regs_tb: clk_reg %0d ps, clk_core %0d ps, seed %0d", reg_period_ps, core_period_ps, seed);

    passed = 0;
    failed = 0;
    dropped_accesses = 0;
    rejected_writes = 0;
    pending_seen = 0;
    snapshot_updates = 0;
    first_accesses = '{0, 0};
    reset_hits = '{'{0, 0}, '{0, 0}, '{0, 0}};
    free_core_edges = 0;
    gated_core_edges = 0;
    config_requests = 0;
    status_requests = 0;
    monitors_on = 1'b0;
    snapshot_epoch = NONE;
    snapshot_count = 0;
    delivered_index = 0;
    reg_reset_index = 0;
    last_match_time = -1.0e9;
    clk_reg = 1'b0;
    clk_core_free = 1'b0;
    core_gate_enable = 1'b1;
    scan_enable = 1'b0;
    rst_reg_raw_n = 1'b1;
    rst_core_raw_n = 1'b1;
    bypass_in_n = 1'b1;
    bypass_mode = 1'b0;
    reg_req = 1'b0;
    reg_we = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    status_base = 32'h1000_0000;
    traffic_stop = 1'b0;
    traffic_running = 1'b0;

    reg_phase = reg_period * ($urandom_range(0, 999) / 1000.0);
    core_phase = core_period * ($urandom_range(0, 999) / 1000.0);
    fork
      begin
        #(reg_phase);
        forever begin
          #(reg_period / 2.0);
          clk_reg = ~clk_reg;
        end
      end
      begin
        #(core_phase);
        forever begin
          #(core_period / 2.0);
          clk_core_free = ~clk_core_free;
        end
      end
    join_none

    // Random start state, then both resets together at their minimum length
    repeat (20) @(posedge clk_reg);
    check_clock_gate();
    check_reset_bypass();
    @(posedge clk_reg);
    #(reset_phase(reg_period));
    asserted = $realtime;
    assert_core_reset();
    assert_reg_reset();
    monitors_on = 1'b1;
    release_core_reset_after(4.0 * core_period);
    release_reg_reset_with_access(asserted + 4.0 * reg_period);
    wait_settled("after the first reset");

    // Reset values, writes, reads and rejected writes
    for (int address = 0; address < 16; address++) begin
      reg_access(1'b0, 8'(address), '0, value, done);
    end
    reg_access(1'b1, ADDR_BAND, 32'h0000_0000, value, done);
    reg_access(1'b1, ADDR_BAND, 32'h0000_0502, value, done);
    reg_access(1'b1, ADDR_BAND, 32'h0000_1f08, value, done);
    reg_access(1'b1, ADDR_BAND, 32'h0000_1f07, value, done);
    reg_access(1'b1, ADDR_BAND, 32'hffff_1803, value, done);
    reg_access(1'b1, ADDR_WAVENUMBER, 32'h0000_0302, value, done);
    reg_access(1'b1, ADDR_WAVENUMBER, 32'h0000_0f00, value, done);
    reg_access(1'b1, ADDR_WAVENUMBER, 32'h0001_0301, value, done);
    reg_access(1'b1, ADDR_WAVENUMBER, 32'hfffe_f3fd, value, done);
    reg_access(1'b1, ADDR_WAVENUMBER, 32'h0000_0f0d, value, done);
    reg_access(1'b1, ADDR_VSCALE, 32'h1234_5678, value, done);
    reg_access(1'b0, ADDR_STATUS, '0, value, done);
    check(done && value[0] === 1'b1, "cfg_pending low right after a write");
    reg_access(1'b1, ADDR_ID, 32'hffff_ffff, value, done);
    reg_access(1'b1, ADDR_STATUS, 32'hffff_ffff, value, done);
    reg_access(1'b1, ADDR_TILES, 32'hffff_ffff, value, done);
    reg_access(1'b1, 8'h3f, 32'hffff_ffff, value, done);
    for (int address = 0; address < 16; address++) begin
      reg_access(1'b0, 8'(address), '0, value, done);
    end
    wait_settled("after directed writes");
    repeat (300) begin
      random_access(done);
    end
    wait_settled("after random traffic");

    // Each reset in each cycle of a transfer on each crossing, until past its end
    for (int which_reset = 0; which_reset < 3; which_reset++) begin
      for (int crossing = 0; crossing < 2; crossing++) begin
        offset = 0;
        ended = 1'b0;
        while (!ended && offset < 400) begin
          reset_in_transfer(which_reset, crossing, offset, offset % 2 == 1, ended);
          offset++;
        end
        check(ended, "reset sweep never passed the end of a transfer");
      end
    end

    // Random resets and core clock pauses
    repeat (random_rounds) begin
      random_reset_round();
    end
    clock_pauses(40);

    // Every kind of event must have happened
    for (int which_reset = 0; which_reset < 3; which_reset++) begin
      for (int crossing = 0; crossing < 2; crossing++) begin
        check(reset_hits[which_reset][crossing] >= 4, $sformatf("reset %0d hit crossing %0d only %0d times", which_reset, crossing, reset_hits[which_reset][crossing]));
        $display("swd_regs_tb: reset %0d placed in %0d cycles of a crossing %0d transfer", which_reset, reset_hits[which_reset][crossing], crossing);
      end
    end
    check(first_accesses[0] > 0, "no access in the first clk_reg cycle after rst_core_n");
    check(first_accesses[1] > 0, "no access in the first cycle after rst_reg_n");
    check(dropped_accesses > 0, "no access was dropped by rst_reg_n");
    check(rejected_writes > 0, "no write was rejected");
    check(pending_seen > 0, "cfg_pending never seen high");
    check(snapshot_updates > 100, "too few status snapshots");
    $display("swd_regs_tb: %0d first accesses after rst_core_n, %0d after rst_reg_n, %0d dropped accesses, %0d rejected writes, %0d snapshots, %0d configuration states",
             first_accesses[0], first_accesses[1], dropped_accesses, rejected_writes, snapshot_updates, history.size());
    $display("swd_regs_tb: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "swd_regs_tb failed");
    end
    $finish;
  end

  // Ends a run that hangs
  initial begin
    realtime limit;
    if (!$value$plusargs("time_limit_ns=%f", limit)) limit = 20.0e6;
    #(limit);
    $display("swd_regs_tb: %0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "swd_regs_tb timed out");
  end

endmodule
