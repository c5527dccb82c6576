Snowbell-QAM data path
======================

This page defines the numbers that each slot of a partition produces. The reference model
(``model/``) and the RTL follow it bit for bit. Timing inside the partition is free as long
as the sample sequence of every slot is the one given here.

A slot's sequence starts at its enable. All contexts are then zero: PRBS, packet counter,
RS parity, interleaver positions and filled flags, mapper bit buffer and differential state,
filter history, interpolator history and NCO phase. ``>>>`` is an arithmetic shift right
(a floor division by a power of two). ``sat_n(x)`` limits x to the n-bit two's complement
range.

Bytes in
--------

The slot takes bytes from its FIFO in stream order, four to a beat, bits 31:24 first. Each
packet is 188 bytes. The rules for underrun, discarding and null packets are those of
:doc:`interface` (channel control). A padded packet keeps the bytes it had and is filled
with 0xFF. A null packet is 0x47, 0x1F, 0xFF, 0x10 followed by 184 bytes of 0xFF.

Randomizer
----------

As ETSI EN 300 429, clause 4.3. The packets are counted in groups of eight from the enable.
The PRBS generator 1 + x^14 + x^15 has stages 1 to 15, loaded with 100101010000000 (stage 1
first) at the start of every group. For each PRBS clock the output is stage 14 xor stage 15,
the stages shift by one (1 to 2, and so on) and stage 1 takes the output. Data bits are taken
MSB first and each is xored with one PRBS output.

- The sync byte of the first packet of a group is inverted (xor 0xFF) and does not clock the
  PRBS. The first PRBS output goes to the MSB of the next byte.
- The sync bytes of the other seven packets pass unchanged while the PRBS is clocked eight
  times.
- Every other byte is xored with eight PRBS outputs.

The sync byte is the packet's first byte, whatever its value.

Reed-Solomon encoder
--------------------

RS(204,188, t = 8), shortened from RS(255,239), as ETSI EN 300 429, clause 4.4. The field
is GF(256) with p(x) = x^8 + x^4 + x^3 + x^2 + 1, and the code generator is
g(x) = (x + a^0)(x + a^1) ... (x + a^15) with a = 0x02. Each randomized packet of 188 bytes
is followed by its 16 parity bytes, the remainder of m(x) x^16 divided by g(x), highest
degree first. The encoder is the usual division register: per data byte d, f = d xor r15,
then r_i = r_(i-1) xor g_i f for i = 15 down to 1 and r_0 = g_0 f, where g_i are the
coefficients of g(x) below its leading one. Each slot has its own 16-byte register.

Interleaver
-----------

Forney convolutional interleaver with I = 12 branches and M = 17, as ETSI EN 300 429,
clause 4.5. Byte k of the coded stream (counted from the enable) goes to branch j = k mod 12,
so every sync byte passes branch 0. Branch 0 has no delay. Branch j of 1 to 11 is a delay line
of 17j bytes, and outputs the byte that entered it 17j visits earlier. Its filled flag is set
when its position wraps for the first time, and until then it outputs 0x00.

The delay lines live in the slot's pool region. Channel c (the slot's ``CHANNEL`` setting)
owns words 341c to 341c + 280. Branch j starts at byte offset o_j = 17 j (j - 1) / 2 and has a
position p_j from 0 to 17j - 1. A visit reads byte b = o_j + p_j, found at word
341c + (b >> 2), lane b & 3 (lane n is bits 8n+7:8n), then writes the new byte to the same
place with a byte mask, and advances p_j modulo 17j. The twelve regions end at word 4,031.

Mapper
------

ITU-T J.83, Annex A and Annex C, with the mapping structure of ETSI EN 300 429, clause 4.6.
For 2^m-QAM (m = 4 to 8) the byte stream is cut into m-bit symbols, bits taken MSB first
across byte boundaries. The first two bits of a symbol are A_k and B_k, the other q = m - 2
bits form L (first bit most significant).

Differential coding of the two MSBs, with I_(k-1) = Q_(k-1) = 0 at the enable::

    if A_k == B_k:  I_k = A_k xor I_(k-1);  Q_k = B_k xor Q_(k-1)
    else:           I_k = A_k xor Q_(k-1);  Q_k = B_k xor I_(k-1)

The point (x, y) in the first quadrant comes from L, with the labels of figures 7 and 8 of
ETSI EN 300 429 (the same as ITU-T J.83, Annex A); x lies on the I axis and y on the Q axis.

