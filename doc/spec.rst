.. ============================================================================
.. spec.rst   Tulcea-RDU design, floorplan, clocking and derived budgets
.. ============================================================================

=========================
Tulcea-RDU specification
=========================

Tulcea-RDU receives the response stream of one socket coherence link and
delivers it to 64 cores in four core groups of 16. The link layer presents
one checked 512-bit flit a cycle at 1.0 GHz, and each flit holds four
128-bit slots. The block buffers the flits, decodes the four slots of a flit
in parallel and sends them on one slot bus through four identical
partitions, one for each core group. A partition looks each transaction ID
up in its tracker, holds a read response while a writeback to its line is
outstanding, and drains the responses through per-core queues to its core
port. A register ring on its own clock reaches the configuration and status
registers of both levels. The block is implemented in ASAP7.

The ports, encodings, registers, ordering rules and reset behaviour seen
from outside are defined in the interface specification and are not repeated
here. Figures that depend on synthesis or placement are marked (est.) and
will be replaced by the figures of the first runs. Figures that rest on the
typical-only SRAM timing view are estimates as well.

1 Design
========

1.1 Levels
----------

The design has two levels. The partition is hardened once and placed four
times, with no parameter override and no strap pins. The following table
summarizes both levels. Section 11 derives the counts.

=========== ============== ==================== ======= ================= ==============
Level       Module         Instances            SRAMs   Flip-flops (est.) Cells (est.)
=========== ============== ==================== ======= ================= ==============
Top         ``tulcea_rdu`` one for each link    8       2,400             11,900 (top only)
Partition   ``rdu_part``   ``u_part0`` to       8       13,100            44,300
                           ``u_part3``
=========== ============== ==================== ======= ================= ==============

1.2 Units
---------

Each unit is one module. The units and their levels are listed below.

==================== =========== ==================================================================
Module               Level       Function
==================== =========== ==================================================================
``rdu_link_rx``      top         Link input register at the west edge, credit return
``rdu_ingress``      top         Two-flit head of flip-flops, SRAM backlog of 64 flits behind it
``rdu_decode``       top         Slot classification, destination tags, slot credit counters
``rdu_top_regs``     top         Registers of node 0
``rdu_part_in``      partition   Hop register, lane take and forward, credit lanes, slot staging,
                                 in-order issue
``rdu_tracker``      partition   Tracker SRAMs, valid and kind flip-flops, fill and notice writes
``rdu_data_buf``     partition   Data buffer SRAMs, line free list, quarter-written bits
``rdu_wb_table``     partition   Writeback table, held lists, release list, hold-or-issue decision
``rdu_core_out``     partition   Per-core queues, round-robin arbiter, output FIFO, core port
``rdu_part_regs``    partition   Registers of nodes 1 to 4
``rdu_ring_node``    both        Ring node in the ring domain, handshake to the link domain
``rdu_reset_sync``   both        Reset synchronizer, one for each clock domain
==================== =========== ==================================================================

SRAMs, clock gates and synchronizers are instantiated only through the
wrappers ``rdu_sram_64x64``, ``rdu_sram_128x64``, ``rdu_clock_gate`` and
``rdu_sync``.

1.3 Slot bus
------------

The flit is not fanned out as four copies of 512 bits. The decoder tags each
slot with its kind, its destinations and, for a quarter, its quarter number,
and launches one slot bus of 552 bits (the interface specification, section
9.1) into partition 0. Each partition registers the bus at its west edge,
takes the lanes addressed to it and drives the bus out of its east edge from
the same register, with the hop counts advanced. A channel between two
partitions therefore carries one bus straight across, and each hop costs one
cycle. Slot credits return westward on the credit lanes (section 4.2).

2 Pipeline
==========

2.1 Cycle table
---------------

Edge 0 is the ``link_clk`` edge at which the link input register takes a
flit from ``link_flit``. Cycle n is the clock period that ends at edge n, so
a register listed in cycle n was loaded at edge n-1. Partition p holds the
slot in its hop register in cycle h = 4 + p. The following table gives the
path of an uncontended read response.

