Octans-XPF integration notes
============================

Octans-XPF is delivered as one hard macro (``octans_xpf``) in IHP SG13G2, placed once in the modem
ASIC between the two demodulators and the packet switch. It contains its 12 SRAM macros and routes its
signals on Metal1 to Metal5. Its supply grid uses Metal5, TopMetal1 and TopMetal2 and is fed from the
chip's core ring at pins on TopMetal2. The ports and registers are specified in the Octans-XPF
interface, and the function in the Octans-XPF specification.

The views of release 1.3 (commit ``cd8ebd0``, run r65) come from a signed-off block. Its release
run passes every check of the sign-off command. The tables titled with a run and the memory test on
the final netlist give r65's figures. Earlier releases are described in the README.

Hand-off views
--------------

``make finish`` builds the routed and filled block, and ``make views`` writes every hand-off view
from its final database into ``build/handoff``. No view is kept in the repository.

.. list-table::
   :header-rows: 1
   :widths: 10 26 12 52

   * - view
     - file
     - target
     - built from
   * - GDS
     - ``octans_xpf.gds``
     - ``make views``
     - a copy of the flow's stream of the final database (``build/flow/final.gds``), with the filler
       cells and the 12 SRAM macros, streamed with the kit's layer map
   * - LEF
     - ``octans_xpf.lef``
     - ``make views``
     - ``write_abstract_lef`` on the final database: the outline, each signal pin on its layer and
       place, the obstructions on Metal1 to TopMetal2 as drawn, and the supply pins on TopMetal2
   * - Liberty
     - ``octans_xpf_slow.lib``, ``octans_xpf_fast.lib``
     - ``make views``
     - ``write_timing_model`` on the final database with the SPEF of the corner and the ``func``
       constraints, one corner in each session
   * - netlist
     - ``octans_xpf.v``
     - ``make views``
     - ``write_verilog`` on the final database: scan chains, clock trees, repair and hold cells and
       antenna diodes, without filler cells and without supply connections
   * - SPEF
     - ``octans_xpf_slow.spef``, ``octans_xpf_fast.spef``
     - ``make views``
     - the parasitics that sign-off extracted from the final layout at each corner
   * - SDC
     - ``octans_xpf_func.sdc``, ``octans_xpf_bist.sdc``, ``octans_xpf_shift.sdc``
     - ``make views``
     - each mode's constraints as the final database reads them with the slow parasitics, written
       flat by ``write_sdc``, one mode in each session

``build/handoff/manifest.txt`` gives the size, checksum and source of every view and the checksum of
the database that they come from.

The SPEF files are sign-off's own extraction, taken from ``build/signoff/octans_xpf/parasitics``
when the report of that sign-off run names the same final database. The slow corner has the
capacitance scaled by 1.12 and the fast corner by 0.88. When the report names another database, or
there is none, ``make views`` extracts each corner in a session of its own with the same rules and
scaling, and the manifest says so. The views of r65 come from sign-off's extraction.

The SDC files are the block's own constraints, with every clock propagated. Their port delays are
referenced to the register clock pin nearest the mean clock arrival of the port's clock, because the
port budgets count from that arrival. They also hold the block's model of its surroundings (an
``sg13g2_buf_4`` on every input and 10 fF on every output), which the chip's own constraints replace.

The timing models hold, for every port, the setup and hold of each input and the clock to output of
each output against the port's clock, with the clock tree inside the block counted into the arcs and
the 5% on-chip variation of the constraints applied. They are written from the ``func`` constraints
without the driving cells, since a driving cell on the clock port would be counted into every arc.
Each corner's model is written in a session that loads that corner alone, because with both corners
loaded the fast model takes the slow clock to output. ``make views`` fails when any clock to output
of the fast model is not smaller than the slow one's, and when a port has no arc against a clock and
is neither held constant nor excepted in ``func`` nor listed as unused in the sign-off configuration.
The ports that may lack arcs are therefore the static test ports (``test_mode``, ``test_scan_en``,
``test_mbist_mode``), the unused address bits 1:0 and response bits 0, and the scan ports, which
carry hold alone or no arc at all because their setup counts in ``shift`` alone.

Placement and pins
------------------

The outline is a rectangle of about 1.6:1 with its long side east-west, the die 2065.44 x 1300.32 um
around a core of 2045.28 x 1277.64 um, as derived in the Octans-XPF specification, Floorplan.
The symbol ports lie on the west edge, the egress stream with ``clk_egr`` and ``rst_egr_n`` on the
east edge, and the AXI ports, the test ports, ``clk_core``, ``clk_axi``, ``rst_core_n`` and
``rst_axi_n`` on the south edge. The block should be placed with its west edge towards the
demodulators and its east edge towards the packet switch, and the chip routes no signal over it.

