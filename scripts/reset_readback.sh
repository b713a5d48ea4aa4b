#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

netlist=${1:-build/flow/final.v}
out=${RESET_OUT:-build/reset_readback}
seed=${RESET_SEED:-1}
seconds=${RESET_SECONDS:-300}
bench=tests/reset_readback/reset_readback_tb.sv
mkdir -p "$out"
export TMPDIR=/tmp

fail() {
    echo "reset_readback: FAIL $*"
    echo "reset_readback: 0 passed, 1 failed"
    exit 1
}

[[ -f $netlist ]] || fail "$netlist is missing"
[[ -f $bench ]] || fail "$bench is missing"
[[ -n ${PDK_ROOT:-} && -n ${FLOW_HOME:-} ]] || fail "PDK_ROOT and FLOW_HOME must be set"

# cells
# The cells are built from the kit's Liberty as for the memory-test run, because their flops keep
# their state in a plain reg that the bench can set at power-up, where the kit's models hide it in a
# primitive.
yosys -q -p "read_liberty -ignore_miss_func $FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib;
    write_verilog -noattr $out/cells.v" > "$out/cells.log" 2>&1 || fail "cannot build the cell models (see $out/cells.log)"
# Liberty gives the clock gates only as a state table, which read_liberty skips, so they are written here.
cat > "$out/clock_gates.v" <<'EOF'
module sg13g2_slgcp_1 (input GATE, input SCE, input CLK, output GCLK);
  reg enable;
  always @* if (!CLK) enable = GATE | SCE;
  assign GCLK = CLK & enable;
endmodule

module sg13g2_lgcp_1 (input GATE, input CLK, output GCLK);
  reg enable;
  always @* if (!CLK) enable = GATE;
  assign GCLK = CLK & enable;
endmodule
EOF

# behavioral models of the macros
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mapfile -t macros < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["macros"]))')
models=("$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v")
for macro in "${macros[@]}"; do
    models+=("$sram/$macro.v")
done
for model in "${models[@]}"; do
    [[ -f $model ]] || fail "$model is missing"
done

# power-up state
# Every flop and latch of the netlist, the clock gates' latches included, gets a random value at time 0
# from an assignment to its state reg, written here from the netlist into the bench's include file.
python3 - "$netlist" "$out" "${macros[@]}" > "$out/state.log" 2>&1 <<'EOF' || fail "$(tail -n 1 "$out/state.log")"
import re, sys
netlist, out, macros = sys.argv[1], sys.argv[2], sys.argv[3:]
models = open(f"{out}/cells.v").read() + open(f"{out}/clock_gates.v").read()
state = {}
for module, body in re.findall(r"^module (\w+)\s*\((.*?)^endmodule", models, re.M | re.S):
    state[module] = re.findall(r"^\s*reg (\w+);", body, re.M)

lines = []
types = {}
instance = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", re.M)
for cell, name in instance.findall(open(netlist).read()):
    if cell == "module":
        continue
    types[cell] = types.get(cell, 0) + 1
    if state.get(cell):
        path = f"dut.{name} ." if name.startswith("\\") else f"dut.{name}."
        lines.append("value = $random(seed);")
        lines += [f"{path}{reg} = value;" for reg in state[cell]]
missing = sorted(set(types) - set(state) - set(macros))
if missing:
    sys.exit(f"no model for {', '.join(missing)}")
sequential = sum(count for cell, count in types.items() if state.get(cell))
if sequential == 0:
    sys.exit(f"no flop or latch found in {netlist}")
open(f"{out}/power_up_state.svh", "w").write("\n".join(lines) + "\n")
print(f"{sequential} flops and latches of {sum(types.values())} cells start from random values")
EOF
echo "reset_readback: $netlist, $(cat "$out/state.log"), seed $seed"

# build
rm -f "$out/bench.vvp"
timeout "$seconds" iverilog -g2012 -DFUNCTIONAL -s reset_readback_tb -I "$out" -o "$out/bench.vvp" \
    "$out/cells.v" "$out/clock_gates.v" "${models[@]}" "$netlist" "$bench" > "$out/compile.log" 2>&1
status=$?
(( status == 124 )) && fail "iverilog ran past $seconds s"
(( status == 0 )) || fail "iverilog could not build the bench on $netlist (see $out/compile.log)"

# run
timeout "$seconds" vvp -n "$out/bench.vvp" +seed="$seed" > "$out/sim.log" 2>&1
status=$?
grep '^reset_readback:' "$out/sim.log"
(( status == 124 )) && fail "the simulation ran past $seconds s (see $out/sim.log)"
(( status == 0 )) || fail "vvp stopped with status $status (see $out/sim.log)"
summary=$(grep -E '^reset_readback: [0-9]+ passed, [0-9]+ failed$' "$out/sim.log" | tail -n 1)
[[ -n $summary ]] || fail "the bench printed no result (see $out/sim.log)"
[[ $summary =~ \ 0\ failed$ ]] || exit 1
[[ $summary =~ ^reset_readback:\ 0\ passed ]] && fail "the bench checked nothing"
exit 0
