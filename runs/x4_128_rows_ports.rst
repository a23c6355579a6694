Speed grade: the bench at 7.8125 ns, rows across the upper macro row, cells at the pins
======================================================================================

The grade ``swd_x4_128`` had six open rows after release 1.4's first run
(``x4_128_open_rows.rst``): four on the locked bench's status test and the
sign-off placement check's ``tool:`` row. The locked limits then took the
grade's own bench patch (``x4_128/tb.patch``), and the plan's section "Speed
grade ``swd_x4_128``" asked for rows at every height across the upper macro
row, and for the first buffer of every input and the last driver of every
output beside its pin. This record gives the runs that decided each change,
with the figures before and after. "Before" is the release run's layout of
release 1.4 (DEF 7ecbedb8f4689eb2..., GDS e7a9f9457a9739f1...). "After" is
the working build of commit 5107175, which is the layout that the release
run rebuilds (DEF 827455a3d4e21709..., GDS 34f60d44fe5fca13...), unless a
trial is named.

The bench at 7.8125 ns
----------------------

The grade's sources now apply ``x4_128/tb.patch`` after the four-lane part's
patches (``X128_PATCHES`` in ``tools/x4_128.mk``). The patch takes the core
and register periods as the simulator runs them (twice the half period
rounded to 1 ps) and gives the status test a 40,000 us watchdog; the
four-lane part's bench and ``x4/tb.patch`` are unchanged. A sign-off run of
the bench groups on the grade's RTL and on the netlists of release 1.4's
first layout (``signoff run -j 8 signoff/swd_x4_128.toml --only
lock,design,bench,coverage,mutants,gatesim``, working tree at 12f1804 with
the patch applied, 45 min)::

    PASS  lock         3 of 3 items passed, 1 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  bench        16 of 16 items passed, 119 s
    PASS  coverage     3 of 3 items passed, 149 s
    PASS  gatesim      24 of 24 items passed, 1084 s
    PASS  mutants      2 of 2 items passed, 1324 s
    figures: bench_tile_cycles=4168 bench_fit_cycles=25609 bench_bank_stalls=0 bench_lanes=4

Mutants: 27 of 30 caught (90%, at least 85) and 17 of 20 in the control
draw (85%, at least 70), as at 8.68 ns. The six survivors are those listed
in ``mutants.rst`` for release 1.3: the status crossing's comparison stuck
true (``swd_handshake.sv:107``, power only, measured by the idle-power
check), the register file's core-reset synchronizer's second stage never
reset (``swd_reset_sync.sv:12``, no port shows it), the fit's sum-index bound
stuck true (``swd_fit.sv:161``, the bin check guards it), a bank request stuck
on (``swd_network.sv:262``, power only), bank 1's request stuck on in its
``A_MEN`` term (``swd_sram.sv:86``, caught by the bench run with the design's
assertions, ``make x128-assertions``, through ``bist_switch_quiet``), and bank
7's BIST term of its clock enable stuck off (``swd_sram.sv:49``, the BIST
enable covers it). The bench is locked, so none of them gets a new test in
the sign-off bench.

The four pending rows on the status test were removed (5da110d), and the
stand-ins went with them (5107175): the status test at 7.75 and 7.84 ns on
the RTL (``make x128-status``) and on the layout's netlist (the own checks'
``status`` step), and the probe's patch and rules. ``make
x128-clock-reproduction`` stays as the short case of the fault that the patch
corrects.

Rows across the upper macro row
-------------------------------

``x4_128/gap_rows.tcl`` (sourced at the end of the grade's unit regions,
that is after the taps, end caps and grid) puts a row segment at each of the
57 row heights across the upper macro row and its halos, in each of the five
gaps beside and between the macros, outside the halos, and a hard placement
blockage over each gap's span. Rows then stand at all 340 heights from the
lowest row to the highest; the DEF has 568 rows (release 1.3's 283 and 285
segments). No cell, tap, end cap, filler or Metal1 rail is on the segments:
the final DEF has no component whose origin lies between the channel's top
row and the north region's first row, the grid was drawn before the segments
existed, and the sign-off ``grid`` and ``drc`` checks pass.

Judged at placement and then on the routed layout:

