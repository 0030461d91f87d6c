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
(`-D variant=base`) is given below. The clock tree misses its insertion limit (439.6 ps
at SS routed, against 350), its skew limit at SS and TT and the 100 ps clock-path slew at
one tap input, and setup misses at SS and TT on the routed database before the ECO stage.
Open items are listed in `signoff/pending` and under "Open items" below.

![routed layout](doc/images/routed.png)

## Targets and results

Figures come from the runs named in the last column, recorded in `runs/`.

| target | specification | measured | run, commit |
|---|---|---|---|
| whole sign-off run | SIGNOFF PASS | SIGNOFF FAIL: 19 passed; failed rtl, and routing, drc and clocks on stale pending rows only; open mutants, size, slack, electrical. `--only rtl` with the corrected list passes | `fifth-route`, `d87cfb0` |
| setup at SS, 0.63 V, 100 C, `func` | 1,041.7 ps, WNS 0 | WNS -70.2 ps, TNS -13.5 ns routed (726 endpoints); met at TT and FF and in `shift`. After placement -58.3 ps | `fifth-route`, `d87cfb0` |
| hold, every corner and mode | WNS 0 | -84.3 / -70.2 / -68.5 ps at SS / TT / FF in `func`, -98.4 / -80.2 / -74.5 ps in `shift`, worst from `scan_in` into chain heads | `fifth-route`, `d87cfb0` |
| latency, last tone in to first beat out | at most 40 cycles | 32 cycles (37 worst case, `drain_overlap`) | bench, all runs, RTL `471484a` |
| symbol cycles, 2,048 tones | at most 2,100 | 2,048 | bench `workload`, RTL `471484a` |
| cells, `LANES` = 2 / 1 | about 50,000 (sign-off ceiling 150,000 logic cells) | 235,960 with `LANES` = 2 (220,855 logic cells, buffers and ties aside); first synthesis 221,034 / 201,611 flat | `fifth-route`, RTL `471484a`; `first-synthesis`, `fe7e1d1` |
| utilization, aspect | 52%, 2:1 | 56.3% of a 462.8 x 231.4 µm core after routing (33,608 µm² of cells, 26,289 µm² of macros) | `fifth-route`, RTL `471484a` |
| mutants caught | 26 of 30, 14 of 20 | 25 of 30, 19 of 20; own proofs show 2 of the 5 survivors equivalent, 3 undecided (see Open items) | `fifth-route`, RTL `471484a` |
| coverage | 90% of lines and branches | 97.35% of lines, 95.68% of branches | `fifth-route`, RTL `471484a` |
| insertion delay, skew | at most 350 ps, 80 ps | routed: 437.9 / 375.4 / 348.8 ps and 67.1 / 65.6 / 76.5 ps at SS / TT / FF | `fifth-route`, `d87cfb0` |
| SRAM clock lead at SS | 25 to 40 ps | routed 11.2 to 41.2 ps (5.0 to 42.2 ps at FF) | `fifth-route`, `d87cfb0` |
| clock-pin slew at TT | at most 60 ps | 49.1 ps; port registers within 22.6 ps of the mean (at most 52.1) | `fifth-route`, `d87cfb0` |
| SLVT share | at most 25% of cells | 23.2% (60,462 of 260,662 cells) | `fifth-route`, `d87cfb0` |
| scan chains | 16, equal length, shifted through | 16 chains of 1,342 or 1,343 flops; `make scan-shift` passes every chain and the exit from test mode on the routed netlist (29 minutes in Icarus) | `fifth-route`, `d87cfb0` |
| four-state reset simulation | no control signal unknown after reset | passes, `LANES` = 2 and 1 | `make reset-four-state`, `8949de9` |
| static IR drop | at most 2% | VDD 1.10%, VSS 1.09%, VDDPLL 0.29%, VSSPLL 0.15% | `fifth-route`, `d87cfb0` |
| power, `drain_overlap` window | grid sized for about 130 mW on VDD | 157.3 mW (96.0 mW of it in the macros) | `fifth-route`, `d87cfb0` |

`LANES` is 2. The rule of taking the value nearest 50,000 cells would give 1, but both
values are about four times that size, and one lane would miss the 2,100-cycle symbol
limit, so we kept two lanes and are reducing the arithmetic instead (see
`runs/first-synthesis.rst`).

