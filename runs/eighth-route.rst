===================================================
Eighth route: synthesis buffer chains, half stars
===================================================

This run tries the two fixes that run ``seventh-route`` named on its routed database
(``4d8902d``):

- Synthesis buffer trees of at most 128 loads are removed after the floorplan
  (``flow/synth_buffers.tcl``), so that the design repair after global placement buffers
  those nets again from their placed loads. ABC's script ends with its buffering, which
  splits a net of more than ten loads into a chain, ten loads a stage; on the routed
  database of ``seventh-route`` the worst paths ran through such chains
  (``u_prefetch/head[0]``, nine stages, and ``u_weight_unit/det_exponent_s16``, four).
- Each half star of the clock tree (``clock_star0_*``) gets a second buffer beside it,
  which drives the four region-star copies. ``clock_star0_0`` drove eight loads
  (33.9 fF), whose inputs read 117 to 119 ps of slew at SS routed against the 100 ps
  limit.

``make signoff NUM_CORES=12 SIGNOFF_JOBS=8`` ran in a clone of ``4d8902d`` with
``build`` linked to a folder of its own, from synthesis on (the databases of
``seventh-route`` did not survive the machine's stop). It was stopped in the tree stage's
setup repair, which had stalled 45 ps short of where ``seventh-route`` ended. CI of the
same commit ran beside it during placement and failed (below).

Stages
======

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - synthesis
     - 14 min
     - inputs as in ``seventh-route`` (RTL ``2467e12``)
   * - floorplan
     - 1 min
     - 2,322 synthesis buffer trees of two or more buffers and at most 128 loads:
       8,566 buffers removed, 118 larger trees kept, 6,616 buffers left
   * - global placement
     - 6 min
     - the placer's routability passes ended without reaching their target, and its
       last pass diverged and went back to the snapshot of least wire length, at an
       overflow of 0.227 (``GPL-0998``, ``GPL-0999``)
   * - design repair (``repair_design``)
     - 30 min (``seventh-route``: a few minutes)
     - 7,066 buffers in 2,876 nets, 2,765 cells resized, 3,250 slew and 63 capacitance
       violations found; it slowed twice, near 202,000 and 228,000 of about 230,000
       nets, in the delay calculation after each repaired net
   * - detailed placement and placement repair
     - 30 min
     - setup at SS on placement estimates from -351.3 ps (1,741 endpoints) to -80.4 ps,
       TNS -35.4 ns (``seventh-route``: -72.2 ps); 4,752 Vt swaps, 427 cells sized up,
       115 buffers; utilization 50.5% (``seventh-route``: 50.2%); both modes'
       constraints and the floorplan check pass
   * - clock tree
     - stopped after 35 min
     - 198 taps, 1,099 leaves, 36 port-register leaves, 20 SRAM drivers, 290 enable
       buffers; 8 region stars and both half stars doubled; sizing targets 391.9 ps at
       the slow corner and 284.8 ps at the fast one. The setup repair went from -127.5 ps
       (1,686 endpoints) to -81.3 ps in about 2,700 moves and then made no progress on
       the weight unit's term stages (``term_low_s10``); ``seventh-route`` went from
       -123.3 to -35.8 ps there. Stopped by hand.

Why it was stopped
==================

Against ``seventh-route`` the run was even at placement (-80.4 against -72.2 ps after
the placement repair) and clearly worse after the tree (-81.3 against -35.8 ps). The
removal changed the whole placement: global placement ran on a netlist with 2,322 nets
of up to 128 loads unbuffered, and the design repair then built 7,066 buffers into trees
that the later repairs could not improve. (The divergence of the placer's last pass is not
the removal's doing: ``ninth-route``, with the chains kept, diverged the same way and went
back to an overflow of 0.223.) This agrees with the
earlier trials (``runs/second-placement.rst``, ``runs/closure.rst``) in which every
removal at the floorplan left placement worse. The fix is kept in a targeted form: after
detailed placement, only the synthesis trees on failing paths (three or more buffers, at
most 128 loads) are removed and their nets buffered again (``a12d10c``, run
``ninth-route``).

CI
==

``.ci/run`` on a clean clone of ``4d8902d`` with an empty home folder: 12 of 13 steps
passed, the flow step failed in 45 min. The floorplan check read 48.9% utilization on the
globally placed database (target 52 +- 3%), because the 8,566 removed buffers come back
only in the design repair after global placement, where CI stops. With the removal gone
from the floorplan (``040d5c9``) CI reads the netlist as before.
