.. ============================================================================
.. 2026-12-21-freeze-route.rst   Partition rebuilt on the frozen RTL
.. ============================================================================

===================================================================
Run record: partition and top rebuilt on the frozen RTL, 2026-12-21
===================================================================

1 Runs
======

The partition was rebuilt from the synthesis of the frozen RTL
(``912bdf0``, 73,441 cells, the netlist of 2026-12-21-freeze-place.rst)
with ``make part-route`` at ``FLOW_THREADS=8`` and 12 threads for the
detailed router. The build started at commit ``b287303`` and reached the
clock tree stage at ``d7eb004``; the tree stage was stopped and started
again at ``a296777`` to take the scan reorder (2026-12-21-scan-reorder.rst),
and the global route stage ran twice, because its first run died at its
last line (``STA-0341 incomplete command at end of file``) when its script
was edited while it ran. The stages read the scripts of these commits:

=================================== ==========
Stages                              Commit
=================================== ==========
Floorplan to detailed placement     ``b287303`` (floorplan and pins as in ``d7eb004``)
Scan stitch and clock tree          ``a296777``
Global and detailed route           ``c18033e``
Top, floorplan to detailed route    ``743d1d3``
=================================== ==========

The top was built alongside with ``make top-route
PART_VIEW_DB=9_global_route.odb FLOW_THREADS=3 DETAIL_ROUTE_THREADS=4``, on
views written from the partition's global route database, so its figures
are estimates of the routed partition.

2 Changes to the partition's flow
=================================

=============================== ============================================================
Change                          Reason
=============================== ============================================================
Frozen outline, core and pins   The floorplan reads 134.46 x 201.69 um and the 1,714 pins from
                                committed files, so every revision is placed alike
One site of padding each side   Meant to keep an M2 end of line between neighbours' pins
M5 straps every 1.08 um over    The first pass's IR drop peaked at a tracker register file,
the register files              whose M4 rails met an M5 strap only every 5.4 um
Port budgets of the pass-       The top's share kept out of the partition's: 110 ps of setup,
through ports                   40 ps of hold (specification, port budgets)
Write clock one buffer later    The late write data get the buffer's delay on their setup
Scan chains reordered after     Hold cells on shift paths
the tree
Slew repaired with 10% margin   92 pins over the slew limit after the first pass's routing
at global route
Router runs to its own end      It was stopped after two passes before
=============================== ============================================================

3 Stages
========

The placement and the stages before routing gave these figures, against the
first full pass on the RTL of ``8f1e5cd`` (2026-12-21-part-route.rst and
2026-12-21-part-signoff.rst).

=================================== ===================== =====================
Figure                              First pass (8f1e5cd)  Frozen RTL
=================================== ===================== =====================
Outline (um)                        133.38 x 200.07       134.46 x 201.69
Utilization after placement         48.97%                49.7%
Setup WNS at SS after placement     -0.2 ps               +0.3 ps
Hold delay cells after global route 7,480                 2,387
Instances after global route        86,134                83,486
Global route overflow               0                     0
SS setup / FF hold at global route  +0.6 / +6.2 ps        -14.8 / -12.0 ps
=================================== ===================== =====================

Placement met setup with the tighter port budgets, its worst paths now
the notice valid and core ready inputs (+0.3 ps). The scan reorder cut the
link domain's leaf changes along its chains from 10,459 to 1,560, and the
tree stage's hold repair found 2,047 endpoints to repair. It left FF hold at
-14.7 ps, at the tracker's fill skid registers, because each further delay
cell on a fill input would break setup there: an HB4 cell takes 35 ps at
FF and 81 ps at SS, and the fill inputs now have 110 ps less of the cycle.

At global route setup at SS was repaired to +0.03 ps before hold repair,
and hold repair then took it to -14.8 ps. The worst path runs from the
staging bank's read row through four BUFx3 stages at 140 ps of slew
each, then an HB4 delay cell that hold repair put on a write-data input of
the data buffer, whose write clock is now 18.6 ps later than the read
row's register::

   12.8  164.8  130.6  477.7 ^ u_part_in/bank_read_row[11]$_SDFF_PN0_/QN (SDFHx1_ASAP7_75t_L)
   31.4  141.2   91.7  569.4 ^ u_part_in/place12690/Y (BUFx3_ASAP7_75t_L)
   ...
    1.6   39.8   87.0 1055.4 v u_part_in/hold16323/Y (HB4xp67_ASAP7_75t_L)
   ...
                      -14.8   slack (VIOLATED)

So the later write clock moved the write data's miss from setup into the
hold repair's delay cells on the same paths, and did not remove it.

A trial of the global route stage on a copy of the tree stage's database
(``openroad -threads 6``) ran setup repair once more after hold repair.
It found nothing to repair (``RSZ-0098 No setup violations found``), and
the stage still ended at -14.8 ps: the miss appears only after the last
incremental route and legalization, whose parasitics the repair had not
seen. A second trial added a setup repair after that last route, with an
incremental route of its own. It resized 6 cells, removed 1 buffer and
swapped 3 pin pairs, and the stage ended at +0.1 ps of setup at SS, with
FF hold unchanged at -12.0 ps (TNS -277.9 ps against -272.3 ps). The global
route stage now ends that way (``flow/common/global_route.tcl``); the
frozen partition's database has not yet been rebuilt with it.

