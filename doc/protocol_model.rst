.. ============================================================================
.. protocol_model.rst   Protocol models of the response ordering rules
.. ============================================================================

=============================
Tulcea-RDU protocol models
=============================

1 Models
========

The ordering rules of Tulcea-RDU hold a read response behind an outstanding
writeback to its line and keep every core's responses in order. They are
checked in two Murphi models before the RTL that implements them. The
message model (``model/rdu_messages.m``) covers one core group at the level
of the messages that cross its ports, delivered in every order that the
link and the interface specification allow. The decision model
(``model/rdu_decision.m``) covers the hold-or-issue decision of one
partition cycle by cycle, with its tables and the stalls and bypasses of
the architecture plan.

Both models are compiled by rumur into a C verifier, built with
``cc -O2 -mcx16``, which explores the whole state space. ``make model``
runs both outside CI, and ``make -C model messages`` or ``make -C model
decision`` runs one, the latter at both of its sizes. A run fails on any
error, on a deadlock, and when it takes more than five minutes. Build products go to ``build/model/``.

The following table gives the result of each model at its sizes
(sections 2.1 and 3.1), from ``make -C model messages`` and ``make -C model
decision`` of 2026-12-20.

================== ============ ============ ========== ======= ========= ==========
Model              States       Bits a state Run time   Threads Memory    Result
================== ============ ============ ========== ======= ========= ==========
Messages           3,675,524    365          170 s      2       360 MB    No error
Decision, collide  4,801,598    208          46 to 54 s 4       245 MB    No error
Decision, retire   4,743,921    325          83 to 86 s 4       318 MB    No error
================== ============ ============ ========== ======= ========= ==========

The message model fired 16,726,410 rules, and its run time ranged from
157 s to 176 s over the runs made. Run times are the verifier alone.
Generating and compiling a verifier adds about 20 s.

2 Message model
===============

2.1 Structure
-------------

The model holds the partition of core group 0 in full and the tracker of
group 1 for the one ID that a crossing packed completion needs. Requesters
issue read fills, dataless fills and writeback notices. The request is sent
to the home in the step in which its fill or notice is accepted, which is
the earliest that the interface allows. The home answers sent requests in
any order. It places one slot at a time at the head of the link, and that
slot stays there until the partition can process it, so a response that
must wait also blocks every response behind it.

A data header is one step and its four quarters are one later step. Any
number of fills, notices and core port transfers can fall between the two,
but no other slot, as section 2.1 of the interface specification requires.
A packed completion covers up to four consecutive IDs, and each ID is
processed as its own step, in ID order and in its own group.

The core port grants any core whose queue head is ready. A data response
leaves as its two beats together, and a completion beat carries any number
of the completions at the head of one queue. The model therefore allows
every order that the round-robin arbiter of the RTL can give.

The sizes are the smallest at which two reads and a writeback meet on one
line, the writeback table fills while a dataless request is outstanding,
and a core queue fills. The following table lists them.

============================ ========= =========================================
Item                         Model     Block
============================ ========= =========================================
Cores in the group           2         16
Line addresses               2         2\ :sup:`46`
Data buffer lines            2         64
Writeback table entries      2         ``WB_DEPTH`` (8)
Core queue depth             2         ``QUEUE_DEPTH`` (8)
Read IDs                     2         Any of 256
Dataless or writeback IDs    3         Any of 256
IDs of group 1               1         256 in each other group
============================ ========= =========================================

The read IDs are 0x010 and 0x011. The dataless and writeback IDs are 0x000
to 0x002, and any of them can serve either kind. Group 1 holds the dataless
ID 0x1FF. IDs wrap modulo 512 in the model, in the same way as 0x3FF wraps
to 0x000 in the block, so a packed completion of 0x1FF to 0x002 crosses
from group 1 into group 0.

2.2 Checks
----------

A message that the receiving state does not expect stops the run with an
error. This covers a data header for an ID that is not an outstanding read,
a completion for an ID that is not an outstanding dataless request or
writeback, beats for a response that their core is not waiting for, and a
push into a full queue or list. The checks in the following table are made
in every state or at every delivery.

=============== ==============================================================
Property        Check
=============== ==============================================================
Ownership       The tracker holds exactly the outstanding IDs, with their
                kind, core and line. Each valid table entry belongs to exactly
                one outstanding writeback. Each data buffer line in use is
                owned by one processed read of its own core and is in exactly
                one held list, release list or queue. The reserved line count
                equals the outstanding reads plus the lines in use, and a data
                header always finds a free line. An idle group holds nothing.
