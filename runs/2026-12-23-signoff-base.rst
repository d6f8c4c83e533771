.. ============================================================================
.. 2026-12-23-signoff-base.rst   Base revision through make signoff-base
.. ============================================================================

==========================================================================
Run record: base revision through make signoff-base, 2026-12-22 and 23
==========================================================================

1 Runs
======

The frozen partition was built again from its clock tree stage with the
register files' new clock feed (commit ``85fd978``) and a repair margin at
the register files' inputs in global route (``0558dfa``), then routed to
the router's own end at 12 threads. ``make signoff-base
DETAIL_ROUTE_THREADS=8`` then ran the base revision's whole schedule from
that database: the partition's views and whole sign-off run, the top's
flow, its whole sign-off run, the scan shift, four-state and layout
checks, flat timing and the hand-off views. The schedule ran three times.
The first (``0558dfa``) was stopped to take in the bench's new mutant
tests, the second (``13d38cb``) after its partition run, when the layout
check showed that the partition's timing views carried no wire (section
5), and the third (``38146d2``) ran on the corrected views.

2 Global route with a margin at the register files
==================================================

The whole run of the routed partition of 2026-12-22 found its setup and
hold misses at the register files' write data, 19.8 ps and 15.7 ps worse
than global route had estimated them, while the rest of the partition
kept its estimates. The global-route stage now repairs the register files'
inputs against 25 ps more setup and 15 ps more hold uncertainty on their
``wclk`` and ``rclk`` pins, and takes the margin back before its reports
(``flow/rdu_part/global_route.tcl``). Sign-off reads ``func.sdc``
unchanged::

   global route: 16 register-file clock pins repaired with 25 ps more setup and 15 ps more hold uncertainty
   SS  setup WNS      0.3 ps  TNS        0.0 ps  hold WNS     22.9 ps  TNS        0.0 ps
   FF  setup WNS    113.8 ps  TNS        0.0 ps  hold WNS     -3.9 ps  TNS       -7.9 ps

The stage took 22 minutes at 8 threads with no overflow. The hold misses
left at FF are the skid registers of the notice and fill inputs, as
before.

3 Detailed route
================

The router ended by itself after nine passes with no marker, in 1 hour
45 minutes on 12 threads (peak 32.6 GB):

=========== =========================== ===========================
Pass        Run of 2026-12-22           This run
=========== =========================== ===========================
1           27,178 / 15 min 44 s        27,785 / 18 min 14 s
2           3,492 / 26 min 13 s         3,053 / 23 min 25 s
3           1,944 / 20 min 2 s          1,793 / 18 min 14 s
4           62                          84 / 10 min 9 s
5 to 9      24, 21, 8, 8, 0             8, 7, 7, 4, 0
=========== =========================== ===========================

::

   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 16:25:41, elapsed time = 01:45:34, memory = 27352.25 (MB), peak = 32622.10 (MB)
   detailed route markers: 0

4 Whole sign-off run of the partition
=====================================

The partition's run of the second schedule (``13d38cb``, 35 minutes at
``-j 4``) is **SIGNOFF OPEN** with 26 checks passed and three open::

   SIGNOFF OPEN rdu_part (not signed off): 26 passed; open: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults

Its figures against the whole run of 2026-12-22:

=============================== ============================= =============================
Check                           Run of 2026-12-22 (2fc2827)   This run (13d38cb)
=============================== ============================= =============================
SS setup                        -19.75 ps, 49 endpoints,      -14.65 ps, 7 endpoints,
                                TNS -424.2 ps                 TNS -30.8 ps
FF hold                         -7.74 ps, 43 endpoints        -4.67 ps, 23 endpoints,
                                (register-file write data)    TNS -43.7 ps (notice inputs)
Slew over 0.32 ns at SS         2 pins, 0.321 ns              20 pins, 0.333 ns
Clock slew at TT (60 ps)        77.9 ps, 4 pins               61.97 ps, 3 pins
Mutants (85%)                   83.3%                         90.0%, passes
Routing, DRC, LVS, IR drop      pass                          pass
=============================== ============================= =============================

