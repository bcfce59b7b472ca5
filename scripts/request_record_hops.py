import argparse
import os
import re
import statistics
import sys

import odb

SEQUENTIAL = re.compile(r"^(DFF|SDF)")


def fail(message):
    sys.exit(f"request_record_hops: {message}")


def read_block(path):
    if not os.path.isfile(path):
        fail(f"{path}: no such file")
    db = odb.dbDatabase.create()
    if odb.read_db(db, path) is None or db.getChip() is None:
        fail(f"{path}: no design")
    return db.getChip().getBlock()


def centre(box, scale):
    return ((box.xMin() + box.xMax()) / 2 / scale, (box.yMin() + box.yMax()) / 2 / scale)


def registers(block, pattern):
    # Register name to centre in um, keyed by the bus index that the pattern
    # captures (or by the whole name).
    scale = block.getDbUnitsPerMicron()
    found = {}
    for inst in block.getInsts():
        if not SEQUENTIAL.match(inst.getMaster().getName()):
            continue
        match = re.match(pattern, inst.getName().replace("\\", ""))
        if match:
            key = match.group(1) if match.groups() else inst.getName()
            found.setdefault(key, []).append(centre(inst.getBBox(), scale))
    if not found:
        fail(f"no register matches {pattern}")
    return found


def top_pins(block, pattern):
    scale = block.getDbUnitsPerMicron()
    found = {}
    for bterm in block.getBTerms():
        match = re.match(pattern, bterm.getName())
        if match:
            found.setdefault(match.group(1), []).append(centre(bterm.getBBox(), scale))
    if not found:
        fail(f"no top pin matches {pattern}")
    return found


def partition_pins(block, instance, pattern):
    scale = block.getDbUnitsPerMicron()
    inst = block.findInst(instance)
    if inst is None:
        fail(f"no instance {instance}")
    found = {}
    for pin in inst.getITerms():
        match = re.match(pattern, pin.getMTerm().getName())
        if match:
            found.setdefault(match.group(1), []).append(centre(pin.getBBox(), scale))
    if not found:
        fail(f"no pin of {instance} matches {pattern}")
    return found


def macro_pins(block, pattern):
    scale = block.getDbUnitsPerMicron()
    found = {}
    for inst in block.getInsts():
        if inst.getMaster().getType() != "BLOCK":
            continue
        for pin in inst.getITerms():
            match = re.match(pattern, pin.getMTerm().getName())
            if match:
                found.setdefault(match.group(1), []).append(centre(pin.getBBox(), scale))
    if not found:
        fail(f"no macro pin matches {pattern}")
    return found


def placed_in_top(top, instance, points):
    # Partition coordinates to top coordinates through the instance's
    # orientation and origin.
    inst = top.findInst(instance)
    scale = top.getDbUnitsPerMicron()
    transform = inst.getTransform()
    placed = {}
    for key, spots in points.items():
        placed[key] = []
        for x, y in spots:
            point = odb.Point(int(round(x * scale)), int(round(y * scale)))
            transform.apply(point)
            placed[key].append((point.x() / scale, point.y() / scale))
    return placed


def hop(launch, capture, matched):
    # Manhattan lengths from each launch to each capture: bit to bit where the
    # keys pair up, every pair otherwise.
    lengths = []
    for key, starts in launch.items():
        ends = capture.get(key, []) if matched else [e for spots in capture.values() for e in spots]
        for x1, y1 in starts:
            for x2, y2 in ends:
                lengths.append(abs(x1 - x2) + abs(y1 - y2))
    if not lengths:
        fail("a hop has no launch and capture pairs")
    return max(lengths), statistics.median(lengths)


def box_reach(points, box):
    # Shortest and longest Manhattan length from any of the points to a box.
    near = far = None
    for spots in points.values():
        for x, y in spots:
            dx = max(box[0] - x, 0, x - box[2])
            dy = max(box[1] - y, 0, y - box[3])
            reach = max(abs(x - box[0]), abs(x - box[2])) + max(abs(y - box[1]), abs(y - box[3]))
            near = dx + dy if near is None else min(near, dx + dy)
            far = reach if far is None else max(far, reach)
    return near, far


