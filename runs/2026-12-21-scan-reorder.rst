.. ============================================================================
.. 2026-12-21-scan-reorder.rst   Scan chains reordered along the clock tree
.. ============================================================================

==========================================================
Run record: scan chains reordered by tree leaf, 2026-12-21
==========================================================

1 Cause
=======

The partition's clock tree stage inserted 4,220 hold cells in its third run
(2026-12-21-part-route.rst), most of them between a flip-flop's QN and the
next stage's SI. The stitch orders each domain along a serpentine of the
placement, so 10,061 of the 12,927 links of the link domain's chains joined
flip-flops on different leaves of the tree, whose clocks differ by tens of
ps at FF.

2 Change
========

The tree stage now reorders the chains after the tree and the register-file
clock buffers are built, before any repair (``scan_reorder.tcl``, commit
``ffd0f85``). Each domain's flip-flops are grouped by the net on their CLK
pin, the groups follow a serpentine of their centres with a nearest-neighbour
walk inside each group, and the domain is cut again into its chains. The
SI pins and the scan_out buffers are moved, the chains are read back from
the database, and ``scan_chains.txt`` is rewritten. Since the listing then
no longer matches the stitched database, the scan shift simulation reads the
tree stage's database.

3 Runs
======

Both runs took a copy of the partition's stitched database of the RTL
before the freeze (the s5 build) and ran the tree stage with
``openroad -threads 2``: once with the scripts of ``ffd0f85`` and once with
those of ``b287303``, the same stage without the reorder. A probe that ran
the same stage only up to the repair counted the SI endpoints below the hold
margin of 8 ps, before and after the reorder, on one built tree. Hold cells
were counted in the written databases by name, because the resizer's own
count is wrong in this release (``Inserted 2 hold buffers`` in the run
without the reorder, whose database holds 6,465). A hold cell is on a shift
path when its output reaches an SI pin through hold cells alone.

The reorder itself reported::

   Scan reorder link_clk: 12934 stages on 1511 leaves in 7 chains, leaf changes 10061 -> 1509, SI wire 25780 -> 42870 um
   Scan reorder ring_clk: 163 stages on 16 leaves in 1 chains, leaf changes 89 -> 15, SI wire 369 -> 281 um

The following table compares the figures.

==================================== ================ ================
Figure                               Stitched order   Reordered
==================================== ================ ================
SI endpoints below 8 ps (probe)      5,693            683
SI hold shortfall to 8 ps (probe)    48.3 ns          5.5 ns
Hold-violating endpoints found       7,038            2,025
Hold cells inserted                  6,465            1,410
Hold cells on shift paths            5,731            680
Setup WNS after setup repair (ps)    -33.8            -33.9
Hold WNS after hold repair (ps)      -28.5            -28.5
Area added by hold repair            +5.4%            +1.7%
Link domain SI wire (um)             25,780           42,870
==================================== ================ ================

Every SI endpoint that stayed below the margin follows a change of leaf
(682 of them). None lies inside a leaf group.

The reordered database passed ``make scan-shift-part SCAN_JOBS=2``: 8 of 8
chains shifted clean, and 4 of 4 planted faults were caught.

4 Not covered
=============

Setup repair ended at -33.9 ps and hold repair at -28.5 ps in both runs,
at the tracker's fill skid inputs and staging paths. The s5 database was
placed before the padding of ``b287303``, and both runs share these misses,
so they are not caused by the reorder. The reorder session ended on a
SIGTERM from outside while it wrote its report, after the database had been
written, so its report file is empty. The run table therefore gives both
runs' setup figures at the end of setup repair. The run without the reorder
reported -34.6 ps (TNS -1,596.1 ps) at SS after hold repair. The top was not run, and no stage
after the tree was run. The reorder lengthens the link domain's SI wiring
by 17,090 um (about 3% of the partition's wire length), because leaves
interleave in the placement.
