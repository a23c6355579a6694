package reset_watch_pkg;

  int flops = 0;                     // flops with a watch
  int releases = 0;                  // clears released
  int failures = 0;
  bit reported = 1'b0;

endpackage

// A flop whose clear is released must hold its reset value, which is 0 for every flop cell of
// the netlist. The watch is bound into the flop cells of a gate-level run.
module reset_watch (
  input logic Q,
  input logic RESET_B
);

  import reset_watch_pkg::*;

  initial flops++;

  // A rise at time zero is the start state settling, not a release.
  always @(posedge RESET_B) begin
    if ($realtime > 0) begin
      releases++;
      if (Q !== 1'b0) begin
        failures++;
        if (failures <= 20) $display("RESET WATCH FAIL: %m released at %0.0f ns holding %b", $realtime / 1ns, Q);
        if (failures == 1) begin
          #(200ns);
          $fatal(1, "flops left their reset with a value other than their reset value");
        end
      end
    end
  end

  final begin
    if (!reported) begin
      reported = 1'b1;
      if (failures == 0) $display("RESET WATCH PASS: %0d releases of %0d watched flops, each at its reset value", releases, flops);
      else $display("RESET WATCH FAIL: %0d of %0d releases not at the reset value", failures, releases);
    end
  end

endmodule

bind sg13g2_sdfrbpq_1 reset_watch u_reset_watch (
  .Q      (Q),
  .RESET_B(RESET_B)
);

bind sg13g2_dfrbpq_1 reset_watch u_reset_watch (
  .Q      (Q),
  .RESET_B(RESET_B)
);
