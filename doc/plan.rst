Octans-XPF specification
========================

Octans-XPF sits between the two demodulators and the packet switch in the modem ASIC of a 2+0
co-channel microwave radio. It receives the H and V symbol streams of the link, cancels the
cross-polar interference on each, slices and deframes both polarizations, and rebuilds the bonded
payload stream in sequence order for the packet switch. The far end splits the traffic between the
polarizations by their capacity, and the block joins the two halves of each frame again.

The block is one flat hard macro in IHP SG13G2 (top module and sign-off level ``octans_xpf``) with
12 SRAM macros and about 44,000 standard cells at its first synthesis, against the requirements'
estimate of 31,000 (see Sizing). The core clock runs at 136 MHz, four times the
34 Mbaud symbol rate. Registers are reached over AXI4-Lite on a 68 MHz clock that is synchronous to
the core clock, and the payload leaves on an asynchronous 125 MHz clock.

Data flow
---------

A symbol pair enters on the west edge. The input stage pairs the H and V symbols and removes the
phase rotation of each demodulator. Each polarization then passes its own canceller, slicer and
deframer. The frame sync unit watches both raw streams, finds the frame boundary and tags each
pair as unique word, header or payload for the units behind it. The deframers check the headers,
pack the payload bits into 64-bit words and hand whole frames to the reassembly, which holds each
half until its partner arrives and then merges the pair into the egress FIFO. The egress sends the
merged frame as a 32-bit valid/ready stream on the east edge. Registers and memory test are reached
from the south edge.

.. list-table::
   :header-rows: 1
   :widths: 14 18 24 44

   * - unit
     - module
     - instances
     - function
   * - input
     - ``xpf_input``
     - ``u_input``
     - port registers, pairing of H and V symbols, rotation removal
   * - canceller
     - ``xpf_canceller``, ``xpf_cmac``
     - ``u_xpic_h``, ``u_xpic_v``, MACs ``g_mac[g].u_mac``
     - ``N_TAPS`` complex taps on the other polarization, sign-data LMS
   * - slicer
     - ``xpf_slicer``
     - ``u_slicer_h``, ``u_slicer_v``
     - decision by profile, known symbol on the unique word, error
   * - frame sync
     - ``xpf_frame_sync``, ``xpf_uw_correlator``
     - ``u_sync``, ``u_sync.u_corr_h``, ``u_sync.u_corr_v``
     - unique-word correlation over four rotations, joint lock, flywheel, tags
   * - deframer
     - ``xpf_deframer``
     - ``u_deframe_h``, ``u_deframe_v``
     - header check, sequence acceptance, bit packing, deframe buffer
   * - reassembly
     - ``xpf_reassembly``, ``xpf_reasm_side``
     - ``u_reasm``, ``u_reasm.u_side_h``, ``u_reasm.u_side_v``
     - eight banks, frame descriptors per side, sequence matching, merge to egress
   * - egress
     - ``xpf_egress``
     - ``u_egress``
     - asynchronous FIFO, length FIFO, output stream
   * - registers
     - ``xpf_regs``
     - ``u_regs``
     - AXI4-Lite slave, command toggles, counters, memory-test port
   * - memory test
     - ``xpf_mbist``
     - ``u_mbist``
     - March C- on all 12 macros
   * - resets
     - ``xpf_reset_sync``, ``xpf_reset_release``, ``xpf_sync``
     - ``u_reset_core``, ``u_reset_axi``, ``u_reset_egr``, ``u_release_*``, flag synchronizers
     - reset release per domain and per core unit, foreign-reset flags

Every SRAM macro, clock gate and synchronizer cell sits behind a wrapper: ``xpf_sram_sp_256x64``,
``xpf_sram_sp_256x32``, ``xpf_sram_tp_256x32``, ``xpf_clock_gate``, ``xpf_sync`` and
``xpf_reset_sync``. Inside each memory wrapper the macro instance is named ``u_macro``.

Sizing
------

The one sizing parameter is ``N_TAPS``, the number of complex taps per polarization. It is accepted
from 6 to 12. Each canceller has ``ceil(N_TAPS/4)`` complex MACs, each serving four taps in the four
cycles of a symbol. Every accepted value therefore keeps one symbol per polarization every four
cycles.

The cell count was first modelled as a base plus about 420 cells for each tap on both polarizations,
plus about 4,400 cells for each step of ``ceil(N_TAPS/4)``, which adds one MAC per polarization, and
set ``N_TAPS`` to the value whose synthesized count lies nearest 31,000 cells. The trial syntheses at
8 and 9 taps, and at the values their counts pointed to, found both costs about twice the model, and
``N_TAPS`` is set to 6 (run table, Trial synthesis and the choice of N_TAPS). At 6 taps each canceller
has two MACs and an own-symbol delay of three symbols.

Frame format
------------

