#!/usr/bin/env python3
"""Sorts failing endpoints by start unit, end unit and check, with the largest net on each path.

Reads the reports of scripts/miss_table.tcl (one per mode) and the routed DEF for net lengths, and
prints an RST table: endpoints, worst slack, and the worst path's largest net with its extracted
capacitance and routed length.

    python3 scripts/miss_table.py build/flow/final.def func=report_func.txt bist=report_bist.txt
"""
import re
import sys
from collections import defaultdict

from fit_wire_rc import routed_lengths


def unit(name):
    name = name.replace("\\", "")
    return name.split(".")[0] if "." in name else "(top)"


def paths(report):
    text = open(report).read()
    blocks = text.split("Startpoint: ")[1:]
    if not blocks and "slack" in text:
        sys.exit(f"miss_table: no path parsed in {report}")
    for block in blocks:
        start = block.split()[0]
        end = re.search(r"Endpoint: (\S+)", block).group(1)
        kind = "recovery" if "recovery check" in block else "setup"
        slack = re.search(r"(-?[\d.]+)\s+slack \((?:VIOLATED|MET)\)", block)
        if not slack:
            sys.exit(f"miss_table: no slack for the path to {end} in {report}")
        nets = []
        lines = block.splitlines()
        for index, line in enumerate(lines):
            match = re.match(r"\s+(\S+) \(net\)$", line)
            if match:
                fields = lines[index - 1].split()
                nets.append((match.group(1), float(fields[1]) * 1000.0, fields[-1].strip("()")))
        yield start, end, kind, float(slack.group(1)), nets


def main():
    if len(sys.argv) < 3:
        sys.exit(__doc__)
    lengths = routed_lengths(sys.argv[1])
    groups = defaultdict(list)
    for argument in sys.argv[2:]:
        mode, report = argument.split("=", 1)
        for start, end, kind, slack, nets in paths(report):
            if slack >= 0:
                continue
            groups[(kind, unit(start), unit(end))].append((slack, start, end, nets, mode))
    rows = []
    total = defaultdict(int)
    for key, members in groups.items():
        slack, start, end, nets, _ = min(members)
        net, cap, cell = max(nets, key=lambda item: item[1]) if nets else ("", 0.0, "")
        length = sum(lengths.get(net.replace("\\", ""), [0.0])[:5])
        counts = defaultdict(int)
        for member in members:
            counts[member[4]] += 1
            total[(member[4], key[0])] += 1
        endpoints = ", ".join(f"{count} {mode}" for mode, count in sorted(counts.items()))
        rows.append((*key, endpoints, slack, net, cell, cap, length))
    rows.sort(key=lambda row: row[4])
    header = ("check", "start unit", "end unit", "endpoints", "worst slack (ns)", "largest net on worst path",
              "driver", "cap (fF)", "routed (um)")
    print(".. list-table::\n   :header-rows: 1\n")
    for row in [header] + [(k, s, e, n, f"{w:.3f}", f"``{net}``" if net else "", f"``{cell}``",
                            f"{cap:.0f}", f"{length:.0f}") for k, s, e, n, w, net, cell, cap, length in rows]:
        print("   * - " + "\n     - ".join(row))
    print()
    for (mode, kind), count in sorted(total.items()):
        print(f"{mode} {kind}: {count} failing endpoints")


if __name__ == "__main__":
    main()
