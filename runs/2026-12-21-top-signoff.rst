.. ============================================================================
.. 2026-12-21-top-signoff.rst   Top rebuilt on the routed partition's views
.. ============================================================================

=====================================================================
Run record: top on the routed partition's views, and its sign-off run
=====================================================================

1 Changes before the run
========================

Both changes were tried first on a scratch copy of the top's tree-stage
database of the previous rebuild (partition views from the partition's
clock-tree stage), through the global-route stage alone, at commit
``80e7925``.

1.1 Trunk trim at global route
------------------------------

The tree stage balances the partition clock trunks and the top's register
tree on placement parasitics. At global route they had moved apart. The
global-route stage (``flow/tulcea_rdu/global_route.tcl``) now measures
them again on global-route parasitics, pads each trunk to the latest, and
trims the register tree, or all trunks, so that the top's mean register
arrival equals the trunk latency plus the partition's SS insertion delay.
On the scratch copy:

.. code-block:: text

   Trunks of link_clk: u_part0/link_clk 529.6, u_part1/link_clk 538.6, u_part2/link_clk 548.9, u_part3/link_clk 563.2; latest 563.2 ps, partition insertion 327.5 ps, top registers 821.1 ps, offset 69.6 ps
   Trunks of ring_clk: u_part0/ring_clk 412.8, u_part1/ring_clk 400.6, u_part2/ring_clk 418.1, u_part3/ring_clk 435.7; latest 435.7 ps, partition insertion 71.6 ps, top registers 459.8 ps, offset 47.5 ps
   Trunk trim: 11 buffers
   Trunks of link_clk: u_part0/link_clk 557.4, u_part1/link_clk 564.1, u_part2/link_clk 576.0, u_part3/link_clk 564.9; latest 576.0 ps, partition insertion 327.5 ps, top registers 891.9 ps, offset 11.6 ps
   Trunks of ring_clk: u_part0/ring_clk 439.2, u_part1/ring_clk 427.2, u_part2/ring_clk 444.1, u_part3/ring_clk 435.4; latest 444.1 ps, partition insertion 71.6 ps, top registers 507.1 ps, offset 8.5 ps

Two first attempts failed and shaped the script. Trimming in rounds inside
incremental routing gave figures that moved by up to 50 ps between rounds
with no change behind them, so the trim is worked out once from one
measurement. After cells were added to a design with global-route
parasitics, the next resizing command stopped with
``[ERROR EST-0104] inconsistent parasitics state``, whether the new nets
were routed incrementally or the design was routed again in full; a probe
showed that estimating parasitics from placement once, before estimating
them from global routing again, clears it.

The trim did not help the core ready inputs: their setup at SS went from
-107.0 ps to -154.4 ps. The cause is on-chip variation, not balance. The
port delay counts from the reference register of the top's tree, whose
arrival is derated late (952.7 ps at SS), and the partition pin's arrival
is derated early; a port path gets no reconvergence credit, so the 5%
derates on both clock paths cost about 75 ps, and every picosecond that
the trim adds to both latencies costs another 0.1 ps. The same holds for
every port of the top and for every path across the level boundary.

1.2 Hold touch-up
-----------------

