==========================================
Tenth route: wider synthesis-chain removal
==========================================

One ``make signoff NUM_CORES=12 SIGNOFF_JOBS=8`` from a clean clone of ``2b466bb`` (flow
of ``113719c``), with ``build`` linked to a folder of its own, started at the beginning of
a session. It differs from ``ninth-route`` in one setting: after detailed placement the
synthesis buffer trees on paths within 50 ps of failing are removed up to 1,024 loads
(``SYNTH_CHAIN_MAX_SINKS``, ``SYNTH_CHAIN_SLACK_PS`` in ``flow/config.mk``), where
``ninth-route`` took failing paths and at most 128 loads. It ran at the lowest CPU
priority (``nice -n 19``) beside the ECO route and the sign-off runs of ``ninth-route``,
which changes its time and not its result, since the flow repeats at a fixed thread count.

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - synthesis, floorplan, global placement
     - 32 min
     - the same netlist and global placement as ``ninth-route`` (the same database
       checksums through ``3_3_place_gp``)
   * - detailed placement, chains, placement repair
     - 53 min (beside other runs)
     - 2,085 failing paths through 291 synthesis buffer trees; 144 of three or more
       buffers and at most 1,024 loads removed (1,129 buffers), 147 kept. After the setup
       repair -65.1 ps, TNS -23.9 ns, as the placement trial on ``ninth-route``'s
       database read (``runs/ninth-route.rst``, "Wider chain removal")
   * - clock tree
     - 51 min
     - the same tree as ``ninth-route`` (230 taps, 1,155 leaves, 39 port-register
       leaves, 20 SRAM drivers, 8 region stars and both half stars doubled); sizing
       targets 377.4 ps at the slow corner and 279.1 ps at the fast one (``ninth-route``:
       380.7 and 279.7). Setup repair in 31 min; the hold repair started on 17,816
       endpoints, put in 3,063 buffers in 11 min and met hold (``ninth-route`` stopped at
       -14.2 ps after 582). After the stage: setup -40.5 ps, TNS -10.0 ns, hold +19.6 ps
       on placement estimates (``ninth-route``: -35.4 ps, -8.8 ns, -0.8 ps)
   * - global routing
     - 12 min
     - no overflow, 1,995,798 um of wire (``ninth-route``: 2,005,041 um)
   * - detailed routing
     - 76 min elapsed, about 27 min of it stopped (``SIGSTOP``) while the ECO route of a
       probe of ``ninth-route``'s database needed the memory
     - 69,330 violations after the first pass, 9,335, 6,369, 150 and 0 after the fifth
       (``ninth-route``: 69,688, 9,193, 6,628, 151, 0); 1,595,384 um of wire, 2,611,907
       vias (``ninth-route``: 1,604,192 um)
   * - fill, final report, GDS
     - 5 min
     - ``6_final.odb`` and ``6_final.gds``
   * - ECO stage
     - repair 12 min; route stopped
     - with the clone moved to ``39fea64`` before it, so that its repair carries the slew
       fix of ``72ff420`` (buffers on the nets with pins over the limit); see "Where the
       run stands"

Where the run stands
====================

Routed and extracted, before the ECO stage (the ECO stage's own reading with the flow's
SPEF at each corner, ``func``): setup -195.4 / +2.3 / +94.2 ps at SS / TT / FF (TNS
-51.1 ns, 1,084 endpoints; ``ninth-route``: -91.4 / +135.0 / +201.6 ps, -25.4 ns, 959),
hold +7.9 / +5.1 / -4.1 ps, and 194 pins over the 320 ps slew limit on 12 nets
(``ninth-route``: 17 on 10). The wider removal read the same at placement (-65.1 ps
against -65.3 ps) and after the tree stage (-40.5 ps against -35.4 ps), and routes
worse by 104 ps.  ``make route-probe`` with the SPEF at SS: 1,086 failing endpoints,
prefetch 322 (worst -195.4 ps; ``ninth-route`` 260 at -91.4), weight unit 509 (-151.9;
485 at -78.2), tracker 102 (-86.5), lanes 140 (-72.1), ports into the egress 10
(-45.6); the clock's share 35.3 ps on average, 551 of the 1,076 paths from registers
would pass without it; no detoured net. The worst path runs through the nets that the
design repair built again after the 548-load tree of ``u_prefetch/head[0]`` was removed:
``load_slew4001`` (a BUFx24 driving 92 loads, 66.8 fF, 114.9 ps), an INVx13 on 47
loads, and ``wire3680`` and ``wire3678`` (BUFx24 into 90 loads and 67.4 fF), after which
an AND2x2 takes 180.2 ps at the far end of that wire. These flat rebuffered nets read
well on placement estimates and slow down once routed; their loads are among the 194
pins over the slew limit (``u_prefetch/_18602_/B`` 364.8 ps).

The ECO repair (with the slew fix of ``72ff420``) reached -56.6 / +99.9 / +155.1 ps on
its estimates (TNS -5.8 ns, 438 endpoints; ``ninth-route``: -36.1 ps), hold +32.4 /
+21.5 / +15.1 ps, put 12 buffers on the 12 nets and left 18 pins over the slew limit on
estimates. Its ECO route was stopped in its pin access step, by hand: routed, the run was
already worse than ``ninth-route``, and the cores and memory went to a second ECO pass on
``ninth-route``'s database with the slew fix (``runs/ninth-route.rst``). No sign-off has
read the run.

Decision: the run does not replace ``ninth-route``'s database, and ``flow/config.mk`` goes
back to removing trees of at most 128 loads on failing paths, as in ``ninth-route``.
