#!/usr/bin/env python3
"""Content stamps for the flow stages."""

import argparse
import contextlib
import hashlib
import io
import os
import re
import shutil
import sys
import tempfile
import time
from pathlib import Path

# Each stage: its own inputs (relative to the repository root) and its
# results (in the order that make builds them)
STAGES = [
    ("synth", ["{config}", "{rtl}/*.sv", "constraints/urson_bru_func.sdc"],
     ["clock_period.txt", "1_1_yosys_canonicalize.rtlil", "1_2_yosys.v", "1_2_yosys.sdc",
      "1_synth.odb", "1_synth.sdc"]),
    ("floorplan", ["flow/scripts/core_area.tcl", "flow/scripts/floorplan.tcl",
                   "flow/scripts/io.tcl", "flow/scripts/scan_replace.tcl"],
     ["2_1_floorplan.odb", "2_1_floorplan.sdc"]),
    ("macros", [], ["2_2_floorplan_macro.odb"]),
    ("tapcell", ["flow/scripts/tapcell.tcl"], ["2_3_floorplan_tapcell.odb"]),
    ("pdn", ["flow/scripts/pdn.tcl"], ["2_4_floorplan_pdn.odb", "2_floorplan.odb", "2_floorplan.sdc"]),
    ("place", ["flow/scripts/global_place.tcl"],
     ["3_1_place_gp_skip_io.odb", "3_2_place_iop.odb", "3_3_place_gp.odb"]),
    ("scan", ["flow/scripts/scan_stitch.tcl", "flow/scripts/scan_enable_tree.tcl", "flow/scripts/leaf_clusters.tcl"],
     ["3_4_place_resized.odb", "scan_chains.txt"]),
    ("detail_place", [], ["3_5_place_dp.odb", "3_place.odb", "3_place.sdc"]),
    ("cts", ["flow/scripts/clock_tree_pre.tcl", "flow/scripts/clock_tree_post.tcl",
             "flow/scripts/scan_enable_hold.tcl", "constraints/urson_bru_shift.sdc"],
     ["4_1_cts.odb", "4_cts.odb", "4_cts.sdc"]),
    ("global_route", [], ["5_1_grt.odb", "5_1_grt.sdc"]),
    ("route", [], ["5_2_route.odb", "5_3_fillcell.odb", "5_route.odb", "5_route.sdc"]),
    ("finish", ["flow/scripts/layer_rc.tcl"],
     ["6_1_fill.odb", "6_1_fill.sdc", "6_final.sdc", "6_final.odb", "6_final.def", "6_final.v",
      "6_final.spef", "6_final.gds"]),
    ("eco", ["flow/scripts/eco.tcl"],
     ["../eco/6_0_eco_hold.odb", "../eco/6_1_fill.odb", "../eco/6_1_fill.sdc", "../eco/6_final.odb",
      "../eco/6_final.v", "../eco/6_final.spef", "../eco/6_final.gds"]),
]

# Make rule whose recipe builds each stage. A rule that builds several stages
# goes into the first of them, since every later key includes it.
RULE_STAGES = {
    "synth": "synth",
    "floorplan": "floorplan",
    "place": "place",
    "cts": "scan",
    "route": "global_route",
    "finish": "finish",
    "eco": "eco",
}

# Makefile syntax
DEFINE = re.compile(r"^(?:(?:export|override)\s+)*define\s+([A-Za-z0-9_.-]+)")
ASSIGNMENT = re.compile(r"^(?:(?:export|override)\s+)*([A-Za-z0-9_.-]+)\s*(?:::=|:=|\?=|\+=|!=|=)")
RULE = re.compile(r"^([^\s#:=][^#:=]*?)\s*::?(?!=)")
REFERENCE = re.compile(r"\$[({](?:(?:call|value)\s+)?([A-Za-z0-9_.-]+)[,:)}]|\$([A-Za-z0-9_])")


class StampError(Exception):
    pass


def input_files(root, patterns, config, rtl):
    files = []
    for pattern in patterns:
        pattern = pattern.format(config=config, rtl=rtl)
        matches = sorted(root.glob(pattern)) if "*" in pattern else [root / pattern]
        if not matches:
            raise StampError(f"no input matches {pattern}")
        for path in matches:
            if not path.is_file():
                raise StampError(f"missing input {path}")
        files += matches
    return files


