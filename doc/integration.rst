.. ============================================================================
.. integration.rst   Tulcea-RDU integration notes for the chip team
.. ============================================================================

==============================
Tulcea-RDU integration notes
==============================

Tulcea-RDU is delivered as one hard block, ``tulcea_rdu``, placed once on
each of the three coherence links of the die. It contains four copies of the
hardened partition ``rdu_part``, one for each core group. The link interface
and the register ring enter on the west edge, each core port leaves on the
north edge above its partition, and the tracker fill and writeback notice
ports of a group enter on the south edge below it. The ports and their
protocols are defined in the interface specification, and the outlines in
the specification, section 11.3.

1 Levels and views
==================

Both levels are delivered with the same set of views. The chip uses the
views of the top. The partition views serve flat timing and the rebuilding
of the top. The views are listed below, none of which has been built yet.

=================== ================================================ ========
View                Contents                                         Status
=================== ================================================ ========
LEF                 Outline, pins and obstructions, M1 to M7 signal  open
                    layers, M8 and M9 supply (top)
Liberty             One file a corner (SS, TT, FF), each written     open
                    with that corner alone loaded
Netlist             Verilog after scan insertion and routing         open
SPEF                Parasitics for each sign-off corner              open
SDC                 One file a mode (``func`` and ``shift``)         open
GDS                 Full layout, SRAMs included                      open
=================== ================================================ ========

The corners are those of the ASAP7 libraries: SS at 0.63 V and 100 C for
setup, FF at 0.77 V and 0 C for hold, and TT at 0.70 V and 25 C. The final
revision, which adds 32-byte partial-line responses, is delivered as a
second set of views in the same outlines and with every pin in the same
place, together with a comparison of its pins and outlines against the base
revision. Each level of the final revision takes its outline, rows, macro
places and pins from the base revision's database of that level, and its
power grid is built by the same script. The comparison (``make
eco-final-compare``) fails on any difference in these or in any supply
shape.

2 Clocks and resets
===================

2.1 Clocks
----------

The block has two clocks, which are asynchronous to each other.

============== ============= ============= =========================================
Port           ``func``      ``shift``     Notes
============== ============= ============= =========================================
``link_clk``   1.0 GHz       100 MHz       Same clock as the link receive layer
``ring_clk``   100 MHz       100 MHz       Register ring, asynchronous to
                                           ``link_clk``
============== ============= ============= =========================================

The insertion delay of each clock inside the block is given by the Liberty
view of the top at each corner. The chip clock tree must allow for it on
``link_clk``, because the link layer and the cores time their ports against
the mean clock arrival at the registers of the block.

2.2 Resets
----------

``link_rst_n`` and ``ring_rst_n`` are active low. They may be asserted
asynchronously and are released through a synchronizer in each level, so
their release needs no timing relation to either clock. ``link_rst_n`` must
be the reset of the link receive layer as well, because the two sides clear
their credit counts together. Its minimum pulse width is given in the
interface specification, section 7.1.

Either reset may be asserted alone, at any time. A link reset loses the
responses in flight and leaves the ring running. A ring reset loses only a
ring request in flight. At power-up both resets are held low while the
clocks start, and they may be released in either order. After the release of
``link_rst_n`` the block returns its link credits, and the first flit may be
sent in the cycle after the first credit. The first ring request may be
presented when ``ring_in_ready`` first rises.

3 Link layer
============

The link receive layer must follow these credit rules:

* It counts credits itself, starting from zero after ``link_rst_n``.
* It sends a flit only while it holds a credit, and each flit uses one.
* Each cycle with ``link_credit`` high returns one credit.
* It sends no header of a reserved kind in this revision.

The number of credits and the time of their return after reset are given in
the interface specification, section 4.1. The block returns the credit of a
flit three cycles after taking it at the earliest, so its 64 credits sustain
one flit a cycle as long as the link layer's part of the credit loop is 61
cycles or less.

4 Request side and cores
========================

The cores and the request side must meet four conditions:

* A tracker fill or writeback notice is accepted before the request that it
  records is sent to the link.
* No writeback notice names a line while an earlier writeback to that line
  is outstanding.
* The mean time from the acceptance of a read fill to its response on
  ``link_flit`` stays under about 307 cycles, or the fill ports throttle
  the requests. This is the 320 cycles of the interface specification,
  section 4.5, less the 13 cycles for which the block keeps the line after
  the response (specification, section 11.7).
* Cores accept core port beats without waiting on their own fills or
  notices. A core that holds ``ready`` low stalls its whole partition once
  its queue is full.

5 Port budgets
==============

Port budgets count from the mean clock arrival at the registers behind the
ports, and those registers stay within 30 ps of that mean. The minimum input
and output delays are zero. Every port is timed with a ``BUFx4_ASAP7_75t_R``
driver and a 5 fF load. The budgets by interface are given below.

====================================== ========== ============ ===============
Ports                                  Edge       Clock        Delay in and out
====================================== ========== ============ ===============
``link_*``                             west       ``link_clk`` 650 ps
``ring_*``                             west       ``ring_clk`` 4 ns
``core<k>_*``                          north      ``link_clk`` 450 ps
``fill<k>_*``, ``wbn<k>_*``            south      ``link_clk`` 550 ps
``scan_*`` in ``func``                 south-west ``link_clk`` 50% of the period
Every port in ``shift``                            both         40% of 10 ns
====================================== ========== ============ ===============

6 Scan
======

The block has one scan enable and eight chains. In ``func`` mode ``scan_en``
is held low. In ``shift`` mode it is high and both clocks run at 100 MHz.
Chains 0 to 6 are clocked by ``link_clk`` and chain 7 by ``ring_clk``, and
each runs through the top and then partitions 0 to 3. The scan flip-flops
have an inverting output, so a chain of odd length inverts the shifted data.
The clock gates pass the clock while ``scan_en`` is high. Until the chains
are stitched, ``scan_out`` is driven low. The chain lengths and the order of
the flip-flops will come with the stitched netlist.

7 Power
=======

The block has one supply, ``VDD``, and one ground, ``VSS``. The top takes
them on M9 straps, and the chip feeds them at bump sites on M9 above the
block. M8 and M9 carry power only. The static IR-drop limit is 3% of the
supply on each rail inside the block, from the bump sites down to the cells,
and is shared as 2% in the top and 1% in each partition. The drop in the
package and the bumps is outside this budget. Each of the 40 SRAMs is
counted at 2 mW, 80 mW in all. The power of the logic will come from the
activity of the testbench workload.

8 Open items
============

The following table gives the state of each item on 2026-12-20.

====================================== ================================================
Item                                   State
====================================== ================================================
RTL of both levels                     Written, ``WB_DEPTH`` 8
Testbench and its runs                 Eleven runs, all passing
Protocol models                        Both pass at their sizes, and the ``holds`` run
                                       replays their counterexamples
Synthesis, cell counts and area        First runs made. The partition is above its
                                       size limit (specification, section 11.1)
Outlines and pin files                 Both outlines from the ``WB_DEPTH`` 8 floorplans,
                                       fixed at RTL freeze
Placement                              Partition placed at ``WB_DEPTH`` 8, top so far
                                       at 16 (specification, section 11.2)
Power grid                             Written, static IR drop not run
Hand-off views of both levels          Not built
Flat timing across both levels         Not run
Scan stitching, chain lengths, order   Scan flip-flops swapped in, chains not stitched
Power from workload activity           Not measured
Final revision and its comparison      Not started
Sign-off of both levels                Not run
====================================== ================================================
