.. ============================================================================
.. 2026-12-21-part-signoff.rst   Partition routed, filled, streamed and signed
.. ============================================================================

====================================================================
Run record: partition to GDS and its whole sign-off run, 2026-12-21
====================================================================

1 Detailed route
================

The global route of the partition with M2, M3 and M4 to M6 reduced by
0.45, 0.30 and 0.20 (its routing record) was routed in detail with
``make part-route`` at 8 threads. The first pass took 65 minutes (peak
26.5 GB) and left 29,424 markers, against 34,226 at the stock reductions:

.. code-block:: text

       Completing 100% with 21808 violations.
       elapsed time = 01:04:35, memory = 24944.60 (MB).
   [INFO DRT-0199]   Number of violations = 29424.
   [INFO DRT-0195] Start 1st optimization iteration.
       Completing 10% with 29424 violations.
       elapsed time = 00:07:14, memory = 25918.40 (MB).

The second pass covered a tenth of the partition in 7 minutes, so the
passes to convergence would not have ended within the session. The run
was stopped there. The router now stops after its first pass
(``flow/rdu_part/detail_route.tcl``) and runs at 12 threads, a count of
its own (``DETAIL_ROUTE_THREADS``), so that the partition reaches fill, a
GDS and a whole sign-off run with its markers counted. The markers are a
routing miss of this run, not a result. The global-route stage's script
gained the top's hooks in the same commit series; the partition's global
route was not run again for it (``make ... -o
build/flow/rdu_part/stamps/9_global_route.sha``), since the partition has
neither hook and its stage does the same as before.

The run again, ``make part-route`` with the two passes at 12 threads,
took 1 hour 53 minutes (peak 31.3 GB): 44 minutes for the first pass, which
left the same 29,424 markers, and 69 minutes for the second, which left
5,387:

.. code-block:: text

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6
   CutSpcTbl            0      0      0      0     95      0     55      0      6      0
   EOL                  0    413      0     64      0     36      0      8      0      0
   Metal Spacing       65    111      0    821      0     76      0     12      0      1
   Recheck             11    314      0    203      0     23      0      1      0      0
   Short                0    214      8    149      0     41      0      3      0      0
   eolKeepOut           0   2232      0    231      0    158      0     36      0      0
   detailed route markers: 5387

Wire lengths were 108.5 mm on M2, 248.4 mm on M3, 162.1 mm on M4,
90.9 mm on M5 and 51.5 mm on M6 (661.4 mm in all, 940,360 vias). The
end-of-line keep-outs on M2 at the cells' pins stay the largest class, as
in the first attempt; 415 shorts remain (214 on M2, 149 on M3).

2 Fill, GDS and views
=====================

``make part-final part-views`` (same ``-o`` flags, and ``-o`` for the
detailed-route stamp, whose settings file changed only in its comment
after the run) filled the routed database with 394,889 fillers, found the
VDD shapes connected, streamed ``final.gds`` (149 MB, the register files
as black boxes) and wrote the LEF and one Liberty view per corner, each
corner in a session of its own, from ``final.odb``. The views' clock
insertion delays differ from those that the top was balanced to before:

============ ==================== ==================
Pin, corner  Views of tree stage  Views of final.odb
============ ==================== ==================
link_clk, SS 327.5 ps             226.2 ps
link_clk, FF --                   131.0 ps
ring_clk, SS 71.6 ps              60.0 ps
ring_clk, FF --                   35.5 ps
============ ==================== ==================

The tree stage's estimate of the partition's own tree was 101 ps longer
at SS than the extracted, routed tree. A top balanced to the early views
therefore clocks its registers about 100 ps after the partitions'.

3 Whole sign-off run
====================

``signoff run signoff/rdu_part.toml --out build/signoff/rdu_part -j 4
--record`` ran every check on the partition's final database, GDS and
netlist in 95 minutes, beside the top's run and the top's rebuild:

