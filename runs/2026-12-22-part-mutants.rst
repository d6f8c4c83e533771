.. ============================================================================
.. 2026-12-22-part-mutants.rst   Partition mutant draw, survivors answered
.. ============================================================================

===================================
Run record: partition mutant draw
===================================

1 Cause
=======

The partition's whole sign-off run caught 25 of the 30 drawn mutants
(83.3%, bar 85%), with survivors 8, 12, 18, 25, 29, 98 and 103. Bench
steps for 12 and 98 were written, but the top's mutant check in CI failed
on its run of the unmutated RTL as Yosys reads it::

   error run: with no mutant on, run test=ring_reset of tulcea_rdu_tb does
   not pass on the RTL as Yosys reads it: BENCH FAIL ring_reset: 1 errors,
   after: BENCH ERROR ring_reset cycle 6878: ring_in_ready 0
   ring_out_valid 1 at the first ring edge after ring_rst_n rose, expected 0

The check simulates a flattened netlist in which every drawn mutant is a
gate on a select input. The top's draw holds a lost reset of
``u_ring_reset.stage2``, so that flip-flop's asynchronous reset became
``ring_rst_n | on[13]``. The bench object drives ``ring_rst_n`` through its
virtual interface. On such a write Verilator 5.046 wakes edge events but
does not evaluate a continuous assignment that reads the signal: the
gate's assignment appears only in the model's start-up code. The
``negedge`` of the gated reset therefore never fired, ``stage2`` cleared
one ring edge late from ``stage1``, and the top's ring node ran one
ordinary cycle at the first edge of each ring reset. A rebuilt copy of the
check's bench, with the synchronizer traced (``r`` is the gated reset and
``d_outv`` the next value of ``ring_out_valid``), showed it::

   6865080 ring_rst_n -> 0 stage1 0 stage2 1 r 0
   6868370 cyc 6868 ring edge: rst_n 0 stage1 0 stage2 1 out_valid 0 ready 0 d_outv 1
   6876280 ring_rst_n -> 1 stage1 0 stage2 0 r 1

The new step resets the ring over a single edge while a response passes
the top's node, so it was the first to see this. A model of five lines,
one flip-flop with its reset through an OR gate, behaved the same. In the
partition's draw the gate sits in the partition's synchronizer, whose
lost reset is mutant 8, so there the unmutated run behaved as mutant 8.

2 Fix
=====

The bench module now drives both reset pins from processes that follow
the interface, so logic between a reset port and a flip-flop sees every
change. The RTL simulation is unchanged by this, and the Yosys netlist of
the check now takes the reset as the RTL does.

The ring-reset step keeps to the interface specification, section 7.2,
and to no cycle of this design: the read swept by the reset must be
answered before it or lost, and a read of the top's ``ID`` register after
each reset must return its own value. ``ring_in_ready`` is checked low at
the first ring edge of a reset, and section 7.2 now states the rule for
``ring_out_valid`` that the bench already checked. A new ``limits`` step
kills mutant 25, and mutants 18, 29 and 103 are proved equivalent. The
surviving mutants document, section 8, gives each answer.

3 Runs
======

The following table gives the checks before and after the change.

=================================================================== ==================== ====================
Check                                                               Before               After
=================================================================== ==================== ====================
Partition's mutant check, all mutants (bar 85%)                     83.3%, 25 of 30      90.0%, 27 of 30
Partition's mutant check, control logic (bar 70%)                   90.0%, 18 of 20      95.0%, 19 of 20
Top's unmutated ``ring_reset`` run in its mutant check              fails, cycle 6,878   passes
Top's mutant check, all mutants                                     90.0%, 27 of 30      93.3%, 28 of 30
Top's mutant check, control logic                                   85.0%                85.0%
``limits`` run (cycles, in the mutant check's bench)                10,043               11,063
``ring_reset`` run (cycles, in the mutant check's bench)            6,783                12,663
=================================================================== ==================== ====================

The partition's "before" column is its mutant check on the frozen bench
(``21fcc9c``), and the top's is ``make mutants`` on ``162baae``. The
failing ``ring_reset`` run is that of the first version of the steps in
CI, repeated here on the same tree. After the change the top's own lost
reset of ``stage2`` (its mutant 13) is caught, by the power-up reset of
the ``slots`` run. With the pending row removed, the partition's check
ends with::

   PASS  mutants      2 of 2 items passed, 260 s
   note: survivor 8 (all): rtl/rdu_reset_sync.sv:14: u_ring_reset.stage2 is never reset

and its items read ``90 % (at least 85), 27 of 30 caught`` and ``95 %
(at least 70), 19 of 20 caught``. The other notes name survivors 18, 29
and 103.

``make bench BENCH_JOBS=2`` and ``make eco-bench BENCH_JOBS=2`` pass at
both levels (15 and 16 runs), ``make bench-cases`` catches all 7 planted
faults, and the three new proofs and their two faults end as expected.

4 Not run
=========

Gate-level simulation, the four-state check and the partition's whole
sign-off run were not run with the new bench. Mutant 8 is argued and not
proved. The final revision's mutant check (``make eco-mutants``) was not
run on this bench.
