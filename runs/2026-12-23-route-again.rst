.. ============================================================================
.. 2026-12-23-route-again.rst   Partition's detailed route again, scratch top routed
.. ============================================================================

============================================================================================
Run record: the partition's detailed route from global route again, and a scratch top routed
============================================================================================

1 Runs
======

All runs of 2026-12-23 from 15:18 UTC, on the machine of
``2026-12-23-rebuild.rst`` (15 cores, 47 GB), whose build folders were
still there. The partition's detailed route of that record had been
stopped with its session in the router's fifth pass (33 markers), so it
had written no database.

* ``make part-eco FLOW_THREADS=14 DETAIL_ROUTE_THREADS=14`` in the run
  clone at ``20c6aa9``, moved to ``26f7cd4`` during the route (that commit
  changes the repair stage only, which had not started). The stamps of
  every stage up to global route held their hashes, so the stage started
  from the global-route database of ``2026-12-23-rebuild.rst`` (scripts of
  ``f4c324c``) at 15:25 UTC. The route ended by itself with no marker at
  21:04 UTC (section 2); the repair stage that make then started was
  stopped at once, since it could not end inside this session.
* ``make top-synth`` in the run clone, beside the router: passed.
* The scratch top of ``2026-12-23-rebuild.rst`` (views written from the
  partition's clock-tree database, ``PART_VIEW_DB=8_clock_tree.odb``, and
  the wide trunk rule of ``a15ad16``): a detailed route at 2 threads
  beside the partition's router was stopped after 26 minutes in its first
  pass, since the two held 42 of the 47 GB and the partition's second pass
  ran slower; then, once the partition's router used under two cores,
  ``make top-eco PART_VIEW_DB=8_clock_tree.odb FLOW_THREADS=12
  DETAIL_ROUTE_THREADS=12`` from global route (section 3).

No ``.ci/run`` ran in this session before this record: the commits since
the clean-clone CI run of ``a15ad16`` change the repair stage's scripts
and documents, and CI's steps run neither.

2 The partition's detailed route
================================

The router's passes at 14 threads, against the same database routed at
12 threads in ``2026-12-23-rebuild.rst`` (whose first passes shared the
machine with the scratch top and CI)::

   pass  markers  elapsed   cpu       markers at 12 threads
   1     27,385   41:28     8:58:25   27,385
   2      3,228   1:05:28   14:04:12   3,228
   3      1,844   48:06     9:51:29    1,844
   4        100   29:08     5:11:56      100
   5         22   1:16:29   1:44:53   (33 at 90%, stopped after 80 min)
   6         14   20:00     0:31:15
   7          0   (about 40 minutes)
   whole route: 5:40:30 elapsed, 52:31:28 cpu, peak memory 35.2 GB

   detailed route markers: 0

So the first four passes gave the same markers at both thread counts.
The first four took 3 hours 4 minutes, against 1 hour 10 minutes for the
first four passes of the partition of ``2026-12-23-signoff-base.rst`` on
the machine before at 12 threads (27,785 / 3,053 / 1,793 / 84 markers):
this machine's passes took about 2.6 times as long with two more threads. The fifth pass
took 76 minutes on 1.4 cores on average (CPU time over elapsed time),
from 100 markers to 22: once few markers are left, a few routing windows
hold the pass and the other cores wait. On the machine before, the five
passes after the fourth took about 15 minutes together. The markers of
the fourth pass, by class and layer::

   Viol/Layer          M2     M3     V3     M4     V4     M5
   CutSpcTbl            0      0      2      0      2      0
   EOL                  2      0      0      1      0      0
   Metal Spacing       12     15      0     14      0      1
   Short               13      3      0     13      0      1
   eolKeepOut          12      3      0      6      0      0

Where those windows lie was not found: the router writes its marker
report only at its end (``-drc_report_iter_step`` would write it after
each pass, and was not set).

3 Scratch top: wide trunks routed, and the trim routed
======================================================

The detailed route of the scratch top with the trunk rule of ``a15ad16``
(0.12 um on M4 and M5, 0.16 um on M6 and M7) ended by itself with no
marker in 34 minutes 54 seconds at 12 threads, beside the partition's
router's last passes (peak 14.3 GB)::

   markers by pass: 3,946, 520, 142, 5, 0
   pass 1: Rect Only 213 on M4 (none after the second pass)

The repair stage then read the routed, extracted top (on these
tree-stage views)::

   before  SS setup    12.2 hold    -1.2  FF setup   157.9 hold   -41.9
   Trunks of link_clk: u_part0/link_clk 426.0, u_part1/link_clk 438.2, u_part2/link_clk 437.4, u_part3/link_clk 463.9; latest 463.9 ps, partition insertion 262.9 ps, top registers 659.3 ps, offset 67.4 ps
   Trunks of ring_clk: u_part0/ring_clk 334.6, u_part1/ring_clk 342.4, u_part2/ring_clk 325.9, u_part3/ring_clk 349.7; latest 349.7 ps, partition insertion 68.5 ps, top registers 412.0 ps, offset 6.3 ps
   ECO trunk trim: 7 buffers
   ECO trunk trim: 9 nets to route

At global route on the same views the wide trunks had come out at 462.8
to 471.6 ps at SS (``2026-12-23-rebuild.rst``, section 4). Routed and
extracted, they are 426.0 to 463.9 ps: 25 to 45 ps faster, and spread by
37.9 ps, with ``u_part3`` the latest, so the balance made at global route
does not hold once the wide wires are laid. Whether the global route's
parasitic estimate takes the rule's width was not checked. The repair
stage's trim on the routed extraction is what balances them here. The trim's own route (the
route of ``26f7cd4``, with its rerun on DRT-1231) of 9 nets started a
pass over the whole die, and the kernel stopped it at 14.6 GB at about
20:04 UTC, 6 minutes in, when the partition's router went back to all its
threads and 33 GB in its seventh pass (the scratch top ran with an out-of-
memory score that makes it the first to go). So the trim was not routed,
and the repairs after it did not run.

4 Not run
=========

The partition's repair stage, its views, the top on them, the whole
sign-off runs of both levels, the layout checks, flat timing, scan shift,
the four-state check and the hand-off views did not run again; every
sign-off figure of the README is still that of ``make signoff-base`` at
``f3a6dbd``.
