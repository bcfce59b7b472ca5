import argparse
import math
import os
import re
import sys
from collections import defaultdict

import odb

GROUPS = ("record_north", "record_south", "port_results", "xbar_data", "xbar_control",
          "clock", "requests_credits", "other")
HORIZONTAL_LAYERS = ("M2", "M4", "M6")
VERTICAL_LAYERS = ("M3", "M5", "M7")
SAMPLE_STEP_UM = 1.0
PIN_SNAP_UM = 0.2
RECORD_PINS = re.compile(r"^rec_(valid|data|last|empty|port)")
REQUEST_PINS = re.compile(r"^(rq_|rec_credit$)")
SEQUENTIAL = re.compile(r"^(DFF|SDF|ASYNC|ICG|DHL|DLL)")
SCAN_PINS = ("SE", "SI")

REC_NORTH, REC_SOUTH, REQUEST, PORT, XDATA, XCONTROL, SCAN, OTHER = (1 << k for k in range(8))
# Requests, credits and other nets with no end in the crossbar, the record
# buses or the render record pins: the traffic that the revision keeps.
KEPT = "kept"


def fail(message):
    sys.exit(f"east_end_budget: {message}")


def um(block, value):
    return value / block.getDbUnitsPerMicron()


def read_db(path):
    if not os.path.isfile(path):
        fail(f"{path}: no such file")
    db = odb.dbDatabase.create()
    if odb.read_db(db, path) is None or db.getChip() is None:
        fail(f"{path}: no design")
    return db, db.getChip().getBlock()


def data_bit(name):
    name = name.replace("\\", "")
    match = re.match(r"^u_xbar\.g_part\[\d+\]\.entry\[\d+\]\[(\d+)\]", name)
    if match:
        return int(match.group(1)) % 70 - 6
    match = re.match(r"^u_xbar\.g_port\[\d+\]\.skid_(first|second)\[(\d+)\]", name)
    if match:
        return int(match.group(2)) % 66 - 2
    match = re.match(r"^u_xbar\.rd_rec_data\[(\d+)\]", name)
    if match:
        return int(match.group(1)) % 64
    return -1


# FLOORPLAN
class Floorplan:
    def __init__(self, block):
        die = block.getDieArea()
        self.die = (um(block, die.xMin()), um(block, die.yMin()), um(block, die.xMax()), um(block, die.yMax()))
        self.partitions = {}
        for inst in block.getInsts():
            if inst.getMaster().isBlock():
                box = inst.getBBox()
                match = re.search(r"(\d+)$", inst.getName())
                if match is None:
                    fail(f"block {inst.getName()} is not a numbered partition")
                index = int(match.group(1))
                self.partitions[index] = tuple(um(block, v) for v in (box.xMin(), box.yMin(), box.xMax(), box.yMax()))
        if sorted(self.partitions) != list(range(8)):
            fail(f"expected partitions 0 to 7, found {sorted(self.partitions)}")
        self.columns = [(self.partitions[k][0], self.partitions[k][2]) for k in range(4)]
        self.north = (self.partitions[0][1], self.partitions[0][3])
        self.south = (self.partitions[4][1], self.partitions[4][3])
        self.spine = (self.south[1], self.north[0])
        xs = [self.die[0]] + [x for column in self.columns for x in column] + [self.die[2]]
        self.vertical_channels = [(xs[k], xs[k + 1]) for k in range(0, len(xs), 2)]
        self.horizontal_channels = [(self.die[1], self.south[0]), self.spine, (self.north[1], self.die[3])]

    def in_horizontal_channel(self, y):
        return any(low <= y <= high for low, high in self.horizontal_channels)

    def in_vertical_channel(self, x):
        return any(low <= x <= high for low, high in self.vertical_channels)

    def regions(self, window_west):
        column_3, column_4 = self.columns[2], self.columns[3]
        gap_3 = (column_3[1], column_4[0])
        strip = (column_4[1], self.die[2])
        north_channel = (self.north[1], self.die[3])
        south_channel = (self.die[1], self.south[0])
        # Each region is (name, cut direction, cut range, cross range, layers). A
        # vertical cut counts horizontal wires along the region and a horizontal
        # cut vertical ones.
        return [
            ("north channel, column 4", "vertical", column_4, north_channel, HORIZONTAL_LAYERS),
            ("south channel, column 4", "vertical", column_4, south_channel, HORIZONTAL_LAYERS),
            ("gap 3, north", "horizontal", self.north, gap_3, VERTICAL_LAYERS),
            ("gap 3, south", "horizontal", self.south, gap_3, VERTICAL_LAYERS),
            ("east strip, north", "horizontal", self.north, strip, VERTICAL_LAYERS),
            ("east strip, south", "horizontal", self.south, strip, VERTICAL_LAYERS),
            ("M7 over column 3, north", "horizontal", self.north, column_3, ("M7",)),
            ("M7 over column 3, south", "horizontal", self.south, column_3, ("M7",)),
            ("M7 over column 4, north", "horizontal", self.north, column_4, ("M7",)),
            ("M7 over column 4, south", "horizontal", self.south, column_4, ("M7",)),
            ("spine window, along", "vertical", (window_west, column_4[1]), self.spine, HORIZONTAL_LAYERS),
            ("spine window, across", "horizontal", self.spine, (window_west, self.die[2]), VERTICAL_LAYERS),
        ]


# NET GROUPS
# A net is grouped by the registers and pins at the ends of its combinational
# cones, found through every buffer, hold cell and gate.
def endpoint_kind(name, part_row=None, pin=None, direction=None):
    if part_row is not None:
        if direction == "out" and RECORD_PINS.match(pin):
            return REC_NORTH if part_row == "north" else REC_SOUTH
        if REQUEST_PINS.match(pin):
            return REQUEST
        return OTHER
    if name.startswith("rd_req_"):
        return REQUEST
    if name.startswith("rd_rec_"):
        return PORT
    plain = name.replace("\\", "")
    if plain.startswith("u_xbar."):
        return XDATA if data_bit(plain) >= 0 else XCONTROL
    if plain.startswith("u_req_route."):
        return REQUEST
    return OTHER


