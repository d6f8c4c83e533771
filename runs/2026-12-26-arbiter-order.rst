.. ============================================================================
.. 2026-12-26-arbiter-order.rst   Core port arbiter order and the latency
..                                of a read behind a completion
.. ============================================================================

==============================================================================
Run record: the core port arbiter's order and a read behind a completion
==============================================================================

1 Finding
=========

The interface specification, section 6, said that a read whose ``DATA``
header is in slot 1 of its flit, behind a ``COMP`` header in slot 0 that
completes one request of another core of the partition, keeps the
idle-link first-beat latency (9 cycles in partition 0, 12 in partition 3),
and that the completion does not delay the read. The specification,
section 2.1, the README's latency row and the final revision's section 6
said the same. That holds only when the two IDs are on different tracker
banks and the arbiter of the core port serves the read's core before the
completion's core. No document stated the arbiter's order.

The block meets the requirements in every case: the 13-cycle bound is for
an uncontended read, and this read shares its partition's core port with
the completion. Only the documents were wrong. No RTL or testbench check
was changed.

2 Cause
=======

``rdu_core_out`` sets its round-robin mask above the core that it granted
last and starts from core 0 after a link reset. Its candidates are the
ready cores above the mask, lowest first, and all ready cores, lowest
first, when none is above it.

With the IDs on different tracker banks, both headers issue in cycle h and
are decided in cycle h+2, and both queue entries are ready in cycle h+3.
When the completion's core comes first, the completion takes the grant of
cycle h+3. The read's entry is then written into its queue. A head already
in its queue is ready only if it was there, as head and without a grant,
in the cycle before (``stored_settled``), because its quarter-written bits
are looked up one cycle ahead to keep them out of the arbiter path. The
read is therefore not ready in cycle h+4, is granted in cycle h+5, and the
port has no beat in cycle h+4 while ``core_ready`` is high. Beat 0 is
taken at edge h+7, two cycles later than on the idle link.

With both IDs on one tracker bank, the read's header issues one cycle
after the completion, since each bank is read once a cycle (specification,
section 2.3). It is decided in cycle h+3, after the completion has had the
grant of cycle h+3 alone, is granted in cycle h+4 and its beat 0 is taken
at edge h+6, one cycle later than on the idle link, in either order.

3 Change
========

Documents only, in both revisions (the base documents and the final
revision's specification patch):

* Interface specification, section 4.4: the arbiter serves the cores with
  a response ready in increasing core number, starting after the core
  that it served last, and from core 0 after a link reset. Section 5.2
  now refers to that order instead of saying that beats of different
  cores are not ordered.
* Interface specification, section 6: the three cases of a read behind a
  completion, each with its own row (partition 0: 9, 11 and 10 cycles;
  partition 3: 12, 14 and 13). The sentence that the completion does not
  delay the read is gone.
* Specification, section 2.1: the same cases with the cycles of the
  cycle table and the figures of all four partitions. Section 4.5: when a
  data entry that was not granted in the cycle after its push is ready
  again, and when a head behind a granted completion is ready.
* Final revision, interface section 6: a partial response has the figure
  of a ``DATA`` response in each case, 14 cycles at worst.
* The comment of the latency run's case behind a completion in
  ``tb/rdu_bench_pkg.sv`` states why the case meets the idle-link figure:
  the partition's last beat went to core 15, so the arbiter reaches
  core 3 before core 4.
* README: the latency row, the final revision's row and the known
  weaknesses.

4 Runs
======

A probe, not committed, replaced the latency run's case behind a
completion, in a copy of ``tb/rdu_bench_pkg.sv`` outside the repository,
with six pairs per partition sent one after the other, each as the
project's case (a ``COMP`` header for one ID in slot 0, the read's
``DATA`` header in slot 1 with quarters 0 and 1, quarters 2 and 3 in the
next flit). It printed each first-beat latency and checked no bound. It
was built with Verilator 5.046 on the RTL of ``ddcf570`` and run with
``+test=latency``; the same edit to the final revision's patched copy was
run with ``+test=partial``, which sends the read as a partial response.
Before the pairs, each partition's last beat went to core 15.

==== ========== ======= ========= ========================== =========== ===========
Pair Completion Read    IDs       Core served first          Partition 0 Partition 3
==== ========== ======= ========= ========================== =========== ===========
0    core 4     core 3  two banks read, counting from core 0 9           12
1    core 5     core 6  two banks completion, from core 5    11          14
2    core 8     core 7  one bank  completion, alone in h+3   10          13
3    core 9     core 10 one bank  completion, alone in h+3   10          13
4    core 2     core 12 two banks read, from core 11         9           12
5    core 13    core 1  two banks completion, from core 3    11          14
==== ========== ======= ========= ========================== =========== ===========

Partitions 1 and 2 gave one and two cycles more than partition 0 in every
pair. The partial responses of the final revision gave the same figure as
the ``DATA`` responses in every pair and partition. Pairs 4 and 5 show the
order starting after the core served last, and its wrap: a read of core 12
went before a completion of core 2, and a completion of core 13 before a
read of core 1.

``.ci/run`` on a clean clone of ``8787256``, the commit of the change,
with ``HOME`` empty, passed in 29 minutes (2026-12-26, 18:38 to 19:07
UTC): bench 15 of 15 at each level and 16 of 16 in the final revision's
copy, whose documents come from the regenerated specification patch;
lines 99.68%, branches 99.65%, mutants 90.0% (control 85.0%).

5 Not run
=========

* No committed run sends the pairs with the completion's core served first
  or with both IDs on one bank, in either revision; their figures in the
  specification are derived from the cycle table, and this probe is the
  only run that saw them.
* No layout or sign-off run.