A frame is 1072 symbols on each polarization, and both polarizations are framed on the same
symbol. Positions 0 to 31 hold the unique word (32 QPSK symbols), positions 32 to 47 the header
(16 QPSK symbols) and positions 48 to 1071 the payload (1024 symbols at the frame's profile).

.. list-table::
   :header-rows: 1

   * - profile
     - constellation
     - levels per axis M
     - bits per symbol
     - 64-bit words per frame
   * - 0
     - QPSK
     - 2
     - 2
     - 32
   * - 1
     - 16-QAM
     - 4
     - 4
     - 64
   * - 2
     - 64-QAM
     - 8
     - 6
     - 96
   * - 3
     - 256-QAM
     - 16
     - 8
     - 128
   * - 4
     - 1024-QAM
     - 32
     - 10
     - 160

Profiles 5 to 15 are invalid. A header that carries one fails its check, and the frame is dropped
and counted.

Symbols and rotations
~~~~~~~~~~~~~~~~~~~~~

Symbol components are 10-bit two's complement with a full scale of 512 (values -512 to 511). A
demodulator can lock at any of four phase rotations. Rotation code r means that the received symbol
is the sent one times j\ :sup:`r`. The input removes the rotation by multiplying by j\ :sup:`-r`.
Negating -512 gives +511.

.. list-table::
   :header-rows: 1

   * - r
     - rotation
     - received (I', Q') for sent (I, Q)
     - removal
   * - 0
     - 0 degrees
     - (I, Q)
     - (I', Q')
   * - 1
     - +90 degrees
     - (-Q, I)
     - (Q', -I')
   * - 2
     - 180 degrees
     - (-I, -Q)
     - (-I', -Q')
   * - 3
     - -90 degrees
     - (Q, -I)
     - (-Q', I')

Decision levels and bit mapping
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A profile with M levels per axis carries m = log2(M) bits per axis and 2m bits per symbol. Level j
(0 to M-1) has the value (2j - M + 1) x 512 / M on the 10-bit input scale. Decision levels thus lie at
odd multiples of 512/M. The decision on a component y is
j = clamp(floor((y + 512) x M / 1024), 0, M-1), with floor taken on the signed value.

Each axis is Gray-mapped, gray(j) = j xor (j >> 1). The 2m bits of a symbol are taken in the order
gI[0], gI[1], ..., gI[m-1], gQ[0], ..., gQ[m-1], where gI[0] is the least significant bit of the
Gray code of the I level. For QPSK the bit is 1 for the positive level.

Unique word
~~~~~~~~~~~

The unique word is held in the registers ``UW_I`` and ``UW_Q``. Bit k of each is the QPSK bit of
unique-word symbol k (1 is +256, 0 is -256). The reset value is fixed and given in the register table
of the Octans-XPF interface.

Header
~~~~~~

The 16 header symbols carry 32 bits h[0] to h[31] in symbol order. Symbol k gives h[2k] from I and
h[2k+1] from Q. The fields are:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - h[3:0]
     - ACM profile, h[0] is the least significant bit
   * - h[15:4]
     - bonding sequence number
   * - h[23:16]
     - reserved, sent as zero and not checked
   * - h[31:24]
     - CRC-8, received CRC bit k is h[24+k]

The CRC-8 uses the polynomial x\ :sup:`8` + x\ :sup:`2` + x + 1 (0x07), initial value 0x00 and no
final inversion. It is computed over h[0] to h[23] in that order, one bit at a time, with the register
shifted towards its most significant bit. The next value is {crc[6:0], 0} xor 0x07 when
crc[7] xor bit is 1, and {crc[6:0], 0} otherwise. A header passes when the CRC matches and the
profile is at most 4.

Payload packing
~~~~~~~~~~~~~~~

The 2m bits of each payload symbol are appended to a bit stream in the order above, and the stream
of a frame's 1024 payload symbols is packed into 64-bit words from bit 0 upward. A symbol may
straddle two words. A frame fills exactly 16 x 2m words. In the deframe buffer and the egress FIFO a
word is kept as two 32-bit halves, and bits 31:0 leave the block first.

Sequence numbers
~~~~~~~~~~~~~~~~

Sequence numbers are 12 bits and are compared within a window of half the sequence space. Sequence
a is later than b when (a - b) mod 4096 lies in 1 to 2048, and older when it lies in 2049 to 4095.
A distance of exactly 2048 counts as later, because a value that is neither later nor older leaves the
merge without a rule (see Bonding and reassembly).

Input
-----

All symbol inputs are registered at the port. Each polarization delivers at most one symbol every
four cycles with its own valid. The H and V symbols of a pair may arrive up to three cycles apart in
either order.

Pairing works on the port-register outputs:

* A symbol whose partner has not arrived is held.
* A symbol of the other polarization completes the pair with the held symbol, and the pair leaves in
  the next cycle.
* An H and a V symbol that arrive in the same cycle with nothing held pair at once.
* When a polarization delivers a new symbol while its earlier one is still held, the held symbol is
  dropped and counted in ``PAIR_DROP``, and the new one takes its place. This holds also when the
  other polarization delivers in the same cycle. The new symbols then pair with each other, because
  with a skew of at most three cycles a symbol four cycles younger than the held one cannot be its
  partner.

A symbol lost by the polarization that arrives first, at a skew of one to three cycles, is not seen
here: its partner is held and pairs with the next symbol, and every later pair is one symbol apart.
The frame sync finds this in lock and slips the later polarization (see Tracking).

Pairs therefore leave at least four cycles apart. A pair carries both the raw symbols, for the
correlators, and the rotation-removed symbols, for the cancellers, on one ``pair_valid`` strobe. The
rotation loaded by the frame sync applies from the next pair on.

A slip strobe from the frame sync drops the next symbol of its polarization that reaches the port
register, without a count. While ``CTRL.enable`` is 0, while the core is in reset and while the memory
test owns the datapath, arriving symbols are ignored and held symbols are discarded.

Canceller
---------

Each polarization has a canceller with ``N_TAPS`` complex taps c\ :sub:`k` (k = 0 to N-1, N =
``N_TAPS``) on the other polarization's rotation-removed symbols, and an own-symbol delay of
D = floor(N/2) symbols. The arithmetic is exact up to the stated rounding, and the reference model
reproduces it bit for bit.

Arithmetic
~~~~~~~~~~

For pair n with own symbol x\ :sub:`o`\ [n] and other-polarization symbol x\ :sub:`x`\ [n]:

* acc = sum over k of c\ :sub:`k` x x\ :sub:`x`\ [n-k], complex and exact. Samples before the first
  pair after a reset or clear are 0.
* z = (acc + 4096) >>> 13 per component, an arithmetic shift.
* y = x\ :sub:`o`\ [n-D] - z per component, saturated to -2048 to 2047. The output y carries the tag
  of pair n-D.
* The slicer gives the decision d and the error e = y - d per component, saturated to -2048 to 2047.
* For every k, with s = sign(x\ :sub:`x`\ [n-k]) per component (+1 for values of 0 and above, -1
  otherwise), dr = e\ :sub:`i` s\ :sub:`i` + e\ :sub:`q` s\ :sub:`q` and
  di = e\ :sub:`q` s\ :sub:`i` - e\ :sub:`i` s\ :sub:`q`.
* c\ :sub:`k` becomes sat14(c\ :sub:`k` + rs(dr, mu)) for the real part and likewise for the
  imaginary part, with rs(v, 0) = v, rs(v, mu) = (v + 2\ :sup:`mu-1`) >>> mu, and sat14 saturating to
  -8192 to 8191. The step shift mu is ``CTRL.mu_shift`` (0 to 15).

Coefficients are 14-bit signed with 13 fraction bits. Products of a 14-bit coefficient and a 10-bit
sample are 24 bits, and the sum over 12 taps fits the 28-bit accumulator. Coefficients reset to 0 and
are cleared again by the core reset, by the memory test taking the datapath, and by the command
``CMD.coef_clear``. They are kept across a loss of lock. A clear in the same cycle as an update
leaves zeros.

Adaptation
~~~~~~~~~~

An update is made for a y when ``CTRL.adapt`` is 1, the sync is locked and does not hold adaptation
(see Tracking), neither slicer flags the pair's unique-word symbol, and the tag class of y is unique
word, header, or payload of a frame whose header passed (``frame_ok`` of that polarization's
deframer). These conditions are sampled in the cycle in which the error is valid. The decision used
for the error is the known unique-word symbol (+256 or -256 by the ``UW_I`` and ``UW_Q`` bit at the
tag position) on the unique word, QPSK on the header, and the frame's profile on the payload. A
payload symbol of a frame whose header failed is decided as QPSK and makes no update. Adaptation is
frozen outside lock and for such a frame.

A slicer flags a unique-word y whose QPSK decision (+256 for a value of 0 and above) differs from the
known symbol on I or Q. The flag is registered with the error, and the flags of the two slicers are
ORed, so a flagged pair makes no update in either canceller. Both are held because each canceller's
update takes the signs of the other polarization's samples. A polarization that has slipped by 90,
180 or 270 degrees differs on at least one axis of every unique-word symbol while the residual
interference on that axis stays below 256, so its slipped unique word makes no update from position
0 on. Before the taps have converged, a symbol is flagged only where the interference on one axis
exceeds 256, and header and payload updates go on.

Loop schedule
~~~~~~~~~~~~~

Cycle 0 is the cycle in which ``pair_valid`` is high at the canceller input. The schedule is the same
at every accepted ``N_TAPS``. MAC g serves taps 4g to 4g+3, and slots beyond the last tap carry
zero (at 6 taps, slots 6 and 7 of MAC 1).

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - cycle
     - stage
   * - 0
     - pair at the canceller input. The delay lines shift at the edge that ends the cycle.
   * - 1 to 4
     - operand select. In cycle 1 + j each MAC registers the coefficient of its tap 4g + j and the
       radix-4 Booth digits of its sample.
   * - 2 to 5
     - partial products of one tap per MAC, compressed into a 28-bit carry-save accumulator. MAC 0
       starts from the delayed own symbol, aligned at bit 13, and the rounding constant.
   * - 6
     - carry-save sums of all MACs reduced, split at bit 13 for rounding, saturated to 12 bits.
       ``y`` is registered at the edge that ends the cycle.
   * - 7
     - ``y_valid``. The slicer decides and registers decision and error.
   * - 8
     - ``err_valid``. The update enable and the rounded step values are registered.
   * - 9
     - all coefficients are written with their updates at the edge that ends the cycle.

The loop from a symbol entering the canceller to its error updating the taps is 9 cycles, and an
update is visible to reads from cycle 10. The specification's bound is 12 cycles, which leaves three
cycles for a pipeline stage that timing may need.

Coefficient version
~~~~~~~~~~~~~~~~~~~

Each tap is read from its register in cycle 1 + (k mod 4) of the pair, and each update is read,
modified and written in cycle 9 from the value held then, and no update is lost. Pairs are at least
four cycles apart, and which updates a pair sees depends on the spacing. The table gives, for pair n
entering at cycle 0 after pairs at a steady spacing, the newest pair whose update each tap group
sees.

.. list-table::
   :header-rows: 1

   * - spacing (cycles)
     - k mod 4 = 0
     - k mod 4 = 1
     - k mod 4 = 2
     - k mod 4 = 3
   * - 4
     - n-3
     - n-2
     - n-2
     - n-2
   * - 5
     - n-2
     - n-2
     - n-2
     - n-2
   * - 6
     - n-2
     - n-2
     - n-2
     - n-1
   * - 7
     - n-2
     - n-2
     - n-1
     - n-1
   * - 8
     - n-2
     - n-1
     - n-1
     - n-1
   * - 9 or more
     - n-1
     - n-1
     - n-1
     - n-1

The update of pair n takes the signs of exactly the samples x\ :sub:`x`\ [n-k] that produced its y,
whatever the spacing of later pairs. The delay line holds ``N_TAPS`` samples and the sign bits of one
more. A later pair can enter at most once before the signs are taken in cycle 8, and when one has
entered the signs are taken one place further down the line.

Slicer
------

The slicer takes y with its tag in cycle 7 and registers the decision, the error, the unique-word
flag (see Adaptation) and the payload bits.
The constellation is QPSK for unique-word and header symbols and the deframer's current profile for
payload symbols. The profile changes only after the last header symbol of a frame has been decided,
and at least three cycles before the slicer decides the first payload symbol. A symbol outside lock
is decided as QPSK and gives no decision to the deframer. The payload bits of a symbol are its 2m
Gray bits, gI[0] in bit 0.

Frame sync
----------

Correlators
~~~~~~~~~~~

Each polarization has a correlator over the sign bits (1 for a value of 0 and above) of its last 32
raw symbols, before rotation removal, in pair order. The newest symbol is compared with unique-word
bit 31. A reset and the memory test clear both windows to 0, as if 32 symbols below 0 had arrived.
With sI and sQ the sign windows and UWI and UWQ the unique-word registers, the two counts are

* S = #(sI\ :sub:`k` = UWI\ :sub:`k`) + #(sQ\ :sub:`k` = UWQ\ :sub:`k`), the straight comparison, and
* W = #(sQ\ :sub:`k` = UWI\ :sub:`k`) + #(not sI\ :sub:`k` = UWQ\ :sub:`k`), the swapped comparison
  with I inverted.

The score for rotation 0 is S, for rotation 2 it is 64 - S, for rotation 1 it is W and for rotation 3
it is 64 - W. A plain swap without the inversion would detect a mirrored constellation and score
about 32 at +90 and -90 degrees. A polarization passes at rotation r when its score for r is at least
the threshold, which is ``SYNC_CFG.acq_thr`` outside lock and ``SYNC_CFG.trk_thr`` in lock. With a
threshold above 32 at most one rotation can pass. Where several pass, the lowest code is taken.

The counts are formed in two register stages, and the result of a pair is ready two cycles after the
pair. The state is updated from it at the edge that ends that cycle, before the next pair arrives. The
tag of pair n comes from the flywheel state before pair n's result is applied, and a rotation loaded
from pair n's result is removed from pair n+1 on.

Acquisition
~~~~~~~~~~~

The sync has four states: search, watch, confirm and lock. Pair p below is the pair on which the
last unique-word symbol passes.

* In search, when both polarizations pass on the same pair p, their rotations become the candidate,
  the flywheel places pair p+1 at position 32, and the sync goes to confirm.
* In confirm, both polarizations must pass again at their candidate rotations on pairs p+1072 and
  p+2144 (position 31 of the next two frames). A failure at either returns to search. After the
  second the sync locks, the candidate rotations are loaded for rotation removal, and pair p+2145 is
  at position 32.

Leaving the core reset between an H and a V symbol can pair each symbol with the partner's
neighbour. Both words then pass on neighbouring pairs forever and the joint pass never comes. The
sync corrects this with a slip:

* In search, when one polarization passes alone on pair p and the other passed alone on pair p-1, the
  sync goes to watch and remembers which polarization passed later.
* In watch, at pair p+1072, when the same polarization again passes alone one pair after the other,
  the input drops the next symbol of the later polarization and the sync returns to search. When the
  order at that pair is reversed, watch starts again from it. Otherwise the sync returns to search. A
  joint pass during watch goes to confirm as in search.

A near miss seen during watch at any other pair is ignored. A near miss from noise therefore cannot
displace one that repeats a frame later.

Tracking
~~~~~~~~

In lock each pair gets its position 0 to 1071 from the flywheel, and with it its tag class: unique
word at positions 0 to 31, header at 32 to 47 and payload at 48 to 1071. Outside lock the class is
none. At position 31 each polarization is checked against ``trk_thr``:

* It is seen when it passes at its current rotation.
* It is also seen when it passes at another rotation r'. When the same r' also passed at position 31
  of the previous frame, r' is loaded for that polarization. A demodulator that slips by 90 degrees
  in lock is therefore followed within two frames, while the other polarization holds the lock.

A polarization that passes at another rotation also holds adaptation in both cancellers, because
each canceller takes its samples from the other polarization. The hold ends at the next check at
which that polarization passes at its current rotation. When the check loads r', the hold ends
instead with the result of the pair at position 47 of the same frame, by which time no symbol
derotated with the old rotation is left in either canceller at any accepted ``N_TAPS``. A check at
which the polarization does not pass keeps its hold, and a loss of lock or ``CMD.relock`` ends it.
The hold changes at the edge that applies its pair's result and governs every error valid from the
next cycle on. The symbols of the checked unique word whose errors come before that (positions 0 to
29 - D at a pair spacing of four cycles) are held by the unique-word flags instead (see Adaptation).

The frame counts as seen when either polarization is seen. After ``SYNC_CFG.miss_limit`` missed
frames in a row the lock is lost, counted in ``LOCK_LOSS``, and the sync returns to search. Values 0
and 1 both lose the lock at the first miss. The command ``CMD.relock`` returns the sync to search at
once and discards the result of that cycle, and it counts a loss of lock when the sync was locked.
Rotations are kept until the next lock loads new ones.

A polarization that loses a symbol in lock while it arrives first passes one pair before position
31 from then on, because every later pair holds its next symbol. At the result of the
pair at position 32 the sync takes a polarization as later when

* it is not seen at position 31 but passes at position 32 while the other is seen at 31, or
* the other passed at position 30 and is not seen at 31 while this one is seen at 31.

When the same polarization, and only that one, is later at two successive frames, the lock is lost,
counted in ``LOCK_LOSS``, the input drops the next symbol of the later polarization, as in watch, and
the sync returns to search. It locks again by acquisition, and frames leave the egress again with no
command. Either polarization passes here at any rotation. A frame at which neither or both are later
starts the count again, and so do a lock and ``CMD.relock``. The rule needs a unique word whose
scores one pair off stay below ``trk_thr`` at every rotation, and the reset words score at most 34 of
64 there. A symbol lost at position 48 or later also corrupts that frame's payload half,
which no check can see.

Deframer
--------

Each deframer takes its slicer's decisions with their positions while the sync is locked. A position
jump is a decision whose position is not the previous one plus one (modulo 1072). The first decision
after a lock is not a jump.

Header check
~~~~~~~~~~~~

The header is complete when its 16 decisions arrived at positions 32 to 47 without a jump. Its CRC
and profile are checked as the position-47 decision arrives, and the result is registered at the edge
that ends that cycle:

* ``frame_ok`` is 1 when the header is complete, its CRC matches and its profile is at most 4. This
  holds also for a frame that is later rejected by sequence or dropped for lack of room.
* ``profile`` is the header's profile when ``frame_ok`` is 1, and 0 otherwise.
* A complete header that fails is counted in ``HDR_ERR_H`` or ``HDR_ERR_V``. An incomplete header
  gives ``frame_ok`` 0 and profile 0 and is not counted.

``frame_ok`` and ``profile`` change only there and on a loss of lock, where both return to 0.

Sequence acceptance
~~~~~~~~~~~~~~~~~~~

A header that passes its check carries a sequence number, which is accepted only when it continues
the polarization's history, so that one corrupted header that passes the CRC by chance costs about
one frame. Each deframer keeps the sequence it expects next, which is the last accepted sequence plus
the number of frame starts (position 0) since then.

* With no history, a passing header is accepted. There is no history after a reset, after the memory
  test, after a loss of lock and after 64 frame starts without an accepted header.
* With history, a passing header is accepted when it equals the expected sequence.
* Otherwise it becomes the candidate, its frame is dropped and it is counted in ``SEQ_REJECT_H`` or
  ``SEQ_REJECT_V``. A later passing header that equals the candidate plus one, whatever the frame
  starts since, is accepted, and the history restarts from it. Each new rejected header replaces the
  candidate. An accepted header clears the candidate.

The history is lost at the 64th frame start without an accepted header and on a loss of lock, once
per history, and each loss sends a history-lost strobe to the reassembly. Halves that the other
polarization gathers after that are bounded by the age limit of the reassembly.

Packing and buffer
~~~~~~~~~~~~~~~~~~

An accepted frame opens with a start marker (sequence and length 32 x (profile + 1) words) and its
payload is packed at 2 x (profile + 1) bits per symbol into 32-bit entries of the deframe buffer,
``u_buffer``, a 256 x 32 macro that holds 128 words and is used as a circular buffer. The frame ends
with an end marker after its position-1071 decision. Markers wait in a four-entry flop FIFO beside the
buffer, so that words and markers reach the reassembly in order. The deframer sends at most one event
(word, start, end or abort) every six cycles, because each word is read as two entries.

A frame is aborted when the lock is lost, when a position jump or a new position 0 comes while it is
open, and when the buffer is full as the first half of a word is due. The last is counted in
``OVERFLOW_H`` or ``OVERFLOW_V``. Words written before the abort are still sent, followed by the
abort marker, and the reassembly rolls them back. A frame accepted while the marker FIFO has no room
for two markers, or while a close is still pending, is counted as an overflow and sends nothing.

Bonding and reassembly
----------------------

Storage
~~~~~~~

Each polarization has 1024 words of 64 bits in four bank macros, used as one circular buffer
(address bits 9:8 select the bank), and eight frame descriptors holding sequence, start and length.
A frame takes a descriptor at its start marker and is committed when its end marker arrives, which
follows its last word. An aborted frame is rolled back to its start address and frees its descriptor.
Each side takes a deframer event into an input register through a registered ready, at most one event
every three cycles, because the room for the next event is known only when the one before is done.
The ready stays low while the event on offer finds no room, a word when all 1024 words are in use and
a start when all eight descriptors are. The deframe buffer absorbs the difference, so each
polarization stores 1152 words.

Merge rules
~~~~~~~~~~~

Each polarization delivers its frames in sequence order. The merge keeps the expected sequence s and
looks only at the oldest descriptor of each side, its head. Relative to s a head is equal, later (this
side's half of s is lost, because the side has accepted a later header and holds no s), or older.
The merge takes one action at a time, in this order of priority:

#. A committed head that is flushed, or that has been held longer than the age limit, is discarded.
#. While a flushed head is still being received, no other action is taken.
#. With no expected sequence, or with both heads older than s, and a head on both sides, s becomes
   the older of the two heads (the H head when they are exactly 2048 apart).
#. A committed head older than s is discarded.
#. When both heads equal s and are committed, the pair is merged. The merge pushes the pair's length
   (H length plus V length, in words) into the egress length FIFO, reads the H half and then the V
   half into the egress FIFO, frees both and advances s by one.
#. When one head is later and the other is equal or later, s advances by one and the step is
   counted in ``SEQ_SKIP``. An equal head on the other side becomes older at the next step and is
   discarded. When both halves are lost, s therefore steps to the oldest sequence held or being
   received, one step at a time and one count per sequence.

A side without a head gives no rule, because its half of s may still come, and a head that is still
being received waits for its end or abort marker. The head comparisons are registered, and an action
is taken only when neither the heads nor s changed in the cycle before, so each action takes two
cycles. Each discarded half is counted in ``DISCARD_H`` or ``DISCARD_V``, and each merged pair in
``FRAMES_OUT``.

Both heads older than s means that s itself is wrong, after a false first header or a far end that
restarted its counter. Restarting s from the heads there costs one frame instead of discarding both
sides for up to 2048 frames.

Flush and age limit
~~~~~~~~~~~~~~~~~~~

A flush follows, one cycle later, a history-lost strobe from either deframer and a falling edge of
the lock. It marks each descriptor present as flushed, including one being received, and leaves s
undefined. A flushed
frame is still written to its end or rolled back, and is discarded when it reaches the head, so that
its end or abort marker always finds its descriptor. An event taken in the cycle of the flush counts
as before it. A pair already being read completes. s then restarts from the older of the first heads
on the two sides.

A committed head is held at most 2\ :sup:`18` cycles (1.93 ms, about 61 frames) after its start was
taken. Age is kept in epochs of 2\ :sup:`13` cycles, and a head is given up between 31 and 32 epochs
after its start. An aged head is discarded and counted like a flushed one. Without the limit a half
could wait out the whole sequence window, during a long egress stall or behind a false header, and
then meet a new half that carries its number. A pair whose reads have started always completes,
also past the age limit during a long egress stall. Its halves are already matched, so only a held
half can go stale, and the egress never sees a pair cut short by the merge.

The core reset and the memory test return the reassembly to its reset state altogether.

Bank access and read path
~~~~~~~~~~~~~~~~~~~~~~~~~

When a write and a read want the same bank in the same cycle, the write goes first and the read
waits one cycle. Writes come at most every third cycle, which bounds the wait to that one cycle.
Accesses to different banks go in the same cycle. The read path from the banks to the egress FIFO
has five register stages (bank command, macro, wrapper read register, side select, ``wr_data``). A
read issued in cycle c gives ``wr_valid`` in cycle c+5. Both descriptors and their words are freed two
cycles after the last read is issued, when the macro has already read the word. They must never be
freed before the read is issued, because a read held back by a bank conflict would then be overtaken
by a write.

The length is pushed in the cycle after the merge starts, at least five cycles before the pair's
first word, and it can come while the previous pair's words are still in the read path. Reads are
issued only while the egress reports ``wr_ready``, that is at least 16 free words, and up to six words
in flight still arrive after it falls.

While the egress side is in reset (``egr_in_reset``), the merge starts no pair, issues no read and
writes no word. A pair being read when the flag rises is dropped, freed like a merged pair, counted in
``EGR_DROP`` instead of ``FRAMES_OUT``, and s advances past it. A pair whose last read was already
issued counts in ``FRAMES_OUT`` even though the egress reset clears its words. The merge continues
with the next pair once the flag falls.

Model checking
~~~~~~~~~~~~~~

The ordering rules were model-checked in Murphi before the reassembly RTL was written. ``make
model`` runs both models with rumur (4 threads, C compiled with -O2 -mcx16), outside CI. A model that
finds an error fails the target, and each model is cut off at five minutes.

The message model follows frames, headers, markers and merge rules as atomic messages on both
polarizations, with loss, stale, duplicate and false sequence numbers, wrap, halves that never come,
loss of lock, the no-header flush and the age limit. A message that a state does not expect is an
error. It checks that no two halves of different frames are merged, that merged frames leave in
order, and that a merge stays reachable once only good frames arrive and the egress is ready. It runs
with 8 sequence values (later for a difference of 1 to 4, the scaled form of 1 to 2048), frame
identities modulo 16 to see aliasing, two descriptors per side, a link of two markers between
deframer and reassembly, a flush after two frames without an accepted header, a skew of up to two
frames between the polarizations, one false header per run and an age limit of three frames.

The pipeline model follows the writer, the descriptors, the banks, the merge engine and the read path
one clock cycle per rule, with only the stalls and bypasses stated above. It checks that buffer words
are owned only by held frames, that the pointers count the owned words, that the two halves of a pair
carry one sequence, that words reach the egress in order and from the right frame, that no bank sees
a read and a write at one edge, that a read waits at most one cycle, and that a pair reaches the
egress within 64 cycles of the one before once only good frames arrive. It runs with 4 sequence
values, two descriptors per side, two words per side in one bank, frames of one word, an egress FIFO
of 5 words with its ready at 4 free, and at most one flush, age-out or egress reset per run.

.. list-table::
   :header-rows: 1
   :widths: 8 50 42

   * - case
     - found
     - decision
   * - M1
     - With later defined as a difference of 1 to 2047, a head exactly 2048 from s is neither later
       nor older, and the merge stops for good. After a reset H delivers 100, 101, 102 while V's first
       accepted header says 2148.
     - A difference of 2048 counts as later.
   * - M2
     - A flush that emptied the descriptor tables left the abort of the frame being received to
       arrive for no descriptor.
     - A flush marks descriptors, and a flushed frame is finished before it is discarded.
   * - M3
     - A half waited across the whole sequence window, behind a long egress stall or behind a false
       first header, and was merged with a new half of the same number.
     - The age limit for held halves.
   * - M4
     - After a false first header or a restarted far end, s lay ahead of both sides, which discarded
       every frame until the real sequence caught up, up to 2048 frames.
     - With both heads older than s, s restarts from the heads.
   * - P1
     - Freeing the words at the decision to read, not after the issued read, lets a later write
       overtake a read held back by a bank conflict.
     - Free only after the last read is issued.
   * - P3
     - A length can be pushed while the previous pair's words are still in the read path.
     - The length FIFO needs at least two entries. It has eight.


A first version of the rules also cut a pair in flight at the age limit and closed it at the egress
with an abort token. The models showed that the token had to follow the read path behind the pair's
last word, and that a cut in the cycle after the last read still closed the next frame. The rules
were changed so that a pair whose reads have started always completes, because its halves are
already matched.

A false header accepted without history still costs up to the age limit, because the halves that
compare as later than it wait until they age out. Accepting the first header after a loss of history
only when the next header continues it would remove that cost at one frame per loss of history. This
is not built.

The models leave out word data (frames are tracked by identity), frame lengths and counters, the
deframe buffer beyond a two-marker link, CRC and the deframer's acceptance rules in the pipeline
model, core reset, memory test, the egress clock crossing, and all sizes above the ones given,
which are the smallest at which requests collide. The message model counts time in frames, and the
pipeline model treats the age limit as a free event rather than a timer.

Egress
------

The egress FIFO holds 256 words of 64 bits on two two-port macros, ``u_fifo_lo`` (bits 31:0) and
``u_fifo_hi`` (bits 63:32), written at one address on port A in ``clk_core`` and read on port B in
``clk_egr``. Its 9-bit pointers cross as Gray code through three register stages. The core side
reports ``wr_ready`` while at least 16 words are free, counting the words written up to the previous
edge, and up to 15 further words are still stored after it falls. A length FIFO of eight entries in
flops carries the length of each merged pair, pushed before its first word, with 4-bit Gray pointers.
Because each merged pair is at least 64 words, no more than five lengths are outstanding.

The reader takes a length, then issues one 32-bit read per ``clk_egr`` cycle, the low half and then
the high half of each word, into a four-entry landing FIFO that covers the read latency. A two-entry
output buffer (output register and skid register) drives the port. ``egr_ready`` reaches only the
load enables of these two registers and their valid bits. A beat is transferred when ``egr_valid`` and
``egr_ready`` are both high at a ``clk_egr`` edge. ``egr_sof`` marks the first beat and ``egr_eof`` the
last beat of a merged pair. The sustained rate is one beat per ``clk_egr`` cycle while ``egr_ready`` is
high.

A frame is open at the egress once its first beat has been read from the FIFO. When the core is
reset or the memory test takes the egress while a frame is open, the beats already read are sent,
followed by one beat with data 0 and ``egr_eof`` and ``egr_err`` both high. The rest of the frame is
never sent. A frame of which no beat was read is dropped without any beat. ``egr_err`` is never high
without ``egr_eof``.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 34 30 22 14

   * - instance
     - macro
     - role
     - clocks
   * - ``u_reasm.u_bank_h0`` to ``u_bank_h3``, ``u_reasm.u_bank_v0`` to ``u_bank_v3``
     - ``RM_IHPSG13_1P_256x64_c2_bm_bist``
     - reassembly, four per polarization
     - ``clk_core``
   * - ``u_deframe_h.u_buffer``, ``u_deframe_v.u_buffer``
     - ``RM_IHPSG13_1P_256x32_c2_bm_bist``
     - deframe buffer, a word in two entries
     - ``clk_core``
   * - ``u_egress.u_fifo_lo``, ``u_egress.u_fifo_hi``
     - ``RM_IHPSG13_2P_256x32_c2_bm_bist``
     - egress FIFO
     - port A ``clk_core``, port B ``clk_egr`` or ``clk_core``

The instance path of each macro is the wrapper instance followed by ``u_macro``. Byte masks are
tied to all ones, ``A_DLY`` and ``B_DLY`` to 1, and both BIST clock pins of every macro to
``clk_core``. The BIST pins are driven from registers in the wrapper (see Memory test). The read
data of each macro is registered in its wrapper next to the macro pins, before any other logic,
because the clock to output is 5.2 ns at the slow corner against a 7.353 ns period. A read at one
edge is therefore available after the next edge.

Port B of a two-port macro runs on ``clk_egr`` in traffic and on ``clk_core`` while the memory test
owns it, because the Liberty arc to ``B_DOUT`` starts only at ``B_CLK``. The switch in
``xpf_sram_tp_256x32`` is glitch-free. On a request from the ``clk_core`` side it closes the
``clk_egr`` gate, waits for the grant to return through a synchronizer, and then opens the
``clk_core`` gate, and it releases in the reverse order. A new request waits 16 idle cycles so that a
grant still in flight has cleared, which holds for ``clk_egr`` periods below about 30 ns. The port B
read register is on the switched clock. With ``test_mbist_mode`` high a multiplexer behind the gates
puts ``clk_core`` on ``B_CLK`` directly, which is what the ``bist`` mode times. During scan shift the
``clk_egr`` gate is held open and the ``clk_core`` gate closed.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - func and bist
     - shift
     - setup uncertainty
     - relation
   * - ``clk_core``
     - ``clk_core``
     - 7.353 ns
     - 40 ns
     - 0.221 ns
     - reference
   * - ``clk_axi``
     - ``clk_axi``
     - 14.706 ns
     - 40 ns
     - 0.442 ns
     - synchronous 2:1, rising edges aligned with every other ``clk_core`` rising edge
   * - ``clk_egr``
     - ``clk_egr``
     - 8.000 ns
     - 40 ns
     - 0.240 ns
     - asynchronous

Setup uncertainty is 3% of each period (1.200 ns in shift), and hold uncertainty is 0.05 ns. Paths
between ``clk_axi`` and ``clk_core`` are ordinary synchronous paths with one ``clk_core`` period.
Every path between ``clk_egr`` and the core clocks passes a Gray pointer or a two-stage synchronizer.
These paths are bounded to one ``clk_core`` period without clock latency, which keeps the bits of a
pointer within one period of each other, and have no hold check.

Commands from ``clk_axi`` to ``clk_core`` are toggles, each taken once. A constant one travels beside
the toggles through their synchronizer and marks when the stages hold sampled values. Until then, and
while the other side is in reset, the core copies follow the toggles without acting, so a reset on
either side neither replays nor invents a command.

Clock gates are the kit's scan clock gate ``sg13g2_slgcp_1`` with the test enable on
``test_scan_en``. Nine stand in the RTL as ``xpf_clock_gate``: the canceller delay lines
(``u_line_gate``) and coefficients (``u_coef_gate``), the configuration registers
(``u_regs.u_config_gate``) and the port B clocks of the two-port macros. The rest are inserted in
synthesis.

Clock gating
~~~~~~~~~~~~

The kit has no flop with an enable, so a register that loads on an enable keeps its value through a
hold multiplexer in its D cone. Synthesis gates every group of registers that share a clock and an
enable with one clock gate named ``clock_gate_<register>`` after the registers it serves, and the
multiplexers go. Before gating, a synchronous reset or clear that takes priority over the enable is
folded into D and into the enable, so that the gated register still loads its reset value. The
configuration registers of ``u_regs`` are the registers of this kind.

These registers keep their multiplexer:

.. list-table::
   :header-rows: 1

   * - registers
     - reason
   * - synchronizer stages, ``u_reset_*``, ``u_release_*``
     - a gate in front of a synchronizer adds clock delay to a crossing's first stage
   * - ``u_egress.u_fifo_hi``, ``u_egress.u_fifo_lo`` (port B switch and its handshake)
     - their clocks are switched by hand and balanced against ``B_CLK``
   * - ``u_egress.landing_data``, ``landing_flags``, ``b_addr``, ``b_ren_*``
     - they take port B read data or drive port B, whose hold against the switched port B clock is
       balanced by hand and left out of hold repair
   * - ``u_egress.stop_request``, ``stopped``, ``write_gray``, ``length_gray``, ``read_gray*``,
       ``length_rd_gray``
     - sources of a listed synchronizer crossing

The minimum group follows from the area. Gating the frozen RTL at four registers or more took the
synthesized area down by 34,125 um\ :sup:`2` while it added 135 gates of 30.84 um\ :sup:`2` and took
the multiplexers off 2,511 registers, so each register's multiplexer costs 15.25 um\ :sup:`2` on
average. The gate's output slews about 0.17 ns into eight clock pins at the typical corner, over the
150 ps limit, so a gate drives four clock pins at most. Up to r57 a gate with more drove a
``sg13g2_buf_4`` (14.52 um\ :sup:`2`) beside it, below which the tree was built; since r58 the tree
builder gives every gated net a root ``sg13g2_buf_8`` (23.59 um\ :sup:`2`) beside its gate, which is
the gate's only load (``runs/r58_tree.rst``). A group of n registers therefore pays back when

.. math::

   n \cdot 15.25 > 30.84 + 23.59

which holds from four registers (with the r55 buffer, from three, since a group of up to four had
none; a group of three would have returned 14.9 um\ :sup:`2`, less than the spread of the
multiplexer's cost between groups, as ABC merges some multiplexers into the logic before them, and
added a gate enable that must arrive before the early clock at the gate). The minimum group is
four. The eleven groups of three that this leaves ungated hold 33 registers.

The gate's latch closes while its clock is high, so the enable must be set up before the rising edge
at the gate, which comes ahead of the group's registers by the gated subtree's delay. Sign-off times
the enable at every gate in ``func`` and ``bist``, setup at the slow corner and hold at the fast one.
In ``shift`` every gate is open through ``test_scan_en``, and in capture the functional enables act.

Clock tree
~~~~~~~~~~

Release 1.0's tree put ``clk_core`` at 2.67 to 3.53 ns at the slow corner (skew 0.86 ns over 5,851
registers), in 1,933 cells, and hold repair added 464 delay cells. With 5% OCV the unshared part of
two registers' tree paths costs about a tenth of their mean insertion delay in setup and in hold
margin, 0.31 ns at 3.1 ns or 4.2% of the ``clk_core`` period. Skew is what the hold delay cells
repair. The targets at the slow corner, before any delay that the tree stage adds to balance the
macros or ``clk_axi``, are:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - target
   * - register insertion delay of ``clk_core``, mean
     - about 3.1 ns
     - at most 2.5 ns, which costs 0.25 ns of OCV margin
   * - register skew of each clock
     - 0.86 ns
     - at most 0.5 ns
   * - hold delay cells
     - 464
     - fewer than 464

Gated and free registers of one clock are balanced to the same target. The tree's leaf clusters
hold eight sinks at most within 80 um, for the kit's fanout limit, its buffers stand up to 300 um
apart on the trunks, every level is ``sg13g2_buf_8`` and the tree builder adds no dummy loads; the
trials that chose these settings are in ``runs/r58_tree.rst``. The scan chains take the registers
behind one gate one after the other, so that shift crosses between branches only where a group
begins or ends.

On sign-off's extraction of r62 (release 1.1) the tree meets the bound on cells and area (1,627
cells, 37,842 um\ :sup:`2`) and ``clk_egr``'s skew (0.23 ns), and misses the mean insertion of
``clk_core`` (3.03 ns), its skew (1.05 ns) and the count of hold delay cells (584); on the tree
stage's own estimate it stood at a mean of 2.45 to 2.51 ns (``runs/r62_route.rst``, Clock tree).

