=========================
Emporia-EQ specification
=========================

Emporia-EQ is the 2x2 receive equalizer of one Wi-Fi radio in the combo chip. It takes
FFT tones of both receive chains, turns the two long training symbols (LTF1 and LTF2)
into per-tone MMSE weights, tracks the common phase and the timing slope from the
pilots, and sends equalized points with a reliability for each stream to the decoder.
The block is the flat ASAP7 block ``emporia_eq``, clocked at 960 MHz (``clk_bb``) by
the baseband PLL ``bbpll`` that sits in its southwest corner.

This document is the specification. The reference model (``model/``) implements the
arithmetic below bit for bit, and the testbench checks the block against it. The ports,
the words on both links, the configuration registers, the link rules and the outcome
wherever two requests meet on one resource are in the interface description
(``doc/interface.rst``), which is part of this specification.

Normal operation
================

A packet starts with LTF1 and LTF2 and carries any number of data symbols after them.
Every symbol is a run of tones on the input link, framed by a start marker on its first
tone and an end marker on its last. The tone index *t* of a tone is its position in the
symbol, counted from 0 at the start marker. The tone plan has *N* tones
(``TONE_COUNT``).

#. LTF1 is stored raw in a free half of the symbol buffer.
#. As each LTF2 tone arrives, the weight unit reads the LTF1 tone with the same index,
   forms the channel estimate, the MMSE weights and two SNR figures, and writes them to
   the weight banks. One tone a cycle, at any arrival pattern.
#. A data symbol is written to a free half of the symbol buffer. As each tone arrives,
   its weight word is fetched ahead of it (the prefetch), its SNR figures go to the
   erasure marker and, for a pilot tone, the equalized pilot goes to the pilot tracker.
#. When the symbol closes, the lanes start to read it in the tone-mapper order and
   apply the weights while the tracker completes the phase and slope estimate and the
   loop update. The correction joins each tone at the lanes' rotation, which also
   scales it by the blanking gain.
#. The egress pairs each tone's two points with their reliabilities and sends one beat
   for every tone of the plan.

With ``LANES`` = 2 each lane computes one stream of every tone, so one beat leaves each
cycle while ``out_ready`` is high. With ``LANES`` = 1 the lane computes both streams of
a tone in two cycles, and a beat leaves every other cycle. The beats are the same, as
long as the data symbols are far enough apart that none is dropped. One lane reads a
tone's weight word once for both streams and reads a symbol in about 2N cycles, so with
one lane the start markers of two data symbols must be about 2N cycles apart to lose
none. The 13,056-cycle symbol period of the link rules gives that at every N, but a
spacing chosen for two lanes does not.

Arithmetic conventions
======================

All values are integers. ``x >> n`` is an arithmetic shift right, which rounds toward
minus infinity. ``sat_n(x)`` clamps ``x`` to the signed range of *n* bits,
``[-2^(n-1), 2^(n-1)-1]``, and ``satu_n(x)`` to ``[0, 2^n-1]``. ``round(x)`` is
``floor(x + 0.5)``. ``msb(x)`` of a positive ``x`` is the index of its leading one
(``msb(1) = 0``). Complex values are pairs (re, im) and every complex product is
expanded in full, with no rounding between its terms. ``conj`` negates the imaginary
part. Angles are 16-bit unsigned fractions of a turn (65,536 is a full turn) and wrap
modulo 65,536; where an angle is read as signed, values of 32,768 and more are
negative.

Tables
------

Every table is fixed and is computed once from these formulas (``model/tables.py``
writes the RTL package from them).

.. list-table::
   :header-rows: 1
   :widths: 12 14 74

   * - table
     - index
     - value
   * - ``GAIN``
     - b = 0..255
     - ``min(round(4096 * 256 / (256 - b)), 65535)``: the blanking gain 1/(1 - b/256)
       with 12 fraction bits
   * - ``LOSS``
     - b = 0..255
     - ``min(round(32 * log2(256 / (256 - b))), 255)``: the SNR lost to blanking, in
       1/16 of a bit
   * - ``RECIP``
     - i = 0..255
     - ``round(2^20 / (2i + 513))``: 2048 over the mantissa of a determinant
   * - ``LOG``
     - f = 0..15
     - ``round(16 * log2(1 + f/16))``
   * - ``SIN``
     - i = 0..255
     - ``round(4095 * sin(2 pi (i + 0.5) / 1024))``: the first quadrant
   * - ``RECIP9``
     - k = 0..255
     - ``floor(2^16 / (256 + k))``
   * - ``ATAN``
     - r = 0..256
     - ``round(65536 / (2 pi) * atan(r / 256))``

Two functions use the tables. ``LG(x)`` of a positive ``x`` is ``16 * msb(x) + LOG[f]``,
where *f* is the four bits below the leading one (``x`` shifted left first where
``msb(x) < 4``). ``ATAN2(X, Y)`` of a complex (X, Y) is computed as follows:

#. ``ax = |X|``, ``ay = |Y|``. If ``ay > ax``, then ``u = ay``, ``v = ax`` and
   *swapped* is set, else ``u = ax``, ``v = ay``. If ``u = 0`` the result is 0.
#. With ``p = msb(u)``, both are aligned to nine bits: ``un = u >> (p - 8)`` and
   ``vn = v >> (p - 8)`` where ``p >= 8``, else both are shifted left by ``8 - p``.
