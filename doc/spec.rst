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
here. Cell counts, areas and timing come from the first synthesis and
placement runs of 2026-12-20 and from those of the frozen RTL of
2026-12-21, each named by its flow target. Figures that
rest on the typical-only SRAM timing view, and figures not yet measured, are
marked (est.).

1 Design
========

1.1 Levels
----------

The design has two levels. The partition is hardened once and placed four
times, with no parameter override and no strap pins. The following table
summarizes both levels, with the top's own logic from ``top-place`` and the
partition from ``part-synth`` on the frozen RTL at ``WB_DEPTH`` 8. Section
11.1 derives the partition's count unit by unit and compares it with its
estimates.

=========== ============== ==================== ======= ============ =================
Level       Module         Instances            SRAMs   Flip-flops   Cells
=========== ============== ==================== ======= ============ =================
Top         ``tulcea_rdu`` one for each link    8       2,457        11,095 (top only)
Partition   ``rdu_part``   ``u_part0`` to       8       13,104       76,373
                           ``u_part3``
=========== ============== ==================== ======= ============ =================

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
``rdu_tracker``      partition   Tracker SRAMs, outstanding flags and check, fill and notice writes
``rdu_late_select``  partition   Two-way select whose boundary synthesis keeps, for late port inputs
``rdu_data_buf``     partition   Data buffer SRAMs, line free list, quarter-written bits
``rdu_wb_table``     partition   Writeback table, held and release lists, hold-or-issue decision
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

1.4 RTL freeze
--------------

The RTL is frozen at commit ``912bdf0``. From that commit on, an RTL change
is made only for a reason taken from a run report, a row of the design
review or a failing test, and its commit message gives that reason. An
equivalence proof or a testbench run must show what the change altered.
The outlines of both levels were fixed at the same point (section 9.3).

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
2        ``rdu_ingress``       Ingress head register and SRAM write. The flit is loaded
                               straight from the link input register when no older flit
                               waits to be fetched from the SRAMs and the head keeps room
                               after the pop of the cycle. The decoder classifies the head
                               and checks credits.
3        ``rdu_decode``        Decode register, driving the slot bus into partition 0
4 to 7   ``rdu_part_in``       Hop register of partitions 0 to 3
h        ``rdu_part_in``       Issue: line allocation for a ``DATA`` header, tracker SRAM
                               read address, write of the quarters that can go in this
                               cycle
h+1      ``rdu_tracker``       Tracker SRAM output and the check of the outstanding flags,
                               both taken into the result register at the end of the cycle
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
SRAM read. The ``latency`` run of the testbench (2026-12-20) measured the
following first-beat latencies, in cycles.

=============== ============ ==========================
Partition       Idle link    One flit queued ahead
=============== ============ ==========================
0               9            10
1               10           11
2               11           12
3               12           13
=============== ============ ==========================

In the uncontended case quarters 0 and 2 both use SRAM pair 0, so quarter 2
waits one cycle in staging and is written with quarter 3 in cycle h+1. All
four quarters are therefore written before the grant in cycle h+3.

A ``DATA`` header in slot 1 behind a completion of another core of its
partition, with no read of the partition held or released, shares the core
port with that completion (interface specification, section 6). With the
two IDs on different tracker banks, both issue in cycle h and are decided
in cycle h+2, the read in lane 1, and the read is pushed in that cycle by
the rule of section 5.1. If the arbiter reaches the read's core first
(interface specification, section 4.4), beat 0 is granted in cycle h+3 and
taken at edge h+5, as on the idle link. If it reaches the completion's core
first, the completion takes the grant in cycle h+3, the read is ready again
in cycle h+5 (section 4.5), and beat 0 is taken at edge h+7. With both IDs
on one tracker bank, the read issues in cycle h+1 (section 2.3) and is
decided in cycle h+3. The completion has then had the grant of cycle h+3
alone, so the read is granted in cycle h+4 whichever core the arbiter
reaches first, and beat 0 is taken at edge h+6. The first-beat latencies,
in cycles, are:

