Release 1.4: the speed grade swd_x4_128
=======================================

Release 1.4 is the four-lane part closed at 7.8125 ns, ``swd_x4_128``, on
release 1.3's die, macros and pins. It has two release runs. The first, at
bed3817 to 3a5f709, signed off the three earlier levels and left the grade
open on the locked bench's status test and on the sign-off placement check
(its record follows, as it was). The second, at 2b20ba5, after the grade's
bench took its own locked patch and its layout took rows across the upper
macro row, cells at the pins and scan chains by the final places
(``x4_128_rows_ports.rst``), signed off all four levels.

Second release run
------------------

One ``make signoff`` from a clean clone of 2b20ba5 in ``/work/rel14b``, with
an empty build folder (a link to a new folder under ``/var/cache``) and the
locked limits beside the clone, started at 01:45. The clone was not changed
during the run. The grade's release bars and views ran in the same clone
after its sign-off verdict, the views against the cut list of known model
differences of 194af7f (given as ``VIEWS_KNOWN``, a copy of that commit's
file, since the clone's own file is the list before the cut).

The sign-off target's printout (158 minutes, 01:45 to 04:23)::

    SIGNOFF PASS swd: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS swd_rev2: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS swd_x4: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS swd_x4_128: 30 passed; not applicable: frozen, rebuilt, levels, faults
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
    swd_x4_128:
    spares: 726 free, 0 used (none)
    LAYOUT CHECK PASS: 10 of 10 items
    CLOCK CHECK PASS
    CLOCK CHECK PASS
    SCAN CHAINS PASS: 6267 of 6267 scan flops on 8 chains, lengths 814 814 815 814 815 814 815 566, 66 spare flops off the chains
    SCAN SHIFT PASS: 8 chains, 1694 cycles at 25 MHz
    RTL: XCHECK PASS: 4586 samples of control outputs and 13056 of the enables of 23 clock gates, none unknown
    netlist: XCHECK PASS: 4586 samples of control outputs and 94150 of the enables of 982 clock gates, none unknown
    IDLE POWER PASS: standard cells 2.234 mW idle over 30.780 mW at full load = 7.3% (limit 15%), activity on 100.0% of pins (95% needed)
    START CHECK: 0 failed runs over seeds 1 2 3 4 5 6 7 8, RTL and netlist
    REVISION TRACKS PASS
    OWN CHECKS: 0 of 7 failed
    x4-assertions:
    ASSERTIONS: 0 of 12 runs failed
    x4-units:
    PASS crossings register to register: 0 of 80 long nets have a driver or load that is no register
    PASS one crossing per cycle: 0 long nets reach another long net through logic
    x128-assertions:
    ASSERTIONS: 0 of 12 runs failed
    x128-units:
    PASS crossings by regions: 0 nets with an end off a register may span more than the limit within their cells' regions, 0 have a cell in no region
    PASS crossings register to register: 0 of 82 long nets have a driver or load that is no register
    PASS one crossing per cycle: 0 long nets reach another long net through logic
    x128-units-final:
    PASS crossings by regions: 0 nets with an end off a register may span more than the limit within their cells' regions, 0 have a cell in no region
    PASS crossings register to register: 0 of 82 long nets have a driver or load that is no register
    PASS one crossing per cycle: 0 long nets reach another long net through logic
    x128-outline:
    PASS DEF design and die: swd, 1986.72 x 1513.26 um
    PASS DEF core rows: 568 rows of CoreSite from (10.08, 215.46) to (1976.64, 1496.88) um, 283 as the reference and 285 added within its extent
    PASS DEF macros: 8 macros, each at its reference position and orientation
    PASS DEF pins: 282 pins, each with its reference direction, placement, layer and rectangles
    PASS LEF size: 1986.72 x 1513.26 um
    PASS LEF pins: 282 pins, each with its reference direction, layers and rectangles
    OUTLINE CHECK PASS: 0 of 6 items failed against x4_128/outline_1.3.txt
    x128-placement:
    PLACEMENT CHECK PASS: 162556 cells, 42867 of them in 13 regions
    x128-port-cells:
    PORT CELLS PASS: 0 of 280 pins have a cell farther than 60.0 um, 0 unread
    x128-port-cells-case:
    PORT CELLS FAIL: 190 of 280 pins have a cell farther than 60.0 um, 0 unread
    PORT CELLS CASE PASS: the check fails on release 1.3's layout, on pins that stand too far
    SIGNOFF TARGET: 0 of 17 runs failed

The grade's release bars, in the same clone after the target's sign-off
verdicts (``signoff run -j 4 signoff/swd_x4_128.toml --release --out
build/signoff_release_x128``, 69 minutes, 03:14 to 04:23, beside the target's
own checks)::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed, 1 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 11 s
    PASS  structure    6 of 6 items passed, 50 s
    PASS  placement    3 of 3 items passed, 99 s
    PASS  antenna      1 of 1 items passed, 141 s
    PASS  grid         7 of 7 items passed, 141 s
    PASS  crossings    9 of 9 items passed, 175 s
    PASS  equiv        6 of 6 items passed, 376 s
    PASS  lvs          10 of 10 items passed, 777 s
    PASS  routing      6 of 6 items passed, 907 s
    PASS  macros       7 of 7 items passed, 1012 s
    PASS  electrical   19 of 19 items passed, 1111 s
    PASS  parasitics   3 of 3 items passed, 1114 s
    PASS  slack        39 of 39 items passed, 1116 s
    PASS  corners      12 of 12 items passed, 1117 s
    PASS  constrained  19 of 19 items passed, 1375 s
    PASS  clocks       16 of 16 items passed, 1376 s
    PASS  exceptions   3 of 3 items passed, 1376 s
    PASS  sdc          21 of 21 items passed, 1376 s
    PASS  bench        16 of 16 items passed, 1756 s
    PASS  coverage     3 of 3 items passed, 1757 s
    PASS  power        4 of 4 items passed, 1914 s
    PASS  drc          3 of 3 items passed, 1935 s
    PASS  ir           2 of 2 items passed, 2144 s
    PASS  rtl          7 of 7 items passed, 2711 s
    PASS  gatesim      24 of 24 items passed, 3792 s
    PASS  mutants      2 of 2 items passed, 4146 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        7 of 7 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS swd_x4_128: 30 passed; not applicable: frozen, rebuilt, levels, faults

The grade's views (``make views VIEWS_BUILD=build/swd_x4_128
VIEWS_KNOWN=...`` with 194af7f's list, 04:09 to 04:20)::

    VIEWS CHECK PASS: 0 of 26 items failed
    SDC CHECK PASS: 0 comparisons failed
    KNOWN slow resets rst_core_n setup: model +2034.3 ps against flat, within 2500 ps: flat timing bounds the reset by set_max_delay -ignore_clock_latency, the model by a recovery check at the clock pin, 
    KNOWN slow resets rst_reg_n setup: model +1001.9 ps against flat, within 2500 ps: flat timing bounds the reset by set_max_delay -ignore_clock_latency, the model by a recovery check at the clock pin, w
    KNOWN fast resets rst_core_n setup: model +864.8 ps against flat, within 2500 ps: flat timing bounds the reset by set_max_delay -ignore_clock_latency, the model by a recovery check at the clock pin, w
    KNOWN fast resets rst_reg_n setup: model +421.4 ps against flat, within 2500 ps: flat timing bounds the reset by set_max_delay -ignore_clock_latency, the model by a recovery check at the clock pin, wh
    MODEL CHECK PASS: 0 arcs outside 10 ps and not listed as known
    ABSTRACT CHECK PASS: 0 of 4 items failed
    SCAN CHAINS PASS: 6267 of 6267 scan flops on 8 chains, lengths 814 814 815 814 815 814 815 566, 66 spare flops off the chains
    SCAN SHIFT PASS: 8 chains, 1694 cycles at 25 MHz
    VIEWS CHECKS: 0 of 6 failed

Hashes of this run: the grade's DEF
827455a3d4e21709e18f5bdbce8bf48cf9a9bef18d2c03ed2ffe8b1c6834476b and GDS
(without dates) 34f60d44fe5fca1359ff1c7e4332128ad688e4eda2c2cc467c3671a7cab5d9b9,
the same as the two working builds of ``x4_128_rows_ports.rst``; release
1.3's DEF 170dbbdadcaba8d2... and GDS dd5f24ec83e827f7...; release 1.2's ECO
GDS 7ee752433c69de18... and DEF 7d8bd546214885a8...; release 1.1's routed
database 16499e635029201e...5f79 and DEF dd1023baca5757ff...ce9d. Each is the
recorded hash.

The grade's figures in this run (sign-off, functional mode; shift mode's hold
is the same): setup +0.401 / +1.841 / +2.369 ns and hold +0.216 / +0.150 /
+0.069 ns at the slow / typical / fast corners, as in the record run of the
same layout; the figures of ``signoff.csv`` pass ``record`` (23 of 23 items).

