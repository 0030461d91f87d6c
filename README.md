# Emporia-EQ

Emporia-EQ is the 2x2 receive equalizer of one Wi-Fi radio in a Wi-Fi, Bluetooth and
cellular combo chip. It takes FFT tones of both receive chains, forms per-tone MMSE
weights from the two long training symbols, tracks the common phase and timing slope
from the pilots, and sends equalized points with a reliability per stream to the
decoder. It is one flat ASAP7 block, `emporia_eq`, clocked at 960 MHz by the baseband
PLL `bbpll` in its southwest corner, with 16 `fakeram_256x128` and 4 `fakeram_256x64`
macros.

![routed layout](doc/images/routed.png)

**Status: not signed off.** The RTL is that of `b65a7d2`, the RTL frozen at `471484a`
with the later changes listed under "RTL freeze". The release database is the ECO
database of run `twelfth-route` (RTL `5d4a8e5`, flow `7e77821`, see "Release 1.1"), and
the hand-off views and every layout and sign-off figure below are its own. Its RTL lacks
the prefetch lookahead of `b65a7d2`, so its readouts take up to 2,255 cycles at some
distances that are not multiples of 8 while the next symbol arrives (see Open items). No
layout of `b65a7d2` has finished yet. Its run, `thirteenth-route`, had reached placement
when this was written (`runs/thirteenth-route.rst`), and the clock tree (`1d54b26`) and
the ECO stage's slew fix (`e33a0ab`) have changed since release 1.1 on trials at
placement and global routing only. On it
sign-off leaves setup at SS in `func`, the slew limit at every corner and the mutant bar
open, and its RTL comparison fails on the ECO netlist while it passes on the routed
netlist before the ECO stage (see Open items). The project's clock report fails at every
corner on clock-path slew and at SS and TT on insertion, and at SS on skew. DRC, LVS, IR
drop, power, the bench, coverage, the gate-level simulation and the comparison with the
synthesized netlist, the views, the scan shift and the four-state reset simulation pass.
The figures and their causes are in `runs/twelfth-route.rst`, the changes of the RTL
after release 1.0 in `runs/prefetch-mends.rst` and `runs/bank-mapping.rst`, and the
misses in `signoff/pending` and under "Open items" below.

## Targets and results

Figures come from the runs named in the last column, recorded in `runs/`. The sign-off
figures are those of the recorded and release runs of signoff 1.6d on `twelfth-route`'s
ECO database (`-D variant=eco`), the clock figures those of `make clock-report` on it with
the flow's extracted parasitics. Release 1.0's figure is given where the new database
reads worse.

