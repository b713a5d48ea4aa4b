r05: first placement of the full design
=======================================

The RTL of commit ``ccd8f31`` at ``N_TAPS`` 6 was synthesized (46,338 standard cells, 6,238
flip-flops, 663,541 um2) and taken through floorplan, power grid, scan replacement, global
placement, scan stitching and detailed placement with ``make place`` at 8 threads. The outline was
sized from the synthesized area for 56% utilization at the end of the flow: core
2044.32 x 1277.64 um (1.60:1), die 2064.48 x 1300.32 um.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - placed cells
     - 56,779 (40,098 logic, 6,238 scan flops, 6,786 buffers, 3,657 ties)
   * - standard-cell area
     - 832,371 um2
   * - utilization
     - 52.9% placed, 56.0% projected after the tree and repair
   * - density, north band
     - 47.1% (plan 48%)
   * - density, canceller region
     - 63.5% (plan 56%)
   * - density, rest of the south band
     - 47.2% (plan 66%)
   * - setup WNS and TNS, slow corner, ideal clocks
     - +0.067 ns, 0.000 ns
   * - macro placement
     - legal, R0 and MX only, supply pins connected
   * - ``signoff run --early``
     - lock, sdc, constrained, exceptions pass (SIGNOFF PARTIAL)
   * - global-route estimate
     - 32,198 overflowing tracks (Metal4 11,319)

Timing
------

An earlier placement of the same design missed setup by 2.84 ns in the canceller output stage,
where the final sum and the rounding add of each group ran through Yosys's default ripple-carry
adders. Synthesis now maps adders with the Kogge-Stone map that Yosys ships, for about 3% more
area, and the stage meets timing. The worst path is now the merge state of the reassembly fanning
out into the address select of all eight banks::

    Startpoint: u_reasm.state[0]$_DFFE_PN0P_
    Endpoint: u_reasm.bank_addr[0][19]$_DFFE_PP_
         8    0.077    0.749    0.786    2.972 v u_reasm.g2687_/Y (sg13g2_o21ai_1)
         2    0.090    0.944    1.084    5.093 ^ u_reasm.g2792_/Y (sg13g2_nor3_2)
                                         6.659   data arrival time
                                         6.727   data required time
                                         0.067   slack (MET)

The next paths (deframer marker FIFO to ``df_seq``, +0.45 ns) have more margin. The merge-state
path is the first candidate for a register stage (a per-bank select) if the tree or routing costs
slack.

Congestion
----------

The placer's global-route estimate, with the layer adjustments of the flow (Metal2 0.65, Metal3 0.5,
Metal4 and Metal5 0.15), leaves 32,198 overflowing tracks. About three quarters lie in the 60 um
channels of the north band and in the 40 um gap between the H and V bank columns: only Metal5 runs
over a macro, and it runs east-west, so every north-south route of the north band must pass the
column gap or the east strip. The canceller region (63.5%) is also red on the map.

Routing was not started on this placement. The causes to address are the width of the column gap,
which carries every north-south route of the bank rows, the channel width for the read data of two
banks, and the layer adjustments, which were set for speed and not from the pin demand.

Not run
-------

Clock tree, routing, extraction and the sign-off timing, power and deck checks.
