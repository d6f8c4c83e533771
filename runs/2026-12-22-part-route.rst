.. ============================================================================
.. 2026-12-22-part-route.rst   Frozen partition routed to its end
.. ============================================================================

===================================================================
Run record: frozen partition, global and detailed route, 2026-12-22
===================================================================

1 Runs
======

The frozen partition's database of the clock tree stage (scripts of
``a296777``, record 2026-12-21-freeze-route.rst) was taken through global
and detailed route with ``make part-route`` at ``FLOW_THREADS=8`` and 12
threads for the detailed router, at commit ``106a86e``. Nothing else heavy
ran on the machine while the detailed router ran, since it held up to
32.7 GB of the 47 GB before.

2 Changes
=========

The global route stage differs from the one of 2026-12-21 in two steps.

=============================== ============================================================
Change                          Reason
=============================== ============================================================
Setup repair on the final route The miss at the write data appeared only after the last
(``64f13c0``)                   incremental route; a trial had taken SS setup from -14.8 to
                                +0.1 ps
Delay cell ahead of each        Hold repair left the fill and notice skid registers up to
register input left short       12.0 ps short at FF (``RSZ-0064``), its delay cell on the
(``106a86e``)                   port's net, which also feeds registers with 0.1 ps of setup
=============================== ============================================================

3 Global route
==============

The stage took 5 minutes. Hold repair found 321 endpoints and left them at
-12.0 ps. The touch-up then put 44 delay cells ahead of register inputs
and left 11 endpoints, whose setup at SS could not take the smallest delay
cell (HB1, 12 ps at FF and about 28 ps at SS).

=================================== ===================== =====================
Figure                              Trial (2026-12-21)    This run
=================================== ===================== =====================
SS setup WNS / TNS                  +0.1 / 0.0 ps         +0.1 / 0.0 ps
FF hold WNS / TNS                   -12.0 / -277.9 ps     -7.1 / -29.5 ps
Instances                           79,097                79,140
Overflow                            0                     0
=================================== ===================== =====================

The 11 endpoints left are the skid registers of the notice and fill
inputs (``u_tracker/notice_skid``, ``u_tracker/fill_skid``). Their clock
arrives 31.2 ps after the port's reference at FF (212.6 against 181.4 ps)
and 32.4 ps before it at SS (318.0 against 350.4 ps), so these registers
lose on both checks at once, and the window that the port budgets leave
(40 ps of hold, 110 ps of setup) is narrower there than the mean register
sees::

   Startpoint: wbn_core[1] (input port clocked by link_clk)
   Endpoint: u_tracker/notice_skid[47]$_DFF_P_
                  181.4  181.4   clock network delay (propagated)
                  -40.0  141.4 v input external delay
                  212.6  212.6   clock network delay (propagated)
                          -7.1   slack (VIOLATED)

4 Detailed route
================

=================================== ===================== =====================
Figure (12 threads)                 2026-12-21            This run
=================================== ===================== =====================
Pass 1 markers / time               30,972 / 36 min 51 s  31,096 / 39 min 47 s
Pass 2 markers / time               5,365 / 63 min 54 s   5,321 / 59 min 39 s
Pass 3                              killed at 70%, 4,541  4,801 at 30%
Peak memory                         32.7 GB               32.7 GB
=================================== ===================== =====================

The two runs converge alike: the touch-up's 44 delay cells changed
nothing the router sees.

The third pass took 54 minutes and left 4,126 markers, 22% fewer than the
second. At that rate the router would not have ended within the session,
and a run stopped by force leaves no database, so it was stopped in its
fourth pass and started again from the same global route with
``make part-route DETAIL_ROUTE_END_ITERATION=2``, meant as two passes with
a database for the stages after routing. The passes repeated the first
run's exactly (31,096 and 5,321 markers at the same seed and thread
count), but the router counts its passes from 0 and began a third, which
would have ended after the session's landing. It was stopped there, and
the machine was given to the trial of section 5. No routed database of the
frozen partition exists yet. The ``-drc_report_iter_step 1`` option wrote
no report of its own after the first pass.

5 Markers by cell and by strap column
=====================================

``scripts/route_markers.py`` reads a routed database and its marker
report and counts the markers by class, by the cell family under each
marker, and by the marker's place within the 5.4 um pitch of the core's
M5 straps. On the first routed partition (the RTL of ``8f1e5cd``, two
passes, 5,387 markers) it gave::

   Lef58EolKeepOut M2: 2232 markers by cell family (markers, share, cells, markers a cell)
     AO221x1                 894  40.1%    1629   0.549
     OA222x2                 438  19.6%    1934   0.226
     OA211x2                 225  10.1%    3526   0.064
     AO32x1                  165   7.4%    1036   0.159
     SDFHx1                  111   5.0%   12939   0.009
     AO21x1                   96   4.3%    4887   0.020
     ...
     AO222x2                  24   1.1%     116   0.207

   Markers by place in the 5.4 um strap pitch, 0.27 um bins from the core edge
     Metal Spacing M3             22  670    8    9    5    3    7   11 ...
     Short M3                      1   94    3    3    6    4    5    3 ...

