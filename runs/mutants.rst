Mutant check after the distributed memory test
==============================================

The mutant check was run on the RTL with the distributed memory test and the core reset release
tree, once with the top bench as it stood (with only the release point of run ``sync`` moved to the
new first edge) and once with the bench of the same commit as this record. Both used the sign-off
command's default draw, so the same 50 mutants were judged twice. Run r43 had caught 26 of 30 over
all modules and 16 of 20 in control logic, on the RTL before these two changes.

.. list-table::
   :header-rows: 1

   * - draw
     - bar
     - before
     - after
   * - all modules
     - 26 of 30
     - 25 of 30 (fail)
     - 25 of 30 (fail)
   * - control logic
     - 14 of 20
     - 16 of 20
     - 17 of 20

One mutant of each draw was set aside by the command's own rule and redrawn: ``u_slicer_h.err_i``
never reset over all modules, and a bank read hit held high in control logic. The added second core reset of run ``reset_core``
catches ``u_input.held_h_valid`` never reset. The other survivors are listed below with the reason
that no test of the top bench catches them and the check that backs the reason.

Survivors
---------

.. list-table::
   :header-rows: 1
   :widths: 8 30 42 20

   * - mutant
     - change
     - why the top bench cannot see it
     - check
   * - 7, all
     - ``u_mbist.bist_ren`` never set, so the memory test writes and never reads
     - Read data reaches only the wrapper compares and the datapath, which the test holds cleared.
       Macros that keep what was written never fail a compare, so no port differs. Only a faulty
       macro shows the mutant, and the top bench cannot plant one, because it may not reach inside
       ``dut``.
     - The memory-test unit bench catches it in every run (operation 256 is a write where a read is
       expected, and every planted fault goes unreported).
   * - 10, all
     - the port B switch raises its request without the 16 idle cycles
     - The request then rises as soon as the grant of the last handover has fallen. The four-phase
       handshake still closes one gate before the other opens, so port B never sees both clocks.
       What changes is the time at which a register start that follows the last test by 5 to 15
       cycles gets its acknowledge, and the specification leaves the length of a test open by the
       time of the switch. After a core reset a new request needs a register start, at least 20
       cycles after the release, and with ``test_mbist_mode`` set the multiplexer drives ``B_CLK``.
     - Unit bench run ``back_to_back`` on the mutant passes every check, including no port B pulse
       shorter than 3.6 ns. Its second test ends after 5136 cycles instead of 5143.
   * - 21, all
     - ``u_side_h`` takes an end of frame outside a frame
     - The deframer sends each side a start, the frame's words, then one end or abort, and opens a
       frame only when the last one is closed. An end therefore always finds the side receiving.
     - ``tests/run_invariants.sh``: no word, end or abort is offered or taken outside a frame in
       any of the 12 runs. ``tests/proofs/frame_order.sh`` proves by induction that the deframer
       offers a start only outside a frame and a word, end or abort only inside one, for symbols at
       least four cycles apart (``tests/proofs/pair_spacing.sh`` proves that spacing of the input's
       pairs). Under that order an end always finds ``receiving`` set.
   * - 25, all
     - ``u_side_v.receiving`` is never cleared once set
     - Same stream order as mutant 21. Outside a frame the side is offered only starts, which it
       takes whatever ``receiving`` holds, and a start sets it anyway.
     - Same invariant as mutant 21. ``tests/proofs/frame_order.sh`` also proves that a
       ``receiving`` set in every cycle but those after a reset or clear, the mutant's as sign-off
       describes it (the value after the ``take_start`` branch stuck at 1), gives the same word, end
       and abort takes, and the same ``room`` in every cycle in which it sets ``df_ready``.
   * - 30, all
     - bit 3 of each egress length entry held at 0
     - A pair is committed only at the end of both halves, each of 1024 payload symbols of 2 x b
       bits, so 32 x b words. Every pair length is a multiple of 32 words and its bits 4 to 0 are
       always 0.
     - ``tests/run_invariants.sh``: all 144 pair lengths pushed in the 12 runs are multiples of 32.
       ``tests/proofs/length_multiple.sh`` proves by induction that the deframer ends a frame only
       after a multiple of 32 words, and that every ``len_words`` pushed has bits 4 to 0 clear. It
       assumes that each decision's class follows its position as the frame sync assigns it, which
       is read from the canceller and slicer and not proved.
   * - 91, control
     - the egress reader takes the FIFO as never empty
     - The reader does wait at the start of each pair, but only for the write pointer to cross. The
       macros take a word one ``clk_core`` edge after its pointer moves, and the pointer reaches the
       reader three ``clk_egr`` edges later, so a read issued at once still finds the word written.
       Inside a pair the merge writes a word per ``clk_core`` cycle and the reader takes one per two
       ``clk_egr`` cycles, so it falls further behind.
     - ``tests/run_invariants.sh``: at each of the 477 waits in the 12 runs, the word waited for was
       already in the macros at the edge where an immediate read would have reached them.
   * - 97, control
     - ``u_sync.before_v`` not cleared in the two confirming states
     - Caught since the bench change below. After a failed confirmation in which V passes at the
       check and H one pair later, the mutant enters the slip watch one frame early.
     - Run ``sync`` builds that case after a relock (V's unique word lost in the first confirming
       frame, H one symbol late from the frame before) and expects the lock seven slots after the
       relock; on the mutant it comes in the sixth ("locked in slot 35 after the failed
       confirmation, expected slot 36").
   * - 104, control
     - ``u_sync.candidate_h`` loaded in every cycle instead of on a correlator result
     - The candidate is read only in the two confirming states, which are entered only on a joint
       result that loads it. Extra loads happen only in search and watch, and are overwritten before
       any read.
     - ``tests/proofs/candidate_update.sh`` proves by induction that a register loaded the mutant's
       way equals ``candidate_h`` in both confirming states.

Changes to the benches
----------------------

The top bench gained the checks described in the commit of this record: the register-started memory
test over held traffic, the accesses in flight at the core and AXI resets, a second core reset with
an H held, a short egress reset pulse, and the first edge that takes symbols after a core reset.
The memory-test unit bench gained run ``back_to_back`` and a check on the width of every port B
clock pulse.

Run ``sync`` then gained the failed confirmation above, so the control draw catches 18 of 20. The
all-modules draw stays at 25 of 30: mutant 10 sits in the low egress wrapper only, and the memory
test's acknowledge waits for both wrappers, whose high half still keeps its 16 idle cycles, so the
start and end of every test are unchanged at the ports (30 back-to-back register starts and 44 short
``test_mbist_mode`` pulses, each followed by a register start, gave the same done times and
``MBIST`` values on the mutant and the design). The invariants of ``tests/run_invariants.sh`` hold
on the new bench.

Not run
-------

The scan shift simulation needs the final netlist of this RTL, which has not been built. The
four-state simulation passes on this RTL.