The table below gives the signal pins in their order along each edge, with buses folded into runs
of consecutive bits. Positions are the pin centres in um from the die origin, along the edge.

.. begin generated pins

.. csv-table:: Signal pins, run r65
   :header: "edge", "order", "pins", "layer", "at (um)"
   :widths: 8 6 50 10 26

   "west", "1", "``sym_v_valid``", "Metal3", "688.38"
   "", "2", "``sym_h_valid``", "Metal3", "694.68"
   "", "3", "``sym_h_q[1]``", "Metal3", "696.78"
   "", "4", "``sym_h_i[0]``", "Metal3", "700.98"
   "", "5", "``sym_h_q[0]``", "Metal3", "703.08"
   "", "6", "``sym_h_i[1]``", "Metal3", "709.38"
   "", "7", "``sym_h_q[2]`` to ``sym_h_q[4]``", "Metal3", "711.48 to 719.88"
   "", "8", "``sym_h_i[3]`` to ``sym_h_i[2]``", "Metal3", "724.08 to 728.28"
   "", "9", "``sym_h_i[4]``", "Metal3", "730.38"
   "", "10", "``sym_h_i[6]`` to ``sym_h_i[5]``", "Metal3", "736.68 to 738.78"
   "", "11", "``sym_h_q[6]`` to ``sym_h_q[5]``", "Metal3", "745.08 to 747.18"
   "", "12", "``sym_h_i[9]``", "Metal3", "751.38"
   "", "13", "``sym_h_i[7]`` to ``sym_h_i[8]``", "Metal3", "753.48 to 755.58"
   "", "14", "``sym_h_q[9]``", "Metal3", "761.88"
   "", "15", "``sym_h_q[7]`` to ``sym_h_q[8]``", "Metal3", "763.98 to 766.08"
   "", "16", "``sym_v_i[1]``", "Metal3", "770.28"
   "", "17", "``sym_v_q[0]`` to ``sym_v_q[1]``", "Metal3", "772.38 to 778.68"
   "", "18", "``sym_v_i[0]``", "Metal3", "780.78"
   "", "19", "``sym_v_q[2]``", "Metal3", "782.88"
   "", "20", "``sym_v_i[2]``", "Metal3", "789.18"
   "", "21", "``sym_v_q[3]``", "Metal3", "791.28"
   "", "22", "``sym_v_i[3]``", "Metal3", "797.58"
   "", "23", "``sym_v_q[4]``", "Metal3", "799.68"
   "", "24", "``sym_v_i[4]``", "Metal3", "803.88"
   "", "25", "``sym_v_q[9]``", "Metal3", "805.98"
   "", "26", "``sym_v_q[6]``", "Metal3", "810.18"
   "", "27", "``sym_v_i[5]`` to ``sym_v_i[6]``", "Metal3", "812.28 to 818.58"
   "", "28", "``sym_v_q[5]``", "Metal3", "820.68"
   "", "29", "``sym_v_i[7]`` to ``sym_v_i[9]``", "Metal3", "824.88 to 831.18"
   "", "30", "``sym_v_q[7]`` to ``sym_v_q[8]``", "Metal3", "833.28 to 837.48"
   "south", "1", "``clk_axi``", "Metal2", "1605.12"
   "", "2", "``clk_core``", "Metal2", "1607.52"
   "", "3", "``rst_core_n``", "Metal2", "1609.92"
   "", "4", "``rst_axi_n``", "Metal2", "1662.72"
   "", "5", "``axi_rdata[8]``", "Metal2", "1665.12"
   "", "6", "``axi_rdata[13]``", "Metal2", "1667.52"
   "", "7", "``axi_rdata[31]``", "Metal2", "1669.92"
   "", "8", "``axi_araddr[11]``", "Metal2", "1672.32"
   "", "9", "``axi_rvalid``", "Metal2", "1674.72"
   "", "10", "``axi_rresp[1]``", "Metal2", "1677.12"
   "", "11", "``axi_wdata[29]``", "Metal2", "1679.52"
   "", "12", "``axi_rready``", "Metal2", "1681.92"
   "", "13", "``test_scan_in[3]``", "Metal2", "1684.32"
   "", "14", "``test_mbist_done``", "Metal2", "1686.72"
   "", "15", "``axi_wdata[25]``", "Metal2", "1689.12"
   "", "16", "``axi_rdata[4]``", "Metal2", "1691.52"
   "", "17", "``axi_wdata[28]``", "Metal2", "1693.92"
   "", "18", "``axi_rdata[26]``", "Metal2", "1696.32"
   "", "19", "``axi_awvalid``", "Metal2", "1698.72"
   "", "20", "``axi_wvalid``", "Metal2", "1701.12"
   "", "21", "``axi_wready``", "Metal2", "1703.52"
   "", "22", "``axi_bvalid``", "Metal2", "1705.92"
   "", "23", "``axi_araddr[8]``", "Metal2", "1708.32"
   "", "24", "``axi_rdata[20]``", "Metal2", "1710.72"
   "", "25", "``test_scan_in[1]``", "Metal2", "1713.12"
   "", "26", "``axi_araddr[5]``", "Metal2", "1715.52"
   "", "27", "``test_mbist_start``", "Metal2", "1717.92"
   "", "28", "``axi_wdata[21]``", "Metal2", "1720.32"
   "", "29", "``axi_araddr[4]``", "Metal2", "1722.72"
   "", "30", "``axi_wdata[24]``", "Metal2", "1725.12"
   "", "31", "``axi_rdata[10]``", "Metal2", "1727.52"
   "", "32", "``axi_araddr[10]``", "Metal2", "1729.92"
   "", "33", "``axi_wdata[31]``", "Metal2", "1732.32"
   "", "34", "``axi_araddr[2]``", "Metal2", "1734.72"
   "", "35", "``axi_rdata[18]``", "Metal2", "1737.12"
   "", "36", "``axi_rdata[1]``", "Metal2", "1739.52"
   "", "37", "``axi_rdata[21]``", "Metal2", "1741.92"
   "", "38", "``axi_rdata[17]``", "Metal2", "1744.32"
   "", "39", "``axi_rdata[25]``", "Metal2", "1746.72"
   "", "40", "``axi_rdata[22]``", "Metal2", "1749.12"
   "", "41", "``axi_rdata[11]``", "Metal2", "1751.52"
   "", "42", "``axi_wdata[26]``", "Metal2", "1753.92"
   "", "43", "``axi_rdata[27]``", "Metal2", "1756.32"
   "", "44", "``test_scan_in[7]``", "Metal2", "1758.72"
   "", "45", "``axi_wdata[17]``", "Metal2", "1761.12"
   "", "46", "``axi_rdata[5]``", "Metal2", "1763.52"
   "", "47", "``test_mbist_fail``", "Metal2", "1765.92"
   "", "48", "``axi_wdata[27]``", "Metal2", "1768.32"
   "", "49", "``axi_araddr[9]``", "Metal2", "1770.72"
   "", "50", "``axi_awready``", "Metal2", "1773.12"
   "", "51", "``axi_rdata[9]``", "Metal2", "1775.52"
   "", "52", "``test_scan_in[6]``", "Metal2", "1777.92"
   "", "53", "``axi_wdata[16]``", "Metal2", "1780.32"
   "", "54", "``axi_wdata[19]``", "Metal2", "1782.72"
   "", "55", "``axi_wdata[23]``", "Metal2", "1785.12"
   "", "56", "``axi_awaddr[5]``", "Metal2", "1787.52"
   "", "57", "``axi_rdata[23]``", "Metal2", "1789.92"
   "", "58", "``axi_rdata[2]``", "Metal2", "1792.32"
   "", "59", "``axi_awaddr[6]``", "Metal2", "1794.72"
   "", "60", "``axi_awaddr[11]``", "Metal2", "1797.12"
   "", "61", "``axi_rdata[15]`` to ``axi_rdata[14]``", "Metal2", "1799.52 to 1801.92"
   "", "62", "``axi_awaddr[2]``", "Metal2", "1804.32"
   "", "63", "``axi_awaddr[7]``", "Metal2", "1806.72"
   "", "64", "``axi_rdata[7]``", "Metal2", "1809.12"
   "", "65", "``axi_awaddr[3]``", "Metal2", "1811.52"
   "", "66", "``axi_awaddr[8]``", "Metal2", "1813.92"
   "", "67", "``axi_awaddr[10]``", "Metal2", "1816.32"
   "", "68", "``axi_rdata[30]``", "Metal2", "1818.72"
   "", "69", "``test_scan_in[5]``", "Metal2", "1821.12"
   "", "70", "``axi_bresp[1]``", "Metal2", "1823.52"
   "", "71", "``axi_rdata[12]``", "Metal2", "1825.92"
   "", "72", "``axi_rdata[16]``", "Metal2", "1828.32"
   "", "73", "``axi_rdata[19]``", "Metal2", "1830.72"
   "", "74", "``test_scan_in[4]``", "Metal2", "1833.12"
   "", "75", "``axi_wstrb[1]`` to ``axi_wstrb[0]``", "Metal2", "1835.52 to 1837.92"
   "", "76", "``axi_arready``", "Metal2", "1840.32"
   "", "77", "``axi_rdata[28]``", "Metal2", "1842.72"
   "", "78", "``axi_wdata[7]``", "Metal2", "1845.12"
   "", "79", "``axi_rresp[0]``", "Metal2", "1847.52"
   "", "80", "``axi_araddr[3]``", "Metal2", "1849.92"
   "", "81", "``axi_araddr[7]``", "Metal2", "1852.32"
   "", "82", "``axi_rdata[3]``", "Metal2", "1854.72"
   "", "83", "``axi_awaddr[4]``", "Metal2", "1857.12"
   "", "84", "``axi_awaddr[9]``", "Metal2", "1859.52"
   "", "85", "``axi_wdata[14]``", "Metal2", "1861.92"
   "", "86", "``axi_wdata[9]``", "Metal2", "1864.32"
   "", "87", "``axi_wdata[18]``", "Metal2", "1866.72"
   "", "88", "``axi_wdata[22]``", "Metal2", "1869.12"
   "", "89", "``axi_wdata[15]``", "Metal2", "1871.52"
   "", "90", "``axi_wdata[30]``", "Metal2", "1873.92"
   "", "91", "``axi_wdata[3]``", "Metal2", "1876.32"
   "", "92", "``axi_wstrb[2]``", "Metal2", "1878.72"
   "", "93", "``test_scan_in[2]``", "Metal2", "1881.12"
   "", "94", "``axi_rdata[24]``", "Metal2", "1883.52"
   "", "95", "``axi_rdata[6]``", "Metal2", "1885.92"
   "", "96", "``axi_bready``", "Metal2", "1888.32"
   "", "97", "``axi_wdata[2]``", "Metal2", "1890.72"
   "", "98", "``axi_wdata[0]``", "Metal2", "1893.12"
   "", "99", "``axi_araddr[6]``", "Metal2", "1895.52"
   "", "100", "``axi_arvalid``", "Metal2", "1897.92"
   "", "101", "``axi_wdata[13]``", "Metal2", "1900.32"
   "", "102", "``axi_wdata[5]`` to ``axi_wdata[4]``", "Metal2", "1902.72 to 1905.12"
   "", "103", "``axi_rdata[0]``", "Metal2", "1907.52"
   "", "104", "``axi_wdata[6]``", "Metal2", "1909.92"
   "", "105", "``axi_wdata[1]``", "Metal2", "1912.32"
   "", "106", "``test_mbist_mode``", "Metal2", "1914.72"
   "", "107", "``axi_rdata[29]``", "Metal2", "1917.12"
   "", "108", "``axi_wdata[11]`` to ``axi_wdata[10]``", "Metal2", "1919.52 to 1921.92"
   "", "109", "``axi_wdata[12]``", "Metal2", "1924.32"
   "", "110", "``test_scan_out[1]``", "Metal2", "1926.72"
   "", "111", "``axi_wdata[8]``", "Metal2", "1929.12"
   "", "112", "``test_scan_out[3]`` to ``test_scan_out[2]``", "Metal2", "1931.52 to 1933.92"
   "", "113", "``test_scan_out[5]`` to ``test_scan_out[4]``", "Metal2", "1936.32 to 1938.72"
   "", "114", "``test_scan_out[7]`` to ``test_scan_out[6]``", "Metal2", "1941.12 to 1943.52"
   "", "115", "``test_scan_out[0]``", "Metal2", "1945.92"
   "", "116", "``axi_wstrb[3]``", "Metal2", "1948.32"
   "", "117", "``axi_wdata[20]``", "Metal2", "1950.72"
   "", "118", "``axi_bresp[0]``", "Metal2", "1953.12"
   "", "119", "``axi_awaddr[0]`` to ``axi_awaddr[1]``", "Metal2", "1955.52 to 1957.92"
   "", "120", "``test_scan_en``", "Metal2", "1960.32"
   "", "121", "``test_mode``", "Metal2", "1962.72"
   "", "122", "``axi_araddr[0]`` to ``axi_araddr[1]``", "Metal2", "1965.12 to 1967.52"
   "", "123", "``test_scan_in[0]``", "Metal2", "1972.32"
   "east", "1", "``egr_data[0]``", "Metal3", "579.18"
   "", "2", "``egr_data[31]``", "Metal3", "581.28"
   "", "3", "``egr_data[26]``", "Metal3", "583.38"
   "", "4", "``egr_data[28]``", "Metal3", "585.48"
   "", "5", "``egr_data[24]``", "Metal3", "587.58"
   "", "6", "``egr_data[20]``", "Metal3", "589.68"
   "", "7", "``egr_data[13]`` to ``egr_data[12]``", "Metal3", "591.78 to 593.88"
   "", "8", "``egr_data[2]``", "Metal3", "595.98"
   "", "9", "``egr_valid``", "Metal3", "598.08"
   "", "10", "``egr_data[18]``", "Metal3", "600.18"
   "", "11", "``egr_err``", "Metal3", "602.28"
   "", "12", "``egr_data[27]``", "Metal3", "604.38"
   "", "13", "``egr_data[23]``", "Metal3", "606.48"
   "", "14", "``egr_data[8]``", "Metal3", "608.58"
   "", "15", "``egr_data[4]`` to ``egr_data[5]``", "Metal3", "610.68 to 612.78"
   "", "16", "``egr_data[21]``", "Metal3", "614.88"
   "", "17", "``egr_data[9]``", "Metal3", "616.98"
   "", "18", "``egr_data[19]``", "Metal3", "619.08"
   "", "19", "``rst_egr_n``", "Metal3", "621.18"
   "", "20", "``egr_data[11]``", "Metal3", "623.28"
   "", "21", "``egr_data[14]``", "Metal3", "625.38"
   "", "22", "``egr_data[17]``", "Metal3", "627.48"
   "", "23", "``egr_data[1]``", "Metal3", "629.58"
   "", "24", "``egr_data[16]``", "Metal3", "631.68"
   "", "25", "``egr_data[25]``", "Metal3", "633.78"
   "", "26", "``egr_data[29]``", "Metal3", "635.88"
   "", "27", "``egr_data[3]``", "Metal3", "637.98"
   "", "28", "``egr_data[7]``", "Metal3", "640.08"
   "", "29", "``egr_sof``", "Metal3", "642.18"
   "", "30", "``egr_data[10]``", "Metal3", "644.28"
   "", "31", "``egr_data[22]``", "Metal3", "646.38"
   "", "32", "``egr_data[30]``", "Metal3", "648.48"
   "", "33", "``egr_data[6]``", "Metal3", "650.58"
   "", "34", "``egr_data[15]``", "Metal3", "652.68"
   "", "35", "``egr_ready``", "Metal3", "654.78"
   "", "36", "``egr_eof``", "Metal3", "656.88"
   "", "37", "``clk_egr``", "Metal3", "658.98"

