Nishio-SWD interface
====================

This document gives what is seen at the ports and registers of ``swd``. Every
port is registered at the block edge. The function behind the ports is in the
Nishio-SWD specification.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - edge
     - meaning
   * - ``clk_core``
     - in
     - 1
     -
     - north
     - core clock, 115.2 MHz
   * - ``clk_reg``
     - in
     - 1
     -
     - north
     - register clock, 50 MHz, asynchronous to ``clk_core``
   * - ``rst_core_n``
     - in
     - 1
     - async
     - north
     - core reset, active low
   * - ``rst_reg_n``
     - in
     - 1
     - async
     - north
     - register reset, active low
   * - ``trk_valid``
     - in
     - 1
     - ``clk_core``
     - west
     - a beat is offered
   * - ``trk_ready``
     - out
     - 1
     - ``clk_core``
     - west
     - the block takes the beat
   * - ``trk_data``
     - in
     - 32
     - ``clk_core``
     - west
     - two samples: lateral 2p in 15:0, lateral 2p+1 in 31:16
   * - ``trk_tile_start``
     - in
     - 1
     - ``clk_core``
     - west
     - the beat is the first of a tile
   * - ``trk_push_last``
     - in
     - 1
     - ``clk_core``
     - west
     - with ``trk_tile_start``: the tile is its push's last
   * - ``res_valid``
     - out
     - 1
     - ``clk_core``
     - east
     - a result word is offered
   * - ``res_ready``
     - in
     - 1
     - ``clk_core``
     - east
     - the bus takes the word
   * - ``res_data``
     - out
     - 32
     - ``clk_core``
     - east
     - result word
   * - ``reg_req``
     - in
     - 1
     - ``clk_reg``
     - north
     - register request
   * - ``reg_ack``
     - out
     - 1
     - ``clk_reg``
     - north
     - register acknowledge
   * - ``reg_we``
     - in
     - 1
     - ``clk_reg``
     - north
     - 1 for a write
   * - ``reg_addr``
     - in
     - 8
     - ``clk_reg``
     - north
     - word address
   * - ``reg_wdata``
     - in
     - 32
     - ``clk_reg``
     - north
     - write data
   * - ``reg_rdata``
     - out
     - 32
     - ``clk_reg``
     - north
     - read data, valid while ``reg_ack`` is high
   * - ``bist_en``
     - in
     - 1
     - ``clk_core``
     - north
     - request BIST access to the SRAMs
   * - ``bist_active``
     - out
     - 1
     - ``clk_core``
     - north
     - the SRAMs belong to the BIST port
   * - ``bist_bank``
     - in
     - 3
     - ``clk_core``
     - north
     - bank of the access (0 to 7)
   * - ``bist_men``, ``bist_wen``, ``bist_ren``
     - in
     - 1 each
     - ``clk_core``
     - north
     - memory, write and read enables of the access
   * - ``bist_addr``
     - in
     - 9
     - ``clk_core``
     - north
     - word address
   * - ``bist_din``, ``bist_bm``
     - in
     - 32 each
     - ``clk_core``
     - north
     - write data and bit mask
   * - ``bist_dout``
     - out
     - 32
     - ``clk_core``
     - north
     - read data
   * - ``scan_en``
     - in
     - 1
     - both
     - north
     - scan shift enable
   * - ``test_mode``
     - in
     - 1
     - static
     - north
     - test mode: reset bypass
   * - ``scan_in``
     - in
     - 8
     - both
     - north
     - chain inputs, chain 7 on ``clk_reg``
   * - ``scan_out``
     - out
     - 8
     - both
     - north
     - chain outputs, chain 7 on ``clk_reg``

Port budgets
~~~~~~~~~~~~

Delays count from the mean clock arrival at the port registers.

.. list-table::
   :header-rows: 1

   * - ports
     - input delay (ns)
     - output delay (ns)
   * - ``trk_*``
     - 3.5
     - 3.5
   * - ``res_*``
     - 4.3
     - 4.3
   * - ``reg_*``
     - 9.0 (``clk_reg``)
     - 9.0 (``clk_reg``)
   * - ``bist_*``
     - 4.3
     - 4.3
   * - ``scan_in``, ``scan_out``, ``scan_en``
     - 10.0 (shift, 40 ns)
     - 10.0 (shift, 40 ns)

