import argparse
import csv
import os
import re
import sys

IDLE_LIMIT_PCT = 15.0
MIN_ANNOTATED_PCT = 95.0
PARTITION_COPIES = 8
CORE_PERIOD_PS = 1111
GROUPS = ("sequential", "combinational", "clock", "macro", "total")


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


def read_text(path):
    return open(path).read() if os.path.isfile(path) else None


# SIMULATION RUNS
# The VCD must span the window that the dump was asked for. The top's
# core_clk toggles in every window, so the last change lies within one period
# of the window's end.
def vcd_span(path):
    first = None
    unit = None
    with open(path, "rb") as handle:
        for line in handle:
            if line.startswith(b"$timescale"):
                unit = line.split()[1] if len(line.split()) > 2 else None
            if line.startswith(b"#"):
                first = int(line[1:])
                break
        if unit != b"1ps":
            return None, None
        handle.seek(0, os.SEEK_END)
        size = handle.tell()
        tail = 65536
        while True:
            handle.seek(max(0, size - tail))
            lines = handle.read().split(b"\n")[1:]
            stamps = [line for line in lines if line.startswith(b"#")]
            if stamps or tail >= size:
                break
            tail *= 4
    last = int(stamps[-1][1:]) if stamps else None
    return first, last


# A run counts when the bench passed on the netlists and the dump covered
# the window that the first pass found.
def check_run(report, work, run, window):
    bench = read_text(os.path.join(work, f"{run}.log"))
    dump = read_text(os.path.join(work, f"{window}_dump.log"))
    vcd = os.path.join(work, f"{window}.vcd")
    problems = []
    if bench is None:
        problems.append(f"no {run}.log")
    elif "BENCH PASS" not in bench or "BENCH FAIL" in bench:
        problems.append(f"the bench did not pass +test={run} on the netlists")
    if dump is None or not re.search(r"^POWER dumped ", dump, re.M):
        problems.append(f"no dump of the {window} window")
    if not os.path.isfile(vcd) or os.path.getsize(vcd) == 0:
        problems.append(f"no {window}.vcd")
    if not problems:
        span = re.search(r"^POWER dumped ([0-9.]+) to ([0-9.]+) ns", dump, re.M)
        start_ps = round(1000 * float(span.group(1)))
        end_ps = round(1000 * float(span.group(2)))
        first, last = vcd_span(vcd)
        if first != start_ps or last is None or not end_ps - CORE_PERIOD_PS <= last <= end_ps:
            problems.append(f"{window}.vcd spans {first} to {last} ps, not the window {start_ps} to {end_ps} ps")
    detail = "; ".join(problems)
    if not problems:
        detail = f"bench passed on the netlists, {window} window {span.group(1)} to {span.group(2)} ns"
    report.check(f"{run} run", not problems, detail)
    return not problems


def read_power(path):
    if not os.path.isfile(path):
        return None
    with open(path) as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    for row in rows:
        for key in GROUPS + ("annotated", "unannotated"):
            float(row[key])
    return rows


def standard_cells(row):
    return float(row["sequential"]) + float(row["combinational"]) + float(row["clock"])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", required=True, help="folder of the power runs")
    parser.add_argument("--limit", type=float, default=IDLE_LIMIT_PCT)
    args = parser.parse_args()

    report = Report()
    runs_good = check_run(report, args.work, "workload", "workload")
    runs_good &= check_run(report, args.work, "idle", "idle")

    levels = {}
    for level in ("swb_part", "swb_top"):
        path = os.path.join(args.work, f"power_{level}.tsv")
        try:
            rows = read_power(path)
        except (KeyError, ValueError, TypeError) as error:
            report.check(f"{level} power", False, f"{path} does not parse ({error})")
            continue
        if rows is None:
            report.check(f"{level} power", False, f"no {path}")
            continue
        levels[level] = rows

        coverage = [100.0 * float(row["annotated"]) / max(1.0, float(row["annotated"]) + float(row["unannotated"]))
                    for row in rows]
        scopes = sorted({row["scope"] for row in rows})
        windows = sorted({row["window"] for row in rows})
        wanted = PARTITION_COPIES if level == "swb_part" else 1
        good = (len(scopes) == wanted and windows == ["idle", "workload"]
                and len(rows) == 2 * wanted and min(coverage) >= MIN_ANNOTATED_PCT)
        report.check(
            f"{level} activity", good,
            f"{len(scopes)} {'copy' if len(scopes) == 1 else 'copies'} ({wanted} wanted), windows {', '.join(windows)}; "
            f"at least {min(coverage):.1f}% of pins annotated from the simulation "
            f"(wanted {MIN_ANNOTATED_PCT:g}%), parasitics {rows[0]['parasitics']}")

    if len(levels) < 2 or not runs_good:
        report.check("idle share", False, "not every level and run is available")
        print(f"idle power: {report.passed} passed, {report.failed} failed")
        return 1

    totals = {"idle": 0.0, "workload": 0.0}
    for level, rows in levels.items():
        power = {"idle": 0.0, "workload": 0.0}
        for row in rows:
            power[row["window"]] += standard_cells(row)
        for window in totals:
            totals[window] += power[window]
        copies = len({row["scope"] for row in rows})
        print(f"NOTE  {level} ({copies} {'copies' if copies > 1 else 'copy'}): standard cells "
              f"{1000 * power['idle']:.3f} mW idle, {1000 * power['workload']:.3f} mW at full load, "
              f"{100 * power['idle'] / power['workload']:.2f}%")

    share = 100.0 * totals["idle"] / totals["workload"]
    report.check(
        "idle share", share <= args.limit,
        f"{share:.2f}% of full load ({1000 * totals['idle']:.3f} of {1000 * totals['workload']:.3f} mW), "
        f"standard cells of swb_top and {PARTITION_COPIES} x swb_part, SRAMs excluded, "
        f"typical corner; limit {args.limit:g}%")
    print(f"idle power: {report.passed} passed, {report.failed} failed")
    return 1 if report.failed else 0


sys.exit(main())
