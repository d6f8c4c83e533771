.. ============================================================================
.. 2026-12-21-top-grid.rst   Top power grid for the bump feed
.. ============================================================================

==========================================
Run record: top power grid (top C)
==========================================

1 Cause
=======

Top A's whole run read 10.1% of static drop against 2%, and 32 mV on
average over every cell of the die (record ``2026-12-21-top-a-signoff.rst``).
A drop spread so evenly comes from the upper mesh, not from one weak
connection: M8 and M9 had one 1.6 um strap pair every 21.6 um, about 2.7
ohm a square together at sign-off's 0.401 ohm a square, and each bump
carries about 21 mA.

2 Probes
========

Each probe ran the same static analysis as sign-off on a scratch copy of
the top's grid database, with the instance powers of top A's whole run and
the bump feed points of the candidate grid (VDD only; the register files
and partitions, which draw 358 of the 412 mW, are placed at the grid
stage). Figures are the worst drop:

.. code-block:: text

   Grid                                                   Worst    Average   Worst point
   M8, M9 1.6 um straps every 21.6 um (top A, sign-off)  71.0 mV   32.1 mV   ingress SRAM 2
   M8, M9 every 5.4 um, 1.1 um apart                      25.0 mV    3.8 mV   ingress SRAM 6
     and M5, M6 straps over each ingress SRAM             19.7 mV    3.4 mV   partition 1
     and M7 every 5.4 um                                  15.8 mV    3.1 mV   partition 1
     and M7 every 2.7 um                                  11.1 mV    2.7 mV   partition 1

The M8 and M9 straps keep 1.1 um between them, since the deck asks for 1
um between wide edges (M9.S.8) and its widest strap is 2 um. A pad of 16
um covers three straps of its own rail at this pitch, so each bump now
feeds every one of them at three points (504 feed points in all, against
168). Each partition draws its current through the M7 straps over its M6
pins, so M7 sets the drop at the partitions once the upper mesh is dense.
M7 at 2.7 um takes 40% of that layer over the die; the top's signals use
it little, and global routing still ended without overflow.

3 Top C
=======