#. ``r = min((vn * RECIP9[un - 256]) >> 8, 256)`` and ``a = ATAN[r]``; if swapped,
   ``a = 16384 - a``.
#. By quadrant: ``a`` for ``X >= 0, Y >= 0``; ``32768 - a`` for ``X < 0, Y >= 0``;
   ``32768 + a`` for ``X < 0, Y < 0``; ``(65536 - a) mod 65536`` for ``X >= 0, Y < 0``.

Sine and cosine of an angle θ use its top ten bits ``a = θ >> 6``, the quadrant
``q = a >> 8`` and the index ``i = a mod 256``:

.. list-table::
   :header-rows: 1

   * - q
     - sin
     - cos
   * - 0
     - ``SIN[i]``
     - ``SIN[255 - i]``
   * - 1
     - ``SIN[255 - i]``
     - ``-SIN[i]``
   * - 2
     - ``-SIN[i]``
     - ``-SIN[255 - i]``
   * - 3
     - ``-SIN[255 - i]``
     - ``SIN[i]``

Training
========

Training sequence
-----------------

The training value of tone *t* is ``L_t = +1`` or ``-1``, the same in LTF1 and LTF2.
A 7-bit register *s* is loaded with ``LTF_SEED`` at each training symbol's start. For
each tone in turn, ``bit = s[6] xor s[3]``, ``L_t = -1`` if ``bit`` is 1, and then
``s = {s[5:0], bit}``.

Stream 0 sends ``+L_t`` in LTF1 and ``-L_t`` in LTF2, and stream 1 sends ``+L_t`` in
both. With ``y1`` and ``y2`` the tones of one chain in LTF1 and LTF2, twice the channel
of stream 0 is then their difference and twice that of stream 1 their sum.

Weights
-------

For tone *t* with LTF1 blanked fraction ``b1`` and LTF2 blanked fraction ``b2``, and
for each chain *r* and each of I and Q:

#. Blanking compensation: ``y1' = sat_13((y1 * GAIN[b1]) >> 12)`` and
   ``y2' = sat_13((y2 * GAIN[b2]) >> 12)``.
#. Channel: ``h_r0 = L_t * (y1'_r - y2'_r)`` and ``h_r1 = L_t * (y1'_r + y2'_r)``, exact
   in 14 bits. ``h_rs`` is the channel from stream *s* to chain *r*.
#. Gram matrix, with ``v`` from ``NOISE_VAR``:

   - ``G00 = satu_17(((|h00|^2 + |h10|^2) >> 12) + v)``
   - ``G11 = satu_17(((|h01|^2 + |h11|^2) >> 12) + v)``
   - ``G01 = conj(h00) * h01 + conj(h10) * h11``, each part then ``sat_17(part >> 12)``

#. Determinant: ``det = G00 * G11 - re(G01)^2 - im(G01)^2``. Where ``det <= 0`` every
   weight and both SNR figures of the tone are 0.
#. Adjugate times the conjugate channel:

   - ``A00 = G11 * conj(h00) - G01 * conj(h01)``
   - ``A01 = G11 * conj(h10) - G01 * conj(h11)``
   - ``A10 = G00 * conj(h01) - conj(G01) * conj(h00)``
   - ``A11 = G00 * conj(h11) - conj(G01) * conj(h10)``

#. Reciprocal: ``p = msb(det)`` and *i* is the eight bits below the leading one (``det``
   shifted left first where ``p < 8``); ``R = RECIP[i]``.
#. Weights: each part of ``w_sr = sat_14((A_sr * R) >> (p + 4))``.
#. SNR figures, in 1/16 of a bit of ``1 + SNR``:
   ``SNR0 = min(max(LG(det) - LG(v) - LG(G11), 0), 255)`` and
   ``SNR1 = min(max(LG(det) - LG(v) - LG(G00), 0), 255)``.

``w_sr`` is 2^19 times the MMSE weight from chain *r* to stream *s* for a channel that
the training symbols carried at unit amplitude.

A packet is trained when its LTF1 and its LTF2 were both received at the right length,
LTF1 was stored (it found a free half), LTF2 followed LTF1 with no data symbol between,
and ``b1`` and ``b2`` are both at most ``BLANK_LIMIT``. Reset, and every LTF1 start
marker, make the packet untrained until its LTF2 closes. An LTF2 that follows a data
symbol or another LTF2 leaves the packet untrained. A data symbol of an untrained
packet leaves with zero points, reliability 0, both weak flags and the untrained
marker. Training writes the weight banks only while LTF2 arrives, so the weights of
tones that a short LTF2 did not reach keep old values, which no trained packet uses.

Data symbols
============

Pilot tracker
-------------

For each stream *s* of a tone with weights ``w`` and samples ``y0``, ``y1``:

- ``x_s = w_s0 * y0 + w_s1 * y1`` (complex, exact)
- ``x'_s = sat_18(x_s >> 6)``, each part

Pilot positions must be at least two tones apart, because one equalizer serves both
streams of a pilot in two cycles. A pilot tone is ignored where the data tone before it
was a pilot that was taken, however many cycles earlier and also across a symbol boundary
(a pilot at tone 0 after a symbol that ended on a pilot tone). Only data tones count, and
every LTF1 start marker clears the condition.

