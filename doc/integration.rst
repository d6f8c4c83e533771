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
protocols are defined in the interface specification, and the floorplan and
the budgets in the specification.

1 Hand-off views
================

1.1 Contents
------------

Both levels are delivered with the same set of views, in one folder for
each revision. The chip places and times the top through the top's views.
The partition's views serve flat timing across both levels and any rebuild
of the top. The files of one folder are listed below, where ``LEVEL`` is
``rdu_part`` or ``tulcea_rdu``.

=========== =============================== ===================================================
View        Files                           Written from
=========== =============================== ===================================================
GDS         ``LEVEL.gds``                   The level's final GDS, copied
LEF         ``LEVEL.lef``                   Partition: its abstract from ``make part-views``.
                                            Top: ``write_abstract_lef`` on the final database
Liberty     ``LEVEL_SS.lib``,               Partition: its views from ``make part-views``.
            ``LEVEL_TT.lib``,               Top: ``write_timing_model`` on the extracted
            ``LEVEL_FF.lib``                final database. One session for each corner
Netlist     ``LEVEL.v``                     The final netlist after fill, copied
SPEF        ``LEVEL_SS.spef``,              OpenRCX extraction of the final database
            ``LEVEL_TT.spef``,
            ``LEVEL_FF.spef``
SDC         ``LEVEL_func.sdc``,             The flow's constraints of the mode, read on the
            ``LEVEL_shift.sdc``             extracted layout and written out by OpenSTA
=========== =============================== ===================================================

Every view is generated and none is kept in the repository.

1.2 Building the views
----------------------

The views are built by ``make handoff``, which reads each level's final
database, GDS and netlist and the partition's LEF and Liberty views from
the flow's build folders. It never runs a flow stage. An input that is
missing stops it with a message that names the file, and the partition's
LEF and Liberty views are refused unless their stamp names the final
database as it is now. Views written from an earlier stage
(``PART_VIEW_DB``) are therefore never handed off. The make variables are
listed below.

=========================== ================================ ==========================================
Variable                    Default                          Use
=========================== ================================ ==========================================
``HANDOFF_REVISION``        ``base``                         Name of the revision's folder
``HANDOFF_DIR``             ``build/handoff/REVISION``       Output folder
``HANDOFF_FLOW``            ``build/flow``                   Flow folder of both levels
``HANDOFF_PART_BUILD``      ``HANDOFF_FLOW/rdu_part``        Partition's build folder
``HANDOFF_TOP_BUILD``       ``HANDOFF_FLOW/tulcea_rdu``      Top's build folder
``HANDOFF_TOP_PART_VIEWS``  ``HANDOFF_PART_BUILD``           Folder of the partition Liberty views that
                                                             the top was built on
``HANDOFF_SOURCE``          ``.``                            Checkout whose SDCs are read
``HANDOFF_THREADS``         2                                OpenROAD threads of each session
=========================== ================================ ==========================================

The base revision is built in the checkout, so ``make handoff`` alone
writes ``build/handoff/base``. The final revision is built in its patched
copy (``make eco-copy``), and its views are written with the following
command.

.. code-block:: text

   make handoff HANDOFF_REVISION=final HANDOFF_FLOW=build/eco/src/build/flow HANDOFF_SOURCE=build/eco/src

Each level of the final revision takes its outline, rows, macro places and
pins from the base revision's database of that level, and its power grid is
built by the same script. The comparison (``make eco-final-compare``) fails
on any difference in these or in any supply shape.

1.3 Corners
-----------

The corners are those of the ASAP7 standard cell libraries, as given below.

======== ========= ============== ============================
Corner   Supply    Temperature    Use
======== ========= ============== ============================
SS       0.63 V    100 C          Setup
TT       0.70 V    25 C           Clock skew and slew
FF       0.77 V    0 C            Hold
======== ========= ============== ============================

ASAP7 has one set of extraction rules, so the three SPEF files of a level
hold the same parasitics. Each corner has its own file so that a flow that
reads one file for each corner finds it.

1.4 Use
-------

To place and time the block, the chip reads ``tulcea_rdu.lef`` and the top's
Liberty view of each corner, and takes ``tulcea_rdu.gds`` at stream-out.
That file holds the whole block, because the top's stream-out
(``make top-final``) merges the partition's GDS into it as the cell
``rdu_part``. ``rdu_part.gds`` is the partition alone. The top's Liberty
view was written with the partitions read through their own views, so its
arcs into and out of a partition end at the partition's pins. Each clock
pin of a Liberty view carries the insertion delay of its level at that
corner (``min_clock_tree_path`` and ``max_clock_tree_path``, the earliest
and the latest register). The partition's views also state the mean of its
registers' clock arrivals, midway between early and late, in a comment
(``mean_register_insertion``), which the top's trunks are balanced on, and
a slew limit of 320 ps on every pin (``default_max_transition``), the limit
of the kit's cells.

