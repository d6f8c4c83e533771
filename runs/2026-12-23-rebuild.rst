.. ============================================================================
.. 2026-12-23-rebuild.rst   Partition rebuilt from synthesis, top trunk study
.. ============================================================================

=======================================================================================
Run record: the partition rebuilt from synthesis on a new machine, and the top's trunks
=======================================================================================

1 Runs
======

The machine of this record (15 cores, 47 GB) started with no build
folder, so nothing of ``runs/2026-12-23-repair-balance.rst`` could be
reused. All runs of 2026-12-23 from 08:30 UTC:

* ``.ci/run`` on a clean clone of ``b750405``, beside the partition's
  flow: passed in 30 minutes (08:32 to 09:02).
* ``make part-eco FLOW_THREADS=8 DETAIL_ROUTE_THREADS=12`` in a fresh clone
  of ``b750405``. The clone moved to ``f4c324c`` while global placement
  ran; the two commits differ in no input of synthesis, floorplan, grid,
  scan or placement, so every stage from the clock tree on ran with the
  scripts of ``f4c324c`` (its stamps hold their hashes). The stage was
  still in detailed routing when this record was written (section 3).
* The top from its floorplan to global route, at 3 threads in a scratch
  build folder, on views written from this partition's clock tree
  database (``PART_VIEW_DB=8_clock_tree.odb``): once as committed, once
  with the trunk pitch at 50 um (section 4). A detailed route of the
  first was stopped after 15 minutes, at 11.4 GB beside the partition's
  router at 34 GB, to keep the machine's 47 GB. Then the tree and global
  route again with a wide wire rule on the trunks, twice (section 4).

2 Fixes taken into this rebuild
===============================

Three faults that the README had listed as known weaknesses, each left so
until the partition would be placed again, are fixed, since this rebuild
placed it again:

* ``b750405``: the hold touch-up passed its margin to ``find_timing_paths``
  in seconds, which reads it in the SDC's unit (ps, through
  ``time_ui_sta``); it found only outright misses.
* ``5e0fed2``: the clock-tree and global-route stages read their
  constraints before their parasitics were estimated, so each port
  budget's reference register was chosen on clock arrivals without wires.
  They now read them after, as the repair stage does since ``617afa0``.
* ``f4c324c``: the top's repair stage legalises, routes and extracts its
  trunk trim before the repairs (``flow/tulcea_rdu/eco_clock.tcl``). At
  ``f3a6dbd`` it repaired hold on the pads' placement estimates, read FF
  hold -3.9 ps before the trim and -14.8 ps on its own extraction after
  routing, and sign-off found -13.86 ps. This has not run yet.

3 The partition
===============

Clock tree and global route (``reports/8_clock_tree.rpt`` and
``reports/9_global_route.rpt``), against the rebuild of 2026-12-22
(``2026-12-22-part-routed.rst``, section 2)::

   8_clock_tree   SS setup WNS  -9.3 ps  TNS -139.1 ps   FF hold WNS -18.9 ps  TNS -468.5 ps
   9_global_route SS setup WNS  +0.5 ps  TNS    0.0 ps   FF hold WNS -12.4 ps  TNS -293.0 ps
   global route overflow markers: 0

=============================== ===================== =====================
Figure                          2026-12-22            This run
=============================== ===================== =====================
SS setup / FF hold at the tree  -8.1 / -21.6 ps       -9.3 / -18.9 ps
SS setup / FF hold at global    0.0 / -11.4 ps        +0.5 / -12.4 ps
route
FF hold TNS at global route     -60.5 ps              -293.0 ps
Overflow                        0                     0
=============================== ===================== =====================

Hold repair at global route started from -37.6 ps (TNS -2,412 ps) at
``u_tracker/fill_skid[0][1]`` and stopped at -19.0 ps with RSZ-0064. The
hold touch-up, now with its margin in ps, planned::

   Hold touch-up: 266 endpoints within 8 ps at FF, 97 delay cells, 169 left
   Hold touch-up: 210 endpoints within 8 ps at FF, 11 delay cells, 199 left
   Hold touch-up: 199 endpoints within 8 ps at FF, 0 delay cells, 199 left

The 199 left are endpoints whose setup at SS cannot take the smallest
delay cell. The TNS at global route is larger than on 2026-12-22 while
the worst slack is within 1 ps; the repair stage repairs hold again on the
routed extraction. Why hold repair inserted so little here was not
examined.

The detailed router's first pass left 27,385 markers (27,178 on
2026-12-22) and took about 45 minutes, the scratch top's flow running
beside it; its second pass took 65 minutes with the router alone (26
minutes on the machine of 2026-12-22) and left 3,228 markers (3,492 then),
at up to 34 GB; the third left 1,844 (1,944 then). The passes on this
machine took about 2.5 times as long, so the route, the repair stage after
it and the runs that follow did not end inside this session's six hours.

4 The top's trunks across corners
=================================

