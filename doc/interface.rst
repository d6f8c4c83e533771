.. ============================================================================
.. interface.rst   Tulcea-RDU ports, encodings, registers and ordering
.. ============================================================================

=========================
Tulcea-RDU interface
=========================

Tulcea-RDU receives the response stream of one socket coherence link and
delivers it to 64 cores in four core groups of 16. This document defines
everything that can be seen at the ports and registers of the top level
(``tulcea_rdu``) and of the hardened partition (``rdu_part``). A testbench
can be written from it alone. Cycle numbers count ``link_clk`` rising edges.
A transfer on a valid/ready port happens in a cycle in which both are high
at a rising edge.

1 Top-level ports
=================

1.1 Clocks, resets and scan
---------------------------

The top level has two clocks and one active-low reset for each.

=============== ===== ====== ==========================================================
Port            Dir   Width  Description
=============== ===== ====== ==========================================================
``link_clk``    in    1      Link clock, 1.0 GHz in ``func``, 100 MHz in ``shift``
``link_rst_n``  in    1      Link-domain reset, asserted asynchronously, low active
``ring_clk``    in    1      Register ring clock, 100 MHz, asynchronous to ``link_clk``
``ring_rst_n``  in    1      Ring-domain reset, asserted asynchronously, low active
``scan_en``     in    1      Scan shift enable, 0 in mission mode
``scan_in``     in    8      Scan chain inputs
``scan_out``    out   8      Scan chain outputs, driven low until chains are stitched
=============== ===== ====== ==========================================================

1.2 Link receive interface
--------------------------

The link layer presents one flit per cycle. It may send a flit only while
it holds a credit, and it counts credits itself.

=============== ===== ====== ==========================================================
Port            Dir   Width  Description
=============== ===== ====== ==========================================================
``link_flit``   in    512    Flit, slot ``s`` in bits ``128*s+127`` to ``128*s``
``link_valid``  in    1      Flit valid, one flit per cycle, consumes one credit
``link_credit`` out   1      One credit returned per cycle in which it is high
=============== ===== ====== ==========================================================

1.3 Register ring
-----------------

The ring interface carries one request at a time. A request is taken in a
cycle with ``ring_in_valid`` and ``ring_in_ready`` high. Its response is a
single-cycle pulse on ``ring_out_valid``. ``ring_in_ready`` is low from
the cycle after an accepted request through the cycle of its response, and
high in the next cycle unless a ring reset holds it low.

=================== ===== ====== ======================================================
Port                Dir   Width  Description
=================== ===== ====== ======================================================
``ring_in_valid``   in    1      Request valid
``ring_in_ready``   out   1      Request accepted when high with ``ring_in_valid``
``ring_in_write``   in    1      1 for a write, 0 for a read
``ring_in_node``    in    3      Node: 0 is the top, 1 to 4 are partitions 0 to 3
``ring_in_addr``    in    6      Register word address in the node
``ring_in_wdata``   in    32     Write data
``ring_out_valid``  out   1      Response valid, one ``ring_clk`` cycle
``ring_out_error``  out   1      Request failed (see section 7.3)
``ring_out_rdata``  out   32     Read data, zero for a write or an error
=================== ===== ====== ======================================================

1.4 Core ports, tracker fill and writeback notice
-------------------------------------------------

Each core group ``k`` (0 to 3) has one core port, one tracker fill port and
one writeback notice port. Core group ``k`` is served by partition ``k``
and owns transaction IDs ``k*256`` to ``k*256+255``. In the tables below
``k`` stands for the group number in the port name (``core0_valid``).

====================== ===== ====== ===================================================
Port                   Dir   Width  Description
====================== ===== ====== ===================================================
``core<k>_valid``      out   1      Beat valid
``core<k>_ready``      in    1      Beat accepted when high with valid
``core<k>_header``     out   32     Beat header (section 3)
``core<k>_data``       out   256    Beat data (section 3)
``fill<k>_valid``      in    1      Tracker fill valid
``fill<k>_ready``      out   1      Tracker fill accepted when high with valid
``fill<k>_id``         in    8      Transaction ID bits 7 to 0 (bits 9 and 8 are ``k``)
``fill<k>_core``       in    4      Requesting core in the group
``fill<k>_line``       in    46     Line address (physical address bits 51 to 6)
``fill<k>_kind``       in    1      0: read, answered with data; 1: dataless, answered with a completion
``wbn<k>_valid``       in    1      Writeback notice valid
``wbn<k>_ready``       out   1      Writeback notice accepted when high with valid
``wbn<k>_id``          in    8      Transaction ID bits 7 to 0 of the writeback
``wbn<k>_core``        in    4      Writing core in the group
``wbn<k>_line``        in    46     Line address of the writeback
====================== ===== ====== ===================================================