Not run in this run: the stricter antenna deck (run by hand on the same GDS,
0 markers, ``strict_antenna.rst``), ATPG, and the check of the SRAM's power
against a datasheet.

First release run
-----------------

One ``make signoff`` was made from a clean
clone at bed3817, with an empty build folder (a link to a new folder under
``/var/cache``) and the locked limits beside the clone. While its sign-off
runs were going, the clone was fast-forwarded to 3a5f709, which only adds a
compiler flag to the own checks' netlist simulations, so that the own checks
of the four levels, which had not started, compiled without the compiler's
points-to analysis. The grade's views were then written in the same clone,
and checked again after a fast-forward to 03d6a3d, which changes only the
grade's list of known model differences besides documents and a picture.

Verdicts
~~~~~~~~

The sign-off target's printout (145 minutes, 17:03 to 19:28)::

    SIGNOFF PASS swd: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS swd_rev2: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS swd_x4: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF FAIL swd_x4_128 (not signed off): 24 passed; failed: record; open: bench, coverage, mutants, gatesim, placement; not applicable: frozen, rebuilt, levels, faults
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
    swd_x4_128:
    spares: 726 free, 0 used (none)
    LAYOUT CHECK PASS: 10 of 10 items
    CLOCK CHECK PASS
    CLOCK CHECK PASS
    SCAN CHAINS PASS: 6267 of 6267 scan flops on 8 chains, lengths 814 814 815 814 815 814 815 566, 66 spare flops off the chains
    SCAN SHIFT PASS: 8 chains, 1694 cycles at 25 MHz
    RTL: XCHECK PASS: 4586 samples of control outputs and 13056 of the enables of 23 clock gates, none unknown
    netlist: XCHECK PASS: 4586 samples of control outputs and 94150 of the enables of 982 clock gates, none unknown
    IDLE POWER PASS: standard cells 2.217 mW idle over 30.701 mW at full load = 7.2% (limit 15%), activity on 100.0% of pins (95% needed)
    START CHECK: 0 failed runs over seeds 1 2 3 4 5 6 7 8, RTL and netlist
    REVISION TRACKS PASS
    STATUS CHECK: 0 of 2 periods failed on the layout's netlist
    OWN CHECKS: 0 of 8 failed
    x4-assertions:
    ASSERTIONS: 0 of 12 runs failed
    x4-units:
    PASS crossings register to register: 0 of 80 long nets have a driver or load that is no register
    PASS one crossing per cycle: 0 long nets reach another long net through logic
    x128-assertions:
    ASSERTIONS: 0 of 12 runs failed
    x128-status:
    STATUS TEST: 0 of 2 periods failed
    x128-units:
    PASS crossings by regions: 0 nets with an end off a register may span more than the limit within their cells' regions, 0 have a cell in no region
    PASS crossings register to register: 0 of 82 long nets have a driver or load that is no register
    PASS one crossing per cycle: 0 long nets reach another long net through logic
    x128-units-final:
    PASS crossings by regions: 0 nets with an end off a register may span more than the limit within their cells' regions, 0 have a cell in no region
    PASS crossings register to register: 0 of 82 long nets have a driver or load that is no register
    PASS one crossing per cycle: 0 long nets reach another long net through logic
    x128-outline:
    PASS DEF design and die: swd, 1986.72 x 1513.26 um
    PASS DEF core rows: 283 rows of CoreSite from (10.08, 215.46) to (1976.64, 1496.88) um
    PASS DEF macros: 8 macros, each at its reference position and orientation
    PASS DEF pins: 282 pins, each with its reference direction, placement, layer and rectangles
    PASS LEF size: 1986.72 x 1513.26 um
    PASS LEF pins: 282 pins, each with its reference direction, layers and rectangles
    OUTLINE CHECK PASS: 0 of 6 items failed against x4_128/outline_1.3.txt
    x128-placement:
    PLACEMENT CHECK PASS: 161450 cells, 41318 of them in 13 regions
    SIGNOFF TARGET: 1 of 16 runs failed
    exit 2