On the scratch top at global route, built as committed, the trunk trim
balanced the ``link_clk`` trunks at SS, but at FF they spread by 26.6 ps,
with ``u_part3`` the latest (midway arrivals in ps, from a probe session
with the global route redone)::

   top link_clk register mean SS 769.2 FF 469.9
   u_part0/link_clk SS 507.7 FF 301.6
   u_part1/link_clk SS 494.5 FF 307.0
   u_part2/link_clk SS 493.3 FF 315.8
   u_part3/link_clk SS 496.6 FF 328.2

Each 100 um stage of the trunk to ``u_part3`` takes 57.5 ps at SS and 44.3
ps at FF, about 29 ps of it wire, which does not change with the corner;
each stage of the register tree's delay chain takes 24.0 and 12.9 ps. The
nearer trunks reach the same SS latency with pad buffers, which scale like
the register tree. With the views' mean register insertion (262.9 ps at
SS, 162.4 ps at FF), ``u_part3``'s registers are clocked 9.7 ps before the
top's at SS and 20.7 ps after them at FF (``u_part0``'s 1.4 ps after and
5.9 ps before), and its fill
inputs have almost no window left between setup at SS and hold at FF::

   into u_part0 fill_*  SS setup  54.4 u_part0/fill_line[35] | FF hold 18.2 u_part0/fill_valid
   into u_part1 fill_*  SS setup  41.5 u_part1/fill_line[28] | FF hold 12.3 u_part1/fill_valid
   into u_part2 fill_*  SS setup   3.9 u_part2/fill_line[13] | FF hold  1.0 u_part2/fill_valid
   into u_part3 fill_*  SS setup   0.7 u_part3/fill_line[41] | FF hold  1.4 u_part3/fill_kind

These are the inputs at which sign-off found FF hold -13.86 ps at
``f3a6dbd`` (``fill3_kind``); here the stage's repairs had left both sides
just positive on global-route parasitics. A trunk pitch of 50 um, which
makes each stage less wire, was tried to global route: it raised every
latency (top registers 849.2 ps at SS, 510.4 at FF), the FF spread of the
trunks fell only to 20.6 ps, and the fill windows closed further::

   into u_part0 fill_*  SS setup  42.7 | FF hold  8.5
   into u_part3 fill_*  SS setup  -0.5 | FF hold -2.1
   SS setup WNS -8.3 hold WNS -21.0;  FF hold WNS -25.3

so it was dropped and the pitch stays at 100 um.

Wider trunk wires were then tried. M4 and M5 allow only 0.024 um or 0.12
um and wider (their width tables), M6 and M7 0.032 or 0.16 um. A
non-default rule of 0.12 um on M4 and M5 and 0.16 um on M6 and M7, put on
the trunk nets of the global-routed scratch top in a probe session, moved
the trunk to ``u_part3`` from 496.6 to 396.6 ps at SS and from 328.2 to
234.0 ps at FF, so the global-route estimate reads the rule. In the flow
(``flow/tulcea_rdu/clock_tree.tcl``, rule ``partition_trunk``) the first
run put it on the trim's pad nets too, and the stage's second global route
stopped::

   [ERROR GRT-0229] Vertical edge usage exceeds the maximum allowed. (172, 5) usage=65446 limit=3400

With the rule on the trunks' own segments only, the scratch top went
through the tree and global route with no overflow::

   SS  setup WNS      0.0 ps  TNS        0.0 ps  hold WNS     15.9 ps  TNS        0.0 ps
   FF  setup WNS    150.1 ps  TNS        0.0 ps  hold WNS     -7.2 ps  TNS       -7.2 ps

   top link_clk register mean SS 721.5 FF 440.6
   u_part0/link_clk SS 462.8 FF 268.8
   u_part1/link_clk SS 467.0 FF 272.5
   u_part2/link_clk SS 466.3 FF 272.6
   u_part3/link_clk SS 471.6 FF 276.5

=============================== ================= ================= =================
Fill inputs, SS setup / FF hold Minimum width     Pitch 50 um       Wide trunk rule
=============================== ================= ================= =================
``u_part0``                     54.4 / 18.2       42.7 / 8.5        63.1 / 24.8
``u_part1``                     41.5 / 12.3       16.3 / -4.3       66.9 / 20.9
``u_part2``                     3.9 / 1.0         1.7 / -2.4        14.7 / 21.2
``u_part3``                     0.7 / 1.4         -0.5 / -2.1       6.0 / 28.3
Trunk spread at FF              26.6 ps           20.6 ps           7.7 ps
=============================== ================= ================= =================

The trunks now spread by 7.7 ps at FF where they spread by 9 ps at SS,
and the top's registers come 48 ps earlier at SS, which shortens the
latency that the derates act on. The rule is taken into the flow
(``flow/tulcea_rdu/clock_tree.tcl``). It was judged at global route only:
no detailed route of wide trunk wires has run, on the scratch top or
elsewhere, since the scratch top's router needs 11 GB beside the
partition's 34 GB.

5 Not run
=========

The partition's detailed route had not ended, so its repair stage, its
views, the top on them, both whole sign-off runs, the layout checks, flat
timing, scan shift, the four-state check and the hand-off views did not
run in this session; the figures of the README and ``signoff/pending``
still come from ``make signoff-base`` at ``f3a6dbd``. The top's new repair
stage (``f4c324c``) and any detailed route of the wide trunk wires have not
run.
