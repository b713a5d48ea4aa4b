#!/usr/bin/env bash
# Four-state simulation of the top after reset, with the kit's cell and memory models. Icarus does
# not read every SystemVerilog form of the RTL, so Yosys elaborates it first to plain Verilog
# (processes only, no optimization or mapping).
set -euo pipefail
cd "$(dirname "$0")/.."

out=build/fourstate
mkdir -p "$out"
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
rtl=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

lib=$PDK_ROOT/ihp-sg13g2/libs.ref
TMPDIR=/tmp yosys -q -l "$out/elaborate.log" -p "
    read_liberty -lib $lib/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
    read_liberty -lib $lib/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib
    read_liberty -lib $lib/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_typ_1p20V_25C.lib
    read_liberty -lib $lib/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib
    read_slang -D SYNTHESIS --ignore-assertions --top octans_xpf $rtl
    hierarchy -top octans_xpf
    proc
    bwmuxmap
    opt_clean
    write_verilog -noattr $out/octans_xpf_elaborated.v" || {
    echo "fourstate: 0 passed, 1 failed (elaboration)"
    exit 1
}

iverilog -g2012 -DFUNCTIONAL -s fourstate_tb -o "$out/fourstate.vvp" \
    "$cells/sg13g2_udp.v" "$cells/sg13g2_stdcell.v" \
    "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
    "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v" \
    "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v" \
    "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v" \
    "$out/octans_xpf_elaborated.v" tests/fourstate/fourstate_tb.sv > "$out/compile.log" 2>&1 || {
    grep -v 'sorry:' "$out/compile.log"
    echo "fourstate: 0 passed, 1 failed (compile)"
    exit 1
}

vvp -n "$out/fourstate.vvp" | tee "$out/sim.log"
grep -q '^fourstate: 1 passed, 0 failed$' "$out/sim.log"
