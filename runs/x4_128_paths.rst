Speed grade swd_x4_128: near-critical paths of release 1.3
==========================================================

The speed grade closes the four-lane part at 7.8125 ns. We started from
release 1.3's own sign-off of ``swd_x4`` (functional mode, slow corner,
1.08 V and 125 C) and listed every endpoint with setup slack below +1.38 ns
at 8.68 ns. On the same layout each of them would keep less than 0.5 ns at
7.8125 ns. The sign-off run read the release layout, DEF sha256
``170dbbdadcaba8d260771af36199a4f327d04dad51445197aa042d33ff171cf7``, and
gave::

    setup/func/slow_1p08V_125C  pass  0.80437 ns (at least 0), u_ctrl/pass[0]$_DFFE_PN1P_/Q to g_bank[6].u_bank/pin_address[1]$_DFFE_PP_/D

Note that the run's folder holds the DEF as the sign-off command wrote it
back from that layout (sha256 ``f757aed7...``). It differs from the build's
DEF only in the header line and the order of the region groups.

How it was run
--------------

``scripts/path_list.tcl`` reads the LEFs, the two slow Liberty files, the
run's DEF and its slow SPEF. It then reads ``constraints/swd_func.sdc``
(sha256 ``41936e87...``, as sign-off recorded it) with the tree marked as
built, and sets every clock propagated. The parasitics come first because
the port budgets are measured from the tree's mean arrival while the
constraints are read. The script writes the worst path of each endpoint
below the limit as one line of a table, and ``scripts/path_list.py`` groups
that table by unit and by cause::

    PLATFORM=/opt/orfs/flow/platforms/ihp-sg13g2
    SRAM=/opt/pdk/ihp-sg13g2/libs.ref/sg13g2_sram
    RUN=/var/cache/swd-b16/x4_slack
    PATHS_LEFS="$PLATFORM/lef/sg13g2_tech.lef $PLATFORM/lef/sg13g2_stdcell.lef $SRAM/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef" \
    PATHS_LIBS="$PLATFORM/lib/sg13g2_stdcell_slow_1p08V_125C.lib $SRAM/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib" \
    PATHS_DEF=$RUN/layout/final.def PATHS_SPEF=$RUN/parasitics/slow_1p08V_125C.spef \
    PATHS_SDC=constraints/swd_func.sdc PATHS_SLACK_LIMIT=1.38 PATHS_OUT=paths_slow.tsv \
    openroad -no_splash -exit -threads 4 scripts/path_list.tcl
    python3 scripts/path_list.py paths_slow.tsv

The timing run takes 45 s with four threads and 0.6 GB. It prints::

    PATHS: 774 drivers without parasitics and 0 with part, none on a listed path
    PATHS: 379 endpoints with setup slack below 1.38 ns, worst 0.80437 ns

The 774 drivers are the 726 outputs of the spare cells and 48 tie cells. The
script stops if any other driver without parasitics lies on a listed path.
The worst slack is sign-off's. We compared the list with sign-off's own
table of endpoint slacks. Both hold the same 379 endpoints with the same
startpoints, and no slack differs by more than 0.000005 ns. On every path the
launch latency, cell delays and net delays add up to the arrival within
0.00001 ns.

Causes
------

Every path gets the first cause whose rule holds:

- SRAM access: the path starts or ends at a macro pin.
- Clock: the capture clock arrives more than 0.2 ns before the launch clock.
  The arrivals are taken midway between early and late, so that the derate
  is left out.
- Wire: nets take more than 35% of the data path, or one net more than
  0.3 ns, or slow stages take more than 20% of the path and the slowest of
  them drives a net whose pins span more than 500 um (half perimeter).
- Driver: slow stages take more than 20% of the path, and the slowest of
  them drives a shorter net.
- Logic depth: more than 20 logic cells. Buffers and inverters are not
  counted.

A slow stage has an output transition above 0.6 ns, or a load above 60 fF
for each unit of the master's drive (``_1`` is one unit). The share of the
slow stages separates the groups clearly: it is 26% to 61% on the wire and
driver paths and at most 11% on all the others.

