#!/usr/bin/env python3
"""Fits wire capacitance per layer to an extraction, to compare with the flow's wire estimate.

Reads the routed nets of a DEF and the net capacitances of a SPEF written from the same layout
(sign-off's nominal one, parasitics/typ_1p20V_25C.spef), and fits each net's capacitance to its
routed length on Metal1 to Metal5 by least squares, over nets longer than 20 um. Prints the fitted
values in pF/um, the uniform value, and the platform's estimate of the same nets for comparison.

    python3 scripts/fit_wire_rc.py build/flow/final.def build/signoff/octans_xpf/parasitics/typ_1p20V_25C.spef
"""
import re
import sys

import numpy as np

LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
# the platform's setRC.tcl, pF/um
PLATFORM = {"Metal1": 1e-10, "Metal2": 1.69121e-4, "Metal3": 1.82832e-4, "Metal4": 1.66454e-4,
            "Metal5": 8.57431e-5}


def routed_lengths(def_file):
    text = open(def_file).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = text[text.index("\nNETS "):text.index("END NETS")]
    lengths = {}
    for block in re.split(r"\n\s*- ", section)[1:]:
        name = block.split()[0].replace("\\", "")
        length = dict((layer, 0.0) for layer in LAYERS)
        for match in re.finditer(r"(?:ROUTED|NEW)\s+(Metal\d)\s+((?:\(\s*[-\d*]+\s+[-\d*]+(?:\s+[-\d]+)?\s*\)\s*)+)",
                                 block):
            points = re.findall(r"\(\s*([-\d*]+)\s+([-\d*]+)", match.group(2))
            px = py = None
            for x, y in points:
                x = px if x == "*" else int(x)
                y = py if y == "*" else int(y)
                if px is not None:
                    length[match.group(1)] += abs(x - px) + abs(y - py)
                px, py = x, y
        lengths[name] = [length[layer] / units for layer in LAYERS]
    return lengths


def net_caps(spef_file):
    names, caps, in_map = {}, {}, False
    with open(spef_file) as spef:
        for line in spef:
            if line.startswith("*C_UNIT"):
                scale = float(line.split()[1])
                if line.split()[2] != "PF":
                    sys.exit(f"fit_wire_rc: unexpected unit line {line.strip()}")
            if line.startswith("*NAME_MAP"):
                in_map = True
                continue
            if in_map and line.startswith("*") and line[1:2].isdigit():
                key, value = line.split(None, 1)
                names[key] = value.strip().replace("\\", "")
                continue
            if line.startswith("*D_NET"):
                parts = line.split()
                caps[names.get(parts[1], parts[1])] = float(parts[2]) * scale
    return caps


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    lengths = routed_lengths(sys.argv[1])
    caps = net_caps(sys.argv[2])
    rows, values = [], []
    for name, length in lengths.items():
        if name in caps and sum(length) > 20:
            rows.append(length)
            values.append(caps[name])
    if len(rows) < 1000:
        sys.exit(f"fit_wire_rc: only {len(rows)} nets matched between the DEF and the SPEF")
    a = np.array(rows)
    c = np.array(values)
    fit, _, _, _ = np.linalg.lstsq(a, c, rcond=None)
    estimate = a @ np.array([PLATFORM[layer] for layer in LAYERS])
    print(f"nets fitted: {len(c)}")
    for layer, value in zip(LAYERS, fit):
        print(f"{layer}: {value:.3e} pF/um (platform {PLATFORM[layer]:.3e})")
    print(f"uniform: {c.sum() / a.sum():.3e} pF/um")
    print(f"extracted {c.sum():.1f} pF, platform estimate {estimate.sum():.1f} pF, ratio {estimate.sum() / c.sum():.2f}")


if __name__ == "__main__":
    main()
