.. ============================================================================
.. 2026-12-20-mutants.rst   Coverage and mutants of the testbench
.. ============================================================================

==============================================
Run record: coverage and mutants, 2026-12-20
==============================================

1 Runs
======

``signoff run signoff/tulcea_rdu.toml --only coverage,mutants -j 4`` was
run once the bench passed, and again after the bench was improved.

2 Result
========

Coverage passed (lines and branches at least 90%). The mutant check
failed on its main bar and passed on control logic.

========================== ============ ============ ============ ==========
Item                       First run    Second run   Third run    Bar
========================== ============ ============ ============ ==========
Mutants caught, all        23 of 30     24 of 30     26 of 30     26 of 30
Mutants caught, control    17 of 20     17 of 20     17 of 20     14 of 20
Lines covered              at least 90% at least 90% 99.67%       90%
Branches covered           at least 90% at least 90% 100%         90%
========================== ============ ============ ============ ==========

The third run is of commit ``e657b32``, with one mutant of scan mode set
aside and redrawn by the command.

The first run's survivors were these.

.. code-block:: text

   survivor 4  rdu_ring_node.sv:122  'take && !pending' inverted (request_wdata)
   survivor 5  rdu_top_regs.sv:30    u_top_regs.scratch[31] stuck at 0
   survivor 8  rdu_data_buf.sv:55    bit 1 of the free-line search stuck at 0
   survivor 13 rdu_reset_sync.sv:14  u_ring_reset.stage2 is never reset
   survivor 18 rdu_wb_table.sv:173   lane_before_read[1] stuck at 1
   survivor 19 rdu_core_out.sv:264   staged_ready[11] stuck at 0
   survivor 22 rdu_part_in.sv:131    first_hops == 0 stuck at 1 in u_part3

3 Fix and what is left
======================

The ring run now writes SCRATCH with bit 31 set at nodes 4 down to 0, each
write passing the node written next, and reads all five back. That
catches survivor 5. The others are open and listed in the pending list.
Survivors 4 and 22 are thought to be equivalent in every legal sequence
(one ring request at a time, and no lane reaches partition 3 with a hop
count other than 0), which is not proved. Survivor 8 needs a free line
among lines 2 to 7 returning while it is the only free line. Survivors 18,
94 and 95 need a read and a retirement of its line in one tracker result
register, which only a stall of the decision can bring about. Survivor 13
changes only when the ring reset reaches ``ring_in_ready``, and the port
check that shows it fails on the instrumented netlist with no mutant on.

4 Third run
===========

The idle-link latency test now reads from every core of every partition,
and a new limits test frees lines 3 and 2 alone after all 64 lines have
been handed out, then checks which lines two new reads take. The first
catches survivor 19 ("idle-link first-beat latency 14 for core 11, limit
12") and the second survivor 8 (read order error). The main bar is met.

Four survivors remain. Survivor 22 (the partition-3 hop compare) was
shown equivalent by a scratch formal run on three chained copies of the
partition input stage, and survivor 95 (``segment_valid[0]`` in the
release-list chaining) by one on a copy of the writeback table that
assumes the tracker packs result lanes from lane 0. Neither proof is kept
in the repository. Survivors 18 and 94 need a read ahead of a retirement
in one tracker result register, which the issue window of four slots and
a header's four data quarters rule out; survivor 4 needs a ring request
whose fields change within three link cycles of its rise, which one
request in flight at a time rules out. Both are argued, not proved, and a
monitor over the 11 bench runs saw neither case. Survivor 13 behaves
exactly as the unmutated design in the instrumented build, so no bench can
see it.

The check that ``ring_in_ready`` is low at the first ring edge after
``ring_rst_n`` falls still fails on the instrumented build with no mutant
on (``BENCH ERROR ring_reset cycle 2688``): there the asynchronous reset
acts only at the next ring edge. It stays out of the bench.
