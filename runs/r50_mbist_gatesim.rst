r50: memory test on the final netlist
=====================================

The top bench's memory-test run (``+test=mbist``) was simulated on the final netlist of r50
(``build/flow/final.v``, flow of commit ``5001356``) with ``make mbist-gatesim``: Verilator, the
cells built from the kit's typical Liberty (as sign-off's gatesim builds them, since the kit's
Verilog cell models leave their timing-check nets undriven in Verilator and the bench does not
compile in Icarus), and the kit's behavioral models of the three macro types. ``clk_egr`` runs
throughout. The run starts the test once from the test port (``test_mbist_mode`` and
``test_mbist_start``) and then from the register in mid-traffic, and checks done and fail on all
twelve macros.

::

    mbist_gatesim: 8 x RM_IHPSG13_1P_256x64_c2_bm_bist in build/flow/final.v
    mbist_gatesim: 2 x RM_IHPSG13_1P_256x32_c2_bm_bist in build/flow/final.v
    mbist_gatesim: 2 x RM_IHPSG13_2P_256x32_c2_bm_bist in build/flow/final.v
      38288.6 ns mbist: port-started test done after 2565 clk_axi cycles
     330235.2 ns mbist: register-started test ran from slot 9 to slot 10, MBIST 00000001
    BENCH PASS
    mbist_gatesim: MBIST 00000001: done 1, busy 0, fail 0, macros failing none of 12
    mbist_gatesim: PASS on build/flow/final.v

Both entry paths finish with done and no fail bit on good macros. The netlist run has no timing, so it
shows the function of the distributed test and not its timing, which sign-off's ``bist`` mode covers
(met on r50: setup +0.096 ns slow, hold +0.046 ns fast). That a planted fault is caught is shown by
the unit bench (``tests/unit/mbist_tb.sv``, 12 planted faults of six kinds on one-port and two-port
macros), on the RTL only.