Two causes stand out. Four complex cell families (AO221, OA222, AO222 and
AO32) carry 1,521 of the 2,232 M2 end-of-line keep-outs, 285 of the 413 M2
end-of-line spacings and at least 147 of the 214 M2 shorts, at 0.16 to 0.55
markers a cell where the other families have 0.01 to 0.06. And 764 of the
970 M3 spacing faults and shorts lie in one 0.27 um bin of the strap
pitch: the strap pairs' column, where each M5 strap meets every M2 rail
of its net through a stacked via whose M3 pads stand every 0.54 um, and
signal wires pass between the two nets' pads. The stock ASAP7 grid has
the same straps at 11.88 um; the partition's 5.4 um pitch, chosen for
IR drop, doubles the columns.

A trial of both remedies ran on a branch of its own: the four families
barred in synthesis and repair (``SYNTH_DONT_USE`` and
``flow/common/dont_use.tcl``), and an M3 obstruction under each of the 25
strap pairs of the core grid (``flow/rdu_part/pdn.tcl``), kept as
2026-12-22-routing-trial.patch beside this record (``git apply`` on
``92a2404``). It was built
from synthesis with ``make part-global-route FLOW_THREADS=3`` and routed
with ``make part-route DETAIL_ROUTE_END_ITERATION=1`` at 12 threads.

=================================== ===================== =====================
Figure                              Frozen flow           Trial
=================================== ===================== =====================
Cells at synthesis                  73,441                76,373
Cell area at synthesis (um2)        11,829.3              11,988.6
SS setup / FF hold at the tree      -1.2 / -14.7 ps       -8.1 / -21.6 ps
SS setup / FF hold at global route  +0.1 / -7.1 ps        -1.0 / -14.7 ps
Hold endpoints left by touch-up     11                    20
Global route overflow               0                     0
Markers at 60% of pass 1            13,163                11,044
Pass 1 markers / time               31,096 / 39 min 47 s  27,573 / 30 min 3 s
=================================== ===================== =====================

The first pass's markers by class and layer, frozen flow against trial::

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6
   CutSpcTbl            0      0      0      0    383      0    338      0     29      0
   EOL                  0   1568      0    289      0    145      0     32      0      1
   Metal Spacing       75    663      0   1956      0    571      0    309      0     35
   Recheck             25   4708      0   2890      0    696      0    127      0     11
   Short                0   1852     77    818     19    496     50    242      5     33
   eolKeepOut           0  10776      0   1027      0    712      0    132      0      6

   Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6
   CutSpcTbl            0      0      0      0      0    434      0    299      0     32      0
   EOL                  0      0   1249      0    306      0    152      0     36      0      5
   Metal Spacing      157      0    664      0    784      0    657      0    282      0     36
   Recheck             23      0   4417      0   2940      0    906      0    160      0      3
   Short                0      1   1971    106    914     43    647     45    218      1     27
   eolKeepOut           0      0   7980      0   1127      0    798      0    135      0     18

The M3 obstructions took M3 spacing faults from 1,956 to 784, and barring
the four families took the M2 end-of-line keep-outs from 10,776 to 7,980
and the M2 end-of-line spacings from 1,568 to 1,249. M4 took some of the
load (spacing 571 to 657, shorts 496 to 647), and M2 shorts stayed (1,852
to 1,971). The pass was 11% lower and a quarter shorter. The M2 keep-outs
remain the largest class by far, so the two remedies are part of the cure
and not the whole of it. The second pass, which took the frozen flow from
31,096 to 5,321, ran after this record was written; the trial is not yet
merged.

6 Repair stage on the top's routed database
===========================================

The repair stage now keeps one incremental global route around all its
changes, removes no buffer in setup repair (buffer removal inside an
incremental session stopped global routing with ``GRT-0703``, or crashed),
locks the placement of unchanged cells and unroutes only the nets whose
pins changed. On a copy of the top routed on the partition's global-route
views it found SS setup -17.6 ps and FF hold -0.2 ps on its extraction,
trimmed the trunks with 9 buffers, repaired to -1.9 ps and +0.1 ps
(estimated) and left 181 nets to route again, 0 cells moved. Its detailed
route, at 4 threads, then routed every net again all the same::

   [INFO DRT-0157] Number of guides:     150840
       Completing 20% with 155709 violations.
       Completing 30% with 167300 violations.

and was stopped there. The stage therefore stays out of the chain to the
final database at both levels.
