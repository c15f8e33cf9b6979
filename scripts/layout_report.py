#!/usr/bin/env python3
"""Layout report"""

import argparse
import os
import re
import shutil
import subprocess
import sys
import threading
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts/layout_report.tcl"
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
THREADS = 4

# Vt limits of the specification, in percent of standard cells
SLVT_MAX_PCT = 32.0
RVT_MIN_PCT = 30.0
CLOCKS = ["clk", "reg_clk"]

# Clock structure targets of the specification: each gated group's mean
# arrival within 30 ps of the free-running registers of its region at SS and
# FF, and hold buffers at most half of release 1.1's 13,721
GATE_OFFSET_MAX_PS = 30.0
HOLD_BUFFERS_MAX = 6860

PATTERNS = {
    "read": re.compile(r"^read (\S+) at (\w+)$"),
    "self_test": re.compile(r"^self-test moved (\d+) cells to SLVT$"),
    "cells": re.compile(r"^cells standard (\d+) flops (\d+) clock_gates (\d+) buffers (\d+) taps (\d+) "
                        r"fill (\d+) macros (\d+) unplaced (\d+)$"),
    "vt": re.compile(r"^vt RVT (\d+) LVT (\d+) SLVT (\d+) other (\d+)$"),
    "leakage": re.compile(r"^leakage_uw total ([\d.eE+-]+) sequential ([\d.eE+-]+) combinational ([\d.eE+-]+) "
                          r"clock ([\d.eE+-]+) macro ([\d.eE+-]+) unlinked (\d+) ?(.*)$"),
    "tree": re.compile(r"^tree buffered_clock_pins (\d+) flops (\d+)$"),
    "clock": re.compile(r"^clock (\S+) registers (\d+) insertion_ps ([\d.-]+) ([\d.-]+) ([\d.-]+) "
                        r"skew_ps ([\d.-]+)$"),
    "clock_error": re.compile(r"^clock_error (.+)$"),
    "budget": re.compile(r"^budget flops (\d+) scan_flops (\d+) clock_gates (\d+) flop_inverters (\d+) logic (\d+) "
                         r"tie (\d+) clock_tree (\d+) hold_buffers (\d+) port_buffers (\d+) repair_buffers (\d+) "
                         r"taps (\d+) fill (\d+) decap (\d+)$"),
    "hold_sinks": re.compile(r"^hold_sinks macro (\d+) data (\d+) scan_in (\d+) scan_enable (\d+) clock_gate (\d+) "
                             r"port (\d+) logic (\d+) mixed (\d+)$"),
    "parasitics": re.compile(r"^parasitics (spef \S+|placement)$"),
    "group": re.compile(r"^group (\S+) clock (\S+) registers (\d+) insertion_ps ([\d.-]+) ([\d.-]+) ([\d.-]+) "
                        r"skew_ps ([\d.-]+) from_clock_mean_ps ([\d.-]+) ([\d.-]+)$"),
    "clock_registers": re.compile(r"^clock_registers (SS|FF) (\S+) registers (\d+) mean_ps ([\d.-]+) "
                                  r"spread_ps ([\d.-]+)$"),
    "clock_group": re.compile(r"^clock_group (SS|FF) (\S+) (\S+) registers (\d+) mean_ps ([\d.-]+) "
                              r"spread_ps ([\d.-]+) from_free_ps ([\d.-]+)$"),
    "clock_copy": re.compile(r"^clock_copy (SS|FF) (\S+) (\S+) copies (\d+) worst (\S+) from_free_ps ([\d.-]+)$"),
    "gate_load": re.compile(r"^self-test loaded (\S+) output (\S+) with 60 fF$"),
    "done": re.compile(r"^done$"),
}


class CheckError(Exception):
    pass


