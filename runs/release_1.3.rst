Release 1.3: the four-lane part swd_x4
======================================

Release 1.3 is the four-lane part ``swd_x4`` on its outline of 1,986.72 x
1,513.26 um, now in the locked limits. We made one ``make signoff`` from a
clean clone at 3e034f6, with an empty build folder (a link to a new folder
under ``/var/cache``) and the locked limits beside the clone, then the release
bars of ``swd_x4`` and its views in the same clone. The views were written after a fast-forward of the clone to 7cad079,
which changes only the derivative's list of known model differences (the
result port's ready input, below). Later commits change documents and
records only.

Verdicts
--------

The sign-off target's printout (112 minutes)::

    SIGNOFF PASS swd: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS swd_rev2: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS swd_x4: 30 passed; not applicable: frozen, rebuilt, levels, faults
    swd:
    spares: 605 free, 0 used (none)
    LAYOUT CHECK PASS: 10 of 10 items
    CLOCK CHECK PASS
    CLOCK CHECK PASS
    SCAN CHAINS PASS: 5985 of 5985 scan flops on 8 chains, lengths 774 775 775 774 775 775 775 562, 55 spare flops off the chains
    SCAN SHIFT PASS: 8 chains, 1614 cycles at 25 MHz
    RTL: XCHECK PASS: 4586 samples of control outputs and 13056 of the enables of 23 clock gates, none unknown
    netlist: XCHECK PASS: 4586 samples of control outputs and 94932 of the enables of 929 clock gates, none unknown
    IDLE POWER PASS: standard cells 1.916 mW idle over 21.799 mW at full load = 8.8% (limit 15%), activity on 100.0% of pins (95% needed)
    START CHECK: 0 failed runs over seeds 1 2 3 4 5 6 7 8, RTL and netlist
    OWN CHECKS: 0 of 6 failed
    swd_rev2:
    spares: 600 free, 5 used (spare_2_8_a21oi_9, spare_2_8_mux2_7, spare_2_8_nand2_0, spare_2_8_nand2_1, spare_4_2_mux2_7)
    LAYOUT CHECK PASS: 10 of 10 items
    CLOCK CHECK PASS
    CLOCK CHECK PASS
    SCAN CHAINS PASS: 5985 of 5985 scan flops on 8 chains, lengths 774 775 775 774 775 775 775 562, 55 spare flops off the chains
    SCAN SHIFT PASS: 8 chains, 1614 cycles at 25 MHz
    RTL: XCHECK PASS: 4586 samples of control outputs and 13056 of the enables of 23 clock gates, none unknown
    netlist: XCHECK PASS: 4586 samples of control outputs and 94932 of the enables of 929 clock gates, none unknown
    IDLE POWER PASS: standard cells 1.916 mW idle over 21.798 mW at full load = 8.8% (limit 15%), activity on 100.0% of pins (95% needed)
    START CHECK: 0 failed runs over seeds 1 2 3 4 5 6 7 8, RTL and netlist
    OWN CHECKS: 0 of 6 failed
    swd_x4:
    spares: 726 free, 0 used (none)
    LAYOUT CHECK PASS: 10 of 10 items
    CLOCK CHECK PASS
    CLOCK CHECK PASS
    SCAN CHAINS PASS: 6267 of 6267 scan flops on 8 chains, lengths 814 814 815 814 815 814 815 566, 66 spare flops off the chains
    SCAN SHIFT PASS: 8 chains, 1694 cycles at 25 MHz
    RTL: XCHECK PASS: 4586 samples of control outputs and 13056 of the enables of 23 clock gates, none unknown
    netlist: XCHECK PASS: 4586 samples of control outputs and 94150 of the enables of 982 clock gates, none unknown
    IDLE POWER PASS: standard cells 2.407 mW idle over 29.776 mW at full load = 8.1% (limit 15%), activity on 100.0% of pins (95% needed)
    START CHECK: 0 failed runs over seeds 1 2 3 4 5 6 7 8, RTL and netlist
    REVISION TRACKS PASS
    OWN CHECKS: 0 of 7 failed
    ASSERTIONS: 0 of 12 runs failed
    PASS crossings register to register: 0 of 80 long nets have a driver or load that is no register
    PASS one crossing per cycle: 0 long nets reach another long net through logic
    SIGNOFF TARGET: 0 of 8 runs failed