def logical_lines(text):
    # Join backslash continuations, keeping the lines as written
    lines = text.splitlines()
    index = 0
    while index < len(lines):
        start = index
        while lines[index].endswith("\\") and index + 1 < len(lines):
            index += 1
        yield "\n".join(lines[start:index + 1])
        index += 1


def parse_makefile(text):
    # Rules map each target to its rule lines and recipe lines, variables map
    # each name to its definitions in the order written
    rules = {}
    variables = {}
    targets = None
    define = None
    for line in logical_lines(text):
        if define is not None:
            define[1].append(line)
            if line.strip() == "endef":
                variables.setdefault(define[0], []).append("\n".join(define[1]))
                define = None
            continue
        if line.startswith("\t"):
            for target in targets or []:
                rules[target].append(line)
            continue

        # Blank and comment lines do not end a recipe, any other line does
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        targets = None
        match = DEFINE.match(line)
        if match:
            define = (match.group(1), [line])
            continue
        match = ASSIGNMENT.match(line)
        if match:
            variables.setdefault(match.group(1), []).append(line)
            continue
        match = RULE.match(line)
        if match:
            targets = match.group(1).split()
            for target in targets:
                rules.setdefault(target, []).append(line)
    return rules, variables


def references(text):
    # An escaped dollar passes a shell variable, not a make reference
    text = re.sub(r"\$\$", "", text)
    return {first or second for first, second in REFERENCE.findall(text)}


def recipe_text(rules, variables, target):
    # Add the definition of every variable that the rule uses, directly or
    # through other variables; names that flow.mk does not define are make's
    text = "\n".join(rules[target])
    used = set()
    pending = list(references(text))
    while pending:
        name = pending.pop()
        if name in used or name not in variables:
            continue
        used.add(name)
        for definition in variables[name]:
            pending.extend(references(definition))
    definitions = [definition for name in sorted(used) for definition in variables[name]]
    return "\n".join([text] + definitions)


def stage_recipes(root, makefile):
    path = root / makefile
    if not path.is_file():
        raise StampError(f"missing makefile {path}")
    rules, variables = parse_makefile(path.read_text())
    recipes = {}
    for rule, stage in RULE_STAGES.items():
        if rule not in rules:
            raise StampError(f"no rule {rule} in {path}")
        recipes.setdefault(stage, []).append((rule, recipe_text(rules, variables, rule)))
    return recipes


def stage_keys(root, config, rtl, makefile, with_recipes=True):
    recipes = stage_recipes(root, makefile) if with_recipes else {}
    key = hashlib.sha256()
    keys = []
    for name, patterns, results in STAGES:
        for path in input_files(root, patterns, config, rtl):
            key.update(str(path.relative_to(root)).encode())
            key.update(hashlib.sha256(path.read_bytes()).digest())

        # Name the rule, not the makefile's path, so that a copy hashes alike
        for rule, text in recipes.get(name, []):
            key.update(f"rule {rule}".encode())
            key.update(hashlib.sha256(text.encode()).digest())
        keys.append((name, results, key.hexdigest()))
    return keys


def prepare(results, stamps, keys):
    # Keep every stage whose inputs are unchanged, newest last, and remove the
    # results from the first changed stage on so that make rebuilds them
    stale = False
    for name, outputs, key in keys:
        stamp = stamps / name
        paths = [results / output for output in outputs]
        current = stamp.is_file() and stamp.read_text().strip() == key
        if not stale and current and all(path.is_file() for path in paths):
            for path in paths:
                os.utime(path, ns=(time.time_ns(), time.time_ns()))
            print(f"stage_stamps: {name} unchanged")
            continue
        if not stale:
            print(f"stage_stamps: {name} changed, rebuilding from here")
        stale = True
        for path in paths:
            path.unlink(missing_ok=True)
        stamp.unlink(missing_ok=True)


def record(results, stamps, keys):
    stamps.mkdir(parents=True, exist_ok=True)
    for name, outputs, key in keys:
        if not all((results / output).is_file() for output in outputs):
            break
        (stamps / name).write_text(key + "\n")


# Self-test edits to a copy of the makefile, by plain text search so that
# they do not rest on the parser under test

