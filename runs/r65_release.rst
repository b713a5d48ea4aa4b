r65: release run (release 1.3)
==============================

Release 1.3 of ``octans_xpf`` is commit ``cd8ebd0``: the RTL of ``3ff7c83`` and the flow of
``36d3378``, with the figures of r65's ``make signoff SIGNOFF_ARGS=--record`` recorded.
``signoff run signoff/octans_xpf.toml --release`` (``make release THREADS=12``) ran on r65's final
database at that commit and gave SIGNOFF PASS with 31 checks passed, ``record`` among them: every
figure matches the recorded one. Nothing is open and no pending list exists. The block is signed
off.

::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 11 s
    PASS  placement    3 of 3 items passed, 31 s
    PASS  structure    7 of 7 items passed, 38 s
    PASS  grid         7 of 7 items passed, 68 s
    PASS  antenna      1 of 1 items passed, 74 s
    PASS  bench        17 of 17 items passed, 106 s
    PASS  crossings    12 of 12 items passed, 115 s
    PASS  equiv        6 of 6 items passed, 159 s
    PASS  parasitics   3 of 3 items passed, 178 s
    PASS  electrical   28 of 28 items passed, 180 s
    PASS  corners      15 of 15 items passed, 188 s
    PASS  slack        57 of 57 items passed, 194 s
    PASS  coverage     3 of 3 items passed, 203 s
    PASS  macros       15 of 15 items passed, 267 s
    PASS  clocks       33 of 33 items passed, 320 s
    PASS  exceptions   3 of 3 items passed, 320 s
    PASS  constrained  26 of 26 items passed, 320 s
    PASS  sdc          31 of 31 items passed, 321 s
    PASS  routing      6 of 6 items passed, 463 s
    PASS  gatesim      24 of 24 items passed, 490 s
    PASS  power        5 of 5 items passed, 511 s
    PASS  ir           2 of 2 items passed, 667 s
    PASS  mutants      2 of 2 items passed, 707 s
    PASS  lvs          12 of 12 items passed, 711 s
    PASS  drc          3 of 3 items passed, 756 s
    PASS  rtl          6 of 6 items passed, 968 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       1 of 1 items passed, 10 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS octans_xpf: 31 passed; not applicable: frozen, rebuilt, levels

The slack, electrical and grid tables and the drop map of ``make release-tables`` were not written
for this release; the figures of the sign-off run that it repeats are in ``runs/r65_route.rst``.
