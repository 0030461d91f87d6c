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

# Icarus 13 rejects unpacked array slice assignments (weight unit) and a part-select
# after a variable index (banks, prefetch, readout), so Yosys elaborates these modules
# first, each with the parameter values that the top gives its instance. The copy
# declares those parameters again and stops the run where an instance differs.
ELABORATED = ["rtl/eq_weight_unit.sv", "rtl/eq_weight_banks.sv", "rtl/eq_prefetch.sv",
              "rtl/eq_readout.sv"]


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


# Slang needs the kit cells that the RTL instantiates, as empty modules with their ports.
def kit_stubs(work):
    text = (HARNESS / "kit_cells.sv").read_text()
    headers = re.findall(r"^module\s+\w+\s*\(.*?\);", text, re.S | re.M)
    if not headers:
        stop("no module headers in tests/reset/kit_cells.sv")
    target = work / "kit_stubs.sv"
    target.write_text("".join(f"(* blackbox *)\n{header}\nendmodule\n\n" for header in headers))
    return target


# Every instance in slang's AST, as its module's name and its parameter values. The
# body's definition reads "<address> <module>".
def instances(node, found):
    if isinstance(node, dict):
        if node.get("kind") == "Instance":
            body = node.get("body", {})
            module = body.get("definition", "").rpartition(" ")[2]
            values = {member["name"]: member.get("value") for member in body.get("members", [])
                      if member.get("kind") == "Parameter" and not member.get("isLocal")}
            found.append((module, values))
        for value in node.values():
            instances(value, found)
    elif isinstance(node, list):
        for value in node:
            instances(value, found)


# Parameter values of every elaborated module's instance, from the AST of the whole design
def instance_parameters(inputs, top, lanes, work):
    log = work / "ast.log"
    command = ["yosys", "-q", "-p",
               f"read_slang {' '.join(inputs)} --top {top} -G LANES={lanes} --dump-ast"]
    with open(work / "ast.json", "w") as output, open(log, "w") as errors:
        status = subprocess.run(command, cwd=ROOT, stdout=output, stderr=errors).returncode
    if status != 0:
        stop(f"yosys could not elaborate {top}, see {shown(log)}")
    # Slang's warnings may come before the dump on the same stream.
    text = (work / "ast.json").read_text()
    start = re.search(r"^\{", text, re.M)
    try:
        tree, _ = json.JSONDecoder().raw_decode(text[start.start():] if start else "")
    except json.JSONDecodeError:
        stop(f"no AST from yosys, see {shown(work / 'ast.json')}")

    found = []
    instances(tree, found)
    parameters = {}
    for source in ELABORATED:
        module = Path(source).stem
        sets = [values for name, values in found if name == module]
        if not sets:
            stop(f"no instance of {module} in {top}")
        if any(values != sets[0] for values in sets):
            stop(f"instances of {module} differ in their parameters: {sets}")
        for name, value in sets[0].items():
            if value is None or not re.fullmatch(r"-?\d+", value):
                stop(f"{module}.{name} is {value}, not an integer")
        parameters[source] = sets[0]
    return parameters


def elaborate(source, inputs, parameters, work):
    module = Path(source).stem
    target = work / f"{module}.v"
    overrides = "".join(f" -G {name}={value}" for name, value in parameters.items())
    script = (f"read_slang {' '.join(inputs)} --top {module}{overrides}; proc; bwmuxmap; "
              f"write_verilog -noattr {target}")
    if run(["yosys", "-q", "-p", script], work / f"{module}.yosys.log") != 0:
        stop(f"yosys could not elaborate {source}, see {shown(work / (module + '.yosys.log'))}")

    text = target.read_text()
    if parameters:
        header = f"module {module}("
        if header not in text:
            stop(f"no module header in the elaborated {source}")
        declared = ", ".join(f"parameter {name} = {value}" for name, value in parameters.items())
        guards = "".join(
            f"  initial if ({name} != {value}) $fatal(1, \"{module}: {name} is %0d, elaborated with {value}\", {name});\n"
            for name, value in parameters.items())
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
    inputs = files + [str(kit_stubs(work))]
    parameters = instance_parameters(inputs, design["top"], arguments.lanes, work)
    sources = [HARNESS / f"{TOP}.sv", HARNESS / "kit_cells.sv"]
    for name in files:
        if name == "rtl/bbpll.sv":
            sources.append(ROOT / "views" / "bbpll_model.sv")
        elif name in ELABORATED:
            sources.append(elaborate(name, inputs, parameters[name], work))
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
        status = None

    lines = log.read_text(errors="replace").splitlines()
    for line in lines:
        if line.startswith(("FAULT", "SCENARIO", "RESULT")) or "FATAL" in line:
            print(line)
    if status is None:
        print(f"reset-four-state FAIL: no result within {TIME_LIMIT} s, see {shown(log)}")
        return TIMED_OUT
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
