================================
Early clock tree on the placement
================================

The placed database of the RTL before the read rework (RTL of commit ``e4d905d``, the
flow of ``8949de9`` without the removal of ABC's buffers, placement repaired on its worst tenth of endpoints, WNS -322 ps and
TNS -136 ns at SS) was given the designed trunk and H-tree of ``flow/clock_tree.tcl``
and the stock tree builder for the leaves and the four gated nets, with no timing repair
afterwards. The clock figures are from ``make clock-report`` (``scripts/clock_report.tcl``)
with parasitics estimated from placement and clock wires on M5.

The tree: the clock mux just above the PLL's halo, a trunk of five BUFx16f SLVT buffers
north to the middle of the die and then east through the buffer array's middle gap to a
root in the center, three H-tree levels of BUFx12f SLVT buffers to eight taps, and 2,788
leaf buffers from the tree builder. The SRAM clock pins hang directly on their nearest
tap after the leaves are built.

.. list-table:: Arrivals along the tree at SS, ``func``
   :header-rows: 1

   * - point
     - arrival (ps)
     - plan (ps)
   * - clock mux output
     - 38
     - 30
   * - root buffer output, end of the trunk
     - 218
     - 120
   * - tap outputs, end of the H-tree
     - 342 to 369
     - 230
   * - clock gate inputs
     - 459 to 516
     - 265
   * - latest register
     - 729
     - 310

.. list-table:: ``make clock-report``
   :header-rows: 1

   * - corner, mode
     - insertion (ps)
     - skew (ps)
     - register spread (ps)
     - SRAM lead (ps)
   * - SS, ``func``
     - 729
     - 400
     - 343
     - 124 to 254
   * - TT, ``func``
     - 584
     - 319
     - 275
     - 71 to 200
   * - FF, ``func``
     - 515
     - 283
     - 251
     - 43 to 172

Every figure misses its limit (350 ps of insertion, 80 ps of skew), so this run decides
that the clock plan does not hold on this die, for three reasons:

- The trunk takes 180 ps against the 90 planned. The die is 458 µm wide instead of 360,
  and five buffer stages on M5 cost about 36 ps each. The trunk needs fewer, stronger
  stages on M7, where the resistance is about two thirds of M5's.
- The clock gates sit at the bottom of their taps' leaf trees, 120 to 150 ps below the
  taps, and each gate then drives a tree of up to 6,909 registers spread over its unit.
  A gate must hang directly on a tap, and the large units need one gate copy for each
  region so that no gated tree is deeper than one leaf level.
- The SRAM clock pins arrive 124 to 254 ps ahead of the registers' mean, because the
  registers are late, not because the SRAMs are early. The lead follows once the leaves
  are shallow.

A second run on the same placement put the findings to work: a trunk of three BUFx24
stages, and a copy of each clock gate for every tap that has registers of its unit, fed
from the tap's input beside the tap buffer (18 gates in place of 4). The tree builder
then takes the tap nets and the 18 gated nets.

.. list-table:: Second tree, SS, ``func``
   :header-rows: 1

   * - point
     - first tree (ps)
     - second tree (ps)
   * - clock mux output
     - 38
     - 51
   * - root buffer output
     - 218
     - 230
   * - tap outputs
     - 342 to 369
     - 364 to 409
   * - gated clock outputs
     - 476 and later
     - 359 to 387
   * - insertion, latest register
     - 729
     - 593
   * - skew
     - 400
     - 242

The gates now switch about as early as the taps, so the gated registers are no longer
the latest. The latest registers are now ungated capture registers in the weight
array's channels, 185 ps below their tap. The trunk did not get faster: the mux now
drives the large input of a BUFx24 through 80 µm of wire (179 ps of slew at its output),
and the trunk buffers' own delay is about 40 ps each. What remains is the depth of the
leaf trees under the taps and the trunk's first stage. More taps with fewer registers
each, a small buffer right at the mux, and taps placed in the arrays' channels are the
next steps. Insertion and skew stay open items.

The shift mode reports only the 7,969 ungated registers, because OpenSTA passes no
clock edge through an ICG cell whose test enable is held at 1; the script lists every
register without an arrival and fails, as it should. The SLVT share of the clocked
database is 23.0% (``scripts/slvt_share.tcl``), so the stronger trunk and the gate copies
must come from the existing SLVT budget of the repair buffers. Hold was not repaired and
routing was not started.
