.. ============================================================================
.. 2026-12-21-top-route.rst   Top clock trunks and routing on early views
.. ============================================================================

==================================================================
Run record: top clock tree and routing on early views, 2026-12-21
==================================================================

1 Runs
======

The partition was still routing, so the top was built on partition views
written from the partition's clock-tree stage, with estimated wires. The
first runs used scratch copies of the view scripts and were taken to
global route; they decided the changes below. The run of record is
``make top-route PART_VIEW_DB=8_clock_tree.odb FLOW_THREADS=6`` from the
checkout. Every figure here rests on those early views and is an estimate.

2 Partition pin grid
====================

The first global route stopped at pin access::

   [ERROR DRT-0073] No access point for u_part0/core_data[0] (rdu_part).

The partitions sat at x = 54.756 um, 36 nm off the 0.048 um grid of M5
and M4, so every partition pin lay between the top's tracks. The
partitions now sit on the 0.432 um step that the floorplan intended for
them (a common multiple of the site and both pitches).

3 Clock trunks
==============

The tree builder clustered the four partition clock pins of each clock
on one buffer. Its estimate of that net was about 60 ps; with
global-route parasitics it took 476 ps to ``u_part3/link_clk``, because
the net runs around partitions that block M2 to M6. The top's registers,
delayed by the tree builder to meet the partitions' insertion delay at the
estimate, then missed hold into the partitions::

   Startpoint: fill3_valid (input port clocked by link_clk)
   Endpoint: u_part3 (rising edge-triggered flip-flop clocked by link_clk)
     476.7  977.8 ^ u_part3/link_clk (rdu_part)
               -678.3   slack (VIOLATED)

Raising the tree builder's macro clustering (one pin a cluster, a buffer
every 60 um) did not split the macro tree, and made the pins later still
(950 ps against 384 ps at the top's registers at SS).

The partition pins now come off before the tree is built. Each gets a
trunk from its clock port along the strip below the partitions and up the
channel west of its partition, with a BUFx12 every 60 um. The trunks of a
clock are padded to one latency, and then the top's register tree (or
else the trunks) is delayed until the top's registers and the partitions'
registers, at the trunk's latency plus the insertion delay in the
partition's SS view, are clocked together. Each pad is measured again and
topped up.

.. code-block:: text

   Clock link_clk round 0: trunks 566.3 ps, partition insertion 327.5 ps, top registers 241.6 ps, offset 652.2 ps, 21 stages
   Clock link_clk round 3: trunks 540.3 ps, partition insertion 327.5 ps, top registers 858.0 ps, offset 9.8 ps, 0 stages
   Clock ring_clk round 0: trunks 434.4 ps, partition insertion 71.6 ps, top registers 113.2 ps, offset 392.7 ps, 13 stages
   Clock ring_clk round 1: trunks 415.8 ps, partition insertion 71.6 ps, top registers 482.6 ps, offset 4.8 ps, 0 stages

At global route the trunks' latency was within 20 ps of the estimate they
were balanced on.

4 Scan-in paths
===============

The flow leaves ``scan_en`` free, so that shift paths get hold repair, and
so timed them at the 1 ns functional clock. The chains leave the last
partition for the top's registers across the die, and those paths missed
setup by up to 346 ps at the tree stage. The flow now gives the top's
scan-in pins the 10 ns shift period for setup, with hold at the launch
edge, which is how the shift mode times them at sign-off.

5 Result
========

The run of record repeated the scratch runs exactly at the tree stage and
at global route, which gave no overflow:

.. code-block:: text

   tree stage     SS  setup WNS    -97.3 ps  TNS    -2393.4 ps  hold WNS     -8.0 ps  TNS     -302.5 ps
                  FF  setup WNS    124.0 ps  TNS        0.0 ps  hold WNS    -19.4 ps  TNS    -1200.5 ps
   global route   SS  setup WNS   -107.0 ps  TNS    -2579.1 ps  hold WNS     -8.3 ps  TNS     -183.0 ps
                  FF  setup WNS    119.2 ps  TNS        0.0 ps  hold WNS    -21.1 ps  TNS    -3865.0 ps

The worst setup paths enter the partitions' ``core_ready`` pins. The port
delay counts from the mean arrival at the top's registers (880 ps at SS at
global route), the partition pin is clocked at 472 ps, and the view's
setup time at that pin is 193 ps; the partition meets its own 0.45 ns
budget on that input with no room for the top's input buffer or for the
top's registers being later than the partition's. The worst hold paths
are the link input registers, clocked 64 ps after the mean arrival that
their input delay counts from at FF; hold repair stops there because the
same paths are close in setup.