Data            The beats of a read carry the quarters written for that same
                response. A freed line loses its contents, so stale data or
                beats taken before their quarters fail.
Order           Each response leaves after every response of its core that
                took its place before it. A read never takes its place while a
                writeback to its line that was outstanding when the read was
                processed has not completed.
Deadlock        The requesters may stop at any state. From then on every step
                moves a response forward, so any state short of idle with no
                step left is reported by the deadlock detection of rumur.
                Every outstanding request is then answered and delivered
                while the cores drain.
=============== ==============================================================

A response takes its place in its core's order when it is pushed to the
core's queue or joins the release list. A held read takes its place when
the completion that releases it is processed, right after that completion.

Each check was seen to fail. The order and hold checks fail with the rule
switches of section 2.5. The other checks failed on copies of the model
with one fault each, which are not kept. The deadlock check failed when the
release list could not drain during a drain. The data check failed when a
data response could leave before its quarters were written. The ownership
checks failed when the reserved count was not returned after the last beat,
and when a held list was dropped at its writeback's completion.

2.3 Left out
------------

The model leaves out cycle timing and the pipeline, link and slot credits,
the ingress buffer, resets, the register ring, the response state field,
the reserved kinds and the output FIFO. A response to an ID that is not
outstanding is a model error rather than a counted drop, so the ``ERRORS``
path is left to the testbench. An ID is filled again only after its
response has left the core port, although the interface allows a new fill
once the response has been processed. Group 1 holds one ID, so a crossing
packed completion is always taken by group 0 as its second destination.

2.4 Decisions
-------------

The interface specification left the following rules open. The model
takes each as stated, and section 4 lists where the interface
specification now states them.

#. A held read takes its place in its core's order when the completion that
   releases it is processed. A completion of its core that is processed
   later leaves after it.
#. A completion is not processed while the release list holds a read. This
   is a new rule of the partition (section 2.5, case 1).
#. Beats of different cores are not ordered at the core port. This also
   holds for the reads of one line and for a held read of another core
   against the completion that released it (cases 3 and 4).
#. A core group never has two writebacks of one line outstanding. This is a
   rule of the request side (case 2).
#. A dataless fill waits for ``fill<k>_ready`` like a read fill, although it
   takes no line, because the ready cannot depend on the kind.
#. A data line stays reserved until both beats of its read have left the
   core port, and the writeback table entry is free again as soon as its
   completion is processed. The RTL frees the
   line earlier, when beat 1 is read into the output FIFO (the interface
   specification, section 4.2). The model keeps the later point, so it
   does not check the reuse of a line whose beat 1 is still in the FIFO.

2.5 Counterexamples
-------------------

Each rule switch at the top of the model reproduces one counterexample when
it is set to its other value. The following table lists them with the
states explored up to the error on one thread.

==== ================================== ========= ==========================================
Case Switch set to its other value      States    Error
==== ================================== ========= ==========================================
1    ``COMPLETION_WAITS_FOR_RELEASE``   403,714   Response delivered ahead of one that it
                                                  must follow
2    ``ONE_WRITEBACK_PER_LINE``         191,519   Read passes a writeback to its line that
                                                  is still outstanding
3    ``LINE_ORDER_ACROSS_CORES``        185,774   Response delivered ahead of one that it
                                                  must follow
4    ``HELD_ORDER_ACROSS_CORES``        283,619   Response delivered ahead of one that it
                                                  must follow
5    ``READS_WAIT_FOR_RELEASE``         806,742   Response delivered ahead of one that it
                                                  must follow
==== ================================== ========= ==========================================

The sequences below replay each case at the ports of core group 0. Line A
is any line address, and every data header is followed by its four
quarters.

**Case 1.** A completion passes a read that its own packed completion
released.

#. ``fill0`` takes a read for ID 0x10, core 1 and line A.
#. ``fill0`` takes a dataless request for ID 0x01 and core 1.
#. ``wbn0`` takes a writeback notice for ID 0x00, core 1 and line A.
#. The link sends a ``DATA`` header for ID 0x010, which is held.
#. The link sends a ``COMP`` header for ID 0x000 with count 1.

