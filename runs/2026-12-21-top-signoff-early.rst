.. ============================================================================
.. 2026-12-21-top-signoff-early.rst   Sign-off groups on the routed top
.. ============================================================================

=================================================================
Run record: sign-off groups on the routed top, 2026-12-21
=================================================================

1 Run
=====

The top's final database from ``make top-route PART_VIEW_DB=8_clock_tree.odb``
and its final stage (commit ``40807d1``) was judged by

.. code-block:: text

   signoff run signoff/tulcea_rdu.toml --only slack,clocks,electrical,sdc,constrained,exceptions,placement,routing,grid,power,ir,antenna,macros,structure,parasitics,corners -j 8

in 7.5 minutes. The partition's views were those of its clock-tree stage,
so every figure is an estimate, and this is not the whole run that the
level needs: lock, design, bench, coverage, mutants, gate-level
simulation, size, equivalence, RTL, crossings, DRC, LVS and the rest were
left out, DRC and LVS because the partition has no GDS yet.

2 Result
========

The verdict was SIGNOFF FAIL: 12 groups passed, antenna had nothing to
judge (the kit has no antenna rules), and slack, power and IR drop failed.

.. code-block:: text

   FAIL  slack        35 of 42 items passed
         fail setup/func/SS: -0.085062 ns (at least 0), core0_ready to u_part0/core_ready; 34 of 8563 endpoints miss, by 1.476 ns in all
         fail hold/func/SS: -0.011677 ns (at least 0), link_flit[122] to u_link_rx/flit[122]$_DFF_P_/D; 102 of 8549 endpoints miss, by 0.5121 ns in all
         fail hold/func/TT: -0.016159 ns (at least 0), link_flit[122] to u_link_rx/flit[122]$_DFF_P_/D; 279 of 8549 endpoints miss, by 1.651 ns in all
         fail hold/func/FF: -0.021818 ns (at least 0), link_flit[502] to u_link_rx/flit[502]$_DFF_P_/D; 366 of 8549 endpoints miss, by 3.854 ns in all
         (shift mode: the same hold misses)
   ERROR power        run: macro rdu_part: there is no file build/flow/rdu_part/final.gds
   ERROR ir           run: macro rdu_part: there is no file build/flow/rdu_part/final.gds
   PASS  routing, grid, clocks, electrical, placement, parasitics, corners, macros, structure, sdc, constrained, exceptions

============================= =========== =========== ===========
Figure                        SS          TT          FF
============================= =========== =========== ===========
Setup slack, func (ns)        -0.085      +0.063      +0.130
Hold slack, func (ns)         -0.012      -0.016      -0.022
Setup slack, shift (ns)       +0.489      +0.607      +0.636
Mean link_clk arrival (ns)    0.772       0.575       0.465
============================= =========== =========== ===========

The command measured 0 router violations, a wire length of 155.0 mm
(M7 0.6 mm), a clock skew of 23.0 ps, a port-register skew of 13.9 ps and
a clock slew of 23.5 ps. Its port-register skew passes where the
project's layout check failed at 58.4 ps on the tree stage with
placement parasitics; the two are measured on different databases and
are not yet reconciled.

3 Cause and next step
=====================

The setup misses are the core ready inputs described in the top's routing
record. The hold misses are the link input registers, which the tree
clocks after the mean arrival that their input delay counts from; hold
repair stopped on them because their setup is close. The power and IR
checks need the partition's GDS. The next run takes the partition's
views from its routed database, rebalances the trunks on them, and runs
the whole sign-off.
