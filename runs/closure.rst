=====================================================
Closure: the first run on the 52% outline (not ended)
=====================================================

The flow from synthesis to detailed routing on RTL ``2467e12`` (clock outputs, core fixed
at 482.0 x 241.0 µm) with the rebuilt clock tree of ``948a8f6``, at 8 threads. The machine
was shut down during detailed routing, and its build folder went with it, so this run has
no routed database and no sign-off verdict. The figures below were read from its logs and
reports while it ran. They decided the next run (``sixth-route``): the tree was kept, the
hold repair's pass limit was confirmed, and placement without the synthesis buffers was
dropped.

Stages
======

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - synthesis
     - 9 min
     - 55,571 µm² of cells and macros, 47.8% of the core
   * - floorplan and placement
     - 33 min
     - setup WNS -78.7 ps, TNS -28.4 ns at SS on placement estimates; utilization
       50.1%, aspect 1.999; 16 chains of 1,342 or 1,343 registers; every mode's
       constraints check clean
   * - clock tree, setup repair
     - 30 min
     - -148.9 to -43.6 ps (TNS -12.5 ns)
   * - clock tree, hold repair
     - 10 min
     - 17,809 failing endpoints from -54.0 to +19.8 ps with 3,194 hold buffers, in one
       call with a pass limit above the endpoint count (the cause of ``RSZ-0064`` in
       ``fifth-route``)
   * - global routing
     - 22 min (pin access 16.5)
     - no overflow, 2,074,841 µm of wire
   * - detailed routing
     - stopped in its first pass
     - about 14 GB at 8 threads when last read

Clock tree after the tree stage
===============================

``make clock-report`` on ``4_cts.odb`` with placement estimates:

.. list-table::
   :header-rows: 1

   * - corner
     - insertion (ps)
     - mean (ps)
     - skew (ps)
     - spread (ps)
     - SRAM lead (ps)
     - worst clock slew (ps)
     - ``fft_clk`` L, M - L (ps)
     - ``dec_clk`` L, M - L (ps)
     - result
   * - SS
     - 399.9
     - 387.3
     - 56.1
     - 32.1
     - 36.4 to 43.5
     - 83.7
     - 111.7, 275.6
     - 278.0, 109.3
     - fail (insertion over 350)
   * - TT
     - 325.6
     - 316.4
     - 44.1
     - -
     - -
     - -
     - -
     - -, 96.2
     - pass
   * - FF
     - 285.3
     - 277.9
     - 38.3
     - -
     - 19.5 to 30.8
     - -
     - -
     - -, 89.1
     - pass (SRAM lead under the aim of 30 ps)

A dash is a figure that was not copied from the log before the build folder was lost. In
``shift`` the insertion from ``scan_clk`` was 563.1 ps at SS (no limit), and the worst
clock-path slew was 96.2 ps at the scan clock line's buffer ``clock_scan_line_2``, which
the next run builds from BUFx12f (``f1516f4``).

Placement without the synthesis buffers
=======================================

A second placement of the same netlist with ``REMOVE_ABC_BUFFERS = 1`` was worse: WNS
-90.8 ps and TNS -49.8 ns, and placement reported four problems with cells of the
clock buffer wrapper left without supply connections (the wrapper's cells are
``dont_touch``). It was not taken further.
