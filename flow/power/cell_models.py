import argparse
import gzip
import re
import sys

TOKEN = re.compile(r'"(?:[^"\\]|\\[\s\S])*"|\\\n|[{}();:,]|[^\s{}();:,"]+')
IDENTIFIER = re.compile(r"[A-Za-z_]\w*")


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attrs = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def unquote(text):
    return text[1:-1] if text.startswith('"') else text


# LIBERTY READER
# Only the structure is kept: groups, and simple attributes by name.
def parse(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    tokens = [token for token in TOKEN.findall(text) if token != "\\\n"]
    root = Group("root", [])
    stack = [root]
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token == "}":
            stack.pop()
            position += 1
            continue
        following = tokens[position + 1] if position + 1 < len(tokens) else ""
        if following == ":":
            stack[-1].attrs[token] = unquote(tokens[position + 2])
            position += 3
            if position < len(tokens) and tokens[position] == ";":
                position += 1
        elif following == "(":
            end = tokens.index(")", position)
            args = [unquote(value) for value in tokens[position + 2:end] if value != ","]
            if end + 1 < len(tokens) and tokens[end + 1] == "{":
                group = Group(token, args)
                stack[-1].groups.append(group)
                stack.append(group)
                position = end + 2
            else:
                position = end + 2 if end + 1 < len(tokens) and tokens[end + 1] == ";" else end + 1
        else:
            position += 1
    return root


def expression(text, names):
    verilog = text.replace("!", "~").replace("*", "&").replace("+", "|")
    if re.search(r"[A-Za-z_0-9]\s+[A-Za-z_(~]", verilog) or re.search(r"\)\s*[A-Za-z_(~]", verilog):
        raise ValueError(f"implicit operator in '{text}'")
    if re.search(r"'", verilog):
        raise ValueError(f"postfix negation in '{text}'")
    for name in IDENTIFIER.findall(verilog):
        if name not in names:
            raise ValueError(f"unknown name {name} in '{text}'")
    constants = {"1": "1'b1", "0": "1'b0"}
    return constants.get(verilog.strip(), verilog)


def cell_model(cell):
    name = cell.args[0]
    pins = cell.children("pin")
    inputs = [pin.args[0] for pin in pins if pin.attrs.get("direction") == "input"]
    outputs = [pin for pin in pins if pin.attrs.get("direction") == "output"]
    names = set(inputs)
    body = []

    # STATE
    for flop in cell.children("ff"):
        state, inverse = flop.args
        names.update((state, inverse))
        body.append(f"  reg {state};")
        body.append(f"  wire {inverse} = ~{state};")
        clock = expression(flop.attrs["clocked_on"], names)
        body.append(f"  wire clocked = {clock};")
        next_state = expression(flop.attrs["next_state"], names)
        events = ["posedge clocked"]
        for kind in ("clear", "preset"):
            if kind in flop.attrs:
                body.append(f"  wire {kind} = {expression(flop.attrs[kind], names)};")
                events.append(f"posedge {kind}")
        branches = []
        if "clear" in flop.attrs and "preset" in flop.attrs:
            both = flop.attrs.get("clear_preset_var1", "L")
            if both not in ("L", "H"):
                raise ValueError(f"clear and preset give {both}")
            branches.append(f"if (clear && preset) {state} <= 1'b{1 if both == 'H' else 0};")
        if "clear" in flop.attrs:
            branches.append(f"if (clear) {state} <= 1'b0;")
        if "preset" in flop.attrs:
            branches.append(f"if (preset) {state} <= 1'b1;")
        branches.append(f"{state} <= {next_state};")
        body.append(f"  always @({' or '.join(events)})")
        body.append("    " + "\n    else ".join(branches))

    for latch in cell.children("latch"):
        state, inverse = latch.args
        names.update((state, inverse))
        body.append(f"  reg {state};")
        body.append(f"  wire {inverse} = ~{state};")
        body.append("  always_latch")
        body.append(f"    if ({expression(latch.attrs['enable'], names)}) "
                    f"{state} = {expression(latch.attrs['data_in'], names)};")

    # The kit's gates hold ENA or SE in a latch that is open while CLK is low.
    gating = cell.attrs.get("clock_gating_integrated_cell")
    if gating is not None:
        if gating != "latch_posedge_precontrol":
            raise ValueError(f"clock gate style {gating}")
        clock = next(pin.args[0] for pin in pins if pin.attrs.get("clock_gate_clock_pin") == "true")
        enables = [pin.args[0] for pin in pins if pin.attrs.get("clock_gate_enable_pin") == "true"
                   or pin.attrs.get("clock_gate_test_pin") == "true"]
        body.append("  reg IQ;")
        body.append("  always_latch")
        body.append(f"    if (!{clock}) IQ = {' | '.join(enables)};")
        names.add("IQ")

    for pin in outputs:
        function = pin.attrs.get("function") or pin.attrs.get("state_function")
        if function is None:
            raise ValueError(f"output {pin.args[0]} has no function")
        body.append(f"  assign {pin.args[0]} = {expression(function, names)};")

    ports = [pin.args[0] for pin in outputs] + inputs
    lines = [f"module {name} ({', '.join(ports)});"]
    lines += [f"  output {pin.args[0]};" for pin in outputs]
    lines += [f"  input {pin};" for pin in inputs]
    return "\n".join(lines + body + ["endmodule", ""])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--output", required=True)
    parser.add_argument("liberty", nargs="+")
    args = parser.parse_args()

    models = {}
    skipped = []
    for path in args.liberty:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            library = parse(handle.read())
        for lib in library.children("library"):
            for cell in lib.children("cell"):
                name = cell.args[0]
                if name in models:
                    continue
                try:
                    models[name] = cell_model(cell)
                except (ValueError, KeyError, StopIteration) as error:
                    skipped.append(f"{name}: {error}")
    if not models:
        print(f"cell_models: no cell read from {args.liberty}", file=sys.stderr)
        return 1

    with open(args.output, "w") as output:
        output.write("// Written by flow/power/cell_models.py from the kit's Liberty.\n")
        output.write("`timescale 1ns/1ps\n")
        for name in sorted(models):
            output.write(models[name])
    print(f"cell_models: {len(models)} cells written to {args.output}")
    for line in skipped:
        print(f"cell_models: no model for {line}")
    return 0


sys.exit(main())
