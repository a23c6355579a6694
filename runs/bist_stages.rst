BIST stages, floorplan and chain ends
=====================================

The second class of the release 1.1 change: one BIST stage per set of banks,
held by banks 1 and 5 (DR-23), the BIST pins above the gaps between banks 0
and 1 and banks 1 and 2, no rows beside the macro rows, chain ends outside
the banks and stages (DR-24), and a root buffer under ``clk_reg``. The whole
sign-off and ``make own-checks`` ran at commit 7a25702 (``make signoff
NUM_CORES=6``, 38 minutes).

.. code-block:: text

   PASS  clocks       16 of 16 items passed
   FAIL  record       18 of 24 items passed   (figures of release 1.0 recorded)
   SIGNOFF FAIL swd (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults
   LAYOUT CHECK PASS: 10 of 10 items
   OWN CHECKS: 0 of 6 failed

Only the record failed, because ``runs/signoff.csv`` still held release
1.0's figures; the release run records this layout's. Sign-off's core area
counts the rows, so it fell from 2,735,564 to 2,334,100 um2 with the rows
beside the macro rows; the die and the core outline are unchanged.

The first form of the stage, on a gate of its own under the free tap, was
balanced with the other free registers, and the flow's lead script put a
buffer and two or three delay cells above each stage, outside the banks. In a
bank's wrapper on that bank's clock, the stage needs none. The lead script's
rounds add cells between each bank's gate and its registers' branch only, two
in each bank (eight a round over two rounds). The final layout holds all
sixteen. A first count found six, two each in banks 0, 4 and 5, because it
matched only top-level instance names: the cells of banks 1, 2, 3, 6 and 7 are
named under their bank's hierarchy (``g_bank[2].u_bank/sram_lead13741`` and so
on; bank 1's under ``g_bank[1].u_bank/g_stage.u_bist_stage``). A count of every
stage's database from the clock tree to the final one gives sixteen
``sg13g2_dlygate4sd1_1`` lead cells, ``dont_touch``, with the same names and
places throughout; the ECO round of the fill stage did not run.

.. code-block:: text

   before: 774 clock pins short, worst lead slow 0.529 ns, fast 0.194 ns
   round 1: 8 delay cells, 670 clock pins short, worst lead slow 0.722 ns, fast 0.272 ns
   round 2: 8 delay cells, 0 clock pins short, worst lead slow 0.912 ns, fast 0.351 ns

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - BIST stages
   * - flops and cells at synthesis (sign-off)
     - 6,435, 30,319
     - 5,985, 29,753
   * - global route, edges and tracks over
     - 523, 881
     - 2, 2 (``global_route.rst``)
   * - setup, slow corner
     - +1.365 ns
     - +0.881 ns
   * - hold, fast corner
     - +0.084 ns
     - +0.046 ns
   * - port-register skew, slow (worst register)
     - 0.445 ns (``g_bank[5].u_bank/pin_data[7]``)
     - 0.172 ns (``u_ctrl/tiles[27]``)
   * - clock slew
     - 119.7 ps
     - 54.1 ps
   * - SRAM clock lead, slow and fast
     - 0.825, 0.352 ns
     - 0.893, 0.354 ns
   * - idle power
     - 8.5% (1.833 of 21.510 mW)
     - 8.8% (1.916 of 21.799 mW)
   * - spare reach
     -
     - 154.7 um (bound 160 um)
   * - scan chains
     - 7 x 839 and 562
     - 774 to 775 (7) and 562, 1,614 shift cycles
   * - DRC (main and extra rules), LVS, IR drop
     - 0, clean, 0.064%
     - 0, clean, 0.065%

Setup fell from +1.365 to +0.881 ns on a path inside the fit unit
(``u_fit/instruction[5]`` to ``u_fit/registers[3][28]``), which is split
between the north region and the channel; it has 10% of the period in hand.
Hold at the fast corner, +0.046 ns, is now set by ``scan_in[0]`` to the first
flop of chain 0 (``u_fit/store_average[14][13]``), a short wire from the pin
since that flop now starts the chain. Both are listed as thin margins.

The idle power rose by 0.08 mW to 8.8% of full load, within the
specification's 15%. The two stages sit behind bank gates that are closed
while the block idles.
