.. ============================================================================
.. 2026-12-21-tracker-inputs.rst   Tracker fill and notice input paths
.. ============================================================================

=====================================================
Run record: tracker fill and notice inputs, 2026-12-21
=====================================================

1 Cause
=======

The partition's timing view gives ``fill_valid`` and ``wbn_valid`` setup
constraints of 97 and 72 ps and hold constraints of 101 and 121 ps at the
slow corner, against 20 to 60 ps for an ordinary input. At the top these
inputs come straight from the chip's ports, and the top's slow-corner setup
misses at the partitions' fill valid inputs by up to 37.4 ps. In the
tracker, ``fill_valid`` and ``wbn_valid`` ran through the count adders and
compares into the registered ``fill_ready`` and ``wbn_ready``, and
``fill_valid`` also enabled both fill skid entries.

2 Change
========

Every register that a push decides now has its next value computed from
registers for both outcomes, and the port input chooses one in
``rdu_late_select`` (commits ``b292515`` and ``be72dc2``). The
specification, section 4.4, describes the structure.

3 Synthesis of the tracker alone
================================

The tracker was synthesized alone with the partition's settings
(OpenROAD-flow-scripts synthesis with the slang front end, every module
kept, the flow's ABC speed script and don't-use list, SS libraries), and
its netlist was timed in OpenSTA unplaced, without wires, on an ideal
1,000 ps clock with zero input delay. Four versions were compared: the
tracker before the change, the selects written inline in the tracker, the
selects in ``rdu_late_select`` with all notice fields in one select
(``b292515``), and one select for each notice entry (``be72dc2``). The
following table gives the longest path from each input to a register, in
cells and ps (est.).

================== ============== ============== ============== ==============
Input              Before         Inline         ``b292515``    ``be72dc2``
================== ============== ============== ============== ==============
``fill_valid``     9, 235.7       6, 206.0       4, 101.2       4, 101.2
``fill_kind``      8, 208.5       6, 153.3       5, 97.1        5, 97.1
``wbn_valid``      10, 266.6      10, 266.5      5, 124.1       6, 141.1
``fill_line[0]``   1, 16.9        3, 62.9        1, 16.9        3, 62.9
``wbn_line[0]``    1, 16.9        1, 16.9        4, 74.6        2, 41.3
Tracker cells      10,456         10,449         10,601         10,545
================== ============== ============== ============== ==============

ABC has no arrival times for the inputs, so with the selects inline it
balanced ``fill_valid`` and ``wbn_valid`` into the count logic again. The
path from ``wbn_valid`` before the change, and with the selects inline,
ends at the notice count::

     2    0.0    0.0 v wbn_valid (in)
     4   16.0   16.0 ^ _11787_/Y (NAND2x1_ASAP7_75t_L)
     6   40.7   56.7 ^ _15785_/Y (OR3x1_ASAP7_75t_L)
   ...
     1   21.5  266.6 v _18730_/Y (AND2x2_ASAP7_75t_L)
                  notice_count[1]$_SDFF_PN0_/D (DFFHQNx1_ASAP7_75t_L)

With the kept module the select is the last cell but the synchronous reset::

     1    0.0    0.0 v fill_valid (in)
     2   20.8   20.8 v _17998_/Y (AND2x2_ASAP7_75t_L)
    10   35.4   56.1 ^ u_fill_select/_12_/Y (INVx1_ASAP7_75t_L)
     1   24.6   80.8 ^ u_fill_select/_15_/Y (AO21x2_ASAP7_75t_SL)
     1   20.5  101.2 ^ _15467_/Y (AND2x2_ASAP7_75t_L)
                  fill_count[0]$_SDFF_PN0_/D (DFFHQNx1_ASAP7_75t_L)

In ``b292515`` the notice payload passed the entry's position select and
then the push select, four cells. In ``be72dc2`` each notice entry has its
own select, gated by the push and the entry's position, and the payload
passes one select. The fill payload is written into the free entry by a
select of registers alone. ABC maps it in one to three cells from run to
run (``fill_line[0]`` 16.9 ps in ``b292515``, 62.9 ps in ``be72dc2``),
below the valid paths either way.

The shortest paths grew, from ``fill_valid`` from 57.2 to 86.7 ps and from
``wbn_valid`` from 67.8 to 75.4 ps, so the hold constraints of the view
are not expected to rise (est.).

4 Function
==========

``make lint`` is clean. ``make bench`` passes at both levels, 15 of 15
runs each, with 64 GB/s and a first-beat latency of 13 cycles as before;
it ran with its cores held to four. ``signoff run signoff/tulcea_rdu.toml
--only coverage,mutants -j 4`` passed on both commits. The following table
gives its figures.

========================== ====================== ====================== ==========
Item                       ``b292515``            ``be72dc2``            Bar
========================== ====================== ====================== ==========
Lines covered              99.68%, 1,228 of 1,232 99.67%, 1,224 of 1,228 90%
Branches covered           99.64%, 277 of 278     99.64%, 277 of 278     90%
Mutants caught, all        27 of 30               26 of 30               85%
Mutants caught, control    17 of 20               17 of 20               70%
========================== ====================== ====================== ==========

The uncovered lines are the body of ``cleared_now`` in the tracker, as
before. The uncovered branch is the new one in which the fill skid buffer
has no free entry after the pop. It cannot occur: a full fill buffer was
filled in a cycle without a pop, so ``fill_first`` makes it pop in the next
cycle, and ``fill_ready`` is low while it is full.

The survivors of ``be72dc2`` are 4 and 102 (``rdu_ring_node``), 19, 94 and
95 (``rdu_wb_table``) and 23 (the hop compare of ``rdu_part_in`` in
partition 3), all of kinds recorded in 2026-12-20-mutants.rst, and 26,
which is new and was also drawn on ``b292515``::

   survivor 26 (all): rtl/rdu_tracker.sv:462: u_part0.u_tracker.fill_ready_read stuck at 0

It drops ``fill_ready`` for one cycle after every accepted read fill, so
read fills are taken at most every second cycle. No response changes, and
the interface specification allows ``fill_ready`` to be low for a few
cycles, so the bench has no rule that this breaks. A test needs a stated
fill rate, for example that read fills to free lines are accepted in
consecutive cycles while no notice waits for the same tracker bank. That
statement and the test are open.

5 Equivalence
=============

The proof record in tests/formal gives the equivalence of the tracker with
its previous revision.

6 Not run
=========

The partition flow, its timing views and the top's sign-off were not run
with this RTL, so the effect on the view's constraints and on the top's
setup miss is not measured. Gate-level simulation was not run.
