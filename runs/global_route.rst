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
