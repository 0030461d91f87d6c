============================================
Seventh route: channel blockages, tree fixes
============================================

This run tries the fixes for the three causes that run ``sixth-route`` traced on its
routed database. Logic that has no pin on an SRAM filled the channels between facing
SRAM columns, so nets between two channels went round the banks (``4d3443f``: soft
blockages cap the global placer at 20% there). One tile feed carried its SRAM drivers
beyond its four taps (``a2fe7ca``: the SRAM drivers hang on a copy of the feed). The
enable and test-enable trees of the clock gates had root wires of up to 490 µm
(``a2fe7ca``: a root buffer and repeater lines every 100 µm at most).

``make signoff NUM_CORES=8`` ran in a clone of ``4d3443f`` with ``build`` linked to a
folder of its own. Synthesis was not run again. Its inputs are the same as in
``sixth-route`` (RTL ``2467e12``, same constraints and settings), so that run's
``1_synth.odb`` and its parents were copied in and dated after the checkout. The clone
was moved on to ``a2fe7ca`` before the tree stage started, and only the tree script
changed with it. The ECO stage and the sign-off run of ``sixth-route``'s ECO database
ran beside it, so every stage shared the machine's 15 cores.

Stages
======

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - floorplan and placement
     - 76 min (beside the ECO route of ``sixth-route`` at 12 threads)
     - cell area in the eight channels 1 to 11% after global placement
       (``sixth-route``: 13 to 43%) and 7 to 17% after the placement repair, about half
       of it on SRAM signal nets (``sixth-route``: 16 to 53%, 0 to 10%); setup WNS -72.2 ps at SS on placement
       estimates after the placement repair (``sixth-route``: -69.7 ps); utilization
       50.2%, aspect 1.999; both modes' constraints and the floorplan check pass
   * - clock tree
     - 66 min
     - 230 taps, 1,155 leaves, 39 port-register leaves, 20 SRAM drivers on their own feed
       copies, 302 enable and test-enable buffers; setup repair from -123.3 to -35.8 ps
       (``sixth-route``: -157.6 to -43.2 ps) in 41 min; hold repair of 17,713 endpoints
       to +20.0 ps with 7,375 hold buffers in 13 min (``sixth-route``: 2,943)
   * - global routing
     - 30 min
     - no overflow after one extra iteration (``sixth-route``: nine), 18.9% of the
       routing resources, 2,016,797 µm of wire (``sixth-route``: 2,073,015 µm)
   * - detailed routing
     - not ended when this record was written (started 16:09 UTC, at 8 threads beside
       two sign-off runs)
     - 70,083 violations after the first pass and 9,404 after the second
       (``sixth-route``: 68,751 and 9,047); the third pass was running

Global routing
==============

``make route-probe`` read both runs' ``5_1_grt.odb`` at SS in ``func``, with the global
routes' parasitics and propagated clocks (OpenROAD, the flow's constraints).

.. list-table::
   :header-rows: 1

   * - at global routing
     - ``sixth-route``
     - ``seventh-route``
   * - setup WNS / TNS
     - -572.5 ps / -92.1 ns
     - -97.3 ps / -52.7 ns
   * - pins over the slew / capacitance limit
     - 383 / 2
     - 0 / 0
   * - nets whose guides reach over 1.5 times their pins' extent
     - 300 of 261,223
     - 0 of 261,774

The detours are gone at global routing, and with them the slew and capacitance misses.
In ``sixth-route`` the worst endpoint lost 530 ps from the tree stage to global routing,
here 62 ps. The hold repair after the tree inserted 2.5 times as many buffers for about
the same number of endpoints and the same area (+2.4%). We have not traced why.

Not done yet
============

The detailed routing, the ECO stage, the views and the sign-off run of this
``make signoff`` had not ended when this record was written, so no routed or signed-off
figure of this run exists yet. The clock-path slew at ``clock_tap_191`` and the enable
trees' slew are fixed only on placement estimates (28.5 ps at that tap, no enable pin
over the limit), and the routed clock report will tell.
