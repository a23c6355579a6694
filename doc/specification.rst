Nishio-SWD specification
========================

Nishio-SWD is the shear-wave dispersion analyzer of a portable viscoelastography
ultrasound processor. For every tile of particle velocity (32 lateral positions
by 64 frames) it takes a two-dimensional FFT, finds the wavenumber peak of each
temporal frequency bin in a programmed band, refines it to a subbin position and
converts it to a phase velocity. After the last tile of a push it fits a
Kelvin-Voigt curve to the depth-averaged velocities and reports elasticity and
viscosity.

The block is one flat hard macro ``swd`` in IHP SG13G2 with eight
``RM_IHPSG13_1P_512x32_c2_bm_bist`` SRAMs. It closes at 115.2 MHz at the slow
corner (1.08 V, 125 C). The ports, registers and result words are specified in
the interface document (Nishio-SWD interface). This document gives the
function bit for bit, the schedule, clocking, test and the floorplan. The
Python reference model in ``model/`` implements exactly what is written here.

Units
-----

.. list-table::
   :header-rows: 1

   * - instance
     - module
     - function
   * - ``u_loader``
     - ``swd_loader``
     - takes two samples a cycle, checks tile framing, writes complex words
       with zero imaginary part into the load set
   * - ``u_network``
     - ``swd_network``
     - address generators for every phase, read permutation from the banks to
       the lanes, write permutation from the lanes and the loader to the banks
   * - ``u_fft``
     - ``swd_fft``
     - ``LANES`` points a cycle through a radix-4 butterfly, twiddle ROM,
       complex multipliers, rounding, saturation and block exponent
   * - ``u_peak``
     - ``swd_peak``
     - magnitude squared, argmax over the wavenumber range, parabolic
       refinement, velocity conversion, tile records
   * - ``u_fit``
     - ``swd_fit``
     - per-bin velocity sums and counts, operand store, Gauss-Newton fit on a
       32 x 16 multiplier, radix-4 divider and square root, fit records
   * - ``u_regs``
     - ``swd_regs``
     - register file on ``clk_reg``, configuration and status crossings
   * - ``u_ctrl``
     - ``swd_ctrl``
     - tile and pass sequencer, set ownership, BIST entry and exit, clock gate
       enables, result arbitration
   * - ``u_bank*``
     - ``swd_sram``
     - wrapper of one SRAM with its clock gate, BIST guard and read register

The package ``swd_pkg`` holds ``LANES`` and every constant below. The block is
built with ``LANES`` = 2, the width nearest the planned size (runs/sizing_lanes.rst);
``LANES`` = 4 is kept in the RTL and passes the same bench.

Tile data and bank mapping
--------------------------

A tile holds 2,048 points. Point (f, l) is frame f (0 to 63) and lateral
position l (0 to 31). We split the indices into digits::

    f = 16*f2 + 4*f1 + f0        f2, f1, f0 in 0..3
    l = 16*l2 + 4*l1 + l0        l2 in 0..1, l1, l0 in 0..3

Every point keeps its storage position through all passes. Position (f, l) is
stored in bank ``(f0 + f1 + f2 + l0 + l1 + 2*l2) mod 4`` of a set, at address
``{l[4:0], f2[1:0], f1[1:0]}`` (9 bits). Set A is banks 0 to 3 and set B is
banks 4 to 7. A word holds one complex point, real part in bits 31:16 and
imaginary part in bits 15:0, both 16-bit two's complement.

The four points of a radix-4 butterfly differ in one digit, so they fall into
four different banks. A radix-2 butterfly pairs points that differ in ``l2``
(banks s and s+2), and each cycle takes two such butterflies whose bases differ
by one in ``l0`` (banks s+1 and s+3). The loader's two samples of one beat
differ by one in ``l0``. The peak search reads one word a cycle. No phase can
therefore access one bank twice in a cycle, and the network has no stall path.

Transform
---------

The block computes, without any scaling but the block exponent,

.. math::

   X[k][m] = \sum_{f=0}^{63} \sum_{l=0}^{31} v[f][l]\,
             e^{-j 2\pi (k f / 64 + m l / 32)}

as six in-place decimation-in-frequency passes. Passes 1 to 3 run along frames,
passes 4 to 6 along lateral positions. Each pass reads one set and writes the
other, so the spectrum ends in the set that was loaded.

.. list-table::
   :header-rows: 1

   * - pass
     - digit combined
     - butterfly
     - twiddle exponent e (of W64)
   * - 1
     - f2
     - radix 4
     - (4 f1 + f0) k0
   * - 2
     - f1
     - radix 4
     - 4 f0 k1
   * - 3
     - f0
     - radix 4
     - 0
   * - 4
     - l2
     - radix 2, two a cycle
     - 2 (4 l1 + l0) m0
   * - 5
     - l1
     - radix 4
     - 4 l0 m1
   * - 6
     - l0
     - radix 4
     - 0

Here k0, k1 and m0, m1 are the output index of the butterfly, which is written
back into the digit that it combined. After the six passes, temporal bin
``k = k0 + 4 k1 + 16 k2`` and lateral bin ``m = m0 + 2 m1 + 8 m2`` stand at
position ``f2 = k0, f1 = k1, f0 = k2, l2 = m0, l1 = m1, l0 = m2``.

The radix-2 pass is the first of the lateral passes, not the last as in the
architecture plan's unit table. Decimation in frequency combines the most
significant digit first, and the loader's sample pairs need the radix-4 digit
``l0`` in the least significant place. The bank argument above is unchanged.

Butterfly arithmetic
~~~~~~~~~~~~~~~~~~~~

For every butterfly the four inputs a, b, c, d (digit value 0 to 3) are
pre-shifted by s bits, an arithmetic right shift (floor) of each 16-bit part.
Pass 1 uses s = 2. Pass p > 1 uses the shift decided from pass p-1 (below).
With ``W4 = -j``::

    y0 = a + b + c + d
    y1 = a - j b - c + j d
    y2 = a - b + c - d
    y3 = a + j b - c - j d

The radix-2 butterfly is ``y0 = a + b`` and ``y1 = a - b``. The sums are 18 bits
wide. Output n is then multiplied by the twiddle ``W = wr + j wi = W64^e`` with
e = the table's exponent for output n, taken mod 64. The twiddle ROM holds::

    wr(e) = floor(1024 * cos(2 pi e / 64) + 0.5)
    wi(e) = floor(-1024 * sin(2 pi e / 64) + 0.5)

as 12-bit two's complement. Each output part is::

    re = sat16(rhe(yr * wr - yi * wi))
    im = sat16(rhe(yr * wi + yi * wr))

where ``rhe(v)`` divides by 1,024 and rounds half to even, and ``sat16`` clamps
to -32,768 .. 32,767. For e = 0 this returns the sum unchanged but saturated.
Every part that is clamped adds one to the tile's saturation count.

Range of the butterfly outputs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

No tile can make the clamp act. Every butterfly output part lies in -32,768 ..
32,766 before the clamp, so the saturation count of every tile is 0, and the
clamp and the count are kept only as a guard. The bound rests on four facts:

- After the pre-shift every input part is an integer in -8,192 .. 8,191. A
  2-bit shift gives this for any 16-bit part. A shift s below 2 is chosen only
  when the previous pass's level was s, so its parts lie in -4,096 * 2^s ..
  4,096 * 2^s - 1 and the shift leaves them in -4,096 .. 4,095. Pass 1's
  imaginary parts are 0.
- The ROM gives ``|wr| <= 1024`` and ``|wi| <= 1024``, a magnitude of at most
  1.00057 (e = 7, 9, 23, 25, 39, 41, 55 and 57), and a distance of at most
  0.00057 from the exact twiddle. For e a multiple of 16 it holds exactly 1,024,
  -1,024j, -1,024 and 1,024j.
- Output 0 of every butterfly has e = 0.
- From one pass to the next, rhe moves a part by at most 0.5 and the floor of a
  2-bit shift by at most 0.75. An input part therefore differs from a quarter of
  the exact product by -0.875 to 0.125, at most 1.24 in magnitude.

When e is a multiple of 16 the product is exact. This covers every output of
passes 3 and 6. Each part of y0 adds four input parts and lies in -32,768 ..
32,764. Each part of y1, y2 and y3 adds two input parts and subtracts two, so
it lies in -32,766 .. 32,766, and a turn by a multiple of 90 degrees keeps it
there. The radix-2 outputs lie in -16,384 .. 16,382 and -16,383 .. 16,383.

For any other e a part is rhe((yr wr - yi wi) / 1024). It is at most ``|y|`` when
y is real and at most ``1.00057 |y| + 0.5`` otherwise. There are five cases:

