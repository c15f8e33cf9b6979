#!/usr/bin/env python3
"""Cell count of the synthesized netlist by kind and threshold voltage."""

import re
import sys
from collections import Counter

KINDS = [
    ("flops", r"^(DFF|SDF)"),
    ("clock gates", r"^ICG"),
    ("buffers", r"^BUF"),
    ("inverters", r"^INV"),
    ("ties", r"^TIE"),
    ("macros", r"^fakeram"),
]
FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: synth_cells.py synth_stat.txt")
    try:
        text = open(sys.argv[1]).read()
    except OSError as error:
        sys.exit(f"synth_cells: {error}")

    kinds = Counter()
    flavours = Counter()
    for count, cell in re.findall(r"^\s+(\d+)\s+[0-9.E+]+\s+(\w+_ASAP7_75t_\w+|fakeram\w+)\s*$", text, re.M):
        kind = next((name for name, pattern in KINDS if re.match(pattern, cell)), "logic")
        kinds[kind] += int(count)
        flavour = re.search(r"_ASAP7_75t_(\w+)$", cell)
        if flavour:
            flavours[FLAVOURS[flavour.group(1)]] += int(count)
    if not kinds:
        sys.exit(f"synth_cells: no cells found in {sys.argv[1]}")

    total = sum(kinds.values())
    cells = total - kinds["macros"]
    print(f"Synthesized cells: {total} ({cells} standard cells and {kinds['macros']} macros)")
    for name, _ in KINDS[:-1] + [("logic", None)]:
        print(f"  {name:12} {kinds[name]:7}")
    for name in ("RVT", "LVT", "SLVT"):
        print(f"  {name:12} {flavours[name]:7} {100.0 * flavours[name] / cells:5.1f}%")


if __name__ == "__main__":
    main()
