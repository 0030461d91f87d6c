============
bank-mapping
============

RTL mends of two cases that the bench found at the ports after the prefetch mends
(``runs/prefetch-mends.rst``): a data symbol right behind a short LTF2, and readouts at
distances that are multiples of 8 while the next symbol arrives (``doc/design_review.rst``,
R4-7 and R4-8). The mends are ``7e8f335`` (R4-7), ``235f59b`` and ``5d4a8e5`` (R4-8),
the tests ``2c957f2``, ``a6a5d6a`` and ``9f92703``. No layout is part of this record.

Short LTF2 before a data symbol (R4-7)
======================================

A tone whose weight was still being written held the head of the prefetch queue until the
write landed, about 21 cycles after its LTF2 tone. After an LTF2 of fewer than *N* tones
the data tones come 1 to 15 cycles after their LTF2 tones, so the head waited up to about
20 cycles while a tone arrived every cycle. Such a packet is untrained and its tones use
no weight word. Ingress now sends its ``trained`` register with each queued item, the
prefetch keeps it per slot, and only a trained packet's tone waits for a write. A trained
packet's LTF2 has all *N* (at least 16) tones, so that wait is at most a few cycles.

Bounding the queue for every legal input is now part of the specification ("Prefetch"):
the head waits for a fetch only while younger than eight cycles, for a write only while
younger than six, and a close never takes the queue past the count of the close before,
so the queue holds at most eight items. The step for the fetch return is argued, not
proved by a tool.

Readouts at distances that are multiples of 8 (R4-8)
====================================================

With bank ``t mod 8`` the lanes read one bank *N*/*D* times in a row at such a distance,
and every arriving tone of that bank wins it by its urgent prefetch as it nears the head
of the queue, so a readout while tones arrive takes about 8N/7 cycles. A permuted
mapping for every packet (bank ``(t mod 8) xor L(g mod 16) xor H(g >> 4)``) met the
bound there, but gave 2,390 cycles at distance 2 and 2,227 at distance 9, because the
prefetch's eight entries leave only about two cycles to dodge a lane bank that no longer
moves in a fixed pattern. So the mapping is chosen per packet: a packet whose distance is
a multiple of 8 uses the permuted mapping, taken at its LTF2 start marker, and the other
distances keep ``t mod 8`` (``235f59b``). With ten back-to-back symbols the permuted
mapping still gave 2,369 cycles (distance 984): two neighbouring tones across a group
boundary fell in one bank, no fetch could keep off the lanes for a cycle, and that idle
fetch cycle was never made up while tones arrived every cycle, so every later fetch was
urgent. Such a cycle now fetches the nearest wanted tone as urgent (``5d4a8e5``).

Figures
=======

Quick bench sweeps on an instrumented copy of the RTL (the committed RTL has no
counters), a trained packet and back-to-back data symbols of *N* tones one a cycle,
``out_ready`` high, two lanes:

.. list-table::
   :header-rows: 1

   * - sweep
     - ``b721250``
     - ``235f59b``
     - ``5d4a8e5``
   * - *N* = 2048, every multiple of 8, three symbols: longest readout
     - 2,337 (*D* = 8)
     - 2,313 (*D* = 1,176)
     - 2,112 (*D* = 32)
   * - the same, ten symbols
     - 2,338
     - 2,369 (*D* = 984), 16 distances over 2,331
     - 2,121 (*D* = 32)
   * - *N* = 512, every multiple of 8, three and ten symbols
     - 583, 584
     - 527, 587
     - 527, 530
   * - *N* = 2048, *D* = 1 to 64 not multiples of 8 and 40 sampled above
     - 2,053
     - unchanged
     - unchanged
   * - latency, largest prefetch queue
     - 39, 8
     - 39, 8
     - 39, 8

Distances 8, 16, 24 at *N* = 2048 with three symbols: 2,337, 2,321, 2,328 before, 2,096,
2,082, 2,071 after ``235f59b``. In the ``5d4a8e5`` sweeps 39 of 320 three-symbol runs
were slower than with ``235f59b``, by up to 13 cycles (*D* = 352: 2,071 to 2,084), all
far within *N* + 283.

Sign-off bench (``signoff run signoff/emporia_eq.toml --only lock,design,bench``) with the
tests of ``9f92703``, on the RTL before the mends (``b721250``) and at ``9f92703``:

.. list-table::
   :header-rows: 1

   * - run
     - ``b721250``
     - ``9f92703``
   * - ``drain_overlap``
     - ``BENCH FAIL symbol 0 took 2337 cycles from its first beat to its last, over the
       2331 of the readout (N 2048, D 8, LANES 2)``
     - pass, latency 38, symbol cycles 2,096
   * - ``malformed``
     - ``%Error: eq_prefetch.sv:558: Assertion failed in
       emporia_eq_tb.dut.u_prefetch``
     - pass, latency 32
   * - ``small_plan``
     - ``BENCH FAIL symbol 0 offered 49 cycles after its closing tone, over the 40-cycle
       latency limit``
     - pass, latency 35
   * - the other nine runs
     - pass
     - pass (latency 32 to 37)
   * - ``make one-lane``
     - fails on the queue assertion
     - pass (36 cycles, 4,095)

Generic cell counts (Yosys ``read_slang``, before mapping): prefetch 12,824 to 13,379,
readout 3,850 to 3,895, ingress 2,403 to 2,448, weight unit 98,344 to 98,366.

Weak points
===========

- An LTF2 of one tone passes on the RTL before the mend too, so that part of
  ``malformed`` catches nothing there; it stays as a regression case.
- The prefetch's unit bench draws the lanes' bank at random each cycle, which the
  readout never does. Its seed 7 overflows the queue in ``t mod 8`` mode on the RTL
  before and after the mends; seeds 1 to 6 pass. The committed seed passes.
- The new timing paths (the readout's bank lookup after its next-tone adder, the refused
  read into the prefetch's fetch choice) are timed only by the layout run of this RTL.
- At distances that are multiples of 8 a readout can exceed 2,100 cycles while tones
  arrive (2,112 at *D* = 32), so symbol cycles keep their exception there, now at
  *N* + 283.
- Mutants in the CI of ``e2a3229``: 25 of 30 over all modules (the five survivors of
  release 1.0, see ``signoff/pending``) and 19 of 20 in control logic. The control
  survivor 92 forces ``ordinary_found`` in the fetch choice's pass for the slot behind the
  head, so an ordinary fetch for entry 0 goes out where the RTL stays idle or fetches the
  nearer tone as urgent. It acts only while at most one item waits, with an expected tone
  on the lanes' next bank. It never triggers in the ten two-lane bench cases; in 54
  traffic variants (*N* = 2048, distances 2, 3, 5, 8, 16, 24, ``out_ready`` low for 400
  to 900 cycles during a readout, arriving symbols with gaps) it triggered up to 113 times
  a run, and every beat, latency and readout matched the RTL's. No test that catches it
  was found; the sign-off command's own proof of it ran out of its time.
