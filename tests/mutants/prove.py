#!/usr/bin/env python3
"""Equivalence proofs of the mutants that the testbench cannot kill."""

import argparse
import json
import os
import re
import shutil
import signal
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

HERE = Path(__file__).resolve().parent
ROOT = HERE.parents[1]

TRACKER = ["u_pilot_tracker"]

# number: patch, kept instances of emporia_eq, method, clock of the scope
CHECKS = {
    "2": ("mutant02.patch", TRACKER, "step", "clk_tracker"),
    "6": ("mutant06.patch", ["u_config", "u_ingress"], "kind", "clk_bb"),
    "24": ("mutant24.patch", ["u_readout"], "kind", "clk_bb"),
    "settle": (None, TRACKER, "settle", "clk_tracker"),
    "bad": ("bad_phase.patch", TRACKER, "step", "clk_tracker"),
    "bad_settle": ("bad_settle.patch", TRACKER, "settle", "clk_tracker"),
}


def kept(name, condition):
    """A register equal in both copies, and a condition on the original's value."""
    return f"{{gold}}{name} == {{mutant}}{name} && {condition}"


def within(value, low, high):
    return f"{value} >= {low} && {value} <= {high}"


def slope_total(stage):
    return (f"($signed({{gold}}u_pilot_tracker.predicted_slope_{stage})"
            f" + $signed({{gold}}u_pilot_tracker.slope_error_{stage}))")


# Ranges that the slope path keeps, as an induction invariant for mutant 2. The two
# half products are a 16-bit angle times an unsigned byte, and the predicted slope
# plus the slope error stays in 16 bits at both stages after them.
PRODUCT = ("-25'sd8355840", "25'sd8355585")
SLOPE = ("-18'sd32768", "18'sd32767")
SLOPE_RANGES = {
    "u_pilot_tracker.clean_weight":
        kept("u_pilot_tracker.clean_weight", "{gold}u_pilot_tracker.clean_weight <= 9'd256"),
    "u_pilot_tracker.slope_high_16":
        kept("u_pilot_tracker.slope_high_16",
             within("$signed({gold}u_pilot_tracker.slope_high_16)", *PRODUCT)),
    "u_pilot_tracker.slope_low_16":
        kept("u_pilot_tracker.slope_low_16",
             within("$signed({gold}u_pilot_tracker.slope_low_16)", *PRODUCT)),
    "u_pilot_tracker.slope_error_17":
        kept("u_pilot_tracker.slope_error_17", within(slope_total(17), *SLOPE)),
    "u_pilot_tracker.slope_error_18":
        kept("u_pilot_tracker.slope_error_18", within(slope_total(18), *SLOPE)),
}

# The induction proofs compare every register. A register that the mutant may leave
# different is compared only where the design can read it, and a register whose range
# the induction needs carries that range too.
RELAXED = {
    "2": SLOPE_RANGES,
    "6": {"u_config.blank_limit":
          "{gold}u_config.blank_limit == {mutant}u_config.blank_limit"
          " || (!{gold}u_ingress.ltf1_held && !{gold}u_ingress.training)"},
    "24": {"u_readout.order_half":
           "({gold}u_readout.order_half & {gold}u_readout.order_valid)"
           " == ({mutant}u_readout.order_half & {mutant}u_readout.order_valid)"},
    "bad": SLOPE_RANGES,
}

# The tracker's clock gate opens on these inputs, which are the only ones that the
# tracker stores. The pilot flag pipes shift their inputs in every cycle, but they are
# read only five edges after a taken pilot, inside the gate's hold.
TRACKER_REQUESTS = ["rst", "ev_valid", "close_valid", "packet_start"]
TRACKER_UNREAD = ["u_pilot_tracker.upper_pipe", "u_pilot_tracker.negate0_pipe",
                  "u_pilot_tracker.negate1_pipe"]

SCOPE_NAMES = {
    "u_pilot_tracker": "tracker",
    "u_config u_ingress": "config and ingress",
    "u_readout": "readout",
}

ENGINES = {"kind": "4-induction", "step": "2-induction", "settle": "unrolled AIG"}


def run(command, cwd, log, timeout=None):
    with open(log, "w") as out:
        process = subprocess.Popen(command, cwd=cwd, stdout=out, stderr=subprocess.STDOUT,
                                   start_new_session=True)
        try:
            return process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            raise


def sources(rtl):
    files = [HERE / "kit_cells.sv", rtl / "eq_tables_pkg.sv"]
    files += sorted(f for f in rtl.glob("*.sv") if f.name != "eq_tables_pkg.sv")
    return " ".join(str(f) for f in files)


def cut(rtl, scope, name, work):
    env = {"SOURCES": sources(rtl), "SCOPE": " ".join(scope), "NAME": name,
           "OUT": str(work / f"{name.split('_')[0]}.il")}
    command = ["prlimit", "--as=4000000000", "yosys", "-c", str(HERE / "cut_scope.tcl")]
    with open(work / f"cut_{name}.log", "w") as out:
        status = subprocess.run(command, cwd=work, stdout=out, stderr=subprocess.STDOUT,
                                env={**env, "PATH": "/usr/local/bin:/usr/bin:/bin"}, timeout=600)
    if status.returncode != 0:
        raise RuntimeError(f"cutting the {name} failed, see {work}/cut_{name}.log")


