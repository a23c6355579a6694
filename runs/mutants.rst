Mutants and coverage
====================

The sign-off command draws 30 mutants over all modules and 20 more in control
logic, and runs every bench run on each (eleven at first, fifteen now). The bars are 26 of 30 and 14 of
20 caught, and 90% of lines and branches covered.

.. list-table::
   :header-rows: 1

   * - bench
     - all
     - control
     - lines
     - branches
   * - first passing bench, four lanes
     - 25 of 30 (failed)
     - 14 of 20
     - not run
     - not run
   * - with checks for the reset bypass, arbitration and core_busy
     - 26 of 30
     - 14 of 20
     - 96.0%
     - 92.1%
   * - with the cases below, two lanes
     - 29 of 30
     - 16 of 20
     - 96.2%
     - 92.4%
   * - idle-power RTL (gated register file, per-bank BIST registers), fifteen
       bench runs, BIST reads with random data and mask
     - 28 of 30
     - 17 of 20
     - 96.3%
     - 92.6%
   * - release 1.1 RTL (revision field, BIST stage per set), BIST run with
       accesses across the sets and the constant tile's spectrum read back
     - 28 of 30
     - 17 of 20
     - 96.3%
     - 92.6%
   * - four-lane derivative ``swd_x4`` at its freeze, with its bench patch
     - 25 of 30 (failed)
     - 17 of 20
     - 96.2%
     - 92.5%
   * - ``swd_x4`` with the spectrum readback in ``test=bist``
     - 27 of 30
     - 17 of 20
     - 96.2%
     - 92.5%
   * - ``swd_x4`` of release 1.3 (channel crossings from registers, the
       full-band case and pushes)
     - 27 of 30
     - 17 of 20
     - 96.2%
     - 92.5%

Survivors answered with a better test:

- a negative divisor in the fit's divider: the limits case has a one-tile push
  with three adjacent bins, whose determinant comes out as -1 in one
  iteration;
- ``core_busy`` while a spectrum waits for its search: a status poller in
  every run, and a cfgchange push whose last tile waits;
- a fit record waiting behind a tile record: a third back-pressure period in
  the stalls run;
- the band of a copy that waits for a running fit: cfgchange's one-tile push
  follows a 22-bin push with another band;
- a lost reset on the BIST request: a core reset during BIST with ``bist_en``
  held high.
- a BIST write bit stuck on in bank 1: every BIST read now carries random
  data and a random mask, which the port must ignore, so a write taken by
  mistake changes the bank and a later read shows it;
- an address bit of set A's BIST stage inverted (release 1.1): a fault that
  flips one address bit on every BIST access looks the same through the BIST
  port alone, so the BIST run now enters BIST in the middle of the limits
  case's constant full-scale tile and reads all 4,096 words. The
  specification's bank mapping and transform fix the one word of each bank
  that may be non-zero, and the inverted bit moved 2 of them with set A
  loaded and 8 with set B.

- in the four-lane engine (``swd_x4``), a bit of multiplier 1's product
  register inverted and a bit of lane 2's twiddle ROM stuck at 0: the result
  records mask one-LSB errors of the spectrum, so ``test=bist`` now enters BIST
  during the limits case's last tile and compares all 4,096 words of both sets
  with the model's spectrum (``tests/cases/limits.spectrum.hex``); 58 and 788
  words differ. The check accepts the spectrum in either set, since the
  specification does not fix which set a tile ends in after BIST.

- ``swd_x4`` of release 1.3: bank 1's request stuck on in its ``A_MEN``
  term. The macro then sees ``A_MEN`` in idle cycles with neither ``A_REN``
  nor ``A_WEN``, which changes no port in the sign-off bench, and that bench
  is compiled without the design's assertions. ``make x4-assertions`` runs
  the bench with them, and the macro's switch check
  (``bist_switch_quiet``) fails in ``test=bist`` on this mutant. The sign-off
  draw still counts it as a survivor.

Survivors that no port can show, kept as listed weaknesses (the first two from
the idle-power RTL's draw, the rest from earlier draws):

- ``swd_handshake.sv``, the status crossing's comparison with the word last
  sent stuck true: the crossing then reloads after every transfer, as before
  the idle-power change, and every read returns the same values (power only;
  the idle-power check measures its effect);
- ``swd_sram.sv``, the BIST access term of bank 7's clock enable stuck off:
  the BIST enable term opens the gate for every BIST cycle;

- ``swd_fit.sv``, a bound on the sum index stuck true: the index never
  exceeds 23, and the update is already guarded by the bin check;
- ``swd_network.sv``, a bank request stuck on: it only opens the clock gate and
  adds reads whose data nobody samples (power only);
- ``swd_sram.sv``, one term of the clock enable stuck off: the BIST enable
  covers it;
- ``swd_ctrl.sv``, the core-access flag stuck on: BIST is entered only while
  the core is idle, so no core request meets it;
- ``swd_x4``: ``swd_reset_sync.sv``, the second stage of the register file's
  core-reset synchronizer (``u_regs.u_pending_reset.synced``) never reset: the
  flag that holds ``cfg_pending`` is then set at the first ``clk_reg`` edge
  after the core reset instead of at once. The fall that the flag removes lies
  in the cycle after the transfer's end, one edge later, and no register of
  the port samples before that edge, so no port shows the difference in a
  zero-delay simulation. The asynchronous set is kept for the read that meets
  the reset's own edge (DR-45);
- ``swd_fft.sv``, the two-lane product valid inverted: it changes only the
  saturation count in cycles whose products would be clamped, and no legal
  tile can be clamped. The specification's section on the range of the
  butterfly outputs proves that every part stays within -32,768 .. 32,766
  before the clamp, and the model check runs the tiles that reach that bound.
  No legal input can kill this mutant, and it stays listed.

Tracker port fix
----------------

The fixed RTL of the three levels (``runs/tracker_port.rst``) draws the same
mutants: 28 of 30 and 17 of 20 on the two-lane RTL, 27 of 30 and 17 of 20 on
the four-lane RTL and the grade, with the survivors listed above. The one
mutant drawn in the loader, ``beat_valid`` inverted, is caught
(``test=shortpush`` on two lanes, ``test=direction`` on four). None of the
draw falls on the patched lines; the bench's tracker cases were run against
the unfixed RTL instead, and each fails there.