class Netlist:
    def __init__(self, block):
        self.block = block
        self.nets = [net for net in block.getNets() if net.getSigType() not in ("POWER", "GROUND")]
        self.clock_gate_kind = self.clock_gate_kinds()
        self.source = {}
        self.sink = {}

    def is_sequential(self, inst):
        return bool(SEQUENTIAL.match(inst.getMaster().getName()))

    def clock_gate_kinds(self):
        kinds = {}
        for inst in self.block.getInsts():
            if not inst.getMaster().getName().startswith("ICG"):
                continue
            pending = [inst.findITerm("GCLK").getNet()]
            seen = set()
            kind = 0
            while pending:
                net = pending.pop()
                if net is None or net.getName() in seen:
                    continue
                seen.add(net.getName())
                for pin in net.getITerms():
                    load = pin.getInst()
                    if pin.getIoType() != "INPUT":
                        continue
                    if self.is_sequential(load) and not load.getMaster().getName().startswith("ICG"):
                        kind |= endpoint_kind(load.getName())
                    elif not load.getMaster().isBlock() and not self.is_sequential(load):
                        for output in load.getITerms():
                            if output.isOutputSignal():
                                pending.append(output.getNet())
            kinds[inst.getName()] = kind or OTHER
        return kinds

    def part_row(self, inst):
        index = int(re.search(r"(\d+)$", inst.getName()).group(1))
        return "north" if index < 4 else "south"

    def source_kind(self, net):
        pending = [(net, False)]
        while pending:
            current, expanded = pending.pop()
            name = current.getName()
            if name in self.source and not expanded:
                continue
            kind = 0
            inputs = []
            for bterm in current.getBTerms():
                if bterm.getIoType() == "INPUT":
                    kind |= endpoint_kind(bterm.getName())
            for pin in current.getITerms():
                if not pin.isOutputSignal():
                    continue
                inst = pin.getInst()
                if inst.getMaster().isBlock():
                    kind |= endpoint_kind(None, self.part_row(inst), pin.getMTerm().getName(), "out")
                elif self.is_sequential(inst):
                    kind |= endpoint_kind(inst.getName())
                else:
                    inputs += [p.getNet() for p in inst.getITerms() if p.isInputSignal() and p.getNet() is not None]
            if not expanded:
                waiting = [n for n in inputs if n.getName() not in self.source]
                if waiting:
                    self.source[name] = 0
                    pending.append((current, True))
                    pending += [(n, False) for n in waiting]
                    continue
            for n in inputs:
                kind |= self.source.get(n.getName(), 0)
            self.source[name] = kind
        return self.source[net.getName()]

    def sink_kind(self, net):
        pending = [(net, False)]
        while pending:
            current, expanded = pending.pop()
            name = current.getName()
            if name in self.sink and not expanded:
                continue
            kind = 0
            outputs = []
            for bterm in current.getBTerms():
                if bterm.getIoType() == "OUTPUT":
                    kind |= endpoint_kind(bterm.getName())
            for pin in current.getITerms():
                if not pin.isInputSignal():
                    continue
                inst = pin.getInst()
                mterm = pin.getMTerm().getName()
                if inst.getMaster().isBlock():
                    kind |= endpoint_kind(None, self.part_row(inst), mterm, "in")
                elif inst.getMaster().getName().startswith("ICG"):
                    kind |= self.clock_gate_kind[inst.getName()] if mterm == "ENA" else SCAN
                elif self.is_sequential(inst):
                    kind |= SCAN if mterm in SCAN_PINS else endpoint_kind(inst.getName())
                else:
                    outputs += [p.getNet() for p in inst.getITerms() if p.isOutputSignal() and p.getNet() is not None]
            if not expanded:
                waiting = [n for n in outputs if n.getName() not in self.sink]
                if waiting:
                    self.sink[name] = 0
                    pending.append((current, True))
                    pending += [(n, False) for n in waiting]
                    continue
            for n in outputs:
                kind |= self.sink.get(n.getName(), 0)
            self.sink[name] = kind
        return self.sink[net.getName()]

    def group(self, net):
        if net.getSigType() == "CLOCK":
            return "clock"
        source = self.source_kind(net)
        sink = self.sink_kind(net)
        ends = source | sink
        if source & REC_NORTH and not source & REC_SOUTH:
            return "record_north"
        if source & REC_SOUTH and not source & REC_NORTH:
            return "record_south"
        if source & ~(OTHER | SCAN) == 0 or sink & ~SCAN == 0:
            return "other"
        if ends & PORT:
            return "port_results"
        if ends & REQUEST:
            return "requests_credits"
        if source & XDATA and sink & XDATA:
            return "xbar_data"
        if ends & (XDATA | XCONTROL):
            return "xbar_control"
        return "other"


