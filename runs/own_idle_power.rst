Idle power against full load
============================

The limit is the requirements': standard-cell power with both clocks running
and no tile pending at most 15% of the sustained run's full-load power. ``make
own-power`` takes both figures from the routed netlist with extracted
parasitics and the bench's own activity:

- ``scripts/prepare_layout.tcl`` gives the routed DEF plain instance names,
  writes its netlist and extracts parasitics with OpenRCX and the platform's
  nominal rules. The parasitics that the router writes can't be read by
  OpenSTA, which takes the '/' in the flat names for hierarchy.
- The bench's workload run (``tb/swd_tb.sv``, ``+test=workload``) runs on that
  netlist in Verilator, with cell functions from the typical Liberty and the
  kit's SRAM model. It prints the windows ``busy_start_ns`` to ``busy_end_ns``
  (the pushes after the first) and ``idle_start_ns`` to ``idle_end_ns`` (20 us
  with no tile pending). Two more runs record a SAIF over each window.
- ``scripts/idle_power.py`` keeps the design's part of each SAIF, takes its
  durations from the window, and runs ``report_power`` at the typical corner
  with ``constraints/swd_func.sdc``, propagated clocks and the parasitics.
  Standard-cell power is the total less the macros.

Every pin of the design gets its activity from the run, clock pins included,
so a gated clock counts as stopped.

First result
------------

On the routed two-lane layout of ``build/swd/final``:

.. code-block:: text

   window     from ns     to ns  cells mW  clock mW  macros mW  activity
   busy        190036    378565    24.620     9.102      6.412    100.0%
   idle        700313    720313     4.893     2.712      0.004    100.0%
   IDLE POWER FAIL: standard cells 4.893 mW idle over 24.620 mW at full load = 19.9% (limit 15%), activity on 100.0% of pins (95% needed)

The limit allows 3.69 mW, so idle is 1.20 mW over. With the macros counted in
full load the figure is 15.8%, still over. We summed the idle power of each
instance by unit and counted the flops whose clock toggles in the idle window:

.. list-table::
   :header-rows: 1

   * - part
     - idle (mW)
     - full load (mW)
     - flops clocked in idle
   * - ``clk_core`` tree buffers
     - 1.84
     - 6.48
     -
   * - ``u_regs``
     - 1.50
     - 1.50
     - 713 of 911
   * - ``u_ctrl``
     - 0.65
     - 0.76
     - 118 of 303
   * - ``clk_reg`` tree buffers
     - 0.49
     - 0.49
     -
   * - all other units
     - 0.40
     - 15.39
     - 41 of 4,687

The FFT engine, network, peak search, fit and banks are stopped. The register
file is not: its status crossing is reloaded after every transfer, about every
0.2 us as the specification says, so its handshake and shadow registers on
both clocks are clocked all the time, and the ``clk_reg`` side has no gate.
Stopping the status reload while the core's status does not change would
remove most of the 1.5 mW and bring idle near the limit. The rest is the
ungated top of the ``clk_core`` tree, between the root and the coarse gates.
Both are for the RTL and the clock tree, and the check stays failing until then.

.. list-table::
   :header-rows: 1

   * - run
     - design
     - parasitics
     - idle (mW)
     - full load (mW)
     - ratio
   * - development
     - placed four-lane design, no clock tree
     - none
     - 2.606
     - 19.07
     - 13.7%
   * - first result
     - routed two-lane layout
     - extracted
     - 4.893
     - 24.620
     - 19.9%

The development run only proved the scripts, since without a tree and wires
neither figure means much.

Bad inputs
----------

The check fails when it can't measure: a workload log without ``BENCH PASS``
gives ``IDLE POWER FAIL: cannot measure (... has no passing workload run)``, and
the busy window's SAIF given as the idle one gives ``cannot measure (...
duration 378565000 ps ends before the window)``. A missing or unreadable power
report fails the same way.

Caveats
-------

- Corner and parasitics are typical, and the rules have one nominal corner.
- The SRAM's power is its Liberty's, without a datasheet check, so the macro
  figures are estimates. They stay out of the ratio.
- Glitches are not counted, because the run has no delays.

Second attempt, not merged
--------------------------

A per-instance power report on the routed layout with the idle activity found
three causes:

- No flop on ``clk_reg`` has a clock gate. ``test_mode`` reaches every flop's
  clear through the reset bypass and is timed to ``clk_core`` only, so for the
  ``clk_reg`` flops the clear path falls under the crossing bound, and
  synthesis builds no gate there. The status words (264 flops), the
  configuration word and registers (198) and the port registers (72) are
  clocked every cycle: about 1.15 mW, and most of the ``clk_reg`` tree.
- The ``tiles``, ``pushes`` and ``frame_errors`` counters of ``u_ctrl`` (96
  flops, 0.48 mW) have no gate, because synthesis folds their enable into the
  adder.
- The free-running trunk of the ``clk_core`` tree has 246 buffers in 26
  levels (1.84 mW). The depth comes from the tree's buffer distance setting,
  before the SRAM lead cells are added, and the trunk feeds 204 fine gates
  directly.

Explicit gates in the RTL for the register file, both crossings' held words
and the counters, with the status crossing loading only when the word
changes (b), and the same with the buffer distance setting removed (c), gave:

.. list-table::
   :header-rows: 1

   * - figure
     - run E
     - b, RTL
     - c, RTL and tree
   * - idle / full load (mW)
     - 4.893 / 24.620
     - 2.609 / 22.144
     - 1.975 / 21.264
   * - ratio (limit 15%)
     - 19.9%
     - 11.8%
     - 9.3%
   * - ``clk_core`` tree buffers and levels
     - 2,730, 22 to 27
     - 3,281, 23 to 28
     - 1,364, 9 to 10
   * - bench, setup, hold, electrical
     - pass
     - pass
     - pass
   * - sign-off ``clocks``
     - pass (slew 145.4 ps)
     - fail (slew 264.9 ps, port skew 0.717 ns)
     - fail (slew 368.9 ps, port skew 0.857 ns)
   * - SRAM lead, fast
     - 0.348 ns
     - 0.327 ns
     - 0.291 ns (fails 0.3)

The ratios of b and c come from the gate-level workload started from an
all-zero state; from the random start state that ``make own-power`` uses the
workload failed on both layouts, most likely because flops behind a gate that
is closed at time 0 never see the reset, which was not proved in the time
available. Both layouts also break the clock slew and port skew at the shared
BIST registers, whose clocks carry the SRAM lead delay cells. The change was
therefore not merged, and the row in ``signoff/pending`` stands. The next
attempt should gate the ``clk_reg`` flops through synthesis (time
``test_mode`` as a static input), buffer the SRAM lead delay cells, and prove
that every gated flop sees the reset from a random start.

Third attempt
-------------

This attempt took every justified fix together, each at its cause:

- The register port's fields, the configuration registers, both crossings'
  transfer, shadow and destination words and the ``u_ctrl`` counts sit behind
  gates written in the RTL. Timing ``test_mode`` at ``clk_reg`` in synthesis,
  the fix named above, was tried first and took the inferred ``clk_core``
  gates from 958 to 16, so the gates on ``clk_reg`` are explicit (DR-19).
- The status crossing sends a word only when it differs from the word last
  sent, or after a reset of either side.
- Each bank registers its own BIST access and ``A_BIST_EN`` on its own gated
  clock, so no register drives more than one macro and the lead needs no
  delay chain outside the banks (DR-21).
- Every ``swd_clock_gate`` is open while its domain is in reset.
- The ``clk_core`` tree is a designed structure (``clock_tree.rst``).

The random-start failure had one cause: in a two-state simulation with a
random start the reset synchronizer's output can start low, so the clears
never see an edge, and a flop behind a gate that stays closed through reset
keeps its start state. On the second attempt's netlist 187 flops were released
holding a random value (``u_fit`` 105, ``u_ctrl`` 37, ``u_results`` 20,
``u_loader`` 14, ``u_peak`` 10, ``u_bist`` 1), and the wrong tile header came
from ``u_loader.tile_number``. Run E's netlist fails the same way on 5 of 8
seeds; its own-power run passed only on its one seed. In silicon the clears
act on their level. The gates written in the RTL now open during reset, and
the testbench brings an edge to every clear before the first clock through
the ``test_mode`` bypass, since the gates that synthesis infers have no reset
term (DR-20). ``make own-start`` runs the start case over eight seeds on the
RTL and on the layout's netlist with a watch in every flop cell, and
``make own-xcheck`` checks that no gate enable is unknown after reset.

On the routed layout of the idle-power RTL and the designed tree (the layout
that the clean-checkout sign-off rebuilt, DEF hash 4afc197b):

.. code-block:: text

   IDLE POWER PASS: standard cells 1.833 mW idle over 21.510 mW at full load = 8.5% (limit 15%), activity on 100.0% of pins (95% needed)

``make power-parts`` on the same layout and windows:

.. list-table::
   :header-rows: 1

   * - part
     - idle (mW)
     - full load (mW)
   * - ``clk_core`` tree buffers
     - 1.040
     - 5.628
   * - ``clk_core`` clock gates
     - 0.218
     - 2.000
   * - ``u_regs``
     - 0.165
     - 0.165
   * - ``u_ctrl``
     - 0.110
     - 0.206
   * - ``u_loader``
     - 0.080
     - 0.127
   * - ``clk_reg`` tree buffers and gates
     - 0.077
     - 0.078
   * - ``u_bist``
     - 0.070
     - 0.099
   * - ``u_results``
     - 0.035
     - 0.034
   * - all other units (engine, network, peak, fit, banks, resets, top)
     - 0.038
     - 13.173

The idle power is now mostly the free part of the ``clk_core`` tree, which
must run to clock the synchronizers, the handshakes, the sequencer and the
port registers, and the coarse and fine gates' own clock pins. ``u_regs``
fell from 1.50 to 0.17 mW and ``u_ctrl`` from 0.65 to 0.11 mW.

.. list-table::
   :header-rows: 1

   * - run
     - design
     - idle (mW)
     - full load (mW)
     - ratio
   * - first result
     - run E
     - 4.893
     - 24.620
     - 19.9%
   * - designed tree alone
     - run E's netlist
     - 4.376
     - 23.693
     - 18.5%
   * - gated RTL, earlier tree
     - idle-power RTL
     - 2.785
     - 22.683
     - 12.3%
   * - gated RTL and designed tree
     - idle-power RTL
     - 1.833
     - 21.510
     - 8.5%

Neither window changed: the bench's workload gives both, and full load fell
too, because the gated register file and the shorter tree save power in
every cycle.