======== ===================== ==============================================================
Cycle    Unit                  Register or step
======== ===================== ==============================================================
1        ``rdu_link_rx``       Link input register
2        ``rdu_ingress``       Ingress head register. The flit comes straight from the link
                               input register while the SRAM backlog is empty and the head
                               has room. The decoder classifies the head and checks credits.
3        ``rdu_decode``        Decode register, driving the slot bus into partition 0
4 to 7   ``rdu_part_in``       Hop register of partitions 0 to 3
h        ``rdu_part_in``       Issue: tracker valid check, line allocation for a ``DATA``
                               header, tracker SRAM read address, write of the quarters
                               that can go in this cycle
h+1      ``rdu_tracker``       Tracker SRAM output, taken into the result register at the
                               end of the cycle
h+2      ``rdu_wb_table``      Hold-or-issue decision, table update, queue push
h+3      ``rdu_core_out``      Arbiter grant, data buffer read address of beat 0
h+4      ``rdu_core_out``      Data buffer output written into the output FIFO
h+5      core port             Beat 0 on the core port, taken at edge h+5
======== ===================== ==============================================================

Beat 0 is taken at edge h + 5, which is edge 9 for partition 0 and edge 12
for partition 3. A flit that waits one cycle in the head behind an earlier
flit adds one cycle, which brings partition 3 to 13 cycles, the bound set by
the cores' miss budget. The path is the same under sustained traffic,
because the decoder reads only the head registers and never waits for an
SRAM read.

In the uncontended case quarters 0 and 2 both use SRAM pair 0, so quarter 2
waits one cycle in staging and is written with quarter 3 in cycle h+1. All
four quarters are therefore written before the grant in cycle h+3.

2.2 Decoder
-----------

The decoder classifies the four head slots in order. It carries from slot to
slot, and from flit to flit, the number of quarters still due (0 to 4) and
their destination. A slot is handled as follows:

* A quarter still due goes to the partition of the header that it follows.
* A ``DATA`` header goes to the partition of its ID and sets four quarters due.
* A ``COMP`` header goes to the group of its base ID, and also to the group
  of its last ID (``id + count`` modulo 1024) when that group differs.
* A ``NULL`` slot is dropped. A reserved kind (3 to 7) is counted in
  ``DROPS`` and dropped.

The decoder holds one slot credit counter for each partition, zero after
reset. The head flit is issued only if every partition that it addresses has
a credit for each of its slots there. A completion that crosses a group
boundary is charged one slot at each of its two destinations. Otherwise the
flit waits in the head. Issue loads the decode register, pops the head and
returns one link credit.

2.3 Partition issue
-------------------

A partition takes the lanes addressed to it (the interface specification,
section 9.1). While its staging buffer is empty they go straight to issue.
Otherwise they enter the staging buffer, which holds ``STAGE_DEPTH`` (32)
slots of 133 bits in four interleaved banks, so that up to four slots enter
and four leave in one cycle. Slots issue in order, up to four a cycle, and
issue stops at the first slot that would break one of these rules:

* At most one ``DATA`` header issues in a cycle.
* Each tracker bank (ID[1:0]) is read at most once in a cycle. A ``COMP`` of
  n IDs reads n different banks.
* Each data buffer SRAM pair is written at most once in a cycle. Quarter q
  uses pair q[0] and beat q[1].
* A quarter issues only after its header, which in-order issue gives.

A slot that leaves for issue, from the staging buffer or through the bypass,
returns one slot credit.

At issue the ID is checked against the tracker valid and kind flip-flops. A
``DATA`` header is good only if its ID is valid with kind read, and a
``COMP`` ID only if it is valid with kind dataless or writeback. A good
response clears the valid bit in the issue cycle. A good ``DATA`` header
takes the next free line, which is kept ready in a register, and its
quarters are written to that line as they issue. A bad response is counted
in ``ERRORS`` and dropped. For a bad ``DATA`` header no line is taken and
its four quarters are discarded when they issue.

3 Memories
==========

3.1 SRAMs
---------

All SRAMs are the platform's two-port register files, with both ports on
``link_clk``. The block has 40 of them, 8 at the top and 8 in each
partition. The following table gives their use.