``test_mode`` is static in every mode. In ``func`` ``scan_en`` is held at 0.

Tracker input
-------------

A beat moves when ``trk_valid`` and ``trk_ready`` are both high at a rising edge
of ``clk_core``. ``trk_ready`` comes from a flop. ``trk_valid`` may fall before
its beat is taken. A tile is 1,024 beats in frame order: beat ``16 t + p`` carries frame t, lateral positions 2p (bits 15:0) and
2p+1 (bits 31:16). Samples are 16-bit two's complement.

``trk_tile_start`` marks beat 0 of a tile, and ``trk_push_last`` is read on that
beat only. The first tile after reset, and the first after a tile marked last,
opens a push. Framing errors are counted in ``FRAME_ERRORS`` and never stall:

- a beat with ``trk_tile_start`` inside a tile drops the partial tile, which
  produces no record, and starts a new tile;
- a beat without ``trk_tile_start`` outside a tile is dropped.

Every dropped beat outside a tile and every dropped partial tile counts one
framing error. A dropped tile takes no tile number and does not end its push,
even if it was marked last. The push keeps the configuration taken at its
first accepted beat.

``trk_ready`` stays high from a tile's first beat until its last beat is taken.
It is low:

- during reset, and until the core holds a configuration;
- while the six passes of a tile run;
- once a next tile is loaded into the other set while a spectrum waits for or
  is in its search, until the search has released the set that the next
  tile's first pass writes;
- outside a tile, from the edge that samples ``bist_en`` until BIST has ended.

Beats offered while the port is low wait, a stray beat too. A tile start inside a
loading tile is still taken: it drops the partial tile (one framing error) and
opens a new tile in the same push, with the number and the configuration of the
dropped one, which is taken to its end and sends its record before entry. A
tile whose first beat was taken is always taken to its end, BIST or not.

Results
-------

A word moves when ``res_valid`` and ``res_ready`` are both high at a rising
edge. ``res_ready`` acts in its own cycle: a word is held on ``res_data`` until it
is taken, and a one-cycle drop of ``res_ready`` neither loses nor repeats a word.

Each tile gives one tile record, and each push one fit record after its last
tile record. Records never interleave. A fit record may come before, between
or after the tile records of the next push: their order is free, but the fit
record of push n always follows the last tile record of push n.

Tile record: one header word, then one bin word for each bin from ``band_lo``
to ``band_hi`` in ascending order.

.. list-table:: Tile header
   :header-rows: 1

   * - bits
     - field
   * - 31:30
     - 0 (tile header)
   * - 29:22
     - tile number within the push, from 0, modulo 256
   * - 21
     - the tile is the push's last
   * - 20:16
     - block exponent, 2 to 12
   * - 15
     - 0
   * - 14:0
     - saturations in the tile's passes, clamped at 0x7FFF

.. list-table:: Bin word
   :header-rows: 1

   * - bits
     - field
   * - 31:30
     - 1 (bin)
   * - 29:28
     - status: 0 valid, 1 peak at the range edge, 2 non-positive wavenumber,
       3 velocity saturated
   * - 27:24
     - peak wavenumber q*
   * - 23:16
     - fraction, signed, in 1/128 bin
   * - 15:0
     - phase velocity, unsigned Q4.12 m/s

Fit record: one header word, then, with status 0 only, ``E`` and ``V`` as
Q16.16 words.

.. list-table:: Fit header
   :header-rows: 1

   * - bits
     - field
   * - 31:30
     - 2 (fit)
   * - 29:28
     - status: 0 fitted, 1 fewer than three valid bins
   * - 27:24
     - 0
   * - 23:16
     - push number since core reset, from 0, modulo 256
   * - 15:8
     - valid bins used, 0 to 24
   * - 7:0
     - tile records of the push, clamped at 255

Register port
-------------

