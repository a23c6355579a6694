Speed grade swd_x4_128: floorplan and closure
=============================================

The grade is the four-lane part's netlist synthesized against 7.8125 ns, on
release 1.3's die, macro rows and pins. Synthesis at the new clock gave
37,449 cells and 1,262,060 um2 with the macros (624,302 um2 of standard
cells), against 37,134 cells and 1,258,346 um2 (620,588 um2) for release
1.3, so 0.6% more cell area. The final layout places at a utilization of
0.482 (0.478 at release 1.3), inside the floorplan check's band of 0.44 to
0.50. No RTL change was needed, so the grade has no patch of its own.

First layout
------------

The first layout kept release 1.3's regions (bank rows and the select band)
and changed only the clock. It met timing at sign-off (setup +0.177 ns, hold
+0.025 ns), but the placer spread the fit and the peak search over most of
the channel, and eight long nets had logic at an end::

    FAIL crossings register to register: 8 of 92 long nets have a driver or load that is no register
    FAIL one crossing per cycle: 4 long nets reach another long net through logic
      u_fit/_01364_   553.8 um  y 463.1..1302.2  driver, 43 loads  from u_fit/_09177_ (sg13g2_a21o_2 X)  to u_fit/_09180_ (sg13g2_nand2b_2 A_N)
      net5161   493.3 um  y 523.5..1298.4  driver, 19 loads  from u_peak/_3199_ (sg13g2_nor2_2 Y)  to u_peak/_4852_ (sg13g2_nor2b_1 A)

Release 1.3 passed the same check only because its placement happened to
keep those units together. The grade therefore puts every unit whose nets
can cross the channel into a region, and the check is run against the
regions as well as against the placement (``make x128-units``,
``unit_floorplan.py --regions``): a net with logic at an end passes only if
every cell on it stands in a region and the rows of those regions, taken at
the cells' centres, span at most half the channel (407.07 um). Buffers and
inverters are not ends, so they may stand anywhere. The check was seen to
fail on the layouts below that broke the rule.

Regions
-------

The engine talks to the sequencer through logic, and the sequencer to the
fit, the peak search and the register file, so the regions follow that
chain from the bottom of the channel to the north region.

.. list-table::
   :header-rows: 1

   * - region
     - rows (um)
     - units
     - why there
   * - bank rows
     - along each bank's pin edge
     - each bank's registers, gate and BIST stage
     - release 1.3's, one wire from a register to the middle
   * - select band
     - 597.24 to 623.70
     - network and BIST read selects, and 162 network cells next to a
       bank's own logic
     - within half a channel of both bank rows (404.5 um at the centres)
   * - engine
     - 275.94 to 597.24
     - FFT butterflies, multipliers, input and output registers
     - below the band it reads from and writes to
   * - control
     - 623.70 to 676.62
     - sequencer, network control, top-level logic, clock gates of the
       engine, fit and search, reset synchronizers, results unit
     - within half a channel of the engine's lowest row (396.9 um) and of
       the top of the channel; the results unit drives the east pins,
       which span 600 um of the channel, from its middle
   * - search
     - 676.62 to 805.14
     - peak search, loader, BIST port
     - these talk to the select band through logic, so they stay in the
       lower half of the channel's upper part
   * - upper
     - 805.14 to the top bank rows, and the north region
     - fit, register file
     - the fit meets the sequencer, the search and the results unit only
       through nets that stay within 391 um of the channel

Every ninth row of the engine, control, search and upper regions is left
out of the region, since the clock tree's buffers join no region and a
layout without free rows stopped in detailed placement (848 sites short).
Logic cells that timing repair makes (rebuilt cones and copied gates) join
the region of most of their neighbours before each detailed placement
(``x4_128/new_cells.tcl``): without that, 63 nets of the final layout had
a cell in no region.