============== ======================= ============ ========== ==================================================
Use            Macro                   Size (um)    Count      Organization
============== ======================= ============ ========== ==================================================
Ingress        ``fakeregfile_64x64``   8.36 x 28.0  8, top     Side by side, 64 flits of 512 bits. Only the
                                                               backlog behind the head is stored.
Tracker        ``fakeregfile_64x64``   8.36 x 28.0  4 each     Bank ID[1:0], row ID[7:2]. Entry: line (46 bits),
                                                    partition  core (4), kind (2), writeback index (5), spare (7)
Data buffer    ``fakeregfile_128x64``  8.36 x 33.6  4 each     Address {line, beat}. SRAMs 0 and 1 hold bits
                                                    partition  127:0 of a beat, SRAMs 2 and 3 bits 255:128.
                                                               Quarter q is in pair q[0], beat q[1]
============== ======================= ============ ========== ==================================================

The data buffer is written through the bit mask, with full masks in this
revision, so that the final revision can merge partial lines under byte
enables without a change of organization. The tracker and ingress SRAMs are
written with full masks.

3.2 Flip-flop arrays
--------------------

State that must be read or cleared at many places in one cycle is kept in
flip-flops. The main arrays are listed below.

========================== =========== ================ ============
Array                      Level       Entries x bits   Flip-flops
========================== =========== ================ ============
Ingress head               top         2 x 513          1,026
Slot staging               partition   32 x 133         4,256
Tracker valid and kind     partition   256 x 3          768
Writeback table            partition   16 x 60          960
Held reads                 partition   64 x 23          1,472
Quarter-written bits       partition   64 x 4           256
Per-core queues            partition   16 x 8 x 19      2,432
Output FIFO                partition   4 x 288          1,152
========================== =========== ================ ============

A staging entry is the slot (128 bits), its kind (2), quarter (2) and the
destination that took it (1). A table entry is the valid bit, the line (46)
and the head, tail and non-empty flag of its held list (13). A held read is
the next index (6), core (4), ID (8), response state (4) and a flag (1),
kept for each data buffer line. A queue entry is the kind (1), data buffer
line (6), ID (8) and response state (4).

3.3 SRAM timing
---------------

The register files have a typical timing view only, with read data 218 ps
after the clock and 50 ps of setup and hold. Sign-off derates such a view by
10%, so this document uses 240 ps for a read and 55 ps for setup and hold at
every corner. These figures, and all figures built on them, are estimates.
SRAM read data goes straight into a register or a short compare.

4 Flow control
==============

4.1 Link credits
----------------

The link credit rules are those of the interface specification, section 4.1.
The ingress buffer holds 64 flits in SRAM and two in the head, so it can
hold every flit for which a credit was given. A credit is returned when the
decoder issues a flit, so a flit taken at edge 0 gives its credit on
``link_credit`` in cycle 3 at the earliest.

4.2 Slot credits
----------------

A partition returns slot credits as the interface specification, section
9.2, describes. The count of a partition goes out on ``credit_out[2:0]`` and
the lanes of the partitions east of it on ``credit_out[8:3]``, all from
registers, so the lane of partition p passes p + 1 registers on its way to
the decoder. The ``credit_in`` of partition 3 is tied to zero at the top.
Section 11.6 derives the round trip.

4.3 Data lines
--------------

A read fill reserves one of the 64 data buffer lines of its partition. The
line itself is taken from the free list when the ``DATA`` header issues, so
the quarters are written as they arrive, and it returns to the free list
after beat 1 has been read from the data buffer. The free list allows one
allocation and one release a cycle.

``fill_ready`` comes from a registered count of available lines. The count
starts at 64, falls by one for each accepted read fill and rises by one for
each line freed. ``fill_ready`` is high only while the count is at least one
and the fill skid buffer has room. An accepted fill therefore never waits
for a line, and a response always finds one. A writeback takes no line, so a
read waiting for a line cannot block the writeback that would release it.

4.4 Writeback entries
---------------------

``wbn_ready`` is built the same way from a count of free writeback table
entries, which starts at ``WB_DEPTH``, falls with each accepted notice and
rises with each entry retired. An entry retired by a completion is counted
free from the next cycle. Fill and notice writes to the tracker pass through
two-entry skid buffers, and ``wbn_ready`` also needs room in the notice skid
buffer.