1. Real inputs (pass 1, and the pass 2 butterflies on pass 1's output 0). Here
   y2 is real with ``|y2| <= 32766``, so its parts stay within 32,766. Outputs
   y1 = (a - c) + j (d - b) and y3 have ``|y| <= sqrt(2) * 16383`` = 23,169, so
   their parts are at most 23,183.
2. Radix 2 (pass 4). ``|y1| = |a - b| <= 23169``, so the parts are at most 23,183.
3. A shift below 2. The input parts lie in -4,096 .. 4,095, so
   ``|y| <= 4 * sqrt(2) * 4096`` = 23,171 and the parts are at most 23,184.
4. A 2-bit shift on inputs of magnitude at most M. The shifted inputs are at
   most M / 4 + 1.06, so ``|y| <= M + 4.25``. Pass 1's outputs y1 and y3 (taken by
   pass 2 on k0 = 1 and 3) and every output of pass 4 (taken by pass 5) have
   M <= 23,183, so the parts are at most 1.00057 * 23,187.3 + 0.5 = 23,201.
5. Pass 2 on pass 1's output 2 (k0 = 2) with a 2-bit shift. Pass 1 wrote
   R W^(8 f1 + 2 f0) with R real and ``|R| <= 32766``. With exact twiddles the
   four terms of a pass 2 output lie one on each of four lines 45 degrees
   apart. Each step of f1 turns a term by 45 degrees (W^8) and by a multiple of
   90 degrees ((-j)^k1), an odd multiple of 45 degrees in all. A part projects
   the four terms onto one direction, so it is at most
   8,191.5 * 2 (cos 22.5 + cos 67.5) = 8,191.5 * 2.6131 = 21,406. The two
   ROM twiddles on each term add at most 4 * 8,192 * 0.00114 = 38, and the
   shift and rounding 1.00057 * 4 * 1.24 + 0.5 = 5.5, so the parts are at
   most 21,450.

Every twiddled output falls under one of these cases: pass 1 under case 1,
pass 2 under case 1, 4 or 5 by k0 (case 3 when its shift is below 2), pass 4
under case 2 and pass 5 under case 4 or 3. Twiddled parts therefore stay within
32,766 in the real butterflies and within 23,201 elsewhere, and no part leaves
-32,768 .. 32,766.

The bound is reached. A tile of -32,768 everywhere gives -32,768 in passes 1 to
3, and a square wave at temporal bin 2 (32,767 on frames 0 to 15 and 32 to 47,
-32,768 on the rest) gives 32,766 in pass 1 and 21,408 in pass 2. Full-scale
square tones give 23,167 in pass 2 (bins k = 4, m = 0) and, after a pass 5
shift of 1, 23,165 in pass 5 (k = 16, m = 2). The model check runs these
tiles and expects these figures with no clamp. It also drives the review's
coherent case straight into a pass (four inputs that add to
4 (8,191 + 8,191j) at a 45-degree output, 46,330 before the clamp) to show
that the clamp and the count work.

Block exponent
~~~~~~~~~~~~~~

Each saturated output part v of pass p has a level: 2 if v < -8,192 or
v > 8,191, else 1 if v < -4,096 or v > 4,095, else 0. The shift of pass p+1 is
the largest level over all 4,096 parts of pass p. The tile's exponent is
2 plus the shifts of passes 2 to 6 (2 to 12). The exponent is reported, but
the peak search works on the scaled spectrum as it is.

Peak search and velocity
------------------------

The configuration of a push (``BAND``, ``WAVENUMBER``, ``VSCALE``, ``FSTEP``,
``FIT_V0``) is taken from the core's copy of the registers when the push's
first beat is accepted, and it holds for all tiles and the fit of that push.

For each temporal bin k from ``band_lo`` to ``band_hi`` (at most 24 bins) and
each positive wavenumber q from ``wn_lo`` to ``wn_hi``, the search reads lateral
bin ``m = q`` when ``direction`` is 1 and ``m = 32 - q`` when it is 0. With the
transform's sign, a wave ``cos(2 pi (k f / 64 - q l / 32))``, which travels
towards increasing lateral position, has its energy at bin (k, 32 - q), so
``direction`` = 0 selects waves that travel towards increasing l.

``P(q) = re^2 + im^2`` is unsigned 32-bit. The peak q* is the q with the
largest P, the lowest q on a tie. The bin's status is:

.. list-table::
   :header-rows: 1

   * - status
     - case
     - fraction
     - velocity
   * - 0 valid
     - wn_lo < q* < wn_hi and the velocity fits
     - computed
     - computed
   * - 1 edge
     - q* = wn_lo or q* = wn_hi
     - 0
     - 0
   * - 2 non-positive
     - refined wavenumber 128 q* + frac <= 0
     - computed
     - 0
   * - 3 saturated
     - velocity above 0xFFFF
     - computed
     - 0xFFFF

With ``Pm = P(q*-1)``, ``P0 = P(q*)`` and ``Pp = P(q*+1)`` the fraction is::

    den  = 2 P0 - Pm - Pp                       (at least 1, since Pm < P0)
    frac = trunc(64 * (Pp - Pm) / den)          (toward zero, -64 .. 64)

which is the parabola's vertex in units of 1/128 bin, a signed 8-bit value.
The velocity in unsigned Q4.12 m/s is::

    vel = floor(vscale * k * 128 / (128 q* + frac))

``vscale`` is the velocity of temporal bin 1 at wavenumber bin 1 in Q4.12 m/s,
frame rate times lateral pitch over two. Status 2 cannot arise while
``wn_lo`` >= 1, which the register file enforces, but the check stays in the
model and the RTL.

Depth averaging and fit
-----------------------

The fit unit keeps, for each of the band's bins i (k = band_lo + i), the sum of
the valid velocities of the push (24 bits) and their count (8 bits). A count
stops at 255, and later valid velocities of that bin are not added, so the
sums never wrap. After the last tile's search, the averages
``avg_i = floor(sum_i / count_i)`` of bins with a count above zero go to the
fit's operand store, with their k and the push's ``FSTEP`` and ``FIT_V0``, and
the sums are cleared for the next push.

The copy waits while a fit is still running. Until it is made, the next tile's
peak search does not start, so the engine and then the tracker stall. Pushes of
one tile back to back are therefore correct, only slower.

With fewer than three valid bins the fit record carries status 1 and no
parameters. Otherwise the fit runs the program below in Q16.16, with
``c_i = avg_i << 4`` and ``x_i = k_i * FSTEP`` (frequency in krad/s). The
parameters are ``E``, the shear modulus over density (kPa for a density of
1,000 kg/m3), and ``V``, the viscosity in Pa s. The Kelvin-Voigt model is

.. math::

   c^2 = \frac{2 s^2}{E + s}, \qquad s = \sqrt{E^2 + x^2 V^2}

The primitives, on 32-bit two's complement values:

- ``add``, ``sub``: saturate to the 32-bit range.
- ``mul(a, b) = sat32(floor((a * b + 2^15) / 2^16))``, rounded half up.
- ``div(a, b) = sat32(trunc(a * 2^16 / b))`` toward zero; for b = 0 the result
  is 0x7FFFFFFF if a >= 0, else 0x80000000.
- ``sqrt(a) = floor(sqrt(a * 2^16))`` for a > 0, else 0.

The program, with points in ascending k::

    E = mul(c_first, c_first)                  c of the lowest valid bin
    V = FIT_V0
    repeat 6 times:
        A11 = A12 = A22 = B1 = B2 = 0
        E2 = mul(E, E);  V2 = mul(V, V);  E2x = add(E, E)
        for each valid point (k, c_meas):
            x  = sat32(k * FSTEP);  x2 = mul(x, x)
            s2 = add(E2, mul(x2, V2));  s = sqrt(s2)
            d  = add(E, s)
            c  = sqrt(div(add(s2, s2), d))
            r  = sub(c_meas, c)
            q  = mul(d, c)
            je = div(sub(E2x, s), q)
            w  = mul(mul(x2, V), add(E2x, s))
            jv = div(w, mul(d, q))
            A11 = add(A11, mul(je, je));  A12 = add(A12, mul(je, jv))
            A22 = add(A22, mul(jv, jv))
            B1  = add(B1, mul(je, r));    B2  = add(B2, mul(jv, r))
        det = sub(mul(A11, A22), mul(A12, A12))
        dE  = div(sub(mul(A22, B1), mul(A12, B2)), det)
        dV  = div(sub(mul(A11, B2), mul(A12, B1)), det)
        E   = max(add(E, dE), 0x100)
        V   = max(add(V, dV), 0x100)

``je`` and ``jv`` are the derivatives of c by E and V. A point costs 12 products,
3 divides and 2 roots, against the planned 14, 2 and 2: dividing directly
keeps the Jacobian's precision where ``1/q`` would have only a few bits. At
two cycles a product, 18 a divide, 14 a root and about 12 cycles of additions
and operand moves this is about 130 cycles a point, and 24 points times six
iterations take about 19,000 cycles, against 208 cycles a point and 30,000 a
push.

