Octans-XPF interface
====================

Octans-XPF has four interfaces: the symbol inputs from the two demodulators on the west edge, the
payload stream to the packet switch on the east edge, and the AXI4-Lite registers and the test port on
the south edge. This document gives what is seen at the ports and registers. The function behind them
is in the Octans-XPF specification.

Ports
-----

All data inputs and outputs are registered at the port, except the ready inputs, which drive the
enables of their channel's output registers directly. Reset values are those seen while the port's
own domain is in reset.

.. list-table::
   :header-rows: 1
   :widths: 18 6 6 10 50 10

   * - port
     - dir
     - width
     - clock
     - meaning
     - reset
   * - ``clk_core``
     - in
     - 1
     -
     - core clock, 136 MHz (7.353 ns)
     -
   * - ``clk_axi``
     - in
     - 1
     -
     - register clock, 68 MHz (14.706 ns), synchronous to ``clk_core``, rising edges aligned with every
       other ``clk_core`` rising edge
     -
   * - ``clk_egr``
     - in
     - 1
     -
     - egress clock, 125 MHz (8.000 ns), asynchronous
     -
   * - ``rst_core_n``
     - in
     - 1
     - async
     - core reset, active low
     -
   * - ``rst_axi_n``
     - in
     - 1
     - async
     - register reset, active low
     -
   * - ``rst_egr_n``
     - in
     - 1
     - async
     - egress reset, active low
     -
   * - ``sym_h_valid``
     - in
     - 1
     - ``clk_core``
     - an H symbol is present, at most once every four cycles
     -
   * - ``sym_h_i``, ``sym_h_q``
     - in
     - 10
     - ``clk_core``
     - H symbol, two's complement, full scale 512
     -
   * - ``sym_v_valid``
     - in
     - 1
     - ``clk_core``
     - a V symbol is present, at most once every four cycles
     -
   * - ``sym_v_i``, ``sym_v_q``
     - in
     - 10
     - ``clk_core``
     - V symbol, two's complement, full scale 512
     -
   * - ``egr_valid``
     - out
     - 1
     - ``clk_egr``
     - a payload beat is offered
     - 0
   * - ``egr_ready``
     - in
     - 1
     - ``clk_egr``
     - the packet switch takes the beat
     -
   * - ``egr_data``
     - out
     - 32
     - ``clk_egr``
     - payload beat, bits 31:0 of a word first
     - 0
   * - ``egr_sof``
     - out
     - 1
     - ``clk_egr``
     - first beat of a frame
     - 0
   * - ``egr_eof``
     - out
     - 1
     - ``clk_egr``
     - last beat of a frame
     - 0
   * - ``egr_err``
     - out
     - 1
     - ``clk_egr``
     - the frame was ended early, only with ``egr_eof``
     - 0
   * - ``axi_awvalid``, ``axi_awaddr``
     - in
     - 1, 12
     - ``clk_axi``
     - write address, byte address, bits 1:0 ignored
     -
   * - ``axi_awready``
     - out
     - 1
     - ``clk_axi``
     - write address taken, together with ``axi_wready``
     - 0
   * - ``axi_wvalid``, ``axi_wdata``, ``axi_wstrb``
     - in
     - 1, 32, 4
     - ``clk_axi``
     - write data, byte lanes with strobe low keep their value
     -
   * - ``axi_wready``
     - out
     - 1
     - ``clk_axi``
     - write data taken
     - 0
   * - ``axi_bvalid``, ``axi_bresp``
     - out
     - 1, 2
     - ``clk_axi``
     - write response, 00 OKAY or 10 SLVERR
     - 0, 00
   * - ``axi_bready``
     - in
     - 1
     - ``clk_axi``
     - write response taken
     -
   * - ``axi_arvalid``, ``axi_araddr``
     - in
     - 1, 12
     - ``clk_axi``
     - read address, byte address, bits 1:0 ignored
     -
   * - ``axi_arready``
     - out
     - 1
     - ``clk_axi``
     - read address taken
     - 0
   * - ``axi_rvalid``, ``axi_rdata``, ``axi_rresp``
     - out
     - 1, 32, 2
     - ``clk_axi``
     - read data and response, 00 OKAY or 10 SLVERR
     - 0, 0, 00
   * - ``axi_rready``
     - in
     - 1
     - ``clk_axi``
     - read data taken
     -
   * - ``test_mode``
     - in
     - 1
     - static
     - scan test, bypasses the reset synchronizers
     -
   * - ``test_scan_en``
     - in
     - 1
     - static in ``func``
     - scan shift enable, opens all clock gates
     -
   * - ``test_scan_in``
     - in
     - 8
     - shift clocks
     - scan chain inputs, chains 0 to 5 on ``clk_core``, 6 on ``clk_axi``, 7 on ``clk_egr``
     -
   * - ``test_scan_out``
     - out
     - 8
     - shift clocks
     - scan chain outputs, tied low in the RTL
     - 0
   * - ``test_mbist_mode``
     - in
     - 1
     - static
     - the memory test owns the macros and is started from ``test_mbist_start``
     -
   * - ``test_mbist_start``
     - in
     - 1
     - ``clk_axi``
     - a rising edge starts the memory test while ``test_mbist_mode`` is 1
     -
   * - ``test_mbist_done``
     - out
     - 1
     - ``clk_axi``
     - the memory test has ended, registered
     - 0
   * - ``test_mbist_fail``
     - out
     - 1
     - ``clk_axi``
     - OR of the 12 fail bits, registered
     - 0

