r43: the misses by unit and net
===============================

The setup and recovery misses of r43 (flow of commit 311841b, SIGNOFF OPEN) were sorted by start
unit, end unit and check, on sign-off's own layout and slow-corner SPEF, in the ``func`` and ``bist``
modes. For each group the worst path's largest net is given with its extracted capacitance and its
routed length from the final DEF. ``shift`` met setup.

::

    MISS_ODB=build/signoff/octans_xpf/layout/final.odb \
    MISS_SPEF=build/signoff/octans_xpf/parasitics/slow_1p08V_125C.spef \
    MISS_MODE=func MISS_OUT=build/misses_func.txt openroad -no_init -exit scripts/miss_table.tcl
    (the same for bist)
    python3 scripts/miss_table.py build/flow/final.def func=build/misses_func.txt bist=build/misses_bist.txt

.. list-table::
   :header-rows: 1

   * - check
     - start unit
     - end unit
     - endpoints
     - worst slack (ns)
     - largest net on worst path
     - driver
     - cap (fF)
     - routed (um)
   * - setup
     - u_mbist
     - u_mbist
     - 11 bist, 11 func
     - -2.727
     - ``net5974``
     - ``sg13g2_buf_2``
     - 596
     - 2603
   * - setup
     - u_reasm
     - u_reasm
     - 83 bist, 83 func
     - -2.144
     - ``df_h_ready``
     - ``sg13g2_sdfrbpq_1``
     - 430
     - 1647
   * - setup
     - u_xpic_v
     - u_slicer_v
     - 34 bist, 34 func
     - -2.111
     - ``u_slicer_v.y_pos[0]``
     - ``sg13g2_sdfrbpq_2``
     - 399
     - 1855
   * - setup
     - u_mbist
     - u_deframe_h
     - 1 bist, 1 func
     - -2.027
     - ``net8645``
     - ``sg13g2_buf_1``
     - 520
     - 2262
   * - setup
     - u_mbist
     - u_egress
     - 4 bist, 4 func
     - -1.845
     - ``net8645``
     - ``sg13g2_buf_1``
     - 520
     - 2262
   * - setup
     - u_mbist
     - u_reasm
     - 15 bist, 15 func
     - -1.785
     - ``net8645``
     - ``sg13g2_buf_1``
     - 520
     - 2262
   * - setup
     - u_xpic_h
     - u_slicer_h
     - 8 bist, 8 func
     - -1.688
     - ``u_slicer_h.y_pos[0]``
     - ``sg13g2_sdfrbpq_2``
     - 364
     - 1862
   * - recovery
     - u_reset_core
     - u_xpic_h
     - 87 bist, 87 func
     - -0.970
     - ``net5910``
     - ``sg13g2_buf_1``
     - 392
     - 1858
   * - recovery
     - u_reset_core
     - u_deframe_h
     - 12 bist, 12 func
     - -0.740
     - ``net5910``
     - ``sg13g2_buf_1``
     - 392
     - 1858
   * - recovery
     - u_reset_core
     - u_reasm
     - 24 bist, 24 func
     - -0.681
     - ``core_reset_n``
     - ``sg13g2_nand2_2``
     - 324
     - 1201
   * - setup
     - u_xpic_h
     - u_xpic_h
     - 21 bist, 21 func
     - -0.600
     - ``_24475_``
     - ``sg13g2_xor2_1``
     - 131
     - 534
   * - setup
     - u_xpic_v
     - u_xpic_v
     - 33 bist, 33 func
     - -0.441
     - ``net7589``
     - ``sg13g2_buf_1``
     - 208
     - 917
   * - setup
     - u_regs
     - u_xpic_v
     - 1 bist, 1 func
     - -0.350
     - ``net6835``
     - ``sg13g2_buf_1``
     - 257
     - 966
   * - setup
     - u_regs
     - u_xpic_h
     - 4 bist, 4 func
     - -0.287
     - ``net6800``
     - ``sg13g2_buf_1``
     - 275
     - 944
   * - setup
     - u_egress
     - u_mbist
     - 1 func
     - -0.167
     - ``net19827``
     - ``sg13g2_dlygate4sd3_1``
     - 26
     - 73
   * - setup
     - u_slicer_h
     - u_deframe_h
     - 1 bist, 1 func
     - -0.164
     - ``_00033_``
     - ``sg13g2_a21oi_1``
     - 212
     - 1063
   * - setup
     - u_mbist
     - u_sync
     - 16 bist, 16 func
     - -0.161
     - ``net5222``
     - ``sg13g2_buf_1``
     - 394
     - 1821
   * - setup
     - u_mbist
     - u_input
     - 2 bist, 2 func
     - -0.040
     - ``net19704``
     - ``sg13g2_buf_8``
     - 225
     - 1232

