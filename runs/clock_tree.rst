The clk_core tree as a designed structure
=========================================

The idle-power report of run E (``own_idle_power.rst``) put most of the idle
clock power in the free-running top of the ``clk_core`` tree: 246 buffers in 26
levels between the root and the coarse gates, with 204 fine gates hung on it
directly. The depth came from the tree builder's buffer distance setting,
which strung the trunk into chains of small buffers, and from the three coarse
gates standing side by side under the clock pin, far from the units that they
feed.

The tree is now planned in ``flow/clock_gates.tcl`` before the tree builder
runs:

- a ``sg13g2_buf_16`` root under the ``clk_core`` pin drives only the trunk;
- the trunk has one ``sg13g2_buf_16`` halfway to each coarse gate, one at the
  centroid of the eight bank gates and one tap beside the root for the free
  registers and the fine gates on the free clock. Root and trunk are kept
  from later repairs;
- each coarse gate (engine, peak search, fit) stands at the centroid of the
  registers that it clocks, so its branch starts inside its unit, and the tree
  builder clusters the fine gates below it;
- the bank gates stay where placement put them, beside the logic of their
  enable, because the tree builder otherwise moved them and made the macros'
  clocks later;
- no buffer distance is set, and the tree is built of buffers only
  (``CTS_ARGS`` with a buffer list and clusters of eight, the Liberty fanout
  limit). With inverters allowed, the builder doubled the gated branches with
  chains of inverter pairs (2,915 cells against 1,653).

``flow/clock_tree.tcl`` keeps the SRAM branches as before, with one change: a
``sg13g2_buf_16`` beside each bank gate drives the wire to the macro's clock
buffer, because the single-strength gate gave that wire (up to 1.3 mm) a
0.84 ns edge. Since each bank now registers its own BIST access, no register
outside a bank drives a macro, and the lead needs no delay chain outside the
banks.

Before and after
----------------

Both layouts are of the idle-power RTL (commit e91c1d5) with the same
placement. "Before" was routed with the earlier tree scripts, "after" with the
committed ones. The after layout is the one that the clean-checkout sign-off
(``release_1.0.rst``) rebuilt, with the same DEF hash. Latency is the clock
arrival at the sinks, min to max, with skew in brackets, from the routed
layout with extracted wires.

.. list-table::
   :header-rows: 1

   * - branch
     - buffers
     - levels to the flops
     - slow latency, ns
     - fast latency, ns
   * - free trunk (root to the gates, 83 free flops)
     - 254 to 64
     - 24 to 7 (coarse and bank gates at 12-18 to 2)
     - 2.19-2.27 (0.08) to 1.47-1.60 (0.13)
     - 0.96-1.00 (0.04) to 0.66-0.74 (0.08)
   * - fine-gated flops on the free clock (953)
     - 397 to 189
     - 23-26 to 6
     - 2.12-2.30 (0.18) to 1.25-1.52 (0.27)
     - 0.94-1.01 (0.06) to 0.57-0.72 (0.15)
   * - engine (899 flops)
     - 447 to 211
     - 22-24 to 6-7
     - 2.11-2.23 (0.12) to 1.43-1.59 (0.16)
     - 0.94-0.99 (0.05) to 0.66-0.73 (0.07)
   * - fit (2,211 flops)
     - 1,339 to 553
     - 24-28 to 7-8
     - 2.12-2.30 (0.18) to 1.52-1.68 (0.16)
     - 0.95-1.02 (0.07) to 0.71-0.77 (0.06)
   * - peak search (495 flops)
     - 266 to 130
     - 23-24 to 6-7
     - 2.12-2.22 (0.09) to 1.44-1.55 (0.12)
     - 0.95-0.98 (0.04) to 0.65-0.70 (0.05)
   * - eight SRAM branches (macros, then registers)
     - 939 to 444
     - 15-28 to 4-10
     - macros 1.42-1.84 to 1.01-1.05, registers 2.39-2.89 to 1.85-2.21
     - macros 0.64-0.82 to 0.49-0.51, registers 1.05-1.25 to 0.85-1.04
   * - ``clk_reg`` (562 flops)
     - 114 to 97
     - 4-5
     - 0.70-0.72 (0.02) to 0.81-0.85 (0.04)
     - 0.30-0.33 (0.03) to 0.35-0.37 (0.02)

The whole tree fell from 3,756 cells to 1,688. Sign-off's clocks check passes
on the after layout: clock slew 119.7 ps against 150 ps, port-register skew
0.445 ns against 0.5 ns, SRAM lead 0.825 ns slow and 0.352 ns fast (before
0.903 and 0.374) against the 0.6 and 0.3 ns of the specification.

Clock power from ``make own-power`` (typical corner, extracted wires, the
bench's workload for both windows):

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - clock group, full load (mW)
     - 8.884
     - 7.706
   * - clock group, idle (mW)
     - 2.287
     - 1.335
   * - free ``clk_core`` buffers, idle (mW)
     - 1.986
     - 1.039
   * - standard cells idle / full load (mW)
     - 2.785 / 22.683
     - 1.833 / 21.510
   * - ratio (limit 15%)
     - 12.3%
     - 8.5%

The same scripts on run E's netlist (before the RTL change) took the free
trunk from 246 buffers to 82, setup from +0.778 to +1.049 ns and clock slew
from 145.4 to 64.3 ps, and idle power only from 19.9% to 18.5%, which shows
that the tree alone could not meet the limit.

Free flops
----------

Flops that must run while idle stay on the free clock: 83 on ``clk_core`` and
27 on ``clk_reg`` (178 and 562 before the RTL change). On ``clk_reg`` they are
the register reset synchronizer, the handshakes' synchronizers and control,
and the port's request register. On ``clk_core``:

.. list-table::
   :header-rows: 1

   * - group
     - flops
   * - synchronizers (core reset, and the four handshake levels into the core)
     - 10
   * - handshake control (``cfg_valid``, states, ``link_down``, ``resend``)
     - 14
   * - sequencer and idle detection in ``u_ctrl``
     - 22
   * - port registers (loader 16, results 7, BIST 14)
     - 37

Another 117 fine gates hang on the free clock and take about 0.22 mW in idle.

Weaknesses
----------

- Port-register skew is 0.445 ns against 0.5 ns. The worst register is a
  bank's BIST data register at a scan chain's end, whose clock lags on purpose
  for the SRAM lead; chains are stitched by location, so another stitch can
  move it.
- Clock slew is 119.7 ps against 150 ps; the worst pin is behind a bank's
  lead delay cell, which drives its branch directly.
- The per-branch figures come from ``make clock-branches``
  (``scripts/clock_branches.tcl``) on both layouts; it reads one SPEF for both
  corners, so the spread of wire RC between corners is left out, and it
  measures slew at the registers' and macros' clock pins only.
- Two branches stand out and were not looked into: bank 2's registers have
  0.354 ns of skew at the slow corner (0.128 ns with the earlier tree), and
  bank 1's registers see the highest clock slew of either tree, 0.142 ns.