def run_openroad(database, corner, work, timeout, sdc=None, self_test=None, spef=None):
    environment = dict(os.environ, LAYOUT_ODB=str(database), LAYOUT_CORNER=corner, FLOW_HOME=FLOW_HOME)
    environment.pop("LAYOUT_SPEF", None)
    if sdc is not None:
        environment["LAYOUT_SDC"] = str(sdc)
    if spef is not None:
        environment["LAYOUT_SPEF"] = str(spef)
    if self_test is not None:
        environment["LAYOUT_SELF_TEST"] = self_test
    work.mkdir(parents=True, exist_ok=True)
    log_path = work / f"{corner.lower()}.log"
    command = ["openroad", "-no_splash", "-no_init", "-threads", str(THREADS), "-exit", str(SCRIPT)]
    print(f"layout_report: openroad at {corner}, log {log_path}", flush=True)

    # Show the report lines as they come
    process = subprocess.Popen(command, cwd=work, env=environment, stdout=subprocess.PIPE,
                               stderr=subprocess.STDOUT, text=True)
    timer = threading.Timer(timeout, process.kill)
    timer.start()
    results = {}
    errors = []
    with open(log_path, "w") as log:
        for line in process.stdout:
            log.write(line)
            line = line.rstrip("\n")
            if line.startswith("[ERROR") or line.startswith("Error:"):
                errors.append(line)
            if not line.startswith("layout_report: "):
                continue
            body = line[len("layout_report: "):]
            for key, pattern in PATTERNS.items():
                match = pattern.match(body)
                if match:
                    results.setdefault(key, []).append(match.groups())
                    break
            else:
                errors.append(f"unparsed line: {line}")
            print(f"  {body}", flush=True)
    process.wait()
    timed_out = not timer.is_alive()
    timer.cancel()
    if timed_out:
        raise CheckError(f"openroad timed out after {timeout} s")
    for error in errors[:5]:
        print(f"  {error}")
    if process.returncode != 0 or errors:
        raise CheckError(f"openroad at {corner} failed (exit {process.returncode}), see {log_path}")
    if "done" not in results:
        raise CheckError(f"openroad at {corner} ended before its last section, see {log_path}")
    return results


