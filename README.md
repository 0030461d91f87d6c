# Emporia-EQ

Emporia-EQ is the 2x2 receive equalizer of one Wi-Fi radio in a Wi-Fi, Bluetooth and
cellular combo chip. It takes FFT tones of both receive chains, forms per-tone MMSE
weights from the two long training symbols, tracks the common phase and timing slope
from the pilots, and sends equalized points with a reliability per stream to the
decoder. It is one flat ASAP7 block, `emporia_eq`, clocked at 960 MHz by the baseband
PLL `bbpll` in its southwest corner, with 16 `fakeram_256x128` and 4 `fakeram_256x64`
macros.

**Status: not signed off.** The RTL, model and testbench are complete at full size and
pass. The RTL is frozen at `471484a`, with one port change since (the clock outputs,
`2467e12`). The best finished database is the ECO database of run `sixth-route` (one
`make signoff` from a clean clone of `1074db6`, whose ECO route was finished after a
machine stop). Its recorded sign-off run ends in SIGNOFF OPEN and its release run in
SIGNOFF FAIL. Hold is met, and 24 checks pass, DRC, LVS, IR drop and the bench among
them, while setup at SS and TT, the slew limit and the mutant bar stay open on pending
rows. The clock tree misses its insertion limit (440.7 ps at SS, against 350), its skew
limit at SS and TT and the 100 ps clock-path slew at one tap input. The setup and slew
misses come from nets that global routing sent round the SRAM banks. Run
`seventh-route` (`a2fe7ca`) keeps logic out of the channels between the banks. It is
routed with no such detour. Sign-off of its routed database before the ECO stage reads
-106.9 ps of setup at SS (against -547.7 ps for `sixth-route`), setup met at TT and FF,
hold missed by up to 14.1 ps (at most 28 endpoints at one corner and mode), which the
ECO stage repaired on its estimates, and 24 slew
misses at SS (327 on `sixth-route`'s ECO database); its ECO route and the sign-off of its
ECO database had not ended when it was last read, and its build folder, like
`sixth-route`'s, did not survive a later machine stop. What was left at SS there ran through buffer
chains that synthesis built. Run `eighth-route` removed such chains before placement and
was stopped at the tree stage, worse than `seventh-route`. Run `ninth-route` (`a12d10c`,
tree stage `983d61a`) removes only the chains on failing paths after placement, doubles
the half stars of the clock tree and puts delay buffers on the few hold pins that the
tree stage's repair leaves. Routed and extracted, before its ECO stage (read in OpenROAD
with the flow's SPEF; sign-off has not read it), it reads -91.4 ps
of setup at SS (959 endpoints; `seventh-route` -106.9 ps, 1,103), setup met at TT and FF,
hold missed only at FF by 6.6 ps (9 endpoints), and clock insertion 417.5 / 342.9 /
302.2 ps at SS / TT / FF with 83.1 / 71.5 / 64.3 ps of skew: the clock report passes at
TT and FF and fails at SS on insertion, skew and 10 clock-path pins at up to 101.5 ps.
Its ECO repair reached -36.1 ps at SS on estimates with hold met, and its ECO route,
sign-off and views had not ended at this commit (`runs/ninth-route.rst`); layout picture
`doc/images/ninth-route.png`. Open items are listed in `signoff/pending` and under "Open
items" below.

![routed layout](doc/images/routed.png)

## Targets and results

Figures come from the runs named in the last column, recorded in `runs/`.

| target | specification | measured | run, commit |
|---|---|---|---|
| whole sign-off run | SIGNOFF PASS | release run SIGNOFF FAIL (26 passed; mutants, slack and electrical failed under the release bars); recorded run SIGNOFF OPEN: 24 checks pass (among them design, bench, coverage, equiv, gatesim, rtl, crossings, drc, lvs, ir, power, grid, routing, clocks, sdc, goals); slack, electrical and mutants are open on pending rows; lock, frozen, antenna, rebuilt, levels, faults and record have nothing to judge in this run | `sixth-route` ECO database, flow `1074db6` |
| setup at SS, 0.63 V, 100 C, `func` | 1,041.7 ps, WNS 0 | -414.6 ps at SS (TNS -44.4 ns, 836 of 45,856 endpoints), -102.9 ps at TT, +79.1 ps at FF; `shift` +695.6 / +700.7 / +702.4 ps at SS / TT / FF. Routed, before its ECO stage, `seventh-route` reads -106.9 ps at SS in sign-off (1,103 endpoints) and met at TT and FF (+128.8 / +196.3 ps in OpenROAD with its extracted parasitics; `sixth-route` -547.7 / -144.0 / +59.5 ps) | `sixth-route` ECO database, flow `1074db6`; `seventh-route`, `a2fe7ca` |
| hold, every corner and mode | WNS 0 | met: +29.8 / +21.5 / +10.5 ps at SS / TT / FF in `func`, +29.8 / +18.8 / +6.6 ps in `shift` | `sixth-route` ECO database, flow `1074db6` |
| latency, last tone in to first beat out | at most 40 cycles | 32 cycles (37 worst case, `drain_overlap`) | sign-off `bench`, `sixth-route` ECO database |
| symbol cycles, 2,048 tones | at most 2,100 | 2,048 | sign-off `bench` (`workload`), `sixth-route` ECO database |
| cells | about 50,000; planned size 236,000 in the locked limits | 235,983 after synthesis with `LANES` = 2 (sign-off `size` passes); 276,200 routed with taps and macros | `sixth-route`, `1074db6` |
| die area, utilization, aspect | 115,000 to 122,000 µm², 52%, 2:1 | die 486.3 x 245.4 µm (119,358 µm²); 52.1% of a 482.0 x 241.1 µm core routed; aspect 1.999 | `sixth-route` ECO database, flow `1074db6` |
| mutants caught | 26 of 30, 14 of 20 | 25 of 30, 19 of 20; all five survivors equivalent at the ports by own proofs (see Open items) | sign-off `mutants`, `sixth-route` ECO database |
| coverage | 90% of lines and branches | 97.35% of lines, 95.68% of branches | sign-off `coverage`, `sixth-route` ECO database |
| insertion delay, skew | at most 350 ps, 80 ps | 440.7 / 362.0 / 317.8 ps and 97.1 / 81.7 / 72.1 ps at SS / TT / FF; `seventh-route` routed: 442.0 / 367.8 / 328.0 ps and 87.6 / 77.6 / 72.1 ps | `make clock-report`, `sixth-route` ECO database; `seventh-route` routed database |
| clock-path slew | at most 100 ps | 112.9 / 106.6 / 105.8 ps at one tap input (`clock_tap_191/A`) at SS / TT / FF; `seventh-route` routed: that tap within the limit, 119.1 / 115.5 / 116.6 ps at the eight loads of `clock_star0_0` | `make clock-report`, `sixth-route` ECO database; `seventh-route` routed database |
| clock outputs, *M* - *L* | at least 60 ps | `fft_clk` 227.8 to 309.8 ps, `dec_clk` 99.5 to 142.5 ps over every corner and mode | `make clock-report`, `sixth-route` ECO database |
| SRAM clock lead | 25 to 40 ps at SS, at least 30 at FF | 16.1 to 53.9 ps at SS, 6.9 to 39.2 ps at FF | `make clock-report`, `sixth-route` ECO database |
| SLVT share | at most 25% of cells | 24.8% (64,747 of 260,905 cells) | `sixth-route` ECO database |
| scan chains | 16, equal length, shifted through | 16 chains of 1,342 or 1,343 flops; `make scan-shift` passes every chain, both clock outputs and the exit from test mode on the routed netlist | `sixth-route` ECO database |
| four-state reset simulation | no control signal unknown after reset | passes, `LANES` = 2 and 1, with both clock outputs never unknown | `make reset-four-state`, `sixth-route` ECO database and CI |
| static IR drop | at most 2% | sign-off `ir` passes: VDD 0.96% (6.75 mV), VSS 1.10% (7.68 mV), VDDPLL 0.29%, VSSPLL 0.15% | `sixth-route` ECO database |
| power, `drain_overlap` window | grid sized for about 130 mW on VDD | 160.3 mW at TT, 96.6 mW of it in the macros (estimate, typical-only SRAM views); sign-off `power` passes | `sixth-route` ECO database |

`LANES` is 2. The rule of taking the value nearest 50,000 cells would give 1, but both
values are about four times that size, and one lane would miss the 2,100-cycle symbol
limit, so we kept two lanes and are reducing the arithmetic instead (see
`runs/first-synthesis.rst`).

The picture above is the ECO database of `sixth-route` (flow `1074db6`), scaled from the
flow's final report image by `make picture-routed`. `doc/images/placed.png` shows
the placed database of `third-placement`.

## RTL freeze

The RTL was frozen at `471484a`. One port change came after the freeze, in `2467e12`:
the clock outputs `fft_clk` (west edge) and `dec_clk` (east edge). The FFT block and the
decoder run on `clk_bb`, which starts at the PLL inside this block, so the chip can only
clock them from our ports. Each is taken after the clock mux through a clock buffer
wrapper (`eq_clock_buf`) and a port buffer, and carries a generated clock in both modes.
Synthesis of `2467e12` gives 55,571 µm² of cells and macros. The core is fixed at
482.0 x 241.1 µm, the 52% outline of the routed cell, tap and macro area of run
`fifth-route` (about 60,300 µm²), with a die of 486.3 x 245.4 µm (119,358 µm²). A later
RTL change needs a reason from a report, a review or a failing test.

## Open items

Each has its figure in `signoff/pending` or in the run named.

- Setup at SS and TT and the slew limit on the routed database: -414.6 ps at SS and
  327 slew misses on the ECO database of run `sixth-route`. The cause is traced in
  `runs/sixth-route.rst`. The placer filled the channels between facing SRAM columns
  with arithmetic of the weight unit, and 300 nets between two channels were globally
  routed round the banks (`u_weight_unit/_016788_`: 222.7 µm of wire for pins 40 µm
  apart). The ECO stage's rerouting went the same way. Soft blockages now cap the global
  placer at 20% in the channels (`4d3443f`). Run `seventh-route` then has no detoured
  net. Routed, before its ECO stage, it reads -106.9 ps of setup at SS (1,103 endpoints)
  and 24 slew misses in OpenROAD, against -547.7 ps for `sixth-route`
  (`runs/seventh-route.rst`). What is left at SS is buffer chains that synthesis built on
  high-fanout nets, ten loads a stage (`u_prefetch/head`, 325 endpoints, -106.9 ps;
  `u_weight_unit/det_exponent_s16`, 515 endpoints, -77.4 ps), then adder paths in the
  tracker and the lanes. Its ECO route and sign-off had not ended when these figures
  were taken. Removing every synthesis tree of up to 128 loads before placement (run
  `eighth-route`, `runs/eighth-route.rst`) left setup at -81.3 ps after the tree stage's
  repair (`seventh-route`: -35.8 ps), and the run was stopped. Removing only the trees on
  failing paths after placement (`a12d10c`, run `ninth-route`, `runs/ninth-route.rst`:
  105 trees, 626 buffers) gives -65.3 ps at placement and -34.2 ps after the tree stage's
  repair on estimates (`seventh-route`: -72.2 and -35.8 ps). Its hold repair after the
  tree stopped at -14.2 ps on five pins, among them the `scan_in[7]` chain head, whose
  SI pin hangs on the port (`RSZ-0064`); delay buffers in front of such pins alone
  (`flow/hold_delay.tcl`, `983d61a`) took hold to +0.1 ps. Routed, before its ECO stage,
  it reads -91.4 ps at SS in OpenROAD with the extracted SPEF (TNS -25.4 ns, 959
  endpoints: prefetch 260, weight unit 485, tracker 91, lanes 123), and -36.1 ps after
  the ECO repair on estimates. The prefetch's worst paths still run through nine stages of
  the synthesis tree on `u_prefetch/head[0]` (548 loads, over the 128 that the removal
  took); trees of up to 1,024 loads within 50 ps of failing are now removed (`flow/config.mk`,
  judged at placement only, see `runs/ninth-route.rst`). About 39 ps of each failing
  path is the clock: the launch and capture clock paths part at the end of the trunk,
  and the 5% derate on each side of about 270 ps below it costs about 27 ps
  (`make route-probe`, "clock share"); 702 of the 959 endpoints would pass without it.
- The clock gates' enable and test-enable trees had root wires of up to 490 µm (0.95 ns
  of slew at `u_weight_gate/u_cell_test_145/A`). The tree script now puts a root buffer
  and repeater lines on them (`a2fe7ca`); routed in `seventh-route`, no pin of those
  trees is over the slew limit.