.. end generated pins

Power
-----

Supply enters at five VDD and five VSS pins on TopMetal2, which the chip's core ring must feed: three
of each net on the north edge and two on the south edge. Each pin lies on the outermost TopMetal2
strap of its net, is 20 um long and as wide as the strap. The north pins are centred at one sixth,
one half and five sixths of the die width, and the south pins at one quarter and three quarters. VDD
and VSS pins are at the same x on neighbouring straps. These are the sources of the sign-off IR
analysis.

.. begin generated taps

.. list-table:: Supply pins, run r65
   :header-rows: 1

   * - net
     - edge
     - layer
     - centre x (um)
     - centre y (um)
     - size (um)
   * - ``VDD``
     - north
     - TopMetal2
     - 344.31
     - 1271.99
     - 20.00 x 5.00
   * - ``VDD``
     - north
     - TopMetal2
     - 1032.72
     - 1271.99
     - 20.00 x 5.00
   * - ``VDD``
     - north
     - TopMetal2
     - 1721.13
     - 1271.99
     - 20.00 x 5.00
   * - ``VDD``
     - south
     - TopMetal2
     - 516.36
     - 13.34
     - 20.00 x 5.00
   * - ``VDD``
     - south
     - TopMetal2
     - 1549.08
     - 13.34
     - 20.00 x 5.00
   * - ``VSS``
     - north
     - TopMetal2
     - 344.31
     - 1281.99
     - 20.00 x 5.00
   * - ``VSS``
     - north
     - TopMetal2
     - 1032.72
     - 1281.99
     - 20.00 x 5.00
   * - ``VSS``
     - north
     - TopMetal2
     - 1721.13
     - 1281.99
     - 20.00 x 5.00
   * - ``VSS``
     - south
     - TopMetal2
     - 516.36
     - 23.34
     - 20.00 x 5.00
   * - ``VSS``
     - south
     - TopMetal2
     - 1549.08
     - 23.34
     - 20.00 x 5.00