For each pilot *i* received in a data symbol, ``c_i`` is the sum over both streams of
``x'_s``, negated where ``PILOT_SIGN`` gives -1. ``S_lo`` is the sum of ``c_i`` over
the lower group, ``S_hi`` over the upper group, and ``S = S_lo + S_hi``. With
``S_lo' = S_lo >> 6`` and ``S_hi' = S_hi >> 6`` (each part),
``X = S_hi' * conj(S_lo')``.

The measured phase is ``φm = ATAN2(S)`` and the measured slope is
``δm = sat_16((ATAN2(X) * SLOPE_SCALE) >> 16)``, with ``ATAN2(X)`` read as signed. The
slope is in 2^-24 of a turn per tone.

The loop keeps a predicted phase ``φp``, a phase rate ``fφ``, a predicted slope
``δp`` and a slope rate ``fδ``, all 16 bits, cleared at reset and at every LTF1 start
marker. At each data symbol's close, with *b* its blanked fraction:

- The loop coasts where ``b > COAST_LIMIT``, the symbol is of the wrong length, or the
  packet is untrained. Then ``φ = φp``, ``δ = δp``, ``φp = φp + fφ`` and
  ``δp = sat_16(δp + fδ)``.
- Otherwise, with the clean weight ``k = 256 - b``:

  - ``e = φm - φp`` read as signed, ``ew = (e * k) >> 8``
  - ``φ = φp + (ew >> KP)``, ``fφ = sat_16(fφ + (ew >> KI))``, ``φp = φ + fφ``
  - ``ed = δm - δp`` (17 bits, no wrap), ``edw = (ed * k) >> 8``
  - ``δ = sat_16(δp + (edw >> KP))``, ``fδ = sat_16(fδ + (edw >> KI))``,
    ``δp = sat_16(δ + fδ)``

``SLOPE_SCALE`` is unsigned. ``φ`` and ``δ`` are the symbol's correction. The tracker runs on every data symbol,
also on one that is dropped for want of a buffer half.

Lanes
-----

For tone *t* of a data symbol with blanked fraction *b*, correction ``φ`` and ``δ``,
and for each stream *s*:

#. ``x'_s`` as for the pilots.
#. ``θ = (φ + ((δ * (t - N/2)) >> 8)) mod 65536``, with sine and cosine from the table.
#. ``g = GAIN[b]``, ``c = (cos * g) >> 12`` and ``sn = (sin * g) >> 12``.
#. ``z = x'_s * (c - j sn)``, that is ``re = re(x') * c + im(x') * sn`` and
   ``im = im(x') * c - re(x') * sn``.
#. The point is ``sat_16(z >> 12)``, each part.

A point of 4,096 is a constellation point of the training amplitude.

Erasure marker
--------------

For each stream of each tone, ``rel = max(SNR_s - LOSS[b], 0) >> 1`` (7 bits) and the
weak flag is set where ``rel < WEAK_LIMIT``. A tone of an untrained packet or of a
wrong-length symbol has ``rel = 0`` and the weak flag set.

Readout order
-------------

The lanes and the erasure marker read a symbol in the tone-mapper order: for each
offset ``o = 0, 1, ..., D - 1`` in turn, the tones ``t = o, o + D, o + 2D, ...`` below
*N*. For example, with *N* = 16 and *D* = 6 the order is 0, 6, 12, 1, 7, 13, 2, 8, 14,
3, 9, 15, 4, 10, 5, 11.

Clocks and resets
=================

``bbpll`` multiplies ``ref_clk`` by 24. Its output goes through the clock mux next to
the PLL, which selects ``scan_clk`` while ``scan_mode`` is high, and then to every
register and SRAM of the block, as ``clk_bb``. ``clk_ref`` reaches only the PLL. The
PLL's lock output is synchronized to ``clk_bb`` by two flops.

The FFT block and the decoder run on ``clk_bb`` too, and they are balanced to the mean
clock arrival of our registers. Since the PLL is inside this block, the chip can only
clock them from our ports, so the block has two clock outputs, ``fft_clk`` on the west
edge beside the tone pins and ``dec_clk`` on the east edge beside the output pins. Each
is taken from the mux output through a clock buffer wrapper (``eq_clock_buf``, one
BUFx12f cell, instances ``u_fft_clock`` and ``u_dec_clock``), then runs on a branch of its
own that leaves the tree as early as it can, and ends in a port buffer at the edge. Both
therefore carry the PLL clock while ``scan_mode`` is low and ``scan_clk`` while it is high,
and the neighbors' chains shift with ours. They are not balanced to the registers. Each
edge reaches its pin earlier than the registers' mean clock arrival, and the neighbor's
own tree must make up the difference. The interface description gives the port timing,
the bound on that difference and the measured figures.

The core reset comes from a reset synchronizer on ``clk_bb``, whose asynchronous clear
is ``rst_n`` low, or the synchronized lock low, or ``scan_mode`` high, followed by two
plain ``clk_bb`` flops outside the scan chains. So the core reset both asserts and
releases synchronously to ``clk_bb``. While ``scan_mode`` is high, the core reset is
``rst_n`` low, taken through a bypass. Every register below it has a synchronous reset,
and the core reset forces every clock gate open, so that the reset reaches registers
behind a closed gate.

What each reset does at the ports, and its minimum length, is given in the interface
description.

Scan
====

The block has 16 scan chains, ``scan_in[i]`` to ``scan_out[i]``, which shift on
``scan_clk`` while ``scan_mode`` and ``scan_en`` are high. Every flop of the core is on
a chain except the lock synchronizer, the reset synchronizer and the two reset flops
after it. The chains are stitched by location after placement and are of equal length
to within one flop. While ``scan_mode`` is high, every clock gate is open through its
test enable.