The release bars (``signoff run signoff/swd_x4.toml --release``)::

    PASS  lock         3 of 3 items passed, 1 s
    SIGNOFF PASS swd_x4: 30 passed; not applicable: frozen, rebuilt, levels, faults

It took 20 minutes. Its DRC ran the kit's main deck only ("the kit's extra
rules were not run: this is a release of over 10,000 cells"); the sign-off
target's run of ``swd_x4`` above ran the main and extra rules, 0 markers.

The views of the derivative (``make views VIEWS_BUILD=build/swd_x4``)::

    VIEWS CHECK PASS: 0 of 26 items failed
    SDC CHECK PASS: 0 comparisons failed
    MODEL CHECK PASS: 0 arcs outside 10 ps and not listed as known
    ABSTRACT CHECK PASS: 0 of 4 items failed
    SCAN CHAINS PASS: 6267 of 6267 scan flops on 8 chains, lengths 814 814 815 814 815 814 815 566, 66 spare flops off the c
    SCAN SHIFT PASS: 8 chains, 1694 cycles at 25 MHz
    VIEWS CHECKS: 0 of 6 failed

The views are ``swd.gds``, ``swd.lef``, ``swd_slow.lib`` and ``swd_fast.lib``
(each written in a session of its own corner), the scan-inserted netlist
``swd.v``, ``swd_slow.spef`` and ``swd_fast.spef``, and ``swd_func.sdc`` and
``swd_shift.sdc``. The equivalence check proved the views' netlist equal to
sign-off's register by register. It took 7 minutes.

Figures of swd_x4
-----------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3
     - sign-off of the derivative at 6293f5b
   * - setup slack, worst over modes and corners (func, slow)
     - +0.804 ns
     - +0.645 ns
   * - hold slack, worst (fast)
     - +0.059 ns
     - +0.042 ns
   * - static IR drop, ``VDD`` / ``VSS``
     - 0.117% / 0.132%
     - 0.079% / 0.128%
   * - port-register skew (sign-off)
     - 0.318 ns
     - 0.173 ns
   * - idle power, standard cells (own check)
     - 8.1% (2.407 of 29.776 mW)
     - 6.5% (1.873 of 28.919 mW)
   * - sign-off's power over the sustained run
     - 34.1 mW
     - 29.85 mW
   * - tile period, bank stalls
     - 4,168 cycles, 0
     - 4,168 cycles, 0
   * - push's last bin word to its fit record
     - 25,609 cycles (five-tile full-band pushes wait 4,090)
     - 20,609 cycles (no full-band pushes)
   * - shortest push that holds the period, full band
     - six tiles, measured
     - six tiles, derived
   * - long channel nets with an end off a register
     - 0 of 80
     - 8 of 81
   * - mutants, coverage
     - 27 of 30, 17 of 20; 96.2% and 92.5%
     - 27 of 30, 17 of 20; 96.2% / 92.5%
   * - DRC, LVS, antennas
     - 0 of 862 rules, clean, 0
     - 0, clean, 0

The rise of sign-off's power figure comes from the sustained run itself: it
now ends with twelve full-band pushes, so the average over the run holds
more fit and search activity. The standard cells' full-load figure of the own
check, taken over the busy window at the start of the run, moved from 28.919
to 29.78 mW.

Hashes
------

The derivative's DEF and GDS, the GDS now written without dates, are the same
in three builds from committed files: the clean clone of the release run, a
second clean clone at 3e034f6 that ran ``make x4-layout`` alone, and the
working build::

    170dbbdadcaba8d260771af36199a4f327d04dad51445197aa042d33ff171cf7  build/swd_x4/final/swd.def
    dd5f24ec83e827f70372146635c5c90f8abcafa41ceadc9a65ad34a47ff863af  build/swd_x4/final/swd.gds

The released files rebuild as recorded: release 1.1's ``6_final.odb``
16499e63...5f79 and DEF dd1023ba...ce9d, release 1.2's ECO DEF 7d8bd546...
and GDS 7ee75243....

What was not run
----------------

- ATPG, the strict SRAM antenna deck, the SRAM power against a datasheet and
  the density rules (left to the chip's fill), as for release 1.2.
- The two-lane levels' views were not written again; their layouts and
  hashes are unchanged.
