import argparse
import os
import sys
import traceback

import odb

FILL_PREFIXES = ("FILLER", "DECAP")
TAP_PREFIXES = ("TAPCELL",)
NAMES_SHOWN = 5


class Unusable(Exception):
    pass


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


class Changes:
    def __init__(self, frozen, eco):
        self.added = sorted(eco.keys() - frozen.keys())
        self.removed = sorted(frozen.keys() - eco.keys())
        self.resized = []
        self.moved = []
        self.changed = []
        for name in frozen.keys() & eco.keys():
            resized = frozen[name][0] != eco[name][0]
            moved = frozen[name][1:] != eco[name][1:]
            if resized:
                self.resized.append(name)
            if moved:
                self.moved.append(name)
            if resized or moved:
                self.changed.append(name)
        self.total = len(self.added) + len(self.removed) + len(self.changed)


# read_db aborts the whole process on a damaged file, which would look like a
# failed check. Each database is therefore read once in a forked child first,
# so that such a file ends in exit 2 with odb's own message above it.
def readable(path):
    child = os.fork()
    if child == 0:
        odb.read_db(odb.dbDatabase.create(), path)
        os._exit(0)
    _, status = os.waitpid(child, 0)
    return os.waitstatus_to_exitcode(status) == 0


def read_block(path, level):
    if not readable(path):
        raise Unusable(f"{path}: not a readable database")
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    chip = database.getChip()
    if chip is None or chip.getBlock() is None:
        raise Unusable(f"{path}: no block in the database")
    block = chip.getBlock()
    if block.getName() != level:
        raise Unusable(f"{path}: holds block {block.getName()}, not {level}")
    return database, block


def read_banned(path):
    if not os.path.isfile(path):
        raise Unusable(f"{path}: no such banned list")
    names = set()
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            words = line.split("#", 1)[0].split()
            if len(words) > 1:
                raise Unusable(f"{path}:{number}: more than one name on the line")
            names.update(words)
    if not names:
        raise Unusable(f"{path}: no cell master listed")
    return names


# Instances by kind, each as name to (master, x, y, orientation)
def collect(block):
    cells = {}
    physical = {}
    macros = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        x, y = inst.getLocation()
        place = (master.getName(), x, y, inst.getOrient())
        if master.getType() == "BLOCK":
            macros[inst.getName()] = place
        elif master.getName().startswith(FILL_PREFIXES + TAP_PREFIXES):
            physical[inst.getName()] = place
        else:
            cells[inst.getName()] = place
    return cells, physical, macros


def library_masters(database):
    return {master.getName() for lib in database.getLibs() for master in lib.getMasters()}


def ports(block):
    shapes = {}
    for bterm in block.getBTerms():
        shapes[bterm.getName()] = sorted(
            (box.getTechLayer().getName() if box.getTechLayer() else "", box.xMin(), box.yMin(),
             box.xMax(), box.yMax())
            for pin in bterm.getBPins() for box in pin.getBoxes())
    return shapes


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def corners(rect):
    return rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax()


def outline(block, rect):
    return (f"({microns(block, rect.xMin()):g} {microns(block, rect.yMin()):g}) "
            f"({microns(block, rect.xMax()):g} {microns(block, rect.yMax()):g}) um")


def first(names):
    shown = ", ".join(names[:NAMES_SHOWN])
    return shown + (", ..." if len(names) > NAMES_SHOWN else "")


def percent(part, whole):
    return 100.0 * part / whole


def write_report(path, figures):
    with open(path, "w") as report:
        report.write("figure\tvalue\n")
        for name, value in figures:
            report.write(f"{name}\t{value}\n")