The layout target check (``scripts/check_layout.tcl``) on the tree-stage
database, at TT with placement parasitics, gives the spread behind this:

.. code-block:: text

   link_clk TT insertion at 2287 registers: 592.3 to 611.4 ps, mean 601.2 ps, skew 19.0 ps
   FAIL skew: link_clk registers behind 2128 ports lie within 58.4 ps of the mean 601.2 ps (scan_in[4]), limit 30 ps
   FAIL boundary: top to u_part0: worst skew 51.8 ps at u_part0/fwd_in[253] and u_decode/bus_data[1][115]$_DFF_P_/QN, limit 30 ps
   note: u_part0 link_clk pin at 362.7 ps, registers behind its pins at 542.8 to 576.8 ps, top registers at 601.2 ps on average
   note: u_part3 link_clk pin at 389.0 ps, registers behind its pins at 569.1 to 603.0 ps, top registers at 601.2 ps on average

The trunks were balanced at SS, in pads of 30 ps, so at TT they differ by
26 ps between the nearest and the farthest partition, and the partitions'
registers sit 0 to 60 ps ahead of the top's. Finer pads, and balancing
at each corner against the view of that corner, are the next step; the
core ready budget needs the same alignment and a partition that closes
its core inputs with the top's input buffer counted.

6 Detailed route and fill
=========================

Detailed routing of the top took 38 minutes on 6 threads (peak 9.9 GB),
with the partition's detailed route stopped to give it the machine. The
router's marker count fell from 3,263 after the first pass to 668, 332, 1
and 0. The final stage first stopped on ``DPL-0050`` (no fillers for
SLVTN), since only the LVT fillers were offered; with the fillers of all
three Vt libraries it placed 572,965 fillers and found both supply nets
connected. No GDS was written, because the top's GDS takes the
partition's, which does not exist yet.

7 Flat timing on global-route databases
=======================================

``scripts/flat_timing.tcl`` was run on both levels' global-route
databases (the top on early views, the partition at the stock layer
reductions), with parasitics estimated from the global route and written
as SPEF, not extracted from routed wires, so the figures show what fails
rather than sign-off slack:

============ ======== =========== ============ ========== ============
Mode         Corner   Setup WNS   Setup TNS    Hold WNS   Hold TNS
============ ======== =========== ============ ========== ============
func         SS       -204.5      -18,520.6    -41.1      -10,052.0
func         FF       +28.7       0.0          -33.6      -11,538.9
shift        SS       -204.5      -450.5       -34.8      -7,532.9
shift        FF       +28.7       0.0          -28.1      -7,963.4
============ ======== =========== ============ ========== ============

The worst setup path is the ``link_rst_n`` bound into ``u_part3``'s reset
synchronizer; the worst hold paths are the link inputs, as at the top
alone. The hops of review finding R9 meet timing here. FF hold is +44.5
ps from decode to partition 0, +58.8 to +64.7 ps between partitions, and
+67.8 to +68.9 ps on the credit lanes, except the credit lane from
partition 0 to decode at +9.2 ps. SS setup is at least +284 ps on every
hop. The flat run picks the port-budget reference register from both
levels' registers, so its port-path slack can differ from each level's
own sign-off. Each session took about 5 GB and 5 to 11 minutes.

8 Layout target checks on the routed top
========================================

``make check-layout`` on the partition's global-route database and the
top's final database (extracted, at TT) passes the partition and fails the
top on skew and on the level boundary. The top's registers arrive at 507
to 512 ps and the partition clock pins at 272.7 ps (``u_part0``) down to
209.1 ps (``u_part3``), so the partitions' registers run 22 to 119 ps
ahead of the top's. Registers behind the top's ports lie up to 117.4 ps
from their mean; the boundary reads 45.0 ps from the top to ``u_part0``
on data, 121.5 ps to ``u_part3`` on scan, and 27 to 29 ps (data) and 33
to 34 ps (scan) between partitions, against 30 ps. The trunks were
balanced at SS on the tree-stage estimate, and at TT on routed wires they
come out unequal. ``make check-layout-faults`` failed every check on its
planted fault. These figures disagree with the sign-off clocks check on
the same database (port skew 13.9 ps), which measures against a different
mean; the two are not reconciled.
