--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -9,8 +9,10 @@
 Tulcea-RDU receives the response stream of one socket coherence link and
 delivers it to 64 cores in four core groups of 16. This document defines
 everything that can be seen at the ports and registers of the top level
-(``tulcea_rdu``) and of the hardened partition (``rdu_part``). A testbench
-can be written from it alone. Cycle numbers count ``link_clk`` rising edges.
+(``tulcea_rdu``) and of the hardened partition (``rdu_part``) in the final
+revision, which adds 32-byte partial-line responses to the base revision.
+Both revisions have the same ports, at both levels. A testbench can be
+written from this document alone. Cycle numbers count ``link_clk`` rising edges.
 A transfer on a valid/ready port happens in a cycle in which both are high
 at a rising edge.
 
@@ -122,16 +124,19 @@
 The header fields are as follows. Bits not listed are ignored and should
 be zero.
 
-========= ========== ===================================================================
-Bits      Field      Description
-========= ========== ===================================================================
-127:125   ``kind``   Header kind (table below)
-124:123   ``count``  ``COMP``: completions in the packed completion, minus one
-                     (0 to 3). Ignored in the other kinds
-122       ``spare``  Spare header bit, ignored in this revision
-121:112   ``id``     Transaction ID; the first ID of a packed completion
-111:108   ``state``  Response state, passed to the core unchanged
-========= ========== ===================================================================
+========= ============ =================================================================
+Bits      Field        Description
+========= ============ =================================================================
+127:125   ``kind``     Header kind (table below)
+124:123   ``count``    ``COMP``: completions in the packed completion, minus one
+                       (0 to 3). Ignored in the other kinds
+122       ``spare``    ``PARTIAL``: half of the line (0: bytes 0 to 31, 1: bytes 32 to
+                       63). Ignored in the other kinds
+121:112   ``id``       Transaction ID; the first ID of a packed completion
+111:108   ``state``    Response state, passed to the core unchanged
+31:0      ``enables``  ``PARTIAL``: byte enables of the half, bit ``i`` for byte
+                       ``32*spare+i`` of the line. Ignored in the other kinds
+========= ============ =================================================================
 
 The kind field takes these values.
 
@@ -141,14 +146,17 @@
 0       ``NULL``        Empty slot, discarded
 1       ``DATA``        Read response; the next four slots are quarters 0 to 3 of the line
 2       ``COMP``        Packed completion of ``count+1`` consecutive IDs (``id`` to ``id+count``)
-3       ``PARTIAL``     Reserved. Used by the final revision for a 32-byte partial-line
-                        response, with ``spare`` selecting the half of the line
+3       ``PARTIAL``     Partial-line read response while ``CONTROL.PARTIAL`` is set
+                        (section 2.4); the next two slots are quarters ``2*spare`` and
+                        ``2*spare+1`` of the line. Reserved while it is clear
 4 to 7  reserved        Reserved
 ======= =============== ======================================================================
 