=============== ==================== ========================== ============
Partition       Read's core first    Completion's core first    One bank
=============== ==================== ========================== ============
0               9                    11                         10
1               10                   12                         11
2               11                   13                         12
3               12                   14                         13
=============== ==================== ========================== ============

The ``latency`` run (2026-12-26) sends the first case only, a completion
of core 4 ahead of a read of core 3 after a beat of core 15, and measured
9, 10, 11 and 12 cycles. The other two columns follow from the cycle table
and section 4.5, and no committed run measures them.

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
slots of 137 bits in four interleaved banks, so that up to four slots enter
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

Each ID has two outstanding flags in flip-flops, one for a read and one
for a dataless request or writeback. The ID is checked one cycle after
issue, beside the tracker SRAM read, against the flags as they were at
issue. A ``DATA`` header is good only if its read flag is set, and a
``COMP`` ID only if its other flag is set. A good response clears its flag.
A fill or notice sets its flag one cycle after its tracker write, so that a
response never finds a flag without its entry.

A ``DATA`` header takes the free line that the free list keeps in a
register, and its quarters are written to the line as they issue, without
waiting for the check. A header found not outstanding returns its line in
the next cycle, and its quarters are discarded. While no free line is
registered, a header waits in the issue window only as long as a line is
free in the list or can come back. A line can come back when the header
issued in the cycle before took it, because that header's check returns it
if the header is bad. The wait lasts two cycles at most. When no line is
free and none can come back, all 64 lines belong to reads already
processed. Each accepted read fill reserves a line until its response has
left the data buffer (section 4.3), so no read can then be outstanding,
and the header is bad. It issues without a line, its check in the next
cycle finds the ID not outstanding, and its quarters are neither written
nor marked. A bad response is counted in ``ERRORS`` and dropped.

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
Ingress        ``fakeregfile_64x64``   8.36 x 28.0  8, top     Side by side, 64 flits of 512 bits. Every flit
                                                               is written, and only the backlog behind the
                                                               head is read back.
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
Slot staging               partition   32 x 137         4,384
Outstanding flags          partition   256 x 2          512
Writeback table            partition   8 x 60           480
Held reads                 partition   64 x 22          1,408
Quarter-written bits       partition   64 x 4           256
Per-core queues            partition   16 x 8 x 19      2,432
Output FIFO                partition   4 x 288          1,152
========================== =========== ================ ============

A staging entry is the slot (128 bits), its kind (2), quarter (2), the
destination that took it (1) and the tracker banks that it reads (4). A table entry is the valid bit, the line (46)
and the head, tail and non-empty flag of its held list (13). A held read is
the next index (6), core (4), ID (8) and response state (4), kept for each
data buffer line. A queue entry is the kind (1), data buffer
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
the lanes of the partitions east of it on ``credit_out[11:3]``, all from
registers, so the lane of partition p passes p + 1 registers on its way to
the decoder. The ``credit_in`` of partition 3 is tied to zero at the top.
A partition starts returning its 32 initial credits, at most four a cycle,
4 cycles after its reset release. Section 11.6 derives the round trip.

4.3 Data lines
--------------

A read fill reserves one of the 64 data buffer lines of its partition. The
line itself is taken from the free list when the ``DATA`` header issues, so
the quarters are written as they arrive, and it returns to the free list
when beat 1 is read from the data buffer into the output FIFO. The free
list allows one allocation and one release a cycle.

``fill_ready`` comes from a registered count of available lines. The count
starts at 64, falls by one for each accepted read fill and rises by one for
each line freed. ``fill_ready`` is high only while the count is at least one
and the fill skid buffer has room. An accepted fill therefore never waits
for a line, and a good ``DATA`` header always finds the line that its fill
reserved, at the latest when a bad header issued in the cycle before has
given back the line that it took. A header whose ID is not an outstanding
read never waits for a line that only a later response can free (for
example when all 64 lines hold reads held behind a writeback whose
completion comes after the header), because it then issues without a line
(section 2.3). A writeback takes no line, so a read waiting for a line
cannot block the writeback that would release it.

4.4 Writeback entries
---------------------

