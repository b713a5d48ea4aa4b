#!/usr/bin/env python3
"""Wire capacitance per net from the routing density along its global route.

The flow's estimate gives every micron of a layer one capacitance (flow/layer_rc.tcl). On r52 the
largest nets of the 20 least-slack paths extracted 6% to 22% more per micron than that, and 60% to
79% of their extracted capacitance was coupling to neighbouring wires (runs/r52_correlation.rst). This
script adds the neighbours: for each net it reads, along its global route, how full each gcell is on
the net's own layer and on the layers above and below, and gives the net

    C = sum over layers l of (a_l * L_l + b_l * S_l + d_l * A_l) + p * N

where L_l is the net's length on layer l, S_l the same length weighted by the fraction of the
gcell's tracks on l that other nets use, A_l the length weighted by the fill of the layers
above and below, and N the net's pin count. The coefficients are fitted by least squares on absolute
error, so that the large nets that set path delays weigh most, to sign-off's extraction of a routed
layout whose global routes were written at the stage. On r52 a fit on relative error put 61% of the
nets over 90 fF within 10% on the half of the nets left out of the fit, and one on absolute error 73%
(the layer values: 51%).

    fit SEGMENTS STAGE_SPEF SIGNOFF_SPEF MODEL_JSON --source TEXT
        SEGMENTS: grt::write_segments of the stage's database; STAGE_SPEF: the flow's own estimate
        of the same database at the slow corner (estimate_parasitics -global_routing -spef_file);
        SIGNOFF_SPEF: sign-off's slow-corner extraction of the routed layout. Fits on the nets whose
        pins are the same in both SPEFs and prints the fit, on half of the nets (by name) and
        checked on the other half, then the fit on all of them, which it writes.
    check SEGMENTS STAGE_SPEF SIGNOFF_SPEF MODEL_JSON [--table FILE]
        Compares the layer values and a fitted model with sign-off's extraction on another run,
        without fitting again.
    apply SEGMENTS MODEL_JSON SLOW_SPEF IN_SPEF OUT_SPEF [IN_SPEF OUT_SPEF ...] [--ratios FILE]
        Scales every capacitance of each net of each IN_SPEF (the flow's estimate at a corner) by the
        model's capacitance over the estimate's at the slow corner (SLOW_SPEF), within 0.5 to 2; nets
        without wire on the global route (all pins in one gcell) keep the estimate. --ratios writes
        each scaled net's factor.
"""
import argparse
import json
import math
import re
import sys
import zlib

LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
# track pitch in um across the layer's preferred direction (flow/floorplan.tcl, make_tracks)
PITCH = {"horizontal": 0.42, "vertical": 0.48}
FEATURES = [f"{kind}_{layer}" for layer in LAYERS for kind in ("L", "S", "A")] + ["pins"]


def read_segments(path):
    """Net name -> list of (x1, y1, l1, x2, y2, l2) in database units."""
    nets, name, segments = {}, None, None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if line == "(":
                segments = []
            elif line == ")":
                nets[name] = segments
                segments = None
            elif segments is not None:
                fields = line.split()
                if len(fields) != 6:
                    sys.exit(f"wire_density: {path}:{number}: not a segment: {line}")
                segments.append((int(fields[0]), int(fields[1]), fields[2], int(fields[3]),
                                 int(fields[4]), fields[5]))
            elif line:
                name = line.replace("\\", "")
    if segments is not None:
        sys.exit(f"wire_density: {path}: last net {name} not closed")
    return nets


def gcell_size(nets):
    """The global router's gcell pitch: segment ends lie on gcell centres."""
    steps = set()
    for segments in nets.values():
        for x1, y1, l1, x2, y2, l2 in segments:
            if l1 == l2 and (x1 != x2 or y1 != y2):
                steps.add(abs(x2 - x1) or abs(y2 - y1))
        if len(steps) > 2000:
            break
    size = min(steps)
    if any(step % size for step in steps):
        sys.exit(f"wire_density: segment lengths are not multiples of {size}")
    return size


