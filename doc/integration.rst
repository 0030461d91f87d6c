=================
Integration notes
=================

Emporia-EQ is delivered as a hard block with its own PLL. The chip carries two
instances, one per radio. This page lists what the chip level must provide and what it
can rely on.

Clocks
======

``ref_clk`` is the 40 MHz reference and goes to the PLL only. The block makes its own
960 MHz clock ``clk_bb`` from it, and the PLL output pin is the clock's source in the
block's constraints. The FFT block that drives the tone link and the decoder that takes
the output link run on the same ``clk_bb`` and are balanced to the mean clock arrival of
the block's port registers. The port budgets below count from that mean arrival.

.. list-table::
   :header-rows: 1

   * - port
     - budget against ``clk_bb``
   * - ``tone_valid``, ``tone_data``
     - 420 ps of input delay
   * - ``out_ready``
     - 500 ps of input delay
   * - ``out_valid``, ``out_data``
     - 470 ps of output delay
   * - every port in scan shift
     - 3.0 ns against ``scan_clk``

The ports expect a ``BUFx4_ASAP7_75t_R`` driver and a 10 fF load.

``scan_clk`` is the 100 MHz test clock. It reaches the core through the clock mux next
to the PLL while ``scan_mode`` is high.

Resets and straps
=================

``rst_n``, ``pll_enable`` and ``pll_trim`` come from the always-on domain. ``rst_n`` may
assert at any time and must stay low for at least 8 ``clk_bb`` cycles while the PLL is
locked. The straps are static in operation. Lowering ``pll_enable`` stops the PLL and
resets the core until it has relocked. The interface description lists what each reset
does at the ports.

Power
=====

The block has two supply pairs: VDD and VSS for the core and the SRAMs, and VDDPLL and
VSSPLL for the PLL, on its M8 pins. The grid was designed for bumps as follows, and the
chip's bump map must match it or be checked again for IR drop.

- VDD and VSS bumps form two interleaved arrays with 50 µm between the bumps of one
  rail, offset by half a pitch, each a 16 µm pad on the M9 straps beneath it.
- VDDPLL and VSSPLL have one bump each above the PLL.

The IR-drop limit of 2% is the block's own. Where the chip's package and bump drop add
to it, the chip's budget must leave the block its 2%.

Hand-off views
==============

The block's GDS, LEF abstract, Liberty timing model, netlist, SPEF and SDC of each mode
come from the routed flow, which does not exist yet: the flow now ends at placement, so
none of these views is delivered. The PLL has its own LEF (36 x 28 µm, signal pins on its
north edge on M4, supplies on M8) and Liberty views at SS, TT and FF, with lock valid
300 ps after the ``ref_clk`` edge.
