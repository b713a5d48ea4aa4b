r07 to r14: bank rows along the edges
=====================================

The stacked bank rows of r05 and r06 overflowed in global routing because every north-south route of
the north band had to pass a 40 um column gap (r06). The floorplan was rebuilt with the bank rows
along the north and south edges, one polarization a band, each band with one channel that is open
at its east end (design review, row D-8). Each run below placed the same synthesized netlist
(46,338 cells at ``N_TAPS`` 6) with ``make place`` at 8 threads and was globally routed with the
flow's layer adjustments (Metal1 0.8, Metal2 0.65, Metal3 0.5, Metal4 and Metal5 0.15) and
``-allow_congestion``. The trials skipped the clock nets, which have no tree at this stage.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - placed WNS (ns)
     - overflow
   * - r07
     - banks along the edges, V deframe buffer on the back of v3, egress pair at the east edge
     - +0.10
     - global route stopped (GRT-0229)
   * - r08
     - V deframe buffer at the west end, egress pair centred in the band
     - -0.22
     - 18,595
   * - r09
     - canceller region clear of a 60 um input strip, egress pair 120 um off the east edge
     - not reached
     - legalization failed (DPL-0017)
   * - r10
     - no canceller region, target density 0.66
     - -0.05
     - 6,638
   * - r11
     - as r10 at target density 0.74
     - -0.42
     - 10,951
   * - r12
     - as r10 with the pin edges aligned to the global-routing cells
     - -0.04
     - 8,309
   * - r14
     - as r12 with the middle of each bank channel kept free of cells
     - -0.35
     - 14,364
   * - r15
     - canceller region again, on the row grid, with the channel middles kept free
     - not reached
     - global placement failed (GPL-0301)
   * - r16
     - canceller region on the row grid, channels open
     - not reached
     - legalization failed (DPL-0017)
   * - r17
     - as r16 with a legalizer reach of 1500 um
     - -9.93
     - not run

Diagnosis
---------

In r07 the V deframe buffer sat on the back of v3 and closed the east end of the V channel, so all
traffic of the south-east corner had to pass an 80 um gap. Global routing stopped on it::

    [ERROR GRT-0229] Vertical edge usage exceeds the maximum allowed. (159, 29) usage=65535 limit=2800

The nets of r08's overflow were sorted by the units that they join and the band where each of
their overflowing cells lies. Most of them were canceller nets that crossed the inner H row: the
canceller region kept out every cell that was not a member, so the placer put the buffers of the
canceller nets into the H channel. The symbol port buffers followed, because the region reached
the west edge beside the symbol ports. The rest crossed the egress macros between the two channel
mouths.

r09 kept the region clear of the ports and moved the egress pair off the east edge, but the
legalizer then failed on a canceller flop inside the region (``cannot place instance``). The
region was dropped (r10), which took the overflow from 18,595 to 6,638. A higher target density
(r11) made it worse, and so did pins aligned to the global-routing cells on their own (r12). In
r10 and r12 the placer still used the two bank channels as spare room for units of the middle band
(1,337 canceller cells in the V channel of r10, 1,908 frame-sync cells in r12), whose nets then
crossed the inner bank rows. r14 kept the middle of each bank channel free of cells with a
placement blockage, leaving a 20 um strip along each row of pins. That made it worse: without a
region the cancellers spread east around the egress macros, and 2,200 of the overflowing tracks
of r14 were canceller nets there.

The canceller region was then tried once more, with its edges on the row and site grid, clear of a
60 um strip along the west edge, and with no buffers kept from the placer's timing-driven passes.
With open channels (r16) the legalizer still failed at its default reach of 240 um. Allowed 1500 um,
it passed, but in the full run that followed (r17) it moved cells 41 um on average and up to 575 um,
and the placement that repair had brought to +0.013 ns was left at -9.93 ns::

    average displacement       41.4 u
    max displacement          575.5 u
    worst slack max -9.93

The channel blockage together with the region (r15) left too little room outside the region
(GPL-0301). The first full pass therefore uses the floorplan and placement of r10: no canceller
region, target density 0.66, the egress pair 120 um off the east edge.

The remaining overflow of r10 calls for keeping the reassembly logic in its channels and at their
mouths: about 1,600 overflowing tracks cross the inner bank rows and 2,600 lie around the egress
macros. One trial (r19, not committed) put every ``u_reasm`` cell into an inclusive region made of
the two bank channels and the east column that joins their mouths. The legalizer then failed on the
register and egress port buffers of the south-east corner (DPL-0036), which the region leaves too
little room. The region needs the register file and port logic placed first, or a share of the
south-east corner kept for them; that is open.
