#!/usr/bin/env bash
# Proof that xpf_input sends pairs at least four cycles apart when each polarization offers at most
# one symbol every four cycles. The deframer proofs assume the same spacing of dec_valid, which the
# canceller and slicer only delay.
set -euo pipefail
cd "$(dirname "$0")/../.."

out=build/proofs/pair_spacing
rm -rf "$out"
mkdir -p "$out"
export TMPDIR=/tmp

python3 - rtl/xpf_input.sv "$out/input_spacing.sv" <<'PY'
import sys
source, target = sys.argv[1:3]
text = open(source).read()
checks = """
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  // symbol rate at the ports
  logic [2:0] recent_h = '0;
  logic [2:0] recent_v = '0;
  logic [2:0] recent_pair = '0;

  always_ff @(posedge clk) begin
    recent_h <= {recent_h[1:0], sym_h_valid};
    recent_v <= {recent_v[1:0], sym_v_valid};
    recent_pair <= {recent_pair[1:0], pair_valid};
  end

  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
    if (sym_h_valid) begin
      assume (recent_h == 3'd0);
    end
    if (sym_v_valid) begin
      assume (recent_v == 3'd0);
    end

    if (started && pair_valid) begin
      assert (recent_pair == 3'd0);
    end
  end

endmodule
"""
head, tail = text.rsplit("endmodule", 1)
open(target, "w").write(head + checks + tail)
PY

cat > "$out/input_spacing.sby" <<SBY
[options]
mode prove
depth 12

[engines]
smtbmc yices

[script]
read_slang input_spacing.sv --top xpf_input
prep -top xpf_input
async2sync

[files]
$out/input_spacing.sv
SBY

if sby -f "$out/input_spacing.sby" > "$out/input_spacing.log" 2>&1 && grep -q "DONE (PASS" "$out/input_spacing.log"; then
    echo "pair_spacing: input_spacing proved"
else
    tail -n 20 "$out/input_spacing.log"
    echo "pair_spacing: input_spacing not proved"
    exit 1
fi
