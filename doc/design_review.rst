Design review
=============

The plan was reviewed before design work against the requirements alone, by
working concrete cases through it. Each row gives the failing case, its
severity, the fix that the specification now carries, and the test or run that
covers it. Bench runs are named by their plusargs (``test=workload`` and so
on); flow and sign-off runs by their record in runs/.

First round
-----------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - A bit-serial Q16.16 multiplier needs 480 to 560 cycles a point, so six
       iterations over 24 points take 69,000 to 80,000 cycles against 30,000.
     - blocking
     - 32 x 16 multiplier at two cycles a product, radix-4 divider and root;
       the fit program and its operation count are in the specification.
     - ``test=workload``, figure ``bench_fit_cycles`` and its goal
   * - DR-2
     - With ``res_ready`` only registered, a one-cycle drop of ready loses or
       repeats a result word.
     - blocking
     - ``res_ready`` enables the registered output in its own cycle; both
       streams' backward signals carry their interface's budget.
     - ``test=stalls`` (one-cycle drops, every word exactly once)
   * - DR-3
     - ``A_BIST_EN`` switching during an access, or decoded per bank, breaks
       the macro's rule of no access in the cycle before and after a change.
     - serious
     - one registered enable for all banks, taken only while idle, with
       ``A_MEN`` and ``A_BIST_MEN`` low one cycle each side; ``bist_bank``
       selects only ``A_BIST_MEN`` and ``bist_dout``.
     - ``test=bist`` with the assertion in ``swd_sram``
   * - DR-4
     - A BIST read launched by ``A_BIST_CLK`` on another net than ``A_CLK`` is
       not timed by the macro's Liberty and can miss by 0.7 ns.
     - serious
     - ``A_BIST_CLK`` is the same gated net as ``A_CLK``.
     - RTL (``swd_sram``); ``make own-clocks`` finds ``A_CLK`` and
       ``A_BIST_CLK`` of all eight macros on one net
   * - DR-5
     - SRAM input hold at the slow corner (0.85 to 0.92 ns) against a 0.37 ns
       clock-to-output fails by about 0.58 ns on 352 or more pins with equal
       clock arrivals.
     - serious
     - the macros' clock leads their registers by at least 0.6 ns at slow and
       0.3 ns at fast; hold repaired at both corners.
     - ``runs/layout_first_pass.rst`` (lead 0.825 ns slow, 0.348 ns fast,
       SRAM input hold +0.46 ns slow), sign-off slack at both corners
   * - DR-6
     - A Metal5 pitch chosen for drop alone misses the 38.8 um ``VDD!`` band
       on about half of the offsets and leaves macro supply pins floating.
     - serious
     - Metal5 macro grid per row, placed from each macro's origin and
       orientation.
     - the flow's unconnected-supply check in CI, sign-off grid and macros
   * - DR-7
     - An inferred ``sg13g2_lgcp_1`` has no test pin, so flops behind it miss
       shift clocks and the chains break while timing shows nothing.
     - serious
     - every gate is ``sg13g2_slgcp_1`` with its test enable on ``scan_en``.
     - the floorplan check in CI (gate test pins), ``make own-scan`` (fails
       on a gate whose test pin is tied low)
   * - DR-8
     - A full-scale DC tile sums to -131,072 in the first butterfly, and a
       coherent tile reaches 46,330 after the 45-degree twiddle.
     - serious
     - fixed 2-bit pre-shift on pass 1 and saturation of every butterfly
       output, counted in the tile header. The specification's range of the
       butterfly outputs proves that no tile can reach the clamp, so the
       clamp stays as a guard and the count reads 0.
     - ``test=limits`` (full-scale DC and coherent tiles), the model check
       (the tiles that reach the bound, and the coherent case driven into
       one pass)
   * - DR-9
     - A peak at wavenumber 0, a one-bin band or a bin with no valid tile
       divides by zero or a negative value.
     - serious
     - the range excludes 0, edge peaks are invalid, per-bin counts, the fit
       needs three valid bins, and the divider's zero-divisor result is
       defined.
     - ``test=limits``
   * - DR-10
     - Back-to-back pushes deliver the next push's velocities while the fit
       still reads the sums.
     - serious
     - the fit copies the averages into its own operand store at push end and
       clears the sums.
     - ``test=workload`` (back-to-back pushes, both fits checked),
       ``bench_bank_stalls`` = 0
   * - DR-11
     - At two lanes the read-to-write latency is 11, so twiddle and address
       pipelines built for 10 go wrong.
     - serious
     - the latency is a function of ``LANES`` in the package (11 at two
       lanes, with the group read in two halves).
     - ``test=workload`` at two lanes (``tile_cycles`` 7,240, no bank
       stall), ``runs/sizing_lanes.rst``
   * - DR-12
     - Four magnitudes a cycle need eight 16-bit squarers, the unit's whole
       budget.
     - minor
     - one point a cycle, which fits under the 1,024-cycle load.
     - ``test=workload`` (``tile_cycles``), the synthesis cell count per unit
   * - DR-13
     - The butterfly sums of 16-bit words reach 18 bits before the twiddle.
     - minor
     - 18 x 12 products stated in the specification.
     - the synthesis cell count per unit