``wbn_ready`` is built the same way from a count of free writeback table
entries, which starts at ``WB_DEPTH`` (8), falls with each accepted notice and
rises with each entry retired. An entry retired by a completion is counted
free from the next cycle. Fill and notice writes to the tracker pass through
two-entry skid buffers, and ``wbn_ready`` also needs room in the notice skid
buffer.

``fill_valid``, ``fill_kind`` and ``wbn_valid`` arrive late, 580 ps into the
cycle at the partition pins (section 11.5), so they pass through no adder or
compare on their way to a register. Every register that an accepted fill or
notice changes has its next value computed from registers for both outcomes:
the skid counts, the notice skid entries, the line and entry counts and both
``ready`` outputs. The port inputs only choose between the two values in
``rdu_late_select``. Its boundary is kept in synthesis, which would otherwise
fold the choice back into the counters. The fill skid buffer takes the port
into its free entry in every cycle and counts only an accepted fill, so
``fill_valid`` drives no entry enable. The notice entries change only on an
accepted notice, because entry 0 drives the table's allocation line in every
cycle.

4.5 Queues and core port
------------------------

Each of the 16 cores of a partition has a queue of ``QUEUE_DEPTH`` (8)
entries that takes up to four pushes a cycle. The decision counts every lane
presented in a cycle against the free entries of its core's queue, a held
read included, so that the room check does not wait for the line compare.
If the lanes do not fit, none is taken and the tracker presents the same
result register again in the next cycle. Nothing is dropped.
``QUEUE_DEPTH`` must be at least 4, the number of lanes, or a register whose
lanes all belong to one core never fits.

A round-robin arbiter chooses among the cores whose queue head is ready,
in the order of the interface specification, section 4.4. A data entry is
ready when all four of its quarters are written, and a completion is
always ready. An entry pushed into an empty queue is looked up directly in
the cycle after its push, so that an uncontended read is granted in cycle
h+3. A head that is already written into its queue is looked up one cycle
ahead, which keeps the lookup of the quarter-written bits out of the
arbiter path. It is ready only if it was in the queue, as its head and
without a grant, in the cycle before, with its quarters written then. A
data entry that is not granted in the cycle after its push is therefore
ready again two cycles later at the earliest, and a data head behind a
granted completion of its core is ready in the second cycle after that
grant at the earliest. The arbiter grants only against free entries of the
four-beat output FIFO, counting beats already on their way from the data
buffer. A data response takes two consecutive grants, beat 0 then beat 1,
with the arbiter held on that core. A completion grant packs up to eight
consecutive completions from the head of that core's queue into one beat.
The FIFO drives ``core_valid``, ``core_header`` and ``core_data`` from
registers.

The FIFO is the port register with three spill slots behind it, and its
clock-gate enables are taken from registers only (section 8). Every beat is
written into the spill slot at the tail, also when it goes straight to the
port register. The tail then stays, so that slot is still free. The spill
is never full when a beat arrives, because the credits count the port
register, the spill slots and the beat in flight. The port register is
clocked while the spill holds a beat or a beat arrives, and ``core_ready``
only selects whether it loads or holds.

5 Ordering
==========

5.1 Hold-or-issue decision
--------------------------

The ordering rules are given in the interface specification, section 5. The
decision in cycle h+2 implements them. It takes up to four tracker results a
cycle, at most one of them a read, in slot order:

* A read whose line matches an outstanding table entry that no earlier
  lane of this cycle has retired joins the tail of that entry's held list.
* Otherwise, if the release list or the drain slot holds a read, or an
  earlier lane of this cycle spliced a non-empty held list, the read joins
  the tail of the release list.
* Otherwise the read is pushed to its core's queue.
* A writeback completion is pushed to its core's queue, splices its held
  list (if any) onto the tail of the release list and frees its entry.
* A dataless completion is pushed to its core's queue.

A completion of either kind waits while the release list or the drain slot
may hold a read. This is the case when either holds a read at the start of
the cycle, when an earlier lane retired an entry with a held list, and when
an earlier lane is a retirement that follows a read of the same register,
because that read may have joined the retired list. The table then takes
the lanes ahead of the first waiting completion and records them in a
``lane_done`` mask, and the tracker presents the same register again until
its last lane has been taken.

