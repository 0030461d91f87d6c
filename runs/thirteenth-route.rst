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
