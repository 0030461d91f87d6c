==============
tracker-region
==============

Placement trials on the synthesized netlist of ``f1548a5`` (the netlist of run
``eleventh-route``, copied with its floorplan), to keep the pilot tracker together. In
``eleventh-route`` the tracker spread over 344 µm in the south-east of the core and lost
-936.2 ps before any repair (``runs/eleventh-route.rst``). Each trial ran the flow's
placement stages with ``NUM_CORES=6`` in a folder of its own. The unit figures are the
worst setup slack at SS with ideal clocks and placement parasitics, by the unit of the
endpoint, from the same probe on every database.

Trials
======

#. A region of 190 to 360 x 110 to 205 µm (16,150 µm²) holding the tracker's 30,967
   cells, written into the floorplan database so that both global placements and every
   later stage saw it. The global placer kept the tracker inside (3,897 µm² of its cells
   there, 308 µm² of other cells) and ended on a reverted snapshot at overflow 0.171
   (HPWL 1.453e9 against 1.404e9 without the region). The detailed placement then
   failed (``DPL-0036``) on 307 instances that the resizer had put inside the region:
   wire buffers and cells of the erasure marker, the readout and the weight banks, which
   the legalizer may not place in a region they do not belong to and could not move out
   within its 27 µm reach.
#. A region of 100 x 75 µm (230 to 330 x 118 to 193 µm), tracker density about 0.52 in
   it: the global placer stopped on ``GPL-0307`` (divergence).
#. The first region for the global placement only: the region was dropped from the
   globally placed database, and the resizer, the detailed placement and the placement
   repair ran as in the flow. This passed.

.. list-table::
   :header-rows: 1

   * - unit
     - ``5f6ad80``, no region
     - ``f1548a5``, no region (``eleventh-route``)
     - ``f1548a5``, trial 3
   * - pilot tracker, before repair
     - -212.7 ps
     - -936.2 ps
     - -127.9 ps
   * - weight unit, before repair
     - -303.8 ps
     - -264.3 ps
     - -494.9 ps
   * - prefetch, before repair
     - -184.8 ps
     - -181.1 ps
     - -258.1 ps
   * - lanes, before repair
     - -235.3 ps
     - -289.5 ps
     - -202.9 ps
   * - design, before repair (TNS)
     - -303.8 ps (-113.8 ns)
     - -936.2 ps (-145.1 ns)
     - -494.9 ps (-99.7 ns)
   * - design, after the placement repair (TNS)
     - -65.3 ps (-25.2 ns)
     - -300.7 ps (-100.3 ns)
     - -103.0 ps (-32.8 ns)

The weight unit's worst path before the repair runs through a synthesis buffer tree of
four BUFx2 of ten loads each (``u_weight_unit/off_diagonal_s8[24]`` to
``off_low_s9[0][22]``), which the placement repair removes (615 buffers in 101 trees).
After the repair every unit is within 20 ps of the others: weight unit -103.0 ps, lanes
-99.6 ps, tracker -99.3 ps, prefetch -84.3 ps, about 35 ps worse than release 1.0's
placement in each unit. The tracker is no longer the outlier.

Result
======

The flow now holds the tracker in the first region during both global placements and
drops the region after each (``flow/place_region.tcl``, ``flow/place_region_drop.tcl``,
``TRACKER_REGION_UM`` in ``flow/config.mk``). Not tried: a region between the two sizes,
a region for the prefetch, and the region through the tree stage. The 35 ps lost
against release 1.0 in every unit is not explained yet.
