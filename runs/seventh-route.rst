============================================
Seventh route: channel blockages, tree fixes
============================================

This run tries the fixes for the three causes that run ``sixth-route`` traced on its
routed database. Logic that has no pin on an SRAM filled the channels between facing
SRAM columns, so nets between two channels went round the banks (``4d3443f``: soft
blockages cap the global placer at 20% there). One tile feed carried its SRAM drivers
beyond its four taps (``a2fe7ca``: the SRAM drivers hang on a copy of the feed). The
enable and test-enable trees of the clock gates had root wires of up to 490 µm
(``a2fe7ca``: a root buffer and repeater lines every 100 µm at most).

``make signoff NUM_CORES=8`` ran in a clone of ``4d3443f`` with ``build`` linked to a
folder of its own. Synthesis was not run again. Its inputs are the same as in
``sixth-route`` (RTL ``2467e12``, same constraints and settings), so that run's
``1_synth.odb`` and its parents were copied in and dated after the checkout. The clone
was moved on to ``a2fe7ca`` before the tree stage started, and only the tree script
changed with it. The ECO stage and the sign-off run of ``sixth-route``'s ECO database
ran beside it, so every stage shared the machine's 15 cores.

Stages
======

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - floorplan and placement
     - 76 min (beside the ECO route of ``sixth-route`` at 12 threads)
     - cell area in the eight channels 1 to 11% after global placement
       (``sixth-route``: 13 to 43%) and 7 to 17% after the placement repair, about half
       of it on SRAM signal nets (``sixth-route``: 16 to 53%, 0 to 10%); setup WNS -72.2 ps at SS on placement
       estimates after the placement repair (``sixth-route``: -69.7 ps); utilization
       50.2%, aspect 1.999; both modes' constraints and the floorplan check pass
   * - clock tree
     - 66 min
     - 230 taps, 1,155 leaves, 39 port-register leaves, 20 SRAM drivers on their own feed
       copies, 302 enable and test-enable buffers; setup repair from -123.3 to -35.8 ps
       (``sixth-route``: -157.6 to -43.2 ps) in 41 min; hold repair of 17,713 endpoints
       to +20.0 ps in 13 min with 19,226 hold buffers in the database
       (``sixth-route``: 18,773)
   * - global routing
     - 30 min
     - no overflow after one extra iteration (``sixth-route``: nine), 18.9% of the
       routing resources, 2,016,797 µm of wire (``sixth-route``: 2,073,015 µm)
   * - detailed routing
     - 141 min at 8 threads, beside a sign-off run at 6 (the first attempt was stopped
       with the machine in its third pass; ``make signoff`` was started again in the
       same clone and began again from the global routes)
     - 70,083, 9,404, 6,326, 178 and 1 violations after passes 1 to 5, then 0
       (``sixth-route``: 68,751, 9,047, 6,269, 169, 3, then 0); 1,616,029 µm of wire,
       2,632,860 vias; peak 25.6 GB
   * - final report and GDS
     - 8 min
     - ``6_final.odb`` and ``6_final.gds``
   * - ECO repair (``make eco``, repair step)
     - 27 min
     - read the routed database with its extracted parasitics: setup -106.9 / +128.8 /
       +196.3 ps at SS / TT / FF (TNS -36.6 ns, 1,103 endpoints), hold +4.5 / +1.2 /
       -8.3 ps (11 endpoints); port-register hold -19.6 ps with the shift allowance.
       478 new and 203 resized cells, 3,474 swapped in place, 2,259 nets unrouted for
       the router. On its estimates afterwards: setup -49.1 / +128.8 / +196.3 ps (TNS
       -11.1 ns, 657 endpoints), hold +37.5 / +24.1 / +15.0 ps, port registers +15.1 ps
       (``sixth-route``: -547.7 to -55.1 ps at SS, -144.0 to +142.1 ps at TT)
   * - ECO route
     - first attempt 103 min at 8 threads; the second not ended when this record was
       written
     - the first attempt left 16,139 violations after its first pass and stopped in the
       second with ``DRT-1231`` (``u_prefetch/slot_index[127]$_DFFE_PP_/SE`` without an
       access point, on a net the ECO had not touched), as in ``sixth-route``. The
       stage's retry then unrouted that pin's net as well and started the router again