Second round
------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-14
     - A wave towards increasing lateral position has its energy at lateral
       bin 32 - q, which a search over 1 to 15 never sees, so one direction
       of travel always fails.
     - serious
     - a programmed ``direction`` selects bin q or 32 - q.
     - ``test=direction`` (both directions, analytic velocities in the model
       check)
   * - DR-15
     - One-tile pushes back to back end while the previous fit still uses the
       only operand store.
     - serious
     - the copy waits for the running fit, and the next tile's search waits
       for the copy, so the engine and tracker stall.
     - ``test=shortpush``
   * - DR-16
     - A band written between pushes mixes into the sums and frequencies of
       the push still being processed.
     - serious
     - the configuration is taken as one set at each push's first beat and
       copied to the fit with the averages.
     - ``test=cfgchange``
   * - DR-17
     - A reset of one domain leaves the core's copy of the configuration at
       its reset value while the registers hold other values, or changes it
       during a search.
     - serious
     - after a core reset ``trk_ready`` stays low until the core has a fresh
       copy; a register reset sends the reset values, and a running push
       keeps its own set.
     - ``test=reset_core``, ``test=reset_reg``, ``test=reset_both``
   * - DR-18
     - ``bist_en`` during a partly loaded tile deadlocks, or a first beat taken
       in the cycle of entry is lost.
     - serious
     - a started tile is finished, no new tile is taken, and ``bist_active``
       reports entry.
     - ``test=bist``

Idle-power change
-----------------

