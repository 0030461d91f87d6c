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
detailed placement.

Stages
======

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
     - started again at once with ``dafc0dc``, not ended when this record was written
     - the stage now reports the paths left by the hold repair, runs a second pass that
       may give up setup slack, reports setup after it, and on a miss keeps its database
       (``4_1_cts_hold_miss.odb``) before it stops

Not done yet
============

The paths that the hold repair could not fix were not read: the stage wrote no database
when it stopped, so what keeps the repair from them (setup on the same pins, room, or the
buffers' own delay limits) is not known. The second attempt prints them. Global and
detailed routing, the ECO stage and sign-off of this run had not started when this
record was written.