| target | specification | measured | run, commit |
|---|---|---|---|
| whole sign-off run | SIGNOFF PASS | recorded run SIGNOFF FAIL: 24 checks pass (lock, size, design, bench, structure, coverage, placement, equiv, gatesim, drc, lvs, power, crossings, grid, parasitics, corners, ir, exceptions, constrained, clocks, sdc, macros, routing, goals); rtl fails (a `tool:` row now, see Open items); slack, electrical and mutants are open on pending rows; frozen, antenna, rebuilt, levels, faults and record have nothing to judge. Release run SIGNOFF FAIL: record passes (17 of 17), and mutants, rtl, slack and electrical fail under the release bars | `twelfth-route` ECO database, flow `7e77821` |
| setup at SS, 0.63 V, 100 C, `func` | 1,041.7 ps, WNS 0 | -105.7 ps at SS (TNS -19.9 ns, 824 of 46,335 endpoints; release 1.0: -69.1 ps, TNS -8.5 ns, 534 endpoints), +150.1 ps at TT, +237.7 ps at FF; `shift` +695.7 / +700.8 / +703.5 ps at SS / TT / FF | `twelfth-route` ECO database |
| hold, every corner and mode | WNS 0 | met: +36.0 / +23.3 / +1.0 ps at SS / TT / FF in `func` and in `shift` | `twelfth-route` ECO database |
| slew, capacitance, fanout | no pin over its limit | 96 / 68 / 71 pins over 320 ps at SS / TT / FF in both modes (worst 407.7 ps at `u_prefetch/_22994_/A2`; release 1.0: 17 / 0 / 0 pins, worst 368.5 ps); no capacitance miss; neither Liberty nor the SDC limits fanout | `twelfth-route` ECO database |
| latency, last tone in to first beat out | at most 40 cycles | 32 cycles in most runs, 39 worst case (`drain_overlap`), 35 in `backpressure`; the bench fails any symbol over 40 | sign-off `bench` on `b65a7d2` |
| symbol cycles, 2,048 tones | at most 2,100, up to 2,331 (*N* + 283) where the tone-mapper distance is a multiple of 8 and the next symbol arrives during the readout | RTL `b65a7d2`: 2,048 (`workload`); 2,063 in `drain_overlap` (full symbols back to back at distance 8, and at 255 and 263, where the RTL of `5d4a8e5` took 2,241); with three back-to-back symbols 2,048 at every distance that is not a multiple of 8 and at most 2,068 at the multiples, 2,076 with ten (`runs/prefetch-lookahead.rst`); one lane 4,095. The release database's RTL (`5d4a8e5`) takes up to 2,255 cycles (distance 263) | sign-off `bench` and `make one-lane` on `b65a7d2`; sweeps on `b65a7d2` and `5d4a8e5` |
| cells | about 50,000; planned size 236,000 in the locked limits | 241,185 after synthesis with `LANES` = 2 (sign-off `size` counts 225,610 without buffers and ties and passes), 268,963 placed cells in the ECO database | `twelfth-route` ECO database |
| die area, utilization, aspect | 115,000 to 122,000 µm², 52%, 2:1 | die 486.3 x 245.4 µm (119,358 µm²); 53.1% of a 482.0 x 241.1 µm core; aspect 1.999 | `twelfth-route` ECO database |
| mutants caught | 26 of 30, 14 of 20 | 25 of 30, 19 of 20; the five survivors of the draw over all modules are equivalent at the ports by own proofs (see Open items) | sign-off `mutants`, `twelfth-route` ECO database |
| coverage | 90% of lines and branches | 97.77% of lines, 96.21% of branches | sign-off `coverage`, `twelfth-route` ECO database |
| insertion delay, skew | at most 350 ps, 80 ps | 439.5 / 360.2 / 319.4 ps and 85.9 / 74.0 / 69.3 ps at SS / TT / FF in `func` (release 1.0: 417.7 ps and 83.1 ps at SS, 343.1 ps at TT); `shift` insertion from `scan_clk` 562.5 / 453.4 / 397.3 ps (no limit) | `make clock-report`, `twelfth-route` ECO database |
| clock-path slew | at most 100 ps | 103.4 / 100.3 / 101.0 ps at SS / TT / FF, 6 / 2 / 3 pins over (`clock_star3_21/A`, behind `clock_star1_5_copy`); release 1.0: 101.5 ps at 10 pins at SS, none at TT and FF | `make clock-report`, `twelfth-route` ECO database |
| clock outputs, *M* - *L* | at least 60 ps | `fft_clk` 238.2 to 325.5 ps, `dec_clk` 116.1 to 165.6 ps over every corner and mode | `make clock-report`, `twelfth-route` ECO database |
| SRAM clock lead | 25 to 40 ps at SS, at least 30 at FF | 19.8 to 60.3 ps at SS, 13.2 to 45.6 ps at FF (release 1.0: 34.2 to 52.9 and 18.9 to 40.2 ps) | `make clock-report`, `twelfth-route` ECO database |
| SLVT share | at most 25% of cells | 24.8% (66,723 of 268,694 cells) | `scripts/slvt_share.tcl`, `twelfth-route` ECO database |
| scan chains | 16, equal length, shifted through | 16 chains of 1,356 or 1,357 flops (21,698); `make scan-shift` passes every chain, both clock outputs and the exit from test mode on the routed netlist | `twelfth-route` ECO database |
| four-state reset simulation | no control signal unknown after reset | passes, `LANES` = 2 and 1, with both clock outputs never unknown | `make reset-four-state`, `twelfth-route` checks and CI |
| static IR drop | at most 2% | sign-off `ir` passes: VDD 0.90% (6.31 mV), VSS 1.08% (7.54 mV), VDDPLL 0.29%, VSSPLL 0.15% | `twelfth-route` ECO database |
| power, `drain_overlap` window | grid sized for about 130 mW on VDD | 164.0 mW at TT, 96.3 mW of it in the macros (estimate, typical-only SRAM views); sign-off `power` passes | `twelfth-route` ECO database |
| DRC, LVS | clean | sign-off `drc` passes (245 of 1,225 windows; 148,984 markers in the 18 rules that stock blocks break, not judged), router 0 violations; `lvs` passes (7 of 7) | `twelfth-route` ECO database |

