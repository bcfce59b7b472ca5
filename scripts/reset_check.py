import argparse
import json
import os
import re
import subprocess
import sys

from cell_models import PLATFORM, write_models

LIBS = [
    "lib/NLDM/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib",
    "lib/NLDM/fakeram_256x64.lib",
    "lib/NLDM/fakeram_256x128.lib",
]


def run(command, log_path, timeout):
    with open(log_path, "w") as log:
        try:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            return f"timed out after {timeout} s"
        except FileNotFoundError:
            return f"{command[0]} is not installed"
    if result.returncode != 0:
        return f"exit status {result.returncode}"
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", default="designs/swb_top.json")
    parser.add_argument("--bench", default="tb/swb_reset_tb.sv")
    parser.add_argument("--work", default="build/sim/reset")
    parser.add_argument("--timeout", type=int, default=900)
    args = parser.parse_args()

    os.makedirs(args.work, exist_ok=True)
    with open(args.design) as handle:
        design = json.load(handle)
    sources = design["files"]
    missing = [path for path in sources + [args.bench] if not os.path.isfile(path)]
    if missing:
        print(f"FAIL  reset_x: missing {' '.join(missing)}")
        return 1

    # RTL TO PLAIN VERILOG
    # Icarus takes neither variable selects into multi-dimensional packed
    # arrays (swb_band) nor named struct patterns (swb_part_lane), so the RTL
    # goes through read_slang to a word-level netlist first.
    netlist = os.path.join(args.work, f"{design['top']}_rtl.v")
    libs = " ".join(os.path.join(PLATFORM, lib) for lib in LIBS)
    script = os.path.join(args.work, "rtl_netlist.ys")
    with open(script, "w") as handle:
        handle.write(f"read_liberty -lib {libs}\n")
        handle.write(f"read_slang --keep-hierarchy --ignore-assertions --top {design['top']} {' '.join(sources)}\n")
        handle.write("proc\nbwmuxmap\nopt_clean\n")
        handle.write(f"write_verilog -noattr {netlist}\n")
    error = run(["yosys", "-q", "-s", script], os.path.join(args.work, "yosys.log"), args.timeout)
    if error:
        print(f"FAIL  reset_x: yosys {error}, see {args.work}/yosys.log")
        return 1

    # SIMULATION
    models = write_models(os.path.join(args.work, "models"))
    image = os.path.join(args.work, "reset.vvp")
    error = run(["iverilog", "-g2012", "-o", image, "-s", "swb_reset_tb", args.bench, netlist] + models,
                os.path.join(args.work, "iverilog.log"), args.timeout)
    if error:
        print(f"FAIL  reset_x: iverilog {error}, see {args.work}/iverilog.log")
        return 1
    sim_log = os.path.join(args.work, "vvp.log")
    error = run(["vvp", "-n", image], sim_log, args.timeout)
    if error:
        print(f"FAIL  reset_x: vvp {error}, see {sim_log}")
        return 1

    verdicts = [line.rstrip() for line in open(sim_log) if re.match(r"^(PASS|FAIL)\s", line)]
    for line in verdicts:
        print(line)
    if len(verdicts) != 1:
        print(f"FAIL  reset_x: expected one verdict in {sim_log}, found {len(verdicts)}")
        return 1
    return 0 if verdicts[0].startswith("PASS") else 1


sys.exit(main())
