.. ============================================================================
.. 2026-12-21-top-a-signoff.rst   Whole sign-off run of top A
.. ============================================================================

==========================================
Run record: whole sign-off run of top A
==========================================

1 The run
=========

Top A is the top rebuilt on the routed partition's views, with the trunk
trim at global route and the hold touch-up (record
``2026-12-21-top-signoff.rst``, section 2). Its final database and GDS
were moved into ``build/flow/tulcea_rdu`` and judged by
``signoff run signoff/tulcea_rdu.toml -j 6`` at commit ``0c6659c``,
with the partition's final GDS and views of its whole run. The run took
88 minutes, 66 of them in DRC. It was started without ``--record``, so
its ``record`` check failed for want of a row in ``runs/signoff.csv``.

.. code-block:: text

   OPEN  slack        41 of 42 items passed
         fail setup/func/SS: -0.037359 ns (at least 0), fill3_valid to u_part3/fill_valid; 4 of 8563 endpoints miss, by 0.06799 ns in all
   OPEN  ir           0 of 2 items passed
         fail drop/VDD: 10.149 % (at most 2), 71 mV at u_ingress/g_bank[2].u_sram/u_macro (22.648, 82.512)
         fail drop/VSS: 9.9606 % (at most 2), 69.7 mV at u_ingress/g_bank[0].u_sram/u_macro (22.648, 34.752)
   OPEN  drc          3 of 11 items passed
         M4.AUX.3 20, M4.S.1 28, M4.S.2 36, M5.S.2 4, V3.S.1 2, V3.S.2 4, V4.S.1-2-3 22, V5.S.1-2-3 3
         note: the deck ran on 278 of the die's 1386 windows
         note: 121204 markers lie in 20 rules that stock blocks break too, and are not judged
   OPEN  levels       fail rdu_part: build/signoff/rdu_part/report.json says FAIL
   FAIL  gatesim      22 of 23 items passed
         fail pending/*: nothing fails under the pending row tulcea_rdu:gatesim: remove the row
   ERROR record       runs/signoff.csv has no row for tulcea_rdu
   SIGNOFF FAIL tulcea_rdu (not signed off): 24 passed; failed: gatesim, record; open: ir, drc, slack, levels

Passed: lock, size, structure, design, equivalence, placement, crossings,
parasitics, electrical, corners, grid, bench, routing, RTL against the
netlist, clocks, constrained, exceptions, power, sdc, macros, coverage,
mutants, LVS and goals.

2 Findings
==========

Timing. Hold is met at SS, TT and FF in both modes (worst +1.5 ps at FF,
``link_flit[113]`` into the link input register), and setup misses at SS
only on four partition inputs straight from the top's ports:
``fill3_valid`` (-37.4 ps), ``fill2_valid`` (-13.9 ps) and two more
(-9.6 and -7.1 ps). The top's part of each path is one input buffer
(18 ps). The partition's view gives these pins setup and hold constraints
of about 100 ps each at SS (``fill_valid`` 97.4 and 100.9 ps,
``wbn_valid`` 71.6 and 120.9, ``core_ready`` 120.3 and 138.9), so the
window between the top's setup and hold at these pins is too small to
close by moving the partitions' clocks. A probe, one corner a session on
sign-off's own parasitics, gave per partition:

.. code-block:: text

   SS u_part3 setup into its inputs -37.4   hold +79.4
   FF u_part3 setup into its inputs +179.2  hold +20.8  (wbn_valid)
   FF u_part2 hold into its inputs  +8.4

The probe of the previous record, with both corners loaded in one session,
read -122.7 ps of setup and -53.2 ps of hold on this database; sign-off
and this probe, one corner a session, agree with each other and not with
it, so figures from two-corner sessions are not used for the top's
ports. A later clock on partition 3 by one BUFx12 (about 24 ps at SS and 13 at
FF) would leave -13 ps of setup and +8 ps of hold, so no clock ECO was
run. The cause sits in the partition: the valid inputs reach registers
through adders, compares and wide enables, and ``core_ready`` reaches
clock-gate enables.

IR drop. The average drop over all cells was 32 mV (4.6%), the worst 71
mV at the ingress SRAMs. The drop is spread over the whole die, so it is
the M8 and M9 mesh between the bumps, not a local fault: with one strap
pair every 21.6 um the mesh's sheet resistance is about 2.7 ohm a square,
and 21 mA a bump then gives about 30 mV. The grid change that follows is
in record ``2026-12-21-top-grid.rst``.

DRC. Every judged marker but a few lies at the same places inside
partitions 1 and 3 (for example (281.7, 108.8) and (570.3, 108.8), 82.5 um
east of each partition's west edge): they are the partition router's
leftover markers, seen through the partition's GDS. The M8 and M9 straps'
spacing of 0.4 um breaks M9.S.8 (1 um between wide edges), a rule that
stock blocks break too, so it is not judged; the new grid keeps 1.1 um.

3 Flat timing
=============

``make flat-timing`` (both modes) read this run's final netlist and
parasitics and the partition's whole run, one session a corner:

.. code-block:: text

   Corner  Mode    Setup WNS   Setup TNS   Hold WNS   Hold TNS
   SS      func       -101.0    -43034.7       -8.1      -52.6
   FF      func       +112.4         0.0      -14.5     -906.0
   SS      shift      +266.5         0.0       -3.5      -17.0
   FF      shift      +429.0         0.0      -13.4     -379.1

   Hop                        SS setup  SS hold  FF setup  FF hold
   decode > part 0               402.4      4.5     659.2    -11.4
   part 0 > part 1               292.5    150.4     602.3     60.8
   part 1 > part 2               297.1    148.0     604.7     57.0
   part 2 > part 3               281.2    167.4     587.0     74.9
   credit part 0 > decode        201.4    159.6     557.3     78.8
   credit part 1 > part 0        518.8    101.0     717.4     52.2
   credit part 2 > part 1        516.4    105.5     713.7     54.5
   credit part 3 > part 2        536.3     89.9     731.8     37.0

Flat, the input delay counts from the register nearest the mean arrival
of every link-clock register of the die, partitions' included: a core
output register in partition 2 at 793 ps, against 767 ps for the top's
own reference. The worst setup path runs from ``fill3_valid`` through an
HB4 hold cell (94 ps) that the partition's hold repair put on its input,
two AND gates and a buffer driving 84 skid-buffer enables. The R9 hop
from the decoder to partition 0 misses hold at FF by 11.4 ps in func mode
and 2.2 ps in shift mode; every other hop meets.

4 Layout checks
===============

``make check-layout`` on the final databases of the partition and top A:

.. code-block:: text

   PASS utilization: synthesized netlist 12647.9 um2 fills 48.97 % of the 25828.0 um2 core, target 49.0 %
   PASS outline, channels, vt, pins, tree, skew, slew (partition)
   PASS channels: 20 channels, widest 11.03 um, limit 12.0 um
   PASS vt: SLVT 5.2 % of 14556 cells (LVT 13802, SLVT 752, RVT 2), limit 25 %
   PASS skew: ring_clk registers behind 80 ports lie within 3.7 ps of the mean 292.3 ps (scan_in[7]), limit 30 ps
   FAIL skew: link_clk registers behind 2128 ports lie within 142.1 ps of the mean 476.5 ps (core3_data[141]), limit 30 ps
   FAIL boundary: u_part0 to u_part1, data: worst skew 38.3 ps at u_part0/fwd_out[409] and u_part1/fwd_in[409], limit 30 ps
   FAIL boundary: top to u_part0, data: worst skew 43.0 ps at u_part0/fwd_in[291] and u_decode/bus_data[2][15]$_DFF_P_/QN, limit 30 ps
   FAIL boundary: u_part0 to u_part1, scan: worst skew 54.3 ps
   FAIL boundary: u_part1 to u_part2, data: worst skew 39.7 ps; scan 55.7 ps
   PASS boundary: u_part2 to u_part3, data: worst skew 21.5 ps
   FAIL boundary: u_part2 to u_part3, scan: worst skew 37.5 ps
   FAIL boundary: top to u_part3, scan: worst skew 146.9 ps
   PASS slew: 24 macro clock pins, worst 41.5 ps, limit 60 ps

Against top B, the boundary skew from the top to partition 0 fell from
111.6 to 43.0 ps and the port skew from 175.1 to 142.1 ps; the skew
between partitions rose from about 21 to 38 to 40 ps.