The head of the release list moves into a registered drain slot, and from
there it is pushed to its core's queue when that queue has room at the
start of the cycle. A released read therefore takes one cycle more than a
read that is pushed directly. While the slot holds a read no lane pushes.
A notice allocated in cycle t is matched from cycle t+1.

The held lists and the release list are linked lists through the data buffer
line indices, using a 64 x 6-bit next array, so they need no storage beyond
a head and tail for each list. The links decided in a cycle are registered
and written into the next array one cycle later, and the drain reads the
array through those registers.

5.2 Protocol models
-------------------

The ordering rules are model-checked in two Murphi models, whose sizes,
results and omissions are given in the protocol models document, sections
2 and 3. The
message model covers one core group at its ports. The decision model
follows this decision cycle by cycle at two sizes, and both models pass.
The rules that they set are listed below.

* A completion waits while the release list or the drain slot may hold a
  read, and the lanes ahead of it are taken alone (section 5.1).
* A read joins the release list once an earlier lane of its cycle has
  spliced a non-empty held list.
* ``QUEUE_DEPTH`` is at least the number of lanes (section 4.5).
* The request side sends no writeback notice for a line while an earlier
  writeback to that line is outstanding (the interface specification,
  section 4.3).
* Reads of one line for different cores are ordered only within the port of
  each core, because the core ports drain independently.

The ``holds`` run of the testbench replays the counterexamples at the
ports.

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
delay, taken from its timing view, so that the registers of both levels are
clocked together. The insertion delay is the mean clock arrival of the
partition's registers at SS, midway between early and late, which the view
states in a comment (``mean_register_insertion``); the trunks and the
top's registers are measured the same way, since the port budgets of both
levels count from such a mean. The view's ``max_clock_tree_path`` is the
latest register's late arrival, 42.3 ps after the mean on the routed
partition of ``38146d2``, and a balance on it clocks the partitions early.
The trunk segments carry a non-default rule of 0.12 um on M4 and M5 and
0.16 um on M6 and M7, the next widths that the layers' width tables allow,
so that the trunks take their delay in buffers as the register tree does
and keep their balance across the corners: at minimum width each 100 um
stage of the trunk to ``u_part3`` held about 29 ps of wire, and a balance
at SS left that partition's registers 20.7 ps after the top's at FF
(2026-12-23-rebuild.rst, section 4).
The SRAM clock pins are balanced with the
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
synchronized reset, or not at all where they hold only data. From the first
clock edge after a reset is asserted until the logic behind a port leaves
reset, the port's valid and ready outputs are low, no credit is returned and
``link_valid`` is ignored, so no port accepts a transfer. The interface
specification, section 7.1, gives the outcome of a transfer at that first
edge.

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
each partition starts returning its credits 4 cycles after its synchronizer
has released it. The two levels can therefore leave reset one cycle apart
without losing a slot.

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
synchronizer. The chains are first stitched by placement, and once the
clock tree is built each domain is reordered so that the flip-flops of one
tree leaf or clock gate follow each other, which keeps clock skew off most
shift paths. Their ports and lengths do not change. The chains are not stitched yet, so their lengths are
estimated below from the flip-flop counts of section 1.1.

=============== ============== ===================== =====================
Chains          Domain         Length in a level     Length through the
                               (est.)                block (est.)
=============== ============== ===================== =====================
0 to 6          ``link_clk``   top 340, partition    7,780
                               1,860
7               ``ring_clk``   about 90 a level      450
=============== ============== ===================== =====================

At 100 MHz a link chain shifts in about 78 us.

Clock gates are ``ICGx1`` cells behind ``rdu_clock_gate``, with SE tied to
``scan_en`` so that gated registers shift. They gate the wide register banks
whose enable covers a whole group (staging entries, ingress head flits,
output FIFO entries and queue entries) where this saves power.

A gate takes its enable at its own clock pin, about 190 ps before the
registers are clocked, so no input port of either level reaches a gate
enable without a register in between. The hop register of a partition is
therefore not gated. It is clocked in every cycle and holds its payload
through a multiplexer while no lane is valid. The output FIFO's enables are
described in section 4.5. ``make formal-gates`` checks the rule on the
partition.