4.5 Queues and core port
------------------------

Each of the 16 cores of a partition has a queue of ``QUEUE_DEPTH`` (8)
entries that takes up to four pushes a cycle. If the pushes of one decision
cycle do not fit the free entries of their queues, no result of that cycle
is taken and all of them are presented again in the next cycle. Nothing is
dropped.

A round-robin arbiter chooses among the cores whose queue head is ready. A
data entry is ready when all four of its quarters are written, and a
completion is always ready. The arbiter grants only against free entries of
the four-beat output FIFO, counting beats already on their way from the data
buffer. A data response takes two consecutive grants, beat 0 then beat 1,
with the arbiter held on that core. A completion grant packs up to eight
consecutive completions from the head of that core's queue into one beat.
The FIFO drives ``core_valid``, ``core_header`` and ``core_data`` from
registers, and ``core_ready`` only pops it.

5 Ordering
==========

5.1 Hold-or-issue decision
--------------------------

The ordering rules are given in the interface specification, section 5. The
decision in cycle h+2 implements them. It takes up to four tracker results a
cycle, at most one of them a read, in slot order:

* A read whose line matches an outstanding table entry that no earlier
  lane of this cycle has retired joins the tail of that entry's held list.
* Otherwise, if the release list is not empty, the read joins its tail.
* Otherwise the read is pushed to its core's queue.
* A writeback completion is pushed to its core's queue, splices its held
  list (if any) onto the tail of the release list and frees its entry at
  once.
* A dataless completion is pushed to its core's queue.

After the lane pushes, the release list hands one read a cycle to its core's
queue, when that queue has room and has taken fewer than four pushes in the
cycle. A notice allocated in cycle t is matched from cycle t+1.

The held lists and the release list are linked lists through the data buffer
line indices, using a 64 x 6-bit next array, so they need no storage beyond
a head and tail for each list. The table, the lists and the queues are all
updated in the decision cycle, and the next cycle needs no bypass.

5.2 Protocol models
-------------------

The ordering rules are model-checked in two Murphi models, at the smallest
sizes at which requests collide. The message model covers one core group
with two cores, two line addresses, two data lines, two writeback entries
and queues of two, and lets packed completions cross the group boundary in
both directions. It leaves out cycle timing, credits, the ingress buffer,
resets, the ring, the response state, erroneous responses and the output
FIFO. The pipeline model follows the hold-or-issue decision cycle by cycle,
with four lanes, two cores, four line addresses, four writeback entries and
four data lines. It leaves out the link, the decoder, staging and tracker
timing, erroneous responses, quarter writes, the output FIFO and arbiter,
the ring, resets and the limit of four pushes a queue.

The models settle three rules, and the message model gives a counterexample
when any of them is removed:

* A completion for a core is not taken while a read of that core that was
  not held waits on the release list, or joins it in the same cycle.
  Otherwise the completion would overtake an earlier read of its core. The
  decision then stalls as it does when the pushes do not fit, and the
  release list keeps draining. ``rdu_wb_table`` counts such reads for each
  core.
* The request side sends no writeback notice for a line while an earlier
  writeback to that line is outstanding. The core group cannot own the line
  again before the completion, so this holds by construction.
* Reads of one line for different cores are ordered only within the port of
  each core, because the core ports drain independently.

The run results of both models, and the testbench runs made from their
counterexamples, are open.

6 Clocking
==========

6.1 Clocks
----------

The block has two clocks, asynchronous to each other. Their periods by mode
are given below.

============== ======== ========== ============================================
Clock          Mode     Period     Sinks
============== ======== ========== ============================================
``link_clk``   func     1.000 ns   Datapath, SRAMs, configuration registers
``link_clk``   shift    10 ns      Scan chains of the link domain
``ring_clk``   func     10 ns      Ring nodes
``ring_clk``   shift    10 ns      Scan chain of the ring domain
============== ======== ========== ============================================

6.2 Link clock tree
-------------------

