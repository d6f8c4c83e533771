.. ============================================================================
.. 2026-12-25-vt-swap.rst   Repair stage again, threshold swaps, top scan_en
.. ============================================================================

==============================================================================
Run record: repair stage again, threshold swaps and the top's scan enable
==============================================================================

1 Runs
======

The machine of this record (15 cores, 47 GB) kept the build folder of
``runs/2026-12-24-stray-header.rst``. All runs are of 2026-12-25, from
07:40 UTC, on the changed design of that record (RTL of ``af916d3``,
constraints of ``56ddbda``).

* ``make signoff-base SIGNOFF_RECORD=--record FLOW_THREADS=12
  DETAIL_ROUTE_THREADS=14`` at ``f98389d``, from the partition's repair
  stage on. Its makes were stopped at 08:36 UTC, 32 minutes in, so that
  the threshold-swap stage could join the flow; the repair stage's own
  session ran on to its end (section 2).
* ``make build/flow/tulcea_rdu/9_global_route.odb FLOW_THREADS=2`` at
  ``f4f0b07`` on the partition views of ``7bd3264``, stopped in its third
  global-route session, and two probes of its second session's database
  (section 4).
* Probes of the threshold-swap script on the repair-stage databases of
  ``7bd3264`` and of this record (section 3).
