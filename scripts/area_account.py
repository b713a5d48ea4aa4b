#!/usr/bin/env python3
import argparse
import collections
import csv
import json
import os
import re
import sys

SCRIPT = "scripts/area_account.py"
ENABLE_TYPES = re.compile(r"^\$_(DFFE|SDFFE|SDFFCE|DFFSRE|ALDFFE)_")
REGISTER_SUFFIX = re.compile(r"\$_[A-Z]+_[A-Z0-9]+_$")
SIZE_BINS = [(1, 1), (2, 3), (4, 7), (8, 15), (16, 31), (32, 63), (64, None)]


def fail(message):
    print(f"area_account: {message}", file=sys.stderr)
    sys.exit(1)


def rst_table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}".rstrip() for cell in row[1:])
    return "\n".join(lines) + "\n"


def number(value, digits=0):
    return f"{value:,.{digits}f}"


def bin_label(low, high):
    if high is None:
        return f"{low} or more"
    return str(low) if low == high else f"{low} to {high}"


def size_bin(size):
    for low, high in SIZE_BINS:
        if size >= low and (high is None or size <= high):
            return bin_label(low, high)
    fail(f"no bin for {size}")


def unit_of(name):
    return name.split(".", 1)[0] if "." in name else "top"


def register_base(name):
    name = REGISTER_SUFFIX.sub("", name)
    name = name.split(".", 1)[1] if "." in name else name
    return re.sub(r"(\[\d+\])+$", "", name)


def group_name(registers):
    bases = collections.Counter(register_base(name) for name in registers)
    names = [base for base, _ in bases.most_common()]
    if len(names) <= 2:
        return ", ".join(names)
    return f"{names[0]}, {names[1]} and {len(names) - 2} more"


# enable registers of the synthesis

class Netlist:
    def __init__(self, path):
        design = json.load(open(path))
        self.module = design["modules"]["octans_xpf"]
        self.ports = {}
        for name, port in self.module["ports"].items():
            for bit in port["bits"]:
                self.ports[bit] = (name, port["direction"])
        self.names = collections.defaultdict(list)
        for name, net in self.module["netnames"].items():
            if net.get("hide_name"):
                continue
            for index, bit in enumerate(net["bits"]):
                label = name if len(net["bits"]) == 1 else f"{name}[{index + net.get('offset', 0)}]"
                self.names[bit].append(label)
        self.drivers = {}
        for name, cell in self.module["cells"].items():
            for port, bits in cell["connections"].items():
                if cell["port_directions"].get(port) == "output":
                    for bit in bits:
                        self.drivers[bit] = (name, cell)

    def bit_name(self, bit):
        if bit in self.ports:
            return self.ports[bit][0]
        names = self.names.get(bit)
        if not names:
            return None
        return min(names, key=lambda name: (name.count("."), len(name), name))

    def clock_roots(self, bit):
        roots = set()
        seen = set()
        pending = [bit]
        while pending:
            bit = pending.pop()
            if bit in seen or isinstance(bit, str):
                continue
            seen.add(bit)
            if bit in self.ports:
                roots.add(self.ports[bit][0])
                continue
            if bit not in self.drivers:
                continue
            _, cell = self.drivers[bit]
            # a clock gate passes its clock only
            inputs = ["CLK"] if cell["type"] == "sg13g2_slgcp_1" else [
                port for port, direction in cell["port_directions"].items() if direction == "input"]
            for port in inputs:
                pending.extend(cell["connections"].get(port, []))
        clocks = sorted(root for root in roots if root.startswith("clk_"))
        return "+".join(clocks) if clocks else "none"


def enable_groups(netlist):
    groups = {}
    for name, cell in netlist.module["cells"].items():
        if not ENABLE_TYPES.match(cell["type"]):
            continue
        clock = cell["connections"]["C"][0]
        enable = cell["connections"]["E"][0]
        polarity = cell["type"].split("_")[-2][-1]
        key = (clock, enable, polarity)
        groups.setdefault(key, []).append((name, cell["type"]))
    return groups


def unit_areas(path):
    areas = collections.Counter()
    for module, figures in json.load(open(path))["modules"].items():
        if "$octans_xpf." not in module:
            continue
        instance = module.split("$octans_xpf.", 1)[1]
        areas[instance.split(".", 1)[0]] += figures["area"]
    return areas