Resets
------

``rst_core_n``, ``rst_axi_n`` and ``rst_egr_n`` are active low, asserted asynchronously and released
through an ``xpf_reset_sync`` in their own domain. The synchronized reset rises at the second edge of
its clock after the port rises (the third when the first stage resolves late). ``test_mode`` passes
the port straight through for scan.

The core reset is released in two levels, because one register cannot reach the 6,000 reset pins of
the core within a period. ``u_reset_core`` synchronizes ``rst_core_n``, and a release register per
unit (``xpf_reset_release``) takes its output at the next ``clk_core`` edge and drives the reset pins
of that unit alone. Each release register is cleared asynchronously by ``rst_core_n`` itself, and
all stand at the same depth, so every core register leaves reset on the same edge, the third after
``rst_core_n`` rises (the fourth when the first stage resolves late), and recovery is timed from a
driver next to its unit. ``test_mode`` passes ``rst_core_n`` straight through at the output of each
release register. The release registers are plain flops outside the scan chains, so in shift every
core reset pin follows ``rst_core_n`` and no shifted value clears a unit.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - release register
     - registers released
   * - ``u_release_input``
     - ``u_input``
   * - ``u_release_sync``
     - ``u_sync``
   * - ``u_release_canceller_h``, ``u_release_canceller_v``
     - ``u_xpic_h``, ``u_xpic_v``
   * - ``u_release_slicer_h``, ``u_release_slicer_v``
     - ``u_slicer_h``, ``u_slicer_v``
   * - ``u_release_deframe_h``, ``u_release_deframe_v``
     - ``u_deframe_h``, ``u_deframe_v``, with the memory-test registers of their buffers
   * - ``u_release_reasm``
     - ``u_reasm``, with the memory-test registers of the eight banks
   * - ``u_release_egress``
     - the ``clk_core`` side of ``u_egress``, with the port switch and memory-test registers of the
       egress macros
   * - ``u_release_regs``
     - the ``clk_core`` side of ``u_regs`` and the ``clk_core`` synchronizer of the AXI reset flag
   * - ``u_release_mbist``
     - ``u_mbist``

