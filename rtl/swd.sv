// Shear-wave dispersion analyzer: 2D FFT of velocity tiles, peak search, velocity and Kelvin-Voigt fit.
module swd
  import swd_pkg::*;
(
  input  logic        clk_core,
  input  logic        clk_reg,
  input  logic        rst_core_n,
  input  logic        rst_reg_n,

  // TRACKER INPUT
  input  logic        trk_valid,
  output logic        trk_ready,
  input  logic [31:0] trk_data,
  input  logic        trk_tile_start,
  input  logic        trk_push_last,

  // RESULTS
  output logic        res_valid,
  input  logic        res_ready,
  output logic [31:0] res_data,

  // REGISTER PORT
  input  logic        reg_req,
  output logic        reg_ack,
  input  logic        reg_we,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,

  // SRAM BIST
  input  logic        bist_en,
  output logic        bist_active,
  input  logic [2:0]  bist_bank,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [8:0]  bist_addr,
  input  logic [31:0] bist_din,
  input  logic [31:0] bist_bm,
  output logic [31:0] bist_dout,

  // SCAN
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // Chains are stitched in the layout flow.
  assign scan_out = '0;

  // RESETS
  logic core_rst_n;
  logic reg_rst_n;

  swd_reset_sync u_core_reset (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
  );

  swd_reset_sync u_reg_reset (
    .clk       (clk_reg),
    .rst_in_n  (rst_reg_n),
    .test_mode (test_mode),
    .rst_out_n (reg_rst_n)
  );

  // REGISTER FILE
  swd_cfg_t    cfg;
  logic        cfg_valid;
  swd_status_t status;

  swd_regs u_regs (
    .clk_reg    (clk_reg),
    .rst_reg_n  (reg_rst_n),
    .scan_en    (scan_en),
    .reg_req    (reg_req),
    .reg_we     (reg_we),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .clk_core   (clk_core),
    .rst_core_n (core_rst_n),
    .cfg        (cfg),
    .cfg_valid  (cfg_valid),
    .status     (status)
  );

  // LOADER
  logic        load_allowed;
  logic        load_set;
  logic        loader_busy;
  logic        tile_done;
  logic        frame_error;
  logic [7:0]  tile_number;
  logic [7:0]  tile_count;
  logic        tile_last;
  swd_cfg_t    tile_cfg;
  logic        load_valid;
  logic [9:0]  load_beat;
  logic [31:0] load_data;

  swd_loader u_loader (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .trk_valid      (trk_valid),
    .trk_ready      (trk_ready),
    .trk_data       (trk_data),
    .trk_tile_start (trk_tile_start),
    .trk_push_last  (trk_push_last),
    .cfg            (cfg),
    .load_allowed   (load_allowed),
    .bist_en        (bist_en),
    .busy           (loader_busy),
    .tile_done      (tile_done),
    .frame_error    (frame_error),
    .tile_number    (tile_number),
    .tile_count     (tile_count),
    .tile_last      (tile_last),
    .tile_cfg       (tile_cfg),
    .write_valid    (load_valid),
    .write_beat     (load_beat),
    .write_data     (load_data)
  );

  // SEQUENCER
  logic        read_valid;
  logic [2:0]  pass;
  logic [8:0]  read_group;
  logic        read_set;
  logic [1:0]  shift;
  logic        network_busy;
  logic        engine_clock_enable;
  logic        spectrum_set;
  logic        peak_start;
  logic [7:0]  peak_tile_number;
  logic [7:0]  peak_tile_count;
  logic        peak_tile_last;
  logic [4:0]  peak_exponent;
  logic [14:0] peak_saturations;
  swd_cfg_t    peak_cfg;
  logic        peak_busy;
  logic        peak_done;
  logic        peak_read_valid;
  logic        fit_hold;
  logic        fit_busy;
  logic        tile_record_sent;
  logic        fit_record_sent;
  logic        core_access;
  logic        bist_enable;
  logic        fft_out_valid;
  logic [1:0]  fft_out_level;
  logic [3:0]  fft_out_saturations;

  swd_ctrl u_ctrl (
    .clk                 (clk_core),
    .rst_n               (core_rst_n),
    .scan_en             (scan_en),
    .cfg_valid           (cfg_valid),
    .bist_en             (bist_en),
    .trk_ready           (trk_ready),
    .loader_busy         (loader_busy),
    .tile_done           (tile_done),
    .frame_error         (frame_error),
    .tile_number         (tile_number),
    .tile_count          (tile_count),
    .tile_last           (tile_last),
    .tile_cfg            (tile_cfg),
    .load_allowed        (load_allowed),
    .load_set            (load_set),
    .read_valid          (read_valid),
    .pass                (pass),
    .read_group          (read_group),
    .read_set            (read_set),
    .shift               (shift),
    .network_busy        (network_busy),
    .fft_out_valid       (fft_out_valid),
    .fft_out_level       (fft_out_level),
    .fft_out_saturations (fft_out_saturations),
    .engine_clock_enable (engine_clock_enable),
    .spectrum_set        (spectrum_set),
    .peak_start          (peak_start),
    .peak_tile_number    (peak_tile_number),
    .peak_tile_count     (peak_tile_count),
    .peak_tile_last      (peak_tile_last),
    .peak_exponent       (peak_exponent),
    .peak_saturations    (peak_saturations),
    .peak_cfg            (peak_cfg),
    .peak_busy           (peak_busy),
    .peak_done           (peak_done),
    .peak_read_valid     (peak_read_valid),
    .fit_hold            (fit_hold),
    .fit_busy            (fit_busy),
    .tile_record_sent    (tile_record_sent),
    .fit_record_sent     (fit_record_sent),
    .core_access         (core_access),
    .bist_enable         (bist_enable),
    .bist_active         (bist_active),
    .status              (status)
  );

  // ENGINE CLOCK
  logic engine_clk;

  swd_clock_gate u_engine_clock_gate (
    .clk         (clk_core),
    .rst_n       (core_rst_n),
    .enable      (engine_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (engine_clk)
  );

  // BANK NETWORK
  logic [4:0]       peak_k;
  logic [4:0]       peak_m;
  logic [31:0]      peak_data;
  logic             fft_in_valid;
  logic [10:0]      fft_in_index;
  logic [3:0][31:0] fft_in_data;
  logic [3:0][31:0] fft_out_data;
  logic [7:0]       bank_request;
  logic [7:0]       bank_write;
  logic [7:0][8:0]  bank_address;
  logic [7:0][31:0] bank_data;
  logic [7:0][31:0] bank_read_data;

  swd_network u_network (
    .clk            (engine_clk),
    .check_clk      (clk_core),
    .rst_n          (core_rst_n),
    .busy           (network_busy),
    .read_valid     (read_valid),
    .pass           (pass),
    .read_group     (read_group),
    .read_set       (read_set),
    .load_valid     (load_valid),
    .load_set       (load_set),
    .load_beat      (load_beat),
    .load_data      (load_data),
    .peak_valid     (peak_read_valid),
    .peak_set       (spectrum_set),
    .peak_k         (peak_k),
    .peak_m         (peak_m),
    .peak_data      (peak_data),
    .fft_valid      (fft_in_valid),
    .fft_index      (fft_in_index),
    .fft_data       (fft_in_data),
    .fft_out_valid  (fft_out_valid),
    .fft_out_data   (fft_out_data),
    .bank_request   (bank_request),
    .bank_write     (bank_write),
    .bank_address   (bank_address),
    .bank_data      (bank_data),
    .bank_read_data (bank_read_data)
  );

  // FFT ENGINE
  swd_fft u_fft (
    .clk             (engine_clk),
    .rst_n           (core_rst_n),
    .in_valid        (fft_in_valid),
    .in_pass         (pass),
    .in_index        (fft_in_index),
    .in_shift        (shift),
    .in_data         (fft_in_data),
    .out_valid       (fft_out_valid),
    .out_data        (fft_out_data),
    .out_level       (fft_out_level),
    .out_saturations (fft_out_saturations)
  );

  // BIST PORT
  logic [7:0]  bist_select;
  logic [1:0]  bist_set_select;
  logic        bist_port_write;
  logic        bist_port_read;
  logic [8:0]  bist_port_address;
  logic [31:0] bist_port_data;
  logic [31:0] bist_port_mask;

  swd_bist u_bist (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .bist_bank      (bist_bank),
    .bist_men       (bist_men),
    .bist_wen       (bist_wen),
    .bist_ren       (bist_ren),
    .bist_addr      (bist_addr),
    .bist_din       (bist_din),
    .bist_bm        (bist_bm),
    .bist_dout      (bist_dout),
    .bist_active    (bist_active),
    .bank_select    (bist_select),
    .set_select     (bist_set_select),
    .port_wen       (bist_port_write),
    .port_ren       (bist_port_read),
    .port_address   (bist_port_address),
    .port_data      (bist_port_data),
    .port_mask      (bist_port_mask),
    .bank_read_data (bank_read_data)
  );

  // BANKS
  // Set A is banks 0 to 3, set B banks 4 to 7. The second bank of each set holds the set's BIST
  // stage, which drives the BIST pins of all four, so that the port registers' wires reach two
  // places instead of eight.
  logic [7:0]        stage_write;
  logic [7:0]        stage_read;
  logic [7:0][8:0]   stage_address;
  logic [7:0][31:0]  stage_data;
  logic [7:0][31:0]  stage_mask;

  for (genvar bank = 0; bank < 8; bank++) begin : g_bank
    localparam int STAGE_BANK = (bank / 4) * 4 + 1;

    swd_sram #(
      .BIST_STAGE(bank == STAGE_BANK)
    ) u_bank (
      .clk             (clk_core),
      .rst_n           (core_rst_n),
      .scan_en         (scan_en),
      .core_access     (core_access),
      .request         (bank_request[bank]),
      .request_write   (bank_write[bank]),
      .request_address (bank_address[bank]),
      .request_data    (bank_data[bank]),
      .bist_enable     (bist_enable),
      .bist_select     (bist_select[bank]),
      .bist_set_select (bist_set_select[bank / 4]),
      .port_wen        (bist_port_write),
      .port_ren        (bist_port_read),
      .port_address    (bist_port_address),
      .port_data       (bist_port_data),
      .port_mask       (bist_port_mask),
      .stage_write     (stage_write[bank]),
      .stage_read      (stage_read[bank]),
      .stage_address   (stage_address[bank]),
      .stage_data      (stage_data[bank]),
      .stage_mask      (stage_mask[bank]),
      .bist_write      (stage_write[STAGE_BANK]),
      .bist_read       (stage_read[STAGE_BANK]),
      .bist_address    (stage_address[STAGE_BANK]),
      .bist_data       (stage_data[STAGE_BANK]),
      .bist_mask       (stage_mask[STAGE_BANK]),
      .read_data       (bank_read_data[bank])
    );
  end

  // PEAK SEARCH
  logic        peak_clk_enable;
  logic        peak_clk;
  logic        vel_valid;
  logic [4:0]  vel_bin;
  logic [15:0] vel_value;
  logic        vel_ok;
  logic        push_end;
  swd_cfg_t    push_cfg;
  logic [7:0]  push_tiles;
  logic        tile_valid;
  logic        tile_record_last;
  logic [31:0] tile_data;
  logic        tile_ready;

  swd_clock_gate u_peak_clock_gate (
    .clk         (clk_core),
    .rst_n       (core_rst_n),
    .enable      (peak_clk_enable),
    .test_enable (scan_en),
    .gated_clk   (peak_clk)
  );

  swd_peak u_peak (
    .clk         (peak_clk),
    .rst_n       (core_rst_n),
    .clk_en      (peak_clk_enable),
    .start       (peak_start),
    .cfg         (peak_cfg),
    .tile_number (peak_tile_number),
    .tile_count  (peak_tile_count),
    .tile_last   (peak_tile_last),
    .exponent    (peak_exponent),
    .saturations (peak_saturations),
    .busy        (peak_busy),
    .done        (peak_done),
    .rd_valid    (peak_read_valid),
    .rd_k        (peak_k),
    .rd_m        (peak_m),
    .rd_data     (peak_data),
    .vel_valid   (vel_valid),
    .vel_bin     (vel_bin),
    .vel_value   (vel_value),
    .vel_ok      (vel_ok),
    .push_end    (push_end),
    .push_cfg    (push_cfg),
    .push_tiles  (push_tiles),
    .rec_valid   (tile_valid),
    .rec_last    (tile_record_last),
    .rec_data    (tile_data),
    .rec_ready   (tile_ready)
  );

  // FIT
  logic        fit_clk_enable;
  logic        fit_clk;
  logic        fit_valid;
  logic        fit_record_last;
  logic [31:0] fit_data;
  logic        fit_ready;

  swd_clock_gate u_fit_clock_gate (
    .clk         (clk_core),
    .rst_n       (core_rst_n),
    .enable      (fit_clk_enable),
    .test_enable (scan_en),
    .gated_clk   (fit_clk)
  );

  swd_fit u_fit (
    .clk        (fit_clk),
    .rst_n      (core_rst_n),
    .clk_en     (fit_clk_enable),
    .vel_valid  (vel_valid),
    .vel_bin    (vel_bin),
    .vel_value  (vel_value),
    .vel_ok     (vel_ok),
    .push_end   (push_end),
    .push_cfg   (push_cfg),
    .push_tiles (push_tiles),
    .hold       (fit_hold),
    .busy       (fit_busy),
    .rec_valid  (fit_valid),
    .rec_last   (fit_record_last),
    .rec_data   (fit_data),
    .rec_ready  (fit_ready)
  );

  // RESULT PORT
  swd_results u_results (
    .clk              (clk_core),
    .rst_n            (core_rst_n),
    .tile_valid       (tile_valid),
    .tile_last        (tile_record_last),
    .tile_data        (tile_data),
    .tile_ready       (tile_ready),
    .fit_valid        (fit_valid),
    .fit_last         (fit_record_last),
    .fit_data         (fit_data),
    .fit_ready        (fit_ready),
    .res_valid        (res_valid),
    .res_data         (res_data),
    .res_ready        (res_ready),
    .tile_record_sent (tile_record_sent),
    .fit_record_sent  (fit_record_sent)
  );

endmodule