The block has no AXI protection ports and no interrupt. Its one parameter is ``N_TAPS``.

Drivers, loads and delays
~~~~~~~~~~~~~~~~~~~~~~~~~

The constraints model the chip around the block as follows. All inputs are driven by an
``sg13g2_buf_4`` and all outputs drive 10 fF. Delays count from the mean clock arrival at the
block's port registers, and the minimum delay of each port is 0.

.. list-table::
   :header-rows: 1

   * - ports
     - input delay
     - output delay
   * - ``sym_*``
     - 2.9 ns
     -
   * - ``egr_ready``
     - 4.0 ns
     -
   * - ``egr_valid``, ``egr_data``, ``egr_sof``, ``egr_eof``, ``egr_err``
     -
     - 4.0 ns
   * - ``axi_*``, ``test_mode``, ``test_scan_en``, ``test_mbist_mode``, ``test_mbist_start``,
       ``test_mbist_done``, ``test_mbist_fail``
     - 7.3 ns
     - 7.3 ns
   * - ``test_scan_in``, ``test_scan_out``, on the clock of their chain
     - 7.3 ns
     - 7.3 ns
   * - ``rst_core_n``, ``rst_axi_n``, ``rst_egr_n``
     - asynchronous, bounded to one ``clk_core`` period inside the block
     -

Symbol inputs
~~~~~~~~~~~~~

Each polarization offers at most one symbol every four ``clk_core`` cycles, with its own valid. The
H and V symbols of one pair may arrive up to three cycles apart in either order. A symbol is dropped
and counted in ``PAIR_DROP`` only when its polarization offers the next symbol before the other
polarization has offered the partner. A symbol lost by the polarization that arrives first leaves
the pairs one symbol apart, and the sync then gives up its lock within two frames and slips the later
polarization, counting one ``LOCK_LOSS``. Symbols offered while ``CTRL.enable`` is 0, while the core is in
reset, or while the memory test owns the datapath are ignored.

Egress stream
~~~~~~~~~~~~~

A beat is transferred at a ``clk_egr`` edge where ``egr_valid`` and ``egr_ready`` are both high.
Once ``egr_valid`` is high it stays high, with ``egr_data`` and the flags stable, until the beat is
taken, unless ``rst_egr_n`` asserts. A frame is one merged pair, the H half followed by the V half.
Each 64-bit word goes out as two beats with bits 31:0 first, so a frame has 2 x (H words + V words)
beats, from 128 at QPSK to 640 at 1024-QAM on both polarizations. ``egr_sof`` is high on the first
beat and ``egr_eof`` on the last.

A frame ended early by a core reset or a memory test is closed by one beat with ``egr_data`` 0 and
``egr_eof`` and ``egr_err`` high, after the beats already read from the FIFO. ``egr_err`` is never
high without ``egr_eof``. An egress reset drops ``egr_valid`` at once and sends no closing beat. The
packet switch must therefore treat ``rst_egr_n`` as the end of any open frame. The block sends one
beat per ``clk_egr`` cycle while ``egr_ready`` is high and a frame is available.

AXI4-Lite
~~~~~~~~~

