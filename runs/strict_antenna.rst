Stricter antenna deck on the released layouts
=============================================

The sign-off command runs the kit's antenna deck, which gives a net the
looser limit of a net with a protection diode when any diode is on the net,
even one that only a higher metal joins (such as the driver of a long net
into an SRAM input). ``make strict-antenna`` edits the kit's deck at run time
(``scripts/strict_antenna_deck.py``, into the build folder; no copy of it is
kept) so that every net is judged by the limit without a diode and a layer's
ratio counts as zero only where a diode is already joined at that layer, and
runs it with KLayout on a final GDS. ``scripts/antenna_report.py`` fails on
any marker, on a report it can't read and on a log without the deck's last
rule. The SRAMs' full layouts are in the final GDS, so their input gates are
judged with the nets that reach them.

Bad case
--------

``make strict-antenna-case`` writes one 0.13 um gate whose poly joins a
1 mm Metal1 wire with no diode (``scripts/antenna_case.py``) and requires the
check to fail on it::

    marker: Ant.b_Metal1 1
    marker: Ant.b_Metal2 1
    ...
    marker: Ant.b_TopMetal2 1
    STRICT ANTENNA FAIL: 7 markers in 31 rule categories

Released layouts
----------------

Each run took one core for 14 to 21 minutes, at commit 6263c62's rules. The
GDS files are those of release 1.4's clean-checkout run (the grade's from
the working build, whose GDS has the same hash):

.. list-table::
   :header-rows: 1

   * - level
     - GDS (sha256, first 16)
     - result
   * - ``swd_x4_128``, release 1.4's final layout (working build of 2b20ba5,
       the release run's GDS)
     - 34f60d44fe5fca13
     - ``STRICT ANTENNA PASS: 0 markers in 31 rule categories`` (25 min)
   * - ``swd_x4_128``, release 1.4's first layout
     - e7a9f9457a9739f1
     - ``STRICT ANTENNA PASS: 0 markers in 31 rule categories``
   * - ``swd_x4``, release 1.3
     - dd5f24ec83e827f7
     - ``STRICT ANTENNA PASS: 0 markers in 31 rule categories``
   * - ``swd_rev2``, release 1.2
     - 7ee752433c69de18
     - ``STRICT ANTENNA PASS: 0 markers in 31 rule categories``
   * - ``swd``, release 1.1's layout as that run rebuilt it
     - 1d6de0c7803e01cd
     - ``STRICT ANTENNA PASS: 0 markers in 31 rule categories``

The check is not part of ``make signoff`` or CI (14 to 21 minutes a level);
it is run by hand on a final GDS (``make strict-antenna
STRICT_ANTENNA_GDS=...``).
