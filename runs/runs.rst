Runs
====

Each row is one run of the flow or of the sign-off command that decided something. Slack is setup
at the slow corner with 5% OCV, hold at the fast corner, in ns. Overflow is the global-route
estimate in overflowing tracks. Area is the standard-cell area in um2 (macros aside).

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area
     - record
   * - r01
     - c000a91
     - synthesis, N_TAPS 8
     -
     -
     -
     -
     -
     - 665,703
     - trial_synthesis.rst
   * - r02
     - c000a91
     - synthesis, N_TAPS 9
     -
     -
     -
     -
     -
     - 763,214
     - trial_synthesis.rst
   * - r03
     - c000a91
     - synthesis, N_TAPS 6
     -
     -
     -
     -
     -
     - 637,227
     - trial_synthesis.rst
   * - r04
     - c000a91
     - synthesis, N_TAPS 7
     -
     -
     -
     -
     -
     - 649,408
     - trial_synthesis.rst
   * - r05
     - ccd8f31
     - detailed placement, N_TAPS 6
     - +0.067
     - 0.000
     - not timed
     - 32,198
     - not routed
     - 832,371
     - r05_placement.rst
   * - r06
     - (earlier RTL)
     - clock tree, global route
     - -0.274
     - -5.10
     - +0.052 slow, +0.031 fast
     - 28,774
     - not routed
     -
     - r06_global_route.rst
