================================================
Closure tree: the clock tree rebuilt for 350 ps
================================================

The tree of ``fifth-route`` gave 437.9 ps of insertion at SS after routing, against the
350 ps limit. This record follows the rebuild (``948a8f6``) from trials on placement
estimates to the sized tree on the placement of the closure outline (``2467e12``, core
482.0 x 241.1 µm). Figures are at SS in ``func`` unless a row says otherwise.

Where the time went
===================

The latest register of ``fifth-route``, routed and extracted (``make clock-report`` with
the views' SPEF). Arrivals are at the input pin of the next stage::

   stage                      cell                  wire (um)  in slew  arrival (ps)
   u_clock_mux/u_select       AO22x2_SL                  3       25.4      24.5
   clock_trunk_0              BUFx24_SL                148       52.9      67.5
   clock_trunk_1              BUFx24_SL                178      174.1     157.1
   clock_star0_6              BUFx24_SL                104       83.0     225.7
   clock_star3_25             BUFx24_L                  55       86.3     297.0
   u_lane_gate/u_cell_168     ICGx2p67DC_SL             29      117.3     362.1
   clock_leaf_898             BUFx24_R                   -       32.4     437.9

Three stages cost most of it: the second trunk buffer drove 178 µm into the eight star
buffers at the center (57 ps of wire, 174 ps of slew), a small gate copy drove seven
leaves at 115 ps of slew, and the leaf behind it was sized slow (R) to meet the latest
group.

What changed
============

- The trunk has a BUFx16f every 115 µm at most (three on the 327 µm from the mux to the
  center). BUFx16f is about 4 ps faster than BUFx24 into one span.
- The center, each half's center and each region's center hold star buffers (BUFx12,
  whose 1.2 fF input is half that of BUFx24), so no star wire is longer than about
  130 µm. A region with more than five feeds gets a second star buffer.
- A tile gets one feed for every four taps, and the taps stand at the middle of their
  leaves. A dense tile's single feed had 17 loads over 109 µm and 182 ps of slew.
- Every gated cluster of up to 32 registers has a gate copy of its own that drives its
  registers, so no gated register sits two stages below its tap.
- Chain heads and port registers (registers within three cells of ``scan_in``,
  ``tone_*`` or ``out_ready``) get leaves of their own, sized for the earliest arrival.
  Hung one stage earlier, on the tile feed, they arrived 60 ps before the mean, which
  took the skew past 80 ps.
- The clock outputs branch off the first trunk buffer. The mux (AO22x2) took 12 ps more
  with the two output buffers as its loads.
- The sizing counts the slew at each stage's loads and at the stage before, to keep
  every clock-path pin under the SDC's 100 ps.

Trials on placement estimates
=============================

Unsized trees built by ``flow/clock_tree.tcl`` in a session of their own, SS without
derates, latest register. The first rows use the placement of ``fifth-route``, the rest
the closure placement:

.. list-table::
   :header-rows: 1

   * - placement
     - tree
     - mean (ps)
     - latest (ps)
   * - ``fifth-route``
     - three trunk stages, four star levels, all BUFx24
     - 373.2
     - 396.2
   * - ``fifth-route``
     - stars and taps BUFx16f
     - 351.4
     - 377.0
   * - ``fifth-route``
     - trunk BUFx16f, stars BUFx12, feeds and taps BUFx16f
     - 343.3
     - 368.9
   * - ``fifth-route``
     - the same with 64 tiles
     - 347.1
     - 372.7
   * - closure
     - the same with 32 tiles
     - 372.8
     - 404.5
   * - closure
     - clock outputs off the first trunk buffer, four taps a feed
     - 356.1
     - 383.1
   * - closure
     - feeds BUFx12
     - 348.8
     - 372.4
   * - closure
     - a second region star above five feeds, taps BUFx12 (committed)
     - 352.0
     - 377.2
   * - closure
     - trunk and center stars as inverters (INVx6, INVx8, INVx11)
     - 349.8 to 356.9
     - 368.3 to 375.5

Inverters saved no time: with the same input load as a buffer they drive a quarter as
hard, and the spans are wire-limited, so the polarity handling was not worth it.

Sized tree
==========

The tree stage with sizing and without timing repair (``CLOCK_TREE_REPAIR=0``), read
with the SDC's derates on placement estimates:

.. list-table::
   :header-rows: 1

   * - corner
     - mean (ps)
     - latest (ps)
     - earliest SRAM (ps)
     - ``fft_clk`` L (ps)
     - ``dec_clk`` L (ps)
     - M - L at ``dec_clk`` (ps)
   * - SS
     - 387.2
     - 398.7
     - 344.6
     - 111.0
     - 277.3
     - 109.9
   * - TT
     - 316.3
     - 324.8
     - 283.8
     - 80.4
     - 219.5
     - 96.8
   * - FF
     - 277.9
     - 285.3
     - 250.1
     - 63.8
     - 188.1
     - 89.8

The latest register on the sized tree::

   stage                      cell                  wire (um)  in slew  arrival (ps)
   u_clock_mux/u_select       AO22x2_SL                  1       19.6      23.5
   clock_trunk_0              BUFx16f_SL               108       44.3      60.1
   clock_trunk_1              BUFx16f_SL               108       42.4      98.9
   clock_trunk_2              BUFx16f_SL               108       44.3     138.2
   clock_star0_0              BUFx12_SL                121       80.1     196.3
   clock_star1_0              BUFx12_SL                116       68.1     255.0
   clock_star3_3_1            BUFx12_R                 100       68.7     333.4
   clock_tap_113              BUFx12f_SL                11       37.7     369.8
   u_weight_gate/u_cell_leaf_645  ICGx8DC_SL             -       32.0     398.7

Against the fifth-route tree on its own placement estimate (454 ps), the rebuild gains
55 ps at SS and leaves every clock-path slew on this path under 81 ps. It still misses
350 ps by about 49 ps on the estimate. The plan's budget takes 0.29 ps a µm for a
well-driven span; the center's star spans take about 0.45 ps a µm, because each ends at
a hub of four to eight buffer inputs and the kit's 14.5 ohm/um wire slows their edges to
65 to 80 ps.

Floor on this outline (run ``ninth-route``)
============================================

The tree stage without timing repair on ``ninth-route``'s placement (``983d61a``; both
half stars doubled), read with the flow's constraints and clock wire model on placement
estimates at SS: the latest register (``g_lane[0].u_lane/u_equalize/sample_re_2[0][2]``)
at 398.1 ps, the mean at 383.6 ps; the register farthest from the mux
(``g_lane[0].u_lane/re_sin_high_5[6]``, 631.6 µm away in x plus y) at 385.2 ps.

The trunk's repeaters (BUFx16f, 108 µm apart, one load each) take about 0.36 ps a µm at
SS with the late derate. A repeater line at that rate straight from the mux to the
farthest register, with the mux (23.5 ps) and the tap and gate copy of the latest path
(about 65 ps), would arrive at about 316 ps on the estimate. The star stages take 0.45 to
0.6 ps a µm, since each ends at a hub of four to eight buffer inputs, and the balance to
the latest group adds the rest: about 70 ps over that line.

The sized tree above read 398.7 ps at its latest register on the placement estimate, and
the same tree design read 442.0 ps routed and extracted in ``seventh-route``, 10.9% more.
At that ratio the straight line itself would read
about 350 ps routed: the 350 ps limit leaves no margin on this outline with the PLL in the
south-west corner and the clock on M6 and M7 (about 12 to 14.5 ohm a µm). The ways left
are stages that carry the star spans at the trunk's rate (one load a span, the hub's
fan-out in a short wire behind it) and lower-resistance wire (M8 and M9 have 8.4 and
8.9 ohm a µm in the flow's extraction rules, but carry the power grid and are outside
the routing layers). Neither was tried yet.