The picture above is the routed database of `fifth-route` (RTL `471484a`), scaled from
the flow's final report image by `make picture-routed`. `doc/images/placed.png` shows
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

- The cell count is about 4.7 times the plan (235,960 after synthesis). The weight unit
  alone forms a 2x2 MMSE inverse every cycle with 59 multipliers (100,515 cells).
- The clock tree misses its insertion limit at SS and TT: 437.9 / 375.4 / 348.8 ps at
  SS / TT / FF routed (run `fifth-route`), with skew within 80 ps at every corner but a
  register spread of 60 to 65 ps against 30 and an SRAM lead a few picoseconds outside its
  window. The mux and trunk to the center take 200 ps at SS against the plan's 120 ps,
  because the extraction gives M6 and M7 wires about 14 ohm/µm at any width. The plan's
  double width (0.064 µm) is not a legal M6 or M7 width, and the global router could not
  carry a 0.16 µm rule beside the star cells, so the clock nets route without a rule.
- Hold misses by up to 98 ps (shift, SS) on scan-data pins and port registers that the
  hold repair after the tree left (`RSZ-0064`), and setup by 70 ps at SS. The post-route
  ECO stage (`make eco`) took hold at FF from -74 ps to -15 ps on the `third-route`
  database on estimates, with hold repaired before setup, but its routing step has not yet
  run to the end, and it has not run on the `fifth-route` database.
- Slew misses at 499 pins at SS, most of them the clock gates' test enables on the
  `scan_mode` port net, which port buffering skips. The tree script now buffers that net
  (`159ef7b`), which has not been run through the flow yet. `scan_en` itself is buffered
  since the flow's constraints leave it free.
- The sign-off comparison with the RTL reported 1,586 differing registers of the weight
  unit in `third-route`. Synthesis drops the always-zero bit lanes of `term_low_s10` and
  `byte_product_s15`, so their flops are numbered after the shortened word, joins
  `diagonal_log_s14` into one word, and moves `det_mantissa_s13[3:0]` into the reciprocal
  table's read register, from which `recip_s14` is loaded. These registers are listed
  under `[[retimed]]`. With `recip_s14` left out of the list, the whole run of
  `fifth-route` still found 96 of its bits different; with it, `signoff run --only rtl`
  passes on the same database (777 s). The entry matches this synthesis, and 707 compare
  points rest on the check's random runs only.
- The functional Liberty views have no timing arcs on the data ports, because `clk_bb`
  starts at the PLL's output inside the block and no port carries it. The port budgets
  are in the hand-off SDC.
- The mutant bar is missed by one: 25 of 30 in the draw over all modules (the bar is
  26), 19 of 20 in control logic. The sign-off command's equivalence proof of each
  survivor stops at a fixed 20 s of CPU, which its patience setting does not raise, so
  none is decided at this size (tried again with signoff 1.6d). Our own proofs stand in
  (`make mutant-proofs`, `tests/mutants/README.rst`). They prove survivors 6 (the blank
  limit's reset) and 24 (the readout's `order_half` bit) equivalent at the scope of their
  units, and leave 2 (the tracker's slope saturation), 13 and 19 (the tracker's clock
  gate held open) undecided after 900 s each, so the target fails. By reasoning, the
  saturation is never reached and an open gate changes no register that is read.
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
- The scan shift simulation takes about 26 minutes in Icarus on the routed netlist, so
  it is part of `make signoff`, not CI.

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
   60 GB for a whole run, so on a small disk make `build` a link to a roomy folder
   before the first command (`ln -s /var/cache/emporia-build build`); a missing `build/`
   is created by the commands.
2. `make check` runs the test command (about 30 minutes at 8 cores; `.ci/run` installs
   pytest and rsync first where they are missing and then runs it).
3. `make gds` takes the flow from the RTL to the routed database and its GDS in
   `build/flow/results/asap7/emporia_eq/base` (about 3.5 hours at 12 cores; detailed
   routing needs about 25 GB, so give a machine with less memory some swap).
   `make views` then writes the hand-off views of that database into `build/views`.
4. `make signoff` does all of it in one command: the flow to GDS, the ECO stage and its
   final database, the views of that database, the whole sign-off run and the project's
   own checks (about 6.5 hours at 12 cores, `make signoff NUM_CORES=12`). The flow runs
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