No register is cleared asynchronously by another domain's reset. Each foreign reset enters a running
domain as a flag, made by an ``xpf_reset_sync`` of the raw foreign reset on the running clock and an
``xpf_sync`` reset by the running domain. A flag rises two edges after the foreign reset asserts and
falls four edges after it is released. While a flag is high the running domain blocks the strobes and
FIFO flags that come from the other domain and clears its own copies synchronously. Toggle and
pointer paths pass one more register stage than the flag, which is therefore seen first.

A register that another domain samples directly has no asynchronous clear, unless that domain
discards the sample when the register's reset asserts, as a read of a core-owned register does by
answering SLVERR (the Octans-XPF interface, AXI4-Lite). The ``CMD`` bits keep their value through an
AXI reset and are loaded only by a ``CMD`` write, and the core blocks them through ``axi_in_reset``,
so a command in flight is taken whole or lost whole. The read index, which selects the coefficient that the
core copies on every cycle, takes its reset value on ``clk_axi`` edges, as the configuration registers
do. The egress length entries keep their value through a core reset and are read only once the
length pointer shows them written.

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - flag
     - clock
     - use
   * - ``core_in_reset``
     - ``clk_axi``
     - core-owned register accesses answer SLVERR, ``CMD`` writes are not taken
   * - ``axi_in_reset``
     - ``clk_core``
     - command toggle copies follow without acting
   * - egress flag, ``egr_in_reset``
     - ``clk_core``
     - egress write side cleared, merge drops the pair in flight
   * - core flag
     - ``clk_egr``
     - egress read side cleared, open frame ended with ``egr_err``