def judge(typical, timed):
    # Each section gives its figures and any failure
    failures = []
    figures = {}

    cells = [int(value) for value in single(typical, "cells")]
    standard, flops, gates, buffers, taps, fill, macros, unplaced = cells
    print(f"  cells: {standard} standard cells placed ({flops} flops, {gates} clock gates, {buffers} buffers "
          f"and inverters), {taps} taps, {fill} fill and decap, {macros} macros")
    figures["cells"] = standard
    if unplaced:
        failures.append(f"{unplaced} instances are not placed")
    if standard == 0:
        failures.append("no standard cells")

    # The budget's classes must add up to the counts above
    names = ["flops", "scan_flops", "clock_gates", "flop_inverters", "logic", "tie", "clock_tree", "hold_buffers",
             "port_buffers", "repair_buffers", "taps", "fill", "decap"]
    budget = dict(zip(names, [int(value) for value in single(typical, "budget")]))
    logic_classes = ["flops", "clock_gates", "flop_inverters", "logic", "tie", "clock_tree", "hold_buffers",
                     "port_buffers", "repair_buffers"]
    print("  budget: " + ", ".join(f"{name.replace('_', ' ')} {budget[name]}" for name in names))
    figures.update({f"budget_{name}": count for name, count in budget.items()})
    if budget["hold_buffers"] > HOLD_BUFFERS_MAX:
        failures.append(f"budget: {budget['hold_buffers']} hold buffers, more than {HOLD_BUFFERS_MAX}")
    if sum(budget[name] for name in logic_classes) != standard:
        failures.append(f"budget: classes of standard cells add up to {sum(budget[n] for n in logic_classes)}, "
                        f"not {standard}")
    if budget["taps"] != taps or budget["fill"] + budget["decap"] != fill:
        failures.append(f"budget: {budget['taps']} taps and {budget['fill'] + budget['decap']} fill and decap, "
                        f"not {taps} and {fill}")

    # Each hold buffer is classed once by the pins that it leads to
    sink_names = ["macro", "data", "scan_in", "scan_enable", "clock_gate", "port", "logic", "mixed"]
    sinks = dict(zip(sink_names, [int(value) for value in single(typical, "hold_sinks")]))
    print("  hold buffers by the pins they lead to: " + ", ".join(f"{name.replace('_', ' ')} {sinks[name]}"
                                                               for name in sink_names))
    figures.update({f"hold_sinks_{name}": count for name, count in sinks.items()})
    if sum(sinks.values()) != budget["hold_buffers"]:
        failures.append(f"hold buffers by sink add up to {sum(sinks.values())}, not {budget['hold_buffers']}")

    rvt, lvt, slvt, other = [int(value) for value in single(typical, "vt")]
    if other or standard == 0:
        failures.append(f"Vt mix cannot be computed: {other} cells of no known flavour")
    else:
        shares = {name: 100.0 * count / standard for name, count in (("RVT", rvt), ("LVT", lvt), ("SLVT", slvt))}
        figures.update(shares)
        verdict_slvt = "ok" if shares["SLVT"] <= SLVT_MAX_PCT else "over the limit"
        verdict_rvt = "ok" if shares["RVT"] >= RVT_MIN_PCT else "under the limit"
        print(f"  Vt mix: SLVT {shares['SLVT']:.1f}% (at most {SLVT_MAX_PCT:g}%, {verdict_slvt}), "
              f"RVT {shares['RVT']:.1f}% (at least {RVT_MIN_PCT:g}%, {verdict_rvt}), LVT {shares['LVT']:.1f}%")
        if shares["SLVT"] > SLVT_MAX_PCT:
            failures.append(f"SLVT share {shares['SLVT']:.1f}% is over {SLVT_MAX_PCT:g}%")
        if shares["RVT"] < RVT_MIN_PCT:
            failures.append(f"RVT share {shares['RVT']:.1f}% is under {RVT_MIN_PCT:g}%")

    leakage = single(typical, "leakage")
    total, sequential, combinational, clock, macro = [float(value) for value in leakage[:5]]
    unlinked = int(leakage[5])
    cell_leakage = sequential + combinational + clock
    figures["leakage_uw"] = cell_leakage
    print(f"  TT leakage: {cell_leakage:.2f} uW in standard cells, {macro:.1f} uW in macros, {total:.1f} uW in all")
    if unlinked:
        failures.append(f"leakage cannot be computed: {unlinked} masters have no Liberty ({leakage[6]})")

    buffered, flop_count = [int(value) for value in single(typical, "tree")]
    if not timed:
        print(f"  clock: {buffered} of {flop_count} flop clock pins behind a buffer, not timed")
        return failures, figures
    slow = timed["SS"]
    for message in slow.get("clock_error", []):
        failures.append(f"clock: {message[0]}")
    measured = {values[0]: values for values in slow.get("clock", [])}
    for clock in CLOCKS:
        if clock not in measured:
            failures.append(f"clock: no port registers found on {clock}")
            continue
        name, registers, low, mean, high, skew = measured[clock]
        print(f"  clock {clock}: {registers} port registers, insertion delay {low} to {high} ps "
              f"(mean {mean}), skew {skew} ps at SS")
        figures[f"skew_{clock}_ps"] = float(skew)
    print(f"  clock parasitics: {single(slow, 'parasitics')[0]}")
    groups = slow.get("group", [])
    for side in ("west", "east", "south"):
        if not any(values[0] == side for values in groups):
            failures.append(f"clock: no port registers found on the {side} side")
    for side, clock, registers, low, mean, high, skew, below, above in groups:
        print(f"  {side} ports, {clock}: {registers} registers, insertion delay {low} to {high} ps "
              f"(mean {mean}), skew {skew} ps, {below} to {above} ps from the mean of the clock's port registers, "
              f"at SS")
        figures[f"skew_{side}_{clock}_ps"] = float(skew)

    # Clock arrival by group at both corners
    for corner, results in timed.items():
        for gate, _ in results.get("gate_load", []):
            figures["loaded_gate"] = gate
        for message in results.get("clock_error", []):
            failures.append(f"clock groups at {corner}: {message[0]}")
        for _, clock, registers, mean, spread in results.get("clock_registers", []):
            print(f"  {clock} at {corner}: {registers} registers, mean arrival {mean} ps, spread {spread} ps")
            figures[f"spread_{clock}_{corner}_ps"] = float(spread)
        groups = [values[1:] for values in results.get("clock_group", [])]
        gates = [values for values in groups if values[1] not in ("free", "macros")]
        for clock in CLOCKS:
            if not any(values[0] == clock and values[1] == "free" for values in groups):
                failures.append(f"clock groups at {corner}: no free-running registers on {clock}")
        if not gates:
            failures.append(f"clock groups at {corner}: no clock gates found")
            continue
        print(f"  clock groups at {corner} (registers, mean, spread, offset from the free-running registers):")
        for clock, group, registers, mean, spread, offset in groups:
            print(f"    {clock:8s} {group:52s} {registers:>5s} {mean:>7s} {spread:>6s} {offset:>7s} ps")
        copies = {(values[1], values[2]): values[3:] for values in results.get("clock_copy", [])}
        if copies:
            print(f"  worst copy of each gate at {corner} (copies, offset from the free-running registers):")
            for (clock, gate), (count, copy, offset) in sorted(copies.items()):
                print(f"    {clock:8s} {gate:52s} {count:>4s} {offset:>7s} ps ({copy})")
            worst_copy = max(copies.values(), key=lambda values: abs(float(values[2])))
            figures[f"copy_offset_{corner}_ps"] = float(worst_copy[2])
            print(f"  worst copy at {corner}: {worst_copy[1]}, {worst_copy[2]} ps (reported, no bar)")
        worst = max(gates, key=lambda values: abs(float(values[5])))
        figures[f"gate_offset_{corner}_ps"] = float(worst[5])
        print(f"  worst gate at {corner}: {worst[1]} on {worst[0]}, {worst[5]} ps (at most {GATE_OFFSET_MAX_PS:g})")
        for clock, group, registers, mean, spread, offset in gates:
            if abs(float(offset)) > GATE_OFFSET_MAX_PS:
                failures.append(f"clock gate {group} on {clock} is {offset} ps from the free-running registers at "
                                f"{corner}, more than {GATE_OFFSET_MAX_PS:g}")
    return failures, figures


