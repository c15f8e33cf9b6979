#!/usr/bin/env python3
"""Hand-off view check"""

import argparse
import re
import shutil
import sys
import tempfile
from pathlib import Path

CELL = "urson_bru"
VIEWS = {
    "gds": f"{CELL}.gds",
    "lef": f"{CELL}.lef",
    "lib_SS": f"{CELL}_SS.lib",
    "lib_FF": f"{CELL}_FF.lib",
    "netlist": f"{CELL}.v",
    "spef_SS": f"{CELL}_SS.spef",
    "spef_FF": f"{CELL}_FF.spef",
    "sdc_func": f"{CELL}_func.sdc",
    "sdc_shift": f"{CELL}_shift.sdc",
    "timing_func_SS": f"{CELL}_func_SS_setup.rpt",
    "timing_func_FF": f"{CELL}_func_FF_hold.rpt",
    "timing_shift_SS": f"{CELL}_shift_SS_setup.rpt",
    "timing_shift_FF": f"{CELL}_shift_FF_hold.rpt",
}
SIZE_TOLERANCE_UM = 0.0005
STRIP_ALLOWANCE_UM = 0.5
ROUTING_LAYER = re.compile(r"^M\d+$")

# Layers, pin sides and supplies of the specification
SIGNAL_LAYERS = [f"M{level}" for level in range(1, 8)]
POWER_LAYERS = ["M8", "M9"]
SUPPLY_LAYER = "M9"
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}
SIDES = [("tri_", "west", "M4"), ("sched_", "west", "M4"), ("node_", "east", "M4"), ("", "south", "M5")]

# Timing reports: setup at SS, hold at FF
CHECKS = {"SS": ("setup", "max"), "FF": ("hold", "min")}
PERIOD_TOLERANCE = 0.01
SLACK_TOLERANCE_PS = 0.15


class ParseError(Exception):
    pass


def progress(text):
    print(f"check_views: {text}", flush=True)


# Netlist ports