def command_enables(arguments):
    account = arguments.account
    netlist = Netlist(os.path.join(account, "registers.json"))
    groups = enable_groups(netlist)
    mapped_before_flattening = collections.Counter()
    for members in groups.values():
        for name, _ in members:
            mapped_before_flattening[unit_of(name)] += 1
    # registers that the flattened design no longer uses are left out
    kept = synthesis_instances(arguments.netlist)
    for key in list(groups):
        groups[key] = [member for member in groups[key] if member[0] in kept]
        if not groups[key]:
            del groups[key]
    registers_by_unit = collections.Counter()
    for members in groups.values():
        for name, _ in members:
            registers_by_unit[unit_of(name)] += 1

    with_enables = unit_areas(os.path.join(account, "mapped_enables.json"))
    enables_active = unit_areas(os.path.join(account, "mapped_enables_active.json"))
    flat = {}
    for variant in ["enables", "enables_active"]:
        flat[variant] = json.load(open(os.path.join(account, f"flat_{variant}.json")))["design"]["area"]
    design_figure = (flat["enables"] - flat["enables_active"]) / sum(registers_by_unit.values())
    # A unit whose difference is within the mapping's own spread takes the figure of the whole
    # design. Two instances of one module can map some hundred um2 apart.
    per_register = {}
    measured = {}
    for unit, count in mapped_before_flattening.items():
        difference = with_enables[unit] - enables_active[unit]
        if abs(difference) < arguments.noise * with_enables[unit]:
            per_register[unit] = design_figure
            measured[unit] = False
        else:
            per_register[unit] = difference / count
            measured[unit] = True

    rows = []
    for (clock, enable, polarity), members in groups.items():
        names = sorted(name for name, _ in members)
        units = sorted({unit_of(name) for name in names})
        kinds = sorted({cell_type for _, cell_type in members})
        enable_name = netlist.bit_name(enable)
        multiplexers = sum(per_register[unit_of(name)] for name in names)
        rows.append({
            "clock": netlist.clock_roots(clock),
            "clock net": netlist.bit_name(clock) or "",
            "enable": enable_name or "",
            "polarity": "high" if polarity == "P" else "low",
            "group": group_name(names),
            "registers": len(names),
            "unit": " ".join(units),
            "types": " ".join(kinds),
            "multiplexer um2": multiplexers,
        })
    rows.sort(key=lambda row: (row["unit"], -row["registers"], row["group"]))

    with open(arguments.csv, "w", newline="") as file:
        file.write(f"# made by {SCRIPT} enables, {arguments.run}\n")
        writer = csv.DictWriter(file, fieldnames=list(rows[0].keys()))
        writer.writeheader()
        for row in rows:
            writer.writerow(dict(row, **{"multiplexer um2": f"{row['multiplexer um2']:.1f}"}))

    total_registers = sum(row["registers"] for row in rows)
    total_area = sum(row["multiplexer um2"] for row in rows)
    print(f"{len(rows)} groups, {total_registers} registers, {total_area:.1f} um2 by unit; "
          f"mapped area {flat['enables']:.1f} um2 with enables, {flat['enables_active']:.1f} um2 with enables active, "
          f"difference {flat['enables'] - flat['enables_active']:.1f} um2 after flattening, "
          f"{design_figure:.2f} um2 per register\n")

    unit_rows = []
    for unit in sorted(registers_by_unit, key=lambda unit: -registers_by_unit[unit]):
        unit_groups = [row for row in rows if row["unit"] == unit]
        clocks = sorted({row["clock"] for row in unit_groups})
        unit_rows.append([f"``{unit}``", ", ".join(clocks), number(len(unit_groups)), number(registers_by_unit[unit]),
                          number(per_register[unit], 1) + ("" if measured[unit] else " (design)"),
                          number(sum(row["multiplexer um2"] for row in unit_groups))])
    unit_rows.append(["total", "", number(len(rows)), number(total_registers),
                      number(total_area / total_registers, 1), number(total_area)])
    print(rst_table(["unit", "clocks", "groups", "registers", "um2 per register", "multiplexers (um2)"], unit_rows))

    bin_rows = []
    for low, high in SIZE_BINS:
        label = bin_label(low, high)
        members = [row for row in rows if size_bin(row["registers"]) == label]
        bin_rows.append([label, number(len(members)), number(sum(row["registers"] for row in members)),
                         number(sum(row["multiplexer um2"] for row in members))])
    bin_rows.append(["total", number(len(rows)), number(total_registers), number(total_area)])
    print(rst_table(["registers in the group", "groups", "registers", "multiplexers (um2)"], bin_rows))

    type_counts = collections.Counter()
    for members in groups.values():
        for _, cell_type in members:
            type_counts[cell_type] += 1
    print(rst_table(["Yosys cell", "registers"], [[f"``{name}``", number(count)] for name, count in sorted(type_counts.items())]))

    largest = sorted(rows, key=lambda row: -row["registers"])[:arguments.largest]
    print(rst_table(["unit", "clock", "enable", "group", "registers", "multiplexers (um2)"], [
        [f"``{row['unit']}``", row["clock"], f"``{row['enable']}``" if row["enable"] else "", row["group"],
         number(row["registers"]), number(row["multiplexer um2"])] for row in largest]))


