Revision 2 metal-only ECO
=========================

Release 1.2 fixes two faults at the register port of release 1.1 as a metal-only
change of its routed database, and sets the metal revision to 0x2 (``ID`` reads
0x5357_0201). The frozen sources (``rtl/``, ``tb/``, ``constraints/``,
``flow/``, ``design.json``) are unchanged: ``make layout`` rebuilds 1.1's
database, ``make eco`` applies ``eco/rtl.patch`` and ``eco/tb.patch`` to a copy
under ``build/swd_rev2/src``, synthesizes that copy as the equivalence
reference, and runs ``eco/rev2_route.tcl`` on the base's ``6_final.odb``. The
flow's final report and GDS merge then run in a variant of their own
(``rev2``), and the base's files stay as built. The faults are rows DR-29 to
DR-31 of the design review, the review of the patch gave DR-32 to DR-34, and
the routing gave DR-35.

Rebuilt base
------------

The rebuilt base has the hashes of the release 1.1 record, at 8 and at 4 threads
alike:

.. code-block:: text

    16499e635029201e27e263ac2f3d737a61ee575bafa270347947fe22ee625f79  6_final.odb
    dd1023baca5757ffbaa11d57d078c186be42bc3c7f25f8136e5f64e1d318ce9d  final/swd.def

The base's GDS is not reproducible: the flow's GDS merge writes the time of
writing into it (a rebuild gave e4c47b80... and another a6cc5138...), so the
GDS hash in the release 1.1 record identifies only that build. The ECO's GDS is
written again by KLayout with its dates left out (``scripts/gds_without_dates.py``),
and two builds from the same commit in different folders gave the same file
(SHA-256 7ee75243...; the DEF 7d8bd546... in both).

Faults and tests
----------------

.. list-table::
   :header-rows: 1

   * - fault
     - RTL fix
     - test
   * - STATUS ``fit_busy`` falls while fit words wait at the result port, and
       for one cycle before ``PUSHES`` counts the record
     - ``swd_results.fit_record_held`` = (``res_valid`` and ``output_fit``) or
       (``skid_valid`` and ``skid_fit``) or ``fit_record_sent``, ORed into the
       status word's ``fit_busy``
     - ``test=status``, fit part
   * - STATUS reads 0x0000_0000 between reset and configured
     - ``!snapshot_configured`` also holds ``cfg_pending``
     - ``test=status``, reset part
   * - a ``trk_tile_start`` beat inside a loading tile after ``bist_en``
       opens a new tile, which the interface denied
     - none; the interface now says what the RTL does
     - ``test=bist``, new case

The patched bench's ``test=status`` run fails on 1.1's RTL and on 1.1's final
netlist (four of its five cases: STATUS reads 0x0000_0000 after both resets,
after ``rst_core_n`` alone and after both with a late release, and
``fit_busy`` reads 0 in 24 of 37 reads while a fit word waits), and passes on
the patched RTL, the resynthesized netlist and the ECO layout's netlist. The
lines are in ``release_1.2.rst``. On 1.1's RTL the patched bench also fails
``registers``, ``reset_reg``, ``reset_core`` and ``reset_both`` on ``ID``
(0x5357_0101 read, 0x5357_0201 expected), and passes the other seven runs. The
new BIST case gives, on the patched RTL as on 1.1's: the tile start offered inside the loading tile after
``bist_en`` is taken, the partial tile is dropped with one framing error, and
the new tile is taken to its end and sends its record before entry. It takes
the dropped tile's number, stays in its push and keeps the configuration of
that push's first beat, although a new ``VSCALE`` had landed before the
restart. The patched bench passes all twelve runs (``bench`` 16 of 16 items),
and coverage and mutants are those of 1.1 (96.3% of lines, 92.6% of branches,
28 of 30 and 17 of 20 mutants caught).

Gate mapping
------------

Each fix goes to the nearest cluster with free gates of the kinds it needs,
measured from the registers that feed it. Positions are the cells' centres from
``eco_mapping.rpt``.

.. list-table::
   :header-rows: 1

   * - spare
     - place (um)
     - logic
   * - ``spare_2_8_a21oi_9``
     - 1540.6, 667.2
     - Y = !((``res_valid`` and ``output_fit``) or ``fit_record_sent``)
   * - ``spare_2_8_nand2_0``
     - 1516.3, 667.2
     - Y = !(``skid_valid`` and ``skid_fit``)
   * - ``spare_2_8_nand2_1``
     - 1518.2, 667.2
     - Y = ``fit_record_held``
   * - ``spare_2_8_mux2_7``
     - 1533.1, 667.2
     - X = ``fit_record_held`` ? 1 : fit unit busy (net ``_1215_``); drives
       ``u_fit/rebuffer8524``, the buffer that alone feeds the status
       crossing's transfer register for bit 128 and its change detection
   * - ``spare_4_2_mux2_7``
     - 460.3, 1275.8
     - X = ``snapshot_configured`` ? ``u_regs/_0254_`` : 1; drives input A2 of
       the o21ai ``u_regs/_1378_`` that forms STATUS bit 0, in place of
       ``_0254_`` (config busy)

Cluster ``spare_2_8`` is 62 um from the result registers, ``spare_4_2`` 49 um
from the o21ai and the snapshot register. The constant 1 of each mux comes from
its cluster's tie-high. The script finds every cell by name pattern and by
structure (the buffer must feed only the register and a gate that also reads
the register's output; the o21ai must be an input of ``reg_rdata[0]``'s gate
with ``core_configured_seen`` behind its A1), and stops if any of these fails.
The revision bits 0 and 1 move from ``u_high`` to ``u_low`` and from ``u_low``
to ``u_high`` of their pairs. Five of the 605 spare gates are used; 600 stay
tied, and the 55 spare flops are untouched.

