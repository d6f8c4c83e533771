.. ============================================================================
.. 2026-12-23-repair-balance.rst   Partition repair stage, trunk balance, views
.. ============================================================================

==================================================================================
Run record: the partition's repair stage, the top's trunk balance and flat timing
==================================================================================

1 Runs
======

All runs of 2026-12-23 on this machine (15 cores, 47 GB), from the
partition's routed database of ``make part-route`` at ``0558dfa``:

* ``make part-eco FLOW_THREADS=8`` at ``c77639a`` with the partition's new
  clock hook (committed in ``9b40582``), on the machine alone.
* ``make flat-timing`` and ``make flat-timing-cases`` on the databases and
  extractions of ``make signoff-base`` at ``38146d2`` (record
  ``2026-12-23-signoff-base.rst``), with the port reference of ``b7b4d48``.
* The partition's SS, TT and FF views written from its routed database
  (``10_detail_route``) with the view script of ``9b40582``, and the top
  from its floorplan to global route on them at 4 threads, in a scratch
  build folder.
* ``make signoff-base SIGNOFF_RECORD=--record DETAIL_ROUTE_THREADS=8`` at
  ``f3a6dbd``, with the partition's final database taken from its repair
  stage (sections 6 to 9).

2 The partition's repair stage
==============================

The repair stage (``flow/common/eco.tcl``) reads the routed database,
extracts it, repairs slew, setup and hold on the extraction, legalises the
new and resized cells with every other cell locked, removes the wires of
the nets whose pins changed or moved and routes them again. On the
partition it had been stopped twice: by the kernel at 26.8 GB in its first
router pass while the top ran beside it, and earlier by hand. This time it
had the machine to itself.

The new partition hook ``flow/rdu_part/eco_clock.tcl`` splits leaf clock
nets whose worst clock pin reads more than 58 ps of slew at SS (the
whole run's TT slew was 0.92 times the SS slew on the same pins)::

   ECO clock: clknet_1_1__leaf_u_core_out/g_queue[13].g_entry[3].entry_clk split, 6 of 11 pins to clkbuf_1_1__f_..._split
   ECO clock: clknet_6_47__leaf_link_clk_regs split, 4 of 7 pins to clkbuf_6_47__f_link_clk_regs_split

The repairs, on the stage's own extraction::

   before  SS setup   -14.7 hold    14.5  FF setup   124.4 hold    -3.2
   [INFO RSZ-0034] Found 8 slew violations.
   [INFO RSZ-0038] Inserted 7 buffers in 8 nets.
   setup repair: WNS -14.653 -> 5.998 ps, 12 instances resized (10 by Vt)
   hold repair: 119 endpoints within the 8 ps margin, WNS -23.927 -> 0.317 ps
   ECO: 166 nets to route again

The detailed router passed over the whole die seven times, as on the
first route, but from far fewer markers (first route: 27,785, 3,053,
1,793, 84, ...)::

   [INFO DRT-0199]   Number of violations = 1562.
   [INFO DRT-0199]   Number of violations = 956.
   [INFO DRT-0199]   Number of violations = 930.
   [INFO DRT-0199]   Number of violations = 23.
   [INFO DRT-0199]   Number of violations = 8.
   [INFO DRT-0199]   Number of violations = 8.
   [INFO DRT-0199]   Number of violations = 0.
   detailed route: 82.5 min, 0 markers, 0 reruns on DRT-1231

Its report on the final extraction::

   after   SS setup    -1.9 hold    14.4  FF setup   124.4 hold    -8.0
   after  clock slew SS 56.1 ps u_core_out/g_queue[14].g_entry[4].entry[8]$_DFF_P_/CLK

The clock slew at SS fell from 67.2 ps to 56.1 ps at the worst pin. The
hold miss of -8.0 ps at FF is ``u_core_out/beat_grant[1]``: the split of
``clknet_6_47__leaf_link_clk_regs``, a net that drove the leaf buffer
``clkbuf_leaf_243`` as well as ``beat_second``'s clock pin, left that leaf
buffer behind 30 ps more wire at FF once routed, so its registers are
clocked 57 ps after the register that launches into them.

A session in sign-off's order (the extraction read before the
constraints) read the same database at SS setup -5.9 ps (the fill inputs'
skid registers) and FF hold -8.0 ps (``beat_grant[1]``), with the notice
and fill skid registers at -4.6 ps. The stage had read its constraints
before any parasitics, so its port reference, the register nearest the
mean clock arrival, was chosen on clock arrivals without wires, and it
repaired the fill inputs to +3.8 ps against a reference that sign-off
does not choose.