.. end generated taps

The block's IR budget, the specification's limit, is 2% of the supply on each rail at 1.25 times the
peak workload power, which is 1.6% at the workload's power, counted from these pins. The drop in the
chip's ring and straps up to the pins is not part of it and adds to it, so the chip plan must share
its own budget accordingly. The table below gives the workload's power and the static drop that
sign-off computed from it, and the share of the block's limit that the drop takes.

.. begin generated power

.. list-table:: Workload power and static drop, run r65
   :header-rows: 1
   :widths: 30 25 45

   * - figure
     - value
     - note
   * - workload power
     - 56.7 mW
     - run ``test=workload``, mode ``func``, corner ``typ_1p20V_25C``
   * - clock network
     - 17.2 mW
     -
   * - internal, switching, leakage
     - 35.8, 20.9, 0.014 mW
     -
   * - worst static drop on ``VDD``
     - 0.42 % (5.10 mV)
     - 27 % of the block's 1.6 % at this power, near ``clk_core_macro_group_0``
   * - worst static drop on ``VSS``
     - 0.35 % (4.18 mV)
     - 22 % of the block's 1.6 % at this power, near ``fanout7754``

.. end generated power

Clocks
------

.. list-table::
   :header-rows: 1

   * - port
     - frequency
     - requirement
   * - ``clk_core``
     - 136 MHz (7.353 ns)
     - four times the symbol rate of the demodulators
   * - ``clk_axi``
     - 68 MHz (14.706 ns)
     - divided from ``clk_core`` by 2, every rising edge aligned with a rising edge of ``clk_core``
   * - ``clk_egr``
     - 125 MHz (8.000 ns)
     - asynchronous to the other two

