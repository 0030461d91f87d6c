#!/usr/bin/env python3
"""Checks the hand-off views of emporia_eq and the views of the PLL."""

import argparse
import csv
import os
import re
import shutil
import subprocess
import sys
import tempfile

CORNERS = {"SS": (0.63, 100.0), "TT": (0.70, 25.0), "FF": (0.77, 0.0)}
SUPPLIES = {"VDD", "VSS", "VDDPLL", "VSSPLL"}
SIGNAL_LAYERS = {f"M{level}" for level in range(1, 8)}
PLL_SIZE_UM = (36.0, 28.0)
PLL_LOCK_PS = 300.0
PLL_MULTIPLY = 24
REF_PERIOD_NS = 25.0
# West link against fft_clk, east link against dec_clk
LINKS = {"fft_clk": ("tone_valid", "tone_data[*]"), "dec_clk": ("out_ready", "out_valid", "out_data[*]")}


class CannotRun(Exception):
    pass


findings = []


def fail(message):
    findings.append(message)
    print(f"views FAIL: {message}")


def expand(name, msb, lsb):
    if msb is None:
        return [name]
    step = -1 if int(msb) > int(lsb) else 1
    return [f"{name}[{bit}]" for bit in range(int(msb), int(lsb) + step, step)]


def compare_ports(label, ports, reference, reference_label="the netlist"):
    missing = sorted(set(reference) - set(ports))
    extra = sorted(set(ports) - set(reference))
    if missing or extra:
        fail(f"{label}: ports differ from {reference_label}: missing {missing[:6]}{' ...' if len(missing) > 6 else ''}, "
             f"extra {extra[:6]}{' ...' if len(extra) > 6 else ''}")
        return
    turned = sorted(name for name in reference if ports[name] is not None and ports[name] != reference[name])
    if turned:
        fail(f"{label}: direction differs from {reference_label} on {turned[:6]}")


# Liberty

def liberty_tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    return re.findall(r'"[^"]*"|[{}();:,]|[^\s{}();:,"]+', text)


def parse_liberty(path):
    """A group is (kind, arguments, attributes, subgroups)."""
    with open(path) as stream:
        tokens = liberty_tokens(stream.read())
    position = 0

    def group(kind, arguments):
        nonlocal position
        attributes = {}
        children = []
        while position < len(tokens):
            token = tokens[position]
            if token == "}":
                position += 1
                return (kind, arguments, attributes, children)
            if token == ";":
                position += 1
                continue
            name = token
            position += 1
            if tokens[position] == ":":
                value = tokens[position + 1].strip('"')
                position += 2
                attributes[name] = value
            elif tokens[position] == "(":
                position += 1
                values = []
                while tokens[position] != ")":
                    if tokens[position] != ",":
                        values.append(tokens[position].strip('"'))
                    position += 1
                position += 1
                if position < len(tokens) and tokens[position] == "{":
                    position += 1
                    children.append(group(name, values))
                else:
                    attributes.setdefault(name, values)
            else:
                raise CannotRun(f"{path}: unreadable Liberty near '{name} {tokens[position]}'")
        return (kind, arguments, attributes, children)

    top = group("file", [])
    libraries = [child for child in top[3] if child[0] == "library"]
    if len(libraries) != 1:
        raise CannotRun(f"{path}: {len(libraries)} library groups")
    return libraries[0]


def liberty_time_ps(library):
    unit = library[2].get("time_unit", "1ns")
    return {"1ps": 1.0, "1ns": 1000.0}.get(unit)


def liberty_cell(library, name):
    cells = [child for child in library[3] if child[0] == "cell" and child[1] == [name]]
    return cells[0] if cells else None


def liberty_pins(library, cell):
    """Bit names of a cell with their directions and pin groups."""
    types = {}
    for child in library[3]:
        if child[0] == "type":
            attributes = child[2]
            types[child[1][0]] = (attributes.get("bit_from"), attributes.get("bit_to"))
    pins = {}
    for child in cell[3]:
        if child[0] == "pin":
            pins[child[1][0]] = (child[2].get("direction"), child)
        elif child[0] == "bus":
            bits = [sub for sub in child[3] if sub[0] == "pin"]
            if bits:
                for bit in bits:
                    pins[bit[1][0]] = (bit[2].get("direction", child[2].get("direction")), bit)
            else:
                bit_range = types.get(child[2].get("bus_type"))
                if bit_range is None:
                    raise CannotRun(f"bus {child[1][0]} has no known bus_type")
                for name in expand(child[1][0], *bit_range):
                    pins[name] = (child[2].get("direction"), child)
    return pins


