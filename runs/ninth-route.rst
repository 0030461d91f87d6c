==================================================
Ninth route: chains on failing paths, half stars
==================================================

This run carries the two fixes of ``eighth-route`` in the form that run pointed to
(``a12d10c``):

- After detailed placement, before the placement's setup repair, the synthesis buffer
  trees on failing paths are removed (three or more buffers, at most 128 loads;
  ``flow/synth_buffers.tcl``), and the design repair buffers their nets again from the
  placed loads. The rest of the netlist keeps its synthesis buffers.
- Each half star of the clock tree gets a second buffer, which drives the four
  region-star copies (as in ``eighth-route``).

``make signoff NUM_CORES=12 SIGNOFF_JOBS=8`` in a clone of ``a12d10c`` with ``build``
linked to a folder of its own. Synthesis was not run again: its inputs are those of
``eighth-route`` (RTL ``2467e12``, the same constraints and settings), whose synthesis
results were copied in and dated after the checkout. The floorplan and the placement up
to the design repair ran first in the clone at ``040d5c9``, whose floorplan and placement
scripts are those of ``a12d10c``; ``make signoff`` then went on from the placement's
detailed placement. The tree stage failed on a hold miss in its first attempt, was
stopped by a machine stop in its second, and ran to its end in a third, from the same
``3_place.odb``, with the clone at ``983d61a`` (the tree stage's hold steps, below); the
stages after it ran from there in the same ``make signoff``.

Stages
======

Short excerpts of the run's logs behind the figures below are in
``runs/ninth-route-excerpts.txt``.

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - floorplan and global placement
     - 21 min
     - the placer's last pass diverged and went back to an overflow of 0.223, as in
       ``eighth-route``
   * - design repair
     - 12 min
     - as in the stock flow (chains kept)
   * - detailed placement, chains, placement repair
     - 36 min
     - setup at SS on placement estimates -308.5 ps before; the failing paths ran
       through 234 synthesis buffer trees, of which 105 (626 buffers) had three or more
       buffers and at most 128 loads and were removed; the design repair put 282 buffers
       back in 5 min (-308.0 ps, TNS -115.9 ns, 1,498 endpoints). The setup repair then
       reached -65.3 ps, TNS -25.2 ns (``seventh-route``: -72.2 ps; ``eighth-route``:
       -80.4 ps, -35.4 ns)
   * - clock tree
     - 54 min to the end of the setup repair
     - 230 taps, 1,155 leaves, 39 port-register leaves, 20 SRAM drivers, 302 enable and
       test-enable buffers, as in ``seventh-route``; 8 region stars and both half stars
       doubled; sizing targets 380.7 ps at the slow corner and 279.7 ps at the fast one
       (``eighth-route``: 391.9 and 284.8). Setup repair from -110.6 ps (1,515 endpoints)
       to -34.2 ps (599 endpoints) in 40 min (``seventh-route``: -123.3 to -35.8 ps);
       5,780 Vt swaps, 1,631 cells sized up, 366 buffers. The hold repair then started on
       17,854 endpoints at -65.7 ps (scan-data pins in the lanes) and stopped after
       15 min at -14.2 ps (``RSZ-0064``) with 582 buffers inserted, the worst endpoint
       ``g_lane[0].u_lane/u_equalize/im_part_3[0][25]/SI``, which it held at -37.7 ps for
       most of its passes. The stage's guard stopped the flow there (68 min), without a
       database (``seventh-route``'s repair reached +20.0 ps)
   * - clock tree, second attempt
     - started again at once with ``dafc0dc``; stopped by the machine's stop in its setup
       repair (-33.6 ps, as in the first attempt, which it repeated step for step)
     - no result
   * - clock tree, third attempt
     - 70 min; started from ``3_place.odb`` with ``983d61a``
     - the same tree, sizing and setup repair as the first attempt (-110.6 to -34.2 ps,
       599 endpoints, 40 min), and the same hold repair: 17,854 endpoints, 582 buffers,
       stopped at -14.2 ps (``RSZ-0064``) with 5 endpoints left: the ``scan_in[7]``
       chain head (-14.2 ps), two scan-data pins in ``u_symbol_buffer`` and one in a lane
       (-5.8 to -3.7 ps) and ``u_weight_unit/adjugate_s14[60]`` (-4.0 ps). The new step
       put 6 BUFx2 in front of those pins alone (``flow/hold_delay.tcl``): hold +0.1 ps.
       After the last legalization: setup -35.4 ps, TNS -8.8 ns; hold -0.8 ps, on
       placement estimates at the slow and fast corners. 261,302 cells
   * - global routing
     - 18 min (pin access 15 min)
     - no overflow after one extra iteration, 2,005,041 um of wire (``seventh-route``:
       2,016,797 um). ``make route-probe`` at SS on the global routes: setup -90.0 ps,
       TNS -42.8 ns, 1,360 failing endpoints (``seventh-route``: -97.3 ps, -52.7 ns),
       no detoured net, no slew or capacitance violator. The failing endpoints by unit,
       start to end: weight unit 683 (worst -90.0 ps), pilot tracker 138 (-80.4), prefetch
       259 (-76.4), lanes 226 (-71.4), reset synchronizer into the tracker 7 (-29.5) and the
       erasure store 1 (-23.8), ports into the egress 46 (-22.5). The clock's share of
       the 1,314 failing paths from registers (launch latency less capture latency less
       the reconvergence credit, ``make route-probe`` of ``0224f88``): 38.5 ps
       on average, 34.9 to 39.9 ps in each unit; 815 of the 1,314 would pass without it
   * - detailed routing
     - 87 min
     - 69,688 violations after the first pass, 9,193, 6,628, 151 and 0 after the fifth
       (``seventh-route``: 70,083 and 9,404 after the first two)
   * - fill, final report, GDS
     - 9 min
     - ``6_final.odb`` and ``6_final.gds``; extraction (``make spef``, the ECO stage's
       first step) 3 min. Layout picture: ``doc/images/ninth-route.png``
       (``make picture-routed PICTURE_VARIANT=base PICTURE_OUT=doc/images/ninth-route.png``
       in the run's clone)
   * - routed, extracted, before the ECO stage
     - read in the ECO stage's first minutes
     - the ECO stage's own reading of the routed database with the extracted SPEF at
       each corner (``func``): setup -91.4 / +135.0 / +201.6 ps at SS / TT / FF (TNS
       -25.4 ns, 959 endpoints; ``seventh-route``: -106.9 / +128.8 / +196.3 ps, -36.6 ns,
       1,103 endpoints), hold +9.1 / +2.7 / -6.6 ps (9 endpoints at FF;
       ``seventh-route``: +4.5 / +1.2 / -8.3 ps). ``make route-probe`` with the SPEF at
       SS: 959 failing endpoints, prefetch 260 (worst -91.4 ps), weight unit 485 (-78.2),
       tracker 91 (-63.9), lanes 123 (-49.6); the clock's share 38.8 ps on average, and
       702 of the 959 would pass without it; 17 pins over the 320 ps slew limit (worst
       368.5 ps at ``u_erasure/_4564_/C``; an earlier version of this record said none,
       which the probe's own report contradicts), no capacitance violator
   * - clock report, routed
     - 22 min
     - ``make clock-report`` with the SPEF: ``func`` insertion 417.5 / 342.9 / 302.2 ps at
       SS / TT / FF against 350 (``seventh-route``: 442.0 / 367.8 / 328.0), skew 83.1 /
       71.5 / 64.3 ps against 80 (87.6 / 77.6 / 72.1), worst clock-path slew 101.5 /
       96.7 / 96.6 ps against 100 (119.1 / 115.5 / 116.6), at the inputs of region feeds
       behind the region-star copies (``clock_star3_23/A`` behind
       ``clock_star1_5_copy`` at SS and TT, 10 pins over at SS), register spread 56.9 /
       49.3 / 46.0 ps (aim 30), SRAM lead 33.9 to 53.0 ps at SS and 18.7 to 40.2 ps at
       FF. TT and FF pass in both modes; SS fails on insertion, skew and clock-path
       slew. ``shift``: insertion from ``scan_clk`` 551.4 / 444.9 / 387.7 ps (no limit),
       skew as in ``func``. M - L: ``fft_clk`` 299.6 / 248.9 / 221.1 ps, ``dec_clk``
       148.7 / 122.1 / 106.8 ps (bar 60); L of ``fft_clk`` 87.8 / 67.6 / 57.1 ps and of
       ``dec_clk`` 238.7 / 194.4 / 171.4 ps in ``func``, M 387.4 / 316.5 / 278.1 ps
   * - ECO repair
     - 19 min
     - on the SPEF, with placement estimates for the nets it changes: setup -36.1 /
       +135.0 / +201.6 ps at SS / TT / FF (TNS -6.3 ns, 461 endpoints), hold +34.5 /
       +22.1 / +15.1 ps, port registers +15.1 ps with the shift allowance; 3,201 nets left
       for the router
   * - ECO route
     - three attempts; the third 37 min
     - the first two stopped on ``DRT-1231`` at scan-enable pins of nets that the ECO had
       not touched (``u_prefetch/entry_wanted_tone[52]/SE`` after 26 min,
       ``g_lane[0].u_lane/im_cos_low_5[18]/SE`` after 46 min); the third was stopped by a
       machine stop in its first pass. ``make eco-route`` (not ``make signoff``, whose
       repair step would have deleted the failed attempts' logs and so their pins) was
       then started once more on the same repaired database, with both pins' nets
       (``net3496``, ``net3639``) unrouted as well: 17,113 violations after the first
       pass, 738, 431 and 11 after the next three, 0 after the fifth; 1,604,735 um of wire,
       2,625,497 vias, 26.5 GB peak
   * - ECO database: final report, GDS
     - 7 min
     - ``make eco-final``'s last steps by hand (the database and SDC copied in as
       ``FLOW_VARIANT=eco``, then the flow's ``do-6_report do-gds``)
   * - views
     - 25 min
     - ``make signoff-checks`` (beside the sign-off runs): ``make views`` PASS, see
       "ECO database" below

The clock's share of setup
==========================

The worst path at SS on the global routes (``u_weight_unit/compensated_s4[0][20]`` to
``square_low_s5[0][41]``, -90.0 ps) is launched through ``clock_star0_0_copy``,
``clock_star1_0_copy`` and the region feed ``clock_star3_3`` (BUFx12_R, 108.1 ps) at
439.0 ps, and captured through ``clock_star0_0``, ``clock_star1_0`` and
``clock_star3_3_1`` at 355.8 ps with the early derate. The two clock paths part at the
end of the trunk, so the reconvergence credit is only 18.1 ps, and 65.1 ps of the miss is
the clock. That is the common case: the 5% derate on each side of about 270 ps of clock
path below the trunk costs about 27 ps on every path whose registers hang on different
region stars, and the real skew between the branches adds the rest. The clock's share
therefore falls with less insertion below the trunk, and with registers that talk to each
other on a common branch.

Why the hold repair stopped
===========================

The tree without timing repair (``CLOCK_TREE_REPAIR=0``, the same sizing) was built from
this run's ``3_place.odb`` in a folder of its own and read with the flow's constraints and
clock wire model on placement estimates. The worst hold endpoint was the chain head of
``scan_in[7]``, whose SI pin hangs directly on the input port (the chains are stitched
after the port buffers are placed)::

   launch (the register that the port budgets are timed from), SS, early derate
   clock_star0_1      BUFx12_SL       152.2
   clock_star1_6      BUFx12_SL       200.0
   clock_star3_24_3   BUFx12_R        269.4
   clock_tap_163      BUFx24_SL       305.7
   u_cell_leaf_840    ICGx6p67DC_SL   325.0   ->  325.5 at the register, input delay 0
   scan_in[7] port                             334.5 at the SI pin

   capture (the chain head's early leaf), SS, late derate
   clock_star0_0      BUFx12_SL       176.3
   clock_star1_3      BUFx12_SL       232.2
   clock_star3_15_1   BUFx12_R        317.3
   clock_tap_146      BUFx12f_SL      366.9
   u_cell_early_21    ICGx6p67DC_SL   387.5   ->  388.2 at the register
   hold -68.1 ps (with 10 ps uncertainty and 4.4 ps hold time)

The head's leaf is sized as early as it can be, but it sits behind the slower half star
(``clock_star0_0``, which drives the doubled region stars as well), and the 5% derate on
about 330 ps of clock path on each side takes another 33 ps. The resizer's hold repair
moved this pin from -65.7 to -14.2 ps and then left it. Its source (``RepairHold``)
undoes a hold buffer whenever the slew at the path's driver rises, and here the driver is
the port itself. Five BUFx2 in front of the SI pin alone took the pin to +3.2 ps on that
tree (worst corner then FF), which is what the stage now does for the pins the resizer
leaves.

On the same tree the project's clock report on placement estimates read insertion
398.1 / 284.5 ps, skew 59.1 / 42.0 ps and worst clock-path slew 83.2 / 80.6 ps at SS / FF
in ``func`` (``sixth-route``'s routed database: 112.9 ps of clock-path slew at SS at
``clock_tap_191``; ``seventh-route`` routed: 119.1 ps at ``clock_star0_0``'s loads). The
doubled half stars keep the slew under 100 ps on estimates; insertion is still 48 ps over
the 350 ps limit before routing.

Wider chain removal, judged at placement
========================================

The prefetch's routed worst paths run through nine stages of the synthesis tree on
``u_prefetch/head[0]`` (60 buffers, 548 loads), which the 128-load bound had kept, and a
weight-unit path that failed only after routing runs through a tree of 6 buffers and 56
loads (``_142367_``) that was not on a failing path at placement. ``flow/config.mk`` now
takes trees of up to 1,024 loads on paths within 50 ps of failing
(``SYNTH_CHAIN_MAX_SINKS``, ``SYNTH_CHAIN_SLACK_PS``). The placement step with it was run
on this run's ``3_4_place_resized.odb`` in a folder of its own (3 threads) and read at SS
on placement estimates, against this run's own placement:

.. list-table::
   :header-rows: 1

   * - 
     - this run (128 loads, failing paths)
     - 1,024 loads, within 50 ps
   * - trees removed
     - 105 (626 buffers)
     - 144 (1,129 buffers)
   * - after the design repair
     - -308.0 ps, TNS -115.9 ns
     - -499.7 ps, TNS -166.0 ns
   * - after the setup repair
     - -65.3 ps, TNS -25.2 ns
     - -65.1 ps, TNS -23.9 ns
   * - failing endpoints by unit (worst)
     - weight unit 517 (-65.3), lanes 170 (-64.7), tracker 49 (-62.6), prefetch 175
       (-56.1), erasure store 1 (-2.7)
     - weight unit 517 (-65.1), lanes 170 (-62.5), tracker 80 (-62.5), prefetch 82
       (-57.6), erasure store 1 (-20.1)

The worst slack is the same and the prefetch's failing endpoints halve; the tracker's
rise from 49 to 80. Whether the prefetch gains the 200 ps or so that a balanced tree of
548 loads saves over the nine-stage chain shows only after routing, and no run has
routed with this setting yet.

ECO database and its sign-off
=============================

The sign-off command ran twice on the ECO database (``-D variant=eco``) in the run's clone
at ``983d61a``, side by side: once with ``--record`` (``-j 8``, 1 h 56 min) and, 15 minutes
later, once with ``--release`` (``-j 6``, ``--out build/signoff/release``). The project's
own checks ran beside them with ``make signoff-checks NUM_CORES=4`` (views, clock report,
SLVT share, scan shift, four-state reset simulation, floorplan check).

The recorded run ended in SIGNOFF OPEN: slack, electrical and mutants are open on their
pending rows, and the 25 other checks that had something to judge passed, among them
lock (against the locked limits), size, bench, coverage, equiv, gatesim, rtl, DRC (245
of 1,225 windows sampled, 154,702 markers in the 18 rules that stock blocks break, not
judged), LVS, IR drop, power, grid, routing, clocks and the constraint checks::

   SIGNOFF OPEN emporia_eq (not signed off): 25 passed; open: mutants, slack, electrical;
   not applicable: frozen, antenna, rebuilt, levels, faults, record

The release run ended in SIGNOFF FAIL (1 h 46 min). Under the release bars an open item
fails, so slack, electrical and mutants failed with the figures of the recorded run (the
mutant draw again 25 of 30, the same five survivors). The 26 other checks that had
something to judge passed, lock and record among them (17 of 17 items within 2% of the
recorded figures in ``runs/signoff.csv``, which the recorded run had written five minutes
before)::

   SIGNOFF FAIL emporia_eq (not signed off): 26 passed; failed: mutants, slack, electrical;
   not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - figure
     - routed, before the ECO stage (OpenROAD, flow SPEF)
     - ECO database (sign-off)
   * - setup WNS, ``func`` SS / TT / FF (ps)
     - -91.4 / +135.0 / +201.6
     - -69.1 / +133.7 / +201.9
   * - setup TNS at SS (ns), failing endpoints
     - -25.4, 959
     - -8.5, 534 of 45,868
   * - setup WNS, ``shift`` SS / TT / FF (ps)
     - -
     - +693.1 / +699.1 / +698.9
   * - hold WNS, ``func`` and ``shift``, SS / TT / FF (ps)
     - +9.1 / +2.7 / -6.6 (``func``)
     - +34.8 / +21.9 / +11.6 in both modes
   * - slew over 320 ps, SS / TT / FF
     - 17 pins at SS in ``make route-probe`` (the same pins)
     - 17 / 0 / 0 pins in both modes (worst 368.5 ps at ``u_erasure/_4564_/C``); no
       capacitance miss
   * - clock insertion ``func`` SS / TT / FF (ps)
     - 417.5 / 342.9 / 302.2
     - 417.7 / 343.1 / 302.4
   * - clock skew SS / TT / FF (ps), both modes
     - 83.1 / 71.5 / 64.3
     - 83.1 / 71.5 / 64.3
   * - worst clock-path slew SS / TT / FF (ps)
     - 101.5 / 96.7 / 96.6
     - 101.5 / 96.7 / 96.6 (10 pins over at SS)
   * - insertion ``shift`` from ``scan_clk`` SS / TT / FF (ps)
     - 551.4 / 444.9 / 387.7
     - 551.6 / 445.1 / 387.9
   * - register spread, SRAM lead at SS and FF (ps)
     - 56.9 / 49.3 / 46.0; 33.9 to 53.0, 18.7 to 40.2
     - 57.1 / 49.5 / 46.1; 34.2 to 52.9, 18.9 to 40.2
   * - *L* ``fft_clk``, *L* ``dec_clk``, *M*, ``func`` SS / TT / FF (ps)
     - 87.8 / 67.6 / 57.1; 238.7 / 194.4 / 171.4; 387.4 / 316.5 / 278.1
     - 87.8 / 67.6 / 57.1; 238.7 / 194.4 / 171.4; 387.5 / 316.7 / 278.3
   * - *L* ``fft_clk``, *L* ``dec_clk``, *M*, ``shift`` SS / TT / FF (ps)
     - 221.7 / 169.7 / 142.6; 372.6 / 296.5 / 256.9; 521.3 / 418.6 / 363.7
     - 221.7 / 169.7 / 142.6; 372.6 / 296.5 / 256.9; 521.4 / 418.7 / 363.8
   * - static IR drop VDD / VSS / VDDPLL / VSSPLL
     - -
     - 0.98% (6.85 mV) / 1.08% (7.55 mV) / 0.29% / 0.15%
   * - power at TT in the ``drain_overlap`` window (estimate)
     - -
     - 161.5 mW, 96.6 mW of it in the macros
   * - die, core, utilization
     - -
     - 486.3 x 245.4 µm (119,358 µm²), 482.0 x 241.1 µm, 52.2%, aspect 1.999
   * - cells
     - 261,302 after the tree stage
     - 235,962 after synthesis, 261,893 placed (SLVT 24.8%, 64,894 of 261,625)
   * - wire, vias
     - 1,604,192 um, 2,621,864 vias (detailed routing)
     - 1,604,735 um, 2,625,497 vias

Sign-off's setup at SS (-69.1 ps) is 33 ps worse than the ECO repair's own reading on
its estimates (-36.1 ps), and 22 ps better than the routed database before the ECO stage
(-91.4 ps). The worst path, ``u_weight_unit/channel_pipe[4][231]`` to
``term_low_s10[0][259]``, stays in the weight unit. The clock report passes at TT and FF
in both modes and fails at SS on insertion, skew and clock-path slew, with the figures of
the routed database: the ECO stage changes no clock cell.

The project's own checks on the ECO database: ``make views`` PASS (25 min; sizes in the
README), ``make clock-report`` FAIL at SS as above, SLVT share 24.8% PASS, ``make
scan-shift`` PASS (16 chains of 1,342 or 1,343 flops, both clock outputs with 2,686
edges for 2,686 of ``scan_clk``, the exit from test mode), ``make reset-four-state``
PASS (719 cycles, 48 beats), floorplan check PASS (utilization 52.2%, aspect 1.999, no
cell in the PLL halo).

Slew misses and the ECO fix
---------------------------

The 17 pins over the slew limit at SS sit on 10 nets, each of one to four loads whose
pins lie 90 to 133 µm apart and each driven by a small cell: eight in the erasure store
(``u_erasure/_2441_``: an OA22x2 at y = 196 µm driving 34.2 fF of wire to one AND3
input at y = 64 µm, 295 ps at the driver and 368.5 ps at the load) and two in the symbol
buffer, driven by ``capture`` flops' QN. The design repair at placement had judged these
wires on estimates. Read in OpenROAD on this database with the views' SPEF at SS, the
timer reports the same 17 pins; a buffer at each net's driver that takes every load
(``flow/slew_fix.tcl``, ten ``BUFx4f_ASAP7_75t_R``) leaves none over the limit on
estimates. The ECO stage now does this before its setup pass (``72ff420``).

The ECO stage's repair step of ``72ff420`` was then run on this run's routed database and
SPEF in a folder of its own (12 threads, 12.5 min): it found the same 17 pins over the
limit, put in the 10 buffers, and the setup and hold repairs after it reached the same
figures as this run's own ECO repair (setup -36.1 / +135.0 / +201.6 ps, TNS -6.3 ns, 461
endpoints; hold +34.5 / +22.1 / +15.1 ps; 601 new cells against 591, 3,251 nets to
route against 3,201), with no pin over the slew limit after it on its estimates. Its
incremental route (``make eco-route``, with the nets of the two ``DRT-1231`` pins above
unrouted from the start) passed in 27 min without a stop (17,495 violations after the
first pass, 0 at the end; 1,604,679 um, 2,625,549 vias). Its final report and GDS were
made as the flow variant ``ecoslew`` in the run's clone, and
``signoff run signoff/emporia_eq.toml -D variant=ecoslew --only electrical,slack``
(SIGNOFF PARTIAL, 30 min) read:

- electrical: 1 pin over the slew limit at SS in both modes, ``u_erasure/_4486_/C`` at
  334.9 ps (17 on the ECO database without the fix), none at TT and FF, no capacitance
  miss;
- slack: setup -70.5 ps at SS, TNS -8.6 ns, 540 endpoints (ECO database -69.1 ps, 534),
  met elsewhere; hold met.

The pin left over is on the same kind of net (``u_erasure/_4485_``, an OA22x2 driving one
AND3 input 127 um away), which read 238.6 ps on the ECO database, under the limit, before
its route changed. On the ECO database 132 nets of at most four loads whose pins lie over
60 um apart read more than 240 ps at a load, 66 more than 260 ps and 10 more than 320 ps.
A wider rule was tried in the repair step on the same routed database: a ``BUFx4f`` at
the driver of every net of at most eight loads over 40 um apart whose slowest load read
over 240 ps as well. It put in 157 buffers, reached the same setup and hold on estimates
(-36.1 ps, 453 endpoints; hold +34.5 / +22.1 / +15.1 ps), but left 16 pins over the
limit after the repair where the narrow rule left none. The 16 pins were not listed; one
possible cause, not checked, is a buffer weaker than the driver it relieves on nets whose
slew comes from the wire. It was not taken; the stage
keeps the rule of ``72ff420``, and the pin that a changed route pushes over the limit
stays open for a second ECO pass or a stronger rule (next section).

Second ECO pass and the SLVT budget
===================================

The ECO repair's estimates read better than the routed result: in the first pass -36.1
ps against -69.1 ps (without the slew fix) and -70.5 ps (with it). The repair judges
the nets that it changes on placement estimates, which the route then moves. Read in
OpenROAD on the first pass's ECO database (without the slew fix) with placement
estimates for every net, setup at SS reads -92.6 ps against -69.1 ps on the flow's
extraction, so the estimates are not optimistic as a whole, and the gap lies in the nets
that the repair changes and the router then lays again. A second pass of the ECO stage
on the routed ``ecoslew`` database (the flow's extraction of it with ``make spef``, then
``make eco`` in a checkout of ``784e639``, whose ECO stage is that of ``72ff420``, 12
threads) starts from figures that the route has already made true.

.. list-table:: ECO passes on ninth-route's routed database, setup at SS in ``func``
   :header-rows: 1

   * - pass
     - start (extracted)
     - repair (estimates)
     - routed (extracted)
     - SLVT share
   * - 1 (``ecoslew``, ECO stage of ``72ff420``)
     - -91.4 ps, 959 endpoints
     - -36.1 ps, 461 endpoints
     - -70.5 ps, 540 endpoints (sign-off, ``--only electrical,slack``); 1 slew pin
     - 24.8%
   * - 2 (``eco2``, the same stage)
     - -70.5 ps, 540 endpoints; 1 slew pin
     - -35.9 ps, 181 endpoints; no slew pin
     - -44.9 ps, TNS -2.5 ns, 252 endpoints; no slew pin (OpenROAD, flow SPEF, SS)
     - 25.8%
   * - 3 (``eco3``, on ``eco2``)
     - -44.9 ps, 252 endpoints
     - -38.5 ps, TNS -0.5 ns, 47 endpoints
     - stopped in its route
     - over 25.8%
   * - 2 with the SLVT budget (``eco2s``, ECO stage of ``d479df3``)
     - -70.5 ps, 540 endpoints; 1 slew pin
     - -35.9 ps, 181 endpoints; no slew pin
     - -45.1 ps, TNS -2.5 ns, 247 endpoints; no slew pin (OpenROAD, flow SPEF, SS);
       sign-off below
     - 24.9%

The second pass's route passed in 31 min (0 violations) and took setup at SS from -70.5
to -44.9 ps routed: its estimates (-35.9 ps) were 9.0 ps better than the route, against
34.4 ps in the first pass, which changed more (4,329 cells resized against 2,965, 601 new
cells against 72). Over the 172 endpoints that fail in both readings, the routed slack is
on average 3.0 ps worse than the repair's estimate (at worst 23.5 ps, at
``u_weight_unit/out_word[29]``), and 80 endpoints that the repair left passing fail
routed by up to 28.1 ps. A third pass on that database read -38.5 ps on its estimates,
6.4 ps more, the worst endpoint (``u_weight_unit/term_low_s10[1][208]``) being held by
its logic depth; it was stopped in its route once the SLVT share of the second pass was
read.

The second pass without a budget left the SLVT share at 25.8% (67,536 of 261,707 cells),
over the requirements' 25%: its setup repair made 2,736 Vt swaps, and the resizer takes
the fastest Vt with no budget (the first pass had left 24.8%). ``scripts/slvt_share.tcl``
fails it. The ECO stage of ``d479df3`` returns spare SLVT cells to RVT after its setup
pass until the share is within 24.9% (``flow/slvt_budget.tcl``): cells with at least 100
ps of setup slack at every corner, the most slack first, on no net with a pin over 160 ps
of slew, half the limit. Taken by slack alone, 2,389 cells left setup and hold on
estimates as they were but put 4 pins over the slew limit; with the slew rule 53 cells
were passed over and none was left over the limit. In the first pass the share after the
setup pass was within the budget (at most 64,894 SLVT cells of at least 261,034), so the
budget changes nothing there. The repair of ``eco2s``, on the ``ecoslew`` database and
the same SPEF as ``eco2``:

- the same slew buffer and setup pass as ``eco2`` (2,965 cells resized, 2,736 of them
  by Vt), share 25.81% (67,536 of 261,636 cells) after it;
- 2,389 SLVT cells back to RVT from 20,954 candidates, share 24.90% (65,147 of 261,636);
- hold repair: 10 buffers; after it setup -35.9 / +134.8 / +201.3 ps, TNS -1.5 ns, 181
  endpoints; hold +34.7 / +22.2 / +15.0 ps; no pin over the slew limit;
- 71 new cells, 220 resized, 5,086 swapped in place; 1,496 nets unrouted for the router.

Its route stopped after its first attempt (33 min) on a pin without access point
(``DRT-1231`` on ``u_weight_unit/out_word[69]$_SDFF_PP0_/SI``) and passed in a second
attempt with that pin's net unrouted from the start (34 min; 22,720 violations after the
first pass, 0 at the end; 1,604,812 µm, 2,627,656 vias). The final report and GDS were
made as the flow variant ``eco2s`` in the run's clone, which was then moved to
``d479df3``, and the sign-off command ran on it twice side by side (``-D variant=eco2s``:
``--record`` at ``-j 8`` and ``--release`` at ``-j 6``, each with its own ``--out``),
with ``make signoff-checks NUM_CORES=4 ECO_RESULTS=.../eco2s`` beside them.

The recorded run ended in SIGNOFF FAIL (2 h 3 min)::

   SIGNOFF FAIL emporia_eq (not signed off): 24 passed; failed: rtl, electrical; open:
   mutants, slack; not applicable: frozen, antenna, rebuilt, levels, faults, record

- slack (open): setup -45.1 / +134.0 / +201.4 ps at SS / TT / FF in ``func`` (TNS -2.5
  ns, 247 of 45,868 endpoints at SS; worst ``u_pilot_tracker/lower_im[6]`` to
  ``cross_ii_low_7[24]``), +693.1 / +699.1 / +699.0 ps in ``shift``; hold +32.2 / +20.8
  / +11.7 ps in both modes.
- electrical (failed): no pin over a slew, capacitance or fanout limit at any corner, so
  nothing fails under the pending row, which the check then asks to remove; the row
  stays, as it holds for the release database.
- rtl (failed): 328 of 21,186 registers' next states differ from the RTL
  (``u_weight_unit.snr_s15``, 16, and ``weight_product_s16``, 312, which were unmatched
  on the first ECO database too, where the check passed). The RTL's
  ``diagonal_log_s14[1][7]`` and ``det_log_s14[8]`` found no partner in the netlist and
  the netlist's ``diagonal_log_s14[0][16]`` none in the RTL; eight of the ``snr_s15``
  registers are reached by no register of the ``[[retimed]]`` list and so had to be
  proved. ``equiv`` proves the final netlist equal to the synthesized one (6 of 6), the
  registers of the two final netlists have the same names, and ``gatesim`` passes (24 of
  24). The cause was not found.
- mutants (open): 25 of 30 again, 19 of 20 in control.
- Passed: lock, size, bench, design, structure, coverage, placement, equiv, crossings,
  gatesim, DRC (0 in 245 windows), power (161.5 mW at TT, 96.6 mW in the macros,
  estimate), parasitics, corners, LVS, grid, IR drop (VSS 1.08%, 7.55 mV), macros,
  exceptions, constrained, clocks, sdc, routing, goals. The record check writes the
  figures and compares none; the project's ``runs/signoff.csv`` stays that of the
  release database.

The release run ended in SIGNOFF FAIL (2 h 11 min): 25 checks passed, record among them
(17 of 17 items against the figures that the recorded run had written nine minutes
before in the clone), and mutants, rtl, slack and electrical failed::

   SIGNOFF FAIL emporia_eq (not signed off): 25 passed; failed: mutants, rtl, slack,
   electrical; not applicable: frozen, antenna, rebuilt, levels, faults

The project's own checks on ``eco2s``: ``make views`` PASS, SLVT share 24.9% PASS
(65,147 of 261,706 cells), ``make scan-shift`` PASS (16 chains, both clock outputs, the
exit), ``make reset-four-state`` PASS (719 cycles, 48 beats), floorplan check PASS
(52.3%, aspect 1.999), and ``make clock-report`` FAIL at every corner:

.. list-table:: Clock report, ``func``, first ECO database and ``eco2s``
   :header-rows: 1

   * - figure
     - first ECO database
     - ``eco2s``
   * - insertion SS / TT / FF (ps)
     - 417.7 / 343.1 / 302.4
     - 422.4 / 347.0 / 305.7
   * - skew SS / TT / FF (ps)
     - 83.1 / 71.5 / 64.3
     - 87.9 / 75.6 / 67.8
   * - worst clock-path slew SS / TT / FF (ps), pins over at SS
     - 101.5 / 96.7 / 96.6, 10
     - 108.7 / 104.3 / 104.4 at ``clock_star3_29/A``, 11
   * - *L* ``fft_clk`` / ``dec_clk`` at SS (ps)
     - 87.8 / 238.7
     - 106.9 / 263.5
   * - *M* - *L* ``fft_clk`` / ``dec_clk``, lowest over the corners (ps)
     - 221.2 / 106.9
     - 214.9 / 97.2

The budget's candidates were SLVT cells off the clock tree by name (``clock_*`` and the
``ICG`` cells). That let it take cells on the clock network with other names: the
clock-output buffers ``u_fft_clock/u_cell`` and ``u_dec_clock/u_cell`` (``BUFx12f``,
SLVT to RVT), which made *L* of ``fft_clk`` and ``dec_clk`` 19.1 and 24.8 ps later at SS
(106.9 and 263.5 ps). The extracted parasitics of the 904 clock nets are the same in
``ecoslew``, ``eco2s`` and the first ECO database, and no ``clock_*`` or ``ICG`` cell
changed; the setup passes swap flops to SLVT (144 in this pass), whose clock pins load the
leaves differently, which may account for some of the tree's later figures; the rise of
the slew at the star-stage input ``clock_star3_29/A`` (driven by ``clock_star1_7_copy``,
unchanged) is not explained. The budget now leaves every cell that a clock reaches as a
clock (``7b95997``; its repair, run again on the same database and SPEF, left 1,014 clock-network cells, took the same 2,389 cells back to RVT with the same setup and hold on estimates and kept both clock-output buffers SLVT; it was not routed).

Decision: ``eco2s`` is not the release database. It is better in setup (-45.1 ps
against -69.1) and in slew (no pin over a limit, against 17 pins at SS), but its clock report is worse at SS and fails
at TT and FF on the clock-path slew too, and sign-off's ``rtl`` check fails on it (328 of 21,186 registers' next states differ), where it passes on
the first ECO database, whose final netlist ``equiv`` proves equal to the same synthesized
one. ``make eco-final`` runs one pass by default again (``ECO_PASSES=1``); two passes stay
an option until a whole run with the fixed budget shows the clock as in one pass and
``rtl`` passing.
