Octans-XPF integration notes
============================

Octans-XPF is delivered as one hard macro (``octans_xpf``) in IHP SG13G2, placed once in the modem
ASIC between the two demodulators and the packet switch. It contains its 12 SRAM macros and routes its
signals on Metal1 to Metal5. Its supply grid uses Metal5, TopMetal1 and TopMetal2 and is fed from the
chip's core ring at pins on TopMetal2. The ports and registers are specified in the Octans-XPF
interface, and the function in the Octans-XPF specification.

Placement and pins
------------------

The outline is a rectangle of about 1.6:1 with its long side east-west, about 2040 x 1285 um as
derived in the Octans-XPF specification, Floorplan. The routed outline is recorded in the run table.
The symbol ports lie on the west edge, the egress stream with ``clk_egr`` and ``rst_egr_n`` on the
east edge, and the AXI ports, the test ports, ``clk_core``, ``clk_axi``, ``rst_core_n`` and
``rst_axi_n`` on the south edge.
Signal pins are on Metal2 (south edge) and Metal3 (west and east edges). The block should be placed
with its west edge towards the demodulators and its east edge towards the packet switch, and the
chip routes no signal over it.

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

The symbol inputs must be launched from ``clk_core`` and the AXI and test inputs from ``clk_axi``, at
most at the external delays that the interface gives. In scan shift all three clocks run at 40 ns.

Resets
------

``rst_core_n``, ``rst_axi_n`` and ``rst_egr_n`` are active low and may be asserted and released at
any time, each without the others. Each is synchronized inside the block, so the chip needs only
glitch-free reset signals and no synchronizer of its own. Each domain can be reset alone in
mid-traffic, and the effect on the other domains is given in the Octans-XPF specification, Resets.
The block needs no reset order at power-up. A memory test started from the register needs
``rst_egr_n`` released and ``clk_egr`` running.

Power
-----

Supply enters at five VDD and five VSS pins on TopMetal2, which the chip's core ring must feed: three
of each net on the north edge and two on the south edge. Each pin lies on the outermost TopMetal2
strap of its net, is 20 um long and as wide as the strap. The north pins are centred at one sixth,
one half and five sixths of the die width, and the south pins at one quarter and three quarters. VDD
and VSS pins are at the same x on neighbouring straps.

The block's IR budget is 2% of the supply on each rail at 1.25 times the peak workload power, counted
from these pins. The drop in the chip's ring and straps up to the pins is not part of it and adds to
it. The chip plan must share its own budget accordingly. The peak workload power, the worst drop
and the current drawn through each pin are given in the run table with the grid that met them.

Test access
-----------

The block is full scan with eight chains, driven from the chip's test controller:

.. list-table::
   :header-rows: 1

   * - chains
     - clock in shift
     - ports
   * - 0 to 5
     - ``clk_core``
     - ``test_scan_in[5:0]``, ``test_scan_out[5:0]``
   * - 6
     - ``clk_axi``
     - ``test_scan_in[6]``, ``test_scan_out[6]``
   * - 7
     - ``clk_egr``
     - ``test_scan_in[7]``, ``test_scan_out[7]``

Scan needs ``test_mode`` and ``test_scan_en`` high and ``test_mbist_mode`` low, with all three clocks
at 40 ns. ``test_mode`` passes the reset pins straight to all flops, so the resets must be held
inactive during shift. The chain lengths are given by the scan report of the final netlist. The 12
release registers of the core reset (``u_release_*``) are plain flops outside the chains.

The memory test is reached from the chip's TAP through ``test_mbist_mode``, ``test_mbist_start``,
``test_mbist_done`` and ``test_mbist_fail``, all in ``clk_axi``. With ``test_mbist_mode`` held high,
a rising edge of ``test_mbist_start`` runs March C- with two backgrounds on all 12 macros at
``clk_core`` and raises ``test_mbist_done`` at the end, about 38 us later, with ``test_mbist_fail``
as the OR of the fail bits. The fail bit of each macro is read from the ``MBIST`` register. This path
needs ``clk_core``, ``clk_axi`` and ``rst_core_n`` released, and neither ``clk_egr`` nor the AXI bus.
``test_mbist_mode`` is static. It must not change while a frame is leaving the egress, because it
moves the read clock of the egress macros.

Hand-off views
--------------

``make finish`` builds the routed and filled block and its GDS, and ``make views`` writes the
remaining hand-off views from it. Each view comes from the final database of the same run.

.. list-table::
   :header-rows: 1

   * - view
     - files
     - content
   * - GDS
     - ``final.gds``
     - the routed block with its filler cells and the 12 SRAM macros, streamed with the kit's layer
       map
   * - LEF
     - ``octans_xpf.lef``
     - the abstract with the outline, the signal pins, the supply pins on TopMetal2 and the
       obstructions
   * - Liberty
     - ``octans_xpf_slow.lib``, ``octans_xpf_fast.lib``
     - timing models of the ports at the slow and at the fast corner, from extracted parasitics
   * - netlist
     - ``octans_xpf.v``
     - the final Verilog netlist with scan chains, clock trees and kit cells, without filler cells
   * - SPEF
     - ``octans_xpf_slow.spef``, ``octans_xpf_fast.spef``
     - extracted parasitics at each corner
   * - SDC
     - ``octans_xpf_func.sdc``, ``octans_xpf_bist.sdc``, ``octans_xpf_shift.sdc``
     - the constraints of each mode as the final database reads them, with propagated clocks

The timing models are written without the driving cells of the block's own SDC, so that a port's
driver is not counted into its arcs. The chip's timing adds its own drivers and loads.

Status
------

The block is not signed off yet. Until the sign-off run passes, the figures in the run table are the
latest, and every target that is still missed is listed there with its figure. Figures that rest on
the typical-only or abstract models of the SRAM macros are estimates. The outline, the power and IR
figures, and the timing of the hand-off Liberty follow from the first full pass, and their values are
entered in the run table.
