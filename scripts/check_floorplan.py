import argparse
import os
import re
import sys

import odb

SPINE_PORTS = re.compile(r"^(bc_|rq_|st_|core_clk$|core_rst_n$|scan_en$|test_mode$)")
OUTER_PORTS = re.compile(r"^(rec_|scan_in|scan_out)")
EAST_END_PORTS = re.compile(r"^rec_")

# The band is wider above the target because the tree, hold repair and
# routing repair only add cells.
UTILIZATION_BELOW = 4.0
UTILIZATION_ABOVE = 8.0
ROW_AREA_TOLERANCE = 0.005
ASPECT_TOLERANCE = 0.05
EDGE_TOLERANCE_UM = 1.0

PARTITION = "swb_part"
PARTITION_COPIES = 8
CHANNEL_LIMIT_UM = 12.0


def read_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"^\s*export\s+(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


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


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def union_area(boxes):
    xs = sorted({x for box in boxes for x in (box[0], box[2])})
    area = 0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((box[1], box[3]) for box in boxes if box[0] <= left and box[2] >= right)
        covered = 0
        top = None
        for low, high in spans:
            if top is None or low > top:
                covered += high - low
                top = high
            elif high > top:
                covered += high - top
                top = high
        area += (right - left) * covered
    return area


def clipped(box, core):
    return (max(box[0], core.xMin()), max(box[1], core.yMin()), min(box[2], core.xMax()), min(box[3], core.yMax()))


# Standard-cell area over the core area left to standard cells. Logic, flops,
# clock gates, buffers, delay cells and taps count. Fill and decap are left
# out, because the fill step puts them into every gap. Each macro is taken out
# with the halo in which the rows are cut, and so is any hard placement
# blockage.
def check_area(report, block, settings, stage):
    core = block.getCoreArea()
    halo_x = round(float(settings["MACRO_ROWS_HALO_X"]) * block.getDbUnitsPerMicron())
    halo_y = round(float(settings["MACRO_ROWS_HALO_Y"]) * block.getDbUnitsPerMicron())
    taken = []
    logic = 0.0
    repeaters = 0.0
    taps = 0.0
    fill = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            box = inst.getBBox()
            taken.append(clipped((box.xMin() - halo_x, box.yMin() - halo_y,
                                  box.xMax() + halo_x, box.yMax() + halo_y), core))
            continue
        if master.isFiller():
            fill += 1
            continue
        area = microns(block, master.getWidth()) * microns(block, master.getHeight())
        if master.getType() == "CORE_WELLTAP":
            taps += area
        elif master.getName().startswith(("BUF", "HB")):
            repeaters += area
        else:
            logic += area
    blocked = [clipped((box.xMin(), box.yMin(), box.xMax(), box.yMax()), core)
               for box in (blockage.getBBox() for blockage in block.getBlockages()
                           if not blockage.isSoft() and blockage.getMaxDensity() == 0)]

    # The rows must have been cut by the same halo, or the rule misses an area.
    square = block.getDbUnitsPerMicron() ** 2
    core_area = core.dx() * core.dy() / square
    outside_macros = core_area - union_area(taken) / square
    rows = sum(row.getBBox().dx() * row.getBBox().dy() for row in block.getRows()) / square
    report.check(
        "rows",
        abs(rows - outside_macros) <= ROW_AREA_TOLERANCE * outside_macros,
        f"{rows:.0f} um2 of rows, {outside_macros:.0f} um2 of core outside the macros and their halos "
        f"(within {100 * ROW_AREA_TOLERANCE:g}%)",
    )
    available = core_area - union_area(taken + blocked) / square

    cells = logic + repeaters + taps
    utilization = 100.0 * cells / available
    target = float(settings["TARGET_UTILIZATION"])

    # The band is judged on the final database. Before it, the tree and the
    # repairs still add cells, so an earlier stage is held only to the top of
    # the band, past which the final database must miss it too.
    lowest = target - UTILIZATION_BELOW if stage == "final" else 0.0
    report.check(
        "utilization" if stage == "final" else f"utilization at {stage}",
        lowest <= utilization <= target + UTILIZATION_ABOVE,
        f"{utilization:.1f}% of {available:.0f} um2 ({core_area:.0f} um2 core less macros with a "
        f"{microns(block, halo_x):g} x {microns(block, halo_y):g} um halo and {len(blocked)} "
        f"placement blockages): logic {logic:.0f}, "
        f"buffers and delay cells {repeaters:.0f}, taps {taps:.0f} um2, {fill} fill and decap cells "
        f"left out; target {target:.0f}% (-{UTILIZATION_BELOW:.0f}/+{UTILIZATION_ABOVE:.0f})",
    )

    # The partition is a macro of the top, so its aspect is the outline's.
    die = block.getDieArea()
    aspect = die.dy() / die.dx()
    target = float(settings["TARGET_ASPECT_RATIO"])
    report.check(
        "aspect",
        abs(aspect - target) <= ASPECT_TOLERANCE,
        f"die {aspect:.3f} height to width (core {core.dy() / core.dx():.3f}), "
        f"target {target} (+-{ASPECT_TOLERANCE})",
    )


