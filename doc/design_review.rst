.. ============================================================================
.. design_review.rst   Tulcea-RDU review findings, fixes and covering tests
.. ============================================================================

=========================
Tulcea-RDU design review
=========================

The architecture plan was reviewed before design work, and each finding was
shown with a failing case worked through the plan. The plan was then fixed.
Section numbers in the tables refer to the specification unless another
document is named. A run named in the last column is a run of the
top-level testbench, selected with ``+test=``, and a name in parentheses
is a directed test of that run. Every run named passed on the frozen RTL
(commit ``912bdf0``) in ``signoff run signoff/tulcea_rdu.toml --only
lock,design,bench`` and in the same run of ``signoff/rdu_part.toml``
(record ``runs/2026-12-21-bench-freeze.rst``), except
``holds_bad_header_full`` of S3, which tests the change of the RTL after
the freeze in ``af916d3`` and passed in the same runs at ``02b12d3``
(record ``runs/2026-12-24-stray-header.rst``). R9 and R11 rest on runs of the flow, as their rows
say.

1 Architecture review
=====================

The findings of the architecture review and their fixes are listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R1
     - A read header in the last slot of a flit for partition 3, with its
       quarters one flit later behind a link gap or a slot-credit stall. The
       response was read out before its quarters were written, and the core
       received the old contents of the line. The line index was also known
       only a cycle after the quarters arrived.
     - high
     - The line is taken from the free list when the header issues, and the
       quarters are written as they arrive. Each line has four
       quarter-written bits, and a data entry is granted only when all four
       are set (sections 2.3 and 4.5).
     - ``slots``: read headers in each of slots 0 to 3, the data held back
       by link gaps and by slot-credit exhaustion in another partition, and
       the data compared bit for bit (``slots_link_gaps``,
       ``slots_credit_stall``).
   * - R2
     - A packed completion for IDs 0x0FE to 0x101, or 0x3FF to 0x000, was
       taken as a protocol error, so four transactions never completed.
     - high
     - The decoder gives such a slot a second destination and charges a
       slot credit at each (section 2.2).
     - ``slots``: packed completions across every group boundary, with
       every count (``slots_boundaries``).
   * - R3
     - With one output register and a registered ``ready``, a core port
       drained one beat in three cycles, below the 0.4 beats a cycle that
       spread reads at full rate need.
     - medium
     - A four-beat output FIFO, granted against its free entries and popped
       by ``ready`` alone (section 4.5).
     - ``workload`` with cores always ready, printing the link throughput,
       and ``stress`` with ``ready`` toggling at random.
   * - R4
     - Reserving a line at fill allows 64 reads in flight a partition, so
       the fill port throttles the request side unless a line is reserved
       for less than 320 cycles on average.
     - medium
     - None. Reservation at fill is the usual rule that keeps every response
       sinkable, and it keeps held reads free of deadlock. The condition is
       stated on the request side (section 11.7, and the interface
       specification, section 4.5).
     - ``workload`` within the condition, and ``limits`` with all 64 lines
       reserved, showing ``fill_ready`` low and no loss
       (``limits_lines_reserved``).
   * - R5
     - All lines of partition 0 held data for cores that kept ``ready`` low
       until their victims were written back. The writebacks needed a
       tracker fill, and the fill port was closed, so the partition
       deadlocked.
     - high
     - Writebacks enter only by the notice port, whose ready depends only
       on the writeback table. ``fill_ready`` counts only reads, and cores
       must accept beats without waiting on their own requests (section
       4.3, and the interface specification, section 4.4).
     - ``limits``: all lines reserved and cores holding ``ready`` low until
       their victims are written back, with every notice accepted while
       ``fill_ready`` is low (``limits_lines_reserved``).
   * - R6
     - A ring reset alone, in mid-traffic, returned configuration registers
       in the ring domain to their defaults on an unrelated clock edge, so
       multi-bit fields changed in parts.
     - medium
     - Configuration registers live in the link domain, are reset only by
       ``link_rst_n`` and are written through a handshake in one link cycle
       (sections 6.3 and 7.3).
     - ``ring_reset``: written ``SCRATCH`` registers and three ring resets
       alone in mid-traffic, checking traffic and registers unchanged.
   * - R7
     - A ring request in the first cycle after a ring reset was captured by
       a node still in reset and lost. After a link reset alone the link
       layer kept its old credits and could overwrite unread flits.
     - medium
     - ``ring_in_ready`` stays low until the ring node has left reset.
       ``link_rst_n`` is shared with the link layer, which clears its credit
       count, and the block ignores ``link_valid`` while in reset (section
       7).
     - ``ring_reset`` and ``link_reset``: each reset alone, a ring access in
       the first cycle that ``ring_in_ready`` allows, and a flit with the
       first credit after a link reset.
   * - R8
     - A link sending every cycle keeps the ingress SRAM in use, so each
       flit passed through an SRAM write and read. The first beat of
       partition 3 moved to cycle 13 with no margin, and the decode cycle
       held the SRAM read.
     - medium
     - A two-flit head of flip-flops in front of the SRAMs, from which alone
       the decoder reads (section 2.1).
     - ``latency``: first-beat latency to each partition, 9 to 12 cycles on
       an idle link and 10 to 13 with one flit queued ahead.
   * - R9
     - With the partition clock pins balanced as plain sinks, every
       partition register was clocked about one partition insertion delay
       after the decode register, and the hop into partition 0 missed hold
       at the fast corner on every bit of the slot bus.
     - medium
     - Each partition clock pin is balanced with the insertion delay of the
       partition at each corner, and the skew budget at every level boundary
       is 30 ps (sections 6.2 and 11.5).
     - ``make flat-timing`` on the whole runs of the partition and of top
       C, both on the RTL of commit ``8f1e5cd`` (record
       ``runs/2026-12-21-top-grid.rst``): every hop into and between the
       partitions and every credit lane meets setup and hold at SS and FF,
       the least +9.6 ps of FF hold from the decoder into partition 0. The
       check as a whole fails at the fill and notice port inputs, which is
       outside this finding. It has not been run on the frozen RTL, which is
       not yet routed.
   * - R10
     - A flit of four packed completions brings four completions a cycle to
       each partition, and a core port carried one completion a beat. The
       slot credits ran out and the link fell to a quarter of its rate.
     - medium
     - A completion beat carries up to eight completions of one core, and a
       core queue takes up to four pushes a cycle (section 4.5).
     - ``workload`` with one header in four a packed completion of one to
       four IDs, at 64.0 GB/s.
   * - R11
     - The SRAM signal pins are all on the west edge. Turned 90 degrees to
       face the logic, a row of four 128x64 macros is 134 um long, wider
       than the partition.
     - low
     - The macros stay upright, each with a channel of 8.64 um on its pin
       side, so a row is 68.0 um long (section 9.1).
     - The floorplan check of CI (``scripts/check_floorplan.tcl``, macro
       orientation and keep-outs), which is a script of the flow and not a
       testbench run. On the frozen RTL it passed on the partition's global
       placement of record ``runs/2026-12-21-freeze-place.rst``. The
       placement picture of each level shows the upright macros.

