=============
twelfth-route
=============

The layout of the RTL of ``5d4a8e5`` (the prefetch mends and the bank mapping,
``runs/prefetch-mends.rst`` and ``runs/bank-mapping.rst``) with the tracker region
(``runs/tracker-region.rst``): ``make signoff NUM_CORES=12`` from a clean clone of
``7e77821``, whose RTL and flow are those of ``5d4a8e5`` and ``f169ec5``. It started at
19:07 on the machine's clock, beside two CI runs and the bench runs of the same day.

Stages
======

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - synthesis
     - 16 min
     - 241,185 cells, 55,621 µm² of cells and macros; the outline derived from it is the
       same 482.0 x 241.1 µm core
   * - floorplan and global placement
     - 12 min
     - the tracker region held 31,650 cells in both global placements; the placer's last
       pass went back to an overflow of 0.173 (HPWL 1.547e9)
   * - design repair
     - 18 min
     - -584.2 ps before any setup repair (weight unit, through synthesis buffer trees),
       readout -304.2 ps, lanes -227.5 ps, prefetch -186.3 ps, tracker -130.2 ps
   * - detailed placement, chains, placement repair
     - 36 min
     - 1,212 failing paths through 196 synthesis buffer trees, 109 removed (658
       buffers); the setup repair then reached -81.8 ps, TNS -24.3 ns (``ninth-route``:
       -65.3 ps, -25.2 ns; ``eleventh-route``: -300.7 ps, -100.3 ns). By unit: weight unit
       -81.8 ps, tracker -77.8 ps, lanes -74.2 ps, prefetch -66.2 ps, readout -62.4 ps

Placement by unit
=================

``doc/images/twelfth-route-units.png`` and ``doc/images/eleventh-route-units.png`` show
the placed databases (``3_5_place_dp.odb``) by unit, from ``make unit-map
UNIT_MAP_ODB=... UNIT_MAP_OUT=...`` (``scripts/unit_map.tcl``, one pixel a micron,
scaled by two): tracker red, prefetch yellow, weight unit green, lanes blue, readout
orange, erasure marker purple, ingress cyan, egress magenta, symbol buffer brown,
weight banks olive, configuration cream, other cells grey, macros dark blue. In
``eleventh-route`` the tracker lies in three pieces, a band across the middle under the
prefetch, a band in the south and a block in the south-east corner; here it is one block
in the middle of the core, with the prefetch south of it and the lanes north and east.
The tracker's cells fill its region at about a quarter of its area, so the gaps in the
block are the region's spare room, not congestion.

Clock tree
==========

The tree stage took 66 min (``clock_tree_post.tcl`` 3,950 s): 212 taps, 1,207 leaves,
35 port-register leaves, 20 SRAM drivers, 295 enable buffers, 8 region stars and both
half stars doubled, sizing targets 390.9 ps at the slow corner and 286.8 ps at the fast
one (``ninth-route``: 230 taps, 1,155 leaves, 380.7 and 279.7 ps). The setup repair went
from -125.9 ps (1,400 endpoints) to -86.5 ps, TNS -35.1 ns, in 45 min; its worst
endpoint, ``u_weight_unit/term_low_s10``, stayed at -86.76 ps from its first minutes to
its end (``ninth-route``: -110.6 to -34.2 ps). The hold repair started on 17,627
endpoints at -58.7 ps and met hold with 3,935 buffers (+20.0 ps; ``ninth-route``
stopped at -14.2 ps with 582). After the last legalization: setup -86.8 ps, TNS
-19.4 ns, hold +19.3 ps on placement estimates (``ninth-route``: -35.4 ps, -8.8 ns,
-0.8 ps).

