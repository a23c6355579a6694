Tracker port fix: trk_ready inside a loading tile, core_busy on a stray beat
============================================================================

Two faults of the tile loader were found at the ports of release 1.2's and
release 1.4's RTL, in code that every level shares. The loader decided the
next ``trk_ready`` without the beat that moves at the same edge: inside a tile
it closed the port whenever the port was open with 1,023 beats written,
whether or not the last beat moved, and opened it again in the next cycle.
With one idle cycle before the last beat, ``trk_ready`` then alternated every
cycle until that beat moved, and a tracker that offers a beat on every other
edge never had its last beat taken, so the tile never completed and BIST
could not be entered. The same cause closed the port for one cycle after a
tile start offered in the last beat's place and after a first beat taken in
the cycle in which ``bist_en`` rose. The loader's busy term also counted a
stray beat in the port register, which is dropped, so STATUS read
``core_busy`` after it.

Fix
---

``eco/tracker_rtl.patch`` changes ``swd_loader`` alone. The next
``trk_ready`` counts the beat that moves (``trk_valid & trk_ready``): a tile
start that moves keeps the port open, and inside a tile the port closes only
when the last beat moves. ``busy`` is ``inside_tile | tile_opens``. The make
rules apply the patch to a copy after each level's own patches, for the
two-lane part's revision 2, the four-lane part and the speed grade.

Bench
-----

``eco/tracker_tb.patch`` makes the stalls run go on, after its workload, with
four cases from a fresh power-on on the short case (two tiles, one push),
whose records are compared with the model's as in every run. A watcher checks
``trk_ready`` after every edge at which the bench's framing count says that a
tile is open.

1. Beats 0 to 1,022 back to back, two idle edges, then beat 1,023 offered and
   held; in the second tile, from beat 1,000 on, each beat offered for one
   edge and withdrawn at the next.