Every input is registered or enters a two-entry skid buffer before it is
used. ``core<k>_ready`` feeds only the pop of the port's output FIFO.
``link_credit``, every ``ready`` and every core port output come straight
from registers.

2 Link flit and slot encoding
=============================

2.1 Slots
---------

A flit holds four 128-bit slots. The slots of consecutive flits form one
ordered slot stream, slot 0 first. A slot is a header, or one quarter of a
64-byte line that follows a data header. After a data header the next four
slots of the stream are quarters 0 to 3 of that line, in order, and may
continue into later flits. Any other slot is read as a header.

2.2 Header encoding
-------------------

The header fields are as follows. Bits not listed are ignored and should
be zero.

========= ========== ===================================================================
Bits      Field      Description
========= ========== ===================================================================
127:125   ``kind``   Header kind (table below)
124:123   ``count``  ``COMP``: completions in the packed completion, minus one
                     (0 to 3). Ignored in the other kinds
122       ``spare``  Spare header bit, ignored in this revision
121:112   ``id``     Transaction ID; the first ID of a packed completion
111:108   ``state``  Response state, passed to the core unchanged
========= ========== ===================================================================

The kind field takes these values.

======= =============== ======================================================================
Kind    Name            Meaning
======= =============== ======================================================================
0       ``NULL``        Empty slot, discarded
1       ``DATA``        Read response; the next four slots are quarters 0 to 3 of the line
2       ``COMP``        Packed completion of ``count+1`` consecutive IDs (``id`` to ``id+count``)
3       ``PARTIAL``     Reserved. Used by the final revision for a 32-byte partial-line
                        response, with ``spare`` selecting the half of the line
4 to 7  reserved        Reserved
======= =============== ======================================================================

A header with a reserved kind (3 to 7) is counted in the top's ``DROPS``
register and discarded like a ``NULL`` slot. The slots after it are read as
headers. The link layer never sends a reserved kind in this revision.

The IDs of a packed completion wrap modulo 1024, so a packed completion can
cross a core-group boundary (for example IDs 0x0FE to 0x101, or 0x3FF to
0x000). Each ID is completed in its own group.

2.3 Completion and response rules
---------------------------------

A transaction ID is outstanding from the tracker fill or writeback notice
that names it until the response that ends it is processed. The response
that ends a read is a ``DATA`` header. The response that ends a dataless
request or a writeback is one ID of a ``COMP`` header.

A ``DATA`` header for an ID that is not an outstanding read, and a ``COMP``
ID that is not an outstanding dataless request or writeback, is an error.
It is counted in the partition's ``ERRORS`` register and dropped, and the
four quarters after an erroneous ``DATA`` header are discarded. A dropped
response changes no other state. In particular it reserves no data line.

3 Core port beats
=================

A core port delivers two kinds of beat. A read response is two data beats
(beat 0 holds bytes 0 to 31 of the line, beat 1 bytes 32 to 63), always on
consecutive transfers of the port with no other beat between them. A
completion beat carries one to eight completions of one core.

======= ============ ====================================================================
Bits    Field        Description
======= ============ ====================================================================
7:0     ``id``       Data beat: transaction ID bits 7 to 0. Completion beat: zero
11:8    ``core``     Core in the group
15:12   ``state``    Data beat: response state from the header. Completion beat: zero
17:16   ``kind``     0: data beat, 1: completion beat, 2 and 3 reserved
18      ``beat``     Data beat: 0 or 1. Completion beat: zero
22:19   ``count``    Completion beat: completions in the beat, minus one. Data beat: zero
31:23   reserved     Zero
======= ============ ====================================================================

