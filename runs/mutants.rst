Mutant check of the lost-symbol mend
====================================

The mutant check was run again on the RTL with the lock rule for a polarization one pair off and the
registers sampled across domains without an asynchronous clear (commit ``3ff7c83``), with the bench
of commit ``5bb9757``, whose run ``sync`` holds the six lost-symbol cases. The draw follows each
expression's text, so the RTL change renumbered it, and the mutants of the earlier record below keep
their old numbers there.

.. list-table::
   :header-rows: 1

   * - draw
     - bar
     - bench of ``5bb9757``
     - with run ``reset_egr``'s check for mutant 91
   * - all modules
     - 26 of 30
     - 26 of 30
     - 26 of 30
   * - control logic
     - 14 of 20
     - 18 of 20
     - 19 of 20

Both runs pass the check. One mutant of each draw was set aside by the command's own rule and
redrawn, as before. Mutants 7 and 10 survive as described in the earlier record below. The other
survivors of the first run are these.

.. list-table::
   :header-rows: 1
   :widths: 8 26 44 22

   * - mutant
     - change
     - why the top bench does not see it
     - check or test
   * - 22, all
     - ``u_side_h`` takes an end of frame outside a frame
     - The deframer offers a start only outside a frame and a word, end or abort only inside one, and
       both units share their reset and ``dp_clear``. An end therefore always finds ``receiving`` set.
     - ``tests/proofs/frame_order.sh`` proves this order of the deframer by induction. Under it, the
       proof also shows that an end taken without ``receiving`` equals ``take_end`` in every cycle.
   * - 27, all
     - ``u_side_v.receiving`` set in every cycle after a reset or clear, whatever the events
     - Outside a frame the side is offered only starts, which it takes without looking at
       ``receiving``. With no event on offer, ``room`` does not depend on it either.
     - The same proof shows that the word, end and abort takes are unchanged, and so is ``room``
       in every cycle in which it can raise ``df_ready``.
   * - 91, control
     - the egress reader takes the FIFO as never empty
     - The length is pushed five cycles before the first word, and the reader loses most of that
       lead while the length crosses. A bank write from H delays the first merge read by one cycle,
       and at some ``clk_egr`` phases the reader then reaches the FIFO before the word. The runs
       never started a pair in such a cycle with the reader idle.
     - Run ``reset_egr`` now releases an egress reset that held a finished pair in that cycle. On the
       mutant the pair leaves with a stale first word ("does not start with an H half").
   * - 104, control
     - ``u_sync.candidate_h`` loaded in every cycle of search and watch
     - It is read only in the confirming states, entered only on a joint result that loads it in
       both. The extra loads come in search and watch and are overwritten before any read.
     - ``tests/proofs/candidate_update.sh`` proves by induction that a register loaded the mutant's way
       equals ``candidate_h`` in both confirming states.

The earlier record argued mutant 91 away with an invariant of ``tests/run_invariants.sh``, that the
word the egress reader waits for is always in the macros by the time an immediate read would reach
them. The new case of run ``reset_egr`` breaks that invariant on the design itself, where
``words_ready`` holds the reader until the word is written, so the invariant was wrong and is
removed, and the mutant is now caught by the bench. The case is placed to the cycle and the
``clk_egr`` phase (one of 104 release times tried exposes it), so an edit to run ``reset_egr`` before
slot 17 can stop it catching the mutant.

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
