#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."

export TMPDIR=/tmp
work=build/unit
mkdir -p "$work"

passed=0
failed=0

run_check() {
    local name=$1
    shift
    local log="$work/$name.log"
    if "$@" >"$log" 2>&1; then
        passed=$((passed + 1))
        echo "PASS $name"
    else
        failed=$((failed + 1))
        echo "FAIL $name"
        tail -n 25 "$log" | sed 's/^/    /'
    fi
}

# the kit's cell models drive their outputs through specify-block nets, which Verilator leaves
# undriven, so tests/unit/kit_cells.sv stands in for them
verilate() {
    local directory=$1
    local top=$2
    shift 2
    # a failed build must not leave the last good binary behind for the runs that follow
    rm -f "$directory/$top"
    verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Mdir "$directory" \
        --top-module "$top" -o "$top" "$@"
}

# reference model
for check in crc frame_round_trip sync_rotations phase_slip_in_lock slip_rule pairing \
             sequence_acceptance reassembly_order history_loss outage_flush canceller_converges; do
    run_check "model_$check" python3 tests/unit/model_checks.py "$check"
done

# canceller and slicer against the model
for taps in 6 8 12; do
    build="$work/canceller_$taps"
    run_check "canceller_${taps}_build" verilate "$build" canceller_tb -GN_TAPS="$taps" \
        tests/unit/kit_cells.sv rtl/xpf_clock_gate.sv rtl/xpf_cmac.sv rtl/xpf_canceller.sv \
        rtl/xpf_slicer.sv tests/unit/canceller_tb.sv
    for scenario in spacing4 spacing5 spacing6 mixed saturation restart; do
        run_check "canceller_${taps}_$scenario" python3 tests/unit/canceller_check.py \
            --taps "$taps" --sim "$build/canceller_tb" --work "$build" --scenario "$scenario"
    done
done

# memory test with planted faults
sram=${PDK_ROOT:-}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
build="$work/mbist"
run_check mbist_build verilate "$build" mbist_tb +define+FUNCTIONAL \
    "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
    "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v" \
    "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v" \
    "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v" \
    tests/unit/kit_cells.sv rtl/xpf_sync.sv rtl/xpf_clock_gate.sv \
    rtl/xpf_sram_sp_256x64.sv rtl/xpf_sram_sp_256x32.sv rtl/xpf_sram_tp_256x32.sv \
    rtl/xpf_mbist.sv tests/unit/mbist_tb.sv
for run in clean clean_port back_to_back stuck_bank stuck_buffer_port stuck_fifo stuck_fifo_port coupling_bank_port \
           coupling_fifo address_buffer address_fifo_port retention_bank retention_fifo_port shift; do
    run_check "mbist_$run" "$build/mbist_tb" "+run=$run"
done

# proofs behind mutants that no bench can catch
run_check proof_candidate_update bash tests/proofs/candidate_update.sh
run_check proof_pair_spacing bash tests/proofs/pair_spacing.sh
run_check proof_frame_order bash tests/proofs/frame_order.sh
run_check proof_length_multiple bash tests/proofs/length_multiple.sh

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
