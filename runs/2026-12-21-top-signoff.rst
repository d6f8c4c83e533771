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

3 Whole sign-off run of top B
=============================

``signoff run signoff/tulcea_rdu.toml --out build/signoff/tulcea_rdu -j 4
--record`` ran on top B (its final database, the GDS with the routed
partition's GDS inside, and the routed partition's views), beside the
partition's whole run. After 87 minutes it had reported every check but
DRC, whose deck had done 105 of 278 windows; the run had not ended when
this record was written, so the levels, goals and record steps and the
verdict line are not in it:

.. code-block:: text

   FAIL  slack        29 of 42 items passed
         setup/func/SS -0.092808 ns, fill0_valid to u_part0/fill_valid; 43 of 8563 endpoints, 1.385 ns in all
         hold/func/SS -0.0624 ns, TT -0.056194 ns, FF -0.057338 ns: u_part0/credit_out[0] to u_decode/credits[0][0]; 123, 302 and 385 endpoints
         output_hold/func/SS -0.016995 ns, TT -0.02338 ns, FF -0.03103 ns: u_part0/core_data[154] to core0_data[154]; 830, 727 and 836 of 1164 endpoints
         (shift mode: the same)
   FAIL  ir           drop/VDD 9.1316 % (at most 2), 63.9 mV at u_ingress/g_bank[2].u_sram/u_macro; drop/VSS 9.254 %, 64.8 mV
   FAIL  crossings    535 crossings with no [[crossing]] entry
   FAIL  gatesim      0 of 22 items: every test fails in its first cycle (the bench's reset at time zero, as in the partition's record)
   PASS  lock, size, design, bench, coverage, mutants, structure, equiv, rtl, placement, grid, routing, lvs, power, parasitics, corners, clocks, electrical, sdc, constrained, exceptions, macros

Routing, LVS (with the partition traced to its pins), clocks and
electrical pass. Setup misses at the partitions' pass-through inputs and
hold misses on the partitions' outputs (credit lanes into the decoder and
the core data ports) both follow from the balance: this top's registers
were balanced to a partition insertion 101 ps longer than the routed
partition's, so the partitions' registers are clocked about 100 ps ahead
of the top's. The drop of 9.1% comes from the bump feed on M9: the
register files of the ingress buffer sit between bump columns 86.4 um
apart.

4 Flat timing and layout checks
===============================

``make flat-timing FLAT_MODES=func`` read both whole runs' final netlists
and extracted parasitics (the partition's four times, by
``read_spef -path``), one session a corner:

.. code-block:: text

   Flat timing of tulcea_rdu, func mode, SS (ps)
   Corner    Unannotated    Tie cells      No load
   SS                  0           16         4826
   Corner    Setup WNS      Setup TNS   Hold WNS       Hold TNS
   SS            -85.1       -21287.4      -51.7       -13863.8
   Hop                        SS setup    SS hold
   decode > part 0               287.5      107.1
   part 0 > part 1               312.8      138.8
   part 1 > part 2               328.3      120.4
   part 2 > part 3               291.9      156.1
   credit part 0 > decode        401.1       33.7
   credit part 1 > part 0        507.2      121.3
   credit part 2 > part 1        488.8      136.7
   credit part 3 > part 2        524.6      100.7
   FLAT TIMING FAIL (func)
     SS setup violated, worst -85.1 ps, total -21287.4 ps
     SS hold violated, worst -51.7 ps, total -13863.8 ps

   Flat timing of tulcea_rdu, func mode, FF (ps)
   Corner    Unannotated    Tie cells      No load
   FF                  0           16         4826
   Corner    Setup WNS      Setup TNS   Hold WNS       Hold TNS
   FF             97.7            0.0      -36.4       -11666.3
   Hop                        FF setup    FF hold
   decode > part 0               589.8       49.4
   part 0 > part 1               614.0       54.5
   part 1 > part 2               624.0       40.3
   part 2 > part 3               593.7       68.4
   credit part 0 > decode        665.7        2.9
   credit part 1 > part 0        711.2       63.9
   credit part 2 > part 1        697.0       73.9
   credit part 3 > part 2        725.1       43.7
   FLAT TIMING FAIL (func)
     FF hold violated, worst -36.4 ps, total -11666.3 ps

The worst setup path at SS is ``fill0_valid`` into partition 0's tracker
(-85.1 ps) and the worst hold path at FF is ``link_flit[502]`` into the
link input register (-36.4 ps). Every R9 hop meets setup and hold at both
corners; the credit lane from partition 0 to the decoder has the least
room, +2.9 ps of hold at FF. Flat timing sees the credit lanes meet hold
where the top's run through the partition's views (section 3) saw them
miss by 57 to 62 ps: the views' output arcs and the flat netlist do not
agree on that lane, and flat timing is the one that traces the
partition's own registers. Shift mode was not run.

