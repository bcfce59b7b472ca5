import argparse
import os
import re
import subprocess
import sys

from cell_models import write_models

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# Flops get a clock-to-output delay in the run-time models. With zero-delay
# cells, a flop behind more clock buffers or a gate than the flop before it in
# the chain would take the new value in the same edge.
FLOP_DELAY_NS = 0.02


class Verdicts:
    def __init__(self):
        self.failed = 0

    def line(self, good, name, detail):
        print(f"{'PASS' if good else 'FAIL'}  {name}: {detail}")
        if not good:
            self.failed += 1


def run(command, log_path, timeout):
    with open(log_path, "w") as log:
        try:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            return f"timed out after {timeout} s"
        except FileNotFoundError:
            return f"{command[0]} is not installed"
    return None if result.returncode == 0 else f"exit status {result.returncode}"


def trace(verdicts, db, work, name, timeout, block_tables=()):
    netlist = os.path.join(work, f"{name}.v")
    table = os.path.join(work, f"{name}_chains.txt")
    log = os.path.join(work, f"{name}_chains.log")
    for stale in (netlist, table):
        if os.path.exists(stale):
            os.remove(stale)
    command = ["openroad", "-no_init", "-threads", "1", "-exit", "-python",
               os.path.join(ROOT, "scripts", "scan_chains.py"), "--db", db, "--netlist", netlist, "--table", table,
               "--rtl", os.path.join(ROOT, "rtl")]
    for entry in block_tables:
        command += ["--block-table", entry]
    error = run(command, log, timeout)
    lines = [line.rstrip() for line in open(log) if line.startswith("scan_chains:")]
    summary = next((line for line in lines if re.match(r"scan_chains: \w+, \d+ chains", line)), None)
    if summary is None or not os.path.isfile(table):
        verdicts.line(False, f"{name} chains", f"the trace did not finish ({error}), see {log}")
        return None, None, None
    top = summary.split()[1].rstrip(",")
    detail = summary.split(": ", 1)[1]
    problems = [line for line in lines if line is not summary]
    verdicts.line(error is None and not problems, f"{name} chains", detail)
    for line in problems:
        print(line)
    return top, netlist, table


def read_table(path):
    chains = {}
    for line in open(path):
        chain, length, inversions = (int(field) for field in line.split())
        chains[chain] = (length, inversions)
    return chains


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--db", required=True, help="database whose chains are traced")
    parser.add_argument("--netlist", help="netlist to simulate in place of the one written from --db")
    parser.add_argument("--block-db", help="partition database, for a top whose chains pass through it")
    parser.add_argument("--block-netlist", help="partition netlist in place of the one written from --block-db")
    parser.add_argument("--work", required=True)
    parser.add_argument("--limit", type=int, default=500, help="longest chain allowed, in flops")
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()

    verdicts = Verdicts()
    os.makedirs(args.work, exist_ok=True)
    for path in [args.db, args.netlist, args.block_db, args.block_netlist]:
        if path and not os.path.isfile(path):
            print(f"FAIL  scan_shift: {path} does not exist")
            return 1

    # CHAINS FROM THE DATABASES
    block_tables = []
    block_netlist = None
    if args.block_db:
        block, block_netlist, block_table = trace(verdicts, args.block_db, args.work, "block", args.timeout)
        if block_table is None:
            return 1
        block_tables.append(f"{block}={block_table}")
        block_netlist = args.block_netlist or block_netlist
    top, netlist, table = trace(verdicts, args.db, args.work, "design", args.timeout, block_tables)
    if table is None:
        return 1
    netlist = args.netlist or netlist

    chains = read_table(table)
    if chains:
        longest = max(length for length, _ in chains.values())
        verdicts.line(longest <= args.limit, "chain length",
                      f"longest {longest} flops, limit {args.limit}, {len(chains)} chains traced")

    # SIMULATION
    models = write_models(os.path.join(args.work, "models"), FLOP_DELAY_NS)
    image = os.path.join(args.work, "scan.vvp")
    defines = ["-DSCAN_TOP"] if top == "swb_top" else []
    bench = os.path.join(ROOT, "tb", "swb_scan_tb.sv")
    sources = [bench, netlist] + ([block_netlist] if block_netlist else []) + models
    error = run(["iverilog", "-g2012", *defines, "-s", "swb_scan_tb", "-o", image] + sources,
                os.path.join(args.work, "iverilog.log"), args.timeout)
    if error:
        verdicts.line(False, "scan_shift", f"iverilog {error}, see {args.work}/iverilog.log")
        return 1
    sim_log = os.path.join(args.work, "vvp.log")
    error = run(["vvp", "-n", image, f"+chains={table}"], sim_log, args.timeout)
    lines = [line.rstrip() for line in open(sim_log)]
    results = [line for line in lines if re.match(r"^(PASS|FAIL)\s", line)]
    for line in lines:
        if line.startswith("scan_shift:"):
            print(line)
    if error or len(results) != 1:
        verdicts.line(False, "scan_shift", f"vvp {error or 'gave no single verdict'}, see {sim_log}")
    else:
        print(results[0])
        if results[0].startswith("FAIL"):
            verdicts.failed += 1
    return 1 if verdicts.failed else 0


sys.exit(main())
