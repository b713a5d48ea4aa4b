r62: the gated design with the tree of r58, routed
=================================================

Run r62 builds main from an empty build folder in a clean checkout to GDS with ``make finish`` (8
threads to the tree and global route, 12 after). It started on commit ``271cb5b`` (the tree and the
scan chains of ``runs/r58_tree.rst``). Flow changes went in while it ran, each a stage that
the run then did again from the stage before it, since every stage is redone when the content of
its inputs changes:

- ``759cb98``: global-route repair rounds repeat while setup is negative (up to three). The first
  pass of r62 stopped after one round at -0.347 ns, inside the route gate of -0.368 ns, and its
  detailed routing was stopped; the global-route stage ran again from the tree's database.
- ECO stage, in four passes on the routed database of r62:

  1. ``5d0d176`` and ``297ce72``: a worst slack may lose up to 10 ps on the same side of zero when
     no total or count of misses grows; a second round starts from an accepted first round that
     still misses; a macro output over its capacitance limit gets a buffer. The change took setup
     from -0.393 to -0.018 ns and the fast hold misses from 3 to 0, and was turned down because the
     unbuffered ``test_mode`` net had 14 pins over the slew limit after it against 6 before.
  2. ``8f30f80``: an input port whose net has a pin over the slew limit gets a buffer at the port.
     Setup -0.014 ns, slew 0 pins over: accepted, and stopped during its second round once the
     fanout of clock roots was seen (below).
  3. ``2d61288``: clock buffers and ports over the fanout limit of 8 split their loads. With 300 um
     between tree buffers the tree builder put no buffer at the short branches of small H-trees, so
     the roots of five gated nets drove 16 to 32 leaf buffers, which sign-off's electrical check
     counts on clocks too. Setup +0.025 ns with no endpoint missed, but hold got worse (slow -0.088
     ns on the cancellers' coefficient registers below the split roots, fast -0.038 ns at a deframer
     macro's inputs after the port's split), and the change was turned down.
  4. ``4335c59``: ports are left (``clk_core``'s loads beyond five are antenna diodes, which the
     limit leaves aside), and the data pins of the registers below a split root within 0.15 ns of
     the hold margin are listed for delay cells (130 pins). Setup -0.025 ns on 16 endpoints, fast
     hold clean, but the coefficient registers of ``u_xpic_h``, which the list had not reached,
     missed hold at the slow corner by 0.081 ns, as the added stage had moved them 0.2 ns later;
     turned down.
  5. ``8afd34c``: a clock buffer over the fanout limit is copied beside itself on its own input net
     instead, each copy driving up to eight of its loads, so that no stage is added. In a session on
     the routed database the split left the slow hold of ``u_xpic_h.coef_re`` at +0.02 ns (+0.03
     before).

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS slow (ns)
     - TNS slow (ns)
     - hold WNS (ns)
     - notes
   * - placement
     - -0.11
     - -0.67
     -
     - scan chains by clock gate
   * - clock tree, repaired
     - +0.001
     - 0
     - +0.039 slow, +0.041 fast
     - 235 hold delay cells; ``clk_core`` registers at a mean of 2.62 ns slow (r55: 843 and 3.40 ns)
   * - global route, before repair
     - -2.789
     - -59.154
     - -0.626 slow, -1.118 fast
     - overflow 0
   * - global route, repair rounds 1, 2, 3
     - -0.347, -0.105, -0.164
     - -3.675, -0.242, -0.376
     - +0.039 fast after rounds 2 and 3
     - overflow 0 in each
   * - global route, with diodes and fill
     - -0.185
     - -0.409
     - +0.115 slow, -0.009 fast
     - 891,667 um\ :sup:`2` of cells, 56.57% (r55 at this point: 950,767 um\ :sup:`2` after routing)
   * - detailed route, extracted (one corner a session)
     - -0.393
     - -12.702
     - -0.015 fast
     - 0 DRC markers, 0 antenna violations; 93 setup endpoints missed, in the cancellers' MAC
       adders and the reassembly read select