Flat timing reads both netlists, links ``tulcea_rdu``, and reads the top's
SPEF and each partition's SPEF with ``-path u_part0`` to ``-path u_part3``,
then the top's SDC of the mode. The project's own flat timing
(``make flat-timing``) reads the same netlists and SPEF files when its
``FLAT_*_NETLIST`` and ``FLAT_*_SPEF_*`` variables name the hand-off files.
A partition alone is timed with its own netlist, SPEF and SDC.

The SDC files contain the constraints exactly as OpenSTA holds them after
reading the flow's SDC (``flow/LEVEL/func.sdc`` or ``shift.sdc``) with the
clocks propagated. They source no other file. Two points differ from the
flow's files:

* Every port budget counts from the register nearest the mean clock arrival
  at all three corners, named by ``-reference_pin``. These are instance pins
  of the level's netlist, so the SDC must be read with that netlist.
* OpenSTA writes no comments. The written reason for every exception is in
  the flow's SDC of the same mode.

The netlists contain the filler and tap cells. These have no Liberty view,
and a timer reads them as black boxes.

1.5 Estimates and limits of the views
-------------------------------------

The register files (``fakeregfile_64x64`` and ``fakeregfile_128x64``) have a
typical timing view only, which every corner reads. The constraints give
them a derate of 10% instead of 5%, early and late. Every timing figure
through a register file at SS or FF is therefore an estimate. The internal
paths that flat timing reports are affected, and so are the insertion
delays in the clock arcs of both levels' Liberty views, because the trees
drive the register files' clock pins. The register files have no layout.
They are empty cells in both GDS files, and the chip must provide their
layout at stream-out.

A top that was built on partition views of the clock tree or global route
stage, rather than of the routed partition, gives top views whose timing is
an estimate. ``HANDOFF_TOP_PART_VIEWS`` names the views that the top was
built on, and they must be those of the partition in the same folder for
the set to be consistent.

The views are only as good as the databases that they are taken from. This
document quotes no timing, drop or DRC figure. Each figure belongs to the
run that built the databases (``make part-final``, ``make part-views`` and
``make top-final``), is recorded in the run table and run records under
``runs/``, and is judged by the sign-off runs of both levels. The README gives the sign-off state of each
level, and a view set taken before both levels sign off is not a sign-off
view set.

2 Partition placement
=====================

The outlines of both levels were fixed at the RTL freeze and are the same
for the base and the final revision. They are given below.

=========== ===================== ==========================
Level       Die (um)              Core (um)
=========== ===================== ==========================
Partition   134.46 x 201.69       1.08 1.62 to 133.38 200.07
Top         628.992 x 214.65      1.08 1.08 to 627.912 213.57
=========== ===================== ==========================

The top holds four copies of the partition in a row east of its shared
region, ``u_part0`` at the west. Each copy is placed upright (R0), with its
lower left corner at the place below, which leaves a plain channel of
11.124 um between neighbours.

=========== ============= ==========
Instance    x (um)        y (um)
=========== ============= ==========
``u_part0`` 55.296        6.48
``u_part1`` 200.880       6.48
``u_part2`` 346.464       6.48
``u_part3`` 492.048       6.48
=========== ============= ==========

A halo of 1.08 um around each copy keeps out the top's tap cells, rows and
standard cell grid. Every west pin of a partition has its east counterpart
at the same height, so the slot bus, credit lanes and ring cross each
channel in straight wires. The partition's abstract blocks every layer that
it uses, M1 to M6, over its whole outline, so the top's signals cross a
partition on M7 only. The places, the orientation and the pins are frozen,
and the floorplan check fails on any change of them.

3 Clocks, resets and scan
=========================

3.1 Clocks
----------

The block has two clocks, asynchronous to each other, which enter on the
west edge of the top. Their pins and frequencies are given below.

============== =========== ============== ========== ==========
Port           Layer       y (um)         ``func``   ``shift``
============== =========== ============== ========== ==========
``link_clk``   M4          120.252        1.0 GHz    100 MHz
``ring_clk``   M4          7.356          100 MHz    100 MHz
============== =========== ============== ========== ==========

``link_clk`` is the clock of the link receive layer and of the cores' ports.
The block times every port against the mean clock arrival at its own
registers, so the chip's clock tree must balance the block's ``link_clk``
pin against the neighbours' registers by the insertion delay of the top's
Liberty view. Inside the top, one tree reaches the top's registers, its
SRAMs and the clock pin of each partition, which is balanced as a sink with
the partition's own insertion delay. The clock uncertainty is 30 ps for
setup and 8 ps for hold in both modes. The clock crossings are handshakes
through two-stage synchronizers. Each is bounded to one ``link_clk`` period
without clock latency and has no hold check.