Convergence is a property of the method, the start point and Q16.16, and it is
kept bit-exact in model and RTL. With the reset ``FSTEP`` the program reaches
0.1% of the true parameters from exact model data on 24 of 30 points of a grid
over E of 1.5 to 50 and V of 0.3 to 4, over bins 1 to 24. At higher bins the
terms ``x^2 V (2E + s)`` and ``d q`` saturate, and over bins 20 to 31 it
converges for none of them, so the band should sit low for stiff or viscous
media. ``FSTEP`` and ``FIT_V0`` enter the program as two's complement values.

Schedule
--------

A tile is loaded in 1,024 cycles at two samples a cycle. At four lanes each
pass reads 512 groups of four points, one group a cycle. At two lanes each
group is read in two halves on consecutive cycles, bank offsets 0 and 2 of the
group first and offsets 1 and 3 second (lane n takes offset 2n + half), so a
pass takes 1,024 cycles. Between the last read of one phase and the first read
of the next pass the sequencer waits 12 cycles, which covers the
read-to-write latency (``LATENCY``) and the exponent decision. The stall-free
tile period with the tracker always valid and the bus always ready is::

    four lanes: 1024 + 6 * (512 + 12)  = 4,168 cycles
    two lanes:  1024 + 6 * (1024 + 12) = 7,240 cycles

The specification's limit is 4,352 cycles at four lanes with the FFT part
scaled by 4 / ``LANES``, which is 7,424 cycles at two lanes. The testbench's
``bank_stalls`` is the measured period less the stall-free one
(``TILE_PERIOD`` in the package). The period is counted between the first
beats of two successive tiles of one push.

``LATENCY`` counts from the cycle in which a read request enters the SRAM pin
registers to the cycle in which its result enters them as a write; the SRAM
writes at the next edge. At four lanes it is 10 cycles: SRAM read, read
register, permutation in front of the engine, the engine's six stages
(pre-shift, two adder stages, complex multiply, rounding with saturation,
level and output register) and the write permutation. At two lanes the first
half of a group waits a cycle for the second in the engine (seven stages), and
every point is written 11 cycles after its read: outputs 0 and 2 of a group
(in pass 4 the first butterfly) one cycle before outputs 1 and 3.

Set ownership: tile t is loaded into set L, its six passes alternate between
the sets and leave the spectrum in L. The next tile is then loaded into the
other set while the peak search reads L (at most 24 x 15 reads and the last
divisions, under the 1,024 cycles of the load). The next tile's first pass,
which writes L, starts only when the search has released L, so back-pressure
on ``res_ready`` stalls the engine and never corrupts a spectrum.

Clocks and resets
-----------------

``clk_core`` runs the datapath at 8.680 ns. ``clk_reg`` runs the register port
at 20 ns and is asynchronous to ``clk_core``. Both resets are active low,
asserted asynchronously and released through a two-stage synchronizer in their
own domain. In ``test_mode`` the reset inputs reach the flops directly.

Crossings, all through ``swd_sync`` (two flops) and ``swd_handshake``:

- configuration, register file to core: a four-phase handshake. The register
  side loads a held copy, raises a request and holds the copy until the
  acknowledge returns. The core captures the word into a shadow register when
  it sees the synchronized request and commits it three cycles later only if
  the request is still high, so a word torn by a reset is dropped.
- status, core to register file: the same handshake in the other direction.
  The core takes a new snapshot, in a single core cycle, when the previous
  transfer has ended and ``{cfg_valid, status}`` differs in any of its 132
  bits from the word last sent, so a read returns one coherent snapshot and
  the crossing rests while the core idles. A change during a transfer is sent
  when that transfer has ended. After a reset of the core, and whenever the
  core sees ``link_down`` (the register side was reset), the next word is
  sent even if it is unchanged.
- two levels in each handshake make it recover from a reset of either side:
  ``alive`` (source to destination) stays low after a source reset until the
  source has seen ``link_down``, and ``link_down`` (destination to source)
  rises after a reset of either side and stays high until the destination has
  seen ``alive`` high and the request low. Every wait is on a level that the
  other side holds until it has been seen, so no pulse has to be caught.
- the core's configured state (``cfg_valid``) back to the register file: one
  level, which makes the register side send the registers again after a core
  reset.

The held words are timed by a bound of one core period from source to
destination, so that they settle before the destination's check.

A reset of ``clk_core`` alone (``rst_core_n``) clears the whole core: loader,
sequencer, FFT, peak search, sums and a running fit. The tile in flight, its
push and any fit in progress are lost and produce no record. ``trk_ready`` and
``res_valid`` are low from the reset's assertion until the core has received a
complete configuration from the register file. The register file keeps its
values and sends them again on the core's request. A word loaded for a transfer
before the reset is sent first, and later writes follow, so ``trk_ready`` can
rise on an older configuration; ``cfg_pending`` reads 1 until the last write
has landed.

A reset of ``clk_reg`` alone (``rst_reg_n``) returns every register to its
reset value and ends any register transfer. ``reg_ack`` stays low until the
reset has been released and synchronized. The register file then sends the
reset values to the core. The core finishes the push in progress with that
push's configuration. A push whose first beat is accepted before the new copy
arrives also uses the old copy; ``STATUS.cfg_pending`` tells software when the
transfer has landed.

Minimum reset lengths: ``rst_core_n`` four ``clk_core`` cycles and
``rst_reg_n`` four ``clk_reg`` cycles. Asynchronous assertion clears every
flop at once, and the four cycles cover the reset synchronizer. The crossings
need no minimum of their own, because they wait on held levels.

After ``rst_reg_n`` the status registers read their reset values until the
first snapshot after the link has come back (under a microsecond), although
the core kept counting. The first word can be a snapshot taken before the
reset, so the 500 ns rule holds again from 1 us after the release. The link
comes back two ``clk_reg`` cycles after the release, the transfer that carries
the older word ends about 350 ns later, and the next transfer commits a
current word within the 450 ns derived below, about 800 ns in all. A rejected
write does not set ``cfg_pending``.

A status change is committed on the register side at most about 450 ns after
it happened in the core. In the worst case the change comes one core cycle
after a snapshot was taken, so it waits for that transfer to end (three
``clk_reg`` cycles through the request synchronizer, one to capture, three to
settle and commit, four for the request to fall and the acknowledge to follow,
and about nine ``clk_core`` cycles on the other side, some 300 ns), and then
takes seven ``clk_reg`` cycles and one ``clk_core`` cycle of its own. The
interface rounds this to 500 ns.

Modes and test
--------------

.. list-table::
   :header-rows: 1

   * - mode
     - ``test_mode``
     - ``scan_en``
     - clocks
   * - ``func``
     - 0
     - 0
     - ``clk_core`` 8.680 ns, ``clk_reg`` 20 ns
   * - ``shift``
     - 1
     - 1
     - both at 40 ns (25 MHz)

Every flop is a scan flop, but for the spare flops (see the floorplan), whose
clock is tied low until an ECO uses them and which are on no chain. There are
eight chains, seven on ``clk_core`` and one on ``clk_reg``, none mixing clocks
and none ending on a synchronizer's first stage. The first and last flop of a
chain are port registers (``scan_in`` and ``scan_out``), so neither is a
register that drives or takes an SRAM pin, whose clock lags the tree by the
SRAM clock lead; in release 1.0 such chain ends set the worst port-register
skew. Every clock gate is ``sg13g2_slgcp_1`` with its test enable on
``scan_en``. Coarse gates stop the clocks of the FFT engine and network, the
peak search, the fit and each bank while they are idle, because between pushes
the clock tree carries most of the power. Synthesis infers fine gates below
them, with the same cell, on ``clk_core``. The tree is planned: a strong root
buffer under the ``clk_core`` pin drives only a short trunk, one buffer
halfway to each coarse gate, one at the centroid of the bank gates and one
tap for the free registers, and each coarse gate stands at the centroid of
the registers that it clocks. A buffer under the ``clk_reg`` pin drives that
clock's tree in the same way, so that the pin sees one short wire and one
input, which the timing models can hold exactly.

Synthesis infers no gate on ``clk_reg``. ``test_mode`` reaches every clear
through the reset bypass, and a clear that a crossing's exception covers gets
no inferred gate. Timing ``test_mode`` at both clocks would move the problem to
``clk_core`` (958 inferred gates fell to 16 in a trial), so the words that
rest while idle have gates written in the RTL (``swd_clock_gate``):

.. list-table::
   :header-rows: 1

   * - gate
     - clock
     - flops behind it
     - opens for
   * - ``u_regs.u_port_gate``
     - ``clk_reg``
     - ``write_q``, ``address_q``, ``write_data_q`` (41)
     - ``reg_req`` high
   * - ``u_regs.u_registers_gate``
     - ``clk_reg``
     - configuration registers (99)
     - a write access
   * - ``u_regs.u_read_gate``
     - ``clk_reg``
     - ``reg_rdata`` (32)
     - the first cycle of an access
   * - ``u_config.u_transfer_gate``, ``u_status.u_shadow_gate``,
       ``u_status.u_data_gate``
     - ``clk_reg``
     - held, shadow and destination words (99 and 2 x 132)
     - a word taken, captured or committed
   * - ``u_status.u_transfer_gate``, ``u_config.u_shadow_gate``,
       ``u_config.u_data_gate``
     - ``clk_core``
     - held, shadow and destination words (132 and 2 x 99)
     - a word taken, captured or committed
   * - ``u_ctrl.u_tiles_gate``, ``u_pushes_gate``, ``u_frame_errors_gate``
     - ``clk_core``
     - the three status counts (96)
     - a step of the count (``frame_errors`` only below its clamp)