3 Slew limit and mean insertion in the partition's views
========================================================

``write_timing_model`` writes no slew limit, so neither the top's repair
nor its sign-off checked the partition's pins. Flat timing of
``38146d2`` found the scan hop from ``u_part1`` to ``u_part2`` 57.4 ps
short at SS: a BUFx2 port buffer drove 83.7 fF of top wire at 555.6 ps.
The views now carry the kit's limit of 320 ps on every pin
(``default_max_transition``).

The top balanced its trunks on the view's ``max_clock_tree_path``, the
latest register's late arrival, and on the trunks' late arrival, against
the mean of the top's registers taken midway between early and late. On
the routed partition the registers' mean, taken the same way, is::

   timing view SS:   /* mean_register_insertion link_clk 259.88 */
                     /* mean_register_insertion ring_clk 66.86 */
   timing view FF:   /* mean_register_insertion link_clk 161.27 */
                     /* mean_register_insertion ring_clk 41.06 */

against 302.2 ps of ``max_clock_tree_path`` at SS, 42.3 ps later. The top
of ``38146d2`` therefore clocked its partitions ahead of its own
registers: in flat timing at SS, the top's reference register
``u_decode/bus_data[2][93]`` at 812.6 ps (late) against the fill skid
registers of ``u_part2`` at 661.6 ps (early). Each view now states the
mean in a comment, and ``flow/tulcea_rdu/clock_tree.tcl`` reads it and
takes every trunk and register arrival midway between early and late.

On views written this way from the partition's routed database, the top
from its floorplan to global route at 4 threads (scratch build)::

   Clock link_clk round 1: trunks 470.1 ps, partition insertion 259.9 ps, top registers 718.8 ps, offset 11.2 ps, 0 stages
   Trunks of link_clk: u_part0/link_clk 501.5, u_part1/link_clk 491.5, u_part2/link_clk 491.5, u_part3/link_clk 495.0; latest 501.5 ps, partition insertion 259.9 ps, top registers 749.4 ps, offset 12.0 ps
   SS  setup WNS      0.1 ps  TNS        0.0 ps  hold WNS     16.8 ps  TNS        0.0 ps
   FF  setup WNS    145.2 ps  TNS        0.0 ps  hold WNS      0.1 ps  TNS        0.0 ps

4 Port reference of flat timing
===============================

Flat timing read the top's constraints as they stand, so the sign-off
helper's ``at_mean_arrival`` took the mean over every register of the
flat netlist, the partitions' 52,000 included, while the top's own
sign-off, which sees the partitions as hardened blocks, takes the mean of
the top's registers. The flat reference sat about 90 ps earlier than the
top's at FF. ``scripts/flat_timing.tcl`` now reads a copy of the
constraints in which ``at_mean_arrival`` is ``top_mean_arrival``, the same
rule over the registers outside the partitions, and names the register it
chose. On the databases of ``38146d2``:

=========== ================== ================== ================== ==================
Mode        SS setup           SS hold            FF setup           FF hold
=========== ================== ================== ================== ==================
func        -57.4 ps (-57.4)   +18.1 ps (-26.8)   +150.7 ps (+172.5) +0.8 ps (-21.6)
shift       +347.8 ps (+347.8) +24.5 ps (-27.1)   not run            not run
=========== ================== ================== ================== ==================

(figures of ``2026-12-23-signoff-base.rst`` in brackets). The setup side
at SS then failed at the fill inputs as well as the scan hop: 40
endpoints, the worst besides the scan hop ``u_part2/u_tracker/
fill_skid[1][58]`` at -24.1 ps, which section 3 explains. A planted
fault, constraints whose port budgets name no reference register, fails
with ``calls at_mean_arrival nowhere``; the four older planted faults
still fail as expected.

5 Cut resistances in the flow's extractions
===========================================

The partition's whole run on the repair stage's database (section 6)
still found slew over the limit on 15 pins at SS, at the same select nets
of ``u_part_in`` as before, although the stage had repaired every slew
miss that its own extraction showed (8 nets). The technology LEF gives
the cut layers no resistance, and OpenRCX takes a via's resistance from
the technology::

   V1 before 0.0