.. list-table::
   :header-rows: 1

   * - check
     - before (283 rows)
     - after (568 rows, 340 heights)
   * - sign-off placement check
     - stops without a verdict (``vector::_M_range_check: __n (which is 336)
       >= this->size() (which is 285)``)
     - ``PASS  placement    3 of 3 items passed`` (first trial, and the
       record run of the final layout)
   * - router's ``check_placement`` with the regions (``make x128-placement``)
     - PASS
     - PASS
   * - outline against release 1.3 (``make x128-outline``)
     - PASS (283 rows)
     - PASS with the 285 segments within 1.3's row extent
       (``--rows-added 285``); die, macros and pins as 1.3
   * - DRC, LVS, timing
     - pass
     - pass (record run below)

The attempt is kept and the ``tool:`` row is removed from
``signoff/pending``. The short case stays (``make x128-fence-reproduction``),
now on release 1.3's layout, whose rows stop at the upper macro row as the
grade's did; it gives the same six verdicts as before.

Cells at the pins
-----------------

After the global placement that sets the places, ``x4_128/port_cells.tcl``
finds by query the first cell behind every input (the one buffer that its net
loads) and the driver of every output, and puts it at its pin; ``test_mode``,
whose net loaded three clock muxes directly, gets a buffer of its own. Each
joins the unit region at its pin, so that the detailed placement keeps it in
the rows beside the pin. After the detailed placement
``x4_128/placed.tcl`` fixes these cells and keeps them from repair: on a
trial without that step the clock tree's detailed placement moved 27 of them
up to 218 um away. ``scripts/port_cells.py`` measures the distance from each
pin to the farthest cell on an input's net or to an output's driver
(``make x128-port-cells``, limit 60 um; ``make x128-port-cells-case`` passes
only if the same check fails on release 1.3's layout)::

    before: PORT CELLS FAIL: 248 of 280 pins have a cell farther than 60.0 um; farthest 1474.6 um (bist_dout[24], output4812)
    after:  PORT CELLS PASS: 0 of 280 pins have a cell farther than 60.0 um; farthest 46.5 um (bist_din[15], input4676)

The clock pins count too: their root buffers stand under them.

Scan chains and the fast corner's hold
--------------------------------------

Release 1.4's first layout held the fast corner's hold to +0.008 ns on one
path: ``u_regs/u_config.shadow[77]`` to the scan input of
``g_bank[3].u_bank/read_data[19]``, whose clock lags the tree for the SRAM
lead. The chains were stitched after the first global placement, and the
placement that followed moved the register file's flop to (647, 941) um,
1.13 mm from the read register at (1781, 998) um; the repair had buffered the
wire for setup, and its short delay left 8 ps above the lagging clock's
hold.

``x4_128/scan_order.tcl`` therefore stitches the chains again after the
global placement that sets the places, in the same order (bands 30 um high,
west to east and back from the north edge, cut into equal chains), taking out
the 75 buffers and inverters that the timing-driven placement had put on the
old scan connections. Each chain starts at the flop nearest its ``scan_in``
pin and ends at the one nearest its ``scan_out`` pin (neither a register of
an SRAM pin nor a synchronizer's first stage)::

    Scan order: chain 0, 814 flops on clk_core, ... (20 um from scan_in) to ... (25 um from scan_out)
    ...
    Scan order: chain 6, 815 flops on clk_core, ... (114 um from scan_in) to ... (117 um from scan_out)
    Scan order: chain 7, 566 flops on clk_reg, from u_regs/reg_rdata\[24\]$_DFF_PN0_ (616 um from scan_in) to u_regs/u_config.transfer\[22\]$_DFF_PN0_ (626 um from scan_out)

Chains of 814 to 815 flops on ``clk_core`` and 566 on ``clk_reg``, as before.
No ``clk_reg`` flop stands nearer the scan pins than 616 um (the register
port's flops stand at the west end of the north edge), so chain 7's first and
last flops are that far; the port cells at the pins drive those wires.

After: the read register's scan input comes from its neighbour
``read_data[20]`` (3 um away), and 31 of bank 3's 32 read registers take
their scan data from a flop within 27 um. The one left is the register that
follows its chain's first flop beside the scan pins (``u_fit/instruction[13]``,
1.23 mm), whose long wire holds comfortably. The fast corner's worst hold is
now +0.069 ns, on ``u_regs/u_pending_reset.synced`` to
``u_regs/u_status.shadow[97]`` (both modes), and no hold margin was added.

Setup margin of the repair
--------------------------

The new chains and places moved the slow corner's worst paths, and two
trials missed setup at sign-off while the flow passed them. The repair after
global routing works only on paths whose slack on its estimated wires is
below its margin, and both the repair and the flow's routed timing use
nominal capacitance and the flow's own constraints, where sign-off times the
routed wires with 1.12 times the nominal capacitance at the slow corner. The
paths that missed are control paths into the banks' clock gates, whose gates
drove 80 to 160 fF at slews near 1 ns (the same kind of path as release
1.3's worst, the address of bank 6):

.. list-table::
   :header-rows: 1

   * - layout
     - repair margin
     - flow's routed worst slack
     - sign-off setup (func, slow)
   * - release 1.4's first layout
     - 0
     - +0.29 ns
     - +0.273 ns
   * - trial a (chains unbalanced, port cells free)
     - 0
     - +0.13 ns
     - -0.099 ns (``u_fit/instruction[5]`` into the fit's registers)
   * - trial b (port cells in their regions)
     - 0
     - +0.34 ns
     - -0.050 ns (``u_ctrl/engine_state[0]`` into bank 3's clock gate)
   * - trial c (4 threads)
     - 0.3 ns
     - +0.36 ns
     - +0.210 ns
   * - trial d (8 threads, port cells fixed)
     - 0.3 ns
     - +0.19 ns
     - -0.019 ns (``u_ctrl/pass[0]`` into bank 6's clock gate)
   * - final (8 threads)
     - 0.5 ns
     - +0.18 ns
     - +0.401 ns (inside the FFT's multiplier 2)

``SETUP_SLACK_MARGIN = 0.5`` in ``x4_128/config.mk``. The final layout's
timing at sign-off, functional mode (shift mode's hold is the same):

.. list-table::
   :header-rows: 1

   * - corner
     - setup before
     - setup after
     - hold before
     - hold after
   * - slow
     - +0.273
     - +0.401
     - +0.099
     - +0.216
   * - typical
     - +1.767
     - +1.841
     - +0.059
     - +0.150
   * - fast
     - +2.330
     - +2.369
     - +0.008
     - +0.069

Model differences
-----------------

The hand-off views of the final layout (``make views
VIEWS_BUILD=build/swd_x4_128`` on the working build of 2b20ba5, after the
record run below) compare the timing models with flat timing of the layout,
port group by port group, with a tolerance of 10 ps::

    corner group          check                worst (ps)  port                   outside
    slow   BIST           clock-to-output max        +4.0  bist_dout[3]           0
    slow   BIST           clock-to-output min        +3.3  bist_dout[3]           0
    slow   BIST           hold                       -3.3  bist_bm[15]            0
    slow   BIST           setup                      +2.8  bist_bm[29]            0
    slow   register port  clock-to-output max        +1.9  reg_rdata[8]           0
    slow   register port  clock-to-output min        +1.2  reg_rdata[8]           0
    slow   register port  hold                       -1.5  reg_addr[2]            0
    slow   register port  setup                      +1.3  reg_addr[7]            0
    slow   resets         setup                   +2034.3  rst_core_n             2
    slow   results        clock-to-output max        +3.7  res_data[12]           0
    slow   results        clock-to-output min        +2.7  res_data[11]           0
    slow   results        hold                       -2.3  res_ready              0
    slow   results        setup                      +2.1  res_ready              0
    slow   scan           clock-to-output max        +3.8  scan_out[2]            0
    slow   scan           clock-to-output min        +2.4  scan_out[4]            0
    slow   scan           hold                       -2.3  scan_in[6]             0
    slow   scan           setup                      +2.0  scan_in[0]             0
    slow   tracker        clock-to-output max        +2.2  trk_ready              0
    slow   tracker        clock-to-output min        +1.8  trk_ready              0
    slow   tracker        hold                       -2.4  trk_data[1]            0
    slow   tracker        setup                      +2.2  trk_data[1]            0
    fast   BIST           clock-to-output max        +2.0  bist_dout[4]           0
    fast   BIST           clock-to-output min        +1.6  bist_dout[20]          0
    fast   BIST           hold                       -1.6  bist_bm[29]            0
    fast   BIST           setup                      +1.8  bist_din[27]           0
    fast   register port  clock-to-output max        +1.6  reg_ack                0
    fast   register port  clock-to-output min        +1.2  reg_rdata[25]          0
    fast   register port  hold                       -1.1  reg_wdata[6]           0
    fast   register port  setup                      +1.0  reg_wdata[28]          0
    fast   resets         setup                    +864.8  rst_core_n             2
    fast   results        clock-to-output max        +1.8  res_data[17]           0
    fast   results        clock-to-output min        +1.3  res_data[8]            0
    fast   results        hold                       -1.3  res_ready              0
    fast   results        setup                      +1.1  res_ready              0
    fast   scan           clock-to-output max        +2.2  scan_out[3]            0
    fast   scan           clock-to-output min        +1.8  scan_out[6]            0
    fast   scan           hold                       -1.6  scan_in[1]             0
    fast   scan           setup                      +1.4  scan_in[0]             0
    fast   tracker        clock-to-output max        +1.3  trk_ready              0
    fast   tracker        clock-to-output min        +0.9  trk_ready              0
    fast   tracker        hold                       -1.4  trk_data[26]           0
    fast   tracker        setup                      +1.2  trk_data[26]           0
    MODEL CHECK PASS: 0 arcs outside 10 ps and not listed as known
    VIEWS CHECKS: 0 of 6 failed

Before, the grade's list (``x4_128/model_differences.tsv``) held 25 rows:
bounds of 20 to 100 ps on the BIST, scan, register-port, tracker and
``res_ready`` inputs for the wire between the pin and a distant first buffer
(up to 77 ps measured at the slow corner on release 1.4's first layout), and
the reset row. After, with every pin's first cell within 46.5 um, no pin
group differs by more than 4.0 ps, and the list keeps only the reset row,
whose cause is not a wire: flat timing bounds the reset by ``set_max_delay
-ignore_clock_latency``, the model by a recovery check at the clock pin, which
adds the tree's latency (up to +2,034 ps slow and +865 ps fast, bound 2,500
ps). The model check passes against the cut list (194af7f). The models'
input pin loads are now 3.4 to 10.0 fF on every data input at the slow
corner, 18.2 fF on ``scan_en`` (a large buffer at the pin drives its tree),
19.7 fF on ``clk_core`` and 11.4 fF on ``clk_reg``.

Sign-off, own checks and other checks of the final layout
---------------------------------------------------------

A whole sign-off run of the working build of a798368 with ``--record``
(``signoff run -j 8 signoff/swd_x4_128.toml --record``, 62 min beside other
runs) wrote the grade's figures to ``signoff.csv`` (2b20ba5)::

    PASS  placement    3 of 3 items passed, 371 s
    PASS  slack        39 of 39 items passed, 440 s
    PASS  lvs          10 of 10 items passed, 1054 s
    PASS  power        4 of 4 items passed, 1069 s
    PASS  ir           2 of 2 items passed, 1323 s
    PASS  gatesim      24 of 24 items passed, 2701 s
    PASS  mutants      2 of 2 items passed, 3046 s
    PASS  drc          3 of 3 items passed, 3701 s
    SIGNOFF PASS swd_x4_128: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Own checks of the same build (``make own-checks-x128``)::

    LAYOUT CHECK PASS: 10 of 10 items
    SCAN CHAINS PASS: 6267 of 6267 scan flops on 8 chains, lengths 814 814 815 814 815 814 815 566, 66 spare flops off the chains
    SCAN SHIFT PASS: 8 chains, 1694 cycles at 25 MHz
    IDLE POWER PASS: standard cells 2.234 mW idle over 30.780 mW at full load = 7.3% (limit 15%)
    START CHECK: 0 failed runs over seeds 1 2 3 4 5 6 7 8, RTL and netlist
    OWN CHECKS: 0 of 7 failed

``make x128-placement``: ``PLACEMENT CHECK PASS: 162556 cells, 42867 of them
in 13 regions``; ``make x128-outline``, ``make x128-units-final`` and ``make
x128-check-floorplan`` pass.

Two builds
----------

The final layout was built twice in working folders, in ``build/x128_e`` and
in ``build/swd_x4_128`` (8 threads each), and a third time by the release run
from a clean checkout (``release_1.4.rst``), each with the same DEF
827455a3d4e21709e18f5bdbce8bf48cf9a9bef18d2c03ed2ffe8b1c6834476b and GDS
(without dates) 34f60d44fe5fca1359ff1c7e4332128ad688e4eda2c2cc467c3671a7cab5d9b9.