# stage dumps of scripts/area_account.tcl

class Stage:
    def __init__(self, path):
        self.masters = {}
        self.areas = {}
        self.nets = {}
        self.net_of_pin = {}
        for line in open(path):
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "inst":
                self.masters[fields[1]] = fields[2]
                self.areas[fields[1]] = float(fields[3])
            elif fields[0] == "net":
                _, name, _, capacitance, drivers, sinks = fields
                net = {
                    "name": name,
                    "capacitance": float(capacitance) if capacitance else None,
                    "drivers": drivers.split(),
                    "sinks": sinks.split(),
                }
                self.nets[name] = net
                for pin in net["drivers"] + net["sinks"]:
                    self.net_of_pin[pin] = name

    def output_net(self, instance):
        for pin in (f"{instance}/X", f"{instance}/Y", f"{instance}/GCLK"):
            if pin in self.net_of_pin:
                return self.nets[self.net_of_pin[pin]]
        return None

    def input_net(self, instance):
        pin = f"{instance}/A"
        return self.nets[self.net_of_pin[pin]] if pin in self.net_of_pin else None


def is_repeater(master):
    return re.match(r"sg13g2_(buf|inv)_\d+$", master) is not None


def synthesis_instances(path):
    names = set()
    pattern = re.compile(r"^\s*sg13g2_\w+\s+(\\\S+|\S+)\s*\(")
    for line in open(path):
        match = pattern.match(line)
        if match:
            names.add(match.group(1).lstrip("\\"))
    return names


def reset_source(instance):
    unit = instance.split(".", 1)[0]
    if unit.startswith("u_release_"):
        return "rst_core_n, release registers"
    for domain in ("core", "axi", "egr"):
        if unit == f"u_reset_{domain}":
            return f"rst_{domain}_n, synchronizer"
    if instance.startswith("port:"):
        return f"{instance[5:]}, port"
    return f"reset, {instance.rsplit('.', 1)[0]}"


def added_trees(stage, synthesized):
    added = {name for name, master in stage.masters.items()
             if is_repeater(master) and name not in synthesized}
    # each added buffer belongs to the tree of the first driver above it that synthesis made
    trees = collections.defaultdict(list)
    for name in added:
        chain = [name]
        while True:
            net = stage.input_net(chain[-1])
            driver = net["drivers"][0] if net and net["drivers"] else ""
            instance = "" if driver.startswith("port:") else driver.split("/")[0]
            if instance in added and instance not in chain:
                chain.append(instance)
                continue
            trees[(net["name"] if net else "", driver)].append(name)
            break
    return added, trees