`LANES` is 2. The rule of taking the value nearest 50,000 cells would give 1, but both
values are about four times that size, and one lane would miss the 2,100-cycle symbol
limit (see `runs/first-synthesis.rst`).

The picture at the top is the ECO database of `twelfth-route`, scaled from the flow's final
report image by `make picture-routed` (`doc/images/twelfth-route.png` is the same run
before its ECO stage). `doc/images/placed.png` shows the placed database of
`third-placement`.

## RTL freeze

The RTL was frozen at `471484a`. A later RTL change needs a reason from a report, a
review or a failing test. Four such changes have been made:

- `2467e12` adds the clock outputs `fft_clk` (west edge) and `dec_clk` (east edge), the
  one port change. The FFT block and the decoder run on `clk_bb`, which starts at the PLL
  inside this block, so the chip can only clock them from our ports. Each is taken after
  the clock mux through a clock buffer wrapper (`eq_clock_buf`) and a port buffer, and
  carries a generated clock in both modes.
- `69660e6` and `f1548a5` change the prefetch, the erasure marker's close handling, the
  tracker's pilot flag and the one-lane readout, with no port change, for six cases legal
  at the ports that the frozen RTL failed (`doc/design_review.rst`, R4-1 to R4-6). Each
  case has a test that fails on the RTL before them (`5f6ad80`); the tests and the runs
  are in `runs/prefetch-mends.rst`. The prefetch queue, its assertion and those of the
  egress FIFO, the symbol buffer and the erasure store (held off until a reset has
  acted) are described in the specification's "Prefetch" section.
- `7e8f335`, `235f59b` and `5d4a8e5` change ingress, the prefetch, the weight unit, the
  weight banks and the readout, with no port change, for two more such cases (R4-7 and
  R4-8): only a trained packet's tones wait for a weight write, and a packet whose
  tone-mapper distance is a multiple of 8 uses a permuted weight-bank mapping. The tests
  and sweeps are in `runs/bank-mapping.rst`.
- `b65a7d2` changes the prefetch and the readout, with no port change, for readouts of
  up to 2,255 cycles while the next symbol arrives at 29 distances that are not
  multiples of 8. The readout gives the prefetch the bank of its read after the next one,
  and the prefetch fetches a tone on that bank first where the nearer tone can wait a
  cycle. The test (`drain_overlap`, distances 255 and 263) and the sweeps are in
  `runs/prefetch-lookahead.rst`.

The core is fixed at 482.0 x 241.1 µm, the 52% outline of the routed cell, tap and macro
area of run `fifth-route` (about 60,300 µm²), with a die of 486.3 x 245.4 µm
(119,358 µm²). Synthesis gives 55,571 µm² of cells and macros for `2467e12` and
241,185 cells and 55,621 µm² for `5d4a8e5`, so the outline holds both.

## Open items

Each has its figure in `signoff/pending` or in the run named. The figures are those of
`twelfth-route`'s ECO database unless an item says otherwise.

