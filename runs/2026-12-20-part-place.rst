.. ============================================================================
.. 2026-12-20-part-place.rst   Partition synthesis and placement at full size
.. ============================================================================

=====================================================
Run record: partition at full size, 2026-12-20
=====================================================

1 Runs
======

The partition was taken through ``make part-place`` (ORFS synthesis at
the slow corner, then the project's floorplan, power grid, scan swap,
global and detailed placement) three times on one day, as the RTL
settled. The first two runs used ``WB_DEPTH`` 16 in ``build/flow``; the
last used ``WB_DEPTH`` 8 in ``build/final``, at the commit "Writeback
table takes the lanes ahead of a waiting completion" with ``WB_DEPTH`` 8.

2 Size
======

The first synthesis of the whole partition, before the runs below, gave
76,262 cells at ``WB_DEPTH`` 16, against the statement of work's estimate
of 21,000 and the sign-off bar of 63,000
(1.5 times the specification's 42,000). The table below gives the
figures of each run.

=============================== ============== ============== ==============
Figure                          Run 1 (16)     Run 2 (16)     Run 3 (8)
=============================== ============== ============== ==============
Cells at synthesis              not recorded   75,246         71,359
Cells after placement           74,370         74,560         70,805
Flip-flops                      13,593         13,597         13,104
Core area (um2)                 26,901.8       26,901.8       25,828.0
Standard cell area (um2)        11,106.0       11,138.9       10,623.4
Utilization                     49.4%          49.5%          49.6%
SLVT share of cells             9.0%           8.5%           8.7%
Setup WNS at SS (ps)            +0.2           -0.6           +6.1
Setup TNS at SS (ps)            0.0            -0.6           0.0
=============================== ============== ============== ==============

``WB_DEPTH`` moves the partition by about 500 cells an entry, so its
smallest accepted value of 8 brings the partition nearest the estimate
and still leaves it more than three times over. The largest units at
depth 16 were the per-core queues (23,248 cells), the slot staging and
issue (15,529, of which 4,384 staging flip-flops) and the writeback table
(17,599; 14,477 at depth 8). No function was cut and nothing was padded.
The miss is listed in the pending list.

3 Placement
===========

The floorplan takes the cell area measured at synthesis with the scan
flip-flops counted, sizes a 2:3 core at 49% and places the data buffer
SRAMs in a row under the north edge and the tracker SRAMs in a row above
the south edge, upright, with channels on their pin sides. Run 3 gave an
outline of 133.38 x 200.07 um (core 131.22 x 196.83 um).

The worst paths of run 3 at SS, with scan flip-flops, OCV derates and
uncertainty, are in the core port's grant logic.

.. code-block:: text

     slack  levels  buffers  startpoint                             endpoint
       6.1      24        6  u_core_out/staged_entry[0][88]/CLK     u_core_out/beat_last[2]/D
      11.6      23        4  u_tracker/result_entry[0][129]/CLK     u_core_out/staged_count[28]/D
      13.2      22        6  u_core_out/staged_entry[0][88]/CLK     u_core_out/beat_head[2]/D
      15.6      21        4  u_core_out/staged_entry[0][88]/CLK     u_data_buf/g_sram[0].u_sram/u_macro/raddr_in[2]

These are placement figures with ideal clocks and estimated wires. Hold
is not judged before the clock tree. The SRAM timing rests on their
typical-only view, so every figure that passes through an SRAM is an
estimate.

4 Floorplan check
=================

``scripts/check_floorplan.tcl`` passed on run 3's placed database
(outline 133.38 x 200.07 um, utilization 49.6%). On a copy with planted
faults (``tests/cases/floorplan_faults.tcl``) it failed as intended.

.. code-block:: text

   FAIL SRAM u_tracker/g_bank\[0\].u_sram/u_macro is placed R180, not upright
   FAIL the fakeregfile_64x64 SRAMs are not four in one row
   FAIL row ROW_1_1 lies in the keep-out of SRAM u_tracker/g_bank\[0\].u_sram/u_macro
   FAIL port core_valid is on the west edge, not the north
   FAIL ports fwd_in[7] and fwd_out[7] stand at 50.256 and 50.304 um
   FAIL the flow lets signals route up to level 7, not 6
   check_floorplan: rdu_part FAIL, 6 faults

.. image:: images/rdu_part_placed.png
