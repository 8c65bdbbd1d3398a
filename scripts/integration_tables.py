#!/usr/bin/env python3
# --------------------------------------------------------------------
# integration_tables.py
# Figure tables of the integration notes from the views
# --------------------------------------------------------------------
"""Usage: integration_tables.py VIEWS_DIR [--def FINAL_DEF] [--layout NAME]

Nothing is printed unless every view was read in full, so a table never
has a gap. Anything missing or not understood exits with 1.
"""

import argparse
import decimal
import json
import os
import re
import sys

MODES = ["func", "bist", "capture", "shift"]
CORNERS = ["slow", "fast"]
CLOCKS = ["clk_core", "clk_link", "clk_reg", "clk_test",
          "clk_shift0", "clk_shift1", "clk_shift2", "clk_shift3"]
LANES = 16
LANE_WIDTH = 16


def fail(text):
    print(f"FAIL  {text}", file=sys.stderr)
    sys.exit(1)


def read_lines(path):
    if not os.path.isfile(path):
        fail(f"missing file {path}")
    try:
        with open(path) as handle:
            return handle.read().splitlines()
    except (OSError, UnicodeDecodeError) as error:
        fail(f"cannot read {path}: {error}")


def number(text, path, line):
    try:
        return float(text)
    except ValueError:
        fail(f"{path}: not a number '{text}' in: {line.strip()}")


def rst_table(title, headers, rows):
    widths = [max(len(headers[column]), *(len(row[column]) for row in rows)) + 2
              for column in range(len(headers))]
    rule = "  ".join("=" * width for width in widths)
    lines = [f".. table:: {title}", "", "   " + rule]
    lines.append("   " + "  ".join(text.ljust(width) for text, width in zip(headers, widths)).rstrip())
    lines.append("   " + rule)
    for row in rows:
        lines.append("   " + "  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
    lines.append("   " + rule)
    return "\n".join(lines)


# Half up, so that a header value such as 1.1965 reads 1.197
def fixed(value, digits=3):
    step = decimal.Decimal(1).scaleb(-digits)
    return str(decimal.Decimal(repr(value)).quantize(step, rounding=decimal.ROUND_HALF_UP))


def bit_key(name):
    match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, -1)


# Pin names as bus ranges, highest bit first
def bus_names(names):
    buses = {}
    for name in names:
        base, bit = bit_key(name)
        buses.setdefault(base, []).append(bit)
    parts = []
    for base in sorted(buses):
        bits = sorted(buses[base], reverse=True)
        if bits == [-1]:
            parts.append(f"``{base}``")
            continue
        start = previous = bits[0]
        for bit in bits[1:] + [None]:
            if bit is not None and bit == previous - 1:
                previous = bit
                continue
            span = f"{start}" if start == previous else f"{start}:{previous}"
            parts.append(f"``{base}[{span}]``")
            if bit is not None:
                start = previous = bit
    return ", ".join(parts)


def areas(values):
    low, high = min(values), max(values)
    return f"{low:.4f}" if low == high else f"{low:.4f} to {high:.4f}"


# --------------------------------------------------------------------
# LEF
# --------------------------------------------------------------------