def rule_lines(lines, target):
    # Return the rule's first line, the line after its header, and the line
    # after its recipe
    pattern = re.compile(rf"^{re.escape(target)}\s*:(?!=)")
    for start, line in enumerate(lines):
        if pattern.match(line):
            body = start
            while lines[body].endswith("\\"):
                body += 1
            end = body + 1
            while end < len(lines) and (lines[end].startswith("\t") or lines[end - 1].endswith("\\")):
                end += 1
            return start, body + 1, end
    raise StampError(f"self-test finds no rule {target}")


def change_last_line(text, target):
    lines = text.splitlines()
    _, body, end = rule_lines(lines, target)
    if end == body:
        raise StampError(f"self-test finds no recipe for {target}")
    lines[end - 1] += " CHANGED=1"
    return "\n".join(lines) + "\n"


def add_line(text, target):
    lines = text.splitlines()
    _, body, _ = rule_lines(lines, target)
    lines.insert(body, "\t$(FLOW_ORFS) run RUN_SCRIPT=$(FLOW_DIR)/scripts/added.tcl RUN_LOG_NAME_STEM=added")
    return "\n".join(lines) + "\n"


def remove_rule(text, target):
    lines = text.splitlines()
    start, _, end = rule_lines(lines, target)
    return "\n".join(lines[:start] + lines[end:]) + "\n"


def change_variable(text, name):
    pattern = re.compile(rf"^({re.escape(name)}\s*(?:\?=|:=|=)\s*)(.*)$", re.M)
    match = pattern.search(text)
    if not match:
        raise StampError(f"self-test finds no definition of {name}")
    value = "7" if match.group(2).strip() != "7" else "8"
    return pattern.sub(lambda found: found.group(1) + value, text, count=1)


def add_unused(text):
    return text + "\n# Unused\nSTAMPS_UNUSED = 1\n\nstamps-unused:\n\techo $(STAMPS_UNUSED)\n"


