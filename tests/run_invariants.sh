#!/usr/bin/env bash
# Top bench runs with tests/invariants/invariants.sv bound into the RTL. The invariants back the
# record of the mutant check, for mutants that no bench can catch.
set -u
cd "$(dirname "$0")/.."

export TMPDIR=/tmp
work=build/invariants
mkdir -p "$work"

top=$(python3 -c 'import json; print(json.load(open("design.json"))["bench"]["top"])')
files=$(python3 -c 'import json; d = json.load(open("design.json")); print(" ".join(d["files"] + d["bench"]["files"]))')
runs=$(python3 -c 'import json; print(" ".join(p.split("=", 1)[1] for p in json.load(open("design.json"))["bench"]["plusargs"]))')
sram=${PDK_ROOT:-}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

# the kit's cell models drive their outputs through specify-block nets, which Verilator leaves
# undriven, so tests/unit/kit_cells.sv stands in for them
rm -f "$work/$top"
if ! verilator --binary --timing -j 3 -O1 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps +define+FUNCTIONAL \
        -Mdir "$work" --top-module "$top" -o "$top" \
        "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
        "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
        "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v" \
        "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v" \
        "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v" \
        tests/unit/kit_cells.sv $files tests/invariants/invariants.sv >"$work/build.log" 2>&1; then
    tail -n 25 "$work/build.log"
    echo "invariants: build failed"
    exit 1
fi

passed=0
failed=0
for run in $runs; do
    log="$work/$run.log"
    "$work/$top" "+test=$run" >"$log" 2>&1
    if grep -qx 'BENCH PASS' "$log" && ! grep -q '%Error\|BENCH FAIL' "$log"; then
        passed=$((passed + 1))
        echo "PASS $run ($(grep -o '[0-9]* pair lengths checked' "$log"))"
    else
        failed=$((failed + 1))
        echo "FAIL $run"
        grep -m 5 'invariant\|%Error\|ERROR' "$log" | sed 's/^/    /'
    fi
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