``clk_axi`` must reach the block as a divided clock with a known phase. Its rising edges coincide
with every other ``clk_core`` rising edge at the block's pins, within the skew that the chip's clock
tree allows for one synchronous clock. The block times all paths between the two as synchronous
paths of one ``clk_core`` period and has no synchronizer between them. Inside the block the
``clk_axi`` tree is balanced to the mean arrival of the ``clk_core`` registers, so the chip must
balance the two clocks up to the block's pins.

The table below gives the insertion delay from each clock pin of the block to its registers, at the
port registers and over all registers of the clock, in ``func``. A port register is one whose data
input is reached from an input port, or that launches the path to an output port, on a timed setup
path. The SRAM macros are not counted, because their clock pins are clocked about 0.9 ns ahead of
the registers on purpose (the Octans-XPF specification, Timing budgets). Registers behind the port B
clock switch of the egress macros are counted under the switched copies of ``clk_core`` and
``clk_egr``, not here. The figures are read from sign-off's SPEF without the 5% on-chip variation,
and the skew is the largest less the smallest delay.

.. begin generated clocks

.. list-table:: Clock insertion delay, run r65
   :header-rows: 1

   * - clock
     - corner
     - registers
     - count
     - min (ns)
     - mean (ns)
     - max (ns)
     - skew (ns)
   * - ``clk_core``
     - slow
     - port
     - 42
     - 2.845
     - 2.869
     - 2.914
     - 0.069
   * - ``clk_core``
     - slow
     - all
     - 5855
     - 2.660
     - 3.046
     - 3.380
     - 0.720
   * - ``clk_axi``
     - slow
     - port
     - 149
     - 2.733
     - 2.776
     - 2.813
     - 0.081
   * - ``clk_axi``
     - slow
     - all
     - 239
     - 2.733
     - 2.772
     - 2.813
     - 0.081
   * - ``clk_egr``
     - slow
     - port
     - 1
     - 2.158
     - 2.158
     - 2.158
     - 0.000
   * - ``clk_egr``
     - slow
     - all
     - 356
     - 2.019
     - 2.179
     - 2.257
     - 0.237
   * - ``clk_core``
     - fast
     - port
     - 42
     - 1.080
     - 1.089
     - 1.105
     - 0.025
   * - ``clk_core``
     - fast
     - all
     - 5855
     - 1.017
     - 1.220
     - 1.392
     - 0.375
   * - ``clk_axi``
     - fast
     - port
     - 149
     - 1.123
     - 1.137
     - 1.150
     - 0.027
   * - ``clk_axi``
     - fast
     - all
     - 239
     - 1.123
     - 1.137
     - 1.150
     - 0.027
   * - ``clk_egr``
     - fast
     - port
     - 1
     - 0.865
     - 0.865
     - 0.865
     - 0.000
   * - ``clk_egr``
     - fast
     - all
     - 356
     - 0.806
     - 0.872
     - 0.911
     - 0.105

