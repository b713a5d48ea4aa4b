include = "signoff/octans_xpf.limits.toml"
design = "design.json"

[files]
synth = "build/flow/1_synth.v"
odb = "build/flow/7_final.odb"
gds = "build/flow/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/bist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# copies of the core and egress clocks behind the port B switch of the egress macros
[[timing.clock]]
name = "clk_core_b_*"
modes = ["func"]
period_ns = 7.353
uncertainty_ns = [0.05, 0.221]

[[timing.clock]]
name = "clk_egr_b_*"
modes = ["func"]
period_ns = 8.0
uncertainty_ns = [0.05, 0.24]

# the neighboring blocks of the modem drive and load every port alike
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[inserted]]
hold = { test_scan_en = 0 }
ports = ["test_scan_in*", "test_scan_out*"]
stage = "layout"
reason = "the eight scan chains are stitched after placement; their ports stand in the RTL with the outputs tied low"

# the supply taps of the grid script, three north and two south for each net
[power]
sources.VDD = [["TopMetal2", 344.310, 1271.990], ["TopMetal2", 1032.720, 1271.990], ["TopMetal2", 1721.130, 1271.990], ["TopMetal2", 516.360, 13.340], ["TopMetal2", 1549.080, 13.340]]
sources.VSS = [["TopMetal2", 344.310, 1281.990], ["TopMetal2", 1032.720, 1281.990], ["TopMetal2", 1721.130, 1281.990], ["TopMetal2", 516.360, 23.340], ["TopMetal2", 1549.080, 23.340]]

# crossings of clk_egr and the asynchronous resets
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_axi_n", "rst_egr_n"]
modes = ["func", "bist"]
reason = "each reset is asserted asynchronously and released through a two-stage synchronizer in every domain that it clears"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_axi_n", "rst_egr_n"]
modes = ["shift"]
reason = "test_mode passes the reset pins straight to the flops, and the tester holds them released while it shifts"

[[crossing]]
scheme = "synchroniser"
from = ["u_egress.write_gray", "u_egress.length_gray"]
reason = "Gray write and length pointers of the egress FIFO, from clk_core to clk_egr"

[[crossing]]
scheme = "synchroniser"
from = ["u_egress.read_gray_out"]
reason = "Gray read pointer of the egress FIFO, from clk_egr to clk_core"

[[crossing]]
scheme = "synchroniser"
from = ["u_egress.stop_request", "u_egress.stopped"]
reason = "request and acknowledge that stop the egress reader before a memory test"

[[crossing]]
scheme = "synchroniser"
from = ["u_egress.u_fifo_lo.alt_request", "u_egress.u_fifo_hi.alt_request", "u_egress.u_fifo_lo.b_grant", "u_egress.u_fifo_hi.b_grant"]
reason = "request and grant of the glitch-free port B clock switch"

[[crossing]]
scheme = "qualified"
from = ["u_egress.length_entry"]
reason = "length FIFO entries, read only once the synchronized Gray length pointer shows them written"

[[crossing]]
scheme = "qualified"
from = ["u_egress.u_fifo_lo.b_rdata", "u_egress.u_fifo_hi.b_rdata"]
reason = "port B read data on the switched clock, taken by the egress reader only while the switch selects clk_egr and by the memory test only after the switch acknowledge"

# the four-state reset check, with one register's reset taken out
[[fault]]
patch = "tests/faults/fourstate_lost_reset.patch"
command = "bash scripts/fourstate.sh"
says = "fourstate: 0 passed, 1 failed"
