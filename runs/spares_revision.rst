Spare cells and the metal revision
==================================

The first class of the release 1.1 change: 55 spare clusters and the four
revision pairs of ``ID[11:8]``, on the floorplan, BIST wiring and chains of
release 1.0. The whole sign-off and ``make own-checks`` ran at commit 10cd432
(``make signoff NUM_CORES=6``, 42 minutes).

.. code-block:: text

   FAIL  clocks       15 of 16 items passed
           fail port_skew/func/slow_1p08V_125C/clk_core: 0.50581 ns (at most 0.5), g_bank[5].u_bank/pin_data[27]$_DFFE_PP_/CLK at 2.223, mean 1.717; 2 of 198 port registers over
   FAIL  record       (figures of release 1.0 recorded)
   SIGNOFF FAIL swd (not signed off): 28 passed; failed: clocks, record; not applicable: frozen, rebuilt, levels, faults
   FAIL spare reach (final): 38452 logic cells within 223.1 um of a cluster centre, farthest u_fit/clockgate$_253 from spare_3_2 (SWD_SPARE_REACH 160)
   OWN CHECKS: 1 of 6 failed

Every other check passed, and the spares needed no entry in the sign-off
configuration: structure found no unlisted constant output, equivalence
matched 6,443 of 6,443 registers (the spare flops are not compared), and the
bench, gate-level runs and mutants passed with ``ID`` at 0x5357_0101.

Two misses decided the next class of change:

- Port-register skew. ``g_bank[5].u_bank/pin_data[27]`` is the first flop of a
  chain, so it is a ``scan_in`` port register, and its clock lags the tree by
  the SRAM lead. Release 1.0 had the same kind of register at 0.445 ns, and in
  this layout it reached 0.506 ns.
  Both ends of each chain are now flops outside the banks (DR-24).
- Spare reach. Repair buffers and a clock gate stood in the macro gaps, whose
  rows placement blockages keep free of placed cells only, up to 223 um from
  the nearest cluster. The rows in the gaps are now removed.

The global route of this layout ended 664 edges over the adjusted capacity by
1,245 tracks (881 in release 1.0), in the same two gaps.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - spares and revision
   * - cells at synthesis (sign-off)
     - 30,319
     - 30,468
   * - setup, slow corner
     - +1.365 ns
     - +0.923 ns
   * - hold, fast corner
     - +0.084 ns
     - +0.094 ns
   * - port-register skew, slow
     - 0.445 ns
     - 0.506 ns (fail)
   * - clock slew
     - 119.7 ps
     - 65.0 ps
   * - SRAM clock lead, slow and fast
     - 0.825, 0.352 ns
     - 0.836, 0.356 ns
   * - idle power
     - 8.5%
     - 8.7% (1.879 of 21.569 mW)
   * - spare reach
     -
     - 223.1 um (fail, bound 160 um)
   * - DRC, LVS, IR drop
     - 0, clean, 0.064%
     - 0, clean, 0.059%
