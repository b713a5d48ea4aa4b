#!/usr/bin/env python3
import argparse
import os
import random
import subprocess
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))

import xpf_frames
import xpf_model
from xpf_model import CLASS_NONE, CLASS_UW, FRAME_LENGTH

SCENARIOS = ["spacing4", "spacing5", "spacing6", "mixed", "saturation", "restart"]
TAIL_CYCLES = 24
REPORT_LIMIT = 8

# the mixed scenario runs with a unique word other than the reset value
MIXED_UW = (0x0F3C_5A96, 0x93E1_2D78)


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def coupling_taps(taps, rng, main):
    delay = taps // 2
    result = []
    for k in range(taps):
        if k == delay:
            result.append(main)
        else:
            result.append(complex(rng.uniform(-0.08, 0.08), rng.uniform(-0.08, 0.08)))
    return result


def unique_word(name):
    if name == "mixed":
        return MIXED_UW
    return xpf_model.UW_I_RESET, xpf_model.UW_Q_RESET


def build_scenario(name, taps, seed):
    rng = random.Random(seed * 100 + taps)
    delay = taps // 2

    profiles = {"spacing4": [4, 4, 4], "spacing5": [2, 2, 2], "spacing6": [1, 1, 1],
                "mixed": [3, 0, 4, 2], "saturation": [4, 4, 4], "restart": [2, 3, 3]}[name]
    frame_ok = [True] * len(profiles)
    if name == "mixed":
        frame_ok[1] = False
    plan = [{"profile": p, "sequence": 40 + k} for k, p in enumerate(profiles)]
    uw_i, uw_q = unique_word(name)
    sent_h, _ = xpf_frames.frame_stream(plan, seed=seed, uw_i=uw_i, uw_q=uw_q)
    sent_v, _ = xpf_frames.frame_stream(plan, seed=seed + 1, uw_i=uw_i, uw_q=uw_q)

    gain = 2.0 if name == "saturation" else 1.0
    taps_hv = coupling_taps(taps, rng, complex(0.35, 0.25))
    taps_vh = coupling_taps(taps, rng, complex(-0.3, 0.2))
    received_h, received_v = xpf_frames.channel(sent_h, sent_v, taps_hv, taps_vh, delay,
                                                gain=gain, noise=3.0, seed=seed)

    first = FRAME_LENGTH - 72
    count = 2400 if name == "mixed" else 1300
    tags = xpf_frames.frame_tags(len(sent_h))[first:first + count]
    own = received_h[first:first + count]
    other = received_v[first:first + count]
    frame_of = [(first + n) // FRAME_LENGTH for n in range(count)]

    # a few inverted unique-word symbols, whose error is taken from the known symbol and whose
    # QPSK decision differs from it, so that their update is held
    for n, (tag_class, position) in enumerate(tags):
        if tag_class == CLASS_UW and position in (3, 17, 30):
            own[n] = (xpf_model.saturate(-own[n][0], 10), xpf_model.saturate(-own[n][1], 10))

    spacing = {"spacing4": [4], "spacing5": [5], "spacing6": [6], "saturation": [4],
               "mixed": [4, 4, 5, 6, 4, 7, 5, 6, 10, 4, 13, 4, 5], "restart": [4, 5, 6]}[name]
    mu_shift = {"spacing4": 4, "spacing5": 3, "spacing6": 2, "mixed": 5, "saturation": 0,
                "restart": 3}[name]

    pairs = []
    cycle = 8
    clears = []
    restarts = []
    for n in range(count):
        if name == "mixed" and n and n % 400 == 0:
            # quiet gap with a coefficient clear in it
            cycle += 14
            clears.append(cycle)
            cycle += 20
        if name == "restart" and n in (500, 900):
            cycle += 14
            restarts.append((n, cycle))
            cycle += 20
        if n:
            cycle += rng.choice(spacing)
        source = max(n - delay, 0)
        frame = frame_of[source]
        tag = tags[n]
        locked = True
        adapt = True
        hold = False
        if name == "mixed" and 700 <= n < 760:
            locked = False
        if name == "mixed" and 900 <= n < 940:
            adapt = False
        if name == "mixed" and 1130 <= n < 1190:
            hold = True
        if name == "mixed" and 1200 <= n < 1230:
            tag = (CLASS_NONE, 0)

        # the other polarization's slicer flags a few unique-word symbols of this y
        y_tag = pairs[n - delay]["tag"] if n >= delay else (CLASS_NONE, 0)
        other_uw_miss = y_tag[0] == CLASS_UW and y_tag[1] in (8, 9, 21)

        mu = mu_shift
        if name == "mixed" and n >= 1600:
            mu = 7
        pairs.append({
            "cycle": cycle,
            "own": own[n],
            "other": other[n],
            "tag": tag,
            "profile": profiles[frame] if frame_ok[frame] else 0,
            "frame_ok": frame_ok[frame],
            "adapt": adapt,
            "locked": locked,
            "hold": hold,
            "mu_shift": mu,
            "other_uw_miss": other_uw_miss,
        })
    return pairs, clears, restarts


def write_vectors(path, pairs, clears, restarts, taps):
    last = pairs[-1]["cycle"] + TAIL_CYCLES
    by_cycle = {p["cycle"]: p for p in pairs}
    clear_set = set(clears)
    restart_set = {cycle for _, cycle in restarts}
    lines = []
    current = 0
    for cycle in range(last):
        while current + 1 < len(pairs) and pairs[current + 1]["cycle"] + 7 <= cycle:
            current += 1
        control = pairs[current]
        entering = by_cycle.get(cycle)
        if entering:
            fields = [1, entering["own"][0], entering["own"][1], entering["other"][0],
                      entering["other"][1], entering["tag"][0], entering["tag"][1]]
        else:
            fields = [0, 0, 0, 0, 0, 0, 0]
        fields += [int(control["locked"]), int(control["adapt"]), control["mu_shift"],
                   int(control["frame_ok"]), control["profile"], cycle % taps,
                   int(cycle in clear_set), int(cycle in restart_set), int(control["hold"]),
                   int(control["other_uw_miss"])]
        widths = [1, 10, 10, 10, 10, 2, 11, 1, 1, 4, 1, 3, 4, 1, 1, 1, 1]
        lines.append(" ".join(f"{v & ((1 << w) - 1):x}" for v, w in zip(fields, widths)))
    with open(path, "w") as out:
        out.write("\n".join(lines) + "\n")
    return last


def read_results(path, taps):
    rows = {}
    with open(path) as source:
        for line in source:
            parts = line.split()
            values = [int(p, 16) for p in parts[1:]]
            row = {
                "y_valid": values[0], "y": (signed(values[1], 12), signed(values[2], 12)),
                "y_tag": (values[3], values[4]),
                "err_valid": values[5], "err": (signed(values[6], 12), signed(values[7], 12)),
                "uw_miss": values[8],
                "dec_valid": values[9], "dec_tag": (values[10], values[11]),
                "dec_bits": values[12], "dec_nbits": values[13],
                "coef": (signed(values[14], 14), signed(values[15], 14)),
                "taps": [(signed(values[16 + 2 * k], 14), signed(values[17 + 2 * k], 14))
                         for k in range(taps)],
            }
            rows[int(parts[0])] = row
    return rows


class Report:
    def __init__(self):
        self.counts = {}
        self.lines = []

    def mismatch(self, field, where, model, rtl):
        self.counts[field] = self.counts.get(field, 0) + 1
        if self.counts[field] <= REPORT_LIMIT:
            self.lines.append(f"  {where} {field}: model {model}, rtl {rtl}")

    @property
    def failed(self):
        return bool(self.counts)


def compare(segments, rows, last, taps, report):
    """segments: (first cycle, model, results, first pair index) for each run between restarts."""
    expected_y = {}
    expected_err = {}
    for _, _, results, first_pair in segments:
        for n, r in enumerate(results, first_pair):
            expected_y[r["cycle"] + 7] = (n, r)
            expected_err[r["cycle"] + 8] = (n, r)

    def model_during(cycle):
        return [m for start, m, _, _ in segments if start <= cycle][-1]

    for cycle in range(last):
        row = rows.get(cycle)
        if row is None:
            report.mismatch("missing cycle", f"cycle {cycle}", "logged", "absent")
            continue

        # canceller output
        if cycle in expected_y:
            n, r = expected_y[cycle]
            where = f"pair {n} (cycle {cycle})"
            quiet_allowed = r["tag"][0] == CLASS_NONE
            if not row["y_valid"]:
                if not quiet_allowed:
                    report.mismatch("y_valid", where, 1, 0)
            else:
                if row["y"] != r["y"]:
                    report.mismatch("y", where, r["y"], row["y"])
                if row["y_tag"] != r["tag"]:
                    report.mismatch("y_class/y_pos", where, r["tag"], row["y_tag"])
        elif row["y_valid"]:
            report.mismatch("y_valid", f"cycle {cycle}", 0, 1)

        # slicer output
        if cycle in expected_err:
            n, r = expected_err[cycle]
            where = f"pair {n} (cycle {cycle})"
            none = r["tag"][0] == CLASS_NONE
            if not row["err_valid"]:
                if not none:
                    report.mismatch("err_valid", where, 1, 0)
            elif row["err"] != r["error"]:
                report.mismatch("err", where, r["error"], row["err"])
            if row["uw_miss"] != int(r["uw_miss"]):
                report.mismatch("uw_miss", where, int(r["uw_miss"]), row["uw_miss"])
            if none:
                if row["dec_valid"]:
                    report.mismatch("dec_valid", where, 0, 1)
            elif not row["dec_valid"]:
                report.mismatch("dec_valid", where, 1, 0)
            else:
                if row["dec_tag"] != r["tag"]:
                    report.mismatch("dec_class/dec_pos", where, r["tag"], row["dec_tag"])
                if row["dec_nbits"] != r["nbits"]:
                    report.mismatch("dec_nbits", where, r["nbits"], row["dec_nbits"])
                mask = (1 << r["nbits"]) - 1
                bits = row["dec_bits"] & mask
                allowed = [r["bits"]]
                if r["tag"][0] == CLASS_UW:
                    allowed.append(r["qpsk_bits"])
                if bits not in allowed:
                    report.mismatch("dec_bits", where, f"{r['bits']:#x}", f"{bits:#x}")
        else:
            if row["err_valid"]:
                report.mismatch("err_valid", f"cycle {cycle}", 0, 1)
            if row["uw_miss"]:
                report.mismatch("uw_miss", f"cycle {cycle}", 0, 1)
            if row["dec_valid"]:
                report.mismatch("dec_valid", f"cycle {cycle}", 0, 1)

        # every coefficient register
        state = model_during(cycle).state_during(cycle)
        for k in range(taps):
            if row["taps"][k] != state[k]:
                report.mismatch("coefficient", f"cycle {cycle} tap {k}", state[k], row["taps"][k])

    # readback port, one cycle behind coef_sel
    for cycle in range(1, last):
        expected = model_during(cycle - 1).state_during(cycle - 1)[(cycle - 1) % taps]
        if rows[cycle]["coef"] != expected:
            report.mismatch("coef_re/coef_im", f"cycle {cycle}, coef_sel {(cycle - 1) % taps}",
                            expected, rows[cycle]["coef"])


def run(name, taps, simulator, work, seed):
    pairs, clears, restarts = build_scenario(name, taps, seed)

    # a datapath clear starts the model again from its reset state
    segments = []
    bounds = [(0, -1)] + restarts + [(len(pairs), None)]
    for (first, clear_cycle), (end, _) in zip(bounds, bounds[1:]):
        model = xpf_model.Canceller(taps, *unique_word(name))
        results = model.run(pairs[first:end], [c for c in clears if c > clear_cycle])
        segments.append((clear_cycle + 1, model, results, first))
    results = [r for segment in segments for r in segment[2]]

    os.makedirs(work, exist_ok=True)
    vectors = os.path.join(work, f"{name}.vec")
    output = os.path.join(work, f"{name}.out")
    last = write_vectors(vectors, pairs, clears, restarts, taps)
    uw_i, uw_q = unique_word(name)
    subprocess.run([simulator, f"+vectors={vectors}", f"+results={output}", f"+uw_i={uw_i:08x}",
                    f"+uw_q={uw_q:08x}"], check=True, stdout=subprocess.DEVNULL)

    rows = read_results(output, taps)
    report = Report()
    compare(segments, rows, last, taps, report)

    updates = sum(1 for r in results if r["updated"])
    label = f"canceller N_TAPS={taps} {name}: {len(pairs)} pairs, {updates} updates"
    if report.failed:
        summary = ", ".join(f"{field} {count}" for field, count in report.counts.items())
        print(f"FAIL {label}; mismatches: {summary}")
        print("\n".join(report.lines))
        return False
    print(f"PASS {label}")
    return True


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--taps", type=int, required=True)
    parser.add_argument("--sim", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--scenario", choices=SCENARIOS, required=True)
    parser.add_argument("--seed", type=int, default=7)
    args = parser.parse_args()
    ok = run(args.scenario, args.taps, args.sim, args.work, args.seed)
    sys.exit(0 if ok else 1)


if __name__ == "__main__":
    main()
