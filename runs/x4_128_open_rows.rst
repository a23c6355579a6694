Speed grade: the open rows tried again, and the release bars
============================================================

Later: the grade's bench took its own locked patch and its layout put rows
across the upper macro row, which closed these rows; the make rules of the
probes and stand-ins below (``x128-status``, ``x128-status-probe``,
``x128-status-probe-netlist``) were removed then and the fence case moved to
release 1.3's layout (``x4_128_rows_ports.rst``). What follows is the record
of the runs as they were made.

The speed grade ``swd_x4_128`` had six open rows after release 1.4's run: the
sign-off placement check (a ``tool:`` row) and the locked bench's status test
under ``bench``, ``coverage``, ``mutants`` and ``gatesim``. With the sign-off
command at version 1.6d, each was tried again on the same layout as the
release run (DEF 7ecbedb8f4689eb2..., GDS e7a9f9457a9739f1..., working build
of commit b279ecb), its cause was narrowed by a short case, and the grade's
release bars were run once. No design file, setting or constraint changed;
the layout is the release run's.

Placement check
---------------

``signoff run signoff/swd_x4_128.toml --only placement`` (24 s)::

    OPEN  placement    2 of 3 items passed, 23 s
            pass placed: 0 instances are not placed
            pass inside: 0 cells lie outside the die
            error legal: check_placement gave no verdict; see .../placement/legal.log
    RESULT 1 vector::_M_range_check: __n (which is 336) >= this->size() (which is 285)