The pins are release 1.3's, put back from its outline
(``x4_128/outline_1.3.txt``, written by ``scripts/compare_outline.py``
from release 1.3's DEF) before the placer would choose its own. ``make
x128-outline`` compares the die, the rows, the macros and every pin's
direction, placement, layer and rectangle with that outline, and the
hand-off LEF where it is written. It was seen to fail on a DEF with one pin
moved by 0.48 um, on one with a macro moved, on one with a pin on another
layer and on a LEF with one pin rectangle moved.

Layouts tried
-------------

Slack is sign-off's worst over both modes and all corners, from ``--only
slack,electrical``; "GRT" is the flow's worst slack after global routing.

.. list-table::
   :header-rows: 1

   * - layout
     - crossings
     - GRT (ns)
     - setup / hold (ns)
     - outcome
   * - release 1.3's regions only
     - 8 of 92 long nets fail
     - +0.22
     - +0.177 / +0.025, 4 pins over slew or load
     - the crossing rule rests on the placer
   * - engine, sequencer and upper regions, no free rows
     - network cells outside any region fail
     - +0.08
     - -0.245 / +0.076
     - the peak search's gated clock enables, launched 2.5 ns into the
       tree, missed
   * - every unit in a region, free rows, placer's pins
     - pass, by regions too
     - +0.25
     - +0.233 / +0.081
     - pins not release 1.3's (the outline check fails)
   * - the same without free rows
     - -
     - -
     - -
     - detailed placement stopped, 848 sites short
   * - all regions below row height 285 (see below)
     - pass
     - +0.03
     - not run
     - the sign-off placement check misread 3,169 cells in the north rows
   * - every unit in a region, release 1.3's pins, results in the upper
       region
     - 34 result nets fail (register to an east pin)
     - -
     - -
     - results unit moved to the control band
   * - results in the control band
     - pass
     - -0.53
     - -0.706 / +0.054
     - the core reset tree strung into 60 buffers (below)
   * - with a reset buffer of its own in each region
     - -
     - -
     - placement -1.82
     - dropped
   * - layout constraints hold test_mode at 0
     - pass on the placed layout, 63 nets with a repair cell in no region
       on the final one
     - +0.02
     - +0.035 / +0.068
     - timing met
   * - repair cells join their neighbours' region (kept)
     - pass, placed and final, by regions too
     - +0.05
     - +0.273 / +0.008
     - kept; the same DEF and GDS from two build folders

The reset tree
--------------

With the results unit beside the east pins, sign-off missed setup on the
core reset's recovery into the fit's registers by 0.706 ns. The path ran
from ``u_core_reset.synced`` through the test mode bypass and 60 buffers in
a row, back and forth through the gap between banks 2 and 3. The flow's
constraints leave ``test_mode`` free, so the flow also timed the reset pin
straight through the bypass to every register against 7.8125 ns, a path
that sign-off times only in shift mode, at 40 ns. Repair chased that path.
The grade's layout constraints (``swd_layout.sdc``, made from the flow's by
adding ``set_case_analysis 0 [get_ports test_mode]``) take it out, since
``test_mode`` selects nothing but the bypasses of the two reset
synchronizers. The released levels keep the flow's constraints as they are.

Fences and the sign-off placement check
---------------------------------------

The upper region reaches into the north region. The sign-off command's
placement check stops there without a verdict::

    error legal: check_placement gave no verdict; see .../placement/legal.log
    RESULT 1 vector::_M_range_check: __n (which is 330) >= this->size() (which is 285)

``make x128-fence-reproduction`` reduces it to one fence of one row around
the one cell in that row, on the grade's final layout with every other
region removed::

    rows: 283, from y 215.46 to 1496.88 um, 340 row heights
    fence around ... in row 0 at y 215.46 um, 0 row heights above the first: check_placement passes
    fence around ... in row 208 at y 1001.70 um, 208 row heights above the first: check_placement passes
    fence around rebuffer5558 in row 209 at y 1220.94 um, 266 row heights above the first: check_placement fails (DPL-0033)
    fence around hold20332 in row 227 at y 1288.98 um, 284 row heights above the first: check_placement fails (DPL-0033)
    fence around rebuffer7846 in row 228 at y 1292.76 um, 285 row heights above the first: check_placement stops without a verdict: vector::_M_range_check: __n (which is 286) >= this->size() (which is 285)

The rows stop at the upper macro row and start again above it, 57 row
heights later. The check's row table holds one entry for each row (and
grows by about one for each row added), but it is indexed by the height
above the first row. A fence in the north rows is looked up 57 rows too
low, so its own cell is reported outside it, and one above row height 285
runs off the table. Release 1.3 met the same stop on a trial fence. A
layout with every region below row height 285 (the fit and register file
packed into the channel's upper part and the lowest 18 north rows at 60%)
gave a verdict, but a false one, 3,169 cells in the north rows reported
outside their own region, and cost 0.22 ns at global route. No fence in
the north region is read correctly, and the fit needs one, so the fence is
kept and the item is listed in ``signoff/pending`` with a reason starting
with ``tool:``. The router's own ``check_placement`` of the final DEF, with
the regions, stands in (``make x128-placement``)::

    PLACEMENT CHECK PASS: 161450 cells, 41318 of them in 13 regions

The short case was extended afterwards: the same fences all pass once rows
fill the gap under the upper macro row in the case's own session, so the
check's row table is sized by the count of rows and indexed by height
(``x4_128_open_rows.rst``, with the sign-off command at version 1.6d).

That check was seen to fail on a DEF with one engine cell moved into the
north region (``Region placement check failed (1)``).

What stays open
---------------

- The sign-off placement check of the grade is open for the reason above.
- Hold at the fast corner in shift mode is +0.008 ns (a scan connection into
  bank 3's read register).
- The select band holds 7 rows where its cells would take 9 at the
  placement density (63% full).
