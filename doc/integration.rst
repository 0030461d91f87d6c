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

Scan
====

The block is full scan. Every flop of the core is a scan flop (``SDFHx*``) on one of 16
chains, from ``scan_in[i]`` to ``scan_out[i]``. Only the lock synchronizer, the reset
synchronizer and its two release flops stay off the chains. The chains are stitched by
location after detailed placement (``flow/scan_stitch.tcl``). Chain *i* takes the *i*-th
of 16 vertical strips with equal flop counts, counted from the west like the port pairs
on the north edge, runs down the west half of its strip and back up the east half. The
lengths differ by one flop at most, and the flow's report ``3_scan_chains.rpt`` lists
each chain's length, first and last flop.

Test control at the chip level drives the ports as follows.

.. list-table::
   :header-rows: 1

   * - port
     - shift
     - capture
     - functional
   * - ``scan_mode``
     - 1
     - 1
     - 0
   * - ``scan_en``
     - 1
     - 0
     - 0
   * - ``scan_clk``
     - up to 100 MHz
     - up to 100 MHz
     - ignored
   * - ``rst_n``
     - 1
     - core reset while low
     - core reset while low
   * - ``pll_enable``
     - 1, PLL locked
     - 1, PLL locked
     - 1

``scan_en`` goes straight to every scan flop and is not gated by ``scan_mode``, so it
must be held low outside test. While ``scan_mode`` is high, ``scan_clk`` is the core
clock, every clock gate is open and the core reset follows ``rst_n``. ``scan_in`` is
taken at the rising edge of ``scan_clk`` and ``scan_out`` changes after it. The port
budgets of the shift mode are in the clock table above.

The flops have an inverted output only, and each one passes the bit on its scan input to
the next flop inverted. A chain of odd length therefore returns the shifted data
inverted. For example, a 1 shifted into a chain of 1,237 flops leaves it as a 0 after
1,237 ``scan_clk`` edges, while a chain of 1,238 flops returns it as a 1.

``out_valid`` and ``out_data`` follow the shifted data while ``scan_mode`` is high, so
the decoder must ignore the output link in test mode. When ``scan_mode`` falls with
``rst_n`` high, the core reset asserts at once and releases after four ``clk_bb`` edges
from the PLL. ``out_valid`` is low from the first of these edges on, and the first tone
is taken at the edge after the release.

``make scan-shift`` checks the stitched netlist. It writes the netlist from the placed
database and shifts a pseudo-random sequence through every chain at 100 MHz in Icarus,
with the kit's cell models, the SRAM models of the unit tests and the PLL model. Each
``scan_out`` must repeat its ``scan_in`` after the chain's length, inverted for an odd
length, for as many bits as the longest chain holds. The run then leaves test mode and
checks the reset above. The floorplan check holds the database to the chain rules: 16
chains of equal length within one, every scan flop on exactly one chain, no synchronizer
flop on a chain or at its end, and every scan enable driven from ``scan_en``.

Hand-off views
==============

The block's GDS, LEF abstract, Liberty timing model, netlist, SPEF and SDC of each mode
come from the routed flow, which does not exist yet: the flow now ends at placement, so
none of these views is delivered. The PLL has its own LEF (36 x 28 µm, signal pins on its
north edge on M4, supplies on M8) and Liberty views at SS, TT and FF, with lock valid
300 ps after the ``ref_clk`` edge.