9 Floorplan
===========

9.1 Partition
-------------

The partition is a 2:3 rectangle, tall side north to south, and uses M1 to
M6. Signals route on M2 to M6 and the clock on M4 to M6. Its outline was
sized once, at the RTL freeze, from the netlist of the frozen RTL. The area
of every cell and SRAM was summed, with each flip-flop counted at the area
of the ``SDFHx1`` scan flip-flop that replaces it, and the sum was divided
by 0.49. The core width and height step together by 10 sites and 3 rows
(0.54 by 0.81 um), so that the ratio stays exactly 2:3, and margins of 1.08
um and 1.62 um give the outline. Section 11.3 gives the derivation. The
floorplan script now takes the frozen outline of section 9.3 whatever the
netlist's area, so that every revision is placed in the same outline.

The partition is laid out along its data flow:

* The four data buffer SRAMs form a row under the north edge, next to the
  core port, and the four tracker SRAMs form a row above the south edge,
  next to the fill and notice ports. Both rows are flush with the east edge.
* Every signal pin of an SRAM is on its west edge (M4), and a macro turned
  90 degrees would make a row of four 128x64 macros 134 um long. The macros
  therefore stay upright (R0), each with a channel of 8.64 um on its pin
  side, open to the middle band. A soft blockage over each channel, 1.08
  um short of the macro, keeps logic out and leaves room for the pin wires
  and their hold buffers.
* The side pins stand on M4 in the middle band between the SRAM rows, so
  that no east pin is behind a macro. Each west pin has its east
  counterpart at the same height, so that the copies abut across a channel
  with straight wires. From south to north they are the ring return and
  forward pins, the ring clock and reset, the lower half of ``fwd_in``, the
  link clock, reset and scan pins, the upper half of ``fwd_in``, and the
  credit lanes.
* The core port is spread over the north edge and the fill and notice
  ports over the south edge, on M5 in bus order from west to east.
* Tap cells stand every 25 um.

9.2 Top
-------

The top uses M1 to M7 for signals, with M8 and M9 for power only. Its
floorplan script places the four partitions upright in a row, ``u_part0``
at the west, so that each hop of the slot bus is a straight abutment across
a channel. They stand on a step of 0.432 um in x and 2.16 um in y, common
multiples of the site, the row and the M4 and M5 pitches, so that their pins
stay on the top's tracks. The partition pitch is the partition width plus
10.8 um, rounded up to that step, which leaves a plain channel of 10.8 to
11.2 um. Rows of 6.48 um between each partition and the north and south
edges hold the top's port buffers. Around the frozen partition these rules
give the top's frozen outline of section 9.3.

The shared region at the west holds the top's own cells and SRAMs at 49%
over the height of the top, counted as for the partition. It is at least
as wide as the two SRAM columns with their channels and a strip of the same
width for the link input registers along the west edge, which is 42.77 um
after rounding. In the runs so far this minimum decided its width. The eight ingress SRAMs stand upright in two columns of four on its
east side, each column with an 8.64 um channel on its west pin side under a
soft blockage. SRAM k holds flit bits 64k to 64k+63 and stands in row k/2
from the south, so that it faces the link pins of its bits.

The west pins are on M4, from south to north the ring, the lower half of
``link_flit``, the link clock, reset, valid and credit, and the upper half
of ``link_flit``. Each core, fill and notice port stands on M5 straight over
or under the partition pin that it connects to. The scan pins are on M5 at
the south-west corner.

9.3 Frozen outlines
-------------------

Both outlines were fixed at the RTL freeze and are held as numbers in the
flow's settings, so that the base and final revisions have the same
outlines. The following table gives them.

=========== ===================== ===================== ==============
Level       Die (um)              Core (um)             Die area
=========== ===================== ===================== ==============
Partition   134.46 x 201.69       132.30 x 198.45       27,119 um2
Top         628.992 x 214.65      626.832 x 212.49      135,013 um2
=========== ===================== ===================== ==============