The fault stands at version 1.6d. ``make x128-fence-reproduction`` now
repeats its one-row fences once rows fill the gap under the upper macro row
(rows made only in the reproduction's own session, not in the layout)::

    rows: 283, from y 215.46 to 1496.88 um, 340 row heights
    fence around ... in row 0 at y 215.46 um, 0 row heights above the first: check_placement passes
    fence around ... in row 208 at y 1001.70 um, 208 row heights above the first: check_placement passes
    fence around rebuffer5558 in row 209 at y 1220.94 um, 266 row heights above the first: check_placement fails (DPL-0033)
    fence around hold20332 in row 227 at y 1288.98 um, 284 row heights above the first: check_placement fails (DPL-0033)
    fence around rebuffer7846 in row 228 at y 1292.76 um, 285 row heights above the first: check_placement stops without a verdict: vector::_M_range_check: __n (which is 286) >= this->size() (which is 285)
    fence around u_fit/sums\[19\]\[21\]$_DFFE_PP__3306 in row 282 at y 1496.88 um, 339 row heights above the first: check_placement stops without a verdict: vector::_M_range_check: __n (which is 340) >= this->size() (which is 285)
    rows: 340 after 57 rows across the gap
    fence around ... in row 0 at y 215.46 um, 0 row heights above the first: check_placement passes
    fence around ... in row 208 at y 1001.70 um, 208 row heights above the first: check_placement passes
    fence around rebuffer5558 in row 266 at y 1220.94 um, 266 row heights above the first: check_placement passes
    fence around hold20332 in row 284 at y 1288.98 um, 284 row heights above the first: check_placement passes
    fence around rebuffer7846 in row 285 at y 1292.76 um, 285 row heights above the first: check_placement passes
    fence around u_fit/sums\[19\]\[21\]$_DFFE_PP__3306 in row 339 at y 1496.88 um, 339 row heights above the first: check_placement passes

The same cells in the same fences pass once the count of rows equals the row
heights from the first row to the last, so the check's row table is sized by
the count of rows and indexed by height. The grade's rows stop at the upper
macro row on purpose (no rails in the macro gaps, whose vertical tracks carry
the banks' wires; release 1.3's floorplan), so the layout keeps them as they
are and the row stays a ``tool:`` row; ``make x128-placement`` (the router's
own check with the regions) still stands in and passes.

The status test at the grade's clock
------------------------------------

The sign-off command runs the bench at a 1 ps resolution. ``make
x128-clock-reproduction`` toggles the two clocks as the bench does and
prints the core period as the simulation runs it against the one that the
bench's common-period search computes::

    clock resolution: period_ns 7.8125 runs at 7812 ps a cycle over 12800 cycles; the bench's search takes 7813 ps
    clock resolution: common period with 20000 ps: 39060000 ps as the clocks run, 156260000 ps as the search computes (bound 100000000)
    CLOCK RESOLUTION: the search's period differs from the simulated one by 1 ps
    clock resolution: period_ns 8.6800 runs at 8680 ps a cycle over 11520 cycles; the bench's search takes 8680 ps
    clock resolution: common period with 20000 ps: 4340000 ps as the clocks run, 4340000 ps as the search computes (bound 100000000)
    CLOCK RESOLUTION: the search's period is the simulated one

At 7.8125 ns the half period of 3.90625 ns runs as 3.906 ns, while the
search rounds 7,812.5 ps up to 7,813 ps, and its common period with 20 ns
exceeds the bench's bound. With the period taken as the clock runs, the
status test's reset cases repeat every 39.06 us, nine times the 4.34 us at
8.68 ns, and a first probe with only the period changed ended on the status
test's watchdog (``ERROR at 4000001 ns: watchdog after 4000 us``). ``make
x128-status-probe`` runs the status test at 7.8125 ns on the grade's RTL
with a copy of the bench changed in those two places only
(``x4_128/status_probe.patch``); it is a probe, not a run of sign-off::

    status case reset_pending: 160 reset positions in a configuration transfer, 0 with cfg_pending falling and rising again
    status case reset_pending_write: 8 release phases, 0 with cfg_pending falling and rising again
    status case reset_pending_write: the push after a VSCALE write in the first cycle after rst_core_n matches the model
    status case reset_pending_both: 8 rounds, 0 with cfg_pending falling and rising again
    0 of 185 status cases failed
    BENCH PASS

``make x128-status-probe-netlist`` runs the same probe on the layout's
netlist (the final DEF's, with the kit's cells read from the typical
Liberty), built as the own checks build their netlist runs, in Verilator
at 1 ps (25 minutes, most of it the compile)::

    netlist test=status at 7.8125 ns: pass
    STATUS CHECK: 0 of 1 periods failed on the layout's netlist
    status case reset_pending: 160 reset positions in a configuration transfer, 0 with cfg_pending falling and rising again
    0 of 185 status cases failed
    BENCH PASS

The probes are not the sign-off command's runs: its coverage and mutant runs
and its netlist runs from several random starts were not made with the
changed bench. The unchanged bench at the same clock is the sign-off run
below, which fails. The bench is locked,
so ``bench``, ``coverage``, ``mutants`` and ``gatesim`` stay open until the
locked bench computes its period as the clock runs and allows the longer
repeats.

The release bars
----------------

``signoff run -j 8 signoff/swd_x4_128.toml --release`` (26 minutes, 20:41 to
21:07), in which the pending rows count as failures::

    SIGNOFF FAIL swd_x4_128 (not signed off): 25 passed; failed: bench, coverage, mutants, gatesim, placement; not applicable: frozen, rebuilt, levels, faults
            error legal: check_placement gave no verdict
            fail run/test=status: BENCH FAIL, after: case shortpush: 4 writes, 4096 beats, 4 tile records, 4 pushes, 0 framing errors, 48 result words
            error run: run test=status of swd_tb does not pass: BENCH FAIL (coverage)
            error run: with no mutant on, run test=status of swd_tb does not pass on the RTL (mutants)
            fail synth/test=status: fails from seed1, seed2, seed3, ones (gatesim)
            fail final/test=status: fails from seed1, seed2, seed3, ones (gatesim)
            note: the kit's extra rules were not run: this is a release of over 10,000 cells

Every other group passed, ``record`` included. Its figures are the release
run's: setup +0.273 / +1.767 / +2.330 ns and hold +0.099 / +0.059 / +0.008
ns at the slow, typical and fast corners in ``func`` (hold +0.099 / +0.059 /
+0.008 in ``shift``), IR drop 0.111%, power 35.83 mW, DRC 0, router
violations 0, ``bench_tile_cycles`` 4,168, ``bench_fit_cycles`` 25,609,
``bench_bank_stalls`` 0.