# Bars that signoff/pending may list as open, by the start of their failure
PENDING_KEYS = {"layout_report.hold_buffers": re.compile(r"^budget: \d+ hold buffers, more than"),
                "layout_report.gate_offset": re.compile(r"^clock gate \S+ on \S+ is \S+ ps from")}


def pending_keys():
    path = ROOT / "signoff" / "pending"
    if not path.is_file():
        return set()
    keys = set()
    for line in path.read_text().splitlines():
        words = line.split()
        if words and not line.startswith("#") and words[0] in PENDING_KEYS:
            keys.add(words[0])
    return keys


def listed(failure, keys):
    return any(PENDING_KEYS[key].match(failure) for key in keys)


def single(results, key):
    values = results.get(key, [])
    if len(values) != 1:
        raise CheckError(f"the report has {len(values)} '{key}' sections, not one")
    return values[0]


def report(database, sdc, work, timeout, self_test=None, spef=None, corners=("SS", "FF")):
    typical = run_openroad(database, "TT", work, timeout, self_test=self_test)
    timed = {}
    buffered, flop_count = [int(value) for value in single(typical, "tree")]
    if flop_count and buffered * 2 >= flop_count:
        for corner in corners:
            timed[corner] = run_openroad(database, corner, work, timeout, sdc=sdc, spef=spef, self_test=self_test)
    return judge(typical, timed)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("database", help="placed or routed database (.odb)")
    parser.add_argument("--sdc", default="constraints/urson_bru_func.sdc", help="constraints for the clock section")
    parser.add_argument("--spef", help="extracted parasitics of a routed database, for the clock section")
    parser.add_argument("--self-test", action="store_true",
                        help="report with every cell moved to SLVT, without the RVT Liberty, with one budget "
                             "class dropped, with the hold buffers' sink classes dropped and with a load on one "
                             "clock gate's output; each must fail")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for each openroad session")
    parser.add_argument("--work", default="build/checks/layout_report", help="output folder")
    options = parser.parse_args()
    database = Path(options.database).resolve()
    sdc = (ROOT / options.sdc).resolve()
    work = ROOT / options.work

    try:
        if shutil.which("openroad") is None:
            raise CheckError("openroad is not on PATH")
        if not database.is_file():
            raise CheckError(f"database {database} not found")
        if not sdc.is_file():
            raise CheckError(f"constraints {sdc} not found")
        spef = Path(options.spef).resolve() if options.spef else None
        if spef is not None and not spef.is_file():
            raise CheckError(f"parasitics {spef} not found")
        if options.self_test:
            missed = 0
            # Each case must fail for its own fault; only the planted clock
            # gate load needs a timed corner
            cases = {"all_slvt": ((), "SLVT share"), "no_rvt_liberty": ((), "have no Liberty"),
                     "budget_drop": ((), "budget: classes"), "hold_sinks_drop": ((), "hold buffers by sink"),
                     "gate_load": (("SS",), "clock gate {gate} ")}
            for case, (corners, expected) in cases.items():
                print(f"layout_report: self-test, {case}")
                try:
                    failures, figures = report(database, sdc, work / "self_test" / case, options.timeout, case,
                                               spef, corners)
                    expected = expected.format(gate=figures.get("loaded_gate", "(none loaded)"))
                except CheckError as error:
                    failures = [str(error)]
                for failure in failures:
                    print(f"  failure: {failure}")
                if any(expected in failure for failure in failures):
                    print("layout_report: self-test case failed as expected")
                else:
                    print(f"layout_report: self-test case did not fail with '{expected}'")
                    missed += 1
            if missed:
                print(f"LAYOUT REPORT SELF-TEST FAIL: {missed} of {len(cases)} bad inputs passed")
                return 1
            print(f"LAYOUT REPORT SELF-TEST PASS: {len(cases)} of {len(cases)} bad inputs failed")
            return 0
        failures, figures = report(database, sdc, work / "design", options.timeout, spef=spef)
    except CheckError as error:
        print(f"LAYOUT REPORT FAIL: {error}")
        return 1

    keys = pending_keys()
    for failure in failures:
        print(f"  {'open (signoff/pending)' if listed(failure, keys) else 'failure'}: {failure}")
    summary = (f"SLVT {figures.get('SLVT', float('nan')):.1f}%, RVT {figures.get('RVT', float('nan')):.1f}%, "
               f"TT cell leakage {figures.get('leakage_uw', float('nan')):.2f} uW, {figures.get('cells', 0)} cells")
    for clock in CLOCKS:
        if f"skew_{clock}_ps" in figures:
            summary += f", {clock} port skew {figures[f'skew_{clock}_ps']:.1f} ps"
    unlisted = [failure for failure in failures if not listed(failure, keys)]
    verdict = "FAIL" if unlisted else "OPEN" if failures else "PASS"
    print(f"LAYOUT REPORT {verdict}: {summary}")
    return 1 if unlisted else 0


if __name__ == "__main__":
    sys.exit(main())