- The clock tree misses its insertion limit (440.7 ps at SS on the ECO database, against
  350), its skew limit at SS and TT (97.1 and 81.7 ps, against 80) and the 100 ps
  clock-path slew at one tap input (112.9 ps at SS). Routing added 40 ps to the latest
  arrival and 40 ps of skew against the placement estimate. The mux and trunk to the
  center take 125 ps at SS and each of the three star stages 44 to 82 ps, because the
  kit's M6 and M7 wire (about 14.5 ohm/µm at any width) slows every span's edge.
  `runs/closure-tree.rst` gives the trials of the rebuilt tree; none reached 350 ps at SS
  on estimates. The slew miss came from two SRAM clock drivers on that tap's feed; they
  now hang on a copy of the feed (`a2fe7ca`), and routed in `seventh-route` that tap is
  within the limit. There the miss moved to the first star level: `clock_star0_0` drives
  eight star buffers, and their inputs read 117 to 119 ps at SS. `seventh-route` routed
  reads 442.0 ps of insertion and 87.6 ps of skew at SS. Each half star now gets a
  second buffer for the region-star copies (`4d8902d`). Run `ninth-route`, routed and
  extracted: insertion 417.5 / 342.9 / 302.2 ps at SS / TT / FF, skew 83.1 / 71.5 /
  64.3 ps, worst clock-path slew 101.5 / 96.7 / 96.6 ps (10 pins over at SS, at region
  feeds behind the region-star copies), so TT and FF pass and SS misses all three. On
  this outline a repeater line straight from the mux to the farthest register, at the
  trunk's 0.36 ps a µm, would read about 316 ps on estimates and, at the ratio that
  routing added in `seventh-route`, about 350 ps routed: the limit leaves no margin with
  the PLL in the south-west corner and the clock on M6 and M7 (`runs/closure-tree.rst`,
  "Floor on this outline"). The tree's hub stages cost about 70 ps over that line.