.. list-table:: Endpoints below +1.38 ns at 8.68 ns (count, worst slack in ns)
   :header-rows: 1

   * - start > end
     - clock
     - wire
     - driver
     - logic depth
     - all
   * - ``u_ctrl`` > ``g_bank[6]``
     -
     -
     - 1 (+0.804)
     -
     - 1 (+0.804)
   * - ``u_network`` > ``u_fft``
     -
     - 30 (+0.871)
     - 20 (+0.878)
     -
     - 50 (+0.871)
   * - ``u_fft``
     -
     -
     -
     - 30 (+0.940)
     - 30 (+0.940)
   * - ``u_ctrl`` > ``g_bank[2]``
     -
     -
     - 3 (+1.068)
     -
     - 3 (+1.068)
   * - ``u_fit``
     -
     -
     - 4 (+1.104)
     - 244 (+1.075)
     - 248 (+1.075)
   * - ``u_ctrl``
     -
     -
     -
     - 30 (+1.077)
     - 30 (+1.077)
   * - ``u_peak``
     -
     -
     -
     - 6 (+1.117)
     - 6 (+1.117)
   * - ``u_network``
     -
     -
     - 3 (+1.136)
     -
     - 3 (+1.136)
   * - ``u_core_reset`` > ``u_fit_clock_gate``
     - 1 (+1.145)
     -
     -
     -
     - 1 (+1.145)
   * - ``u_network`` > ``u_peak``
     -
     -
     -
     - 4 (+1.181)
     - 4 (+1.181)
   * - ``u_loader`` > ``g_bank[0]``
     - 1 (+1.272)
     -
     -
     -
     - 1 (+1.272)
   * - ``u_ctrl`` > ``g_bank[7]``
     -
     -
     - 2 (+1.293)
     -
     - 2 (+1.293)
   * - all
     - 2 (+1.145)
     - 30 (+0.871)
     - 33 (+0.804)
     - 314 (+0.940)
     - 379 (+0.804)

No listed path starts or ends at a macro. The worst SRAM read in sign-off's
table (``g_bank[1]`` ``A_DOUT[27]`` into ``read_data[27]``) has +1.737 ns,
which is +0.870 ns at 7.8125 ns. Every path in the list runs from
``clk_core`` to ``clk_core``, so its slack at 7.8125 ns is 0.8675 ns less.
On this layout only the address of bank 6 would fail there (-0.063 ns), and
22 endpoints would keep less than 0.2 ns.

Worst paths
-----------

.. list-table:: Worst path of each group
   :header-rows: 1

   * - slack at 8.68 / 7.8125 ns
     - path
     - cause and figures
   * - +0.804 / -0.063
     - ``u_ctrl/pass[0]`` to ``g_bank[6].u_bank/pin_address[1]``
     - driver: 13 logic cells (five XNORs), ``o21ai_1`` 1.317 ns with 85 fF
       over 267 um and 1.30 ns out, then ``a21oi_2`` 1.29 ns with 171 fF
       over 849 um and 1.03 ns out
   * - +0.871 / +0.003
     - ``u_network/lane_bank[6]`` to ``u_fft/g_four_lanes.shift_real[1][8]``
     - wire: ``inv_2`` 1.435 ns with 325 fF over 1,167 um, ``buf_2`` 0.79 ns
       with 341 fF, nets 0.518 ns
   * - +0.878 / +0.011
     - ``u_network/lane_bank[6]`` to ``u_fft/g_four_lanes.shift_real[1][1]``
     - driver: ``nand4_1`` 1.439 ns with 93 fF over 368 um and 1.67 ns out
   * - +0.940 / +0.072
     - ``u_fft/g_four_lanes.butterfly_twiddle_real[1][1]`` to
       ``g_multiplier[1]`` ``product_real[26]``
     - logic depth: 32 logic cells, no stage above 0.51 ns, nets 0.030 ns
   * - +1.075 / +0.208
     - ``u_fit/u_multiplier.operand_b[19]`` to ``high_product[46]``
     - logic depth: 29 logic cells, nets 0.038 ns
   * - +1.077 / +0.209
     - ``u_ctrl/saturations[0]`` to ``saturations[5]``
     - logic depth: 28 logic cells, nets 0.055 ns
   * - +1.104 / +0.236
     - ``u_fit/state[1]`` to ``u_fit/u_divider.divisor_held[29]``
     - driver: ``a22oi_1`` 1.399 ns with 97 fF over 405 um and 1.31 ns out
   * - +1.136 / +0.268
     - ``u_network/peak_stage_bank[8]`` to ``u_network/peak_data[22]``
     - driver: ``nand3_1`` 1.363 ns with 115 fF and 1.55 ns out, then
       ``buf_1`` with 242 fF over 910 um
   * - +1.145 / +0.277
     - ``u_core_reset.synced`` to ``u_fit_clock_gate.u_cell/GATE``
     - clock: launch at 1.723 ns, the gate's clock at 0.419 ns, skew
       -1.199 ns, 18 buffers of the reset's tree
   * - +1.272 / +0.404
     - ``u_loader/beat_tile_start`` to ``g_bank[0].u_bank/u_clock_gate.u_cell/GATE``
     - clock: skew -0.998 ns, 13 logic cells

