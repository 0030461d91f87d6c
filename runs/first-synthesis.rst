=====================================
First synthesis: cell count and lanes
=====================================

The whole RTL was synthesized flat on the ASAP7 platform (LVT first, RVT and SLVT
allowed, the slow corner, the ORFS speed script for ABC), once with each value of
``LANES``, at commit ``fe7e1d1``. Each run took about 22 minutes.

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - cells
     - buffers
     - flops
     - cell area (µm²)
     - SLVT share
   * - 2
     - 221,034
     - not kept
     - 15,610
     - about 27,100
     - 9.9%
   * - 1
     - 201,611
     - 13,572
     - 14,874
     - about 24,760
     - 9.7%

Both counts are about four times the planned 50,000 cells, and both exceed the
sign-off ceiling of 150,000 logic cells. The cells are mostly adder and multiplier
logic (XNOR2, MAJ, NOR2 and inverters). The weight unit alone has 59 multipliers,
because it must form a 2x2 MMSE inverse for one tone in every cycle.

We kept ``LANES`` = 2. One lane saves only 9% of the cells, so neither value comes near
50,000, and one lane doubles the readout of a 2,048-tone symbol to about 4,100 cycles,
which misses the symbol-cycles limit of 2,100 and halves the decoder's margin. The size
is instead attacked in the arithmetic. At 52% utilization the measured area gives an
outline of about 454 x 227 µm, against the plan's 360 x 180 µm.

A second run with hierarchical synthesis and Booth multipliers (``-booth``) came out
larger, at 247,615 cells (the weight unit 100,362), so Booth encoding was dropped and
hierarchical synthesis kept for its shorter run time (19 minutes) and its counts by
unit.

.. list-table:: Cells by unit, hierarchical run with Booth multipliers
   :header-rows: 1

   * - unit
     - cells
   * - ``eq_weight_unit``
     - 100,362
   * - ``eq_prefetch``
     - 15,275
   * - ``eq_pilot_tracker`` (own logic)
     - 13,985
   * - ``eq_equalize`` (each of four)
     - 11,305
   * - ``eq_lane`` (own logic, each of two)
     - 11,423
   * - ``eq_weight_banks``
     - 11,369
   * - ``eq_egress``
     - 7,923
   * - ``eq_symbol_buffer``
     - 6,583
   * - ``eq_ingress``
     - 5,024
   * - ``eq_readout``
     - 4,000
   * - ``eq_config``
     - 3,064
   * - ``eq_atan2`` (two)
     - 3,018 and 2,585
   * - ``eq_erasure``
     - 2,744
   * - ``eq_sincos`` (two)
     - 1,738 each

After this run the complex products were rewritten with three multipliers each and the
tracker's two pilot equalizers were merged into one (commits ``e50d11d`` and
``de8a7c1``), which took about 12% off the arithmetic units in a unit-level count.
