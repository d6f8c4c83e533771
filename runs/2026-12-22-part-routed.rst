.. ============================================================================
.. 2026-12-22-part-routed.rst   Partition routed with the pin-access remedies
.. ============================================================================

==========================================================================
Run record: partition routed with the pin-access remedies, 2026-12-22
==========================================================================

1 Runs
======

The frozen partition was built from synthesis on a new machine with the
routing trial's two remedies taken into the flow (commit ``a290b85``): the
AO221, OA222, AO222 and AO32 families barred in synthesis and repair, and
M3 kept free under the core's 25 strap pairs. ``make part-global-route``
ran at ``FLOW_THREADS=8`` and ``make part-route`` at 12 threads for the
detailed router, with no end iteration set. Beside the detailed router
only the top's flow ran, at 3 threads, on views of this global route.

2 Global route
==============

The first global route left three pins over the slew limit, all on one
54 um net of the core queues (``u_core_out/bank_value[137]``, an OAI21x1
driving two flip-flops of queue 14 across the core)::

   u_core_out/g_queue[14].g_entry[4].entry[4]$_DFF_P_/D  320.00  430.37 -110.37 (VIOLATED)
   u_core_out/_29778_/Y                                  320.00  388.90  -68.90 (VIOLATED)

The stage's slew repair had found it with nine others, and a repair
afterwards had undone it. Leaving out the setup repairs' buffer removal
did not change it, so that trial was dropped; a second slew repair after
the last setup repair inserted 8 buffers on 4 nets and left no pin over
the limit.

=================================== ===================== =====================
Figure                              Trial of 2026-12-22   This run
=================================== ===================== =====================
Cells at synthesis                  76,373                76,373
SS setup / FF hold at the tree      -8.1 / -21.6 ps       -8.1 / -21.6 ps
SS setup / FF hold at global route  -1.0 / -14.7 ps       0.0 / -11.4 ps
FF hold TNS at global route         -102 ps               -60.5 ps
Hold endpoints left by touch-up     20                    14
Pins over the slew limit            --                    0
Overflow                            0                     0
Stage time, synthesis to global     --                    35 min
route (8 threads)
=================================== ===================== =====================

