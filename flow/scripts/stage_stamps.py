#!/usr/bin/env python3
"""Content stamps for the flow stages."""

import argparse
import hashlib
import os
import sys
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
    ("scan", ["flow/scripts/scan_stitch.tcl"], ["3_4_place_resized.odb", "scan_chains.txt"]),
    ("detail_place", [], ["3_5_place_dp.odb", "3_place.odb", "3_place.sdc"]),
    ("cts", ["flow/scripts/clock_tree_pre.tcl", "flow/scripts/clock_tree_post.tcl"],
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


def stage_keys(root, config, rtl):
    key = hashlib.sha256()
    for name, patterns, results in STAGES:
        for pattern in patterns:
            pattern = pattern.format(config=config, rtl=rtl)
            files = sorted(root.glob(pattern)) if "*" in pattern else [root / pattern]
            if not files:
                sys.exit(f"stage_stamps: no input matches {pattern}")
            for path in files:
                if not path.is_file():
                    sys.exit(f"stage_stamps: missing input {path}")
                key.update(str(path.relative_to(root)).encode())
                key.update(hashlib.sha256(path.read_bytes()).digest())
        yield name, results, key.hexdigest()


def prepare(args, keys):
    # Keep every stage whose inputs are unchanged, newest last, and remove the
    # results from the first changed stage on so that make rebuilds them
    stale = False
    for name, results, key in keys:
        stamp = args.stamps / name
        paths = [args.results / result for result in results]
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


def record(args, keys):
    args.stamps.mkdir(parents=True, exist_ok=True)
    for name, results, key in keys:
        if not all((args.results / result).is_file() for result in results):
            break
        (args.stamps / name).write_text(key + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("action", choices=["prepare", "record"])
    parser.add_argument("--root", type=Path, required=True)
    parser.add_argument("--config", required=True, help="flow config, relative to the root")
    parser.add_argument("--rtl", required=True, help="RTL folder, relative to the root")
    parser.add_argument("--results", type=Path, required=True)
    parser.add_argument("--stamps", type=Path, required=True)
    args = parser.parse_args()
    keys = list(stage_keys(args.root.resolve(), args.config, args.rtl))
    if args.action == "prepare":
        prepare(args, keys)
    else:
        record(args, keys)


if __name__ == "__main__":
    main()
