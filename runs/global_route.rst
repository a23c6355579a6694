Global route at the macro gaps
==============================

Run E left 14 global-route edges one track over the adjusted capacity, at the
mouths of the two middle macro gaps. The release layout has more:

.. code-block:: text

   run E:        [INFO GRT-9010] 14 gcell edges exceed the adjusted capacity by 14 tracks; all have free tracks.
   release 1.0:  [INFO GRT-9010] 523 gcell edges exceed the adjusted capacity by 881 tracks; all have free tracks.

In the release layout 761 of the 881 tracks are on Metal2 and 119 on Metal4,
all vertical, and all but a few lie in two places: the gap between banks 1
and 2 (x = 963 to 1,023 um) and the gap between banks 2 and 3 (x = 1,440 to
1,500 um), through the height of set A and just below it. These are the gaps
nearest the BIST pins and the clock root on the north edge. The nets named in
the congestion report are the BIST data, mask and address nets from the port
registers to each bank's new BIST pin registers in the channel, their repair
buffers, ``bist_dout``, clock branches of banks 2 and 3 and fit unit nets.
Since each bank registers its own BIST access (the idle-power change), the 75
BIST nets end on eight register groups, one beside each macro, instead of
one broadcast stage, and they cross set A through these two gaps.

We tried to lift the routing reserve inside the gaps, where no cell needs pin
access, with a region adjustment of 0 on Metal2 and Metal4 over the soft
blockages that keep cells out of the gaps. The global route then ended with
1,428 edges over by 5,293 tracks, so the change was not kept; a full reserve in
the same regions left the route congested (GRT-0116), which confirms that the
regions were the gaps.

The overflow stays. It is against the adjusted capacity only: every edge has
free tracks, detailed routing ended with no violation
(``DRT-0199 Number of violations = 0``), and sign-off's routing, DRC (the full
deck) and LVS pass on this layout. Moving the bank BIST registers to one stage
per set of banks, or spreading the BIST pins over the north edge, would take
the wires off these two gaps; both are left for a later release.

Release 1.1
-----------

Release 1.1 takes the cause away. Each set of banks has one BIST stage, held
by the set's second bank, so the port registers' 75 wires reach two places
instead of eight. Each step below was judged at the flow's global route, on
one RTL and one netlist but for the first:

.. list-table::
   :header-rows: 1

   * - layout
     - edges over
     - tracks over
     - kept
   * - release 1.0, eight BIST register groups
     - 523
     - 881
     - 
   * - a stage on its own gate under the free tap, BIST pins above the gaps
       between banks 1 and 2 and banks 2 and 3
     - 2
     - 2
     - no: a buffer and two or three delay cells above each stage, outside
       the banks (DR-23)
   * - the stages in banks 1 and 5, pins as above
     - 13
     - 13
     - no
   * - pins in three groups above the gaps 0-1, 1-2 and 2-3, register port
       in the west fifth
     - 9
     - 9
     - no
   * - the fit unit fenced in the north region
     - 3,308 (GRT-0116)
     - 
     - no: 1,327 nets had to cross set A
   * - pins in two groups above the gaps 0-1 and 1-2
     - 8
     - 8
     - pins kept
   * - and no rows beside the macro rows
     - 1
     - 1
     - kept
   * - and a root buffer under ``clk_reg`` (release 1.1)
     - 2
     - 2
     - kept

With the stages in the banks, the overflow sat at the mouths of the gaps,
where the BIST wires, the clock root and the fit unit's wires meet the
channel, and in columns of the gaps whose vertical capacity was 6 to 8 tracks
against 21 beside them. Those columns lay under TopMetal1 straps at the
centres of the gaps (x = 516.7, 991.0, 997.8 and 1,467.5 um and at both row
ends) that stood between the regular straps and fed the rails of the empty
rows in the gaps. With those rows gone, the straps and their via stacks went
too, and the overflow fell from 8 tracks to 1.

The fit unit is split between the north region and the channel (4,046 and
6,991 of its cells in step three), and its own wires cross set A through the
gap between banks 2 and 3. Fenced into the north region it did not fit. The
release layout keeps two gcell edges one track over the adjusted capacity
after the flow's last repair, both at the mouth of that gap beside the corner
of bank 3, where the macro leaves one of the gcells 6 vertical tracks, and
both crowded by fit unit nets:

.. code-block:: text

   [INFO GRT-9010] 2 gcell edges exceed the adjusted capacity by 2 tracks; all have free tracks.
   Vertical congestion  capacity:21 usage:22 congestion:1  bbox = (1490.4, 936.0) - (1497.6, 943.2)
   Vertical congestion  capacity:6  usage:7  congestion:1  bbox = (1497.6, 936.0) - (1504.8, 943.2)

``global_route_map.png`` marks them on the final layout (``make
runs/global_route_map.png``). Detailed routing ends with no violation.
