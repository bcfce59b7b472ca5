import os
import re

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
CELL_DIR = os.path.join(PLATFORM, "verilog", "stdcell")
CELL_FILES = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "empty.v",
]
RAMS = ["fakeram_256x64", "fakeram_256x128"]
THRESHOLDS = ["R", "L", "SL"]

PRIMITIVE = re.compile(r"^primitive\b.*?^endprimitive\s*$", re.M | re.S)
SPECIFY = re.compile(r"^\s*specify\b.*?^\s*endspecify\s*$", re.M | re.S)
FLOP_OUTPUT = re.compile(r"^(\s*)buf \((QN?), (int_fwire_IQN?)\);", re.M)


def read(path):
    if not os.path.isfile(path):
        raise FileNotFoundError(f"cell model {path} does not exist")
    with open(path) as handle:
        return handle.read()


def write_models(directory, flop_delay_ns=None):
    """Run-time copies of the kit's models for Icarus; returns the file names."""
    os.makedirs(directory, exist_ok=True)
    text = "\n".join(read(os.path.join(CELL_DIR, name)) for name in CELL_FILES)

    # Only RVT models ship. Each other flavour is the same text under its own
    # suffix. Every file repeats the UDPs, which may be defined once only.
    primitives = {}
    for body in PRIMITIVE.findall(text):
        primitives.setdefault(body.split("(")[0].split()[1], body)
    cells = PRIMITIVE.sub("", text)
    if flop_delay_ns is not None:
        cells = FLOP_OUTPUT.sub(rf"\1buf #({flop_delay_ns}) (\2, \3);", cells)
    flavours = [cells.replace("_ASAP7_75t_R", f"_ASAP7_75t_{vt}") for vt in THRESHOLDS]
    cell_path = os.path.join(directory, "asap7_cells.v")
    with open(cell_path, "w") as handle:
        handle.write("\n".join(primitives.values()) + "\n" + "\n".join(flavours))

    # Icarus cannot parse the RAM models' specify blocks, which hold only
    # zero delays and timing checks.
    paths = [cell_path]
    for ram in RAMS:
        ram_path = os.path.join(directory, f"{ram}.v")
        with open(ram_path, "w") as handle:
            handle.write(SPECIFY.sub("", read(os.path.join(PLATFORM, "verilog", f"{ram}.v"))))
        paths.append(ram_path)
    return paths
