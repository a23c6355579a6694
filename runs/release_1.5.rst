Release 1.5: the tracker port fix on the three levels handed off
================================================================

One ``make signoff`` from a clean clone of commit 1042628 (``/work/rel15``),
with an empty build folder and the locked limits beside the clone, 18:33 to
20:14 (101 minutes). It built release 1.1's layout, revision 2 of the
two-lane part, the four-lane part and the speed grade, signed off the four
levels side by side, and ran the own checks and the layout checks. The fixed
levels' DEF and dateless GDS are the same files as the working builds' of
``tracker_port.rst`` (two builds), and release 1.1's layout rebuilt with its
recorded hashes.

The sign-off target's printout::

    SIGNOFF PASS swd: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS swd_rev2: 30 passed; not applicable: frozen, rebuilt, levels, faults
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
    spares: 605 free, 0 used (none)
    LAYOUT CHECK PASS: 10 of 10 items
    CLOCK CHECK PASS
    CLOCK CHECK PASS
    SCAN CHAINS PASS: 5985 of 5985 scan flops on 8 chains, lengths 774 775 775 774 775 775 775 562, 55 spare flops off the chains
    SCAN SHIFT PASS: 8 chains, 1614 cycles at 25 MHz
    RTL: XCHECK PASS: 4586 samples of control outputs and 13056 of the enables of 23 clock gates, none unknown
    netlist: XCHECK PASS: 4586 samples of control outputs and 94932 of the enables of 929 clock gates, none unknown
    IDLE POWER PASS: standard cells 1.812 mW idle over 21.324 mW at full load = 8.5% (limit 15%), activity on 100.0% of pins (95% needed)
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
    IDLE POWER PASS: standard cells 1.994 mW idle over 27.310 mW at full load = 7.3% (limit 15%), activity on 100.0% of pins (95% needed)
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
    IDLE POWER PASS: standard cells 2.246 mW idle over 30.725 mW at full load = 7.3% (limit 15%), activity on 100.0% of pins (95% needed)
    START CHECK: 0 failed runs over seeds 1 2 3 4 5 6 7 8, RTL and netlist
    REVISION TRACKS PASS
    OWN CHECKS: 0 of 7 failed
    x4-assertions:
    ASSERTIONS: 0 of 12 runs failed
    x4-units:
    PASS crossings register to register: 0 of 82 long nets have a driver or load that is no register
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
    PLACEMENT CHECK PASS: 160950 cells, 42104 of them in 13 regions
    x128-port-cells:
    PORT CELLS PASS: 0 of 280 pins have a cell farther than 60.0 um, 0 unread
    x128-port-cells-case:
    PORT CELLS FAIL: 189 of 280 pins have a cell farther than 60.0 um, 0 unread
    PORT CELLS CASE PASS: the check fails on the two-lane part's layout, on pins that stand too far
    SIGNOFF TARGET: 0 of 17 runs failed

Each level's ``record`` check passed against ``runs/signoff.csv`` (24, 24, 23
and 23 items).

Hashes
------

.. list-table::
   :header-rows: 1

   * - level
     - final DEF (SHA-256)
     - GDS, written without dates
   * - ``swd_rev2``
     - e0a4fe9799b4b86aef9232a8553760a9694808313ebee20635b8fa0f0f51d767
     - f3496f3b8f860e6f5b6573d6f9835dff242c9db6d161a14433464a2993e2a34d
   * - ``swd_x4``
     - a9206ff8e99a20c528d734ec2f283b25ef457a1477eca0256f5c3d8dd036c204
     - 4266fb0b774bba4ca3e15bb4c282ab48ecd62b35bff45dcb0b2c76cc5f8114d2
   * - ``swd_x4_128``
     - 6b4bb01d0db586e863e9a750ac2ad98ad5aed762a98672e6a89992bc1fee0afb
     - 7616056e37309038645b347c08fd0eedf5fda4c1ef5e5b706254669ef4986ddc

Release 1.1 (``swd``): final DEF dd1023baca5757ff..., ``6_final.odb``
16499e635029201e..., as recorded.