- 16-, 64- and 256-QAM (even m): the bits of L alternate between the axes. The first bit is
  the most significant bit of the Q level, the second that of the I level, the third the next
  Q bit, and so on. Each axis is Gray coded: x = 2 G(I bits) + 1 and y = 2 G(Q bits) + 1,
  where G is the Gray-to-binary conversion. For example, 64-QAM L = 0100 gives I bits 10 and
  Q bits 00, so (x, y) = (7, 1).
- 32- and 128-QAM (cross constellations): L selects the point from this table.

  ======= ===== ============================================================================
  order   L     (x, y)
  ======= ===== ============================================================================
  32-QAM  0-7   (1,1) (3,1) (3,5) (5,1) (1,3) (3,3) (1,5) (5,3)
  128-QAM 0-7   (1,1) (3,1) (1,3) (3,3) (7,1) (5,1) (7,3) (5,3)
  128-QAM 8-15  (7,9) (5,9) (7,11) (5,11) (9,1) (11,1) (9,3) (11,3)
  128-QAM 16-23 (1,7) (3,7) (1,5) (3,5) (7,7) (5,7) (7,5) (5,5)
  128-QAM 24-31 (1,9) (3,9) (1,11) (3,11) (9,7) (11,7) (9,5) (11,5)
  ======= ===== ============================================================================

The quadrant follows I_k Q_k: 00 gives (x, y), 10 gives (-y, x), 11 gives (-x, -y) and 01
gives (y, -x). The symbol is then scaled by a shift of 2 (16-QAM), 1 (32- and 64-QAM) or 0
(128- and 256-QAM), which keeps it within -15 to 15 (5 bits). Annex A and Annex C map alike.

Root-raised-cosine filter
-------------------------

Two samples a symbol, ``RRC_SPAN`` (N) taps a phase, 2N taps in all. Roll-off 0.15 for
Annex A and 0.13 for Annex C. Tap i (0 to 2N - 1) is the root-raised-cosine impulse response
h(t) at t = (i - (2N - 1)/2) / 2 symbol periods. The taps are divided by the largest magnitude of h and
quantized to round(1024 h), rounding half away from zero, so the peak tap is 1024 and every tap
fits 12 bits. ``model/coefficients.py`` computes them and writes the RTL's table.

Each symbol s_n (I and Q alike) enters a history of N symbols. Then two samples leave, phase 0
first::

    acc_p = sum over k = 0 .. N-1 of tap(2k + p) * s_(n-k)
    r_(2n+p) = sat14((acc_p + 2) >>> 2)

Filtered samples wait in a four-entry FIFO for the interpolator.

NCO and interpolator
--------------------

Each slot has a 32-bit phase. In each frame in which the slot emits, the slot first adds its
step: ``{carry, phase} = phase + STEP`` (33 bits). On a carry the interpolator history
(xm1, x0, x1, x2) shifts by one and takes the next filtered sample as x2 (xm1 is dropped).
The sample of this frame then interpolates between x0 and x1 at mu = phase[31:20] (0 to
4095, in units of 1/4096) with a cubic Lagrange polynomial in Horner form::

    a3 = -xm1 + 3 x0 - 3 x1 + x2
    a2 = 3 xm1 - 6 x0 + 3 x1
    a1 = -2 xm1 - 3 x0 + 6 x1 - x2
    t  = (a3 * mu) >>> 12
    t  = ((t + a2) * mu) >>> 12
    t  = ((t + a1) * mu) >>> 12
    y  = x0 + ((t * 2731) >>> 14)
    out = sat12((y + 2) >>> 2)

2731 / 16384 stands for 1/6. I and Q use the same mu. Widths are such that nothing wraps:
x 14 bits, a3 17, a2 and a1 18, the running t at most 20, the product t x 2731 31 and y 17.

A slot starts to emit in the first frame in which its filter FIFO holds four samples. The
phase and the interpolator history are then zero, so the first frame adds the step to zero.
Should the FIFO be empty at a carry, zero is taken, and ``STATUS`` bit 3 (late) is set. This
never happens at rates up to ``STEP_MAX`` and is an error.

Rates
-----

The frame is 8 cycles, 14.375 MHz. The symbol rate is STEP / 2^32 x 14.375 / 2 MHz, at most
6.952 Msym/s (``STEP_MAX`` = 0xF79C_B2DE). At that rate 256-QAM takes 0.4836 coded bytes a
frame and 0.4457 packet bytes, so the byte stages of a slot, which can take one byte a frame,
have twice the rate they need.