def pin_centre_x(inst):
    xs = []
    for iterm in inst.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND"):
            continue
        box = iterm.getBBox()
        xs.append((box.xMin() + box.xMax()) / 2)
    return sum(xs) / len(xs)


def check_macros(report, block, settings):
    core = block.getCoreArea()
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    pools = [inst for inst in macros if inst.getMaster().getName() == "fakeram_256x128"]
    banks = [inst for inst in macros if inst.getMaster().getName() == "fakeram_256x64"]
    report.check("macro count", len(pools) == 1 and len(banks) == 2,
                 f"{len(pools)} pool, {len(banks)} banks")

    edge = EDGE_TOLERANCE_UM * block.getDbUnitsPerMicron()
    for inst in pools:
        box = inst.getBBox()
        orientation = inst.getOrient()
        facing = pin_centre_x(inst) > (box.xMin() + box.xMax()) / 2
        report.check(
            f"pool {inst.getName()}",
            abs(box.xMin() - core.xMin()) <= edge
            and orientation == settings["POOL_ORIENTATION"]
            and facing,
            f"{orientation} (settings {settings['POOL_ORIENTATION']}), west edge gap "
            f"{microns(block, box.xMin() - core.xMin()):.2f} um, pins face "
            f"{'east' if facing else 'west'}",
        )

    for inst in banks:
        box = inst.getBBox()
        orientation = inst.getOrient()
        facing = pin_centre_x(inst) < (box.xMin() + box.xMax()) / 2
        report.check(
            f"bank {inst.getName()}",
            abs(core.xMax() - box.xMax()) <= edge
            and orientation == settings["BANK_ORIENTATION"]
            and facing,
            f"{orientation} (settings {settings['BANK_ORIENTATION']}), east edge gap "
            f"{microns(block, core.xMax() - box.xMax()):.2f} um, pins face "
            f"{'west' if facing else 'east'}",
        )
    if len(banks) == 2:
        lower, upper = sorted((inst.getBBox() for inst in banks), key=lambda box: box.yMin())
        gap = upper.yMin() - lower.yMax()
        wanted = round(float(settings["BANK_GAP"]) * block.getDbUnitsPerMicron())
        report.check(
            "banks stacked",
            lower.xMin() == upper.xMin() and gap == wanted,
            f"x {microns(block, lower.xMin()):.2f} and {microns(block, upper.xMin()):.2f} um, "
            f"gap {microns(block, gap):.2f} um (settings {settings['BANK_GAP']})",
        )


def check_pins(report, block):
    die = block.getDieArea()
    wrong = []
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        box = bterm.getBBox()
        layers = {pin_box.getTechLayer().getName()
                  for pin in bterm.getBPins() for pin_box in pin.getBoxes()}
        if SPINE_PORTS.match(name):
            good = box.yMin() == die.yMin() and layers == {"M5"}
            side = "bottom"
        elif OUTER_PORTS.match(name):
            good = box.yMax() == die.yMax() and layers == {"M5"}
            if EAST_END_PORTS.match(name):
                good = good and box.xMin() > (die.xMin() + die.xMax()) / 2
            side = "top"
        else:
            good = False
            side = "no side"
        if not good:
            wrong.append(f"{name} (wanted {side} on M5, has {sorted(layers)} at "
                         f"{microns(block, box.xMin()):.2f} {microns(block, box.yMin()):.2f})")
    report.check("pin sides", not wrong,
                 "every port on its edge on M5" if not wrong
                 else f"{len(wrong)} misplaced, first {wrong[:3]}")


def check_layers(report, block, settings):
    top = settings.get("MAX_ROUTING_LAYER")
    report.check("signal layers", top == "M6", f"MAX_ROUTING_LAYER {top}, wanted M6")
    tech = block.getDataBase().getTech()
    limit = tech.findLayer("M6").getRoutingLevel()
    high = set()
    for bterm in block.getBTerms():
        for pin in bterm.getBPins():
            for box in pin.getBoxes():
                if box.getTechLayer().getRoutingLevel() > limit:
                    high.add(bterm.getName())
    for net in block.getNets():
        for swire in net.getSWires():
            for wire in swire.getWires():
                if wire.isVia():
                    continue
                layer = wire.getTechLayer()
                if layer.getRoutingLevel() > limit:
                    high.add(net.getName())
    report.check("nothing above M6", not high,
                 "pins and supply straps end at M6" if not high else f"above M6: {sorted(high)[:5]}")


