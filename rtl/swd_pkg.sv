// Constants, configuration and status types of the shear-wave dispersion analyzer.
package swd_pkg;

  // SIZING
  localparam int LANES = 2;                        // points through the butterfly each cycle
  localparam int LATENCY = (LANES == 4) ? 10 : 11; // SRAM read address to SRAM write
  localparam int PASS_GAP = 12;                    // cycles between the last read of a phase and the next pass
  localparam int TILE_PERIOD = 1024 + 6 * (2048 / LANES + PASS_GAP);
  localparam int FFT_STAGES = (LANES == 4) ? 6 : 7; // swd_fft input sample to output
  localparam int PEAK_READ_LATENCY = 4;            // peak read request to read data

  // TILE
  localparam int FRAMES = 64;
  localparam int LATERAL = 32;
  localparam int POINTS = FRAMES * LATERAL;
  localparam int BEATS = POINTS / 2;
  localparam int MAX_BINS = 24;
  localparam int MAX_TILES = 255;

  // REGISTER ADDRESSES
  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_BAND = 8'h01;
  localparam logic [7:0] ADDR_WAVENUMBER = 8'h02;
  localparam logic [7:0] ADDR_VSCALE = 8'h03;
  localparam logic [7:0] ADDR_FSTEP = 8'h04;
  localparam logic [7:0] ADDR_FIT_V0 = 8'h05;
  localparam logic [7:0] ADDR_STATUS = 8'h08;
  localparam logic [7:0] ADDR_SATURATIONS = 8'h09;
  localparam logic [7:0] ADDR_TILES = 8'h0a;
  localparam logic [7:0] ADDR_FRAME_ERRORS = 8'h0b;
  localparam logic [7:0] ADDR_PUSHES = 8'h0c;
  localparam logic [31:0] ID_VALUE = 32'h5357_0001;  // ID with the revision field at 0
  localparam logic [3:0] REVISION = 4'h1;              // ID[11:8], set in metal

  // RECORD TYPES
  localparam logic [1:0] RECORD_TILE = 2'd0;
  localparam logic [1:0] RECORD_BIN = 2'd1;
  localparam logic [1:0] RECORD_FIT = 2'd2;

  typedef struct packed {
    logic [4:0]  band_lo;
    logic [4:0]  band_hi;
    logic [3:0]  wn_lo;
    logic [3:0]  wn_hi;
    logic        direction;
    logic [15:0] vscale;
    logic [31:0] fstep;
    logic [31:0] fit_v0;
  } swd_cfg_t;

  localparam swd_cfg_t CFG_RESET = '{
    band_lo: 5'd1,
    band_hi: 5'd24,
    wn_lo: 4'd1,
    wn_hi: 4'd15,
    direction: 1'b0,
    vscale: 16'h1000,
    fstep: 32'h0000_fb54,
    fit_v0: 32'h0001_0000
  };

  typedef struct packed {
    logic        core_busy;
    logic        bist_active;
    logic        fit_busy;
    logic [31:0] saturations;
    logic [31:0] tiles;
    logic [31:0] frame_errors;
    logic [31:0] pushes;
  } swd_status_t;

endpackage
