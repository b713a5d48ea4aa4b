Design review
=============

The plan was reviewed before design work by reviewers who had no part in it and worked from the
requirements and the plan alone. Each row below is a fault that they showed with a concrete case, the
change made to the plan, and the test or run that covers it. Rows R-1 to R-12 come from the first
review of the plan, rows S-1 to S-6 from a second review of the plan and the requirements, in which
nothing was run. Rows D-1 to D-10 are faults found later, by the reassembly models, by simulation of
the RTL and by reading it. Rows R-13 to R-15 come from a review of two changes made after the first
routed passes, the distributed memory test and the tree of core reset release registers. Whether each
covering run exists and passes is stated in the run table.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R-1
     - H strobes on cycles 0, 4, 8 and V strobes on cycles 1, 5, 9. Pairs were formed only from
       strobes in the same cycle, so no symbol reached the correlators and the block never locked.
     - high
     - The input holds the earlier symbol of a pair for up to three cycles in either order and drops a
       pair only when one polarization delivers twice before the other delivers once.
     - bench run ``sync`` (skew 0 to 3 cycles in both orders, a slipped strobe)
   * - R-2
     - Memory test on a two-port egress macro: port B ran on ``B_BIST_CLK`` (``clk_core``) while its
       read data was captured on ``clk_egr``. Good macros failed, and static timing did not see it
       because the Liberty arc to ``B_DOUT`` starts only at ``B_CLK``.
     - high
     - A glitch-free clock switch in ``xpf_sram_tp_256x32`` puts ``clk_core`` on ``B_CLK`` and on the
       port B read register while the memory test owns the macro. The egress reader stops and ends
       its frame with ``egr_err`` first. The ``bist`` mode holds the switch by case analysis.
     - bench run ``mbist`` with ``clk_egr`` running, from a register and from the test port;
       ``bist``-mode slack. Run r43: ``mbist`` passes on the RTL and on the final netlist. Read on
       sign-off's parasitics one corner a session (``scripts/macro_pin_timing.tcl``), the 40 timed
       inputs of port B hold hold at both corners (+1.836 ns slow, +0.684 ns fast) and setup at the
       fast one (+3.956 ns), but miss setup at the slow corner on 4 of them, the memory-test
       enables, by up to 1.845 ns (r20: 3.36 ns); the mode as a whole fails slack with func (see
       ``runs/r43_route.rst``)
   * - R-3
     - An egress beat taken while ``egr_ready`` was high was learnt one cycle late through a port
       register, so the beat was sent twice or lost. AXI ``bready`` and ``rready`` had the same fault.
     - medium
     - The ready inputs drive the load enables of their channel's output registers directly. Egress
       keeps a two-entry output buffer.
     - bench runs ``backpressure`` and ``axi``, checked beat by beat
   * - R-4
     - A demodulator locked at +90 degrees gave a unique-word score near 32, so lock was found only
       when both polarizations happened to sit at 0 degrees.
     - medium
     - The correlators search four rotations. Lock stores the rotation of each polarization and the
       input removes it.
     - bench run ``sync`` with each polarization at 90, 180 and 270 degrees
   * - R-5
     - Symbols entered on cycles 0, 4 and 10. The update of the first took tap signs from a delay line
       that had moved once, not twice, so the taps left the reference model.
     - low
     - Each symbol carries its delay-line position to the update.
     - canceller unit bench against the reference model at spacings of 4, 5 and 6 cycles
   * - R-6
     - Both polarizations rolled back the same frame, so the expected sequence belonged to neither
       side and no rule advanced it. Egress stayed silent until reset.
     - high
     - A half is lost once its polarization accepts a later header. When both halves are lost the
       expected sequence moves to the oldest sequence held or being received.
     - message model of the reassembly; bench run ``bonding`` (lost pair, loss of lock)
   * - R-7
     - At 1024-QAM one V header failed. H could give up its half only when V held a sequence seven
       later, for which H had no room, so about 14 frames were lost for one bad header.
     - high
     - Replaced by the rule of R-6, which frees H's half as soon as V accepts the next header.
     - both reassembly models; bench run ``bonding`` at 190 us with one header error on the lagging
       side
   * - R-8
     - ``rst_egr_n`` alone mid-frame cleared the egress read pointers while the core kept its write
       pointer, so about 200 stale words were sent again.
     - medium
     - Either reset clears the pointers and synchronizers of both FIFO sides, each side released in
       its own domain. The merge drops and counts the pair it was writing.
     - bench runs ``reset_egr`` and ``reset_core``. Run r43: both pass on the RTL and, from three
       random starts and from all ones, on the synthesized and the final netlist
   * - R-9
     - After a memory test started from its register, ``rst_core_n`` alone cleared the core's copy of
       the command toggle, and the next core cycle started the memory test over live traffic.
     - medium
     - A toggle and its copy are cleared together by either reset. An access in flight when the core
       reset asserts ends with SLVERR.
     - bench runs ``reset_core`` and ``reset_axi`` with an access in the first cycle after each.
       Run r43: both pass on the RTL and, from three random starts and from all ones, on the
       synthesized and the final netlist
   * - R-10
     - The plan put 88% of the cells in the south band at 72% density while the north band was at
       21%, so the canceller could not get a region of limited density.
     - high
     - The register file and memory test sit in the north-east strip, and each region has a density
       limit derived from the synthesized area. The floorplan of D-8 replaced the bands, and places
       every unit at one target density with no region.
     - placement run: density per region and congestion map
   * - R-11
     - ``A_DIN`` hold at the slow corner is about 1.05 ns against 0.40 ns clock to output of a scan
       flop, so with the macros clocked 0.6 ns early every data pin of every macro missed hold.
     - medium
     - The macro clock pins are clocked about 0.9 ns early at the slow corner, and delay cells for
       the rest are placed in the channels.
     - first full pass: hold at the macro pins at both corners and the count of delay cells. Run
       r43, on sign-off's parasitics one corner a session (``scripts/macro_pin_timing.tcl``): the
       macro clock pins are 0.826 ns early at the slow corner, the final netlist holds 628 delay
       cells, and hold at the 1,580 timed macro inputs is met, +0.309 ns slow and +0.184 ns fast
       (r20: -0.238 and -0.295 ns)
   * - R-12
     - A tap was costed at 2,400 cells, but the ninth tap needs a third MAC per polarization, so 9 taps
       come to about 33,800 cells and 60% utilization.
     - medium
     - The count is modelled as a base plus 420 cells a tap plus 4,400 cells a MAC step. Synthesis
       runs at 8 and 9 taps before ``N_TAPS`` is chosen.
     - trial syntheses in the run table

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S-1
     - In lock, V slips by 90 degrees while H stays good. H alone keeps the lock, nothing reloads V's
       rotation, every V header fails and no frame leaves.
     - high
     - In lock, a polarization whose unique word passes at the predicted symbol with another rotation
       in two successive frames takes that rotation.
     - bench run ``sync`` (phase slip in lock)
   * - S-2
     - V's headers fail for 3,000 frames while H keeps the lock. Sequence numbers wrap, and old H
       halves are later merged with new V halves.
     - high
     - When either side accepts no header for 64 frames, and after reset or loss of lock, all held
       halves are discarded and the expected sequence restarts from the older of the next headers
       accepted on the two sides.
     - bench run ``bonding`` (64-frame flush); message model
   * - S-3
     - Core reset ends between an H and a V symbol at a skew of three. Pairs form one symbol apart for
       good, the unique words always pass one pair apart and the block never locks.
     - high
     - When the two unique words pass exactly one pair apart in two successive frames, one symbol of
       the later polarization is dropped and acquisition restarts.
     - bench runs ``sync`` and ``reset_core`` (release between H and V)
   * - S-4
     - A foreign reset cleared a command toggle and its copy asynchronously a nanosecond apart, so a
       running domain could take a command that nobody sent. FIFO flags could change inside a cycle of
       the running domain.
     - medium
     - Each foreign reset enters a running domain as a synchronized flag that first blocks the
       strobes and flags from the other domain and then clears the local copies synchronously.
     - bench runs ``reset_axi``, ``reset_core`` and ``reset_egr``; ``crossings``
   * - S-5
     - A corrupted V header that passes CRC-8 by chance carries a far sequence number and stops
       payload for tens of milliseconds.
     - medium
     - A sequence is accepted only when it continues that polarization's history. Any other becomes
       the candidate, and a later passing header equal to the candidate plus one, whatever the frame
       starts since, is accepted.
     - bench run ``bonding`` (false header); message model
   * - S-6
     - A plain I/Q swap sees a mirrored constellation, not a rotation, so +90 and -90 degrees score 32
       and cannot lock.
     - high
     - The swapped comparison also inverts I, so +90 and -90 degrees score 64 and 0.
     - bench run ``sync``; frame sync reference model

