Four-state check of the control outputs after reset
====================================================

``make own-xcheck`` runs ``tb/xcheck_tb.sv`` in the four-state simulator, on the
RTL and on the synthesized netlist, with the kit's cell and SRAM models. The
bench starts every register unknown, asserts both resets (8 ``clk_core`` and 6
``clk_reg`` cycles, released apart), runs 300 idle core cycles, reads ``ID``,
writes and reads back ``BAND``, reads ``STATUS`` and runs 300 more cycles.

From 1 ns after the resets are asserted, ``trk_ready``, ``res_valid`` and
``bist_active`` are sampled on both edges of ``clk_core`` and ``reg_ack`` on both
edges of ``clk_reg``. ``res_data``, ``reg_rdata`` and ``bist_dout`` are sampled
while ``res_valid``, ``reg_ack`` and ``bist_active`` are high. Any unknown or
floating bit fails the run, and so does a wrong ``ID`` or ``BAND`` or a
``trk_ready`` that is not high at the end.

First result
------------

.. list-table::
   :header-rows: 1

   * - design
     - result
   * - RTL (two lanes)
     - XCHECK PASS: 4586 samples of control outputs, none unknown
   * - synthesized netlist
     - XCHECK PASS: 4586 samples of control outputs, none unknown
   * - routed netlist of an earlier build (run by hand with ``OWN_SYNTH_NETLIST``)
     - XCHECK PASS: 4586 samples of control outputs, none unknown

Each run takes under a second. ``scan_out`` is left out because it carries
the last flop of each chain, which has no reset. No tile is sent, so
``res_data`` and ``bist_dout`` were never sampled.

Faults that must fail
---------------------

.. list-table::
   :header-rows: 1

   * - copy
     - edit
     - result
   * - RTL
     - ``trk_ready`` loses its reset value in ``swd_loader``
     - XCHECK FAIL: 21 of 4586 samples unknown, the first at 4.34 ns
   * - synthesized netlist
     - ``RESET_B`` of the ``trk_ready`` flop tied high
     - XCHECK FAIL: 1 of 4586 samples unknown, at 4.34 ns

In the netlist the flop takes a known value at the first clock edge during
reset, so only one sample is unknown. That is still a failure, because the
interface requires ``trk_ready`` low from the reset's assertion.

Clock gate enables
------------------

A watch bound into every ``sg13g2_slgcp_1``, written or inferred, samples its
``GATE`` and ``SCE`` pins at each rising edge of its clock from 1 ns after the
resets are asserted. An unknown enable fails the run, because the gate would
clock unknown values into the flops behind it. The run also fails when no gate
is watched.

.. list-table::
   :header-rows: 1

   * - design
     - result
   * - RTL with the gated register file and counts
     - XCHECK PASS: 4586 samples of control outputs and 13056 of the enables
       of 23 clock gates, none unknown
   * - its synthesized netlist
     - XCHECK PASS: 4586 samples of control outputs and 95852 of the enables
       of 1021 clock gates, none unknown
   * - RTL copy, ``bist_enable`` of ``swd_ctrl`` without its reset
     - XCHECK FAIL: 0 of 4586 samples unknown, 5248 of 13056 clock gate
       enables unknown (the eight bank gates, from 91.14 ns, after the reset)

The last row shows a fault that the outputs alone do not reveal. A flop
without reset whose value only feeds a gate's enable is not always such a
fault: the gates are open in reset, so one that loads from reset flops at
every edge (``read_pending`` of ``swd_sram``, tried the same way) becomes
known during the reset and passes.

The check cannot see a flop that keeps its start state behind a gate that is
closed through reset. In four states every flop starts unknown and the
reset's fall from X to 0 is an edge at every clear. In a two-state run from a
random start the reset can be low from the start and never fall, and then only
a clock edge during reset clears the flop. ``make own-start`` covers that case
(design review DR-20).
