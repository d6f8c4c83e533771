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
