#!/usr/bin/env python3
"""Floorplan check"""

import argparse
import os
import re
import sys

try:
    import odb
except ImportError:
    # Run again inside OpenROAD, whose Python has the database bindings
    os.execvp("openroad", ["openroad", "-no_splash", "-python", "-exit", *sys.argv])

# Targets of the specification
UTILIZATION = 52.0
UTILIZATION_TOLERANCE = 1.0
ASPECT = 1.25
ASPECT_TOLERANCE = 0.005
KEEPOUT_UM = 15.0
KEEPOUT_LAYERS = ["M1", "M2", "M3", "M4"]
CHANNEL_UM = 10.0
TOP_SIGNAL_LAYER = "M7"
SUPPLY_LAYER = "M9"
MACRO = "fakeram7_64x256"
SETTINGS = {
    "MIN_ROUTING_LAYER": "M2",
    "MAX_ROUTING_LAYER": TOP_SIGNAL_LAYER,
    "CORE_TARGET_UTILIZATION": f"{UTILIZATION:g}",
    "CORE_ASPECT": f"{ASPECT:g}",
}
PIN_SIDES = [
    (r"^(tri_|sched_)", "west", "M4"),
    (r"^node_", "east", "M4"),
    (r"^(reg_|scan_|clk$|rst_n$)", "south", "M5"),
]