def self_test(args):
    root = args.root.resolve()
    makefile = args.makefile if not args.makefile.is_absolute() else Path(args.makefile.name)
    with_recipes = not args.ignore_recipes
    if not with_recipes:
        print("stage_stamps: self-test with the recipes left out of the keys, so their cases must fail")

    with tempfile.TemporaryDirectory(prefix="stage_stamps_") as scratch:
        copy = Path(scratch) / "root"
        print(f"stage_stamps: self-test, copying the stage inputs to {copy}")
        files = [root / args.makefile]
        for _, patterns, _ in STAGES:
            files += input_files(root, patterns, args.config, args.rtl)
        for path in files:
            target = copy / (makefile if path == root / args.makefile else path.relative_to(root))
            target.parent.mkdir(parents=True, exist_ok=True)
            shutil.copyfile(path, target)

        def keys():
            return stage_keys(copy, args.config, args.rtl, makefile, with_recipes)

        names = [name for name, _, _ in STAGES]
        base = {name: key for name, _, key in keys()}

        def changed():
            return [name for name, _, key in keys() if key != base[name]]

        def edited(path, edit):
            # Run the check on an edited file, then restore it
            path = copy / path
            original = path.read_text()
            path.write_text(edit(original))
            try:
                return changed()
            finally:
                path.write_text(original)

        def removed(path):
            path = copy / path
            original = path.read_bytes()
            path.unlink()
            try:
                keys()
            except StampError as error:
                return str(error)
            finally:
                path.write_bytes(original)
            return None

        def from_stage(first):
            return names[names.index(first):]

        def span(stages):
            if not stages:
                return "none"
            return stages[0] if len(stages) == 1 else f"{stages[0]} to {stages[-1]}"

        results = []

        def check(label, passed, detail):
            results.append(passed)
            print(f"stage_stamps: {'PASS' if passed else 'FAIL'} ({label}) {detail}")

        # (a) Unchanged content, in the copy and in the repository
        again = {name: key for name, _, key in keys()}
        real = {name: key for name, _, key in stage_keys(root, args.config, args.rtl, args.makefile, with_recipes)}
        check("a", again == base and real == base,
              "keys repeat for unchanged content and match the repository's")

        # (b) Recipe line of the eco rule
        stages = edited(makefile, lambda text: change_last_line(text, "eco"))
        check("b", stages == ["eco"], f"changed line in the eco rule changes {span(stages)}, expected eco")

        # (c) Recipe line of the cts rule, which builds scan to cts
        stages = edited(makefile, lambda text: add_line(text, "cts"))
        check("c", stages == from_stage("scan"),
              f"added line in the cts rule changes {span(stages)}, expected scan to eco")

        # (d) Variable that the eco recipe uses
        stages = edited(makefile, lambda text: change_variable(text, "ECO_HOLD_MARGIN"))
        check("d", stages == ["eco"], f"changed ECO_HOLD_MARGIN changes {span(stages)}, expected eco")

        # (e) Shift constraints, read in the clock tree step
        stages = edited(Path("constraints/urson_bru_shift.sdc"), lambda text: text + "# changed\n")
        check("e", stages == from_stage("cts"),
              f"changed urson_bru_shift.sdc changes {span(stages)}, expected cts to eco")

        # (f) Makefile without the eco rule, and a missing input
        path = copy / makefile
        original = path.read_text()
        path.write_text(remove_rule(original, "eco"))
        try:
            keys()
            error = None
        except StampError as raised:
            error = str(raised)
        finally:
            path.write_text(original)
        check("f", error is not None, f"makefile without the eco rule: {error or 'no error'}")
        error = removed(Path("flow/scripts/eco.tcl"))
        check("f", error is not None, f"without flow/scripts/eco.tcl: {error or 'no error'}")

        # (g) Comments, variables and rules that no stage uses
        stages = edited(makefile, add_unused)
        check("g", stages == [], f"unused comment, variable and rule change {span(stages)}, expected none")

        # (h) Make references and shell variables
        found = references("echo $$SHELL_NAME $(A) ${B} $$$(C) $(D:.o=.c) $(call E,x) $F $(abspath $(G)/..)")
        check("h", found == set("ABCDEFG"), f"references found: {' '.join(sorted(found))}, expected A to G")

        # (i) Prepare on recorded stamps, after a change in the cts rule
        results_dir = Path(scratch) / "results" / "base"
        stamps = Path(scratch) / "stamps"
        for _, _, outputs in STAGES:
            for output in outputs:
                (results_dir / output).parent.mkdir(parents=True, exist_ok=True)
                (results_dir / output).write_text("")
        record(results_dir, stamps, keys())
        path.write_text(add_line(original, "cts"))
        output = io.StringIO()
        try:
            with contextlib.redirect_stdout(output):
                prepare(results_dir, stamps, keys())
        finally:
            path.write_text(original)
        kept = [name for name, _, outputs in STAGES if all((results_dir / item).is_file() for item in outputs)]
        lines = output.getvalue().splitlines()
        expected = [f"stage_stamps: {name} unchanged" for name in names[:names.index("scan")]]
        expected.append("stage_stamps: scan changed, rebuilding from here")
        check("i", lines == expected and kept == names[:names.index("scan")],
              f"prepare after a cts rule change: {lines[-1].removeprefix('stage_stamps: ') if lines else 'no output'}, "
              f"results kept for {span(kept)}")

    failed = results.count(False)
    if failed:
        print(f"stage_stamps: self-test FAIL, {failed} of {len(results)} cases failed")
        return 1
    print(f"stage_stamps: self-test PASS, {len(results)} cases")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("action", nargs="?", choices=["prepare", "record"])
    parser.add_argument("--root", type=Path, required=True)
    parser.add_argument("--config", required=True, help="flow config, relative to the root")
    parser.add_argument("--rtl", required=True, help="RTL folder, relative to the root")
    parser.add_argument("--makefile", type=Path, default=Path("flow/flow.mk"),
                        help="makefile with the stage rules, relative to the root")
    parser.add_argument("--results", type=Path)
    parser.add_argument("--stamps", type=Path)
    parser.add_argument("--self-test", action="store_true",
                        help="change copies of the inputs and check which keys change")
    parser.add_argument("--ignore-recipes", action="store_true",
                        help="with --self-test, leave the recipes out of the keys to see their cases fail")
    args = parser.parse_args()
    if args.ignore_recipes and not args.self_test:
        parser.error("--ignore-recipes only applies to --self-test")
    if not args.self_test and not (args.action and args.results and args.stamps):
        parser.error("prepare and record need --results and --stamps")

    try:
        if args.self_test:
            return self_test(args)
        keys = stage_keys(args.root.resolve(), args.config, args.rtl, args.makefile)
    except StampError as error:
        print(f"stage_stamps: {error}", file=sys.stderr)
        return 1
    if args.action == "prepare":
        prepare(args.results, args.stamps, keys)
    else:
        record(args.results, args.stamps, keys)
    return 0


if __name__ == "__main__":
    sys.exit(main())
