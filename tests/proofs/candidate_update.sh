#!/usr/bin/env bash
# Proof that u_sync.candidate_h may be loaded in every cycle instead of only on a correlator result.
# A second register loaded that way is added to a copy of xpf_frame_sync made here, and the proof
# shows that it equals candidate_h in both confirming states, the only states that read it.
set -euo pipefail
cd "$(dirname "$0")/../.."

out=build/proofs/candidate_update
rm -rf "$out"
mkdir -p "$out"
export TMPDIR=/tmp

python3 - rtl/xpf_frame_sync.sv "$out/frame_sync_shadow.sv" <<'PY'
import sys
source, target = sys.argv[1:3]
text = open(source).read()
shadow = """
  logic [1:0] candidate_h_any_cycle;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      candidate_h_any_cycle <= '0;
    end else if (clear) begin
      candidate_h_any_cycle <= '0;
    end else if (!cmd_relock && (state == SEARCH || state == WATCH) && joint) begin
      candidate_h_any_cycle <= first_h;
    end
  end

  // the proof starts in reset
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
    if (state == CONFIRM_FIRST || state == CONFIRM_SECOND) begin
      assert (candidate_h_any_cycle == candidate_h);
    end
  end

endmodule
"""
head, tail = text.rsplit("endmodule", 1)
open(target, "w").write(head + shadow + tail)
PY

cat > "$out/candidate_update.sby" <<SBY
[options]
mode prove
depth 4

[engines]
smtbmc yices

[script]
read_slang frame_sync_shadow.sv xpf_uw_correlator.sv --top xpf_frame_sync
prep -top xpf_frame_sync
async2sync

[files]
$out/frame_sync_shadow.sv
rtl/xpf_uw_correlator.sv
SBY

if sby -f "$out/candidate_update.sby" > "$out/sby.log" 2>&1 && grep -q "DONE (PASS" "$out/sby.log"; then
    echo "candidate_update: proved"
else
    tail -n 20 "$out/sby.log"
    echo "candidate_update: not proved"
    exit 1
fi