Found during design
-------------------

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - D-1
     - After reset H delivers 100, 101, 102 and V's first accepted header says 2148. With later
       defined as a difference of 1 to 2047, a head exactly 2048 away is neither later nor older and
       the merge stops for good.
     - high
     - Later is a difference of 1 to 2048, older 2049 to 4095.
     - message model of the reassembly; reference model check ``reassembly_order``
   * - D-2
     - Loss of lock empties the descriptor tables while H's frame 100 is being received. Its queued
       abort then matches nothing.
     - medium
     - A flush marks every descriptor, also the one being received, and a flushed half is discarded
       when it reaches the head.
     - message model; bench run ``bonding``
   * - D-3
     - During a long egress stall, or after a false first header, a held half waits more than 2048
       frames and is then merged with a new half of the same number.
     - high
     - A half held for 2^18 cycles (about 61 frames) is discarded and counted. A merge that has
       started always completes.
     - message model; reference model check ``outage_flush``
   * - D-4
     - The far end restarts its sequence counter. Both heads are older than the expected sequence, so
       both sides discard every frame for up to 2048 frames.
     - medium
     - When both heads are older, the expected sequence restarts from the older head.
     - message model; reference model check ``reassembly_order``
   * - D-5
     - The age of a held half was a 6-bit stamp read only at the head. A half that waited behind a
       stalled pair for more than 64 epochs looked young again.
     - medium
     - Every descriptor is marked once it is 32 epochs old, and stays marked.
     - reasoning on the RTL; no bench run stalls that long
   * - D-6
     - At zero skew one V strobe is missing. The held H paired with the next V while the next H was
       held, so every later pair was one symbol off and nothing was counted.
     - high
     - Symbols that arrive in the same cycle always pair, and a symbol held from an earlier strobe is
       then dropped and counted.
     - reference model check ``pairing``; bench run ``profiles`` (strobe slips)
   * - D-7
     - In lock, one polarization slips by 90 degrees. Until the rotation is reloaded two frames later,
       the canceller trains on unique words decided at the wrong rotation, which breaks the frames
       after the slip at 64-QAM and above.
     - medium
     - A unique-word symbol whose QPSK decision differs from the known symbol on I or Q, on either
       polarization, holds the update of its pair in both cancellers. After a slip of 90, 180 or 270
       degrees every symbol of the slipped word differs, so the word makes no update from position
       0. From its check at position 31, a unique word that passes at another rotation holds
       adaptation in both cancellers until that polarization passes at its own rotation again, or
       after a reload until the last header pair of that frame, or until the lock is lost. With
       ``mu_shift`` 4 and light coupling the reference model then decides every payload symbol
       after the slip frame correctly at 64-QAM and 256-QAM.
     - reference model check ``phase_slip_in_lock`` (hold window, and slips at 64-QAM and 256-QAM
       through both cancellers); canceller unit bench, every scenario (unique-word flags of both
       polarizations) and ``mixed`` (hold window); bench run ``sync`` (16-QAM); test ``slip``
       (``make slip``, V slips at 64-QAM and H at 256-QAM at the reset step size)
   * - D-8
     - The first placement was globally routed with the plan's floorplan. The bank rows stood back to
       back in pairs, so the two channels of each column were closed at the west and joined the rest
       of the core only through a 40 um column gap and the east strip. Only Metal5 crosses a macro,
       and it runs east-west. Global routing overflowed on 28,774 tracks, 90% of them inside macros.
     - high
     - The banks stand in rows along the north and south edges, one polarization a band, with one
       channel each that is open at its east end. The deframe buffers and the egress pair moved so
       that no macro closes a channel mouth.
     - run table, first full pass (global route without overflow)
   * - D-9
     - In lock, the polarization that arrives first, one to three cycles ahead, loses one symbol. Its
       partner is held and pairs with the next symbol, nothing is counted, and that polarization's
       word passes one pair before the check from then on. The other polarization holds the lock,
       every header of the shifted one fails, and no frame leaves until ``CMD.relock``.
     - high
     - In lock, a polarization whose word passes one pair off position 31 at two successive frames,
       while the other is seen there, gives up the lock and slips the later polarization, and the sync
       locks again by acquisition (specification, Tracking).
     - bench run ``sync``: H and V leading at skews of 1, 2 and 3 cycles, frames out within five and
       a half frame times with no command (failed on every case before the change)
   * - D-10
     - The ``CMD`` bits were cleared asynchronously by ``rst_axi_n`` while the core's command
       registers sample them directly, and the core's flag blocks them only from the second
       ``clk_core`` edge after the reset. A reset inside a sampling edge's window could take some
       bits of a command and lose others, or leave a command register metastable. The read index
       that selects the coefficient copied by the core, and the egress length entries read by
       ``clk_egr``, had the same kind of clear.
     - medium
     - The ``CMD`` bits and the length entries keep no reset, and the read index takes its reset on
       ``clk_axi`` edges (specification, Resets).
     - reading the RTL; sign-off's ``crossings``