Sign-off extracts with the resistance of each cut that the platform's
``setRC.tcl`` gives the estimates (V1 to V3 17.2 ohm, V4 and V5 11.8, V6
and V7 8.2, V8 6.3). Every extraction of the flow (the repair stage, the
partition's timing views, the hand-off SPEF and the layout check) counted
each via as a short. ``flow/common/extraction.tcl`` now reads the same
figures from ``setRC.tcl`` and sets them on the cut layers before each
extraction::

   extraction: resistances of 8 cut layers from /opt/orfs/flow/platforms/asap7/setRC.tcl
   V1 17.2  V4 11.8  V6 8.2  V8 6.3

With the change to the repair stage of section 2 (constraints read after
the extraction) and a repair margin of 10 ps of setup at the register
files' clock pins (``flow/rdu_part/eco_constraints.tcl``, taken back before
the reports), the stage was started again from the routed database in a
build folder of its own beside the top's whole run. The kernel stopped it
at 30.3 GB in its router's first pass while the top's run, scan shift,
the hand-off views and the layout check ran beside it. Started again once
those had ended, it reached its router's fourth pass (2,170, 985 and 929
markers after the first three), when a make of the layout picture, which
rebuilds the final database, started the same stage in the main build
folder on the merged fixes, and the kernel stopped the first copy at 36.0
GB. The stage in the main build folder was still routing when this record
was written. Their repairs on the new extraction::

   ECO: 16 register-file clock pins repaired with 10 ps more setup uncertainty
   before  SS setup   -24.7 hold    14.5  FF setup   123.6 hold    -4.2
   ECO clock: clknet_6_47__leaf_link_clk_regs drives BUFx8_ASAP7_75t_L too, left
   [INFO RSZ-0038] Inserted 7 buffers in 8 nets.
   Hold touch-up: 22 endpoints within 8 ps at FF, 13 delay cells, 9 left
   ECO: 217 nets to route again

6 make signoff-base at f3a6dbd
==============================

The schedule took the partition's final database from its repair stage
(section 2), wrote its views with the slew limit and the mean insertion
(SS 260.71 ps, FF 161.96 ps for ``link_clk``), built the top from its
floorplan on them with the new trunk balance, and ran both whole
sign-off runs with ``--record``, scan shift, the four-state check, the
layout checks, flat timing and the hand-off views, in 2 hours 36 minutes
(timeline ``2026-12-23-repair-balance.timeline.txt``, its generated copy).
Scan shift, the four-state check and the hand-off views passed; the
partition's run, the top's run, the layout check and flat timing failed.

7 The partition's whole run
===========================

::

   SIGNOFF FAIL rdu_part: slack, electrical open; clocks failed only on its pending row

=============================== ============================= =============================
Check                           38146d2 (routed database)     f3a6dbd (repair stage)
=============================== ============================= =============================
SS setup                        -14.65 ps, 7 endpoints        -5.57 ps, 12 endpoints
                                (register-file write data)    (fill_id[6] to fill_skid[1][57])
FF hold                         -4.67 ps, 23 endpoints        -8.03 ps, 14 endpoints
                                (notice and fill skids)       (beat_grant[1], section 2)
Slew over 0.32 ns (SS, FF)      20 and 29 pins, 0.3396 ns     15 and 24 pins, 0.333 ns
Clock slew at TT (60 ps)        61.97 ps, 3 pins              49.22 ps, passes
Router markers, DRC, LVS        0, clean, clean               0, clean, clean
IR drop VDD / VSS               0.39% / 0.41%                 0.39% / 0.41%
Mutants                         90.0%                         90.0%
=============================== ============================= =============================

The run failed rather than stayed open because the clock slew now passes
and its pending row had nothing left under it; the row is removed. The
figures were recorded in ``runs/signoff.csv``.

8 The top
=========

At global route the trunks of ``link_clk`` read 491.6 to 500.6 ps at SS
on midway arrivals, against the partition's mean insertion of 260.7 ps
and the top's registers at 770.1 ps (offset -8.8 ps); the stage's repairs
ended at SS setup 0.0 ps and FF hold +0.7 ps with no overflow. The
detailed router ended with no marker. The repair stage read the routed
top's trunks at 401.4 to 453.1 ps, padded them with 9 buffers, and::

   before  SS setup    12.7 hold    22.2  FF setup   157.9 hold    -3.9
   after   SS setup    13.8 hold    23.1  FF setup   158.9 hold   -14.8
   after  link_clk trunks u_part0 449.7 u_part1 446.6 u_part2 451.3 u_part3 456.6, offset 19.0 ps

The whole run::

   SIGNOFF FAIL tulcea_rdu (not signed off): 27 passed; failed: record; open: slack, levels

