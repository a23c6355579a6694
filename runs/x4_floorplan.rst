Four-lane derivative: unit regions in the channel
=================================================

``scripts/unit_floorplan.py`` (``make x4-units``) reports where each unit and
group of the placed derivative stands and checks the channel crossings against
the rule of the specification's floorplan section of the derivative. It was
seen to fail on a bad input: with the read-pending OR of bank 4 moved into the
north region in a copy of the DEF, the register-to-register check named
``pin_read`` and ``pin_bist_memory_enable`` (span 0.99) and the one-crossing
check named ``pin_read`` to ``_051_`` (span 0.9).

On the first four-lane layout, with no guidance beyond the block's keep-outs,
it failed:

.. code-block:: text

   FAIL crossings register to register: 52 of 284 long nets have a driver or load that is no register
   PASS one crossing per cycle: 0 long nets reach another long net through logic
     _0235_  446.0 um  y 224.9..671.0  6 loads  from g_bank[4].u_bank/read_data[21]$_DFF_P_ ...  to u_network/_3950_ (sg13g2_a22oi_1 A2)

Forty of the failing nets carry read data from a bank's read register to the
lane and BIST read selects, which the placer had put up to 84 um off the middle
line. The placer had also pulled every bank's write and address registers to
the network's source selects near the middle: bank 7's write registers stood
1,161 um from their macro pins on average. Eight more nets joined such a
register to its bank's enable logic beside the macro. The engine was spread
over the west half and the lower half of the channel.

We fenced each bank's own cells into rows along its pin edge and the network's
selects into a band of seven rows on the middle line (``x4/unit_regions.tcl``,
before the first global placement, so that the chains are stitched by the
same places). The first column is a build without the regions from the same
netlist, four threads; the second the derivative's layout (eight threads,
``make x4-layout``), with the sign-off run ``build/signoff/swd_x4_r1`` of the
same DEF (sha256 53fd17f8...).

.. list-table::
   :header-rows: 1

   * - figure
     - no regions
     - unit regions
   * - long nets with an end off a register
     - 52 of 284
     - 8 of 81
   * - long nets reaching another long net through logic
     - 0
     - 1
   * - write registers to macro pins, mean by bank (um)
     - 284 to 1,161
     - 46 to 170
   * - address registers to macro pins, mean by bank (um)
     - 183 to 1,324
     - 73 to 227
   * - worst setup slack after placement, the flow's (ns)
     - +0.72
     - +0.74
   * - worst setup slack after routing, the flow's (ns)
     - +0.99
     - +0.88
   * - global route: first routes, last route (tracks over the adjusted
       capacity)
     - 19,044, 1
     - 23,261, 2 (2 edges, all with free tracks)
   * - wire after global route (mm)
     - 4,290
     - 4,666
   * - detailed route violations
     - 0
     - 0

The eight nets left are broadcasts that no placement can shorten
(``bist_enable`` and ``core_access`` from the sequencer to all banks, the BIST
port's write and read enables to the stages in banks 1 and 5), two nets of
the sequencer, ``bist_active`` into the register file, and the BIST bank
decode into bank 6, which is also the one double crossing. They stay open:
their timing is met, and a copy in each half of the channel needs RTL outside
the four-lane branches.

The last global route leaves two gcell edges one track over the adjusted
capacity, both in the select band: a vertical edge at (1,634, 605) um and a
horizontal one at (648, 612) um. The router reports free tracks on both, and
detailed routing is clean. Since the selects ask for nine rows at the
placement density and the band holds seven, we tried moving each bank's rows
one row back from the halo, which widens the band to nine rows (45% full). It
left one edge one track over at (727, 612) um, raised the failing nets to 12
(four more BIST decode nets, whose driver moved just above the band) and gave
+0.76 ns at the flow's routed estimate; it was not kept.

Rejected before, on the flow's estimates: a fence holding the engine in the
middle 651 um of the channel (the ``scan_en`` tree could not be buffered
inside it, -0.80 ns at placement, routed +0.55 against +0.65 ns on an earlier
netlist), and a fence holding the peak search at the east end (routed +0.10
against +0.88 ns, last global route 5,955 tracks over).

Where the units stand (centroid, share of the channel height from set B's pin
edge): butterfly x 1,309 um at 0.34, multipliers 1 to 3 at 0.27, 0.25 and
0.19, peak search at 0.68, loader at 0.71, register file at 0.73, the
selects on the middle line at 0.50, bank registers at 0.04 to 0.07 (set B)
and 0.93 to 0.97 (set A).
