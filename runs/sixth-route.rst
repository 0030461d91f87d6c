====================================================
Sixth route: one ``make signoff`` from a clean clone
====================================================

``make signoff NUM_CORES=12`` on a clean clone of ``1074db6`` (RTL ``2467e12`` with the
clock outputs, core fixed at 482.0 x 241.1 µm, the rebuilt tree of ``948a8f6`` with the
clock outputs' port buffers as BUFx16f, design repair 20% inside the slew and capacitance
limits, the ECO stage of ``1074db6``), with ``build`` linked to a folder of its own. It
was started at 06:52 UTC; the continuous-integration run of the same commit ran beside
it for its first 40 minutes and slowed synthesis and placement.

Stages
======

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - synthesis
     - 16 min (ABC beside the CI run's)
     - 235,983 cells, 55,057.7 µm² with the macros
   * - floorplan and placement
     - 44 min (detailed placement with its repair 24 min)
     - setup WNS -77.7 ps, TNS -25.9 ns at SS on placement estimates; utilization
       50.1% of 482.00 x 241.11 µm, aspect 1.999; 16 chains of 1,342 or 1,343
       registers, no scan register off a chain; both modes' constraints check clean;
       the floorplan check passes
   * - clock tree
     - 57 min
     - setup repair -157.6 to -43.2 ps (TNS -13.6 ns, 786 endpoints) in 34 min; hold
       repair of 17,797 endpoints to +20.0 ps in 12 min (18,773 hold buffers in ``4_cts.odb``; the repair's message named 2,943), in one
       call
   * - global routing
     - 22 min
     - no overflow, 19.5% of the routing resources, 2,073,015 µm of wire; no antenna
       violation
   * - detailed routing
     - 82 min (26.0 GB peak)
     - 68,751 violations after the first pass, 0 after the last; 1,665,991 µm of wire,
       2,642,150 vias
   * - fill, final report, GDS
     - 7 min
     - 60,499 µm² of cells, taps and macros, 52% of the core; 275,741 cells with taps
       and macros, 357,715 fill cells

Routed database before the ECO stage
====================================

The project's own checks on ``base/6_final.odb``, beside the ECO stage:

- SLVT share 23.7% (61,612 of 260,446 cells; limit 25). The tree has 1,431 cells,
  1,232 of them SLVT.
- Floorplan check passes: utilization 52.1% of 482.00 x 241.11 µm, aspect 1.999, every
  scan register on a chain, every scan enable on ``scan_en``.

Clock report, routed and extracted (``make clock-report`` with the SPEF of
``make spef``):

.. list-table::
   :header-rows: 1

   * - corner, mode
     - insertion (ps)
     - mean *M* (ps)
     - skew (ps)
     - spread (ps)
     - SRAM lead (ps)
     - worst clock-path slew (ps)
     - ``fft_clk`` *L*, *M* - *L* (ps)
     - ``dec_clk`` *L*, *M* - *L* (ps)
   * - SS ``func``
     - 439.6 (fail)
     - 397.4
     - 96.2 (fail)
     - 79.0
     - 16.7 to 54.0
     - 112.4 (fail)
     - 87.7, 309.6
     - 255.0, 142.3
   * - TT ``func``
     - 361.1 (fail)
     - 324.3
     - 81.0 (fail)
     - 68.8
     - 10.8 to 44.2
     - 106.2 (fail)
     - 67.5, 256.8
     - 209.3, 115.1
   * - FF ``func``
     - 317.1
     - 284.7
     - 71.6
     - 62.7
     - 7.3 to 39.2
     - 105.4 (fail)
     - 57.0, 227.7
     - 185.3, 99.4
   * - SS ``shift``
     - 557.9 (no limit)
     - 515.7
     - 96.2 (fail)
     - 79.0
     - 16.7 to 54.0
     - 112.4 (fail)
     - 206.1, 309.6
     - 373.3, 142.3
   * - TT ``shift``
     - 451.1 (no limit)
     - 414.3
     - 81.0 (fail)
     - 68.8
     - 10.8 to 44.2
     - 106.2 (fail)
     - 157.5, 256.8
     - 299.3, 115.1
   * - FF ``shift``
     - 392.2 (no limit)
     - 359.9
     - 71.6
     - 62.7
     - 7.3 to 39.2
     - 105.4 (fail)
     - 132.2, 227.7
     - 260.5, 99.4

Routing cost the tree 40 ps at SS: 399.9 ps of insertion and 56.1 ps of skew on the
estimate of the tree stage in run ``closure`` (same tree, same placement flow), 439.6
and 96.2 ps routed. The worst clock-path slew is at ``clock_tap_191/A``, at the end of
the region star net ``clock_star3_17_out``, at every corner. *M* - *L* holds at both
outputs at every corner and mode (99.4 ps at the least, ``dec_clk`` at FF), so the
decoder's tree has room.

Timing of the routed database, as the ECO stage read it (OpenROAD, every net from the
SPEF of ``make spef``, the flow's constraints):

.. list-table::
   :header-rows: 1

   * - corner
     - setup WNS (ps)
     - setup TNS (ns)
     - hold WNS (ps)
   * - SS
     - -547.7
     - -71.16
     - +3.5
   * - TT
     - -144.0
     - -2.15
     - -3.6
   * - FF
     - +59.5
     - 0
     - -11.1

1,135 endpoints failed setup and 12 hold. The worst path, from
``u_weight_unit/det_exponent_s16[0]`` to ``u_weight_unit/out_word[1]``, runs through
small cells whose routed loads are large: an AO21x1 drives 41.2 fF at 668 ps of slew
and takes 271 ps, an OA21x2 28.9 fF at 240 ps, an AO21x1 15.2 fF at 238 ps. On the
placement estimate after the tree stage the worst endpoint of the whole block was at
-43.2 ps. The cause is traced below.

Cause of the long routes
------------------------

The detours come from placement and global routing, not from the detailed router. The
net ``u_weight_unit/_016788_`` is driven from the channel between weight banks 0 and 1
(AO21x1 at x = 344.3 µm, y = 52.7 µm) and loads three gates in the channel between banks
2 and 3 (x = 384.5 µm). Banks 1 and 2 stand between them and block M1 to M4 up to
y = 86.2 µm. The net's guides in ``5_1_grt.odb`` climb the channel to y = 92.3 µm, run
east on M4 above the banks and come back down, which is the 222.7 µm that the router
followed.

Cell area in the eight channels of ``3_place.odb``, against the rows in each channel
(``make channel-occupancy``):

.. list-table::
   :header-rows: 1

   * - channel (x, µm)
     - lower half
     - upper half
     - on SRAM signal nets, lower / upper
   * - 99.1 to 115.1 (buffer array)
     - 16%
     - 19%
     - 4% / 5%
   * - 148.6 to 164.6 (buffer array)
     - 24%
     - 35%
     - 2% / 4%
   * - 331.8 to 347.8 (weight array)
     - 34%
     - 45%
     - 0% / 1%
   * - 381.2 to 397.2 (weight array)
     - 53%
     - 31%
     - 8% / 10%

The global placer treats a channel like any other row space, so the weight unit's
arithmetic spread into the weight array's channels, and nets between two channels have
to go round the banks. Of the 146 nets behind the 508 slew misses at SS, 119 have a pin
in the channel at x = 381.2 to 397.2 µm, and 85 join it to the channel at 331.8 to
347.8 µm. At global routing, ``make route-probe`` counts 300 nets whose guides reach over
1.5 times their pins' extent. The fix is a soft placement blockage on each channel that caps the global
placer's density there at 20% (``4d3443f``), which leaves room for the registers on the
SRAM pins. It is tried in run ``seventh-route``.

ECO stage
=========

The repair step on ``base/6_final.odb`` with the SPEF of ``make spef`` took 23 min
(12.0 GB): 459 new cells, 202 resized, 3,253 Vt swaps in place, and 2,402 nets unrouted
for the router. Before it, 260 port registers read -26.5 ps of hold with the ``shift``
mode's 15 ps allowance; after it, 15.0 ps.

.. list-table::
   :header-rows: 1

   * - corner
     - setup before / after (ps)
     - hold before / after (ps)
   * - SS
     - -547.7 / -55.1
     - +3.5 / +28.6
   * - TT
     - -144.0 / +142.1
     - -3.6 / +21.1
   * - FF
     - +59.5 / +215.2
     - -11.1 / +15.0

The "after" figures take placement estimates for the nets that the repair changed,
which are also the detoured nets of the worst paths, so they are optimistic until the
new routes are extracted. ``make eco-repair-check`` passed (hold met at every corner,
setup at SS not worse), and the route step started. Its first attempt stopped after
51 min, in the router's first pass, with ``DRT-1231`` (no access point) on
``u_ingress/train_pipe_samples[53]/SE``, a pin on a net that the repair had not touched.
``make eco-route`` then unrouted that pin's net as well and started again. The machine
stopped during its pin access step, so ``make eco-route`` was started once more
on the same repaired database, with the pin from the first attempt's log (its net
``net3246`` unrouted as well). That attempt passed in 67 min (26.1 GB peak): 18,528
violations after the first pass, 971, 470 and 16 after the next three, 0 after the fifth;
1,664,714 µm of wire and 2,644,439 vias. The flow's final report and GDS of the ECO
database (``FLOW_VARIANT=eco``) took 8 min.

ECO database
============

Beside the router of run ``seventh-route``, the sign-off command ran twice on the ECO
database (``-D variant=eco``), from the same clone moved on to ``a2fe7ca`` for its
``signoff/pending``: once with ``--record`` (``-j 8``, 2 h 56 min) and once with
``--release``. The project's own checks ran with ``make signoff-checks``.

The recorded run ended in SIGNOFF OPEN. Slack, electrical and mutants are open on their
pending rows, and the 24 other checks that had something to judge passed, among them
DRC (245 of 1,225 windows sampled, 153,521 markers in the 18 rules that stock blocks
break, not judged), LVS, IR drop, power, grid, routing, clocks and the constraint checks.
Lock found no locked copy to compare with in that clone.

::

   SIGNOFF OPEN emporia_eq (not signed off): 24 passed; open: mutants, slack, electrical;
   not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The first release run (``-j 6``, started beside the recorded one) was stopped with the
machine after its power check (7,432 s), before its verdict. It was run again from the
start in the same clone (``signoff run signoff/emporia_eq.toml -D variant=eco -j 6
--release``, 2 h 46 min, beside the detailed routing of ``seventh-route``) and ended in
SIGNOFF FAIL. Under the release bars an open item fails, so slack, electrical and mutants
failed with the figures of the recorded run (the mutant draw again 25 of 30, the same five
survivors, signoff 1.6d). The 26 other checks that had something to judge passed, among
them lock (compared with the locked limits) and
record (17 of 17 items, compared with the recorded figures in ``runs/signoff.csv``).

::

   SIGNOFF FAIL emporia_eq (not signed off): 26 passed; failed: mutants, slack, electrical;
   not applicable: frozen, antenna, rebuilt, levels, faults

Power in the ``drain_overlap`` window at TT is 160.3 mW, 96.6 mW of it in the macros
(an estimate, since the SRAM views are typical-only). Static IR drop is 0.96% on VDD,
1.10% on VSS, 0.29% on VDDPLL and 0.15% on VSSPLL, against 2%.

.. list-table::
   :header-rows: 1

   * - figure
     - before the ECO stage
     - ECO database
   * - setup WNS, ``func`` SS / TT / FF (ps)
     - -547.7 / -144.0 / +59.5
     - -414.6 / -102.9 / +79.1
   * - setup TNS, ``func`` SS (ns), failing endpoints SS / TT
     - -71.2, 1,136 / 53
     - -44.4, 836 / 24
   * - setup WNS, ``shift`` SS / TT / FF (ps)
     - +695.6 / - / +702.4
     - +695.6 / +700.7 / +702.4
   * - hold WNS, ``func`` SS / TT / FF (ps)
     - +2.7 / -4.0 / -11.1
     - +29.8 / +21.5 / +10.5
   * - hold WNS, ``shift`` SS / TT / FF (ps)
     - -9.9 / -14.7 / -19.8
     - +29.8 / +18.8 / +6.6
   * - pins over the slew limit, SS / TT / FF
     - 508 / 155 / 139
     - 327 / 123 / 111
   * - pins over the capacitance limit
     - 2
     - 1
   * - clock insertion, skew at SS (ps)
     - 439.6, 96.2
     - 440.7, 97.1
   * - worst clock-path slew at SS (ps)
     - 112.4
     - 112.9
   * - SLVT share
     - 23.7%
     - 24.8% (64,747 of 260,905)

The ECO stage met hold in both modes at every corner and took 133 ps off the worst setup
path, but its rerouted nets went round the banks again, so setup at SS and TT and the
slew limit stay missed. The worst path now runs from
``u_weight_unit/det_exponent_s16[3]`` to ``out_word[77]``::

     10   53.5807    0.1599    0.0857    1.0321 v u_weight_unit/_187237_/Y (BUFx3_ASAP7_75t_SL)
      1   38.2772    0.3319    0.0969    1.4020 v u_weight_unit/_188267_/Y (AO21x1_ASAP7_75t_SL)
      1    0.7099    0.0358    0.2730    1.6750 v u_weight_unit/_188269_/Y (OA211x2_ASAP7_75t_R)

It spends about 700 ps in eight buffer stages of the exponent's fanout (ten loads each,
up to 54 fF) and 273 ps behind the AO21x1 that drives 38.3 fF of detoured wire. Of the
327 slew misses at SS, 263 are in the weight unit and 13 on the clock gates' enable and
test-enable buffers (0.95 ns at ``u_weight_gate/u_cell_test_145/A``).

``make views`` passed on the ECO database (``scripts/check_views.py``; the ten reserved
``tone_data[57:48]`` bits have no path). ``make clock-report`` failed on insertion, skew
and the one clock-path slew as before. The SLVT share, ``make scan-shift`` (16 chains,
both clock outputs, the exit from test mode), ``make reset-four-state`` and the floorplan
check (52.1%, aspect 1.999) passed.