Units and memories
==================

.. list-table::
   :header-rows: 1
   :widths: 22 50 28

   * - unit
     - job
     - memories
   * - ``eq_ingress``
     - port register, framing, tone counting, half allocation, training sequence
     -
   * - ``eq_prefetch``
     - weight prefetch with its reorder buffer, events in tone order for the tracker
       and the erasure marker
     - flops
   * - ``eq_config``
     - shadow and active registers
     - flops
   * - ``eq_symbol_buffer``
     - two halves of one data symbol each, LTF1 during training
     - 8 x ``fakeram_256x128``
   * - ``eq_weight_unit``
     - weights and SNR figures, one tone a cycle
     -
   * - ``eq_weight_banks``
     - weight store, bank arbitration
     - 8 x ``fakeram_256x128``
   * - ``eq_pilot_tracker``
     - pilot equalization, estimate, loop
     - flops
   * - ``eq_readout``
     - tone-mapper order, reads of the three stores, egress credits, beat tags
     -
   * - ``eq_lane`` (x ``LANES``)
     - weights, rotation and gain, one stream-tone a cycle
     -
   * - ``eq_erasure``
     - reliability and weak flags, two symbols of them
     - 4 x ``fakeram_256x64``
   * - ``eq_egress``
     - FIFO, reliability join, output register and skid register
     - flops

Every SRAM, clock gate, clock mux and synchronizer sits behind a wrapper
(``eq_sram_256x128``, ``eq_sram_256x64``, ``eq_clock_gate``, ``eq_clock_mux``,
``eq_sync``, ``eq_reset_sync``).

.. list-table::
   :header-rows: 1
   :widths: 16 22 34 28

   * - store
     - macros
     - word
     - tone *t*
   * - weights
     - 8 x 256x128
     - ``w00``, ``w01``, ``w10``, ``w11`` as 14-bit I then Q from bit 0 up
       (112 bits), then ``SNR0`` (119:112) and ``SNR1`` (127:120)
     - bank ``t mod 8``, or permuted where the packet's distance is a multiple of 8,
       address ``t >> 3``
   * - symbol buffer
     - 8 x 256x128, 4 a half
     - two tones of 48 bits (tone word bits 47:0), the even tone in 47:0, the odd
       tone in 95:48, 127:96 zero
     - bank ``(t >> 1) mod 4``, address ``t >> 3``
   * - reliability
     - 4 x 256x64, 2 a half
     - four tones of 16 bits, tone ``t mod 4`` in bits ``16 (t mod 4) + 15 : 16 (t mod 4)``,
       each in the order of the output beat: ``rel0`` (15:9), ``weak0`` (8), ``rel1`` (7:1),
       ``weak1`` (0)
     - macro ``(t >> 2) mod 2``, address ``t >> 3``

