.. ============================================================================
.. 2026-12-21-part-route.rst   Partition clock tree and routing
.. ============================================================================

================================================================
Run record: partition clock tree and routing, 2026-12-21
================================================================

1 Runs
======

The partition was rebuilt from the checkout on a new machine with
``make part-route FLOW_THREADS=8`` (synthesis to detailed placement
unchanged from the trial netlist, then scan stitching, clock tree, global
and detailed routing). The clock tree stage ran three times. Detailed placement on this machine
ended at -0.2 ps of setup at SS, against +6.1 ps for the same RTL on the
machine of the trial netlist.

2 Clock tree
============

The first run hung each register file's two clock pins on the nearest
flip-flop leaf of the tree. Hold repair then ran out of buffers::

   [INFO RSZ-0046] Found 9195 endpoints with hold violations.
       final |       0 |   15728 |            0 |    +8.6% | -58.845 | -318.306 | u_tracker/g_bank[1].u_sram/u_macro/wen_in
   [ERROR RSZ-0060] Max buffer count reached.

The second run let hold repair use the HB delay cells, at a margin of
8 ps and up to 40% more buffers. It finished with 8,191 hold cells (+6.2%
area), but setup at SS had fallen from +0.2 ps before hold repair to
-483.7 ps (TNS -93.6 ns). A probe of the saved database showed the cause. The leaf drivers stood
33 to 52 um from the register-file clock pins, and the two 25 fF pins and
that wire clocked the register files 119 ps after the leaf at SS. Their
inputs, which also carry the partition's tightest setup paths (the
register files ask 50 ps of setup and of hold), then took chains of HB4
delay cells, and setup fell to -484 ps.

Each register file now gets a BUFx8 of its own beside its clock pins, fed
from the net above the nearest leaf, and hold repair keeps setup.

============================ ================= ================= =================
Figure after the tree stage   First run         Second run        Third run
============================ ================= ================= =================
Hold cells inserted           15,728 (stopped)  8,191             4,220
Area added by hold repair     +8.6%             +6.2%             +5.2%
Setup WNS at SS (ps)          not reached       -483.7            +0.3
Hold WNS at SS / FF (ps)      not reached       +15.2 / +5.9      +14.1 / +5.9
============================ ================= ================= =================

Most of the remaining hold cells sit on scan shift paths, where the chain
order follows placement and not the tree's leaves. Reordering the chains
after the tree would save most of them, and was not tried.

3 Global route
==============

Global routing gave no overflow. Repair on its parasitics took setup at
SS from -88.3 ps (412 endpoints) to +0.01 ps and added 173 hold cells;
after the last incremental route the stage reported:

.. code-block:: text

   SS  setup WNS    -31.1 ps  TNS    -1331.1 ps  hold WNS     18.8 ps
   FF  setup WNS    180.0 ps  TNS        0.0 ps  hold WNS      6.9 ps

The worst path runs from a tracker result register through the writeback
table's line compare into the next result register, with a launch clock
45 ps later than the capture clock.

4 Detailed route
================

The first attempt stopped at once on a deprecated option
(``DRT-0509``, ``-bottom_routing_layer``); the layers now come from the
level's routing settings.

The second attempt ran the first pass over the whole partition in 68
minutes on 8 threads (peak 27 GB) and left 34,226 markers:

.. code-block:: text

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6
   CutSpcTbl            0      0      0      0    381      0    226      0     27      0
   EOL                  0   2141      0    444      0    155      0     26      0      0
   Metal Spacing      118    844      0   2146      0    456      0    193      0     15
   Recheck             21   4282      0   2738      0    617      0    100      0      5
   Short                0   2755    107    997     20    363     25    122      2     20
   eolKeepOut           0  12615      0   1451      0    712      0    102      0      0

Wire lengths were 129 mm on M2, 263 mm on M3, 154 mm on M4, 79 mm on M5
and 43 mm on M6. The second pass covered a fifth of the partition in 22
minutes, so the run was stopped; it would not have ended within the day's
session, and the router saves no database between passes.

Two thirds of the markers are on M2, most of them end-of-line keep-outs
between the short M2 segments that reach the cells' M1 pins, so the
standard-cell rows are crowded at the lowest routing layer while global
routing, at the platform's 25% reduction on every layer, saw no overflow.
The next run raises the global router's reduction on M2 and M3 so that
its guides leave room at the pins, judged at global route by the layer
usage and at the first detailed-route pass by the marker count.

A third global route with those reductions gave no overflow and, after
its repair, better timing than the second:

.. code-block:: text

   SS  setup WNS      0.6 ps  TNS        0.0 ps  hold WNS     17.4 ps  TNS        0.0 ps
   FF  setup WNS    185.3 ps  TNS        0.0 ps  hold WNS      6.2 ps  TNS        0.0 ps

Its detailed route was started and stopped during pin access, to give
the top's detailed route the machine; the first pass takes over an hour
and would not have ended within the day's session.

5 Left open
===========

No routed database, fill, GDS, views from a routed database or sign-off
run of the partition exist yet. The repair stage on the routed database
(``eco.tcl``) has not been run.
