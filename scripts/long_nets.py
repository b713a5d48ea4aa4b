#!/usr/bin/env python3
"""Lists the nets with the most extracted capacitance, with their span and routed length.

For each net over a capacitance bar (nominal SPEF), prints its capacitance, the number of its
placed pins, the half-perimeter of their bounding box (the span), the routed length, and the
capacitance per micron of routed wire. Ports are not counted as pins.

    python3 scripts/long_nets.py build/flow/final.def build/signoff/octans_xpf/parasitics/typ_1p20V_25C.spef [bar_fF]
"""
import re
import statistics
import sys

from fit_wire_rc import net_caps, routed_lengths


def placements(text, units):
    section = text[text.index("\nCOMPONENTS "):text.index("END COMPONENTS")]
    where = {}
    for match in re.finditer(r"-\s+(\S+)\s+(\S+)[^;]*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", section):
        where[match.group(1).replace("\\", "")] = (int(match.group(3)) / units, int(match.group(4)) / units)
    return where


def connections(text):
    section = text[text.index("\nNETS "):text.index("END NETS")]
    pins = {}
    for block in re.split(r"\n\s*- ", section)[1:]:
        name = block.split()[0].replace("\\", "")
        head = block.split("+")[0]
        pins[name] = [inst.replace("\\", "") for inst, _ in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
    return pins


def main():
    if len(sys.argv) not in (3, 4):
        sys.exit(__doc__)
    bar = float(sys.argv[3]) if len(sys.argv) == 4 else 200.0
    text = open(sys.argv[1]).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    where = placements(text, units)
    pins = connections(text)
    lengths = routed_lengths(sys.argv[1])
    caps = net_caps(sys.argv[2])
    rows = []
    for name, cap in caps.items():
        if cap * 1000 < bar:
            continue
        points = [where[inst] for inst in pins.get(name, []) if inst in where]
        if len(points) < 2:
            continue
        xs = [p[0] for p in points]
        ys = [p[1] for p in points]
        span = max(xs) - min(xs) + max(ys) - min(ys)
        routed = sum(lengths.get(name, [0.0]))
        rows.append((cap * 1000, name, len(points), span, routed))
    if not rows:
        sys.exit(f"long_nets: no net over {bar} fF with two placed pins")
    rows.sort(reverse=True)
    print(f"{len(rows)} nets over {bar:.0f} fF with two placed pins or more")
    print(f"median span {statistics.median(r[3] for r in rows):.0f} um, median routed length "
          f"{statistics.median(r[4] for r in rows):.0f} um, median routed length over span "
          f"{statistics.median(r[4] / max(r[3], 1.0) for r in rows):.2f}, median "
          f"{statistics.median(r[0] / max(r[4], 1.0) for r in rows):.3f} fF/um")
    for cap, name, count, span, routed in rows[:20]:
        print(f"{cap:6.0f} fF  {name}  pins {count}  span {span:.0f} um  routed {routed:.0f} um  "
              f"{cap / max(routed, 1.0):.3f} fF/um")


if __name__ == "__main__":
    main()
