=============
Design review
=============

The plan was reviewed against the requirements before design work started, by reading
concrete cases through it. A second review of the plan later added cases R2-1 to R2-6, the review after the
first full pass R3-1 to R3-6, and a review of the frozen RTL against the specification at
its ports R4-1 to R4-8.
Each row gives the failing case, its severity, the fix now in the specification, and
the test or run that covers it. Bench runs are named by their case (``+case=NAME``,
see ``tb/README.rst``).

.. list-table::
   :header-rows: 1
   :widths: 7 33 9 29 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - With ingress first on the weight banks, a full-rate burst during a drain at
       distance 20 makes the lanes lose one read in four, and the readout takes about
       2,760 cycles, so the next symbol overruns it.
     - serious
     - Each bank serves the weight unit's writes, then the lanes, then the prefetch,
       which runs eight tones ahead with an eight-entry reorder buffer.
     - bench ``drain_overlap`` (distances 20 and 12), ``workload``
       (``symbol_cycles`` at most 2,100)
   * - DR-2
     - With ``out_ready`` low for 12,000 cycles, symbol N is still being read when N+1
       closes. An unconditional swap lets N+2 overwrite it and N+1's correction
       replace N's.
     - serious
     - Halves swap only on release. A symbol that finds no free half is dropped whole
       and the next one of the same packet that leaves carries the lost marker. The
       readout's fields travel with the half. The link rule bounds the time
       ``out_ready`` may be low.
     - bench ``backpressure`` (just under and just past the bound)
   * - DR-3
     - LTF2 blanked by 25% leaves each stream with the other at -17 dB, while the SNR
       figures stay high. b = 1 makes the channel matrix singular.
     - serious
     - Each training tone is multiplied by the blanking gain, and a training symbol
       blanked past ``BLANK_LIMIT`` leaves the packet untrained.
     - bench ``blanking`` (b = 64/256 and 255 on LTF2)
   * - DR-4
     - RVT clock cells give about 361 ps of insertion (379 ps derated) against 350 ps.
     - serious
     - SLVT mux, trunk, H-tree, leaf buffers and clock gates, and an early tree on the
       placed floorplan to check the estimate.
     - ``make clock-report`` at every corner and mode, runs ``early-clock-tree``,
       ``clock-tree-3``, ``third-route`` and ``fifth-route`` (437.9 / 375.4 / 348.8 ps
       routed at SS / TT / FF with SLVT clock cells, skew within 80 ps; open at SS and
       TT, because the extraction gives the M6 and M7 wires no benefit from width)
   * - DR-5
     - Configuration read live lets the next packet's words change the distance or plan
       of a symbol being read, and a noise word during LTF2 splits one packet's
       weights.
     - moderate
     - A shadow copy becomes active at the next LTF1 start marker, and the readout's
       fields are latched with the half.
     - bench ``config_midpacket``
   * - DR-6
     - With ``out_ready`` low and the egress full, the egress and lane clock gates are
       closed, so a reset of minimum length misses their flops and ``out_valid`` stays
       high.
     - moderate
     - The core reset forces every clock gate open.
     - bench ``resets`` (reset with beats waiting and ``out_ready`` low);
       ``make reset-four-state`` (egress full and idle, gates closed), in CI
   * - DR-7
     - An egress that advances on a registered ``out_ready`` repeats a beat or offers
       one only every other cycle.
     - moderate
     - The raw ``out_ready`` drives only the output register's load enable and a
       one-beat skid register.
     - bench ``ready_random`` (each beat checked exactly once)
   * - DR-8
     - An end marker at tone 1,947 leaves 100 old tones in the half, and a missing end
       marker wraps the count so that a symbol disappears.
     - moderate
     - The count restarts at every start marker, a symbol closes at its end marker or
       the plan's last tone, and a wrong-length symbol leaves in full with the error
       marker.
     - bench ``malformed``
   * - DR-9
     - A 60 ps SRAM clock lead leaves the flops only 20 ps of the 80 ps skew.
     - moderate
     - SRAM clock pins 25 to 40 ps ahead of the flops' mean at SS, at least 12 ps at FF,
       flops within 30 ps.
     - ``make clock-report`` at every corner, runs ``clock-tree-3``, ``third-route``
       and ``fifth-route`` (routed 11.2 to 41.2 ps at SS and 5.0 to 42.2 ps at FF, skew
       within 80 ps; open by a few picoseconds at both ends)
   * - DR-10
     - Sign-off adds the specified SRAM power to the kit model's clock energy, up to
       about 4.7 mW a 256x128 macro.
     - moderate
     - The grid is sized for about 130 mW on VDD.
     - sign-off IR check on the routed databases of runs ``third-route`` and
       ``fifth-route`` (passes on all four supplies, VDD 1.10% in ``fifth-route``)
   * - DR-11
     - CORDIC angle functions make the tail 42 cycles.
     - minor
     - Table-based arctangent, sine and cosine.
     - bench ``workload`` (``latency_cycles`` at most 40, the last pilot near the last
       tone)
   * - DR-12
     - Two 8-bit reliabilities for four tones fill a 64-bit word, leaving no room for
       the weak flags.
     - minor
     - A 7-bit reliability and a weak flag for each stream.
     - every bench run's beat check
   * - DR-13
     - Leaving scan with ``rst_n`` high starts functional cycles from the last shifted
       pattern.
     - minor
     - ``scan_mode`` holds the reset synchronizer in reset, so leaving test mode ends
       with a full synchronized reset.
     - bench ``resets`` (``scan_mode`` pulse); ``make scan-shift``, which ends by
       leaving test mode
   * - R2-1
     - A data symbol blanked by 25% leaves every point at 0.75 of its size, which the
       decoder slices wrongly and cannot correct.
     - serious
     - The lanes multiply the rotation by the blanking gain of the symbol.
     - bench ``blanking`` (data symbol at b = 64/256); reference model
   * - R2-2
     - At distance 8 and 2,048 tones the lanes read bank 0 256 times in a row, and a
       prefetch that is always beaten misses its tone.
     - serious
     - A prefetch for an arrived tone near the head of the prefetch queue is urgent and
       wins the bank over the lanes, which hold their next read.
     - bench ``drain_overlap`` (distances 8 and 16)
   * - R2-3
     - The reset synchronizer's asynchronous assertion reaches synchronous-reset logic
       and clock-gate enables untimed, so ``out_valid`` can go metastable.
     - moderate
     - Two plain ``clk_bb`` flops, outside the scan chains, follow the synchronizer, so
       the core reset asserts and releases synchronously.
     - sign-off crossing and timing checks; bench ``resets``; the floorplan check's
       chain rules (the synchronizer exclusion had matched no flop until ``49fe8bd``)
   * - R2-4
     - A short LTF2 leaves half of the old packet's weights in use with high
       reliability.
     - serious
     - A packet is untrained from its LTF1 start marker until both training symbols
       were received in full and within the blanking limit.
     - bench ``malformed`` (short LTF2, LTF2 without LTF1)
   * - R2-5
     - Sign-off power averaged over the sustained workload is about a sixth of the
       power while a burst arrives during a drain, so the IR figure is optimistic.
     - moderate
     - The IR run takes its power over the first overlap of the ``drain_overlap``
       run, in which the second data symbol of the packet at distance 20 arrives while
       the first drains (``power.from_ns`` and ``power.to_ns``), and the grid is sized
       from that power.
     - sign-off power and IR checks on that window, once routed
   * - R2-6
     - A start marker inside an open symbol restarts the count, so the open symbol
       vanishes and the decoder's count slips.
     - moderate
     - A start marker first closes the open symbol as a wrong-length symbol.
     - bench ``malformed``
   * - R3-1
     - ``dec_clk`` leaves about 540 µm from the mux, nearly as far as the latest
       register, so the decoder's own tree has only *M* - *L* of about 75 to 95 ps at SS
       (60 to 76 ps at FF), and the port's zero budget at the pin never shows it.
     - serious
     - ``dec_clk`` branches off the first trunk buffer beside the mux, with a repeater
       every 110 µm. ``make clock-report`` prints *L* and *M* of both outputs at every
       corner and mode and fails where *M* - *L* is under 60 ps; the integration notes
       give both.
     - ``make clock-report`` in ``make signoff``; the tree stage of ``closure-tree``
       (*M* - *L* at ``dec_clk`` 109.9 / 96.8 / 89.8 ps at SS / TT / FF on estimates);
       on the ECO database of ``ninth-route``: 148.8 / 122.3 / 106.9 ps in ``func``, the
       same in ``shift`` (``sixth-route``: 142.5 / 115.2 / 99.5 ps)
   * - R3-2
     - The frozen RTL has 235,960 cells against about 50,000 in the requirements, and
       the weight unit alone 100,515.
     - serious
     - None in this release. The count is the planned size; the README states the
       deviation and its cause. Time-sharing the weight unit over four cycles a tone is
       the first area recovery after release 1.0.
     - sign-off ``size`` check against the planned 236,000 cells; the README's cells row
   * - R3-3
     - The trunk budget was taken from a stage's cell delay without its wire, so the
       SS budget of 305 ps (320 ps derated) has only 30 ps to spare.
     - moderate
     - The tree is rebuilt from repeater stages at most 115 to 130 µm apart, judged on
       the placement estimate before routing. The estimate reached 398.7 ps at SS, so
       the limit is missed and stays open with its cause.
     - ``runs/closure-tree.rst`` (stage-by-stage path before and after); the clock
       report of the ECO database of ``sixth-route`` (440.7 ps at SS, 41 ps more than on
       the estimate); the clock report of the ECO database of ``ninth-route``: 417.7 /
       343.1 / 302.4 ps at SS / TT / FF (open in ``signoff/pending``); the floor of this
       outline in ``runs/closure-tree.rst`` (a straight repeater line to the farthest
       register would read about 350 ps routed at SS)
   * - R3-4
     - A 350 ps insertion limit cannot hold in ``shift``, where the tree starts at the
       ``scan_clk`` port about 200 µm from the mux.
     - moderate
     - The insertion limit applies in ``func``. In ``shift`` insertion is reported from
       ``scan_clk`` without a limit; skew and clock-path slew are held in both modes.
     - ``make clock-report`` in both modes
   * - R3-5
     - The outline was sized from the area before routing, so it would be at 53.2%
       before closure adds anything.
     - moderate
     - The core is fixed at 482.0 x 241.1 µm (the 52% outline of the routed area of
       ``fifth-route``), a die of 119,358 µm².
     - sign-off ``die_area_um2`` goal (115,000 to 122,000 µm²); the floorplan check's
       utilization and aspect
   * - R3-6
     - A 12 ps SRAM lead at FF leaves about 2,500 macro input pins about 20 ps short of
       the macros' typical-only 50 ps hold.
     - moderate
     - The tree's sizing aims the SRAM drivers 36 ps ahead of the registers at SS and
       38 ps at FF, and hold is repaired at every corner.
     - hold at FF in sign-off; the SRAM lead in ``make clock-report`` (ECO database of
       ``ninth-route``: 18.9 to 40.2 ps at FF, under the aim of 30 ps for some SRAMs;
       hold met at FF in both modes, +11.6 ps; ``sixth-route``: 6.9 to 39.2 ps, +10.5 ps
       in ``func`` and +6.6 ps in ``shift``)
   * - R4-1
     - Four data symbols of 64 tones back to back at distance 8: the prefetch queue
       falls behind at every symbol boundary, overflows at the fourth, and a symbol leaves
       twice. At distance 1 a later symbol leaves after 45 cycles. A short symbol cut by
       a full one behind it (distance 2) reads out in 3,063 cycles, one lane at distance 3
       in 5,391.
     - serious
     - The reorder buffer follows the queue's slots, a start marker's close leaves with
       its tone, a critical fetch yields the lanes' bank for a cycle while fewer than eight
       items wait, and one lane reads a weight word once a tone. The queue holds at most
       8 items in every bench run, and the RTL asserts that it never overflows.
     - bench ``backpressure`` (distances 8 and 1, ``out_ready`` low with two drops),
       ``drain_overlap`` (distances 2, 6, 12, 14), ``make one-lane``; the bench's latency
       and readout checks
   * - R4-2
     - An LTF1 that changes *N* while the previous packet's tones still wait in the
       prefetch queue hangs it, and no symbol leaves until a reset.
     - serious
     - Queued tones carry their own indices, and expected tones wrap at the *N* of the
       item that set them.
     - bench ``ready_random`` (three segments from reset)
   * - R4-3
     - Data closes 20 cycles apart on the link reach the tracker 14 cycles apart, and
       the first symbol takes the second one's context.
     - serious
     - Closes leave the prefetch at least 20 cycles apart.
     - bench ``tracking`` (closes 20 to 23 cycles apart)
   * - R4-4
     - A pilot at tone 0 of a packet's first data symbol is ignored after the previous
       packet ended on a pilot.
     - moderate
     - Every LTF1 start marker clears the tracker's pilot flag.
     - bench ``tracking``; reference model
   * - R4-5
     - A data tone that arrives before its weight is written leaves with the new points
       and the old reliabilities.
     - moderate
     - A tone whose weight is still being written waits for it, and a write goes into
       every prefetch entry that holds or wants its tone.
     - bench ``small_plan`` (data symbol right behind LTF2); reference model
   * - R4-6
     - A data symbol right behind an LTF2 whose last tones come with gaps leaves after
       41 cycles (42 with one lane), because each weight write frees a fetched entry.
     - moderate
     - The write's word goes into the entry, so no fetch is repeated.
     - bench ``small_plan`` (eight spacings, lanes idle), ``make one-lane``
   * - R4-7
     - A data symbol right behind an LTF2 of fewer than *N* tones: its first tones wait
       about 20 cycles at the head of the prefetch queue for weight writes that no user
       needs, since the packet is untrained. The queue overflows (*N* = 32, LTF2 of two or
       three tones) or the latency reaches 49 (*N* = 16).
     - serious
     - Only a tone of a trained packet waits for its weight write. The specification
       derives the queue's bound of eight items.
     - bench ``malformed`` (*N* = 32, LTF2 of 1 to 3 tones), ``small_plan`` (*N* = 16,
       LTF2 of 2 to 15 tones), ``make one-lane``
   * - R4-8
     - Two lanes at a distance that is a multiple of 8, full symbols back to back: the
       lanes keep one weight bank and lose a read to every eighth arriving tone, 2,337
       cycles at distance 8 against the N + 283 (2,331) given for this case.
     - moderate
     - A packet whose distance is a multiple of 8 uses a permuted bank mapping, and a
       prefetch cycle that cannot keep off the lanes fetches the nearest wanted tone as
       urgent instead of staying idle.
     - bench ``drain_overlap`` (three full symbols back to back at distances 8, 16, 24)
