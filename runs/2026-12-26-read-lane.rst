.. ============================================================================
.. 2026-12-26-read-lane.rst   A read behind a completion in its flit
.. ============================================================================

==============================================================================
Run record: first-beat latency of a read behind a completion in its flit
==============================================================================

1 Fault
=======

The fault is a one-line change of ``rtl/rdu_wb_table.sv``, line 201, in
the term that a lane adds to ``release_early``::

   release_early = release_early || (lane_before_read[k] && (|(lane_retires[k] & entry_held)));
   release_early = release_early || (lane_before_read[k] || (|(lane_retires[k] & entry_held)));

The first line is the RTL. A read that no writeback holds joins the
release list when a lane ahead of it in its cycle retires an entry with a
held list (specification, section 5.1). On the second line any lane ahead
of the read, valid or not, sets the term, and so does any retirement of an
entry with a held list.

The tracker presents its results in slot order, and a ``DATA`` header is
the last header of its flit, because its four quarters fill the slots after
it. No lane follows the read in its cycle, so the fault differs from the
RTL exactly when the read is in lane 1, 2 or 3 and no lane ahead of it
retires an entry with a held list. The read then joins the release list
even when that list is empty, and its first beat leaves two cycles later
than on the RTL (section 3). The order at the core ports does not change:
while the release list holds the read, the completions of later cycles
wait and the reads of later cycles join the list behind it, as for any
released read (interface specification, section 5.1). Only the first-beat
latency shows the fault.

Only the ``latency`` run of the testbench bounds the first-beat latency
of a read, and it sent its reads as uncontended responses, whose header is
in slot 0 and takes lane 0. The other runs check contents, order and
throughput, which the fault does not change enough to fail. The fault
therefore passed every run of the bench.

2 Change
========

The ``latency`` run has a new case, written from the interface
specification, sections 2.1, 5.1 and 6. For each partition, after the
idle-link reads, it makes one dataless request of core 4 and one read of
core 3 on two consecutive IDs, so that both take their own tracker bank
and one decision, and sends one flit with the completion's ``COMP`` header
in slot 0, the read's ``DATA`` header in slot 1 and quarters 0 and 1,
followed by a flit with quarters 2 and 3. The read is in lane 1, no read of
the partition is held or released, and its first beat must meet the
partition's idle-link bound (9 cycles for partition 0, 12 for the others).

* Interface specification, section 6: the case is stated, with a row in
  the latency table (9 and 12 cycles for partitions 0 and 3).
* Specification, section 2.1: the figures measured for the case.
* ``tests/cases/bench_read_lane_release.sed`` plants the fault for ``make
  bench-cases``, which expects the ``latency`` run to fail with ``behind a
  completion``.
* Final revision: its ``partial`` run sends the same case with a partial
  response behind the completion (header and both quarters in the flit),
  through the bench patch in ``eco/patches``.

No RTL was changed.

3 Runs
======

All runs are of 2026-12-26, on the RTL of ``b273059`` (unchanged in
``1d4dc93``), with Verilator 5.046. The first five rows are the bench of
``1d4dc93`` built as ``make bench-cases`` builds it, before that commit;
the last is ``.ci/run`` on a clean clone of ``1d4dc93`` with ``HOME``
empty.

========================================================= ==========================================
Run                                                       Result
========================================================= ==========================================
``+test=latency``, RTL                                    BENCH PASS; behind a completion 9, 10, 11
                                                          and 12 cycles in partitions 0 to 3, as on
                                                          the idle link; worst 13 (one flit queued
                                                          ahead)
``+test=latency``, the fault of section 1                 BENCH FAIL, 3 errors; behind a completion
                                                          11, 12, 13 and 14 cycles: partitions 0, 2
                                                          and 3 over their bounds, partition 1 at
                                                          its bound of 12
``make bench-cases``                                      8 of 8 planted faults caught; the new
                                                          case: ``core0: idle-link first-beat
                                                          latency 11 behind a completion, limit 9``
Final revision copy, ``+test=latency``                    BENCH PASS; behind a completion 9 to 12
Final revision copy, ``+test=partial``                    BENCH PASS; partial behind a completion 9
                                                          to 12; worst 13; 64.00 GB/s
``.ci/run``, clean clone of ``1d4dc93``                   passed in 30 minutes: bench 15 of 15 at
                                                          each level, the final revision's 16 of 16;
                                                          the cases above with the same figures in
                                                          both revisions; top's coverage 99.68% of
                                                          lines, 99.65% of branches; mutants 90.0%
                                                          (27 of 30), control 85.0% (17 of 20)
========================================================= ==========================================

A first form of the case also sent the read behind a packed completion of
two and of three IDs of other cores (lanes 2 and 3). On the RTL that read
took 11 to 15 cycles, more than the idle-link bound, and the figure for
one partition changed between two runs of the bench. Each of those
completions is a beat of the partition's one core port, and beats of
different cores may go in either order (interface specification, section
5.2), which would account for it; this was not examined further. The
specification states no bound for that case, and the run does not check
it.

The survivors of the top's draw in that run are 4, 20 and 24, and 94, 95
and 102 of the control draw. Each is the same change as a survivor that
``make formal-mutants`` proved equivalent on ``7a97ebf``
(``tests/formal/mutants.rst``, section 1), where 20 and 24 were numbered 19
and 23; the draw's numbers moved with the RTL's lines after the input
unit's mend. That proof of survivor 24 (the hop compare of partition 3)
ran on the input unit before the mend and was not run again. The new case
kills none of them: on survivor 20 a retirement would have to follow the
read in its cycle, which section 1 rules out.

4 Not run
=========

The RTL did not change, so no layout or sign-off run was repeated. The
new case reaches the gate-level simulation of both levels' sign-off runs,
which were not run with it. The partition's mutant draw was not run again
with the new bench.