* ``make signoff-base SIGNOFF_RECORD=--record FLOW_THREADS=12
  DETAIL_ROUTE_THREADS=14`` at ``f5065db``, from the partition's final
  database on (sections 5 and 6; timeline in
  ``runs/2026-12-25-vt-swap.timeline.txt``, which the schedule writes and
  which holds the steps that had ended when this record was written; the
  top's whole run was still running).

2 Partition repair stage
========================

The repair stage of ``f98389d`` differs from that of ``7bd3264``
(``runs/2026-12-24-stray-header.rst``, section 9) in two ways: each hold
delay cell whose output keeps less than 5 ps of setup is taken out again
(``1490832``), and the clock hook splits a leaf net that also drives an
inverter among its register clock pins, the inverter staying on its
driver (``f98389d``). Its log (``build/flow/rdu_part/logs/11_eco.log``)
and report (``reports/11_eco.rpt``):

* Before repair, on the extraction of the detailed route: SS setup
  -32.9 ps, FF hold -15.1 ps. Setup repair reached +5.0 ps with 37 cells
  resized and 2 buffers; hold repair inserted none. The hold path
  touch-up placed 60, 22 and 9 delay cells in three rounds, 7 endpoints
  left in each; the guard took none of them out again.
* The clock hook split 8 leaf nets, among them the one that had read
  71.86 ps at TT (``ECO clock: ... g_queue[15].g_entry[4].entry_clk
  drives INVx2_ASAP7_75t_L too, which stays on its driver``, then ``split,
  4 of 8 pins``). The worst clock slew at SS fell from 104.1 ps before the
  hook to 61.8 ps after the route (about 57 ps at TT, whose limit is
  60 ps).
* The route of every signal net on the kept guides ended with **0
  markers** after eight passes (28,351, 3,925, 2,519, 190, 34, 4, 2, 0)
  in 87.8 minutes at 14 threads, peak 37.6 GB, with no rerun on
  ``DRT-1231``.
* After the route, the stage's own report: SS setup **-24.9 ps**, FF hold
  **-0.5 ps**. The setup misses are the fill and notice input paths, as in
  ``7bd3264``: the guard judges each delay cell on estimated wires, and
  the route over the whole die moves every wire after it.

3 Threshold swaps on the routed database
========================================

Each cell of the platform has the same outline and pins in its LVT, SLVT
and RVT forms, so a swap keeps every wire (``signoff help closing``, ASAP7
power). The new stage ``11_1_vt_swap`` (``flow/common/vt_swap.tcl``) reads
the repair stage's database and extraction, walks each path under 4 ps of
setup at SS from its endpoint back to the launching register or port, and
swaps one cell at a time to SLVT until the endpoint meets 4 ps; a swap
that leaves a path through the cell under 3 ps of hold at FF, or gains
nothing, is taken back. Paths under 2 ps of hold at FF then get SLVT
cells back to LVT while setup keeps 4 ps. Delay cells are tried last.

The script took four forms in probes (``-threads 4``, about 10 minutes
each):

* The first form (``6e8df58``) looked each endpoint and cell up again by
  its name and read slacks from the pins' slack property. On the repair
  stage's database of ``7bd3264`` it reported SS setup -26.8 to +1.7 ps
  with 17 cells swapped; on this record's database it reported -5,223.4 ps
  after its swaps, and the same database read afresh gave -9.5 ps at
  ``u_tracker/notice_entry[46]``, whose pin slack in that session read
  -1.6e12 ps. A name with brackets, looked up again, reads as a pattern.
  The +1.7 ps of ``6e8df58``'s message therefore does not stand.
* Swapping an LVT cell to RVT for hold stopped the session with signal 11
  in ``sta::equivCellsArcs``: the flow reads RVT timing for inverters,
  buffers and registers only, and the master had no Liberty cell. The
  hold round now swaps SLVT cells to LVT only, and every twin must have a
  Liberty cell.
* The form of ``dea5855`` keeps paths, cells and pins as timing objects
  and reads slacks from enumerated paths. On this record's repair-stage
  database: 25 cells to SLVT in two rounds, 3 cells back to LVT for hold,
  then SS setup **-0.5 ps** on one endpoint and FF hold **+0.7 ps**
  (``reports/11_1_vt_swap.rpt``). The endpoint left is register-file write
  data, ``u_part_in/bank_read_row[4]`` through three HB4 delay cells to
  ``u_data_buf/g_sram[1].u_sram/u_macro/wdata_in[15]``; the stage took
  back three swaps on it and swapped no other cell on it.

The stage's database of the last probe was made by the committed script
of ``dea5855`` with the same inputs, so it was put into the build folder
with the stamp that make writes for it (the script's and inputs' hashes),
and the run of section 5 took it as built. A clean build runs the stage
itself.

4 The top's scan enable
=======================

The partition's timing view asks for ``scan_en`` 159.9 ps ahead of its
clock pin, and the top's clock reaches the partitions' clock pins about
300 ps before its own registers (772.9 ps against 443.2 ps at SS in the
probe below). With the top's 500 ps budget, what remains for the path
from the port at the south-west corner to ``u_part3/scan_en``, about
600 um away, is 12.8 ps on the top of ``7bd3264`` after its repair stage
and -19.6 ps in the probe below, while the port alone takes 31 to 49 ps.

``f4f0b07`` timed ``scan_en``'s ``link_clk`` paths at 300 ps in the flow
only, so that the repair might build a direct distribution. A first form
appended a second input delay with ``-add_delay``; OpenSTA keeps the first
delay of a port whose delay has a reference pin, and the probe still read
500 ps, so the figure was chosen where the delay is first set. The top's
flow to global route on the partition views of ``7bd3264`` then read, at
the clock tree stage, SS setup -212.3 ps at ``u_part3/scan_en`` on
estimated wires, and at its first global route -755.8 ps. A probe of its
second global-route session's database read -678.7 ps at
``u_part3/scan_en`` against the 300 ps target::

   772.9  772.9   clock network delay (propagated)
   300.0 1072.9 v input external delay
    49.2 1122.2 v scan_en (in)
   ...   (ten buffers, 86.1 to 127.0 ps a stretch between them)
    66.3 1931.9 v u_part3/scan_en (rdu_part)     slew 200.4 ps
  443.2 1443.2   clock network delay (propagated)
 -159.9 1253.3   library setup time
                 -678.7   slack (VIOLATED)

With timing-driven layer assignment of 5% of the nets
(``global_route -critical_nets_percentage 5``) the figure was the same.
The easier target did not lead the repair to a shorter distribution, so
``c105ca1`` takes it back, and the flow times ``scan_en`` at its budget
again. The stretches between the repair's buffers are slow wire; a
distribution of planned repeaters on the upper layers was not tried.

5 Partition sign-off run
========================

The partition's final database (fillers, DEF, netlist, GDS) and its
views were written from the swap stage's database in 2 min 20 s and
6 min 55 s; the four-state check passed on both levels' netlists (2 of 2
planted faults caught at each). The partition's whole sign-off run (step
``base-part-run``, 53 min 32 s): **SIGNOFF OPEN**, 27 checks passed::

   SIGNOFF OPEN rdu_part (not signed off): 27 passed; open: slack; not applicable: frozen, antenna, rebuilt, levels, faults, record