Synthesis folds the enable of a count into its adder and infers no gate there,
which is why the counts have their own. The flops that stay on the free clocks
are the reset and handshake synchronizers, the handshakes' control, the
sequencer's state, the loader's beat count and ready, the result port's
control and the BIST port registers (83 on ``clk_core`` and 27 on ``clk_reg``
at synthesis).

Every ``swd_clock_gate`` is open while the reset of its domain is asserted.
The clears are asynchronous and act on their level in silicon, but a clear that
is low from power-up is no edge for a simulator, so a flop behind a closed gate
would keep its start state in a simulation from a random start. The gates that
synthesis infers have no such term, so the testbench asserts both resets
before the first clock edge through the ``test_mode`` bypass, which takes the
pins to every clear as an edge, and then leaves test mode with the resets
held.

SRAM BIST: ``bist_en`` is registered at the edge. It is taken only while the
sequencer is idle. A tile whose first beat has been accepted is finished first,
no new tile is accepted once ``bist_en`` is seen, and ``bist_active`` reports
entry. The wrapper holds ``A_MEN`` and ``A_BIST_MEN`` low for one cycle on each
side of every change of ``A_BIST_EN``. The sequencer keeps one enable, which
every bank registers into its own ``A_BIST_EN`` on its own clock, so all eight
change at the same edge. The sequencer's enable changes one edge earlier and
also holds every bank's gate open during BIST. ``bist_bank`` selects only
which bank's ``A_BIST_MEN`` is asserted and which bank returns on
``bist_dout``. ``A_BIST_CLK`` is the same gated net as ``A_CLK``. ``A_DLY`` is
tied to 1.

The BIST port registers stand beside the north pins on the balanced tree, like
every port register. Each set of banks has one BIST stage (write and read
enables, address, data and mask, 75 flops) that registers an access to any
bank of the set and drives the BIST pins of all four macros. The stage stands
in the wrapper of the set's second bank (banks 1 and 5) on that bank's gated
clock, which ``bist_enable`` holds open for the whole of BIST, so the macros'
clock leads the stage as it leads the bank's own registers and no register
outside the banks needs a delay cell. Each bank still registers its own
``A_BIST_MEN`` from ``bist_select`` and its own ``A_BIST_EN``. The edges are:

.. list-table::
   :header-rows: 1

   * - edge
     - step
   * - n
     - port registers sample the access (``bist_active`` high, ``bist_men``)
   * - n+1
     - the set's BIST stage and the bank's ``A_BIST_MEN``
   * - n+2
     - the macro reads or writes
   * - n+3
     - the bank's read register
   * - n+4
     - ``bist_dout``

In release 1.0 every bank registered its own access (600 flops), so the 75 wires
from the port registers fanned out to eight places in the channel and crowded
the two gaps nearest the BIST pins. The two stages take 150 flops and leave
the port registers' wires two loads each. The design has 5,985 flops and
29,753 cells at synthesis, 1,176,127 um2 with the eight macros.

Floorplan
---------

The SRAMs set the width. Each macro is 416.64 x 191.34 um with every signal
pin on one long edge, on Metal2, and blocks Metal1 to Metal4. Four macros in a
row with 60 um between them and at both ends give a core width of
4 x 416.64 + 5 x 60 = 1,966.56 um.

The height follows from 46% starting utilization. Synthesis gives the cell
area with every flop counted at its scan twin's area (623,128 um2 at two lanes
in runs/place_two_lanes.rst), and the eight macros take 637,759 um2, so the
core is (623,128 + 637,759) / 0.46 / 1,966.56 = 1,393.8 um high, rounded up to
whole rows of 3.78 um: 1,394.82 um. With a 10.08 um margin on every side the
die is 1,986.72 x 1,414.98 um (2,811,169 um2).

The RTL is frozen at the two-lane build, and so is this outline: the flow
keeps the core height at 1,394.82 um whatever a later netlist gives, and the
sign-off configuration holds ``die_area_um2`` to it. A later RTL change needs
a reason from a report, a review or a failing test.

- Set B (banks 4 to 7) stands flush with the south core edge, mirrored so that
  its pins face up into the channel. Set A (banks 0 to 3) faces it across the
  channel with its pins down, and bank k of set A stands above bank k of set B,
  so that a pass's data crosses the channel from one row to the other.
- The north region above set A takes a quarter of the area beside the macros
  (269.8 um) for the register file, the crossings, the BIST and scan
  registers and the fit unit. The channel takes the rest (738.5 um). The
  placer spreads the fit unit over the north region and the channel, and its
  own wires cross set A through the gap between banks 2 and 3; fenced into
  the north region, it did not fit.
- Macros have a 10 um halo with no rows, and the gaps between macros and at
  the row ends have no rows either, so that the north region's wires and the
  grid pass through them. Rails there would need straps of their own, whose
  via stacks took a third of a gap's vertical tracks in release 1.0.
- Pins: tracker on the west edge, results on the east edge, register port,
  BIST, scan, clocks and resets on the north edge. The register port takes the
  west fifth of the north edge, and the clocks, resets and scan pins stand
  between 40% and 47% of its width. The BIST pins stand right above two gaps
  of set A, so that each BIST wire goes straight down one gap to the stages
  and the read registers in the channel: the enables, bank, address and
  ``bist_dout`` above the gap between banks 0 and 1, and ``bist_din`` and
  ``bist_bm`` above the gap between banks 1 and 2. The gap between banks 2
  and 3 carries the fit unit's wires.

The grid has Metal1 rails and TopMetal1 vertical straps at a 151.2 um pitch,
which carry the block's ``VDD`` and ``VSS`` pins. Metal5 is used only over the
macro rows, as one macro grid per row whose straps are placed from the
master's pins and the row's orientation: one ``VDD`` strap in the ``VDD!`` band
next to the pin edge and ``VSS`` and ``VDD`` in turn over the ``VDDARRAY!``
part, so that every supply pin of every macro is crossed by a strap of its
net. A Metal1 rail fed at both ends by straps a pitch p apart drops
j h r p^2 / 8. At 0.1 W/mm2 and 1.08 V (j = 9.3e-8 A/um2), two rows per rail
(h = 7.56 um) and 0.31 ohm/um, a third of the 3% budget would allow 670 um;
151.2 um leaves 0.6 mV on the rails and the rest to the via stacks and the
chip's feed. TopMetal2 stays empty for the chip. Signals route on Metal2 to
Metal5.

The macros' clock leads their registers by at least 0.6 ns at the slow corner
and 0.3 ns at the fast one, because SRAM input hold is 0.67 to 0.78 ns at the
slow corner at this layout's slews (the plan estimated 0.85 to 0.92 ns)
against about 0.3 ns of clock-to-output from a register beside the pin.

Spare cells
~~~~~~~~~~~

The block carries spare cells so that a late fix can be made in metal alone.
We size them for a fix of up to 30 gates and 4 flops at any place in the
standard-cell area. A cluster holds the kinds that such a fix needs:

.. list-table::
   :header-rows: 1

   * - cell
     - count
     - inputs
   * - ``sg13g2_nand2_1``
     - 2
     - 4
   * - ``sg13g2_nor2_1``
     - 2
     - 4
   * - ``sg13g2_inv_2``
     - 2
     - 2
   * - ``sg13g2_buf_4``
     - 1
     - 1
   * - ``sg13g2_mux2_1``
     - 1
     - 3
   * - ``sg13g2_xor2_1``
     - 1
     - 2
   * - ``sg13g2_a21oi_1``
     - 1
     - 3
   * - ``sg13g2_sdfrbpq_1``, the design's scan flop with its clear
     - 1
     - 5

The four nearest clusters of any place then hold 40 gates and 4 flops. The
clusters stand on a grid of about 180 um over the bands of rows outside the
macro rows: 11 columns 178.8 um apart over the core width, four rows 180.6 um
apart in the channel (722.3 um between the halos of the two macro rows) and
one row in the north region (259.8 um). That gives 55 clusters, 605 spare
cells (2.0% of the 29,761 cells at synthesis) and 220 tie cells. On the placed
layout the nearest cluster is at most 155 um from any logic cell, which the
layout check holds to 160 um on the final layout. The four nearest lie within
about 535 um of every logic cell of the final layout, the farthest in the
north region, where the band has room for one row only, so a fix of the full
budget there takes its last gates from the channel. No cluster stands in a gap, a halo or a row
end, since these have no rows.