``link_clk`` enters at the west edge of the top. The top builds one balanced
tree to the registers of the top, its SRAMs and the clock pins of the four
partitions, which sit at the same place on all four copies. Each partition
clock pin is balanced as a sink that carries the partition's own insertion
delay at each corner, taken from its timing view, so that the registers of
both levels are clocked together. The SRAM clock pins are balanced with the
registers rather than on a separate macro tree. The skew budget at every
level boundary is 30 ps. This covers the hop from the decode register into
partition 0, the hops between partitions, the credit lanes and the core,
fill and notice ports.

6.3 Ring clock and crossings
----------------------------

``ring_clk`` has a small tree to the ring nodes and their synchronizers.
Each node reaches the link-domain registers of its level through a
four-phase request and acknowledge handshake, with ``rdu_sync`` on the
request and on the acknowledge. The data of a handshake is held stable from
before its request until its acknowledge, so it crosses without a
synchronizer. Its paths are bounded by a maximum delay of one ``link_clk``
period (1.0 ns), without clock latency, because the synchronizer gives the
destination at least one full cycle before the data is used. The only other
crossings are the reset inputs and the link reset state that each ring node
samples through ``rdu_sync``.

7 Resets
========

7.1 Synchronizers
-----------------

Each level has an ``rdu_reset_sync`` for ``link_rst_n`` on ``link_clk`` and
for ``ring_rst_n`` on ``ring_clk``. Only these use asynchronous-reset
flip-flops. All other registers are reset synchronously from the
synchronized reset, or not at all where they hold only data. While the logic
behind a port is in reset, its valid and ready outputs are low, no credit is
returned and ``link_valid`` is ignored, so no port accepts a transfer.

7.2 Link reset alone
--------------------

A link reset clears every link-domain register of both levels, which
includes the configuration registers, and empties every buffer, table and
queue. The ring domain keeps running. A ring node sees the link reset of its
level through ``rdu_sync`` in the ring domain, answers a request for the
registers of that level with an error and does not wait for it. After the
link reset ends, the node waits for the acknowledge to fall before it starts
a new handshake. The port-level behaviour is given in the interface
specification, section 7.1.

After release the slot credit counters of the decoder start at zero, and
each partition returns its credits only after its synchronizer has released
it. The two levels can therefore leave reset one cycle apart without losing
a slot.

7.3 Ring reset alone
--------------------

A ring reset clears the ring nodes only. The configuration registers live in
the link domain and are reset by ``link_rst_n`` alone, so a ring reset
changes no configuration and no traffic. A request in flight is lost. The
port-level behaviour is given in the interface specification, section 7.2.

8 Scan
======

The scan ports are declared in the RTL of both levels, and ``scan_out`` is
tied low until the flow stitches the chains. All registers except the reset
synchronizers become ``SDFHx1`` scan flip-flops. The only output of that
cell is QN, so each stage inverts the chain, and the scan shift simulation
expects ``scan_in`` at ``scan_out`` after the chain length, inverted when
that length is odd.

Chains stay within one clock domain. Chains 0 to 6 hold the link domain and
chain 7 the ring domain. Chain k of the top passes through chain k of
partitions 0 to 3 in order. No chain ends on the first stage of a
synchronizer. The chain lengths are estimated below from the flip-flop
counts of section 11.1.

=============== ============== ===================== =====================
Chains          Domain         Length in a level     Length through the
                               (est.)                block (est.)
=============== ============== ===================== =====================
0 to 6          ``link_clk``   top 330, partition    7,800
                               1,860
7               ``ring_clk``   about 90 a level      450
=============== ============== ===================== =====================

At 100 MHz a link chain shifts in about 78 us.

Clock gates are ``ICGx1`` cells behind ``rdu_clock_gate``, with SE tied to
``scan_en`` so that gated registers shift. They gate the wide register banks
whose enable covers a whole group (staging entries, ingress head flits,
output FIFO entries and queue entries) where this saves power.

9 Floorplan
===========

9.1 Partition
-------------

The partition is a 2:3 rectangle, tall side north to south, of 113.94 x
170.91 um (est., section 11.3), and uses M1 to M6. It is laid out along its
data flow:

* The hop register and the staging buffer stand along the west edge, where
  the slot bus enters.
* The four data buffer SRAMs form a row under the north edge. The core port
  logic and output FIFO lie just south of them, and the core port wires cross
  the SRAMs on M5 and M6.