.. end generated clocks

Port budgets
------------

The inputs must be launched and the outputs captured by the chip on the port's clock, within the
external delays below. The delays count from the mean clock arrival at the block's port registers,
which the insertion delay table gives, so the chip adds that arrival to its own clock arrival at the
block's pins. The minimum external delay is 0 on every port, and hold at the port registers is met
inside the block. The budget is what the block keeps for itself, the period less the external delay
and the setup uncertainty (3% of the period, 1.2 ns in ``shift``).

.. list-table::
   :header-rows: 1
   :widths: 30 12 12 23 23

   * - ports
     - clock
     - external delay
     - budget in ``func`` and ``bist``
     - budget in ``shift`` (40 ns)
   * - ``sym_*``
     - ``clk_core``
     - 2.9 ns in
     - 4.23 ns
     - 35.9 ns
   * - ``egr_ready``, ``egr_valid``, ``egr_data``, ``egr_sof``, ``egr_eof``, ``egr_err``
     - ``clk_egr``
     - 4.0 ns in and out
     - 3.76 ns
     - 34.8 ns
   * - ``axi_*``, ``test_mbist_start``, ``test_mbist_done``, ``test_mbist_fail``
     - ``clk_axi``
     - 7.3 ns in and out
     - 6.96 ns
     - 31.5 ns
   * - ``test_scan_in``, ``test_scan_out``
     - clock of the chain
     - 7.3 ns in and out
     - hold only, no setup check
     - 31.5 ns
   * - ``rst_core_n``, ``rst_axi_n``, ``rst_egr_n``
     - asynchronous
     - none
     - 7.353 ns from the pin, no hold check
     - held released
   * - ``test_mode``, ``test_scan_en``, ``test_mbist_mode``
     - static
     - none
     - held at 0, 0, 0 in ``func`` and 0, 0, 1 in ``bist``
     - held at 1, 1, 0