- Every input is tied through a tie cell of its own cluster: the 19 gate inputs
  and the flop's ``D``, ``SCD``, ``SCE`` and ``CLK`` on three
  ``sg13g2_tielo`` (8, 8 and 7 loads, the Liberty fanout limit of 8), the
  flop's ``RESET_B`` on one ``sg13g2_tiehi``, so the clear is inactive. Every
  output is open.
- The clock pin is tied low rather than joined to a clock: a spare flop then
  costs no clock power, adds no sink to the tree and changes none of its
  balance. A fix that uses the flop moves ``CLK`` from the tie net to the
  nearest leaf net of its clock. The flow's placement check lists these 55
  pins as the only unclocked register pins and stops on any other.
- Spare flops are on no scan chain, since their clock is tied. A fix that uses
  one leaves it unscanned or splices it into the nearest chain.
- The clusters are placed after global placement, before repair, legalization
  and the clock tree, on legal sites in two abutting rows (the ties and the
  flop below, the gates above), FIRM and under ``set_dont_touch`` with their
  tie nets, so that repair, resizing, buffer removal and the tree work around
  them. Names follow ``spare_<row>_<column>_<kind>_<index>``,
  ``spare_<row>_<column>_flop`` and ``spare_<row>_<column>_tie_<index>``.
- The floorplan check in CI and the own layout check count the spares by kind
  and their ties, and the scan check counts the spare flops apart from the
  chains.

Metal revision
~~~~~~~~~~~~~~

``ID[11:8]`` is a revision field that a change of Metal1, Metal2 and Via1
alone can set. Each bit comes from its own ``swd_revision_bit``: a
``sg13g2_tiehi`` and a ``sg13g2_tielo`` on adjacent sites of one row beside
the read logic that takes the bit, with the bit's net on one of them. Both
cells are kept by synthesis and by every layout step (``dont_touch`` from the
start of the floorplan), and the read logic takes the tie cell's net as an
input, so the value is not folded into the logic. A revision change cuts the
bit's net from the output pin of one cell and joins it to the output pin of
its neighbour. The change is meant to touch only the net's Metal1 and Metal2
wires and its Via1 over the pair, but the layout reserves no track for it: in
the routed base a Metal2 wire of another net runs between the two output pins
of both pairs that revision 2 moves, so their nets were rerouted on Metal2 and
Metal3 over the pair (Via1 and Via2). The field reads 0x1 on release 1.1's
layout and 0x2 on revision 2's. Release 1.2 set it in metal on 1.1's routed
layout; the two-lane part that is handed off now is a new layout of revision
2's RTL, which ties the pairs to 0x2 from the start.

Four-lane derivative swd_x4
---------------------------

The derivative ``swd_x4`` is the block at four lanes, so that a tile meets
4,352 cycles without scaling. It is a new base layout. Its RTL is the frozen
RTL with release 1.2's patch and a patch of its own (``x4/rtl.patch``), and
its bench is release 1.2's with a third patch (``x4/tb.patch``); the make
rules apply them to a copy under the build folder. The top module, its ports,
the constraints, both modes, the macros, the layers, the grid, the clock tree
with its SRAM lead and the scan architecture are those of the block. What
differs:

- ``LANES`` = 4 in the package. The engine has three complex multipliers, and
  every pass cycle reads all four banks of one set and writes all four of the
  other. ``LATENCY`` is 10 and ``PASS_GAP`` stays 12.
- ``ID`` reads 0x5357_0004: ``ID[7:0]`` = 0x04 names the variant, and the
  revision field starts again at 0x0 on the new base, through the same four
  tie pairs.
- The DR-33 flag on ``clk_reg`` (below).
- Control and BIST nets cross the channel from registers to registers
  (below, changes after the freeze). No port sees a change.
- Its own outline, unit regions, spare grid and a free Metal2 track at every
  revision pair.

No change was needed for timing. With the four-lane package alone, the flow's
placement met the slow corner with scan flops, clock gates, 5% OCV and the
setup uncertainty in, by 0.61 ns, and by 0.72 ns at the freeze (worst arrival
7.96 ns against 8.68 ns). The routed trial signed off with 0.93 ns of setup
slack at the slow corner and 0.057 ns of hold slack at the fast one, and the
layout with the unit regions below with 0.645 ns and 0.042 ns
(runs/x4_signoff.rst).

RTL freeze
~~~~~~~~~~

The derivative's RTL is frozen at commit 68fbaaf (``x4/rtl.patch`` as it
stands there). The outline below is fixed from the synthesis at that commit.

Changes after the freeze
~~~~~~~~~~~~~~~~~~~~~~~~

At the freeze the check of the channel crossings (``make x4-units`` on the
placed layout) failed on eight control and BIST nets that crossed the channel
with logic at an end, one of them twice. Commit 40e6eb7 takes each across
from a register to registers. The changes keep every port's timing, the BIST
latency of four edges and the outline. They add 28 flops, and synthesis gives
37,134 cells against 37,212 at the freeze.

.. list-table:: Crossings changed after the freeze
   :header-rows: 1
   :widths: 22 38 40

   * - net at the freeze
     - logic at an end
     - change
   * - ``bist_enable``, sequencer to all eight banks
     - each bank's clock-gate enable, and the register's own hold term in
       the sequencer
     - the sequencer sets it from its state two edges ahead of
       ``A_BIST_EN`` with no hold term, and each bank takes it into a
       register of its own on the free clock (DR-48)
   * - ``core_access``, a decode of the sequencer's state, to all eight banks
     - the decode at the source, and each bank's request gate
     - a register in the sequencer holds the next state's decode, and each
       bank takes it into a register of its own; the bank's copy returns one
       edge later after BIST, which no request can reach (DR-49)
   * - BIST port write and read enables, port registers to the stages in
       banks 1 and 5
     - the stages' enable feedback, and the read return's gate in the port
     - the stages take both enables at every edge, and the read return
       starts from a register of its own, ``read_taken``
   * - the BIST access decode and the select of bank 6 (the one path that
       crossed twice)
     - the decode behind the port registers, and each bank's
       ``A_BIST_MEN`` gate
     - the bank and set selects are decoded from the pins into registers
       in the same cycle as before, and ``A_BIST_MEN`` takes the select alone
       (DR-50, DR-53)
   * - the sequencer's tile start, to the clock gates of the search's copies
       of the tile's number, count, last flag and configuration
     - the tile start's decode at the source
     - the copies are taken one edge later from a register,
       ``tile_started``; the loader keeps those fields until the engine
       drains (DR-51)
   * - ``bist_active``, to the port, the register file's status and the
       sequencer
     - the sequencer's hold term and the status compare
     - the port has a register of its own; a second register with the same
       input, ``bist_active_copy``, serves the BIST port, the status word
       and the sequencer

Each reliance above has an assertion in the RTL: ``core_access_held`` and
``bist_select_enabled`` in every bank and ``tile_fields_held`` in the
sequencer. The sign-off bench runs without assertions, so
``make x4-assertions`` runs every run of the derivative's bench again in the
four-state simulator, which stops on any failed assertion (DR-52).

Schedule at four lanes
~~~~~~~~~~~~~~~~~~~~~~

The stall-free tile period is 1,024 + 6 x (512 + 12) = 4,168 cycles, at a
latency of 10 (11 would give the same, since the gap is fixed at 12). The
sustained run measures 4,168 cycles and 0 bank stalls. A fit takes
869 v + 663 cycles for v valid bins (measured at 3, 8, 12, 16, 22, 23 and 24
bins), 14,567 cycles at the sustained run's 16 bins and 21,519 at a full band
of 24.

The copy of a push's averages into the fit's operand store waits while the
previous push's fit runs, and the next tile's peak search waits for the copy.
Back-to-back pushes of n tiles therefore hold the tile period only if
n x 4,168 is at least the fit time of the push before. The shortest such push
is four tiles up to 18 valid bins, five tiles up to 23, and six tiles for a
full band of 24 bins. Until the tracker stalls, a shorter push shows only as
a fit that waits longer at every push, so a sequence holds the period only if
no tile starts late and no fit waits for the fit before. The sustained run
measures this at 16 bins and at the full band of 24:

.. list-table::
   :header-rows: 1

   * - pushes back to back
     - longest tile period in the following pushes
     - where the wait falls
   * - three tiles at 16 bins, five pushes
     - 6,231 cycles
     - the third tile of the fourth push starts 147 cycles late (4,315), the
       third of the fifth 2,063 late (6,231), and the lag grows by
       14,567 - 3 x 4,168 = 2,063 cycles a push
   * - four tiles at 16 bins, three pushes
     - 4,168 cycles
     - none
   * - five tiles at 16 bins, three pushes
     - 4,168 cycles
     - none
   * - five tiles at 24 bins, nine pushes
     - 4,847 cycles
     - each fit waits 21,519 - 5 x 4,168 = 679 cycles longer than the one
       before, up to 4,074 cycles in the seventh push. From the eighth the
       wait stays at 4,090 cycles and the lag reaches the tiles: the third
       tile of the eighth push starts 663 cycles late (4,831), and the third
       of the ninth 679 later (4,847)
   * - six tiles at 24 bins, three pushes
     - 4,168 cycles
     - none