def netlist_ports(path):
    text = path.read_text()
    module = re.search(rf"^\s*module\s+{CELL}\s*\((.*?)\);(.*?)^\s*endmodule", text, re.S | re.M)
    if module is None:
        raise ParseError(f"{path.name}: no module {CELL}")
    header = [name.strip() for name in module.group(1).split(",")]
    declared = {}
    for match in re.finditer(r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([^;]+);", module.group(2), re.M):
        for name in match.group(4).split(","):
            declared[name.strip()] = (match.group(1), match.group(2), match.group(3))
    if set(header) != set(declared):
        raise ParseError(f"{path.name}: port list and declarations differ: {sorted(set(header) ^ set(declared))[:5]}")
    ports = {}
    for name, (direction, high, low) in declared.items():
        if high is None:
            ports[name] = direction
            continue
        step = 1 if int(low) >= int(high) else -1
        for bit in range(int(high), int(low) + step, step):
            ports[f"{name}[{bit}]"] = direction
    return ports


# Abstract LEF

def read_lef(path):
    macro = None
    size = None
    pins = {}
    obstructions = {}
    section = None
    pin = None
    layer = None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.replace(";", " ; ").split()
        if not words:
            continue
        keyword = words[0]
        if keyword == "MACRO":
            if macro is not None:
                raise ParseError(f"{path.name}:{number}: a second MACRO")
            macro = words[1]
        elif keyword == "SIZE" and section is None:
            try:
                size = (float(words[1]), float(words[3]))
            except (IndexError, ValueError):
                raise ParseError(f"{path.name}:{number}: unreadable SIZE: {line.strip()}")
        elif keyword == "PIN" and section is None:
            section = "pin"
            pin = words[1]
            layer = None
            pins[pin] = {"use": None, "direction": None, "shapes": []}
        elif keyword in ("USE", "DIRECTION") and section == "pin":
            pins[pin][keyword.lower()] = words[1]
        elif keyword == "OBS" and section is None:
            section = "obs"
            layer = None
        elif keyword == "LAYER" and section in ("pin", "obs"):
            layer = words[1]
            if section == "obs":
                obstructions.setdefault(layer, [])
        elif keyword == "RECT" and section in ("pin", "obs"):
            try:
                rectangle = tuple(float(value) for value in words[1:5])
            except ValueError:
                raise ParseError(f"{path.name}:{number}: unreadable RECT: {line.strip()}")
            if layer is None or len(rectangle) != 4:
                raise ParseError(f"{path.name}:{number}: RECT without a layer: {line.strip()}")
            if section == "pin":
                pins[pin]["shapes"].append((layer, rectangle))
            else:
                obstructions[layer].append(rectangle)
        elif keyword == "END" and section == "pin" and len(words) > 1 and words[1] == pin:
            section = None
        elif keyword == "END" and section == "obs" and len(words) == 1:
            section = None
            layer = None
    if macro is None or size is None:
        raise ParseError(f"{path.name}: no MACRO with a SIZE")
    if section is not None:
        raise ParseError(f"{path.name}: file ends inside a {section} section")
    return macro, size, pins, obstructions


def read_layout(path):
    layout = {"die": None, "keepouts": {}, "pins": {}, "straps": {}}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split()
        try:
            if len(words) == 3 and words[0] == "die":
                layout["die"] = (float(words[1]), float(words[2]))
            elif len(words) == 6 and words[0] == "obstruction":
                box = tuple(float(value) for value in words[2:6])
                layout["keepouts"].setdefault(box, set()).add(words[1])
            elif len(words) == 8 and words[0] == "pin":
                pin = layout["pins"].setdefault(words[1], {"type": words[2], "shapes": []})
                pin["shapes"].append((words[3], tuple(float(value) for value in words[4:8])))
            elif len(words) == 7 and words[0] == "strap":
                layout["straps"].setdefault(words[2], []).append(tuple(float(value) for value in words[3:7]))
            else:
                raise ValueError
        except ValueError:
            raise ParseError(f"{path.name}:{number}: unreadable line: {line}")
    if layout["die"] is None:
        raise ParseError(f"{path.name}: no die size")
    if not layout["pins"]:
        raise ParseError(f"{path.name}: no block pins")
    return layout


def shape_key(shape):
    layer, rectangle = shape
    return layer, tuple(round(value * 1000) for value in rectangle)


def die_side(rectangle, die):
    x0, y0, x1, y1 = rectangle
    if x0 <= SIZE_TOLERANCE_UM:
        return "west"
    if x1 >= die[0] - SIZE_TOLERANCE_UM:
        return "east"
    if y0 <= SIZE_TOLERANCE_UM:
        return "south"
    if y1 >= die[1] - SIZE_TOLERANCE_UM:
        return "north"
    return "inside"


def expected_side(name):
    for prefix, side, layer in SIDES:
        if name.startswith(prefix):
            return side, layer


def covered_fraction(box, rectangles):
    x0, y0, x1, y1 = box
    clipped = []
    for rx0, ry0, rx1, ry1 in rectangles:
        cx0, cy0, cx1, cy1 = max(rx0, x0), max(ry0, y0), min(rx1, x1), min(ry1, y1)
        if cx0 < cx1 and cy0 < cy1:
            if (cx0, cy0, cx1, cy1) == (x0, y0, x1, y1):
                return 1.0
            clipped.append((cx0, cy0, cx1, cy1))

    # Sweep the slabs between rectangle edges, merging the spans in each
    xs = sorted({x for r in clipped for x in (r[0], r[2])})
    clipped.sort()
    active = []
    start = 0
    area = 0.0
    for left, right in zip(xs, xs[1:]):
        while start < len(clipped) and clipped[start][0] <= left:
            active.append(clipped[start])
            start += 1
        active = [r for r in active if r[2] > left]
        spans = sorted((r[1], r[3]) for r in active if r[2] >= right)
        length = 0.0
        top = None
        for bottom, upper in spans:
            if top is None or bottom > top:
                length += upper - bottom
                top = upper
            elif upper > top:
                length += upper - top
                top = upper
        area += (right - left) * length
    return area / ((x1 - x0) * (y1 - y0))


def pin_strips(pins, die):
    strips = {}
    for pin in pins.values():
        if pin["type"] in ("POWER", "GROUND"):
            continue
        for layer, (x0, y0, x1, y1) in pin["shapes"]:
            side = die_side((x0, y0, x1, y1), die)
            depth = {"west": x1, "east": die[0] - x0, "south": y1, "north": die[1] - y0}.get(side)
            if depth is not None:
                strips[layer, side] = max(strips.get((layer, side), 0.0), depth + STRIP_ALLOWANCE_UM)
    return strips


def covered_region(layer, die, strips, keepouts):
    x0, y0, x1, y1 = 0.0, 0.0, die[0], die[1]
    x0 += strips.get((layer, "west"), 0.0)
    x1 -= strips.get((layer, "east"), 0.0)
    y0 += strips.get((layer, "south"), 0.0)
    y1 -= strips.get((layer, "north"), 0.0)
    corners = [box for box, layers in keepouts.items() if layer in layers]
    if not corners:
        return [(x0, y0, x1, y1)]
    kx0, ky0 = corners[0][0], corners[0][1]
    return [(x0, y0, x1, min(ky0, y1)), (x0, ky0, min(kx0, x1), y1)]


# Liberty

LIBERTY_TOKEN = re.compile(r'[ \t\r]+|\\\n|\n|/\*.*?\*/|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+', re.S)


def liberty_tokens(text, name):
    position = 0
    tokens = []
    while position < len(text):
        match = LIBERTY_TOKEN.match(text, position)
        if match is None:
            raise ParseError(f"{name}: unreadable text at offset {position}")
        token = match.group(0)
        position = match.end()
        if token.isspace() and token != "\n" or token == "\\\n" or token.startswith("/*"):
            continue
        tokens.append(token[1:-1] if token.startswith('"') else token)
    return tokens


def parse_liberty(path):
    tokens = liberty_tokens(path.read_text(), path.name)
    index = 0

    # A line end closes a simple attribute that lacks its semicolon, as
    # write_timing_model leaves the cell's area
    def take(skip_lines=True):
        nonlocal index
        while skip_lines and index < len(tokens) and tokens[index] == "\n":
            index += 1
        if index >= len(tokens):
            raise ParseError(f"{path.name}: file ends inside a group")
        index += 1
        return tokens[index - 1]

    def statement():
        name = take()
        separator = take()
        if separator == ":":
            value = take()
            words = [value]
            while True:
                token = take(skip_lines=False)
                if token in (";", "\n"):
                    break
                words.append(token)
            return ("attribute", name, " ".join(words))
        if separator != "(":
            raise ParseError(f"{path.name}: expected ':' or '(' after {name}, found '{separator}'")
        arguments = []
        while True:
            token = take()
            if token == ")":
                break
            if token != ",":
                arguments.append(token)
        ahead = index
        while ahead < len(tokens) and tokens[ahead] == "\n":
            ahead += 1
        following = take(skip_lines=ahead < len(tokens) and tokens[ahead] == "{") if index < len(tokens) else ";"
        if following == "{":
            children = []
            while True:
                while index < len(tokens) and tokens[index] == "\n":
                    take(skip_lines=False)
                if index < len(tokens) and tokens[index] == "}":
                    take()
                    break
                children.append(statement())
            return ("group", name, arguments, children)
        if following not in (";", "\n"):
            raise ParseError(f"{path.name}: expected ';' after {name}(...), found '{following}'")
        return ("complex", name, arguments)

    library = statement()
    while index < len(tokens) and tokens[index] == "\n":
        index += 1
    if library[0] != "group" or library[1] != "library" or index != len(tokens):
        raise ParseError(f"{path.name}: not one library group")
    return library


def groups(node, kind):
    return [child for child in node[3] if child[0] == "group" and child[1] == kind]


def attribute(node, name):
    for child in node[3]:
        if child[0] == "attribute" and child[1] == name:
            return child[2]
    return None


def table_values(node):
    for child in node[3]:
        if child[0] == "complex" and child[1] == "values":
            try:
                return [float(value) for row in child[2] for value in row.split(",")]
            except ValueError:
                raise ParseError(f"unreadable values in {node[1]}")
    raise ParseError(f"{node[1]} has no values")


def read_liberty(path):
    library = parse_liberty(path)
    cells = [cell for cell in groups(library, "cell") if cell[2] == [CELL]]
    if len(cells) != 1:
        raise ParseError(f"{path.name}: no cell {CELL}")
    pins = {}
    members = []
    for child in cells[0][3]:
        if child[0] == "group" and child[1] == "pin":
            members.append(child)
        elif child[0] == "group" and child[1] == "bus":
            members.extend(groups(child, "pin"))
    for pin in members:
        arcs = []
        for timing in groups(pin, "timing"):
            tables = {table[1]: table_values(table) for table in timing[3]
                      if table[0] == "group" and table[1] in ("cell_rise", "cell_fall")}
            arcs.append({"type": attribute(timing, "timing_type") or "combinational",
                         "related": attribute(timing, "related_pin"), "tables": tables})
        pins[pin[2][0]] = {"direction": attribute(pin, "direction"), "clock": attribute(pin, "clock") == "true",
                           "arcs": arcs}
    return pins


def case_analysis_ports(path):
    ports = set()
    for match in re.finditer(r"^\s*set_case_analysis\s+\S+\s+\[get_ports\s+\{?([^\]}]+)\}?\]", path.read_text(), re.M):
        ports.update(match.group(1).split())
    return ports


# Timing reports

SUMMARY_ROW = re.compile(r"^(\S.*?)\s+(-?\d+\.\d|none)\s+(-?\d+\.\d|none)\s+(\d+)$")
CLOCK_ROW = re.compile(r"^(\S+)\s+(\d+\.\d+)\s+(\d+\.\d+)\s+(\d+\.\d+)$")
SLACK_LINE = re.compile(r"^\s*(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)$")
END_LINE = "End of report"


def sdc_clocks(path):
    clocks = {}
    for match in re.finditer(r"^\s*create_clock\s+-name\s+(\S+)\s+-period\s+(\S+)", path.read_text(), re.M):
        clocks[match.group(1)] = float(match.group(2))
    return clocks


def read_timing_report(path):
    lines = path.read_text().splitlines()
    if not lines or lines[0] != f"Timing report of {CELL}":
        raise ParseError(f"{path.name}: no title line 'Timing report of {CELL}'")
    report = {"header": {}, "clocks": {}, "summary": {}, "constraints": [], "paths": [], "ended": False}
    sections = {}
    name = "header"
    for line in lines[1:]:
        if line in ("Clocks", "Summary (ps)", "Constraint check", "Parasitics", "Paths"):
            name = line
            sections[name] = []
        elif line == END_LINE and name == "Paths":
            report["ended"] = True
            name = "after"
        elif name == "after":
            if line.strip():
                raise ParseError(f"{path.name}: text after '{END_LINE}': {line}")
        else:
            sections.setdefault(name, []).append(line)
    for line in sections.get("header", []):
        words = line.split(maxsplit=1)
        if len(words) == 2:
            report["header"][words[0]] = words[1]
        elif line.strip():
            raise ParseError(f"{path.name}: unreadable header line: {line}")

    # Clocks as report_clock_properties prints them
    for line in sections.get("Clocks", []):
        match = CLOCK_ROW.match(line.strip())
        if match:
            report["clocks"][match.group(1)] = float(match.group(2))
        elif line.strip() and not line.startswith(("Clock ", "---")):
            raise ParseError(f"{path.name}: unreadable clock line: {line}")

    # Summary by path group, with every row read
    if "Summary (ps)" not in sections:
        report["summary"] = None
    else:
        rows = [line for line in sections["Summary (ps)"] if line.strip()]
        if not rows or not rows[0].startswith("group"):
            raise ParseError(f"{path.name}: summary has no column header")
        for line in rows[1:]:
            match = SUMMARY_ROW.match(line.strip())
            if match is None:
                raise ParseError(f"{path.name}: unparsed summary line: {line}")
            worst, total = (None if value == "none" else float(value) for value in match.group(2, 3))
            report["summary"][match.group(1)] = (worst, total, int(match.group(4)))
    report["constraints"] = [line.strip() for line in sections.get("Constraint check", []) if line.strip()]

    # Paths, each from its start point to its slack
    path_end = None
    for line in sections.get("Paths", []):
        if line.startswith("Startpoint:"):
            if path_end is not None:
                raise ParseError(f"{path.name}: a path without a slack line, truncated")
            path_end = {"group": None, "type": None}
        elif line.startswith("Path Group:") and path_end is not None:
            path_end["group"] = line.split(":", 1)[1].strip()
        elif line.startswith("Path Type:") and path_end is not None:
            path_end["type"] = line.split(":", 1)[1].strip()
        elif SLACK_LINE.match(line) and path_end is not None:
            match = SLACK_LINE.match(line)
            path_end["slack"] = float(match.group(1))
            report["paths"].append(path_end)
            path_end = None
    if path_end is not None:
        raise ParseError(f"{path.name}: the last path has no slack line, truncated")
    return report


def check_timing(paths, miss):
    for mode in ("func", "shift"):
        clocks = sdc_clocks(paths[f"sdc_{mode}"])
        if not clocks:
            miss(f"no clock read from 'create_clock -name NAME -period PERIOD' in {paths[f'sdc_{mode}'].name}")
        for corner, (check, kind) in CHECKS.items():
            path = paths[f"timing_{mode}_{corner}"]
            report = read_timing_report(path)
            label = path.name
            if not report["ended"]:
                miss(f"{label} is truncated, no '{END_LINE}' line after the paths")
            expected = {"mode": mode, "corner": corner, "check": check, "paths": kind}
            for key, value in expected.items():
                if report["header"].get(key) != value:
                    miss(f"{label} names {key} {report['header'].get(key)}, not {value}")

            # The mode's clocks and periods
            for clock, period in clocks.items():
                if clock not in report["clocks"]:
                    miss(f"{label} does not name clock {clock} of {paths[f'sdc_{mode}'].name}")
                elif abs(report["clocks"][clock] - period) > PERIOD_TOLERANCE:
                    miss(f"{label} times clock {clock} at {report['clocks'][clock]} ps, "
                         f"but {paths[f'sdc_{mode}'].name} sets {period} ps")
            extra = sorted(set(report["clocks"]) - set(clocks))
            if extra:
                miss(f"{label} has clocks {extra} that {paths[f'sdc_{mode}'].name} does not create")

            # Summary, constraints and paths
            if report["summary"] is None:
                miss(f"{label} has no summary")
                continue
            if "all" not in report["summary"]:
                miss(f"{label} has no summary row for all path groups")
                continue
            worst, total, violating = report["summary"]["all"]
            if worst is None:
                miss(f"{label} has no {check} check at all")
                continue
            if worst < 0 or violating:
                miss(f"{label}: worst {check} slack {worst:.1f} ps, total negative {total:.1f} ps, "
                     f"{violating} violating endpoints")
            if report["constraints"] != ["clean"]:
                miss(f"{label}: the constraint check is not clean: {'; '.join(report['constraints'][:3])}")
            kinds = sorted({path_end["type"] for path_end in report["paths"]})
            if not report["paths"]:
                miss(f"{label} shows no paths")
            elif kinds != [kind]:
                miss(f"{label} shows paths of type {kinds}, where a {check} report has only {kind}")
            else:
                shown = min(path_end["slack"] for path_end in report["paths"])
                if abs(shown - worst) > SLACK_TOLERANCE_PS:
                    miss(f"{label}: the worst path shown has {shown:.1f} ps, the summary {worst:.1f} ps")
            groups = ", ".join(f"{group} {values[0]:.1f}" for group, values in report["summary"].items()
                               if group != "all" and values[0] is not None)
            progress(f"{label}: {mode} {corner} worst {check} slack {worst:.1f} ps, total negative {total:.1f} ps, "
                     f"{violating} violating endpoints ({groups}), clocks "
                     f"{', '.join(f'{clock} {period:g}' for clock, period in sorted(report['clocks'].items()))}, "
                     f"{len(report['paths'])} {kind} paths shown")


# Checks

def check(directory, layout):
    problems = []

    def miss(text):
        problems.append(text)
        progress(f"FAIL {text}")

    # Presence
    paths = {key: directory / name for key, name in VIEWS.items()}
    for key, path in paths.items():
        if not path.is_file() or path.stat().st_size == 0:
            miss(f"{path.name} is missing or empty")
    if problems:
        return problems
    progress(f"all {len(paths)} views present in {directory}")

    # Layout facts from the database
    facts = read_layout(layout)
    die = facts["die"]
    keepouts = facts["keepouts"]

    # File headers
    with open(paths["gds"], "rb") as stream:
        if stream.read(4) != b"\x00\x06\x00\x02":
            miss(f"{paths['gds'].name} does not start with a GDSII HEADER record")
    for key in ("spef_SS", "spef_FF"):
        with open(paths[key]) as stream:
            head = stream.read(2000)
        if f'*DESIGN "{CELL}"' not in head:
            miss(f"{paths[key].name} has no *DESIGN \"{CELL}\" header")
    for key in ("sdc_func", "sdc_shift"):
        if "create_clock" not in paths[key].read_text():
            miss(f"{paths[key].name} creates no clock")

    ports = netlist_ports(paths["netlist"])
    progress(f"netlist has {len(ports)} port bits")

    # Abstract
    macro, size, lef_pins, obstructions = read_lef(paths["lef"])
    if macro != CELL:
        miss(f"LEF macro is {macro}, not {CELL}")
    if abs(size[0] - die[0]) > SIZE_TOLERANCE_UM or abs(size[1] - die[1]) > SIZE_TOLERANCE_UM:
        miss(f"LEF SIZE {size[0]} BY {size[1]} differs from the die {die[0]} x {die[1]} um")
    else:
        progress(f"LEF SIZE {size[0]} BY {size[1]} um equals the die")
    missing = sorted(set(ports) - set(lef_pins))
    if missing:
        miss(f"LEF lacks {len(missing)} port pins, first {missing[:3]}")
    else:
        progress(f"LEF has all {len(ports)} ports among its {len(lef_pins)} pins")

    # Signal pins against the layout
    signals = {name: pin for name, pin in facts["pins"].items() if pin["type"] not in ("POWER", "GROUND")}
    absent = sorted(set(signals) - set(lef_pins))
    if absent:
        miss(f"LEF lacks {len(absent)} pins of the layout, first {absent[:3]}")
    moved = []
    compared = [name for name in sorted(signals) if name in lef_pins]
    for name in compared:
        if sorted(map(shape_key, lef_pins[name]["shapes"])) != sorted(map(shape_key, signals[name]["shapes"])):
            moved.append(f"{name} {lef_pins[name]['shapes']} in the LEF, {signals[name]['shapes']} in the layout")
    if moved:
        miss(f"{len(moved)} LEF pins differ from the layout in layer or rectangle, first {moved[0]}")
    else:
        progress(f"{len(compared)} of the layout's {len(signals)} signal pins compared, "
                 f"each with the layout's layer and rectangle in the LEF")

    # Signal pins by side and layer, against the specification's rule
    counts = {}
    misplaced = []
    for name, pin in sorted(lef_pins.items()):
        if pin["use"] in ("POWER", "GROUND"):
            continue
        for layer, rectangle in pin["shapes"]:
            side = die_side(rectangle, size)
            counts[side, layer] = counts.get((side, layer), 0) + 1
            if (side, layer) != expected_side(name):
                misplaced.append(f"{name} on the {side} side on {layer}, the rule gives {' on '.join(expected_side(name))}")
    progress("signal pins by side and layer: " + ", ".join(f"{side} {layer} {count}"
                                                            for (side, layer), count in sorted(counts.items())))
    if misplaced:
        miss(f"{len(misplaced)} pins break the side rule, first {misplaced[0]}")
    upper = sorted(name for name, pin in lef_pins.items() if pin["use"] not in ("POWER", "GROUND")
                   and any(layer in POWER_LAYERS for layer, _ in pin["shapes"]))
    if upper:
        miss(f"{len(upper)} signal pins on M8 or M9, which carry power only, first {upper[:3]}")

    # Supply pins
    for name, use in SUPPLIES.items():
        pin = lef_pins.get(name)
        if pin is None:
            miss(f"LEF has no supply pin {name}")
            continue
        layers = sorted({layer for layer, _ in pin["shapes"]})
        if pin["use"] != use:
            miss(f"LEF supply pin {name} has USE {pin['use']}, not {use}")
        if layers != [SUPPLY_LAYER]:
            miss(f"LEF supply pin {name} has shapes on {layers}, not only on {SUPPLY_LAYER}")
        layout_pin = facts["pins"].get(name)
        if layout_pin is None or layout_pin["type"] != use:
            miss(f"the layout has no {use} pin {name}")
        elif sorted(map(shape_key, pin["shapes"])) != sorted(map(shape_key, layout_pin["shapes"])):
            miss(f"LEF supply pin {name} has {len(pin['shapes'])} shapes, the layout {len(layout_pin['shapes'])} "
                 f"that differ")
        else:
            progress(f"supply pin {name}: USE {use}, {len(pin['shapes'])} shapes on {', '.join(layers)}, as in the layout")

    # Obstructions by layer
    for layer in SIGNAL_LAYERS:
        if not obstructions.get(layer):
            miss(f"LEF has no {layer} obstruction")
    strapped = []
    for layer in POWER_LAYERS:
        loose = [rectangle for rectangle in obstructions.get(layer, [])
                 if covered_fraction(rectangle, facts["straps"].get(layer, [])) < 1.0 - 1e-9]
        if loose:
            miss(f"{len(loose)} LEF {layer} obstructions are not on a supply strap of the layout, first {loose[0]}")
        elif obstructions.get(layer):
            strapped.append(layer)
    strips = pin_strips(facts["pins"], die)
    for layer in SIGNAL_LAYERS:
        regions = covered_region(layer, die, strips, keepouts)
        open_area = sum((1.0 - covered_fraction(region, obstructions.get(layer, []))) * (region[2] - region[0])
                        * (region[3] - region[1]) for region in regions)
        if open_area > 1e-6:
            miss(f"LEF {layer} leaves {open_area:.2f} um2 of the block open outside the pin strips"
                 + (" and the keep-out corner" if len(regions) > 1 else ""))
    depths = ", ".join(f"{side} {layer} {depth:.3f}" for (layer, side), depth in sorted(strips.items()))
    progress(f"LEF M1 to M7 obstruct the whole block outside the pin strips ({depths} um deep, "
             f"at most {STRIP_ALLOWANCE_UM} um beyond the pins) and, on the keep-out layers, the north-east corner")
    progress("LEF obstructions on " + ", ".join(f"{layer} {len(obstructions[layer])}" for layer in sorted(obstructions)
                                                if ROUTING_LAYER.match(layer) and obstructions[layer])
             + (f", those on {' and '.join(strapped)} all over supply straps" if strapped else ""))

    # Keep-out obstructions
    if not keepouts:
        progress("the layout has no routing obstruction, keep-out not checked")
    for box, layers in keepouts.items():
        label = f"keep-out {box[2] - box[0]:.1f} x {box[3] - box[1]:.1f} um at ({box[0]}, {box[1]})"
        for layer in SIGNAL_LAYERS:
            fraction = covered_fraction(box, obstructions.get(layer, []))
            if layer in layers and fraction > 1e-9:
                miss(f"LEF {layer} obstructs {100 * fraction:.1f}% of the {label}, which the top uses on "
                     f"{', '.join(sorted(layers))}")
            elif layer not in layers and fraction < 1.0 - 1e-9:
                miss(f"LEF {layer} covers only {100 * fraction:.1f}% of the {label}, which the block keeps "
                     f"only on {', '.join(sorted(layers))}")
        progress(f"{label} open on {', '.join(sorted(layers))} and obstructed on the other signal layers")

    # Timing reports
    check_timing(paths, miss)

    # Timing models
    held = case_analysis_ports(paths["sdc_func"])
    models = {}
    for corner in ("SS", "FF"):
        path = paths[f"lib_{corner}"]
        pins = read_liberty(path)
        models[corner] = pins
        missing = sorted(set(ports) - set(pins))
        if missing:
            miss(f"{path.name} lacks {len(missing)} port pins, first {missing[:3]}")
        clocks = {name for name, pin in pins.items() if pin["clock"]}
        unconstrained = []
        setup_arcs = 0
        by_clock = {}
        for name, direction in ports.items():
            if direction != "input" or name in clocks or name in held or name not in pins:
                continue
            setups = [arc for arc in pins[name]["arcs"]
                      if arc["type"].startswith("setup_") and arc["related"] in clocks]
            if not setups:
                unconstrained.append(name)
            setup_arcs += len(setups)
            for arc in setups:
                by_clock[arc["related"]] = by_clock.get(arc["related"], 0) + 1
        if unconstrained:
            miss(f"{path.name}: {len(unconstrained)} inputs have no setup arc to a clock, first {unconstrained[:3]}")
        counts = ", ".join(f"{clock} {count}" for clock, count in sorted(by_clock.items()))
        progress(f"{path.name}: {len(pins)} pins, clocks {sorted(clocks)}, {setup_arcs} setup arcs ({counts}), "
                 f"held by case analysis {sorted(held)}")
        if not clocks:
            miss(f"{path.name} has no clock pin")

    # Fast corner against slow corner
    compared = 0
    slower = []
    example = None
    for name, pin in models["SS"].items():
        if pin["direction"] != "output":
            continue
        for arc in pin["arcs"]:
            if not arc["type"].endswith("_edge"):
                continue
            partners = [other for other in models["FF"].get(name, {"arcs": []})["arcs"]
                        if other["type"] == arc["type"] and other["related"] == arc["related"]]
            if not partners:
                miss(f"FF model has no {arc['type']} arc from {arc['related']} to {name}")
                continue
            for table, slow in arc["tables"].items():
                fast = partners[0]["tables"].get(table)
                if fast is None or len(fast) != len(slow):
                    miss(f"FF model's {table} table from {arc['related']} to {name} does not match SS")
                elif not all(f < s for f, s in zip(fast, slow)):
                    slower.append(f"{table} {arc['related']} to {name} {fast[0]:.1f} ps FF, {slow[0]:.1f} ps SS")
                else:
                    compared += 1
                    if example is None and table == "cell_rise":
                        example = f"{arc['related']} to {name} rise {slow[0]:.1f} ps SS, {fast[0]:.1f} ps FF"
    if slower:
        miss(f"{len(slower)} FF clock-to-output tables are not below SS, first {'; '.join(slower[:3])}")
    if compared == 0:
        miss("no clock-to-output arc was compared")
    else:
        progress(f"{compared} clock-to-output tables are faster at FF, for example {example} at the smallest load")
    return problems


# Planted faults

def drop_lef_pin(directory, ports, layout):
    path = directory / VIEWS["lef"]
    name = sorted(ports)[0]
    text = path.read_text()
    start, end = pin_block(text, name)
    path.write_text(text[:start] + text[end:])
    return f"LEF without PIN {name}"


def drop_liberty_pin(directory, ports, layout):
    path = directory / VIEWS["lib_FF"]
    name = [port for port, direction in sorted(ports.items()) if direction == "output"][0]
    text = path.read_text()
    start = text.index(f'pin("{name}")')
    depth = 0
    for end in range(text.index("{", start), len(text)):
        depth += {"{": 1, "}": -1}.get(text[end], 0)
        if depth == 0:
            break
    path.write_text(text[:start] + text[end + 1:])
    return f"FF Liberty without pin {name}"


def drop_setup_arcs(directory, ports, layout):
    path = directory / VIEWS["lib_SS"]
    text = path.read_text()
    start = text.index('pin("node_ready")')
    end = text.index('pin("', start + 1)
    block = re.sub(r"timing_type : setup_rising;", "timing_type : hold_rising;", text[start:end])
    path.write_text(text[:start] + block + text[end:])
    return "SS Liberty with no setup arc on node_ready"


def swap_corners(directory, ports, layout):
    slow = directory / VIEWS["lib_SS"]
    fast = directory / VIEWS["lib_FF"]
    slow_text = slow.read_text()
    slow.write_text(fast.read_text())
    fast.write_text(slow_text)
    return "SS and FF Liberty swapped"


def resize_lef(directory, ports, layout):
    path = directory / VIEWS["lef"]
    text, count = re.subn(r"SIZE (\S+) BY", lambda match: f"SIZE {float(match.group(1)) + 0.054:.3f} BY",
                          path.read_text(), count=1)
    path.write_text(text)
    return "LEF wider than the die"


def keepout_boxes(layout, layer):
    return [line.split()[2:6] for line in layout.read_text().splitlines()
            if line.startswith(f"obstruction {layer} ")]


def insert_obstruction(directory, layer, rectangle):
    path = directory / VIEWS["lef"]
    text = path.read_text()
    start = text.index("  OBS\n") + len("  OBS\n")
    path.write_text(text[:start] + f"    LAYER {layer} ;\n     RECT  {' '.join(rectangle)} ;\n" + text[start:])


def drop_large_obstructions(directory, layer):
    path = directory / VIEWS["lef"]
    kept = []
    current = None
    for line in path.read_text().splitlines(keepends=True):
        words = line.split()
        if words[:1] == ["LAYER"]:
            current = words[1]
        if current == layer and words[:1] == ["RECT"]:
            x0, y0, x1, y1 = (float(value) for value in words[1:5])
            if (x1 - x0) * (y1 - y0) > 1000.0:
                continue
        kept.append(line)
    path.write_text("".join(kept))


def close_keepout(directory, ports, layout):
    boxes = keepout_boxes(layout, "M3")
    if not boxes:
        return None
    insert_obstruction(directory, "M3", boxes[0])
    return "LEF with the keep-out obstructed on M3"


def open_keepout_above(directory, ports, layout):
    if not keepout_boxes(layout, "M1"):
        return None
    drop_large_obstructions(directory, "M7")
    return "LEF without its whole-layer M7 obstruction, the keep-out open on M7"


def open_layer(directory, ports, layout):
    drop_large_obstructions(directory, "M5")
    return "LEF without its whole-layer M5 obstruction"


def truncate_liberty(directory, ports, layout):
    path = directory / VIEWS["lib_FF"]
    text = path.read_text()
    path.write_text(text[: len(text) // 2])
    return "FF Liberty cut in half"


def empty_gds(directory, ports, layout):
    (directory / VIEWS["gds"]).write_bytes(b"")
    return "empty GDS"


def pin_block(text, name):
    start = text.index(f"  PIN {name}\n")
    end = text.index(f"  END {name}\n", start) + len(f"  END {name}\n")
    return start, end


def first_pin(directory, prefix):
    text = (directory / VIEWS["lef"]).read_text()
    return sorted(re.findall(rf"^  PIN ({prefix}\S*)$", text, re.M))[0]


def move_pin_layer(directory, ports, layout):
    path = directory / VIEWS["lef"]
    name = first_pin(directory, "tri_")
    text = path.read_text()
    start, end = pin_block(text, name)
    path.write_text(text[:start] + text[start:end].replace("LAYER M4 ;", "LAYER M3 ;") + text[end:])
    return f"LEF pin {name} moved from M4 to M3"


def signal_pin_on_power_layer(directory, ports, layout):
    path = directory / VIEWS["lef"]
    name = first_pin(directory, "reg_")
    text = path.read_text()
    start, end = pin_block(text, name)
    path.write_text(text[:start] + text[start:end].replace("LAYER M5 ;", "LAYER M8 ;") + text[end:])
    return f"LEF pin {name} on M8"


def drop_obstruction_layer(directory, ports, layout):
    path = directory / VIEWS["lef"]
    lines = path.read_text().splitlines(keepends=True)
    kept = []
    in_obstructions = False
    skipping = False
    for line in lines:
        words = line.split()
        if words[:1] == ["OBS"]:
            in_obstructions = True
        elif in_obstructions and words[:1] == ["LAYER"]:
            skipping = words[1] == "M6"
        elif in_obstructions and words[:1] == ["END"]:
            in_obstructions = skipping = False
        if not skipping:
            kept.append(line)
    path.write_text("".join(kept))
    return "LEF without its M6 obstructions"


def add_signal_obstruction(directory, ports, layout):
    straps = sorted(float(line.split()[4]) for line in layout.read_text().splitlines()
                    if line.startswith("strap ") and line.split()[2] == "M8")
    if len(straps) < 2:
        return None
    path = directory / VIEWS["lef"]
    text = path.read_text()
    gap = (straps[0] + straps[1]) / 2
    start = text.index("  OBS\n") + len("  OBS\n")
    path.write_text(text[:start] + f"    LAYER M8 ;\n     RECT  20 {gap:.3f} 40 {gap + 0.2:.3f} ;\n" + text[start:])
    return "LEF with an M8 obstruction between the supply straps"


def drop_supply_pin(directory, ports, layout):
    path = directory / VIEWS["lef"]
    text = path.read_text()
    start, end = pin_block(text, "VDD")
    path.write_text(text[:start] + text[end:])
    return "LEF without PIN VDD"


def move_pin_side(directory, ports, layout):
    name = "node_valid"
    lines = [line for line in layout.read_text().splitlines() if line.split()[:2] == ["pin", name]]
    if len(lines) != 1:
        return None
    words = lines[0].split()
    x0, y0, x1, y1 = (float(value) for value in words[4:8])
    moved = f"pin {name} {words[2]} M4 0.000 {y0:.3f} {x1 - x0:.3f} {y1:.3f}"
    layout.write_text(layout.read_text().replace(lines[0], moved))
    path = directory / VIEWS["lef"]
    text = path.read_text()
    start, end = pin_block(text, name)
    block = re.sub(r"RECT\s+\S+ \S+ \S+ \S+ ;", f"RECT  0 {y0:g} {x1 - x0:g} {y1:g} ;", text[start:end])
    path.write_text(text[:start] + block + text[end:])
    return f"{name} on the west edge in the layout and the LEF"


def edit_report(directory, key, change):
    path = directory / VIEWS[key]
    path.write_text(change(path.read_text()))


def negative_slack(directory, ports, layout):
    def change(text):
        text = re.sub(r"^all( +)\S+( +)\S+( +)\d+$", r"all\1-12.5\2-12.5\3     1", text, count=1, flags=re.M)
        return re.sub(r"^( *)\S+( +)slack \(MET\)$", r"\1-12.5\2slack (VIOLATED)", text, count=1, flags=re.M)
    edit_report(directory, "timing_func_SS", change)
    return "func SS report with a path at -12.5 ps"


def drop_summary(directory, ports, layout):
    def change(text):
        start = text.index("Summary (ps)\n")
        return text[:start] + text[text.index("\n\n", start) + 2:]
    edit_report(directory, "timing_func_FF", change)
    return "func FF report without its summary"


def garble_summary(directory, ports, layout):
    def change(text):
        start = text.index("Summary (ps)\n")
        return text[:start] + re.sub(r"^(clk +\S+ +)\S+", r"\1n/a", text[start:], count=1, flags=re.M)
    edit_report(directory, "timing_shift_FF", change)
    return "shift FF report with an unreadable summary row"


def truncate_report(directory, ports, layout):
    edit_report(directory, "timing_shift_SS", lambda text: text[: len(text) // 2])
    return "shift SS report cut in half"


def wrong_path_type(directory, ports, layout):
    edit_report(directory, "timing_shift_FF", lambda text: text.replace("Path Type: min", "Path Type: max", 1))
    return "shift FF report with a max path"


def wrong_clock(directory, ports, layout):
    edit_report(directory, "timing_shift_SS", lambda text: re.sub(r"^clk( +)5000\.00", r"clk\g<1>941.18", text,
                                                                   count=1, flags=re.M))
    return "shift SS report with the functional clk period"


def unconstrained_endpoints(directory, ports, layout):
    edit_report(directory, "timing_shift_SS", lambda text: text.replace(
        "Constraint check\nclean\n", "Constraint check\nWarning: There are 30403 unconstrained endpoints.\n", 1))
    return "shift SS report with unconstrained endpoints"


# Each fault, the views it changes, and words of the miss that must report it
FAULTS = {
    "lef_pin": (drop_lef_pin, "lef", "LEF lacks"),
    "lib_pin": (drop_liberty_pin, "lib_FF", "lib lacks"),
    "setup_arcs": (drop_setup_arcs, "lib_SS", "no setup arc"),
    "swapped_corners": (swap_corners, "lib_SS lib_FF", "not below SS"),
    "lef_size": (resize_lef, "lef", "differs from the die"),
    "keepout": (close_keepout, "lef", "M3 obstructs"),
    "keepout_layer": (open_keepout_above, "lef", "M7 covers only"),
    "open_layer": (open_layer, "lef", "M5 leaves"),
    "truncated_lib": (truncate_liberty, "lib_FF", "file ends inside"),
    "empty_gds": (empty_gds, "gds", "missing or empty"),
    "pin_layer": (move_pin_layer, "lef", "differ from the layout in layer or rectangle"),
    "pin_power_layer": (signal_pin_on_power_layer, "lef", "signal pins on M8 or M9"),
    "pin_side": (move_pin_side, "lef", "break the side rule"),
    "obstruction_layer": (drop_obstruction_layer, "lef", "no M6 obstruction"),
    "signal_obstruction": (add_signal_obstruction, "lef", "M8 obstructions are not on a supply strap"),
    "supply_pin": (drop_supply_pin, "lef", "no supply pin VDD"),
    "negative_slack": (negative_slack, "timing_func_SS", "worst setup slack -12.5 ps"),
    "no_summary": (drop_summary, "timing_func_FF", "has no summary"),
    "unread_summary": (garble_summary, "timing_shift_FF", "unparsed summary line"),
    "truncated_report": (truncate_report, "timing_shift_SS", "truncated"),
    "path_type": (wrong_path_type, "timing_shift_FF", "paths of type ['max', 'min']"),
    "clock_period": (wrong_clock, "timing_shift_SS", "times clock clk at 941.18 ps"),
    "unconstrained": (unconstrained_endpoints, "timing_shift_SS", "constraint check is not clean"),
}


def self_test(directory, layout):
    progress("self-test, clean views first")
    if check(directory, layout):
        progress("self-test needs clean views to start from")
        return 1
    ports = netlist_ports(directory / VIEWS["netlist"])
    failures = 0
    for name, (plant, changed, expected) in FAULTS.items():
        with tempfile.TemporaryDirectory(prefix="check_views_") as scratch:
            copy = Path(scratch)
            for key, file_name in VIEWS.items():
                if key in changed.split():
                    shutil.copyfile(directory / file_name, copy / file_name)
                else:
                    (copy / file_name).symlink_to((directory / file_name).resolve())
            facts = copy / layout.name
            shutil.copyfile(layout, facts)
            description = plant(copy, ports, facts)
            if description is None:
                progress(f"self-test {name}: the layout lacks what this fault needs, which is a failure")
                failures += 1
                continue
            progress(f"self-test {name}: {description}")
            try:
                problems = check(copy, facts)
            except ParseError as error:
                progress(f"FAIL {error}")
                problems = [str(error)]
        caught = any(expected in problem for problem in problems)
        if caught:
            progress(f"self-test {name}: failed as it must")
        else:
            progress(f"self-test {name}: no miss with '{expected}', but the fault must be seen")
            failures += 1
    if failures:
        progress(f"self-test: {failures} planted faults were not seen")
        return 1
    progress(f"self-test PASS, {len(FAULTS)} planted faults seen")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("directory", type=Path, help="folder of the hand-off views")
    parser.add_argument("--layout", type=Path, required=True,
                        help="die, obstructions, pins and upper supply straps written from the database")
    parser.add_argument("--self-test", action="store_true", help="plant faults in copies and expect each to fail")
    options = parser.parse_args()

    try:
        if not options.layout.is_file():
            raise ParseError(f"no layout facts at {options.layout}")
        if options.self_test:
            return self_test(options.directory, options.layout)
        problems = check(options.directory, options.layout)
    except (ParseError, OSError, IndexError, ValueError) as error:
        progress(f"FAIL {error}")
        return 1
    if problems:
        progress(f"FAIL, {len(problems)} problems")
        return 1
    progress("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