The worst path as the list prints it::

    1 +0.804 ns (-0.063 at 7.8125) u_ctrl/pass[0]$_DFFE_PN1P_/Q > g_bank[6].u_bank/pin_address[1]$_DFFE_PP_/D
      cause driver; 19 cells, 13 of them logic; cells 7.785 ns, nets 0.115 ns; clock 1.683 launch, 2.285 capture, skew +0.802
      worst stage u_network/_4441_ (sg13g2_o21ai_1) 1.317 ns, 1.303 ns out, 85.1 fF over 267 um; worst net _1835_ 0.066 ns, fanout 1, 171.2 fF

Causes and fixes
----------------

Bank addresses (``u_ctrl`` > ``g_bank[6]``, ``[2]`` and ``[7]``, six
endpoints, driver). The pass count goes through the network's address
permutation. The path's stages stand on the middle line of the channel (y
about 600 um) at x 390 to 700 um, and the pin registers of bank 6 stand
beside the south row at x 1,190 um (y 238 um). Two small gates carry the
address most of the way. The bank's own registers are clocked behind the
macro clock lead, so the capture clock arrives 0.80 ns after the launch clock
(0.60 ns with the derates), and the same path carries a hold buffer at the
bank (0.32 ns). The fix is sizing and buffering of the last two stages (an x4
driver, or a buffer where the wire leaves the middle line) and a unit region
that keeps each bank's select in its own column. No register is needed,
since logic depth is not the cause. The lead stays at 1.3's 0.9 ns, but the
grade's tree is rebuilt, so this skew must be measured again on its layout.

Lane select into the butterfly's pre-shift (``u_network`` > ``u_fft``, 50
endpoints, 30 wire and 20 driver). The lane select registers
(``lane_bank[1]``, ``[4]``, ``[6]``, ``[9]`` and ``[10]``) stand at x 930 to
965 um, and the pre-shift registers at x 1,160 to 1,640 um. Part of the
select decode was placed at x 1,773 um, east of all of them. Repeaters of
size 2 drive 267 to 341 fF over 1,010 to 1,170 um, and ``nand3_1`` and
``nand4_1`` gates give transitions of up to 1.67 ns. The fix is placement first: the butterfly's position in the
channel and a region for the network's lane select beside it. Sizing of the
repeaters and of the wide NAND gates follows. This group is at +0.003 ns at
7.8125 ns, so it needs the most margin after the bank address.

FFT twiddle products (``u_fft``, 30 endpoints, 27 to 37 logic cells). The
products from the twiddle registers to the multiplier outputs are deep and
short, with nets of 0.03 ns. We restructure the product inside the cycle
first. A register in the multiplier is allowed here, because logic depth is
the cause. The latency from read address to write is 10 at four lanes, and
11 keeps the tile at 4,168 cycles. The limit stays 12.

Fit (``u_fit``, 248 endpoints, 244 logic depth and 4 driver). These are
three families:

- The ALU write-back, from ``instruction[6]`` and ``instruction[1]`` into
  ``registers`` (171 endpoints): operand select, 33-bit add, saturation and the ``ADDMAX``
  compare in one cycle. Its operand select (``or2_2``) drives 183 fF over
  555 um for 0.51 ns.
- The divider and root iterations, from ``remainder`` and ``shift`` to
  ``remainder`` (51 endpoints).
- The 32 x 16 multiplier, from ``operand_b`` and ``phase`` to the product
  halves (22 endpoints).

The fit's cycle count is part of what the part promises, so no stage may be
added. The fix is restructuring inside the cycle: for example, selects
decoded when the instruction is fetched, the ``ADDMAX`` compare taken beside
the saturation, and faster remainder updates. Sizing of the select drivers
and of the ``a22oi_1`` into ``divisor_held`` (the four driver paths) comes
with it. The fit was the worst path of the derivative's unit-region
layout (+0.645 ns, ``u_fit/instruction[0]`` to ``registers[10][24]``), which
came before the change of the channel crossings, and it is +1.075 ns here.
Its margin moves with where the placer puts it, so the grade gives the fit a
region of its own. That region must stay in the channel, because a fence in
the north region stops sign-off's placement check (see the record of the
derivative's channel crossings).

