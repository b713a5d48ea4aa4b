include = "signoff/octans_xpf.limits.toml"
design = "design.json"
# every tool's time-out three times the default, for a flat block of 2.6 mm2 with 60,000 cells
patience = 3
# clk_axi is clk_core divided by two, with rising edges aligned to every other clk_core edge
related_clocks = [["clk_axi", "clk_core"]]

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

# AXI4-Lite port bits that the register map does not use
[[allow]]
what = "constant_output"
names = ["axi_bresp[0]", "axi_rresp[0]"]
reason = "the block answers only OKAY (00) and SLVERR (10), never EXOKAY or DECERR"

[[allow]]
what = "unread_input"
names = ["axi_awaddr[0]", "axi_awaddr[1]", "axi_araddr[0]", "axi_araddr[1]"]
reason = "every register is a 32-bit word, so the byte address bits 1:0 are ignored"

# the supply taps of the grid script, three north and two south for each net
[power]
sources.VDD = [["TopMetal2", 344.310, 1271.990], ["TopMetal2", 1032.720, 1271.990], ["TopMetal2", 1721.130, 1271.990], ["TopMetal2", 516.360, 13.340], ["TopMetal2", 1549.080, 13.340]]
sources.VSS = [["TopMetal2", 344.310, 1281.990], ["TopMetal2", 1032.720, 1281.990], ["TopMetal2", 1721.130, 1281.990], ["TopMetal2", 516.360, 23.340], ["TopMetal2", 1549.080, 23.340]]

# crossings of clk_egr and the asynchronous resets
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_axi_n", "rst_egr_n"]
modes = ["func", "bist"]
reason = "each reset is asserted asynchronously and released through a two-stage synchronizer in every domain that it clears; in clk_core the synchronizer output then passes one release register per unit, all at the same depth, each cleared by rst_core_n itself"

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
scheme = "static"
from = ["u_egress.b_addr", "u_egress.b_ren_lo", "u_egress.b_ren_hi"]
reason = "port B commands of the egress reader; they change only while the switch gives port B clk_egr, and the reader holds them, read enables low, from the stop request until the switch has returned"

[[crossing]]
scheme = "other"
from = ["u_egress.u_fifo_lo.b_rdata", "u_egress.u_fifo_hi.b_rdata"]
reason = "port B read data; the landing buffer takes it three clk_egr cycles after a read that the reader issued while the switch gave port B clk_egr, and the reader issues none from the stop request until the switch has returned; the memory-test compare register of each wrapper, on clk_core, takes it only two cycles after a memory-test read, and those run only while the switch gives port B clk_core"

# the four-state reset check, with one register's reset taken out
[[fault]]
patch = "tests/faults/fourstate_lost_reset.patch"
command = "bash scripts/fourstate.sh"
says = "fourstate: 0 passed, 1 failed"

# the bench's check of the AXI outputs during an AXI reset, with the write response code's reset taken out
[[fault]]
patch = "tests/faults/bench_lost_bresp_reset.patch"
fails = "bench:run/test=reset_axi"