3.2 Resets
----------

Both resets are active low. They may be asserted asynchronously and are
released through the reset synchronizers of each level. Their pins and
bounds are given below.

============== ======= ========= ===================================================
Port           Layer   y (um)    Bound
============== ======= ========= ===================================================
``link_rst_n`` M4      120.588   1,000 ps to every synchronizer of both levels,
                                 500 ps of it inside the partition
``ring_rst_n`` M4      33.900    As ``link_rst_n``
============== ======= ========= ===================================================

The bounds are maximum delays without clock latency, and the resets have no
hold check. ``link_rst_n`` must also reset the link receive layer, because
both sides clear their credit counts together, and it must be held low for
at least 4 ``ring_clk`` cycles. ``ring_rst_n`` must be held low for at least
one ``ring_clk`` cycle. Either reset may be asserted alone at any time. A
link reset loses the responses in flight and leaves the ring running, and a
ring reset loses only a ring request in flight. At power-up both resets are
held low while the clocks start, and they may be released in either order.
The behaviour at the ports is given in the interface specification, section
7.

3.3 Scan
--------

The scan ports stand on M5 on the south edge of the top, from x = 3.084 um
(``scan_en``), followed by ``scan_in[0]`` to ``scan_in[7]`` and
``scan_out[0]`` to ``scan_out[7]``. Chains 0 to 6 are clocked by
``link_clk`` and chain 7 by ``ring_clk``. Chain k runs through the top and
then through chain k of partitions 0 to 3. The scan flip-flops have an
inverting output, so a chain of odd length inverts the shifted data. The
modes are set as follows.

========= ============ ========================================================
Mode      ``scan_en``  Clocks
========= ============ ========================================================
``func``  0            ``link_clk`` 1.0 GHz, ``ring_clk`` 100 MHz
``shift`` 1            Both 100 MHz. The clock gates pass the clock
========= ============ ========================================================

The order of each chain is listed in ``scan_chains.txt`` in the level's
build folder.

4 Port budgets
==============

4.1 Top
-------

Every budget is an input or output delay that counts from the mean clock
arrival at the registers behind the ports. The minimum delays are zero.
Every input is timed with a ``BUFx4_ASAP7_75t_R`` driver and every output
with a 5 fF load. The constraints hold ``scan_en`` at no constant value in
either mode, so its setup and hold at the SE pins of the scan flip-flops and
clock gates are checked in both. It reaches the registers of both clocks and
is timed against each with the budget of that clock's chains. The budgets of
the top are given below.

======================================= ============ ============= ==========
Ports                                   Clock        ``func``      ``shift``
======================================= ============ ============= ==========
``link_flit``, ``link_valid``,          ``link_clk`` 650 ps        4,000 ps
``link_credit``
``core<k>_*``                           ``link_clk`` 450 ps        4,000 ps
``fill<k>_*``, ``wbn<k>_*``             ``link_clk`` 550 ps        4,000 ps
``ring_in_*``, ``ring_out_*``           ``ring_clk`` 4,000 ps      4,000 ps
``scan_en``, chains 0 to 6              ``link_clk`` 500 ps        4,000 ps
``scan_en``, chain 7                    ``ring_clk`` 5,000 ps      4,000 ps
======================================= ============ ============= ==========

``scan_en`` does not meet its ``func`` budget at the top. Each partition
takes about 350 ps at SS to bring ``scan_en`` from its pin to its 13,265 SE
pins, so its timing view asks for the signal 161.9 ps ahead of its own
clock pin, and the top's clock reaches the partitions' clock pins about
290 ps before the top's own registers. With 500 ps of input delay, 21.8 ps
are left to take ``scan_en`` from the port at the south-west corner to
``u_part3``, about 600 um away, against 47.8 ps at the port alone. These
are the figures of the top's flow on the partition views of the run of
``f5065db`` (``runs/2026-12-25-vt-swap.rst``), which read -826.3 ps at
``u_part3/scan_en`` at SS at global route, and -139.8 ps at ``u_part0/scan_en``, the nearest
partition; sign-off has not judged the top since. The true figure of the
top is therefore an input delay of at most about -330 ps in ``func``,
that is, ``scan_en`` settled about 330 ps before the clock edge at the
top's registers, against the 500 ps of the table; the miss stands in
``signoff/pending``. In ``shift`` the 4,000 ps budget is met at the
partition (sign-off, +413.4 ps at SS), and the partition misses its own
500 ps in ``func`` by 2.9 ps at one clock gate's SE pin (section 4.2).

4.2 Partition
-------------