A reset of each domain alone does the following.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - reset
     - effect
   * - ``rst_core_n``
     - The whole datapath returns to its reset state. Symbol inputs are ignored, the lock is lost
       without a count, coefficients, counters and memory-test results are cleared, and a running
       memory test is abandoned. The merge's pair in flight is lost. The egress read side ends an open
       frame with ``egr_err`` and clears its pointers, and the core side stays cleared for two cycles
       after its reset ends. AXI accesses to core-owned registers answer SLVERR while the core is in
       reset and when the reset asserts while they are in flight, within the bound given in the
       Octans-XPF interface, AXI4-Lite. Configuration registers keep their values.
   * - ``rst_axi_n``
     - The configuration registers return to their reset values and the core runs on with them. The
       AXI outputs drop, an access in flight gets no response, and a command in flight is lost,
       never invented. ``test_mbist_done`` and ``test_mbist_fail`` restart from 0 and follow the core
       again. The core, the merge and the egress run on.
   * - ``rst_egr_n``
     - ``egr_valid`` falls at once and no closing beat is sent. Both sides of the egress data and
       length FIFOs and their synchronizers are cleared, the core side synchronously by its flag.
       The merge drops and counts the pair it was writing and restarts with the next pair. The read
       side stays blocked for four ``clk_egr`` edges after its reset ends, so that a short pulse has
       cleared the core side before the pointers are sampled again. A register-started memory test
       waits for the egress reset to end.