def layout(block):
    scale = block.getDbUnitsPerMicron()
    boxes = {}
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            box = inst.getBBox()
            index = int(re.search(r"(\d+)$", inst.getName()).group(1))
            boxes[index] = tuple(v / scale for v in (box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    die = block.getDieArea()
    return boxes, (die.xMax() / scale, die.yMax() / scale)


def longest_of(hops):
    return max(h[0] for h in hops), max(h[1] for h in hops)


def main():
    parser = argparse.ArgumentParser(description="Register hops on the request and record paths")
    parser.add_argument("--top", required=True, help="final top database")
    parser.add_argument("--partition", required=True, help="final partition database")
    parser.add_argument("--partitions", type=int, nargs="+", default=[0, 4])
    args = parser.parse_args()

    top = read_block(args.top)
    part = read_block(args.partition)

    # PARTITION STAGES
    # Every copy has the same layout, so these hops are measured once.
    request_in = registers(part, r"^rq_tile_q\[(\d+)\]")
    lookup = registers(part, r"^u_drain\.look_(?:tile|page|count|port|parity|valid|zero|single)")
    address = registers(part, r"^u_drain\.(?:read_addr\[\d+\]|a_valid|bank_read|pool_read)")
    sram_address = macro_pins(part, r"^(addr_in)\[\d+\]")
    sram_data = macro_pins(part, r"^(rd_out)\[\d+\]")
    output = registers(part, r"^u_drain\.rec_data\[(\d+)\]")
    inside = [
        ("4", "request input register to lookup register", hop(request_in, lookup, False)),
        ("5", "lookup register to SRAM address register", hop(lookup, address, False)),
        ("6", "SRAM address register to macro address pins", hop(address, sram_address, False)),
        ("7", "macro read data pins to record output register", hop(sram_data, output, False)),
    ]

    stages = {}
    for index in args.partitions:
        instance = f"u_part_{index}"
        rows = []

        # REQUEST PATH
        request_pins = top_pins(top, r"^rd_req_tile\[(\d+)\]")
        ports = sorted(registers(top, r"^u_req_route\.g_port\[(\d)\]\.in_tile"))
        port_register = {q: registers(top, rf"^u_req_route\.g_port\[{q}\]\.in_tile\[(\d+)\]") for q in ports}
        head = {q: registers(top, rf"^u_req_route\.g_port\[{q}\]\.tile\[(\d+)\]") for q in ports}
        dispatch = registers(top, rf"^u_req_route\.g_part\[{index}\]\.request_tile\[(\d+)\]")
        pin_rq = partition_pins(top, instance, r"^rq_tile\[(\d+)\]")
        request_in_top = placed_in_top(top, instance, request_in)

        port_hops = []
        for q in ports:
            pins = {str(int(k) - 10 * int(q)): v for k, v in request_pins.items() if int(k) // 10 == int(q)}
            port_hops.append(hop(pins, port_register[q], True))
        rows.append(("0", "render request pins to port register", *longest_of(port_hops)))
        rows.append(("1", "port register to request queue head",
                     *longest_of([hop(port_register[q], head[q], True) for q in ports])))
        rows.append(("2", "queue head and band lookup to dispatch register",
                     *longest_of([hop(head[q], dispatch, False) for q in ports])))
        to_pin = hop(dispatch, pin_rq, True)
        pin_in = hop(pin_rq, request_in_top, True)
        rows.append(("3", "dispatch register to partition request pins", *to_pin))
        rows.append(("3", "partition request pins to request input register", *pin_in))
        for edge, label, (longest, median) in inside:
            rows.append((edge, label, longest, median))

        # RECORD PATH
        output_top = placed_in_top(top, instance, output)
        pin_rec = partition_pins(top, instance, r"^rec_data\[(\d+)\]")
        entries = registers(top, rf"^u_xbar\.g_part\[{index}\]\.entry\[\d+\]\[(\d+)\]")
        entries = {str(int(key) - 6): spots for key, spots in entries.items() if 6 <= int(key) < 70}
        heads = registers(top, rf"^u_xbar\.g_part\[{index}\]\.entry\[[01]\]\[(\d+)\]")
        heads = {str(int(key) - 6): spots for key, spots in heads.items() if 6 <= int(key) < 70}
        result_registers = registers(top, r"^u_xbar\.rd_rec_data\[(\d+)\]")
        result = {str(b): [spot for key, spots in result_registers.items() if int(key) % 64 == b for spot in spots]
                  for b in range(64)}
        result_pins = top_pins(top, r"^rd_rec_data\[(\d+)\]")
        rows.append(("8", "record output register to partition record pins", *hop(output_top, pin_rec, True)))
        rows.append(("8", "partition record pins to crossbar buffer entries", *hop(pin_rec, entries, True)))
        rows.append(("9", "buffer head entries to port output register", *hop(heads, result, True)))
        rows.append(("10", "port output register to render record pins", *hop(result_registers, result_pins, True)))

        # CREDIT LOOPS
        pop = registers(top, rf"^u_xbar\.g_part\[{index}\]\.(pop_pending)")
        credit_pin = partition_pins(top, instance, r"^(rec_credit)$")
        credit_in = placed_in_top(top, instance, registers(part, r"^(rec_credit)_q"))
        rows.append(("loop", "record credit: crossbar pop to partition pin", *hop(pop, credit_pin, False)))
        rows.append(("loop", "record credit: partition pin to its register", *hop(credit_pin, credit_in, False)))
        request_credit = placed_in_top(top, instance, registers(part, r"^(rq_credit)\$"))
        request_credit_pin = partition_pins(top, instance, r"^(rq_credit)$")
        credit_return = registers(top, rf"^u_req_route\.g_part\[{index}\]\.(credit_return)")
        rows.append(("loop", "request credit: partition register to pin", *hop(request_credit, request_credit_pin, False)))
        rows.append(("loop", "request credit: partition pin to router", *hop(request_credit_pin, credit_return, False)))

        # REVISION GEOMETRY
        # The revision dispatches from the east end of the spine and buffers
        # each row's records in its outer channel over the fourth column and
        # its half of the east strip.
        boxes, die = layout(top)
        middle = (boxes[4][3] + boxes[0][1]) / 2
        east_end = {"east end": [(boxes[3][2], middle)]}
        if index < 4:
            channel = (boxes[3][0], boxes[0][3], boxes[3][2], die[1])
            strip = (boxes[3][2], middle, die[0], die[1])
        else:
            channel = (boxes[7][0], 0.0, boxes[7][2], boxes[4][1])
            strip = (boxes[7][2], 0.0, die[0], middle)
        revision = [
            ("dispatch from the east end to the partition's request pins", hop(east_end, pin_rq, False)[0]),
            ("record pins to the row's buffers over column 4, nearest", box_reach(pin_rec, channel)[0]),
            ("record pins to the row's buffers in the strip half, farthest", box_reach(pin_rec, strip)[1]),
            ("row buffers over column 4 to the render record pins, farthest",
             box_reach(result_pins, channel)[1]),
        ]
        stages[index] = (rows, revision)

    for index, (rows, revision) in stages.items():
        print(f"Partition {index}")
        print(f"  {'edge':>5}  {'hop':<52} {'longest':>9} {'median':>9}")
        for edge, label, longest, median in rows:
            print(f"  {edge:>5}  {label:<52} {longest:9.1f} {median:9.1f}")
        edges = sorted({int(edge) for edge, *_ in rows if edge.isdigit()})
        if edges != list(range(edges[-1] + 1)):
            fail(f"partition {index}: stages {edges} are not consecutive")
        print(f"  the first beat is accepted {edges[-1]} edges after the edge that accepts the request")
        for label, length in revision:
            print(f"  revision: {label} {length:.1f} um")


if __name__ == "__main__":
    main()