def read_config(path):
    settings = {}
    with open(path) as config:
        for line in config:
            match = re.match(r"^\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def check_settings(settings):
    problems = []
    for name, wanted in SETTINGS.items():
        value = settings.get(name)
        print(f"  {name} = {value}")
        if value is None:
            problems.append(f"{name} is not set")
        elif value != wanted:
            problems.append(f"{name} is {value}, not {wanted}")
    return problems


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def box(shape):
    return (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())


def keepout_box(block):
    core = block.getCoreArea()
    size = int(KEEPOUT_UM * block.getDbUnitsPerMicron())
    return (core.xMax() - size, core.yMax() - size, core.xMax(), core.yMax())


def check_utilization(block):
    # Count every instance: cells after scan replacement, taps and macros
    core = block.getCoreArea()
    used = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        used += master.getWidth() * master.getHeight()
    utilization = 100.0 * used / (core.dx() * core.dy())
    print(f"  utilization {utilization:.2f}% (target {UTILIZATION:g} +/- {UTILIZATION_TOLERANCE:g})")
    if abs(utilization - UTILIZATION) > UTILIZATION_TOLERANCE:
        return [f"utilization {utilization:.2f}% is off the {UTILIZATION:g}% target"]
    return []


def check_outline(block):
    core = block.getCoreArea()
    die = block.getDieArea()
    aspect = core.dx() / core.dy()
    print(f"  core {microns(block, core.dx()):.3f} x {microns(block, core.dy()):.3f} um, aspect {aspect:.4f}")
    problems = []
    if abs(aspect / ASPECT - 1.0) > ASPECT_TOLERANCE:
        problems.append(f"core aspect {aspect:.4f} is not {ASPECT:g}")
    if not (die.xMin() <= core.xMin() and die.yMin() <= core.yMin()
            and die.xMax() >= core.xMax() and die.yMax() >= core.yMax()):
        problems.append("core is not inside the die")
    return problems


def check_keepout(block):
    keepout = keepout_box(block)
    problems = []
    if not any(covers(blockage.getBBox(), keepout) for blockage in block.getBlockages()):
        problems.append("no placement blockage covers the north-east keep-out")
    for layer in KEEPOUT_LAYERS:
        if not any(obstruction.getBBox().getTechLayer().getName() == layer
                   and covers(obstruction.getBBox(), keepout) for obstruction in block.getObstructions()):
            problems.append(f"no {layer} obstruction covers the north-east keep-out")
    for row in block.getRows():
        if overlaps(box(row.getBBox()), keepout):
            problems.append(f"row {row.getName()} runs into the keep-out")
            break
    print(f"  keep-out at ({microns(block, keepout[0]):.3f}, {microns(block, keepout[1]):.3f}), "
          f"{len(problems)} problems")
    return problems


def covers(shape, area):
    return (shape.xMin() <= area[0] and shape.yMin() <= area[1]
            and shape.xMax() >= area[2] and shape.yMax() >= area[3])


def check_pins(block):
    die = block.getDieArea()
    keepout = keepout_box(block)
    tech = block.getTech()
    top_level = tech.findLayer(TOP_SIGNAL_LAYER).getRoutingLevel()
    problems = []
    buses = {}
    for bterm in block.getBTerms():
        name = bterm.getName()
        shapes = [shape for bpin in bterm.getBPins() for shape in bpin.getBoxes()]
        if not shapes:
            problems.append(f"pin {name} is not placed")
            continue
        if bterm.getSigType() in ("POWER", "GROUND"):
            layers = {shape.getTechLayer().getName() for shape in shapes}
            if layers != {SUPPLY_LAYER}:
                problems.append(f"supply pin {name} is on {sorted(layers)}, not {SUPPLY_LAYER}")
            continue
        for shape in shapes:
            if shape.getTechLayer().getRoutingLevel() > top_level:
                problems.append(f"signal pin {name} is on {shape.getTechLayer().getName()}")
        shape = shapes[0]
        if shape.xMin() == die.xMin():
            side = "west"
        elif shape.xMax() == die.xMax():
            side = "east"
        elif shape.yMin() == die.yMin():
            side = "south"
        else:
            side = "north"
        wanted = next(((edge, layer) for pattern, edge, layer in PIN_SIDES if re.match(pattern, name)), None)
        if wanted is None:
            problems.append(f"pin {name} has no assigned edge")
            continue
        if side != wanted[0] or shape.getTechLayer().getName() != wanted[1]:
            problems.append(f"pin {name} is on the {side} edge on {shape.getTechLayer().getName()}, "
                            f"not the {wanted[0]} edge on {wanted[1]}")
        if side == "east" and shape.yMax() > keepout[1]:
            problems.append(f"pin {name} is beside the keep-out")
        bus = re.match(r"^(\w+)\[(\d+)\]$", name)
        if bus:
            along = shape.yMin() if side in ("west", "east") else shape.xMin()
            buses.setdefault(bus.group(1), []).append((int(bus.group(2)), along))
    for bus, bits in buses.items():
        places = [along for _, along in sorted(bits)]
        if places != sorted(places) and places != sorted(places, reverse=True):
            problems.append(f"bus {bus} is not in bit order")
    print(f"  {len(block.getBTerms())} pins, {len(buses)} buses, {len(problems)} problems")
    return problems


def pin_side(inst):
    # The side of the macro that holds its signal pins
    bbox = inst.getBBox()
    xs = [iterm.getBBox().xMin() for iterm in inst.getITerms()
          if iterm.getSigType() not in ("POWER", "GROUND")]
    middle = (bbox.xMin() + bbox.xMax()) / 2
    return "west" if sum(xs) / len(xs) < middle else "east"


def check_macros(block):
    core = block.getCoreArea()
    row_height = block.getRows()[0].getSite().getHeight()
    channel = int(CHANNEL_UM * block.getDbUnitsPerMicron())
    macros = [inst for inst in block.getInsts() if inst.getMaster().getName() == MACRO]
    north = sorted((m for m in macros if core.yMax() - m.getBBox().yMax() < row_height), key=lambda m: m.getBBox().xMin())
    south = sorted((m for m in macros if m.getBBox().yMin() == core.yMin()), key=lambda m: m.getBBox().xMin())
    centre = [m for m in macros if m not in north and m not in south]
    problems = []
    if (len(north), len(south), len(centre)) != (4, 4, 2):
        problems.append(f"expected 4 north, 4 south and 2 centre macros, found {len(north)}, {len(south)}, {len(centre)}")
    for row in (north, south):
        if not row:
            continue
        line = (row[0].getBBox().xMin() + row[-1].getBBox().xMax()) / 2
        edges = [core.xMin()] + [x for m in row for x in (m.getBBox().xMin(), m.getBBox().xMax())] + [core.xMax()]
        for index, inst in enumerate(row):
            bbox = inst.getBBox()
            facing = "east" if (bbox.xMin() + bbox.xMax()) / 2 < line else "west"
            side = pin_side(inst)
            if side != facing:
                problems.append(f"{inst.getName()} ({inst.getOrient()}) has its pins on the {side}, away from the centre line")
            gap = edges[2 * index + 3] - bbox.xMax() if side == "east" else bbox.xMin() - edges[2 * index]
            if gap < channel:
                problems.append(f"{inst.getName()} has a {microns(block, gap):.2f} um channel at its pins")
    for inst in centre:
        if pin_side(inst) != "west":
            problems.append(f"{inst.getName()} ({inst.getOrient()}) does not face west")
    for inst in macros:
        print(f"    {inst.getName():36} {inst.getOrient():5} pins {pin_side(inst)}")
    print(f"  {len(macros)} macros, {len(problems)} problems")
    return problems


def run_checks(block, settings, routed=False):
    problems = []
    checks = [("settings", lambda: check_settings(settings)),
              ("utilization", lambda: check_utilization(block)),
              ("outline", lambda: check_outline(block)),
              ("keep-out", lambda: check_keepout(block)),
              ("pins", lambda: check_pins(block)),
              ("macros", lambda: check_macros(block))]
    for title, check in checks:
        # Starting utilization is a figure of the placed database, before repair, tree and fill
        if routed and title == "utilization":
            print("Skipping utilization: judged on the placed database only")
            continue
        print(f"Checking {title}")
        problems += check()
    return problems


def load(path):
    if not os.path.isfile(path):
        sys.exit(f"FAIL: no database {path}")
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    block = database.getChip().getBlock()
    if block is None:
        sys.exit(f"FAIL: {path} holds no block")
    return block


def plant_faults(database_path, bad_config):
    # Each fault must be caught by its own check
    faults = {}

    def turned_macro(block):
        inst = next(i for i in block.getInsts() if i.getMaster().getName() == MACRO)
        inst.setPlacementStatus("PLACED")
        inst.setOrient("R0" if inst.getOrient() != "R0" else "MY")

    def moved_pin(block):
        bterm = block.findBTerm("node_valid")
        bpin = bterm.getBPins()[0]
        layer = bpin.getBoxes()[0].getTechLayer()
        odb.dbBPin.destroy(bpin)
        die = block.getDieArea()
        odb.dbBox.create(odb.dbBPin.create(bterm), layer, die.xMin(), die.yMin() + 1000, die.xMin() + 200, die.yMin() + 1024)

    def high_pin(block):
        bterm = block.findBTerm("tri_valid")
        bpin = bterm.getBPins()[0]
        shape = bpin.getBoxes()[0]
        area = box(shape)
        odb.dbBPin.destroy(bpin)
        odb.dbBox.create(odb.dbBPin.create(bterm), block.getTech().findLayer("M8"), *area)

    def missing_keepout(block):
        for blockage in list(block.getBlockages()):
            odb.dbBlockage.destroy(blockage)

    def lost_macro(block):
        odb.dbInst.destroy(next(i for i in block.getInsts() if i.getMaster().getName() == MACRO))

    def short_core(block):
        core = block.getCoreArea()
        block.setCoreArea(odb.Rect(core.xMin(), core.yMin(), core.xMax(), core.yMax() - 2 * block.getDbUnitsPerMicron()))

    for name, plant in [("turned macro", turned_macro), ("pin on the wrong edge", moved_pin), ("pin above M7", high_pin),
                        ("missing keep-out", missing_keepout), ("lost macro", lost_macro),
                        ("short core", short_core)]:
        block = load(database_path)
        plant(block)
        print(f"Planted fault: {name}")
        faults[name] = run_checks(block, SETTINGS)
    print(f"Bad settings: {bad_config}")
    faults["bad settings"] = check_settings(read_config(bad_config))
    missed = [name for name, problems in faults.items() if not problems]
    for name, problems in faults.items():
        print(f"{'caught' if problems else 'MISSED'}: {name}: {problems[:2]}")
    return missed


def main():
    parser = argparse.ArgumentParser(description="Hold the placed database and the flow settings to the floorplan targets.")
    parser.add_argument("database")
    parser.add_argument("config")
    parser.add_argument("--routed", action="store_true",
                        help="a database after the clock tree and routing: every check but starting utilization")
    parser.add_argument("--self-test", metavar="BAD_CONFIG",
                        help="plant one fault per check in copies of the database and expect each to fail")
    args = parser.parse_args()
    if not os.path.isfile(args.config):
        sys.exit(f"FAIL: no flow config {args.config}")

    if args.self_test:
        if not os.path.isfile(args.self_test):
            sys.exit(f"FAIL: no bad config {args.self_test}")
        missed = plant_faults(args.database, args.self_test)
        if missed:
            sys.exit(f"FAIL: self-test missed {', '.join(missed)}")
        print("PASS: every planted fault was caught")
        return

    print(f"Floorplan check of {args.database} with {args.config}")
    problems = run_checks(load(args.database), read_config(args.config), args.routed)
    for problem in problems:
        print(f"  miss: {problem}")
    if problems:
        sys.exit(f"FAIL: {len(problems)} floorplan checks failed")
    print("PASS: floorplan targets met")


if __name__ == "__main__":
    main()
