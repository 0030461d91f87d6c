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
arithmetic below bit for bit, and the testbench checks the block against it. Port and
register details that a user needs for integration are repeated in the interface
description, with the outcome wherever two requests meet on one resource.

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
#. When the symbol closes, the tracker completes the phase and slope estimate and the
   loop update, and the lanes read the symbol in the tone-mapper order, apply the
   weights, rotate by the estimated phase and scale by the blanking gain.
#. The egress pairs each tone's two points with their reliabilities and sends one beat
   for every tone of the plan.

With ``LANES`` = 2 each lane computes one stream of every tone, so one beat leaves each
cycle while ``out_ready`` is high. With ``LANES`` = 1 the lane computes both streams of
a tone in two cycles, and a beat leaves every other cycle. The beats are the same.

Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 14 6 6 8 66

   * - port
     - dir
     - bits
     - edge
     - use
   * - ``tone_valid``
     - in
     - 1
     - west
     - a tone or configuration word on ``tone_data`` in this cycle; no backpressure
   * - ``tone_data``
     - in
     - 72
     - west
     - tone word or configuration word (formats below)
   * - ``out_valid``
     - out
     - 1
     - east
     - a beat is offered on ``out_data``
   * - ``out_ready``
     - in
     - 1
     - east
     - the decoder takes the beat at this edge
   * - ``out_data``
     - out
     - 90
     - east
     - beat (format below)
   * - ``ref_clk``
     - in
     - 1
     - south
     - 40 MHz reference, to the PLL only
   * - ``rst_n``
     - in
     - 1
     - south
     - reset, active low, asserted asynchronously, from the always-on domain
   * - ``pll_enable``
     - in
     - 1
     - south
     - PLL enable strap, static
   * - ``pll_trim``
     - in
     - 4
     - south
     - PLL band trim strap, static, passed to the PLL unchanged
   * - ``scan_clk``
     - in
     - 1
     - north
     - 100 MHz test clock
   * - ``scan_en``
     - in
     - 1
     - north
     - scan shift enable
   * - ``scan_mode``
     - in
     - 1
     - north
     - selects ``scan_clk`` as the core clock and the test reset path
   * - ``scan_in``
     - in
     - 16
     - north
     - scan chain inputs
   * - ``scan_out``
     - out
     - 16
     - north
     - scan chain outputs

A transfer on the input link happens at a rising edge of ``clk_bb`` where
``tone_valid`` is high. A beat is transferred at a rising edge where ``out_valid`` and
``out_ready`` are both high. Once ``out_valid`` is high, ``out_data`` holds still and
``out_valid`` stays high until the beat is transferred.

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

Input link
==========

Tone word
---------

``tone_data[71:70]`` is the kind: 0 for a tone, 1 for a configuration word. Words of
kind 2 and 3 are reserved and dropped.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - bits
     - tone word field
   * - 69
     - start marker: the first tone of a symbol
   * - 68
     - end marker: the last tone of a symbol
   * - 67:66
     - symbol type, read on a start marker only: 0 data, 1 LTF1, 2 LTF2, 3 reserved
       (such a start marker closes an open symbol as any start marker does, and its
       tones are then dropped like tones outside a symbol)
   * - 65:58
     - blanked fraction *b* in units of 1/256, read on a start marker only; a symbol
       that was blanked whole is sent with 255
   * - 57:48
     - reserved, ignored
   * - 47:36
     - chain 0, I, signed
   * - 35:24
     - chain 0, Q, signed
   * - 23:12
     - chain 1, I, signed
   * - 11:0
     - chain 1, Q, signed

A tone with both markers is a symbol of one tone.

Symbol framing
--------------

A start marker opens a symbol of the type that it carries and gives its first tone the
index 0. Each further tone takes the next index. The symbol closes at the first of:

- a tone with the end marker (this tone belongs to the symbol);
- the tone with index *N* - 1, the plan's last tone;
- a start marker, which first closes the open symbol and then opens the new one.

A symbol is of the right length when it closes at the end marker of tone *N* - 1.
Every other close makes it a wrong-length symbol. Tones outside a symbol, including end
markers, are dropped. An LTF1 or LTF2 of the wrong length leaves the packet untrained.
A data symbol of the wrong length still leaves with all *N* beats, which carry the
error marker, reliability 0 and both weak flags. Its tones that were received are
equalized as usual, and the others leave as zero points.

Configuration word
------------------

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - bits
     - configuration word field
   * - 69:64
     - register address
   * - 63:32
     - reserved, ignored
   * - 31:0
     - register value

A configuration word is written to a shadow copy of the registers at once. The active
copy takes the whole shadow copy at the next LTF1 start marker, so the registers of a
packet hold from its LTF1 to the next LTF1. A readout under way keeps the fields that
were latched with its symbol (see the symbol buffer), so neither a configuration word
nor a new LTF1 changes it. A write to an address not listed is ignored. Configuration
words do not count as tones and may come at any time, inside a symbol too.