def table_values(group):
    values = []
    for entry in group[2].get("values", []):
        values += [float(value) for value in entry.split(",") if value.strip()]
    return values


# LEF

def parse_lef_macro(path, macro):
    with open(path) as stream:
        lines = stream.read().splitlines()
    size = None
    pins = {}
    obstruction_layers = set()
    inside = False
    pin = None
    layer = None
    in_obs = False
    for raw in lines:
        words = raw.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "MACRO":
            inside = words[1] == macro
            continue
        if not inside:
            continue
        if words[0] == "END" and len(words) > 1 and words[1] == macro:
            inside = False
        elif words[0] == "SIZE" and pin is None and not in_obs:
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = {"name": words[1], "direction": None, "use": "SIGNAL", "rects": []}
            pins[words[1]] = pin
        elif words[0] == "OBS":
            in_obs = True
        elif pin is not None and words[0] == "DIRECTION":
            pin["direction"] = words[1]
        elif pin is not None and words[0] == "USE":
            pin["use"] = words[1]
        elif words[0] == "LAYER":
            layer = words[1]
            if in_obs:
                obstruction_layers.add(layer)
        elif words[0] == "RECT" and pin is not None:
            pin["rects"].append((layer, tuple(float(value) for value in words[1:5])))
        elif words[0] == "END" and pin is not None and len(words) > 1 and words[1] == pin["name"]:
            pin = None
        elif words[0] == "END" and in_obs and len(words) == 1:
            in_obs = False
    if size is None:
        raise CannotRun(f"{path}: no MACRO {macro} with a SIZE")
    return size, pins, obstruction_layers


def lef_direction(pin):
    return {"INPUT": "input", "OUTPUT": "output", "INOUT": "inout"}.get(pin["direction"])


# Block views

def netlist_ports(path):
    ports = {}
    module = False
    with open(path) as stream:
        for line in stream:
            if not module:
                module = re.match(r"\s*module\s+emporia_eq\b", line) is not None
                continue
            match = re.match(r"\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([^\s;]+)\s*;", line)
            if match:
                for name in expand(match.group(4).lstrip("\\"), match.group(2), match.group(3)):
                    ports[name] = match.group(1)
            elif ports and re.match(r"\s*(wire|\w+\s+\S+\s*\()", line):
                break
    if not ports:
        raise CannotRun(f"{path}: no ports of module emporia_eq")
    return ports


def netlist_macros(path):
    counts = {}
    with open(path) as stream:
        for line in stream:
            match = re.match(r"\s*(bbpll|fakeram_\w+)\s+(\S+)\s*\(", line)
            if match:
                counts.setdefault(match.group(1), []).append(match.group(2))
    return counts


def spef_ports(path):
    names = {}
    ports = {}
    section = None
    with open(path) as stream:
        for line in stream:
            line = line.strip()
            if line.startswith("*NAME_MAP"):
                section = "map"
                continue
            if line.startswith("*PORTS"):
                section = "ports"
                continue
            if line.startswith("*D_NET"):
                break
            if section == "map" and line.startswith("*") and " " in line:
                index, name = line.split(None, 1)
                names[index] = name
            elif section == "ports" and line:
                words = line.split()
                if words[0].startswith("*") and words[0] not in names:
                    section = None
                    continue
                name = names.get(words[0], words[0]).replace("\\", "")
                ports[name] = {"I": "input", "O": "output", "B": "inout"}.get(words[1])
    if not ports:
        raise CannotRun(f"{path}: no *PORTS section")
    return ports


def sdc_port_names(path):
    with open(path) as stream:
        text = stream.read()
    names = []
    for match in re.finditer(r"get_ports\s+(?:-\w+\s+)*(\{[^}]*\}|[^\s\]]+)", text):
        names += match.group(1).strip("{}").split()
    return [name.replace("\\", "") for name in names]