* The four tracker SRAMs form a row above the south edge, next to the fill
  and notice inputs.
* The decision, writeback table and queues fill the middle band.
* The forward bus and credit lanes leave on the east edge at the heights at
  which they enter on the west edge.

Every signal pin of an SRAM is on its west edge (M4), and a macro turned 90
degrees would make a row of four 128x64 macros 134 um long. The macros
therefore stay upright (R0, or mirrored about the vertical axis so that the
pins face east). Each gets a channel of at least 8 um on its pin side, open
to the middle band, for its 210 signal wires and their hold buffers. A row
of four is then 4 x (8.36 + 8) = 65.4 um long, inside the 113.94 um width.

9.2 Top
-------

The top is 558.76 x 183.33 um (est.) and uses M1 to M7, with M8 and M9 for
power only. The shared region, 58 um wide at the west, holds the link input
registers along the west edge, the head registers and decoder, and the
ingress SRAMs in two columns of four on its east side, each column with an 8
um channel on its pin side. The slot bus crosses the SRAM columns on M6 to
reach partition 0.

The four partitions follow in a row to the east, separated by plain channels
of 10 um. Each partition's core port pins lie under the north edge of the
top above it, and its fill and notice pins over the south edge below it. The
rows between a partition and the north and south edges of the top (6.21 um
each) hold the port buffers of the top. A channel of 5 um east of partition
3 holds the ties of its ``credit_in`` and ring return inputs.

10 Power
========

The partition grid has M1 and M2 rails and straps on M5 and M6, and its
supply pins are on M6. M5 straps cross the SRAMs and join their M4 supply
pins. The grid of the top uses M7 straps that connect down to each
partition's M6 straps. M8 and M9 carry power only, and the supply enters at
bump sites on M9, not over the whole strap set.

Every SRAM counts as 2 mW, which is 16 mW for each level instance and 80 mW
for the block. The power of the logic is taken from the activity of the
testbench workload and is not yet known. The static IR-drop limit of 3% for
each rail is shared between the levels, because their drops add. The shares
are given below, in millivolts at the nominal 0.70 V.

=========== ======= =========
Level       Share   Drop
=========== ======= =========
Top         2%      14 mV
Partition   1%      7 mV
Block       3%      21 mV
=========== ======= =========

11 Sizes and margins
====================

11.1 Cell count
---------------

The flip-flop count follows from the storage of each unit and is a firm
estimate. The other cells are estimated from the multiplexer inputs and
compare bits of each unit, at about 0.7 cells for each two-input multiplexer
equivalent, and are a rough estimate until synthesis gives figures. The
following table gives the partition by unit.

==================== ================= ====================
Unit                 Flip-flops (est.) Other cells (est.)
==================== ================= ====================
``rdu_part_in``      4,857             5,600
``rdu_tracker``      1,426             3,600
``rdu_data_buf``     334               1,600
``rdu_wb_table``     2,450             5,600
``rdu_core_out``     3,774             10,900
Ring and registers   297               600
Total                13,138            27,900
==================== ================= ====================

Each SRAM input needs 55 ps of hold against a flip-flop clock-to-output of
about 35 ps at the fast corner, so room is kept for up to five hold buffers
on each switching SRAM input. With full write masks tied, a partition has 4
x 78 + 4 x 80 = 632 such inputs, or up to 3,160 hold buffers, and its inputs
add about 120. The partition is then 13,138 + 27,900 + 3,280 = 44,318 cells
(est.). Each writeback table entry accounts for about 400 of them (60
flip-flops, 184 compare bits with their trees, and the update logic), so a
``WB_DEPTH`` of 8 or 24 moves the partition by about 3,200 cells either way.

The top holds 2,415 flip-flops, about 3,000 other logic cells, 2,253 port
buffers, 552 repeaters on the slot bus and up to 3,720 hold buffers at its
SRAMs and input ports, which is 11,940 cells (est.).

11.2 Area and utilization
-------------------------

Utilization is the area of cells and macros over the core area. The
partition area is derived as follows (est.):

