#!/usr/bin/env python3
# Read latency by bank

import glob
import os
import re
import sys

LIMIT = 6
PAGES = [(g, t, p) for g in range(4) for t in range(2) for p in range(2)]
PAGE_LINE = re.compile(r"^LATENCY page g(\d)_t(\d)_p(\d) (\d+)$")
FIGURE_LINE = re.compile(r"^FIGURE read_latency_cycles (\d+)$")


def find_logs(path):
    # Take a log, or the latency runs in a sign-off folder
    if os.path.isdir(path):
        logs = sorted(glob.glob(os.path.join(path, "bench", "run.test=latency.log"))
                      + glob.glob(os.path.join(path, "bench", "run.test=latency,*.log")))
        if not logs:
            print(f"latency_table: no latency run under {path}/bench")
        return logs
    if not os.path.isfile(path):
        print(f"latency_table: no file {path}")
        return []
    return [path]


def check(log):
    print(f"latency_table: reading {log}")
    problems = []
    cycles = {}
    figure = None
    with open(log, errors="replace") as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if line.startswith("LATENCY"):
                match = PAGE_LINE.match(line)
                if not match:
                    problems.append(f"line {number} does not parse: {line}")
                    continue
                page = tuple(int(field) for field in match.groups()[:3])
                if page not in PAGES:
                    problems.append(f"line {number} names no page: {line}")
                elif page in cycles:
                    problems.append(f"line {number} repeats page g{page[0]}_t{page[1]}_p{page[2]}")
                else:
                    cycles[page] = int(match.group(4))
            elif line.startswith("FIGURE read_latency_cycles"):
                match = FIGURE_LINE.match(line)
                if not match:
                    problems.append(f"line {number} does not parse: {line}")
                elif figure is not None:
                    problems.append(f"line {number} repeats the figure")
                else:
                    figure = int(match.group(1))

    # Print the table, one row per pair
    print(f"{'segment':>8} {'pair':>5} {'page 0':>7} {'page 1':>7} {'worst':>6}")
    for segment in range(4):
        for pair in range(2):
            row = [cycles.get((segment, pair, page)) for page in range(2)]
            known = [value for value in row if value is not None]
            cells = ["-" if value is None else str(value) for value in row + [max(known, default=None)]]
            print(f"{segment:>8} {pair:>5} {cells[0]:>7} {cells[1]:>7} {cells[2]:>6}")

    # Check completeness, limit and figure
    missing = [f"g{g}_t{t}_p{p}" for g, t, p in PAGES if (g, t, p) not in cycles]
    if missing:
        problems.append(f"{len(missing)} pages missing: {' '.join(missing)}")
    worst = max(cycles.values()) if cycles else None
    if worst is not None:
        slowest = [f"g{g}_t{t}_p{p}" for (g, t, p), value in sorted(cycles.items()) if value == worst]
        where = " ".join(slowest) if len(slowest) <= 4 else f"{len(slowest)} of {len(cycles)} pages"
        print(f"worst {worst} cycles on {where}, limit {LIMIT}")
        over = [f"g{g}_t{t}_p{p}={value}" for (g, t, p), value in sorted(cycles.items()) if value > LIMIT]
        if over:
            problems.append(f"above {LIMIT} cycles: {' '.join(over)}")
    if figure is None:
        problems.append("no FIGURE read_latency_cycles line")
    elif worst is not None and figure != worst:
        problems.append(f"figure {figure} differs from the worst page, {worst}")

    for problem in problems:
        print(f"latency_table: {problem}")
    return not problems


def main():
    if len(sys.argv) != 2:
        print("usage: latency_table.py <bench log or sign-off folder>")
        return 2
    logs = find_logs(sys.argv[1])
    results = [check(log) for log in logs]
    passed = bool(results) and all(results)
    print(f"{'PASS' if passed else 'FAIL'} read latency, {sum(results)} of {len(logs)} logs complete and within {LIMIT} cycles")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
