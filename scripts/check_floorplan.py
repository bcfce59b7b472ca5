import argparse
import re
import sys

import odb

SPINE_PORTS = re.compile(r"^(bc_|rq_|st_|core_clk$|core_rst_n$|scan_en$|test_mode$)")
OUTER_PORTS = re.compile(r"^(rec_|scan_in|scan_out)")
EAST_END_PORTS = re.compile(r"^rec_")

# Placed utilization may sit above the 54% of synthesis by the scan flops
# (about 4 points) and placement buffering, and below it only if the logic shrank.
UTILIZATION_BELOW = 4.0
UTILIZATION_ABOVE = 8.0
ASPECT_TOLERANCE = 0.05
EDGE_TOLERANCE_UM = 1.0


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


def check_area(report, block, settings):
    core = block.getCoreArea()
    core_area = microns(block, core.dx()) * microns(block, core.dy())
    used = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getType() in ("CORE_WELLTAP",) or master.isFiller():
            continue
        used += microns(block, master.getWidth()) * microns(block, master.getHeight())
    utilization = 100.0 * used / core_area
    target = float(settings["TARGET_UTILIZATION"])
    report.check(
        "utilization",
        target - UTILIZATION_BELOW <= utilization <= target + UTILIZATION_ABOVE,
        f"{utilization:.1f}% of {core_area:.0f} um2, target {target:.0f}% "
        f"(-{UTILIZATION_BELOW:.0f}/+{UTILIZATION_ABOVE:.0f})",
    )

    aspect = core.dy() / core.dx()
    target = float(settings["TARGET_ASPECT_RATIO"])
    report.check(
        "aspect",
        abs(aspect - target) <= ASPECT_TOLERANCE,
        f"{aspect:.3f} height to width, target {target} (+-{ASPECT_TOLERANCE})",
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
        report.check(
            "banks stacked",
            lower.xMin() == upper.xMin() and lower.yMax() <= upper.yMin(),
            f"x {microns(block, lower.xMin()):.2f} and {microns(block, upper.xMin()):.2f} um, "
            f"gap {microns(block, upper.yMin() - lower.yMax()):.2f} um",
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


# Placement repair may put buffers or inverter pairs between a flop and the
# next scan input, so the search passes through them.
def next_scan_flop(net):
    pending = [net]
    seen = set()
    while pending:
        net = pending.pop()
        if net is None or net.getName() in seen:
            continue
        seen.add(net.getName())
        for iterm in net.getITerms():
            inst = iterm.getInst()
            master = inst.getMaster().getName()
            pin = iterm.getMTerm().getName()
            if pin == "SI" and master.startswith("SDFH"):
                return inst
            if pin == "A" and master.startswith(("BUF", "INV", "HB")):
                pending.append(inst.findITerm("Y").getNet())
    return None


def follow_chain(start_net, unstitched):
    flops = []
    seen = set()
    net = start_net
    while net is not None:
        flop = next_scan_flop(net)
        if flop is None or flop.getName() in seen:
            break
        flops.append(flop.getName())
        seen.add(flop.getName())
        unstitched.discard(flop.getName())
        net = flop.findITerm("QN").getNet()
    return flops


# Before the clock tree a clock pin reaches its port through clock gates and
# buffers only; scan_en reaches the clock gates through buffers only.
def source_port(net, through):
    seen = set()
    while net is not None and net.getName() not in seen:
        seen.add(net.getName())
        bterms = list(net.getBTerms())
        if bterms:
            return bterms[0].getName()
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if not drivers:
            return None
        inst = drivers[0].getInst()
        pin = through(inst.getMaster().getName())
        if pin is None or inst.findITerm(pin) is None:
            return None
        net = inst.findITerm(pin).getNet()
    return None


def clock_through(master):
    if master.startswith("ICG"):
        return "CLK"
    return "A" if master.startswith(("BUF", "INV", "HB")) else None


def buffer_through(master):
    return "A" if master.startswith(("BUF", "HB")) else None


def check_chains(report, block, settings):
    limit = int(settings["SCAN_CHAIN_LIMIT"])
    scan_flops = {inst.getName() for inst in block.getInsts()
                  if inst.getMaster().getName().startswith("SDFH")}
    unstitched = set(scan_flops)
    ports = sorted((bterm for bterm in block.getBTerms() if bterm.getName().startswith("scan_in[")),
                   key=lambda bterm: int(re.search(r"\[(\d+)\]", bterm.getName()).group(1)))
    chains = [(bterm.getName(), follow_chain(bterm.getNet(), unstitched)) for bterm in ports]
    lengths = [len(flops) for _, flops in chains]
    report.check("chains stitched", bool(ports) and bool(scan_flops) and not unstitched,
                 f"{len(ports)} chains hold {len(scan_flops) - len(unstitched)} of {len(scan_flops)} scan flops")
    report.check("chain length", bool(lengths) and max(lengths) <= limit,
                 f"longest {max(lengths) if lengths else 0}, limit {limit}")

    mixed = []
    clocks = set()
    for name, flops in chains:
        sources = {source_port(block.findInst(flop).findITerm("CLK").getNet(), clock_through)
                   for flop in flops}
        clocks |= sources
        if len(sources) > 1 or None in sources:
            mixed.append(f"{name} ({sorted(str(source) for source in sources)})")
    report.check("chain clocks", not mixed,
                 f"every chain on one clock, {sorted(str(clock) for clock in clocks)} in all" if not mixed
                 else f"{len(mixed)} chains mix or lose clocks, first {mixed[:3]}")

    # The first stage of a synchronizer wrapper must not drive a scan port.
    ends = [f"{name} ends on {flops[-1]}" for name, flops in chains
            if flops and re.search(r"\.sync_stage(\$|$)", flops[-1])]
    report.check("chain ends", not ends,
                 "no chain ends on a synchronizer's first stage" if not ends else "; ".join(ends[:3]))

    gates = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("ICG")]
    loose = [inst.getName() for inst in gates
             if source_port(inst.findITerm("SE").getNet(), buffer_through) != "scan_en"]
    report.check("clock gate test enables", not loose,
                 f"all {len(gates)} on scan_en" if not loose
                 else f"{len(loose)} of {len(gates)} not on scan_en, first {loose[:3]}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--config", required=True)
    parser.add_argument("--db", required=True)
    parser.add_argument("--checks", default="area,macros,pins,layers,chains",
                        help="comma-separated groups; the top has only its chains checked here")
    args = parser.parse_args()
    groups = args.checks.split(",")

    settings = read_settings(args.config)
    database = odb.dbDatabase.create()
    odb.read_db(database, args.db)
    block = database.getChip().getBlock()

    report = Report()
    checks = {
        "area": lambda: check_area(report, block, settings),
        "macros": lambda: check_macros(report, block, settings),
        "pins": lambda: check_pins(report, block),
        "layers": lambda: check_layers(report, block, settings),
        "chains": lambda: check_chains(report, block, settings),
    }
    unknown = [group for group in groups if group not in checks]
    if unknown:
        parser.error(f"unknown check groups {unknown}")
    for group in groups:
        checks[group]()
    print(f"floorplan: {report.passed} passed, {report.failed} failed")
    return 1 if report.failed else 0


sys.exit(main())