.. list-table::
   :header-rows: 1
   :widths: 10 16 10 12 52

   * - address
     - register
     - bits
     - reset
     - meaning
   * - 0x00
     - ``TONE_COUNT``
     - 11:0
     - 2048
     - *N*, the tones of the plan, 16 to 2048 and a multiple of 8; other values are
       taken as 2048
   * - 0x01
     - ``MAPPER_DISTANCE``
     - 11:0
     - 1
     - *D*, the tone-mapper distance, 1 to *N*; 0 is taken as 1 and a value above *N*
       as *N*
   * - 0x02
     - ``NOISE_VAR``
     - 15:0
     - 1
     - *v*, the noise variance in the scale of G below; 0 is taken as 1
   * - 0x03
     - ``PILOT_SIGN``
     - 31:0
     - 0
     - bit *i* (15:0) set: pilot *i* of stream 0 is sent as -1, else +1; bits 31:16
       likewise for stream 1
   * - 0x04
     - ``THRESHOLDS``
     - 23:0
     - 0x804008
     - bits 6:0 ``WEAK_LIMIT``, a reliability below which a stream is flagged weak;
       bits 15:8 ``BLANK_LIMIT``, the largest *b* of a training symbol that trains;
       bits 23:16 ``COAST_LIMIT``, the largest *b* of a data symbol that updates the
       tracker loop
   * - 0x05
     - ``LOOP``
     - 31:0
     - 0x40000041
     - bits 3:0 ``KP``, bits 7:4 ``KI`` (loop gains as right shifts), bits 31:16
       ``SLOPE_SCALE``, 2^24 over the distance in tones between the means of the lower
       and the upper pilot group
   * - 0x06
     - ``LTF_SEED``
     - 6:0
     - 0
     - seed of the training sequence; 0 gives +1 on every tone
   * - 0x10 + *i*
     - ``PILOT_TONE`` *i*
     - 10:0
     - 64 + 128 *i*
     - tone index of pilot *i*, for *i* = 0 to 15; pilots 0 to 7 form the lower group
       and 8 to 15 the upper group. A pilot at or past *N* is never received and adds
       nothing. Where several pilots name one tone, the lowest *i* takes it and the
       others add nothing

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
marker, make the packet untrained until its LTF2 closes. A data symbol of an untrained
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

Output beat
-----------

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - bits
     - field
   * - 89:74
     - stream 0, I
   * - 73:58
     - stream 0, Q
   * - 57:42
     - stream 1, I
   * - 41:26
     - stream 1, Q
   * - 25:19
     - stream 0 reliability
   * - 18
     - stream 0 weak flag
   * - 17:11
     - stream 1 reliability
   * - 10
     - stream 1 weak flag
   * - 9
     - first beat of the symbol
   * - 8
     - last beat of the symbol
   * - 7
     - lost: set on every beat of the first data symbol of the packet that is stored
       after one was dropped, so the symbol number has skipped
   * - 6
     - error: the symbol has the wrong length (every beat)
   * - 5
     - untrained: the packet is untrained (every beat)
   * - 4
     - pilot: the tone is at a pilot position
   * - 3:0
     - symbol number within the packet, modulo 16: the first data symbol after LTF1 is
       0, and every data symbol that opens counts, dropped ones too

Symbol buffer and backpressure
==============================

The symbol buffer has two halves. A training or data symbol takes a free half at its
start marker and keeps it until it has been used: an LTF1 until its packet's LTF2 has
closed, a data symbol until the lanes have read its last tone. A data symbol that finds
no free half at its start marker is dropped whole (its tones are not stored and it
never leaves, but it counts in the symbol number and runs through the tracker). An LTF1
that finds no free half is dropped and its packet is untrained. LTF2 is never stored.

The fields that a readout needs travel with the half: *N*, *D*, *b*, ``WEAK_LIMIT``,
the pilot positions, the correction, the number of tones received, and the markers.

Closed data symbols leave in the order in which they arrived. The lanes start a symbol
once it has closed, the tracker has its correction, and the previous symbol has been
read.

Link rules
----------

- Symbols of any kind start at least 13,056 cycles (13.6 µs) apart. The block itself
  needs only ``N + 64`` cycles between the start markers of two data symbols, with
  ``out_ready`` high, to lose none, and the bench's short runs use that.
- A data symbol keeps its half until its last beat has been read out, so the decoder
  may hold ``out_ready`` low as long as every data symbol has left before the start
  marker of the data symbol after the next one. Past that, that symbol finds no free
  half and is dropped, as above. With two lanes and *N* = 2048, a symbol needs about
  2,050 cycles of ``out_ready`` high, so at the 13,056-cycle symbol period the decoder
  can sustain about 10,900 cycles of ``out_ready`` low in every symbol.