In the top, the shared region is 42.768 um wide, and the lower left corners
of ``u_part0`` to ``u_part3`` stand at x = 55.296 + 145.584 k um (k = 0 to
3) and y = 6.48 um, which leaves channels of 11.124 um. Sign-off holds the
die areas to the goals of the specification's limits: 27,000 to 27,120 um2
for the partition and 133,000 to 135,020 um2 for the top.

The partition's floorplan script reads its outline and core from these
numbers. The top's floorplan script does not. It still derives the outline
from the partition's abstract and the top's own netlist by the rules of
section 9.2, so a change of either would move the top's outline, and only
the die-area goal would catch it.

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

The partition's size is derived from the synthesis of the frozen RTL
(``make part-synth`` on commit ``912bdf0``'s RTL with the flow's cell list
of 2026-12-22, which bars the AO221, OA222, AO222 and AO32 families for
their pin access). It is a hierarchical synthesis by the flow's Yosys,
mapped to ASAP7 LVT and SLVT cells, at ``WB_DEPTH`` 8. The following table
was generated by ``scripts/size_by_unit.py`` (``make size-by-unit``) from
that run's statistics. Each unit includes its clock gates and
synchronizers, and the rest is the two reset synchronizers and the
partition's own buffers and tie cell. Cells are those that the size check
counts, which leaves out buffers, ties and SRAMs, and all cells include
them.

================= ========== ====== ============= ===== =========
Unit              Flip-flops  Cells Buffers, ties SRAMs All cells
================= ========== ====== ============= ===== =========
``rdu_part_in``        5,042 17,381         2,120     0    19,501
``rdu_tracker``        1,280  9,605         1,268     4    10,877
``rdu_wb_table``       1,985 13,486         1,468     0    14,954
``rdu_data_buf``         398  2,986           181     4     3,171
``rdu_core_out``       3,986 23,180         2,880     0    26,060
``rdu_ring_node``        202    768            47     0       815
``rdu_part_regs``        207    905            71     0       976
Rest                       4      8            11     0        19
Total                 13,104 68,319         8,046     8    76,373
================= ========== ====== ============= ===== =========

With the four families allowed, the same RTL gave 64,869 cells and 73,441
in all (2026-12-21). Barring them adds 3,450 cells (5.3%) and 1.3% of cell
area, since each of their functions then takes two smaller cells.

The flip-flops follow from the arrays of section 3.2:

* ``rdu_part_in`` holds the 32 staging slots of 137 bits (4,384) and the
  hop register of the slot bus (552). Its other cells select the lanes into
  the staging banks and the rows out of them, and form the issue window.
* ``rdu_tracker`` holds the outstanding flags (512), three result entries
  of 136 bits (408) and the fill and notice skid entries (176). Its SRAMs
  hold the tracker entries themselves.
* ``rdu_wb_table`` holds the table (8 x 60 = 480) and the held reads (64 x
  22 = 1,408). Its logic makes the hold-or-issue decision and the list
  updates of section 5.1.
* ``rdu_data_buf`` holds the quarter-written bits (256) and the line free
  and complete flags (2 x 64).
* ``rdu_core_out`` holds the per-core queues (16 x 8 x 19 = 2,432) and the
  output FIFO. Synthesis keeps 277 of the 288 bits of each of its four
  beats (1,108), because the other 11 header bits are constant. Its other
  cells write and read the queues, arbitrate among the cores and assemble
  the beats.

Across the partition there are about four logic cells to each flip-flop.
The writeback table depth moves size most, by about 500 cells a table
entry (``part-synth`` at ``WB_DEPTH`` 16 and 8, 2026-12-20: 75,246 and
71,359 cells in all), so across the accepted range of 8 to 24 the depth
moves the partition by about 8,000 cells. ``WB_DEPTH`` is 8, the smallest
accepted value.

The specification's planned size of the partition is 70,000 cells. The
base netlist is 68,319 cells with buffers and ties aside.
Buffers and ties are left out because placement and its repairs add port
buffers, tie cells and repair buffers to them. The size check allows 1.5
times the planned size, 105,000 cells. On this netlist it read as follows
(``signoff run signoff/rdu_part.toml --only size``, 2026-12-22):