def gds_view(path, pll_size):
    try:
        import klayout.db as db
    except ImportError as error:
        raise CannotRun(f"the klayout module is needed to read {path} ({error})")
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1 or tops[0].name != "emporia_eq":
        fail(f"{path}: top cells {[cell.name for cell in tops]}, not emporia_eq alone")
        return {}, [], {}
    top = tops[0]
    labels = set()
    for layer in layout.layer_indexes():
        for shape in top.shapes(layer).each(db.Shapes.STexts):
            labels.add(shape.text.string)
    plls = []
    macros = {}
    for instance in top.each_inst():
        name = instance.cell.name
        if name == "bbpll":
            box = db.DBox(0, 0, *pll_size).transformed(instance.dcplx_trans)
            plls.append((round(box.left, 3), round(box.bottom, 3)))
        elif name.startswith("fakeram"):
            macros[name] = macros.get(name, 0) + 1
    return {label: None for label in labels - SUPPLIES}, plls, macros


def check_block(views, odb, port_timing):
    names = ["emporia_eq.gds", "emporia_eq.lef", "emporia_eq.v", "emporia_eq_func.sdc", "emporia_eq_shift.sdc",
             "emporia_eq_bumps.csv", "emporia_eq_pins.rst", "emporia_eq_macros.csv",
             "bbpll.lef", "bbpll_ss.lib", "bbpll_tt.lib", "bbpll_ff.lib", "bbpll_model.sv"]
    names += [f"emporia_eq_{corner}.{kind}" for corner in CORNERS for kind in ("lib", "spef")]
    if port_timing:
        names += [f"emporia_eq_{corner}_clock_ports.csv" for corner in CORNERS]
    if not os.path.isfile(odb):
        raise CannotRun(f"no database {odb}")
    database_time = os.stat(odb).st_mtime
    present = []
    for name in names:
        path = os.path.join(views, name)
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            fail(f"{name} is missing or empty")
            continue
        if os.stat(path).st_mtime < database_time:
            fail(f"{name} is older than {os.path.basename(odb)}")
            continue
        present.append(name)
        print(f"views {name} {os.path.getsize(path)} bytes")

    def path_of(name):
        return os.path.join(views, name) if name in present else None

    if not path_of("emporia_eq.v"):
        return
    reference = netlist_ports(path_of("emporia_eq.v"))
    print(f"views netlist: {len(reference)} port bits")
    macros = netlist_macros(path_of("emporia_eq.v"))
    if macros.get("bbpll") != ["u_pll"]:
        fail(f"emporia_eq.v: PLL instances {macros.get('bbpll')}, not u_pll alone")
    sram_count = sum(len(value) for key, value in macros.items() if key.startswith("fakeram"))
    if sram_count != 20:
        fail(f"emporia_eq.v: {sram_count} SRAM instances, not 20")

    if path_of("emporia_eq.lef"):
        (width, height), pins, obstructions = parse_lef_macro(path_of("emporia_eq.lef"), "emporia_eq")
        signals = {name: pin for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}
        compare_ports("emporia_eq.lef", {name: lef_direction(pin) for name, pin in signals.items()}, reference)
        for name, pin in signals.items():
            for layer, (x0, y0, x1, y1) in pin["rects"]:
                if layer not in SIGNAL_LAYERS:
                    fail(f"emporia_eq.lef: pin {name} on {layer}")
                if not (x0 <= 0 or y0 <= 0 or abs(x1 - width) < 1e-3 or abs(y1 - height) < 1e-3):
                    fail(f"emporia_eq.lef: pin {name} is on no edge")
        supplies = {name: pin for name, pin in pins.items() if pin["use"] in ("POWER", "GROUND")}
        if set(supplies) != SUPPLIES:
            fail(f"emporia_eq.lef: supply pins {sorted(supplies)}")
        for name, pin in supplies.items():
            layers = {layer for layer, _ in pin["rects"]}
            if not layers or not layers <= {"M8", "M9"}:
                fail(f"emporia_eq.lef: supply {name} on {sorted(layers)}, not M8 and M9 alone")
        if not SIGNAL_LAYERS <= obstructions:
            fail(f"emporia_eq.lef: no obstruction on {sorted(SIGNAL_LAYERS - obstructions)}")

    for corner, (voltage, temperature) in CORNERS.items():
        untimed = set()
        name = f"emporia_eq_{corner}_clock_ports.csv"
        if port_timing and path_of(name):
            untimed = check_port_table(name, path_of(name), corner, reference)
        name = f"emporia_eq_{corner}.lib"
        if path_of(name):
            library = parse_liberty(path_of(name))
            cell = liberty_cell(library, "emporia_eq")
            if cell is None:
                fail(f"{name}: no cell emporia_eq")
                continue
            if abs(float(library[2].get("nom_voltage", 0)) - voltage) > 1e-3:
                fail(f"{name}: nominal voltage {library[2].get('nom_voltage')}, not {voltage}")
            pins = liberty_pins(library, cell)
            compare_ports(name, {pin: value[0] for pin, value in pins.items()}, reference)
            if port_timing:
                check_clock_arcs(name, pins, reference, untimed)
        name = f"emporia_eq_{corner}.spef"
        if path_of(name):
            compare_ports(name, spef_ports(path_of(name)), reference)

    for mode in ("func", "shift"):
        name = f"emporia_eq_{mode}.sdc"
        if path_of(name):
            unknown = sorted({port for port in sdc_port_names(path_of(name))
                              if not matching(reference, port)})
            if unknown:
                fail(f"{name}: names ports that the netlist has not: {unknown[:6]}")

    if path_of("emporia_eq_pins.rst"):
        with open(path_of("emporia_eq_pins.rst")) as stream:
            table = dict(re.findall(r"^``([^`]+)``\s+(\w+)", stream.read(), flags=re.M))
        compare_ports("emporia_eq_pins.rst", table, reference)

    pll_place = None
    if path_of("emporia_eq_macros.csv"):
        with open(path_of("emporia_eq_macros.csv")) as stream:
            rows = [row for row in csv.DictReader(stream) if row["instance"] == "u_pll"]
        if len(rows) != 1:
            fail("emporia_eq_macros.csv: no u_pll row")
        else:
            pll_place = (float(rows[0]["x_um"]), float(rows[0]["y_um"]))

    if path_of("emporia_eq.gds") and path_of("bbpll.lef"):
        pll_size = parse_lef_macro(path_of("bbpll.lef"), "bbpll")[0]
        labels, plls, srams = gds_view(path_of("emporia_eq.gds"), pll_size)
        if labels:
            compare_ports("emporia_eq.gds", labels, reference)
        if len(plls) != 1 or (pll_place and max(abs(a - b) for a, b in zip(plls[0], pll_place)) > 1e-3):
            fail(f"emporia_eq.gds: bbpll placed at {plls}, the database has it at {pll_place}")
        if sum(srams.values()) != 20:
            fail(f"emporia_eq.gds: {sum(srams.values())} SRAM instances, not 20")


