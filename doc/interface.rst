=====================
Emporia-EQ interface
=====================

This is what the block shows at its ports: the signals, the words on the input and
output links, the configuration registers, the rules that both links must keep, and
what happens wherever two requests meet on one resource. The arithmetic that turns
tones into points is in the specification.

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
   * - ``fft_clk``
     - out
     - 1
     - west
     - clock to the FFT block, beside the tone pins (see clock outputs)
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
   * - ``dec_clk``
     - out
     - 1
     - east
     - clock to the decoder, beside the output pins (see clock outputs)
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

Clock outputs
=============

The FFT block and the decoder run on ``clk_bb`` as well, but the PLL sits inside this
block, so the chip can only clock them from our ports. ``fft_clk`` and ``dec_clk`` are
both taken from the output of the clock mux, so they carry whatever the mux selects:

.. list-table::
   :header-rows: 1
   :widths: 22 16 62

   * - ``scan_mode``
     - SDC mode
     - ``fft_clk`` and ``dec_clk``
   * - low
     - ``func``
     - the PLL output, 960 MHz, the same clock as ``clk_bb``
   * - high
     - ``shift``
     - ``scan_clk``, so the neighbors' chains shift with ours

Neither output is balanced to our registers. Each leaves the tree on a branch of its own,
as early as it can, so its edge reaches the pin after a latency *L* from the PLL output
pin that is shorter than the mean clock arrival *M* of our registers. The data ports are
still timed against ``clk_bb`` at *M*. A neighbor that clocks its port registers from our
output must therefore add *M* - *L* in its own tree to see the edge that our registers
see. For example, if *L* were 200 ps and *M* 275 ps, the decoder's tree from ``dec_clk``
to its port registers would have to take 75 ps. In ``shift`` the PLL is not on the path,
so both are measured from the ``scan_clk`` port instead, which leaves *M* - *L* the same.

The geometry sets how much room that leaves. Both outputs branch off the first trunk
buffer after the mux. ``fft_clk`` is the lowest pin of the west edge, a few µm from the
PLL and the mux, so its branch is short and *M* - *L* is large (299.8 ps at SS, routed,
run ``ninth-route``, ECO database). ``dec_clk`` is the lowest pin of the east edge, about 480 µm from
the mux, nearly as far as the latest register, and its branch needs repeaters every
110 µm, so *M* - *L* is only about 100 to 150 ps (148.8 / 122.3 / 106.9 ps at SS / TT /
FF in the same run), and the decoder's tree must fit in it. ``make clock-report`` reports *L* for each output and
*M* at SS, TT and FF in both modes, and fails where *M* - *L* is under 60 ps at any
corner.

In the SDC each port carries a generated clock of its own name with a divide ratio of 1,
whose master is ``clk_bb`` (created on the PLL output pin) in ``func`` and ``clk_scan`` in
``shift``. The sign-off limits give both ports a budget against the pin itself, with zero
output delay in both modes, so sign-off times the forwarded edge at the pin. It does not
see *M* - *L*, which only the clock report measures.

Measured figures
----------------

The figures below come from ``make clock-report`` on the ECO database of run
``ninth-route`` with the flow's extracted parasitics (tree stage ``983d61a``); the ECO
stage changes no clock cell. The clock tree misses its insertion and skew limits at SS (see the README), so
these figures will move when the tree does.

.. list-table::
   :header-rows: 1
   :widths: 12 12 19 19 19 19

   * - corner
     - mode
     - *L* ``fft_clk`` (ps)
     - *L* ``dec_clk`` (ps)
     - *M* (ps)
     - smallest *M* - *L* (ps)
   * - SS
     - ``func``
     - 87.8
     - 238.7
     - 387.5
     - 148.8
   * - TT
     - ``func``
     - 67.6
     - 194.4
     - 316.7
     - 122.3
   * - FF
     - ``func``
     - 57.1
     - 171.4
     - 278.3
     - 106.9
   * - SS
     - ``shift``
     - 221.7
     - 372.6
     - 521.4
     - 148.8
   * - TT
     - ``shift``
     - 169.7
     - 296.5
     - 418.7
     - 122.3
   * - FF
     - ``shift``
     - 142.6
     - 256.9
     - 363.8
     - 106.9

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
       and the upper pilot group. This fits 16 bits where the group means are at least
       257 tones apart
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
       others add nothing. Pilots must be at least two tones apart (see the pilot
       tracker in the specification)

