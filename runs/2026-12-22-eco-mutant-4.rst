.. ============================================================================
.. 2026-12-22-eco-mutant-4.rst   Final revision, surviving mutant 4
.. ============================================================================

==============================================
Run record: final revision, surviving mutant 4
==============================================

1 Cause
=======

The mutant check of the final revision (``make eco-mutants ECO_JOBS=3`` on
``e855611``) left one survivor that the base revision does not have. Mutant
4 inverts the line select of ``quarter_mark`` in the patched
``rdu_data_buf.sv``, line 173, for mark port 3 (SRAM pair 1) in beat 1 and
line 14 of ``u_part1``.

The data buffer keeps four quarter-written bits for each line. In every
cycle ``quarter_mark`` collects the marks of the four mark ports: ports 0
and 1 mark a quarter that issued with its header, a cycle late, once the
header's check is known, and ports 2 and 3 mark a quarter that issued after
its header. A quarter of a partial response marks its pair in both beats.
A line is complete when all four bits are set, and the core output reads it
only then. The bits are cleared when the line is released after beat 1.

On the mutant, line 14 gets quarter 3 marked in every cycle in which port
3's beat condition holds (the last header was a partial, or the pair's
window slot is in beat 1) and port 3 marks some other line. Between two
uses of the line this nearly always happens, so a ``DATA`` response on
line 14 counts as complete after quarters 0 to 2. Its beat 1 is read from
the buffer before quarter 3 is written if quarter 3 arrives some cycles
after the others. A partial response cannot show the fault, because its
pair 1 quarter sets quarters 1 and 3 together.

The bench sent late quarters (link gaps of 2 and 9 cycles in the ``slots``
run, split partials in the ``partial`` run) only while few lines were in
use. Wherever line 14 was used, its quarter 3 was written before beat 1
was read, as under the throughput runs' load, where quarter 3 follows in
the next flit, so the mutant passed all 12 runs.

2 Change
========

The ``partial`` run has a new directed test, ``partial_late_quarters``,
written from the interface specification, sections 2.1, 2.4 and 3: the
quarters of a ``DATA`` or ``PARTIAL`` response may continue into later
flits, and a read response reaches the core with the bytes that it
carried. Every partition holds eight writebacks. In each of 63 steps it
gets one ``DATA`` response with quarter 3 and one partial with its second
quarter, each 12 cycles after the rest, and then one more read held behind
a writeback, so the late responses are written at every fill level from 0
to 62 held lines. ``OCCUPANCY`` is read with 63 lines held. After the
writebacks retire, two sets of two late ``DATA`` responses run on the
empty buffer, for the lines that the held reads kept throughout. The
reference model checks every beat. The run grows from 23,693 to 33,083
cycles.

3 Runs
======

All runs are of the patched copy at commit ``5819eaf``, except the second
row, which has the bench of ``106a86e``.

=================================================================== ==============================================
Run                                                                 Result
=================================================================== ==============================================
``partial`` run, mutant 4 built by hand into the copy               FAIL, 53 errors from cycle 5,038
``partial`` run, the same mutant, bench before this change          PASS, 23,693 cycles
``partial`` run, no mutant                                          PASS, 33,083 cycles
``partial`` run, the inversion on each line of each partition       256 of 256 variants fail
``make eco-bench BENCH_JOBS=2``                                     PASS, 16 of 16 items at both levels, 3 min
``make eco-mutants ECO_JOBS=2``                                     PASS, mutants 90.0% caught (27 of 30),
                                                                    control 85.0%, lines 99.69%, branches
                                                                    99.67%, 27 min; mutant 4 caught by
                                                                    ``partial`` at cycle 5,038
=================================================================== ==============================================

On the mutant the model reports the early beat at once::

   BENCH ERROR partial cycle 5038: core1: beat 1 of read 1d8 delivered
   before its quarters reached link_flit
   BENCH FAIL partial: 53 errors

The variants take the line and the partition from plusargs in a scratch
build of the copy, with the port and beat of mutant 4. The survivors of the
mutant run are 5 and 102 (ring node request fields), 19, 94 and 95
(writeback table) and 23 (hop compare of partition 3), the base revision's
known set (surviving mutants document, section 1).

4 Not run
=========

Gate-level simulation was not run with the new test. The variants cover
the inversion of port 3 in beat 1 only, not the other ports and beats. The
interface specification leaves open which free line a response takes, and
the test reaches every line through the order of the partition's free
list as it stands. A different order could leave some line without a late
``DATA`` response.
