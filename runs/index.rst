====
Runs
====

Each row is one run of the flow or of sign-off that decided something. Figures at SS in
the ``func`` mode unless the row says otherwise. A dash means the stage was not reached.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ns)
     - hold (ps)
     - overflow
     - DRC
     - cell area (µm²)
     - record
   * - flat synthesis, ``LANES`` = 2 and 1
     - ``fe7e1d1``
     - synthesis
     - -
     - -
     - -
     - -
     - -
     - 27,100 and 24,760
     - ``first-synthesis.rst``
   * - hierarchical synthesis with Booth multipliers
     - ``fab1333``
     - synthesis
     - -
     - -
     - -
     - -
     - -
     - 54,900 (with macros)
     - ``first-synthesis.rst``
   * - mutants, first draw
     - ``fab1333``
     - function
     - -
     - -
     - -
     - -
     - -
     - -
     - ``mutants-erasure-slice.rst``
   * - first placement
     - ``5c0926f``
     - placement
     - -904
     - -422
     - -15
     - -
     - -
     - 29,255
     - ``first-placement.rst``
   * - placement with repair of the worst tenth, RTL before the read rework
     - ``e4d905d``
     - placement
     - -322
     - -136
     - -
     - -
     - -
     - -
     - ``early-clock-tree.rst``
   * - early clock tree, trunk of five stages
     - ``e4d905d``
     - clock tree
     - -
     - -
     - -
     - -
     - -
     - -
     - ``early-clock-tree.rst``
   * - early clock tree, three-stage trunk and gate copies
     - ``e4d905d``
     - clock tree
     - -
     - -
     - -
     - -
     - -
     - -
     - ``early-clock-tree.rst``
   * - removal of ABC's buffers, all and then the arithmetic units' (two runs, stopped)
     - ``ebcc480``
     - placement, resizer
     - -
     - -
     - -
     - -
     - -
     - -
     - ``second-placement.rst``
   * - placement of the reworked reads, repair of the worst tenth
     - ``ebcc480``
     - placement
     - -199
     - -128
     - -
     - -
     - -
     - -
     - ``second-placement.rst``
   * - first route, from the placement of ``ebcc480``
     - ``1ad89b6``
     - detailed route, stopped
     - -175 (after the tree)
     - -137
     - -20.8 (margin 15)
     - 0
     - -
     - -
     - ``first-route.rst``
   * - placement of the cut stages, repair of the worst tenth
     - ``471484a``, flow ``7958414``
     - placement
     - -43.5
     - -9.8
     - -
     - -
     - -
     - -
     - ``third-placement.rst``
   * - second route, from the third placement
     - ``471484a``, flow ``7958414``
     - detailed route, stopped
     - -73.8 (after the tree)
     - -12.6
     - -85.7 (both corners)
     - 0
     - 2 after the fifth pass (stopped in the 25th)
     - -
     - ``second-route.rst``
   * - scripted clock tree, sized at both corners, no repair
     - placement of ``ebcc480``
     - clock tree
     - -
     - -
     - -
     - -
     - -
     - -
     - ``clock-tree-3.rst``
   * - third route, scripted tree to GDS and whole sign-off
     - ``471484a``, flow ``9806566``
     - GDS, sign-off (SIGNOFF FAIL)
     - -142.3
     - -31.6
     - -26.2 (SS), -74.3 (FF)
     - 0
     - 2 (router), 2 (deck, M6.W.3)
     - 32,639 cells, 26,289 macros
     - ``third-route.rst``
   * - fourth route, the third route's tree routed on M6 and M7
     - ``471484a``, tree of flow ``9806566``, routing ``e3cca38``
     - GDS, clock report (no sign-off run)
     - -
     - -
     - -
     - 0
     - 5 (router)
     - 32,639 cells, 26,289 macros
     - ``fourth-route.rst``
   * - fifth route, whole flow from synthesis to sign-off
     - ``471484a``, flow ``d87cfb0``
     - GDS, sign-off (SIGNOFF FAIL)
     - -70.2
     - -13.5
     - -84.3 (SS), -68.5 (FF), -98.4 (shift SS)
     - 0
     - 0 (router), 0 (deck)
     - 33,608 cells, 26,289 macros
     - ``fifth-route.rst``
   * - closure tree, trials of the rebuilt tree on placement estimates
     - ``2467e12``, tree ``948a8f6``
     - clock tree
     - -
     - -
     - -
     - -
     - -
     - -
     - ``closure-tree.rst``
   * - closure, first run on the 52% outline (machine shut down in detailed routing)
     - ``2467e12``, tree ``948a8f6``
     - global route
     - -43.6 (tree stage)
     - -12.5 (tree stage)
     - +19.8 (tree stage, estimates)
     - 0
     - -
     - -
     - ``closure.rst``
   * - sixth route, one ``make signoff`` from a clean clone, before the ECO stage
     - ``1074db6`` (RTL ``2467e12``)
     - GDS, ECO repair
     - -547.7
     - -71.2
     - +2.7 (SS), -11.1 (FF), -19.8 (shift FF)
     - 0
     - 0 (router), 0 (deck)
     - 60,499 cells, taps and macros
     - ``sixth-route.rst``
   * - sixth route, ECO database and its sign-off (recorded run SIGNOFF OPEN, release run SIGNOFF FAIL)
     - flow ``1074db6``, sign-off ``a2fe7ca``
     - ECO GDS, sign-off
     - -414.6
     - -44.4
     - +29.8 (SS), +10.5 (FF), +6.6 (shift FF)
     - 0
     - 0 (router), 0 (deck)
     - 276,200 cells with taps and macros
     - ``sixth-route.rst``
   * - seventh route, channel blockages and tree fixes (ECO route and sign-off not ended)
     - ``a2fe7ca`` (synthesis of ``sixth-route``)
     - GDS, ECO repair
     - -106.9 (routed, extracted, OpenROAD)
     - -36.6 (routed, extracted, OpenROAD)
     - +4.5 (SS), -8.3 (FF), routed, OpenROAD
     - 0
     - 0 (router)
     - -
     - ``seventh-route.rst``
   * - eighth route, synthesis buffer trees removed after the floorplan (stopped at the tree stage)
     - ``4d8902d`` (RTL ``2467e12``)
     - clock tree, setup repair
     - -80.4 (placement), -81.3 (tree stage, stalled)
     - -35.4 (placement)
     - -
     - -
     - -
     - -
     - ``eighth-route.rst``
   * - ninth route, synthesis trees on failing paths removed after placement, half stars doubled, delay buffers on the hold pins the tree stage's repair leaves
     - ``a12d10c``, tree stage from ``983d61a`` (synthesis of ``eighth-route``)
     - GDS, ECO repair
     - -65.3 (placement), -34.2 (tree stage, estimates), -90.0 (global routes), -91.4 (routed, extracted, OpenROAD), -36.1 (ECO repair, estimates)
     - -25.2 (placement), -42.8 (global routes), -25.4 (routed, extracted, OpenROAD)
     - +0.1 (tree stage, estimates), +9.1 (SS), -6.6 (FF), routed, OpenROAD; met after the ECO repair on estimates
     - 0
     - 0 (router)
     - -
     - ``ninth-route.rst``
   * - ninth route, ECO database and its sign-off (recorded run SIGNOFF OPEN, release run SIGNOFF FAIL); the release database
     - flow ``983d61a`` (placement ``a12d10c``)
     - ECO GDS, sign-off, views
     - -69.1 (TT +133.7, FF +201.9)
     - -8.5 (534 endpoints)
     - +34.8 (SS), +11.6 (FF), both modes
     - 0
     - 0 (router), 0 (deck)
     - 60,270 cells, taps and macros (261,893 placed cells)
     - ``ninth-route.rst``
   * - placement trial of the wider chain removal (trees of up to 1,024 loads, within 50 ps)
     - flow as ``ninth-route``, ``flow/config.mk`` of ``113719c``
     - placement
     - -65.1 (placement)
     - -23.9 (placement)
     - -
     - -
     - -
     - -
     - ``ninth-route.rst``
   * - ninth route, ECO repair of ``72ff420`` (slew fix) on its routed database, routed, read by ``signoff --only electrical,slack``
     - ``72ff420``
     - ECO route, partial sign-off
     - -70.5 (sign-off, 540 endpoints)
     - -8.6
     - met
     - 0
     - 0 (router)
     - -
     - ``ninth-route.rst``
   * - ninth route, second ECO pass on the routed ``ecoslew`` database (``eco2``; SLVT share 25.8%, not taken)
     - ECO stage ``72ff420`` (checkout of ``784e639``)
     - ECO route
     - -35.9 (ECO repair, estimates), -44.9 (routed, extracted, OpenROAD, 252 endpoints)
     - -1.5 (ECO repair, estimates), -2.5 (routed, extracted, OpenROAD)
     - met (ECO repair, estimates)
     - 0 (incremental global route)
     - 0 (router)
     - -
     - ``ninth-route.rst``
   * - ninth route, third ECO pass on ``eco2`` (stopped in its route)
     - ECO stage ``72ff420``
     - ECO repair
     - -38.5 (ECO repair, estimates)
     - -0.5 (ECO repair, estimates)
     - met (ECO repair, estimates)
     - -
     - -
     - -
     - ``ninth-route.rst``
   * - ninth route, second ECO pass with the SLVT budget (``eco2s``) and its sign-off (recorded run SIGNOFF FAIL, release run SIGNOFF FAIL; ``rtl`` fails, clock worse); not taken
     - ECO stage ``d479df3`` (flow ``983d61a``, placement ``a12d10c``)
     - ECO GDS, sign-off, views
     - -45.1 (TT +134.0, FF +201.4)
     - -2.5 (247 endpoints)
     - +32.2 (SS), +11.7 (FF), both modes
     - 0 (incremental global route)
     - 0 (router), 0 (deck)
     - 60,286 cells, taps and macros (261,974 placed cells)
     - ``ninth-route.rst``
   * - tenth route, one ``make signoff`` from a clean clone: trees of up to 1,024 loads within 50 ps removed after placement
     - ``2b466bb`` (flow ``113719c``), ECO stage ``39fea64``
     - GDS, ECO repair; ECO route stopped (worse than ``ninth-route``)
     - -65.1 (placement), -40.5 (tree stage, estimates), -195.4 (routed, extracted, OpenROAD), -56.6 (ECO repair, estimates)
     - -23.9 (placement), -51.1 (routed, extracted, OpenROAD)
     - +19.6 (tree stage, estimates), +7.9 (SS), -4.1 (FF), routed, OpenROAD; met after the ECO repair on estimates
     - 0
     - 0 (router)
     - -
     - ``tenth-route.rst``
   * - prefetch mends, sign-off bench and ``make one-lane`` (no layout)
     - ``69660e6``, ``f1548a5``
     - bench: 12 of 12 runs and the one-lane run pass on ``f1548a5`` (10 of 12 on ``69660e6``)
     - -
     - -
     - -
     - -
     - -
     - -
     - ``prefetch-mends.rst``
   * - eleventh route, ``make gds`` from a clean clone of the mended RTL
     - ``f1548a5``
     - clock tree; stopped in global routing (not converging)
     - -300.7 (placement), -330.5 (tree stage, estimates)
     - -100.3 (placement), -87.6 (tree stage)
     - met after the tree stage's repair (19,239 buffers)
     - -
     - -
     - 55,481 (synthesis)
     - ``eleventh-route.rst``
   * - tracker region, placement trials on the netlist of ``eleventh-route``
     - ``f1548a5``
     - placement (three trials; the detailed placement failed with the region kept, the
       global placement diverged with a smaller one)
     - -103.0 (region for the global placement only)
     - -32.8
     - -
     - 0.171 (global placement)
     - -
     - -
     - ``tracker-region.rst``
   * - short LTF2 and bank mapping mends, sign-off bench (no layout)
     - ``7e8f335``, ``235f59b``, ``5d4a8e5``, tests ``9f92703``
     - bench: 12 of 12 runs pass at ``9f92703``, 9 of 12 with the RTL of ``b721250``
     - -
     - -
     - -
     - -
     - -
     - -
     - ``bank-mapping.rst``
   * - twelfth route, ``make signoff NUM_CORES=12`` from a clean clone, tracker region;
       release 1.1
     - ``7e77821`` (RTL ``5d4a8e5``), went on from its global routes at ``1fe3e4d``
     - ECO database, both sign-off runs (recorded: SIGNOFF FAIL, rtl failed; release:
       SIGNOFF FAIL, record 17 of 17), views
     - -81.8 (placement), -86.8 (tree stage, estimates), -126.0 (routed), -105.7
       (sign-off)
     - -19.9 (sign-off, 824 endpoints)
     - +1.0 (sign-off, FF)
     - 0.173 (global placement), 0 (global routing)
     - router 0; sign-off ``drc`` passes
     - 55,621 (synthesis), 34,936 cells and 26,289 macros (sign-off)
     - ``twelfth-route.rst``
   * - prefetch lookahead, sign-off bench and sweeps (no layout)
     - ``b65a7d2``
     - bench: 12 of 12 runs pass (``drain_overlap`` with the packets at distances 255 and
       263 fails on ``5d4a8e5``)
     - -
     - -
     - -
     - -
     - -
     - -
     - ``prefetch-lookahead.rst``