The register slave holds one outstanding write and one outstanding read at most, and the two
channels are independent.

* Write address and data are taken together. ``axi_awready`` and ``axi_wready`` rise for one cycle,
  one cycle after both valids are high, when no write is in progress and no write response waits.
* The write response follows two cycles after the handshake for a register owned by ``clk_axi`` or an
  unmapped address, six cycles after it for a register owned by ``clk_core``, and for a ``CMD`` write
  only after the core has taken the command, typically seven cycles after it.
* ``axi_arready`` rises for one cycle, one cycle after ``axi_arvalid``, when no read is in progress and
  no read response waits. The read response follows six cycles after the handshake.
* ``axi_bready`` and ``axi_rready`` drive the enables of the response registers directly, so a
  response is held until the cycle in which its ready is high and is never repeated.

Unmapped addresses answer SLVERR, a write to them is ignored and a read returns 0. A write to a
read-only register answers OKAY and is ignored. A read of ``CMD`` returns 0.

An access to a register owned by ``clk_core`` answers SLVERR while the core is in reset. The block
sees the core reset through a flag that rises two ``clk_axi`` edges after ``rst_core_n`` falls, and
it checks the flag from the handshake until the response is formed. A core reset that asserts after
the handshake therefore turns the response into SLVERR, unless it asserts in the last two cycles
before a read response or the last three before a write response. Such a response is OKAY, and a
read then carries the value from before the reset.

Registers
---------

Offsets are byte addresses. Registers owned by ``clk_axi`` are reset by ``rst_axi_n`` and keep
their values through a core reset. The configuration registers (``CTRL``, ``SYNC_CFG``, ``UW_I``,
``UW_Q``) take their reset values on ``clk_axi`` edges while the synchronized reset is asserted and
on the edge after it, never asynchronously, so ``clk_axi`` must run during ``rst_axi_n``. Registers owned by ``clk_core`` are read through the synchronous
2:1 path, reset by ``rst_core_n`` and answer SLVERR while the core is in reset. Bits not listed read 0
and ignore writes.