def command_buffers(arguments):
    stage = Stage(arguments.dump)
    synthesized = synthesis_instances(arguments.netlist)
    if not synthesized:
        fail(f"no cells read from {arguments.netlist}")
    added, trees = added_trees(stage, synthesized)

    inputs_of = collections.defaultdict(list)
    for net in stage.nets.values():
        for pin in net["sinks"]:
            if not pin.startswith("port:"):
                inputs_of[pin.rsplit("/", 1)[0]].append(net["name"])

    def leaves(net_name):
        found = []
        pending = [net_name]
        while pending:
            for pin in stage.nets[pending.pop()]["sinks"]:
                instance = pin.rsplit("/", 1)[0]
                output = stage.output_net(instance) if instance in added else None
                if output:
                    pending.append(output["name"])
                elif instance not in added:
                    found.append(pin)
        return found

    enable_registers = {}
    for name in stage.masters:
        if ENABLE_TYPES.match("$_" + name.rsplit("$_", 1)[-1]) and f"{name}/Q" in stage.net_of_pin:
            enable_registers[name] = stage.net_of_pin[f"{name}/Q"]

    def holds_register(pin):
        # the pin feeds an enable register's D within three cells, one of which takes its output
        chains = [[pin.rsplit("/", 1)[0]]]
        for _ in range(3):
            following = []
            for chain in chains:
                output = stage.output_net(chain[-1])
                for sink in output["sinks"] if output else []:
                    cell, _, port = sink.rpartition("/")
                    if port == "D" and cell in enable_registers:
                        held = enable_registers[cell]
                        if any(held in inputs_of.get(member, []) for member in chain):
                            return True
                    elif cell in stage.masters and cell not in chain:
                        following.append(chain + [cell])
            chains = following
        return False

    def classify(driver, sinks):
        ports = [pin.rsplit("/", 1)[-1] for pin in sinks]
        if driver == "port:test_scan_en":
            return "scan enable"
        if ports and ports.count("CLK") * 2 >= len(ports):
            return "clock tree"
        if ports and ports.count("RESET_B") * 2 >= len(ports):
            return reset_source(driver.rsplit("/", 1)[0])
        if driver.startswith("port:"):
            return "input ports"
        if sum(holds_register(pin) for pin in sinks) * 2 >= len(sinks):
            return "register enables"
        return "other logic"

    account = collections.defaultdict(lambda: [0, 0, 0.0, 0])
    listing = []
    for (root_net, driver), members in trees.items():
        sinks = leaves(root_net) if root_net else []
        kind = classify(driver, sinks)
        area = sum(stage.areas[name] for name in members)
        entry = account[kind]
        entry[0] += 1
        entry[1] += len(members)
        entry[2] += area
        entry[3] += len(sinks)
        listing.append((kind, root_net, driver, len(members), area, len(sinks)))

    totals = [sum(entry[index] for entry in account.values()) for index in range(4)]
    rows = [[kind, number(trees_count), number(buffers), number(area), number(sinks)]
            for kind, (trees_count, buffers, area, sinks) in sorted(account.items(), key=lambda item: (-item[1][2], item[0]))]
    rows.append(["total", number(totals[0]), number(totals[1]), number(totals[2]), number(totals[3])])
    print(f"{len(added)} buffers and inverters added after synthesis in {arguments.dump}\n")
    print(rst_table(["tree drives", "trees", "buffers", "um2", "loads"], rows))

    if arguments.listing:
        with open(arguments.listing, "w", newline="") as file:
            file.write(f"# made by {SCRIPT} buffers, {arguments.run}\n")
            writer = csv.writer(file)
            writer.writerow(["kind", "root net", "driver", "buffers", "um2", "loads"])
            for row in sorted(listing, key=lambda row: -row[4]):
                writer.writerow(list(row[:4]) + [f"{row[4]:.1f}", row[5]])


