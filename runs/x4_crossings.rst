Four-lane derivative: control and BIST nets across the channel
==============================================================

At the RTL freeze the check of the channel crossings (``make x4-units`` on
the placed layout) failed on eight nets. A net is long when its driver and
loads span more than half the channel, 407.07 um, and a long net must run
from a register to registers::

    FAIL crossings register to register: 8 of 81 long nets have a driver or load that is no register
    FAIL one crossing per cycle: 1 long nets reach another long net through logic
      u_ctrl/_0003_   767.3 um  y 224.9..992.2  9 loads  from u_ctrl/bist_enable$_DFFE_PN0P_ (sg13g2_sdfrbpq_1 Q)  to u_ctrl/_0903_ (sg13g2_a22oi_1 B1)
      u_ctrl/_0099_   759.8 um  y 228.7..988.5  driver, 11 loads  from u_ctrl/_0640_ (sg13g2_nand2b_1 Y)  to u_ctrl/_0684_ (sg13g2_nor4_1 B)
      _0496_   718.2 um  y 255.2..973.4  2 loads  from u_bist/port_wen$_DFFE_PP_ (sg13g2_sdfrbpq_1 Q)  to g_bank[5].u_bank/g_stage.u_bist_stage/_029_ (sg13g2_o21ai_1 B1)
      _0481_   706.9 um  y 255.2..962.0  3 loads  from u_bist/port_ren$_DFFE_PP_ (sg13g2_sdfrbpq_1 Q)  to u_bist/_0259_ (sg13g2_and2_1 B)
      u_ctrl/_0113_   485.7 um  y 531.1..1362.7  driver, 26 loads  from u_ctrl/_0654_ (sg13g2_and2_1 X)  to u_ctrl/_0950_ (sg13g2_a21oi_1 B1)
      net6146   429.0 um  y 587.8..1512.9  4 loads  from u_ctrl/bist_active$_DFF_PN0_ (sg13g2_sdfrbpq_1 Q)  to u_regs/_0942_ (sg13g2_xnor2_1 A)
      _1338_   415.8 um  y 243.8..659.6  driver, 8 loads  from u_bist/_0256_ (sg13g2_and2_1 X)  to u_bist/_0271_ (sg13g2_nor3_1 C)
      _1379_   415.8 um  y 228.7..644.5  driver, 1 loads  from u_bist/_0271_ (sg13g2_nor3_1 Y)  to g_bank[6].u_bank/_064_ (sg13g2_and2_1 A)

We traced each to the RTL: ``_0003_`` is ``bist_enable``, ``_0099_`` the
decode of the sequencer's core state (``core_access``), ``_0496_`` and
``_0481_`` the BIST port's write and read enables, ``_0113_`` the sequencer's
tile start into the clock gates of the search's copies, ``net6146``
``bist_active`` and ``_1338_`` / ``_1379_`` the BIST access decode and the
select of bank 6. The specification's section on the derivative gives the
change for each (commit 40e6eb7) and DR-48 to DR-53 the review. No port
changes; the flops rise by 28.

Checks of the change
--------------------

- The derivative's bench passes (12 runs, 16 of 16 items) with the same
  figures.
- The new target ``make x4-assertions`` runs every run of the bench again in
  the four-state simulator, where the design's assertions are live:
  ``ASSERTIONS: 0 of 12 runs failed``. On a mutant whose sequencer never
  gives the banks back it fails all 12 runs
  (``swd_tb.dut.g_bank[0].u_bank.core_access_held``).
- ``bist_select_enabled`` fails on a mutant that holds ``bist_enable`` low
  until the active state. ``tile_fields_held`` fails when the simulation
  forces the loader's tile number at the edge of the copy. A mutant that lets
  tiles open during the sequencer's wait fails the bench through the
  network's bank check but did not hit the copy's edge in seven runs, so only
  the forced case shows that assertion failing.
- The placed netlist is equivalent to the RTL (CI's proof), and the early
  sign-off and the floorplan check pass.

Placement
---------

The new netlist placed differently without any new region: the fit moved
from the north region into the east of the channel, and eight other nets
failed (five inside the fit's square root, two of the loader and one of the
sequencer). We read the unit positions and tried regions that follow the
plan's floorplan, judged at placement and global route. Each row is one
layout of the same netlist; slack is the flow's, after routing where it
routed.

.. list-table:: Layouts after the RTL change
   :header-rows: 1

   * - regions added to the banks and selects
     - long nets off a register / crossing twice
     - global route (tracks over, last route)
     - worst setup slack (ns)
   * - none
     - 8 / 1
     - 4
     - +0.86
   * - fit in the north region right of the first macro
     - 3 / 0 (the BIST pins into the decode)
     - not routed
     - placed -1.21 (``scan_en`` into the fit)
   * - the same, and the BIST port's input registers under their pins
     - 0 / 0
     - stopped, about 55,000 tracks over: the fit's gated clock nets in the
       282 um north band
     - placed -0.97
   * - fit in the upper half of the channel, full width or east 75%
     - 24 / 1 and 9 / 0
     - 32 and 10
     - +0.44 and +0.61
   * - fit in the upper half and the north region, east or full width
     - 7 / 0 and 86 / 16
     - stopped (11,995 and 19,882 tracks over)
     - placed -2.27 and -2.41
   * - BIST input registers under their pins, fit free
     - 13 / 3
     - 3
     - +0.71
   * - the same, and the BIST read bank's last stage in the select band
     - 1 / 0 (inside the peak search)
     - 314
     - +0.69
   * - the same, with the sequencer and loader fenced west of the fit
     - 20 / 0
     - 422
     - -0.24
   * - the same, with the BIST data and mask registers under their own pins
     - 36 / 0
     - 2,441
     - +0.51
   * - BIST input registers at the top of the channel under the gap, read
       bank stage in the band
     - 15 / 1
     - 1
     - +0.86
   * - read bank stage in the band only (kept)
     - 0 / 0
     - 8 (8 edges, all with free tracks)
     - +1.00

The layout with one failing net could not be signed off: with a fence in the
north region, the placement check of the sign-off command stopped without a
verdict (``check_placement gave no verdict``; its log ends in
``vector::_M_range_check: __n (which is 298) >= this->size() (which is
285)``). We reproduced it on the layout, and it passes once that fence alone
is removed; the fences in the channel are read. So no fence stands in the
north region.

The kept layout passes the check::

    PASS crossings register to register: 0 of 80 long nets have a driver or load that is no register
    PASS one crossing per cycle: 0 long nets reach another long net through logic

Its pass rests on where the placer put the units, not on a region for each
(the fit stands mostly in the north region and the upper half of the
channel, the engine in the lower half), as the table shows for other layouts of the same netlist.
The check therefore runs in CI on the placed layout and in the sign-off
target. Two builds in different folders gave the same DEF and the same GDS
(the GDS is now written without dates): DEF 170dbbda..., GDS dd5f24ec....

Not run here: the release sign-off, which is in runs/release_1.3.rst.