The change that gates the register file, the crossings' held words, the status
counts and the BIST pin registers was reviewed in the same way before its RTL
was written.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-19
     - Timing ``test_mode`` at ``clk_reg`` as well as at ``clk_core`` in
       synthesis puts its path to every ``clk_core`` clear under the crossing
       exception from ``clk_reg``, so the inferred gates fall from 958 (4,546
       bits) to 16 (78 bits) and the cells grow by about 8,800. Timing it at
       ``clk_reg`` alone leaves no inferred gate on ``clk_core``.
     - blocking
     - the synthesis constraints stay as they were; the words on ``clk_reg``
       that rest while idle, both crossings' held, shadow and destination
       words and the status counts get gates written in the RTL.
     - ``make synth`` (998 inferred gates on ``clk_core``, 17 written on
       ``clk_core`` and 6 on ``clk_reg``), ``make check-floorplan`` (1,021
       gates, test pins on ``scan_en``)
   * - DR-20
     - From a random start in a two-state simulation the reset synchronizer's
       output can start low, so the clears never see an edge, and a flop
       behind a gate that stays closed through reset keeps its start state.
       The first tile header then carries a random tile number, exponent and
       saturation count; the merged netlist fails this way on 5 of 8 seeds
       too. A four-state run cannot show it, because X to 0 is an edge.
     - serious
     - every ``swd_clock_gate`` is open while its domain is in reset. The
       gates that synthesis infers have no such term, so the testbench
       asserts both resets before the first clock edge through the
       ``test_mode`` bypass, which brings the edge to every clear.
     - ``make own-start`` (the start run on the RTL and the layout's netlist
       over eight seeds, a watch in every flop cell that fails a clear
       released away from the reset value), ``make own-power`` (workload
       from a random start), ``make own-xcheck`` (no gate enable unknown
       after reset)
   * - DR-21
     - Per-bank BIST pin registers cost 525 flops, about 34,000 um2 of scan
       flops, not 1.7% of the cells, and the one registered enable still
       drives ``A_BIST_EN`` of all eight macros, so its flop keeps a delay
       chain.
     - minor
     - the cost is stated as area and placed utilization (0.487 against the
       check's 0.50); each bank registers its BIST access on its own
       ``bist_select`` and its own ``A_BIST_EN`` on its own clock, and the
       sequencer's enable changes one edge earlier, so ``A_BIST_EN`` keeps
       its edges.
     - ``test=bist`` (accesses in the first cycle after entry and at exit to
       banks 0 and 7, the switch assertion in ``swd_sram``),
       ``make check-floorplan``, ``make own-clocks`` after the clock tree

Release 1.1 change
------------------

The spare cells, the metal revision field, the BIST stage for each set of
banks and the new chain ends were reviewed in the same way before the RTL and
the flow were changed. The proposal then gave each set's stage a clock gate of
its own under the free tap of ``clk_core``.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-22
     - A spare flop with its clock pin tied low is an unclocked register, so
       the flow's placement check (``check_setup -no_clock``), which stops on
       any unclocked pin, stops the flow on all 55 of them; the floorplan
       and scan checks would also count the spare flops as scan flops off the
       chains.
     - blocking
     - the placement check takes out exactly the clock pins of spare flops
       and stops on any other; the floorplan, layout and scan checks count
       the spares apart, with their ties, and fail if one is missing, untied,
       driving a load or on a chain.
     - ``make place`` (55 pins taken out), ``make check-floorplan``,
       ``make own-layout``, ``make own-scan``, each seen to fail on an
       edited layout (``runs/spares_revision.rst``)
   * - DR-23
     - A stage on its own gate under the free tap is balanced with the other
       free registers, so it leads its four macros by 0.20 to 0.67 ns at the
       slow corner and 0.06 to 0.28 ns at the fast one. The flow then adds a
       buffer and up to four delay cells above each stage, outside the banks,
       and the port registers' nets to the stages need hold repair.
     - serious
     - each set's stage stands in the wrapper of the set's second bank on
       that bank's gated clock, which is open for the whole of BIST; the
       macros lead it as they lead the bank's own registers.
     - ``4_sram_clock.rpt`` (delay cells only inside the banks),
       ``make own-clocks`` (lead of every register at each macro),
       ``test=bist``
   * - DR-24
     - The worst port register of release 1.0
       (``g_bank[5].u_bank/pin_data[7]``) starts a chain, so it is a
       ``scan_in`` port register, and a rule for chain ends alone leaves it.
       Only 83 flops are clocked straight from ``clk_core``, and some chains
       hold none of them.
     - serious
     - both ends of every chain take a flop outside the banks and stages
       that is not a synchronizer's first stage, the nearest one in the
       chain's order.
     - sign-off port skew (``runs/bist_stages.rst``), the chain trace of
       ``make own-scan``
   * - DR-25
     - The flow's only hook before dead-logic removal and tie repair is the
       one that sets the outline, so a second hook there would drop the
       frozen outline; without ``dont_touch`` the unused tie cell of a pair
       is removed and the used one is replaced by a tie at its load.
     - minor
     - the outline script sources the revision script, which keeps the eight
       cells and their nets.
     - the floorplan log (outline and eight revision cells), the layout
       check's revision items on the final layout
   * - DR-26
     - The bench compares ``ID`` with the package's own constant, so a
       revision left at 0 would pass, and the four-state bench holds the old
       value.
     - minor
     - both benches expect 0x5357_0101 from the interface.
     - ``test=registers``, ``test=reset_reg``, ``make own-xcheck``
   * - DR-27
     - Spare cells and the unused tie cell of each pair serve no function
       until an ECO uses them, and would be counted with the logic.
     - minor
     - their purpose, budget and counts are stated in the specification, and
       the checks and records count them apart from the logic.
     - ``make own-layout`` (spare counts), the README's cell figures
   * - DR-28
     - The change moves facts that integration relies on: the BIST pins and
       the clock, reset and scan pins move along the north edge, the chains
       shorten, and the specification's BIST text and DR-21 no longer hold.
     - minor
     - the specification, the interface and the integration notes give the
       new pins, chains and stages.
     - ``scripts/pin_table.py`` on the release layout, ``make own-scan``

Release 1.2 metal-only ECO
--------------------------

Release 1.1's RTL was read against the interface, and the patch and its gate
mapping onto the spares were then reviewed before the ECO script was written.
DR-29 to DR-31 are the faults of 1.1; DR-32 to DR-34 came from the review of
the patch; DR-35 was found when the ECO was routed.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-29
     - A fit record waits at the result port with ``res_ready`` low: the fit
       unit's busy (``state != IDLE || rec_valid``) falls once its last word
       is handed over, so STATUS reads ``fit_busy`` = 0 while words sit in the
       output and skid registers, and ``PUSHES`` has not counted the record.
       The cycle after the last word's handshake shows the same, because
       ``PUSHES`` counts one cycle later.
     - serious
     - ``fit_busy`` of the status word also holds while a fit word is in the
       output or skid register and in the cycle of ``fit_record_sent``
       (``swd_results.fit_record_held``). In metal: an a21oi, two nand2 and
       a mux2 of cluster ``spare_2_8`` ahead of the buffer that feeds the
       status crossing's transfer register and its change detection.
     - ``test=status``, which fails on 1.1's RTL and netlist; ``equiv`` and
       ``rtl`` of ``swd_rev2``
   * - DR-30
     - After both resets ``cfg_pending`` clears from the two-flop
       synchronizer of ``cfg_valid`` while ``core_configured`` arrives later
       through the status crossing, so STATUS reads 0x0000_0000 for several
       ``clk_reg`` cycles instead of 0x0000_0001, then 0x0000_0010.
     - serious
     - ``!snapshot_configured`` also holds ``cfg_pending``. In metal: a mux2
       of cluster ``spare_4_2`` on the config-busy input of the o21ai that
       forms STATUS bit 0. The interface states the synchronizer lag after
       ``rst_core_n`` asserts, during which the old values still read.
     - ``test=status``, which fails on 1.1's RTL and netlist
   * - DR-31
     - The interface says that no first beat of a new tile is taken once
       ``bist_en`` is seen, but a ``trk_tile_start`` beat inside a tile that
       is loading drops the partial tile and opens a new one, which is then
       finished before entry.
     - minor
     - the interface is corrected to what the RTL does; no RTL change.
     - ``test=bist``
   * - DR-32
     - Both benches and the register unit bench expect ``ID`` 0x5357_0101, so
       every run that reads ``ID`` fails on the patched RTL.
     - serious
     - the bench patch expects 0x5357_0201 from the interface.
     - ``test=registers``, ``test=reset_reg``, ``make own-xcheck``
   * - DR-33
     - ``rst_core_n`` alone while a configuration transfer is in flight: the
       transfer can end while the status snapshot still holds the word from
       before the reset (``core_configured`` = 1), so ``cfg_pending`` falls
       for one ``clk_reg`` cycle and rises again when the core's first word
       after the reset arrives (seen in 3 of 1,200 trials with a synchronizer
       model that resolves one cycle late). STATUS never reads 0x0 in this
       case.
     - minor
     - none in metal: a full fix needs a ``clk_reg`` flag set by the reset and
       cleared by the next status word, a spare flop on a clock leaf. The
       interface says that after a core reset ``cfg_pending`` may fall once
       before the status shows the reset, and that a read sampled 500 ns or
       more after the reset gives the settled value.
     - listed open in release 1.2; fixed in ``swd_x4`` by that flag (DR-39,
       DR-42 to DR-45)
   * - DR-34
     - The interface said ``cfg_pending`` holds until the core holds the write;
       with the fix it also holds until the status crossing has delivered
       ``core_configured``, up to one status transfer (about 450 ns) later.
     - minor
     - the interface gives both conditions.
     - ``test=status``
   * - DR-35
     - The revision pairs were meant to change on Metal1, Metal2 and Via1
       alone, but the layout reserves no track for it: a Metal2 wire of
       another net runs between the output pins of both pairs that revision 2
       moves (x = 405.12 um at bit 0, 535.2 um at bit 1), and Metal1 inside
       the cells is blocked.
     - minor
     - revision 2 moves the two nets with Metal2 and Metal3 (Via1 and Via2)
       within about 4 um of each pair. A later base layout keeps a Metal2
       track free between the pins of every pair.
     - ``frozen`` of ``swd_rev2`` (the two revision nets under ``except``);
       in ``swd_x4``, the own revision-track check on the final layout

Four-lane derivative swd_x4
---------------------------

The plan's section on the four-lane derivative was reviewed against the
requirements by working cases through it (DR-36 to DR-41). Two findings were
taken in part: for DR-36 and DR-38 the figure and the specification were
corrected, but no tighter limit and no RTL change were adopted. The plan of
the derivative's RTL patch (the four-lane timing changes, the DR-33 flag and
the ID of the variant) was then reviewed in the same way before the patch was
written (DR-42 to DR-47). The change after the freeze that takes the control
and BIST nets across the channel from registers was reviewed before its layout
(DR-48 on).

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-36
     - The plan gave a tile of 4,174 cycles at a latency of 11, and nothing
       that would catch a longer gap before each pass. The gap is a fixed 12
       cycles for any latency up to 12, so the stall-free tile is 4,168
       cycles at 10 or 11, and a patch that lengthened the gap would move the
       package's period with it and hide the stall.
     - minor
     - 4,168 cycles at either latency, the gap held at 12 in the package, and
       ``bench_bank_stalls`` measured against the specification's schedule.
       No target tighter than 4,352 cycles is added.
     - ``test=workload`` (``tile_cycles``, ``bank_stalls``, ``lanes``) and the
       schedule in the specification
   * - DR-37
     - In the last cycles of the sixth pass the butterfly writes all four banks
       of one set while the loader writes a lateral pair of the other set, so
       two bank positions need two write words in one cycle, which one write
       column per position with one 32-bit bus cannot carry.
     - serious
     - every bank keeps its own read register, write register and source
       select beside its pins, as at two lanes.
     - ``test=workload`` with back-to-back tiles against the model,
       ``bank_stalls`` = 0
   * - DR-38
     - The copy into the fit's operand store waits while a fit runs, and the
       next tile's peak search waits for the copy. With a fit of about 18,700
       cycles, back-to-back pushes of four tiles (16,672 cycles) stall tiles
       of the following push, so the tile period exceeds 4,352 cycles there.
       At two lanes only pushes of two tiles or fewer did, and the sustained
       run used longer pushes.
     - serious
     - the specification gives the shortest push at which the tile period
       holds at four lanes, and where the wait falls for shorter pushes.
     - back-to-back pushes of three, four and five tiles at 16 bins and of
       five and six tiles at the full band of 24 in the sustained run, tile
       period and fits against the model
   * - DR-39
     - Release 1.2 signed off with the one-cycle fall of ``cfg_pending`` after
       ``rst_core_n`` alone (DR-33), so a bench that passes on 1.2 passes
       whether the derivative's flag works, is missing or never clears.
     - serious
     - a reset sub-case: ``rst_core_n`` alone at its minimum length, released
       in each ``clk_reg`` phase, ``cfg_pending`` read in every ``clk_reg``
       cycle until the next status word and the flag seen to clear; again
       with both resets from a random start, and with a configuration write
       in the first cycle after the core reset. It must fail on release 1.2's
       patched RTL.
     - the reset sub-case and the mutants of the flag
   * - DR-40
     - The same SRAM and butterfly work per tile is done in 4,168 cycles
       instead of 7,240, so full-load current, and static drop with it, rises
       by about 1.74.
     - minor
     - the strap pitch is derived again for the four-lane current and checked
       against the four-lane run's activity, and every macro supply pin is
       crossed by a strap of its net. Release 1.1 measured 0.065% against 3%.
     - ``ir`` and ``grid`` of ``swd_x4``
   * - DR-41
     - The plan took the outline from the derivative's first synthesis, but
       four-lane timing changes come after it, and each 10% of cell growth
       raises utilization by about 2.5 points.
     - serious
     - the outline is derived from the synthesis at the derivative's RTL
       freeze.
     - the own utilization check of ``swd_x4``
   * - DR-42
     - The plan listed the register file's new synchronizer as a reset
       crossing from ``rst_core_n``. In func mode the pin reaches only the
       core's own synchronizer, and the new stages are cleared by
       ``u_core_reset.synced``, a ``clk_core`` register, so the crossings
       check finds two crossings with no entry and the planned entry matches
       none.
     - serious
     - the entry names ``u_core_reset.synced`` as its source and the two
       stages as its sinks, func mode. The input stays the synchronized core
       reset: fed from the pin, a synchronizer model that resolves a cycle
       late cleared the flag on a word from before the reset once in 1,040
       trials.
     - ``crossings`` of ``swd_x4``
   * - DR-43
     - The planned reset sub-case passes on release 1.2. The one-cycle fall
       needs a core reset in the last ``clk_reg`` cycle of a configuration
       transfer (the source in its release state with the acknowledge
       already low), and then shows deterministically in a zero-delay
       simulation (27 of 400 reset delays swept after a write, 200 to 232 ns
       after the write request). A STATUS read requested at the reset returns
       0x0000_0010 in all 27, which is the first read that the status run
       exempts, and that run resets only an idle core. One read takes four
       ``clk_reg`` cycles, so ``cfg_pending`` cannot be read in every cycle
       through the port.
     - serious
     - the sub-case sweeps the core reset across the end of a configuration
       transfer, requests a STATUS read at the reset, and reads on for
       500 ns; every read requested at or after the reset must show
       ``cfg_pending`` until a snapshot from after the reset shows the core
       configured. The flag is set at once, not through the synchronizer.
     - the sub-case, failing on 1.2's patched RTL, and the mutants of the flag
   * - DR-44
     - The documents still describe 1.2: the interface's lag and one-cycle
       fall of ``cfg_pending`` after a core reset, ``ID`` 0x5357_0101 and
       DR-33 open. The flag's clear also needs the core reset to outlast the
       third ``clk_reg`` edge after its assertion, at which an old status
       word can still commit, so the pin must stay low for more than
       20 - 8.68 = 11.3 ns.
     - minor
     - the interface gives the new rule and ``ID`` 0x5357_0004; the
       specification states that the minimum core reset of four ``clk_core``
       cycles (34.7 ns) also covers the flag; DR-33 is closed for the
       derivative.
     - the documents against the sub-case of DR-43
   * - DR-45
     - The flag is set asynchronously by the core reset and reaches
       ``reg_rdata[0]`` through ``cfg_pending``, so a STATUS read captured at
       the edge of a core reset's assertion can resolve either way. Sign-off
       judges clock crossings, not reset-domain crossings.
     - minor
     - the set stays asynchronous, because a set through a synchronizer
       would come after the one-cycle fall that the flag removes. A read at
       that edge returns either value, with about 11 ns to resolve ahead of
       the 9 ns output budget; the specification says so.
     - stated reason; a zero-delay bench cannot show it
   * - DR-46
     - The chain-end rule of the scan script and the floorplan and scan
       checks find first stages of synchronizers by their instance names
       (``_sync`` or ``_reset``), so a synchronizer named otherwise could end
       a chain on its first stage unseen. The register unit bench leaves the
       new ``test_mode`` input open.
     - minor
     - the instance is ``u_pending_reset``; the unit bench ties
       ``test_mode`` low in the derivative's bench patch.
     - ``make x4-check-floorplan``, the own scan check of ``swd_x4``
   * - DR-47
     - The plan's fallback, a register in a four-lane branch, is only partly
       available: the network's and control's four-lane branches hold
       constants, and their permutations and group pipeline are shared with
       two lanes. A register in the engine's four-lane branch must raise both
       ``LATENCY`` and ``FFT_STAGES``. ``LATENCY`` 12 is the real ceiling at a
       gap of 12, since at 13 the start of the next pass would take priority
       over the engine's last output and drop it silently. A register added
       after routed sign-off would also come after the freeze that fixes the
       outline.
     - minor
     - a register only in the engine's four-lane branch or the package, with
       ``LATENCY`` and ``FFT_STAGES`` together; timing decided before the
       freeze. The routed trial meets setup by 0.93 ns at the slow corner and
       hold by 0.057 ns at the fast one, so no timing change is made.
     - ``slack`` of ``swd_x4``; the bench (``tile_cycles`` 4,168,
       ``bank_stalls`` 0)
   * - DR-48
     - A register in each bank between ``bist_enable`` and ``A_BIST_EN``
       delays ``A_BIST_EN`` by a cycle, which shortens the banks' two idle
       cycles before it rises and lengthens the wait for ``bist_active``.
     - serious
     - the sequencer sets ``bist_enable`` at the edge at which it leaves the
       core state and clears it at the edge at which it enters the exit
       state, two edges ahead of ``A_BIST_EN``, from a register that feeds
       nothing else. ``A_BIST_EN`` rises and falls at the same edges as in
       the frozen RTL.
     - ``test=bist``; the macro's ``bist_switch_quiet`` assertion in
       ``make x4-assertions``
   * - DR-49
     - The bank's copy of ``core_access`` returns to 1 one edge after the
       sequencer's state, so a request in that cycle would be dropped
       silently.
     - serious
     - none needed in the RTL: a tile opens only after ``load_allowed``,
       which needs the core state, then ``trk_ready`` and the beat's own
       register, so the first request comes two edges after the bank's copy
       is set. A new assertion fails any request that meets the bank's copy
       at 0.
     - ``core_access_held``, seen to fail on a mutant that never returns the
       banks
   * - DR-50
     - ``A_BIST_MEN`` is taken from the port's select alone, without
       ``A_BIST_EN``, once the select leaves from a register.
     - minor
     - a select comes only while ``bist_active`` was high at the port, which
       rises two edges after ``A_BIST_EN`` and falls two edges before it, so
       the dropped term was always 1. An assertion states it.
     - ``bist_select_enabled``, seen to fail on a mutant that holds
       ``bist_enable`` low until the active state
   * - DR-51
     - The search's copies of the tile's number, count, last flag and
       configuration are taken one edge after the passes start, so they rely
       on the loader keeping those fields for a cycle.
     - minor
     - the loader changes them only at a tile's first beat, which needs
       ``load_allowed`` three edges earlier, and ``load_allowed`` is 0 from
       the wait state to the drain, at least eleven cycles. An assertion
       checks the fields at the copy.
     - ``tile_fields_held``, seen to fail when the simulation forces the
       tile number at the copy; a mutant that lets tiles open during the
       wait fails the bench on other checks but did not hit the copy's edge
       in seven runs
   * - DR-52
     - The sign-off bench compiles the RTL without its assertions, so the
       macros' switch check, the network's bank check and the new
       assertions above were never run by it.
     - serious
     - every run of the derivative's bench runs again in the four-state
       simulator, which stops on any failed assertion, in CI and in the
       release run. The released two-lane block is not rerun this way.
     - ``make x4-assertions``, seen to fail on the mutant of DR-49
   * - DR-53
     - With the selects decoded ahead of the port registers, the BIST inputs
       reach logic before a register, so the placer can pull that logic
       away from the pins toward the banks and make the pin wires the long
       nets.
     - minor
     - the check of the channel crossings runs on every layout, and on the
       final one the decode stands within half the channel of the pins. A
       fence under the pins in the north region stopped the placement check
       at sign-off, which cannot read a fence above the macro row, and a
       fence at the top of the channel left more failing nets, so neither
       was kept.
     - ``make x4-units``