def command_tree(arguments):
    stage = Stage(arguments.dump)
    clocks = arguments.clocks.split(",")
    levels = {}
    dummies = {}
    sinks = collections.defaultdict(list)
    for clock in clocks:
        port_net = [net for net in stage.nets.values() if f"port:{clock}" in net["drivers"]]
        if not port_net:
            fail(f"no net on port {clock}")
        levels[clock] = {}
        dummies[clock] = {}
        frontier = [port_net[0]["name"]]
        level = 0
        while frontier:
            level += 1
            following = []
            for net_name in frontier:
                for pin in stage.nets[net_name]["sinks"]:
                    instance = pin.rsplit("/", 1)[0]
                    if instance not in stage.masters or instance in levels[clock]:
                        continue
                    output = stage.output_net(instance)
                    if output is not None:
                        levels[clock][instance] = level
                        following.append(output["name"])
                    elif is_repeater(stage.masters[instance]):
                        # the tree builder's dummy loads, whose outputs are left open
                        dummies[clock][instance] = level
                    else:
                        sinks[(clock, net_name)].append(pin)
            frontier = following

    owners = collections.defaultdict(list)
    for clock in clocks:
        for instance in levels[clock]:
            owners[instance].append(clock)

    level_rows = []
    leaf_rows = []
    summary_rows = []
    for clock in clocks:
        cells = {instance: level for instance, level in levels[clock].items() if owners[instance][0] == clock}
        cells.update(dummies[clock])
        shared = sum(1 for instance in cells if len(owners.get(instance, [])) > 1)
        by_level = collections.defaultdict(collections.Counter)
        area_by_level = collections.Counter()
        for instance, level in cells.items():
            by_level[level][stage.masters[instance].replace("sg13g2_", "")] += 1
            area_by_level[level] += stage.areas[instance]
        for level in sorted(by_level):
            masters = ", ".join(f"{count} {master}" for master, count in sorted(by_level[level].items()))
            level_rows.append([clock, str(level), number(sum(by_level[level].values())), masters,
                               number(area_by_level[level])])

        leaves = collections.defaultdict(list)
        register_count = 0
        for instance in cells:
            if instance in dummies[clock]:
                continue
            output = stage.output_net(instance)
            loads = sinks.get((clock, output["name"]), [])
            if loads:
                register_count += len(loads)
                leaves[stage.masters[instance].replace("sg13g2_", "")].append((len(loads), output["capacitance"]))
        for master in sorted(leaves):
            loads = leaves[master]
            counts = [count for count, _ in loads]
            capacitances = [value for _, value in loads if value is not None]
            capacitance = (f"{min(capacitances):.1f} / {sum(capacitances) / len(capacitances):.1f} / {max(capacitances):.1f}"
                           if capacitances else "not read")
            leaf_rows.append([clock, master, number(len(loads)), number(sum(counts)),
                              f"{min(counts)} / {sum(counts) / len(counts):.1f} / {max(counts)}", capacitance])
        summary_rows.append([clock, number(len(cells) - len(dummies[clock])), number(len(dummies[clock])),
                             number(sum(area_by_level.values())), number(register_count), str(shared)])

    print(f"clock network cells of {arguments.dump}, by level from the port\n")
    print(rst_table(["clock", "cells", "dummy loads", "um2", "register and macro pins", "cells also on another clock"],
                    summary_rows))
    print(rst_table(["clock", "level", "cells", "cells by size", "um2"], level_rows))
    print(rst_table(["clock", "cell with register or macro loads", "cells", "loads",
                     "loads min / mean / max", "net fF min / mean / max"], leaf_rows))


def main():
    parser = argparse.ArgumentParser(prog=SCRIPT)
    commands = parser.add_subparsers(dest="command", required=True)
    enables = commands.add_parser("enables")
    enables.add_argument("account", help="output folder of scripts/enable_groups.tcl")
    enables.add_argument("netlist", help="the synthesized netlist of the same run")
    enables.add_argument("csv")
    enables.add_argument("--noise", type=float, default=0.002, help="share of a unit's area within which its difference is noise")
    enables.add_argument("--largest", type=int, default=10)
    enables.add_argument("--run", default="", help="the run named in the CSV's first line")
    buffers = commands.add_parser("buffers")
    buffers.add_argument("dump", help="a stage written by scripts/area_account.tcl")
    buffers.add_argument("netlist", help="the synthesized netlist of the same run")
    buffers.add_argument("--listing")
    buffers.add_argument("--run", default="", help="the run named in the listing's first line")
    tree = commands.add_parser("tree")
    tree.add_argument("dump", help="a stage after the clock tree, written by scripts/area_account.tcl")
    tree.add_argument("--clocks", default="clk_core,clk_axi,clk_egr")
    arguments = parser.parse_args()
    {"enables": command_enables, "buffers": command_buffers, "tree": command_tree}[arguments.command](arguments)


if __name__ == "__main__":
    main()