* SRAMs: 4 x 8.36 x 28.0 + 4 x 8.36 x 33.6 = 936.3 + 1,123.6 = 2,059.9 um2.
* Scan flip-flops: 13,138 x 0.3645 um2 (``SDFHx1``) = 4,788.8 um2.
* Other logic: 27,900 x 0.09 um2 = 2,511.0 um2.
* Hold buffers: 3,280 x 0.0583 um2 = 191.3 um2.
* Total: 9,551.0 um2.

At 49% this needs a core of 9,551.0 / 0.49 = 19,492 um2.

11.3 Outlines
-------------

A 2:3 core of 19,492 um2 is sqrt(19,492 / 1.5) = 114.0 um wide. The width is
a multiple of ten placement sites (0.054 um) and the height a multiple of
three rows (0.27 um), so that both land on the grid with a ratio of exactly
2:3. The nearest such outline is 2,110 sites by 633 rows, or 113.94 x 170.91
um = 19,473.5 um2, which gives 9,551.0 / 19,473.5 = 49.0% (est.). The
outline is fixed from the synthesized netlist at RTL freeze.

The final revision adds about 8% of logic and drives the data buffer write
masks, which adds up to 4 x 64 x 5 = 1,280 hold buffers (74.6 um2). Its
utilization is then (7,491.1 x 1.08 + 74.6 + 2,059.9) / 19,473.5 = 52.5%
(est.), in the same outline.

The top is 4 partitions of 113.94 um, 4 channels of 10 um, the shared region
of 58 um and 5 um east of partition 3, so 558.76 um wide. Its height is the
partition's 170.91 um and two rows of 6.21 um for the port buffers, so
183.33 um. The shared region (58 x 183.33 = 10,633 um2) holds 1,872.6 um2 of
SRAM and 1,637.4 um2 of cells (est.). The SRAM columns take 2 x (8.36 + 8) =
32.7 um of its width, and the cells fill the remaining 25.3 um to 35%
(est.), which leaves room for the slot bus repeaters and the clock root.

11.4 Pins per edge
------------------

Pins are placed on every second track, which is 0.096 um on M4 and M5 and
0.128 um on M6. East and west edges use M4 and M6, north and south edges M5.
The partition's clock, reset and scan pins are on its west edge. The
following table compares the pins of each edge with its capacity.

========================= =========== =========== ========== ======= ======
Edge                      Length (um) Layers      Capacity   Pins    Used
========================= =========== =========== ========== ======= ======
Partition west            170.91      M4, M6      3,115      659     21%
Partition east            170.91      M4, M6      3,115      638     20%
Partition north           113.94      M5          1,186      290     24%
Partition south           113.94      M5          1,186      121     10%
Top west                  183.33      M4, M6      3,341      596     18%
Top north, per partition  113.94      M5          1,186      290     24%
Top south, per partition  113.94      M5          1,186      121     10%
========================= =========== =========== ========== ======= ======

The partition's west edge holds ``fwd_in`` (552), ``credit_out`` (9), the
forward ring input (43), the ring return output (34) and 21 clock, reset and
scan pins. The top's west edge holds the link interface (514), the ring
interface (78) and four clock and reset pins, and its 17 scan pins are on
the south edge below the shared region.

11.5 Timing budgets
-------------------

The budgets use the following values at the slow corner, with the 5% derate.
Clock-to-output and setup are those of ``SDFHx1`` at a moderate load.

======================================= ===========
Value                                   ps
======================================= ===========
Clock-to-output                         90
Setup                                   35
Setup uncertainty                       30
Hold uncertainty                        8
Skew at a level boundary                30
SRAM read (est.)                        240
SRAM setup and hold (est.)              55
======================================= ===========

The top's port budgets are split between the levels where a port passes
through a partition. The top keeps 30 ps for its port buffer and the 6 um of
wire, so a partition sees 480 ps on its core port and 580 ps on its fill and
notice ports. The slot bus and the credit lanes have an input and output
delay of 510 ps at the partition pins. A partition must then drive its
output pins within 1000 - 510 - 30 = 460 ps of the clock edge, and the data
must reach the next input pin by 510 ps, which leaves 50 ps for a 10 um
channel. The ring hops between the levels have 5,010 ps on each side, half
the ring period and 10 ps of wire. The following table derives the time that
each path has left for wire and logic.

