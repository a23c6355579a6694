module xcheck_tb;

  localparam real CORE_PERIOD_NS = 8.68;
  localparam real REG_PERIOD_NS = 20.0;
  localparam int IDLE_CYCLES = 300;
  localparam int ACK_LIMIT = 16;
  localparam logic [31:0] ID_VALUE = 32'h5357_0101;

  // CLOCKS
  logic clk_core = 1'b0;
  logic clk_reg = 1'b0;
  initial forever #(CORE_PERIOD_NS / 2.0 * 1ns) clk_core = ~clk_core;
  initial begin
    #(3.1416ns);
    forever #(REG_PERIOD_NS / 2.0 * 1ns) clk_reg = ~clk_reg;
  end

  // PORTS
  // Resets start high, so that their assertion is an edge for every flop.
  logic        rst_core_n = 1'b1;
  logic        rst_reg_n = 1'b1;
  logic        trk_ready;
  logic        res_valid;
  logic [31:0] res_data;
  logic        reg_req = 1'b0;
  logic        reg_ack;
  logic        reg_we = 1'b0;
  logic [7:0]  reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic [31:0] reg_rdata;
  logic        bist_active;
  logic [31:0] bist_dout;
  logic [7:0]  scan_out;

  swd dut (
    .clk_core       (clk_core),
    .clk_reg        (clk_reg),
    .rst_core_n     (rst_core_n),
    .rst_reg_n      (rst_reg_n),
    .trk_valid      (1'b0),
    .trk_ready      (trk_ready),
    .trk_data       (32'h0),
    .trk_tile_start (1'b0),
    .trk_push_last  (1'b0),
    .res_valid      (res_valid),
    .res_ready      (1'b1),
    .res_data       (res_data),
    .reg_req        (reg_req),
    .reg_ack        (reg_ack),
    .reg_we         (reg_we),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_rdata      (reg_rdata),
    .bist_en        (1'b0),
    .bist_active    (bist_active),
    .bist_bank      (3'h0),
    .bist_men       (1'b0),
    .bist_wen       (1'b0),
    .bist_ren       (1'b0),
    .bist_addr      (9'h0),
    .bist_din       (32'h0),
    .bist_bm        (32'h0),
    .bist_dout      (bist_dout),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (8'h0),
    .scan_out       (scan_out)
  );

  // MONITORS
  // Every control output is sampled on both edges of its clock from the first assertion of
  // its reset on, and a data output whenever its valid is high.
  bit core_watch = 1'b0;
  bit reg_watch = 1'b0;
  int samples = 0;
  int unknowns = 0;

  task automatic expect_known(input string name, input logic [31:0] value);
    samples++;
    if ($isunknown(value)) begin
      unknowns++;
      if (unknowns <= 10) $display("unknown %s = %b at %0.2f ns", name, value, $realtime);
    end
  endtask

  always @(clk_core) begin
    if (core_watch) begin
      expect_known("trk_ready", 32'(trk_ready));
      expect_known("res_valid", 32'(res_valid));
      expect_known("bist_active", 32'(bist_active));
      if (res_valid === 1'b1) expect_known("res_data", res_data);
      if (bist_active === 1'b1) expect_known("bist_dout", bist_dout);
    end
  end

  always @(clk_reg) begin
    if (reg_watch) begin
      expect_known("reg_ack", 32'(reg_ack));
      if (reg_ack === 1'b1) expect_known("reg_rdata", reg_rdata);
    end
  end

  // CLOCK GATE ENABLES
  // A watch is bound into every gating cell, explicit or inferred. An unknown enable after reset
  // would clock unknown values into the flops behind the gate.
  bit gate_watch = 1'b0;
  int gates = 0;
  int gate_samples = 0;
  int gate_unknowns = 0;

  function automatic void gate_seen();
    gates++;
  endfunction

  function automatic void gate_sample(input string name, input logic enable, input logic test_enable);
    if (!gate_watch) return;
    gate_samples++;
    if ($isunknown({enable, test_enable})) begin
      gate_unknowns++;
      if (gate_unknowns <= 10) $display("unknown enable %b, test enable %b of %s at %0.2f ns", enable, test_enable, name, $realtime);
    end
  endfunction

  // REGISTER ACCESS
  int errors = 0;

  task automatic fail(input string message);
    errors++;
    $display("error at %0.2f ns: %s", $realtime, message);
  endtask

  task automatic reg_access(input bit write, input logic [7:0] address, input logic [31:0] data, output logic [31:0] value);
    int edges;
    @(negedge clk_reg);
    reg_req = 1'b1;
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    edges = 0;
    do begin
      @(negedge clk_reg);
      edges++;
    end while (reg_ack !== 1'b1 && edges < ACK_LIMIT);
    if (reg_ack !== 1'b1) fail($sformatf("no acknowledge for address %h", address));
    value = reg_rdata;
    reg_req = 1'b0;
    edges = 0;
    do begin
      @(negedge clk_reg);
      edges++;
    end while (reg_ack !== 1'b0 && edges < ACK_LIMIT);
    if (reg_ack !== 1'b0) fail("reg_ack stays high");
  endtask

  // SEQUENCE
  logic [31:0] value;

  initial begin
    #(2ns);
    rst_core_n = 1'b0;
    rst_reg_n = 1'b0;
    #(1ns);
    core_watch = 1'b1;
    reg_watch = 1'b1;
    gate_watch = 1'b1;

    // Resets longer than their minimum of four cycles, released apart
    repeat (8) @(negedge clk_core);
    rst_core_n = 1'b1;
    repeat (6) @(negedge clk_reg);
    rst_reg_n = 1'b1;

    // Idle clocks
    repeat (IDLE_CYCLES) @(negedge clk_core);

    // Short register access
    reg_access(1'b0, 8'h00, 32'h0, value);
    if (value !== ID_VALUE) fail($sformatf("ID reads %h", value));
    reg_access(1'b1, 8'h01, 32'h0000_0c03, value);
    reg_access(1'b0, 8'h01, 32'h0, value);
    if (value !== 32'h0000_0c03) fail($sformatf("BAND reads %h after a write of 00000c03", value));
    reg_access(1'b0, 8'h08, 32'h0, value);
    if ($isunknown(value)) fail($sformatf("STATUS reads %h", value));

    // The core must be configured and ready at the end
    repeat (IDLE_CYCLES) @(negedge clk_core);
    if (trk_ready !== 1'b1) fail("trk_ready not high once configured");

    // RESULT
    if (samples == 0) fail("no output was sampled");
    if (gates == 0 || gate_samples == 0) fail("no clock gate was watched");
    if (errors == 0 && unknowns == 0 && gate_unknowns == 0) begin
      $display("XCHECK PASS: %0d samples of control outputs and %0d of the enables of %0d clock gates, none unknown",
               samples, gate_samples, gates);
    end else begin
      $display("XCHECK FAIL: %0d of %0d samples unknown, %0d of %0d clock gate enables unknown, %0d other errors",
               unknowns, samples, gate_unknowns, gate_samples, errors);
      $error("four-state check failed");
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    #(100us);
    $display("XCHECK FAIL: watchdog");
    $error("watchdog");
    $finish;
  end

endmodule

// Enable watch of one gating cell
module xcheck_gate_watch (
  input logic CLK,
  input logic GATE,
  input logic SCE
);

  initial xcheck_tb.gate_seen();

  always @(posedge CLK) xcheck_tb.gate_sample($sformatf("%m"), GATE, SCE);

endmodule

bind sg13g2_slgcp_1 xcheck_gate_watch u_enable_watch (
  .CLK (CLK),
  .GATE(GATE),
  .SCE (SCE)
);