# TOP CHANNELS
def shared_length(low_a, high_a, low_b, high_b):
    return min(high_a, high_b) - max(low_a, low_b)


def closer(current, gap, name):
    return (gap, name) if gap < current[0] else current


# Each partition looks west, east, south and north for the nearest partition
# whose side faces it, or else the die edge. Every such gap is a channel.
def facing_gaps(boxes, die):
    gaps = {}
    for name, box in boxes.items():
        nearest = {
            "west": (box.xMin() - die.xMin(), None),
            "east": (die.xMax() - box.xMax(), None),
            "south": (box.yMin() - die.yMin(), None),
            "north": (die.yMax() - box.yMax(), None),
        }
        for other_name, other in boxes.items():
            if other_name == name:
                continue
            if shared_length(box.yMin(), box.yMax(), other.yMin(), other.yMax()) > 0:
                if other.xMax() <= box.xMin():
                    nearest["west"] = closer(nearest["west"], box.xMin() - other.xMax(), other_name)
                if other.xMin() >= box.xMax():
                    nearest["east"] = closer(nearest["east"], other.xMin() - box.xMax(), other_name)
            if shared_length(box.xMin(), box.xMax(), other.xMin(), other.xMax()) > 0:
                if other.yMax() <= box.yMin():
                    nearest["south"] = closer(nearest["south"], box.yMin() - other.yMax(), other_name)
                if other.yMin() >= box.yMax():
                    nearest["north"] = closer(nearest["north"], other.yMin() - box.yMax(), other_name)
        for side, (gap, other_name) in nearest.items():
            if other_name is None:
                gaps[(name, side)] = (gap, f"{name} to the {side} die edge")
            else:
                pair = sorted((name, other_name))
                gaps[tuple(pair)] = (gap, f"{pair[0]} to {pair[1]}")
    return list(gaps.values())


def check_channels(report, block, limit_um):
    die = block.getDieArea()
    partitions = {inst.getName(): inst.getBBox()
                  for inst in block.getInsts() if inst.getMaster().getName() == PARTITION}
    report.check("partitions", len(partitions) == PARTITION_COPIES,
                 f"{len(partitions)} instances of {PARTITION}, wanted {PARTITION_COPIES}")

    overlaps = [f"{a} and {b}" for a in partitions for b in partitions if a < b
                and shared_length(partitions[a].xMin(), partitions[a].xMax(), partitions[b].xMin(), partitions[b].xMax()) > 0
                and shared_length(partitions[a].yMin(), partitions[a].yMax(), partitions[b].yMin(), partitions[b].yMax()) > 0]
    report.check("partitions apart", not overlaps, "no two overlap" if not overlaps else f"overlapping: {overlaps}")

    gaps = facing_gaps(partitions, die)
    if not gaps:
        report.check("channels", False, "no partition found")
        return
    outside = sorted((round(microns(block, gap), 3), where) for gap, where in gaps
                     if gap < 0 or microns(block, gap) > limit_um)
    widest = max(gaps, key=lambda item: item[0])
    narrowest = min(gaps, key=lambda item: item[0])
    detail = (f"{len(gaps)} gaps, edges measured to the die; widest {microns(block, widest[0]):.3f} um "
              f"({widest[1]}), narrowest {microns(block, narrowest[0]):.3f} um ({narrowest[1]}), "
              f"limit {limit_um:g} um")
    if outside:
        detail += f"; outside 0 to {limit_um:g} um: {outside[:4]}"
    report.check("channels", not outside, detail)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--config", help="the partition's flow settings")
    parser.add_argument("--db", required=True)
    parser.add_argument("--level", choices=("part", "top"), default="part")
    parser.add_argument("--stage", choices=("placed", "final"), default="final")
    parser.add_argument("--channel-limit", type=float, default=CHANNEL_LIMIT_UM)
    args = parser.parse_args()

    if args.level == "part" and args.config is None:
        parser.error("the partition's checks need --config")
    for path in (args.config, args.db):
        if path is not None and not os.path.isfile(path):
            print(f"FAIL  {path}: no such file")
            return 1
    database = odb.dbDatabase.create()
    odb.read_db(database, args.db)
    block = database.getChip().getBlock()

    report = Report()
    if args.level == "part":
        settings = read_settings(args.config)
        check_area(report, block, settings, args.stage)
        check_macros(report, block, settings)
        check_pins(report, block)
        check_layers(report, block, settings)
    else:
        check_channels(report, block, args.channel_limit)
    print(f"floorplan: {report.passed} passed, {report.failed} failed")
    return 1 if report.failed else 0


sys.exit(main())