Global routing
==============

``make route-probe`` read both runs' ``5_1_grt.odb`` at SS in ``func``, with the global
routes' parasitics and propagated clocks (OpenROAD, the flow's constraints).

.. list-table::
   :header-rows: 1

   * - at global routing
     - ``sixth-route``
     - ``seventh-route``
   * - setup WNS / TNS
     - -572.5 ps / -92.1 ns
     - -97.3 ps / -52.7 ns
   * - pins over the slew / capacitance limit
     - 383 / 2
     - 0 / 0
   * - nets whose guides reach over 1.5 times their pins' extent
     - 300 of 261,223
     - 0 of 261,774

The detours are gone at global routing, and with them the slew and capacitance misses.
In ``sixth-route`` the worst endpoint lost 530 ps from the tree stage to global routing,
here 62 ps.

The hold repair's closing message (``RSZ-0032``) named 7,375 inserted buffers here and
2,943 in ``sixth-route``, for about the same number of endpoints and the same area
(+2.4%). Counted in the tree stage's databases (``4_cts.odb``; instances that the repair
names ``hold*``, none exist in ``3_place.odb``), the two runs carry 19,226 and 18,773 hold
buffers, all ``BUFx2``: 2.4% more here, in line with the area. The message's figure is
not the database count, and records from here on give the count read from the database.

Routed database
===============

These figures read the routed database before the ECO stage (``6_final.odb``) with the
parasitics that the ECO stage extracted from it (``build/flow/eco/6_final.spef``), at SS
in ``func``, in OpenROAD with the flow's constraints and propagated clocks. They are the
flow's view, not sign-off's.

``make route-probe``: setup WNS -106.9 ps, TNS -36.6 ns; no detoured net among the
18,753 nets over 20 µm; 24 pins over the 320 ps slew limit, the worst 358.5 ps
(``u_erasure/_4480_/C``), none over its capacitance limit. ``sixth-route`` read
-547.7 ps on its routed database.

The 1,103 failing endpoints, grouped by the unit of their start and end registers
(worst slack in ps):

