#!/usr/bin/env python3
"""Scan shift simulation of the stitched gate netlist in Icarus Verilog."""

import argparse
import os
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
CELL_MODELS = FLOW_HOME / "platforms/asap7/verilog/stdcell"
CHAINS = 16
CLOCK_OUTPUTS = ["fft_clk", "dec_clk"]


def fail(message):
    print(f"SCAN SHIFT FAIL: {message}")
    sys.exit(1)


def timed(name, times, command, **options):
    start = time.monotonic()
    try:
        result = subprocess.run(command, text=True, capture_output=True, **options)
    except subprocess.TimeoutExpired:
        times.append((name, time.monotonic() - start))
        fail(f"{name} timed out after {options.get('timeout')} s")
    times.append((name, time.monotonic() - start))
    return result


def read_lengths(report):
    lengths = {}
    for line in Path(report).read_text().splitlines()[1:]:
        fields = line.split()
        if len(fields) != 5 or not fields[0].isdigit() or not fields[1].isdigit():
            fail(f"unparsed line in {report}: {line!r}")
        lengths[int(fields[0])] = int(fields[1])
    if sorted(lengths) != list(range(CHAINS)):
        fail(f"{report} lists chains {sorted(lengths)}, not 0 to {CHAINS - 1}")
    return [lengths[chain] for chain in range(CHAINS)]


# Output ports of the top module that are both in its port list and declared as outputs
def missing_outputs(text, names):
    header = re.search(r"^module\s+emporia_eq\s*\((.*?)\);", text, re.MULTILINE | re.DOTALL)
    if not header:
        fail("no module emporia_eq in the netlist")
    listed = set(re.findall(r"[\w$]+", header.group(1)))
    declared = set(re.findall(r"^\s*output\s+(\w+)\s*;", text, re.MULTILINE))
    return [name for name in names if name not in listed or name not in declared]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--odb", help="stitched database, written out as a netlist first")
    source.add_argument("--netlist", help="stitched gate netlist")
    parser.add_argument("--chains", required=True, help="chain report of flow/scan_stitch.tcl")
    parser.add_argument("--work", required=True, help="build folder")
    parser.add_argument("--compare", type=int, help="bits compared a chain (default: the longest chain)")
    parser.add_argument("--timeout", type=int, default=7200, help="seconds for the simulation run")
    parser.add_argument("--threads", type=int, default=4, help="OpenROAD threads for the netlist write")
    args = parser.parse_args()

    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    times = []

    # Netlist
    if args.odb:
        netlist = work / "stitched.v"
        environment = dict(os.environ, ODB_FILE=str(Path(args.odb).resolve()), VERILOG_FILE=str(netlist))
        result = timed("netlist write", times,
                       ["openroad", "-exit", "-no_init", "-no_splash", "-threads", str(args.threads),
                        str(FLOW_HOME / "scripts/write_verilog.tcl")],
                       env=environment, timeout=1800)
        if result.returncode != 0 or not netlist.exists():
            print(result.stdout[-3000:], result.stderr[-3000:])
            fail("write_verilog failed")
    else:
        netlist = Path(args.netlist).resolve()

    text = netlist.read_text()

    # A netlist from before the clock outputs fails here, not after half an hour of shifting.
    missing = missing_outputs(text, CLOCK_OUTPUTS)
    if missing:
        fail(f"{netlist} has no output port {' or '.join(missing)}, so the clock outputs cannot be "
             "checked against scan_clk. The netlist was written before the ports were added.")

    # The kit has RVT models only. LVT and SLVT cells have the same function, so their names
    # are mapped to the RVT models.
    text = re.sub(r"\b(\w+_ASAP7_75t_)(?:L|SL)\b", r"\1R", text)
    scan_flops = len(re.findall(r"^\s*SDFHx\d_ASAP7_75t_R\s", text, re.MULTILINE))
    if not re.search(r"^\s*wire\s+rst\s*;", text, re.MULTILINE):
        fail(f"no core reset net rst in {netlist}")
    mapped = work / "stitched_rvt.v"
    mapped.write_text(text)

    lengths = read_lengths(args.chains)
    if sum(lengths) != scan_flops:
        fail(f"the chain report holds {sum(lengths)} flops, the netlist {scan_flops} scan flops")
    length_file = work / "lengths.hex"
    length_file.write_text("".join(f"{length:x}\n" for length in lengths))
    print(f"{scan_flops} scan flops on {CHAINS} chains of {min(lengths)} to {max(lengths)}")

    # Build
    # Verilator evaluates the kit's sequential UDP tables as if they were combinational, so a
    # chain would shift through every flop on one edge. Icarus keeps the edge semantics.
    models = sorted(path for path in CELL_MODELS.glob("asap7sc7p5t_*.v"))
    models.append(CELL_MODELS / "empty.v")
    simulator = work / "scan_shift.vvp"
    result = timed("simulation build", times,
                   ["iverilog", "-g2012", "-s", "scan_shift_tb", "-DCORE_RESET=dut.rst", "-o", str(simulator),
                    str(ROOT / "tests/scan/scan_shift_tb.sv"), str(mapped),
                    str(ROOT / "tests/unit/kit_models.sv"), str(ROOT / "views/bbpll_model.sv"),
                    *map(str, models)],
                   timeout=3600)
    errors = [line for line in (result.stdout + result.stderr).splitlines()
              if line and "sorry: ifnone with an edge-sensitive path" not in line]
    if result.returncode != 0 or not simulator.exists():
        print("\n".join(errors[-40:]))
        fail("iverilog failed")

    # Run
    log = work / "scan_shift.log"
    command = ["vvp", "-n", str(simulator), f"+lengths={length_file}"]
    if args.compare:
        command.append(f"+compare={args.compare}")
    result = timed("simulation run", times, command, timeout=args.timeout)
    log.write_text(result.stdout + result.stderr)
    lines = result.stdout.splitlines()
    verdicts = [line for line in lines
                if re.match(r"(chain\s+\d+|clock \w+): (PASS|FAIL)", line) or line.startswith("exit:")]
    for line in verdicts:
        print(line)
    for name, seconds in times:
        print(f"{name}: {seconds:.0f} s")
    passes = [line for line in verdicts if re.match(r"chain\s+\d+: PASS", line)]
    clock_passes = [line for line in verdicts if re.match(r"clock \w+: PASS", line)]
    final = [line for line in lines if line.startswith("SCAN SHIFT ")]
    if result.returncode != 0 or len(final) != 1:
        print("\n".join(lines[-20:]))
        fail(f"the simulation ended without a verdict (exit code {result.returncode}), see {log}")
    if len(passes) != CHAINS or len(clock_passes) != len(CLOCK_OUTPUTS) or not final[0].startswith("SCAN SHIFT PASS"):
        fail(f"{len(passes)} of {CHAINS} chains and {len(clock_passes)} of {len(CLOCK_OUTPUTS)} clock outputs pass, "
             f"{final[0].removeprefix('SCAN SHIFT FAIL: ')}")
    print(final[0])


if __name__ == "__main__":
    main()