.. code-block:: text

   pass cells: 68319 cells (at most 1.05e+05), buffers and ties aside; 70000 planned

The statement of work estimates the final revision at about 8% more logic,
which would have given 68,319 x 1.08 = 73,785 cells. Its partition
synthesized to 68,288 cells with buffers and ties aside, 31 fewer than the
base, and to 76,485 cells in all against 76,373 (``make eco-part-synth``
with the present cell list, 2026-12-22). With the cell list of 2026-12-21,
before the four families were barred, it gave 65,151 against the base's
64,869 (commit ``13ed75a``, run record of the final revision's partition in
the base floorplan). The final revision adds 35 flip-flops, and the mapper's
choices move the logic cells by a few tenths of a percent either way. A partial response is merged through the bit mask that the
data buffer's register files already have, so the change adds little beyond
the decode of the byte enables and the handling of the partial header and
its two quarters. The planned size therefore covers both revisions, and
both are well inside the limit of 105,000 cells.

The statement of work estimates 21,000 cells a partition, and the estimate
that this document made from the storage, multiplexer inputs and compare
bits of each unit before the RTL was written came to 44,318 cells. The
frozen partition is three times the former. Every unit is above its
estimate, most of all the writeback table and the core port logic. No
function is removed, and no logic is added to reach a size.

The top's own logic placed as 11,095 cells with 2,457 flip-flops
(``top-place``, 2026-12-20). This is within the statement of work's
estimate of 15,000 cells and below this document's earlier estimate of
11,940, which included up to 3,720 hold buffers.

11.2 Area and utilization
-------------------------

Utilization is the area of cells and macros over the core area. The first
full-size placements were made at ``WB_DEPTH`` 16 (``part-place`` and
``top-place``), and the partition was placed again at ``WB_DEPTH`` 8
(``part-place``), all on 2026-12-20. The partition of the frozen RTL, at
``WB_DEPTH`` 8, was placed on 2026-12-21 in the outline that was then
frozen (``part-place``, run record of the partition placed on the freeze
candidate). Their results are given below. Timing is setup at SS with scan
flip-flops, OCV and the clock uncertainty.

============================ ================ ================ ================ ================
Figure                       Frozen RTL, 8    Partition, 8     Partition, 16    Top, 16
============================ ================ ================ ================ ================
Core area                    26,254.9 um2     25,828.0 um2     26,901.8 um2     135,740 um2
Standard cell area           10,794.2 um2     10,623.4 um2     11,138.9 um2
Tap and end cap area         127.7 um2        127.0 um2
Macro area                   2,059.9 um2      2,059.9 um2      2,059.9 um2      112,979 um2
Utilization                  49.4%            49.6%            49.5%            84.6%
Cells                        72,772           70,805           74,560           11,095
Flip-flops                   13,104           13,104           13,597           2,457
SLVT cells                   9.3%             8.7%             8.5%             4.4%
Setup WNS                    5.9 ps           6.1 ps           -0.6 ps          -17.3 ps
Setup TNS                    0.0 ps           0.0 ps           -0.6 ps
============================ ================ ================ ================ ================

At ``WB_DEPTH`` 8 the partition meets setup, with its worst path in the
core port logic at 24 logic levels. The worst path of the top at
``WB_DEPTH`` 16 runs from ``link_rst_n`` to the reset pin of ``u_part3``.
The macro area of the top is its four partitions and eight SRAMs. The top
has not yet been placed with the ``WB_DEPTH`` 8 partition.

11.3 Outlines
-------------

The outlines were derived at the RTL freeze, as section 9.1 describes, from
the partition synthesized on the frozen RTL at ``WB_DEPTH`` 8
(``part-floorplan`` of the run of 2026-12-21 on commit ``912bdf0``). The
script counted 12,826.1 um2 of cells and SRAMs, which at 49% needs
26,175.7 um2. The smallest 2:3 core on the steps of section 9.1 has 245
steps each way. The following table gives the result.

==================== ==================== ==============
Figure               Size                 Area
==================== ==================== ==============
Die                  134.46 x 201.69 um   27,119.2 um2
Core                 132.30 x 198.45 um   26,254.9 um2
==================== ==================== ==============

