Release 1.2
===========

Release 1.2 is the revision 2 metal-only ECO of release 1.1 (``eco_rev2.rst``):
two STATUS fixes on five spare gates and the metal revision 0x2. Both levels,
the rebuilt base ``swd`` and the ECO ``swd_rev2``, were built and signed off
from a clean checkout with an empty build folder.

Commands
--------

All ran in a fresh clone of the repository at commit 19e94bc, with ``build/`` a
link to an empty folder. ``runs/signoff.csv`` then held the base's figures of
release 1.1 and the ECO's from a development run of the same sources.

.. list-table::
   :header-rows: 1

   * - step
     - command
     - time
   * - base layout, ECO sources, resynthesis, ECO layout, whole sign-off of
       both levels side by side, then the own checks of each
     - ``make signoff NUM_CORES=8``
     - 70 min
   * - release bars of the ECO, own output folder
     - ``signoff run -j 6 signoff/swd_rev2.toml --release --out build/signoff_release_rev2``
     - 18 min
   * - figures recorded, own output folder, beside the run above
     - ``signoff run -j 5 signoff/swd_rev2.toml --record --out build/signoff_record_rev2``
     - 34 min; the written figures equal the committed ones, so
       ``runs/signoff.csv`` did not change
   * - hand-off views of the ECO layout and their checks
     - ``make views``
     - 5 min 30 s

Release 1.2 is commit 9c9401a. Commits 19e94bc to 9c9401a changed only
documents, records, the committed picture and the picture's script and target,
which no stage reads.

Sign-off
--------

``make signoff`` ended with::

    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS swd: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    PASS  goals        12 of 12 items passed, 0 s
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS swd_rev2: 30 passed; not applicable: lock, rebuilt, levels, faults

and the release bars of the ECO with::

    SIGNOFF PASS swd_rev2: 30 passed; not applicable: lock, rebuilt, levels, faults

The lock is not applicable only because the clone has no locked limits beside
it; in the working tree ``signoff lock`` passes (72 locked files, none changed).
Excerpts of the ECO's report:

.. code-block:: text

    PASS  frozen       20 of 20 items passed
    goals: cells_added 0, cells_removed 0, cells_moved 0, cells_resized 0 (at most 0 each); nets_rerouted 21 (at most 23)
    PASS  equiv        6 of 6 items passed      (against the resynthesized patched RTL)
    PASS  rtl          7 of 7 items passed      (against the patched RTL)
    PASS  gatesim      24 of 24 items passed    (12 runs on the resynthesized netlist and on the ECO layout's)
    PASS  bench        16 of 16 items passed
    coverage: lines 96.286 %, branches 92.633 %; mutants: 28 of 30 and 17 of 20 caught
    setup/func/slow_1p08V_125C 0.88071 ns; hold/func/fast_1p32V_m40C 0.046545 ns
    port_skew/func/slow_1p08V_125C/clk_core 0.17185 ns; slew 54.101 ps
    drop/VDD 0.04875 %, drop/VSS 0.065167 %
    drc: 862 KLayout rules, 0 markers; lvs: 141240 instances, 38395 nets and 282 ports, 0 opens, 0 shorts

Own checks
----------

.. code-block:: text

    swd:
    LAYOUT CHECK PASS: 10 of 10 items
    CLOCK CHECK PASS (func), CLOCK CHECK PASS (shift)
    SCAN SHIFT PASS: 8 chains, 1614 cycles at 25 MHz
    RTL: XCHECK PASS ... 23 clock gates, none unknown; netlist: XCHECK PASS ... 929 clock gates, none unknown
    IDLE POWER PASS: standard cells 1.916 mW idle over 21.799 mW at full load = 8.8% (limit 15%)
    START CHECK: 0 failed runs over seeds 1 2 3 4 5 6 7 8, RTL and netlist
    OWN CHECKS: 0 of 6 failed
    swd_rev2:
    spares: 600 free, 5 used (spare_2_8_a21oi_9, spare_2_8_mux2_7, spare_2_8_nand2_0, spare_2_8_nand2_1, spare_4_2_mux2_7)
    LAYOUT CHECK PASS: 10 of 10 items
    CLOCK CHECK PASS (func), CLOCK CHECK PASS (shift)
    SCAN SHIFT PASS: 8 chains, 1614 cycles at 25 MHz
    RTL: XCHECK PASS ... 23 clock gates; netlist (the ECO layout's): XCHECK PASS ... 929 clock gates, none unknown
    IDLE POWER PASS: standard cells 1.916 mW idle over 21.798 mW at full load = 8.8% (limit 15%)
    START CHECK: 0 failed runs over seeds 1 2 3 4 5 6 7 8, RTL and netlist
    OWN CHECKS: 0 of 6 failed

Views
-----

.. code-block:: text

    VIEWS CHECK PASS: 0 of 26 items failed
    SDC CHECK PASS: 0 comparisons failed
    MODEL CHECK PASS: 0 arcs outside 10 ps and not listed as known
    ABSTRACT CHECK PASS: 0 of 4 items failed
    Verdict: EQUIVALENT (exit 0) ... register by register (hand-off netlist against sign-off's)
    SCAN SHIFT PASS: 8 chains, 1614 cycles at 25 MHz (on the hand-off netlist)
    VIEWS CHECKS: 0 of 6 failed

``swd_views.txt`` ties the views to commit 19e94bc, to the verdict PASS and to
the ECO's DEF and GDS by the hashes below. No new row was needed in
``scripts/model_differences.tsv``: the ECO's models agree with flat timing as
the base's did.

Databases and GDS
-----------------

The rebuilt base has the SHA-256 of the release 1.1 record. Its GDS differs
from that record's and from every other build, because the flow's GDS merge
writes the time of writing into the file: the GDS hash of release 1.1
identifies only that build. The ECO's GDS is written without dates, and this
clean build gave the same DEF and GDS as the development build.

.. list-table::
   :header-rows: 1

   * - file
     - SHA-256
   * - base ``6_final.odb``
     - 16499e635029201e27e263ac2f3d737a61ee575bafa270347947fe22ee625f79 (as 1.1)
   * - base ``final/swd.def``
     - dd1023baca5757ffbaa11d57d078c186be42bc3c7f25f8136e5f64e1d318ce9d (as 1.1)
   * - ECO ``6_final.odb`` (variant ``rev2``)
     - 57e0e506d6a6cea0f7200300c8e7dbb50f32e272f9ea33e7ddc275d400966ab5
   * - ECO ``final/swd.def``
     - 7d8bd546214885a8a458952ca9d6b7b77ba019db384a46fc8fe22992ac0ff3fa
   * - ECO ``final/swd.gds``
     - 7ee752433c69de182900e6afc1676522b98e8294cbf4505bd764b8c31048e7b7

Tests on release 1.1
--------------------

The patched bench's ``test=status`` run was compiled once against 1.1's RTL and
once against 1.1's final netlist (the base sign-off's flattened netlist, with
the sign-off command's own cell models), and failed on both with the same
lines, from two random start states on the netlist:

.. code-block:: text

    ERROR at 1313 ns: status case reset_both: read 5 of 6, requested 432 ns after the reset, gives STATUS 00000000 (cfg_pending and core_configured both 0)
    ERROR at 2633 ns: status case reset_core: read 5 of 7, requested 315 ns after the reset, gives STATUS 00000000 (cfg_pending and core_configured both 0)
    ERROR at 3353 ns: status case reset_both_late: read 5 of 6, requested 423 ns after the reset, gives STATUS 00000000 (cfg_pending and core_configured both 0)
    ERROR at 139273 ns: status case fit_busy: STATUS 00000010 shows fit_busy low, but the PUSHES read after it gives 0, not 1
    ERROR at 139573 ns: status case fit_busy: STATUS 00000010 shows no fit_busy, read 687 ns after word 1 of the fit record appeared on res_valid and still waits
    status case fit_busy: 3 words held 3000 ns each, 24 of 37 STATUS reads without fit_busy while a word waited, 29 of 29 PUSHES reads short after fit_busy fell
    4 of 5 status cases failed
    BENCH FAIL

On the patched RTL, the resynthesized netlist and the ECO layout's netlist it
passes (sign-off's bench and gatesim, four starts each):

.. code-block:: text

    status case reset_both: 6 reads from the reset on: 00000001 x5, 00000010
    status case reset_core: 7 reads from the reset on: 00000010, 00000011 x3, 00000001 x2, 00000010
    status case fit_busy: 3 words held 3000 ns each, 0 of 37 STATUS reads without fit_busy while a word waited, 0 of 1 PUSHES reads short after fit_busy fell
    0 of 5 status cases failed

Not run: the stricter antenna deck for the SRAM pins, the density rules
(measured on release 1.0), ATPG and a check of the SRAM's power against a
datasheet.