========================================= ============================= ========
Path                                      Arithmetic (ps)               Left (ps)
========================================= ============================= ========
Link input to input register              1000 - 650 - 30 - 35 - 30     255
``link_credit`` register to pin           1000 - 650 - 30 - 90 - 30     200
Ring port of the top                      10000 - 4000 - 30 - 35 - 30   5,905
Partition core outputs                    1000 - 480 - 30 - 90 - 30     370
Partition ``core_ready``                  1000 - 480 - 30 - 35 - 30     425
Partition fill and notice inputs          1000 - 580 - 30 - 35 - 30     325
Partition ``fill_ready``, ``wbn_ready``   1000 - 580 - 30 - 90 - 30     270
Decode register to partition 0 pin        510 - 90                      420
Partition input pin to hop register       1000 - 510 - 30 - 35 - 30     395
Hop register to partition east pin        460 - 90                      370
Partition 0 credit lanes to the decoder   1000 - 460 - 30 - 35 - 30     445
Ring hop between levels                   10000 - 5010 - 30 - 35 - 30   4,895
SRAM read to register (est.)              1000 - 240 - 35 - 30 - 30     665
Register to SRAM input (est.)             1000 - 90 - 55 - 30 - 30      795
Decision, result register to queues       1000 - 90 - 35 - 30 - 30      815
========================================= ============================= ========

The link input path needs about 40 ps for its port buffer and up to 30 um of
wire, so the link input registers stand within 30 um of their pins. The
decision has 815 ps for about 20 logic levels, or about 40 ps a level. The
hop across a partition is 114 um of M6 (about 1.35 kOhm and 20 fF), which a
buffered wire covers well inside 370 ps.

Hold is the tighter side at the level boundaries. From the decode register
into partition 0 at the fast corner, a clock-to-output of 33 ps and about 10
ps of wire give 43 ps against 8 ps of uncertainty and 30 ps of skew, a
margin of about 5 ps (est.). This holds only because the partition clock
pins are balanced with the partitions' insertion delay. The top ports have a
minimum input delay of zero, so each input path needs at least 38 ps from
its port buffer, wire and hold buffers.

Synthesis maps to LVT cells first and uses SLVT cells on critical paths, at
no more than 25% of the cells.

11.6 Staging credit round trip
------------------------------

The decoder charges a slot in cycle 2. The slot is in the hop register of
partition p in cycle 4 + p and, with an empty staging buffer, issues and
returns its credit there. The credit is on ``credit_out[2:0]`` of partition
p in cycle 5 + p, reaches the ``credit_out`` of partition 0 in cycle 5 + 2p
and enters the decoder's counter at edge 5 + 2p. It can be spent again in
cycle 6 + 2p, so the round trip is 4 + 2p cycles, which is 4 for partition 0
and 10 for partition 3.

With ``STAGE_DEPTH`` of 32, partition 3 can then receive 32 / 10 = 3.2 slots
a cycle from credits alone. A stream of read responses issues at 2.5 slots a
cycle at most, one header and four quarters in two cycles, because each SRAM
pair takes one quarter a cycle. The staging buffer therefore does not limit
a partition below its issue rate. With 16 entries the limit would be 1.6
slots a cycle, enough only when the destinations alternate evenly. The
throughput with random and bursty IDs is measured by the testbench (open).

11.7 Data lines and the request side
------------------------------------

A read response takes five slots, so at one flit a cycle the link carries at
most 4 / 5 = 0.8 read responses a cycle, or 0.2 for each partition when
reads are spread evenly. By Little's law the 64 lines of a partition carry
this rate while a line stays reserved for 64 / 0.2 = 320 cycles or less on
average. The reservation runs from the fill's acceptance until beat 1 is
read from the data buffer, which is 10 to 13 cycles after the response is
taken from ``link_flit`` for an uncontended read. The request-side condition
of the interface specification, section 4.5, bounds only the part up to
``link_flit``, so that part must in fact stay below about 320 - 13 = 307
cycles on average.

The core ports carry 0.2 x 2 = 0.4 beats a cycle of read data each in the
same case, against one beat a cycle that the output FIFO allows.
