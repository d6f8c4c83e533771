.. ============================================================================
.. 2026-12-21-part-signoff.rst   Partition routed, filled, streamed and signed
.. ============================================================================

====================================================================
Run record: partition to GDS and its whole sign-off run, 2026-12-21
====================================================================

1 Detailed route
================

The global route of the partition with M2, M3 and M4 to M6 reduced by
0.45, 0.30 and 0.20 (its routing record) was routed in detail with
``make part-route`` at 8 threads. The first pass took 65 minutes (peak
26.5 GB) and left 29,424 markers, against 34,226 at the stock reductions:

.. code-block:: text

       Completing 100% with 21808 violations.
       elapsed time = 01:04:35, memory = 24944.60 (MB).
   [INFO DRT-0199]   Number of violations = 29424.
   [INFO DRT-0195] Start 1st optimization iteration.
       Completing 10% with 29424 violations.
       elapsed time = 00:07:14, memory = 25918.40 (MB).

The second pass covered a tenth of the partition in 7 minutes, so the
passes to convergence would not have ended within the session. The run
was stopped there. The router now stops after its first pass
(``flow/rdu_part/detail_route.tcl``) and runs at 12 threads, a count of
its own (``DETAIL_ROUTE_THREADS``), so that the partition reaches fill, a
GDS and a whole sign-off run with its markers counted. The markers are a
routing miss of this run, not a result. The global-route stage's script
gained the top's hooks in the same commit series; the partition's global
route was not run again for it (``make ... -o
build/flow/rdu_part/stamps/9_global_route.sha``), since the partition has
neither hook and its stage does the same as before.

The run again, ``make part-route`` with the two passes at 12 threads,
took 1 hour 53 minutes (peak 31.3 GB): 44 minutes for the first pass, which
left the same 29,424 markers, and 69 minutes for the second, which left
5,387:

.. code-block:: text

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6
   CutSpcTbl            0      0      0      0     95      0     55      0      6      0
   EOL                  0    413      0     64      0     36      0      8      0      0
   Metal Spacing       65    111      0    821      0     76      0     12      0      1
   Recheck             11    314      0    203      0     23      0      1      0      0
   Short                0    214      8    149      0     41      0      3      0      0
   eolKeepOut           0   2232      0    231      0    158      0     36      0      0
   detailed route markers: 5387

Wire lengths were 108.5 mm on M2, 248.4 mm on M3, 162.1 mm on M4,
90.9 mm on M5 and 51.5 mm on M6 (661.4 mm in all, 940,360 vias). The
end-of-line keep-outs on M2 at the cells' pins stay the largest class, as
in the first attempt; 415 shorts remain (214 on M2, 149 on M3).

2 Fill, GDS and views
=====================

``make part-final part-views`` (same ``-o`` flags, and ``-o`` for the
detailed-route stamp, whose settings file changed only in its comment
after the run) filled the routed database with 394,889 fillers, found the
VDD shapes connected, streamed ``final.gds`` (149 MB, the register files
as black boxes) and wrote the LEF and one Liberty view per corner, each
corner in a session of its own, from ``final.odb``. The views' clock
insertion delays differ from those that the top was balanced to before:

============ ==================== ==================
Pin, corner  Views of tree stage  Views of final.odb
============ ==================== ==================
link_clk, SS 327.5 ps             226.2 ps
link_clk, FF --                   131.0 ps
ring_clk, SS 71.6 ps              60.0 ps
ring_clk, FF --                   35.5 ps
============ ==================== ==================

The tree stage's estimate of the partition's own tree was 101 ps longer
at SS than the extracted, routed tree. A top balanced to the early views
therefore clocks its registers about 100 ps after the partitions'.