The data field of a data beat holds the line bytes in order, quarter
``2*beat`` in bits 127 to 0 and quarter ``2*beat+1`` in bits 255 to 128.
The data field of a completion beat holds eight 32-bit lanes, lane ``i`` in
bits ``32*i+31`` to ``32*i``. Lanes ``0`` to ``count`` hold completions in
the order in which they were processed, and the others are zero.

======= ============ ======================================================
Bits    Field        Description
======= ============ ======================================================
7:0     ``id``       Transaction ID bits 7 to 0
11:8    ``state``    Response state from the ``COMP`` header
30:12   reserved     Zero
31      ``valid``    1
======= ============ ======================================================

A completion beat holds only completions that are next in their core's
queue, so packing never reorders a core's responses. How many waiting
completions share a beat is free.

4 Flow control
==============

4.1 Link credits
----------------

After ``link_rst_n`` is released the block returns 64 credits, one a cycle
on ``link_credit``, starting within 8 cycles of the release. It then
returns one credit for each flit that the decoder takes from the ingress
buffer. While the block is in link reset it returns no credit and ignores
``link_valid``. ``link_rst_n`` is shared with the link layer, which clears
its own credit count in the same reset. A flit sent without a credit is a
protocol error with an undefined result.

4.2 Tracker fill
----------------

A fill names an ID of the group and records its core, line address and
kind. A read fill reserves one of the partition's 64 data buffer lines
until beat 1 of its response has been read from the data buffer into the
core port's output FIFO. ``fill<k>_ready`` is high exactly while a line is
free beyond every read fill already accepted and the fill skid buffer has
room (section 4.6), so an accepted fill never waits for a line. It does
not depend on ``fill<k>_valid`` or on the writeback table.

A fill must be accepted before the request that it records is sent. A
response presented on ``link_flit`` in or after the cycle in which its fill
was accepted finds the fill. A fill to an ID that is outstanding is a
protocol error and replaces the old entry.

4.3 Writeback notice
--------------------

A notice names the ID, core and line of a writeback. It writes the
writeback's tracker entry and allocates a writeback table entry. The
table has ``WB_DEPTH`` (8) entries. A partition must never have two
outstanding writebacks to one line: the request side sends a second
notice for a line only after the first writeback's completion has been
delivered. ``wbn<k>_ready`` is high exactly while a table entry is free
beyond every notice already accepted and the notice skid buffer has room
(section 4.6), so an accepted notice never waits for an entry. It does
not depend on ``wbn<k>_valid``,
on the fill port or on data buffer lines, so a read waiting for a line
never blocks a writeback.

A completion presented on ``link_flit`` in or after the cycle in which its
notice was accepted finds the notice.

4.4 Core port
-------------

The block presents a beat and holds it until it is accepted. Cores must
accept core port beats without waiting on their own fills or notices.
A core port with ``ready`` low holds back the whole partition once that
core's queue is full, but loses nothing.

The core port of group ``k`` carries the beats of the 16 cores of the
group. For each new response, an arbiter chooses among the cores that have
a response ready to leave. It serves them in increasing core number,
starting after the core that it served last, and from core 0 after a link
reset. Section 6 gives the effect of this order on the first-beat latency.

4.5 Request-side condition
--------------------------

Each partition has 64 data lines and can keep at most 64 reads in
flight. At the full link rate with reads spread evenly, a partition
receives 0.2 read responses a cycle, so the time from a read fill's
acceptance to its response at ``link_flit`` must stay under 320 cycles
on average for the fill ports to keep up.

4.6 Fill and notice ready
-------------------------

Both ready outputs come from registers, so each is decided at the end of
the cycle before the one in which it applies. Each port feeds a two-entry
skid buffer, which takes a request at the end of the cycle in which it is
accepted. In every cycle the tracker writes the oldest request of each
skid buffer, with one exception. When the oldest fill and the oldest
notice are on one tracker bank (ID bits 1 and 0), only one of them is
written: the notice, unless the fill was the one held back in the cycle
before.

The following table gives the rule for cycle n+1. Every count is taken at
the end of cycle n, after its transfers.

