#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

netlist=${1:-build/flow/final.v}
out=${MBIST_OUT:-build/mbist_gatesim}
seed=${MBIST_SEED:-1}
threads=${MBIST_THREADS:-4}
mkdir -p "$out"
export TMPDIR=/tmp

fail() {
    echo "mbist_gatesim: FAIL $*"
    exit 1
}

[[ -f $netlist ]] || fail "$netlist is missing"

# bench, macros and core period from the design description
mapfile -t design < <(python3 -c '
import json
design = json.load(open("design.json"))
print(design["bench"]["top"])
print(" ".join(design["bench"]["files"]))
print(" ".join(design["macros"]))
print(design["clocks"][0]["period_ns"])
')
top=${design[0]}
read -r -a bench_files <<< "${design[1]}"
read -r -a macros <<< "${design[2]}"
period=${design[3]}

# every macro of the design stands in the netlist
total=0
for macro in "${macros[@]}"; do
    count=$(grep -cE "^\s*$macro\s" "$netlist" || true)
    echo "mbist_gatesim: $count x $macro in $netlist"
    (( count > 0 )) || fail "no $macro in $netlist"
    total=$((total + count))
done

# cells
# The kit's Verilog cell models need Icarus, which cannot read the testbench, and in Verilator their
# outputs hang on timing-check nets that stay undriven. The cells are therefore built from the kit's
# Liberty, as for the scan shift simulation.
yosys -q -p "read_liberty -ignore_miss_func $FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib;
    write_verilog -noattr $out/cells.v"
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
models=("$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v")
for macro in "${macros[@]}"; do
    models+=("$sram/$macro.v")
done

# build
rm -f "$out/obj/bench"
verilator --binary --timing -O1 -j "$threads" --build-jobs "$threads" -Wno-fatal -Wno-lint -Wno-style \
    --timescale 1ns/1ps --x-initial unique --x-assign unique --Mdir "$out/obj" --top-module "$top" -o bench \
    +define+FUNCTIONAL "$out/cells.v" "$out/clock_gates.v" "${models[@]}" "$netlist" "${bench_files[@]}" \
    > "$out/build.log" 2>&1 || fail "verilator could not build $netlist (see $out/build.log)"

# memory-test run from a random start
"$out/obj/bench" +test=mbist +period_ns="$period" +verilator+rand+reset+2 +verilator+seed+"$seed" \
    > "$out/sim.log" 2>&1 || true
grep -E 'mbist|MBIST|watchdog|ERROR|BENCH (PASS|FAIL)' "$out/sim.log" || true

# done and fail figures from the status words that the bench printed
python3 - "$out/sim.log" "$total" <<'EOF'
import re, sys
text = open(sys.argv[1]).read()
for word in re.findall(r"MBIST ([0-9a-fA-F]{8})", text):
    status = int(word, 16)
    fails = (status >> 16) & 0xFFF
    failed = [index for index in range(12) if fails >> index & 1]
    print(f"mbist_gatesim: MBIST {word}: done {status & 1}, busy {status >> 1 & 1}, fail {status >> 2 & 1}, "
          f"macros failing {failed if failed else 'none'} of {sys.argv[2]}")
EOF
if grep -q 'BENCH FAIL' "$out/sim.log" || [[ $(tail -n 20 "$out/sim.log" | grep -c '^BENCH PASS$') -ne 1 ]]; then
    fail "the memory-test run failed on $netlist (see $out/sim.log)"
fi
echo "mbist_gatesim: PASS on $netlist"