The four levels' sign-off runs took 80 minutes side by side, and the own
checks of the four layouts with the other checks 45 minutes; the netlist
simulations compiled in pieces and without the compiler's points-to
analysis, where release 1.3's own checks of three levels had taken over an
hour for one netlist build on another machine of this kind.

``swd_x4_128`` failed ``record`` only: ``runs/signoff.csv`` had no row for a
level that had never been recorded. Every other check passed or stands on
its pending row:

.. code-block:: text

    ERROR record       0 of 1 items passed
            error run: runs/signoff.csv has no row for swd_x4_128: run once with --record, and commit it
    OPEN  placement    2 of 3 items passed
    OPEN  coverage     1 of 2 items passed
    OPEN  bench        15 of 16 items passed
    OPEN  mutants      0 of 1 items passed
    OPEN  gatesim      22 of 24 items passed

A whole run of the same layout (DEF 7ecbedb8..., in the working build, at
bed3817 with documents changed) with ``--record`` then wrote the grade's rows
into ``runs/signoff.csv``::

    SIGNOFF OPEN swd_x4_128 (not signed off): 24 passed; open: bench, coverage, mutants, gatesim, placement; not applicable: frozen, rebuilt, levels, faults, record

In that run ``record`` is not applicable, since it writes the rows; a later
whole run compares against them.

