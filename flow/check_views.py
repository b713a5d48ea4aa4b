import hashlib
import re
import sys
import tomllib
from pathlib import Path

handoff = Path(sys.argv[1])
build = Path(sys.argv[2])
config = Path(sys.argv[3])
failures = []


def statements(path):
    return re.sub(r"\\\n\s*", " ", path.read_text()).splitlines()


def liberty_pins(path):
    pins = {}
    text = path.read_text()
    starts = [(match.start(), match.group(1)) for match in re.finditer(r'\n\s*pin\("([^"]+)"\)\s*\{', text)]
    for index, (start, name) in enumerate(starts):
        end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
        body = text[start:end]
        arcs = []
        for timing in re.split(r"\btiming\(\)\s*\{", body)[1:]:
            related = re.search(r'related_pin\s*:\s*"([^"]+)"', timing)
            kind = re.search(r"timing_type\s*:\s*(\w+)", timing)
            values = [float(value) for table in re.findall(r'cell_(?:rise|fall)\([^)]*\)\s*\{[^}]*values\(([^)]*)\)', timing)
                      for value in re.findall(r"-?\d+\.?\d*(?:e-?\d+)?", table)]
            arcs.append((related.group(1) if related else "", kind.group(1) if kind else "", values))
        pins[name] = {
            "direction": re.search(r"direction\s*:\s*(\w+)", body).group(1),
            "clock": re.search(r"clock\s*:\s*true", body) is not None,
            "arcs": arcs,
        }
    return pins


# ports that the functional constraints hold constant or exempt, and the listed unused ports
exempt = set()
for line in statements(handoff / "octans_xpf_func.sdc"):
    if line.startswith(("set_case_analysis", "set_false_path")):
        exempt.update(re.findall(r"get_ports \{([^}]+)\}", line))
allowed = set()
for entry in tomllib.loads(config.read_text()).get("allow", []):
    allowed.update(entry.get("names", []))

# arcs of every port
models = {}
for corner in ("slow", "fast"):
    path = handoff / f"octans_xpf_{corner}.lib"
    if not path.exists():
        failures.append(f"{path} is missing")
        continue
    pins = liberty_pins(path)
    models[corner] = pins
    clocks = {name for name, pin in pins.items() if pin["clock"]}
    missing = []
    for name, pin in pins.items():
        if pin["clock"] or name in ("VDD", "VSS") or name in allowed:
            continue
        kinds = {kind for related, kind, values in pin["arcs"] if related in clocks}
        if pin["direction"] == "output":
            complete = any(kind.endswith("_edge") for kind in kinds)
        else:
            complete = any(kind.startswith("setup") for kind in kinds) and any(kind.startswith("hold") for kind in kinds)
        if not complete and name not in exempt:
            missing.append(name)
    print(f"views: {corner} model, {len(pins)} pins, clocks {' '.join(sorted(clocks))}, "
          f"{len(missing)} ports without their arcs")
    if missing:
        failures.append(f"{corner} model: no complete arcs on {' '.join(missing[:8])}")

# clock to output, fast against slow
if len(models) == 2:
    worst = {}
    for name, pin in models["slow"].items():
        if pin["direction"] != "output":
            continue
        fast_arcs = {(related, kind): values for related, kind, values in models["fast"].get(name, {"arcs": []})["arcs"]}
        for related, kind, slow_values in pin["arcs"]:
            if not kind.endswith("_edge") or not slow_values:
                continue
            fast_values = fast_arcs.get((related, kind))
            if not fast_values or len(fast_values) != len(slow_values):
                failures.append(f"{name}: the fast model has no {kind} arc from {related}")
                continue
            if any(fast >= slow for fast, slow in zip(fast_values, slow_values)):
                failures.append(f"{name}: clock to output from {related} is not smaller at fast than at slow")
            for corner, values in (("slow", slow_values), ("fast", fast_values)):
                key = (related, corner)
                worst[key] = max(worst.get(key, 0.0), max(values))
    for related in sorted({key[0] for key in worst}):
        print(f"views: clock to output from {related}, largest table entry slow {worst[(related, 'slow')]:.3f} ns, "
              f"fast {worst[(related, 'fast')]:.3f} ns")

# manifest
database = build / "7_final.odb"
sources = {
    "octans_xpf.gds": "copy of build/flow/final.gds",
    "octans_xpf.lef": "write_abstract_lef, supply pins checked against the database",
    "octans_xpf.v": "write_verilog without fill cells",
    "octans_xpf_func.sdc": "write_sdc of constraints/func.sdc",
    "octans_xpf_bist.sdc": "write_sdc of constraints/bist.sdc",
    "octans_xpf_shift.sdc": "write_sdc of constraints/shift.sdc",
}
for corner in ("slow", "fast"):
    note = build / f"views_{corner}.txt"
    origin = note.read_text().strip().split(": ", 1)[1] if note.exists() else "unknown"
    sources[f"octans_xpf_{corner}.spef"] = origin
    sources[f"octans_xpf_{corner}.lib"] = f"write_timing_model, func constraints without drivers, {origin}"
lines = [f"database {database} sha256 {hashlib.sha256(database.read_bytes()).hexdigest()}"]
for name, origin in sources.items():
    path = handoff / name
    if not path.exists() or path.is_symlink():
        failures.append(f"{path} is missing or a link")
        continue
    digest = hashlib.sha256(path.read_bytes()).hexdigest()
    lines.append(f"{name} {path.stat().st_size} bytes sha256 {digest[:16]} from {origin}")
(handoff / "manifest.txt.new").write_text("\n".join(lines) + "\n")
print("\n".join(lines))

for failure in failures:
    print(f"views: FAIL {failure}")
if failures:
    sys.exit(1)
(handoff / "manifest.txt.new").rename(handoff / "manifest.txt")
print("views: PASS")