Speed grade swd_x4_128
----------------------

The plan's section on the speed grade, the four-lane part closed at
7.8125 ns on release 1.3's die, was reviewed against the requirements in the
same way before any work on the grade. All four findings were taken. For
DR-54 the figures were corrected to release 1.3's measured fit, and the
reading of 30,000 cycles with the wait counted for a one-tile push was left
as release 1.3 specifies it, since it does not concern the grade.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-54
     - The plan closes logic depth in the fit with a register and measures the
       fit against 30,000 cycles only. Every product, divide and root of six
       iterations pays the added cycle, so one stage adds a few thousand
       cycles to a fit. Release 1.3 measured the fit alone at 14,567 cycles
       at 16 points against four tiles' 16,672, and at 21,519 at 24 points
       against six tiles' 25,008, so about 2,100 more cycles make back-to-back
       four-tile pushes at 16 bins fall behind, and about 3,500 more six-tile
       pushes at the full band. The specification's shortest push then moves
       while the fit still passes 30,000.
     - serious
     - the fit's paths are closed by placement, sizing and restructuring
       inside a cycle first. A stage that adds fit cycles is taken only where
       the shortest pushes (four tiles at 16 bins, six at the full band) and
       ``bench_fit_cycles`` as release 1.3 defines it still hold.
     - the locked bench's back-to-back pushes at 16 and 24 bins
       (``test=workload`` and the fullband case of ``test=limits``) on the
       grade's RTL through the sign-off bench
   * - DR-55
     - The plan kept the macro clock lead at 0.3 ns, the fast-corner floor,
       at the slow corner too. With an SRAM input hold of 0.78 ns at the
       layout's slews and about 0.37 ns from a register's clock to the pin,
       0.37 + 0.3 - 0.78 - 0.05 = -0.16 ns of hold slack at the slow corner
       on the address and data pins of all eight banks. The write budget was
       taken at that lead as well (5.8 ns instead of about 5.2 ns at release
       1.3's lead).
     - serious
     - the lead keeps the specification's floor of 0.6 ns slow and 0.3 ns
       fast, derived from the slow Liberty's hold at the layout's slews. The
       SRAM figures of the plan come from the slow Liberty (setup up to
       0.85 ns on the enables, negative on address and data), and the write
       budget is stated at release 1.3's lead.
     - sign-off hold at both corners on the grade, and the own clock check
       of the SRAM clock lead (at least 0.6 ns slow and 0.3 ns fast)
   * - DR-56
     - A grade patch that adds a stage between read and write and leaves an
       address pipeline one cycle off passes CI's flow through global
       placement, the equivalence proof (the netlist equals the patched RTL),
       the floorplan check and the early run. The mismatch with the model
       shows only in the full sign-off build.
     - serious
     - CI runs the grade's bench through the sign-off command
       (``--only lock,design,bench``), with mutants on the grade's own patch
       where it has one.
     - CI on every landing, with the grade's sign-off configuration
   * - DR-57
     - The die is release 1.3's, so upsizing and added registers raise the
       utilization, by about 0.24 points for each 1% of cell area. The
       floorplan check holds cells and macros between 0.44 and 0.50 of the
       core, and release 1.3 places at 0.478, so about 9% more cell area
       fails it.
     - minor
     - the area that timing fixes add stays within the band, and the grade's
       synthesized area at its freeze is recorded beside release 1.3's. A fix
       that needs more area is a recorded conflict, not a new outline.
     - the own floorplan check of the grade's layout (utilization 0.44 to
       0.50), and the grade's synthesized area beside release 1.3's