Review of the changes after routing
-----------------------------------

The first routed passes missed setup by 2.7 ns on the memory test's central compare and recovery by
about 1 ns on the core reset release. The memory test now compares in each macro wrapper and returns
one fail bit, and the core reset is released by one register per unit. One reviewer who had no part
in the change worked cases through the changed plan.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R-13
     - In ``shift``, the release registers of the core reset tree are ordinary ``clk_core`` flops and
       so would sit in the scan chains. A 0 shifted through the release register of a canceller
       asserts the asynchronous reset of that unit for one shift cycle and clears its scan cells in
       mid-shift.
     - high
     - The ``test_mode`` bypass sits at the output of every release register, and the release
       registers ``u_release_*`` are left out of the chains, so every core reset pin follows
       ``rst_core_n`` in ``shift``.
     - scan shift simulation through all eight chains of the final netlist and the four-state
       simulation, pending the routed pass
   * - R-14
     - The port B clock switch of an egress macro follows an ownership register that takes chain data
       in ``shift``, so each change would start a handover in which the port B read registers miss
       shift pulses or take them from both clocks.
     - medium
     - None needed: the switch forces the port B gate open and holds the ``clk_core`` gate closed
       while ``test_scan_en`` is high. The distributed memory test leaves the switch as it was and
       adds only registers on ``clk_alt`` beside it.
     - scan shift simulation through every chain of the final netlist, pending the routed pass, and
       the memory-test unit bench run ``shift`` (switch flops loaded with random values after every
       edge, port B takes exactly the ``clk_egr`` edges)
   * - R-15
     - A memory test started from a register in mid-traffic rewrites every word of the 12 macros. If
       no pointer, length entry or descriptor were cleared, the queued words and held halves would
       leave afterwards as good frames made of test patterns.
     - medium
     - None needed: the datapath is held cleared while the test owns the macros and restarts from its
       reset state. The distributed memory test keeps ``dp_clear`` as it was.
     - bench run ``mbist`` (register-started test in mid-traffic with the egress stalled, the egress
       FIFO full and H halves held, then no frame sent before the test's end and no beat of a test
       pattern), pending the routed pass