With the planned decision both completions are pushed in one cycle and the
released read drains after them, so core 1 receives one completion beat
for 0x00 and 0x01 and then the data. The rule that fixed it keeps the
completion of 0x001 back until the release list is empty. Core 1 then
receives the completion of 0x00, the two data beats of 0x10, and the
completion of 0x01, in that order.

**Case 2.** Two writebacks of one line are outstanding.

#. ``fill0`` takes a read for ID 0x10, core 1 and line A.
#. ``wbn0`` takes notices for IDs 0x00 and 0x01, both for core 1 and line A.
#. The link sends a ``DATA`` header for ID 0x010, which joins one entry.
#. The link sends a ``COMP`` header for ID 0x000 with count 0.

The read leaves while writeback 0x001 is still outstanding. Holding a read
behind every matching entry would need a count per held read, so the fix is
a rule of the request side. The testbench request generator must never
send such a notice, and a bench assertion flags one.

**Case 3.** Reads of one line leave in another order than they arrived.

#. ``fill0`` takes a read for ID 0x10, core 1 and line A, then a read for
   ID 0x11, core 0 and line A.
#. The link sends a ``DATA`` header for ID 0x010, then one for ID 0x011.

The arbiter may grant core 0 first. The fix is the interface wording of
section 4. The testbench accepts either order across cores and checks the
order of each core.

**Case 4.** A held read of one core leaves before the completion that
released it, which belongs to another core.

#. ``fill0`` takes a read for ID 0x10, core 1 and line A.
#. ``wbn0`` takes a writeback notice for ID 0x00, core 0 and line A.
#. The link sends a ``DATA`` header for ID 0x010, which is held.
#. The link sends a ``COMP`` header for ID 0x000 with count 0.

In the RTL the case shows when ``core0_ready`` is held low until core 0's
queue holds earlier responses, so that the completion of 0x00 waits behind
them while the read of core 1 is granted. The fix is the interface wording
of section 4, and the testbench checks this order only within one core.

**Case 5.** A later read of the same core and line passes a released read.
The model found it with the release list rule of section 5.1 of the
interface specification turned off, which confirms that rule.

#. ``fill0`` takes a read for ID 0x10, core 1 and line A, then a read for
   ID 0x11, core 1 and line A.
#. ``wbn0`` takes a writeback notice for ID 0x00, core 0 and line A.
#. The link sends a ``DATA`` header for ID 0x010, which is held.
#. The link sends a ``COMP`` header for ID 0x000 with count 0.
#. The link sends a ``DATA`` header for ID 0x011.

In the RTL the released read stays on the release list only while core 1's
queue is full, so ``core0_ready`` is held low and core 1's queue is filled
with completions before step 4. Core 1 must receive 0x10 before 0x11.

3 Decision pipeline model
=========================

3.1 Structure and sizes
-----------------------

The decision model covers one partition cycle by cycle, from the tracker
result register of four lanes through the writeback table, the held lists,
the release list and its drain slot, the per-core queues and the line
reservation. The environment notices writebacks, issues responses into the
result register and pops the queues, and every action of one cycle is
taken in a fixed order, because they commute. The decision follows the
rules of the specification, section 5.1, as the RTL implements them.

The model runs at two sizes, listed below. The collide size is the one in
the model file. For the retire size the Makefile edits the sizes, so that
one packed completion can retire four writebacks that each hold a read.

=============================== ======== ======== ==============================
Item                            Collide  Retire   Block
=============================== ======== ======== ==============================
Cores                           2        1        16
Line addresses                  2        4        2\ :sup:`46`
Writeback table entries         2        4        ``WB_DEPTH`` (8)
Data buffer lines               3        4        64
Core queue depth                2        4        ``QUEUE_DEPTH`` (8)
Lanes                           4        4        4
Dataless completions            yes      yes      yes
=============================== ======== ======== ==============================

A collide run with four data lines took 295 s, too close to the limit of
five minutes, so the collide size keeps three. Two cores at the retire size
did not finish, so that size has one core. The cover "every entry completed
in one register, each holding a read" is hit 22 times at the retire size,
and a cover that is never hit fails the run.

3.2 Checks
----------

Each check in the following table was seen to fail on a copy of the model
with one fault.

=============== ==============================================================
Property        Check
=============== ==============================================================
Ownership       Every used data line is in exactly one lane, held list,
                release list, drain slot or queue. The lists are well formed,
                and the reserved-line count matches the outstanding reads and
                the lines in use.
