// Register file on clk_reg with the configuration and status crossings to the core.
module swd_regs
  import swd_pkg::*;
(
  input  logic        clk_reg,
  input  logic        rst_reg_n,
  input  logic        scan_en,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  input  logic        clk_core,
  input  logic        rst_core_n,
  output swd_cfg_t    cfg,
  output logic        cfg_valid,
  input  swd_status_t status
);

  localparam int CONFIG_WIDTH = $bits(swd_cfg_t);
  localparam int STATUS_WIDTH = $bits(swd_status_t) + 1;  // status and cfg_valid

  // PORT REGISTERS
  logic        request_q;
  logic        write_q;
  logic [7:0]  address_q;
  logic [31:0] write_data_q;
  logic        access;        // first cycle of a request, the acknowledge rises at its end
  logic        write_access;
  logic [31:0] read_data;
  logic        port_clk;

  always_ff @(posedge clk_reg or negedge rst_reg_n) begin
    if (!rst_reg_n) begin
      request_q <= 1'b0;
    end else begin
      request_q <= reg_req;
    end
  end

  // The fields load only while reg_req is high, so they rest between accesses. An access uses
  // the fields of the edge at which request_q rises, an edge at which reg_req was high.
  swd_clock_gate u_port_gate (
    .clk         (clk_reg),
    .rst_n       (rst_reg_n),
    .enable      (reg_req),
    .test_enable (scan_en),
    .gated_clk   (port_clk)
  );

  always_ff @(posedge port_clk or negedge rst_reg_n) begin
    if (!rst_reg_n) begin
      write_q <= 1'b0;
      address_q <= '0;
      write_data_q <= '0;
    end else begin
      write_q <= reg_we;
      address_q <= reg_addr;
      write_data_q <= reg_wdata;
    end
  end

  assign access = request_q && !reg_ack;
  assign write_access = access && write_q;

  // WRITE CHECKS
  logic [4:0] band_low;
  logic [4:0] band_high;
  logic [3:0] wavenumber_low;
  logic [3:0] wavenumber_high;
  logic       band_allowed;
  logic       wavenumber_allowed;

  assign band_low = write_data_q[4:0];
  assign band_high = write_data_q[12:8];
  assign wavenumber_low = write_data_q[3:0];
  assign wavenumber_high = write_data_q[11:8];

  always_comb begin
    band_allowed = (band_low != 5'd0) && (band_low <= band_high) && (band_high - band_low <= 5'd23);
    wavenumber_allowed = (wavenumber_low != 4'd0) && ({1'b0, wavenumber_high} >= {1'b0, wavenumber_low} + 5'd2);
  end

  // CONFIGURATION REGISTERS
  swd_cfg_t registers;
  logic     write_rejected;
  logic     config_dirty;     // written since the last load into the crossing
  logic     config_load;
  logic     config_busy;
  logic     config_taken;
  logic     core_configured_seen;
  logic     config_pending;
  logic     config_update;
  logic     registers_clk;

  assign config_load = config_dirty || !core_configured_seen;
  assign config_taken = config_load && !config_busy;
  assign config_pending = config_dirty || config_busy || !core_configured_seen;

  // A write in the cycle of a load sets dirty again, so the next transfer carries it.
  always_ff @(posedge clk_reg or negedge rst_reg_n) begin
    if (!rst_reg_n) begin
      write_rejected <= 1'b0;
      config_dirty <= 1'b1;
    end else begin
      if (config_taken) begin
        config_dirty <= 1'b0;
      end
      if (write_access) begin
        case (address_q)
          ADDR_BAND: begin
            if (band_allowed) begin
              write_rejected <= 1'b0;
              config_dirty <= 1'b1;
            end else begin
              write_rejected <= 1'b1;
            end
          end
          ADDR_WAVENUMBER: begin
            if (wavenumber_allowed) begin
              write_rejected <= 1'b0;
              config_dirty <= 1'b1;
            end else begin
              write_rejected <= 1'b1;
            end
          end
          ADDR_VSCALE, ADDR_FSTEP, ADDR_FIT_V0: begin
            config_dirty <= 1'b1;
          end
          default: begin
          end
        endcase
      end
    end
  end

  // The registers are clocked only by a write.
  swd_clock_gate u_registers_gate (
    .clk         (clk_reg),
    .rst_n       (rst_reg_n),
    .enable      (write_access),
    .test_enable (scan_en),
    .gated_clk   (registers_clk)
  );

  always_ff @(posedge registers_clk or negedge rst_reg_n) begin
    if (!rst_reg_n) begin
      registers <= CFG_RESET;
    end else begin
      case (address_q)
        ADDR_BAND: begin
          if (band_allowed) begin
            registers.band_lo <= band_low;
            registers.band_hi <= band_high;
          end
        end
        ADDR_WAVENUMBER: begin
          if (wavenumber_allowed) begin
            registers.wn_lo <= wavenumber_low;
            registers.wn_hi <= wavenumber_high;
            registers.direction <= write_data_q[16];
          end
        end
        ADDR_VSCALE: begin
          registers.vscale <= write_data_q[15:0];
        end
        ADDR_FSTEP: begin
          registers.fstep <= write_data_q;
        end
        ADDR_FIT_V0: begin
          registers.fit_v0 <= write_data_q;
        end
        default: begin
        end
      endcase
    end
  end

  // CONFIGURATION CROSSING
  swd_handshake #(
    .WIDTH(CONFIG_WIDTH)
  ) u_config (
    .test_enable       (scan_en),
    .source_clk        (clk_reg),
    .source_rst_n      (rst_reg_n),
    .source_load       (config_load),
    .source_data       (registers),
    .source_busy       (config_busy),
    .destination_clk   (clk_core),
    .destination_rst_n (rst_core_n),
    .destination_data  (cfg),
    .destination_update(config_update)
  );

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      cfg_valid <= 1'b0;
    end else if (config_update) begin
      cfg_valid <= 1'b1;
    end
  end

  // While cfg_valid is low the core asks for the registers again.
  swd_sync u_configured_sync (
    .clk  (clk_reg),
    .rst_n(rst_reg_n),
    .d    (cfg_valid),
    .q    (core_configured_seen)
  );

  // STATUS CROSSING
  logic [STATUS_WIDTH-1:0] status_snapshot;
  swd_status_t             snapshot;
  logic                    snapshot_configured;

  // The status word is sent only when it has changed, so the crossing rests while the core idles.
  swd_handshake #(
    .WIDTH    (STATUS_WIDTH),
    .ON_CHANGE(1'b1)
  ) u_status (
    .test_enable       (scan_en),
    .source_clk        (clk_core),
    .source_rst_n      (rst_core_n),
    .source_load       (1'b1),
    .source_data       ({cfg_valid, status}),
    .source_busy       (),
    .destination_clk   (clk_reg),
    .destination_rst_n (rst_reg_n),
    .destination_data  (status_snapshot),
    .destination_update()
  );

  assign snapshot = status_snapshot[STATUS_WIDTH-2:0];
  assign snapshot_configured = status_snapshot[STATUS_WIDTH-1];

  // REVISION
  // Each bit of the revision field comes from its own pair of tie cells beside the read logic,
  // so that a metal change can set it.
  logic [3:0] revision;

  for (genvar bit_index = 0; bit_index < 4; bit_index++) begin : g_revision
    (* dont_touch = "true" *) swd_revision_bit #(
      .VALUE(REVISION[bit_index])
    ) u_revision_bit (
      .value(revision[bit_index])
    );
  end

  // READ
  always_comb begin
    case (address_q)
      ADDR_ID:           read_data = {ID_VALUE[31:12], revision, ID_VALUE[7:0]};
      ADDR_BAND:         read_data = {19'd0, registers.band_hi, 3'd0, registers.band_lo};
      ADDR_WAVENUMBER:   read_data = {15'd0, registers.direction, 4'd0, registers.wn_hi, 4'd0, registers.wn_lo};
      ADDR_VSCALE:       read_data = {16'd0, registers.vscale};
      ADDR_FSTEP:        read_data = registers.fstep;
      ADDR_FIT_V0:       read_data = registers.fit_v0;
      ADDR_STATUS:       read_data = {26'd0, write_rejected, snapshot_configured, snapshot.fit_busy, snapshot.bist_active, snapshot.core_busy, config_pending};
      ADDR_SATURATIONS:  read_data = snapshot.saturations;
      ADDR_TILES:        read_data = snapshot.tiles;
      ADDR_FRAME_ERRORS: read_data = snapshot.frame_errors;
      ADDR_PUSHES:       read_data = snapshot.pushes;
      default:           read_data = '0;
    endcase
  end

  // ACKNOWLEDGE
  // reg_rdata is loaded once per request and holds while reg_ack is high. A write
  // returns the register's value from before the write.
  logic read_clk;

  always_ff @(posedge clk_reg or negedge rst_reg_n) begin
    if (!rst_reg_n) begin
      reg_ack <= 1'b0;
    end else begin
      reg_ack <= request_q;
    end
  end

  swd_clock_gate u_read_gate (
    .clk         (clk_reg),
    .rst_n       (rst_reg_n),
    .enable      (access),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk or negedge rst_reg_n) begin
    if (!rst_reg_n) begin
      reg_rdata <= '0;
    end else begin
      reg_rdata <= read_data;
    end
  end

endmodule