The banks are single-port. With bank ``t mod 8``, eight tones in a row fall in eight
weight banks, so the prefetch finds a free bank whenever the lanes take one. At a
tone-mapper distance *D* that is a multiple of 8, though, the lanes would read one bank
*N*/*D* times in a row, and every arriving tone of that bank would take it from them as
the tone nears the head of the prefetch queue, which costs the lanes one read in eight.
A packet whose distance is a multiple of 8 therefore uses the permuted mapping. Tone *t*
of group *g* = ``t >> 3`` goes to bank ``(t mod 8) xor L(g mod 16) xor H(g >> 4)``, still
at address ``t >> 3``, so the lanes move from bank to bank in no fixed pattern. For
example, tone 1,000 is in group 125, and goes to bank 0 xor L(13) xor H(7) = 7.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - offset
     - value for index 0 to 15
   * - L
     - 1, 5, 5, 5, 7, 7, 1, 1, 4, 7, 1, 0, 4, 7, 4, 6
   * - H
     - 5, 0, 7, 5, 2, 1, 7, 0, 3, 4, 2, 3, 6, 6, 7, 1

Ingress sets the mapping bit at each LTF2 start marker from the distance of the active
configuration, and the weight unit's writes, the prefetch's fetches and the lanes' reads
all follow it. The link rules let no data symbol of a packet be read after the next
packet's LTF2 opens, so every weight word is read under the mapping that wrote it. An LTF1
that activates a new configuration while the last symbol of the previous packet is
still being read leaves the bit alone, and a packet whose LTF2 leaves it untrained uses
no weight word, whatever the bit. Reset selects ``t mod 8``. The other distances keep
``t mod 8``, because the permuted mapping puts two tones of one bank into some runs of
eight tones, and the prefetch then loses reads to lanes that step through the banks
(2,390 cycles for a readout at distance 2 while the next symbol arrives). The kit's SRAM
model returns X when ``ce_in`` is low, so every SRAM output is captured in the cycle
after its read.

Reads across the die
--------------------

The stores are 100 to 300 µm from the units that read them, across the region
boundaries of the floorplan. Every signal that crosses from one region to another leaves a
register and lands in a register, with no logic on the wire, and any decode or merge
sits at one end. A read therefore takes four cycles from the request register to the
register beside its consumer:

.. list-table::
   :header-rows: 1
   :widths: 10 30 60

   * - cycle
     - register
     - where and what
   * - 0
     - request
     - at the requester, with the bank already decoded (one select bit a bank), the
       address and the bits that pick a tone out of the word
   * - 1
     - macro inputs
     - in the array channel beside the macro, after the bank's priority has picked one
       user
   * - 2
     -
     - the macro reads
   * - 3
     - capture
     - in the channel, with a hit flag per bank that has come along from the select and
       marks the reader
   * - 4
     - landing
     - beside the consumer, after an OR of the captured words masked by the hit flags
       and the wire

The weight banks serve the weight unit's write first, then an urgent prefetch, the
lanes and an ordinary prefetch. No grant travels back. Each write lands in the array a
cycle after the weight unit presents it, and the readout and the prefetch each hold
registered copies of what the other users ask of the banks in the same cycle, so both
work out the bank's choice for themselves. A lane read that loses is sent again in the
next cycle, before any later read, and takes no further credit. The prefetch's reorder
buffer sits beside it, so a fetched word reaches the buffer four cycles after the fetch.

The other crossings work the same way. Ingress sends its buffer writes and the
prefetch's queue items from registers, and works out beside the port which tone the
prefetch should expect next, so the prefetch only stores what arrives. The erasure marker
takes the prefetch's events and the halves' fields into registers before it uses them. The readout keeps a
registered copy of each half's fields from ingress, and latches the half's blanking
gain at its close, because ingress may give the half to the next symbol while the last
tones of this one are still in the lanes. Beats leave the readout only from registers
(the lane outputs and the tags), and land in the egress at the east edge. There they
meet their reliability word. The erasure marker reads it with the other stores and
delays it in the east, so that it is ready 11 cycles after the request, when the beat
arrives. The readout counts the
egress credits. Each beat that moves to the output register returns its credit through
a register in the egress and one in the readout, so a credit is back 15 cycles after
it was taken, and the 16 FIFO entries keep one beat a cycle.

Prefetch
--------

Ingress queues every data tone, every close of a data symbol and every packet start for
the prefetch, which passes them on in the same order as events to the tracker and the
erasure marker. A tone leaves the queue once its weight word is in the reorder buffer.
The buffer has eight entries, and entry *e* serves the queue slot among the first eight
whose low three bits are *e*. It holds the word of the tone queued there, or of the tone
expected to fill the slot. Ingress sends the tone that should follow each item, and the
prefetch counts on from it, wrapped at that item's *N*. After a packet start or a close
by a start marker, tone 0 is expected.

A fetch for an arrived tone within five slots of the head of the queue must go now,
because its word needs five cycles to come back. It wins the lanes' bank, but while
fewer than eight items wait it first yields that bank for one cycle, and the head may
then wait. After a symbol that was cut short, every expected tone was wrong and the
fetches run just in time, one a cycle as the tones arrive. Without the yield they can
fall into step with the lanes and take every other lane read (distance 2). With it the
queue grows to eight items, which leaves the later fetches the slack to keep off the
lanes. Any other fetch keeps off the write's bank and the bank that the lanes ask for
next, which is the bank of their last read again where a write or an urgent fetch took
it from them. Where the lanes keep one bank, every eighth arriving tone still costs them
a read, which is why distances that are multiples of 8 use the permuted mapping.

While tones arrive one a cycle, one new tone enters the window each cycle and at most one
fetch goes out, so a cycle without a fetch is never made up. A single wanted tone on the
lanes' next bank leaves such a cycle. From then on two tones wait, on two banks, and one
of them is fetched every cycle, so the older has a cycle to spare. It would still miss
its time where the lanes ask for its bank in both of its last two cycles. That happens
at distances just off a multiple of 8, where the lanes read one bank twice in a row as
they wrap around the symbol (at distance 255, tone 1,793 and then tone 9, both in bank
1). Each miss makes the head wait, and the queue then keeps the extra item while the
tones keep arriving, until after eight misses every fetch is urgent and takes the lanes'
bank whenever they meet (2,255 cycles for a readout at distance 263 without the rule
below, ``runs/prefetch-lookahead.rst``). With two lanes the readout therefore gives the
bank of the read after its next one as well. Where the nearest wanted tone has a cycle to
spare and no tone within five slots of the head waits, a farther tone on that bank is
fetched first, and the nearest follows in the next cycle, while the lanes read the
farther tone's bank.

The permuted mapping can put two neighbouring tones in one bank. If both still wait for
their words and the lanes ask for that bank, no fetch can keep off the lanes, and the
nearer tone is fetched as urgent if it is within six slots of the head. An idle cycle
there would never be made up while tones arrive one a cycle, so the fetches would stay a
tone further behind until the stream pauses. Every fetch would then be urgent and take
the lanes' bank whenever they meet, about one lane read in eight, and a readout would
take about 8N/7 cycles.

Three rules keep the events in step with their users:

- A close by a start marker leaves in the same cycle as the tone or packet start that
  came with the marker, and the erasure marker writes the closed symbol's last partial
  word before it takes that tone. The tracker needs no order there, because such a close
  always coasts.
- Closes leave at least 20 cycles apart, because the tracker holds a symbol's context
  from its close to its correction. A close that comes closer waits.
- A weight write goes into every entry that holds or wants its tone, and a tone of a
  trained packet whose weight the weight unit is still writing (an LTF2 tone that has
  been sent to it and not yet written) waits for the write. The tracker and the erasure
  marker take the event's word, and the lanes read the bank later, so all three use the
  word written last. Ingress sends with each tone whether its packet is trained, from the
  same register that marks the half. A tone of an untrained packet never waits for a
  write, because its symbol leaves with zero points and reliability 0 whatever the word,
  and its LTF2 may have been only a few tones long, so that its data tones would
  otherwise arrive a cycle or two after their LTF2 tones and wait about 20 cycles.

The queue holds 16 items. Items arrive at most one a cycle and leave one a cycle while
the head's word is in, so the queue grows only in a cycle in which the head waits and an
item arrives, and it shrinks only in cycles without a new item. Because items arrive at
most one a cycle, the queue holds at most *a* + 1 items while its head is *a* cycles old,
so we bound the age at which the head can wait:

- Fetch return. A tone that arrives while fewer than eight items wait is fetched within
  two cycles, or three after a yield or where the lanes take its bank, and its word is in
  five cycles after the fetch, so the head waits for it only while it is younger than
  eight cycles. The one case that breaks this is a wanted tone whose bank the lanes ask
  for in both of its last two cycles, which the fetch by the bank after next avoids
  wherever the lanes' reads are known two ahead. That leaves the reads that a write or
  an urgent fetch refuses, which shift the lanes by a cycle, so this point is argued, not
  proved. A tone that arrives while eight or more items wait reaches slot 5 with nothing
  ahead of it unfetched, because only one tone a cycle enters slot 5, an urgent fetch
  never yields and gives way only to a write, and an ordinary fetch never loses its bank,
  since the lanes' next bank is known. The urgent fetch for neighbouring tones in one
  bank only takes a cycle that would otherwise stay idle. So the tone is fetched in time,
  and the head does not wait for it. Writes land only in the 21 cycles after each LTF2
  tone, when the queue holds no more than the packet's first data tones, which the next
  point covers.
- Weight write, for a trained packet only. The data tone arrives at least 16 cycles after
  its LTF2 tone (a trained packet's LTF2 has all *N* tones) and its write lands 21 cycles
  after that tone, so the head waits only while it is younger than six cycles.
- Close spacing. Closes reach the queue at least 20 cycles apart, so a close waits only
  where the queue has shrunk since the close before, and at most by that much. Its wait
  therefore never takes the queue past the count that the close before saw.

The head thus waits only while it is younger than eight cycles, or for a close, and the
queue holds at most eight items in traffic that keeps the link rules. Eight is also the
most seen in every run: the twelve bench cases, three back-to-back symbols at every
distance from 1 to 2,048 with *N* = 2048 and from 1 to 512 with *N* = 512, ten at every
multiple of 8 with both, and a short symbol read while a full one arrives at a sample of
distances (``runs/prefetch-lookahead.rst``). At the distances that are not multiples of 8
the queue never held more than one item in the three-symbol runs at *N* = 2048. Each item that waits adds a cycle to the latency of a close
behind it, so a symbol that closes while eight items wait leaves after 32 + 8 = 40
cycles. An assertion in the RTL fails any run that pushes into a full queue.

Floorplan
=========

Data flows from west to east, so the block is laid out in that order.

.. code-block:: text

                          north: scan ports
   +---------+------------------+---------+------------------+-----+
   | ingress | B B : B B        | weight  | W W : W W        | R   |
   | config  |                  | unit,   |                  | R   |
   | clock   |  buffer array    | lanes,  |  weight array    |     |
   | mux     |                  | tracker |                  | R   |
   | PLL     | B B : B B        | root    | W W : W W        | R   |
   +---------+------------------+---------+------------------+-----+
   west: tone_*        south: ref_clk, rst_n, pll_*       east: out_*

Each array holds eight 256x128 macros standing upright (16.72 x 84 µm) in four columns
of two. The lower macro of a column sits on the core's bottom edge and the upper one on
its top edge, mirrored in y so that both bring their pins toward the middle. Columns face
each other in pairs (MY and R0) across a 16 µm channel, which holds the capture
registers, the registers that drive the macros' inputs, and the first stage of the read
merge. An array is then ``4 x 16.72 + 2 x 16 = 98.9`` µm wide. The four 256x64 macros
stand in one column at the east edge, next to the erasure marker and the egress. Macros
are only placed in R0, MY, MX or R180, because their pins are on M4 on a vertical edge.

The PLL (36 x 28 µm) is fixed in the southwest corner by its bumps. No cell is placed
within 4 µm of it, a routing blockage on M1 to M7 covers it and its halo, and the core
grid stops at the halo. The clock mux is placed right above the halo.

The core's width and height follow from the routed area of cells, taps and macros at
52% utilization and an aspect of 2:1, which gives 482 x 241 µm (see "Area"). The macros
take 26,290 µm² of it (16 x 1,404.5, 4 x 702.2 and the PLL's 1,008). The west, center
and east regions share what the two arrays and the reliability column leave, 30%, 50%
and 20%.

Ports are spread evenly along their edges: the tone link on the west edge, the decoder
link on the east edge, ``ref_clk``, ``rst_n`` and the PLL straps on the south edge
east of the PLL, and the scan ports on the north edge. The clock outputs take the south
end of their edges, nearest to the clock mux, with ``fft_clk`` below the tone link and
``dec_clk`` below the decoder link.

Clock tree
==========

In ``func``, insertion from the PLL output pin to every flop and SRAM clock pin is at
most 350 ps at every corner. Skew is at most 80 ps at every corner in both modes. Every
pin of the tree (buffers, clock gates, the mux and the sinks' clock pins) must switch
within 100 ps, a limit that the SDC sets with ``set_max_transition -clock_path``. In
``shift`` the tree is driven from the ``scan_clk`` port on the north edge, about 200 µm
further from the sinks, so insertion there is reported from that port and has no limit.
The farthest sinks are more than 500 µm of wire from the PLL in the southwest corner, so
the stock tree builder would not meet the limit, and the whole tree is placed by
``flow/clock_tree.tcl``:

- The clock mux sits above the PLL halo. ``scan_clk`` comes to it from the north-west
  corner on a buffered line.
- A trunk of two BUFx24 stages runs north and then east to the center of the die.
- At the center, one buffer drives each of the eight 115 µm regions, and at each region's
  center one buffer drives each of its four 58 µm tiles, so every tile's feed has the same
  wire length.
- In each tile, taps at the tile's center drive up to eight leaf buffers, each on a
  cluster of at most 40 registers within 30 µm. A gated group gets a copy of its clock
  gate as its tap, or as a leaf under a free tap when it has 40 registers or fewer.
- Each SRAM clock pin has a driver of its own, one stage ahead of the register leaves.

Every net above the leaves is routed on M6 and M7 at the default width and spacing. The
plan's double width (0.064 µm) is not in the M6 and M7 width table, whose first width
above the default 0.032 µm is 0.16 µm, and the global router could not carry a 0.16 µm
rule next to the star cells. The rule would not show in sign-off either, because the
extraction rules give a wire of any width the default width's resistance: the long nets
extract at about 14 ohm/µm and the tree is estimated with that figure. The trunk and star
cells stand in the middle of the gaps between the M6 and M7 strap pairs. The tree
builder gets only ``ref_clk``, whose one sink is the PLL. ``flow/clock_tree_post.tcl``
then sizes the tree at SS and FF together against one target arrival: the tile feeds
first, then each tap and leaf to bring its registers' mean to the target, and each SRAM
driver to 32 ps ahead of it at SS. The mux, trunk, stars, taps, leaves and gates are SLVT
where the sizing allows.

The stock builder cannot balance a tree of this size. Below a trunk and H-tree to eight
taps it gave 593 ps of insertion and 242 ps of skew at SS (run ``early-clock-tree``),
because each tap carried about 2,600 registers and the builder balanced no net against
another.

In a routed tree the time goes into stages that drive too much wire or load, not into
the distance (run ``fifth-route``, 437.9 ps of insertion at SS). A well-driven
stage costs about 0.29 ps a µm at SS. The first trunk stage and its 148 µm of wire took
43 ps, while the next one drove 178 µm into 174 ps of slew and took 100 ps, and a gate
copy with 115 ps of output slew took 160 ps together with the leaf behind it. Width buys
nothing, as the extraction shows. So the tree is built from repeater stages sized against
the extracted wire, at most about 120 µm apart on M6 and M7, and every stage is held to
the 100 ps slew limit. From the mux to the root the trunk is about 340 µm with its
detours, and the distribution from the root to the 32 tiles about 300 µm. The budget at
SS is then:

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - stage
     - path
     - ps at SS
   * - clock mux
     - PLL output pin to the mux output
     - 25
   * - trunk
     - mux to the root, about 340 µm
     - 100
   * - distribution
     - root to the 32 tiles, about 300 µm
     - 100
   * - clock gate
     - a gate copy and its load
     - 40
   * - leaf
     - leaf buffer to the registers
     - 40
   * - total
     -
     - 305

With the 5% derate that is about 320 ps, which leaves only 30 ps of the limit. The early
tree on the placed floorplan must therefore confirm these figures before routing. Where
time is short, the first way to win it is a clock gate copy that drives its registers
directly, without a leaf buffer behind it.

As built, the routed tree of run ``ninth-route`` (ECO database, extracted) reads 417.7 /
343.1 / 302.4 ps of insertion and 83.1 / 71.5 / 64.3 ps of skew at SS / TT / FF, so the
350 ps limit and the 80 ps skew limit are missed at SS. On this outline a repeater line
straight from the mux to the farthest register would already read about 350 ps routed
(``runs/closure-tree.rst``); the README lists the miss and its cause.

We aim to balance the flops within 30 ps of each other, and to bring the SRAM clock pins
25 to 40 ps before the flops' mean at SS and at least 30 ps before it at FF, where the
macros' typical-only 50 ps input hold meets faster flops. The whole spread then stays
within 80 ps. These two are aims, reported beside the limits and judged through hold and
setup. The port registers stay at the flops' mean, because the FFT and decoder blocks
are balanced to it. ``make clock-report`` measures insertion, skew, register spread, SRAM
lead and clock slew at SS, TT and FF in both modes, together with the latency of the two
clock outputs against the registers' mean arrival. It fails ``make signoff`` on
insertion in ``func``, skew, the clock-path slew limit and the clock outputs' bound of
the interface description.

Budgets
=======

Latency
-------

The bound is 40 cycles. The lanes' reads and weight products do not wait for the
tracker. A closed half issues its first read 16 cycles after the prefetch's close event,
because the tracker's correction comes a fixed 19 cycles after that event, and the first
tone then picks its rotor inputs in the cycle in which the correction appears. That tone
takes the correction straight from the tracker's register, and later tones take the
copy that the readout keeps for the half. A half that starts later, after the previous
symbol's last read, finds the correction already there. The readout registers the chosen
correction, and the lane takes it into a landing register of its own, so the rotor
side enters the lane a cycle ahead of the samples. The first tone of a half that starts
as early as it may goes as follows, in cycles after the close event:

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - cycle
     - sample side
     - correction side
   * - 17
     - read requests of the three stores
     -
   * - 19
     -
     - correction at the tracker's output
   * - 20
     -
     - correction in the readout's rotor register
   * - 21
     - tone and weights beside the lanes
     - correction in the lane's landing register
   * - 22 to 25
     - weights applied (4 cycles)
     - angle, sine and cosine, gain half products, gain sums
   * - 26
     - rotation half products
     - rotation half products
   * - 27
     - point
     -
   * - 28
     - beat in the egress landing register
     -
   * - 29
     - ``out_valid``
     -

From the edge that takes the closing tone, the close event takes 3 cycles (port
register, ingress item register, prefetch queue) when the last tone's weight word is
already in the reorder buffer, so the path is 3 + 19 + 10 = 32 cycles. The rotation
takes 8 of them, the wire to the egress and the output register one each.

The bench measures 32 cycles in most runs. It measures 35 for the first symbol after a
reset, whose weight fetch is still under way when its one tone arrives, 36 with one lane,
37 in ``backpressure`` and 38 in ``drain_overlap``, where symbols arrive back to back
while the lanes read at distance 8 and a later symbol closes behind the items that wait
in the prefetch queue (see "Prefetch"). The wire stages and split products that placement asked for cost 5 cycles on this
path: the ingress item register, a tracker stage for the slope product, the readout's
rotor register, the lane's landing register and a second gain stage.

Timing
------

The period is 1,041.7 ps at SS, 0.63 V and 100 °C, with 30 ps of setup uncertainty and
10 ps of hold uncertainty and 5% on-chip variation. The SRAMs have a typical view only,
so they carry a 10% derate, which makes a read about 240 ps. A read is one stage from the
macro to its channel register, then a second stage of wire and the read merge. Every
stage holds one multiplier, one adder tree or one table at most.

Area
----

The cell count is the specification's largest open item. The first synthesis gave
221,034 cells with two lanes and 201,611 with one (run ``first-synthesis``), against
about 50,000 planned. The weight unit alone holds 59 multipliers, because a 2x2 MMSE
inverse is formed for one tone in every cycle. The frozen RTL synthesizes to about
236,000 cells with two lanes, which is the planned size. Time-sharing the weight
unit over four cycles a tone would cut the cell area by about a quarter. It is the first
area recovery after release 1.0, and is not done now because it reopens the hardest
unit's verification and every run. SLVT cells are at most 25% of all cells (9.9% after
synthesis).

The RTL is frozen at ``471484a``. After routing, the first full pass (run
``fifth-route``) holds about 60,300 µm² of cells, taps and macros. At 52% utilization and
2:1 the core is ``sqrt(60,300 / 0.52 / 2)``, about 241 µm high and 482 µm wide, and the
flow fixes it at that size, a die of about 119,000 µm². Sign-off holds the die area
between 115,000 and 122,000 µm², which leaves room for the tree and hold cells that
closure adds. Later RTL changes need a reason from a report, a review or a failing test.

The RTL differs from the frozen one in the two clock outputs (see "Clocks and resets"),
which add two ports and two ``eq_clock_buf`` instances and nothing else, and in the
prefetch, the erasure marker's close handling, the tracker's pilot flag, the one-lane
readout and the weight-bank mapping as this specification describes them, which change no
port. Synthesis of this RTL (``5d4a8e5``, run ``twelfth-route``) gives 241,185 cells and
55,621 µm² of cells and macros with two lanes, and
that of release 1.0 (``2467e12``) 235,962 cells and 55,571 µm², so the outline above
holds both.

Power and IR drop
-----------------

The drop must stay within 2% (14 mV at 0.7 V) on VDD, VSS, VDDPLL and VSSPLL. The SRAMs
are taken at 2.0 mW for each 256x128 and 1.2 mW for each 256x64 accessed every cycle
(36.8 mW in all), the PLL at 4 mW on its own supplies, and the logic at its simulated
power. Sign-off adds the kit model's own clock energy, up to 2.7 mW more for a macro
whose clock runs every cycle. The logic power is taken over the part of the
``drain_overlap`` run in which a symbol arrives while the lanes drain the previous one,
because that is the working power that the grid sees for microseconds at a time, not
the average over the mostly idle symbol period. We use the first such overlap, in the
packet at distance 20. It runs from 6,920 to 9,039 ns of bench time, from the edge that
takes the second data symbol's first tone to the edge that takes the first symbol's last
beat. In those 2,034 cycles a tone arrives and a beat is offered together on every edge
except the four idle cycles in the burst. The packets at distances 8 and 16 overlap for
a few cycles longer, but no beat is offered on 5 and 2 of their cycles, where the
prefetch of an arriving tone takes the lanes' bank. The times move whenever the case is
generated again or the RTL changes its timing, so the window must then be measured
again. Release 1.0's RTL gave 6,920 to 9,034 ns, and its sign-off took that window.

The grid runs from M1 and M2 rails through M5, M6 and M7 straps to M8 and M9, and
signals stay on M1 to M7. VDD and VSS bumps are assumed in two interleaved arrays with
50 µm between the bumps of one rail, each a 16 µm pad fed to the M9 straps beneath it.
VDDPLL and VSSPLL have one bump each above the PLL, on M9 straps that drop to its M8
pins. The integration notes repeat the bump assumption.
