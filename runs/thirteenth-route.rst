================
thirteenth-route
================

The layout of the RTL of ``b65a7d2`` (the prefetch lookahead,
``runs/prefetch-lookahead.rst``) with the flow of ``twelfth-route``: ``make signoff
NUM_CORES=12`` from a clean clone of ``b65a7d2``, started at 01:14 on the machine's
clock.

Stages
======

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - synthesis
     - 17 min
     - 241,397 cells, 55,643 µm² of cells and macros (``twelfth-route``: 241,185 and
       55,621 µm²); the outline derived from it is the same core
   * - floorplan and global placement
     - 14 min
     - the tracker region held 31,631 cells; the placer's last pass went back to an
       overflow of 0.178 (HPWL 1.572e9)
   * - design repair
     - 21 min
     -
   * - detailed placement, chains, placement repair
     - 38 min
     - 697 synthesis buffers removed; the setup repair stopped at its iteration limit at
       -162.5 ps, TNS -79.3 ns, 1,352 endpoints (``twelfth-route``: -81.8 ps, -24.3 ns)

First placement
===============

By unit at SS on placement estimates (``scripts/route_probe.tcl`` with placement
parasitics and ideal clocks, on ``3_place.odb``):

.. code-block:: text

   route-probe group u_weight_unit -> u_weight_unit      endpoints   774 worst_ps -162.5
   route-probe group g_lane[*].u_lane -> g_lane[*].u_lane endpoints   251 worst_ps -131.3
   route-probe group u_pilot_tracker -> u_pilot_tracker  endpoints    93 worst_ps -131.0
   route-probe group u_prefetch -> u_prefetch            endpoints   213 worst_ps -120.0
   route-probe group u_readout -> u_prefetch             endpoints    21 worst_ps -80.3

``twelfth-route`` read -81.8, -74.2, -77.8 and -66.2 ps for the first four at the same
point. The unit map (``doc/images/thirteenth-route-first-units.png``, colours as in
``runs/twelfth-route.rst``) shows why: the prefetch (yellow) lies as a band across the
middle of the core, from the west edge to the weight banks, and cuts the weight unit
(green) into a western and a southern part. In ``twelfth-route`` the prefetch sat in one
block between the south SRAM columns and the weight unit was one piece. The worst path
runs from ``u_weight_unit/channel_sum_s9[0][8]`` through two wire buffers (53 and 147 ps,
36.3 fF of wire on the first) across that band into ``term_high_s10[0][155]``.

The placement repair itself gave some of it back. It reached -133.8 ps at its 1,506th
move, and in the moves after that, which took the failing endpoints' total from -92.3 to
-88.5 ns, the worst slack went to -164.6 ps and ended at -162.5 ps:

.. code-block:: text

   1506* | ... | -133.757 |   -87287.0 |   -92315.9 |   1747 | u_weight_unit/term_high_s10[1][181]
   1579* | ... | -160.027 |   -86725.0 |   -90949.1 |   1747 | u_weight_unit/term_high_s10[0][155]
   final | ... | -162.537 |   -70596.2 |   -79214.4 |   1352 | u_weight_unit/term_high_s10[0][155]

A repair that keeps its best worst slack was not tried.

The run was stopped at the start of its clock tree stage.

Second placement: a prefetch region
===================================

The prefetch was given a region of its own for the global placements, between the symbol
buffer's and the weight banks' south columns and under the tracker's region, and the run
went on in the same clone from its saved floorplan (synthesis and floorplan unchanged).
With a box of 120 x 85 µm (``de66e41``) the global placer stopped at once::

   [INFO GPL-0015] Region area:                 10200.000 um^2
   [INFO GPL-0017] Fixed instances area:         9939.580 um^2
   [INFO GPL-0018] Movable instances area:       3281.134 um^2
   [INFO GPL-0019] Utilization:                  1259.938 %
   [ERROR GPL-0301] Utilization 1259.938 % exceeds 100%.

The placer takes the same 9,939.58 µm² of fixed area off every region, wherever it lies
(the tracker's region shows the same figure), although the core holds only 437.6 µm² of
fixed standard cells (15,006 taps). With the whole channel, 129.5 x 105.5 µm
(``7990478``), it placed, but the weight unit then wrapped around the tracker's region,
west, north and east of it (``doc/images/thirteenth-route-second-units.png``, after the
global placement), and the placed database read -1,091.9 ps before any repair
(the first placement: -360.6 ps) and -332.4 ps after 700 repair iterations, when the run
was stopped.

Third placement: a weight unit region
=====================================

The weight unit, 101,003 instances, gets the region instead, in the west from the edge to
the east side of the symbol buffer's columns (2.5 to 183 µm, the full height, 43,410 µm²,
``d71b66d``), beside the symbol buffer that it reads. The run went on from its floorplan
at 04:15. The global placement (overflow 0.238, HPWL 1.613e9) kept the weight unit in the
west, but put about a third of its cells over the symbol buffer's SRAM columns
(``doc/images/thirteenth-route-third-units.png``). A test on a copy of ``3_2_place_iop.odb``
with a region of two boxes, the west strip and the middle band, both clear of the macros,
gave the same region area as the one box, 43,410.25 µm²: the placer takes the bounding
box of a region and counts the macros inside it as room. A macro-free box in the west
(79.5 x 240.5 µm) is too small for the weight unit's 12,500 µm² after the fixed-area
charge. The run was stopped after its global placement.