The measured shortest push is therefore four tiles at 16 bins and six tiles at
the full band of 24. Every push of a sequence repeats one tile with all its
bins valid, so that every fit of the sequence has the same length.
``bench_tile_cycles`` and ``bench_bank_stalls`` are measured over the pushes
of four and five tiles at 16 bins and of six tiles at 24 bins. The pushes of
three tiles at 16 bins and of five at 24 are compared with the model but not
counted in the period. ``bench_fit_cycles`` runs from a push's last bin word
to its fit record, over every push of the run, so it includes the wait behind
a running fit (25,609 cycles in the sustained run, 21,519 for the fit and
4,090 for the wait, in the five-tile pushes at 24 bins).

Core reset and cfg_pending
~~~~~~~~~~~~~~~~~~~~~~~~~~

In release 1.2 a core reset in the last ``clk_reg`` cycle of a configuration
transfer lets the transfer end one edge before the synchronizers show the
reset, so ``cfg_pending`` reads 0 for one cycle on the old snapshot (DR-33).
The derivative adds a flag on ``clk_reg``. The core reset, after the core's
own synchronizer, enters ``clk_reg`` through ``u_regs.u_pending_reset``
(``swd_reset_sync``, bypassed in test mode), whose output clears a register
that the first status word after the reset sets. While that register is
clear, ``cfg_pending`` is held. The set of the flag is asynchronous, because a
set through the synchronizer would come after the one-cycle fall. So
``cfg_pending`` reads 1 from the core reset until the core's first snapshot
after it shows ``core_configured``. A read captured at the very edge of the
reset's assertion may return either value (DR-45).

The flag's release comes two ``clk_reg`` edges after the core's synchronized
reset releases. An old status word can still commit at the third ``clk_reg``
edge after the assertion, so the core reset must be longer than
20 - 8.68 = 11.3 ns. The minimum of four ``clk_core`` cycles (34.7 ns) covers
it.

Size and outline
~~~~~~~~~~~~~~~~

.. list-table:: Cells by unit at synthesis
   :header-rows: 1

   * - unit
     - two lanes, release 1.2 RTL
     - four lanes, first synthesis
     - four lanes, at freeze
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
   * - other units
     - 3,081
     - 3,080
     - 3,074
   * - whole block
     - 29,583
     - 36,967
     - 37,212

The estimate was 37,500 cells and the ceiling is 75,000. The FFT engine and
the network grow with the lanes; the small changes elsewhere are synthesis
noise and, in the register file, the flag.

The outline follows the rule of the floorplan section. The macro row sets the
width, 1,966.56 um. At the freeze the cells take 710,782 um2 with every flop
at its scan twin's area, and the eight macros 637,759 um2, so the core is
(710,782 + 637,759) / 0.46 / 1,966.56 = 1,490.7 um high, rounded up to whole
rows: 395 rows of 3.78 um, 1,493.10 um. With the 10.08 um margin the die is
1,986.72 x 1,513.26 um (3,006,424 um2). The derivative's settings fix the core
height at 1,493.10 um, and the own layout check holds the placed utilization
between 0.44 and 0.50.

Floorplan of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The block's topology stands: set B on the south edge, set A across the
channel, the north region above set A (292.5 um), the loader's pins at the
west and the results' at the east. The channel is 814.14 um between the pin
edges, against 738.5 um at two lanes.

Each pass cycle moves 128 bits from one macro row to the butterfly and 128
bits from the butterfly to the other row, so we keep each move to one wire
between a bank's register and the middle of the channel. Each bank's own cells
stand in whole rows along its pin edge, as wide as the macro: its read
register, its data, address and enable registers and its clock gate, and in
banks 1 and 5 the BIST stage of the set. The network's selects stand in a
band on the middle line across the whole macro row. The lane, peak and BIST
read selects take a word from every bank, and the source selects and the
address logic serve both banks of a column, so the middle is the one place
near both rows. Every bank still has its own write register and source select
(DR-37); the select logic shared by banks k and k+4 stands in the band, and
only the registers stand at the pins. The engine, the loader, the peak search
and the fit are left to the placer around the band. In the layout the
butterfly and its three multipliers take the east of the lower half of the
channel, the peak search its west, the loader and the sequencer the middle,
the register file the west end, and the fit unit the north region and the top
of the channel.

.. list-table:: Unit regions (exclusive, placed before the first global placement)
   :header-rows: 1

   * - region
     - cells
     - rows
     - y (um)
   * - banks 0, 2 and 3 (set A)
     - 180 each
     - 8
     - 975.24 to 1,005.48
   * - bank 1, with the BIST stage of set A
     - 350
     - 16
     - 945.00 to 1,005.48
   * - banks 4, 6 and 7 (set B)
     - 180 to 181
     - 8
     - 215.46 to 245.70
   * - bank 5, with the BIST stage of set B
     - 350
     - 16
     - 215.46 to 275.94
   * - network and BIST read selects, with the last stage of the BIST read
       bank number
     - 3,055
     - 7
     - 597.24 to 623.70

A net is long when its driver and functional loads span more than half the
channel height, 407.07 um, and every long net should run from a register or
SRAM output to register or SRAM inputs through buffers and inverters only,
with no path from one long net through logic into another. The first
register rows have their cell centres at y 217.35 um above set B and
1,003.59 um below set A, so a select must stand with its centre between
y 596.52 and 624.42 um: seven rows fit, with 2.6 um in hand. The selects' area
would fill nine rows at the placement density of 0.50, and the band is 58%
full. Without the regions 52 of 284 long nets had an end off a register
(mostly read data of set B, whose selects sat up to 84 um off the middle), and
bank 7's write registers stood 1,161 um from their pins on average; with them
every read and write crossing goes register to register, and a bank's write
registers stand 46 to 170 um from their pins. At the freeze eight control
and BIST nets still broke the rule, because they reached both rows or a pin
with logic at their far ends. The changes after the freeze (above) take them
across from registers, and the last stage of the BIST read bank number, which
drives only the BIST read select, stands in the band with it. On the layout
every long net then runs register to register and none crosses twice. The
rule is held by the placer's choices as well as by the regions: the units
other than the banks and the selects are left to the placer, and layouts of
the same netlist with other fences left from 1 to 86 long nets with an end
off a register, mostly inside the fit or the peak search where the placer
spread them across the middle line, or could not finish global routing
(runs/x4_crossings.rst). The check runs in CI and in the sign-off target on
every layout of the derivative.

Spares, revision pairs and grid of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The spare budget is the block's: a fix of 30 gates and 4 flops at any place,
from the four nearest clusters, at a pitch of about 180 um. The core width
gives 11 columns 178.8 um apart. The channel band between the halos of the two
macro rows is 794.1 um tall and takes four rows 198.5 um apart, and the north
band, 282.5 um, now takes two rows 141.3 um apart. That gives 66 clusters,
726 spare cells (2.0% of the cells at synthesis) and 264 tie cells. The
farthest point from its nearest cluster lies at the centre of a channel grid
cell, (89.4^2 + 99.3^2)^0.5 = 133.6 um, and the layout check holds the
distance to 140 um (134.0 um on the final layout).

Each revision pair gets a Metal2 routing obstruction over the tracks between
its two output pins and the track over the open pin, one Metal2 spacing clear
of the pin that carries the bit and of the rails, so that a revision can move
a bit with a Metal2 wire across the pair and a Via1 alone (DR-35). The flow
drops routing obstructions from the final DEF but keeps them in its final
database, so a revision ECO removes the obstruction of the pair that it
changes before it routes. The own revision-track check reads the final DEF and
fails if any other net's Metal2 lies in a reserved area.

The grid is the block's. At four lanes the same SRAM and butterfly work per
tile is done in 4,168 cycles instead of 7,240, so their current rises by
about 1.74 (DR-40). The rail derivation of the floorplan section assumed
0.1 W/mm2; at 1.74 times that, a third of the 3% budget still allows a strap
pitch of 670 / 1.74^0.5 = 508 um, against the 151.2 um used. The full load
at sign-off is 29.9 mW at the typical corner, against 20.5 mW at two lanes,
about 0.012 W/mm2 over the core, and the static drop is 0.079% on ``VDD`` and
0.128% on ``VSS`` (runs/x4_signoff.rst).

Speed grade swd_x4_128
----------------------

The speed grade ``swd_x4_128`` is the four-lane part of release 1.3 closed at
128 MHz (7.8125 ns), four times the receive sample clock of a 32 MHz probe.
Its function, registers, result words and ``ID`` (0x5357_0004) are those of
release 1.3, so the released bench of the four-lane part runs on it, with
one locked patch of the grade's own for its clock (below, "Bench at
7.8125 ns"). It keeps release 1.3's die (1,986.72 x 1,513.26 um), macro
placement and pin positions, so its LEF has the footprint and pins of 1.3's
and the grade takes the same place on the chip. Placement, cell sizes, the
clock tree and routing are its own.

