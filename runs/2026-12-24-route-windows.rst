.. ============================================================================
.. 2026-12-24-route-windows.rst   Partition rebuilt, router's late windows found
.. ============================================================================

==================================================================================
Run record: the partition rebuilt to its whole run, and the router's late windows
==================================================================================

1 Runs
======

The machine of this record (15 cores, 47 GB, AMD EPYC) started with no
build folder. All runs from 2026-12-23 21:47 UTC to 2026-12-24 03:05 UTC.

* ``make part-global-route FLOW_THREADS=14`` at ``434a561`` (the flow of
  ``4de6882``, which writes a marker report after every router pass), then
  ``make part-final FLOW_THREADS=14 DETAIL_ROUTE_THREADS=14``.
* ``make top-synth`` beside it: passed.
* The steps ``base-part-run``, ``base-part-views`` and ``base-xcheck`` of
  the sign-off schedule (``SIGNOFF_RECORD=--record FLOW_THREADS=4
  SIGNOFF_JOBS=4``), whose timeline names commit ``434a561``. The top's
  flow and whole run, the layout check, scan shift, flat timing and the
  hand-off views did not run (section 6).
* Placement trials in a second clone with its own build folder, at 1 to 5
  threads beside the runs above (section 5). Their settings are in
  ``2026-12-24-placement-trial.patch``.

The route's wrapper shell was stopped by a mistaken ``pkill`` at 23:39,
while the router itself ran on and wrote its database at 00:09; make took
the stage as failed, and ``make part-final`` was started again at 00:30
from that database (its stamp held). So the schedule lost 21 minutes, and
no result changed.

2 Synthesis to global route
===========================

Synthesis to global route took 39 minutes at 14 threads (global placement
12 minutes, clock tree 4.5, global route 17.6). The following table gives
the figures against the rebuild of ``2026-12-23-rebuild.rst``.

=============================== ======================== ========================
Figure                          2026-12-23 (``f4c324c``) This run (``434a561``)
=============================== ======================== ========================
SS setup at global route        +0.5 ps                  +0.2 ps
FF hold at global route         -12.4 ps                 -15.7 ps, TNS -197.3 ps
Overflow                        0                        0
=============================== ======================== ========================

3 Detailed route and the windows that hold it
=============================================

The router ended by itself with no marker after five passes, in 1 hour 41
minutes at 14 threads (14 h 38 min of CPU), peak 34.6 GB.

=========== ========= ========== ======================
Pass        Markers   Elapsed    CPU
=========== ========= ========== ======================
1           27,632    16:12      3:31:47
2           3,310     22:37      4:52:36
3           2,048     17:36      3:31:12
4           73        11:04      1:59:18
5           0         33:53      0:43:07 (1.3 cores)
=========== ========= ========== ======================

The fifth pass, with 73 markers to clear, took longer than the fourth and
ran on 1.3 cores on average (load average 2.0 for 30 minutes). The marker
reports of each pass (``scripts/marker_map.py``, 10 um windows) put the
markers in one place. After the second pass the six busiest windows lie in
x 60 to 90 um, y 100 to 140 um (131, 102, 99, 94, 87 and 81 markers), and
after the fourth pass 51 of the 73 markers lie in x 70 to 80 um, y 110 to
140 um::

   windows of 2 um with most markers (lower left x, y in um):
      72.0    134.0      12
      72.0    132.0       8
      78.0    124.0       5
      72.0    138.0       5

That window is the middle of the core port unit ``u_core_out``, at 58% of
cell area after global route against about 52% elsewhere. Most of its
late markers are on clock nets: the gated clocks of the per-core queues'
entries (``g_queue[N].g_entry[M].entry_clk``), their tree nets
(``clknet_0_...``, ``clknet_1_...``) and shorts of signal nets to VDD and
VSS beside the M5 straps at x = 71.5, 71.7 and 77.1 um::

   Short net:clknet_0_u_core_out\/g_queue\[11\].g_entry\[4\].entry_clk
         net:clknet_1_1__leaf_u_core_out\/g_queue\[11\].g_entry\[0\].entry_clk 72.54 132.955
   Lef58EolKeepOut net:clknet_0_u_core_out\/g_queue\[9\].g_entry\[4\].entry_clk 72.929 138.624
   Short net:u_core_out/_00769_ net:VSS 71.528 131.231

The window holds 37 of the partition's 164 clock gates and 106 clock-tree
buffers (81 of them BUFx12). The 128 entry gates of ``u_core_out`` sit
within 3.8 um of their own flip-flops on average, and each gates 19
flip-flops, for which the tree builder put a root buffer and two leaf
buffers (``-root_buf BUFx12``, sink clustering). So the queues' entries,
their gates and 384 tree buffers, mostly the widest buffer, are packed in
one band of the core, and their clock nets (M4 to M6) come down to the
cells' pins there. ``runs/images/rdu_part_clock_cluster.png`` shows the
window (x 50 to 100 um, y 80 to 160 um) with the cells that drive a clock
net lit (``scripts/clock_cells_image.tcl``).

