r49: the ECO stage measured a corner a session
==============================================

Run r49 builds the RTL of r47 from an empty build to GDS with the flow of commit ``5e5d1d6``
(``make finish``, 8 threads to the tree and global route, 12 after), then ``make signoff THREADS=8
SIGNOFF_ARGS=--record``. Up to the routed database the flow is that of r48, and every stage repeated
r48's figures exactly. What changed is the ECO stage, which was rewritten on r49's routed database
in four trials.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS slow (ns)
     - TNS slow (ns)
     - hold WNS (ns)
     - notes
   * - clock tree, repaired
     - +0.032
     - 0
     - +0.029 slow, +0.038 fast
     - as r48
   * - global route, repair round 2
     - +0.001
     - 0
     - +0.046 fast, +0.062 slow
     - overflow 0
   * - detailed route, extracted
     - -0.108
     - -0.250
     - -0.026 fast (one-corner session)
     - 0 markers; 42 antenna nets, none after one diode round
   * - ECO stage (trial e4, accepted)
     - +0.094
     - 0
     - +0.046 fast, +0.190 slow
     - 7 weak drivers strengthened, 1 clock-pin buffer, 100 hold delay cells, 5 scan input delay
       cells; 218 nets routed again, 0 markers, 0 antennas

The ECO stage
-------------

The stage now times each corner in an OpenROAD session of its own before and after its change
(``flow/eco_measure.tcl``), makes the change in a session of both corners (``flow/eco.tcl``) and
keeps it only when no figure of the table is worse and one is better (``flow/eco_accept.tcl``).
Before the change, the one-corner sessions read what sign-off read on r48: setup -0.108 ns on 4
endpoints at the slow corner, hold -0.026 ns on 10 endpoints at the fast corner, one register clock
pin over 0.20 ns at the slow corner. The route stage's hold figures (-1.136 ns fast, in a session of two
corners that also times the switched port B clocks) did not single out the fast miss.

Hold endpoints under 0.05 ns at the fast corner are read from the fast session (the list held 100
endpoints; whether the listing stops at 100 was not checked, and the measure after the change finds
none under 0 ns). Each net of them gets an ``sg13g2_dlygate4sd1_1`` where its setup slack covers the
cell's slow delay with 0.15 ns to spare. The register clock pin over the limit
(``u_reasm.u_bank_h3.rdata[26]``, hung by the tree builder on a branch net 170 um from its
``sg13g2_buf_8``) gets an ``sg13g2_buf_2`` of its own. The diodes come after the detailed router, as
in the route stage; with diodes placed on the global routes the router had stopped with DRT-0206 on
r48, and it ran clean in all four trials here. ``insert_buffer`` crashed with signal 8 until a
``check_placement`` had set up the detailed placer's grid.

.. list-table:: ECO trials on r49's routed database (each figure from the one-corner sessions)
   :header-rows: 1

   * - trial
     - change
     - setup WNS / TNS slow (ns)
     - hold WNS fast (ns)
     - clock pins over
     - verdict
   * - before
     -
     - -0.108 / -0.250
     - -0.026
     - 1
     -
   * - e1
     - repair_design, setup repair with buffering, hold delay cells
     - -0.168 / -0.493
     - +0.046
     - 0
     - rejected
   * - e2
     - setup repair by sizing and pin swaps only
     - -0.089 / -0.188
     - +0.046
     - 0
     - accepted (commit ``2588f17``)
   * - e3
     - e2 with a setup margin of 0.15 ns
     - -0.090 / -0.252
     - +0.050
     - 0
     - rejected
   * - e4
     - e2 and weak drivers of long nets strengthened
     - +0.094 / 0
     - +0.046
     - 0
     - accepted (commit ``5e5d1d6``)

In e1, a buffer that ``repair_design`` put on a fanout net of the reassembly read select made the
worst path 0.06 ns slower. In e2 and e3 the repair's own timing read +0.003 and +0.097 ns where the
extraction afterwards read -0.089 and -0.090 ns: the nets that a change touches are timed on
global-route estimates, which read this path about 0.19 ns too well. The worst path had an
``sg13g2_nand2_2``, the kit's largest nand2, driving 0.26 pF over 952 um at 1.27 ns of slew, and the
``sg13g2_a22oi_1`` after it took 1.12 ns. e4 reads the slow paths under 0.05 ns before any change
and gives each driver on them that slews over 0.6 ns into a net longer than 300 um the next size,
or, at the largest size, an ``sg13g2_buf_8`` beside it: three buffers in ``u_slicer_h``, one in
``u_reasm`` and three nand2 upsizes in ``u_reasm``.

Sign-off
--------

``make signoff THREADS=8 SIGNOFF_ARGS=--record``::

    PASS  electrical   28 of 28 items passed
    PASS  slack        57 of 57 items passed
    PASS  clocks       33 of 33 items passed
    OPEN  mutants      1 of 2 items passed
    PASS  drc          3 of 3 items passed, 3028 s
    SIGNOFF OPEN octans_xpf (not signed off): 29 passed; open: mutants; not applicable: frozen,
    rebuilt, levels, record

``signoff run signoff/octans_xpf.toml --release`` on the same database gives SIGNOFF FAIL with 30
checks passed and ``mutants`` failed, since a release allows nothing open.

.. list-table::
   :header-rows: 1

   * - figure
     - r48
     - r49
   * - setup, slow
     - -0.108 ns, 4 endpoints
     - +0.094 ns (``u_reasm.read_bank_stage[2][0]`` to ``side_word[1][46]``)
   * - hold
     - -0.026 ns fast on 10 endpoints; +0.180 ns slow
     - +0.046 ns fast, +0.116 ns typical, +0.190 ns slow
   * - recovery, slow
     - +0.148 ns
     - +0.148 ns
   * - clock-pin slew, typical
     - 252.4 ps on 1 pin
     - within 150 ps (``clocks`` passes)
   * - workload power; IR drop at 1 times
     - 76.69 mW; 0.47%/0.44%
     - 76.72 mW; 0.47%/0.44%
   * - cells over the core less the macros
     - 59.60% (939,328 um2)
     - 59.70% (940,964 um2)

Own checks of ``make signoff``: scan shift through all eight chains of the final netlist, four-state
simulation, slip, supply taps and the grid check (IR 0.59% VDD and 0.55% VSS at 1.25 times, worst
density 34.0% of the LEF on Metal1) pass; utilization fails at 59.70%. The memory test on the final
netlist passes (``runs/r49_mbist_gatesim.rst``). Worst paths per mode and corner:
``runs/r49_paths.rst``.

Findings and open items
-----------------------

Every setup, hold, recovery, electrical and clock-pin miss of r43 is met on r49. What stays open is the
mutant check (25 of 30 over all modules against a bar of 26, ``runs/mutants.rst``), which also
fails the release run, and utilization (59.70% against 56 +-1%). The ECO stage's figures depend on
one-corner sessions after the change, because the repair's own estimate of the nets it touches
reads too well; its list of fast hold endpoints held exactly 100 entries, and whether that listing
stops at 100 was not checked. The correlation of the global-route estimate with the extraction was
measured on r49 after this record (``runs/r49_correlation.rst``).