def matching(names, pattern):
    """Names that an SDC pattern matches, where only * and ? are wildcards."""
    expression = re.compile("".join(".*" if char == "*" else "." if char == "?" else re.escape(char)
                                    for char in pattern) + "$")
    return [name for name in names if expression.match(name)]


def link_ports(reference):
    links = {}
    for clock, patterns in LINKS.items():
        for pattern in patterns:
            for name in matching(reference, pattern):
                links[name] = clock
    return links


def check_clock_arcs(label, pins, reference, untimed):
    links = link_ports(reference)
    for name, clock in links.items():
        group = pins.get(name, (None, None))[1]
        if group is None or name in untimed:
            continue
        types = {child[2].get("timing_type") for child in group[3]
                 if child[0] == "timing" and child[2].get("related_pin") == clock}
        wanted = {"setup_rising", "hold_rising"} if reference[name] == "input" else {"rising_edge"}
        if not wanted <= types:
            fail(f"{label}: {name} has no {sorted(wanted - types)} arc against {clock}")
    for clock in LINKS:
        group = pins.get(clock, (None, None))[1]
        if group is not None and any(child[0] == "timing" for child in group[3]):
            fail(f"{label}: clock output {clock} keeps an arc")


def check_port_table(label, path, corner, reference):
    """Checks one corner's table and returns the ports that it finds without a path."""
    with open(path) as stream:
        rows = list(csv.DictReader(stream))
    links = link_ports(reference)
    seen = {}
    untimed = set()
    for row in rows:
        seen[row["port"]] = row
        if row["corner"] != corner or links.get(row["port"]) != row["clock_output"]:
            fail(f"{label}: row {row['port']} of corner {row['corner']} against {row['clock_output']}")
        fields = ("latency_min_ps", "latency_max_ps")
        if row.get("note") == "no path":
            untimed.add(row["port"])
        elif row["direction"] == "input":
            fields += ("setup_ps", "hold_ps")
        else:
            fields += ("clock_to_output_max_ps", "clock_to_output_min_ps")
        for field in fields:
            try:
                float(row[field])
            except (TypeError, ValueError):
                fail(f"{label}: {row['port']} has no {field}")
    missing = sorted(set(links) - set(seen))
    if missing:
        fail(f"{label}: no row for {missing[:6]}")
    if untimed:
        print(f"views {label}: {len(untimed)} ports without a path")
    return untimed


