Four-lane derivative: closure runs
==================================

Each row is a run of the derivative that decided something, in order. Sign-off
figures are the sign-off command's (worst over both modes and all corners,
setup at the slow corner, hold at the fast one, IR static per rail); the runs
wrote to ``build/swd_x4/signoff_*`` and ``build/signoff/swd_x4_*``.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - result
   * - trial, first patch (1bd0b8c)
     - ``LANES`` = 4 and the ``ID`` alone, the block's flow and floorplan
     - every check passes but ``record`` (no row yet); setup +0.931 ns, hold
       +0.057 ns, IR 0.075%, DRC 0 (full deck, 1,803 s), 26 of 30 and 17 of 20
       mutants, 23.8 mW
   * - DR-33 flag (68fbaaf, the RTL freeze)
     - the flag and its reset synchronizer; the crossing entry from
       ``u_core_reset.synced`` (DR-42)
     - ``crossings`` 9 of 9; with the plan's entry from ``rst_core_n`` it
       failed ("matches no crossing that an earlier entry has not taken")
   * - spares and revision tracks (6e49017)
     - 66 clusters at 180 um; a Metal2 obstruction at each revision pair
     - an obstruction up to the rails gave a Metal2 spacing fault to a grid
       via stack under a TopMetal1 strap, and one between the pins only let
       another net run over bit 0's open pin; the kept form (clear of the
       rails and the used pin, over the open pin) routes with 0 violations and
       the check passes; setup at the flow's estimate +0.990 against +1.072 ns
   * - unit regions (d6b4251)
     - bank rows along the pin edges, selects on the middle line
     - long nets off a register 52 to 8 (``runs/x4_floorplan.rst``); every
       check passes but ``mutants``: 25 of 30 over all modules (bar 85%),
       17 of 20 in control; setup +0.645 ns, hold +0.042 ns, IR 0.079% on
       ``VDD`` and 0.128% on ``VSS``, DRC 0, LVS clean, 29.9 mW
   * - spectrum readback (15419b0)
     - ``test=bist`` reads the limits case's last spectrum through the BIST
       port and compares all 4,096 words with the model
     - survivors 18 (a product bit of multiplier 1 inverted, 58 words differ)
       and 20 (a twiddle bit of lane 2 stuck at 0, 788 words) caught;
       27 of 30 and 17 of 20
   * - own checks of the derivative
     - the scan check expected the block's 55 spare flops
     - failed on 66; the check now takes the derivative's count
   * - bank setback (not kept)
     - bank rows one row back from the halo, select band of nine rows
     - global route still one edge one track over, 12 long nets off a
       register; reverted
   * - record (6293f5b)
     - ``--record`` on the layout of the unit regions
     - ``runs/signoff.csv`` rows of ``swd_x4``

The mutant survivors that stay, with their reasons, are in
``runs/mutants.rst``. The full sign-off of the three levels from a clean
checkout is in ``runs/x4_signoff.rst``.