The ready inputs (``egr_ready``, ``axi_bready``, ``axi_rready``) drive the load enables of their
channel's output registers directly, so their budgets end at those registers and not at a port
register of their own.

Resets
------

``rst_core_n``, ``rst_axi_n`` and ``rst_egr_n`` are active low and may be asserted and released at
any time, each without the others, and the block needs no reset order at power-up. Each is asserted
asynchronously and released through a synchronizer in its own domain, so the chip needs only
glitch-free reset signals and no synchronizer of its own. The synchronized reset releases at the
second edge of the domain's clock after the pin rises, or the third when the first stage resolves
late. The clock of a domain must run while its reset is released, and ``clk_axi`` must also run
while ``rst_axi_n`` is asserted, because the configuration registers take their reset values on its
edges.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - reset
     - first transfers after it ends
     - effect of this reset alone
   * - ``rst_core_n``
     - Symbols are taken from the fourth ``clk_core`` edge after the pin rises (the fifth when the
       synchronizer resolves late). Core-owned registers answer SLVERR until four to five
       ``clk_axi`` edges after the pin rises.
     - The datapath returns to its reset state: symbols are ignored, the lock is lost without a
       count, coefficients, counters and memory-test results are cleared, a running memory test is
       abandoned and the merge's pair in flight is lost. An open egress frame is closed with
       ``egr_err``. Core-owned registers answer SLVERR, and the configuration registers keep their
       values.
   * - ``rst_axi_n``
     - An access presented in the first cycle is held off and taken once the synchronized reset has
       released, with the ready one cycle later. It is not lost.
     - The configuration registers return to their reset values and the core runs on with them. The
       AXI outputs drop, an access in flight gets no response, and a command in flight is lost,
       never invented. ``test_mbist_done`` and ``test_mbist_fail`` are low while the reset is
       asserted.
   * - ``rst_egr_n``
     - ``egr_valid`` rises when a merged pair is ready, at the earliest four ``clk_egr`` cycles
       after the synchronized reset releases, with ``egr_sof`` on the first beat.
     - ``egr_valid`` falls at once and no closing beat is sent, so the packet switch must end any
       open frame. Both sides of the egress FIFOs are cleared and the merge drops and counts the
       pair it was writing. Symbols and registers go on. A register-started memory test waits for
       the reset to end.

After any reset the first beat that leaves the egress is the first beat of a whole merged pair. The
full rules are in the Octans-XPF specification, Resets, and in the Octans-XPF interface, Resets
alone.

Memory test
-----------