Hold repair left the link input registers up to 30.4 ps short at FF
(``RSZ-0064``) while their setup at SS had 67 to 74 ps. They are clocked
from the register tree, 60 to 90 ps after the reference register of the
input delay, which sits on a clock-gated branch. The new touch-up
(``flow/common/hold_touchup.tcl``, called by the top's global-route stage)
puts one HB delay cell ahead of each such data pin: the smallest whose FF
delay covers the miss, or the largest that setup at SS still holds (2.3
times its FF delay, with 5 ps to spare). On the scratch copy it placed 456
cells in its first round and none in its second:

.. code-block:: text

   Hold touch-up: 493 endpoints within 8 ps at FF, 456 delay cells, 37 left
   Hold touch-up: 388 endpoints within 8 ps at FF, 0 delay cells, 388 left
   SS: setup -154.4 tns -3128.7 hold 10.7 tns 0.0
   FF: setup 89.8 tns 0.0 hold -9.6 tns -1127.3

Hold at FF rose from -30.4 ps to -9.6 ps and hold at SS from -25.9 ps to
+10.7 ps. The rest is held by setup: the input ports carry the full
clock latency with its derates, as above.

2 Two tops on the routed partition
==================================

The partition's views from its routed database (its sign-off record) give
an insertion delay 101 ps shorter at SS than the views of its tree stage,
to which the routed top of the previous rebuild was balanced. Two tops
were therefore taken to GDS:

- Top B, the routed top of the previous rebuild (tree-stage views, commit
  ``40807d1``), streamed again with the routed partition's GDS
  (``make build/flow/tulcea_rdu/final.gds -o build/flow/tulcea_rdu/final.odb``
  and ``-o`` for the partition's final database and GDS). Its routing is
  unchanged; its timing is read through the new views. This is the top
  that had the whole sign-off run.
- Top A, rebuilt from synthesis on the new views with the trunk trim and
  the hold touch-up (``make top-final FLOW_BUILD=build/flowA`` with the
  partition linked in and ``-o`` on the partition's stamps, databases and
  views, so that its stages were not run again), detailed routing at 12
  threads. A first attempt of this build ran the partition's fill stage
  again through the link, because the stamps hold their file paths; it
  was stopped before it wrote anything but the fill log and the stamp,
  and the stamp was written again from the partition's own path.

Top A, stage by stage:

.. code-block:: text

   Clock link_clk round 1: trunks 530.5 ps, partition insertion 226.2 ps, top registers 737.2 ps, offset 19.6 ps, 0 stages
   8_clock_tree.rpt:   SS  setup WNS -0.4 ps  TNS -1.0 ps  hold WNS 11.7 ps   FF  setup WNS 152.3 ps  hold WNS -14.8 ps
   Trunks of link_clk: ... latest 555.4 ps, partition insertion 226.2 ps, top registers 707.0 ps, offset 74.6 ps
   Trunk trim: 11 buffers
   Trunks of link_clk: ... latest 569.9 ps, partition insertion 226.2 ps, top registers 776.9 ps, offset 19.2 ps
   Trunks of ring_clk: ... latest 441.7 ps, partition insertion 60.0 ps, top registers 483.4 ps, offset 18.3 ps
   Hold touch-up: 240 endpoints within 8 ps at FF, 240 delay cells, 0 left
   9_global_route.rpt: global route overflow markers: 0
                       SS  setup WNS -48.5 ps  TNS -638.6 ps  hold WNS 20.3 ps
                       FF  setup WNS 150.5 ps  TNS 0.0 ps     hold WNS  1.8 ps
   detailed route: 3,225 markers after the first pass, 338, 6, 0; 33 minutes at 12 threads, peak 11.5 GB
   final: 571,677 fillers, VDD and VSS connected; final.gds 214 MB

After the trim the global route was run again in full, and the parasitics
estimator then warned of missing routes to pins (``EST-0026``, over 1,000
times): the second ``global_route`` call kept the first routes, so nets
whose pins the trim's legalisation moved (by at most 1.5 um) kept routes
that miss those pins until the repair's incremental routing. The detailed
router closed them (0 markers), but the repair after the trim worked on
estimates with those gaps. Wrapping the trim in incremental routing, and
measuring after it ends, is the next change.

Top A was not judged by sign-off in this session. A probe of its final
database in OpenROAD (``extract_parasitics`` with the platform's rules,
``func.sdc`` with scan_en held at 0, both corners in one session) gave:

.. code-block:: text

   RESULT SS: setup -122.7 tns -7671.0 hold -63.0 tns -26865.8
   RESULT FF: setup  115.9 tns     0.0 hold -53.2 tns -28733.6
   worst setup SS: u_part3/fill_valid -122.7, u_part2/fill_valid -95.6, u_part3/wbn_valid -94.9, u_part3/core_ready -75.4
   worst hold FF:  core3_data[141] (output) -53.2, and the rest of core3_data
   worst hold, ring_clk, SS: u_part0/scan_in[7] -35.2

Extraction moved the boundary the other way from global route, where
hold was met at both corners: the partitions' registers now read later
than the top's at the fill, notice and core ready inputs, and earlier at
the core data outputs of partition 3. The pass-through ports, which carry
both levels' clock latencies with their derates and no common path, are
the open timing class of the top, in either top.