Closure of the routed pass
--------------------------

Rows C-1 to C-11 are the causes of the misses of run r43 (``runs/r43_misses.rst``), each fixed where
it arose. Their covering run is r47 (``runs/r47_route.rst``), and r49 (``runs/r49_route.rst``) for
C-4 to C-9. Row C-12 is the utilization miss of r49, covered by r50.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - C-1
     - The memory-test compare sat in ``u_mbist``: a 64-bit expected word of about 600 loads against
       640 bits of read data brought from all twelve macros, up to 2 mm away (-2.727 ns, 11 endpoints
       inside ``u_mbist`` and 20 into the macro wrappers). The 64-bit background went to every
       macro, and the long address nets broke the banks' input slew limit.
     - high
     - Distributed memory test (rows R-13 to R-15): the operation is registered in every wrapper,
       which builds its word and compares its own read data.
     - r47: no path of the memory test among the setup misses (worst -0.206 ns in the reassembly read
       select), the banks' memory-test address pins within their slew limit; bench run ``mbist`` and
       the unit bench with 12 planted faults pass on the RTL
   * - C-2
     - One release register drove about 6,000 reset pins through chains of single-strength fanout
       buffers (recovery -0.970 ns on 123 endpoints).
     - high
     - One local release register per unit, all at the same depth, out of the scan chains.
     - r47: recovery met at the slow corner, +0.149 ns at worst
       (``u_release_reasm`` to the bank operation registers); bench runs ``reset_core``,
       ``reset_axi``, ``reset_egr`` and the four-state simulation pass
   * - C-3
     - Placement, the tree and global routing took the long nets at 0.43 to 0.64 times their
       extracted capacitance (Metal5 0.086 against 0.202 fF/um), so repair left them behind
       single-strength cells.
     - high
     - Wire resistance and capacitance per layer fitted to the routed extraction in every stage from
       placement on (``flow/layer_rc.tcl``), and a 1 mm wire limit in repair (the specification,
       Timing budgets). From global route on, each net's estimate is scaled to a model of the
       routing density along its route (``flow/wire_density.json``).
     - r47: setup at global route -4.579 ns before repair, -0.008 ns after two rounds; the
       correlation of the 20 worst paths misses its bar on 9 (``runs/r47_correlation.rst``), open. r49:
       delay within 5% on all 20 paths of least slack, capacitance within 10% on 6, eleven misses on
       the reassembly read select estimated at 1.72 times (``runs/r49_correlation.rst``), open.
       r52: the global-route repair rounds end with a full global route (the incremental one had
       kept 1,814 um of wire twice on four nets, among them the read select); no net now estimates
       over its extraction, but the nets of the least-slack paths estimate at 0.81 to 0.96 with
       their lengths within 2%, 60% to 79% of their extraction being coupling, and 18 of 20 paths
       miss the bar (``runs/r52_correlation.rst``). r54: the global-route stage scales each net's
       estimate to a model of the routing density along its route (``scripts/wire_density.py``,
       fitted on r52); on r54's new routes 75% of the nets over 90 fF estimate within 10% of their
       extraction (layer values: 51%), and all 20 paths of least slack are within the bar,
       capacitance 0.93 to 1.05 and delay 0.96 to 1.00 (``runs/r54_correlation.rst``), closed
   * - C-4
     - The route stage read +0.881 ns where sign-off read -2.727 ns, because parasitics extracted in
       a session of two corners reached the timing without wire capacitance.
     - high
     - Each corner is timed on its own SPEF, scaled as sign-off scales it, with sign-off's cut
       resistances (``flow/extracted.tcl``). Detailed routing starts only from global routes within
       5% of the period and without overflow.
     - r47: the route stage read setup -0.206 ns at the slow corner, sign-off -0.206 ns. r49: the
       ECO stage's one-corner sessions read setup +0.094 ns slow and hold +0.046 ns fast on the final
       database, and sign-off +0.0936 and +0.0464 ns
   * - C-5
     - Two ECO rounds made setup worse (r43e1, r43e2): nets that they made had no estimate.
     - medium
     - The ECO stage times each corner in a session of its own before and after its change, and
       keeps the change only when that table is better on one figure and worse on none. Setup is
       repaired by sizing, and by a buffer beside a driver at the kit's largest size whose net runs
       over 300 um, read on the extraction before any change. Diodes come after the router.
     - r49: trial e4 accepted, setup -0.108 to +0.094 ns and fast hold -0.026 to +0.046 ns in the
       stage's own table, 0 router markers. Trials e1 to e3 showed that repair's estimates of the
       nets it touches read 0.19 ns too well (``runs/r49_route.rst``). r52: two faults of the stage
       rejected its change (EST-0104 from a buffer after a resize; fast hold lost at a register
       given a clock-pin buffer); fixed, its table read setup -0.082 to +0.037 ns and fast hold
       +0.010 to +0.051 ns, accepted (``runs/r52_route.rst``)
   * - C-6
     - With both corners loaded, hold repair put delay cells on the paths of the switched port B
       clocks that broke setup (0.90 ns in r43e1, 2.48 ns in r44).
     - medium
     - Hold repair in the tree, global-route and ECO stages leaves those clocks out
       (``leave_switched_clocks_out_of_hold``).
     - r48 and r49: the port B clocks balanced by hand at one corner, and the ECO's hold repair
       reads the fast corner in a session of its own; sign-off's hold is met at every corner
       (+0.190 ns slow, +0.116 ns typical, +0.046 ns fast on r49)
   * - C-7
     - Clock-pin slew of 180 ps (typical, limit 150 ps) on eight registers of one leaf whose sinks
       lay on both sides of the egress FIFO macro.
     - low
     - The tree avoids the macros, and every clock driver over 0.20 ns at the slow corner (150 ps at
       the typical corner, from the buffers' tables) takes the next size, after the tree and on the
       global routes.
     - r49: the one pin left (``u_reasm.u_bank_h3.rdata[26]``, on a branch net 170 um from its
       driver) gets a buffer of its own in the ECO stage; sign-off's ``clocks`` passes
   * - C-8
     - 220 slew and 77 capacitance misses at the slow corner, mostly on the nets of C-3.
     - medium
     - C-3, and repair on the global routes to 60% of the slew limit.
     - r48 and r49: repair on the global routes works to within a fifth of the capacitance limit;
       no slew, capacitance or fanout pin over its limit, sign-off's ``electrical`` passes on r49.
       r52: one macro address pin over its limit (0.78 ns against 0.595 ns, slow), on a path with
       slack, which the ECO stage did not touch; the stage now also repairs the drivers of nets over
       their slew limit, and sign-off's ``electrical`` passes on r53 (``runs/r52_route.rst``)
   * - C-9
     - Hold at ``test_scan_in[0]`` (-0.036 ns fast): sign-off counts the port's delay from the mean
       clock arrival that it finds at each corner on its own, which a session of two corners does not
       reproduce.
     - low
     - The ECO stage makes the input buffer of each scan input a delay cell. The scan paths have
       31.5 ns of setup budget in shift and no setup check elsewhere.
     - r49: the ECO's five delay cells applied, hold met at every corner
   * - C-10
     - Two nets over the antenna ratio on Metal3 after one round of diodes after detailed routing.
     - low
     - The diode round after detailed routing repeats up to three times, in the route and ECO stages.
     - r47: 38 nets over the ratio after detailed routing, none after one round; sign-off's
       ``antenna`` passes
   * - C-11
     - M1.e (17 markers): the router ran Metal1 wires 0.21 um from the wide Metal1 band along the pin
       edge of the mirrored macros.
     - medium
     - A Metal1 obstruction 1 um round every macro, set in the floorplan. No cell stands there.
     - r47: sign-off's DRC clean on all 862 rules, LVS clean
   * - C-12
     - Utilization 59.70% on r49 against 56 +-1%: the fixes above and the RTL changes after the freeze
       added about 48,000 um2 of cells within the frozen outline, and the floorplan gave each of
       3,747 tied pins its own tie cell.
     - medium
     - A tie stage after the ECO stage lets up to eight pins within 50 um share a tie cell. Downsizing
       by slack and area-oriented mapping were tried and not kept, since both cost setup slack.
     - r50: 58.30%, setup +0.096 ns and hold +0.046 ns at sign-off (``runs/r50_area.rst``), open

Review of clock gating
----------------------

Release 1.0 missed utilization at 58.3%, and the plan added clock gating of the enable registers and
a planned clock tree. The plan's review of the change found the cases below. Each row names the test or run that covers it, and the run record ``runs/r55_route.rst`` gives
the results.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-16
     - The configuration registers of ``u_regs`` synthesize as enable flops whose synchronous clear
       outranks the write enable. A gate driven by the enable alone keeps the clear from acting, so
       after power-up or ``rst_axi_n`` alone the unique-word registers hold random values and frame
       sync never locks. Equivalence with the gated synthesis netlist would still pass.
     - high
     - Synthesis folds every synchronous reset that outranks an enable into D and the enable before
       gating.
     - ``scripts/reset_readback.sh`` on the final netlist (every register read back after power-up
       from a random state and after ``rst_axi_n`` alone, in ``make signoff``; it fails on a netlist
       with one configuration bit's fold broken), ``gatesim`` and ``rtl``
   * - DR-17
     - The egress landing buffer qualifies for gating. A gate in its clock path moves the capture
       clock of the ``b_rdata`` paths, whose hold against the switched port B clock is balanced by
       hand at the slow corner only and left out of hold repair.
     - medium
     - The registers that take port B read data or drive port B stay ungated, with the port B switch
       and the sources of listed synchronizers.
     - the list of ungated enable registers that synthesis writes, and sign-off hold on the
       ``clk_egr`` and switched clock paths at every corner
   * - DR-18
     - Removing the multiplexers alone takes the routed area to about 870,000 um2 (55.2%), and the
       freed enable buffers and resized tree leaves take it lower, below the 56 +-1% window.
     - medium
     - The area account comes first (``runs/r55_area.rst``). Below 55% the outline is derived again;
       multiplexers are never kept to hold utilization up.
     - the area table before and after, and the routed utilization check
   * - DR-19
     - The kit's only scan clock gate slews about 0.17 ns at 39 fF, and eight scan flop clock pins
       load it with 23.5 fF before any wire, over the 150 ps clock-pin limit. Tree repair sizes
       buffers only, so it cannot fix a gate output.
     - medium
     - A gate drives at most four clock pins. Up to r57 the tree stage put a buffer beside every gate
       with more; since r58 the tree builder's root buffer of each gated net stands beside its gate
       and is the gate's only load (``runs/r58_tree.rst``).
     - the tree stage's count of gates with more than four clock pins, which fails the stage,
       sign-off's ``clocks`` (clock-pin slew) and ``electrical``
   * - DR-20
     - The ECO stage stood in for the 150 ps clock-pin limit at the typical corner with 0.20 ns at the
       slow corner, the ratio of the tree buffers' own tables. On leaf nets whose slew is mostly wire
       the ratio falls to 1.25, and six pins at 0.190 to 0.193 ns slow failed ``clocks`` on r62.
     - medium
     - The stand-in is 0.18 ns (``doc/plan.rst``, Wire estimate and repair limits); the ECO stage gave 33 register
       clock pins a buffer of their own on r63.
     - sign-off's ``clocks`` on r63 (134.3 ps at worst, none of 6,510 over) and the ECO stage's count
       of clock pins over the stand-in (29 before, 0 after)