Output beat
===========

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
     - lost: set on every beat of the first data symbol that is stored after one of the
       same packet was dropped, so the symbol number has skipped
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
closed or the next LTF1 starts, a data symbol until the lanes have read its last tone.
A half that a start marker frees is free for that start marker. A data symbol that finds
no free half at its start marker is dropped whole (its tones are not stored and it
never leaves, but it counts in the symbol number and runs through the tracker). An LTF1
that finds no free half is dropped and its packet is untrained. LTF2 is never stored.

The fields that a readout needs travel with the half: *N*, *D*, *b*, ``WEAK_LIMIT``,
the pilot positions, the correction, the number of tones received, and the markers.

Closed data symbols leave in the order in which they arrived. The lanes start reading a
symbol a fixed 15 cycles after it has closed, once the previous symbol has been read, and
its first tone meets the tracker's correction at the rotation. A symbol that starts later
takes the correction kept with its half.

Link rules
----------

- Symbols of any kind start at least 13,056 cycles (13.6 µs) apart, and at that period
  no data symbol is lost with ``out_ready`` high. Closer data symbols are accepted as long
  as a half is free at each start marker, which is a matter of how long the readout takes.
  With two lanes a readout takes about ``N + 2`` cycles, but up to ``N + 283`` where the
  tone-mapper distance is a multiple of 8 and tones arrive meanwhile. Such a packet's
  weights are spread over the banks in a permuted order, so that the lanes do not keep
  one bank, but the lanes still lose a read wherever an arriving tone's urgent prefetch
  needs their bank. With one lane it takes about ``2N`` cycles, also while
  tones arrive, because the lane reads each weight word once for both streams. A symbol
  that finds no free half is dropped as above.
  Every data symbol of a trained packet is equalized with the new weights. The last
  weights are written about 20 cycles after LTF2's last tone, and a data tone of a
  trained packet that arrives before its weight has been written waits in the block for
  the write, so a data symbol whose start marker comes less than 32 cycles after LTF2's
  last tone may leave a few cycles later. The data tones of an untrained packet never
  wait. The first data symbol of the 16-tone bench case starts 33 cycles
  after LTF2's last tone.
- A data symbol keeps its half until the lanes have read its last tone, before its last
  beat leaves, so the decoder may hold ``out_ready`` low as long as every data symbol has
  left before the start marker of the data symbol after the next one, and at most one
  data symbol still waits to leave when an LTF1 starts. Past that, that symbol or the
  LTF1 finds no free half and is dropped, as above. With two lanes and *N* = 2048, a
  symbol needs about 2,050 cycles of ``out_ready`` high, so at the 13,056-cycle symbol
  period the decoder can sustain about 10,900 cycles of ``out_ready`` low in every
  symbol.
- The last data symbol of a packet must have left before the next packet's LTF2 opens,
  because LTF2 replaces the weights that its readout uses.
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
two lanes, except where the tone-mapper distance is a multiple of 8 and the next symbol
arrives during the readout. There it can reach 2,331 cycles (*N* + 283, see the link
rules).

The bench prints both as ``FIGURE latency_cycles N`` (the largest in the run) and
``FIGURE symbol_cycles N`` (the largest in the run).

Shared resources
================

Where two requests meet on one resource inside the block, the outcome is fixed as
follows, so none of them shows at the ports except where this section says so.

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - resource
     - requests that meet
     - outcome
   * - weight bank
     - the weight unit's write, a prefetch read, a lanes' read, in one cycle
     - The write goes first. Next comes a prefetch for a tone that has already
       arrived and is near the head of the prefetch queue, then the lanes, then any
       other prefetch. The lanes hold their read for a cycle and lose no data. A tone
       whose weight is being written waits for the write, and the tracker, the
       erasure marker and the lanes all use the word written last, so the beats are
       the same whatever the order.
   * - buffer half
     - a symbol's start marker while both halves are taken
     - A data symbol is dropped whole, and the next one of the same packet that is
       stored carries the lost marker. An LTF1 is dropped and its packet is untrained.
   * - configuration
     - a configuration word while a packet or a readout is under way
     - The word goes to the shadow copy and takes effect at the next LTF1 start
       marker. A readout keeps the fields latched with its half.
   * - symbol framing
     - a start marker while a symbol is open, or a tone past the plan's last
     - The open symbol closes as a wrong-length symbol, which still leaves in full
       with the error marker.
   * - training
     - a short, missing, dropped or blanked training symbol
     - The packet is untrained, and its data symbols leave with zero points,
       reliability 0, both weak flags and the untrained marker.
   * - tracker
     - a close while the previous symbol's correction is still being formed
     - Outside the link rules (closes at least 20 cycles apart).
   * - egress
     - ``out_ready`` changing in every cycle
     - Each beat is offered until taken and is sent exactly once, in order.

Resets
======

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