* slack: setup in ``func`` at SS **-4.66 ps** on 12 of 40,227 endpoints,
  TNS -24.4 ps, the worst ``wbn_valid`` to ``u_tracker/notice_skid[23]``
  and ``fill_line[15]`` to ``u_tracker/fill_skid[1][16]``; +65.8 ps at TT
  and +96.1 ps at FF; ``shift`` meets setup (+413.4 ps at SS). Hold passes
  at every corner in both modes: +10.6 ps at SS, +7.4 ps at TT, **+2.9 ps**
  at FF. The swap stage had read these input paths 4 to 5 ps better on its
  own extraction and met its 4 ps margin there. A probe outside sign-off
  (the final database, sign-off's SS and FF extraction, ``func.sdc``) read
  ``scan_en`` to ``u_core_out/u_port_gate/u_icg/SE`` at -2.9 ps at SS and
  +12.0 ps of hold at FF, so ``scan_en`` is among the 12; the probe's
  script was a scratch file and is not in the repository.
* clocks pass: clock slew 56.2 ps at TT at most
  (``u_core_out/g_queue[1].g_entry[5].entry[9]``), port registers within
  37.4 ps of their mean at SS (50 ps allowed).
* Passed as well: electrical (slew 0.3006 ns at most), routing (0 of
  83,677 nets open, 0 violations), DRC on the deck's sample of 59 of 294
  windows, LVS, IR drop 0.41% (VSS) and 0.39% (VDD), power 87.6 mW,
  equivalence (13,106 registers), gate simulation, rtl, bench, coverage
  (lines 99.63%, branches 99.58%), mutants (90.0%, control 95.0%),
  design, structure, crossings, constrained, exceptions, sdc,
  parasitics, corners, macros, placement, grid, size, goals and lock.

The figures went to ``runs/signoff.csv`` (``--record``). The layout
picture ``runs/images/rdu_part_vt_swap_routed.png`` is drawn by OpenROAD
from this final database (``make build/flow/rdu_part/reports/final.png``).

6 Top on the new views
======================

The top's flow (step ``base-top-flow``) started at 11:07 UTC on the views
of section 5.

* Global route (``build/flow/tulcea_rdu/reports/9_global_route.rpt``):
  no overflow, SS setup **-826.3 ps** (TNS -93,586.5 ps), FF setup
  -621.1 ps, FF hold -8.9 ps. The worst setup paths are ``scan_en`` into
  the partitions: -826.3 ps into ``u_part3``, -626.7 ps into ``u_part2``,
  -340.4 ps into ``u_part1`` and -139.8 ps into ``u_part0``, then
  ``scan_en`` to the top's own SE pins (-135.5 ps at
  ``u_link_rx/flit[112]``). Into ``u_part3``: clock network 705.6 ps at
  the top's registers' mean, 500 ps of input delay, 47.8 ps at the port,
  nine buffers with 87 to 127 ps a stretch between some of them, and
  201.1 ps of slew at the pin, against 419.4 ps of clock at the
  partition's pin and 161.9 ps of setup in its view.
* Detailed route: 0 markers after six passes (3,822, 504, 136, 1, 1, 0).
* Repair stage (``reports/11_eco.rpt``): before, on the routed
  extraction, SS setup -642.1 ps and FF hold -24.5 ps. The trunk trim put
  in 9 buffers (link_clk trunks 426.3 to 443.9 ps after routing the trim,
  ring_clk 369.3 to 383.4 ps); the trim's route stopped once on
  ``DRT-1231`` (``u_ingress/head_second[385]``, an SE pin) and ended with
  35 markers. Setup repair stopped at -800.6 ps (1,181 endpoints left, all
  ``scan_en``), hold repair inserted 22 buffers and the hold path touch-up
  11 delay cells. The route of every signal net again on its guides (the
  top's ``eco_route.tcl``, new in ``f4f0b07``) ended with the same **35
  markers** after its first passes (3,920, 516, 171, 42, 35, then 35 in
  every later pass) in 14.4 min at 14 threads, peak 15.8 GB: 30 metal
  spacing, 4 shorts and one cut spacing, every one between a clock net
  (trunk and tree nets of ``link_clk``, ``ring_clk`` and the ingress
  clock gates, which carry the wide non-default rule) and VDD, VSS or
  ``ring_rst_n``. The route of the changed nets alone in the run of
  ``7bd3264`` had ended with 35 markers too; the cause was not examined.
  After the route: SS setup -701.2 ps, FF hold -1.2 ps.
* Threshold swaps (``reports/11_1_vt_swap.rpt``): 112 cells to SLVT in
  three rounds on the ``scan_en`` paths to the top's own SE pins, which
  lie within the stage's reach of 60 ps, none back to LVT; the worst
  figures stay SS setup -701.2 ps (``u_part3/scan_en``, beyond the reach)
  and FF hold -1.2 ps, whose one endpoint the hold round could not mend
  (18 swaps taken back).

The top's whole sign-off run (step ``base-top-run``) started after its
flow at 12:40 UTC and could not end within the session; no figure of it is
recorded here. Flat timing waits for it. Beside it:

* ``make check-layout``: FAIL. At the partition, utilization 49.45% of
  the core in the synthesized netlist against 48.6 to 49.0%; outline,
  channels, SLVT (8.0%), pins, tree, port-register skew (25.9 ps) and
  macro clock slew pass. At the top, link_clk registers behind the ports
  within 36.5 ps of their mean (``core3_ready``), and boundary skew
  40.1 ps (``u_part0`` to ``u_part1``, data), 30.9 ps (``u_part1`` to
  ``u_part2``, data), 32.4 ps (``u_part0`` to ``u_part1``, scan) and
  36.8 ps (top to ``u_part3``, scan), against 30 ps; the other boundaries,
  pins, trees, channels, SLVT (6.9%) and macro clock slew pass.
* ``make scan-shift``: every chain of each level shifts clean (16 runs of
  SCAN SHIFT PASS), and 4 of 4 planted faults are caught at each level.
* ``make handoff``: the views of both levels were written
  (``build/handoff/base``), each corner in a session of its own. They
  stand on a top that sign-off has not judged.