================== ==================================================================
Port               High in cycle n+1 exactly when
================== ==================================================================
``fill<k>_ready``  Fewer than 64 lines are reserved, and the fill skid buffer holds
                   at most one fill
``wbn<k>_ready``   Fewer than ``WB_DEPTH`` (8) writeback entries are reserved, and the
                   notice skid buffer holds at most one notice
================== ==================================================================

A line is reserved from the cycle in which its read fill is accepted to
the cycle in which beat 1 of its response is read from the data buffer
into the core port's output FIFO of four beats. That is before beat 1 is
accepted at the core port, and at most two reads of a partition have
given back their lines while their beat 1 waits in the FIFO. A dataless
fill reserves no line but takes a skid entry. A writeback entry is
reserved from the cycle in which its notice is accepted to the cycle in
which its completion is processed. That is after the ``COMP`` header is
taken from ``link_flit`` and before the completion beat is accepted at
the core port.

Read fills offered in consecutive cycles, with no notice on their banks,
are therefore accepted one a cycle while lines are free. A fill or notice
that loses the write port waits one cycle in its skid buffer, and its
ready falls only when that leaves two requests in the buffer.

After the link reset is released, both outputs of a partition stay low
until its logic leaves reset, then rise in the same cycle, within 8
cycles of the release, and follow the rule from then on. A fill or notice
to an outstanding ID, which is a protocol error, gives back the line of
the read that it replaces one cycle late. The rule leaves that case out.

5 Ordering
==========

5.1 Hold rule
-------------

A read response whose line address equals that of an outstanding
writeback of the same partition is held until that writeback completes.
The writeback's completion is delivered to its core. Each read held behind
it is then placed in its own core's order right after that completion, in
the order in which the held reads arrived. A read response to a line with
no outstanding writeback is delivered without holding.

Released reads wait on one release list until their cores' queues have
room. While the release list holds a read, every later read response of
the partition that is not held by an outstanding writeback joins the
release list behind it, and no later completion is processed. This keeps
each core's reads of one line in arrival order after a completion that
releases several reads at once.

5.2 Per-core order
------------------

The beats for one core leave its core port in the order in which their
responses were processed. A held read counts as processed when the
completion that releases it is processed, right after that completion.
Beats of different cores may interleave, at response boundaries only.
Their order follows the arbiter of section 4.4, not the order in which
their responses were processed. This includes reads of one line and a held
read against the completion that released it.

5.3 Meetings in one cycle
-------------------------

The following table gives the outcome where requests meet on one ID, line
or resource in one cycle. "Processed" means that the response reaches the
partition's issue stage.

=============================================== =========================================================
Meeting                                         Outcome
=============================================== =========================================================
Fill and response on one ID                     A response taken from ``link_flit`` in or after the
                                                cycle in which its fill was accepted finds it (section
                                                4.2). An earlier one is an error unless an earlier fill
                                                made the ID outstanding
Notice and read response on its line            The read is held if the notice was accepted in or
                                                before the cycle in which the read's header was taken
                                                from ``link_flit``. For a later notice the order is free
Notice and completion of the same ID            A completion taken from ``link_flit`` in or after the
                                                cycle in which its notice was accepted finds it
                                                (section 4.3). An earlier one is an error unless an
                                                earlier notice or dataless fill made the ID outstanding
Retirement and read response on one line,       The read is not held by that writeback. It is
in one flit, retirement first                   delivered after the writeback's completion and after
                                                every read released before it
Read response and retirement on one line,       The read is held, and released by that retirement
in one flit, read first
Retirement, then a completion in one cycle,     The completion waits until every read released before
while the release list holds a read             it has left the release list
Several retirements in one cycle                Processed in slot order, and within a packed completion
                                                in ID order. Each releases its held reads in turn
Two completions for one core in one cycle       Queued in slot and ID order
Fill and notice on one tracker bank             Both are accepted. The notice is written first; the
                                                fill waits one cycle in its skid buffer
Line freed and line allocated in one cycle      The freed line returns to the free list the next cycle
Writeback entry retired and notice accepted     The retired entry is free for notices accepted from the
                                                next cycle on
Link reset and any transfer                     Section 7.1
Ring reset and a ring request                   Section 7.2
=============================================== =========================================================

6 Latency and throughput
========================