The core, fill and notice ports pass straight through the top to the
partition, so the top's share, 110 ps for setup at SS and 40 ps for hold at
FF, is kept out of the partition's budget. The specification, section 11.5,
derives both. The slot bus, the credit lanes and the ring run register to
register across a channel, and each side keeps half the cycle less 10 ps
of wire. The partition's Liberty views are written without the input
driver, because the top drives the pins through its own nets. The budgets
of the partition are given below.

======================================= ============ =================== ===================
Ports                                   Clock        ``func`` max / min  ``shift`` max / min
======================================= ============ =================== ===================
``fwd_in``, ``fwd_out``, ``credit_in``, ``link_clk`` 510 / 0 ps          4,000 / 0 ps
``credit_out``
``core_ready``, ``core_valid``,         ``link_clk`` 560 / -40 ps        4,000 / -40 ps
``core_header``, ``core_data``
``fill_*``, ``wbn_*``                   ``link_clk`` 660 / -40 ps        4,000 / -40 ps
``ring_fwd_*``, ``ring_ret_*``          ``ring_clk`` 5,010 / 0 ps        4,000 / 0 ps
``scan_en``, chains 0 to 6              ``link_clk`` 500 / 0 ps          4,000 / 0 ps
``scan_en``, chain 7                    ``ring_clk`` 5,000 / 0 ps        4,000 / 0 ps
======================================= ============ =================== ===================

The partition has no share of the top's ``scan_en`` budget: its
distribution to 13,265 SE pins takes about 350 ps at SS, and its timing
view asks for ``scan_en`` 161.9 ps ahead of its clock pin.

The bits of ``core_header`` that are reserved (17 and 22 to 31) are tied
low inside the partition. Both levels' Liberty views state them as
constant outputs, so they have no timing arc.

5 Power
=======

5.1 Grid
--------

The block has one supply, ``VDD``, and one ground, ``VSS``, for both
levels. The layers of each level's grid are given below.

=========== ============================================== ============
Level       Grid                                           Supply pins
=========== ============================================== ============
Partition   M1 and M2 rails, M5 and M6 straps every 5.4    M6 straps
            um, M5 straps every 1.08 um over each
            register file
Top         M1 and M2 rails, M5 and M6 straps every 5.4    M9 straps
            um outside the partitions, M5 and M6 straps
            every 1.08 and 2.16 um over each SRAM, M7
            straps every 2.7 um over the whole die, M8
            and M9 straps every 5.4 um
=========== ============================================== ============

The top's M7 straps land on each partition's M6 supply pins. M8 and M9
carry power only, and the top's abstract gives its M9 straps as the
``VDD`` and ``VSS`` pins.

5.2 Bump plan
-------------

The chip feeds the top at flip-chip bumps on M9 above the block, not over
all its straps. The plan is given below.

=============================== =====================================
Item                            Value
=============================== =====================================
Arrangement                     Checkerboard of ``VDD`` and ``VSS``
Pitch                           43.2 um in x, 50.4 um in y
First bump                      x = 25.0 um, y = 31.5 um (``VDD``)
Pad                             16 um
Bumps on the top                28 ``VDD`` and 28 ``VSS``
=============================== =====================================

Each pad lands on every M9 strap of its own rail under it. The bump count
is that of the feed point list that ``make top-bumps`` writes from the
top's grid into the top's sign-off configuration, which feeds each such
strap at three points, 6 um apart along it. The same target fails when the
configuration no longer matches the grid.

5.3 Drop budget
---------------

The static IR-drop limit is 3% of the supply on each rail inside the block,
from the bumps down to the cells. It is shared as 2% in the top and 1% in
each partition, because the drops of the levels add. The drop in the
package and the bumps is outside this budget. Each of the 40 SRAMs is
counted at 2 mW. The power of the logic comes from the activity of the
testbench workload.

6 Neighbouring logic
====================

The link receive layer and the request side must meet the following
conditions:

* The link layer counts credits from zero after ``link_rst_n`` and sends a
  flit only while it holds one. Each cycle with ``link_credit`` high returns
  one credit (interface specification, section 4.1).
* A tracker fill or writeback notice is accepted before the request that it
  records is sent to the link.
* No writeback notice names a line while an earlier writeback to that line
  is outstanding.
* The mean time from the acceptance of a read fill to its response on
  ``link_flit`` stays below about 307 cycles, or the fill ports throttle
  the requests (specification, section 11.7).
* Cores accept core port beats without waiting on their own fills or
  notices. A core that holds ``ready`` low stalls its whole partition once
  its queue is full.

7 Revisions
===========

The base revision is delivered without partial-line responses. The final
revision adds 32-byte partial-line responses in a reserved slot encoding and
a spare header bit, and is delivered as a second folder of views in the
same outlines and with every pin in the same place. Its sign-off
configurations hold its pins, pin order and outlines to those of the base
revision's final databases.
