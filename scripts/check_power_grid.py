#!/usr/bin/env python3
import csv
import os
import re
import subprocess
import sys
import tempfile
import tomllib

SCALE = 1.25
DENSITY_SHARE = 0.70
DROP_SHARE = 0.02
SLOW_SUPPLY = 1.08
NETS = {"VDD": "power", "VSS": "ground"}

ir_dir = sys.argv[1] if len(sys.argv) > 1 else "build/signoff/octans_xpf/ir"
odb_file = os.environ.get("CHECK_ODB", "build/flow/7_final.odb")
tech_lef = os.path.expandvars("$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef")

# The ir check writes one row for each resistor of its grid model, between two nodes. A row within
# one layer is a piece of wire, and a row between two layers is a via array or one cut of it.
CURRENT_HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location", "Node1 Layer", "Node1 X location",
                  "Node1 Y location", "Current"]
VOLTAGE_HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
TILE = 10.0
SLACK = 0.01


def read_table(path, header):
    if not os.path.exists(path):
        sys.exit(f"FAIL power_grid: {path} is missing (run signoff's ir check first)")
    with open(path, newline="") as handle:
        rows = list(csv.reader(handle))
    if not rows:
        sys.exit(f"FAIL power_grid: {path} is empty")
    if [name.strip() for name in rows[0]] != header:
        sys.exit(f"FAIL power_grid: {path} has an unknown header {rows[0]}")
    for number, row in enumerate(rows[1:], 2):
        if len(row) != len(header):
            sys.exit(f"FAIL power_grid: {path} line {number} has {len(row)} fields, not {len(header)}")
    return rows[1:]