def ports(work):
    script = "read_rtlil gold.il; write_json ports.json"
    if run(["yosys", "-q", "-p", script], work, work / "ports.log") != 0:
        raise RuntimeError("no port list of the scope")
    module = json.loads((work / "ports.json").read_text())["modules"]["gold_scope"]
    found = [(n, p["direction"], len(p["bits"])) for n, p in module["ports"].items()]
    if not found:
        raise RuntimeError("the scope has no ports")
    return found


def safe(name):
    return re.sub(r"\W", "_", name)


def safe_names(expression):
    return re.sub(r"[A-Za-z_][\w.]*", lambda m: safe(m.group(0)), expression)


def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", name) else f"\\{name} "


def width(bits):
    return f"[{bits - 1}:0] " if bits > 1 else ""


def harness(scope_ports, clock, relaxed):
    inputs = [(n, w) for n, d, w in scope_ports if d == "input"]
    outputs = [(n, w) for n, d, w in scope_ports if d == "output"]
    names = [n for n, _ in inputs]
    if "rst" not in names or clock not in names or not outputs:
        raise RuntimeError(f"scope ports lack rst, {clock} or outputs")
    missing = set(relaxed) - {n for n, _ in outputs}
    if missing:
        raise RuntimeError(f"no register {' '.join(sorted(missing))} in the scope")

    lines = ["module check ("]
    lines.append(",\n".join(f"  input {width(w)}{escaped(n)}" for n, w in inputs))
    lines.append(");")
    lines.append("")
    for copy in ("gold", "mutant"):
        for n, w in outputs:
            lines.append(f"  wire {width(w)}{copy}_{safe(n)};")
    for copy in ("gold", "mutant"):
        lines.append("")
        lines.append(f"  {copy}_scope {copy} (")
        connections = [f"    .{escaped(n)}({escaped(n)})" for n in names]
        connections += [f"    .{escaped(n)}({copy}_{safe(n)})" for n, _ in outputs]
        lines.append(",\n".join(connections))
        lines.append("  );")
    strict = [n for n, _ in outputs if n not in relaxed]
    comparisons = ["({" + ", ".join(f"gold_{safe(n)}" for n in strict) + "} == {"
                   + ", ".join(f"mutant_{safe(n)}" for n in strict) + "})"]
    for template in relaxed.values():
        comparisons.append("(" + safe_names(template.format(gold="gold_", mutant="mutant_")) + ")")
    lines += [
        "",
        "  // Both copies start at zero in a reset. The reset may be a single cycle, because",
        "  // in scan mode the core reset follows rst_n through the bypass.",
        "  reg started = 1'b0;",
        "",
        f"  always @(posedge {clock}) begin",
        "    started <= 1'b1;",
        "  end",
        "",
        "  wire equal;",
        "",
        "  assign equal = " + " && ".join(comparisons) + ";",
        "",
        "  always @* begin",
        "    if (!started) begin",
        "      assume (rst);",
        "    end",
        "    assert (equal);",
        "  end",
        "",
        "endmodule",
    ]
    return "\n".join(lines) + "\n"


def tracker_hold(rtl):
    text = (rtl / "emporia_eq.sv").read_text()
    latency = re.search(r"localparam int TRACKER_LATENCY = (\d+);", text)
    extra = re.search(r"\.HOLD\(TRACKER_LATENCY \+ (\d+)\)\s*\)\s*u_tracker_gate", text)
    if not latency or not extra:
        raise RuntimeError("no HOLD of u_tracker_gate in emporia_eq.sv")
    return int(latency.group(1)) + int(extra.group(1))