After any reset the first beat that leaves the egress is the first beat of a whole merged pair.

Modes
-----

.. list-table::
   :header-rows: 1
   :widths: 10 50 40

   * - mode
     - case analysis
     - clocks
   * - ``func``
     - ``test_mode`` 0, ``test_scan_en`` 0, ``test_mbist_mode`` 0, memory test idle
     - functional
   * - ``bist``
     - ``test_mode`` 0, ``test_scan_en`` 0, ``test_mbist_mode`` 1
     - functional, port B of the two-port macros on ``clk_core``
   * - ``shift``
     - ``test_mode`` 1, ``test_scan_en`` 1, ``test_mbist_mode`` 0
     - all three at 40 ns

``test_mode`` and ``test_mbist_mode`` are static. ``test_mbist_mode`` moves ``B_CLK`` of the egress
macros to ``clk_core`` behind the glitch-free switch, so it must change only while ``rst_egr_n`` is
asserted or no frame is leaving the egress.

Memory test
-----------

``u_mbist`` runs March C- on all 12 macros in parallel at ``clk_core``: up w0; up (r0, w1);
up (r1, w0); down (r0, w1); down (r1, w0); up r0. It runs twice, first with the solid background
(all zeros) and then with the checkerboard (0x5555... at even addresses and its inverse at odd
addresses), one operation per cycle. The 32-bit macros use the low half of the pattern. Two-port
macros are written on port A and read on port B, both through their BIST ports, with port B on
``clk_core``.

The test is distributed over the macro wrappers, so no wide bus crosses the core. ``u_mbist``
registers one operation per cycle and sends it to all 12 wrappers. Each wrapper registers it again
next to its macro, on ``clk_core`` and reset by the core reset, and drives the macro's BIST pins from
these registers, with the data word built from the pattern code and the address parity. A read's
code and parity travel two more stages beside it, and when its data is in the wrapper read register
the wrapper compares the two and registers the result as its fail bit. ``u_mbist`` ORs the 12 fail
bits into its result, which holds each bit once set. In the two-port wrappers these registers run on
``clk_alt`` (``clk_core``) and the compare reads the port B read register, which is on ``clk_core``
while the test owns the macro.

.. list-table::
   :header-rows: 1
   :widths: 18 8 74

   * - signal
     - bits
     - meaning
   * - ``bist_en``
     - 1
     - the test owns the macro's BIST port, high from the first operation to the end of the flush
   * - ``bist_men``
     - 1
     - an operation this cycle (single-port wrappers)
   * - ``bist_wen``
     - 1
     - a write, on port A of a two-port macro
   * - ``bist_ren``
     - 1
     - a read, on port B of a two-port macro
   * - ``bist_addr``
     - 8
     - address
   * - ``bist_code``
     - 2
     - [1] checkerboard, [0] invert. The word is 0, or 0x5555... at even addresses and its inverse at
       odd ones when [1] is set, and it is inverted when [0] is set. The 32-bit macros take the low half.
   * - ``bist_fail``
     - 12
     - from the wrappers, one registered bit each, in the order of ``MBIST`` [27:16]

The fail bit of a read reaches the result five cycles after the operation leaves ``u_mbist``: the
wrapper's operation register, the macro, the read register, the compare register and the result.
The flush after the last operation lasts six cycles, so the result is complete when done is set.

A test takes 2 x 2560 = 5120 operations plus about 17 cycles of claim, flush and release, about
37.8 us, plus the time for the egress clock switch.

The test is started by ``CMD.mbist_start`` while ``test_mbist_mode`` is 0, or by a rising edge of
``test_mbist_start`` while ``test_mbist_mode`` is 1. A start of the other kind is ignored, so exactly
one test runs when both come together. A start while a test runs is ignored. Starting clears the
result. The test ends with done set and the fail bits, which are kept until the next start or core
reset.

While the memory test owns the macros (``test_mbist_mode`` is 1, or a register-started test is
running), the core datapath is held cleared. A register-started test therefore stops the traffic
first. The input, sync, cancellers, deframers and reassembly return to their reset state, and the
egress reader ends an open frame with ``egr_err``, lets its reads in flight land and reports that it
has stopped. The two-port macros then switch port B to ``clk_core``, and the test waits eight cycles
and for the switch acknowledge before it runs. When it ends, the ports switch back, the reader waits
a further 16 ``clk_core`` cycles, and the datapath starts again from its reset state with the
configuration kept. Counters are kept. Because the switch needs ``clk_egr``, a register-started test
waits while ``rst_egr_n`` is asserted or ``clk_egr`` is stopped. With ``test_mbist_mode`` high the
acknowledge is forced and ``clk_egr`` is not needed.