2 Second review
===============

A second review of the plan found the following cases. Three were fixed in
the RTL, and the fourth was already handled by the design.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - S1
     - Several writebacks retired in one cycle release more held reads to
       one core than its queue accepts in pushes, so reads were lost or
       delivered out of order.
     - high
     - Held lists are spliced onto one release list, which drains into the
       queues as room allows. Later reads queue behind it, and the decision
       stalls when the pushes of a cycle do not fit. The lanes ahead of a
       waiting completion are taken, and the rest are presented again
       (sections 4.5 and 5.1). Fixed.
     - ``holds``: four writebacks with held reads for one core retired in
       one flit, with that core's queue nearly full, and the counterexamples
       of the decision model (the protocol models document, section 3.4):
       four lanes of one core against four free queue entries and against
       none (``decision_queue_depth``), a read in the register of the
       completion that releases an earlier read of its line
       (``decision_splice_then_read``), a completion 0 to 5 cycles behind a
       release, while the read is on the release list or in the drain slot
       (``decision_completion_wait``), and a packed completion whose lanes
       after a retirement with a held read wait while the lanes ahead are
       taken (``decision_partial_take``).
   * - S2
     - A notice or fill was accepted with no free table entry or data line
       left for it.
     - high
     - Already handled by the design. ``wbn_ready`` and ``fill_ready``
       count the entries and lines free beyond every accepted request
       (sections 4.3 and 4.4).
     - ``limits``: the last entry and the last line offered in consecutive
       cycles, and a full table, checking that no request is accepted
       beyond capacity (``limits_last_entry``, ``limits_table_full``), and
       48 read fills taken one a cycle, then fills and notices taking turns
       on one tracker bank (``limits_fill_rate``). Every run checks both
       ready outputs in every cycle against the rule of the interface
       specification, section 4.6.
   * - S3
     - A read response to an ID that is not outstanding took a data line
       reserved for a valid read, which then found no line.
     - high
     - A ``DATA`` header takes the registered free line at issue, and the
       outstanding flags are checked in the next cycle. A bad header
       returns its line then, with its quarters discarded. While no line is
       registered, a header waits only while a line is free or is coming
       back from the header issued in the cycle before. With no line free
       and none coming back, no read can be outstanding, so the header
       issues without a line, is found bad and is dropped with its quarters
       neither written nor marked (sections 2.3 and 4.3). Fixed.
     - ``holds``: a duplicate, a never-filled ID and a writeback ID sent as
       ``DATA`` headers while 64 reads are outstanding and 63 of them held,
       then the valid read (``holds_duplicate``), and a ``DATA`` header
       for an ID that is not outstanding while all 64 lines hold reads held
       behind a writeback whose completion follows it
       (``holds_bad_header_full``). ``slots`` with bad headers whose
       quarters look like headers (``slots_encodings``).
   * - S4
     - Sixteen staging slots return credits over a round trip of 10 cycles
       to partition 3, which allows 1.6 slots a cycle. One flit a cycle is
       then sustained only when destinations alternate evenly.
     - medium
     - The staging depth is the parameter ``STAGE_DEPTH``, now 32, which
       allows 3.2 slots a cycle (section 11.6). Fixed.
     - ``random`` and ``bursty``, each measuring 64.0 GB/s.
