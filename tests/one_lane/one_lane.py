#!/usr/bin/env python3
"""The top-level testbench with one lane, on the one_lane case."""

import argparse
import json
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent.parent
CASE = "one_lane"


def one_lane_top(work):
    # Verilator sets parameters on the top module only and has no defparam, and the bench
    # itself may not override one, so we build from a copy of the top with LANES = 1.
    text = (ROOT / "rtl" / "emporia_eq.sv").read_text()
    text, count = re.subn(r"parameter int LANES = 2\b", "parameter int LANES = 1", text)
    if count != 1:
        sys.exit("one-lane: rtl/emporia_eq.sv does not declare 'parameter int LANES = 2' exactly once")
    copy = work / "emporia_eq.sv"
    copy.write_text(text)
    return copy


def build(work, threads):
    design = json.loads((ROOT / "design.json").read_text())
    sources = [ROOT / "tests" / "unit" / "kit_models.sv", ROOT / "views" / "bbpll_model.sv"]
    for name in design["files"]:
        if name == "rtl/emporia_eq.sv":
            sources.append(one_lane_top(work))
        elif name != "rtl/bbpll.sv":
            sources.append(ROOT / name)
    sources += [ROOT / name for name in design["bench"]["files"]]

    # Verilator may take an old build for current where file times mislead it.
    shutil.rmtree(work / "obj", ignore_errors=True)

    # The same unknown start state as the sign-off bench, from +verilator+seed
    command = [
        "verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
        "--x-initial", "unique", "--x-assign", "unique", "-j", str(threads),
        "--top-module", design["bench"]["top"], "-Mdir", str(work / "obj"), "-o", "bench",
    ]
    command += [str(path) for path in sources]
    result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    (work / "build.log").write_text(result.stdout)
    if result.returncode != 0:
        print(result.stdout[-3000:])
        sys.exit("one-lane: the bench did not build, see " + str(work / "build.log"))
    return work / "obj" / "bench"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", type=Path, default=ROOT / "build" / "one_lane")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()
    work = arguments.work.resolve()
    work.mkdir(parents=True, exist_ok=True)

    settings = (ROOT / "tests" / "cases" / f"{CASE}.cfg").read_text()
    plusargs = re.search(r"^plusargs = (.*)$", settings, re.MULTILINE).group(1).split()
    binary = build(work, arguments.threads)

    command = [str(binary), f"+verilator+seed+{arguments.seed}", f"+case={CASE}", *plusargs, "+period_ns=25"]
    result = subprocess.run(command, cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                            timeout=600)
    log = work / "run.log"
    log.write_text(result.stdout)

    lines = result.stdout.splitlines()
    for line in lines:
        if line.startswith(("NOTE", "MISMATCH", "  or", "BENCH", "FIGURE", "beats")) or "Assertion" in line:
            print(line)
    results = [line for line in lines if line.startswith("BENCH ")]
    failed = (result.returncode != 0 or not results or results[-1] != "BENCH PASS"
              or any(line.startswith("BENCH FAIL") or "%Error" in line or "Assertion failed" in line
                     for line in lines))
    print(f"one-lane {'FAIL' if failed else 'PASS'}: {' '.join(command[1:])}, log in {log}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
