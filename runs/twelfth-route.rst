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
