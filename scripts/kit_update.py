#!/usr/bin/env python3
"""Apply the kit release to a run-time copy of the ASAP7 platform settings."""

import argparse
import fnmatch
import glob
import os
import re
import sys

BANS = ["INVxp33_ASAP7_75t_L", "INVxp33_ASAP7_75t_R", "INVxp33_ASAP7_75t_SL", "INVxp33_ASAP7_75t_SRAM", "ICG*_ASAP7_75t_SL"]
SCALED_LAYERS = [f"M{number}" for number in range(1, 8)]


class KitError(Exception):
    pass


def read(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise KitError(f"cannot read {path}: {error.strerror}")


def write(path, text):
    with open(path, "w") as handle:
        handle.write(text)


def stock_dont_use(platform):
    cells = []
    for line in read(os.path.join(platform, "config.mk")).splitlines():
        match = re.match(r"\s*export\s+DONT_USE_CELLS\s*(\+?=)\s*(.*)", line)
        if match:
            if match[1] == "=":
                cells = []
            cells += match[2].split()
    if not cells:
        raise KitError("the platform's config.mk sets no DONT_USE_CELLS")
    return cells


def kit_cells(platform):
    lefs = sorted(glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_*.lef")))
    if not lefs:
        raise KitError(f"no cell LEF in {platform}/lef")
    cells = set()
    for lef in lefs:
        cells.update(re.findall(r"(?m)^MACRO\s+(\S+)", read(lef)))
    return sorted(cells)


def banned_cells(cells, patterns):
    banned = []
    for pattern in patterns:
        found = fnmatch.filter(cells, pattern)
        if not found:
            raise KitError(f"ban {pattern} matches no cell of the kit")
        print(f"ban {pattern}: {len(found)} cells ({' '.join(found)})")
        banned += [cell for cell in found if cell not in banned]
    return banned


# LAYER RC
# set_wire_rc holds the flow's averages over the routing layers, all of them
# within M2 to M7, so they take the same factor.
def scale_set_rc(text, factor):
    seen = set()

    def scale(match):
        layer, value = match[1], float(match[2])
        if layer in SCALED_LAYERS:
            seen.add(layer)
            new = value * factor
            print(f"setRC {layer}: capacitance {value:.5E} -> {new:.5E}")
            return f"{match[0].split('-capacitance')[0]}-capacitance {new:.5E}"
        return match[0]

    text = re.sub(r"set_layer_rc -layer (\S+) -resistance \S+ -capacitance (\S+)", scale, text)
    if missing := [layer for layer in SCALED_LAYERS if layer not in seen]:
        raise KitError(f"setRC.tcl has no capacitance for {' '.join(missing)}")

    def scale_wire(match):
        value = float(match[2])
        new = value * factor
        print(f"setRC wire {match[1]}: capacitance {value:.5E} -> {new:.5E}")
        return f"{match[0].split('-capacitance')[0]}-capacitance {new:.5E}"

    text, count = re.subn(r"set_wire_rc (-signal|-clock) -resistance \S+ -capacitance (\S+)", scale_wire, text)
    if count != 2:
        raise KitError(f"setRC.tcl has {count} set_wire_rc lines, not 2")
    return text


# EXTRACTION RULES
# A row of a capacitance table is distance, coupling, fringe and resistance.
# RESOVER tables hold resistance only and stay as they are.
def scale_rules(text, factor):
    lines = text.splitlines()
    metal, kind = None, None
    rows = {layer: 0 for layer in SCALED_LAYERS}
    for index, line in enumerate(lines):
        fields = line.split()
        if fields[:1] == ["Metal"]:
            metal, kind = f"M{fields[1]}", fields[2] if len(fields) > 2 else None
            continue
        if fields[:1] in (["DIST"], ["END"], ["WIDTH"]) or not fields:
            continue
        if metal is None:
            continue
        if len(fields) != 4:
            raise KitError(f"rules line {index + 1} is not a table row: {line!r}")
        values = [float(field) for field in fields]
        if kind != "RESOVER" and metal in SCALED_LAYERS:
            values[1] *= factor
            values[2] *= factor
            lines[index] = " ".join(f"{value:g}" for value in values)
            rows[metal] += 1
    if missing := [layer for layer, count in rows.items() if count == 0]:
        raise KitError(f"the extraction rules have no capacitance rows for {' '.join(missing)}")
    for layer, count in rows.items():
        print(f"rcx {layer}: {count} capacitance rows times {factor}")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7"))
    parser.add_argument("--out", required=True)
    parser.add_argument("--ban", action="append", help="cell pattern to ban, repeatable (default: the release's list)")
    parser.add_argument("--capacitance", type=float, default=1.10)
    args = parser.parse_args()

    try:
        stock = stock_dont_use(args.platform)
        banned = banned_cells(kit_cells(args.platform), args.ban or BANS)
        set_rc = scale_set_rc(read(os.path.join(args.platform, "setRC.tcl")), args.capacitance)
        rules = scale_rules(read(os.path.join(args.platform, "rcx_patterns.rules")), args.capacitance)
    except KitError as error:
        print(f"kit update: {error}", file=sys.stderr)
        return 1

    os.makedirs(args.out, exist_ok=True)
    write(os.path.join(args.out, "setRC.tcl"), set_rc)
    write(os.path.join(args.out, "rcx_patterns.rules"), rules)
    write(os.path.join(args.out, "banned_cells.txt"), "".join(f"{cell}\n" for cell in banned))
    dont_use = stock + banned
    write(os.path.join(args.out, "dont_use.txt"), " ".join(dont_use) + "\n")
    print(f"dont use: stock {' '.join(stock)} and {len(banned)} banned cells")
    print(f"kit update written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
