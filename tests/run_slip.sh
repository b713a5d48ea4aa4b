#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."

export TMPDIR=/tmp
work=build/slip
mkdir -p "$work"

# bench and design files
top=$(python3 -c 'import json; print(json.load(open("design.json"))["bench"]["top"])')
files=$(python3 -c 'import json; d = json.load(open("design.json")); print(" ".join(d["files"] + d["bench"]["files"]))')
sram=${PDK_ROOT:-}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

# the kit's cell models drive their outputs through specify-block nets, which Verilator leaves
# undriven, so tests/unit/kit_cells.sv stands in for them
rm -f "$work/$top"
if ! verilator --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps +define+FUNCTIONAL \
        -Mdir "$work" --top-module "$top" -o "$top" \
        "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
        "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
        "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v" \
        "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v" \
        "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v" \
        tests/unit/kit_cells.sv $files >"$work/build.log" 2>&1; then
    tail -n 25 "$work/build.log"
    echo "slip: build failed"
    exit 1
fi

# run and verdict
"$work/$top" +test=slip >"$work/slip.log" 2>&1
grep -E 'ERROR|watchdog|^registers:|^frames good|BENCH (PASS|FAIL)' "$work/slip.log"
if ! grep -qx 'BENCH PASS' "$work/slip.log" || grep -q 'BENCH FAIL' "$work/slip.log"; then
    echo "slip: failed (log in $work/slip.log)"
    exit 1
fi
echo "slip: passed"