The memory test runs March C- with a solid and a checkerboard background on all 12 macros in
parallel at ``clk_core``. It takes about 37.8 us, plus the time of the egress clock switch, and ends
with a done bit and one fail bit per macro, which are kept until the next start or core reset. A
start while a test runs is ignored. It can be started in two ways.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - from
     - start
     - result
   * - register
     - With ``test_mbist_mode`` low, write 1 to ``CMD`` bit 1 (``mbist_start``, offset 0x030, with
       ``axi_wstrb[0]``). The test clears the datapath first, ends an open egress frame with
       ``egr_err`` and waits for the egress clock switch, so it needs ``rst_egr_n`` released and
       ``clk_egr`` running. The datapath restarts from its reset state afterwards, with the
       configuration and counters kept.
     - Poll ``MBIST`` (offset 0x034) until bit 0 (done) is 1 and bit 1 (busy) is 0. Bit 2 is the
       OR of the fail bits, and bits 27:16 give each macro's fail bit: banks h0 to h3, v0 to v3,
       deframe buffers H and V, egress FIFOs lo and hi.
   * - test port
     - Hold ``test_mbist_mode`` high, then raise ``test_mbist_start``, at least two ``clk_axi``
       cycles after ``rst_core_n`` has risen. ``test_mbist_mode`` hands the macros to the test and
       moves port B of the egress macros to ``clk_core``, so it may change only while
       ``rst_egr_n`` is asserted or no frame is leaving the egress. ``clk_egr`` is not needed.
     - Wait for ``test_mbist_done`` and read ``test_mbist_fail``, both registered on ``clk_axi``.
       The fail bit of each macro can also be read from ``MBIST`` over the bus.

Both paths need ``clk_core``, ``clk_axi`` and ``rst_core_n`` released.

``make mbist-gatesim`` (``scripts/mbist_gatesim.sh``) runs the testbench's memory-test run on the final
netlist: a start from the test port, then one from the register over live traffic with ``clk_egr``
running, on all 12 macros. The netlist runs in Verilator with cells built from the kit's Liberty and
the kit's behavioural models of the macros, from a random start. It prints each ``MBIST`` word that
the testbench read, decoded into done, busy and the fail bits. On r65 the port-started test was done
after 2565 ``clk_axi`` cycles, and the register-started one ended with ``MBIST`` 0x0000_0001 (done,
no macro failing).

Scan test
---------

The block is full scan with eight chains, driven from the chip's test controller. Scan needs
``test_mode`` and ``test_scan_en`` high and ``test_mbist_mode`` low, with all three clocks at 40 ns.
``test_mode`` passes the reset pins straight to all flops, so the resets must be held inactive during
shift. No chain crosses a clock domain. The table gives each chain's ports, its length in flops and
the clock that its flops see in ``shift``, traced through the final database.

.. begin generated chains

.. list-table:: Scan chains, run r65
   :header-rows: 1

   * - chain
     - scan input
     - scan output
     - flops
     - clock in shift
   * - 0
     - ``test_scan_in[0]``
     - ``test_scan_out[0]``
     - 973
     - ``clk_core``
   * - 1
     - ``test_scan_in[1]``
     - ``test_scan_out[1]``
     - 974
     - ``clk_core``
   * - 2
     - ``test_scan_in[2]``
     - ``test_scan_out[2]``
     - 974
     - ``clk_core``
   * - 3
     - ``test_scan_in[3]``
     - ``test_scan_out[3]``
     - 974
     - ``clk_core``
   * - 4
     - ``test_scan_in[4]``
     - ``test_scan_out[4]``
     - 974
     - ``clk_core``
   * - 5
     - ``test_scan_in[5]``
     - ``test_scan_out[5]``
     - 974
     - ``clk_core``
   * - 6
     - ``test_scan_in[6]``
     - ``test_scan_out[6]``
     - 239
     - ``clk_axi``
   * - 7
     - ``test_scan_in[7]``
     - ``test_scan_out[7]``
     - 420
     - ``clk_egr``

.. end generated chains

The 12 release registers of the core reset (``u_release_*``) are plain flops outside the chains.

Figures and their run
---------------------

The five tables titled with a run (signal pins, supply pins, workload power and drop, clock
insertion delay, scan chains) are written into this document by ``make integration-tables RUN=r65``
(``scripts/layout_tables.tcl`` and ``scripts/integration_tables.py``), after ``make signoff`` of that
run. It reads the final database, runs ``make clock-report`` on sign-off's parasitics, and reads
the sign-off report. For a release it is run again with the release run's name, which renews every
figure and title.

Figures that rest on the typical-only or abstract models of the SRAM macros are estimates.