A four-phase handshake on ``clk_reg``. The host raises ``reg_req`` with
``reg_we``, ``reg_addr`` and ``reg_wdata`` stable. The port registers sample
``reg_req`` high at edge n, and ``reg_ack`` rises after edge n+1; a write
takes effect at edge n+1 and ``reg_rdata`` is valid while ``reg_ack`` is high
(on a write it shows the register's value from before the write). The host
then lowers ``reg_req``; the block samples it low at edge m and lowers
``reg_ack`` after edge m+1. A new request may start once ``reg_ack`` is low.
During ``rst_reg_n`` and for the two edges of the reset synchronizer after its
release the block does not acknowledge, so a request held through the release
is answered two cycles later than usual.

.. list-table:: Registers (word addresses)
   :header-rows: 1

   * - addr
     - name
     - access
     - bits
     - reset
   * - 0x00
     - ``ID``
     - R
     - 31:12 constant 0x53570, 11:8 metal revision, 7:0 variant: 0x01 two
       lanes, 0x04 four lanes (``swd_x4``)
     - 0x5357_0201 (release 1.2), 0x5357_0004 (``swd_x4``)
   * - 0x01
     - ``BAND``
     - RW
     - 4:0 ``band_lo``, 12:8 ``band_hi``
     - 0x0000_1801 (1 to 24)
   * - 0x02
     - ``WAVENUMBER``
     - RW
     - 3:0 ``wn_lo``, 11:8 ``wn_hi``, 16 ``direction``
     - 0x0000_0F01 (1 to 15, towards increasing l)
   * - 0x03
     - ``VSCALE``
     - RW
     - 15:0 velocity of bin (1, 1), Q4.12 m/s
     - 0x0000_1000 (1.0 m/s)
   * - 0x04
     - ``FSTEP``
     - RW
     - 31:0 angular frequency of one temporal bin, Q16.16 krad/s
     - 0x0000_FB54 (0.9817)
   * - 0x05
     - ``FIT_V0``
     - RW
     - 31:0 start viscosity, Q16.16 Pa s
     - 0x0001_0000 (1.0)
   * - 0x08
     - ``STATUS``
     - R
     - 0 ``cfg_pending``, 1 ``core_busy``, 2 ``bist_active``, 3 ``fit_busy``,
       4 ``core_configured``, 5 ``write_rejected``
     - 0x0000_0001, then 0x0000_0010 once the reset values have reached the
       core; after ``rst_reg_n`` alone 0x0000_0011 can read between them
       while the reset values are on their way
   * - 0x09
     - ``SATURATIONS``
     - R
     - 31:0 saturations since core reset, clamped
     - 0
   * - 0x0A
     - ``TILES``
     - R
     - 31:0 tile records since core reset, modulo 2^32
     - 0
   * - 0x0B
     - ``FRAME_ERRORS``
     - R
     - 31:0 framing errors since core reset, clamped
     - 0
   * - 0x0C
     - ``PUSHES``
     - R
     - 31:0 fit records since core reset, modulo 2^32
     - 0

The metal revision in ``ID[11:8]`` changes only with a metal-only revision of
the layout: release 1.2 reads 0x5357_0201, release 1.1 read 0x5357_0101 and
release 1.0 read 0x5357_0001. The four-lane derivative ``swd_x4`` is a new base
layout, so its revision field starts again at 0x0 and it reads 0x5357_0004.
Other addresses read 0 and ignore writes; writes to read-only registers are
ignored. A write to ``BAND`` is rejected unless 1 <= ``band_lo`` <= ``band_hi``
<= 31 and ``band_hi - band_lo`` <= 23. A write to ``WAVENUMBER`` is rejected
unless 1 <= ``wn_lo``, ``wn_hi`` <= 15 and ``wn_hi - wn_lo`` >= 2. A rejected
write leaves the register unchanged and sets ``write_rejected``, and the next
accepted write to either register clears it. Unused bits read 0.

``core_busy`` is 1 while any tile is in the core: loading, in its passes,
waiting for or in its search, or while its record is not yet taken by the bus.
``fit_busy`` is 1 while a fit runs or its record waits: from the end of the
push until the cycle in which ``PUSHES`` counts the record, including every
cycle in which a word of the record waits at the result port. A snapshot with
``fit_busy`` at 0 therefore always holds the record's count in ``PUSHES``. The
status registers show the core's values through the status crossing. Each
read returns one coherent snapshot of all of them, taken by the core in a
single cycle, and a read whose request is sampled 500 ns or more after a change
in the core returns that change or a later one.

``cfg_pending`` is set from a write to a configuration register (or a reset of
either domain) until the core holds that write and the status crossing has
delivered ``core_configured``, so STATUS never reads 0x0000_0000 between a
reset and the configured state. After ``rst_core_n`` asserts alone,
``cfg_pending`` rises within three ``clk_reg`` cycles (the two-flop
synchronizer of the core's configured level); until then, and for the other
status bits and registers until the core sends its first snapshot after the
reset, the values from before the reset still read. A core reset while a
configuration transfer is in flight can let ``cfg_pending`` fall for one
``clk_reg`` cycle on the old snapshot and rise again when the core's first
snapshot after the reset arrives; a read sampled 500 ns or more after the
reset gives the settled value.

In the four-lane derivative ``swd_x4`` a core reset sets ``cfg_pending`` at
once, through a flag on ``clk_reg`` that the core reset sets and the core's
first snapshot after the reset clears, so ``cfg_pending`` reads 1 from the
reset until that snapshot shows ``core_configured`` and never falls in
between. A read whose request is sampled at the edge at which the core reset
asserts may return either value of ``cfg_pending``. The other status bits and
registers still show the values from before the reset until that snapshot
arrives.

SRAM BIST port
--------------

Entry: the host raises ``bist_en`` and waits for ``bist_active``. The core
finishes a tile in flight and its passes and search, accepts no new tile, and
then gives the banks to the BIST port; ``bist_active`` rises at least two cycles
after ``A_BIST_EN`` did. Accesses are taken in cycles in which ``bist_active``
is high at the port and ``bist_men`` is set; others are ignored. The first
cycle after the edge at which ``bist_active`` rises can carry an access. An
access reaches bank ``bist_bank``. Read data of an access sampled at edge n is
on ``bist_dout`` after edge n+4 and holds until the next BIST read, across an
exit too; a core reset clears it to 0. An access with both enables writes the
word and returns it as written, with the masked bits from the memory (the
macro's write-through). A read and a write of one address in consecutive cycles
are taken in order.

After a core reset ``bist_en`` is not taken until the reset has passed the
core's reset synchronizer, so entry from reset takes two cycles more than
entry from an idle core, and ``bist_active`` is low during the reset.

Exit: the host lowers ``bist_en``. ``bist_active`` falls at the next edge, and
the banks return to the core four cycles later. An access offered in the cycle
in which ``bist_en`` is lowered is still taken, because ``bist_active`` is high
until that edge; one in the next cycle is ignored. A running fit is never
disturbed by BIST. Spectrum contents after BIST are undefined, and the core
treats the sets as empty. BIST neither clears nor loads the banks: at entry
they hold what the core last wrote, and words written through the BIST port
stay until a tile or a later BIST write replaces them, across an exit and a
new entry too.

Outcomes where requests meet
----------------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - register write during a push
     - the register and ``cfg_pending`` change at once; the push in progress
       keeps the configuration that it started with, and the next push whose
       first beat is accepted after the transfer lands uses the new one
   * - read of a status register while the core updates it
     - returns one snapshot of all status registers, taken by the core in a
       single cycle; a change during a transfer follows with the next one
   * - ``bist_en`` while a tile is loading or in its passes
     - the tile is finished and its record is sent; then BIST is entered
   * - ``bist_en`` in the cycle that a first beat is offered
     - the beat is taken if ``trk_ready`` was high, and its tile is finished
       before entry
   * - long back-pressure on ``res_ready``
     - the search stops, then the next tile's first pass, then ``trk_ready``
       falls; nothing is lost
   * - ``rst_core_n`` alone in mid-transfer
     - see the specification's clocks and resets; no record of the lost tile
       or push appears, ``res_valid`` falls at once
   * - ``rst_reg_n`` alone in mid-transfer
     - the register access is dropped without an acknowledge; the host must
       restart it after the reset
   * - first access after each reset
     - ``trk_ready`` rises once the core is configured; ``reg_ack`` answers a
       request sampled in the third cycle after ``rst_reg_n`` rises
   * - fit still running when the next push ends
     - the copy into the operand store waits, and the following tile's search
       waits for the copy