.. list-table::
   :header-rows: 1
   :widths: 9 14 7 46 12 12

   * - offset
     - name
     - access
     - fields
     - reset
     - domain
   * - 0x000
     - ``ID``
     - RO
     - [31:0] block identity
     - 0x5846_0001
     - ``clk_axi``
   * - 0x004
     - ``CTRL``
     - RW
     - [0] ``enable``, accept symbols. [1] ``adapt``, canceller adaptation. [7:4] ``mu_shift``, LMS
       step shift 0 to 15.
     - 0x0000_0043
     - ``clk_axi``
   * - 0x008
     - ``SYNC_CFG``
     - RW
     - [6:0] ``acq_thr``, score threshold outside lock. [14:8] ``trk_thr``, threshold in lock.
       [19:16] ``miss_limit``, missed frames in a row that lose the lock.
     - 0x0004_303C
     - ``clk_axi``
   * - 0x00C
     - ``UW_I``
     - RW
     - [31:0] unique-word I bits, bit k for symbol k
     - 0x1E6A_2C47
     - ``clk_axi``
   * - 0x010
     - ``UW_Q``
     - RW
     - [31:0] unique-word Q bits, bit k for symbol k
     - 0xB38D_5F09
     - ``clk_axi``
   * - 0x020
     - ``STATUS``
     - RO
     - [0] ``locked``. [2:1] ``rot_h``, [4:3] ``rot_v``, rotation codes. [7:5] ``profile_h``,
       [10:8] ``profile_v``, current frame profiles (0 when the header failed). [11] ``mbist_busy``.
       [12] ``mbist_done``. [13] ``mbist_own``, the memory test holds the datapath.
     - 0
     - ``clk_core``
   * - 0x024
     - ``MERGE``
     - RO
     - [11:0] expected sequence. [12] expected sequence valid.
     - 0
     - ``clk_core``
   * - 0x030
     - ``CMD``
     - WO
     - Write 1 to act: [0] ``clear_counters``, [1] ``mbist_start``, [2] ``relock``, [3]
       ``coef_clear``. Needs ``axi_wstrb[0]``. Reads 0.
     - 0
     - ``clk_core``
   * - 0x034
     - ``MBIST``
     - RO
     - [0] done. [1] busy. [2] fail, any macro. [27:16] fail per macro: bank h0 to h3, v0 to v3,
       deframe buffer H, V, egress FIFO lo, hi.
     - 0
     - ``clk_core``
   * - 0x040
     - ``PAIR_DROP``
     - RO
     - [15:0] symbols dropped by the pairing
     - 0
     - ``clk_core``
   * - 0x044
     - ``HDR_ERR_H``
     - RO
     - [15:0] complete H headers that failed CRC or profile
     - 0
     - ``clk_core``
   * - 0x048
     - ``HDR_ERR_V``
     - RO
     - [15:0] same for V
     - 0
     - ``clk_core``
   * - 0x04C
     - ``SEQ_REJECT_H``
     - RO
     - [15:0] passing H headers whose sequence did not continue the history
     - 0
     - ``clk_core``
   * - 0x050
     - ``SEQ_REJECT_V``
     - RO
     - [15:0] same for V
     - 0
     - ``clk_core``
   * - 0x054
     - ``OVERFLOW_H``
     - RO
     - [15:0] H frames lost for lack of deframe buffer or marker room
     - 0
     - ``clk_core``
   * - 0x058
     - ``OVERFLOW_V``
     - RO
     - [15:0] same for V
     - 0
     - ``clk_core``
   * - 0x05C
     - ``LOCK_LOSS``
     - RO
     - [15:0] losses of lock by missed frames, by a polarization one pair off or by ``CMD.relock``
     - 0
     - ``clk_core``
   * - 0x060
     - ``FRAMES_OUT``
     - RO
     - [15:0] merged pairs whose last word was read for the egress FIFO
     - 0
     - ``clk_core``
   * - 0x064
     - ``DISCARD_H``
     - RO
     - [15:0] H halves discarded (older than expected, partner lost, flushed or aged)
     - 0
     - ``clk_core``
   * - 0x068
     - ``DISCARD_V``
     - RO
     - [15:0] same for V
     - 0
     - ``clk_core``
   * - 0x06C
     - ``SEQ_SKIP``
     - RO
     - [15:0] expected sequences given up without output, one per sequence
     - 0
     - ``clk_core``
   * - 0x070
     - ``EGR_DROP``
     - RO
     - [15:0] pairs cut short by an egress reset
     - 0
     - ``clk_core``
   * - 0x100 + 4k
     - ``COEF_H[k]``
     - RO
     - [13:0] real, [29:16] imaginary part of H tap k, 14-bit two's complement, k = 0 to 15
     - 0
     - ``clk_core``
   * - 0x180 + 4k
     - ``COEF_V[k]``
     - RO
     - same for V
     - 0
     - ``clk_core``

The counters are 16 bits, saturate at 0xFFFF, and are cleared by ``CMD.clear_counters`` and the core
reset. ``COEF_H[k]`` and ``COEF_V[k]`` for k of ``N_TAPS`` and above read 0 with OKAY. The real and
imaginary parts of a tap are sampled in the same core cycle. ``CTRL`` and ``SYNC_CFG`` take their
fields from the byte lanes that hold them. Thresholds above 64 never pass, and thresholds of 32 and
below let several rotations pass. Both should lie from 33 to 64.