bist recovery: 123 failing endpoints
bist setup: 234 failing endpoints
func recovery: 123 failing endpoints
func setup: 235 failing endpoints

Every group but one runs through a net of 200 to 600 fF and 0.9 to 2.6 mm behind a single-strength
cell or a register's own output. The worst group is the memory-test compare inside ``u_mbist`` (the
pattern pipe to the mismatch registers, through a 596 fF net of 2.6 mm). ``u_mbist`` also drives the
memory-test operation into the reassembly banks, the deframe buffer and the egress FIFO (the 520 fF
net ``net8645``, up to -2.027 ns), and the datapath clear into ``u_sync`` and ``u_input``. All
recovery misses start at the one core release register ``u_reset_core.released`` and run through a
chain of ``sg13g2_buf_1`` fanout buffers driving up to 392 fF each. Inside the reassembly, the
ready register ``df_h_ready`` drives 430 fF over 1.6 mm, and the slicer decision registers
``y_pos[0]`` drive about 400 fF over 1.86 mm into the cancellers.

Electrical misses at the slow corner, ``func``, by unit of the pin (sign-off's max_slew.rpt and
max_capacitance.rpt):

.. list-table::
   :header-rows: 1

   * - unit
     - slew pins over
     - capacitance pins over
   * - ``u_reasm`` (among them the memory-test pins of the banks)
     - 132
     - 33
   * - top-level repair buffers
     - 19
     - 13
   * - ``u_xpic_h``, ``u_xpic_v``
     - 31
     - 3
   * - ``u_regs``
     - 15
     - 15
   * - ``u_slicer_h``, ``u_slicer_v``
     - 9
     - 0
   * - ``u_mbist``
     - 8
     - 1
   * - ``u_deframe_h``, ``u_deframe_v``, ``u_egress``, ``u_input``
     - 6
     - 12

The eight register clock pins over 150 ps (typical) are the ``u_egress.a_din`` registers on
``clknet_7_90_0_clk_core_regs``, one ``sg13g2_buf_8`` leaf whose six sinks span 187 x 189 um across
the egress FIFO macro.

Fixes and the rows they remove
------------------------------

.. list-table::
   :header-rows: 1

   * - fix
     - rows
   * - distributed memory test (operation registered in each wrapper, local compare, one fail bit)
     - ``u_mbist`` to ``u_mbist``, ``u_reasm``, ``u_deframe_h``, ``u_egress``; the bank memory-test
       pin slews
   * - release tree of the core reset, one local release register per unit
     - every recovery row
   * - fitted wire model in every stage and the 1 mm wire limit in repair
     - ``u_reasm`` to ``u_reasm``, ``u_xpic_*`` to ``u_slicer_*``, ``u_regs`` to ``u_xpic_*``,
       ``u_mbist`` to ``u_sync`` and ``u_input``, the slew and capacitance pins outside the banks
   * - tree built round the macros, clock drivers upsized over 0.20 ns at the slow corner
     - the eight clock pins