def pieces(segments, size):
    """(layer index, gcell x, gcell y, length um) of each half step of each wire segment."""
    half = size / 2000.0
    for x1, y1, l1, x2, y2, l2 in segments:
        if l1 != l2 or (x1 == x2 and y1 == y2):
            continue
        if x1 != x2 and y1 != y2:
            sys.exit("wire_density: diagonal segment")
        layer = LAYERS.index(l1)
        ix1, iy1, ix2, iy2 = x1 // size, y1 // size, x2 // size, y2 // size
        if ix1 != ix2:
            a, b = sorted((ix1, ix2))
            for i in range(a, b):
                yield layer, i, iy1, half
                yield layer, i + 1, iy1, half
        else:
            a, b = sorted((iy1, iy2))
            for j in range(a, b):
                yield layer, ix1, j, half
                yield layer, ix1, j + 1, half


def directions(nets):
    horizontal, vertical = [0.0] * 5, [0.0] * 5
    for segments in nets.values():
        for x1, y1, l1, x2, y2, l2 in segments:
            if l1 == l2:
                horizontal[LAYERS.index(l1)] += abs(x2 - x1)
                vertical[LAYERS.index(l1)] += abs(y2 - y1)
    return ["horizontal" if h >= v else "vertical" for h, v in zip(horizontal, vertical)]


def features(nets, pin_counts):
    """Net name -> feature vector (FEATURES), for nets with wire on the global route."""
    size = gcell_size(nets)
    capacity = [size / 1000.0 * (size / 1000.0 / PITCH[d]) for d in directions(nets)]
    fill = [dict() for _ in LAYERS]
    for segments in nets.values():
        for layer, i, j, length in pieces(segments, size):
            fill[layer][(i, j)] = fill[layer].get((i, j), 0.0) + length
    result = {}
    for name, segments in nets.items():
        own = [dict() for _ in LAYERS]
        parts = list(pieces(segments, size))
        if not parts:
            continue
        for layer, i, j, length in parts:
            own[layer][(i, j)] = own[layer].get((i, j), 0.0) + length
        vector = [0.0] * len(FEATURES)
        for layer, i, j, length in parts:
            others = (fill[layer][(i, j)] - own[layer][(i, j)]) / capacity[layer]
            around = sum(fill[k].get((i, j), 0.0) / capacity[k] for k in (layer - 1, layer + 1)
                         if 0 <= k < len(LAYERS))
            vector[3 * layer] += length
            vector[3 * layer + 1] += length * others
            vector[3 * layer + 2] += length * around
        vector[-1] = pin_counts.get(name, 0)
        result[name] = vector
    return result


def read_spef(path, keep_conn=True):
    """Net name -> (total capacitance pF, frozenset of connections)."""
    names, nets, unit = {}, {}, 1.0
    name, conn, state = None, None, None
    with open(path) as handle:
        for line in handle:
            if line.startswith("*C_UNIT"):
                fields = line.split()
                unit = float(fields[1]) * {"PF": 1.0, "FF": 1e-3}[fields[2].upper()]
            elif line.startswith("*NAME_MAP"):
                state = "map"
            elif state == "map" and line.startswith("*") and not line.startswith("*D_NET") \
                    and not line.startswith("*PORTS") and len(line.split()) == 2:
                key, value = line.split()
                names[key] = value.replace("\\", "")
            elif line.startswith("*D_NET"):
                fields = line.split()
                name = names.get(fields[1], fields[1].replace("\\", ""))
                nets[name] = [float(fields[2]) * unit, set()]
                state = "net"
            elif state == "net" and line.startswith("*CONN"):
                state = "conn"
            elif state == "conn" and (line.startswith("*I ") or line.startswith("*P ")):
                pin = line.split()[1]
                if keep_conn:
                    if ":" in pin:
                        inst, term = pin.rsplit(":", 1)
                        pin = names.get(inst, inst.replace("\\", "")) + ":" + term
                    else:
                        pin = names.get(pin, pin.replace("\\", ""))
                nets[name][1].add(pin)
            elif state == "conn" and line.startswith("*CAP"):
                state = "net"
            elif line.startswith("*PORTS"):
                state = "ports"
    return {name: (cap, frozenset(conn)) for name, (cap, conn) in nets.items()}


