import argparse
import re
import sys

import openroad

from check_scan import outside_scan, rtl_modules

PORT_INDEX = re.compile(r"^(scan_in|scan_out)\[(\d+)\]$")


def is_scan_flop(master):
    return master.getName().startswith("SDF") and master.findMTerm("SI") is not None


def is_plain_register(master):
    return re.match(r"^(DFF|DHL|DLL)", master.getName()) is not None


def read_table(path):
    chains = {}
    for number, line in enumerate(open(path), 1):
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        if len(fields) != 3 or not all(field.isdigit() for field in fields):
            raise ValueError(f"{path}:{number}: expected 'chain length inversions', got '{line.strip()}'")
        chains[int(fields[0])] = (int(fields[1]), int(fields[2]))
    return chains


# The next element of a chain, searched through any buffers and inverters that
# placement or hold repair put on the way. Functional loads are passed over.
def next_links(net):
    links = []
    pending = [(net, 0)]
    seen = set()
    while pending:
        net, inverted = pending.pop()
        if net is None or net.getName() in seen:
            continue
        seen.add(net.getName())
        for bterm in net.getBTerms():
            match = PORT_INDEX.match(bterm.getName())
            if bterm.getIoType() == "OUTPUT" and match and match.group(1) == "scan_out":
                links.append(("port", int(match.group(2)), None, inverted))
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            master = inst.getMaster()
            pin = iterm.getMTerm().getName()
            match = PORT_INDEX.match(pin)
            if master.isBlock() and match and match.group(1) == "scan_in":
                links.append(("block", int(match.group(2)), inst, inverted))
            elif pin == "SI" and is_scan_flop(master):
                links.append(("flop", None, inst, inverted))
            elif pin == "A" and re.match(r"^(BUF|INV|HB)", master.getName()):
                output = inst.findITerm("Y")
                step = 1 if master.getName().startswith("INV") else 0
                pending.append((output.getNet() if output else None, inverted + step))
    return links


def trace(block, chain, blocks):
    port = block.findBTerm(f"scan_in[{chain}]")
    net = port.getNet()
    length = 0
    inversions = 0
    flops = []
    while True:
        links = next_links(net)
        where = f"after {length} flops at net {net.getName() if net else 'none'}"
        if not links:
            raise RuntimeError(f"chain {chain} ends {where} without reaching scan_out")
        if len(links) > 1:
            raise RuntimeError(f"chain {chain} forks {where} into {len(links)} scan inputs")
        kind, index, inst, inverted = links[0]
        inversions += inverted
        if kind == "port":
            if index != chain:
                raise RuntimeError(f"chain {chain} ends on scan_out[{index}]")
            return length, inversions, flops
        if kind == "flop":
            if inst.getName() in flops:
                raise RuntimeError(f"chain {chain} loops back to {inst.getName()}")
            flops.append(inst.getName())
            length += 1
            inversions += 1                      # SDFH drives only QN
            net = inst.findITerm("QN").getNet()
            continue
        table = blocks.get(inst.getMaster().getName())
        if table is None or index not in table:
            raise RuntimeError(f"chain {chain} enters {inst.getName()} at scan_in[{index}], "
                               f"which no chain table describes")
        inner_length, inner_inversions = table[index]
        length += inner_length
        inversions += inner_inversions
        flops.append(f"{inst.getName()}/scan_in[{index}]")
        net = inst.findITerm(f"scan_out[{index}]").getNet()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--db", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--table", required=True)
    parser.add_argument("--block-table", action="append", default=[], metavar="MASTER=TABLE")
    parser.add_argument("--rtl", required=True, help="RTL folder, for the registers that stay outside scan")
    args = parser.parse_args()

    modules = rtl_modules(args.rtl)
    if not modules:
        print(f"scan_chains: no RTL module found in {args.rtl}")
        return 1

    blocks = {}
    for entry in args.block_table:
        master, path = entry.split("=", 1)
        blocks[master] = read_table(path)

    tech = openroad.Tech()
    design = openroad.Design(tech)
    design.readDb(args.db)
    block = design.getBlock()
    design.evalTclString(f"write_verilog {args.netlist}")

    masters = [inst.getMaster() for inst in block.getInsts()]
    scan_flops = sum(1 for master in masters if is_scan_flop(master))
    hardened = {master.getName() for master in masters if master.isBlock()}
    synchronizers = outside_scan(block, modules, hardened)
    allowed = {inst.getName() for inst in synchronizers.values() if inst is not None}
    absent = sorted(path for path, inst in synchronizers.items() if inst is None)
    plain = [inst.getName() for inst in block.getInsts() if is_plain_register(inst.getMaster())]
    unscanned = [name for name in plain if name not in allowed]
    chains = sorted(int(PORT_INDEX.match(bterm.getName()).group(2)) for bterm in block.getBTerms()
                    if PORT_INDEX.match(bterm.getName()) and bterm.getName().startswith("scan_in"))

    failures = []
    on_chains = set()
    with open(args.table, "w") as table:
        for chain in chains:
            try:
                length, inversions, flops = trace(block, chain, blocks)
            except RuntimeError as error:
                failures.append(str(error))
                continue
            local = [name for name in flops if "/" not in name]
            twice = on_chains.intersection(local)
            if twice:
                failures.append(f"chain {chain} shares {len(twice)} flops with other chains")
            on_chains.update(local)
            table.write(f"{chain} {length} {inversions}\n")

    print(f"scan_chains: {block.getName()}, {len(chains)} chains, {scan_flops} scan flops, "
          f"{len(on_chains)} of them on a chain, {len(plain) - len(unscanned)} of {len(synchronizers)} "
          f"reset synchronizer flops outside scan, {len(unscanned)} other flops or latches without scan")
    overall = []
    if not chains:
        overall.append("the block has no scan_in ports")
    if unscanned:
        overall.append(f"{len(unscanned)} flops or latches that are not reset synchronizers have no scan, "
                       f"first {sorted(unscanned)[:3]}")
    if absent:
        overall.append(f"reset synchronizer flops absent from the database: {absent[:3]}")
    if scan_flops != len(on_chains):
        overall.append(f"{scan_flops - len(on_chains)} scan flops are on no chain")
    failures = overall + failures
    for failure in failures[:5]:
        print(f"scan_chains: {failure}")
    if len(failures) > 5:
        print(f"scan_chains: and {len(failures) - 5} more problems")
    return 1 if failures else 0


sys.exit(main())
