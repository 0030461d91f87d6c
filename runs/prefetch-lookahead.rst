=====================================
Prefetch lookahead: bench runs, RTL
=====================================

With two lanes, full data symbols back to back at *N* = 2048 and distance 255 gave
readouts of 2,241 and 2,238 cycles on the RTL of ``5d4a8e5``, over the 2,100 that the
interface allows at a distance that is not a multiple of 8. This record keeps the bench
runs behind the mend in ``b65a7d2``.

Cause
=====

While tones arrive one a cycle, one wanted tone enters the prefetch's window each cycle
and at most one fetch goes out, so a cycle without a fetch is never made up. At distance
255 the lanes' bank steps down by one a read and the arriving tones' bank steps up by
one, and where the lanes wrap around the symbol they read one bank twice in a row (tone
1,793, then tone 9, both in bank 1). A trace of ``u_prefetch`` showed the sequence: an
idle fetch cycle where the only wanted tone sat on the lanes' next bank, then, about 36
cycles later, a wanted tone whose bank the lanes took in both of its last two cycles, so
the head waited and the queue grew by one. That repeated every 56 cycles while the second
symbol arrived, the queue reached eight items, and from then on every fetch was urgent and
took the lanes' bank whenever they met.

Fix
===

The readout keeps the tone after its next one, with its bank, and gives that bank to the
prefetch beside the next one (``after_read_valid``, ``after_read_bank``; two lanes only).
Where the nearest wanted tone still has a cycle to spare and no wanted tone within five
slots of the head waits, the prefetch fetches a farther tone on the bank of the lanes'
read after next first, and the nearer one in the next cycle, when the lanes read the
other bank.

A first version of the rule did not check the tones within five slots of the head. In the
runs of a short symbol cut by a full one it deferred a tone behind a yielding urgent one,
and 12 of 158 runs ended with nine items in the queue, against eight on the earlier RTL.
The check on the near slots brought every one of them back to eight.

Runs
====

Sweeps on the bench (Verilator, the committed testbench with a line printed at each
readout, and a probe on ``u_prefetch.count``, both outside the repository), a trained
packet and data symbols of *N* tones one a cycle, ``out_ready`` high, two lanes. "Before"
is the RTL of ``5d4a8e5`` (the same at ``72e1260``), "after" that of ``b65a7d2``.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - sweep
     - before
     - after
   * - *N* = 2048, three symbols, every distance 1 to 2,048 not a multiple of 8: longest
       readout
     - 2,255 (*D* = 263); 29 distances over 2,100
     - 2,048 at every distance, queue at most 1
   * - the same, every multiple of 8
     - 2,112 (*D* = 32)
     - 2,068 (*D* = 32), queue at most 8
   * - *N* = 2048, ten symbols, every multiple of 8
     - 2,121 (*D* = 32, ``runs/bank-mapping.rst``)
     - 2,076 (*D* = 32), queue at most 8, latency at most 39
   * - *N* = 512, three symbols, every distance 1 to 512
     - not run
     - 512 at every distance that is not a multiple of 8, 520 at most (*D* = 32)
   * - *N* = 512, ten symbols, every multiple of 8
     - 530 (``runs/bank-mapping.rst``)
     - 520 (*D* = 32), queue at most 8
   * - a symbol of 1,208 tones closed by its end marker, read while a full one arrives,
       187 distances (3 to 2,048 in steps of 11, and 571)
     - 2,138 (*D* = 531); 3 over 2,100 (571: 2,114)
     - 2,048 at the distances that are not multiples of 8, 2,062 at most, queue at most 8
   * - a symbol of 1,208 tones with idle cycles among them, cut by a full one
       (``short_then_full``), 158 distances (5 to 2,048 in steps of 13)
     - 2,132 (*D* = 239); 3 over 2,100
     - 2,048 and 2,061 at most, queue at most 8

Every run of the "after" column passed the bench's own checks: every beat, the latency
and the readout bounds.

The committed test is ``drain_overlap`` with two more packets of three full symbols back
to back, at distances 255 and 263. On the RTL of ``5d4a8e5`` the bench fails it::

   BENCH FAIL symbol 0 took 2241 cycles from its first beat to its last, over the 2100 of
   the readout (N 2048, D 255, LANES 2) (case drain_overlap, cycle 129219, segment 0)

On ``b65a7d2`` the sign-off bench (``signoff run signoff/emporia_eq.toml --only
lock,design,bench``) passes 16 of 16 items, with ``bench_latency_cycles=39`` and
``bench_symbol_cycles=2063`` (the packet at distance 8; the latency of 39 is the
short symbols' part of ``drain_overlap``, 38 on the earlier RTL). ``make one-lane``
passes with 4,095 cycles a symbol, and the prefetch unit bench
(``tests/unit/control_units.py``) passes its three runs, the two with ``+lanes_ahead``
now given the lanes' bank after next.

The first overlap of ``drain_overlap`` (distance 20) keeps its times, 6,920 to 9,039 ns,
so the power window stands. In the packets at distances 8 and 16 the lanes now offer no
beat on 5 and 2 cycles of the overlap, against 40 and 27.

Not checked
===========

The fetch-return argument of the specification is argued, not proved, for reads that a
write or an urgent fetch refuses. No layout of this RTL had finished when this was
written; ``runs/thirteenth-route.rst`` has the run that lays it out.