def solve(rows, targets):
    """Least squares on absolute error, no numpy needed: normal equations, Gaussian elimination."""
    n = len(FEATURES)
    ata = [[0.0] * n for _ in range(n)]
    atb = [0.0] * n
    for row, target in zip(rows, targets):
        scaled = row
        for i in range(n):
            if scaled[i]:
                atb[i] += scaled[i] * target
                for k in range(n):
                    ata[i][k] += scaled[i] * scaled[k]
    for i in range(n):
        ata[i][i] += 1e-12 * (ata[i][i] + 1.0)
    matrix = [ata[i] + [atb[i]] for i in range(n)]
    for col in range(n):
        pivot = max(range(col, n), key=lambda r: abs(matrix[r][col]))
        matrix[col], matrix[pivot] = matrix[pivot], matrix[col]
        if matrix[col][col] == 0:
            sys.exit(f"wire_density: singular fit at {FEATURES[col]}")
        for r in range(n):
            if r != col:
                f = matrix[r][col] / matrix[col][col]
                for k in range(col, n + 1):
                    matrix[r][k] -= f * matrix[col][k]
    return [matrix[i][n] / matrix[i][i] for i in range(n)]


def model_cap(coefficients, vector):
    return sum(c * v for c, v in zip(coefficients, vector))


def summary(label, pairs):
    """pairs: (estimate, extraction) in pF; prints the spread of the ratio on nets over 90 fF too."""
    for floor in (0.010, 0.090):
        ratios = sorted(e / s for e, s in pairs if s >= floor)
        if not ratios:
            print(f"{label:42s} nets over {floor * 1e3:.0f} fF: none")
            continue
        inside = sum(1 for r in ratios if abs(r - 1) <= 0.10) / len(ratios)
        q = lambda f: ratios[min(len(ratios) - 1, int(f * len(ratios)))]
        print(f"{label:42s} nets over {floor * 1e3:3.0f} fF: {len(ratios):6d}, within 10% {inside * 100:5.1f}%, "
              f"ratio p10 {q(0.1):.3f} median {q(0.5):.3f} p90 {q(0.9):.3f}")


def fit(args):
    nets = read_segments(args.segments)
    stage = read_spef(args.stage_spef)
    signoff = read_spef(args.signoff_spef)
    vectors = features(nets, {name: len(conn) for name, (cap, conn) in stage.items()})
    usable = sorted(name for name in vectors if name in stage and name in signoff
                    and stage[name][1] == signoff[name][1] and signoff[name][0] > 0.002)
    changed = sum(1 for name in vectors if name in stage and name in signoff
                  and stage[name][1] != signoff[name][1])
    print(f"nets with wire on the global route: {len(vectors)}; same pins in both SPEFs and over 2 fF: "
          f"{len(usable)}; pins changed after the stage: {changed}")
    half = {0: [], 1: []}
    for name in usable:
        half[zlib.crc32(name.encode()) % 2].append(name)
    coefficients = solve([vectors[n] for n in half[0]], [signoff[n][0] for n in half[0]])
    summary("stage estimate (layer values), test half", [(stage[n][0], signoff[n][0]) for n in half[1]])
    summary("density model fitted on the other half", [(model_cap(coefficients, vectors[n]), signoff[n][0])
                                                       for n in half[1]])
    coefficients = solve([vectors[n] for n in usable], [signoff[n][0] for n in usable])
    summary("stage estimate (layer values), all", [(stage[n][0], signoff[n][0]) for n in usable])
    summary("density model fitted on all", [(model_cap(coefficients, vectors[n]), signoff[n][0]) for n in usable])
    for name, value in zip(FEATURES, coefficients):
        print(f"  {name:10s} {value * 1e3:10.5f} fF{'' if name == 'pins' else '/um'}")
    model = {"generated_by": "scripts/wire_density.py fit", "source": args.source,
             "corner": "slow", "features": FEATURES, "coefficients_pF": coefficients,
             "fitted_nets": len(usable)}
    with open(args.model, "w") as handle:
        json.dump(model, handle, indent=1)
        handle.write("\n")
    if args.table:
        with open(args.table, "w") as handle:
            for name in usable:
                handle.write(f"{name}\t{stage[name][0]:.6f}\t{model_cap(coefficients, vectors[name]):.6f}\t"
                             f"{signoff[name][0]:.6f}\n")


