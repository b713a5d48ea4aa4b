#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

input=${1:-build/flow/final.v}
out=${SCAN_OUT:-build/scan_shift}
mkdir -p "$out"
export TMPDIR=/tmp

fail() {
    echo "FAIL scan_shift: $*"
    exit 1
}

# netlist of a placed database
netlist=$input
if [[ $input == *.odb ]]; then
    netlist=${input%.odb}.v
    echo "read_db $input
write_verilog $netlist" > "$out/write_netlist.tcl"
    openroad -exit -no_init "$out/write_netlist.tcl" > "$out/write_netlist.log" 2>&1 || fail "cannot write $netlist"
fi
[[ -f $netlist ]] || fail "$netlist is missing"

# chain lengths from the netlist
python3 - "$netlist" > "$out/lengths.txt" <<'EOF' || fail "the chains in $netlist cannot be traced"
import re, sys
from collections import defaultdict
text = open(sys.argv[1]).read()
name = r"(?:\\\S+|[\w\[\]]+)"
following = defaultdict(list)
for cell, body in re.findall(rf"^\s*(sg13g2_\w+)\s+{name}\s*\((.*?)\);", text, re.M | re.S):
    pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body)}
    if "SCD" in pins:
        following[pins["SCD"]].append(("flop", pins["Q"]))
    elif re.match(r"sg13g2_(buf|dlygate)", cell) and "X" in pins:
        following[pins["A"]].append(("net", pins["X"]))
for target, source in re.findall(rf"^\s*assign\s+({name})\s*=\s*({name})\s*;", text, re.M):
    following[source.strip()].append(("net", target.strip()))

def flops(net):
    return [found for kind, load in following[net] for found in ([load] if kind == "flop" else flops(load))]

def reaches(net, port):
    return net == port or any(kind == "net" and reaches(load, port) for kind, load in following[net])

for chain in range(8):
    net, length, port = f"test_scan_in[{chain}]", 0, f"test_scan_out[{chain}]"
    while not (reaches(net, port) and not flops(net)):
        if len(flops(net)) != 1 or length > 3800:
            sys.exit(f"chain {chain} is broken or too long after {length} flops")
        net, length = flops(net)[0], length + 1
    if length == 0:
        sys.exit(f"chain {chain} holds no flop")
    print(chain, length)
EOF
read -r -a lengths <<< "$(awk '{printf "+length%d=%d ", $1, $2}' "$out/lengths.txt")"

# cells
# The netlist runs in Verilator on cells built from Liberty. The kit's own models, in Icarus, have no
# delay on Q, so flops behind a deeper clock path drop bits once a tree is built.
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

# testbench
cat > "$out/scan_shift_tb.sv" <<'EOF'
`timescale 1ns / 1ps
module scan_shift_tb;
  localparam int CYCLES = 4096;
  logic clock = 1'b0;
  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;
  bit pattern [8][CYCLES];
  bit seen [8][CYCLES];
  int length;
  int delay;
  int failures = 0;

  octans_xpf dut (
    .clk_core(clock), .clk_axi(clock), .clk_egr(clock),
    .rst_core_n(1'b1), .rst_axi_n(1'b1), .rst_egr_n(1'b1),
    .test_mode(1'b1), .test_scan_en(1'b1), .test_mbist_mode(1'b0), .test_mbist_start(1'b0),
    .test_scan_in(scan_in), .test_scan_out(scan_out)
  );

  // one clock for all three domains at the shift period, since no chain crosses a domain
  always #20 clock = ~clock;

  initial begin
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clock);
      for (int chain = 0; chain < 8; chain++) begin
        seen[chain][cycle] = scan_out[chain];
        pattern[chain][cycle] = 1'($urandom);
        scan_in[chain] = pattern[chain][cycle];
      end
    end
    for (int chain = 0; chain < 8; chain++) begin
      void'($value$plusargs($sformatf("length%0d=%%d", chain), length));
      delay = -1;
      for (int shift = 1; shift < CYCLES - 256 && delay < 0; shift++) begin
        delay = shift;
        for (int cycle = shift; cycle < CYCLES; cycle++) begin
          if (seen[chain][cycle] != pattern[chain][cycle - shift]) begin
            delay = -1;
            break;
          end
        end
      end
      failures += int'(delay != length);
      if (delay < 0)
        $display("FAIL chain%0d %0d flops, the pattern never came out intact", chain, length);
      else
        $display("%s chain%0d %0d flops, pattern out after %0d clocks", delay == length ? "PASS" : "FAIL", chain, length, delay);
    end
    $display("scan_shift: %s", failures == 0 ? "PASS" : "FAIL");
    $finish;
  end
endmodule
EOF

# build and run
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
verilator --binary --timing -O1 -j 4 --build-jobs 4 -Wno-fatal -Wno-lint -Wno-style --Mdir "$out/obj" \
    --top-module scan_shift_tb +define+FUNCTIONAL "$out/cells.v" "$out/clock_gates.v" \
    "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
    "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v" \
    "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v" "$netlist" "$out/scan_shift_tb.sv" > "$out/build.log" 2>&1 \
    || fail "verilator could not build $netlist (see $out/build.log)"
"$out/obj/Vscan_shift_tb" "${lengths[@]}" | tee "$out/sim.log"
grep -q '^scan_shift: PASS$' "$out/sim.log"