def compare(args):
    for path in (args.frozen, args.eco):
        if not os.path.isfile(path):
            raise Unusable(f"{path}: no such database")
    banned = read_banned(args.banned)
    frozen_database, frozen = read_block(args.frozen, args.level)
    eco_database, eco = read_block(args.eco, args.level)

    known = library_masters(frozen_database) | library_masters(eco_database)
    unknown = sorted(banned - known)
    if len(unknown) == len(banned):
        raise Unusable(f"{args.banned}: none of its {len(banned)} masters is in the databases' libraries")

    frozen_cells, frozen_physical, frozen_macros = collect(frozen)
    eco_cells, eco_physical, eco_macros = collect(eco)
    if not frozen_cells:
        raise Unusable(f"{args.frozen}: no standard cells")

    print(f"INFO  level {args.level}: frozen {args.frozen} ({len(frozen_cells)} standard cells, "
          f"{len(frozen_macros)} macros), ECO {args.eco} ({len(eco_cells)} standard cells, "
          f"{len(eco_macros)} macros)")
    print(f"INFO  banned list {args.banned}: {len(banned)} masters, {len(banned) - len(unknown)} "
          f"in the databases' libraries" + (f", not found: {first(unknown)}" if unknown else ""))

    report = Report()

    # BANNED MASTERS
    eco_banned = sorted((name, place[0])
                        for name, place in {**eco_cells, **eco_physical}.items() if place[0] in banned)
    frozen_banned = sum(1 for place in {**frozen_cells, **frozen_physical}.values() if place[0] in banned)
    detail = f"{len(eco_banned)} in the ECO database ({frozen_banned} in the frozen one)"
    if eco_banned:
        detail += ", first " + first([f"{name} {master}" for name, master in eco_banned])
    report.check("banned instances", not eco_banned, detail)

    # STANDARD CELLS
    cells = Changes(frozen_cells, eco_cells)
    changed_pct = percent(cells.total, len(frozen_cells))
    report.check(
        "changed cells",
        cells.total * 100 <= args.max_changed_pct * len(frozen_cells),
        f"{changed_pct:.3f}% of {len(frozen_cells)} frozen standard cells, limit {args.max_changed_pct:g}%; "
        f"{cells.total} changed: {len(cells.added)} added, {len(cells.removed)} removed, "
        f"{len(cells.changed)} resized or moved ({len(cells.resized)} resized, {len(cells.moved)} moved)")

    # Fill is removed and placed again by every ECO and would swamp the count,
    # so it is kept apart together with the taps.
    physical = Changes(frozen_physical, eco_physical)
    print(f"INFO  fill and taps (FILLER*, DECAP*, TAPCELL*) are counted apart and left out of the "
          f"percentage: frozen {len(frozen_physical)}, ECO {len(eco_physical)}; {len(physical.added)} added, "
          f"{len(physical.removed)} removed, {len(physical.changed)} resized or moved")

    # MACROS
    macros = Changes(frozen_macros, eco_macros)
    detail = f"{len(frozen_macros)} frozen, {len(eco_macros)} ECO"
    if macros.total:
        detail += (f"; added {first(macros.added) or 'none'}, removed {first(macros.removed) or 'none'}, "
                   f"moved or swapped {first(sorted(macros.changed)) or 'none'}")
    else:
        detail += ", none moved, swapped, added or removed"
    report.check("macros", macros.total == 0, detail)

    # OUTLINE
    frozen_die, eco_die = frozen.getDieArea(), eco.getDieArea()
    same_die = corners(frozen_die) == corners(eco_die)
    report.check("die", same_die,
                 f"frozen {outline(frozen, frozen_die)}, ECO {outline(eco, eco_die)}")
    frozen_core, eco_core = frozen.getCoreArea(), eco.getCoreArea()
    same_core = corners(frozen_core) == corners(eco_core)
    report.check("core", same_core,
                 f"frozen {outline(frozen, frozen_core)}, ECO {outline(eco, eco_core)}")

    # PORTS
    frozen_ports, eco_ports = ports(frozen), ports(eco)
    missing = sorted(frozen_ports.keys() - eco_ports.keys())
    extra = sorted(eco_ports.keys() - frozen_ports.keys())
    moved = sorted(name for name in frozen_ports.keys() & eco_ports.keys()
                   if frozen_ports[name] != eco_ports[name])
    detail = f"{len(frozen_ports)} frozen, {len(eco_ports)} ECO"
    if missing or extra or moved:
        detail += (f"; missing {first(missing) or 'none'}, new {first(extra) or 'none'}, "
                   f"pins moved {first(moved) or 'none'}")
    else:
        detail += ", same names and pin shapes"
    report.check("ports", not (missing or extra or moved), detail)

    if args.report:
        write_report(args.report, [
            ("level", args.level),
            ("frozen_cells", len(frozen_cells)),
            ("eco_cells", len(eco_cells)),
            ("added", len(cells.added)),
            ("removed", len(cells.removed)),
            ("resized", len(cells.resized)),
            ("moved", len(cells.moved)),
            ("resized_or_moved", len(cells.changed)),
            ("changed", cells.total),
            ("changed_pct", f"{changed_pct:.3f}"),
            ("max_changed_pct", f"{args.max_changed_pct:g}"),
            ("fill_tap_frozen", len(frozen_physical)),
            ("fill_tap_eco", len(eco_physical)),
            ("fill_tap_changed", physical.total),
            ("banned_eco", len(eco_banned)),
            ("banned_frozen", frozen_banned),
            ("macros_changed", macros.total),
            ("die_same", int(same_die)),
            ("core_same", int(same_core)),
            ("ports_changed", len(missing) + len(extra) + len(moved)),
            ("result", "FAIL" if report.failed else "PASS"),
        ])
    print(f"eco: {report.passed} passed, {report.failed} failed")
    return 1 if report.failed else 0


def main():
    parser = argparse.ArgumentParser(allow_abbrev=False)
    parser.add_argument("--level", required=True, help="block name in both databases")
    parser.add_argument("--frozen", required=True)
    parser.add_argument("--eco", required=True)
    parser.add_argument("--banned", required=True, help="banned cell masters, one a line")
    parser.add_argument("--max-changed-pct", type=float, default=10.0)
    parser.add_argument("--report", help="figures as TSV")
    args = parser.parse_args()

    try:
        return compare(args)
    except Exception as error:
        if not isinstance(error, (Unusable, OSError)):
            traceback.print_exc()
        print(f"ERROR  {error}")
        print("eco: cannot run")
        return 2


sys.exit(main())
