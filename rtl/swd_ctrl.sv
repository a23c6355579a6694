// Tile and pass sequencer with set ownership, block exponent, BIST entry and status counters.
module swd_ctrl
  import swd_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        cfg_valid,
  input  logic        bist_en,              // raw port

  // LOADER
  input  logic        trk_ready,
  input  logic        loader_busy,
  input  logic        tile_done,
  input  logic        frame_error,
  input  logic [7:0]  tile_number,
  input  logic [7:0]  tile_count,
  input  logic        tile_last,
  input  swd_cfg_t    tile_cfg,
  output logic        load_allowed,
  output logic        load_set,

  // PASSES
  output logic        read_valid,
  output logic [2:0]  pass,
  output logic [8:0]  read_group,
  output logic        read_set,
  output logic [1:0]  shift,
  input  logic        network_busy,
  input  logic        fft_out_valid,
  input  logic [1:0]  fft_out_level,
  input  logic [3:0]  fft_out_saturations,
  output logic        engine_clock_enable,

  // PEAK SEARCH AND FIT
  output logic        spectrum_set,
  output logic        peak_start,
  output logic [7:0]  peak_tile_number,
  output logic [7:0]  peak_tile_count,
  output logic        peak_tile_last,
  output logic [4:0]  peak_exponent,
  output logic [14:0] peak_saturations,
  output swd_cfg_t    peak_cfg,
  input  logic        peak_busy,
  input  logic        peak_done,
  input  logic        peak_read_valid,
  input  logic        fit_hold,
  input  logic        fit_busy,
  input  logic        tile_record_sent,
  input  logic        fit_record_sent,

  // BIST
  output logic        core_access,
  output logic        bist_enable,
  output logic        bist_active,

  output swd_status_t status
);

  // The loader writes a beat one cycle after the port takes it.
  localparam int LOAD_DELAY = 1;
  localparam int GROUPS = POINTS / 4;

  typedef enum logic [2:0] {
    ENGINE_IDLE,
    ENGINE_WAIT,
    ENGINE_READ,
    ENGINE_GAP,
    ENGINE_DRAIN
  } engine_state_t;

  typedef enum logic [1:0] {
    SPECTRUM_EMPTY,
    SPECTRUM_READY,
    SPECTRUM_SEARCH
  } spectrum_state_t;

  typedef enum logic [2:0] {
    BIST_CORE,
    BIST_QUIESCE,
    BIST_ENTER,
    BIST_ACTIVE,
    BIST_EXIT
  } bist_state_t;

  engine_state_t   engine_state;
  engine_state_t   engine_next;
  spectrum_state_t spectrum_state;
  bist_state_t     bist_state;
  logic            bist_request;   // registered bist_en

  // ENGINE SEQUENCE
  logic [3:0] engine_count;
  logic [3:0] count_next;
  logic [2:0] pass_next;
  logic       last_group;
  logic       group_read;      // the group's last read, of its second half at two lanes
  logic       engine_set;
  logic       tile_starts;
  logic       pass_starts;

  always_comb begin
    engine_next = engine_state;
    count_next = engine_count;
    pass_next = pass;
    last_group = (read_group == 9'(GROUPS - 1)) & group_read;
    tile_starts = 1'b0;
    pass_starts = 1'b0;

    case (engine_state)
      ENGINE_IDLE: begin
        if (tile_done) begin
          engine_next = ENGINE_WAIT;
          count_next = 4'(PASS_GAP - 1 - LOAD_DELAY);
        end
      end
      ENGINE_WAIT: begin
        if (engine_count != 4'd0) begin
          count_next = engine_count - 4'd1;
        end else if (spectrum_state == SPECTRUM_EMPTY) begin
          engine_next = ENGINE_READ;
          pass_next = 3'd1;
          tile_starts = 1'b1;
        end
      end
      ENGINE_READ: begin
        if (last_group) begin
          engine_next = (pass == 3'd6) ? ENGINE_DRAIN : ENGINE_GAP;
          count_next = (pass == 3'd6) ? 4'(LATENCY - 1) : 4'(PASS_GAP - 1);
        end
      end
      ENGINE_GAP: begin
        if (engine_count != 4'd0) begin
          count_next = engine_count - 4'd1;
        end else begin
          engine_next = ENGINE_READ;
          pass_next = pass + 3'd1;
          pass_starts = 1'b1;
        end
      end
      default: begin
        if (engine_count != 4'd0) begin
          count_next = engine_count - 4'd1;
        end else begin
          engine_next = ENGINE_IDLE;
        end
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      engine_state <= ENGINE_IDLE;
      engine_count <= '0;
      pass <= 3'd1;
      read_group <= '0;
      engine_set <= 1'b0;
      load_set <= 1'b0;
    end else begin
      engine_state <= engine_next;
      engine_count <= count_next;
      pass <= pass_next;
      if (engine_state == ENGINE_READ && group_read) begin
        read_group <= read_group + 9'd1;
      end
      if (tile_starts) begin
        engine_set <= load_set;
        load_set <= !load_set;
      end
    end
  end

  // GROUP HALVES
  // At two lanes every group is read in two cycles. The half restarts whenever no pass reads.
  if (LANES == 2) begin : g_halves
    logic read_second;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        read_second <= 1'b0;
      end else begin
        read_second <= (engine_state == ENGINE_READ) & !read_second;
      end
    end

    always_comb begin
      group_read = read_second;
    end
  end else begin : g_groups
    always_comb begin
      group_read = 1'b1;
    end
  end

  always_comb begin
    read_valid = engine_state == ENGINE_READ;
    read_set = pass[0] ? engine_set : !engine_set;
    engine_clock_enable = (engine_state == ENGINE_READ) | (engine_state == ENGINE_GAP)
                        | (engine_state == ENGINE_DRAIN) | network_busy | peak_read_valid;
  end

  // BLOCK EXPONENT AND SATURATIONS
  // The shift of the next pass is the largest level of the pass before it. Its last write
  // lands inside the gap, so the level is complete when the next pass starts.
  logic [1:0]  level_max;
  logic [15:0] saturation_sum;

  always_comb begin
    saturation_sum = {1'b0, peak_saturations} + 16'(fft_out_saturations);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shift <= 2'd2;
      level_max <= '0;
      peak_exponent <= '0;
      peak_saturations <= '0;
    end else begin
      if (tile_starts) begin
        shift <= 2'd2;
        level_max <= '0;
        peak_exponent <= 5'd2;
        peak_saturations <= '0;
      end else if (pass_starts) begin
        shift <= level_max;
        level_max <= '0;
        peak_exponent <= peak_exponent + 5'(level_max);
      end else if (fft_out_valid) begin
        if (fft_out_level > level_max) begin
          level_max <= fft_out_level;
        end
        peak_saturations <= saturation_sum[15] ? 15'h7fff : saturation_sum[14:0];
      end
    end
  end

  // TILE OF THE ENGINE AND THE SEARCH
  // Copied when the passes start; the next copy waits for the search to release the set.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      peak_tile_number <= '0;
      peak_tile_count <= '0;
      peak_tile_last <= 1'b0;
    end else if (tile_starts) begin
      peak_tile_number <= tile_number;
      peak_tile_count <= tile_count;
      peak_tile_last <= tile_last;
    end
  end

  always_ff @(posedge clk) begin
    if (tile_starts) begin
      peak_cfg <= tile_cfg;
    end
  end

  // SPECTRUM OWNERSHIP
  logic       search_starts;
  logic [1:0] records_pending;    // tile records started and not yet taken by the bus

  always_comb begin
    search_starts = (spectrum_state == SPECTRUM_READY) & !peak_busy & !fit_hold;
    spectrum_set = engine_set;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      spectrum_state <= SPECTRUM_EMPTY;
      peak_start <= 1'b0;
      records_pending <= '0;
    end else begin
      peak_start <= search_starts;
      case (spectrum_state)
        SPECTRUM_EMPTY: begin
          if (engine_state == ENGINE_DRAIN && engine_next == ENGINE_IDLE) begin
            spectrum_state <= SPECTRUM_READY;
          end
        end
        SPECTRUM_READY: begin
          if (search_starts) begin
            spectrum_state <= SPECTRUM_SEARCH;
          end
        end
        default: begin
          if (peak_done) begin
            spectrum_state <= SPECTRUM_EMPTY;
          end
        end
      endcase
      records_pending <= records_pending + 2'(search_starts) - 2'(tile_record_sent);
    end
  end

  // LOAD PERMISSION
  // The next tile may open once the engine has issued the last read of the set it loads into.
  always_comb begin
    load_allowed = cfg_valid & !bist_request & (bist_state == BIST_CORE)
                 & ((engine_next == ENGINE_IDLE) | (engine_next == ENGINE_DRAIN));
  end

  // BIST ENTRY AND EXIT
  // The banks idle for two cycles before A_BIST_EN rises and after it falls, and bist_active
  // rises two cycles after A_BIST_EN. bist_active falls at the edge that sees bist_en low.
  // Each bank registers bist_enable into its A_BIST_EN, so bist_enable changes one edge early.
  logic       core_idle;
  logic [1:0] bist_count;

  always_comb begin
    core_idle = !loader_busy & !trk_ready & (engine_state == ENGINE_IDLE)
              & (spectrum_state == SPECTRUM_EMPTY) & (records_pending == 2'd0) & !network_busy;
    core_access = bist_state == BIST_CORE;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_request <= 1'b0;
      bist_state <= BIST_CORE;
      bist_count <= '0;
      bist_enable <= 1'b0;
      bist_active <= 1'b0;
    end else begin
      bist_request <= bist_en;
      bist_active <= bist_en & (((bist_state == BIST_ENTER) & (bist_count == 2'd0))
                              | ((bist_state == BIST_ACTIVE) & bist_active));
      case (bist_state)
        BIST_CORE: begin
          if (bist_request & core_idle) begin
            bist_state <= BIST_QUIESCE;
            bist_count <= 2'd1;
          end
        end
        BIST_QUIESCE: begin
          bist_count <= bist_count - 2'd1;
          if (bist_count == 2'd1) begin
            bist_enable <= 1'b1;
          end
          if (bist_count == 2'd0) begin
            bist_state <= BIST_ENTER;
            bist_count <= 2'd1;
          end
        end
        BIST_ENTER: begin
          bist_count <= bist_count - 2'd1;
          if (bist_count == 2'd0) begin
            bist_state <= BIST_ACTIVE;
          end
        end
        BIST_ACTIVE: begin
          if (!bist_active) begin
            bist_state <= BIST_EXIT;
            bist_count <= 2'd2;
          end
        end
        default: begin
          bist_count <= bist_count - 2'd1;
          if (bist_count == 2'd2) begin
            bist_enable <= 1'b0;
          end
          if (bist_count == 2'd0) begin
            bist_state <= BIST_CORE;
          end
        end
      endcase
    end
  end

  // STATUS COUNTERS
  // Each count has a gate of its own that opens for a step, because synthesis folds the enable of
  // a count into its adder and would leave the flops on the free clock.
  logic [31:0] saturations;
  logic [31:0] tiles;
  logic [31:0] frame_errors;
  logic [31:0] pushes;
  logic [32:0] saturation_total;
  logic        frame_error_counted;
  logic        tiles_clk;
  logic        frame_errors_clk;
  logic        pushes_clk;

  always_comb begin
    saturation_total = {1'b0, saturations} + 33'(peak_saturations);
    frame_error_counted = frame_error & (frame_errors != 32'hffff_ffff);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      saturations <= '0;
    end else if (search_starts) begin
      saturations <= saturation_total[32] ? 32'hffff_ffff : saturation_total[31:0];
    end
  end

  swd_clock_gate u_tiles_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (tile_record_sent),
    .test_enable (scan_en),
    .gated_clk   (tiles_clk)
  );

  swd_clock_gate u_frame_errors_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (frame_error_counted),
    .test_enable (scan_en),
    .gated_clk   (frame_errors_clk)
  );

  swd_clock_gate u_pushes_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (fit_record_sent),
    .test_enable (scan_en),
    .gated_clk   (pushes_clk)
  );

  always_ff @(posedge tiles_clk or negedge rst_n) begin
    if (!rst_n) begin
      tiles <= '0;
    end else begin
      tiles <= tiles + 32'd1;
    end
  end

  always_ff @(posedge frame_errors_clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_errors <= '0;
    end else begin
      frame_errors <= frame_errors + 32'd1;
    end
  end

  always_ff @(posedge pushes_clk or negedge rst_n) begin
    if (!rst_n) begin
      pushes <= '0;
    end else begin
      pushes <= pushes + 32'd1;
    end
  end

  always_comb begin
    status.core_busy = loader_busy | (engine_state != ENGINE_IDLE) | (spectrum_state != SPECTRUM_EMPTY)
                     | (records_pending != 2'd0);
    status.bist_active = bist_active;
    status.fit_busy = fit_busy;
    status.saturations = saturations;
    status.tiles = tiles;
    status.frame_errors = frame_errors;
    status.pushes = pushes;
  end

endmodule
