==============
eleventh-route
==============

The first layout of the mended RTL (``runs/prefetch-mends.rst``): ``make gds
NUM_CORES=12`` from a clean clone of ``f1548a5``, the flow of release 1.0's run
``ninth-route`` unchanged (floorplan, tree, routing and ECO stage of ``983d61a`` and later,
synthesis trees removed on failing paths up to 128 loads). It started at 08:49 on the
machine's clock beside the CI and bench runs of the same day.

Stages
======

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - synthesis
     - 15 min
     - 239,586 cells, 55,481 µm² of cells and macros (``ninth-route``, RTL ``2467e12``:
       235,962 cells, 55,571 µm²); the outline derived from it is the same 482.0 x
       241.1 µm core
