=========================
First placement, full RTL
=========================

The RTL of commit ``5c0926f`` was synthesized hierarchically, floorplanned by the
project's scripts and placed without the timing-driven mode (the flow settings of
``f09b1ae``), with 6 threads. Figures are at SS in the ``func`` mode with placement
parasitics, before any clock tree, from the flow's own metrics and a path list of every
failing endpoint.

.. list-table::
   :header-rows: 1

   * - stage
     - WNS (ps)
     - TNS (ns)
     - failing endpoints
     - cell area (µm²)
     - utilization
   * - floorplan, after its timing repair, no wires
     - -146
     - -84
     - 451
     - 28,700
     -
   * - global placement
     - -2,825
     - -2,105
     -
     - 28,809
     - 53.4%
   * - after ``repair_design``
     - -904
     - -422
     - 2,888
     - 29,255
     - 53.9%

The die is 458.5 x 231.4 µm, from the synthesized area at 52% and an aspect of 2:1. A
first run with the timing-driven placer was stopped after its buffer repair had not
finished one pass over 209,000 nets in 35 minutes, so the flow now places for wire
length and repairs timing afterwards.

Failing endpoints by unit after ``repair_design``:

.. list-table::
   :header-rows: 1

   * - unit
     - endpoints
     - worst (ps)
   * - ``u_symbol_buffer``
     - 174
     - -904
   * - ``u_prefetch``
     - 1,488
     - -851
   * - ``u_weight_unit``
     - 981
     - -812
   * - ``u_erasure``
     - 42
     - -748
   * - ``u_egress``
     - 5
     - -644
   * - ``u_readout``
     - 40
     - -336
   * - ``g_lane[0]``, ``g_lane[1]``
     - 48, 43
     - -188, -160
   * - ``u_pilot_tracker``
     - 65
     - -122

The worst paths cross the die. The readout's tone counter in the center drives the
address registers of the buffer banks in the west through the bank decode, 900 ps short::

   -903.8 u_readout/tone[2]$_SDFFE_PP0P_/QN
          u_symbol_buffer/g_half[0].g_bank[3].addr[6]$_DFFE_PP_/D

The plan puts the registers that drive a bank's inputs in its channel, which makes the
wire its own stage, but the request still carries the decode and the wire in one cycle.
The fix is a registered request at the source, a wire stage, and the decode in the
channel, for the readout's buffer and weight requests, the prefetch's weight requests,
and the erasure and egress paths, together with timing-driven placement or region
constraints that keep each unit in its region. The weight unit's misses came from its
multiplier stages, which have since been pipelined from 13 to 17 cycles (commit
``2a70d6e``) and are not placed yet. The target of this step, within about 52 ps of the
period, is not met.

The flow's own checks passed on this database: macro legality, supply connections and
the power grid of all four supply nets, the constraint checks of both modes (after the
strap delays and the shift-mode exception below were added), and the floorplan check.
In the shift mode every clock gate's test enable is held at 1, and OpenSTA passes no
clock edge through an ICG cell in that state, so 15,995 registers behind the gates show
as unconstrained in the project's own check; it prints that count and leaves the shift
mode's endpoints to sign-off's constraint check.