Scan test
---------

The design is full scan with eight chains, ``test_scan_in[7:0]`` to ``test_scan_out[7:0]``. Chains 0 to
5 hold the ``clk_core`` flops in equal parts, chain 6 the ``clk_axi`` flops and chain 7 the
``clk_egr`` flops, as the shift mode sees each clock through gates and the port B switch. No chain
crosses a clock domain and no chain ends on the first stage of a synchronizer. Flops are replaced by
scan flops in place and the chains are stitched in placement order. The RTL ties
``test_scan_out`` low until stitching.

With ``test_mode`` high each reset synchronizer and each core release register passes its port
straight through, so the resets are controlled from the pins. The 12 release registers
``u_release_*`` are left out of the chains. With ``test_scan_en`` high all clock gates are open.

Throughput and storage
----------------------

Each polarization takes one symbol every four cycles, which is 136 MHz / 4 = 34 Mbaud. At 1024-QAM on
both polarizations the payload rate is 2 x 10 x 1024 bits per 1072 x 4 cycles of 7.353 ns, that is
20,480 bits per 31.53 us, or 649.5 Mbit/s. The specification asks for about 650 Mbit/s, and the
workload run of the testbench measures it between start-of-frame events at the egress.

Each later stage has margin over this rate. A 1024-QAM frame is 160 words per polarization in
4288 cycles. The deframer can send a word every six cycles (960 cycles per frame), the reassembly
writer takes one event every three cycles (480 cycles per frame), the merge reads one word per cycle
(320 cycles per pair), and the egress sends one 32-bit beat per ``clk_egr`` cycle (640 beats, 5.1 us
per pair against 31.5 us).

The reassembly stores 190 us of differential delay between the polarizations at 1024-QAM without
loss. The leading side holds the frames that arrive while it waits, plus the one being received:
(190 + 31.5) / 31.5 x 160 = 1124 words, against 1024 words in the banks and 128 in the deframe buffer,
1152 in all. The margin is 28 words. The eight descriptors cover the seven frames held and the one
being received.

Timing budgets
--------------

Setup is checked at the slow corner (1.08 V, 125 C) and hold at the slow and the fast corner
(1.32 V, -40 C), with 5% on-chip variation. Port budgets count from the mean clock arrival at the port
registers. All data inputs and outputs are registered at the port, except the ready inputs.

.. list-table::
   :header-rows: 1
   :widths: 34 18 48

   * - ports
     - external delay
     - budget inside the block
   * - ``sym_*``
     - 2.9 ns
     - 7.353 - 2.9 - 0.221 = 4.23 ns to the port registers
   * - ``egr_valid``, ``egr_data``, ``egr_sof``, ``egr_eof``, ``egr_err``
     - 4.0 ns
     - 8.0 - 4.0 - 0.24 = 3.76 ns from the clock pin to the port
   * - ``egr_ready``
     - 4.0 ns
     - 3.76 ns to the output register enables
   * - ``axi_*`` and ``test_*`` on ``clk_axi``
     - 7.3 ns
     - 14.706 - 7.3 - 0.442 = 6.96 ns, also for ``axi_bready`` and ``axi_rready`` to their
       response register enables
   * - ``test_scan_in``, ``test_scan_out`` in shift
     - 7.3 ns
     - 40 - 7.3 - 1.2 = 31.5 ns
   * - ``rst_*_n``
     - asynchronous
     - one ``clk_core`` period from the pin, no hold check

The minimum external delay is 0 on all ports, and hold at the port registers is met inside the block.
The ready inputs drive the load enables of their channel's output registers directly, because a ready
that passed a port register would tell the block of a transfer one cycle late and a beat would be sent
twice or lost.

The SRAM data inputs have about -0.9 ns setup and 1.05 ns hold at the slow corner (0.41 ns at the
fast corner), and a scan flop's clock to output is about 0.40 ns. The macro clock pins are therefore
clocked about 0.9 ns ahead of the mean arrival at the registers that drive them, at the slow corner.
That leaves about 0.15 ns of data hold at both corners, 7.353 - 0.9 - 0.221 less the control-pin setup,
about 5.3 ns, for paths into the macro control pins, and gives the same 0.9 ns to the read path, so
that the 5.2 ns clock to output leaves about 2.8 ns to the wrapper read register. The macro clock
pins hang on a branch of their own from the clock root, and the offset is set on that branch or on the
register tree after the tree is built. Hold that the offset does not cover is met by delay cells
placed in the channels beside the macros. The ``clk_axi`` tree is balanced to the same mean arrival
as the ``clk_core`` registers, since the two clocks are synchronous.

Placed timing at the slow corner, with scan flops, clock gates, 5% OCV and uncertainty in, must be
within 5% of the period before routing starts, so the placed setup WNS must be no worse than
-0.37 ns.

Wire estimate and repair limits
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Before routing, every stage estimates wires with a resistance and capacitance per layer fitted to the
sign-off extraction of a routed layout (``scripts/fit_wire_rc.py``, which writes ``flow/layer_rc.tcl``).
The capacitance is scaled by 1.12 at the slow corner and 0.88 at the fast corner, as sign-off scales
its extraction. The platform's own values took long Metal5 nets at 0.43 to 0.64 times their extracted
capacitance, so repair left them behind single-strength cells.

.. list-table::
   :header-rows: 1

   * - layer
     - capacitance, typical (fF/um)
     - resistance (ohm/um)
   * - Metal1
     - 0.140
     - 0.69
   * - Metal2
     - 0.158
     - 0.44
   * - Metal3
     - 0.195
     - 0.44
   * - Metal4
     - 0.161
     - 0.44
   * - Metal5
     - 0.202
     - 0.44
   * - unrouted nets (all layers)
     - 0.185
     - 0.44

Each via adds 20 ohm. The values come from run r43, whose 22,716 nets over 20 um fit them with a
ratio of fitted to extracted capacitance of 0.99 on the nets over 500 um.

At the slow corner these wires are driver-limited. The delay per mm of a wire repeated every L um is
(d0 + R Cin) / L + R c + r Cin + r c L / 2, with the buffer's intrinsic delay d0, drive resistance R
and input capacitance Cin, and the wire's r and c. For ``sg13g2_buf_8`` (d0 0.128 ns, R 0.55 kohm,
Cin 8 fF) with r = 0.44 ohm/um and c = 0.207 fF/um the best spacing is about 1.7 mm, at 0.27 ns/mm.
Repair therefore splits every net longer than 1 mm (``repair_design -max_wire_length 1000``), which
costs at most 8% over that best delay and keeps every wire under 210 fF, so that no net depends on the
estimate for more than that.

Sign-off limits the slew at register clock pins to 150 ps at the typical corner. The tree's buffers
slew 1.54 times as slowly at the slow corner as at the typical one (``sg13g2_buf_8``, 97 ps input,
187 fF load: 162 ps against 105 ps), so after the tree and again on global routes every clock driver
whose pins see more than 0.20 ns at the slow corner is replaced by the next larger buffer. The tree
keeps the kit's fanout limit of 8 with clusters of 8 sinks and avoids the macros.

That ratio holds where the buffer sets the slew. On the routed leaf nets of clusters up to 80 um
across, much of the slew is wire, which slows less at the slow corner: on r62's sign-off extraction
the register clock pins over 125 ps typical slewed 1.248 to 1.47 times as slowly at the slow corner,
and six pins at 0.190 to 0.193 ns slow broke 150 ps typical. The ECO stage therefore gives every
register clock pin over 0.18 ns at the slow corner a buffer of its own beside it (150 ps times 1.248
is 0.187 ns, so 0.18 ns leaves 4% for nets with a lower ratio).

Detailed routing starts only from global routes with no overflow and a repaired setup WNS no worse
than 5% of the ``clk_core`` period (-0.368 ns).

Floorplan
---------

Utilization is standard-cell area (no fill or decap) over core area less macro area, measured on the
routed database, and the specification sets it at 56%. The cell area is taken at its size after scan,
clock tree and repair: the synthesized area plus 14.5 um\ :sup:`2` for each flop that becomes a scan
flop, plus 17% for the clock tree and repair buffers.

The macro area, from the kit's LEF sizes, is:

.. list-table::
   :header-rows: 1

   * - macro
     - size (um)
     - count
     - area (mm\ :sup:`2`)
   * - ``RM_IHPSG13_1P_256x64_c2_bm_bist``
     - 784.48 x 118.78
     - 8
     - 0.7454
   * - ``RM_IHPSG13_1P_256x32_c2_bm_bist``
     - 416.64 x 118.78
     - 2
     - 0.0990
   * - ``RM_IHPSG13_2P_256x32_c2_bm_bist``
     - 702.83 x 136.97
     - 2
     - 0.1925
   * - total
     -
     - 12
     - 1.0370

The core area is the macro area plus the cell area divided by 0.56, with the long side east-west at
1.6:1, width snapped to the 0.48 um site and height to the 3.78 um row. The die adds 21 sites east and
west and three rows north and south.

