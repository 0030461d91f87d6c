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
`2467e12`). One `make signoff` from a clean clone of `1074db6` (run `sixth-route`) took
the flow to a routed database with no routing violations and the ECO stage through its
repair; the run was still going when these figures were taken, so it has no verdict of
its own yet. The whole sign-off run on its routed database before the ECO stage
(`-D variant=base`) ran beside it and had not ended either; the checks it had finished
are given below. The clock tree misses its insertion limit (439.6 ps
at SS routed, against 350), its skew limit at SS and TT and the 100 ps clock-path slew at
one tap input, and setup misses at SS and TT on the routed database before the ECO stage.
Open items are listed in `signoff/pending` and under "Open items" below.

![routed layout](doc/images/routed.png)

## Targets and results

Figures come from the runs named in the last column, recorded in `runs/`.

| target | specification | measured | run, commit |
|---|---|---|---|
| whole sign-off run | SIGNOFF PASS | not ended when this was written. Of its checks, design, bench, coverage, structure, equiv, gatesim, rtl, lvs, crossings, power, placement, drc, parasitics and corners passed; slack, electrical and mutants are open on pending rows; size failed only on the then stale size row (the check itself passes and the row is removed); IR drop, clocks, the constraint checks, routing, grid and the rest were still running | `sixth-route` before ECO, `1074db6` |
| setup at SS, 0.63 V, 100 C, `func` | 1,041.7 ps, WNS 0 | routed, sign-off's reports: -547.7 ps at SS (TNS -71.2 ns, 1,136 of 45,856 endpoints), -144.0 ps at TT, +59.5 ps at FF; `shift` +695.6 / +702.4 ps at SS / FF; the ECO stage's repair reads -55.1 / +142.1 / +215.2 ps on estimates for the nets it changes | `sixth-route` before ECO, `1074db6` |
| hold, every corner and mode | WNS 0 | routed, sign-off's reports: +2.7 / -4.0 / -11.1 ps at SS / TT / FF in `func` (the worst on the tone link's port registers at FF), -9.9 / -14.7 / -19.8 ps in `shift`, every miss on the tone link's port registers (12 endpoints at FF in `func`, 18 in `shift`); after the ECO stage's repair at least +15.0 ps at every corner on estimates | `sixth-route` before ECO, `1074db6` |
| latency, last tone in to first beat out | at most 40 cycles | 32 cycles (37 worst case, `drain_overlap`) | sign-off `bench`, `sixth-route`, `1074db6` |
| symbol cycles, 2,048 tones | at most 2,100 | 2,048 | sign-off `bench` (`workload`), `sixth-route`, `1074db6` |
| cells | about 50,000; planned size 236,000 in the locked limits | 235,983 after synthesis with `LANES` = 2; 275,741 routed with taps and macros | `sixth-route`, `1074db6` |
| die area, utilization, aspect | 115,000 to 122,000 µm², 52%, 2:1 | die 486.3 x 245.4 µm (119,358 µm²); 52.1% of a 482.0 x 241.1 µm core routed; aspect 1.999 | `sixth-route` before ECO, `1074db6` |
| mutants caught | 26 of 30, 14 of 20 | 25 of 30, 19 of 20; all five survivors equivalent at the ports by own proofs (see Open items) | sign-off `mutants`, `sixth-route`, `1074db6` |
| coverage | 90% of lines and branches | 97.35% of lines, 95.68% of branches | sign-off `coverage`, `sixth-route`, `1074db6` |
| insertion delay, skew | at most 350 ps, 80 ps | routed 439.6 / 361.1 / 317.1 ps and 96.2 / 81.0 / 71.6 ps at SS / TT / FF | `make clock-report`, `sixth-route` before ECO, `1074db6` |
| clock-path slew | at most 100 ps | 112.4 / 106.2 / 105.4 ps at one tap input (`clock_tap_191/A`) at SS / TT / FF | `make clock-report`, `sixth-route` before ECO, `1074db6` |
| clock outputs, *M* - *L* | at least 60 ps | `fft_clk` 227.7 to 309.6 ps, `dec_clk` 99.4 to 142.3 ps over every corner and mode | `make clock-report`, `sixth-route` before ECO, `1074db6` |
| SRAM clock lead | 25 to 40 ps at SS, at least 30 at FF | 16.7 to 54.0 ps at SS, 7.3 to 39.2 ps at FF | `make clock-report`, `sixth-route` before ECO, `1074db6` |
| SLVT share | at most 25% of cells | 23.7% (61,612 of 260,446 cells) | `sixth-route` before ECO, `1074db6` |
| scan chains | 16, equal length, shifted through | 16 chains of 1,342 or 1,343 flops; `make scan-shift` passes every chain, both clock outputs and the exit from test mode on the routed netlist | `sixth-route` before ECO, `1074db6` |
| four-state reset simulation | no control signal unknown after reset | passes, `LANES` = 2 and 1, with both clock outputs never unknown | `make reset-four-state`, CI of `1074db6` |
| static IR drop | at most 2% | not yet read: the IR check of the run below was still running; `fifth-route` read VDD 1.10%, VSS 1.09% on the smaller core | `sixth-route` before ECO, `1074db6` |
| power, `drain_overlap` window | grid sized for about 130 mW on VDD | sign-off `power` passes; the figure is written with the run's report, which had not ended | `sixth-route` before ECO, `1074db6` |

`LANES` is 2. The rule of taking the value nearest 50,000 cells would give 1, but both
values are about four times that size, and one lane would miss the 2,100-cycle symbol
limit, so we kept two lanes and are reducing the arithmetic instead (see
`runs/first-synthesis.rst`).

