"""Power shares by cell class"""

# Run as: openroad -python -exit scripts/power_shares.py DATABASE INSTANCES MACRO_MW
# INSTANCES is sign-off's power/instances.tsv; MACRO_MW is the power that
# sign-off adds on top of each macro's Liberty power ([power] macro_mw).
import re
import sys

import odb

CLASSES = ["macros", "flops", "clock tree", "hold buffers", "other logic"]


def cell_class(inst):
    master = inst.getMaster()
    name = master.getName()
    if master.isBlock():
        return "macros"
    if re.match(r"^(SDF|DFF)", name):
        return "flops"
    if name.startswith("ICG") or inst.getName().startswith("clkload"):
        return "clock tree"
    if re.match(r"^(BUF|HB|INV|CKINV)", name):
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if net is not None and iterm.isOutputSignal() and net.getSigType() == "CLOCK":
                return "clock tree"
    if re.match(r"^hold\d+$", inst.getName()):
        return "hold buffers"
    return "other logic"


def main():
    if len(sys.argv) != 4:
        print("POWER SHARES FAIL: give the database, sign-off's instances.tsv and the added macro power in mW")
        return 1
    database, table, macro_mw = sys.argv[1], sys.argv[2], float(sys.argv[3])
    db = odb.dbDatabase.create()
    odb.read_db(db, database)
    block = db.getChip().getBlock()
    classes = {inst.getName(): cell_class(inst) for inst in block.getInsts()}
    watts = dict.fromkeys(CLASSES, 0.0)
    counts = dict.fromkeys(CLASSES, 0)
    unmatched = []
    with open(table) as rows:
        header = rows.readline().rstrip("\n").split("\t")
        if header[:1] != ["instance"] or "total_w" not in header:
            print(f"POWER SHARES FAIL: {table} has no instance and total_w columns")
            return 1
        total_column = header.index("total_w")
        for line in rows:
            fields = line.rstrip("\n").split("\t")
            # Sign-off writes names without the database's escapes
            name = fields[0]
            escaped = re.sub(r"([\[\]])", r"\\\1", name)
            cell = classes.get(name, classes.get(escaped))
            if cell is None:
                unmatched.append(name)
                continue
            watts[cell] += float(fields[total_column])
            counts[cell] += 1
    if unmatched:
        print(f"POWER SHARES FAIL: {len(unmatched)} instances of the table are not in the database, "
              f"such as {unmatched[:3]}")
        return 1
    macros = counts["macros"]
    watts["macros"] += macros * macro_mw * 1e-3
    total = sum(watts.values())
    for cell in CLASSES:
        print(f"  {cell:13s} {counts[cell]:7d} cells {watts[cell] * 1e3:8.3f} mW {100 * watts[cell] / total:5.1f}%")
    print(f"POWER SHARES: {total * 1e3:.3f} mW in all, {macros} macros with {macro_mw:g} mW added to each")
    return 0


sys.exit(main())
