#!/usr/bin/env python3
"""Four-state reset simulation of emporia_eq in Icarus Verilog (tests/reset)."""

import argparse
import json
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
HARNESS = ROOT / "tests" / "reset"
TOP = "reset_four_state_tb"
TIME_LIMIT = 60

PASSED = 0
CHECK_FAILED = 1
SETUP_FAILED = 2
TIMED_OUT = 3

# Icarus 13 cannot assign unpacked array slices, which the weight unit does, so Yosys
# elaborates that file alone first. Its integer parameters come back with their defaults,
# and the copy stops the run where the design overrides one of them.
ELABORATED = ["rtl/eq_weight_unit.sv"]


def stop(message):
    print(f"reset-four-state FAIL: {message}")
    sys.exit(SETUP_FAILED)


def shown(path):
    path = Path(path)
    return path.relative_to(ROOT) if path.is_relative_to(ROOT) else path


def run(command, log, timeout=None):
    with open(log, "w") as output:
        return subprocess.run(command, cwd=ROOT, stdout=output, stderr=subprocess.STDOUT,
                              timeout=timeout).returncode


def elaborate(source, package, work):
    module = Path(source).stem
    target = work / f"{module}.v"
    script = f"read_slang {package} {source} --top {module}; proc; write_verilog -noattr {target}"
    if run(["yosys", "-q", "-p", script], work / f"{module}.yosys.log") != 0:
        stop(f"yosys could not elaborate {source}, see {shown(work / (module + '.yosys.log'))}")

    text = target.read_text()
    parameters = re.findall(r"parameter\s+int\s+(\w+)\s*=\s*(\d+)", (ROOT / source).read_text())
    if parameters:
        header = f"module {module}("
        if header not in text:
            stop(f"no module header in the elaborated {source}")
        declared = ", ".join(f"parameter {name} = {value}" for name, value in parameters)
        guards = "".join(
            f"  initial if ({name} != {value}) $fatal(1, \"{module}: {name} is %0d, elaborated with {value}\", {name});\n"
            for name, value in parameters)
        text = text.replace(header, f"module {module} #({declared}) (", 1)
        text = text.replace(");\n", ");\n" + guards, 1)
        target.write_text(text)
    return target


# The gate keeps its enable but loses the core reset term.
def gate_without_reset(work):
    source = (ROOT / "rtl" / "eq_clock_gate.sv").read_text()
    patched, count = re.subn(r"(assign open = [^;]*?)\s*\|\|\s*rst;", r"\1;", source)
    if count != 1:
        stop("could not remove the core reset from eq_clock_gate.sv")
    target = work / "eq_clock_gate.sv"
    target.write_text(patched)
    return target


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", default=str(ROOT / "build" / "reset_four_state"))
    parser.add_argument("--lanes", type=int, default=2)
    parser.add_argument("--gate-without-reset", action="store_true",
                        help="run on a copy of eq_clock_gate that is not forced open in reset")
    arguments = parser.parse_args()

    for tool in ("iverilog", "vvp", "yosys"):
        if shutil.which(tool) is None:
            stop(f"{tool} is not on PATH")

    work = Path(arguments.build).resolve()
    work.mkdir(parents=True, exist_ok=True)

    # Sources
    design = json.loads((ROOT / "design.json").read_text())
    files = design["files"]
    package = next(name for name in files if name.endswith("_pkg.sv"))
    sources = [HARNESS / f"{TOP}.sv", HARNESS / "kit_cells.sv"]
    for name in files:
        if name == "rtl/bbpll.sv":
            sources.append(ROOT / "views" / "bbpll_model.sv")
        elif name in ELABORATED:
            sources.append(elaborate(name, package, work))
        elif name == "rtl/eq_clock_gate.sv" and arguments.gate_without_reset:
            sources.append(gate_without_reset(work))
        else:
            sources.append(ROOT / name)

    # Compile
    binary = work / f"{TOP}.vvp"
    command = ["iverilog", "-g2012", "-o", str(binary), "-s", TOP,
               f"-P{TOP}.LANES={arguments.lanes}"] + [str(path) for path in sources]
    if run(command, work / "compile.log") != 0:
        for line in (work / "compile.log").read_text().splitlines():
            if "error" in line:
                print(line)
        stop(f"iverilog failed, see {shown(work / 'compile.log')}")

    # Simulate
    log = work / "simulation.log"
    try:
        status = run(["vvp", "-n", str(binary)], log, timeout=TIME_LIMIT)
    except subprocess.TimeoutExpired:
        print(f"reset-four-state FAIL: no result within {TIME_LIMIT} s, see {shown(log)}")
        return TIMED_OUT

    lines = log.read_text().splitlines()
    for line in lines:
        if line.startswith(("FAULT", "SCENARIO", "RESULT")) or "FATAL" in line:
            print(line)
    results = [line for line in lines if line.startswith("RESULT")]
    faults = [line for line in lines if line.startswith("FAULT")]

    if any(line.startswith("RESULT TIMEOUT") for line in results):
        print(f"reset-four-state FAIL: watchdog, see {shown(log)}")
        return TIMED_OUT
    if len(results) != 1:
        print(f"reset-four-state FAIL: the simulation gave no result, see {shown(log)}")
        return SETUP_FAILED
    if results[0].startswith("RESULT FAIL") and faults:
        print(f"reset-four-state FAIL: {results[0][len('RESULT FAIL '):]}, see {shown(log)}")
        return CHECK_FAILED
    if status != 0 or faults or not results[0].startswith("RESULT PASS"):
        print(f"reset-four-state FAIL: unexpected end of the simulation, see {shown(log)}")
        return SETUP_FAILED
    print(f"reset-four-state PASS: {results[0][len('RESULT PASS '):]}")
    return PASSED


if __name__ == "__main__":
    sys.exit(main())
