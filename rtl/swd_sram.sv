// One SRAM bank with its pin registers, BIST enables, read register, clock gate and BIST guard.
module swd_sram #(
  parameter bit BIST_STAGE = 1'b0    // the bank holds its set's BIST stage
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        core_access,     // the core owns the bank
  input  logic        request,         // functional access at the next edge
  input  logic        request_write,
  input  logic [8:0]  request_address,
  input  logic [31:0] request_data,
  input  logic        bist_enable,     // from the sequencer, one edge ahead of A_BIST_EN
  input  logic        bist_select,     // BIST access to this bank at the next edge
  input  logic        bist_set_select, // BIST access to a bank of this set at the next edge
  input  logic        port_wen,        // BIST port registers
  input  logic        port_ren,
  input  logic [8:0]  port_address,
  input  logic [31:0] port_data,
  input  logic [31:0] port_mask,
  output logic        stage_write,     // the set's BIST stage, where this bank holds it
  output logic        stage_read,
  output logic [8:0]  stage_address,
  output logic [31:0] stage_data,
  output logic [31:0] stage_mask,
  input  logic        bist_write,      // from the set's BIST stage, in step with A_BIST_MEN
  input  logic        bist_read,
  input  logic [8:0]  bist_address,
  input  logic [31:0] bist_data,
  input  logic [31:0] bist_mask,
  output logic [31:0] read_data
);

  // CLOCK GATE
  // The gate stays open one edge after an access so that the pin registers return to idle,
  // and one more after a read so that the read register takes A_DOUT.
  logic bank_clk;
  logic clock_enable;
  logic pin_memory_enable;
  logic pin_write;
  logic pin_read;
  logic pin_bist_memory_enable;
  logic pin_bist_enable;
  logic read_pending;

  always_comb begin
    clock_enable = request | pin_memory_enable | pin_bist_memory_enable | read_pending | bist_enable | pin_bist_enable;
  end

  swd_clock_gate u_clock_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (clock_enable),
    .test_enable (scan_en),
    .gated_clk   (bank_clk)
  );

  // PIN REGISTERS
  logic [8:0]  pin_address;
  logic [31:0] pin_data;

  always_ff @(posedge bank_clk or negedge rst_n) begin
    if (!rst_n) begin
      pin_memory_enable <= 1'b0;
      pin_write <= 1'b0;
      pin_read <= 1'b0;
      pin_bist_memory_enable <= 1'b0;
      pin_bist_enable <= 1'b0;
      read_pending <= 1'b0;
    end else begin
      pin_memory_enable <= request & core_access;
      pin_write <= request & core_access & request_write;
      pin_read <= request & core_access & !request_write;
      pin_bist_memory_enable <= bist_select & pin_bist_enable;
      pin_bist_enable <= bist_enable;
      read_pending <= pin_read | pin_bist_memory_enable;
    end
  end

  always_ff @(posedge bank_clk) begin
    if (request) begin
      pin_address <= request_address;
    end
    if (request & request_write) begin
      pin_data <= request_data;
    end
  end

  // BIST STAGE
  // One bank of each set holds the set's BIST stage on its own gated clock, which is open for the
  // whole of BIST, so that the macros' clock leads the stage as it leads the bank's registers.
  if (BIST_STAGE) begin : g_stage
    swd_bist_stage u_bist_stage (
      .clk          (bank_clk),
      .rst_n        (rst_n),
      .select       (bist_set_select),
      .port_wen     (port_wen),
      .port_ren     (port_ren),
      .port_address (port_address),
      .port_data    (port_data),
      .port_mask    (port_mask),
      .bist_write   (stage_write),
      .bist_read    (stage_read),
      .bist_address (stage_address),
      .bist_data    (stage_data),
      .bist_mask    (stage_mask)
    );
  end else begin : g_no_stage
    assign stage_write = 1'b0;
    assign stage_read = 1'b0;
    assign stage_address = '0;
    assign stage_data = '0;
    assign stage_mask = '0;
  end

  // MACRO
  logic [31:0] macro_dout;

  RM_IHPSG13_1P_512x32_c2_bm_bist u_macro (
    .A_CLK       (bank_clk),
    .A_MEN       (pin_memory_enable),
    .A_WEN       (pin_write),
    .A_REN       (pin_read),
    .A_ADDR      (pin_address),
    .A_DIN       (pin_data),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_dout),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (bank_clk),
    .A_BIST_EN   (pin_bist_enable),
    .A_BIST_MEN  (pin_bist_memory_enable),
    .A_BIST_WEN  (bist_write),
    .A_BIST_REN  (bist_read),
    .A_BIST_ADDR (bist_address),
    .A_BIST_DIN  (bist_data),
    .A_BIST_BM   (bist_mask)
  );

  // READ REGISTER
  always_ff @(posedge bank_clk) begin
    read_data <= macro_dout;
  end

  // BIST SWITCH CHECK
  // The macro takes no access in the cycle before or after A_BIST_EN changes.
  bist_switch_quiet : assert property (
    @(posedge clk) disable iff (!rst_n)
    (pin_bist_enable == $past(pin_bist_enable))
    || (!pin_memory_enable && !pin_bist_memory_enable && !$past(pin_memory_enable) && !$past(pin_bist_memory_enable))
  );

endmodule