Nets and layers
---------------

23 nets change their pins: the 5 new nets between the spare gates and their
loads, 6 tie nets of the two clusters, 8 nets that gained or lost a pin of a
used spare (``_1215_``, ``_0496_``, ``net5753``, ``u_results/output_fit``,
``u_results/skid_fit``, ``u_results/skid_valid``, ``u_regs/_0254_``,
``u_regs/u_status.destination_data[131]``) and the 4 nets of the two revision
pairs, of which the 2 unloaded ones have no wire. That count is the ceiling of
``nets_rerouted`` in ``signoff/swd_rev2.toml``: no net may change its wire that
the ECO did not change at its pins. Nets that lost a pin (6) are routed anew;
the others keep their wire and get branches. New wire keeps to Metal2 and
Metal3, except on the nets that already ran on Metal4 and Metal5, whose new
branches the router took there.

From sign-off's ``frozen`` check, which holds every routing and via layer and
allows changes only on the nets above:

.. code-block:: text

    PASS  frozen       20 of 20 items passed
            note: layer/Metal1: frozen.except allows 10 changes
            note: layer/Via1: frozen.except allows 10 changes
            note: layer/Metal2: frozen.except allows 21 changes
            note: layer/Via2: frozen.except allows 20 changes
            note: layer/Metal3: frozen.except allows 20 changes
            note: layer/Via3: frozen.except allows 2 changes
            note: layer/Metal4: frozen.except allows 2 changes
            note: layer/Via4: frozen.except allows 1 changes
            note: layer/Metal5: frozen.except allows 1 changes

So the ECO changes the masks Metal1 to Metal5 and Via1 to Via4 (Metal1 only in
the landing pads of Via1), and nothing from TopVia1 up. ``base_layers``,
``placement``, ``pins``, ``pin_order``, ``outline`` and ``clock_tree`` report 0
changes, and the figures are cells_added 0, cells_removed 0, cells_resized 0,
cells_moved 0 and nets_rerouted 21 (ceiling 23). The router's check after the
ECO reported 0 violations and ``check_antennas`` none.

Timing and IR before and after
------------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - revision 2
   * - setup, worst (func, slow), in the fit unit
     - +0.881 ns
     - +0.881 ns
   * - hold, worst (fast)
     - +0.046 ns
     - +0.047 ns
   * - ``u_status.transfer[128]`` D, setup slow / hold fast
     - 6.715 / 0.278 ns
     - 6.216 / 0.395 ns
   * - ``reg_rdata[0]`` D, setup slow / hold fast (worst path)
     - 17.357 / 0.205 ns
     - 17.357 / 0.205 ns
   * - status transfer clock gate enable, setup slow / hold fast
     - 4.567 / 0.530 ns
     - 4.567 / 0.530 ns
   * - static IR drop, worst rail
     - 0.065%
     - 0.065% (VSS; VDD 0.049%)
   * - power at full load (sign-off)
     - 20.499 mW
     - 20.505 mW

The endpoint slacks come from OpenSTA on sign-off's databases and parasitics of
each release (SDC ``constraints/swd_func.sdc``, propagated clocks); the worst
path to ``reg_rdata[0]`` and to the clock gate does not run through the new
gates. The resynthesized patched RTL has 29,575 cells; it serves only as the
equivalence reference, and the ECO layout holds the base's cells.

What failed on the way
----------------------

- The first structural check of the status bit stopped the script, because
  the change detection gate is named by synthesis in ``u_regs`` and not in
  ``u_status``. The check now asks for a gate that also reads the register.
- Reconnecting a spare pin stopped with ODB-0370 (``dont_touch``); the script
  lifts it around each reconnection.
- The revision bits were first redrawn by hand: the Metal2 stub and the Via1
  on the old pin were moved to the new pin. The router's check found a Metal2
  short with another net's wire between the two pins at both pairs
  (``u_regs/_0303_`` and ``u_regs/_0558_``), and Metal1 is blocked inside the
  cells, so no change on Metal1, Metal2 and Via1 alone exists there (DR-35).
  The revision nets now keep their wire and the router moves the end over the
  pair, on Metal2 and Metal3 within about 4 um.
- With every changed net routed anew, ``net5753`` (``res_valid``) and
  ``_0496_`` (``fit_record_sent``) were drawn again on Metal4 and Metal5 over
  their whole length. Nets that only gained pins now keep their wire; with
  ``set_net_routing -layers Metal2-Metal3`` on them they were still taken up
  whole, so that limit is given only to nets whose wire keeps to Metal3.
- The first ``[frozen]`` table named the changed layers under ``layers``; the
  check holds the layers that it names, and failed. It now names every layer
  and excepts the 23 nets by name, so any other net's change would fail.
- The layout check of the own checks failed 7 of 10 items on the ECO layout
  (spare ties, spare outputs, revision cells against the 1.1 package); it now
  counts used spares apart and reads the patched package.

Not checked
-----------

- Mutants of the new RTL lines drawn by hand: with the skid-register term of
  ``fit_record_held`` removed, the landed ``test=status`` still passes, and the
  one-cycle ``fit_record_sent`` term is caught only when a read lands in a
  window of about 300 to 450 ns. A sub-case that holds a fit record behind a
  tile record catches the first; it was written after this release's sign-off
  run and is not in ``eco/tb.patch``, so it stands as a listed weakness. No
  mutant of sign-off's draw fell on the new lines.

- No capture test set exists for the block (ATPG was not run for 1.1
  either); the changed cones would need new patterns.
- DR-33 is open: after ``rst_core_n`` alone with a configuration transfer in
  flight, ``cfg_pending`` can fall for one ``clk_reg`` cycle and rise again.