.. list-table::
   :header-rows: 1

   * - group
     - endpoints
     - worst
     - what limits it
   * - ``u_prefetch`` to ``u_prefetch``
     - 325
     - -106.9
     - ``head[0]`` (the slot ring's read pointer) feeds its 90-odd select loads through a
       chain of nine buffers that synthesis built, ten loads a stage (``_17573_`` to
       ``_17609_``, 357 ps from the pointer's inverter to the last stage); a second
       chain of three (``BUFx2`` in RVT, 134 and 113 ps) follows the select decode.
       128 of the 325 end on ``ev_weights``, the rest on ``ev_tone``, the entry state
       and the tracker settings, all from ``head``
   * - ``u_weight_unit`` to ``u_weight_unit``
     - 515
     - -77.4
     - the same kind of chain on ``det_exponent_s16`` (four stages of ``BUFx2``, ten
       loads each, 253 ps) ahead of the normalizer's mux, and an ``OA21x2`` driving
       30.2 fF into ``out_word[8]`` (252 ps of slew); the rest are the term and square
       stages of the inverse (``term_low_s10``, ``term_high_s10``, ``square_low_s5``),
       -54 to -77 ps
   * - ``u_pilot_tracker`` (with its ``u_equalize``)
     - 110
     - -74.5
     - a flop with 18 fF on its output (``re_part_3[0][1]``, 152 ps) ahead of a
       23-stage adder path; ``lower_re`` to ``cross_rr_low_7`` -58.3 ps
   * - the two lanes (``g_lane[*].u_lane`` with ``u_equalize`` and ``u_sincos``)
     - 153
     - -62.8
     - the rotate and scale adders (``gain_2``, ``cos_4`` to ``*_cos_*_5``,
       ``sample_re_2`` to ``re_part_3``)

The buffer chains come from synthesis (cell names of the synthesized netlist; ABC's
script in the flow ends with its buffering, ``buffer -c``), ten loads a stage, and the
placement repair, the repair after the tree and the ECO left them as chains (the ECO's
repair sequence is Vt swap, sizing and pin swap, to keep rerouting small). Removing them before the placement repair,
so that it buffers these nets as trees from the placed loads, is the next fix for the
first two groups (the flow's ``REMOVE_ABC_BUFFERS`` strips every buffer, the clock
wrappers' too, so a targeted removal is needed).

Clock tree, routed
------------------

``make clock-report`` on the same database and parasitics:

.. list-table::
   :header-rows: 1

   * - corner
     - insertion, ``func`` (limit 350)
     - skew (limit 80)
     - register spread (aim 30)
     - SRAM lead
     - worst clock-path slew (limit 100)
   * - SS
     - 442.0 ps (mean 409.7)
     - 87.6 ps
     - 59.4 ps
     - 35.3 to 55.3 ps (aim 25 to 40)
     - 119.1 ps, 13 pins over
   * - TT
     - 367.8 ps (mean 337.5)
     - 77.6 ps
     - 51.6 ps
     - 26.4 to 47.4 ps
     - 115.5 ps, 8 pins over
   * - FF
     - 328.0 ps (mean 298.8)
     - 72.1 ps
     - 50.9 ps
     - 20.8 to 42.9 ps (aim at least 30)
     - 116.6 ps, 8 pins over

In ``shift`` the insertion from ``scan_clk`` is 575.8 / 469.8 / 413.5 ps, with the same
skew and slew. The clock outputs: ``fft_clk`` *L* 87.8 / 67.7 / 57.1 ps and
``dec_clk`` *L* 238.5 / 194.3 / 171.2 ps in ``func`` at SS / TT / FF, *M* 409.7 /
337.5 / 298.8 ps, so *M* - *L* is at least 127.6 ps (``dec_clk``, FF; limit 60).

Against ``sixth-route``'s ECO database (440.7 ps, 97.1 ps of skew and 79.9 ps of spread
at SS), insertion is the same, skew is 9.5 ps and spread 20.5 ps better. The fix for
``clock_tap_191`` worked: that tap is no longer over the limit. The clock-path slew
miss has moved to the first star level. ``clock_star0_0`` drives eight star buffers (the
four of its quadrant and their four copies, 33.9 fF), and all eight inputs see 117 to
119 ps at SS on the kit's M6 and M7 wire. ``clock_star0_1`` drives eight as well with
25 to 27 fF, and its loads stay under 95 ps. Five inputs behind ``clock_star1_5_copy`` read
101.6 to 102.4 ps. A second driver for the four copies on ``clock_star0_0``'s net is the
fix for the next tree.

Not done yet
============

The ECO route, the views and the sign-off run of this ``make signoff`` had not ended when
this record was written, so no ECO or signed-off figure of this run exists yet. A
sign-off run of the routed database before the ECO stage (``-D variant=base``, ``-j 6``)
ran beside it. By 8,519 s it had printed these checks, and the rest (exceptions, clocks,
constrained, sdc, ir, routing, goals) were still running when this record was written:

- passed: design, bench, size, coverage, structure, placement, equiv, crossings, lvs,
  gatesim, rtl, power, grid, drc, macros, parasitics, corners; N/A: lock (no locked copy
  beside that clone), frozen, antenna, rebuilt.
- open (pending rows): mutants (25 of 30 again), slack, electrical.
- slack: setup at SS in ``func`` -106.9 ps (1,103 of 45,868 endpoints, 36.6 ns in all,
  worst ``u_prefetch/head[0]`` to ``ev_weights[126]``, the path above); setup met at TT
  and FF and in ``shift``. Hold missed by -8.3 ps at FF in ``func`` (11 endpoints,
  a scan hop in ``u_ingress``) and by -12.8 / -11.6 / -14.1 ps at SS / TT / FF in
  ``shift`` (2, 4 and 28 endpoints, ``tone_data[69]`` into ``u_ingress/port_data[69]``),
  all of which the ECO stage repairs on its estimates.
- electrical: slew over 320 ps at 24 / 7 / 48 pins at SS / TT / FF (worst 358.5 ps at
  ``u_erasure/_4480_/C``; scan-enable leaves in the tracker up to 351.2 ps at FF); no
  capacitance or fanout miss (``sixth-route``'s ECO database: 327 / 123 / 111 pins and
  one capacitance miss).

Sign-off's setup slack at SS equals the flow's reading of the same parasitics above
(-106.9 ps, 1,103 endpoints).