An uncontended read response is one whose ``DATA`` header and quarters 0
to 2 arrive in one flit, with quarter 3 in the next flit, into an idle
partition with an idle core port. The first-beat latency is the number of
cycles from the rising edge at which the header's flit is taken from
``link_flit`` to the rising edge at which its beat 0 is taken from the
core port with ``ready`` high.

A read whose ``DATA`` header is in slot 1 of its flit, behind a ``COMP``
header in slot 0 that completes one request of another core of the same
partition, with quarters 0 and 1 in that flit and quarters 2 and 3 in the
next, while no read of the partition is held or waits on the release list
(section 5.1), shares the core port with that completion, so it is not an
uncontended read. With the two IDs on different tracker banks (section
4.6), the read is decided in the same cycle as the completion. Its first
beat then has the idle-link figure when the arbiter (section 4.4) serves
the read's core before the completion's core, and two cycles more when it
serves the completion's core first. With both IDs on one tracker bank, the
read is decided one cycle after the completion, and its first beat takes
one cycle more than on the idle link, in either order.

================================================================== =========== ===========
Case                                                               Partition 0 Partition 3
================================================================== =========== ===========
Idle link                                                          9           12
Behind a completion, two banks, the read's core served first       9           12
Behind a completion, two banks, the completion's core served first 11          14
Behind a completion, one bank                                      10          13
Link sending every cycle, one flit queued ahead                    10          13
================================================================== =========== ===========

The block sustains one flit per cycle (64 bytes per ns) when responses are
spread over the partitions and the request-side condition of section 4.5
holds.

7 Resets
========

7.1 Link reset
--------------

``link_rst_n`` resets every link-domain register of both levels, the
configuration registers included, and empties every buffer, table and
queue. In-flight responses are lost. From the first ``link_clk`` edge
after the reset is asserted, and until its synchronizer releases the logic
behind a port, no credit is returned, ``fill<k>_ready``, ``wbn<k>_ready``
and ``core<k>_valid`` are low, and ``link_valid`` is ignored. At that edge
the outputs still show their values from before the reset. A fill or
notice taken there is lost with the rest, and a beat taken there is
delivered.
``link_rst_n`` must be held low for at least 4 ``ring_clk`` cycles, so
that every ring node sees the reset through its synchronizer. The ring
domain keeps running. A ring request to a node whose link domain is in
reset completes with ``ring_out_error`` high and never hangs. Because the
ring node sees the link reset through a synchronizer, a request that
meets the assertion or the release within 3 ``ring_clk`` cycles may
either complete normally or with the error.

7.2 Ring reset
--------------

``ring_rst_n`` resets the ring nodes only, and it must be held low for at
least one ``ring_clk`` cycle. A ring request in flight is
lost without a response, although a write whose handshake with the link
domain has already started still lands. The configuration registers,
status counters and all traffic are otherwise unchanged. ``ring_in_ready`` is low while the reset is
asserted and until the top's ring node has left reset. The first request
that ``ring_in_ready`` allows is served.

From the first ``ring_clk`` edge after the reset is asserted,
``ring_out_valid`` is low until a request accepted after the reset is
answered.

7.3 Ring errors
---------------

A request completes with ``ring_out_error`` high, and with no effect, when
its node is 5 or more, its address is not in the register map, it writes a
read-only register, or the node's link domain is in reset.

8 Register map
==============

8.1 Access
----------

Registers are 32 bits wide and live in the link domain. A ring write lands
in one ``link_clk`` cycle, through a request and acknowledge handshake, so
a multi-bit field never changes in parts. Counters wrap at 2\ :sup:`32`.

8.2 Top node (node 0)
---------------------

============ =========== ======= ============ ===================================================
Address      Name        Access  Reset        Description
============ =========== ======= ============ ===================================================
0x00         ``ID``      RO      0x52440100   Block and level identifier
0x01         ``SCRATCH`` RW      0x00000000   Configuration scratch register
0x02         ``FLITS``   RO      0            Flits taken from ``link_flit``
0x03         ``DROPS``   RO      0            Headers with a reserved kind, counted as
                                              the decoder issues their flit
0x04         ``STATUS``  RO      0            Bits 6:0: flits between the link input
                                              register and the decoder (0 to 64)