2. A tile start in the place of the last beat after 1,023 beats (one framing
   error, the new tile is the case's first).
3. A tile's first beat offered in the cycle in which ``bist_en`` rises, with
   ``trk_ready`` high; the tile is loaded whole and sends its record before
   ``bist_active`` rises, then BIST exits and the second tile follows.
4. Four stray beats on an idle core, each followed by four STATUS reads,
   which must read 0x10 in bits 5:0.

``+tracker_case=N`` runs one case alone. Each was run with the four-state
simulator on the fixed and on the unfixed RTL, on the two-lane bench (release
1.2's patches) and on the four-lane bench (release 1.3's), at 8.68 ns:

.. list-table::
   :header-rows: 1

   * - case
     - unfixed RTL, two lanes and four lanes
     - fixed RTL
   * - 1
     - "trk_ready low inside a loading tile, 1023 of its beats taken" (twice),
       "a tile's last beat after a gap was not taken at the first edge that
       offered it", then "beats offered on alternate edges: 2047 of 2048
       taken" after 8,192 edges
     - pass
   * - 2
     - "trk_ready low inside a loading tile, 1 of its beats taken"
     - pass
   * - 3
     - "trk_ready low inside a loading tile, 1 of its beats taken"
     - pass
   * - 4
     - "STATUS 00000012 after a stray beat on an idle core" in 9 of 16 reads
     - pass
   * - all four
     - the first three errors above, then the stall
     - "tracker port: 3 pushes, 5 framing errors, trk_ready low 0 times
       inside a tile", BENCH PASS

The stalls run's watchdog rises from 4,000 to 6,000 us for the added cases.

New layouts
-----------

Each level that is handed off was laid out again from its patched RTL, at 8
threads, in the working build folder; the release run
(``release_1.5.rst``) rebuilds the same files. "Before" is each level's last
release run (1.2's ECO, 1.3, 1.4), "after" the fixed layout's sign-off run
with ``--record`` (for ``swd_x4`` the figure checks with ``--record`` and
the release run's sign-off).

.. list-table::
   :header-rows: 1

   * - level
     - cells at synthesis
     - setup (func, slow)
     - hold (fast)
     - static drop VDD / VSS
     - power (workload, typical)
   * - ``swd_rev2`` before (release 1.2, ECO on 1.1)
     - 29,575
     - +0.881 ns
     - +0.047 ns
     - 0.065%
     - 20.51 mW
   * - ``swd_rev2`` after (the block's scripts)
     - 29,506
     - +0.499 ns
     - +0.072 ns
     - 0.054% / 0.068%
     - 20.11 mW
   * - ``swd_x4`` before (release 1.3)
     - 37,134
     - +0.804 ns
     - +0.059 ns
     - 0.117% / 0.132%
     - 34.12 mW
   * - ``swd_x4`` after (the grade's settings at 8.68 ns)
     - 37,138
     - +0.056 ns
     - +0.074 ns
     - 0.131% / 0.110%
     - 32.02 mW
   * - ``swd_x4_128`` before (release 1.4)
     - 37,449
     - +0.401 ns
     - +0.069 ns
     - 0.104% / 0.090%
     - 35.88 mW
   * - ``swd_x4_128`` after
     - 37,441
     - +0.117 ns
     - +0.017 ns
     - 0.133% / 0.101%
     - 35.84 mW

The slack moved with the new placements and stays positive at every corner
and mode. The worst setup path of the grade now runs from
``u_loader/beat_tile_start`` into bank 6's address register, and its worst
hold (+0.017 ns, fast) from ``u_bist/port_data[28]`` into bank 5's BIST stage;
the two-lane part's worst setup is inside the fit
(``u_fit/instruction[7]`` into ``u_fit/registers[12][2]``). Mutants: 28 of 30
and 17 of 20 on the two-lane RTL, 27 of 30 and 17 of 20 on the four-lane RTL,
with the survivors of releases 1.2 and 1.3 (``mutants.rst``); the one mutant
drawn in the loader (``beat_valid`` inverted) is caught.

First layout of the grade: scan order and equivalence
------------------------------------------------------

The first fixed layout of the grade stopped in the port cell script: the
fixed netlist's ``scan_en`` loads more than one cell, so the script inserted
its buffer, and the inserting command's return value (the timer's instance)
could not join the region at the pin (``tools/README.rst`` quotes the
router's message). ``x4_128/port_buffers.tcl`` now inserts such buffers
first (``scan_en`` and ``test_mode`` on the grade, ``test_mode`` on the
four-lane part), and the port cell script finds them by query.

The layout that followed failed sign-off's ``equiv``::

    FAIL  equiv        5 of 6 items passed, 830 s
            fail registers: 37 of 6275 registers' next states differ from the
            synthesised netlist: g_bank[1].u_bank.g_stage.u_bist_stage.bist_address[7],
            u_ctrl.frame_errors[0], u_ctrl.frame_errors[10], ... and 32 more

and the equivalence proof found the placed netlist unequal to the RTL, with
``rebuffer5096`` among its suspects. That buffer, put in by the timing-driven
placement, drove a frame error counter bit's increment and status snapshot
bit and the output buffer of ``scan_out[4]``. Release 1.4's scan order walks
back from each ``scan_out`` pin through every buffer to find the pin that
takes the chain's last Q, so it moved that buffer's input, and with it the
counter's logic, to the new chain end (``u_fit/sums[19][7]``). In release
1.4's layout the buffers before the scan outputs drove nothing else, so the
fault did not show. ``x4_128/scan_restitch.tcl`` stops the walk at a net with
any other load. After it the placed netlist is proved equal to the RTL, the
flow's routed worst slack rose from -0.03 to +0.31 ns, and sign-off passes.

First layout of the four-lane part: channel crossings
-----------------------------------------------------

The first fixed layout of ``swd_x4``, with release 1.3's settings, passed
sign-off (setup +0.248 ns, hold +0.057 ns), but CI's crossing check failed::

    FAIL crossings register to register: 2 of 90 long nets have a driver or load that is no register
      _0493_   412.0 um  y 534.9..946.9  3 loads  from u_peak/push_end$_DFF_PN0_ (sg13g2_sdfrbpq_1 Q)  to u_peak/_2904_ (sg13g2_nor4_1 B)
      net5511   412.0 um  y 345.9..757.9  driver  from u_fit/_09266_ (sg13g2_nand2_1 Y)  to -

Release 1.3's settings hold the channel rule by the placer's choice alone (its
record lists other layouts of the netlist with up to 86 such nets), and the
fit spread from 338 to 1,487 um in y. Its tracker inputs' buffers also stood
up to 1.24 mm from their pins, which moved the timing models by up to 69 ps
against flat timing. The grade holds the rule by unit regions on the same
die, macros and pins, so the four-lane part now lays out with the grade's
settings at 8.68 ns (``x4/tracker.mk``). On that layout 0 of 82 long nets
have an end off a register, every pin's first or last cell stands within
60 um, the placed netlist is proved equal to the RTL and the flow's routed
worst slack is +0.55 ns.

Views
-----

``make views`` on each working layout against its recorded sign-off run:
the two-lane part's ``bist_din[0]`` differs from flat timing by 40 ps (setup)
and 38 ps (hold) at the slow corner, over its listed 35 ps, because 0.88 mm of
wire runs from its north pin down a macro gap to its input buffer; it is
listed at 45 ps in ``scripts/model_differences.tsv``. On the first fixed layout
of the four-lane part the tracker inputs differed by up to 69 ps, over the
locked list's 30 ps, because their buffers stood up to 1.24 mm from the pins;
the layout that replaced it places them at the pins, and its views pass
against the locked list (within 5.2 ps on every port group). The grade's pass
against its own (within 4.1 ps). The release run's views are in
``release_1.5.rst``.

Not run here: the own checks of the four-lane part and the grade, and the
assertion runs, which the release run makes.