SS setup passes at +9.9 ps (it missed by 1.04 ps at ``38146d2``). FF hold
misses by 13.86 ps at ``fill3_kind`` into ``u_part3``, 22 endpoints at
partition 3's fill inputs (TNS -126 ps): ``u_part3``'s trunk arrives at
325.1 ps at FF and the view asks 96.4 ps of hold after it, while the
port's data leave the top's reference register at 400.2 ps through one
buffer. The repair stage had padded that trunk by 23 ps at SS and
repaired hold on the pads' estimated wires. DRC on the deck's sample of
windows is clean, and IR drop is 1.74% (VDD) and 1.65% (VSS), 2.15% with
the partition's 0.41% against 3%. The record check failed only on its
pending row, since the run with ``--record`` renewed the top's figures;
the row is removed.

9 Layout checks and flat timing
===============================

=============================================== ================= =================
Check (limit)                                   38146d2           f3a6dbd
=============================================== ================= =================
Top port registers from their mean (30 ps, TT)  55.5 ps           67.7 ps (core3_ready)
Top to u_part0, data (30 ps)                    67.5 ps           31.8 ps
Between partitions, data (30 ps)                34.0, 35.0, 43.2  30.6, 33.5, 35.8 ps
Between partitions, scan (30 ps)                12.7, 11.7, 30.4  11.1, 21.1, 23.4 ps
Top to u_part3, scan (30 ps)                    24.0 ps           44.4 ps
Partition port registers (30 ps)                28.4 ps           31.8 ps (core_ready)
Partition utilization (48.6 to 49.0%)           49.46%            49.46%
=============================================== ================= =================

At TT the partitions' clock pins sit at 334.9, 336.5, 348.0 and 361.8 ps,
and the registers behind a partition's pins spread over 46 ps (518.6 to
564.8 ps on ``u_part0``) against the top's registers at 524.1 ps on
average. The boundary between the top and ``u_part0`` fell from 67.5 to
31.8 ps with the new balance; the trunk to ``u_part3`` sits 27 ps after
``u_part0``'s at TT, where the repair stage's trim balanced them at SS.

Flat timing, with the port reference over the top's registers:

=========== ============== ============== ============== ==============
Mode        SS setup       SS hold        FF setup       FF hold
=========== ============== ============== ============== ==============
func        -1.9 ps        +18.0 ps       +157.0 ps      -24.0 ps
shift       +244.5 ps      +21.4 ps       +463.8 ps      -21.0 ps
=========== ============== ============== ============== ==============

The scan hop's setup miss of ``38146d2`` (-57.4 ps) is gone. The setup miss
is inside each partition, ``bank_read_row[4]`` to the data buffer's write
data, as in the partition's own repair stage report; the hold misses are
the top's at ``u_part3``'s fill inputs seen through the partition's
netlist. Every R9 hop and credit lane meets, the least +19.6 ps of FF hold
from the decoder into partition 0.

10 Found and left
=================

* The repair stage read its constraints before its extraction and counted
  vias as shorts. Both are fixed (``617afa0``, ``9a9fec3``), and the
  partition's repair stage with the fixes was running at the end of this
  record; its figures are not in this record.
* The clock tree and global route stages read their constraints before
  any parasitics too, so their port references are chosen on clock
  arrivals without wires. They are left as they are until the partition
  is placed again, since the change reaches every routed stage.
* The repair stage of the top repairs hold on placement estimates of the
  wires of its new trunk pads, which after routing left 13.86 ps of hold
  at ``u_part3``'s fill inputs.
* The hold touch-up's margin reaches the timer in seconds (README, known
  weaknesses), unchanged.
* The top balances the partitions' mean register insertion over all
  registers, while the boundary skews are read at the registers behind
  the partition's pins: sign-off's mean of the partition's port registers
  at SS is 298.5 ps on its own extraction, against the view's 260.7 ps
  over all registers on the flow's extraction without cut resistances.
  Which of the two, and how much of the difference is the extraction, has
  not been measured.

11 Layout picture
=================

``runs/images/tulcea_rdu_frozen_routed.png`` is drawn by OpenROAD
(``flow/common/layout_image.tcl``) from the top's final database of this
run, scaled to 1,600 pixels wide. The partition's picture is that of
``2026-12-23-signoff-base.rst``.

12 Not run
==========

A clean checkout, the final revision's route, top and runs, runs with
``--release``, and the partition's repair stage with the fixes of section
10 to its end.
