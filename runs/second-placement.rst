=============================================
Second placement: reads across the die
=============================================

The first placement (``first-placement.rst``) failed by up to 904 ps on requests that
crossed the die in one cycle: the readout's tone counter to the buffer banks' address
registers, the prefetch's requests and the combinational grant back from the weight
banks, the erasure marker and the egress credits. Commit ``ebcc480`` reworked these
paths. Every read of the buffer, weight and erasure stores now leaves a request register
at its source, lands in the bank's own input registers, is captured and merged beside
the macros and lands again in a register beside its consumer. Bank outcomes are worked
out at each requester from registered copies of the other requests, so no grant crosses
the die. To keep the 40-cycle latency, the readout no longer waits for the tracker: it
starts a closed half 11 cycles after the close, and the correction joins at the lanes'
rotation. The bench's latency fell from 32 to 27 cycles (36 to 33 at worst).

Path list of the placement before the rework (RTL ``e4d905d``, after ``repair_design``,
no timing repair), worst endpoint by source and destination unit:

.. list-table::
   :header-rows: 1

   * - from, to
     - endpoints
     - worst (ps)
   * - weight unit, weight unit
     - 918
     - -938
   * - readout, symbol buffer
     - 80
     - -837
   * - readout, prefetch
     - 111
     - -735
   * - readout, erasure
     - 41
     - -688
   * - readout, egress
     - 5
     - -536
   * - prefetch, prefetch
     - 137
     - -356
   * - ingress, prefetch
     - 84
     - -217
   * - tracker, tracker
     - 68
     - -189
   * - lane, lane
     - 41
     - -148
   * - reset synchronizer, erasure
     - 7
     - -126

The weight unit's worst path is not logic. ABC buffered each bit of the 11-bit
reciprocal, which feeds 32 partial-product multipliers, with a chain of twenty BUFx2 in
a row, so the path spends 1,690 of its 1,918 ps in buffers::

   u_weight_unit/recip_s14[9]$_SDFF_PP0_/QN   59 ps
   20 x BUFx2_ASAP7_75t_SL, fanout 8 to 10    1,686 ps
   AOI221, OA21, INV, AO22                    173 ps
   u_weight_unit/byte_product_s15[1][288]/D   -938 ps slack

Two runs removed ABC's buffers at the floorplan, so that the placed design would be
buffered from real distances: first every buffer (``REMOVE_ABC_BUFFERS``), then only
the trees of up to 600 loads inside the arithmetic units. Both runs stopped making
progress in ``repair_design`` at about 200,000 of 230,000 nets, inside the parasitic
reduction of one net (``sta::ReduceToPiElmore::reduceElmoreDfs``), and were stopped
after more than 20 minutes. The flow keeps ABC's buffers, and the reciprocal needs
copies of its register in the RTL, one for each group of multipliers.

A run with ABC's buffers kept was stopped at the same point after 10 minutes, to split
the scan enable first. The placement of ``ebcc480`` then finished with ABC's buffers kept and the scan enable
split over 81 buffers (``eff3291``), but its resizer took 17 minutes, against 7 for
``e4d905d``, most of it in one net's parasitic reduction (the net was not identified;
the only nets of more than 500 pins are the scan enable and the clocks). The flow in CI
therefore stops at global placement, which it reaches in about 10 minutes.

The rework did what it was for. After ``repair_design`` no path from the readout to the
buffer banks, the prefetch, the erasure marker or the egress fails any more:

.. list-table:: ``ebcc480`` after ``repair_design``, worst endpoint by units
   :header-rows: 1

   * - from, to
     - endpoints
     - worst (ps)
   * - weight unit, weight unit (reciprocal chain)
     - 1,311
     - -786
   * - lane 0, lane 0
     - 109
     - -341
   * - lane 1, lane 1
     - 93
     - -299
   * - ingress, prefetch
     - 21
     - -257
   * - readout, lanes (the half's correction into the angle)
     - 10 each
     - -232
   * - prefetch, prefetch
     - 107
     - -131
   * - ingress, symbol buffer
     - 233
     - -130
   * - tracker, tracker
     - 47
     - -129

What is left: the weight unit's reciprocal chain, the lanes' new rotation stage (the
equalized point times the sine, which now takes the correction straight from the
tracker), the readout's choice between the live and the kept correction, and the wide
write data from the ingress port register to the buffer banks.

Run figures, SS, ``func``:

.. list-table::
   :header-rows: 1

   * - RTL, run
     - stage
     - WNS (ps)
     - TNS (ns)
     - failing endpoints
   * - ``5c0926f``, first placement
     - after ``repair_design``
     - -904
     - -422
     - 2,888
   * - ``e4d905d``, weight unit pipelined
     - after ``repair_design``
     - -938
     - -354
     - 1,683
   * - ``e4d905d``
     - after repair of the worst tenth
     - -322
     - -136
     - not counted
   * - ``ebcc480``, reads reworked
     - after ``repair_design``
     - -780
     - -316
     - 1,996
   * - ``ebcc480``
     - after repair of the worst tenth
     - -199
     - -128
     - not counted

The placed design uses 54.5% of a 461.2 x 230.6 µm core, and the project's constraint
and floorplan checks passed on it, with 16 chains of 1,285 flops stitched (the chain
report of ``flow/scan_stitch.tcl``). ``make scan-shift`` on its netlist passed every
chain (1,285 bits each, returned inverted, as the chains have odd length) and the exit
from test mode (``SCAN SHIFT PASS: 16 chains and the exit from test mode``, 1,806 s of
simulation). Nothing in this record was routed, and hold was not
looked at.
