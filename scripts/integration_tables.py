import argparse
import csv
import json
import re
import sys
import tomllib
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("--run", required=True)
parser.add_argument("--tables", default="build/integration")
parser.add_argument("--clocks", default="build/clock_report/clock_arrival.csv")
parser.add_argument("--signoff", default="build/signoff/octans_xpf")
parser.add_argument("--config", default="signoff/octans_xpf.toml")
parser.add_argument("--limits", default="signoff/octans_xpf.limits.toml")
parser.add_argument("--doc", default="doc/integration.rst")
arguments = parser.parse_args()
tables = Path(arguments.tables)


def list_table(title, header, rows, widths=None):
    lines = [f".. list-table:: {title}".rstrip(), "   :header-rows: 1"]
    if widths:
        lines.append("   :widths: " + " ".join(str(width) for width in widths))
    lines.append("")
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}".rstrip())
        lines.extend(f"     - {cell}".rstrip() for cell in row[1:])
    return "\n".join(lines)


def csv_table(title, header, rows, widths):
    lines = [f".. csv-table:: {title}", "   :header: " + ", ".join(f'"{cell}"' for cell in header),
             "   :widths: " + " ".join(str(width) for width in widths), ""]
    lines.extend("   " + ", ".join(f'"{cell}"' for cell in row) for row in rows)
    return "\n".join(lines)


def tsv(name):
    with open(tables / name) as file:
        return [line.rstrip("\n").split("\t") for line in file if line.strip()]


# pins along each edge, buses folded into runs
edges = {"west": "south to north", "south": "west to east", "east": "south to north", "north": "west to east"}
pins = tsv("pins.tsv")
rows = []
for edge, direction in edges.items():
    on_edge = sorted((float(along), name, layer) for side, along, name, layer in pins if side == edge)
    runs = []
    for along, name, layer in on_edge:
        match = re.fullmatch(r"(.+)\[(\d+)\]", name)
        base, index = (match.group(1), int(match.group(2))) if match else (name, None)
        last = runs[-1] if runs else None
        if (last and index is not None and last["base"] == base and last["layer"] == layer
                and abs(index - last["last"]) == 1 and (last["step"] in (0, index - last["last"]))):
            last.update(step=index - last["last"], last=index, to=along)
        else:
            runs.append({"base": base, "first": index, "last": index, "step": 0, "layer": layer, "from": along,
                         "to": along})
    for order, run in enumerate(runs, 1):
        if run["first"] is None:
            text = f"``{run['base']}``"
        elif run["first"] == run["last"]:
            text = f"``{run['base']}[{run['first']}]``"
        else:
            text = f"``{run['base']}[{run['first']}]`` to ``{run['base']}[{run['last']}]``"
        place = f"{run['from']:.2f}" if run["from"] == run["to"] else f"{run['from']:.2f} to {run['to']:.2f}"
        rows.append([edge if order == 1 else "", str(order), text, run["layer"], place])
inside = [name for side, along, name, layer in pins if side not in edges]
if inside:
    sys.exit(f"integration_tables: pins off the die edge: {' '.join(inside)}")
pin_table = csv_table(f"Signal pins, run {arguments.run}",
                      ["edge", "order", "pins", "layer", "at (um)"], rows, [8, 6, 50, 10, 26])

# supply taps, held to the sign-off configuration's sources
sources = tomllib.loads(Path(arguments.config).read_text()).get("power", {}).get("sources", {})
rows = []
for net, side, layer, x, y, width, height in sorted(tsv("taps.tsv"), key=lambda row: (row[0], row[1] != "north",
                                                                                       float(row[3]))):
    listed = any(layer == point[0] and abs(float(x) - point[1]) <= float(width) / 2
                 and abs(float(y) - point[2]) <= float(height) / 2 for point in sources.get(net, []))
    if not listed:
        sys.exit(f"integration_tables: the {net} pin at ({x}, {y}) is no source of [power] in {arguments.config}")
    rows.append([f"``{net}``", side, layer, x, y, f"{width} x {height}"])
if sum(len(points) for points in sources.values()) != len(rows):
    sys.exit(f"integration_tables: {len(rows)} supply pins against "
             f"{sum(len(points) for points in sources.values())} sources in {arguments.config}")
tap_table = list_table(f"Supply pins, run {arguments.run}",
                       ["net", "edge", "layer", "centre x (um)", "centre y (um)", "size (um)"], rows)

# scan chains
rows = []
for chain, scan_in, scan_out, length, clocks, counts in tsv("chains.tsv"):
    rows.append([chain, f"``{scan_in}``", f"``{scan_out}``", length,
                 ", ".join(f"``{clock}``" for clock in clocks.split())])
chain_table = list_table(f"Scan chains, run {arguments.run}",
                         ["chain", "scan input", "scan output", "flops", "clock in shift"], rows)

# clock arrival
with open(arguments.clocks) as file:
    arrivals = list(csv.DictReader(file))
rows = []
for row in arrivals:
    rows.append([f"``{row['clock']}``", row["corner"], row["registers"], row["count"], row["min_ns"], row["mean_ns"],
                 row["max_ns"], row["skew_ns"]])
clock_table = list_table(f"Clock insertion delay, run {arguments.run}",
                         ["clock", "corner", "registers", "count", "min (ns)", "mean (ns)", "max (ns)", "skew (ns)"],
                         rows)

# workload power and static drop
report = json.loads((Path(arguments.signoff) / "report.json").read_text())
figures = report["figures"]
limit = tomllib.loads(Path(arguments.limits).read_text())["limits"]["ir_drop_pct"]
power_text = next(item["text"] for item in report["checks"]["power"]["items"] if item["name"] == "total")
corner = re.search(r"corner (\S+)", power_text).group(1)
rows = [
    ["workload power", f"{figures['power_mw']:.1f} mW", f"run ``test=workload``, mode ``func``, corner ``{corner}``"],
    ["clock network", f"{figures['clock_power_mw']:.1f} mW", ""],
    ["internal, switching, leakage",
     f"{figures['internal_power_mw']:.1f}, {figures['switching_power_mw']:.1f}, {figures['leakage_power_mw']:.3f} mW", ""],
]
for item in report["checks"]["ir"]["items"]:
    net = item["name"].split("/")[-1]
    percent, millivolts, where = re.match(r"([\d.]+) %.*?, ([\d.]+) mV at (\S+)", item["text"]).groups()
    share = float(percent) / limit * 100
    rows.append([f"worst static drop on ``{net}``", f"{float(percent):.2f} % ({float(millivolts):.2f} mV)",
                 f"{share:.0f} % of the block's {limit} % at this power, near ``{where}``"])
power_table = list_table(f"Workload power and static drop, run {arguments.run}", ["figure", "value", "note"], rows,
                         [30, 25, 45])

# tables into the document, between their markers
document = Path(arguments.doc)
text = document.read_text()
for name, table in (("pins", pin_table), ("taps", tap_table), ("chains", chain_table), ("clocks", clock_table),
                    ("power", power_table)):
    pattern = re.compile(rf"(\.\. begin generated {name}\n).*?(\n\.\. end generated {name}\n)", re.S)
    if not pattern.search(text):
        sys.exit(f"integration_tables: no markers for the {name} table in {document}")
    text = pattern.sub(lambda match: match.group(1) + "\n" + table + "\n" + match.group(2), text)
document.write_text(text)
print(f"integration_tables: five tables of run {arguments.run} written into {document}")
