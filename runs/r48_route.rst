r48: closure pass with hand-balanced switched clocks, and the release run
=========================================================================

Run r48 builds the RTL of r47 with the flow of commit ``82efc3d`` (the port B clocks of the egress
macros balanced by hand at the slow corner, port B leading its read registers by 0.9 ns) from an
empty build to GDS (``make finish``, 8 threads to the tree and global route, 12 after), then
``make signoff THREADS=8 SIGNOFF_ARGS=--record`` and ``signoff run signoff/octans_xpf.toml
--release`` on the final database of commit ``f9ef696``.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS slow (ns)
     - TNS slow (ns)
     - hold WNS (ns)
     - notes
   * - placement, repaired
     - -0.04
     - -0.24
     -
     -
   * - clock tree, repaired
     - +0.032
     - 0
     - +0.029 slow, +0.038 fast
     - 117 hold cells; clk_core registers 2.576 ns, macros 1.734 ns, offset 0.843 ns (slow)
   * - global route, before repair
     - -4.509
     - -275.96
     - -1.089 fast
     - overflow 0
   * - global route, repair round 2
     - +0.001
     - 0
     - +0.046 fast, +0.062 slow
     - overflow 0
   * - detailed route, extracted
     - -0.108
     - -0.250
     - two-corner session, not a measure
     - 0 markers; 42 antenna nets, none after one diode round
   * - ECO stage
     - -0.108
     - -0.250
     -
     - 21 buffers in 19 nets, 5 scan input delay cells, 1,171 nets routed again; the detailed router
       stopped with DRT-0206 (checkConnectivity error); change rejected, routed database kept

Sign-off
--------

``make signoff`` (pending rows as set before the run)::

    FAIL  electrical   28 of 29 items passed
    OPEN  slack        52 of 57 items passed
    OPEN  clocks       30 of 33 items passed
    OPEN  mutants      1 of 2 items passed
    SIGNOFF FAIL octans_xpf (not signed off): 26 passed; failed: electrical; open: mutants, slack,
    clocks; not applicable: frozen, rebuilt, levels, record

The one failing item of ``electrical`` is its pending row: nothing failed under it ("nothing fails
under the pending row octans_xpf:electrical: remove the row"). The row was removed after this run;
no run has been made with the corrected file. Electrical figures at the slow corner: 0 slew, 0
capacitance (worst 55.59 fF at ``u_reasm.u_bank_v1.u_macro/A_DOUT[39]`` against 64 fF) and 0 fanout
pins over.

``signoff run --release`` on the same database: SIGNOFF FAIL, with electrical, slack, clocks,
mutants and record failed (the release bars allow nothing open), 26 checks passed.

Own checks of ``make signoff``: scan shift through all eight chains of the final netlist, four-state
simulation, slip, supply taps and the grid check (IR 0.60%/0.55% at 1.25 times, worst density 33.9%
of the LEF on Metal1) pass; utilization fails at 59.60%.

.. list-table::
   :header-rows: 1

   * - figure
     - r47
     - r48
   * - setup, slow
     - -0.206 ns, 9 endpoints
     - -0.108 ns, 4 endpoints (TNS -0.250 ns)
   * - hold
     - -1.021 ns slow, -0.315 ns fast (port B inputs of the egress macros)
     - -0.026 ns fast on 10 endpoints in ``u_xpic_h``; slow +0.180 ns; typical +0.067 ns
   * - recovery, slow
     - +0.149 ns
     - +0.148 ns
   * - capacitance pins over
     - 11
     - 0
   * - clock-pin slew, typical
     - 272.3 ps on 2 pins
     - 252.4 ps on 1 pin (``u_reasm.u_bank_h3.rdata[26]``)
   * - workload power; IR drop
     - 77.3 mW; 0.48%/0.46%
     - 76.69 mW; 0.47%/0.44%
   * - utilization
     - 59.62%
     - 59.60%

Findings and open items
-----------------------

Hand-balancing the switched port B clocks at one corner (design review C-6) removed the port B hold
misses of r47: the one-corner check ``scripts/switched_clock_hold.tcl`` on the route stage's SPEF
reads +0.179 ns slow and +0.020 ns fast, and sign-off +0.180 ns slow. The new fast-corner hold miss
(-0.026 ns, 10 endpoints inside the H canceller) is a plain clk_core path; the route stage's hold
figures come from a session of two corners and did not show it. The ECO stage, which was to repair
it and the 4 setup endpoints, stopped in the router for the second time in two runs (DRT-0352 on
r47, DRT-0206 on r48). The ECO log of r48 was overwritten by a stage rerun that a dating fault of the
make rule started and that was stopped; the rule now dates the stage's output (commit ``f9ef696``).
The cause of DRT-0206 has not been read; the likely one, diodes placed after the incremental global
route on nets whose old wires were kept, is not checked.