The picture above is the routed database of `sixth-route` (commit `1074db6`) before its
ECO stage, scaled from the flow's final report image by `make picture-routed`. `doc/images/placed.png` shows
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

- Setup at SS and TT on the routed database (run `sixth-route` before its ECO stage):
  -547.7 ps at SS. The worst paths are in the weight unit, where the detailed router left
  long detours on nets of small cells (`u_weight_unit/_016788_`: 222.7 µm of wire and
  39.7 fF for pins about 40 µm apart). After the tree stage the worst endpoint was at
  -43.2 ps on placement estimates. Why these nets detour (congestion in the weight unit,
  or the router's pin access there) has not been traced. The ECO stage's repair reads
  -55.1 ps at SS on estimates for the nets it reroutes; its routing and the sign-off run
  of its result had not ended when these figures were taken.
- The clock tree misses its insertion limit (439.6 ps at SS routed, against 350), its
  skew limit at SS and TT (96.2 and 81.0 ps, against 80) and the 100 ps clock-path slew
  at one tap input (112.4 ps at SS). Routing added 40 ps to the latest arrival and 40 ps
  of skew against the placement estimate. The mux and trunk to the center take 125 ps
  at SS and each of the three star stages 44 to 82 ps, because the kit's M6 and M7 wire
  (about 14.5 ohm/µm at any width) slows every span's edge. `runs/closure-tree.rst`
  gives the trials of the rebuilt tree; none reached 350 ps at SS on estimates.
- The cell count is about 4.7 times the requirements' 50,000 (235,983 after synthesis;
  the locked limits take it as the planned size). The weight unit alone forms a 2x2
  MMSE inverse every cycle with 59 multipliers (100,515 cells).
- The mutant bar is missed by one: 25 of 30 in the draw over all modules (the bar is
  26), 19 of 20 in control logic. The sign-off command's equivalence proof of each
  survivor runs under a 20 s CPU limit (`prlimit --cpu=20` in each proof's command),
  which its patience setting does not raise, so none is decided at this size (tried
  again in the CI run of `1074db6`). Our own proofs stand in (`make mutant-proofs`,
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
- One `make signoff` from a clean clone has not yet run to its end within a session:
  run `sixth-route` took 3 h 55 min to the routed database and GDS, and its ECO stage,
  views and sign-off run were still going when these figures were taken. The whole
  sign-off run of the routed database before the ECO stage ran beside it.

## Release 1.0

Release 1.0 is **not signed off**. It carries the figures of run `sixth-route`, whose
flow ran from commit `1074db6`; its best finished database is the routed one before the
ECO stage (`build/flow/results/asap7/emporia_eq/base/6_final.odb`), and the figures in
the table above come from it. The misses are listed under "Open items" and in
`signoff/pending`. `signoff run signoff/emporia_eq.toml --release` has not been run on a
final database yet, so the release has no release verdict.

The hand-off files are written into `build/views` by `make views` (part of
`make signoff`), from the final database of the flow, or from any routed database with
`VIEWS_ODB` and `VIEWS_GDS`:

| file | content |
|---|---|
| `emporia_eq.gds` | layout, with the SRAMs and the PLL as cells for the chip's merge |
| `emporia_eq.v` | netlist, SRAMs and PLL as instances |
| `emporia_eq.lef` | abstract: outline, pins with layer and place, supply pins on M8 and M9, obstructions on M1 to M7 |
| `emporia_eq_SS.lib`, `_TT.lib`, `_FF.lib` | timing model of `func` at each corner, with the link ports' arcs against `fft_clk` and `dec_clk` |
| `emporia_eq_SS_clock_ports.csv`, `_TT`, `_FF` | the link ports' timing against the clock outputs as a table |
| `emporia_eq_SS.spef`, `_TT.spef`, `_FF.spef` | parasitics |
| `emporia_eq_func.sdc`, `emporia_eq_shift.sdc` | hand-off constraints of each mode |
| `emporia_eq_pins.rst`, `emporia_eq_macros.csv`, `emporia_eq_bumps.csv` | pin table, macro places, bump map |
| `bbpll.lef`, `bbpll_ss.lib`, `_tt.lib`, `_ff.lib`, `bbpll_model.sv` | the PLL's views |

`doc/integration.rst` tells the chip team how to place, connect, time and power the
block.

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
   own checks (`make signoff NUM_CORES=12`; over six hours, and not yet seen to end within
   one session). The flow runs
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
| `make eco` | post-route repair of a routed database (`ECO_ODB`, `ECO_SPEF`, `ECO_OUT`): setup by Vt swap, sizing and pin swap, then hold to 15 ps at every corner (registers behind the data and scan-in ports with 15 ps more, the `shift` mode's allowance), held legalization, incremental routing and fill; the routing starts only if the repair left no hold miss and no worse setup at SS, and the stage fails on errors, unread reports or routing violations |
| `make eco-final` | `make spef` and `make eco` on the flow's final database, then its final report and GDS as the flow variant `eco` |
| `make scan-shift` | shifts every chain of the stitched netlist in Icarus and checks the exit from test mode |
| `make reset-four-state` | the four-state reset simulation in Icarus |
| `make mutant-proofs` | own equivalence proofs of the mutants that the testbench leaves alive; `make mutant-proofs-fails` shows that they refute a mutant that changes an output |
| `make signoff` | the flow to GDS, `make eco-final`, then the whole sign-off run on the ECO's database (`-D variant=eco`) beside the project's own scripts on it: views, clock report, SLVT share, scan shift, four-state reset simulation and floorplan check |
