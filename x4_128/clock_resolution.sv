// CLOCK RESOLUTION AT 7.8125 NS
// A short case beside the four-lane bench's status test. It toggles clk_core and clk_reg the way
// that bench does, at a 1 ps resolution, and prints the core period that the simulation runs at
// against the one that the bench's common-period search computes from period_ns. At 7.8125 ns
// the half period of 3.90625 ns runs as 3.906 ns, so the clock repeats every 7,812 ps, while the
// search rounds 7,812.5 ps to 7,813. Its common period with 20 ns is then 156.26 us, over the
// bench's 100 us bound; that of the clocks as they run is 39.06 us.
`timescale 1ns / 1ps
module clock_resolution;
  real period_ns = 7.8125;
  real reg_period_ns = 20.0;
  logic clk_core = 1'b0;
  logic clk_reg = 1'b0;
  longint rises = 0;
  realtime first = 0;
  realtime last = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0 * 1ns) clk_core = ~clk_core;
  end

  initial begin
    #(3.1416ns);
    forever #(reg_period_ns / 2.0 * 1ns) clk_reg = ~clk_reg;
  end

  always @(posedge clk_core) begin
    rises++;
    if (rises == 1) first = $realtime;
    last = $realtime;
  end

  function automatic longint common_ps(longint core_ps, longint register_ps);
    longint a = core_ps;
    longint b = register_ps;
    longint t;
    while (b != 0) begin
      t = a % b;
      a = b;
      b = t;
    end
    return core_ps / a * register_ps;
  endfunction

  initial begin
    longint simulated_ps;
    longint computed_ps;
    longint register_ps;
    #(100us);
    simulated_ps = longint'((last - first) * 1000.0 / real'(rises - 1));
    computed_ps = longint'(period_ns * 1000.0);
    register_ps = longint'(reg_period_ns * 1000.0);
    $display("clock resolution: period_ns %0.4f runs at %0d ps a cycle over %0d cycles; the bench's search takes %0d ps",
             period_ns, simulated_ps, rises - 1, computed_ps);
    $display("clock resolution: common period with %0d ps: %0d ps as the clocks run, %0d ps as the search computes (bound 100000000)",
             register_ps, common_ps(simulated_ps, register_ps), common_ps(computed_ps, register_ps));
    if (simulated_ps != computed_ps)
      $display("CLOCK RESOLUTION: the search's period differs from the simulated one by %0d ps", computed_ps - simulated_ps);
    else
      $display("CLOCK RESOLUTION: the search's period is the simulated one");
    $finish;
  end
endmodule