def read_lef(path):
    lines = read_lines(path)
    scale = None
    size = None
    pins = {}
    pin = None
    in_port = False
    layer = None
    ended = False
    for line in lines:
        words = line.split()
        if not words:
            continue
        if words[0] == "DATABASE" and len(words) >= 3:
            scale = number(words[2], path, line)
        elif words[0] == "SIZE":
            match = re.fullmatch(r"\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;\s*", line)
            if not match:
                fail(f"{path}: cannot parse: {line.strip()}")
            size = (number(match.group(1), path, line), number(match.group(2), path, line))
        elif words[0] == "PIN" and len(words) == 2 and pin is None:
            pin = {"name": words[1], "direction": None, "use": None, "gate": {}, "diffusion": {}, "shapes": []}
        elif pin is not None and words[:2] == ["END", pin["name"]]:
            if pin["direction"] is None or pin["use"] is None or not pin["shapes"]:
                fail(f"{path}: pin {pin['name']} lacks its direction, use or shape")
            if pin["name"] in pins:
                fail(f"{path}: pin {pin['name']} is given twice")
            pins[pin["name"]] = pin
            pin = None
        elif pin is not None and words[0] == "DIRECTION":
            pin["direction"] = words[1]
        elif pin is not None and words[0] == "USE":
            pin["use"] = words[1]
        elif pin is not None and words[0] in ("ANTENNAGATEAREA", "ANTENNADIFFAREA"):
            match = re.fullmatch(r"\s*(ANTENNAGATEAREA|ANTENNADIFFAREA)\s+(\S+)\s+LAYER\s+(\S+)\s*;\s*", line)
            if not match:
                fail(f"{path}: cannot parse: {line.strip()}")
            kind = "gate" if match.group(1) == "ANTENNAGATEAREA" else "diffusion"
            pin[kind][match.group(3)] = number(match.group(2), path, line)
        elif pin is not None and words[0] == "PORT":
            in_port = True
            layer = None
        elif pin is not None and in_port and words[0] == "END":
            in_port = False
        elif pin is not None and in_port and words[0] == "LAYER":
            layer = words[1]
        elif pin is not None and in_port and words[0] == "RECT":
            match = re.fullmatch(r"\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;\s*", line)
            if not match or layer is None:
                fail(f"{path}: cannot parse: {line.strip()}")
            pin["shapes"].append((layer, tuple(number(value, path, line) for value in match.groups())))
        elif words[:2] == ["END", "LIBRARY"]:
            ended = True
    if pin is not None or not ended:
        fail(f"{path}: ends before END LIBRARY")
    if scale is None or size is None:
        fail(f"{path}: no DATABASE MICRONS or SIZE")
    if not pins:
        fail(f"{path}: no PIN")
    return {"size": size, "scale": scale, "pins": pins}


def pin_edge(box, size):
    x0, y0, x1, y1 = box
    width, height = size
    edges = []
    if x0 == 0:
        edges.append("west")
    if x1 == width:
        edges.append("east")
    if y0 == 0:
        edges.append("south")
    if y1 == height:
        edges.append("north")
    return edges


# --------------------------------------------------------------------
# Signal pins
# --------------------------------------------------------------------

def lane_pins(first, last):
    names = []
    for lane in range(first, last + 1):
        names += [f"link_data[{lane * LANE_WIDTH + bit}]" for bit in range(LANE_WIDTH)]
        names += [f"link_valid[{lane}]", f"link_pause[{lane}]"]
    return names