A density of the global route's guides per window and layer, against the
layer's tracks (a scratch script, not committed), finds the same place:
0.67 over M2 to M6 at (70, 120) um, with M3 at 0.87, against a median of
0.33.

Global placement's log shows why placement did not spread that window. The
padding of one site on each side brings the cells to 67.9% of the free
core, over the 0.60 that is asked, so the placer raises its density to
0.68 and has no white space left. Its routability mode then inflated 23.6
um2 (0.16%), reported a weighted congestion of 1.1336 and ended with
``could not reach target``.

4 Repair stage and the whole run
================================

The repair stage on the routed database changed 252 nets and routed them
again with no marker in 64.4 minutes at 14 threads (1,671, 1,001, 955, 18,
7 and 7 markers, then 0; peak 38.9 GB)::

   before  SS setup    -7.7 hold    13.4  FF setup   117.3 hold   -10.4
   after   SS setup    -3.0 hold    19.1  FF setup   117.8 hold    -6.9

The partition's whole run (``base-part-run``, 43 minutes at ``-j 4``) is
SIGNOFF FAIL::

   SIGNOFF FAIL rdu_part (not signed off): 25 passed; failed: clocks; open:
   slack, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

The following table compares it with the whole run of ``f3a6dbd``.

=============================== ============================= =============================
Check                           ``f3a6dbd`` (2026-12-23)      This run (``434a561``)
=============================== ============================= =============================
SS setup                        -5.57 ps, 12 endpoints        -1.80 ps, 2 endpoints
                                (fill inputs)                 (``core_ready`` to
                                                              ``u_core_out/core_data[18]``)
FF hold                         -8.03 ps, 14 endpoints        -6.05 ps, 19 endpoints, 46.3 ps
                                (``beat_grant[1]``)           in all (``wbn_id[0]`` to
                                                              ``u_tracker/notice_head[50]``)
Slew over 0.32 ns               15 pins at SS, 24 at FF       none at SS and TT; 10 at FF,
                                                              0.3248 ns (``u_part_in``)
Clock slew at TT (60 ps)        49.22 ps, passes              **68.54 ps**, one pin
                                                              (``u_core_out/beat_second``)
IR drop                         0.39% / 0.41%                 0.39% / 0.41%
Routing, DRC, LVS, mutants      pass                          pass (mutants 90%, control 95%)
=============================== ============================= =============================

The clock pin over the limit is the one that the repair stage's clock
hook already read at 76.8 ps at SS before and after its repairs. The hook
split one other leaf net (``g_queue[13].g_entry[3]``) and left this one;
why was not examined. The four-state check
(``base-xcheck``) passed and the partition's views were written.

5 Placement trials
==================

Each trial starts from this run's databases and is judged at global
route, by the guide density of section 3, and where the machine allowed by
the router's passes.

================================== ================= =========================
Trial                              Placer congestion Guide density, hot window
================================== ================= =========================
This run (padding 1, density 0.60) 1.1336            0.67 at (70, 120)
B: no placer padding, density 0.62 1.1363            not run
C: clock cells padded 3 sites on   1.1336            0.67 at (70, 120)
each side from the tree on
D: C with a partial blockage of    1.1357            0.56 at (70, 120), peak
20% over x 60 to 90, y 90 to 150                     0.68 at (90, 120)
um in the placer
================================== ================= =========================

Trial B shows that white space alone does not help: the routability mode
still inflated only 0.19% and its congestion was no lower, so it was
stopped before the tree. Trial C padded 2,236 clock cells after the tree
and left the guides where they were. Trial D brought the window's cell
area from 51.9% to 43.6% after placement, with SS setup +0.5 ps and FF
hold -22.7 ps (TNS -329.7 ps) at global route, but the guides' peak moved
to the blockage's east edge at the same value. Its detailed route at 12
threads (beside the partition's whole run at first) left 27,520 markers
after the first pass (18:57), against 27,632, and 3,169 after the second
(27:48), against 3,310. Its second pass's busiest windows lie at x 90 to
100 um, at the blockage's east edge (125, 114 and 99 markers at y 110,
120 and 130 um), where the first route had them at x 70 to 80 um. So the
blockage moved the dense window without thinning it, and the padded
clock cells did not lower the markers there. The route was stopped in its
third pass, since the answer was in.

The finding that stands is the cause: the entry gates' trees. A tree of a
root and two BUFx12 leaves for 19 flip-flops, 128 times in one band, is
what a smaller buffer list for those gated nets, or a gate that drives
its entry directly, would take away. That is the next trial, judged by the
router's fourth and fifth passes in this window.

6 Not run
=========

The top's flow on these views, its whole run, the layout check, scan
shift, flat timing and the hand-off views did not run in this session,
since the machine went to trial D's route once the partition's run had
started. The top's figures in the README are still those of
``f3a6dbd``. Trial D's route was stopped in its third pass, and a trial
of the tree builder's buffers for the gated entry nets was not run.
No ``.ci/run`` ran in this session; the lock and design checks of the
partition's configuration passed on the committed pending list.