# supply shapes of the final database, indexed by tiles of 10 um
def read_shapes(odb_file):
    path = os.path.join(tempfile.mkdtemp(), "supply_shapes.csv")
    result = subprocess.run(["openroad", "-no_init", "-exit", "scripts/supply_shapes.tcl"],
                            env=dict(os.environ, CHECK_ODB=odb_file, SHAPES_CSV=path),
                            capture_output=True, text=True)
    if result.returncode != 0 or not os.path.exists(path):
        sys.exit(f"FAIL power_grid: scripts/supply_shapes.tcl failed on {odb_file}\n{result.stderr[-2000:]}")
    wires, pins, vias = {}, {}, {}
    with open(path, newline="") as handle:
        for row in csv.DictReader(handle):
            box = tuple(float(row[key]) for key in ("xmin", "ymin", "xmax", "ymax"))
            if row["kind"] in ("wire", "pin"):
                key, entry, table = (row["net"], row["layer"]), box, wires if row["kind"] == "wire" else pins
            elif row["kind"] == "via":
                key, entry, table = (row["net"], row["layer"], row["top"]), box + (int(row["cuts"]),), vias
            else:
                sys.exit(f"FAIL power_grid: scripts/supply_shapes.tcl wrote an unknown kind {row['kind']}")
            tiles = table.setdefault(key, {})
            for tile_x in range(int(box[0] // TILE), int(box[2] // TILE) + 1):
                for tile_y in range(int(box[1] // TILE), int(box[3] // TILE) + 1):
                    tiles.setdefault((tile_x, tile_y), []).append(entry)
    return wires, pins, vias


REACH = 5.0


def nearby(table, key, x, y):
    tiles = table.get(key, {})
    seen = set()
    for tile_x in (int(x // TILE) - 1, int(x // TILE), int(x // TILE) + 1):
        for tile_y in (int(y // TILE) - 1, int(y // TILE), int(y // TILE) + 1):
            for box in tiles.get((tile_x, tile_y), []):
                if box not in seen:
                    seen.add(box)
                    yield box


def inside(box, x, y):
    return box[0] - SLACK <= x <= box[2] + SLACK and box[1] - SLACK <= y <= box[3] + SLACK


def candidates(table, key, x, y):
    return table.get(key, {}).get((int(x // TILE), int(y // TILE)), [])


def width(box):
    return min(box[2] - box[0], box[3] - box[1])


# A piece that no single pin shape holds runs from one shape into another, for example from the rail
# into a pin finger, and is taken at the narrower of its two ends.
def pin_widths(net, x0, y0, x1, y1):
    key = (net, "Metal1")
    held = [width(box) for box in candidates(pins, key, x0, y0) if inside(box, x0, y0) and inside(box, x1, y1)]
    if held:
        return held
    ends = []
    for x, y in ((x0, y0), (x1, y1)):
        found = [width(box) for box in candidates(wires, key, x, y) + candidates(pins, key, x, y) if inside(box, x, y)]
        if not found:
            return []
        ends.append(max(found))
    return [min(ends)]


def lef_limits(path):
    limits, cut_layers, layer, order = {}, set(), None, []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
                order.append(layer)
            elif words[:1] == ["END"]:
                layer = None
            elif layer and words[:2] == ["TYPE", "CUT"]:
                cut_layers.add(layer)
            elif layer and words[:2] == ["DCCURRENTDENSITY", "AVERAGE"]:
                if not re.fullmatch(r"[0-9.]+", words[2]):
                    sys.exit(f"FAIL power_grid: {layer} has a DCCURRENTDENSITY table, which this script does not read")
                limits[layer] = float(words[2])
    cut_between = {}
    for index in range(1, len(order) - 1):
        if order[index] in cut_layers and order[index - 1] not in cut_layers and order[index + 1] not in cut_layers:
            cut_between[(order[index - 1], order[index + 1])] = order[index]
    return limits, cut_layers, cut_between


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


limits, cut_layers, cut_between = lef_limits(tech_lef)
corner, supply, chosen = power_supply()

# The targets are stated at the slow corner, while signoff takes power at its own corner, so the drop
# is held to 2% of the lower of the two supplies.
# Each drop is given as a share of that same supply.
drop_base = min(supply, SLOW_SUPPLY)
drop_limit = DROP_SHARE * drop_base
print(f"power corner {corner} ({supply:.2f} V{'' if chosen else ', signoff default'}), "
      f"currents and drop scaled by {SCALE}, drop limit {DROP_SHARE:.0%} of {drop_base:.2f} V")

wires, pins, vias = read_shapes(odb_file)
failures = 0
for net, kind in NETS.items():

    # current density
    # A wire's current is taken over the narrow side of the shape under it, so that a piece which
    # crosses a strap is not credited with the strap's length. The currents of all resistors inside one
    # via array are added and taken over its cuts.
    worst = {}
    arrays = {}
    stubs = 0
    for row in read_table(f"{ir_dir}/{net}.current.csv", CURRENT_HEADER):
        layer0, layer1 = row[0], row[3]
        x0, y0, x1, y1 = (float(row[index]) for index in (1, 2, 4, 5))
        milliamps = abs(float(row[6])) * 1000.0 * SCALE
        if layer0 == layer1:
            if layer0 not in limits:
                sys.exit(f"FAIL power_grid: {net} layer {layer0} has no DCCURRENTDENSITY in {tech_lef}")
            widths = [width(box) for box in candidates(wires, (net, layer0), x0, y0)
                      if inside(box, x0, y0) and inside(box, x1, y1)]
            # A Metal1 piece inside a cell's supply pin lies off the grid's shapes, and is taken at the
            # width of that pin's own shapes. The grid model can route a rail's current through such a
            # piece, so this overstates the density there but never understates it.
            if not widths and layer0 == "Metal1":
                widths = pin_widths(net, x0, y0, x1, y1)
                stubs += 1
            if not widths:
                sys.exit(f"FAIL power_grid: no {net} shape on {layer0} holds the segment ({x0}, {y0}) to ({x1}, {y1})")
            density = milliamps / max(widths)
            entry = (layer0, density / limits[layer0], density, f"{x0:.2f}, {y0:.2f}")
        else:
            # The model's via nodes can sit a few um off the array, so the nearest array within
            # REACH of the node is taken.
            found, nearest = None, REACH
            for key in ((net, layer0, layer1), (net, layer1, layer0)):
                for box in nearby(vias, key, x0, y0):
                    distance = max(box[0] - x0, x0 - box[2], box[1] - y0, y0 - box[3], 0.0)
                    if distance <= nearest:
                        found, nearest = (key, box), distance
            if not found:
                sys.exit(f"FAIL power_grid: no {net} via from {layer0} to {layer1} at ({x0}, {y0})")
            arrays[found] = arrays.get(found, 0.0) + milliamps
            continue
        if entry[0] not in worst or entry[1] > worst[entry[0]][0]:
            worst[entry[0]] = entry[1:]
    for ((_, bottom, top), box), milliamps in arrays.items():
        cut = cut_between.get((bottom, top))
        if cut is None or cut not in limits:
            sys.exit(f"FAIL power_grid: no cut layer with a DCCURRENTDENSITY between {bottom} and {top}")
        density = milliamps / box[4]
        ratio = density / limits[cut]
        if cut not in worst or ratio > worst[cut][0]:
            worst[cut] = (ratio, density, f"{(box[0] + box[2]) / 2:.2f}, {(box[1] + box[3]) / 2:.2f}")
    if not worst:
        sys.exit(f"FAIL power_grid: {net}.current.csv holds no segment")
    print(f"{net}: {stubs} Metal1 pieces inside cell pins taken at their pin's width, {len(arrays)} via arrays")
    for layer, (ratio, density, place) in sorted(worst.items(), key=lambda item: -item[1][0]):
        unit = "mA/cut" if layer in cut_layers else "mA/um"
        ok = ratio <= DENSITY_SHARE
        failures += not ok
        print(f"{'PASS' if ok else 'FAIL'} density {net} {layer}: {density:.3f} {unit} at ({place}), "
              f"{ratio:.1%} of the LEF's {limits[layer]:g} (limit {DENSITY_SHARE:.0%})")

    # static drop
    rows = read_table(f"{ir_dir}/{net}.voltage.csv", VOLTAGE_HEADER)
    volts = [float(row[5]) for row in rows]
    if not volts:
        sys.exit(f"FAIL power_grid: {net}.voltage.csv holds no node")
    if kind == "power" and max(volts) < 0.5 * supply:
        sys.exit(f"FAIL power_grid: {net}.voltage.csv does not hold node voltages (highest {max(volts)} V)")
    drop = (supply - min(volts) if kind == "power" else max(volts)) * SCALE
    ok = drop <= drop_limit
    failures += not ok
    print(f"{'PASS' if ok else 'FAIL'} drop {net}: {drop * 1000:.2f} mV, {drop / drop_base:.2%} of {drop_base:.2f} V "
          f"(limit {drop_limit * 1000:.1f} mV)")

print(f"check_power_grid: {'PASS' if failures == 0 else f'FAIL ({failures})'}")
sys.exit(1 if failures else 0)