# PLL views

def check_pll(directory, simulator_dir):
    lef = os.path.join(directory, "bbpll.lef")
    (width, height), pins, _ = parse_lef_macro(lef, "bbpll")
    if abs(width - PLL_SIZE_UM[0]) > 1e-3 or abs(height - PLL_SIZE_UM[1]) > 1e-3:
        fail(f"bbpll.lef: {width} x {height} um, not {PLL_SIZE_UM[0]} x {PLL_SIZE_UM[1]}")
    signals = {}
    for name, pin in pins.items():
        layers = {layer for layer, _ in pin["rects"]}
        if pin["use"] in ("POWER", "GROUND"):
            if not layers or layers != {"M8"}:
                fail(f"bbpll.lef: supply {name} on {sorted(layers)}, not M8")
            continue
        signals[name] = lef_direction(pin)
        if not layers or layers != {"M4"}:
            fail(f"bbpll.lef: pin {name} on {sorted(layers)}, not M4")
        for _, (x0, y0, x1, y1) in pin["rects"]:
            if abs(y1 - height) > 1e-3 or x0 < 0 or x1 > width:
                fail(f"bbpll.lef: pin {name} is not on the north edge")
    supplies = {name: pin["use"] for name, pin in pins.items() if pin["use"] in ("POWER", "GROUND")}
    if supplies != {"VDDPLL": "POWER", "VSSPLL": "GROUND"}:
        fail(f"bbpll.lef: supplies {supplies}, not VDDPLL and VSSPLL")
    print(f"views bbpll.lef: {len(signals)} signal pins, {sorted(supplies)}")

    for corner, (voltage, temperature) in CORNERS.items():
        name = f"bbpll_{corner.lower()}.lib"
        library = parse_liberty(os.path.join(directory, name))
        attributes = library[2]
        if abs(float(attributes.get("nom_voltage", 0)) - voltage) > 1e-3 or \
                abs(float(attributes.get("nom_temperature", -999)) - temperature) > 1e-3:
            fail(f"{name}: {attributes.get('nom_voltage')} V, {attributes.get('nom_temperature')} C, "
                 f"not the {corner} corner's {voltage} V, {temperature} C")
        cell = liberty_cell(library, "bbpll")
        if cell is None:
            fail(f"{name}: no cell bbpll")
            continue
        pins = liberty_pins(library, cell)
        compare_ports(name, {pin: value[0] for pin, value in pins.items()}, signals, "bbpll.lef")
        scale = liberty_time_ps(library)
        lock = pins.get("lock", (None, None))[1]
        arcs = [child for child in lock[3] if child[0] == "timing"] if lock else []
        arcs = [arc for arc in arcs if arc[2].get("related_pin") == "ref_clk" and arc[2].get("timing_type") == "rising_edge"]
        if len(arcs) != 1 or scale is None:
            fail(f"{name}: lock has {len(arcs)} rising_edge arcs from ref_clk")
            continue
        for table in ("cell_rise", "cell_fall"):
            values = [value * scale for sub in arcs[0][3] if sub[0] == table for value in table_values(sub)]
            if not values or any(abs(value - PLL_LOCK_PS) > 0.5 for value in values):
                fail(f"{name}: lock {table} {values} ps, not {PLL_LOCK_PS}")
    print("views bbpll Liberty: SS, TT and FF read")

    model = os.path.join(directory, "bbpll_model.sv")
    with open(model) as stream:
        text = stream.read()
    header = re.search(r"module\s+bbpll\s*\((.*?)\);", text, flags=re.S)
    if header is None:
        fail("bbpll_model.sv: no module bbpll")
        return
    model_ports = {}
    for match in re.finditer(r"(input|output)\s+(?:logic|wire)?\s*(?:\[(\d+):(\d+)\])?\s*(\w+)", header.group(1)):
        for name in expand(match.group(4), match.group(2), match.group(3)):
            model_ports[name] = match.group(1)
    compare_ports("bbpll_model.sv", model_ports, signals, "bbpll.lef")
    simulate_pll(model, simulator_dir)