4 Detailed route
================

=================================== ===================== =====================
Figure (12 threads)                 First pass (8f1e5cd)  Frozen RTL
=================================== ===================== =====================
Pass 1 markers                      29,424                30,972
Pass 1 time                         43 min 52 s           36 min 51 s
Pass 1 M2 end-of-line keep-outs     10,509                10,623
Wire length after pass 1            663,451 um            726,238 um
=================================== ===================== =====================

The padding did not lower the first pass's markers: the M2 end-of-line
keep-outs stayed at 10,623. They are spread over the whole core, between
4 and 107 markers in each 10 um square of the first pass's final map, with
no hot spot, and global route had no overflow. For scale, the flow's stock
ASAP7 design (gcd, 441 nets, placement density 0.35) left 63 markers
after its first pass, 33 of them M2 end-of-line keep-outs, or 0.14 a net,
where the partition leaves 0.38 a net at density 0.60. The first pass
was 16% shorter, with 3,000 fewer cells and about 5,100 fewer delay cells.

The second pass left 5,365 markers in 63 min 54 s (5,387 in 68 min 42 s
before), so the two runs converge at the same rate. The third pass stood at
70% with 4,541 markers when the kernel killed the router for memory::

   Out of memory: Killed process 17032 (openroad.bin) total-vm:33396200kB, anon-rss:32697308kB

It held 32.7 GB while a CI run on a clean clone and the final revision's
mutant run shared the 47 GB machine. The router needs the machine to
itself at 12 threads, and no database of the frozen partition's detailed
route exists yet.

5 Repair stage on the routed database
=====================================

The repair stage (``flow/common/eco.tcl``) had never run. It was tried on
top C's routed database with ``openroad -threads 4``:

- Read back at each corner, its extraction gave SS setup -35.1 ps and FF
  hold -3.3 ps, near the whole run's -31.7 and -2.6 ps. The extraction
  alone, before that, gave -123.0 ps, and repair fell back on wire-load
  models (``EST-0027``) once the first cell went in.
- On the extraction the top's trunks read 491.7, 507.2, 530.0 and 487.6 ps
  at SS, where global route had given 516 to 554 ps, and the top's
  registers 719.4 ps: the partitions' registers were clocked 36.8 ps after
  the top's at the latest trunk.
- Incremental global routing stopped at the first repaired net
  (``GRT-0703 No segment was found in the routing that connects to the pin
  position``), whether it started before the first change or after a
  global route of the session.
- Without it, the changed nets were unrouted and globally routed again,
  and the detailed router then routed every net again (156,628 markers at
  20% of its first pass).

The final database therefore stays the detailed route's, and the stage's
slew repair moved to global route.

6 Top on the frozen outline
===========================

The top's grid generator stopped on the frozen outline::

   [WARNING PDN-0178] Remaining channel (627.5880, 5.1210) - (627.9120, 209.2590) on M2 for nets: VDD
   [ERROR PDN-0179] Unable to repair all channels.

The strip between partition 3's halo and the east core edge is 0.32 um
wide, and its rows' rails met no strap. Its 755 rows and their end caps
now go. The same strip explains top C's ten M6.W.5 markers at
x = 622.3 um: there the core grid's M6 straps, cut at the partition's
halo, ended 36 nm short of the core edge. On the frozen outline that piece
is 0.32 um wide, above the 44 nm of the rule.

Trunk buffers every 100 um instead of 60 brought the trunks at placement
from 557.6 to 526.7 ps, and the top's registers were delayed to 832 ps to
meet the partition's insertion of 316.6 ps in its global-route view.

7 Top on the partition's global-route views
============================================

The top routed with no overflow and 0 router markers (detailed route at 4
threads). Its timing was read by ``signoff run signoff/tulcea_rdu.toml
--only slack,clocks,electrical -j 3`` on views of the partition's global
route database, so the figures are estimates:

=================================== ===================== =====================
Figure                              Top C (whole run)     Frozen outline (est.)
=================================== ===================== =====================
SS setup WNS                        -31.7 ps (8)          -14.5 ps (42)
SS setup TNS                        -83.7 ps              -184.7 ps
FF hold WNS                         -2.6 ps (7)           -4.4 ps (17)
Worst setup endpoint                fill3_valid, u_part3  wbn1_core[0], u_part1
Worst hold endpoint                 wbn2_valid, u_part2   link_flit[231], u_link_rx
Electrical                          pass                  pass
=================================== ===================== =====================

The pass-through inputs still miss setup, now by less and at the partition
whose trunk is fastest. A probe read the trunks again on sign-off's
extraction (``trunk_balance`` of the top's global-route script):

=============== =============== ===============
Trunk, SS (ps)  Global route    Extracted
=============== =============== ===============
u_part0         529.7           477.3
u_part1         520.5           431.0
u_part2         523.8           446.4
u_part3         525.9           469.9
Top registers   843.6           768.7
=============== =============== ===============

The trunks balanced within 9 ps at global route spread over 46 ps once
routed, and ran 52 to 89 ps faster, each by its own amount. On top C,
with a buffer every 60 um, the same comparison gave 7 to 66 ps. Balancing on these figures needs the trunk trim on
the routed, extracted design, which waits for the repair stage's routing
(section 5). At FF the top's link input registers miss hold by 4.4 ps:
their tree now carries 20 delay stages to meet the partitions.