# PINS AND LEGS
def net_points(block, plan, net):
    points = []
    for pin in net.getITerms():
        inst = pin.getInst()
        if inst.getMaster().isBlock():
            box = pin.getBBox()
            x = um(block, (box.xMin() + box.xMax()) / 2)
            y = um(block, (box.yMin() + box.yMax()) / 2)
            # A partition pin sits on the partition's edge, so it is moved just
            # outside, into the channel that its wire leaves by.
            left, bottom, right, top = plan.partitions[int(re.search(r"(\d+)$", inst.getName()).group(1))]
            distances = {(x, bottom - PIN_SNAP_UM): y - bottom, (x, top + PIN_SNAP_UM): top - y,
                         (left - PIN_SNAP_UM, y): x - left, (right + PIN_SNAP_UM, y): right - x}
            points.append(min(distances, key=distances.get))
        else:
            found, x, y = pin.getAvgXY()
            if not found:
                box = inst.getBBox()
                x, y = (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2
            points.append((um(block, x), um(block, y)))
    for bterm in net.getBTerms():
        box = bterm.getBBox()
        points.append((um(block, (box.xMin() + box.xMax()) / 2), um(block, (box.yMin() + box.yMax()) / 2)))
    return points


def spanning_edges(points):
    if len(points) < 2:
        return []
    inside = [False] * len(points)
    best = [float("inf")] * len(points)
    parent = [0] * len(points)
    best[0] = 0.0
    edges = []
    for _ in range(len(points)):
        k = min((i for i in range(len(points)) if not inside[i]), key=lambda i: best[i])
        inside[k] = True
        if k:
            edges.append((points[parent[k]], points[k]))
        for i in range(len(points)):
            if not inside[i]:
                d = abs(points[i][0] - points[k][0]) + abs(points[i][1] - points[k][1])
                if d < best[i]:
                    best[i] = d
                    parent[i] = k
    return edges


def legs(plan, start, end):
    # Each tree edge is laid as an L. A horizontal leg over a partition row
    # counts three times its length, since it has only the partition's free M6
    # tracks, and a vertical leg over a column once, since it has M7 alone. The
    # cheaper L is taken, and two equal ones share the wire.
    (x1, y1), (x2, y2) = start, end
    options = []
    for corner in ((x2, y1), (x1, y2)):
        horizontal_y = corner[1]
        vertical_x = corner[0]
        width = abs(x2 - x1)
        height = abs(y2 - y1)
        cost = 0.0
        if width and not plan.in_horizontal_channel(horizontal_y):
            cost += 3 * width
        if height and not plan.in_vertical_channel(vertical_x):
            cost += height
        options.append((cost, ("h", horizontal_y, min(x1, x2), max(x1, x2)), ("v", vertical_x, min(y1, y2), max(y1, y2))))
    low = min(option[0] for option in options)
    chosen = [option for option in options if option[0] == low]
    if len(chosen) == 2 and chosen[0][1:] == chosen[1][1:]:
        chosen = chosen[:1]
    weight = 1.0 / len(chosen)
    return [(leg, weight) for option in chosen for leg in option[1:] if leg[3] > leg[2]]


# NETLIST DEMAND
class CutSamples:
    def __init__(self, region):
        self.name, self.cut, self.along, self.across, self.layers = region
        self.count = max(1, int((self.along[1] - self.along[0]) / SAMPLE_STEP_UM))
        self.positions = [self.along[0] + (k + 0.5) * SAMPLE_STEP_UM for k in range(self.count)]
        self.demand = {group: [0.0] * (self.count + 1) for group in GROUPS + (KEPT,)}

    def add(self, leg, weight, group):
        direction, place, low, high = leg
        if (direction == "h") != (self.cut == "vertical"):
            return
        if not self.across[0] <= place < self.across[1]:
            return
        first = max(0, math.floor((low - self.along[0]) / SAMPLE_STEP_UM - 0.5) + 1)
        last = min(self.count - 1, math.ceil((high - self.along[0]) / SAMPLE_STEP_UM - 0.5) - 1)
        if first <= last:
            self.demand[group][first] += weight
            self.demand[group][last + 1] -= weight

    def finish(self):
        for group in self.demand:
            running = 0.0
            values = []
            for k in range(self.count):
                running += self.demand[group][k]
                values.append(running)
            self.demand[group] = values

    def peak(self):
        totals = [sum(self.demand[group][k] for group in GROUPS) for k in range(self.count)]
        k = max(range(self.count), key=lambda i: totals[i])
        return k, totals[k]


# TRACK SUPPLY
def pdn_boxes(block, tech):
    boxes = defaultdict(list)
    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        for swire in net.getSWires():
            for box in swire.getWires():
                if box.isVia():
                    via = box.getTechVia() or box.getBlockVia()
                    x, y = box.getViaXY()
                    for shape in via.getBoxes():
                        layer = shape.getTechLayer()
                        if layer is not None and layer.getType() == "ROUTING":
                            boxes[layer.getName()].append((shape.xMin() + x, shape.yMin() + y, shape.xMax() + x, shape.yMax() + y))
                else:
                    boxes[box.getTechLayer().getName()].append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    if not boxes:
        fail("no power grid shapes in the database")
    return boxes


def through_tracks(block, tech, grid_boxes, layer_name, region):
    # A track counts when no power grid shape, widened by the layer's spacing
    # and half its wire width, touches it anywhere along the region.
    name, cut, along, across, layers = region
    layer = tech.findLayer(layer_name)
    grid = block.findTrackGrid(layer)
    if grid is None:
        fail(f"no track grid on {layer_name}")
    scale = block.getDbUnitsPerMicron()
    margin = layer.getSpacing() + layer.getWidth() / 2
    a0, a1 = (int(round(v * scale)) for v in along)
    c0, c1 = (int(round(v * scale)) for v in across)
    if cut == "vertical":
        tracks = [y for y in grid.getGridY() if c0 <= y < c1]
        blocks = [(b[1] - margin, b[3] + margin) for b in grid_boxes.get(layer_name, []) if b[2] > a0 and b[0] < a1]
    else:
        tracks = [x for x in grid.getGridX() if c0 <= x < c1]
        blocks = [(b[0] - margin, b[2] + margin) for b in grid_boxes.get(layer_name, []) if b[3] > a0 and b[1] < a1]
    free = [t for t in tracks if not any(low < t < high for low, high in blocks)]
    return len(tracks), len(free)


def router_adjustments(path):
    adjustments = {}
    for line in open(path):
        match = re.match(r"^\s*set_global_routing_layer_adjustment\s+(M\d)(?:-(M\d))?\s+([\d.]+)", line)
        if match:
            first = int(match.group(1)[1:])
            last = int(match.group(2)[1:]) if match.group(2) else first
            for level in range(first, last + 1):
                adjustments[f"M{level}"] = float(match.group(3))
    for layer in HORIZONTAL_LAYERS + VERTICAL_LAYERS:
        if layer not in adjustments:
            fail(f"{path}: no layer adjustment for {layer}")
    return adjustments


# GLOBAL ROUTE
def read_guides(path):
    guides = defaultdict(list)
    net = None
    with open(path) as source:
        for number, line in enumerate(source, 1):
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "(":
                continue
            if fields[0] == ")":
                net = None
                continue
            if net is None and len(fields) == 1:
                net = fields[0]
                continue
            if net is not None and len(fields) == 5:
                guides[net].append((int(fields[0]), int(fields[1]), int(fields[2]), int(fields[3]), fields[4]))
                continue
            fail(f"{path}:{number}: line not understood: {line.strip()}")
    if net is not None:
        fail(f"{path}: ends inside the guides of {net}")
    if not guides:
        fail(f"{path}: no route guides")
    return guides


def gcell_index(lines, value):
    low, high = 0, len(lines) - 1
    while high - low > 1:
        middle = (low + high) // 2
        if lines[middle] <= value:
            low = middle
        else:
            high = middle
    return low


def route_at_cut(block, tech, gcells, guides, groups, region, position):
    name, cut, along, across, layers = region
    scale = block.getDbUnitsPerMicron()
    xs, ys = gcells.getGridX(), gcells.getGridY()
    at = int(round(position * scale))
    c0, c1 = (int(round(v * scale)) for v in across)
    result = {}
    for layer_name in layers:
        layer = tech.findLayer(layer_name)
        capacity = usage = 0
        if cut == "vertical":
            i = gcell_index(xs, at)
            for j in range(len(ys) - 1):
                if c0 <= (ys[j] + ys[j + 1]) / 2 < c1:
                    capacity += gcells.getCapacity(layer, i, j)
                    usage += gcells.getUsage(layer, i, j)
        else:
            j = gcell_index(ys, at)
            for i in range(len(xs) - 1):
                if c0 <= (xs[i] + xs[i + 1]) / 2 < c1:
                    capacity += gcells.getCapacity(layer, i, j)
                    usage += gcells.getUsage(layer, i, j)
        wires = defaultdict(int)
        result[layer_name] = [capacity, usage, wires]
    # Guides of one net overlap near its pins, so a wire is one net on one
    # layer in one gcell row or column at the cut.
    for net, boxes in guides.items():
        group = groups.get(net, "unmatched")
        seen = set()
        for x0, y0, x1, y1, layer_name in boxes:
            if layer_name not in result:
                continue
            if cut == "vertical" and x0 < at < x1 and c0 <= (y0 + y1) / 2 < c1:
                seen.add((layer_name, y0))
            elif cut == "horizontal" and y0 < at < y1 and c0 <= (x0 + x1) / 2 < c1:
                seen.add((layer_name, x0))
        for layer_name, _ in seen:
            result[layer_name][2][group] += 1
    return result


def region_overflow(block, tech, gcells, region):
    name, cut, along, across, layers = region
    scale = block.getDbUnitsPerMicron()
    if cut == "vertical":
        x_range, y_range = along, across
    else:
        x_range, y_range = across, along
    xs, ys = gcells.getGridX(), gcells.getGridY()
    columns = [i for i in range(len(xs) - 1) if x_range[0] * scale <= (xs[i] + xs[i + 1]) / 2 < x_range[1] * scale]
    rows = [j for j in range(len(ys) - 1) if y_range[0] * scale <= (ys[j] + ys[j + 1]) / 2 < y_range[1] * scale]
    overflow = {}
    for layer_name in layers:
        layer = tech.findLayer(layer_name)
        overflow[layer_name] = sum(max(0, gcells.getUsage(layer, i, j) - gcells.getCapacity(layer, i, j))
                                   for i in columns for j in rows)
    return overflow


def die_overflow(tech, gcells):
    xs, ys = gcells.getGridX(), gcells.getGridY()
    totals = {}
    for layer_name in HORIZONTAL_LAYERS + VERTICAL_LAYERS:
        layer = tech.findLayer(layer_name)
        totals[layer_name] = sum(max(0, gcells.getUsage(layer, i, j) - gcells.getCapacity(layer, i, j))
                                 for i in range(len(xs) - 1) for j in range(len(ys) - 1))
    return totals


# REVISION
# The revision keeps each row's record path in its own outer channel, the
# fourth column and its half of the east strip, and only the port-wide results
# cross to the ports. Its widths come from the partition's record pins and the
# render port pins. The row select's control is taken as four wires a port
# (partition within the row, valid, FIFO credit), since it has no RTL yet.
ROW_CONTROL_PER_PORT = 4
PLAN_SHARE = 0.75


def revision_widths(block):
    part = next(inst.getMaster() for inst in block.getInsts() if inst.getMaster().isBlock())
    record_bus = sum(1 for term in part.getMTerms() if RECORD_PINS.match(term.getName()))
    record_bus += sum(1 for term in part.getMTerms() if term.getName() == "rec_credit")
    port_pins = sum(1 for bterm in block.getBTerms() if bterm.getName().startswith("rd_rec_"))
    if record_bus != 70 or port_pins % 4:
        fail(f"record bus of {record_bus} wires, {port_pins} render record pins")
    return record_bus, port_pins // 4


def revision_record_path(name, record_bus, port_result):
    # Demand of the record path by variant: results down the strip, or on M7
    # over the fourth column and east through the spine window. The channel
    # over the fourth column carries three buses where it starts and all four
    # east of partition 3's record pins when their buffers lie further east.
    # When the results go down the strip, its east end carries either the
    # results or the buses. A strip half carries from none to all four of its
    # row's buses, as the buffers sit in the channel or in the strip.
    channel = 3 * record_bus
    buses = 4 * record_bus
    results = 4 * port_result
    control = 4 * ROW_CONTROL_PER_PORT
    table = {
        "north channel, column 4": ((max(channel, results), buses), (channel, buses), control),
        "south channel, column 4": ((max(channel, results), buses), (channel, buses), control),
        "gap 3, north": ((0, 0), (0, 0), 0),
        "gap 3, south": ((0, 0), (0, 0), 0),
        "east strip, north": ((results, results + buses), (0, buses), control),
        "east strip, south": ((results, results + buses), (0, buses), control),
        "M7 over column 3, north": ((0, 0), (0, 0), 0),
        "M7 over column 3, south": ((0, 0), (0, 0), 0),
        "M7 over column 4, north": ((0, 0), (results, results), 0),
        "M7 over column 4, south": ((0, 0), (results, results), 0),
        "spine window, along": ((0, 0), (2 * results, 2 * results), 0),
        "spine window, across": ((results, results), (results, results), 0),
    }
    return table[name]


def row_cell_area(block):
    flops = defaultdict(float)
    for inst in block.getInsts():
        match = re.match(r"^u_xbar\.g_part\[(\d)\]\.entry", inst.getName().replace("\\", ""))
        if match:
            master = inst.getMaster()
            row = "north" if int(match.group(1)) < 4 else "south"
            flops[row] += um(block, master.getWidth()) * um(block, master.getHeight())
    return flops


def row_area(block, box):
    area = 0.0
    for row in block.getRows():
        bounds = row.getBBox()
        x0 = max(um(block, bounds.xMin()), box[0])
        x1 = min(um(block, bounds.xMax()), box[2])
        y0 = max(um(block, bounds.yMin()), box[1])
        y1 = min(um(block, bounds.yMax()), box[3])
        if x1 > x0 and y1 > y0:
            area += (x1 - x0) * (y1 - y0)
    return area


# ARRANGEMENT BY ROW
# The specification's record path by row. Register counts come from the
# current netlist where it has the registers, and from the plan otherwise.
BAND_UM = 40.0
CLOCK_ALLOWANCE = 16
ROW_QUEUE_PUSH = 3
PORT_QUEUE_PUSH = 3
FIFO_ENTRIES = 3
ROUTER_REACH_UM = 20.0
PLAN_UTILIZATION = 0.50
RECORD_DATA_PINS = re.compile(r"^rec_(data|empty)")
RECORD_CONTROL_PINS = re.compile(r"^rec_(valid|last|port)")


def bits(count):
    return max(1, math.ceil(math.log2(count)))


def arrangement_widths(block):
    part = next(inst.getMaster() for inst in block.getInsts() if inst.getMaster().isBlock())
    data = sum(1 for term in part.getMTerms() if RECORD_DATA_PINS.match(term.getName()))
    control = sum(1 for term in part.getMTerms() if RECORD_CONTROL_PINS.match(term.getName()))
    results = sorted(bterm.getName() for bterm in block.getBTerms() if bterm.getName().startswith("rd_rec_"))
    entries = set()
    queue = set()
    for inst in block.getInsts():
        name = inst.getName().replace("\\", "")
        match = re.match(r"^u_xbar\.g_part\[0\]\.entry\[(\d+)\]", name)
        if match:
            entries.add(int(match.group(1)))
        match = re.match(r"^u_req_route\.g_port\[0\]\.body\[(\d+)\]", name)
        if match:
            queue.add(int(match.group(1)))
    if data != 65 or control != 4 or len(results) % 4 or not entries or not queue:
        fail(f"record data {data} and control {control} pins, {len(results)} render record pins, "
             f"{len(entries)} buffer entries, {len(queue)} request queue places")
    # A head carries the record data and the arrival's control east and the
    # select's take back west. A port's result is its beat and the FIFO
    # credit back, as many wires as the port has record pins.
    credit = sum(1 for term in part.getMTerms() if term.getName() == "rec_credit")
    return {"head": data + control + 1, "bus": data + control + credit, "result": len(results) // 4,
            "data": data, "entries": len(entries), "outstanding": len(queue) + 1}


def arrangement_flops(widths):
    entries = widths["entries"]
    outstanding = widths["outstanding"]
    beat = widths["result"] - 1                                                 # valid, data, last, empty
    queue = outstanding * 2 + 2 * bits(outstanding) + bits(outstanding + 1)    # two-bit places, pointers, count
    fill = entries + (entries - 1) + 1                                          # filled, shift, pop
    fifo = FIFO_ENTRIES * (beat - 1) + FIFO_ENTRIES + 2 * bits(FIFO_ENTRIES)    # places, valid, pointers
    return {
        "record data of one partition": entries * widths["data"] + fill,
        "fill and port state of one partition": entries * 5 + fill + 5,        # port and last a place, front copies
        "partition queue of one port and row": queue + 4 + bits(FIFO_ENTRIES + 1),  # pull select, FIFO credits
        "row result register of one port": beat,
        "output logic of one port": 2 * fifo + beat + queue + 3,                # row FIFOs, output, row order, flags
        "request port register of one port": 1 + 10 + 1 + bits(outstanding + 1),  # valid, tile, ready, count
    }


def cell_areas(block):
    # Mean flop area and the area of logic per flop area over the top's own
    # cells, without buffers, inverters, hold cells, clock gates, taps and fill.
    flop = logic = 0.0
    flops = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            continue
        name = master.getName()
        area = um(block, master.getWidth()) * um(block, master.getHeight())
        if re.match(r"^(DFF|SDF|ASYNC|DHL|DLL)", name):
            flop += area
            flops += 1
        elif not re.match(r"^(BUF|HB|INV|ICG|FILLER|DECAP|TAPCELL)", name):
            logic += area
    if not flops:
        fail("no flops in the top database")
    return flop / flops, logic / flop


def select_area(db, block, widths):
    # Four one-hot 4-to-1 selects a row, two AO22 and an OR2 per result bit.
    cells = {}
    for name in ("AO22x1_ASAP7_75t_R", "OR2x2_ASAP7_75t_R"):
        master = db.findMaster(name)
        if master is None:
            fail(f"no master {name}")
        cells[name] = um(block, master.getWidth()) * um(block, master.getHeight())
    return 4 * (widths["result"] - 1) * (2 * cells["AO22x1_ASAP7_75t_R"] + cells["OR2x2_ASAP7_75t_R"])


def partition_shapes(block, layer_name):
    boxes = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if not master.isBlock():
            continue
        transform = inst.getTransform()
        shapes = list(master.getObstructions())
        shapes += [box for term in master.getMTerms() for pin in term.getMPins() for box in pin.getGeometry()]
        for box in shapes:
            layer = box.getTechLayer()
            if layer is None or layer.getName() != layer_name:
                continue
            low = odb.Point(box.xMin(), box.yMin())
            high = odb.Point(box.xMax(), box.yMax())
            transform.apply(low)
            transform.apply(high)
            boxes.append((min(low.x(), high.x()), min(low.y(), high.y()), max(low.x(), high.x()), max(low.y(), high.y())))
    if not boxes:
        fail(f"no partition shapes on {layer_name}")
    return boxes


def arrangement_regions(plan):
    column_3, column_4 = plan.columns[2], plan.columns[3]
    north_channel = (plan.north[1], plan.die[3])
    south_channel = (plan.die[1], plan.south[0])
    return [
        ("north channel, column 3", "vertical", column_3, north_channel, HORIZONTAL_LAYERS),
        ("south channel, column 3", "vertical", column_3, south_channel, HORIZONTAL_LAYERS),
        ("M6 over column 4, north band", "vertical", column_4, (plan.north[1] - BAND_UM, plan.north[1]), ("M6",)),
        ("M6 over column 4, south band", "vertical", column_4, (plan.south[0], plan.south[0] + BAND_UM), ("M6",)),
        ("spine, column 3", "vertical", column_3, plan.spine, HORIZONTAL_LAYERS),
        ("spine, column 4", "vertical", column_4, plan.spine, HORIZONTAL_LAYERS),
    ]


def arrangement_record_path(name, widths, band):
    # Record path at each region's busiest planned cut, by row. With the band,
    # ports 0 and 1 take the outer channel and ports 2 and 3 the band. Without
    # it, ports 0 to 2 take the channel and port 3 goes down M7 to the spine.
    # The router's pushes to a row's partition queues, and to the row-order
    # queues of two ports, run up or down gap 2 and along that row's channel.
    head, bus, result = widths["head"], widths["bus"], widths["result"]
    pushes = 4 * ROW_QUEUE_PUSH + 2 * PORT_QUEUE_PUSH
    channel_ports = 2 if band else 3
    spine_ports = 0 if band else 1
    band_ports = 4 - channel_ports - spine_ports
    key = re.sub(r"(north|south) ", "", re.sub(r", (north|south)( band)?$", "", name))
    table = {
        "channel, column 3": 2 * head + bus + pushes,
        "channel, column 4": max(3 * head, head + channel_ports * result) + 2 * PORT_QUEUE_PUSH,
        "gap 3": bus + head,
        "east strip": 4 * result + 2 * PORT_QUEUE_PUSH,
        "M7 over column 3": 0,
        "M7 over column 4": (band_ports + spine_ports) * result,
        "M6 over column 4": band_ports * result,
        "spine, column 3": 0,
        "spine, column 4": 2 * spine_ports * result,
        "spine window, along": 2 * spine_ports * result,
        "spine window, across": 4 * result,
    }
    if key not in table:
        fail(f"no planned record path for {name}")
    return table[key]


def clock_allowance(name):
    return 0 if name.startswith(("M7 over", "M6 over")) else CLOCK_ALLOWANCE


def box_far(a, b):
    return max(abs(a[2] - b[0]), abs(b[2] - a[0])) + max(abs(a[3] - b[1]), abs(b[3] - a[1]))


def points_far(points, box):
    return max(max(abs(x - box[0]), abs(x - box[2])) + max(abs(y - box[1]), abs(y - box[3])) for x, y in points)


def grow_west(block, east, y0, y1, area):
    # West edge of a box that ends at EAST and holds AREA at the plan's
    # utilization, in steps of one site.
    west = east
    while row_area(block, (west, y0, east, y1)) < area / PLAN_UTILIZATION:
        west -= 0.054
        if west < 0:
            fail(f"no room west of {east:.2f} um for {area:.0f} um2")
    return west


def grow_down(block, x0, x1, top, area):
    bottom = top
    while row_area(block, (x0, bottom, x1, top)) < area / PLAN_UTILIZATION:
        bottom -= 0.27
        if bottom < 0:
            fail(f"no room below {top:.2f} um for {area:.0f} um2")
    return bottom


def arrangement_boxes(block, plan, areas, window_west):
    # Placement regions of the north row, with the south row mirrored about
    # the spine. Partition 1's record data ends at the third column's east
    # edge and partition 0's west of it, so that both stay as close to the row
    # select as the rows allow. Partition 2's record data and the partition
    # queues fill the north end of gap 3.
    gap_2 = (plan.columns[1][1], plan.columns[2][0])
    gap_3 = (plan.columns[2][1], plan.columns[3][0])
    column_4 = plan.columns[3]
    strip = (column_4[1], plan.die[2])
    top = plan.die[3]
    channel = plan.north[1]
    boxes = {}
    west_1 = grow_west(block, gap_3[0], channel, top, areas["record data"])
    boxes["record data 1"] = (west_1, channel, gap_3[0], top)
    boxes["record data 0"] = (grow_west(block, west_1, channel, top, areas["record data"]), channel, west_1, top)
    bottom = grow_down(block, gap_3[0], gap_3[1], top, areas["record data"] + areas["partition queues"])
    boxes["record data 2"] = (gap_3[0], bottom, gap_3[1], top)
    boxes["row select"] = (column_4[0], channel, column_4[1], top)
    bottom = grow_down(block, strip[0], strip[1], top, areas["row result registers"])
    boxes["row result register"] = (strip[0], bottom, strip[1], top)
    boxes["port logic"] = (strip[0], plan.die[3] - bottom, strip[1], bottom)
    boxes["spine window"] = (window_west, plan.spine[0], column_4[1], plan.spine[1])
    boxes["port register"] = (strip[0], plan.spine[0], strip[1], plan.spine[1])
    boxes["router"] = (gap_2[0], plan.spine[0] - ROUTER_REACH_UM, gap_2[1], plan.spine[1])
    return boxes


def mirror(plan, box):
    return (box[0], plan.die[3] - box[3], box[2], plan.die[3] - box[1])


def instance_pins(block, index, pattern):
    inst = block.findInst(f"u_part_{index}")
    if inst is None:
        fail(f"no instance u_part_{index}")
    points = []
    for pin in inst.getITerms():
        if re.match(pattern, pin.getMTerm().getName()):
            box = pin.getBBox()
            points.append((um(block, (box.xMin() + box.xMax()) / 2), um(block, (box.yMin() + box.yMax()) / 2)))
    if not points:
        fail(f"no pin of u_part_{index} matches {pattern}")
    return points


def top_pins(block, pattern):
    points = []
    for bterm in block.getBTerms():
        if re.match(pattern, bterm.getName()):
            box = bterm.getBBox()
            points.append((um(block, (box.xMin() + box.xMax()) / 2), um(block, (box.yMin() + box.yMax()) / 2)))
    if not points:
        fail(f"no top pin matches {pattern}")
    return points


def arrangement_report(db, block, tech, plan, regions, samples, grid_boxes, band_boxes, adjustments, window_west):
    widths = arrangement_widths(block)
    flops = arrangement_flops(widths)
    flop_area, logic_ratio = cell_areas(block)
    area_of = {name: count * flop_area * (1 + logic_ratio) for name, count in flops.items()}
    selects = select_area(db, block, widths)
    print()
    print("Record path by row (specification's revision)")
    print(f"  widths: head {widths['head']}, bus {widths['bus']}, port result {widths['result']} wires; "
          f"{widths['entries']} buffer entries, {widths['outstanding']} requests outstanding a port")
    print(f"  mean flop area {flop_area:.4f} um2, logic {logic_ratio:.2f} um2 a um2 of flops")
    for name, count in flops.items():
        print(f"  {name}: {count} flops, {area_of[name]:.1f} um2")
    print(f"  four row selects: {selects:.1f} um2")

    # WIRES
    # A region that is over 75% with the kept traffic and the clock alone is
    # listed apart, since the record path does not cause it.
    print()
    print(f"  {'region':<30} {'supply':>6} {'record':>6} {'kept':>6} {'clock':>5} {'total':>5} {'share':>5}"
          f"  {'no record':>9}  {'without band':>12}")
    failing = []
    without = []
    other = []
    figures = {}
    for region, sample in zip(regions, samples):
        name, cut, along, across, layers = region
        shapes = band_boxes if name.startswith("M6 over") else grid_boxes
        adjusted = sum(through_tracks(block, tech, shapes, layer, region)[1] * (1 - adjustments[layer])
                       for layer in layers)
        carried = max(sample.demand[KEPT])
        clock = clock_allowance(name)
        path = arrangement_record_path(name, widths, True)
        total = path + carried + clock
        alone = arrangement_record_path(name, widths, False) + carried + clock
        limit = PLAN_SHARE * adjusted
        figures[name] = (adjusted, carried + clock)
        if carried + clock > limit:
            peak = sample.positions[sample.demand[KEPT].index(carried)]
            other.append(f"{name} (kept {carried:.0f} at {'x' if cut == 'vertical' else 'y'} = {peak:.1f} um)")
        elif total > limit:
            failing.append(name)
        if alone > limit and carried + clock <= limit:
            without.append(name)
        print(f"  {name:<30} {adjusted:6.0f} {path:6d} {carried:6.1f} {clock:5d} {total:5.0f} "
              f"{100 * total / adjusted:4.0f}%  {100 * (carried + clock) / adjusted:8.0f}%  "
              f"{alone:5.0f} {100 * alone / adjusted:4.0f}%")
    print("  with the band: the record path " + ("closes at 75% in every region" if not failing
                                                  else "does not close at 75% in " + ", ".join(failing)))
    print("  without the band: the record path " + ("closes at 75% in every region" if not without
                                                     else "does not close at 75% in " + ", ".join(without)))
    if other:
        print("  above 75% without the record path: " + ", ".join(other))

    # WITHOUT THE BAND
    # The other ways east for the fourth partition's records and the row's
    # results when the band is not used, at the same cuts.
    head, bus, result = widths["head"], widths["bus"], widths["result"]
    for row in ("north", "south"):
        supply, base = figures[f"{row} channel, column 4"]
        two = head + 2 * result + 2 * PORT_QUEUE_PUSH + base
        east = 4 * bus + 2 * PORT_QUEUE_PUSH + base
        print(f"  without the band, {row} channel over column 4: two ports' results and partition 3's head "
              f"{two:.0f} ({100 * two / supply:.0f}%); the row select east of partition 3's record pins, four "
              f"buses at the east end {east:.0f} ({100 * east / supply:.0f}%)")
    supply, base = figures["spine window, along"]
    window = 4 * result + base
    print(f"  without the band, spine window along: two ports' results of both rows {window:.0f} "
          f"({100 * window / supply:.0f}%)")

    # AREA
    areas = {"record data": area_of["record data of one partition"],
             "partition queues": 4 * area_of["partition queue of one port and row"],
             "row result registers": 4 * area_of["row result register of one port"]}
    boxes = arrangement_boxes(block, plan, areas, window_west)
    contents = [
        ("record data of partition 0", [boxes["record data 0"]], area_of["record data of one partition"]),
        ("record data of partition 1", [boxes["record data 1"]], area_of["record data of one partition"]),
        ("record data of partition 2, partition queues", [boxes["record data 2"]], areas["record data"] + areas["partition queues"]),
        ("row select, fill state, record data of partition 3", [boxes["row select"]],
         area_of["record data of one partition"] + 4 * area_of["fill and port state of one partition"] + selects),
        ("row result registers", [boxes["row result register"]], 4 * area_of["row result register of one port"]),
        ("output logic and request registers of four ports", [boxes["port logic"], boxes["spine window"]],
         4 * area_of["output logic of one port"] + 4 * area_of["request port register of one port"]),
    ]
    first_pin = min(x for x, _ in instance_pins(block, 3, r"^rec_"))
    spine_rows = row_area(block, (first_pin, plan.spine[0], plan.columns[3][1], plan.spine[1]))
    print(f"  without the band, record data of partitions 3 and 7 in the spine east of x {first_pin:.2f}: "
          f"{2 * area_of['record data of one partition']:.0f} um2 of cells in {spine_rows:.0f} um2 of rows")

    print()
    print("  placement regions, north row (the south row mirrors them; the port logic serves both)")
    for label, region_boxes, area in contents:
        rows = sum(row_area(block, box) for box in region_boxes)
        share = area / rows
        print(f"  {label}: " + " and ".join(f"x {b[0]:.2f}-{b[2]:.2f}, y {b[1]:.2f}-{b[3]:.2f}" for b in region_boxes)
              + f"; cells {area:.0f} um2 in {rows:.0f} um2 of rows, {100 * share:.0f}%"
              + ("" if share <= PLAN_UTILIZATION + 0.005 else f", above the plan's {PLAN_UTILIZATION:.0%}"))

    # STAGE HOPS
    print()
    print("  stage hops, longest Manhattan length in um (register regions as planned)")
    request_pins = top_pins(block, r"^rd_req_tile\[")
    for index in (0, 4):
        south = index >= 4
        box = {key: (mirror(plan, value) if south and key.startswith(("record data", "row")) else value)
               for key, value in boxes.items()}
        data = box[f"record data {index % 4}"]
        rq = instance_pins(block, index, r"^rq_tile\[")
        rec = instance_pins(block, index, r"^rec_data\[")
        credit = instance_pins(block, index, r"^rec_credit$")
        request_credit = instance_pins(block, index, r"^rq_credit$")
        hops = [
            ("0", "render request pins to port register", points_far(request_pins, box["port register"])),
            ("1", "port register to router queue head", box_far(box["port register"], box["router"])),
            ("2", "queue head, band lookup, arbitration to dispatch register",
             box["router"][2] - box["router"][0] + box["router"][3] - box["router"][1]),
            ("3", "dispatch register to partition request pins", points_far(rq, box["router"])),
            ("8", "partition record pins to record data", points_far(rec, data)),
            ("8", "partition record pins to fill and port state", points_far(rec, box["row select"])),
            ("9", "record data to row select", box_far(data, box["row select"])),
            ("9", "row select to row result register", box_far(box["row select"], box["row result register"])),
            ("10", "row result register to port output register", box_far(box["row result register"], box["port logic"])),
            ("11", "port output register to render record pins", plan.die[2] - plan.columns[3][1]),
            ("loop", "record credit from record data to partition pin", points_far(credit, data)),
            ("loop", "request credit from partition pin to router", points_far(request_credit, box["router"])),
        ]
        print(f"  partition {index}")
        for edge, label, length in hops:
            print(f"    {edge:>4}  {label:<58} {length:7.1f}")


def main():
    parser = argparse.ArgumentParser(description="Wire budget of the top's east end against the global route")
    parser.add_argument("--db", required=True, help="final top database (6_final.odb)")
    parser.add_argument("--grt-db", required=True, help="database after global route (5_1_grt.odb)")
    parser.add_argument("--guides", required=True, help="route guides of that global route")
    parser.add_argument("--fastroute", required=True, help="flow script with the router's layer adjustments")
    parser.add_argument("--window-west", type=float, default=437.0, help="west edge of the spine window in um")
    parser.add_argument("--arrangement", action="store_true",
                        help="also budget the specification's record path by row")
    args = parser.parse_args()

    adjustments = router_adjustments(args.fastroute)
    db, block = read_db(args.db)
    tech = db.getTech()
    plan = Floorplan(block)
    base_regions = plan.regions(args.window_west)
    regions = base_regions + (arrangement_regions(plan) if args.arrangement else [])
    print(f"Die {plan.die[2]:.3f} x {plan.die[3]:.3f} um, columns "
          + ", ".join(f"{a:.3f}-{b:.3f}" for a, b in plan.columns)
          + f", rows south {plan.south[0]:.2f}-{plan.south[1]:.2f} north {plan.north[0]:.2f}-{plan.north[1]:.2f} um")

    # NETLIST
    netlist = Netlist(block)
    samples = [CutSamples(region) for region in regions]
    groups = {}
    group_nets = defaultdict(int)
    for net in netlist.nets:
        group = netlist.group(net)
        groups[net.getName()] = group
        group_nets[group] += 1
        ends = netlist.source_kind(net) | netlist.sink_kind(net) if group in ("requests_credits", "other") else 0
        kept = group in ("requests_credits", "other") and not ends & (REC_NORTH | REC_SOUTH | PORT | XDATA | XCONTROL)
        for start, end in spanning_edges(net_points(block, plan, net)):
            for leg, weight in legs(plan, start, end):
                for sample in samples:
                    sample.add(leg, weight, group)
                    if kept:
                        sample.add(leg, weight, KEPT)
    for sample in samples:
        sample.finish()
    print("Nets by group: " + ", ".join(f"{group} {group_nets[group]}" for group in GROUPS))

    # SUPPLY
    # Over a partition the free tracks are those that neither the top grid
    # nor the partition's own shapes touch.
    grid_boxes = pdn_boxes(block, tech)
    band_boxes = dict(grid_boxes)
    if args.arrangement:
        band_boxes["M6"] = grid_boxes.get("M6", []) + partition_shapes(block, "M6")

    # GLOBAL ROUTE
    grt_db, grt_block = read_db(args.grt_db)
    gcells = grt_block.getGCellGrid()
    if gcells is None:
        fail(f"{args.grt_db}: no global routing grid")
    grt_tech = grt_db.getTech()
    grt_netlist = Netlist(grt_block)
    grt_groups = {net.getName(): grt_netlist.group(net) for net in grt_netlist.nets}
    guides = read_guides(args.guides)
    unmatched = sum(1 for net in guides if net not in grt_groups)
    totals = die_overflow(grt_tech, gcells)
    print("Global route overflow over the die: " + ", ".join(f"{layer} {totals[layer]}" for layer in totals)
          + f", total {sum(totals.values())}; {len(guides)} guided nets, {unmatched} not in the database")

    record_bus, port_result = revision_widths(block)
    print(f"Record bus {record_bus} wires a partition, port-wide result {port_result} wires a port")

    # M7 OVERFLOW BESIDE GAP 3
    gap_3 = (plan.columns[2][1], plan.columns[3][0])
    reach = 30.0
    bands = [("column 3 west of the reach", plan.columns[2][0], gap_3[0] - reach),
             ("column 3 within the reach", gap_3[0] - reach, gap_3[0]), ("gap 3", gap_3[0], gap_3[1]),
             ("column 4 within the reach", gap_3[1], gap_3[1] + reach),
             ("column 4 east of the reach", gap_3[1] + reach, plan.columns[3][1]),
             ("east strip", plan.columns[3][1], plan.die[2])]
    parts = []
    for label, x0, x1 in bands:
        band = (label, "horizontal", (plan.die[1], plan.die[3]), (x0, x1), ("M7",))
        parts.append(f"{label} {region_overflow(grt_block, grt_tech, gcells, band)['M7']:.0f}")
    print(f"M7 overflow by band ({reach:.0f} um reach from gap 3): " + ", ".join(parts))

    rows = row_cell_area(block)
    strip = (plan.columns[3][1], plan.die[2])
    middle = (plan.spine[0] + plan.spine[1]) / 2
    for label, channel, half in (("north", (plan.north[1], plan.die[3]), (middle, plan.die[3])),
                                 ("south", (plan.die[1], plan.south[0]), (plan.die[1], middle))):
        channel_area = row_area(block, (plan.columns[3][0], channel[0], plan.columns[3][1], channel[1]))
        half_area = row_area(block, (strip[0], half[0], strip[1], half[1]))
        print(f"Row {label}: record buffer registers {rows[label]:.0f} um2; rows over column 4's channel "
              f"{channel_area:.0f} um2, in the strip half {half_area:.0f} um2")

    for region, sample in zip(regions, samples):
        name, cut, along, across, layers = region
        k, total = sample.peak()
        position = sample.positions[k]
        print()
        print(f"{name}: {cut} cut at {'x' if cut == 'vertical' else 'y'} = {position:.1f} um "
              f"(peak of {sample.count} cuts), across {across[0]:.2f} to {across[1]:.2f} um")
        print("  netlist demand " + ", ".join(f"{group} {sample.demand[group][k]:.1f}" for group in GROUPS)
              + f", total {total:.1f}")
        route = route_at_cut(grt_block, grt_tech, gcells, guides, grt_groups, region, position)
        overflow = region_overflow(grt_block, grt_tech, gcells, region)
        after_grid = adjusted = 0.0
        shapes = band_boxes if name.startswith("M6 over") else grid_boxes
        for layer_name in layers:
            tracks, free = through_tracks(block, tech, shapes, layer_name, region)
            after_grid += free
            adjusted += free * (1 - adjustments[layer_name])
            capacity, usage, wires = route[layer_name]
            print(f"  {layer_name}: tracks {tracks}, after grid {free}, after router adjustment "
                  f"{free * (1 - adjustments[layer_name]):.0f}; global route at the cut: capacity {capacity:.0f}, "
                  f"usage {usage:.0f}, wires {sum(wires.values())} ("
                  + ", ".join(f"{group} {wires[group]}" for group in GROUPS + ("unmatched",) if wires[group])
                  + f"); region overflow {overflow[layer_name]:.0f}")
        print(f"  supply: after grid {after_grid:.0f}, after router adjustment {adjusted:.0f}; "
              f"netlist demand is {100 * total / adjusted:.0f}% of the adjusted supply")

        carried = ("clock", "requests_credits", "other")
        totals = [sum(sample.demand[group][i] for group in carried) for i in range(sample.count)]
        i = max(range(sample.count), key=lambda j: totals[j])
        print(f"  without the crossbar: peak {totals[i]:.1f} at {sample.positions[i]:.1f} um ("
              + ", ".join(f"{group} {sample.demand[group][i]:.1f}" for group in carried) + ")")
        if region not in base_regions:
            continue
        strip_path, turn_path, control = revision_record_path(name, record_bus, port_result)
        unclocked = max(sample.demand["requests_credits"][j] + sample.demand["other"][j] for j in range(sample.count))
        for label, (low, high) in (("results down the strip", strip_path), ("results on M7 and through the window", turn_path)):
            least = low + control + totals[i]
            most = high + control + totals[i]
            verdict = "closes" if most <= PLAN_SHARE * adjusted else \
                "closes above the plan's 75%" if most <= adjusted else "does not close"
            print(f"  revision, {label}: record path {low}" + (f" to {high}" if high != low else "")
                  + f", row control {control}, total {least:.0f}" + (f" to {most:.0f}" if high != low else "")
                  + f", {100 * most / adjusted:.0f}% of the adjusted supply, {verdict}; with no clock wires "
                  + f"{low + control + unclocked:.0f}" + (f" to {high + control + unclocked:.0f}" if high != low else "")
                  + f", {100 * (low + control + unclocked) / adjusted:.0f}"
                  + (f" to {100 * (high + control + unclocked) / adjusted:.0f}" if high != low else "") + "%")


    if args.arrangement:
        arrangement_report(db, block, tech, plan, regions, samples, grid_boxes, band_boxes, adjustments,
                           args.window_west)


if __name__ == "__main__":
    main()
