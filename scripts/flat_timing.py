import argparse
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SKEW_LIMIT_PS = 100.0
FIGURE = re.compile(r"^flat_timing: (\w+)\s*(.*)$")


def session(args, corner):
    reports = os.path.join(args.work, corner)
    os.makedirs(reports, exist_ok=True)
    log_path = os.path.join(reports, "sta.log")
    environment = dict(os.environ,
                       FLOW_HOME=args.flow_home,
                       FLAT_CORNER=corner,
                       FLAT_MODE=args.mode,
                       FLAT_TOP=args.top,
                       FLAT_BLOCK_MODULE=args.block_module,
                       FLAT_TOP_NETLIST=args.top_netlist,
                       FLAT_BLOCK_NETLIST=args.block_netlist,
                       FLAT_TOP_SPEF=args.top_spef or "",
                       FLAT_BLOCK_SPEF=args.block_spef or "",
                       FLAT_SDC=args.sdc,
                       FLAT_REPORTS=reports)
    command = ["sta", "-no_init", "-no_splash", "-threads", str(args.threads), "-exit",
               os.path.join(ROOT, "flow", "flat_timing.tcl")]
    with open(log_path, "w") as log:
        try:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, env=environment,
                                    timeout=args.timeout)
        except subprocess.TimeoutExpired:
            return None, f"sta timed out after {args.timeout} s, see {log_path}"
        except FileNotFoundError:
            return None, "sta is not installed"
    figures = {}
    for line in open(log_path):
        match = FIGURE.match(line.rstrip())
        if match:
            figures[match.group(1)] = match.group(2)
    if result.returncode != 0 or "done" not in figures:
        return None, f"sta stopped before the end (exit status {result.returncode}), see {log_path}"
    return figures, log_path


def number(figures, key, field=0):
    try:
        return float(figures[key].split()[field])
    except (KeyError, IndexError, ValueError):
        return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--block-netlist", required=True)
    parser.add_argument("--top-spef")
    parser.add_argument("--block-spef")
    parser.add_argument("--no-parasitics", action="store_true",
                        help="time without parasitics, for netlists that have none yet")
    parser.add_argument("--sdc", default="flow/sdc/swb_top.sdc")
    parser.add_argument("--mode", default="func")
    parser.add_argument("--top", default="swb_top")
    parser.add_argument("--block-module", default="swb_part")
    parser.add_argument("--copies", type=int, default=8)
    parser.add_argument("--work", default="build/sim/flat")
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    args = parser.parse_args()

    inputs = [args.top_netlist, args.block_netlist, args.sdc]
    if args.no_parasitics:
        if args.top_spef or args.block_spef:
            print("FAIL  flat_timing: --no-parasitics given together with a SPEF")
            return 1
    else:
        if not (args.top_spef and args.block_spef):
            print("FAIL  flat_timing: both SPEFs are needed, or --no-parasitics")
            return 1
        inputs += [args.top_spef, args.block_spef]
    missing = [path for path in inputs if not os.path.isfile(path)]
    if missing:
        print(f"FAIL  flat_timing: missing {' '.join(missing)}")
        return 1
    parasitics = "SPEF parasitics" if not args.no_parasitics else "no parasitics"

    failed = 0
    for corner, side, check in (("slow", "max", "setup"), ("fast", "min", "hold")):
        figures, detail = session(args, corner)
        if figures is None:
            print(f"FAIL  flat {check} ({corner}): {detail}")
            failed += 1
            continue
        copies = figures.get("copies", "").split()
        slack = number(figures, "worst_slack", 1)
        tns = number(figures, "total_negative_slack", 1)
        low = figures.get("latency_min", "").split()
        high = figures.get("latency_max", "").split()
        skew = number(figures, "skew")
        levels = re.findall(r"(\S+) (\d+)", figures.get("registers", "").split("by_level", 1)[-1])
        outside = number(figures, "registers", 2)

        if not copies or int(copies[0]) != args.copies:
            print(f"FAIL  flat links ({corner}): {copies[0] if copies else 'no'} copies of "
                  f"{args.block_module}, expected {args.copies}")
            failed += 1
        if not args.no_parasitics:
            annotation = figures.get("annotation", "").split()
            if figures.get("parasitics") != "spef" or len(annotation) < 3:
                print(f"FAIL  flat parasitics ({corner}): the SPEFs were not read, see {detail}")
                failed += 1
            else:
                unannotated, loaded, partial = (int(field) for field in annotation[:3])
                good = loaded == 0 and partial == 0
                failed += not good
                examples = f" ({' '.join(annotation[3:])})" if loaded else ""
                print(f"{'PASS' if good else 'FAIL'}  flat parasitics ({corner}): {unannotated} drivers "
                      f"without parasitics, {loaded} of them with loads{examples}, {partial} partly annotated")

        if slack is None or tns is None:
            print(f"FAIL  flat {check} ({corner}): no slack in {detail}")
            failed += 1
        else:
            good = slack >= 0
            failed += not good
            print(f"{'PASS' if good else 'FAIL'}  flat {check} ({corner}, {args.mode}, {parasitics}): "
                  f"worst slack {slack:.1f} ps, total negative slack {tns:.1f} ps")

        if args.mode == "shift":
            scan = figures.get("scan_en_slack", "").split()
            if len(scan) != 4:
                print(f"FAIL  flat scan_en {check} ({corner}): no path from scan_en in {detail}")
                failed += 1
            else:
                scan_slack = float(scan[1])
                good = scan_slack >= 0
                failed += not good
                print(f"{'PASS' if good else 'FAIL'}  flat scan_en {check} ({corner}, {parasitics}): "
                      f"worst slack {scan_slack:.1f} ps, arrival {float(scan[2]):.1f} ps at {scan[3]}")

        # Every copy and the top must hold core_clk registers, or the clock did
        # not reach them and the spread below means nothing.
        counted = dict((level, int(count)) for level, count in levels)
        expected = set(copies[1:]) | {"top"}
        empty = sorted(expected - set(counted))
        if skew is None or len(low) != 2 or len(high) != 2 or empty or outside is None or outside > 0:
            print(f"FAIL  flat skew ({corner}): no register arrival for "
                  f"{', '.join(empty) if empty else 'some registers'}, see {detail}")
            failed += 1
        else:
            good = skew <= SKEW_LIMIT_PS
            failed += not good
            print(f"{'PASS' if good else 'FAIL'}  flat skew ({corner}, {parasitics}): {skew:.1f} ps, "
                  f"limit {SKEW_LIMIT_PS:.0f} ps, over {sum(counted.values())} core_clk registers, "
                  f"latency {float(low[0]):.1f} ps ({low[1]}) to {float(high[0]):.1f} ps ({high[1]})")
    return 1 if failed else 0


sys.exit(main())
