#!/usr/bin/env python3
"""Compares the paths of scripts/correlation.tcl on a flow stage's estimate with sign-off's extraction.

For each endpoint: the path delay (data arrival less the launch clock's arrival at the startpoint)
and the capacitance of the largest net on the sign-off path, in both, with their ratios. Fails when
an endpoint is missing from either report.

    python3 scripts/correlation.py estimate_report signoff_report [capacitance_tolerance delay_tolerance]
    python3 scripts/correlation.py --starts signoff_report endpoints_file > starts_file

The second form lists each endpoint of endpoints_file with the startpoint of its path in the report,
which scripts/correlation.tcl wrote in the order of that file, for CORR_STARTS of the other session.
"""
import re
import sys


def paths(report):
    found = {}
    for block in open(report).read().split("Startpoint: ")[1:]:
        start = block.split()[0]
        end = re.search(r"Endpoint: (\S+)", block).group(1)
        lines = block.splitlines()
        launch = None
        arrival = None
        nets = {}
        for index, line in enumerate(lines):
            fields = line.split()
            if launch is None and start in line and len(fields) >= 3 and ("(in)" in line or "/" in line):
                launch = float([field for field in fields if re.match(r"^-?\d+\.\d+$", field)][-1])
            if "data arrival time" in line and arrival is None:
                arrival = float(fields[0])
            match = re.match(r"\s+(\S+) \(net\)$", line)
            if match:
                nets[match.group(1)] = float(lines[index - 1].split()[0]) * 1000.0
        if launch is None or arrival is None:
            sys.exit(f"correlation: path to {end} not parsed")
        found[end] = (arrival - launch, nets)
    return found


def starts(report, endpoints_file):
    blocks = open(report).read().split("Startpoint: ")[1:]
    endpoints = open(endpoints_file).read().split()
    if len(blocks) != len(endpoints) or not blocks:
        sys.exit(f"correlation: {len(blocks)} paths in {report} for {len(endpoints)} endpoints")
    for endpoint, block in zip(endpoints, blocks):
        print(endpoint, block.split()[0])


def main():
    if len(sys.argv) == 4 and sys.argv[1] == "--starts":
        starts(sys.argv[2], sys.argv[3])
        return
    if len(sys.argv) < 3:
        sys.exit(__doc__)
    estimate = paths(sys.argv[1])
    signoff = paths(sys.argv[2])
    cap_tolerance = float(sys.argv[3]) if len(sys.argv) > 3 else 0.10
    delay_tolerance = float(sys.argv[4]) if len(sys.argv) > 4 else 0.05
    missing = set(signoff) ^ set(estimate)
    if missing:
        sys.exit(f"correlation: endpoints in one report only: {sorted(missing)[:5]}")
    print(f"{'endpoint':60s} {'net':>24s} {'C est':>7s} {'C so':>7s} {'ratio':>6s} {'D est':>7s} {'D so':>7s} {'ratio':>6s}")
    outside = 0
    for end, (delay, nets) in signoff.items():
        net, cap = max(nets.items(), key=lambda item: item[1])
        est_delay, est_nets = estimate[end]
        est_cap = est_nets.get(net)
        cap_ratio = est_cap / cap if est_cap is not None and cap > 0 else float("nan")
        delay_ratio = est_delay / delay if delay > 0 else float("nan")
        flag = ""
        if not (abs(cap_ratio - 1) <= cap_tolerance and abs(delay_ratio - 1) <= delay_tolerance):
            outside += 1
            flag = " *"
        print(f"{end[-60:]:60s} {net[-24:]:>24s} {est_cap if est_cap is not None else float('nan'):7.1f} {cap:7.1f} "
              f"{cap_ratio:6.2f} {est_delay:7.3f} {delay:7.3f} {delay_ratio:6.2f}{flag}")
    print(f"{outside} of {len(signoff)} paths outside {cap_tolerance:.0%} in capacitance or {delay_tolerance:.0%} in delay")
    sys.exit(1 if outside else 0)


if __name__ == "__main__":
    main()
