import argparse
import glob
import os
import re
import sys

import odb

CHAIN_LIMIT = 500
SCAN_FLOP = re.compile(r"^SDF")
FLOP = re.compile(r"^(DFF|SDF)")
REGISTER = re.compile(r"^(DFF|SDF|DHL|DLL)")
REPEATER = re.compile(r"^(BUF|INV|HB|CKINV)")
PORT_INDEX = re.compile(r"\[(\d+)\]$")

# First stage of each synchronizer wrapper, by register name
FIRST_STAGES = {"swb_sync": "sync_stage", "swb_rst_sync": "release_stage"}

# The reset synchronizers' flops need an asynchronous clear, and the kit has no
# scan twin for such a cell. test_mode bypasses them, so they stay off the
# chains. No other register may be left without scan.
OUTSIDE_SCAN = {"swb_rst_sync": ("release_stage", "release_out")}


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


def read_block(path):
    if not os.path.isfile(path):
        raise SystemExit(f"FAIL  {path}: no such database")
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    return database.getChip().getBlock()


def indexed_ports(block, stem):
    ports = [bterm for bterm in block.getBTerms() if bterm.getName().startswith(stem + "[")]
    return sorted(ports, key=lambda bterm: int(PORT_INDEX.search(bterm.getName()).group(1)))


# CHAIN FOLLOWER
# Placement and hold repair may put buffers or inverter pairs into a chain, so
# the search passes through them. A hop ends on a scan flop's SI, on a
# partition's scan_in or on a scan_out port. Functional loads of a flop's QN
# are not hops.
def next_hops(net, partition):
    hops = []
    pending = [net]
    seen = set()
    while pending:
        net = pending.pop()
        if net is None or net.getId() in seen:
            continue
        seen.add(net.getId())
        for bterm in net.getBTerms():
            if bterm.getIoType() == "OUTPUT" and bterm.getName().startswith("scan_out["):
                hops.append(("port", bterm.getName()))
        for iterm in net.getITerms():
            inst = iterm.getInst()
            master = inst.getMaster().getName()
            pin = iterm.getMTerm().getName()
            if pin == "SI" and SCAN_FLOP.match(master):
                hops.append(("flop", inst))
            elif master == partition and pin.startswith("scan_in["):
                hops.append(("partition", iterm))
            elif pin == "A" and REPEATER.match(master):
                pending.append(inst.findITerm("Y").getNet())
    return hops


def follow_chain(port, partition, partition_chains):
    flops = []
    order = []
    net = port.getNet()
    while True:
        hops = next_hops(net, partition)
        if len(hops) != 1:
            return order, len(flops), f"{len(hops)} next elements after {len(order)} steps"
        kind, hop = hops[0]
        if kind == "port":
            return order, len(flops), hop
        if kind == "flop":
            if hop.getName() in flops:
                return order, len(flops), f"loop at {hop.getName()}"
            flops.append(hop.getName())
            order.append(hop.getName())
            net = hop.findITerm("QN").getNet()
            continue
        pin = hop.getMTerm().getName()
        inner = partition_chains.get(pin)
        if inner is None:
            return order, len(flops), f"{hop.getInst().getName()}/{pin} has no chain in the partition database"
        length, out_pin = inner
        flops.extend(f"{hop.getInst().getName()}/{pin}#{k}" for k in range(length))
        order.append(f"{hop.getInst().getName()}/{pin}")
        net = hop.getInst().findITerm(out_pin).getNet()


def chains_of(block, partition="", partition_chains=None):
    chains = {}
    for port in indexed_ports(block, "scan_in"):
        order, length, end = follow_chain(port, partition, partition_chains or {})
        chains[port.getName()] = (order, length, end)
    return chains


# SYNCHRONIZERS
# The first stages that a level should hold are found from the RTL hierarchy
# below its top module, stopping at hardened blocks.
def rtl_modules(rtl_dir):
    modules = {}
    instance = re.compile(r"\b(\w+)\s*(?:#\s*\((?:[^()]|\([^()]*\))*\))?\s*(u_\w+)\s*\(", re.S)
    for path in sorted(glob.glob(os.path.join(rtl_dir, "*.sv"))):
        text = re.sub(r"//[^\n]*", "", open(path).read())
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
            modules[match.group(1)] = [(kind, name) for kind, name in instance.findall(match.group(2))]
    return modules


def registers_of(modules, top, hardened, wanted, prefix=""):
    paths = []
    for kind, name in modules.get(top, []):
        if kind in wanted:
            paths.extend(f"{prefix}{name}.{register}" for register in wanted[kind])
        elif kind in modules and kind not in hardened:
            paths.extend(registers_of(modules, kind, hardened, wanted, f"{prefix}{name}."))
    return paths


