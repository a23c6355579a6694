// Clock gate on the kit's latch-based gating cell with a test enable.
module swd_clock_gate (
  input  logic clk,
  input  logic rst_n,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  // The gate is open while its domain is in reset. A clear that is low from power-up is no edge
  // for a simulator, so the flops behind the gate reach their reset state only at a clock edge.
  logic open;

  assign open = enable | !rst_n;

  sg13g2_slgcp_1 u_cell (
    .GCLK(gated_clk),
    .GATE(open),
    .CLK (clk),
    .SCE (test_enable)
  );

endmodule