Data            A pushed read carries its own line, ID and core.
Order           The hold decision equals the hold rule. A held read is never
                pushed before its writeback's completion. Reads of one line
                are pushed in arrival order. For each core, a read never
                overtakes an earlier read of that core. No completion is
                processed while the release list holds a read.
Deadlock        The deadlock check of rumur, and a drain mode in which the
                environment stops issuing and a weighted backlog must fall in
                every cycle.
=============== ==============================================================

3.3 Left out
------------

The model leaves out the link, decoder and tracker timing, responses to
IDs that are not outstanding, quarter writes and the response state, and
the order inside a core queue (a core pops any entry, which covers the
round-robin arbiter and the output FIFO). It also leaves out the ring,
resets, a notice to a line whose writeback is outstanding, and the limit of
four pushes a queue. List links are written at once in the model. The RTL
writes them one cycle later and reads them through a bypass. Lanes taken
ahead of a waiting completion leave the register in the model, where the
RTL keeps them and masks them with ``lane_done``.

3.4 Counterexamples
-------------------

The model found five counterexamples, each of which set a rule of the
partition. They are listed below, with line L and writeback W.

#. A queue shallower than the four lanes deadlocks, because a register
   whose lanes all belong to one core never fits. ``QUEUE_DEPTH`` must be
   at least 4, and it is 8.
#. The release list was read from its register only. A notice W on line L
   holds read R1 on L. The next register holds W's completion and then
   read R2 on L, and R2 was pushed ahead of R1. A read now treats the
   release list as non-empty once an earlier lane of its cycle has spliced
   a non-empty held list.
#. Two writebacks on one line let a read pass the second. This is a rule
   of the request side (the interface specification, section 4.3), as in
   case 2 of section 2.5.
#. A completion passed a waiting read. The register holds read R on L,
   W's completion and a dataless completion of another core. Completions
   now wait while the release list or the drain slot may hold a read.
#. With that wait, a decision that takes a register whole never made
   progress, and the model reported a deadlock. The table now takes the
   lanes ahead of the waiting completion and records them in a
   ``lane_done`` mask, and the tracker presents the same register again
   until its last lane has been taken.

Three further rules came from timing rather than from counterexamples, and
the model follows them. The head of the release list moves into a
registered drain slot before it is pushed, which costs a released read one
more cycle. The room check counts every lane presented, a held read
included. After a read followed by a retirement in one register, the later
completions of that register wait a cycle.

The ``holds`` run of the testbench replays cases 1, 2, 4 and 5 at the
ports of the block, each as a directed test of its own. The following
table lists them. Case 3 is excluded by the request-side assertion of the
testbench.

==== ============================== ==========================================================
Case Test                           Replay
==== ============================== ==========================================================
1    ``decision_queue_depth``       A packed completion of four IDs of one core against four
                                    free entries of its queue, and a second one against none,
                                    behind a stalled port
2    ``decision_splice_then_read``  Read R1 held by W, then one flit with W's completion and
                                    read R2 of the same line and core on another tracker bank,
                                    with W of that core and of another
4    ``decision_completion_wait``   A completion of the released read's core sent 0 to 5
                                    cycles after W's completion, so that it meets the read on
                                    the release list and in the drain slot
5    ``decision_partial_take``      A packed completion D0, W, D1, D2 where W releases a read,
                                    on a ready port and with the read held on the release list
                                    behind its core's full queue
==== ============================== ==========================================================

In the RTL a read lane is always the last lane of its register, because a
``DATA`` header brings four quarters and issue takes four slots a cycle. A
register therefore never holds a read ahead of a retirement, which case 4
of the model contains, and its test brings the completion in the next
registers instead. ``make bench-cases`` plants the faults of cases 2, 4
and 5 into the RTL (``tests/cases/bench_*.sed``), and the ``holds`` run
fails on each.

4 Interface rules
=================

The message model showed that the interface specification was silent or too
strong in places. Its wording now states the rules of section 2.4, in the
sections listed below.

================ ==============================================================
Section          Rule now stated
================ ==============================================================
4.3              A partition never has two outstanding writebacks to one line
5.1              Each held read is placed in its own core's order right after
                 the completion that releases it. While the release list holds
                 a read, later unheld reads join it and no later completion is
                 processed
5.2              Beats of different cores are not ordered, which includes reads
                 of one line and a held read against its releasing completion
5.3              A completion after a retirement in one cycle waits until the
                 reads released before it have left the release list
================ ==============================================================