def expected_first_stages(modules, top, hardened):
    wanted = {kind: (register,) for kind, register in FIRST_STAGES.items()}
    return registers_of(modules, top, hardened, wanted)


def find_register(block, path):
    for inst in block.getInsts():
        name = inst.getName()
        if name == path or name.startswith(path + "$") or name.startswith(path + "_reg"):
            if FLOP.match(inst.getMaster().getName()):
                return inst
    return None


# Register paths that stay outside scan, each with its instance in the block
# or None when the database has no such register.
def outside_scan(block, modules, hardened):
    paths = registers_of(modules, block.getName(), hardened, OUTSIDE_SCAN)
    return {path: find_register(block, path) for path in paths}


def check_level(report, block, chains, limit, modules, hardened):
    level = block.getName()
    broken = {port: end for port, (order, length, end) in chains.items()
              if not end.startswith("scan_out[")}
    report.check(f"{level} chains", bool(chains) and not broken,
                 f"{len(chains)} chains from scan_in to scan_out" if not broken
                 else f"{len(broken)} of {len(chains)} broken, first {sorted(broken.items())[:3]}")

    flops = [inst for inst in block.getInsts() if REGISTER.match(inst.getMaster().getName())]
    scan = {inst.getName() for inst in flops if SCAN_FLOP.match(inst.getMaster().getName())}
    stitched = {name for order, length, end in chains.values() for name in order}
    report.check(f"{level} scan flops stitched", scan <= stitched,
                 f"{len(scan & stitched)} of {len(scan)} in a chain")

    plain = sorted(inst.getName() for inst in flops if inst.getName() not in scan)
    synchronizers = outside_scan(block, modules, hardened)
    allowed = {inst.getName() for inst in synchronizers.values() if inst is not None}
    absent = sorted(path for path, inst in synchronizers.items() if inst is None)
    missing = [name for name in plain if name not in allowed]
    report.check(f"{level} full scan", not missing and not absent,
                 f"{len(scan)} scan flops, {len(allowed & set(plain))} of {len(synchronizers)} "
                 f"reset synchronizer flops outside scan"
                 + ("" if not missing else f", {len(missing)} other flops or latches not scanned, first {missing[:3]}")
                 + ("" if not absent else f", synchronizer flops absent from the database: {absent[:3]}"))

    lengths = {port: length for port, (order, length, end) in chains.items()}
    if lengths:
        longest = max(lengths, key=lengths.get)
        report.check(f"{level} chain length", lengths[longest] <= limit,
                     f"longest {lengths[longest]} flops ({longest}), shortest {min(lengths.values())}, "
                     f"limit {limit}")
    else:
        report.check(f"{level} chain length", False, "no scan_in port")

    expected = expected_first_stages(modules, level, hardened)
    found = {path: find_register(block, path) for path in expected}
    absent = [path for path, inst in found.items() if inst is None]
    last_flops = {order[-1]: port for port, (order, length, end) in chains.items() if order}
    ending = [f"{inst.getName()} ends the chain from {last_flops[inst.getName()]}"
              for inst in found.values() if inst is not None and inst.getName() in last_flops]
    report.check(f"{level} synchronizer first stages", not absent and not ending,
                 f"{len(expected) - len(absent)} of {len(expected)} found in the database, "
                 f"{len(ending)} end a chain"
                 + (f"; absent {absent[:3]}" if absent else "")
                 + (f"; {ending[:3]}" if ending else ""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--db", required=True, help="database of the level")
    parser.add_argument("--part", help="partition database, for a level that holds partitions")
    parser.add_argument("--rtl", default="rtl")
    parser.add_argument("--limit", type=int, default=CHAIN_LIMIT)
    args = parser.parse_args()

    modules = rtl_modules(args.rtl)
    if not modules:
        print(f"FAIL  RTL: no module found in {args.rtl}")
        return 1
    block = read_block(args.db)
    report = Report()

    partition = ""
    partition_chains = {}
    if args.part:
        part_block = read_block(args.part)
        partition = part_block.getName()
        part_chains = chains_of(part_block)
        check_level(report, part_block, part_chains, args.limit, modules, set())
        partition_chains = {port: (length, end) for port, (order, length, end) in part_chains.items()
                            if end.startswith("scan_out[")}
    copies = sum(1 for inst in block.getInsts() if inst.getMaster().getName() == partition)
    if args.part:
        report.check("partition copies", copies > 0, f"{copies} x {partition} in {block.getName()}")

    chains = chains_of(block, partition, partition_chains)
    check_level(report, block, chains, args.limit, modules, {partition})
    print(f"scan: {report.passed} passed, {report.failed} failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