``make check-layout`` on both final databases (TT, extracted, the
partition's clock arrivals carried into the top):

.. code-block:: text

   check_layout: rdu_part from build/flow/rdu_part/final.odb
   PASS utilization: synthesized netlist 12647.9 um2 fills 48.97 % of the 25828.0 um2 core, target 49.0 % (48.60 to 49.00 %)
   PASS outline: die 133.380 x 200.070 um is 2:3
   PASS outline: core 131.220 x 196.830 um is 2:3
   PASS channels: 16 channels, widest 8.65 um, limit 12.0 um
   PASS vt: SLVT 8.1 % of 81772 cells (LVT 74943, SLVT 6664, RVT 165), limit 25 %
   PASS pins: 1714 ports on their edges, layers and places of the port plan
   PASS tree: link_clk enters its tree through 2 buffers
   PASS tree: ring_clk enters its tree through 1 buffers
   PASS skew: link_clk registers behind 1539 ports lie within 11.2 ps of the mean 139.0 ps (scan_out[4]), limit 30 ps
   PASS skew: ring_clk registers behind 156 ports lie within 0.2 ps of the mean 42.8 ps (ring_fwd_out_addr[1]), limit 30 ps
   PASS slew: 16 macro clock pins, worst 41.4 ps at u_data_buf/g_sram[0].u_sram/u_macro/rclk, limit 60 ps
   check_layout: rdu_part PASS
   check_layout: tulcea_rdu from build/flow/tulcea_rdu/final.odb
   PASS channels: 20 channels, widest 11.03 um, limit 12.0 um
   PASS vt: SLVT 6.0 % of 14101 cells (LVT 13246, SLVT 853, RVT 2), limit 25 %
   PASS pins: 2257 ports on their edges, layers and places of the port plan
   PASS tree: link_clk enters its tree through 5 buffers
   PASS tree: ring_clk enters its tree through 5 buffers
   PASS skew: ring_clk registers behind 80 ports lie within 2.2 ps of the mean 276.1 ps (scan_in[7]), limit 30 ps
   FAIL skew: link_clk registers behind 2128 ports lie within 175.1 ps of the mean 509.5 ps (core3_data[141]), limit 30 ps
   PASS boundary: u_part0 to u_part1, data: worst skew 20.6 ps at u_part0/fwd_out[409] and u_part1/fwd_in[409], limit 30 ps
   FAIL boundary: top to u_part0, data: worst skew 111.6 ps at u_part0/fwd_in[324] and u_decode/bus_data[2][48]$_DFF_P_/QN, limit 30 ps
   FAIL boundary: u_part0 to u_part1, scan: worst skew 36.6 ps at u_part0/scan_out[3] and u_part1/scan_in[3], limit 30 ps
   PASS boundary: u_part1 to u_part2, data: worst skew 22.0 ps at u_part1/fwd_out[409] and u_part2/fwd_in[409], limit 30 ps
   FAIL boundary: u_part1 to u_part2, scan: worst skew 37.9 ps at u_part1/scan_out[3] and u_part2/scan_in[3], limit 30 ps
   PASS boundary: u_part2 to u_part3, data: worst skew 21.5 ps at u_part2/fwd_out[409] and u_part3/fwd_in[409], limit 30 ps
   FAIL boundary: u_part2 to u_part3, scan: worst skew 37.5 ps at u_part2/scan_out[3] and u_part3/scan_in[3], limit 30 ps
   FAIL boundary: top to u_part3, scan: worst skew 180.3 ps at u_part3/scan_out[4] and u_ingress/head_flit[290]$_DFF_P_/SI, limit 30 ps
   PASS slew: 24 macro clock pins, worst 41.5 ps at u_ingress/g_bank[0].u_sram/u_macro/rclk, limit 60 ps
   check_layout: tulcea_rdu FAIL in boundary, skew

``make scan-shift`` on the final databases (``SCAN_PART_DB`` and
``SCAN_TOP_DB`` set to them, ``SCAN_BUILD=build/scan_final``) shifted a
pattern through every chain of the partition (13,097 stages) and caught
its 4 planted faults; the top's 8 chains (54,838 stages through the four
copies of the partition) shifted clean (``scan-shift tulcea_rdu: PASS (8
of 8 runs passed)``) and its 4 planted faults were caught.

The top's configuration now lists its crossings; ``signoff run
signoff/tulcea_rdu.toml --only crossings --out
build/signoff/tulcea_rdu.xing`` gave ``PASS crossings 9 of 9 items
passed``, with the resets into the partitions listed as ``other`` (taken
on their reason; each partition's own crossings check judges its reset
synchronizers).
