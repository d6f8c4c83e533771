.. ============================================================================
.. 2026-12-22-eco-route.rst   Repair stage's detailed route on routed wires
.. ============================================================================

=====================================================
Run record: repair stage's detailed route, 2026-12-22
=====================================================

1 Runs
======

The repair stage (``make part-eco`` and ``make top-eco``) routed every net
of the top again instead of the 181 nets that it had unrouted (run record
of the frozen partition's route, section 6). The cause was looked for on the
stock ASAP7 gcd of the installed flow (430 cells, 441 nets), built with
ORFS to its routed database at 3 threads. A scratch session then ran the
stage's sequence on that database: read the routed database, extraction
and ``read_spef`` at SS and FF, ``global_route -start_incremental``, four
buffers by ``insert_buffer`` and hold repair at a 5 ps margin (one delay
cell), ``detailed_placement`` with unchanged cells locked,
``odb::dbWire_destroy`` on the 10 nets whose pins changed,
``global_route -end_incremental`` and ``detailed_route -or_seed 42`` at 3
threads. Each net's wire was compared before and after the route. The
project's partition and top flows were not run.

2 Cause
=======

On the unchanged sequence the router's first pass ended with thousands of
violations, reported untouched nets as open and crashed::

   [INFO DRT-0157] Number of guides:     3018
   [INFO DRT-0184] Done with 1477 vertical wires in 1 frboxes and 926 horizontal wires in 1 frboxes.
       Completing 50% with 1904 violations.
       Completing 100% with 5665 violations.
   Error: _021_ 2 pin not visited #guides = 6
   Error: _194_ 4 pin not visited #guides = 53
   Segmentation fault

None of the open nets was one of the 10 changed ones. The same session
with no change at all gave 5,699 violations and 49 open nets. The routed
database read alone and routed again gave 4 violations in the first pass. Leaving out one step at a time showed that only the
extraction made the difference. ``extract_parasitics`` puts every wire in
its own order and writes it back into the database. A DEF of the nets
written before and after it showed all 431 routed nets encoded anew, the
2,982 vias kept and every one of the router's 507 patch rectangles gone.
The detailed router reads these wires as broken, so the first pass meets
violations across the whole die, and no database comes out.

The other suspects were varied one at a time on the repaired stage. The
following table gives their effect on the route of the 10 changed nets.

=================================== ============ ======= ========== ==========
Variant                             First pass   Markers Untouched  Route time
                                                         nets moved
=================================== ============ ======= ========== ==========
Stage as repaired                   10           0       5          20.6 s
``set_routing_layers`` left out     10           0       5          20.1 s
Seed 7 in place of 42               10           0       5          19.8 s
One thread                          10           0       5          32.0 s
Guides of routed nets cleared       10           82      216        724.8 s
Database read without guides        10           82      216        737.2 s
``pin_access`` before the GRT       50           0       18         26.7 s
=================================== ============ ======= ========== ==========

Layers, seed and thread count change nothing. The guides that
``-end_incremental`` leaves on untouched nets must stay: without them the
router moved 216 of those nets and ran all 64 passes. ``pin_access`` ahead
of the incremental global route unrouted 22 more nets than the change did.
The incremental global route dropped no wire of its own (10 nets without
wires before the route, the 10 changed ones). A routed database with fill
cells stopped ``detailed_placement`` (``DPL-0036``), but the project's
routed databases get their fill only in the final stage. The router's help
lists no incremental or ECO option, and the installed flow documentation
describes none.

3 Fix
=====

The stage now keeps a copy of each routed wire before the extraction and
puts it back once the SPEF is written. Timing still reads the extraction
through ``read_spef``, so the repair sees the same parasitics (on the gcd
the SPEF differed only in its date, and the worst slacks stayed at -785.6
ps setup and -11.6 ps hold). The second extraction, for the stage's
report, runs after the database is written.

4 Figures
=========

The following table gives the scratch session's detailed route on the gcd
before and after the fix, with the stock flow's own route of the design for
comparison. The time after the fix spread from 20.6 to 24.2 s between
runs.

=============================== ============== ============== ==============
Figure (3 threads)              Stock route    Before fix     After fix
=============================== ============== ============== ==============
Nets routed again               431            10             10
Untouched nets moved            --             47+ open       5
First pass violations           63             5,665          10
Passes                          4              crash in 1st   4
Markers at the end              0              no database    0
Detailed route time             27 s           5 s to crash   24.2 s
=============================== ============== ============== ==============

The 5 untouched nets that moved (the clock among them) are those that a
route of the unchanged database also moves, around the 4 violations that
the router finds on reading its own wires back. Each pass still visits the
whole die, so the route takes about as long as a full route would on a
design of this size, as the sign-off command's closing notes ("ECOs") say
of every plain detailed route.

The stage itself was then run on the same database, before and after the
fix, from a scratch copy of the flow folder that gave the gcd its own
layers, its RVT views, a 1.4 ns clock and a 62 ps hold uncertainty for
the repair (``eco_constraints.tcl``), so that hold repair had work.
Before the fix the stage died in the router's first pass with exit code
139::

       Completing 100% with 5335 violations.
   Error: checkConnectivity break, net _021_
   Objs not visited:
   frPathSeg: begin (4617 6129 ) end ( 4617 6255 ) layerNum 6

The following table gives the figures of the stage's own report.

=============================== ================== ==================
Figure (3 threads)              Before fix         After fix
=============================== ================== ==================
Hold cells inserted             12                 12
Nets routed again               24                 24
First pass violations           5,335              24
Passes                          crash in 1st       4
Markers at the end              no database        0
Detailed route time             8 s to crash       0.5 min
FF hold before / after          -6.6 ps / --       -6.6 / +8.4 ps
=============================== ================== ==================

5 Not checked
=============

The repaired stage was not run on the top or the partition, so the top's
route time, markers and slack after the 181 nets, and whether ``DRT-1231``
still stops the router there, are unknown. The copies hold every wire of
the level for a moment, which the top's memory budget was not measured
against. No test was added, since the check needs a routed database that
CI does not build.