The core holds 735 rows of 2,450 sites, and the counted area fills it to
48.85%. Placement of the same netlist reached 49.4% (section 11.2).

Of the 12,826.1 um2, the SRAMs take 2,059.9 um2 and the logic 10,766.2 um2.
The statement of work estimates the final revision at about 53% utilization,
from its estimate of 8% more logic. Counted in the same way, the final
revision's synthesized partition fills the frozen core to 48.97% (the run
of section 11.1). It adds so little logic that the partition lands near
49%, not 53%, in the frozen outline. Placement has not been run on it, so
the figure leaves out the hold buffers that the data buffer's write masks
may need, up to 4 x 64 x 5 = 1,280 (74.6 um2, 0.3% of the core, est.).

The top outline follows from the partition outline. Its height is the
partition's and two rows of 6.48 um, 214.65 um. Its width is the shared
region, four partitions on a pitch of 145.584 um and the margins, 628.992
um. As in every top floorplan so far, the two SRAM columns set the shared
region to its minimum of 42.768 um. The die is 135,013.1 um2 and the core
133,195.5 um2.

11.4 Pins per edge
------------------

Pins are placed on M4 on the east and west edges and on M5 on the north
and south edges. The capacity below counts every second track, which is
0.096 um on both layers. The partition's side pins use only the middle
band of 134.67 um between the SRAM rows, at a pitch of 0.192 um, and the
north and south pins the core width. The following table compares the pins
of each edge of the frozen partition with its capacity.

========================= =========== =========== ========== ======= ======
Edge                      Length (um) Layer       Capacity   Pins    Used
========================= =========== =========== ========== ======= ======
Partition west            134.67      M4          1,402      662     47%
Partition east            134.67      M4          1,402      641     46%
Partition north           132.30      M5          1,378      290     21%
Partition south           132.30      M5          1,378      121     9%
========================= =========== =========== ========== ======= ======

The partition's west edge holds ``fwd_in`` (552), ``credit_out`` (12), the
forward ring input (43), the ring return output (34) and 21 clock, reset
and scan pins. The east edge holds the same pins without the 21. The top's
west edge holds the link interface (514), the ring interface (78) and four
clock and reset pins, 596 in all, over the core height of 212.49 um (27%
of its capacity). The top's north and south
pins of each group stand over and under the partition's pins, and its 17
scan pins are on the south edge below the shared region.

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
through a partition (core, fill and notice ports). The partition's input and
output delays count from its own mean clock arrival, but at the top the
port's data count from the top's, across the top's clock trunk to the
partition. The top's share is therefore taken out of the partition's budget
at each corner, as the next table derives. The trunk and offset figures were
measured on top C's routed database with extracted parasitics
(2026-12-21-freeze-route.rst, section 5).

============================================ ============ ============
Share of the top                             Setup, SS    Hold, FF
============================================ ============ ============
Port buffer and wire to the partition pin    30           -10
Registers' offset across the boundary        37           30
Derate of 5% on the trunk (530 and 280 ps)   27           14
Half a step of the trunk trim                13           6
Total, rounded up                            110          40
============================================ ============ ============

For hold the top's shortest wire and buffer (about 10 ps at FF) count in the
partition's favour. A partition therefore sees 560 ps of input and output
delay on its core port and 660 ps on its fill and notice ports, and must hold
its inputs' data and drive its outputs' data until 40 ps after its mean clock
arrival. The slot bus and the credit lanes have an input and output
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
Partition core outputs                    1000 - 560 - 30 - 90 - 30     290
Partition ``core_ready``                  1000 - 560 - 30 - 35 - 30     345
Partition fill and notice inputs          1000 - 660 - 30 - 35 - 30     245
Partition ``fill_ready``, ``wbn_ready``   1000 - 660 - 30 - 90 - 30     190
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
hop across a partition is 133 um of M6 (about 1.6 kOhm and 23 fF), which a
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
``random`` and ``bursty`` runs of the testbench (2026-12-20) each measured
64.0 GB/s, one flit a cycle.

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
