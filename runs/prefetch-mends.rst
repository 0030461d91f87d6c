=======================================
Prefetch mends: bench runs, RTL changes
=======================================

After release 1.0 the bench was given six cases, each legal at the ports, that the frozen
RTL failed (design review R4-1 to R4-6). This record keeps the bench runs that decided the
mends in ``69660e6`` and ``f1548a5``. Every run is the sign-off bench
(``signoff run signoff/emporia_eq.toml --only bench``, Verilator, the twelve runs of
``design.json``) or ``make one-lane``, unless a row names a scratch case. Queue lengths
and lost lane reads were read with a probe module outside the repository that watches
``u_prefetch.count`` and ``u_readout.refused``.

Before and after
================

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - case
     - ``5f6ad80`` (frozen RTL), first failure
     - ``f1548a5``
   * - R4-1, four symbols back to back at distance 8 (``backpressure``)
     - ``MISMATCH cycle 9238 segment 0 line 2240``; the fourth symbol leaves twice
     - pass, latency 39
   * - R4-1, seven symbols at distance 1 (``backpressure``, alone)
     - ``symbol 6 offered 45 cycles after its closing tone, over the 40-cycle latency limit``
     - pass
   * - R4-1, short symbol cut by a full one, distance 2 (``drain_overlap``)
     - ``symbol 0 took 3063 cycles from its first beat to its last, over the 2100``
     - pass, 2,065 cycles with ``out_ready`` low twice in it
   * - R4-1, one lane at distance 3 (``make one-lane``)
     - ``MISMATCH cycle 1613``; 5,391 cycles a symbol
     - pass, 4,095 cycles
   * - R4-2, LTF1 changes *N* behind queued tones (``ready_random``)
     - ``data symbol 1 closed at cycle 7694 and never left``
     - pass
   * - R4-3, closes 20 to 23 cycles apart (``tracking``)
     - ``MISMATCH cycle 2607 segment 1 line 2049``
     - pass
   * - R4-4, pilot at tone 0 after a packet that ended on a pilot (``tracking``)
     - ``MISMATCH cycle 6406 segment 0 line 3104``
     - pass
   * - R4-5, data right behind LTF2 (``small_plan``)
     - ``MISMATCH cycle 1315 segment 0 line 112 beat 0 of symbol: rel0 57/60 rel1 59/64``
     - pass
   * - R4-6, latency right behind LTF2 (``small_plan``, alone)
     - ``symbol 0 offered 41 cycles after its closing tone``
     - pass

Faults, mends and tests
=======================

Each fault has a test that fails on ``5f6ad80`` and passes on ``f1548a5``.

.. list-table::
   :header-rows: 1
   :widths: 36 40 24

   * - fault
     - mend
     - test
   * - R4-1, back-to-back data symbols: the prefetch queue falls behind, overflows and
       sends a symbol twice; latency 45; readouts of 3,063 cycles (distance 2) and
       5,391 (one lane)
     - reorder buffer entries follow the queue slots; a start marker's close leaves with
       its tone; a critical fetch yields the lanes' bank for a cycle below eight waiting
       items; one lane reads a weight word once a tone
     - ``backpressure``, ``drain_overlap``, ``make one-lane``; the bench's latency and
       readout checks
   * - R4-2, an LTF1 that changes *N* behind queued tones hangs the prefetch
     - queued tones keep their own indices
     - ``ready_random``
   * - R4-3, closes 20 cycles apart reach the tracker 14 apart, and a symbol takes the
       next one's context
     - closes leave the prefetch at least 20 cycles apart
     - ``tracking``
   * - R4-4, a pilot at tone 0 is ignored after the previous packet ended on a pilot
     - every packet start clears the tracker's pilot flag
     - ``tracking``
   * - R4-5, a tone that arrives before its weight is written mixes the new points with
       the old reliabilities
     - the tone waits for the write, which goes straight into the prefetch's entry
     - ``small_plan``
   * - R4-6, latency 41 right behind an LTF2
     - no fetch is repeated after a write
     - ``small_plan``, ``make one-lane``

Cause and the first mend
========================

The prefetch's reorder buffer held one entry per weight bank, and its window of fetched
tones ended at every close and every start marker that broke the tone sequence. The first
tones after each boundary were fetched only once queued, the head waited about five
cycles for each, and at one tone a cycle arriving and at most one leaving the backlog
never drained: the queue count read 1, 7 and 13 at three closes in a row and then passed
16. A start marker's close also took a cycle of its own.