- The release database is laid out from the RTL of `5d4a8e5`, which lacks the prefetch
  lookahead of `b65a7d2`. With that RTL a two-lane readout of full symbols back to back
  at *N* = 2048 takes up to 2,255 cycles (distance 263) at 29 distances that are not
  multiples of 8, over the 2,100-cycle limit, so data symbols closer than the
  13,056-cycle period can be dropped there. No beat is corrupted. The layout of
  `b65a7d2` (`runs/thirteenth-route.rst`) has not finished.
- Setup at SS in `func`: -105.7 ps, TNS -19.9 ns, 824 of 46,335 endpoints, worst from
  `u_prefetch/head[0]` to `ev_weights[104]`. TT, FF and `shift` are met. Release 1.0
  read -69.1 ps, TNS -8.5 ns, 534 endpoints, so this database is worse. Before its ECO
  stage the routed database read -126.0 ps (release 1.0's run: -91.4 ps). About 45 ps of
  each failing path there is the clock (`make route-probe`, "clock share"), because the
  launch and capture clock paths part at the end of the trunk and the 5% derates on each
  side do not cancel, and 770 of the 1,183 failing endpoints would pass without it. The
  worst paths start at the prefetch's head pointer, whose fanout runs through thirteen
  buffers (668 ps) on the worst path before the ECO stage, and in the weight unit, where
  two region feeds of the tree arrived 144.8 ps apart at the tree stage, 42.3 ps of it
  returned as reconvergence credit (`runs/twelfth-route.rst`). The ECO repair read -85.8
  ps on its own estimates. The fixes tried on earlier layouts (channel blockages,
  removing synthesis buffer trees, a second ECO pass) are in `runs/ninth-route.rst` and
  `runs/tenth-route.rst`. On the RTL of `b65a7d2` the same flow placed the prefetch as a
  band across the core that split the weight unit, -162.5 ps after the placement repair
  against `twelfth-route`'s -81.8 ps. A region for the prefetch or for the weight unit did
  not serve, because the global placer charges every region with the same fixed area and
  counts the macros inside a region's bounding box as room (`runs/thirteenth-route.rst`).
- Slew: 96 / 68 / 71 pins over 320 ps at SS / TT / FF in both modes (worst 407.7 ps at
  `u_prefetch/_22994_/A2`). At SS 48 of them are gate inputs in the prefetch's fetch
  logic and 46 are scan-enable pins of weight-unit registers. Release 1.0 had 17 pins
  over at SS. The routed database had 50 pins over before the ECO stage, and the stage's
  slew fix of that flow, which buffered only nets of one to four loads driven by a small
  cell, left 15 over on its estimates. The fix of `e33a0ab` repairs every net within 10%
  of the limit in stages of 40 µm, and took the pins over from 122/94/107 to 18/0/0 on
  global routes of `thirteenth-route`'s first placement; it has not yet run on a routed
  database.
- The clock tree misses its insertion limit at SS and TT (439.5 and 360.2 ps against
  350; FF 319.4 ps), its skew limit at SS (85.9 ps against 80) and the 100 ps clock-path
  slew at every corner (103.4 / 100.3 / 101.0 ps at 6 / 2 / 3 pins, at the inputs of
  region feeds behind the region-star copies). Release 1.0 read 417.7 ps and 83.1 ps at
  SS and passed at TT and FF, so this tree is worse. On this outline a repeater line
  straight from the mux to the farthest register, at the trunk's 0.36 ps a µm, would
  read about 316 ps on estimates and about 350 ps routed: the limit leaves no margin
  with the PLL in the south-west corner and the clock on M6 and M7, whose wire (about
  14.5 ohm/µm at any width) slows every span (`runs/closure-tree.rst`, "Floor on this
  outline"). The tree's hub stages cost about 70 ps over that line. The tree of
  `1d54b26` bounds each tap by the load of its clock pins and splits the region hubs; on
  `thirteenth-route`'s first placement it took the skew from 57.4 to 52.5 ps and the
  register spread from 30.4 to 21.8 ps at SS on estimates, with insertion unchanged
  (394.4 ps).
- The cell count is about 4.8 times the requirements' 50,000 (241,185 after synthesis;
  the locked limits take 236,000 as the planned size). The weight unit alone forms a 2x2
  MMSE inverse every cycle with 59 multipliers (100,515 cells).
- The mutant bar is missed by one: 25 of 30 in the draw over all modules (the bar is
  26), 19 of 20 in control logic (the recorded sign-off run of `twelfth-route` and the
  CI runs of `e2a3229` and of `270a749`, RTL `b65a7d2`, with the same six survivors). The sign-off command's equivalence proof of each survivor runs under
  a 20 s CPU limit (`prlimit --cpu=20` in each proof's command), which its patience
  setting does not raise, so none is decided at this size (tried again in the CI runs of
  `1074db6`, `f043adc`, `e3b26a5`, `4d8902d`, `a12d10c`, `bb02f5c`, `27189c9`,
  `39fea64`, `7187b82`, `bb74ef5` and `d479df3`, in the release run of `sixth-route`'s
  ECO database and in both sign-off runs of `ninth-route`'s first and second ECO
  databases, with signoff 1.6d, in the mutants runs of `f1548a5` and of the CI of
  `e2a3229` and `270a749`, and in both sign-off runs of `twelfth-route`'s ECO database).
  Our own proofs stand in (`make mutant-proofs`, `tests/mutants/README.rst`): the slope
  saturation, blank limit and order-half survivors (2, 7 and 26 in the draw of
  `e2a3229`, 2, 6 and 25 in that of `2467e12`) are proved equivalent at the scope of
  their units, and a settle check with the reset argument shows that the two tracker
  clock-gate survivors (14 and 21) change no port, so no test can catch any of the five.
  The control survivor of `e2a3229` (92, an ordinary fetch that no longer keeps off the
  lanes' next bank, in the fetch choice for the slot behind the head) acts only while at
  most one item waits; 54 traffic variants that trigger it up to 113 times gave the same
  beats and figures as the RTL, so no test catches it yet (`runs/bank-mapping.rst`).
  The new `drain_overlap` packets at distances 255 and 263 do not catch it either, though
  they catch the same change made in every slot (2,263 cycles at distance 255).
- With `LANES` = 1, the bench runs `blanking`, `tracking`, `malformed` and
  `config_midpacket` fail (`f1548a5`, bench built with `LANES` = 1 and `+lanes=1`).
  Their data symbols are spaced for two lanes, closer than one lane can read them (about
  2N cycles), so a symbol is dropped, as the specification says it must be, while the
  expected beats assume none is. `make one-lane` runs the one-lane case.
- With two lanes, data symbols closer than the 13,056-cycle period can be dropped when
  the tone-mapper distance is a multiple of 8, because a readout then takes up to *N* +
  283 cycles while tones arrive (at most 2,076 measured at *N* = 2048 on `b65a7d2`; the
  interface's link rules give the figures).
- Sign-off's RTL comparison fails on the ECO database (328 of 21,355 registers' next
  states differ, in `u_weight_unit.snr_s15` and `weight_product_s16`, with
  `det_log_s14[8]` and the tracker's `slope_low_16[7:1]` of the RTL and the netlist's
  `recip_value` without a partner). On the routed database before the ECO stage the same
  check passes (`signoff run ... -D variant=base --only rtl`, 7 of 7, with 735 of 66,459
  compare points resting on 20,000 random cycles, so not a full proof), and `equiv`
  proves both that database and the ECO database equal to the synthesized netlist. The
  ECO stage renames no register, so by those three results the netlist handed over is
  the RTL of `5d4a8e5`, within the random part of the first, and the failure is the
  command's register matching on the ECO netlist (a `tool:` row in `signoff/pending`).
  Release 1.0's second ECO pass failed the same way (`runs/ninth-route.rst`).
- The IR-drop power window (6,920 to 9,039 ns of `drain_overlap`, measured on the RTL of
  `5d4a8e5` and again, unchanged, on that of `b65a7d2` with the regenerated case) is a fixed time and must be measured again whenever that case is
  regenerated or the RTL changes its timing. The IR sources in
  `signoff/emporia_eq_bumps.toml` follow the outline and must be made again with `make
  bump-sources` when it changes.
- The scan shift simulation takes about 30 minutes in Icarus on the routed netlist, so
  it is part of `make signoff`, not CI.
- One `make signoff` from a clean clone has not yet run to its end without a stop. At 12
  cores the flow takes about 4 h to the routed database and GDS, the ECO stage about 1 h
  30 min (each `DRT-1231` restart of its router adds up to 40 min) and the sign-off run
  about 2 h, longer than one working session. `twelfth-route`'s `make signoff` started
  from a clean clone of `7e77821` and was stopped by the end of a session in detailed
  routing. The same command in the same clone, fast-forwarded to `1fe3e4d` (the same
  flow, constraints and RTL), went on from the saved global routes to the end
  (`runs/twelfth-route.rst`).

## Release 1.1

Release 1.1 is **not signed off**. It carries the ECO database of run `twelfth-route`
(`build/flow/results/asap7/emporia_eq/eco/6_final.odb`; RTL `5d4a8e5`, flow `7e77821`,
at `NUM_CORES=12`), and the figures in the table above come from it.
`signoff run signoff/emporia_eq.toml -D variant=eco --release` on that database ended in
**SIGNOFF FAIL**: 25 checks passed, lock (against the locked limits) and record (17 of
17 figures within 2% of `runs/signoff.csv`) among them, and mutants, rtl, slack and
electrical failed under the release bars, where an open item fails (1 h 57 min at
`-j 6`). The recorded run beside it (`--record`, `-j 8`, started by `make signoff`) ended
in SIGNOFF FAIL with rtl failed and slack, electrical and mutants open on their pending
rows (`runs/twelfth-route.rst`).
The misses are listed under "Open items" and in `signoff/pending`. The database and its
views are not kept in the repository; they are made again by `make signoff
NUM_CORES=12` from a clone of `7e77821` or of any later commit with the same flow and
RTL (the flow repeats exactly at a fixed core count). Its ECO stage (`flow/eco.mk`,
`flow/eco.tcl`, `flow/slew_fix.tcl`, `flow/slvt_budget.tcl`) is part of `make signoff`
and works on any routed database. No ECO script, patch or metal change is tied to this
database or to release 1.0's. Later commits change the RTL (`b65a7d2`), the clock tree
(`1d54b26`) and the ECO stage's slew fix (`e33a0ab`), so they lay out another database.

Release 1.0 was the ECO database of run `ninth-route` (RTL `2467e12`, placement
`a12d10c`, clock tree, routing and ECO stage `983d61a`), which `make signoff
NUM_CORES=12` makes again from a clone of `983d61a`. Its RTL has the prefetch and bank
faults that `runs/prefetch-mends.rst` and `runs/bank-mapping.rst` describe, so it must
not be built into a chip.

The hand-off files are written into `build/views` by `make views` (part of
`make signoff`), from the final database of the flow, or from any routed database with
`VIEWS_ODB` and `VIEWS_GDS`:

| file | content | size, `twelfth-route` ECO database |
|---|---|---|
| `emporia_eq.gds` | layout, with the SRAMs and the PLL as cells for the chip's merge | 390.9 MB |
| `emporia_eq.v` | netlist, SRAMs and PLL as instances | 52.0 MB |
| `emporia_eq.lef` | abstract: outline, pins with layer and place, supply pins on M8 and M9, obstructions on M1 to M7 | 50.2 kB |
| `emporia_eq_SS.lib`, `_TT.lib`, `_FF.lib` | timing model of `func` at each corner, with the link ports' arcs against `fft_clk` and `dec_clk` | 85.7 kB each |
| `emporia_eq_SS_clock_ports.csv`, `_TT`, `_FF` | the link ports' timing against the clock outputs as a table | 9.5 kB each |
| `emporia_eq_SS.spef`, `_TT.spef`, `_FF.spef` | parasitics | 447.2 MB each |
| `emporia_eq_func.sdc`, `emporia_eq_shift.sdc` | hand-off constraints of each mode | 80.1 kB, 77.5 kB |
| `emporia_eq_pins.rst`, `emporia_eq_macros.csv`, `emporia_eq_bumps.csv` | pin table, macro places, bump map | 11.3 kB, 1.7 kB, 2.2 kB |
| `bbpll.lef`, `bbpll_ss.lib`, `_tt.lib`, `_ff.lib`, `bbpll_model.sv` | the PLL's views | 1.4 to 2.6 kB |

`make views` on that database (in `make signoff-checks`, beside the sign-off runs)
passed `scripts/check_views.py`: every view present, not empty, not older than the
database, ports equal to the netlist's 209 port bits, the ten reserved
`tone_data[57:48]` bits without a path in the port tables, PLL views as the requirements
give them. Each corner's Liberty is written in a session of its own. `doc/integration.rst`
tells the chip team how to place, connect, time and power the block.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification, interface description, design review, integration notes |
| `rtl/` | SystemVerilog, one module per file; `eq_tables_pkg.sv` is generated by `model/tables.py` |
| `model/` | bit-exact reference model, table and case generators |
| `tb/` | self-checking top-level testbench |
| `tests/cases/` | stimulus and expected beats written by `model/gen_cases.py` |
| `tests/unit/` | unit benches of the arithmetic and control units against the model |
| `tests/scan/`, `tests/reset/`, `tests/clock/`, `tests/mutants/` | benches of the scan shift and the four-state reset simulation, broken chains for the floorplan check, the clock report's bad trees, the surviving mutants' equivalence proofs |
| `scripts/` | the project's own checks: floorplan, clock report, SLVT share, scan shift, four-state reset simulation, views, layout picture, unit map |
| `flow/` | constraints by mode and the Tcl flow around the ORFS asap7 platform |
| `views/` | PLL abstract, timing views and behavioral model |
| `signoff/` | sign-off configuration, locked limits, open items |
| `runs/` | run table and records |

## Tools

The project needs the installed `signoff` command (sign-off of every check that it
makes), OpenROAD-flow-scripts with the ASAP7 platform, Yosys with `read_slang`,
OpenROAD, Verilator, Icarus Verilog and Python 3 with NumPy and pytest. Only `SIGNOFF
PASS` from `signoff run signoff/emporia_eq.toml` counts as signed off.

## Getting started

On a machine with the tools above (OpenROAD-flow-scripts is looked for in
`/opt/orfs/flow`; set `FLOW_HOME` if it lies elsewhere):

1. Clone the repository. Everything the flow writes goes to `build/`. It took 23 GB by
   the end of the ECO stage, the views and the sign-off runs of `twelfth-route`, so on a
   small disk make `build` a link to a roomy folder before the first command (`ln -s /var/cache/emporia-build build`); a missing `build/`
   is created by the commands.
2. `make check` runs the test command (about 30 minutes at 8 cores; `.ci/run` installs
   pytest and rsync first where they are missing and then runs it).
3. `make gds` takes the flow from the RTL to the routed database and its GDS in
   `build/flow/results/asap7/emporia_eq/base` (about 4 h at 12 cores in run `twelfth-route`;
   detailed routing needs about 28 GB, so give a machine with less memory some swap).
   `make views` then writes the hand-off views of that database into `build/views`.
4. `make signoff` does all of it in one command: the flow to GDS, the ECO stage and its
   final database, the views of that database, the whole sign-off run and the project's
   own checks (`make signoff NUM_CORES=12`; about eight hours, and not yet seen to end
   without a stop). The flow runs repeat exactly at a fixed `NUM_CORES`; the figures in
   this README name theirs.

## Commands

| command | what it does |
|---|---|
| `make check` | the test command: model tests, case freshness, unit tests, the four-state reset simulation and its failing case, the mutant proofs' failing case, `signoff run --only lock,design,bench,mutants,coverage`, the flow through global placement, scan stitching on a legalized copy and its checks, the floorplan check against a bad database, and `signoff run --early` on the stitched database |
| `make cases` | rewrites `tests/cases` from the model |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make gds` | flow stages, into `build/flow` |
| `make views` | hand-off views of the final database into `build/views`: GDS with the PLL, netlist, abstract LEF (supply pins on M8 and M9), Liberty at SS, TT and FF (one corner a session, with the link ports' timing against `fft_clk` and `dec_clk`), SPEF, SDC of both modes, the port table per corner and the PLL's views; `scripts/check_views.py` then fails a missing, empty or stale view, ports that differ from the netlist's, and PLL views off the requirements (`make views-check-fails` shows it rejecting nine bad inputs) |
| `make bump-sources` | writes sign-off's IR sources (`signoff/emporia_eq_bumps.toml`) from the bump map and grid of a database |
| `make pin-table` | writes the pin table of the integration notes from a database |
| `make clock-report` | at SS, TT and FF in both modes: insertion (from the PLL pin in `func`, limit 350 ps; from `scan_clk` in `shift`, no limit), skew (limit 80 ps), the slew at every clock-tree pin (limit 100 ps), *L* and *M* of `fft_clk` and `dec_clk` (fails where *M* - *L* is under 60 ps), register spread and SRAM lead against the plan's aims |
| `make spef` | extracts a routed database (`SPEF_ODB`, `SPEF_OUT`); the kit has one rule set, so one SPEF serves every corner |
| `make eco` | post-route repair of a routed database (`ECO_ODB`, `ECO_SPEF`, `ECO_OUT`): a buffer at the driver of each signal net with a pin over its slew limit on the extracted parasitics (`flow/slew_fix.tcl`), setup by Vt swap, sizing and pin swap, then hold to 15 ps at every corner (registers behind the data and scan-in ports with 15 ps more, the `shift` mode's allowance), held legalization, incremental routing and fill; the routing starts only if the repair left no hold miss and no worse setup at SS, and the stage fails on errors, unread reports or routing violations |
| `make eco-final` | `make spef` and `make eco` on the flow's final database, then `ECO_PASSES - 1` more passes (1 in all by default; `ECO_PASSES=2` is a trial, see `runs/ninth-route.rst`), each on the routed database and a fresh extraction of the pass before, then the final report and GDS of the last pass as the flow variant `eco` |
| `make scan-shift` | shifts every chain of the stitched netlist in Icarus and checks the exit from test mode |
| `make reset-four-state` | the four-state reset simulation in Icarus |
| `make mutant-proofs` | own equivalence proofs of the mutants that the testbench leaves alive; `make mutant-proofs-fails` shows that they refute a mutant that changes an output |
| `make channel-occupancy`, `make route-probe` | reports: cell area in the channels between facing SRAM columns of a placed database (`PROBE_ODB`), and detoured nets, setup and slew at SS on the global routes of `5_1_grt.odb`, with the failing endpoints grouped by the units of their start and end points and the clock's share of their slack (`PROBE_SPEF` for a routed database) |
| `make unit-map` | picture of a placed database by unit (`UNIT_MAP_ODB`, `UNIT_MAP_OUT`; `doc/images/twelfth-route-units.png`) |
| `make signoff` | the flow to GDS, `make eco-final`, then the whole sign-off run on the ECO's database (`-D variant=eco`) beside the project's own scripts on it: views, clock report, SLVT share, scan shift, four-state reset simulation and floorplan check |
