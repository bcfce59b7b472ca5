import argparse
import os
import re
import sys

import odb

SLVT_LIMIT_PCT = 28.0
VT_SUFFIX = re.compile(r"_ASAP7_75t_(L|R|SL|SRAM)$")
PHYSICAL_TYPES = ("CORE_WELLTAP", "CORE_SPACER", "ENDCAP_PRE", "ENDCAP_POST", "ENDCAP_TOPLEFT",
                  "ENDCAP_TOPRIGHT", "ENDCAP_BOTTOMLEFT", "ENDCAP_BOTTOMRIGHT")


class Report:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def check(self, name, good, detail):
        print(f"{'PASS' if good else 'FAIL'}  {name}: {detail}")
        if good:
            self.passed += 1
        else:
            self.failed += 1


class Count:
    def __init__(self):
        self.logic = 0
        self.logic_slvt = 0
        self.cells = 0
        self.cells_slvt = 0

    def add(self, other, times=1):
        self.logic += times * other.logic
        self.logic_slvt += times * other.logic_slvt
        self.cells += times * other.cells
        self.cells_slvt += times * other.cells_slvt


def read_block(path):
    if not os.path.isfile(path):
        raise SystemExit(f"FAIL  {path}: no such database")
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    chip = database.getChip()
    if chip is None or chip.getBlock() is None:
        raise SystemExit(f"FAIL  {path}: no block in the database")
    return chip.getBlock()


# Taps, fill and decap stand in the total only. They hold no logic, and the
# fill step picks their threshold to suit the neighbours, so in the share that
# is judged they would only dilute the logic's SLVT count.
def count_cells(block, unparsed):
    count = Count()
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            continue
        name = master.getName()
        match = VT_SUFFIX.search(name)
        if match is None:
            unparsed.add(name)
            continue
        slvt = match.group(1) == "SL"
        count.cells += 1
        count.cells_slvt += slvt
        if master.isFiller() or master.getType() in PHYSICAL_TYPES:
            continue
        count.logic += 1
        count.logic_slvt += slvt
    return count


def share(slvt, total):
    return 100.0 * slvt / total if total else float("nan")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--part", required=True, help="partition database")
    parser.add_argument("--top", required=True, help="top database")
    parser.add_argument("--limit", type=float, default=SLVT_LIMIT_PCT)
    args = parser.parse_args()

    part = read_block(args.part)
    top = read_block(args.top)
    copies = sum(1 for inst in top.getInsts() if inst.getMaster().getName() == part.getName())

    unparsed = set()
    part_count = count_cells(part, unparsed)
    top_count = count_cells(top, unparsed)
    design = Count()
    design.add(top_count)
    design.add(part_count, copies)

    report = Report()
    report.check("cell names", not unparsed,
                 "every standard cell carries a threshold suffix" if not unparsed
                 else f"no threshold suffix on {sorted(unparsed)[:5]}")
    report.check("partition copies", copies > 0, f"{copies} x {part.getName()} in {top.getName()}")

    rows = [(part.getName(), part_count), (top.getName(), top_count),
            (f"whole design ({top.getName()} and {copies} x {part.getName()})", design)]
    for name, count in rows:
        logic = share(count.logic_slvt, count.logic)
        report.check(
            f"{name} SLVT share",
            count.logic > 0 and logic <= args.limit,
            f"{logic:.2f}% of logic cells ({count.logic_slvt} of {count.logic}), limit {args.limit:g}%; "
            f"{share(count.cells_slvt, count.cells):.2f}% counting taps, fill and decap "
            f"({count.cells_slvt} of {count.cells})")

    print(f"slvt: {report.passed} passed, {report.failed} failed")
    return 1 if report.failed else 0


sys.exit(main())