The grade's source is the derivative's source with a patch of its own, made
only where a timing report calls for it. Its sign-off configuration includes
the grade's locked limits, and its functional constraints set ``clk_core`` to
7.8125 ns. The constraints of release 1.3 stay at 8.680 ns.

Every other target of the four-lane part stands:

.. list-table:: Targets kept from release 1.3
   :header-rows: 1
   :widths: 35 65

   * - target
     - figure
   * - register clock, scan shift
     - ``clk_reg`` 50 MHz, asynchronous to ``clk_core``, and scan shift at
       25 MHz
   * - clock uncertainty
     - 0.26 ns setup, 0.05 ns hold
   * - OCV and corners
     - 5%, slow (1.08 V, 125 C) and fast
   * - port budgets
     - tracker 3.5 ns, results 4.3 ns, register port 9 ns on ``clk_reg``
   * - layers
     - signals on Metal2 to Metal5, grid on Metal5 and TopMetal1, TopMetal2
       empty
   * - static IR drop
     - at most 3% per rail
   * - idle power
     - at most 15% of full load
   * - tile period
     - at most 4,352 core cycles (4,168 stall-free), no bank-conflict stall
   * - fit
     - at most 30,000 core cycles (``bench_fit_cycles``)
   * - read-to-write latency
     - at most 12 cycles (``LATENCY`` is 10 at release 1.3)

Cycle counts are core cycles, so a tile now takes 32.6 us instead of 36.2 us.
A few figures in time move with the clock. The minimum core reset of four
``clk_core`` cycles is 31.25 ns, which still covers the 20 - 7.8125 = 12.2 ns
that the ``cfg_pending`` flag needs. The held words of the crossings are timed
by a bound of one core period, now 7.8125 ns.

Timing budget at 7.8125 ns
~~~~~~~~~~~~~~~~~~~~~~~~~~

The period is 0.8675 ns shorter than release 1.3's. The budgets below are at
the slow corner with 5% OCV and 0.26 ns of setup uncertainty. SRAM figures
come from the macro's slow Liberty (1.08 V, 125 C) and register figures from
the standard cells' slow Liberty, at the slews of release 1.3's layout.

The SRAM read is the longest path. The read register stands at the pins with
no logic before it, and the macro clock lead adds to the time it has:

.. list-table:: SRAM read
   :header-rows: 1
   :widths: 70 30

   * - item
     - ns
   * - ``A_DOUT`` from ``A_CLK``, rising output, over the table's slews and
       loads (falling output 6.272 to 6.552)
     - 6.382 to 6.688
   * - the same with the 5% late derate
     - 6.701 to 7.022
   * - setup and wire into the read register
     - 0.10
   * - setup uncertainty
     - 0.26
   * - needed
     - 7.061 to 7.382
   * - available, 7.8125 plus the lead's floor of 0.6, less about 0.08 of
       OCV on the lead's branches
     - 8.33
   * - worst slack at the floor
     - 0.95

Without any lead the path would still meet by 0.43 ns.

SRAM clock lead
~~~~~~~~~~~~~~~

The macros' clock keeps its floor of 0.6 ns ahead of their registers at the
slow corner and 0.3 ns at the fast one (DR-55). The floor comes from SRAM
input hold on a register that drives its pin directly:

.. code-block:: text

   lead >= hold + 0.05 - register clock to pin + OCV below the common point

On release 1.3's layout the input that needs the most lead is bit 0 of
``A_DIN`` of bank 6:

.. list-table:: Lead needed for SRAM input hold
   :header-rows: 1
   :widths: 60 20 20

   * - item
     - slow (ns)
     - fast (ns)
   * - ``A_CLK`` slew, data slew at the pin
     - 0.046, 0.157
     - 0.019, 0.064
   * - hold of ``A_DIN``, rising data
     - 0.784
     - 0.311
   * - hold uncertainty
     - 0.05
     - 0.05
   * - register clock to pin, early (``sg13g2_sdfrbpq_1`` clock to output
       and wire)
     - 0.360
     - 0.145
   * - lead needed after OCV
     - 0.474
     - 0.216
   * - 5% on the branches below the bank's clock gate (register side
       1.32 ns slow and 0.52 ns fast, macro side 0.28 and 0.12 ns)
     - 0.080
     - 0.032
   * - lead needed
     - 0.554
     - 0.248
   * - floor
     - 0.6
     - 0.3

The slow hold is interpolated in the rising table of ``A_DIN`` between 0.8251
and 0.7460 ns at a clock slew of 0.0288 ns and 0.8346 and 0.7555 ns at
0.0616 ns, for data slews of 0.1072 and 0.1920 ns. The register's clock to
output is 0.379 ns at a 0.081 ns clock slew and 14.5 fF, between 0.2720 and
0.3918 ns at 0.0186 ns and 0.3154 and 0.4352 ns at 0.0966 ns (1 and 23.4 fF),
and 0.360 ns with the early derate of 0.95. The largest hold at these slews
on any input is 0.829 ns (bit 31 of ``A_DIN`` of bank 3, data slew 0.108 ns),
but a buffer after that register puts 0.88 ns between its clock and the pin,
so it needs less lead. The enables hold 0.28 to 0.30 ns, and ``A_BM`` is tied
and has no check.

The floor is the minimum that the own clock check holds. Release 1.3 built
0.949 ns at the slow corner and 0.387 ns at the fast one at its worst flop,
and 0.97 to 1.22 ns at the slow corner over the registers that drive the
SRAM inputs. The grade keeps that lead. Its own layout has other slews, so
hold is signed off and repaired at both corners on it.

SRAM write, ports and logic
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The SRAM write launches from a register whose clock lags the macro's by the
lead:

.. list-table:: SRAM write
   :header-rows: 1
   :widths: 70 30

   * - item
     - ns
   * - register clock to output and the source select
     - about 0.6
   * - wire and SRAM setup on the enables
     - up to 0.85
   * - setup uncertainty
     - 0.26
   * - lead (release 1.3, worst flop)
     - 0.95
   * - slack, 7.8125 - 0.95 - 0.26 - 0.6 - 0.85
     - 5.15

The enables' setup is 0.59 ns (``A_MEN``) and 0.58 ns (``A_WEN``) at release
1.3's slews, and the rising tables reach 0.85 ns only at a data slew of
0.595 ns. Address and data have negative setup (-0.42 and -0.52 ns at worst).
At the largest lead of 1.22 ns and its OCV the slack is still about 4.8 ns,
so the write side is not at risk and the lead stays as release 1.3 built it.

Each port register stays at its pin. The port budgets count from the mean
clock arrival at the port registers, so the tracker input's 3.5 ns leaves
7.8125 - 3.5 - 0.26 = 4.05 ns inside the block and the results' 4.3 ns
leaves 3.25 ns. The register port stays on ``clk_reg`` with 9 ns each way.

The logic loses 0.8675 ns of period, so every path of release 1.3 with less
than +0.868 ns of setup slack at the slow corner fails at the grade unless it
changes. The paths of release 1.3's sign-off with less than +1.38 ns of slack
at 8.68 ns are listed by unit in the grade's run record of its path list. The
worst are:

.. list-table:: Worst setup paths of release 1.3, slow corner
   :header-rows: 1
   :widths: 60 20 20

   * - path
     - slack at 8.68 ns
     - at 7.8125 ns, unchanged
   * - address of bank 6: ``u_ctrl/pass`` through the network's address
       permutation (five XNORs) into ``g_bank[6]`` ``pin_address``
     - +0.804
     - -0.064
   * - the network's lane select into the butterfly's pre-shift
     - +0.871
     - +0.003
   * - the fit, on an earlier layout of the same netlist
     - +0.645
     - -0.223

On the bank 6 path two stages with 1.3 ns transitions drive the long wire to
the bank. Each listed path is fixed at its cause: placement and sizing where
the report shows wire or a weak driver, and a register where logic depth is
the cause. A stage in the read-to-write path may bring ``LATENCY`` to 11 with
the tile unchanged at 4,168 cycles, because the gap before each pass stays
12. The limit is 12.

Fit cycles
~~~~~~~~~~

The fit's cycle count is part of what the part promises, so the fit's paths
are closed by placement, sizing and restructuring inside a cycle first. A
stage that adds fit cycles is taken only where the shortest pushes of the
four-lane schedule (four tiles at 16 valid bins, six at the full band) and
``bench_fit_cycles`` as release 1.3 defines it still hold, as measured by the
locked bench on the grade's RTL (DR-54).