Sequencer saturation counts (``u_ctrl``, 30 endpoints, 28 logic cells, from
``saturations[0]``). We restructure the count's add and compare. A register
is acceptable only where the count's extra cycle cannot be seen at the
status register, and the bench must show that.

Peak search (``u_peak`` and ``u_network`` > ``u_peak``, 10 endpoints, 22 to
39 logic cells). The squares, the power sum and the fraction divider are
deep. Restructuring comes first. The search uses about 810 of its 1,024
cycles a tile, so it has room for a stage, but the bench's tile figures must
confirm that.

Network peak data (``u_network``, 3 endpoints, driver). A ``nand3_1`` and a
``buf_1`` drive 115 fF and 242 fF over 910 um. We size them up and place
the peak data registers toward the search.

Clock gate enables (2 endpoints, clock). The enables of the fit's gate and of
bank 0's gate are checked against the gate's own clock pin near the root,
about 1.0 to 1.2 ns ahead of the launching register. Sizing cannot recover
that. The fix is in the tree: launch the enable from a register on the
gate's own branch ahead of the gate, or move the gate further down the tree.

What was not checked
--------------------

- Only setup in functional mode at the slow corner was listed. Hold, the
  fast and typical corners and the shift mode were not.
- The figures at 7.8125 ns move the clock edge on 1.3's layout. The grade's
  own tree, repair and routing will differ.
- The fixes above are proposals for the grade; the grade's layout that
  followed is in the section below and in ``x4_128_floorplan.rst``.
- The cause rules are ours. Their thresholds decide the split between wire
  and driver within the lane-select group.
- The list is sensitive to the limit. 301 more endpoints lie between +1.38
  and +1.60 ns.

After
-----

The same scripts on the grade's own sign-off (layout DEF sha256
``7ecbedb8...``, commit 9755a8e, ``signoff run
signoff/swd_x4_128.toml --only slack,electrical``), now at 7.8125 ns with
the limit at +0.5 ns::

    PATHS: 135 endpoints with setup slack below 0.5 ns, worst 0.27299 ns

.. list-table:: Grade at 7.8125 ns, endpoints below +0.5 ns
   :header-rows: 1

   * - start > end
     - clock
     - wire
     - logic depth
     - other
     - all
   * - ``u_ctrl`` > ``g_bank[7]``
     -
     - 1 (+0.443)
     -
     - 3 (+0.273)
     - 4 (+0.273)
   * - ``u_ctrl`` > ``g_bank[3]``
     -
     - 1 (+0.298)
     -
     -
     - 1 (+0.298)
   * - ``u_fit``
     - 2 (+0.358)
     -
     - 122 (+0.320)
     -
     - 124 (+0.320)
   * - ``u_fft``
     -
     -
     - 6 (+0.357)
     -
     - 6 (+0.357)

No endpoint misses, and none has less than +0.27 ns. No RTL change was
made, so no register was added and the fit's cycle count, the tile period
and the read-to-write latency are release 1.3's. Against the list above:

- The bank 6 address and the lane selects into the butterfly's pre-shift
  (51 endpoints at release 1.3) are above +0.5 ns. The sequencer now stands
  in a band right above the select band and the engine right below it, and
  the network logic that feeds a bank's own logic moved into the band, so
  the long wires of those paths are gone.
- The sequencer's pass count into the write data of banks 7 and 3 is now
  the worst path (+0.273 ns): 14 logic cells, and a ``buf_1`` that drives
  150 to 160 fF over about 1 mm to the bank row. It met without a change.
- The fit's register file writes (122 endpoints, +0.320 ns) are logic
  depth, 24 to 25 logic cells from the instruction register. Repair closed
  them by sizing and by rebuilding cones inside the cycle; no stage was
  added.
- The engine's multipliers keep 6 endpoints below +0.5 ns (+0.357 ns).
- The peak search's gated clock enables, which missed by 0.245 ns on an
  early layout of the grade (``x4_128_floorplan.rst``), are above +0.5 ns
  since the search has a region of its own.