- A data symbol must not still be waiting or being read when its weights are replaced,
  that is when the next packet's LTF2 opens; the rule above ensures that.
- A data symbol must close at least 20 cycles after the previous data symbol closed,
  because the tracker holds a symbol's loop context from its close to its correction.
  A symbol cut short by the next start marker meets this as long as it had at least 20
  tones. Traffic that breaks the rule is outside this specification.

Latency and throughput
----------------------

*Latency* is counted in ``clk_bb`` cycles from the edge that takes a data symbol's
closing tone to the edge at which that symbol's first beat is offered (``out_valid``
high), with ``out_ready`` high and the lanes idle. It is at most 40 cycles.

*Symbol cycles* is the number of cycles from a symbol's first beat to its last beat,
both included, with ``out_ready`` high and *N* = 2048. It is at most 2,100 cycles with
two lanes.

The bench prints both as ``FIGURE latency_cycles N`` (the largest in the run) and
``FIGURE symbol_cycles N`` (the largest in the run).

Clocks and resets
=================

``bbpll`` multiplies ``ref_clk`` by 24. Its output goes through the clock mux next to
the PLL, which selects ``scan_clk`` while ``scan_mode`` is high, and then to every
register and SRAM of the block, as ``clk_bb``. ``clk_ref`` reaches only the PLL. The
PLL's lock output is synchronized to ``clk_bb`` by two flops.

The core reset comes from a reset synchronizer on ``clk_bb``, whose asynchronous clear
is ``rst_n`` low, or the synchronized lock low, or ``scan_mode`` high, followed by two
plain ``clk_bb`` flops outside the scan chains. So the core reset both asserts and
releases synchronously to ``clk_bb``. While ``scan_mode`` is high, the core reset is
``rst_n`` low, taken through a bypass. Every register below it has a synchronous reset,
and the core reset forces every clock gate open, so that the reset reaches registers
behind a closed gate.

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - reset
     - minimum
     - effect
   * - ``rst_n`` low
     - 8 ``clk_bb`` cycles
     - The core reset asserts within 3 cycles and releases 4 cycles after ``rst_n``
       rises. Every register of the core returns to its reset value: configuration,
       the packet state (untrained), the buffer halves (free), the tracker loop, the
       lanes and the egress (``out_valid`` low). The SRAM contents are kept but are not
       used again before they are rewritten. The PLL is not reset.
   * - PLL lock low
     - 1 ``ref_clk`` cycle at the PLL
     - The same core reset, which holds until 4 cycles after the synchronized lock is
       high again. The PLL model keeps its clock running while it relocks.
   * - ``scan_mode`` high
     - 4 ``scan_clk`` cycles
     - The clock mux selects ``scan_clk`` and the core reset follows ``rst_n``.
       Leaving test mode always ends with the full synchronized reset above.

While the core reset is asserted, ``out_valid`` is low and tones and configuration
words are dropped. The first tone accepted is the one on the edge after the core reset
releases. A symbol that was open at the reset is lost without a trace, as is every
symbol that had not left.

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
     - port register, framing, tone counting, half allocation, training sequence,
       prefetch with its reorder buffer
     -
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
   * - ``eq_lane`` (x ``LANES``)
     - weights, rotation and gain, one stream-tone a cycle
     -
   * - ``eq_erasure``
     - reliability and weak flags, two symbols of them
     - 4 x ``fakeram_256x64``
   * - ``eq_egress``
     - FIFO with credits, output register and skid register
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
     - bank ``t mod 8``, address ``t >> 3``
   * - symbol buffer
     - 8 x 256x128, 4 a half
     - two tones of 48 bits (tone word bits 47:0), the even tone in 47:0, the odd
       tone in 95:48, 127:96 zero
     - bank ``(t >> 1) mod 4``, address ``t >> 3``
   * - reliability
     - 4 x 256x64, 2 a half
     - four tones of 16 bits, tone ``t mod 4`` in bits ``16 (t mod 4) + 15 : 16 (t mod 4)``,
       each as ``rel0`` (6:0), ``weak0`` (7), ``rel1`` (14:8), ``weak1`` (15)
     - macro ``(t >> 2) mod 2``, address ``t >> 3``

The banks are single-port. Eight tones in a row fall in eight weight banks, so the
prefetch finds a free bank whenever the lanes take one. Where the lanes keep taking the
one bank that the prefetch needs (distance 8 or 16), the prefetch for a tone that has
already arrived wins, and the lanes hold their next read for that cycle. The kit's SRAM
model returns X when ``ce_in`` is low, so every SRAM output is captured in the cycle
after its read.
