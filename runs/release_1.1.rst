Release 1.1
===========

Release 1.1 adds 55 spare clusters and the metal revision field ``ID[11:8]``,
moves the BIST registers to one stage per set of banks held by banks 1 and 5,
takes the rows out of the macro gaps, puts the BIST pins above two gaps, ends
the scan chains outside the banks and puts a root buffer under ``clk_reg``. It
was built and signed off from a clean checkout with an empty build folder.

Commands
--------

All ran in a fresh clone of the repository, with ``build/`` a link to an empty
folder.

.. list-table::
   :header-rows: 1

   * - step
     - commit
     - command
     - time
   * - synthesis, placement, clock tree, routing, ECO step, GDS
     - 42d4331
     - ``make layout NUM_CORES=8``
     - 56 s
   * - whole sign-off, figures recorded
     - 42d4331
     - ``signoff run -j 8 signoff/swd.toml --record``
     - 31 min
   * - the recorded ``runs/signoff.csv`` committed, clone brought to it; no
       input of any stage changed, so make rebuilt nothing
     - 40ae382
     - ``git pull``
     -
   * - whole sign-off, then the project's own checks
     - 40ae382
     - ``make signoff NUM_CORES=8``
     - 43 min
   * - release bars, own output folder, beside the run above
     - 40ae382
     - ``signoff run -j 6 signoff/swd.toml --release --out build/signoff_release``
     - 18 min
   * - hand-off views and their checks
     - 0d21661
     - ``make views``
     - 4 min 18 s
   * - pictures and the global-route map
     - 40ae382
     - ``make picture runs/global_route_map.png``
     - under a minute

Release 1.1 is commit 0d21661. Commits 40ae382 to 0d21661 changed only
documents, records and the committed pictures, which no stage reads, and later
commits fill in the records.

Sign-off
--------

The recording run ended with::

    SIGNOFF PASS swd: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

``make signoff`` ended with::

    PASS  drc          3 of 3 items passed
    PASS  goals        7 of 7 items passed
    PASS  record       24 of 24 items passed
    SIGNOFF PASS swd: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

and the release bars, in their own folder, with::

    SIGNOFF PASS swd: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

Every check ran: design, size, structure, placement, antenna, crossings,
equiv, grid, parasitics, electrical, corners, slack, bench, constrained,
exceptions, clocks, sdc, power, routing, macros, ir, coverage, lvs, gatesim,
mutants, rtl, drc, goals and record. The spare cells needed no entry in the
sign-off configuration.

The lock is not applicable only because the clone has no locked limits beside
it. The extra DRC rules ran in both whole runs (862 KLayout rules); the
release run leaves them out at this size, as the sign-off command does.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - release 1.1
   * - cells at synthesis, flops
     - 30,319, 6,435
     - 29,753, 5,985
   * - spare and tie cells placed
     -
     - 605 and 220 (55 clusters)
   * - setup, slow corner
     - +1.365 ns
     - +0.881 ns
   * - hold, fast corner
     - +0.084 ns
     - +0.046 ns
   * - port-register skew, slow
     - 0.445 ns
     - 0.172 ns
   * - clock slew
     - 119.7 ps
     - 54.1 ps
   * - global route, edges and tracks over
     - 523, 881
     - 2, 2
   * - IR drop, VDD and VSS
     - 0.064%, 0.056%
     - 0.049%, 0.065%
   * - power, sign-off's workload
     - 20.22 mW
     - 20.50 mW
   * - DRC, LVS
     - 0, clean
     - 0, clean

Own checks
----------

.. code-block:: text

   LAYOUT CHECK PASS: 10 of 10 items
   PASS spare reach (final): 37140 logic cells within 154.7 um of a cluster centre, farthest u_fit/_12263_ from spare_4_8 (SWD_SPARE_REACH 160)
   PASS SRAM clock lead slow: 1224 register clock pins, 0 short, worst lead 0.893 ns
   PASS SRAM clock lead fast: 1224 register clock pins, 0 short, worst lead 0.354 ns
   CLOCK CHECK PASS
   SCAN CHAINS PASS: 5985 of 5985 scan flops on 8 chains, lengths 774 775 775 774 775 775 775 562, 55 spare flops off the chains
   SCAN SHIFT PASS: 8 chains, 1614 cycles at 25 MHz
   netlist: XCHECK PASS: 4586 samples of control outputs and 94932 of the enables of 929 clock gates, none unknown
   IDLE POWER PASS: standard cells 1.916 mW idle over 21.799 mW at full load = 8.8% (limit 15%)
   START CHECK: 0 failed runs over seeds 1 2 3 4 5 6 7 8, RTL and netlist
   OWN CHECKS: 0 of 6 failed

Views
-----

.. code-block:: text

   VIEWS CHECK PASS: 0 of 26 items failed
   SDC CHECK PASS: 0 comparisons failed
   MODEL CHECK PASS: 0 arcs outside 10 ps and not listed as known
   ABSTRACT CHECK PASS: 0 of 4 items failed
   VIEWS CHECKS: 0 of 6 failed

The ``clk_reg`` arcs of the models now agree with flat timing within 2.3 ps
(10 to 12.4 ps in release 1.0, before the root buffer under the pin). The
BIST inputs and ``scan_in[1]`` are listed with their wire before the input
buffer (``scripts/model_differences.tsv``).

Database and GDS
----------------

The next release's ECO starts from the routed database as make rebuilds it
from release 1.1 (``make layout NUM_CORES=8``). The clean checkout rebuilt
the same DEF as the development run of ``bist_stages.rst`` (MD5 384b9dd8).

.. list-table::
   :header-rows: 1

   * - file
     - SHA-256
   * - ``build/swd/place/results/ihp-sg13g2/swd/base/6_final.odb``
     - 16499e635029201e27e263ac2f3d737a61ee575bafa270347947fe22ee625f79
   * - ``build/swd/final/swd.def``
     - dd1023baca5757ffbaa11d57d078c186be42bc3c7f25f8136e5f64e1d318ce9d
   * - ``build/swd/final/swd.gds``
     - 3792479edb45d4aa6c14a4b6f129869896156aab86e84040e75595f5e18116a9

Not run: the stricter antenna deck for the SRAM pins, the density rules
(measured on release 1.0), ATPG and a check of the SRAM's power against a
datasheet.