Fourth placement: the flow of twelfth-route
===========================================

The flow is back to the tracker region alone (``d3598f4``, the same placement as
``b65a7d2`` apart from a comment), and the run went on from its floorplan at 04:35.
It reproduced the first placement exactly: the global placer reverted to the same
iteration (1,723, overflow 0.178, HPWL 1,572,041,888), the database read -448.4 ps after
the synthesis chains were removed, and the placement repair ended at -162.5 ps again, at
06:15. The run went on to the clock tree stage with the tree of ``1d54b26``; its clone
was fast-forwarded to ``263b950`` (the flow of ``e33a0ab``) before that stage began. It
had not finished the tree stage when this record was written.

Clock tree on the first placement
=================================

The tree stage was run on a copy of the first placement's ``3_place.odb`` with
``CLOCK_TREE_REPAIR=0`` and read with ``make clock-report`` on placement estimates in
``func``, once with the scripts of ``b65a7d2`` and once with those of ``1d54b26``.

The sizing takes the latest tap group, with every tap at its fastest, as the target and
slows every other group to it, mostly at the tile feeds, so whatever makes one group late
makes the whole tree late. Here the groups started between 333.1 and 379.7 ps at SS, and
21 of the 32 tile feeds ended as BUFx12 R cells. The latest groups came from feeds whose
taps lie up to 115 µm from the region hub, from the region hub behind
``clock_star1_5`` and its copy with 13 loads (80.1 ps of slew at the feeds behind it,
where ``twelfth-route`` failed the clock-path slew limit), and from taps of up to eight
clock-gate copies, whose 5.9 fF clock pins put 47.5 fF on one tap. The feeds were also
sized once only, before their taps, so some groups ended past the target.

``1d54b26`` bounds a tap by 24 fF of leaf clock pins as well as eight leaves (336 taps
against 227), lets a feed take six taps, splits a region star's loads four to a buffer,
retries the latest group's feed while that lowers the target, and sizes the feeds again
after the taps:

.. list-table::
   :header-rows: 1

   * - SS / TT / FF, estimates
     - ``b65a7d2``
     - ``1d54b26``
   * - insertion (limit 350 ps)
     - 394.9 / 321.8 / 283.4
     - 394.4 / 321.5 / 284.6
   * - skew (limit 80 ps)
     - 57.4 / 47.1 / 42.7
     - 52.5 / 40.8 / 38.9
   * - register spread (aim 30 ps)
     - 30.4 / 28.1 / 29.6
     - 21.8 / 18.3 / 21.0
   * - worst clock-path slew at TT / FF (limit 100 ps)
     - 77.2 / 78.4 (region hub)
     - 72.6 / 73.7
   * - SRAM lead at FF (aim 30 ps at least)
     - 22.5 to 32.0
     - 20.3 to 29.7

Insertion does not move. The tree reaches the feeds at about 250 ps at SS and the last
three stages add about 130 ps, so 350 ps needs another structure (feeds that do not all
start at the region centre, or fewer levels), which was not tried. Routed and extracted
figures, the ``shift`` mode and timing after the tree were not read. The fourth placement
takes this tree.

ECO slew fix on global routes of the first placement
====================================================

No global-routed database of this run existed yet, so a copy of the first placement's
``3_place.odb`` was routed globally (signals on M2 to M7, ideal clocks, no tree) and read
with its global-route parasitics. Leaving out the ``scan_mode`` port net, which the tree
stage buffers, 12 nets held 122/94/107 pins over the 320 ps limit at SS/TT/FF (worst
447.4 ps), the same kinds as in ``twelfth-route``'s sign-off: ``u_prefetch/net648``, a
BUFx16f wire buffer driving 70 NAND2 inputs of the fetch logic (429.9 ps), two weight-unit
nets of 28 and 40 loads, links of the scan-enable chains with about 40 SE pins each, and
symbol-buffer capture nets of four loads over about 85 µm. On placement estimates none of
them is over, and the design repair never sees them again, so they reach the ECO stage,
whose buffer at the driver leaves the wire and loads as they were.

``e33a0ab`` repairs each such net with the resizer's net repair at most 40 µm of wire a
stage, for every pin within 10% of the limit. On the same global routes, legalized and
routed again:

.. list-table::
   :header-rows: 1

   * - run
     - nets repaired
     - cells added
     - pins over SS / TT / FF
     - worst (ps)
     - setup WNS at SS (ideal clocks)
   * - before, and re-route only
     - 0
     - 0
     - 122 / 94 / 107
     - 447.4
     - -202.4
   * - violators only
     - 14
     - 27
     - 22 / 9 / 25
     - 401.9
     - -223.4
   * - within 10% of the limit
     - 29
     - 60
     - 18 / 0 / 0
     - 354.9
     - -216.5

The 18 pins left at SS sit on seven nets that were under the limit before and went over
when the routes beside them moved. A 20% margin took 158 nets and its placement check
found an overlap. The fix has not run inside the ECO stage on a routed database, and
sign-off's electrical check and the scan shift were not run with it. The repair calls
``rsz::repair_net_cmd``, the resizer's one-net entry point, which its documentation does
not list.