Speed grade after its first release run
----------------------------------------

The changes that closed the grade after its first release run (the plan's
paragraphs "Bench at 7.8125 ns" and "Rows and ports") were checked on trial
layouts before the release run. Four findings came up, each with its fix.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-58
     - The scan chains are stitched after the first global placement, and the
       placement that sets the places moves flops by up to a millimetre. A
       scan connection then ran 1.13 mm from the register file into bank 3's
       read register, whose clock lags the tree for the SRAM lead, and held
       the fast corner's hold to +0.008 ns.
     - serious
     - the grade stitches its chains again after the global placement that
       sets the places, in the same order, each from the flop nearest its
       scan_in pin to the one nearest its scan_out pin.
     - sign-off hold at both corners; the own scan-chain and shift checks
   * - DR-59
     - Cells put at the pins after the global placement are moved again by
       the detailed placements after the clock tree and after global routing,
       which make room for clock buffers and larger cells: 27 pins ended over
       60 um from their cell on a trial, up to 218 um.
     - serious
     - the cells at the pins are fixed and marked do-not-touch after the
       first detailed placement, so repair buffers the wires behind them.
     - ``make x128-port-cells`` (limit 60 um) on the final layout, with its
       case on release 1.3's layout
   * - DR-60
     - The repair after global routing passes every path above its margin on
       estimated wires at nominal capacitance, where sign-off times the routed
       wires with 1.12 times the capacitance at the slow corner. Control paths
       into the banks' clock gates, whose gates drove 80 to 160 fF at slews
       near 1 ns, passed the flow and missed at sign-off (-0.050 ns with no
       margin, -0.019 ns with 0.3 ns).
     - serious
     - the grade's repair works to a setup margin of 0.5 ns
       (``SETUP_SLACK_MARGIN``).
     - sign-off setup at the slow corner
   * - DR-61
     - Rows across the upper macro row invite cells into the gaps: the
       global and detailed placements, the taps and end caps and the fillers
       all fill rows, and rails on them would need straps whose vias block
       the gaps' vertical tracks.
     - minor
     - the segments are made after the taps, end caps and grid, outside the
       halos, and a hard placement blockage covers each gap.
     - sign-off grid, DRC and routing; the final DEF has no component in
       the band of the upper macro row (counted in the record)