.. list-table:: Fit against the shortest pushes, release 1.3
   :header-rows: 1

   * - push
     - fit alone
     - tiles of the push
     - cycles in hand
   * - four tiles at 16 bins
     - 14,567
     - 4 x 4,168 = 16,672
     - 2,105
   * - six tiles at 24 bins
     - 21,519
     - 6 x 4,168 = 25,008
     - 3,489

A stage costs a cycle each time an operation passes through it, and the
program runs over every point in each of six iterations, so a stage that adds
d cycles to a point's work costs 6 v d cycles for v valid bins. The two pushes
allow d up to 21 at 16 bins and 24 at 24 bins. The thresholds of the
four-lane schedule between them (four tiles up to 18 valid bins, five up to
23) have only 367 and 190 cycles in hand, so any added fit cycle moves them,
and this section then states the grade's own thresholds.
``bench_fit_cycles`` includes the wait behind a running fit (25,609 cycles at
release 1.3) and stays at most 30,000.

Area on the fixed die
~~~~~~~~~~~~~~~~~~~~~

The die does not move, so the area that timing fixes add is bounded by the
floorplan check's band, cells and macros between 0.44 and 0.50 of the core.
Release 1.3 places at 0.478. Each 1% of synthesized cell area (7,108 of
710,782 um2) adds 0.24 points over the core of 1,966.56 x 1,493.10 um
(2,936,271 um2), so about 9% more cell area reaches 0.50. A fix that needs
more area than the band allows is recorded as a conflict, and the outline
stays (DR-57).

.. list-table:: Synthesized area, flops at their scan twin's area
   :header-rows: 1

   * - netlist
     - cells
     - cell area (um2)
   * - four-lane part at its RTL freeze
     - 37,212
     - 710,782
   * - release 1.3, as released
     - 37,134
     - 711,744
   * - grade, synthesized against 7.8125 ns (its freeze)
     - 37,449
     - 715,458

The grade's netlist is 0.5% larger than release 1.3's, and its final layout
places at 0.482 of the core.

Clock, power and crossings
~~~~~~~~~~~~~~~~~~~~~~~~~~

The clock tree is rebuilt for the grade with release 1.3's structure: a gated
branch for each unit and bank, and the macro lead from the delay cells on
each bank's register branch. Full-load power rises about with frequency, and
idle power, mostly the clock tree, rises with it, so the idle share stays
near 8%. The grid is not changed. The grade's figures below are estimates
scaled from release 1.3 by 128 / 115.2.

.. list-table:: Power and drop
   :header-rows: 1

   * - figure
     - release 1.3
     - grade, estimate
   * - standard cells at full load (own check)
     - 29.776 mW
     - about 33 mW
   * - idle share
     - 8.1%
     - near 8%
   * - static drop, ``VDD`` and ``VSS``
     - 0.117% and 0.132%
     - about 0.13% and 0.15%

The channel-crossing rule of the four-lane floorplan (every long net from
register to register, none reaching another through logic) holds on the
grade's layout by the unit regions, not by the placer's choice, so that a
placement or sizing change for timing cannot break it. The check of the
channel crossings runs on every layout of the grade.

Grade as built
~~~~~~~~~~~~~~

The grade closed without an RTL change, so it has no RTL patch of its own,
its RTL is release 1.3's and its fit, tile and latency figures are release
1.3's (the fit alone 14,567 cycles at 16 points and 21,519 at 24, the tile
4,168 cycles, ``LATENCY`` 10). Its layout differs from release 1.3's in
these ways:

- Every unit whose nets can cross the channel has a region: the engine below
  the select band, the sequencer, the network's control, the results unit and
  the top level's gates in a band just above it, the peak search, loader and
  BIST port above that, and the fit and register file in the upper channel
  and the north region. Every ninth row of these regions is left free for
  the clock tree's buffers. The crossing check holds every net with logic at
  an end to the rows of its cells' regions, so the rule holds for any
  placement inside them.
- The pins are put back from release 1.3's outline rather than placed again.
- Logic that timing repair makes joins the region of its neighbours before
  each detailed placement.
- The layout's constraints hold ``test_mode`` at 0, since it selects nothing
  but the reset synchronizers' bypass, which sign-off times in shift mode
  alone.
- A row stands at every row height across the upper macro row, as segments
  in the five gaps beside and between the macros, outside the halos. The
  segments are made after the taps, end caps and grid, and a hard placement
  blockage covers each gap, so no cell, tap or rail is on them and the gaps
  still carry only wires. The sign-off placement check reads its row table by
  height, and with rows at every height it reads the regions of the north
  region correctly.
- The first buffer of every input and the last driver of every output stand
  beside the pin (within 60 um; 46.5 um at most on the grade's layout), so
  that the timing models' lumped pin capacitance matches the layout and the
  long wires are driven inside the block. ``test_mode``, whose net reached
  three clock muxes directly, has a buffer of its own at its pin.
- The scan chains are stitched again after the placement that sets the
  places, in release 1.3's order, and each starts at the flop nearest its
  ``scan_in`` pin and ends at the one nearest its ``scan_out`` pin. The
  register-port chain's nearest ``clk_reg`` flops stand about 620 um from
  the scan pins, and the buffers at the pins drive those wires.
- The repair after global routing works to a setup margin of 0.5 ns, which
  covers what its estimated wires at nominal capacitance miss of the routed
  slow corner on the control paths into the banks' clock gates.

The record of the grade's floorplan gives where each unit stands and why,
and the layouts tried; the record of the rows and port cells gives the runs
that set the last four items. Measured on the grade's layout, the standard
cells take 30.78 mW at full load and 2.23 mW idle (7.3%), less than the
estimate above.

Bench at 7.8125 ns
~~~~~~~~~~~~~~~~~~

The simulator runs the grade's clock at 7,812 ps, its half periods rounded
to 1 ps, while the four-lane bench's status test rounds the period to
7,813 ps and so finds a common period with ``clk_reg`` of 156.26 us instead
of 39.06 us, over its 100 us bound; its status watchdog is also too short
for the longer repeats. The grade's bench is therefore the four-lane bench
with one locked patch of its own (``x4_128/tb.patch``), applied after the
four-lane part's patches: the common-period search takes each period as the
simulator runs it (twice the half period rounded to 1 ps), and the status
test's watchdog is 40,000 us. No check is removed or eased, and the
four-lane part's bench is unchanged.

Tracker port fix
----------------

The loader decides the next ``trk_ready`` from the beat that moves at the same
edge. A tile start that moves keeps the port open, and inside a tile the port
closes only at the edge at which the last beat moves, so ``trk_ready`` stays
high from a tile's first beat until its last beat is taken and ``trk_valid``
may fall before its beat is taken. The loader's busy term, which
``STATUS.core_busy`` takes, counts a tile that is open or opens from the port
register, and not a stray beat that waits there to be dropped.

The fix is one patch of ``swd_loader`` (``eco/tracker_rtl.patch``), which the
make rules apply to a copy after each level's own patches, and its bench patch
(``eco/tracker_tb.patch``) adds four cases to the stalls run. The frozen RTL
and the locked patches are unchanged. Every level that is handed off carries
the fix, each as a new layout of its patched RTL:

.. list-table::
   :header-rows: 1

   * - level
     - patches on the frozen RTL
     - layout
     - ``ID``
   * - ``swd_rev2``, two lanes
     - release 1.2's, the fix
     - the block's scripts and settings (``flow/``), in place of release 1.2's
       metal-only ECO
     - 0x5357_0201
   * - ``swd_x4``, four lanes
     - release 1.2's, ``x4/rtl.patch``, the fix
     - the grade's settings at 8.680 ns (``x4/tracker.mk``), on release
       1.3's die, macros and pins
     - 0x5357_0004
   * - ``swd_x4_128``, four lanes at 128 MHz
     - as ``swd_x4``
     - the grade's settings with ``x4_128/tracker.mk``
     - 0x5357_0004

``ID`` is that of the level before the fix, because its revision field counts
metal-only revisions and each fixed level is a new layout of the same variant.
Release 1.1's layout (``swd``) is still built and signed off as released,
without the fix, and is not handed off. The grade's settings take their own
hook after the global placement (``x4_128/tracker_global_place.tcl``), with
two changes to release 1.4's steps. An input whose net loads more than one
cell gets its buffer first, so that the cells at the pins are placed as
before. The scan order finds a chain's output end without taking a buffer
that also drives functional loads (``x4_128/scan_restitch.tcl``): on the
fixed netlist one such buffer, on a bit of the frame error counter, also fed
``scan_out[4]``, and release 1.4's script moved its input to the new chain
end, which the equivalence proof of the placed netlist refused.

The four-lane part takes the grade's settings because release 1.3's held the
channel rule (every crossing register to register) by the placer's choice
alone. On the fixed netlist they left two nets inside the fit and the peak
search spanning 412 um of the channel, over half its height (407 um), with
logic at an end. The grade's unit regions hold the rule wherever the placer
puts the cells, and its cells at the pins keep the tracker inputs' buffers
beside their pins. Both parts therefore differ only in their clock, their
functional constraints and the repair that the clock calls for.