def settle_harness(scope_ports, clock, hold):
    """The tracker from any state, with no request: after hold edges nothing changes."""
    inputs = [(n, w) for n, d, w in scope_ports if d == "input"]
    registers = [(n, w) for n, d, w in scope_ports
                 if d == "output" and n.startswith("u_pilot_tracker.")]
    names = {n for n, _ in inputs} | {n for n, _ in registers}
    missing = set(TRACKER_REQUESTS + TRACKER_UNREAD + [clock]) - names
    if missing:
        raise RuntimeError(f"no {' '.join(sorted(missing))} in the scope")
    compared = [(n, w) for n, w in registers if n not in TRACKER_UNREAD]
    free = [(n, w) for n, w in inputs if n not in TRACKER_REQUESTS]

    lines = ["module settle ("]
    lines.append(",\n".join([f"  input {width(w)}{escaped(n)}" for n, w in free] + ["  output changed"]))
    lines.append(");")
    lines.append("")
    for n, w in compared:
        lines.append(f"  wire {width(w)}now_{safe(n)};")
        lines.append(f"  reg {width(w)}before_{safe(n)};")
    lines.append("")
    lines.append("  gold_scope gold (")
    connections = [f"    .{escaped(n)}(1'b0)" for n in TRACKER_REQUESTS]
    connections += [f"    .{escaped(n)}({escaped(n)})" for n, _ in free]
    connections += [f"    .{escaped(n)}(now_{safe(n)})" for n, _ in compared]
    lines.append(",\n".join(connections))
    lines.append("  );")
    lines += [
        "",
        "  reg [7:0] quiet = 8'd0;",
        "",
        f"  always @(posedge {clock}) begin",
        "    quiet <= (quiet == 8'd255) ? quiet : quiet + 8'd1;",
    ]
    lines += [f"    before_{safe(n)} <= now_{safe(n)};" for n, _ in compared]
    lines += [
        "  end",
        "",
        f"  assign changed = quiet > 8'd{hold} && ({{"
        + ", ".join(f"now_{safe(n)}" for n, _ in compared) + "} != {"
        + ", ".join(f"before_{safe(n)}" for n, _ in compared) + "});",
        "",
        "endmodule",
    ]
    return "\n".join(lines) + "\n"


def settle(work, hold, timeout):
    """Unroll the tracker from any state and look for a change after hold edges."""
    frames = hold + 2
    if run(["prlimit", "--as=4000000000", "yosys", "-q", "-l", "settle_yosys.log", "-s",
            str(HERE / "settle.ys")], work, work / "settle_yosys.out") != 0:
        raise RuntimeError(f"no AIG of the tracker, see {work}/settle_yosys.log")
    script = (f"read_aiger settle.aig; strash; frames -F {frames} -i; strash; orpos; dc2; "
              "print_stats; iprove")
    try:
        run(["yosys-abc", "-c", script], work, work / "settle_abc.log", timeout=timeout)
    except subprocess.TimeoutExpired:
        return "TIMEOUT"
    text = (work / "settle_abc.log").read_text()
    if "UNSATISFIABLE" in text:
        return "PASS"
    if "SATISFIABLE" in text:
        return "FAIL"
    return "ERROR"


def prove(number, build, timeout):
    patch, scope, task, clock = CHECKS[number]
    work = build / (f"mutant{int(number):02d}" if number.isdigit() else number)
    scope_name = SCOPE_NAMES[" ".join(scope)]
    engine = ENGINES[task]
    start = time.monotonic()
    try:
        if work.exists():
            shutil.rmtree(work)
        work.mkdir(parents=True)
        copies = ["mutant"] if task == "settle" else ["gold", "mutant"]
        for copy in copies:
            shutil.copytree(ROOT / "rtl", work / copy / "rtl")
        if patch is not None:
            status = run(["patch", "-p1", "--no-backup-if-mismatch", "-i", str(HERE / patch)],
                         work / "mutant", work / "patch.log")
            if status != 0:
                raise RuntimeError(f"{patch} does not apply to rtl/")
        if task == "settle":
            # The settle check has one copy, patched only for its bad input.
            cut(work / "mutant" / "rtl", scope, "gold_scope", work)
            hold = tracker_hold(work / "mutant" / "rtl")
            (work / "settle.sv").write_text(settle_harness(ports(work), clock, hold))
            result = settle(work, hold, timeout)
        else:
            cut(work / "gold" / "rtl", scope, "gold_scope", work)
            cut(work / "mutant" / "rtl", scope, "mutant_scope", work)
            check = harness(ports(work), clock, RELAXED.get(number, {}))
            (work / "check.sv").write_text(check)
            sby = (HERE / "proof.sby").read_text().replace("[options]\n", f"[options]\ntimeout {timeout}\n")
            (work / "proof.sby").write_text(sby)
            try:
                run(["prlimit", "--as=4000000000", "sby", "-f", "proof.sby", task], work,
                    work / "sby.log", timeout=timeout + 300)
                result = (work / f"proof_{task}" / "status").read_text().split()[0]
            except subprocess.TimeoutExpired:
                result = "TIMEOUT"
            except (FileNotFoundError, IndexError):
                result = "ERROR"
        verdict = {"PASS": "PROVED", "FAIL": "REFUTED"}.get(result, "UNDECIDED")
        note = "" if verdict != "UNDECIDED" else f", {result}"
    except (RuntimeError, OSError, subprocess.SubprocessError) as error:
        verdict, note = "UNDECIDED", f", {error}"
    seconds = time.monotonic() - start
    return number, f"{number} {verdict} ({scope_name}, {engine}, {seconds:.0f} s{note})", verdict


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("numbers", nargs="+", choices=sorted(CHECKS))
    parser.add_argument("--build", default=str(ROOT / "build" / "mutants"))
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--expect", choices=["PROVED", "REFUTED"], default="PROVED")
    args = parser.parse_args()

    build = Path(args.build).resolve()
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(lambda n: prove(n, build, args.timeout), args.numbers))
    failed = False
    for _, line, verdict in results:
        print(line)
        failed |= verdict != args.expect
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