The margin took the register files' hold misses away and most of their
setup misses. The seven setup misses left run from
``u_part_in/bank_read_row`` to the data buffer's write data, through two
HB4 delay cells that hold repair put on logic which the short paths from
the staging registers share::

   u_part_in/_24382_/Y (OA22x2_ASAP7_75t_L)        0.0774   0.8431 v
   u_part_in/hold16093/Y (HB4xp67_ASAP7_75t_L)     0.0793   0.9224 v
   u_part_in/_24383_/Y (AND4x1_ASAP7_75t_SL)       0.0220   0.9444 v
   u_part_in/hold16094/Y (HB4xp67_ASAP7_75t_L)     0.0925   1.0368 v
   ...
   u_data_buf/g_sram[2].u_sram/u_macro/wdata_in[11] (fakeregfile_128x64)   1.2694
   -0.0147   slack (VIOLATED)

So the 15 ps hold margin costs setup where the two kinds of path share
logic. The hold misses are the notice inputs' skid registers
(``wbn_line[35]`` into ``u_tracker/wb_alloc_line[35]``, -4.67 ps). The
pins over the slew limit lie on four high-fanout select nets of
``u_part_in`` that placement had buffered (``net9836``, a BUFx10 driving
49 pins, and ``net9430``, ``net9435`` and ``net9609``), which global
route's estimate had kept 10% under the limit. The clock pins over 60 ps at TT are three
flip-flops of core queue 13 (``g_entry[3]``, 61.97 ps).

The repair stage on this routed database (``make part-eco``, 8 threads)
read SS setup -14.7 ps and FF hold -3.2 ps on its extraction, changed 152
nets, and was killed by the kernel at 26.8 GB in its route's first pass,
while the top's schedule ran beside it. It was not run again.

The third schedule's partition run (``38146d2``, 38 minutes) gave the same
verdict and figures, on the corrected views of section 5.

5 Partition views without wires
===============================

The layout check of the second schedule put the top's clock pins of the
four partitions at 270.2, 249.8, 213.0 and 138.4 ps at TT, while the top's
repair stage had balanced their trunks to 460.8 to 479.1 ps at SS. The
check and the partition's timing views (``flow/rdu_part/timing_model.tcl``)
both extract the routed database and time it in the same session, and the
extraction never reached the timer::

   Net partition_trunk_net_24
    Pin capacitance: 0.86-1.16
    Wire capacitance: 0.00

Written and read back as SPEF, the same net reads 15.76 fF of wire, and
the four trunks come out at the repair stage's figures. So every timing
view of the partition written so far timed its nets with their pin
capacitance alone: the SS view gave the top an insertion delay of
204.4 ps, where the corrected view gives 302.2 ps and the partition's own
sign-off run measures its port registers at 297.6 ps on average. Every top
built on partition views, its trunk balance and the port budgets at the
pass-through inputs rested on those views. Both scripts now write the
extraction to SPEF and read it back (``fe1cc96``). The flat timing and
the sign-off runs read extracted SPEF of their own and were not affected.

6 Top on the corrected views
============================

The third schedule built the top from its floorplan on the corrected
views, in 46 minutes at 8 threads. At global route the trunks to the four
partitions read 476.0 to 523.1 ps at SS against a partition insertion of
302.2 ps and the top's registers at 767.0 ps (offset +58.3 ps), and the
trim balanced them with 11 buffers to 521.1 to 532.0 ps, offset -3.2 ps.
The repairs of the stage left setup at the fill inputs of partitions 1 to
3 and hold at the link inputs::

   SS  setup WNS    -23.9 ps  TNS     -864.3 ps  hold WNS    -33.5 ps  TNS     -163.7 ps
   FF  setup WNS    149.0 ps  TNS        0.0 ps  hold WNS    -31.3 ps  TNS     -971.5 ps
   Hold touch-up: 85 endpoints within 8 ps at FF, 70 delay cells, 15 left

The detailed router ended with no marker in 17 minutes at 8 threads
(peak 12.7 GB). The repair stage read the routed top at SS setup -36.4 ps
and FF hold -29.1 ps on its extraction, trimmed the trunks with 8 buffers
(none ahead of the register tree, whose offset of 14.3 ps it now keeps),
inserted 36 delay cells, routed 239 nets again in 13.9 minutes with no
marker, and measured on its final extraction::

   before  SS setup   -36.4 hold   -31.0  FF setup   149.9 hold   -29.1
   after   SS setup     2.2 hold    19.7  FF setup   152.4 hold     0.3
   after  link_clk trunks u_part0 477.0 u_part1 475.6 u_part2 465.2 u_part3 483.2, offset 19.8 ps

7 Layout checks
===============