def check(args):
    with open(args.model) as handle:
        model = json.load(handle)
    if model.get("features") != FEATURES:
        sys.exit(f"wire_density: {args.model} has other features than this script")
    coefficients = model["coefficients_pF"]
    nets = read_segments(args.segments)
    stage = read_spef(args.stage_spef)
    signoff = read_spef(args.signoff_spef)
    vectors = features(nets, {name: len(conn) for name, (cap, conn) in stage.items()})
    usable = sorted(name for name in vectors if name in stage and name in signoff
                    and stage[name][1] == signoff[name][1] and signoff[name][0] > 0.002)
    if not usable:
        sys.exit("wire_density: no net to compare")
    print(f"model {args.model} ({model['source']}); nets compared: {len(usable)}")
    summary("stage estimate (layer values)", [(stage[n][0], signoff[n][0]) for n in usable])
    summary("density model", [(model_cap(coefficients, vectors[n]), signoff[n][0]) for n in usable])
    if args.table:
        with open(args.table, "w") as handle:
            for name in usable:
                handle.write(f"{name}\t{stage[name][0]:.6f}\t{model_cap(coefficients, vectors[name]):.6f}\t"
                             f"{signoff[name][0]:.6f}\n")


def apply(args):
    with open(args.model) as handle:
        model = json.load(handle)
    if model.get("features") != FEATURES:
        sys.exit(f"wire_density: {args.model} has other features than this script")
    coefficients = model["coefficients_pF"]
    if len(args.spefs) % 2:
        sys.exit("wire_density: apply wants pairs of input and output SPEF")
    nets = read_segments(args.segments)
    slow = read_spef(args.slow_spef)
    vectors = features(nets, {name: len(conn) for name, (cap, conn) in slow.items()})
    factors = {}
    for name, vector in vectors.items():
        if name in slow and slow[name][0] > 1e-6:
            factors[name] = max(0.5, min(2.0, model_cap(coefficients, vector) / slow[name][0]))
    if args.ratios:
        with open(args.ratios, "w") as ratios:
            for name in sorted(factors):
                ratios.write(f"{name}\t{factors[name]:.4f}\n")
    for in_spef, out_spef in zip(args.spefs[0::2], args.spefs[1::2]):
        counts = {"scaled": 0, "kept": 0}
        with open(in_spef) as handle, open(out_spef, "w") as out:
            factor, section = None, None
            for line in handle:
                if line.startswith("*D_NET"):
                    fields = line.split()
                    factor = factors.get(fields[1].replace("\\", ""))
                    counts["scaled" if factor else "kept"] += 1
                    if factor:
                        line = f"{fields[0]} {fields[1]} {float(fields[2]) * factor:g}\n"
                elif line.startswith("*CAP"):
                    section = "cap"
                elif line.startswith("*RES") or line.startswith("*END"):
                    section = None
                elif factor and section == "cap" and line[:1].isdigit():
                    fields = line.split()
                    fields[-1] = f"{float(fields[-1]) * factor:g}"
                    line = " ".join(fields) + "\n"
                out.write(line)
        if counts["scaled"] == 0:
            sys.exit(f"wire_density: no net of {in_spef} was scaled")
        print(f"wire_density: {counts['scaled']} nets scaled by the density model, {counts['kept']} kept "
              f"({in_spef} -> {out_spef})")


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    sub = parser.add_subparsers(dest="command", required=True)
    p = sub.add_parser("fit")
    p.add_argument("segments")
    p.add_argument("stage_spef")
    p.add_argument("signoff_spef")
    p.add_argument("model")
    p.add_argument("--source", required=True)
    p.add_argument("--table")
    p.set_defaults(run=fit)
    p = sub.add_parser("check")
    p.add_argument("segments")
    p.add_argument("stage_spef")
    p.add_argument("signoff_spef")
    p.add_argument("model")
    p.add_argument("--table")
    p.set_defaults(run=check)
    p = sub.add_parser("apply")
    p.add_argument("segments")
    p.add_argument("model")
    p.add_argument("slow_spef", help="the stage's estimate at the slow corner, whose totals the ratio uses")
    p.add_argument("spefs", nargs="+", help="pairs of the stage's estimate at a corner and the SPEF to write")
    p.add_argument("--ratios")
    p.set_defaults(run=apply)
    args = parser.parse_args()
    args.run(args)


if __name__ == "__main__":
    main()