``69660e6`` gives each of the eight entries to a queue slot (slot low bits), so queued tones
carry their own indices and the tones expected next fill the rest; a close by a start
marker leaves with its tone; closes leave at least 20 cycles apart; a weight write goes
straight into the entries and a tone whose weight is still being written waits for it; the
tracker's pilot flag clears at each packet start. The assertions that had been taken out
of the RTL came back, held off until a reset has acted. On ``69660e6`` ten of the twelve
runs passed, and two inputs still failed:

.. code-block:: text

   BENCH FAIL symbol 0 took 3063 cycles from its first beat to its last, over the 2100 of
   the readout (N 2048, D 2, LANES 2) (case drain_overlap, cycle 57167, segment 0)
   BENCH FAIL symbol 0 took 5381 cycles from its first beat to its last, over the 4746 of
   the readout (N 2048, D 3, LANES 1) (case one_lane, cycle 13559, segment 0)

The probe showed the same picture in both: after the short symbol is cut, every expected
tone is wrong, the fetch port (one a cycle, as fast as tones arrive) never gets ahead
again, and each tone is fetched just in time as an urgent read five slots from the head.
At distance 2 that read and the lanes' read meet every other cycle (1,010 lane reads
refused in the 3,063 cycles).

Trials
======

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - trial (not committed unless named)
     - result
   * - 16 entries, one per queue slot
     - distance 2 still 3,063 cycles and 1,010 refused reads: after the break all 16
       expected tones are wrong, so the port is further behind, not ahead
   * - a critical fetch yields the lanes' bank while fewer than eight items wait
     - distance 2 passes, but ``backpressure`` fails (``symbol 3 offered 43 cycles after
       its closing tone``) and one tone waited 755 cycles: with ``out_ready`` low the
       readout holds its bank without reading, and the fetch yielded until the queue
       reached eight; queue 13 items
   * - the same, yielding for one cycle only (``f1548a5``)
     - all twelve runs pass; queue at most 8 items in every run; latency 32 in most
       runs, 35 after a reset, 38 in ``drain_overlap``, 39 in ``backpressure``
   * - one lane reads a weight word once a tone (``f1548a5``)
     - ``make one-lane`` passes, 4,095 cycles a symbol and no lane read lost

A scratch case of three full symbols back to back at distances 8 and 16 (two lanes) read
the first symbol in 2,337 and 2,321 cycles, 290 and 274 lane reads lost: with tones
arriving through the whole readout the lanes lose a read to every eighth arriving tone,
so a readout takes up to 8 (N + 2) / 7 cycles, 2,343 at N = 2048, and the link rules'
N + 283 was not a bound there. The bench's readout check, the case generator and the
interface took that figure (``fbca526``). The same case with one lane read 4,095 cycles
a symbol at distances 8, 16, 1 and 5, and at distances 1 to 7 with two lanes 2,048.

Mutants and coverage on ``f1548a5``
===================================

``signoff run --only lock,design,bench,mutants,coverage -j 2`` (15 min): coverage 97.23%
of lines and 95.43% of branches; mutants 25 of 30 in the draw over all modules (bar 26)
and 18 of 20 in control logic (bar 14). The five survivors of the first draw are those of
release 1.0 under new numbers (3, 7, 13, 20, 25; see ``signoff/pending``), and
``make mutant-proofs`` still proves them. On ``69660e6`` with the bench of release 1.0 the
draw had a sixth survivor in the prefetch (a bit of the expected-tone index stuck at 0);
on ``f1548a5`` the ``small_plan`` run, with its data symbols right behind LTF2, catches it.

The two control survivors are not caught by any test:

- 90, ``want_arrived[e]`` stuck at 0 in the logic of ``u_prefetch.yielding``: no fetch
  ever yields, so a critical fetch waits until eight items wait or the lanes leave its
  bank. It shows only as a later close while the lanes read another symbol, where the
  specification gives no latency.
- 109, the erasure marker's ``pack_valid`` left low after a close by a start marker: the
  next symbol's partial word is lost only where that symbol closes again before its
  fourth tone, which needs two closes closer than the 20 cycles of the link rules.
