Sign-off of the three levels, with the four-lane derivative
============================================================

One ``make signoff`` from a fresh clone at commit 6293f5b, with ``build/`` a
link to an empty folder, rebuilt the base, the revision 2 ECO and the
four-lane derivative, signed off ``swd``, ``swd_rev2`` and ``swd_x4`` side by
side (five jobs each) and then ran the own checks of each layout. It took
86 minutes (23:52 to 01:18). The clone has no locked limits beside it, so
``lock`` is N/A there; ``signoff lock`` in the working repository gives LOCK
PASS. Commits after 6293f5b change documents, records, the views' settings and
the sign-off target's printout only, which no stage of the run reads.

.. code-block:: text

   SIGNOFF PASS swd: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS swd_rev2: 30 passed; not applicable: lock, rebuilt, levels, faults
   SIGNOFF PASS swd_x4: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   swd:
   spares: 605 free, 0 used (none)
   LAYOUT CHECK PASS: 10 of 10 items
   SCAN SHIFT PASS: 8 chains, 1614 cycles at 25 MHz
   IDLE POWER PASS: standard cells 1.916 mW idle over 21.799 mW at full load = 8.8% (limit 15%), activity on 100.0% of pins (95% needed)
   OWN CHECKS: 0 of 6 failed
   swd_rev2:
   spares: 600 free, 5 used (spare_2_8_a21oi_9, spare_2_8_mux2_7, spare_2_8_nand2_0, spare_2_8_nand2_1, spare_4_2_mux2_7)
   IDLE POWER PASS: standard cells 1.916 mW idle over 21.798 mW at full load = 8.8% (limit 15%), activity on 100.0% of pins (95% needed)
   OWN CHECKS: 0 of 6 failed
   swd_x4:
   spares: 726 free, 0 used (none)
   LAYOUT CHECK PASS: 10 of 10 items
   CLOCK CHECK PASS
   CLOCK CHECK PASS
   SCAN CHAINS PASS: 6239 of 6239 scan flops on 8 chains, lengths 810 810 811 810 811 810 811 566, 66 spare flops off the chains
   SCAN SHIFT PASS: 8 chains, 1686 cycles at 25 MHz
   RTL: XCHECK PASS: 4586 samples of control outputs and 13056 of the enables of 23 clock gates, none unknown
   netlist: XCHECK PASS: 4586 samples of control outputs and 95462 of the enables of 982 clock gates, none unknown
   IDLE POWER PASS: standard cells 1.873 mW idle over 28.919 mW at full load = 6.5% (limit 15%), activity on 100.0% of pins (95% needed)
   START CHECK: 0 failed runs over seeds 1 2 3 4 5 6 7 8, RTL and netlist
   REVISION TRACKS PASS
   OWN CHECKS: 0 of 7 failed
   SIGNOFF TARGET: 0 of 6 runs failed

The lines of ``swd`` and ``swd_rev2`` not shown are as in ``release_1.2.rst``.

Rebuilt layouts: the base's ``6_final.odb`` 16499e63...5f79 and final DEF
dd1023ba...ce9d, as in release 1.1's record; the ECO's GDS 7ee75243... and DEF
7d8bd546..., as in release 1.2's. The derivative's final DEF is 53fd17f8...,
the same as the development build that ``runs/signoff.csv`` was recorded from
and as a second build in another folder; its GDS carries its write time, like
the base's.

Figures of ``swd_x4`` from this run:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - tile, fit, bank stalls, lanes
     - 4,168 cycles, 20,609 cycles, 0, 4
   * - setup, worst of both modes and corners
     - +0.645 ns, ``u_fit/instruction[0]`` to ``u_fit/registers[10][24]``,
       slow corner
   * - hold
     - +0.042 ns, ``u_ctrl/peak_cfg[2]`` to ``u_fit/pending_v0[2]``, fast
       corner (+0.183 ns at slow)
   * - port-register skew, SRAM clock lead
     - 0.173 ns (limit 0.5); 0.897 ns slow, 0.377 ns fast
   * - static IR drop
     - 0.079% on ``VDD`` (0.951 mV), 0.128% on ``VSS`` (1.54 mV)
   * - DRC, LVS, antennas
     - 0 markers of 862 rules (extra rules in), clean, 0
   * - power at full load, idle share
     - 29.85 mW (typical corner, sign-off); 6.5% of 28.919 mW
   * - mutants, coverage
     - 27 of 30 and 17 of 20; 96.2% of lines, 92.5% of branches
   * - cells
     - 37,204 at synthesis (sign-off's count), 35,333 without buffers and
       ties (ceiling 75,000)
   * - outline, utilization
     - 3,006,424 um2 die; 0.476 placed (0.481 with the spares)

Not run: the release bars of ``swd_x4`` (it is not released), the stricter
SRAM antenna deck, ATPG, density.

The derivative's hand-off views were then written and checked in the same
clone (``make views VIEWS_BUILD=build/swd_x4``, after a fast-forward to
64a6f76, which changed only documents and the sign-off target's printout over
the views' settings of bfb5137):

.. code-block:: text

   VIEWS CHECK PASS: 0 of 26 items failed
   SDC CHECK PASS: 0 comparisons failed
   MODEL CHECK PASS: 0 arcs outside 10 ps and not listed as known
   ABSTRACT CHECK PASS: 0 of 4 items failed
   VIEWS CHECKS: 0 of 6 failed

The hand-off netlist was proved equivalent to sign-off's, register by
register (the checker's verdict is in ``tools/log_excerpts.rst``).