-A header with a reserved kind (3 to 7) is counted in the top's ``DROPS``
-register and discarded like a ``NULL`` slot. The slots after it are read as
-headers. The link layer never sends a reserved kind in this revision.
+A header with a reserved kind (4 to 7, and 3 while ``CONTROL.PARTIAL`` is
+clear) is counted in the top's ``DROPS`` register and discarded like a
+``NULL`` slot. The slots after it are read as headers. This is what the base
+revision does with every kind from 3 to 7. The link layer sends no reserved
+kind.
 
 The IDs of a packed completion wrap modulo 1024, so a packed completion can
 cross a core-group boundary (for example IDs 0x0FE to 0x101, or 0x3FF to
@@ -159,21 +167,59 @@
 
 A transaction ID is outstanding from the tracker fill or writeback notice
 that names it until the response that ends it is processed. The response
-that ends a read is a ``DATA`` header. The response that ends a dataless
-request or a writeback is one ID of a ``COMP`` header.
+that ends a read is a ``DATA`` or a ``PARTIAL`` header, whichever comes
+first. The response that ends a dataless request or a writeback is one ID
+of a ``COMP`` header.
+
+A ``DATA`` or ``PARTIAL`` header for an ID that is not an outstanding read,
+and a ``COMP`` ID that is not an outstanding dataless request or writeback,
+is an error. It is counted in the partition's ``ERRORS`` register and
+dropped, and the quarters after an erroneous header (four after ``DATA``,
+two after ``PARTIAL``) are discarded. A dropped response changes no other
+state. In particular it reserves no data line.
 
-A ``DATA`` header for an ID that is not an outstanding read, and a ``COMP``
-ID that is not an outstanding dataless request or writeback, is an error.
-It is counted in the partition's ``ERRORS`` register and dropped, and the
-four quarters after an erroneous ``DATA`` header are discarded. A dropped
-response changes no other state. In particular it reserves no data line.
+2.4 Partial-line responses
+--------------------------
+
+A ``PARTIAL`` response answers a read with 32 bytes of the line. It is three
+slots of the stream: the header, then quarter ``2*spare`` and quarter
+``2*spare+1`` of the line, which together hold bytes ``32*spare`` to
+``32*spare+31``. Byte ``16*q+i`` of the line is bits ``8*i+7`` to ``8*i`` of
+quarter ``q``. The header's ``enables`` field marks the bytes that the
+response carries. As with ``DATA``, the two quarters may continue into later
+flits.
+
+A partial response is processed as a read response in every respect but
+its data. It ends the read, is checked, held, counted and ordered as a
+``DATA`` response of the same ID would be, and reaches the core as the usual
+two data beats (section 3). The read fill reserved its data line, and the
+line is taken from the partition's free list when the header is processed
+(exactly as for ``DATA``). Each quarter is written into that line through
+the data buffer's bit mask, so that only the enabled bytes change. The other
+bytes of the half, and the whole other half, are not written. They keep
+whatever the line held before and are undefined at the core port. The line
+counts as complete once both quarters have been written, and it is freed
+after beat 1 as for ``DATA``. Bytes are never merged across responses,
+because every response has a line of its own.
+
+Partial responses are enabled by ``CONTROL.PARTIAL`` in the top's registers
+(section 8.2). It is clear after a link reset, and the block then treats
+kind 3 as the base revision does. It is set over the ring once the link
+protocol revision with partial responses is agreed, and the link layer
+must send no ``PARTIAL`` header before that write has completed. The write
+should be made while no flit is queued (``STATUS`` reads 0). A flit follows
+the value of ``CONTROL.PARTIAL`` in the cycle in which the decoder issues
+it, so for flits queued across the write it is free which value they
+see.
 
 3 Core port beats
 =================
 
-A core port delivers two kinds of beat. A read response is two data beats
-(beat 0 holds bytes 0 to 31 of the line, beat 1 bytes 32 to 63), always on
-consecutive transfers of the port with no other beat between them. A
+A core port delivers two kinds of beat. A read response, ``DATA`` or
+``PARTIAL``, is two data beats (beat 0 holds bytes 0 to 31 of the line, beat
+1 bytes 32 to 63), always on consecutive transfers of the port with no other
+beat between them. A partial response carries no mark of its own at the
+port, and only its enabled bytes are defined (section 2.4). A
 completion beat carries one to eight completions of one core.
 
 ======= ============ ====================================================================
@@ -276,7 +322,10 @@
 flight. At the full link rate with reads spread evenly, a partition
 receives 0.2 read responses a cycle, so the time from a read fill's
 acceptance to its response at ``link_flit`` must stay under 320 cycles
-on average for the fill ports to keep up.
+on average for the fill ports to keep up. A partial response takes three
+slots instead of five, so a partition that receives only partial responses
+gets up to 0.33 of them a cycle, and the time must then stay under 192
+cycles.
 
 4.6 Fill and notice ready
 -------------------------
@@ -395,6 +444,42 @@
 Ring reset and a ring request                   Section 7.2
 =============================================== =========================================================
 
+5.4 Partial responses
+---------------------
+
+The following table gives the outcome where a partial response meets
+another response on one ID or one line address. Every other meeting of a
+partial response is that of a ``DATA`` response in section 5.3.
+
+=============================================== =========================================================
+Meeting                                         Outcome
+=============================================== =========================================================
+Partial after a ``DATA`` response, one ID       The ``DATA`` response ended the read, so the partial is
+                                                an error (section 2.3). The line delivered is the
+                                                ``DATA`` response's, unchanged
+``DATA`` after a partial response, one ID       The partial ended the read, so the ``DATA`` response is
+                                                an error and its four quarters are discarded
+Two partials to one ID                          The first ends the read. The second is an error, and its
+                                                bytes reach no line, even when its half differs
+Responses of different IDs to one line          Each has a line of its own, and no bytes are merged
+address, partial or not                         between them. Each core gets its own in the order of
+                                                section 5.2, and the order between cores is free
+Partial to a line with an outstanding           Held as a ``DATA`` response is (section 5.1) and counted
+writeback                                       in ``HELD``. Its bytes are already in its line, and it
+                                                is delivered after the writeback's completion
+Partial to an ID that is not an outstanding     An error, counted in ``ERRORS``. Its two quarters are
+read                                            discarded and it reserves no line
+``PARTIAL`` header while ``CONTROL.PARTIAL``    Counted in ``DROPS`` and discarded. The two slots after
+is clear                                        it are read as headers
+Write of ``CONTROL.PARTIAL`` while flits are    Each flit is decoded with the value at its issue from
+queued                                          the ingress buffer. Which queued flits see the new
+                                                value is free
+Link reset during a partial response            The response is lost as any other (section 7.1), and
+                                                ``CONTROL.PARTIAL`` is clear after the reset
+Ring reset during a partial response            No effect on the response or on ``CONTROL`` (section
+                                                7.2)
+=============================================== =========================================================
+
 6 Latency and throughput
 ========================
 
@@ -428,6 +513,18 @@
 Link sending every cycle, one flit queued ahead                    10          13
 ================================================================== =========== ===========
 
+A partial response whose header and two quarters arrive in one flit writes
+both quarters in its issue cycle, because they use different SRAM pairs.
+Its first-beat latency is that of a ``DATA`` response in each case of the
+table, 14 cycles at worst (partition 3, behind a completion whose core the
+arbiter serves first). The ``partial`` run of the testbench sends the
+idle-link case, the case behind a completion with the read's core served
+first and the case with one flit queued ahead as partial responses, and
+measured the same figures as for a ``DATA`` response, 13 cycles at worst
+among them (``make eco-bench`` in ``.ci/run`` on a clean clone of
+``1d4dc93``). No committed run sends the other two cases as partial
+responses.
+
 The block sustains one flit per cycle (64 bytes per ns) when responses are
 spread over the partitions and the request-side condition of section 4.5
 holds.
@@ -440,7 +537,10 @@
 
 ``link_rst_n`` resets every link-domain register of both levels, the
 configuration registers included, and empties every buffer, table and
-queue. In-flight responses are lost. From the first ``link_clk`` edge
+queue. In-flight responses are lost, partial responses among them, whether
+their quarters have arrived or not. ``CONTROL.PARTIAL`` is clear after the
+reset. The first slot that the link layer sends after the reset is read as
+a header. From the first ``link_clk`` edge
 after the reset is asserted, and until its synchronizer releases the logic
 behind a port, no credit is returned, ``fill<k>_ready``, ``wbn<k>_ready``
 and ``core<k>_valid`` are low, and ``link_valid`` is ignored. At that edge
@@ -461,8 +561,9 @@
 ``ring_rst_n`` resets the ring nodes only, and it must be held low for at
 least one ``ring_clk`` cycle. A ring request in flight is
 lost without a response, although a write whose handshake with the link
-domain has already started still lands. The configuration registers,
-status counters and all traffic are otherwise unchanged. ``ring_in_ready`` is low while the reset is
+domain has already started still lands. The configuration registers
+(``CONTROL`` among them), status counters and all traffic, partial
+responses included, are otherwise unchanged. ``ring_in_ready`` is low while the reset is
 asserted and until the top's ring node has left reset. The first request
 that ``ring_in_ready`` allows is served.
 
@@ -475,7 +576,9 @@
 
 A request completes with ``ring_out_error`` high, and with no effect, when
 its node is 5 or more, its address is not in the register map, it writes a
-read-only register, or the node's link domain is in reset.
+read-only register, or the node's link domain is in reset. A write of
+``CONTROL`` with any of bits 31:1 set is not an error, and those bits are
+dropped.
 
 8 Register map
 ==============
@@ -500,8 +603,12 @@
                                               the decoder issues their flit
 0x04         ``STATUS``  RO      0            Bits 6:0: flits between the link input
                                               register and the decoder (0 to 64)
+0x08         ``CONTROL`` RW      0x00000000   Bit 0 ``PARTIAL``: kind 3 is a partial-line
+                                              response (section 2.4). Bits 31:1 read as zero
 ============ =========== ======= ============ ===================================================
 
+Addresses 0x05 to 0x07 are not in the map.
+
 8.3 Partition node (nodes 1 to 4)
 ---------------------------------
 
@@ -555,8 +662,10 @@
 Bits     Field            Description
 ======== ================ ===================================================================
 127:0    ``data``         The slot as received
-129:128  ``kind``         0: none, 1: ``DATA`` header, 2: ``COMP`` header, 3: quarter
-131:130  ``quarter``      Quarter number of a quarter slot
+129:128  ``kind``         0: none, 1: ``DATA`` or ``PARTIAL`` header (bits 127:125 tell
+                          them apart), 2: ``COMP`` header, 3: quarter
+131:130  ``quarter``      Quarter number of a quarter slot, in the line (``2*spare`` and
+                          ``2*spare+1`` after a ``PARTIAL`` header)
 132      ``first_valid``  The slot is for the partition ``first_hops`` hops east
 134:133  ``first_hops``   Hops to the first destination
 135      ``second_valid`` A packed completion that crosses a group boundary also goes to
@@ -574,6 +683,12 @@
 both hop counts less one and the valid bit of the destination it took
 cleared.
 
+The partial responses of the final revision use the bus as it stands. A
+``PARTIAL`` header travels as a header lane of kind 1 with its ``enables``
+and ``spare`` in the slot data, and its two quarters as quarter lanes of
+their place in the line. The bus width, the lane layout, the hop timing and
+the credit charged for each slot are the same in both revisions.
+
 9.2 Credit lanes
 ----------------
 
@@ -586,3 +701,7 @@
 ``credit_out`` holds the lanes of partitions 0 to 3 in bits 2:0 to 11:9,
 each one cycle older than the one below it. ``u_part3.credit_in`` is
 tied low.
+
+The credit lanes and the core port are also the same in both revisions. A
+partial response takes one slot credit for each of its three slots, and
+delivers two data beats.
--- a/doc/protocol_model.rst
+++ b/doc/protocol_model.rst
@@ -422,3 +422,34 @@
 5.3              A completion after a retirement in one cycle waits until the
                  reads released before it have left the release list
 ================ ==============================================================
+
+5 Partial-line responses
+========================
+
+The final revision adds ``PARTIAL`` responses (the interface specification,
+section 2.4). Neither model was extended for them, because a partial
+response changes nothing that the models hold.
+
+In the message model a read response is a header step followed by one step
+for its quarters. A partial response is the same pair of steps, with two
+quarters instead of four. It ends the read, is checked against the same
+tracker entry and is held behind the same writeback, and the interface
+gives it exactly the outcomes of a ``DATA`` response of its ID. Its bytes go
+only into the line of its own read and are never merged with another
+response, so it creates no new meeting on an ID, a line address or a table
+entry. Two responses to one ID were already in the model as an error.
+
+In the decision pipeline a ``PARTIAL`` header is a header lane of kind 1,
+like ``DATA``. The tracker check, the outstanding flags, the line compare
+against the writeback table, the held and release lists and the queue push
+read and write the same fields for it. What differs is the byte mask of the
+quarter writes and the quarter-written bits that they set. Both lie in the
+data path beside the decision. The decision model leaves out quarter writes
+and the arbiter's ready test for ``DATA`` as well (section 3.1), and the
+message model takes the quarters of a response as one step. A partial line becomes ready once its two quarters are written,
+which is no later than a ``DATA`` line whose last quarter arrives in the
+same cycle.
+
+The cases of section 5.4 of the interface specification therefore rest on
+the rules that the models already check.
+
--- a/doc/spec.rst
+++ b/doc/spec.rst
@@ -17,6 +17,12 @@
 port. A register ring on its own clock reaches the configuration and status
 registers of both levels. The block is implemented in ASAP7.
 
+This is the specification of the final revision. It adds 32-byte
+partial-line responses to the frozen base revision and keeps its ports,
+outlines and pin locations. The change is confined to the decoder, the top's
+registers and the data path of the partition's issue stage and data buffer.
+Sections 2.2, 2.3, 3.1, 4.5, 5.2 and 11.8 describe it.
+
 The ports, encodings, registers, ordering rules and reset behaviour seen
 from outside are defined in the interface specification and are not repeated
 here. Cell counts, areas and timing come from the first synthesis and
@@ -189,10 +195,14 @@
 
 * A quarter still due goes to the partition of the header that it follows.
 * A ``DATA`` header goes to the partition of its ID and sets four quarters due.
+* A ``PARTIAL`` header, while ``CONTROL.PARTIAL`` is set, goes to the
+  partition of its ID as a header lane of kind 1 and sets two quarters due,
+  numbered ``2*spare`` and ``2*spare+1``. A register beside the count of
+  quarters due carries the low half of the numbering across flits.
 * A ``COMP`` header goes to the group of its base ID, and also to the group
   of its last ID (``id + count`` modulo 1024) when that group differs.
-* A ``NULL`` slot is dropped. A reserved kind (3 to 7) is counted in
-  ``DROPS`` and dropped.
+* A ``NULL`` slot is dropped. A reserved kind (4 to 7, and 3 while
+  ``CONTROL.PARTIAL`` is clear) is counted in ``DROPS`` and dropped.
 
 The decoder holds one slot credit counter for each partition, zero after
 reset. The head flit is issued only if every partition that it addresses has
@@ -244,6 +254,16 @@
 cycle finds the ID not outstanding, and its quarters are neither written
 nor marked. A bad response is counted in ``ERRORS`` and dropped.
 
+A ``PARTIAL`` header is a header lane of kind 1, so the issue rules, the
+tracker check, the line allocation and the hold-or-issue decision treat it
+as a ``DATA`` header. Only its data path differs. The issue stage keeps the
+32 byte enables and a partial flag of the header last issued, beside the
+line register that it already keeps. A quarter that issues behind its header
+in the same cycle takes them from that header in the issue window, and a
+later quarter from the registers. Quarter ``2*spare`` is written through
+SRAM pair 0 with enables 15:0 as its byte mask, and quarter ``2*spare+1``
+through pair 1 with enables 31:16. A ``DATA`` header gives a full mask.
+
 3 Memories
 ==========
 
@@ -267,10 +287,10 @@
                                                                Quarter q is in pair q[0], beat q[1]
 ============== ======================= ============ ========== ==================================================
 
-The data buffer is written through the bit mask, with full masks in this
-revision, so that the final revision can merge partial lines under byte
-enables without a change of organization. The tracker and ingress SRAMs are
-written with full masks.
+The data buffer is written through the bit mask. Each byte enable of a
+partial response drives the eight mask bits of its byte, and every other
+write uses a full mask, so the organization is that of the base revision.
+The tracker and ingress SRAMs are written with full masks.
 
 3.2 Flip-flop arrays
 --------------------
@@ -287,6 +307,7 @@
 Writeback table            partition   8 x 60           480
 Held reads                 partition   64 x 22          1,408
 Quarter-written bits       partition   64 x 4           256
+Enables of the last header partition   1 x 33           33
 Per-core queues            partition   16 x 8 x 19      2,432
 Output FIFO                partition   4 x 288          1,152
 ========================== =========== ================ ============
@@ -389,23 +410,25 @@
 
 A round-robin arbiter chooses among the cores whose queue head is ready,
 in the order of the interface specification, section 4.4. A data entry is
-ready when all four of its quarters are written, and a completion is
-always ready. An entry pushed into an empty queue is looked up directly in
-the cycle after its push, so that an uncontended read is granted in cycle
-h+3. A head that is already written into its queue is looked up one cycle
-ahead, which keeps the lookup of the quarter-written bits out of the
-arbiter path. It is ready only if it was in the queue, as its head and
-without a grant, in the cycle before, with its quarters written then. A
-data entry that is not granted in the cycle after its push is therefore
-ready again two cycles later at the earliest, and a data head behind a
-granted completion of its core is ready in the second cycle after that
-grant at the earliest. The arbiter grants only against free entries of the
-four-beat output FIFO, counting beats already on their way from the data
-buffer. A data response takes two consecutive grants, beat 0 then beat 1,
-with the arbiter held on that core. A completion grant packs up to eight
-consecutive completions from the head of that core's queue into one beat.
-The FIFO drives ``core_valid``, ``core_header`` and ``core_data`` from
-registers.
+ready when all four of its quarter-written bits are set, and a completion
+is always ready. A quarter of a partial response sets the bits of its SRAM
+pair for both beats, so the line of a partial response is ready once its
+two quarters are written. An entry pushed into an empty queue is looked up
+directly in the cycle after its push, so that an uncontended read is
+granted in cycle h+3. A head that is already written into its queue is
+looked up one cycle ahead, which keeps the lookup of the quarter-written
+bits out of the arbiter path. It is ready only if it was in the queue, as
+its head and without a grant, in the cycle before, with its quarter-written
+bits set then. A data entry that is not granted in the cycle after its
+push is therefore ready again two cycles later at the earliest, and a data
+head behind a granted completion of its core is ready in the second cycle
+after that grant at the earliest. The arbiter grants only against free
+entries of the four-beat output FIFO, counting beats already on their way
+from the data buffer. A data response takes two consecutive grants, beat 0
+then beat 1, with the arbiter held on that core. A completion grant packs
+up to eight consecutive completions from the head of that core's queue into
+one beat. The FIFO drives ``core_valid``, ``core_header`` and ``core_data``
+from registers.
 
 The FIFO is the port register with three spill slots behind it, and its
 clock-gate enables are taken from registers only (section 8). Every beat is
@@ -481,6 +504,11 @@
 The ``holds`` run of the testbench replays the counterexamples at the
 ports.
 
+A partial response enters the decision as a ``DATA`` response does, and
+reads and writes the same state, so both models stand for the final
+revision unchanged. The protocol models document, section 5, gives the
+reasons.
+
 6 Clocking
 ==========
 
@@ -1060,3 +1088,40 @@
 
 The core ports carry 0.2 x 2 = 0.4 beats a cycle of read data each in the
 same case, against one beat a cycle that the output FIFO allows.
+
+A partial response takes three slots. On a link that carries only partial
+responses a partition receives (4 / 3) / 4 = 0.33 of them a cycle, so the
+same 64 lines then need an average reservation of 64 / 0.33 = 192 cycles or
+less. The request side must keep that shorter bound while partial responses
+make up most of a partition's reads.
+
+11.8 Final revision
+-------------------
+
+The partial responses add 35 flip-flops to the partition (the enables and
+partial flag of the last header, and two pending mark flags) and the byte
+mask logic of the eight data buffer inputs. The top gains the ``CONTROL``
+register and one flip-flop in the decoder. No port, SRAM or clock gate is
+added, so the outline and pins of both levels stay those of the base
+revision. The following table gives a generic count of the partition, made
+by ``make eco-cells`` with Yosys 0.69 (``read_slang``, then ``synth -top
+rdu_part -flatten``, no technology mapping), on the base RTL of commit
+``912bdf0`` and on the patched copy. The register files and the kit's
+clock gate are black boxes in both.
+
+=================== ============ ============ ==========
+Item                Base         Final        Change
+=================== ============ ============ ==========
+Cells               75,570       76,076       +506
+Flip-flops          13,081       13,116       +35
+=================== ============ ============ ==========
+
+The generic count grows by 0.7%, and the mapped netlist by 0.43% with
+buffers and ties aside (section 11.1), against the statement of work's
+estimate of about 8%. The partition therefore lands near 49%, not 53%, in
+the frozen outline (section 11.3), and stays well inside the size limit.
+The final revision's partition has been synthesized and floorplanned but
+not placed, so its timing and layout have not been run. The byte mask
+reaches the register-file write inputs from the issue window, beside the
+write data, whose paths had the partition's worst setup slack in its
+whole run.