``make check-layout`` of the third schedule, the first on extracted
wires:

=============================================== ================= =================
Check (limit)                                   Top C, 2026-12-21 This run
=============================================== ================= =================
Top port registers from their mean (30 ps, TT)  142.1 ps          55.5 ps
Top to u_part0, data (30 ps)                    60.6 ps           67.5 ps
Between partitions, data (30 ps)                up to 39.3 ps     34.0, 35.0, 43.2 ps
Between partitions, scan (30 ps)                up to 55.2 ps     12.7, 11.7, 30.4 ps
Top to u_part3, scan (30 ps)                    144.3 ps          24.0 ps
Partition port registers (30 ps)                pass              28.4 ps, pass
Partition utilization (48.6 to 49.0%)           pass              49.46%
=============================================== ================= =================

The figures of top C were measured without wires (section 5). At TT the
partitions' clock pins sit at 334.5 to 361.6 ps and their registers behind
the pins at 513.0 to 587.3 ps, against the top's registers at 574.5 ps on
average. The partition's synthesized netlist fills 49.46% of its core
since the four pin-access families were barred (``a290b85``), above the
check's band around the statement of work's 49%.

8 Whole sign-off run of the top
===============================

The top's run (68 minutes at ``-j 4``, 42 of them in DRC)::

   SIGNOFF FAIL tulcea_rdu (not signed off): 26 passed; failed: drc, record; open: slack, levels; not applicable: frozen, antenna, rebuilt, faults

=============================== ============================= =============================
Check                           Run without DRC, 2026-12-22   This run (38146d2)
=============================== ============================= =============================
SS setup                        -18.0 ps, 6 endpoints         -1.04 ps, 1 endpoint
                                (fill3_line[11])              (fill2_id[7] into u_part2)
FF hold                         -1.1 ps (link_flit[359])      +1.2 ps (link_flit[12])
DRC on the deck's windows       not run                       clean; the pending row has
                                                              nothing under it
IR drop VDD / VSS               1.74% / 1.66%                 1.74% / 1.65%
Electrical, clocks, routing,    pass                          pass
LVS, bench, coverage, mutants,
gate simulation
Levels                          partition OPEN                partition OPEN
Record                          --                            setup_slack_ns -0.001 ns
                                                              against -0.032 ns recorded
=============================== ============================= =============================

The pending row of the top's DRC was removed. The record check reads
``runs/signoff.csv``, whose top figures come from the run of 2026-12-22;
a run with ``--record`` renews them and was not made.

9 Flat timing and the schedule
==============================

``make flat-timing`` read both levels' netlists and the whole runs'
parasitics, with no net unannotated:

=========== ============== ============== ============== ==============
Mode        SS setup       SS hold        FF setup       FF hold
=========== ============== ============== ============== ==============
func        -57.4 ps       -26.8 ps       +172.5 ps      -21.6 ps
shift       +347.8 ps      -27.1 ps       +509.5 ps      -18.7 ps
=========== ============== ============== ============== ==============

Every R9 hop and credit lane meets, the least being +65.0 ps of SS hold
on partition 0's credit lane to the decoder. The setup miss is the scan
hop from ``u_part1`` to ``u_part2``, timed at the functional clock: the
partition's ``scan_out_buffer_0`` (BUFx2) drives 83.7 fF of the top's wire
at 555.6 ps of slew, and a delay cell on the receiving side adds 559 ps.
Neither level's own run sees that slew, since the partition's output
load is 5 fF and the top reads the partition's drive from its view. The
hold misses are ``scan_in[7]`` into ``u_part0``'s ring node and the link
inputs into ``u_link_rx``.

The schedule's timeline (``2026-12-23-signoff-base.timeline.txt``, its
generated copy) ran its eleven steps in 2 hours 15 minutes at the thread
counts in its head line. Eight passed; the layout check, the top's run
and flat timing failed on the figures above.

10 Final revision's partition
=============================

Beside the top's run, ``make eco-part-global-route FLOW_THREADS=6`` took
the final revision's partition from placement to global route in the
base's floorplan: no overflow, SS setup -3.3 ps, FF hold -33.1 ps (TNS
-105.5 ps), 54 hold endpoints left by the touch-up. It was not routed.

11 Not run
==========

A clean checkout, the final revision's route and top, the partition's
repair stage to its end, runs with ``--record`` and ``--release``, and the
hand-off views' use by any consumer.