PLL_BENCH = """`timescale 1ns/1ps
module bbpll_check;
  logic ref_clk = 0;
  logic enable = 0;
  logic [3:0] trim = 0;
  logic clk_out, lock;
  realtime ref_edge, clk_edge;
  bbpll u_pll (.ref_clk(ref_clk), .enable(enable), .trim(trim), .clk_out(clk_out), .lock(lock));
  always #(%(half)s) ref_clk = ~ref_clk;
  always @(posedge ref_clk) ref_edge = $realtime;
  always @(posedge lock) $display("lock_after_ref_ps %%0.1f", ($realtime - ref_edge) * 1000.0);
  always @(posedge clk_out) begin
    if (lock && clk_edge > 0.0)
      $display("clk_period_ps %%0.1f", ($realtime - clk_edge) * 1000.0);
    clk_edge = $realtime;
  end
  initial begin
    #(100.0) enable = 1;
    #(%(run)s) $finish;
  end
endmodule
"""


def simulate_pll(model, work):
    if shutil.which("iverilog") is None or shutil.which("vvp") is None:
        raise CannotRun("Icarus Verilog (iverilog, vvp) is needed to run the PLL model")
    os.makedirs(work, exist_ok=True)
    bench = os.path.join(work, "bbpll_check.sv")
    with open(bench, "w") as stream:
        stream.write(PLL_BENCH % {"half": REF_PERIOD_NS / 2, "run": REF_PERIOD_NS * 40})
    binary = os.path.join(work, "bbpll_check.vvp")
    compiled = subprocess.run(["iverilog", "-g2012", "-o", binary, bench, model], capture_output=True, text=True)
    if compiled.returncode != 0:
        raise CannotRun(f"iverilog failed on the PLL model: {compiled.stderr.strip()[:300]}")
    run = subprocess.run(["vvp", "-n", binary], capture_output=True, text=True, timeout=120)
    locks = [float(value) for value in re.findall(r"lock_after_ref_ps (\S+)", run.stdout)]
    periods = [float(value) for value in re.findall(r"clk_period_ps (\S+)", run.stdout)]
    if len(locks) != 1 or abs(locks[0] - PLL_LOCK_PS) > 1.0:
        fail(f"bbpll_model.sv: lock rises {locks} ps after the ref_clk edge, not {PLL_LOCK_PS}")
    wanted = REF_PERIOD_NS * 1000.0 / PLL_MULTIPLY
    if not periods or any(abs(period - wanted) > 1.0 for period in periods):
        fail(f"bbpll_model.sv: clk_out periods {sorted(set(periods))[:4]} ps while locked, not {wanted:.1f}")
    else:
        print(f"views bbpll_model.sv: lock {locks[0]} ps after ref_clk, clk_out period {periods[0]} ps")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", help="folder of the block's hand-off views")
    parser.add_argument("--odb", help="database the views are made from")
    parser.add_argument("--port-timing", action="store_true",
                        help="the views carry port timing against the clock outputs")
    parser.add_argument("--pll", help="folder of the PLL's views")
    parser.add_argument("--work", default=tempfile.gettempdir(), help="folder for the PLL model's simulation")
    args = parser.parse_args()
    if not args.views and not args.pll:
        parser.error("give --views with --odb, or --pll")
    try:
        if args.pll:
            check_pll(args.pll, args.work)
        if args.views:
            if not args.odb:
                parser.error("--views needs --odb")
            check_block(args.views, args.odb, args.port_timing)
    except (CannotRun, OSError, subprocess.TimeoutExpired) as error:
        print(f"views FAIL: the check could not run: {error}")
        return 2
    if findings:
        print(f"views FAIL: {len(findings)} findings")
        return 1
    print("views PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