Every other offset from 0x000 to 0xFFC is unmapped: 0x014 to 0x01C, 0x028, 0x02C, 0x038, 0x03C,
0x074 to 0x0FC, 0x140 to 0x17C and 0x1C0 to 0xFFC.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - requests
     - outcome
   * - AXI write and read of one register, taken in the same cycle
     - Both are taken. The read returns the value from before the write, and the write takes effect
       at the end of that cycle. The two responses are independent.
   * - AXI write, then a read of the same register in a later cycle
     - A register owned by ``clk_axi`` is read at the read handshake, so the read sees the write when
       its handshake follows the write handshake. A register owned by ``clk_core`` is sampled in the
       second cycle after the read handshake.
   * - ``CMD`` write, then a read of the registers it affects
     - The write response comes only after the core has taken the command, so a read whose handshake
       follows the write response sees its effect (counters cleared, lock lost, coefficients zero,
       memory test busy).
   * - ``CMD.clear_counters`` and a counted event in the same core cycle
     - The clear wins and the event is not counted.
   * - Several ``CMD`` bits in one write
     - All are taken in the same core cycle. A loss of lock by relock is counted in the next cycle,
       after the clear.
   * - ``CMD`` written while the core is in reset
     - SLVERR, and the command is not taken. When the core reset asserts while a ``CMD`` write is in
       flight the response is also SLVERR. The command may then have been taken before the reset,
       whose own effect covers it.
   * - Configuration register written while the core is in reset
     - OKAY, taken. The core uses the value once it leaves reset.
   * - Any access while ``rst_axi_n`` is asserted
     - Not accepted. The ready outputs are low.
   * - ``CMD`` and a write of ``CTRL`` or ``SYNC_CFG`` in flight when ``rst_axi_n`` asserts
     - No response. The configuration returns to its reset values and a command not yet taken by the
       core is lost whole, its bits together. No command is ever taken twice, in part or invented.
   * - ``CMD.mbist_start`` and a ``test_mbist_start`` edge together
     - Exactly one test runs. It is the register start when ``test_mbist_mode`` is 0 and the
       test-port start when it is 1. The other start is ignored, and the ``CMD`` write still answers
       OKAY.
   * - A memory-test start while a test runs
     - Ignored, not queued. The running test and its result are not disturbed.
   * - Memory test started from the register while traffic runs
     - The datapath is cleared at once and frames in flight are lost. An open egress frame is closed
       with ``egr_err``. The lock is lost without a count, the coefficients are cleared, and counters
       and configuration are kept. After the test the datapath starts again from its reset state.
   * - ``test_mbist_start`` edge while the core is in reset
     - Ignored and never replayed. The edge must come at least two ``clk_axi`` cycles after
       ``rst_core_n`` rises.
   * - Register-started memory test while ``rst_egr_n`` is asserted or ``clk_egr`` is stopped
     - The test waits for the egress port B clock switch and starts once the egress runs again.
       A test-port start does not wait.
   * - Reassembly bank read and write in one cycle
     - The write goes first and the read waits one cycle. Accesses to different banks go together.
   * - Loss of lock or a history-lost strobe while a pair is being read
     - The pair completes and is sent whole. All other held halves are discarded.
   * - ``egr_ready`` held low for about 61 frames while both polarizations deliver
     - Halves held past the age limit are discarded and counted. The pair being read completes and is
       sent whole once ``egr_ready`` rises.
   * - Egress reset while a merge is under way
     - The pair being read is dropped, counted in ``EGR_DROP`` and never sent, and the merge goes on
       with the next pair once the egress leaves reset. A pair whose last word was already read counts
       in ``FRAMES_OUT`` but is cleared from the FIFO all the same.
   * - Egress reset while a frame is being sent
     - ``egr_valid`` falls at once, no closing beat is sent and the rest of the frame is lost.
   * - Core reset while a frame is being sent
     - The beats already read from the FIFO are sent, then a closing beat with ``egr_err``.

Resets alone
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - reset
     - seen at the ports while asserted
     - first cycles after it ends
   * - ``rst_core_n``
     - Symbols ignored. An open egress frame is closed with ``egr_err`` and no further beat is sent.
       Core-owned registers answer SLVERR, configuration registers answer OKAY.
     - Symbols are taken from the first ``clk_core`` edge after the core registers leave reset, the
       fourth edge after ``rst_core_n`` rises (the fifth when the synchronizer resolves late).
       Core-owned registers answer SLVERR until the flag in ``clk_axi`` falls, four to five
       ``clk_axi`` edges after ``rst_core_n`` rises. All counters, ``STATUS``, ``MERGE`` and
       ``MBIST`` read 0.
   * - ``rst_axi_n``
     - AXI ready and valid outputs low, ``test_mbist_done`` and ``test_mbist_fail`` low. Symbols
       and the egress stream go on, with the configuration at its reset values.
     - An access presented in the first cycle is held off and taken once the synchronized reset has
       released (the second or third ``clk_axi`` edge) and the ready has risen one cycle later. It is
       not lost. Configuration registers read their reset values.
   * - ``rst_egr_n``
     - ``egr_valid`` and the flags low, ``egr_ready`` ignored. Symbols and registers go on, and the
       merge starts no pair.
     - ``egr_valid`` stays low until a merged pair is available, at the earliest four ``clk_egr``
       cycles after the synchronized reset releases. The first beat after an egress reset carries
       ``egr_sof``.
