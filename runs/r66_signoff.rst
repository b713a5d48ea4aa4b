r66: sign-off of the reset_axi bench check
==========================================

Run r66 is commit ``794cf53`` built from an empty build folder with ``make signoff THREADS=8``
(``make finish``, then ``signoff run signoff/octans_xpf.toml`` with every mode and corner, then
the project's own checks). Its RTL and flow are those of r65; its bench adds to the run
``reset_axi`` a check of every AXI output at its reset value while ``rst_axi_n`` is asserted,
after a write and a read of an unmapped address that answer SLVERR, and its sign-off configuration
adds the planted fault ``tests/faults/bench_lost_bresp_reset.patch`` (the write response code left
without its reset), which the bench run ``reset_axi`` must catch.

The sign-off command gave SIGNOFF PASS with 31 checks passed. Its ``record`` check passed 19 of
19: every recorded figure of r65 came out again (setup +0.027 ns, hold +0.033 ns, 56.71 mW,
875,227 um2 of cells, 43,283 cells after synthesis). The mutant check gave 26 of 30 over all
modules and 19 of 20 in control logic, as for r65. The new check ran at each level: ``bench`` (``run/test=reset_axi`` on the RTL) and ``gatesim``
(``synth/test=reset_axi`` and ``final/test=reset_axi``, each from seed1, seed2, seed3 and ones)
passed. Every project check of ``make signoff`` passed (scan shift through all eight chains, the
four-state simulation, the slip runs, utilization 55.53%, supply taps, the grid check, the enable
timing at every clock gate and the reset values read back); the log ends ``make signoff: every step
passed``.

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 12 s
    PASS  placement    3 of 3 items passed, 24 s
    PASS  structure    7 of 7 items passed, 46 s
    PASS  antenna      1 of 1 items passed, 85 s
    PASS  crossings    12 of 12 items passed, 160 s
    PASS  grid         7 of 7 items passed, 174 s
    PASS  equiv        6 of 6 items passed, 174 s
    PASS  bench        17 of 17 items passed, 234 s
    PASS  parasitics   3 of 3 items passed, 276 s
    PASS  electrical   28 of 28 items passed, 277 s
    PASS  corners      15 of 15 items passed, 282 s
    PASS  slack        57 of 57 items passed, 305 s
    PASS  clocks       33 of 33 items passed, 536 s
    PASS  exceptions   3 of 3 items passed, 536 s
    PASS  constrained  26 of 26 items passed, 537 s
    PASS  sdc          31 of 31 items passed, 551 s
    PASS  coverage     3 of 3 items passed, 565 s
    PASS  power        5 of 5 items passed, 650 s
    PASS  routing      6 of 6 items passed, 650 s
    PASS  macros       15 of 15 items passed, 741 s
    PASS  gatesim      24 of 24 items passed, 778 s
    PASS  ir           2 of 2 items passed, 948 s
    PASS  lvs          12 of 12 items passed, 1066 s
    PASS  mutants      2 of 2 items passed, 1254 s
    PASS  rtl          6 of 6 items passed, 1693 s
    PASS  drc          3 of 3 items passed, 2781 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       2 of 2 items passed, 78 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS octans_xpf: 31 passed; not applicable: frozen, rebuilt, levels

The ``faults`` items, as the sign-off command's report gives them::

    fourstate_lost_reset    pass  the command exited with 1 and printed 'fourstate: 0 passed, 1 failed'
    bench_lost_bresp_reset  pass  caught by bench:run/test=reset_axi: BENCH FAIL (1 errors), after:
                                  416.5 ns ERROR reset_axi: AXI outputs during reset 0 0 0 10 0 0
                                  00000000 00, expected 0 0 0 00 0 0 00000000 00

The outputs are printed in the order awready, wready, bvalid, bresp, arready, rvalid, rdata, rresp.
Release 1.3 stays commit ``cd8ebd0``; ``make release`` was not run on r66, nor ``make views``.