Sign-off figures
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - ``swd_rev2``
     - ``swd_x4``
     - ``swd_x4_128``
   * - setup, func, slow / typical / fast (ns)
     - +0.499 / +2.760 / +3.274
     - +0.056 / +2.642 / +3.183
     - +0.117 / +1.845 / +2.373
   * - hold, func, fast / typical / slow (ns)
     - +0.072 / +0.144 / +0.231
     - +0.074 / +0.135 / +0.225
     - +0.017 / +0.081 / +0.182
   * - worst setup path (slow)
     - ``u_fit/instruction[7]`` to ``u_fit/registers[12][2]``
     - ``u_ctrl/engine_set`` to bank 2's clock gate
     - ``u_loader/beat_tile_start`` to bank 6's ``pin_address[4]``
   * - port-register skew, ``clk_core``, slow (ns)
     - 0.214
     - 0.357
     - 0.373
   * - static drop, VDD / VSS
     - 0.054% / 0.068%
     - 0.131% / 0.110%
     - 0.133% / 0.101%
   * - power, sustained run, typical
     - 20.11 mW
     - 32.02 mW
     - 35.84 mW
   * - idle power (own check)
     - 8.5% (1.812 of 21.324 mW)
     - 7.3% (1.994 of 27.310 mW)
     - 7.3% (2.246 of 30.725 mW)
   * - SRAM clock lead, slow / fast (own check)
     - 0.918 / 0.367 ns
     - 0.849 / 0.351 ns
     - 0.889 / 0.359 ns
   * - mutants, all / control
     - 28 of 30, 17 of 20
     - 27 of 30, 17 of 20
     - 27 of 30, 17 of 20
   * - coverage, lines / branches
     - 96.3% / 92.6%
     - 96.2% / 92.5%
     - 96.2% / 92.5%

Views
-----

In the same clone after the target, ``make views`` for each fixed level
(``VIEWS_BUILD=build/swd_x4`` with ``VIEWS_KNOWN=x4/model_differences.tsv``,
the locked list, which commit f3b8ea9 makes the default again;
``VIEWS_BUILD=build/swd_x4_128``; the two-lane part by default)::

    swd_rev2:   MODEL CHECK PASS: 0 arcs outside 10 ps and not listed as known
                VIEWS CHECKS: 0 of 6 failed
    swd_x4:     MODEL CHECK PASS: 0 arcs outside 10 ps and not listed as known
                VIEWS CHECKS: 0 of 6 failed
    swd_x4_128: MODEL CHECK PASS: 0 arcs outside 10 ps and not listed as known
                VIEWS CHECKS: 0 of 6 failed

The four-lane part's and the grade's models are within 5.2 and 4.1 ps of
flat timing on every port group but the resets' listed recovery row; the
two-lane part's differ by up to 53 ps on inputs with wire before their input
buffer, within their listed bounds.

Release bars and the stricter antenna deck
------------------------------------------

In the same clone after the views, ``signoff run -j 3 signoff/LEVEL.toml
--release --out build/signoff_release_LEVEL`` for the three fixed levels side
by side, 20:22 to 21:26::

    SIGNOFF PASS swd_rev2: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS swd_x4: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS swd_x4_128: 30 passed; not applicable: frozen, rebuilt, levels, faults

Their DRC ran the kit's main rules only ("the kit's extra rules were not run:
this is a release of over 10,000 cells"); the target's runs above ran the
main and extra rules on the same GDS, 0 markers. ``make strict-antenna
STRICT_ANTENNA_GDS=build/LEVEL/final/swd.gds`` on the three new GDS files::

    STRICT ANTENNA PASS: 0 markers in 31 rule categories   (each of the three)

Not run
-------

- ``make power-parts`` and ``make clock-branches``;
- the fence case, which needs release 1.3's layout (commit 14811fd).

CI at 1042628 from a clean clone with an empty HOME, beside this run: 7
passed, 0 failed, 15 min 5 s.