The release bars (``--release``) of the grade were not run: they need nothing
open, and the grade has the open items above.

Views
~~~~~

``make views VIEWS_BUILD=build/swd_x4_128`` wrote GDS, LEF, Liberty at the
slow and fast corners (one session each), the scan-inserted netlist, SPEF and
SDC by mode at 128 MHz::

    FAIL provenance: sign-off verdict FAIL
    VIEWS CHECK FAIL: 1 of 26 items failed
    SDC CHECK PASS: 0 comparisons failed
    MODEL CHECK FAIL: 2 arcs outside 10 ps and not listed as known
    ABSTRACT CHECK PASS: 0 of 4 items failed
    SCAN SHIFT PASS: 8 chains, 1694 cycles at 25 MHz
    VIEWS CHECKS: 2 of 6 failed

The two arcs were the setup of ``bist_din[14]`` and ``scan_in[6]`` at the
slow corner, 76.7 and 76.1 ps between model and flat timing, against the
four-lane part's bound of 70 ps. Their input buffers stand far from the north
pins, and the model lumps that wire into the pin's capacitance. The grade's
list (``x4_128/model_differences.tsv``) gives them 85 ps, and the checks run
again::

    FAIL provenance: sign-off verdict FAIL
    VIEWS CHECK FAIL: 1 of 26 items failed
    SDC CHECK PASS: 0 comparisons failed
    MODEL CHECK PASS: 0 arcs outside 10 ps and not listed as known
    ABSTRACT CHECK PASS: 0 of 4 items failed
    Verdict: EQUIVALENT (exit 0) ... register by register
    SCAN SHIFT PASS: 8 chains, 1694 cycles at 25 MHz
    VIEWS CHECKS: 1 of 6 failed

The netlist of the views is equivalent to sign-off's register by register.
The provenance check stays failed while the grade's sign-off verdict is not
PASS.

Figures of swd_x4_128
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.4, grade
     - release 1.3
   * - setup slack (func, slow / typical / fast)
     - +0.273 / +1.767 / +2.330 ns
     - +0.804 ns (slow)
   * - hold slack (slow / typical / fast, both modes)
     - +0.099 / +0.059 / +0.008 ns
     - +0.059 ns (fast)
   * - static IR drop, ``VDD`` / ``VSS``
     - 0.11% (1.34 mV) / 0.08% (0.93 mV)
     - 0.117% / 0.132%
   * - port-register skew (sign-off)
     - 0.355 ns
     - 0.318 ns
   * - SRAM clock lead, slow / fast (own check)
     - 0.951 / 0.391 ns
     - 0.949 / 0.387 ns
   * - standard cells at full load and idle (own check)
     - 30.70 and 2.22 mW (7.2%)
     - 29.776 and 2.407 mW, 8.1%
   * - sign-off's power over the sustained run
     - 35.83 mW (SRAMs 10.43 mW, clock 7.36 mW)
     - 34.1 mW
   * - tile period, bank stalls, fit record
     - 4,168 cycles, 0, 25,609 cycles
     - the same
   * - synthesized cells and area (flops at their scan twin's area)
     - 37,449, 715,458 um2
     - 37,134, 711,744 um2
   * - placed utilization (cells and macros over the core)
     - 0.482
     - 0.478
   * - long channel nets with an end off a register; by regions
     - 0 of 82; 0, placed and final
     - 0 of 80; not held to regions
   * - last global route over the adjusted capacity
     - 1 edge, one track
     - 8 edges, one track each
   * - DRC, LVS, antennas
     - 0 (main and extra rules), clean, 0
     - 0, clean, 0

Hashes
~~~~~~

The rebuilt released layouts have their recorded hashes: release 1.1's
``6_final.odb`` 16499e63...5f79 and DEF dd1023ba...ce9d, release 1.2's ECO
DEF 7d8bd546... and GDS 7ee75243..., release 1.3's DEF 170dbbda... and GDS
dd5f24ec.... The grade's DEF is 7ecbedb8f4689eb2... and its GDS, written
without dates, e7a9f9457a9739f1... in the release clone, in the working
build and in a third build folder (built with 8, 4 and 6 threads).

What was not run
~~~~~~~~~~~~~~~~

- The release bars of the grade, for the open items above, in this run.
  They were run once afterwards on the same layout (``x4_128_open_rows.rst``:
  SIGNOFF FAIL on the open rows only).
- The locked bench's status test at 7.8125 ns, which the bench refuses; it
  ran at 7.75 and 7.84 ns instead, on the RTL and on the final netlist.
- ATPG, a strict SRAM antenna deck (run afterwards on the same GDS files,
  0 markers: ``strict_antenna.rst``), SRAM power against a datasheet, and
  density, as for release 1.3.