============ =========== ======= ============ ===================================================

8.3 Partition node (nodes 1 to 4)
---------------------------------

============ ============= ======= ============ ===================================================
Address      Name          Access  Reset        Description
============ ============= ======= ============ ===================================================
0x00         ``ID``        RO      0x52440200   Block and level identifier
0x01         ``SCRATCH``   RW      0x00000000   Configuration scratch register
0x02         ``RESPONSES`` RO      0            Good read responses and completion IDs, each
                                                counted as it reaches the issue stage. A held
                                                read is counted when it is held
0x03         ``ERRORS``    RO      0            Responses to IDs that were not outstanding
0x04         ``OCCUPANCY`` RO      0            Bits 4:0: writeback entries in use.
                                                Bits 14:8: data lines reserved
0x05         ``HELD``      RO      0            Read responses held behind a writeback, counted
                                                as each is held
============ ============= ======= ============ ===================================================

9 Partition ports
=================

The partition ``rdu_part`` is placed four times (``u_part0`` to
``u_part3``) with no parameter override. Its core, fill and notice ports
are the group's ports of section 1.4 without the group number
(``core_valid``, ``fill_id``, ``wbn_line``), and its clock, reset and scan
ports are those of section 1.1. The forward slot bus, the credit lanes and
the ring run from west to east through the partitions.

=================== ===== ====== ==========================================================
Port                Dir   Width  Description
=================== ===== ====== ==========================================================
``fwd_in``          in    552    Slot bus from the west (section 9.1)
``fwd_out``         out   552    Slot bus to the east, tags advanced one hop
``credit_in``       in    12     Credit lanes from the east, 3 bits a partition
``credit_out``      out   12     Own lane in bits 2:0, ``credit_in[8:0]`` in bits 11:3
``ring_fwd_in_*``   in    43     Ring request from the west: ``valid``, ``write``,
                                 ``node[2:0]``, ``addr[5:0]``, ``wdata[31:0]``
``ring_fwd_out_*``  out   43     Ring request to the east, ``node`` less one
``ring_ret_in_*``   in    34     Ring response from the east: ``valid``, ``error``,
                                 ``rdata[31:0]``
``ring_ret_out_*``  out   34     Ring response to the west
=================== ===== ====== ==========================================================

9.1 Slot bus
------------

The bus has four lanes of 138 bits, lane ``s`` in bits ``138*s+137`` to
``138*s`` and carrying slot ``s`` of the flit that the decoder issued.

======== ================ ===================================================================
Bits     Field            Description
======== ================ ===================================================================
127:0    ``data``         The slot as received
129:128  ``kind``         0: none, 1: ``DATA`` header, 2: ``COMP`` header, 3: quarter
131:130  ``quarter``      Quarter number of a quarter slot
132      ``first_valid``  The slot is for the partition ``first_hops`` hops east
134:133  ``first_hops``   Hops to the first destination
135      ``second_valid`` A packed completion that crosses a group boundary also goes to
                          the partition ``second_hops`` hops east
137:136  ``second_hops``  Hops to the second destination
======== ================ ===================================================================

A lane with both valid bits clear carries nothing (an empty slot, a
reserved kind, or a slot that a partition further west has taken), and
its other fields have no meaning. A partition takes a lane whose
``first_valid`` is set with ``first_hops`` zero, or whose
``second_valid`` is set with ``second_hops`` zero. On the
first destination of a packed completion it completes the IDs in the base
ID's group, and on the second the others. It passes the lane east with
both hop counts less one and the valid bit of the destination it took
cleared.

9.2 Credit lanes
----------------

Each partition has a slot staging buffer of ``STAGE_DEPTH`` entries. The
decoder holds a slot credit count for each partition, zero after reset.
After its own reset release a partition returns its ``STAGE_DEPTH``
credits, at most four a cycle, and then one for each slot that leaves its
staging buffer. A lane value is the number of credits returned in that
cycle (0 to 4). Each hop registers the lanes once, so partition 0's
``credit_out`` holds the lanes of partitions 0 to 3 in bits 2:0 to 11:9,
each one cycle older than the one below it. ``u_part3.credit_in`` is
tied low.