The outline is fixed at RTL freeze from the synthesis of the frozen RTL at ``N_TAPS`` 6, which gives
664,789 um\ :sup:`2` of cells with 6,238 flip-flops:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - quantity
     - value
   * - cells after scan: 664,789 + 6,238 x 14.515
     - 755,334 um\ :sup:`2`
   * - after clock tree and repair, x 1.17
     - 883,740 um\ :sup:`2`
   * - free core area at 56%
     - 1,578,108 um\ :sup:`2`
   * - core area with the macros
     - 2.615 mm\ :sup:`2`
   * - core at 1.6:1, snapped
     - 2045.28 x 1277.64 um (338 rows)
   * - die
     - 2065.44 x 1300.32 um

The flow takes the core size from ``FLOW_CORE_SIZE`` in ``flow/flow.mk`` and no longer from the
netlist, so the outline and the supply taps stay where they are when the cell count moves. The
utilization of the routed design is measured again on the routed database and recorded in the run
table.

The routed design came out larger than this budget. On r50 it holds 918,894 um\ :sup:`2` of cells
(58.30%): 413,378 in flip-flops, 367,213 in logic, 80,000 in repair buffers (fanout 42,408, long
wires and slew 37,587), 42,945 in the clock tree, 7,395 in hold delay cells, 5,124 in tie cells and 2,843 in port buffers and
antenna diodes.
The distributed memory test and the release tree took the synthesized cells from 664,789 to
684,792 um\ :sup:`2` and the flip-flops from 6,238 to 6,510, and the tree, repair, hold and tie cells
added 21% to the scan netlist on r49 against the 17% allowed above. Tie cells are shared after routing,
up to eight pins within 50 um on one cell (``flow/ties.tcl``). At this cell area, 57% needs a core of
2.649 mm\ :sup:`2` and a die of about 2.72 mm\ :sup:`2` at 1.6:1, above the specification's die-area
goal of 2.69 mm\ :sup:`2`.

Macros stay in R0 or MX to keep the vertical access of their Metal2 pins. Rows are cut one row and ten
sites around each macro.

Only Metal5 crosses a macro, and it runs east-west, so every macro row is a wall for north-south
routes. The macros therefore stand in rows along the north and south edges, and each bank channel is
open at its east end. The inner row of each band, which parts its channel from the middle band, also
leaves two crossings of bare routing 36 um wide, one at its west end and one between its two banks.
Rows are cut there, so no cell stands in a crossing. A net between a channel and the middle band
crosses the row near its cells instead of going round through the east mouth, which with the
placement's estimate of its length left such nets unbuffered and several times too long (run r28).
Global routing keeps only 30% of Metal2, 20% of Metal3 and 70% of Metal1 for the detailed router's pin
access, and none of Metal4 and Metal5. With the larger reserve of the first pass the mouths had no
room, and global routing sent those nets across the macros instead.

The north band holds the four H banks in two rows, h0 and h1 along the north edge (R0) and h2 and h3
below them (MX), with their pins facing each other across an 80 um channel. The outer row starts at
the west edge and is 2 x 784.48 + 5.12 = 1574.08 um long. The inner row starts 36 um in from the west
edge and leaves 36.32 um between its banks, so it ends at 1651.36 um, and its channel opens 404.0 um
wide to the east of it. Macros stand at least 4.8 um apart side by side and 3.2 um apart one above the
other, because the kit's n-well and buried-layer rules (NW.b1, NBL.c, NBL.d) need 3.2 um between the
wells at their edges, and the 0.8 um gap of run r20 broke them. The H deframe buffer closes the outer
row at the east edge (R0) and faces the same channel. The band is 2 x 118.78 + 81.56 = 319.12 um high.
The south band mirrors it with the V banks, v0 and v1 along the south edge (MX) and v2 and v3 above
them (R0). Its outer row leaves the south edge east of the banks free for the register and test
ports.

The middle band, between the inner bank rows, holds the rest. The V deframe buffer stands back to
back with v2 at its west end (MX, pins north), so the west crossing of the V row stays open. The egress pair stands 120 um off the east edge, centred in
the band, its two macros facing each other across a 60 um channel that opens towards the egress
ports. The strip east of it joins the two bank channel mouths, which the merge logic between them
would otherwise cross through the egress macros. The cancellers fill the west of the band above the V deframe buffer, and the slicers, frame sync,
deframers, merge engine, registers and memory test find their places between the cancellers,
the bank channel mouths and the egress channel by their connections. The read path from the banks to
the egress FIFO has three register stages.

Every unit, the cancellers included, is placed by its connections with a target density of 66%. A
region that held the cancellers at 56% was tried and dropped: the placer kept every cell that was not
a member out of it, and so put the repair buffers of the canceller nets across the inner H bank row,
into the H channel, and a region on the row grid left the legalizer moving cells 41 um on average
(runs r09 to r17). The densities per band are measured on the placed design and recorded in the run
table.

Symbol ports are placed on the west edge of the middle band above the V deframe buffer, the egress
ports with ``clk_egr`` and ``rst_egr_n`` on the east edge at the channel of the egress macros, and
the AXI and test ports on the south edge east of the V banks, with ``clk_core``, ``clk_axi``,
``rst_core_n`` and ``rst_axi_n`` at their west end.

Power grid
----------

Metal1 rails (0.44 um) follow the rows. Metal5 straps run over the macro rows only, to join the macros'
Metal4 supply pins, and Metal5 stays free for signals over the canceller. TopMetal1 straps run
north-south and TopMetal2 straps east-west over the whole core, with the rails joined to TopMetal1.
The TopMetal2 pitch is stretched slightly from 80 um so that the outermost pairs lie 2 um inside the
north and south core edges. Supply enters at five VDD and five VSS pins on TopMetal2, from the chip's
core ring. Each net has three pins on its northernmost strap, at one sixth, one half and five sixths
of the die width, and two on its southernmost strap, at one quarter and three quarters. Each pin is
20 um long. These pins are the sources for the IR analysis.

The static drop must stay within 2% of the supply on each rail at 1.25 times the workload power. Drop
is linear in current, so the budget at the workload power itself is 2% / 1.25 = 1.6%, which is the
limit that sign-off judges. At a 1.2 V supply that is 19.2 mV at the workload power and 24 mV at 1.25
times. This budget starts at the TopMetal2 pins. The drop of the chip's ring up to the pins is the
chip's share and adds to it.

DC current density in every supply wire and via must stay within 70% of the technology LEF's
``DCCURRENTDENSITY`` at 1.25 times the workload current.

.. list-table::
   :header-rows: 1

   * - layer
     - LEF limit (mA/um)
     - 70% (mA/um)
   * - Metal1
     - 1.0
     - 0.7
   * - Metal2 to Metal5
     - 2.0
     - 1.4
   * - TopMetal1
     - 15
     - 10.5
   * - TopMetal2
     - 16
     - 11.2

Vias are held to 70% of their own LEF value in the same way. The sizing current is
I = 1.25 x P / VDD, with P the workload power on the final netlist. Each strap is as wide as the
larger of what the IR budget and the current density need, at least I\ :sub:`strap` / (0.7 x J).

The flow starts from 5 um TopMetal1 and TopMetal2 straps at 80 um pitch and 2 um Metal5 straps at
20 um pitch. A 5 um TopMetal2 strap carries 11.2 x 5 = 56 mA in each direction at 70% of its limit,
so a tap that feeds its strap both ways serves up to 112 mA, and the five taps of a net up to 560 mA.
That equals a workload power of 0.56 x 1.2 / 1.25 = 0.54 W, so current density at the taps is not
expected to bind, and the strap widths follow from the IR budget. The workload power, the widths sized
from it, and the resulting drop and current density are entered in the run table.

Run r43, the first routed clean, gives the figures for this sizing. The workload draws 74.9 mW at
the typical corner, so the sizing current is 1.25 x 74.9 / 1.2 = 78 mA a net, about 16 mA a tap.
With the straps above, the drop at 1.25 times the workload is 7.19 mV on VDD and 6.64 mV on VSS
(0.60% and 0.55%), against a budget of 21.6 mV when it is taken at the slow corner's 1.08 V. The
densest wire at the taps is a TopMetal2 strap at 1.96 mA/um, 12.2% of its limit, and the densest via
a TopVia2 array at 1.15 mA a cut, 11.5%. The Metal1 rails reach at most 31.2% of their limit, with
the pieces inside cell pins taken at their pin's width (run r20 read 59.4% with them at the minimum
width of 0.16 um).

A 5 um TopMetal2 strap needs only 5 x 12.2 / 70 = 0.87 um to meet the density at the worst tap, so
the straps are set by the drop. If the whole 7.19 mV came from TopMetal1 and TopMetal2, straps of
half the width would still give at most 14.4 mV, under the budget. The widths and pitches stay as
they are, since TopMetal1 and TopMetal2 carry no signals and narrower straps there free no routing.
The margin is kept for the Metal5 macro straps instead: at 2 um wide and 20 um pitch they take 30% of
the only signal layer that crosses the bank rows, and a wider pitch there is the first change that
the drop allows.