- The cell count is about 4.7 times the requirements' 50,000 (235,983 after synthesis;
  the locked limits take it as the planned size). The weight unit alone forms a 2x2
  MMSE inverse every cycle with 59 multipliers (100,515 cells).
- The mutant bar is missed by one: 25 of 30 in the draw over all modules (the bar is
  26), 19 of 20 in control logic. The sign-off command's equivalence proof of each
  survivor runs under a 20 s CPU limit (`prlimit --cpu=20` in each proof's command),
  which its patience setting does not raise, so none is decided at this size (tried
  again in the CI runs of `1074db6`, `f043adc`, `e3b26a5`, `4d8902d`, `a12d10c`, `bb02f5c` and `27189c9` and in the release run of `sixth-route`'s ECO database, with signoff 1.6d). Our own proofs stand in (`make mutant-proofs`,
  `tests/mutants/README.rst`): survivors 2, 6 and 25 are proved equivalent at the scope of
  their units, and a settle check with the reset argument shows that 13 and 20 change no
  port, so no test can catch any of the five.
- With `LANES` = 1, the bench runs `blanking`, `tracking`, `malformed` and
  `config_midpacket` fail. Their data symbols are spaced for two lanes, closer than one
  lane can read them (about 2N + 650 cycles), so a symbol is dropped, as the
  specification says it must be, while the expected beats assume none is. One lane
  also reads each weight word once for each stream.
- With two lanes, data symbols closer than the 13,056-cycle period can be dropped when
  the tone-mapper distance is a multiple of 8, because a readout then takes up to
  N + 283 cycles (the interface's link rules give the figures).
- The IR-drop power window (6,920 to 9,034 ns of `drain_overlap`) is a fixed time and
  must be measured again whenever that case is regenerated. The IR sources in
  `signoff/emporia_eq_bumps.toml` follow the outline and must be made again with
  `make bump-sources` when it changes.
- The scan shift simulation takes about 30 minutes in Icarus on the routed netlist, so
  it is part of `make signoff`, not CI.
- One `make signoff` from a clean clone has not yet run to its end without a stop.
  Run `sixth-route` took 3 h 55 min to the routed database and GDS. Its ECO route was
  stopped when the machine shut down and was finished afterwards (67 min, 0 violations),
  and the sign-off runs and the project's checks of the ECO database were then run by
  hand in the same clone, as `make signoff` runs them. Run `seventh-route`'s
  `make signoff` was stopped with the machine in its detailed routing and started again
  in the same clone, where it went on from the global routes; it was in its ECO route when
  last read, and its build folder was lost with a later machine stop, so its end is not
  known. Run `ninth-route`'s `make signoff`
  (`NUM_CORES=12`) went on from a placement made in the same clone.

## Release 1.0

Release 1.0 is **not signed off**. It carries the ECO database of run `sixth-route`
(`build/flow/results/asap7/emporia_eq/eco/6_final.odb`, flow and RTL of commit `1074db6`),
the best finished database, and the figures in the table above come from it. That
database and its views are not kept: the build folder of that run did not survive a
later machine stop, and they are made again by `make signoff NUM_CORES=12` from a clone of
`1074db6` (the flow repeats exactly at a fixed core count).
`signoff run signoff/emporia_eq.toml -D variant=eco --release` on that database ended in
**SIGNOFF FAIL**: 26 checks passed, lock (against the locked limits) and record among them,
and slack, electrical and mutants failed under the release bars, where an open item
fails (2 h 46 min at `-j 6`, `runs/sixth-route.rst`). The misses are listed under "Open
items" and in `signoff/pending`.

The hand-off files are written into `build/views` by `make views` (part of
`make signoff`), from the final database of the flow, or from any routed database with
`VIEWS_ODB` and `VIEWS_GDS`:

| file | content | size, `sixth-route` ECO database |
|---|---|---|
| `emporia_eq.gds` | layout, with the SRAMs and the PLL as cells for the chip's merge | 376.5 MB |
| `emporia_eq.v` | netlist, SRAMs and PLL as instances | 50.7 MB |
| `emporia_eq.lef` | abstract: outline, pins with layer and place, supply pins on M8 and M9, obstructions on M1 to M7 | 50.2 kB |
| `emporia_eq_SS.lib`, `_TT.lib`, `_FF.lib` | timing model of `func` at each corner, with the link ports' arcs against `fft_clk` and `dec_clk` | 85.7 to 85.8 kB each |
| `emporia_eq_SS_clock_ports.csv`, `_TT`, `_FF` | the link ports' timing against the clock outputs as a table | 9.5 kB each |
| `emporia_eq_SS.spef`, `_TT.spef`, `_FF.spef` | parasitics | 424.7 MB each |
| `emporia_eq_func.sdc`, `emporia_eq_shift.sdc` | hand-off constraints of each mode | 78.1 kB, 76.7 kB |
| `emporia_eq_pins.rst`, `emporia_eq_macros.csv`, `emporia_eq_bumps.csv` | pin table, macro places, bump map | 11.3 kB, 1.7 kB, 2.2 kB |
| `bbpll.lef`, `bbpll_ss.lib`, `_tt.lib`, `_ff.lib`, `bbpll_model.sv` | the PLL's views | 1.4 to 2.6 kB |

`doc/integration.rst` tells the chip team how to place, connect, time and power the
block.

A clean clone of `f043adc`, run as a new user with an empty `HOME`, passed `.ci/run`
(`make check`, 13 of 13 steps in 40 min) and then
`make views VIEWS_ODB=.../eco/6_final.odb VIEWS_GDS=.../eco/6_final.gds NUM_CORES=4`
on the ECO database (34 min), with the file sizes above.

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
| `scripts/` | the project's own checks: floorplan, clock report, SLVT share, scan shift, four-state reset simulation, views, layout picture |
| `flow/` | constraints by mode and the Tcl flow around the ORFS asap7 platform |
| `views/` | PLL abstract, timing views and behavioral model |
| `signoff/` | sign-off configuration, locked limits, open items |
| `runs/` | run table and records |

## Tools

The project needs the installed `signoff` command (sign-off of every check that it
makes), OpenROAD-flow-scripts with the ASAP7 platform, Yosys with `read_slang`,
OpenROAD, Verilator, Icarus Verilog and Python 3 with NumPy and pytest. Only `SIGNOFF PASS` from
`signoff run signoff/emporia_eq.toml` counts as signed off.

## Getting started

On a machine with the tools above (OpenROAD-flow-scripts is looked for in
`/opt/orfs/flow`; set `FLOW_HOME` if it lies elsewhere):

1. Clone the repository. Everything the flow writes goes to `build/`. It takes about
   15 GB by the time of the ECO stage and the sign-off run of `sixth-route`, so on a small
   disk make `build` a link to a roomy folder
   before the first command (`ln -s /var/cache/emporia-build build`); a missing `build/`
   is created by the commands.
2. `make check` runs the test command (about 30 minutes at 8 cores; `.ci/run` installs
   pytest and rsync first where they are missing and then runs it).
3. `make gds` takes the flow from the RTL to the routed database and its GDS in
   `build/flow/results/asap7/emporia_eq/base` (3 h 55 min at 12 cores in run `sixth-route`;
   detailed routing needs about 26 GB, so give a machine with less memory some swap).
   `make views` then writes the hand-off views of that database into `build/views`.
4. `make signoff` does all of it in one command: the flow to GDS, the ECO stage and its
   final database, the views of that database, the whole sign-off run and the project's
   own checks (`make signoff NUM_CORES=12`; over six hours, and not yet seen to end
   without a stop). The flow runs
   repeat exactly at a fixed `NUM_CORES`; the figures in this README name theirs.

## Commands

| command | what it does |
|---|---|
| `make check` | the test command: model tests, case freshness, unit tests, the four-state reset simulation and its failing case, the mutant proofs' failing case, `signoff run --only lock,design,bench,mutants,coverage`, the flow through global placement, scan stitching on that database and its checks, the floorplan check against a bad database, and `signoff run --early` on the stitched database |
| `make cases` | rewrites `tests/cases` from the model |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make gds` | flow stages, into `build/flow` |
| `make views` | hand-off views of the final database into `build/views`: GDS with the PLL, netlist, abstract LEF (supply pins on M8 and M9), Liberty at SS, TT and FF (one corner a session, with the link ports' timing against `fft_clk` and `dec_clk`), SPEF, SDC of both modes, the port table per corner and the PLL's views; `scripts/check_views.py` then fails a missing, empty or stale view, ports that differ from the netlist's, and PLL views off the requirements (`make views-check-fails` shows it rejecting nine bad inputs) |
| `make bump-sources` | writes sign-off's IR sources (`signoff/emporia_eq_bumps.toml`) from the bump map and grid of a database |
| `make pin-table` | writes the pin table of the integration notes from a database |
| `make clock-report` | at SS, TT and FF in both modes: insertion (from the PLL pin in `func`, limit 350 ps; from `scan_clk` in `shift`, no limit), skew (limit 80 ps), the slew at every clock-tree pin (limit 100 ps), *L* and *M* of `fft_clk` and `dec_clk` (fails where *M* - *L* is under 60 ps), register spread and SRAM lead against the plan's aims |
| `make spef` | extracts a routed database (`SPEF_ODB`, `SPEF_OUT`); the kit has one rule set, so one SPEF serves every corner |
| `make eco` | post-route repair of a routed database (`ECO_ODB`, `ECO_SPEF`, `ECO_OUT`): a buffer at the driver of each signal net with a pin over its slew limit on the extracted parasitics (`flow/slew_fix.tcl`), setup by Vt swap, sizing and pin swap, then hold to 15 ps at every corner (registers behind the data and scan-in ports with 15 ps more, the `shift` mode's allowance), held legalization, incremental routing and fill; the routing starts only if the repair left no hold miss and no worse setup at SS, and the stage fails on errors, unread reports or routing violations |
| `make eco-final` | `make spef` and `make eco` on the flow's final database, then its final report and GDS as the flow variant `eco` |
| `make scan-shift` | shifts every chain of the stitched netlist in Icarus and checks the exit from test mode |
| `make reset-four-state` | the four-state reset simulation in Icarus |
| `make mutant-proofs` | own equivalence proofs of the mutants that the testbench leaves alive; `make mutant-proofs-fails` shows that they refute a mutant that changes an output |
| `make channel-occupancy`, `make route-probe` | reports: cell area in the channels between facing SRAM columns of a placed database (`PROBE_ODB`), and detoured nets, setup and slew at SS on the global routes of `5_1_grt.odb`, with the failing endpoints grouped by the units of their start and end points and the clock's share of their slack (`PROBE_SPEF` for a routed database) |
| `make signoff` | the flow to GDS, `make eco-final`, then the whole sign-off run on the ECO's database (`-D variant=eco`) beside the project's own scripts on it: views, clock report, SLVT share, scan shift, four-state reset simulation and floorplan check |
