Four-lane derivative: the fit at 24 points and full-band pushes back to back
============================================================================

The fit takes at most 24 points, but no generated case had 24 valid bins.
Its time had been measured at 3 to 23 bins, and the full-band figures of the
specification's schedule at four lanes (five tiles fall behind, six hold)
were derived from 869 v + 663 cycles and not simulated. We added a case with
24 valid bins in every tile and ran it through the derivative's bench, both
as it stands and as back-to-back pushes of five and six tiles.

What changed
------------

- The model writes a seventh case, ``fullband``: band 8 to 31 (24 bins, the
  top bin at k = 31), wavenumbers 1 to 15, ``VSCALE`` 1.6 m/s and all five
  configuration registers written at beat 0. It has a one-tile push
  (E 6, V 0.5) and a two-tile push (E 10, V 1.2), and all 72 bins are valid,
  so both fits run over 24 points. The other cases' files are unchanged and
  the generator's check passes (30 files).
- ``test=limits`` goes on with the fullband case after the limits case, with
  every word compared with the model, both fit records included.
- ``test=workload`` adds pushes of five tiles (nine pushes) and of six tiles
  (three pushes) built from the fullband case's first tile, after the three,
  four and five tile pushes at 16 bins. For each push the bench prints where
  its tiles start against the stall-free schedule and how many cycles after
  its last bin word its fit record came.
- A sequence holds the period only if no tile starts late and no fit waits
  for the fit before. With lateness alone, three pushes of five tiles at 24
  bins would pass as holding, since their lag reaches a tile only in the
  eighth push.
- ``bench_tile_cycles`` and ``bench_bank_stalls`` count pushes of four and
  five tiles at 16 bins and six tiles at 24 bins. The bench's case limit rose
  to 65,536 beats for the 46,080 beats of the five-tile sequence.

Results
-------

The sustained run's lines for the full band::

    pushes of 5 tiles at 24 bins, push 1: tiles start 0 0 0 0 0 cycles behind the schedule, fit record 21519 cycles after the last bin word
    pushes of 5 tiles at 24 bins, push 7: tiles start 0 0 0 0 0 cycles behind the schedule, fit record 25593 cycles after the last bin word
    pushes of 5 tiles at 24 bins, push 8: tiles start 0 0 663 663 663 cycles behind the schedule, fit record 25609 cycles after the last bin word
    pushes of 5 tiles at 24 bins, push 9: tiles start 663 663 1342 1342 1342 cycles behind the schedule, fit record 25609 cycles after the last bin word
    pushes of 5 tiles at 24 bins, 9 back to back: longest tile period 4847 cycles within a push, 2 tiles late, 8 fits waited
    pushes of 6 tiles at 24 bins, 3 back to back: longest tile period 4168 cycles within a push, 0 tiles late, 0 fits waited
    shortest push at which the tile period holds at 24 bins: 6 tiles

A 24-point fit takes 21,519 cycles, as the formula gave. Five-tile pushes
lose 21,519 - 20,840 = 679 cycles a push. The fit's wait grows by that much
up to 4,074 cycles in the seventh push and stays at 4,090 from the eighth,
where the lag moves to the third tile of each push (4,831 and then 4,847
cycles). Six-tile pushes hold the period with no wait.

.. list-table:: Derivative bench before and after
   :header-rows: 1

   * - figure
     - before
     - after
   * - ``bench_tile_cycles``, ``bench_bank_stalls``, ``bench_lanes``
     - 4,168, 0, 4
     - 4,168, 0, 4
   * - ``bench_fit_cycles``
     - 20,609
     - 25,609
   * - fit at 24 bins
     - 21,519, derived
     - 21,519, measured
   * - shortest push that holds the period at 24 bins
     - six tiles, derived
     - six tiles, measured
   * - ``test=workload``, simulated time and run time
     - 2.5 ms, 1.7 s
     - 5.2 ms, 3.7 s
   * - ``test=limits``, simulated time and run time
     - 328 us, 0.4 s
     - 744 us, 0.8 s
   * - bench check, build included
     - 51 s
     - 48 to 58 s

``bench_fit_cycles`` keeps its definition (a push's last bin word to its fit
record, over every push of the run). It rose because the five-tile pushes at
24 bins wait up to 4,090 cycles behind the fit before, on top of their own
21,519. That leaves 4,391 cycles under the 30,000 limit.

Mutant
------

The valid-point counter of the fit (``valid_bins`` in ``swd_fit.sv``) was
made to stop at 23, by hand on a copy of the patched RTL::

    -        valid_bins <= valid_bins + 1'b1;
    +        valid_bins <= valid_bins + 5'(valid_bins != 5'(MAX_BINS - 1));

Only a fit with 24 valid points reaches the stop. The most that any earlier
case gives is 23 (the short case, band 1 to 24). The parameters are
unchanged and the fit record's header carries 23.

.. list-table::
   :header-rows: 1

   * - bench
     - runs that pass
     - runs that fail
   * - before this change
     - all 12
     - none
   * - after this change
     - 10
     - ``test=limits``, ``test=workload``

``test=limits`` passes its limits case and fails on the fullband case's
first fit::

    ERROR at 539614 ns: fit header: got 80041701, expected 80041801 (tile record 10, fit record 4)

``test=workload`` passes its 16-bin pushes and fails on the first full-band
fit (``fit header: got 800e1705, expected 800e1805``).

The shortest-push check was seen to fail once on a bad input: with three
pushes of five tiles at 24 bins judged by lateness alone, the bench printed
``tile period holds at 24 bins from pushes of 5 tiles, not 6`` and failed.
With the wait counted as well, the same three pushes are judged as not
holding and the run passes.

Not run
-------

- Coverage, the sign-off mutant draw, simulation on the netlists and the own
  idle-power check were not run. The workload run now simulates about twice
  as long, which lengthens every netlist run of it, including the three of
  the idle-power check.
- The lock check reported N/A, since the checkout used had no locked files
  beside it.
- The two-lane block's and revision 2's benches were rerun and are unchanged
  (``bench_tile_cycles`` 7,240, ``bench_fit_cycles`` 14,567, every run
  passing).
