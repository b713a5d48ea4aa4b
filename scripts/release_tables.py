#!/usr/bin/env python3
"""Writes the timing, electrical and grid tables of a release run record as reStructuredText.

usage: release_tables.py SIGNOFF_OUT GRID_LOG RUN COMMIT

SIGNOFF_OUT is the sign-off command's output folder of the run, GRID_LOG the output of
scripts/check_power_grid.py on its ir folder.
"""
import json
import os
import re
import sys

signoff_out, grid_log, run, commit = sys.argv[1:5]
modes = ["func", "bist", "shift"]
corners = ["slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C"]


def fail(message):
    sys.exit(f"release_tables: {message}")


def table(title, header, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return "\n".join(lines) + "\n"


# timing
# Every slack row of a mode and corner is read, so TNS is the sum over all timed endpoints.
timing_rows = []
for mode in modes:
    for corner in corners:
        path = os.path.join(signoff_out, "timing", mode, corner, "sta.tsv")
        if not os.path.exists(path):
            fail(f"no slack list at {path}")
        worst = {}
        total = {}
        count = 0
        with open(path) as handle:
            for line in handle:
                fields = line.rstrip("\n").split("\t")
                if fields[0] != "slack":
                    continue
                if len(fields) < 5:
                    fail(f"unparsed slack row in {path}: {line.strip()}")
                check = fields[2].replace("output ", "")
                try:
                    slack = float(fields[4])
                except ValueError:
                    fail(f"unparsed slack in {path}: {line.strip()}")
                worst[check] = min(worst.get(check, slack), slack)
                total[check] = total.get(check, 0.0) + min(slack, 0.0)
                count += 1
        for check in ["setup", "hold"]:
            if check not in worst:
                fail(f"no {check} slack in {path}")

        def value(check, figures):
            return f"{figures[check]:+.3f}" if check in figures else "none timed"

        timing_rows.append([mode, corner, value("setup", worst), f"{total['setup']:.3f}", value("recovery", worst),
                            value("hold", worst), f"{total['hold']:.3f}", value("removal", worst), str(count)])

# electrical
report_path = os.path.join(signoff_out, "report.json")
if not os.path.exists(report_path):
    fail(f"no report at {report_path}")
with open(report_path) as handle:
    report = json.load(handle)
electrical = {item["name"]: item for item in report["checks"]["electrical"]["items"]}
electrical_rows = []
pattern = re.compile(r"^(\d+) pins over; worst (\S+) ([0-9.]+) (ns|fF)? ?\(at most ([0-9.]+)\)")
fanout_pattern = re.compile(r"^(\d+) pins over; worst (\S+ \d+ \(at most \d+\)(, \S+ \d+ \(at most \d+\))*)$")
fanout_pin = re.compile(r"(\S+) (\d+) \(at most (\d+)\)")
for mode in modes:
    for corner in corners:
        row = [mode, corner]
        for kind in ["slew", "capacitance", "fanout"]:
            name = f"{kind}/{mode}/{corner}"
            if name not in electrical:
                fail(f"no electrical item {name}")
            text = electrical[name]["text"]
            match = (fanout_pattern if kind == "fanout" else pattern).match(text)
            if not match:
                fail(f"unparsed electrical item {name}: {text}")
            if kind == "fanout":
                # the item names the port and the cell pin of largest fanout apart
                pins = [(int(count), name, limit) for name, count, limit in fanout_pin.findall(match.group(2))]
                worst_value, pin, limit = max(pins)
                row.append(f"{match.group(1)} over, worst {worst_value} of {limit} (``{pin.rstrip(',')}``)")
            else:
                over, pin, worst_value, unit, limit = match.groups()
                row.append(f"{over} over, worst {worst_value} of {limit} {unit or ''} (``{pin}``)".replace("  ", " "))
        electrical_rows.append(row)

# grid
grid_rows = []
density = re.compile(r"^(PASS|FAIL) density (VDD|VSS) (\S+): ([0-9.]+) (mA/um|mA/cut) at \(([0-9.]+), ([0-9.]+)\), "
                     r"([0-9.]+)% of the LEF's ([0-9.]+) \(limit 70%\)$")
drop = re.compile(r"^(PASS|FAIL) drop (VDD|VSS): ([0-9.]+) mV, ([0-9.]+)% of ([0-9.]+) V \(limit ([0-9.]+) mV\)$")
known = re.compile(r"^(power corner |VDD: |VSS: |check_power_grid: )")
verdict = None
with open(grid_log) as handle:
    for line in handle:
        line = line.rstrip("\n")
        if not line:
            continue
        match = density.match(line)
        if match:
            state, net, layer, current, unit, x, y, share, limit = match.groups()
            grid_rows.append([net, layer, f"{current} {unit}", f"{share}% of {limit}", f"({x}, {y})", state])
            continue
        match = drop.match(line)
        if match:
            state, net, millivolts, share, supply, limit = match.groups()
            grid_rows.append([net, "static drop", f"{millivolts} mV", f"{share}% of {supply} V (limit {limit} mV)", "", state])
            continue
        if line.startswith("check_power_grid: "):
            verdict = line.split(": ", 1)[1]
        if not known.match(line):
            fail(f"unparsed line in {grid_log}: {line}")
if verdict is None:
    fail(f"no verdict in {grid_log}")
if not grid_rows:
    fail(f"no figure in {grid_log}")

print(table(f"Slack per mode and corner (ns), run {run}, commit {commit}",
            ["mode", "corner", "setup WNS", "setup TNS", "recovery WNS", "hold WNS", "hold TNS", "removal WNS",
             "timed checks"], timing_rows))
print(table(f"Slew (ns), capacitance (fF) and fanout, run {run}, commit {commit}",
            ["mode", "corner", "slew", "capacitance", "fanout"], electrical_rows))
print(table(f"Supply grid at 1.25 times the workload power, run {run}, commit {commit} (grid check {verdict})",
            ["rail", "layer or via", "worst", "share", "at (um)", "verdict"], grid_rows))
