Trial synthesis and the choice of N_TAPS
========================================

The whole design was synthesized at ``N_TAPS`` 8 and 9, as the plan asks, and then at 6 and 7, to
which those two counts pointed. Each run used ``flow/synth.tcl`` at RTL commit ``c000a91`` with the
parameter set on the ``read_slang`` command (``-G N_TAPS=n``), mapping to the slow-corner Liberty
with ABC for delay and no buffers, so the counts are logic and flip-flops alone. Standard-cell area
is the Yosys area less the 1,036,900 um2 of the twelve macros.

.. list-table::
   :header-rows: 1

   * - run
     - N_TAPS
     - cells (macros aside)
     - flip-flops
     - standard-cell area (um2)
   * - r01
     - 8
     - 46,154
     - 6,215
     - 665,703
   * - r02
     - 9
     - 54,892
     - 6,647
     - 763,214
   * - r03
     - 6
     - 44,285
     - 5,949
     - 637,227
   * - r04
     - 7
     - 45,148
     - 6,049
     - 649,408

One tap on both polarizations costs about 930 cells, and the third MAC per polarization at 9 taps
about 7,800 cells for the pair. Both are about twice the plan's model (420 and 4,400), because the
kit has no full-adder cell and every adder bit maps to about six gates. The trial synthesis of one
canceller alone gave 10,519 cells at 8 taps against the plan's 6,000.

``N_TAPS`` is set to 6, the count nearest 31,000 cells within the accepted range of 6 to 12. The
count is still 43% over the requirements' estimate of 31,000 cells. It is reported as it is: no
logic was removed or added to move it. The locked size limit of 62,000 cells (93,000 for the
synthesized netlist) is met. The outline follows from this count (see the floorplan run).

Not done: a per-unit breakdown of the full-design count (units were counted alone by their authors:
canceller 9,847 at 6 taps, frame sync 2,405, input 667, deframer 1,547 each, egress 1,938).
