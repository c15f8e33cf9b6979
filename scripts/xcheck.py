#!/usr/bin/env python3
"""Four-state reset check"""

import argparse
import json
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
HARNESS = "tests/xcheck/urson_bru_xcheck_tb.sv"
HARNESS_TOP = "urson_bru_xcheck_tb"
MODELS = ["rtl/sim/fakeram7_64x256.sv", "tests/models/ICGx1_ASAP7_75t_R.sv"]

# Flop whose reset the self-test removes from a copy of its file
UNRESET_FILE = "rtl/bru_leaf_bounds.sv"
UNRESET_LINE = re.compile(r"^\s*ready_flop <= 1'b0;\s*$", re.M)

# Icarus notes these on packed part-selects in always_comb, and then makes
# the block sensitive to the whole vector, which changes no result
BENIGN_NOTE = "sorry: constant selects in always_* processes are not fully supported"

SUMMARY = re.compile(r"^xcheck: total (\d+) core and (\d+) register checks, (\d+) unknown, (\d+) errors$")
FINISH = re.compile(r"^\S+:\d+: \$finish called at \d+")


class CheckError(Exception):
    pass


def design_files():
    design_path = ROOT / "design.json"
    if not design_path.is_file():
        raise CheckError("design.json not found")
    design = json.loads(design_path.read_text())
    files = MODELS + list(design["files"]) + [HARNESS]
    missing = [name for name in files if not (ROOT / name).is_file()]
    if missing:
        raise CheckError(f"missing files: {' '.join(missing)}")
    return files


def compile_design(sources, work, timeout):
    work.mkdir(parents=True, exist_ok=True)
    image = work / "xcheck.vvp"
    command = ["iverilog", "-g2012", "-o", str(image), "-s", HARNESS_TOP, *map(str, sources)]
    (work / "compile.cmd").write_text(" ".join(command) + "\n")
    try:
        result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        raise CheckError(f"iverilog timed out after {timeout} s")
    messages = (result.stdout + result.stderr).splitlines()
    (work / "compile.log").write_text("\n".join(messages) + "\n")
    notes = [line for line in messages if BENIGN_NOTE in line]
    others = [line for line in messages if BENIGN_NOTE not in line and line.strip()]
    print(f"  compiled {len(sources)} files, {len(notes)} part-select sensitivity notes")
    for line in others[:20]:
        print(f"  iverilog: {line}")
    if result.returncode != 0 or not image.is_file():
        raise CheckError(f"Icarus cannot compile the RTL (exit {result.returncode}), see {work / 'compile.log'}")
    return image


def simulate(image, work, plusargs, timeout):
    command = ["vvp", "-n", str(image), *plusargs]
    try:
        result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        raise CheckError(f"vvp timed out after {timeout} s")
    lines = (result.stdout + result.stderr).splitlines()
    (work / "run.log").write_text("\n".join(lines) + "\n")

    verdict = None
    figures = None
    for line in lines:
        if FINISH.match(line) or not line.strip():
            continue
        if not line.startswith("xcheck: "):
            raise CheckError(f"unparsed simulator line: {line}")
        print(f"  {line[8:]}")
        match = SUMMARY.match(line)
        if match:
            figures = [int(value) for value in match.groups()]
        if line in ("xcheck: PASS", "xcheck: FAIL"):
            verdict = line[8:]
    if result.returncode != 0:
        raise CheckError(f"vvp exited with {result.returncode}")
    if verdict is None:
        raise CheckError("simulation ended without a verdict")
    if verdict == "PASS" and figures is None:
        raise CheckError("simulation passed without its summary line")
    return verdict, figures


def run(sources, work, plusargs, timeout):
    image = compile_design(sources, work, timeout)
    return simulate(image, work, plusargs, timeout)


def describe(figures):
    if figures is None:
        return "watchdog expired before the summary"
    core, register, unknown, errors = figures
    return f"{core} core and {register} register-port checks, {unknown} unknown outputs, {errors} errors"


def self_test(sources, work, timeout):
    # Build the bad inputs
    original = (ROOT / UNRESET_FILE).read_text()
    if len(UNRESET_LINE.findall(original)) != 1:
        raise CheckError(f"self-test cannot find exactly one ready_flop reset in {UNRESET_FILE}")
    unreset_dir = work / "unreset_rtl"
    unreset_dir.mkdir(parents=True, exist_ok=True)
    unreset_copy = unreset_dir / Path(UNRESET_FILE).name
    unreset_copy.write_text(UNRESET_LINE.sub("", original))
    unreset_sources = [unreset_copy if name == UNRESET_FILE else name for name in sources]
    cases = [
        ("core reset pulse without a clock edge", sources, ["+core_reset_cycles=0"]),
        ("tri_ready flop without reset", unreset_sources, []),
    ]

    # Each bad input must fail on unknown outputs or errors of its own
    missed = 0
    for label, case_sources, plusargs in cases:
        print(f"xcheck: self-test, {label}")
        verdict, figures = run(case_sources, work / "self_test", plusargs, timeout)
        if verdict == "FAIL":
            print(f"xcheck: self-test case failed as expected ({describe(figures)})")
        else:
            print(f"xcheck: self-test case passed, but it must fail ({describe(figures)})")
            missed += 1
    return missed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--self-test", action="store_true", help="run the bad inputs, each of which must fail")
    parser.add_argument("--timeout", type=int, default=300, help="seconds for each tool call")
    parser.add_argument("--work", default="build/checks/xcheck", help="output folder")
    options = parser.parse_args()
    work = ROOT / options.work

    try:
        for tool in ("iverilog", "vvp"):
            if shutil.which(tool) is None:
                raise CheckError(f"{tool} is not on PATH")
        sources = design_files()
        if options.self_test:
            missed = self_test(sources, work, options.timeout)
            if missed:
                print(f"XCHECK SELF-TEST FAIL: {missed} of 2 bad inputs passed")
                return 1
            print("XCHECK SELF-TEST PASS: 2 of 2 bad inputs failed")
            return 0
        print("xcheck: simulating urson_bru with Icarus")
        verdict, figures = run(sources, work / "design", [], options.timeout)
    except CheckError as error:
        print(f"XCHECK FAIL: {error}")
        return 1

    print(f"XCHECK {verdict}: {describe(figures)}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
