#!/usr/bin/env python3
import csv
import os
import re
import sys
import tomllib

SCALE = 1.25
DENSITY_SHARE = 0.70
DROP_SHARE = 0.02
SLOW_SUPPLY = 1.08
NETS = {"VDD": "power", "VSS": "ground"}

ir_dir = sys.argv[1] if len(sys.argv) > 1 else "build/signoff/octans_xpf/ir"
tech_lef = os.path.expandvars("$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef")

# accepted column names, units dropped
ALIASES = {
    "layer": {"layer"},
    "current": {"current", "current_a", "i", "amps"},
    "width": {"width", "width_um", "w"},
    "cuts": {"cuts", "cut_count", "ncuts"},
    "voltage": {"voltage", "voltage_v", "v", "volts"},
    "kind": {"kind", "type"},
    "x": {"x", "x_um", "x0"},
    "y": {"y", "y_um", "y0"},
}


def read_table(path, needed):
    if not os.path.exists(path):
        sys.exit(f"FAIL power_grid: {path} is missing (run signoff's ir check first)")
    with open(path, newline="") as handle:
        rows = list(csv.reader(handle))
    if not rows:
        sys.exit(f"FAIL power_grid: {path} is empty")
    columns = {}
    for index, name in enumerate(rows[0]):
        key = re.sub(r"\s*[\(\[].*[\)\]]\s*$", "", name.strip().lower())
        for field, names in ALIASES.items():
            if key in names:
                columns[field] = index
    missing = [field for field in needed if field not in columns]
    if missing:
        sys.exit(f"FAIL power_grid: {path} has an unknown header {rows[0]} (no {', '.join(missing)} column)")
    return columns, rows[1:]


def lef_limits(path):
    limits, cut_layers, layer = {}, set(), None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["END"]:
                layer = None
            elif layer and words[:2] == ["TYPE", "CUT"]:
                cut_layers.add(layer)
            elif layer and words[:2] == ["DCCURRENTDENSITY", "AVERAGE"]:
                if not re.fullmatch(r"[0-9.]+", words[2]):
                    sys.exit(f"FAIL power_grid: {layer} has a DCCURRENTDENSITY table, which this script does not read")
                limits[layer] = float(words[2])
    return limits, cut_layers


def power_supply():
    settings, include = {}, "signoff/octans_xpf.toml"
    while include:
        with open(include, "rb") as handle:
            part = tomllib.load(handle)
        include = part.pop("include", None)
        settings.update({key: value for key, value in part.items() if key not in settings})
    power = settings.get("power", {})
    corner = power.get("corner", "typ_1p20V_25C")
    match = re.search(r"(\d+)p(\d+)V", corner)
    if not match:
        sys.exit(f"FAIL power_grid: the power corner {corner} names no supply")
    return corner, float(f"{match.group(1)}.{match.group(2)}"), "corner" in power


limits, cut_layers = lef_limits(tech_lef)
corner, supply, chosen = power_supply()

# The targets are stated at the slow corner, while signoff takes power at its own corner, so the drop
# is held to 2% of the lower of the two supplies.
drop_limit = DROP_SHARE * min(supply, SLOW_SUPPLY)
print(f"power corner {corner} ({supply:.2f} V{'' if chosen else ', signoff default'}), "
      f"currents and drop scaled by {SCALE}, drop limit {DROP_SHARE:.0%} of {min(supply, SLOW_SUPPLY):.2f} V")

failures = 0
for net, kind in NETS.items():

    # current density
    columns, rows = read_table(f"{ir_dir}/{net}.current.csv", ["layer", "current"])
    worst = {}
    for row in rows:
        if "kind" in columns and re.search("pin|inst", row[columns["kind"]].lower()):
            continue
        layer = row[columns["layer"]]
        if layer not in limits:
            sys.exit(f"FAIL power_grid: {net} layer {layer} has no DCCURRENTDENSITY in {tech_lef}")
        milliamps = abs(float(row[columns["current"]])) * 1000.0 * SCALE
        if layer in cut_layers:
            if "cuts" not in columns:
                sys.exit(f"FAIL power_grid: {net}.current.csv gives no cut count for {layer}")
            density = milliamps / float(row[columns["cuts"]])
        else:
            if "width" not in columns or not row[columns["width"]]:
                sys.exit(f"FAIL power_grid: {net}.current.csv gives no width for a {layer} segment")
            density = milliamps / float(row[columns["width"]])
        ratio = density / limits[layer]
        if layer not in worst or ratio > worst[layer][0]:
            place = ", ".join(row[columns[axis]] for axis in ("x", "y") if axis in columns)
            worst[layer] = (ratio, density, place)
    if not worst:
        sys.exit(f"FAIL power_grid: {net}.current.csv holds no segment")
    for layer, (ratio, density, place) in sorted(worst.items(), key=lambda item: -item[1][0]):
        unit = "mA/cut" if layer in cut_layers else "mA/um"
        ok = ratio <= DENSITY_SHARE
        failures += not ok
        print(f"{'PASS' if ok else 'FAIL'} density {net} {layer}: {density:.3f} {unit} at ({place}), "
              f"{ratio:.1%} of the LEF's {limits[layer]:g} (limit {DENSITY_SHARE:.0%})")

    # static drop
    columns, rows = read_table(f"{ir_dir}/{net}.voltage.csv", ["voltage"])
    volts = [float(row[columns["voltage"]]) for row in rows]
    if not volts:
        sys.exit(f"FAIL power_grid: {net}.voltage.csv holds no node")
    if kind == "power" and max(volts) < 0.5 * supply:
        sys.exit(f"FAIL power_grid: {net}.voltage.csv does not hold node voltages (highest {max(volts)} V)")
    drop = (supply - min(volts) if kind == "power" else max(volts)) * SCALE
    ok = drop <= drop_limit
    failures += not ok
    print(f"{'PASS' if ok else 'FAIL'} drop {net}: {drop * 1000:.2f} mV, {drop / supply:.2%} of {supply:.2f} V "
          f"(limit {drop_limit * 1000:.1f} mV)")

print(f"check_power_grid: {'PASS' if failures == 0 else f'FAIL ({failures})'}")
sys.exit(1 if failures else 0)
