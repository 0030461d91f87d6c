==============
eleventh-route
==============

The first layout of the mended RTL (``runs/prefetch-mends.rst``): ``make gds
NUM_CORES=12`` from a clean clone of ``f1548a5``, the flow of release 1.0's run
``ninth-route`` unchanged (floorplan, tree, routing and ECO stage of ``983d61a`` and later,
synthesis trees removed on failing paths up to 128 loads). It started at 08:49 on the
machine's clock beside the CI and bench runs of the same day, and was stopped in global
routing at 10:49, because its tree stage ended 296 ps worse than ``ninth-route``'s.

Stages
======

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - synthesis
     - 15 min
     - 239,586 cells, 55,481 µm² of cells and macros (``ninth-route``, RTL ``2467e12``:
       235,962 cells, 55,571 µm²); the outline derived from it is the same 482.0 x
       241.1 µm core
   * - floorplan and global placement
     - 21 min
     - the placer's last pass went back to an overflow of 0.222, as in ``ninth-route``
   * - detailed placement, chains, placement repair
     - 40 min
     - setup at SS on placement estimates -918.8 ps before (``ninth-route``: -308.5 ps);
       1,079 failing paths through 178 synthesis buffer trees, 86 removed (545 buffers);
       after the design repair -803.8 ps (TNS -153.6 ns); after the setup repair
       -300.7 ps, TNS -100.3 ns (``ninth-route``: -65.3 ps, -25.2 ns)
   * - clock tree
     - 54 min
     - setup repair to -330.5 ps, TNS -87.6 ns (``ninth-route``: -34.2 ps); the hold
       repair started on 17,274 endpoints and met hold with 19,239 buffers
       (``ninth-route``: 17,854 endpoints, 582 buffers, stopped at -14.2 ps)
   * - global routing
     - stopped
     - -

Reading the placement
=====================

The worst path at placement runs inside the tracker, from a group sum to a half product
of the group cross product, 25 cells with four wire buffers among them:

.. code-block:: text

   Startpoint: u_pilot_tracker/upper_re[7]$_SDFF_PP0_
   Endpoint: u_pilot_tracker/cross_ri_high_7[24]$_DFF_P_
        41   62.4   50.2   40.2  126.9 ^ u_pilot_tracker/wire2641/Y (BUFx12f_ASAP7_75t_SL)
         2    4.7   17.7   75.5  932.1 v u_pilot_tracker/wire597/Y (BUFx12f_ASAP7_75t_SL)
                              -300.7   slack (VIOLATED)

The next worst endpoints are further tracker cross products, the weight unit's
``term_high_s10`` and the lanes' ``re_cos_high_5``, all in units whose RTL the mends did not
touch. The synthesized netlist is not the cause. Timed without wires (both netlists of the
same flow, ``1_synth.odb``, SS), ``f1548a5`` is better than the RTL of release 1.0
(``5f6ad80``, synthesized again for this comparison): tracker cross products +142.6 ps
against +103.6 ps, weight unit +90.6 against +44.6 ps, prefetch +274.1 against +158.9 ps.
Synthesis is not unit by unit repeatable, though: the tracker came out at 2,020.6 µm²
against 2,072.4, the weight unit at 12,501.1 against 12,415.6 (101,244 against 100,515
cells), with unchanged RTL. The prefetch grew from 2,200.2 to 2,583.1 µm². On the placed
database the tracker's 31,460 cells spread over 150.6 to 479.8 µm in x and 12.2 to
153.6 µm in y, around the prefetch (21,407 cells, centre at 279 x 156 µm).

No placement of release 1.0's RTL was left to compare with, so ``5f6ad80`` was placed in
the same flow at the same core count (``make place NUM_CORES=12`` in a clone, 55 min from
its netlist). It repeats ``ninth-route`` step for step: -308.5 ps before the repair, 105
of 234 synthesis trees removed (626 buffers), -308.0 ps after the design repair and
-65.3 ps, TNS -25.2 ns, after the setup repair. The loss therefore follows the RTL.
Read on both resized placements (``3_4_place_resized.odb``, before any setup repair),
unit by unit:

.. list-table::
   :header-rows: 1

   * - unit
     - worst slack, ``5f6ad80``
     - worst slack, ``f1548a5``
     - cells and box, ``5f6ad80``
     - cells and box, ``f1548a5``
   * - pilot tracker
     - -212.7 ps
     - -936.2 ps
     - 31,593; 162 to 402 x 108 to 234 µm, centre 276 x 156
     - 31,360; 135 to 479 x 13 to 154 µm, centre 321 x 83
   * - prefetch
     - -184.8 ps
     - -181.1 ps
     - 17,870; centre 261 x 139
     - 21,428; centre 279 x 156
   * - weight unit
     - -303.8 ps
     - -264.3 ps
     - 100,676
     - 101,361
   * - lanes
     - -235.3 ps
     - -289.5 ps
     -
     -

The prefetch grew by 3,558 cells (the write's word into every entry, the expected tones,
the window by slot) and took the middle of the core where the tracker sat, and the
tracker went south-east and spread over 344 µm instead of 240, so its cross products now
cross long wires. Only the tracker lost; the other units are within about 50 ps of
release 1.0. Fixes for the next run, none tried yet: keep the tracker together by a
placement region (this OpenROAD's global placer has limited region support with the
timing-driven resizer), or shrink the prefetch's new logic. The run was stopped, since
a tree stage at -330.5 ps cannot route to the release database's -69.1 ps.