def pin_groups(signal_names):
    groups = [
        (f"``link_*`` of lanes 0 to {LANES // 2 - 1}", set(lane_pins(0, LANES // 2 - 1))),
        (f"``link_*`` of lanes {LANES // 2} to {LANES - 1}", set(lane_pins(LANES // 2, LANES - 1))),
        ("``clk_link``, ``rst_link_n``", {"clk_link", "rst_link_n"}),
        ("``axis0_*``", {name for name in signal_names if name.startswith("axis0_")}),
        ("``axis1_*``", {name for name in signal_names if name.startswith("axis1_")}),
        ("``clk_core``, ``rst_core_n``", {"clk_core", "rst_core_n"}),
        ("``reg_*``, ``clk_reg``, ``rst_reg_n``",
         {name for name in signal_names if name.startswith("reg_")} | {"clk_reg", "rst_reg_n"}),
        ("``scan_*``, ``clk_test``", {name for name in signal_names if name.startswith("scan_")} | {"clk_test"}),
    ]
    placed = set().union(*(names for _, names in groups))
    for name in sorted(set(signal_names) - placed):
        fail(f"signal pin {name} belongs to no pin group")
    for label, names in groups:
        for name in sorted(names - set(signal_names)):
            fail(f"pin group {label}: no pin {name}")
    return groups


def layer_text(counts):
    if len(counts) == 1:
        return next(iter(counts))
    return ", ".join(f"{layer} ({counts[layer]})" for layer in sorted(counts))


def signal_pin_table(lef, model_pins, layout):
    signals = {name: pin for name, pin in lef["pins"].items() if pin["use"] == "SIGNAL"}
    for name in sorted(set(model_pins) - set(signals)):
        fail(f"{name}: in the Liberty model, no LEF signal pin")
    for name in sorted(set(signals) - set(model_pins)):
        fail(f"{name}: LEF signal pin, not in the Liberty model")
    for name, pin in signals.items():
        if pin["direction"] != model_pins[name]:
            fail(f"{name}: {pin['direction']} in the LEF, {model_pins[name]} in the Liberty model")
        if len(pin["shapes"]) != 1:
            fail(f"{name}: {len(pin['shapes'])} shapes, expected one")
        if len(pin_edge(pin["shapes"][0][1], lef["size"])) != 1:
            fail(f"{name}: shape {pin['shapes'][0][1]} is not on exactly one edge")
    rows = []
    for label, names in pin_groups(list(signals)):
        edges = set()
        layers = {}
        centres = []
        for name in names:
            layer, box = signals[name]["shapes"][0]
            edge = pin_edge(box, lef["size"])[0]
            edges.add(edge)
            layers[layer] = layers.get(layer, 0) + 1
            axis = 1 if edge in ("west", "east") else 0
            centres.append((box[axis] + box[axis + 2]) / 2.0)
        if len(edges) != 1:
            fail(f"pin group {label} lies on the edges {', '.join(sorted(edges))}")
        edge = edges.pop()
        axis = "y" if edge in ("west", "east") else "x"
        rows.append([label, str(len(names)), edge, layer_text(layers),
                     f"{axis} {min(centres):.2f} to {max(centres):.2f}"])
    return rst_table(f"Signal pins of {layout}", ["Pins", "Bits", "Edge", "Layer", "Span (um)"], rows)


# --------------------------------------------------------------------
# Antenna areas
# --------------------------------------------------------------------

def antenna_table(lef, layout):
    classes = {}
    for name, pin in sorted(lef["pins"].items(), key=lambda item: bit_key(item[0])):
        if pin["use"] != "SIGNAL":
            continue
        layer = pin["shapes"][0][0]
        for kind in ("gate", "diffusion"):
            for other in pin[kind]:
                if other != layer:
                    fail(f"{name}: antenna {kind} area on {other}, shape on {layer}")
        gate = pin["gate"].get(layer)
        diffusion = pin["diffusion"].get(layer)
        if pin["direction"] == "INPUT":
            if gate is None:
                fail(f"{name}: input without ANTENNAGATEAREA")
            if name.startswith("clk_"):
                key = ("clock", gate, diffusion)
            elif diffusion is not None:
                key = ("diffusion", gate, diffusion)
            elif gate == 0.0:
                key = ("unused", 0.0, None)
            else:
                key = ("input", None, None)
        elif pin["direction"] == "OUTPUT":
            if diffusion is None or diffusion <= 0.0:
                fail(f"{name}: output without an ANTENNADIFFAREA above 0")
            key = ("output", None, None)
        else:
            fail(f"{name}: direction {pin['direction']}")
        classes.setdefault(key, []).append((name, gate, diffusion))
    order = {"clock": 0, "input": 1, "diffusion": 2, "unused": 3, "output": 4}
    rows = []
    for key in sorted(classes, key=lambda item: (order[item[0]], str(item[1:]))):
        members = classes[key]
        names = [name for name, _, _ in members]
        gates = [gate for _, gate, _ in members if gate is not None]
        diffusions = [diffusion for _, _, diffusion in members if diffusion is not None]
        text = []
        if gates:
            text.append(f"gate {areas(gates)}")
        if diffusions:
            text.append(f"diffusion {areas(diffusions)}")
        label = {"input": "other inputs", "output": "outputs"}.get(key[0], bus_names(names))
        if key[0] == "unused":
            label = f"unused inputs ({bus_names(names)})"
        rows.append([label, str(len(names)), ", ".join(text)])
    return rst_table(f"Antenna areas of the signal pins, {layout}", ["Pins", "Bits", "Area (um2)"], rows)


# --------------------------------------------------------------------
# Supply straps
# --------------------------------------------------------------------

def strap_table(lef, layout):
    width, height = lef["size"]
    straps = {}
    for net, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        pin = lef["pins"].get(net)
        if pin is None or pin["use"] != use:
            fail(f"no {use} pin {net} in the LEF")
        straps[net] = sorted(pin["shapes"], key=lambda shape: shape[1][0])
    if len(straps["VDD"]) != len(straps["VSS"]):
        fail(f"{len(straps['VDD'])} VDD straps against {len(straps['VSS'])} VSS straps")
    shapes = straps["VDD"] + straps["VSS"]
    layers = {layer for layer, _ in shapes}
    widths = {round(box[2] - box[0], 3) for _, box in shapes}
    spans = {(box[1], box[3]) for _, box in shapes}
    if len(layers) != 1 or len(widths) != 1 or len(spans) != 1:
        fail(f"supply straps differ in layer {sorted(layers)}, width {sorted(widths)} or span {sorted(spans)}")
    low, high = spans.pop()
    extent = "full height" if (low, high) == (0.0, height) else f"y {low:.2f} to {high:.2f}"
    rows = [[str(tap), f"{vdd[1][0]:.2f}", f"{vss[1][0]:.2f}"]
            for tap, (vdd, vss) in enumerate(zip(straps["VDD"], straps["VSS"]))]
    title = f"Supply pin straps of {layout} ({layers.pop()}, {widths.pop():.1f} um wide, {extent})"
    return rst_table(title, ["Tap", "VDD, left edge (um)", "VSS, left edge (um)"], rows)


# --------------------------------------------------------------------
# Final DEF against the LEF
# --------------------------------------------------------------------

def transform(box, point, orientation):
    x0, y0, x1, y1 = box
    corners = [(x0, y0), (x1, y1)]
    turns = {"N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y),
             "E": lambda x, y: (y, -x), "W": lambda x, y: (-y, x),
             "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
             "FE": lambda x, y: (y, x), "FW": lambda x, y: (-y, -x)}
    moved = [turns[orientation](x, y) for x, y in corners]
    xs = sorted(x + point[0] for x, _ in moved)
    ys = sorted(y + point[1] for _, y in moved)
    return (xs[0], ys[0], xs[1], ys[1])


def read_def_pins(path):
    if not os.path.isfile(path):
        fail(f"missing file {path}")
    scale = None
    die = None
    pins = {}
    text = ""
    inside = False
    with open(path) as handle:
        for line in handle:
            if scale is None and line.startswith("UNITS DISTANCE MICRONS"):
                scale = float(line.split()[3])
            elif die is None and line.startswith("DIEAREA"):
                values = re.findall(r"-?\d+", line)
                if len(values) != 4:
                    fail(f"{path}: cannot parse: {line.strip()}")
                die = tuple(int(value) for value in values)
            elif line.startswith("PINS "):
                inside = True
            elif line.startswith("END PINS"):
                break
            elif inside:
                text += line
        else:
            fail(f"{path}: no END PINS")
    if scale is None or die is None:
        fail(f"{path}: no UNITS or DIEAREA")
    port_pattern = re.compile(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s+"
                              r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)")
    for entry in text.split(";"):
        match = re.search(r"-\s+(\S+)\s+\+ NET", entry)
        if not match:
            if entry.strip():
                fail(f"{path}: cannot parse the pin entry: {entry.strip()[:80]}")
            continue
        shapes = []
        for port in port_pattern.finditer(entry):
            layer = port.group(1)
            box = tuple(int(port.group(index)) for index in range(2, 6))
            point = (int(port.group(6)), int(port.group(7)))
            if port.group(8) not in ("N", "S", "E", "W", "FN", "FS", "FE", "FW"):
                fail(f"{path}: pin {match.group(1)} has orientation {port.group(8)}")
            placed = transform(box, point, port.group(8))
            shapes.append((layer, tuple(value / scale for value in placed)))
        if not shapes:
            fail(f"{path}: pin {match.group(1)} has no placed port")
        pins[match.group(1)] = shapes
    return tuple(value / scale for value in die), pins


def check_def(path, lef):
    die, pins = read_def_pins(path)
    if die != (0.0, 0.0) + lef["size"]:
        fail(f"{path}: die {die}, LEF size {lef['size']}")
    for name, pin in lef["pins"].items():
        if name not in pins:
            fail(f"{name}: LEF pin, not in {path}")
        if pin["use"] == "SIGNAL":
            if sorted(pins[name]) != sorted(pin["shapes"]):
                fail(f"{name}: {pins[name]} in the DEF, {pin['shapes']} in the LEF")
            continue
        straps = pin["shapes"]
        for layer, box in pins[name]:
            if not any(layer == strap_layer and strap[0] <= box[0] and box[2] <= strap[2]
                       for strap_layer, strap in straps):
                fail(f"{name}: DEF tap {layer} {box} lies on no LEF strap")
        for strap_layer, strap in straps:
            ends = {box[1] == strap[1] or box[3] == strap[3]
                    for layer, box in pins[name] if strap[0] <= box[0] and box[2] <= strap[2]}
            if ends != {True}:
                fail(f"{name}: LEF strap at x {strap[0]:.2f} has no DEF tap at its ends")
    for name in sorted(set(pins) - set(lef["pins"])):
        fail(f"{name}: DEF pin, not in the LEF")
    taps = sum(len(pins[name]) for name in ("VDD", "VSS"))
    print(f"DEF   {path}: outline, {len(pins) - 2} signal pins and {taps} supply taps agree with the LEF",
          file=sys.stderr)


# --------------------------------------------------------------------
# Liberty models
# --------------------------------------------------------------------

def read_liberty(path):
    lines = read_lines(path)
    depth = 0
    pins = {}
    pin = None
    pin_depth = None
    timing_type = None
    table = None
    for line in lines:
        match = re.match(r'\s*pin\("(.+)"\)\s*\{', line)
        if match:
            pin = match.group(1)
            pin_depth = depth
            if pin in pins:
                fail(f"{path}: pin {pin} is given twice")
            pins[pin] = {"direction": None, "clock": False, "arcs": {}}
        elif pin is not None:
            match = re.match(r"\s*direction\s*:\s*(\w+)\s*;", line)
            if match:
                pins[pin]["direction"] = match.group(1).upper()
            if re.match(r"\s*clock\s*:\s*true\s*;", line):
                pins[pin]["clock"] = True
            if re.match(r"\s*timing\(\)\s*\{", line):
                timing_type = None
            match = re.match(r"\s*timing_type\s*:\s*(\w+)\s*;", line)
            if match:
                timing_type = match.group(1)
            match = re.match(r"\s*(cell_rise|cell_fall)\(", line)
            if match:
                table = match.group(1)
            match = re.match(r'\s*values\("([^"]*)"\)\s*;', line)
            if match and timing_type in ("min_clock_tree_path", "max_clock_tree_path") and table:
                values = [value.strip() for value in match.group(1).split(",")]
                if len(values) != 1:
                    fail(f"{path}: {pin} {timing_type} {table} is not scalar: {line.strip()}")
                pins[pin]["arcs"][(timing_type, table)] = number(values[0], path, line)
        depth += line.count("{") - line.count("}")
        if depth < 0:
            fail(f"{path}: unbalanced braces at: {line.strip()}")
        if pin is not None and depth <= pin_depth:
            pin = None
    if depth != 0 or not lines or lines[-1].strip() != "}":
        fail(f"{path}: ends inside a group (truncated)")
    if not pins:
        fail(f"{path}: no pin")
    return pins


def insertion(pins, path):
    delays = {}
    for name, pin in pins.items():
        if not pin["clock"]:
            continue
        arcs = pin["arcs"]
        for key in (("min_clock_tree_path", "cell_rise"), ("max_clock_tree_path", "cell_rise")):
            if key not in arcs:
                fail(f"{path}: clock pin {name} has no {key[0]} {key[1]}")
        delays[name] = (arcs[("min_clock_tree_path", "cell_rise")], arcs[("max_clock_tree_path", "cell_rise")])
    missing = set(CLOCKS[:4]) - set(delays)
    if missing:
        fail(f"{path}: no clock pin {', '.join(sorted(missing))}")
    return delays


def insertion_table(models, layout):
    rows = []
    clocks = models[("func", "slow")]
    for corner in CORNERS:
        if set(models[("func", corner)]) != set(clocks):
            fail(f"func {corner} model has the clocks {sorted(models[('func', corner)])}, slow has {sorted(clocks)}")
    same = all(models[("bist", corner)] == models[("func", corner)] for corner in CORNERS)
    modes = ["func"] if same else ["func", "bist"]
    for mode in modes:
        for clock in sorted(clocks, key=CLOCKS.index):
            label = f"``{clock}``" if same else f"``{clock}``, ``{mode}``"
            rows.append([label] + [f"{fixed(models[(mode, corner)][clock][0])} to {fixed(models[(mode, corner)][clock][1])}"
                                   for corner in CORNERS])
    title = f"Clock insertion delay of {layout} (ns, model arcs)"
    return rst_table(title, ["Clock", "Slow, min-max", "Fast, min-max"], rows)


# --------------------------------------------------------------------
# SDC headers
# --------------------------------------------------------------------

def read_sdc_header(path):
    lines = read_lines(path)
    arrivals = {}
    derates = {}
    clocks = set()
    inside = False
    for line in lines:
        match = re.match(r"create_(?:generated_)?clock -name (\S+)", line)
        if match:
            clocks.add(match.group(1))
        if re.fullmatch(r"#\s+clock\s+late\s+early\s+register clock pin\s*", line):
            inside = True
            continue
        if inside:
            if line.strip() == "#" or not line.startswith("#"):
                inside = False
                continue
            match = re.fullmatch(r"#\s+(clk_\w+)\s+(\S+)\s+(\S+)\s+(\S+)\s*", line)
            if not match:
                fail(f"{path}: cannot parse the arrival line: {line}")
            if match.group(1) not in CLOCKS:
                fail(f"{path}: unknown clock in: {line}")
            arrivals[match.group(1)] = (number(match.group(2), path, line), number(match.group(3), path, line))
        match = re.fullmatch(r"set_timing_derate -(early|late) (\S+)", line.strip())
        if match:
            derates[match.group(1)] = number(match.group(2), path, line)
    if not arrivals:
        fail(f"{path}: no clock arrival header")
    # The east ports count from the clk_core port, so it has no arrival
    if set(arrivals) != clocks - {"clk_core"}:
        fail(f"{path}: the header gives arrivals of {sorted(arrivals)}, the SDC creates {sorted(clocks)}")
    if set(derates) != {"early", "late"}:
        fail(f"{path}: no early and late set_timing_derate")
    return arrivals, derates


def arrival_table(headers, layout):
    derates = {tuple(sorted(derate.items())) for _, derate in headers.values()}
    if len(derates) != 1:
        fail(f"the SDC files differ in their derates: {sorted(derates)}")
    derate = dict(derates.pop())
    for mode in MODES:
        if set(headers[(mode, "slow")][0]) != set(headers[(mode, "fast")][0]):
            fail(f"{mode}: the slow and fast SDC headers name different clocks")
    rows = []
    for clock in CLOCKS:
        groups = []
        for mode in MODES:
            if clock not in headers[(mode, "slow")][0]:
                continue
            values = tuple(headers[(mode, corner)][0][clock] for corner in CORNERS)
            for group in groups:
                if group[0] == values:
                    group[1].append(mode)
                    break
            else:
                groups.append((values, [mode]))
        for values, modes in groups:
            label = "every mode" if modes == MODES else ", ".join(f"``{mode}``" for mode in modes)
            shift = clock.startswith("clk_shift")
            order = (shift, shift and modes[0] in ("func", "bist"), CLOCKS.index(clock))
            rows.append((order, [f"``{clock}``"] + [f"{fixed(late)} / {fixed(early)}" for late, early in values] + [label]))
    rows = [row for _, row in sorted(rows, key=lambda item: item[0])]
    late = round((derate["late"] - 1.0) * 100, 1)
    early = round((1.0 - derate["early"]) * 100, 1)
    spread = f"{late:g}% derates" if late == early else f"derates +{late:g}% and -{early:g}%"
    title = f"Clock arrival at the port registers of {layout} (ns, late / early, with {spread})"
    return rst_table(title, ["Clock", "Slow", "Fast", "Modes"], rows)


# --------------------------------------------------------------------
# Scan groups
# --------------------------------------------------------------------

def scan_table(path, layout):
    lines = read_lines(path)
    try:
        description = json.loads("\n".join(lines))
        groups = description["groups"]
        chains = {chain["chain"]: chain for chain in description["chains"]}
        listed = sorted(index for group in groups for index in group["chains"])
        if listed != sorted(chains) or len(chains) != len(description["chains"]):
            fail(f"{path}: the groups list the chains {listed}, the description holds {sorted(chains)}")
        rows = []
        for group in groups:
            members = [chains[index] for index in group["chains"]]
            lengths = []
            lockups = 0
            for chain in members:
                kinds = [element["kind"] for element in chain["elements"]]
                if chain["group"] != group["group"]:
                    fail(f"{path}: chain {chain['chain']} is in group {chain['group']}, listed under {group['group']}")
                if kinds.count("flop") != chain["length"]:
                    fail(f"{path}: chain {chain['chain']} has length {chain['length']} and {kinds.count('flop')} flip-flops")
                unknown = set(kinds) - {"flop", "lockup"}
                if unknown:
                    fail(f"{path}: chain {chain['chain']} has elements of kind {sorted(unknown)}")
                lengths.append(chain["length"])
                lockups += kinds.count("lockup")
            if sum(lengths) != group["flops"]:
                fail(f"{path}: group {group['group']} states {group['flops']} flip-flops, its chains hold {sum(lengths)}")
            indices = group["chains"]
            rows.append([str(group["group"]), f"``{group['clock']}``", f"{min(indices)} to {max(indices)}",
                         f"{group['flops']:,}", ", ".join(str(length) for length in lengths), str(lockups)])
    except (ValueError, KeyError, TypeError) as error:
        fail(f"{path}: cannot read the scan description: {error!r}")
    if not rows:
        fail(f"{path}: no scan group")
    return rst_table(f"Scan groups of {layout}", ["Group", "Clock", "Chains", "Flip-flops", "Chain lengths", "Lockups"], rows)


# --------------------------------------------------------------------
# Main
# --------------------------------------------------------------------

parser = argparse.ArgumentParser(description="Figure tables of the integration notes from a layout's views")
parser.add_argument("views", metavar="VIEWS_DIR")
parser.add_argument("--def", dest="def_file", metavar="FINAL_DEF")
parser.add_argument("--layout", metavar="NAME", help="layout name in the titles (default: the folder above VIEWS_DIR)")
arguments = parser.parse_args()

views = arguments.views
if not os.path.isdir(views):
    fail(f"missing folder {views}")
layout = arguments.layout or os.path.basename(os.path.dirname(os.path.abspath(views)))

lef = read_lef(os.path.join(views, "jerboa_fa.lef"))
if arguments.def_file:
    check_def(arguments.def_file, lef)

models = {}
for mode in ("func", "bist"):
    for corner in CORNERS:
        path = os.path.join(views, f"jerboa_fa.{mode}.{corner}.lib")
        pins = read_liberty(path)
        if (mode, corner) == ("func", "slow"):
            model_pins = {name: pin["direction"] for name, pin in pins.items()}
        models[(mode, corner)] = insertion(pins, path)

headers = {(mode, corner): read_sdc_header(os.path.join(views, f"jerboa_fa.{mode}.{corner}.sdc"))
           for mode in MODES for corner in CORNERS}

tables = [
    signal_pin_table(lef, model_pins, layout),
    antenna_table(lef, layout),
    strap_table(lef, layout),
    insertion_table(models, layout),
    arrival_table(headers, layout),
    scan_table(os.path.join(views, "jerboa_fa.scan.json"), layout),
]
print("\n\n".join(tables))