The 14 hold endpoints left are again the skid registers of the notice
and fill inputs, whose clock arrives after the port's reference at FF and
before it at SS (run record of the frozen partition's route, section 3).

3 Detailed route
================

The router's passes, against the frozen flow's of the same RTL:

=========== =========================== ===========================
Pass        Frozen flow (106a86e)       This run
=========== =========================== ===========================
1           31,096 / 39 min 47 s        27,178 / 15 min 44 s
2           5,321 / 59 min 39 s         3,492 / 26 min 13 s
3           4,126 / 54 min              1,944 / 20 min 2 s
4           stopped                     62
5                                       24
=========== =========================== ===========================

The first pass by class and layer::

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6
   CutSpcTbl            0      0      0      0    468      0    266      0     28      0
   EOL                  0   1227      0    311      0    156      0     39      0      0
   Metal Spacing      147    633      0    816      0    668      0    237      0     20
   Recheck             26   4482      0   2861      0    748      0    136      0      2
   Short                0   1961     98    968     46    704     29    227      4     41
   eolKeepOut           0   7671      0   1166      0    848      0    144      0      0

and the third::

   Viol/Layer          M1     M2     M3     V3     M4     V4     M5     V5     M6
   CutSpcTbl            0      0      0    102      0     59      0      5      0
   EOL                  0    111     31      0     22      0      7      0      0
   Metal Spacing       37     68    152      0     85      0     24      0      2
   Recheck             10    149    100      0     14      0      0      0      0
   Short                0     69     50      0     73      2     10      0      0
   eolKeepOut           0    483    114      0    129      0     36      0      0

The first pass matches the trial's (27,573), and it took half the time
that the trial's had beside other work. The second and third passes,
which re-route every net, left a third and a half of the frozen flow's
markers, and from the fourth pass on the router works only around its
markers.

The router ended by itself after its ninth pass with no marker left:
62, 24, 21, 8 and 8 markers after passes 4 to 8, and 0 after the ninth,
in 1 hour 50 minutes in all on 12 threads (peak 32.3 GB)::

   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 16:27:51, elapsed time = 01:50:12, memory = 27833.17 (MB), peak = 32308.17 (MB)
   detailed route markers: 0

This is the first routed database of the frozen partition.

4 Repair stage on the routed partition
======================================

``make part-eco`` read the routed database at 8 threads. Its extraction
read SS setup -19.8 ps and FF hold -7.7 ps, and slew over the limit on 11
nets. The first attempt stopped in the hold touch-up::

   [ERROR ODB-0440] Attempt to connect iterm hold_touchup_40/Y to a null net

A delay cell that global route had inserted (``hold_touchup_40``) was
taken out by a later repair, which left its net's name behind, and the
stage numbered its new cells from the instances only. The stage now
numbers them past those nets too (commit ``2fc2827``). The second attempt
repaired slew on 11 nets, setup to +5.4 ps (50 cells resized, one
buffer), hold with 13 delay cells (one endpoint left, at
``u_data_buf/g_sram[0]``'s write data), and unrouted 347 nets::

   ECO: 82977 routed wires restored after extraction
   ECO: 347 nets to route again

Its route's first pass took 23 minutes at 8 threads (peak 33.1 GB) and
met 2,439 markers, most of them M1 and M2 spacing and M2 and M3 shorts
around the changed cells::

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6
   CutSpcTbl            0      0      0      0     65      0     30      0      2      0
   EOL                  0     32      0     34      0     13      0      5      0      0
   Metal Spacing      333    595      0     37      0     17      0      6      0      0
   Recheck              1     74      0     52      0     14      0      3      0      0
   Short                0    208     18    327      4     90      1     31      0      1
   eolKeepOut           0    216      0    144      0     63      0     23      0      0

At that rate the stage would not have ended in time for the partition's
whole sign-off run, so it was stopped in its second
pass, and the final database was written from the detailed route
(``PART_ROUTED_STAGE`` stays ``10_detail_route``). Why 347 changed nets
meet ten times as many first-pass markers as the top's 413 (2,439 against 249) is not yet known; the
M1 spacing faults point at the legalized new and resized cells.

5 Top on views of this global route
===================================

While the partition was routed, the top was built from its synthesis
(same cell list) through global route, detailed route and the repair
stage on views of the partition's global-route database
(``PART_VIEW_DB=9_global_route.odb``, 3 threads), so its figures are
estimates. The repair stage ran with the fix of record
2026-12-22-eco-route.rst, which keeps the routed wires through
extraction.

=================================== ===================== =====================
Figure (top, est.)                  Global route          Repair stage
=================================== ===================== =====================
SS setup WNS                        -31.5 ps              -27.1 ps
SS hold WNS                         -11.4 ps              +7.9 ps
FF hold WNS                         -25.7 ps              -5.8 ps
link_clk trunks to the partitions   --                    430.5 to 480.8 ps
                                                          before, 466.7 to
                                                          484.9 ps after
ring_clk trunks to the partitions   --                    359.2 to 410.7 ps
                                                          before, 410.1 to
                                                          421.3 ps after
Router markers                      0 (39 min)            0 (35 min)
=================================== ===================== =====================

The repair stage trimmed the trunks with 10 buffers, inserted 45 hold
buffers and 49 delay cells, routed 413 nets again and ended with 0
markers, without a retry on ``DRT-1231``. Its route's first pass left
249 markers and its second 42, so untouched nets kept their wires::

   ECO: 18904 routed wires restored after extraction
   ECO: 413 nets to route again
   detailed route: 34.9 min, 0 markers, 0 reruns on DRT-1231

The misses left are the known two classes. Setup at SS fails at the
pass-through inputs of partition 2 (``wbn2_valid`` -27.1 ps,
``fill2_line[19]`` -23.9 ps), and hold at FF at the link inputs
(``link_flit[23]`` into ``u_link_rx``, -5.8 ps).

6 Whole sign-off run of the routed partition
============================================

``make part-final part-views`` wrote the final database, the GDS and the
views from the detailed route's database, and ``signoff run
signoff/rdu_part.toml -j 4`` ran on them at commit ``2fc2827`` in 35
minutes::

   SIGNOFF FAIL rdu_part (not signed off): 20 passed; failed: mutants, routing, ir, drc, lvs, clocks, record; open: slack, electrical; not applicable: frozen, antenna, rebuilt, levels, faults

Routing, IR drop, DRC and LVS failed only on their pending rows, which
nothing failed under any more, so those rows were taken out. The record
check failed because the figures of ``runs/signoff.csv`` were those of the
run of 2026-12-21 (71,351 cells at synthesis, 661,415 um of wire). The
checks, against the whole run of the pre-freeze RTL of 2026-12-21:

=============================== ============================= =============================
Check                           2026-12-21 (``8f1e5cd``)      This run (frozen RTL)
=============================== ============================= =============================
Router markers                  5,387                         0
DRC (59 of 294 windows)         9 rule items fail             passes
LVS                             202 shorts                    passes
IR drop, VDD / VSS              1.47% / 1.50%                 0.39% / 0.41%
SS setup                        -21.1 ps, 46 endpoints        -19.75 ps, 49 endpoints,
                                                              TNS -424.2 ps
FF hold                         -0.5 ps, 1 endpoint           -7.74 ps, 43 endpoints,
                                                              TNS -130.7 ps
Slew over 0.32 ns at SS         92 pins (0.396 ns)            2 pins (0.321 ns)
Clock slew at TT (60 ps)        passes                        77.9 ps on 4 pins
Mutants (bar 85%)               passes                        83.3% (25 of 30)
=============================== ============================= =============================

::

   fail setup/func/SS: -0.01975 ns (at least 0), u_part_in/bank_read_row[21]$_SDFF_PN0_/QN to u_data_buf/g_sram[1].u_sram/u_macro/wdata_in[1]; 49 of 26957 endpoints miss, by 0.4242 ns in all
   fail hold/func/FF: -0.00774 ns (at least 0), u_part_in/g_stage_bank[1].g_stage_row[3].entry[61]$_DFF_P_/QN to u_data_buf/g_sram[0].u_sram/u_macro/wdata_in[61]; 43 of 26951 endpoints miss, by 0.1307 ns in all
   fail slew/func/SS: 2 pins over; worst u_part_in/_19882_/A1 0.321 ns (at most 0.32), u_part_in/_21832_/A1 0.3207 ns (at most 0.32)
   fail slew/func/TT: 77.876 ps (at most 60), u_core_out/beat_second$_DFF_P_/CLK; 4 of 13104 pins over
   fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent, 1 set aside)

The timing and slew misses are those that the repair stage of section 4
repaired on its estimate (setup +5.4 ps, one hold endpoint left) before
its route was stopped. The grid with M5 straps over the register files
took the IR drop to under half of the partition's 1% share. The clock
slew at the core port's ``beat_second`` register and the seven mutant
survivors are new items (section 8).

A second whole run with the pending list brought up to date and
``--record`` gave the same figures in 35 minutes and renewed
``runs/signoff.csv``::

   SIGNOFF OPEN rdu_part (not signed off): 24 passed; open: mutants, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. image:: images/rdu_part_frozen_routed.png
   :width: 300

The routed partition, drawn by OpenROAD: the eight register files at the
north-east and south-east corners, the logic around them.

7 Top on the routed partition's views
=====================================

The partition's views were written from its final database, one corner a
session, and the top was rebuilt on them from its floorplan with ``make
top-final`` at 4 threads, repair stage included (commit ``2fc2827``).

=================================== ===================== =====================
Figure (top)                        Global-route views    Routed partition's
                                    (section 5, est.)     views
=================================== ===================== =====================
SS setup at global route            -31.5 ps              0.0 ps
FF hold at global route             -25.7 ps              -5.5 ps (1 endpoint)
SS setup / FF hold, extracted,      -39.0 / -29.3 ps      +14.5 / -12.3 ps
before the repair stage
SS setup / FF hold after repair     -27.1 / -5.8 ps       -14.0 / -0.3 ps
(estimate)
Link trunks to the partitions       466.7 to 484.9 ps     488.9 to 500.6 ps
after the trim (SS)
Nets routed again / markers         413 / 0               198 / 0
=================================== ===================== =====================

The trunk trim brought the four partitions' link trunks from 445.1 to
498.7 ps down to a spread of 11.7 ps, by delaying the three early ones.
That cost partition 3's pass-through inputs their setup: before the
repair stage the top met setup at SS with 14.5 ps to spare, and after it
``fill3_line[11]`` into ``u_part3`` missed by 14.0 ps. The port budgets
of these inputs count from the top's mean clock arrival, which the trim
moved later.

``signoff run signoff/tulcea_rdu.toml --only`` with every check but the
bench's, the coverage's, the mutants', gate simulation, RTL equivalence
and DRC ran on this top in 13 minutes::

   SIGNOFF FAIL tulcea_rdu (not signed off): 19 passed; failed: goals; open: slack, levels; not run: design, bench, coverage, mutants, gatesim, rtl, frozen, antenna, drc, rebuilt, faults, record
   fail setup/func/SS: -0.018015 ns (at least 0), fill3_line[11] to u_part3/fill_line[11]; 6 of 8563 endpoints miss, by 0.1066 ns in all
   fail hold/func/FF: -0.001111 ns (at least 0), link_flit[359] to u_link_rx/flit[359]$_DFF_P_/D; 5 of 8549 endpoints miss, by 0.002665 ns in all

Routing, LVS, clocks (skew and slew), electrical, IR drop (1.74% VDD,
1.66% VSS, with the bumps as sources) and the rest passed. The goals check
failed only because the bench did not run, and levels reads the
partition's run, which is OPEN. With the partition's 0.41%, the two
levels' drop adds to 2.15%, within the statement of work's 3%. DRC, flat
timing and the layout checks were not run on this top.

8 Changes after the runs
========================

One change followed the whole runs and has not yet been through a
routed database or a whole run.

The clock slew came from the register files' clock buffers, which hung on
the output of the level-6 tree buffer above their nearest leaf; for the
data buffer's register files that buffer stands 62 to 93 um away, and the
net (``clknet_6_47__leaf_link_clk_regs``) spanned 43 x 84 um. Each
register file's buffers now hang on a copy of that tree buffer, placed
beside it on the same input (commit ``85fd978``). On the tree stage's
database with placement parasitics, ``beat_second``'s clock slew at TT
went from 79.0 to 53.4 ps and the worst pin of that tree from 104.2 to
59.5 ps. Taking the level-6 net whose driver is nearest the register file
instead was tried first and put its pins at 82.4 ps. At global route:

=================================== ===================== =====================
Figure                              Before                After
=================================== ===================== =====================
SS setup WNS / TNS at the tree      -8.1 / -134.6 ps      -8.1 / -104.2 ps
FF hold WNS / TNS at the tree       -21.6 / -1,004.5 ps   -20.3 / -579.8 ps
SS setup at global route            0.0 ps                +0.1 ps
FF hold WNS / TNS at global route   -11.4 / -60.5 ps      -3.8 / -7.2 ps
Overflow                            0                     0
=================================== ===================== =====================

Directed bench steps were written for survivors 12 (a notice that waits
in its skid buffer, ``+test=limits``) and 98 (a ring reset of one edge,
``+test=ring_reset``), each failing on its planted fault and passing on
the RTL in Verilator. The top's mutant check in CI then failed on its run
of the unmutated RTL as Yosys reads it::

   BENCH ERROR ring_reset cycle 6878: ring_in_ready 0 ring_out_valid 1 at the first ring edge after ring_rst_n rose, expected 0

so the steps were taken out again and the survivors stay in the pending
list. Survivors 8, 18, 29 and 103 were argued equivalent (not proved)
and 25 is open; those notes are not yet in the mutant notes either.
The run record of the partition's mutant draw gives the cause, which lay
in the simulation of the check's netlist, and the steps that replaced
these.