Top C is top A's netlist and floorplan with the new grid, rebuilt from the
grid stage (``make top-final FLOW_BUILD=build/flowI`` with the partition
linked in, and ``-o`` on the partition's stamps, databases and views):

.. code-block:: text

   8_clock_tree.rpt:   SS  setup WNS 0.5 ps    hold WNS 4.0 ps     FF  setup WNS 153.2 ps  hold WNS -17.7 ps
   Trunk trim: 11 buffers
   Trunks of link_clk: ... latest 564.9 ps, partition insertion 226.2 ps, top registers 774.5 ps, offset 16.6 ps
   Hold touch-up: 62 endpoints within 8 ps at FF, 61 delay cells, 1 left
   9_global_route.rpt: global route overflow markers: 0
                       SS  setup WNS -34.4 ps  TNS -443.5 ps   hold WNS 19.8 ps
                       FF  setup WNS 149.4 ps  TNS 0.0 ps      hold WNS -0.4 ps
   detailed route: 3,345 markers after the first pass, 643, 295, 0; 25 minutes at 12 threads, peak 13.8 GB
   final: final.gds 216 MB

4 Whole sign-off run of top C
=============================

``signoff run signoff/tulcea_rdu.toml -j 8 --record`` at commit
``73dea0c`` (the grid and the 504 feed points), with the partition's final
GDS and views of its whole run, took 65 minutes, 42 of them in DRC:

.. code-block:: text

   FAIL  ir           2 of 3 items passed
         fail pending/*: nothing fails under the pending row tulcea_rdu:ir: remove the row
         VDD: worst 13.2 mV (1.88 %), average 3.0 mV; VSS: worst 12.2 mV (1.75 %), average 3.3 mV; 412 mW
   OPEN  slack        39 of 42 items passed
         fail setup/func/SS: -0.031689 ns, fill3_valid to u_part3/fill_valid; 8 of 8563 endpoints miss, by 0.08366 ns in all
         fail hold/func/FF: -0.002584 ns, wbn2_valid to u_part2/wbn_valid; 7 of 8549 endpoints miss, by 0.004069 ns in all
         fail hold/shift/FF: the same
   OPEN  drc          3 of 12 items passed
         M4.S.2 36, M4.S.1 28, V4.S.1-2-3 21, M4.AUX.3 20, M6.W.5 10, M5.S.2 4, V3.S.2 4, V5.S.1-2-3 3, V3.S.1 2
         note: 623024 markers lie in 18 rules that stock blocks break too, and are not judged
   OPEN  levels       fail rdu_part: build/signoff/rdu_part/report.json says FAIL
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL tulcea_rdu (not signed off): 25 passed; failed: ir; open: drc, slack, levels

The IR drop check passes on both rails (worst at the SRAM clock buffers
next to the ingress SRAMs), and its pending row is removed; with that the
top's verdict stands at OPEN. The dense grid costs nothing in routing (0
markers) and little in timing: setup at SS moved from -37.4 to -31.7 ps,
now on eight of the same partition valid inputs, and hold at FF from
+1.5 to -2.6 ps on seven of them. Both sides of the window at these pins
stay open until the partition's inputs are reworked.

DRC has one new item, M6.W.5 (10 markers, M6 narrower than 44 nm), at x =
622.3 um between partition 3 and the east die edge, in the top's own
layout. The grid database holds no M6 supply shape there, so the cause is
not yet found. The other items are the partition's leftover router
markers, as in top A. The unjudged classes grew from 121,204 to 623,024
markers with the denser via arrays of the grid.

5 Flat timing and layout checks of top C
========================================

``make flat-timing FLAT_BUILD=build/flatC`` on the whole runs of the
partition and top C, one session a corner:

.. code-block:: text

   Corner  Mode    Setup WNS   Setup TNS   Hold WNS   Hold TNS
   SS      func        -86.9    -38170.5      -11.7      -91.0
   FF      func        +97.6         0.0      -31.3    -2431.7
   SS      shift      +361.5         0.0      -10.0      -70.8
   FF      shift      +512.2         0.0      -28.5    -1894.5

   Hop                        SS setup  SS hold  FF setup  FF hold
   decode > part 0               365.1     39.4     638.0      9.6
   part 0 > part 1               320.0    127.4     618.7     47.0
   part 1 > part 2               325.0    118.7     621.3     39.8
   part 2 > part 3               264.2    181.5     577.9     82.4
   credit part 0 > decode        170.6    147.2     548.5     68.9
   credit part 1 > part 0        495.4    128.7     703.5     68.7
   credit part 2 > part 1        486.7    133.7     696.3     71.3
   credit part 3 > part 2        549.8     73.2     739.1     28.1

Every R9 hop and credit lane meets at both corners in both modes. The
misses are at the partitions' port inputs: setup from ``fill0_valid``
into partition 0's skid buffer and hold from ``fill2_line[45]`` into
partition 2's, where flat timing counts the port delays from the mean
arrival of every register on the die.

``make check-layout`` on the partition and top C:

.. code-block:: text

   FAIL skew: link_clk registers behind 2128 ports lie within 142.1 ps of the mean 476.6 ps (core3_data[141]), limit 30 ps
   FAIL boundary: top to u_part0, data: worst skew 60.6 ps at u_part0/fwd_in[306] and u_decode/bus_data[2][30]$_DFF_P_/QN, limit 30 ps
   PASS boundary: u_part0 to u_part1, data: worst skew 20.6 ps
   PASS boundary: u_part1 to u_part2, data: worst skew 22.0 ps
   FAIL boundary: u_part2 to u_part3, data: worst skew 39.3 ps
   FAIL boundary: scan between partitions 36.6, 37.9 and 55.2 ps; top to u_part3 144.3 ps
   PASS channels 11.03 um, vt SLVT 5.2 %, pins, trees, ring_clk skew 3.6 ps, macro clock slew 41.5 ps

Scan shift was not run on top C, whose chains the stitching script laid
again after its placement; the four-state check reads the synthesized
netlist, which top C shares with top A.