The worst path read on ``4_cts.odb`` with propagated clocks and placement parasitics at
SS (own reading, without the flow's derates: -144.6 ps) runs inside the weight unit,
from ``channel_difference_s9[0][26]`` to ``term_high_s10[1][181]``. Its launch clock
arrives at 701.7 ps through ``clock_star1_0_copy``, ``clock_star3_3_1`` and
``clock_tap_104`` (a BUFx16f with 49.9 fF, 100.3 ps), its capture clock at 556.9 ps
through ``clock_star1_3_copy``, ``clock_star3_13`` and ``clock_tap_72``: 144.8 ps apart,
of which the reconvergence credit returns 42.3 ps. So about 100 ps of the path is the
skew between two region feeds of the weight unit, more than the whole miss. The clock
report of the routed database will give the tree's skew at each corner; the next step is
the tap loads and the feed copies of the weight unit's regions.

Global routing
==============

Global routing took 13 min (pin access 10 min) and left no overflow after two extra
iterations: 2,258,856 µm of wire, 13% more than ``ninth-route`` (2,005,041 µm), and no
antenna violation. Usage is 39.8% on M2, 32.5% on M3 and 23.2% on M4. ``make
route-probe`` at SS on the global routes (in the run's clone, beside its detailed
routing):

.. code-block:: text

   route-probe nets 268588 detoured 0, over 20 um 22144 detoured 0
   route-probe setup_wns_ps -126.3 tns_ns -54.3
   route-probe failing endpoints 1354
   route-probe clock share of 1345 paths from registers: mean_ps 37.9, endpoints that pass without it 684
   route-probe group g_lane[*].u_lane -> g_lane[*].u_lane    endpoints 204 worst_ps -126.3 clock_share_ps 40.1
   route-probe group u_weight_unit -> u_weight_unit          endpoints 738 worst_ps -119.2 clock_share_ps 37.7
   route-probe group u_pilot_tracker -> u_pilot_tracker      endpoints 130 worst_ps -101.4 clock_share_ps 41.1
   route-probe group u_prefetch -> u_prefetch                endpoints 217 worst_ps -96.4 clock_share_ps 34.6
   route-probe group u_readout -> u_prefetch                 endpoints  19 worst_ps -85.3 clock_share_ps 38.9

``ninth-route`` read -90.0 ps, TNS -42.8 ns and 1,360 failing endpoints at the same
point. 15 pins are over the 320 ps slew limit on the global routes, all scan-enable pins
of the weight unit and two wire buffers on their net (worst 348.9 ps at
``u_weight_unit/inner_real_s6[0][50]/SE``); ``ninth-route`` had none there. The run went
on to detailed routing at 22:00.

Detailed routing
================

The machine stopped in the fourth pass of that first detailed routing. The run went on
from the saved ``5_1_grt.odb`` with the same command in the same clone, after a fast-forward
to ``1fe3e4d``, whose flow, constraints and RTL are those of ``7e77821`` (later commits
change the testbench's readout bound, the cases' comments, the CI's legalization, the
unit map and the documents); make found every earlier stage up to date and started at
``5_2_route``. Detailed routing took 64 min at 12 threads (28.2 GB peak): 68,812
violations after the first pass, then 9,325, 6,078, 141, 7, 2, 2 and 0 after the eighth.
1,849,818 µm of wire and 2,754,768 vias (``ninth-route``: 87 min, 69,688 violations after
the first pass, 1,604,735 µm after its ECO stage). Fill, the final report and the GDS
took 9 min.

The ECO stage's first reading of the routed database, with the extracted SPEF at each
corner (``func``), and ``make route-probe`` with the same SPEF at SS:

.. code-block:: text

   eco before SS setup_ws_ps -126.0 setup_tns_ns -43.20 hold_ws_ps 26.0 hold_tns_ns 0.00
   eco before TT setup_ws_ps 139.3 setup_tns_ns 0.00 hold_ws_ps 3.4 hold_tns_ns 0.00
   eco before FF setup_ws_ps 238.7 setup_tns_ns 0.00 hold_ws_ps -12.7 hold_tns_ns -0.03
   eco before all setup_failing 1183 hold_failing 6
   route-probe clock share of 1183 paths from registers: mean_ps 45.3, endpoints that pass without it 770
   route-probe group u_prefetch -> u_prefetch                           endpoints   273 worst_ps -126.0 clock_share_ps 56.4
   route-probe group u_readout -> u_prefetch                            endpoints    19 worst_ps -113.6 clock_share_ps 62.1
   route-probe group u_weight_unit -> u_weight_unit                     endpoints   626 worst_ps -109.8 clock_share_ps 40.0
   route-probe group g_lane[*].u_lane -> g_lane[*].u_lane               endpoints   131 worst_ps -93.6 clock_share_ps 40.5
   route-probe group u_pilot_tracker -> u_pilot_tracker                 endpoints    88 worst_ps -78.1 clock_share_ps 50.8

``ninth-route`` read -91.4 ps, TNS -25.4 ns and 959 failing endpoints at the same point,
with 38.8 ps of clock share. The worst path starts at ``u_prefetch/head[1]`` and runs
through ten buffers of a synthesis tree and three wire buffers (``_22218_`` to
``wire5357``, 668 ps of the path) before four gates into ``ev_weights[75]``. Its launch clock arrives 48.1 ps after
its capture clock, less 17.7 ps of reconvergence credit. The weight unit's worst path reads
-109.8 ps routed. 50 pins are over the 320 ps slew limit at SS on
the routed database (worst ``u_readout/tag_marks[46]/D``, 378.8 ps; ``ninth-route``: 17).
The layout picture of the routed database before its ECO stage is
``doc/images/twelfth-route.png`` (``make picture-routed PICTURE_VARIANT=base``).

ECO stage
=========

The repair (15 min) put 9 buffers at the drivers of nets with pins over the slew limit,
took 1,352 SLVT cells back to RVT (share 25.40% before, 24.90% after), repaired setup and
hold and left 3,304 nets for the router:

.. code-block:: text

   eco slew pins 50 over the limit, 9 buffers
   eco cells 739 new, 223 resized, 4698 swapped in place, 0 removed
   eco after SS setup_ws_ps -85.8 setup_tns_ns -13.70 hold_ws_ps 36.0 hold_tns_ns 0.00
   eco after TT setup_ws_ps 171.1 setup_tns_ns 0.00 hold_ws_ps 23.1 hold_tns_ns 0.00
   eco after FF setup_ws_ps 238.7 setup_tns_ns 0.00 hold_ws_ps 15.0 hold_tns_ns 0.00
   eco after all setup_failing 669 hold_failing 0
   eco after slew pins 15 over the limit

``ninth-route``'s repair reached -36.1 ps on its estimates from -91.4 ps. The slew fix
buffers only nets of one to four loads driven by a small cell, and 15 pins are still over
the limit on the repair's estimates.

The first route attempt stopped after its second pass (36 min) on ``DRT-1231``, a
scan-enable pin without an access point on a net that the repair had not touched
(``u_egress/fifo_data[72]/SE``). ``make eco-route`` then routed that net afresh with the
others, as it does for such a pin, and the second attempt ended clean in 37 min (21,502
violations after the first pass, 920 after the second, 0 at the end), with 1,843,650 µm
of wire and 2,761,028 vias, 28.4 GB peak. The final report, the extraction and the GDS of
the ECO database (flow variant ``eco``) took 5 min, and ``make signoff`` went on to the
sign-off run at 06:16.

ECO database: the project's own checks
======================================

``make signoff`` ran ``make signoff-checks`` on the ECO database beside the recorded
sign-off run (``NUM_CORES=12``). ``make views`` passed (sizes in the README). The clock
report with the views' SPEF fails at every corner:

.. list-table::
   :header-rows: 1

   * - ``func``
     - SS
     - TT
     - FF
     - ``ninth-route`` ECO database, SS
   * - insertion (limit 350 ps)
     - 439.5
     - 360.2
     - 319.4
     - 417.7
   * - skew (limit 80 ps)
     - 85.9
     - 74.0
     - 69.3
     - 83.1
   * - clock-path slew (limit 100 ps), pins over
     - 103.4, 6
     - 100.3, 2
     - 101.0, 3
     - 101.5, 10
   * - register spread (aim 30 ps)
     - 53.2
     - 46.6
     - 47.3
     - 57.1
   * - SRAM lead
     - 19.8 to 60.3
     - 16.0 to 51.5
     - 13.2 to 45.6
     - 34.2 to 52.9
   * - *M - L* ``fft_clk`` / ``dec_clk`` (limit 60 ps)
     - 325.5 / 165.6
     - 269.6 / 134.5
     - 238.2 / 116.1
     - 299.8 / 148.8

The worst clock-path slew is at ``clock_star3_21/A`` behind ``clock_star1_5_copy``, the
same region-star copy as in ``ninth-route``. The tree has 217 more registers (21,704
sinks against 21,487), and the mean register arrival at SS is 26.4 ps later (413.9
against 387.5 ps). ``scripts/slvt_share.tcl``: 24.8% (66,723 of 268,694 cells), PASS.

``make scan-shift`` passed (16 chains, chains 0 and 1 of 1,357 flops and the others of
1,356, both clock outputs with 2,714 rising edges, the exit from test mode),
``make reset-four-state`` passed (719 cycles, 48 beats) and ``make check-floorplan``
passed on the ECO database. ``make signoff-checks`` ended with an error only for the
clock report.

Sign-off
========

The recorded run (``--record``, ``-j 8``) started at 06:16 from ``make signoff`` and ended
after 2 h 1 min in SIGNOFF FAIL::

   SIGNOFF FAIL emporia_eq (not signed off): 24 passed; failed: rtl; open: mutants, slack,
   electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

It wrote its 15 figures to ``runs/signoff.csv``. The figures against release 1.0's
(``ninth-route`` ECO database):

.. list-table::
   :header-rows: 1

   * - figure
     - ``twelfth-route`` ECO database
     - ``ninth-route`` ECO database
   * - setup at SS / TT / FF, ``func``
     - -105.7 / +150.1 / +237.7 ps
     - -69.1 / +133.7 / +201.9 ps
   * - TNS and failing endpoints at SS
     - -19.9 ns, 824 of 46,335
     - -8.5 ns, 534 of 45,868
   * - hold at SS / TT / FF, both modes
     - +36.0 / +23.3 / +1.0 ps
     - +34.8 / +21.9 / +11.6 ps
   * - pins over the slew limit at SS / TT / FF
     - 96 / 68 / 71 (worst 407.7 ps)
     - 17 / 0 / 0 (worst 368.5 ps)
   * - placed cells, utilization
     - 268,963, 53.1%
     - 261,893, 52.2%
   * - wire, vias
     - 1,843,650 µm, 2,761,028
     - 1,604,735 µm, 2,625,497
   * - power at TT (macros)
     - 164.0 mW (96.3 mW)
     - 161.5 mW (96.6 mW)
   * - IR drop VDD / VSS
     - 0.90% / 1.08%
     - 0.98% / 1.08%
   * - DRC markers in the 18 rules that stock blocks break, not judged
     - 148,984
     - 154,702

The worst setup path at SS runs from ``u_prefetch/head[0]`` to
``u_prefetch/ev_weights[104]``, through the head pointer's buffer tree. At SS, 48 of the
96 slew pins are gate inputs of the prefetch's fetch logic (``_22733_`` to ``_23273_``),
46 are scan-enable pins of weight-unit registers and 2 are inputs of the wire buffers
``wire4883`` and ``wire4885``. The mutant draw is again 25 of 30 and 19 of 20, with the
survivors 2, 7, 14, 21 and 26, and 92 in control; bench, coverage, gatesim, equiv, DRC
(245 of 1,225 windows), LVS (7 of 7), IR drop and power pass.

The RTL comparison
------------------

``rtl`` failed with 5 of 6 items::

   fail registers: 328 of 21355 registers' next states differ from the RTL: u_weight_unit.snr_s15[0], ...
   note: no register of [[retimed]] reaches these, so they must be proved: u_weight_unit.snr_s15[0], ...
   note: 668 registers of the RTL have no partner: u_weight_unit.byte_product_s15[1][318], ...
   note: 666 registers of the final netlist have no partner: u_weight_unit.byte_product_s15[0][0], ...

Its list of unproved points holds 16 ``snr_s15`` and 312 ``weight_product_s16``
registers, and among the registers without a partner, besides the arrays that the
configuration lists under ``[[retimed]]``, ``u_weight_unit.det_log_s14[8]`` and
``u_pilot_tracker.slope_low_16[7:1]`` of the RTL and ``u_weight_unit.recip_value`` of
the netlist. Two ``--only`` runs beside it, in the same clone, each with its own
``--out``:

.. code-block:: text

   signoff run signoff/emporia_eq.toml -D variant=base --only rtl -j 2
   PASS  rtl          7 of 7 items passed, 972 s
           note: not a full proof: 735 of 66459 compare points rest on 20000 random cycles
   signoff run signoff/emporia_eq.toml -D variant=base --only equiv -j 2
   PASS  equiv        6 of 6 items passed, 109 s

So the routed netlist before the ECO stage passes the RTL comparison and equals the
synthesized netlist, and the recorded run's ``equiv`` proves the ECO netlist equal to the
synthesized netlist too. Both final netlists have the same 22,398 flop, latch and
clock-gate instance names. The failure therefore follows the command's register matching
on the ECO netlist and not a change of function; release 1.0's second ECO pass
(``eco2s``) failed the same check in the same registers. It is listed as a ``tool:`` row
in ``signoff/pending``, with these runs as the stand-in. The part of the base comparison
that rests on random cycles is not proved.

The release run (``--release``, ``-j 6``, ``--out build/signoff/release``) started 25
minutes after the recorded run, so that its record check would read the figures that the
recorded run writes at its end, and ended after 1 h 57 min::

   SIGNOFF FAIL emporia_eq (not signed off): 25 passed; failed: mutants, rtl, slack,
   electrical; not applicable: frozen, antenna, rebuilt, levels, faults

Its record check passed 17 of 17 figures against ``runs/signoff.csv``, and its slack,
electrical and mutant figures equal the recorded run's. Both runs read the pending rows
of release 1.0. ``signoff/pending`` now holds the new database's figures and the
``tool:`` row of the RTL comparison.