.. code-block:: text

   SIGNOFF FAIL rdu_part (not signed off): 17 passed; failed: gatesim, structure, crossings, routing, ir, drc, lvs, slack, electrical; open: size; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   OPEN  size         fail cells: 63274 cells (at most 63000), buffers and ties aside; 42000 planned
   FAIL  structure    11 constant outputs (core_header[17], core_header[22] to [31]) and 3 unread inputs (credit_in[9] to [11]) not listed
   FAIL  crossings    527 crossings with no [[crossing]] entry (resets, the ring node's handshake and its held data)
   FAIL  lvs          202 shorts (VDD and VSS to clock and signal nets, signal to signal)
   FAIL  routing      4 of 27 items passed: Lef58EolKeepOut M2 2229, M3 229, M4 158, M5 36; Lef58SpacingEndOfLine M2 412; Lef58CutSpacingTable V3 95, V4 55; ...
   FAIL  drc          3 of 12 items passed on 59 of 294 windows: M4.S.2 24, M4.S.1 14, V4.S.1-2-3 9, M4.AUX.3 8, M5.S.2 6, V3.S.2 2, M3.S.6 1, V3.S.1 1, V5.S.1-2-3 1
   FAIL  electrical   slew over 0.32 ns: 92 pins at SS (worst 0.3962 ns, u_part_in/_18667_/B2), 61 at TT, 63 at FF, in both modes
   FAIL  slack        setup/func/SS -0.02111 ns, u_part_in/bank_read_row[1] to u_data_buf/g_sram[2].u_sram/u_macro/wdata_in[46]; 46 of 26958 endpoints, 0.2956 ns in all
                      hold/func/FF and hold/shift/FF -0.000545 ns, u_tracker/notice_skid[0][49] to u_tracker/g_bank[2].u_sram/u_macro/wdata_in[49]; 1 endpoint
   FAIL  ir           drop/VDD 1.4657 % (at most 1), drop/VSS 1.4956 %, 10.3 and 10.5 mV at u_tracker/g_bank[1].u_sram/u_macro
   FAIL  gatesim      0 of 22 items: every test fails in its first cycle from random and all-ones flip-flops
   PASS  lock, design, bench, coverage, mutants, placement, grid, equiv, rtl, power, parasitics, corners, clocks, sdc, constrained, exceptions, macros

The router's markers are behind routing, DRC and LVS. Timing misses by
21 ps at SS into the data buffer's register-file write data (whose view
is typical only), and the slew misses are on the high-fanout nets of the
partition's input stage and tracker. Mutants: 2 of 2 items passed, with
the same survivors as before.

Three failures are in the project's own files, not in the layout:

- Structure and crossings. The configuration listed no crossing and no
  allowed constant output or unread input: the early runs do not reach
  these checks. The reserved header bits and the last lane of the credit
  bus, which shifts one lane a hop, are listed under [[allow]] now, and
  the crossings under [[crossing]] (the two reset synchronizers, the link
  reset state into the ring domain, the ring node's four-phase handshake
  and the data it qualifies).
- Gate-level simulation. The bench held both resets low from time zero.
  The reset synchronizers clear on the reset's falling edge, and a reset
  that is low from the start gives none, so from random or all-ones
  flip-flops they stayed set until the first clock edge and the bench saw
  ``core_valid`` and ``fill_ready`` high during reset. The bench's reset
  signals now start high and fall at time zero. The bench file carried
  this change for about 20 seconds during this run, while the mutants
  check was running, before it was taken back out until the run ended.

After the run, ``signoff run signoff/rdu_part.toml --only
structure,crossings --out build/signoff/rdu_part.xing`` with the new
entries:

.. code-block:: text

   PASS  structure    7 of 7 items passed (constant outputs that are listed: 11; unread inputs that are listed: 3)
   PASS  crossings    8 of 8 items passed
   SIGNOFF PARTIAL rdu_part (not signed off): 2 passed

and ``--only bench,gatesim --out build/signoff/rdu_part.gatesim`` with the
bench's new reset: ``PASS bench 15 of 15 items passed``, but gate-level
simulation still failed every test with 3 errors in cycle 1
(``core_valid`` and ``fill_ready`` high while ``link_rst_n`` is low). The
reset synchronizers now cleared at once, but the port registers reset
synchronously, and the bench checked them at the run's first edge, when
they still showed their power-up state. The bench now checks nothing at
the first edge of each domain. ``--only bench,gatesim --out
build/signoff/rdu_part.gatesim2``:

.. code-block:: text

   PASS  bench        15 of 15 items passed
   FAIL  gatesim      22 of 23 items passed
         fail pending/*: nothing fails under the pending row rdu_part:gatesim: remove the row

Every gate-level test passed on the synthesized and the final netlist,
from three random starts and from all ones; the row was removed. The
top's gate-level simulation has not been run again.
