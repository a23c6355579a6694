Four-lane derivative: first synthesis, trial layout and outline
===============================================================

The derivative's first synthesis took the frozen RTL with release 1.2's patch
and a first derivative patch (``LANES`` = 4, ``ID`` 0x5357_0004), at commit
1bd0b8c, with the block's synthesis script (``make x4-synth``). The
comparison is release 1.2's two-lane synthesis from the same RTL less the
derivative's patch (``make eco-synth``).

.. list-table:: Cells by unit at synthesis (buffers and ties included)
   :header-rows: 1

   * - unit
     - two lanes, release 1.2
     - four lanes, first synthesis
     - four lanes, at the freeze (68fbaaf)
   * - ``u_fft``
     - 8,753
     - 15,319
     - 15,409
   * - ``u_fit``
     - 10,247
     - 10,343
     - 10,406
   * - ``u_peak``
     - 3,331
     - 3,349
     - 3,412
   * - ``u_network``
     - 2,442
     - 3,163
     - 3,190
   * - ``u_regs``
     - 1,729
     - 1,713
     - 1,721
   * - ``u_ctrl``
     - 903
     - 889
     - 888
   * - the eight banks (``swd_sram``, two with a BIST stage of 99)
     - 842 + 198
     - 842 + 198
     - 842 + 198
   * - ``u_bist``, ``u_loader``, ``u_results``, revision bits, top
     - 1,138
     - 1,151
     - 1,146
   * - whole block
     - 29,583
     - 36,967
     - 37,212

The estimate was 37,500 and the ceiling 75,000 (sign-off's size check counts
34,991 of its own kind). The unit list of the first four-lane synthesis shows
one BIST stage of 99 cells, because its count takes the stage's instance
once where both stages' banks share one module; the whole-block figure is the
synthesis's own and counts both.

The first patch went through the whole flow unchanged (``make x4-layout``,
about three minutes on eight threads) and then through a whole sign-off run
(``build/swd_x4/signoff_trial``):

.. code-block:: text

   PASS  slack        39 of 39 items passed
   PASS  drc          3 of 3 items passed, 1803 s
   PASS  mutants      2 of 2 items passed
   ERROR record       0 of 1 items passed
   figures: bench_tile_cycles=4168 bench_fit_cycles=18693 bench_bank_stalls=0 bench_lanes=4 ...
     setup_slack_ns=0.93064 hold_slack_ns=0.05717 power_mw=23.797 die_area_um2=3.0064e+06

Every check passed but the record, which had no row for the new level. The
flow's placement met the slow corner by 0.61 ns (ideal clocks, scan flops,
clock gates, OCV and uncertainty in), so the derivative needs no timing
change in its RTL. The freeze added only the DR-33 flag; placement then met
the slow corner by 0.72 ns.

Outline at the freeze: the outline script reads 710,782 um2 of cells (flops at
their scan twin's area) and 637,759 um2 of macros and gives

.. code-block:: text

   Outline: cells 710782 um2, macros 637759 um2, core 1966.56 x 1493.10 um, utilization 0.459

which the derivative's settings fix (``SWD_CORE_HEIGHT`` = 1493.10). The die is
1,986.72 x 1,513.26 um, 3,006,424 um2; the plan's estimate was about
1.99 x 1.58 mm from 770,000 um2 of cells.
