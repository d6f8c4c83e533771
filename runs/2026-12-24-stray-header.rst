.. ============================================================================
.. 2026-12-24-stray-header.rst   Stray read header mended, scan enable timed
.. ============================================================================

==============================================================================
Run record: a stray read header with every line held, and the scan enable
==============================================================================

1 Runs
======

The machine of this record (15 cores, 47 GB) started with no build folder.
All runs are of 2026-12-24, from 14:38 UTC.

* ``make bench`` on the mended RTL (``af916d3``), and the holds run of the
  testbench on the RTL before it (``c213646``) with the new test.
* ``make formal-unit UNIT=part_in`` (the input unit against ``8f1e5cd``)
  on ``af916d3``.
* ``make eco-bench`` on the patched copy with the new tests.
* ``.ci/run`` on clean clones of ``02b12d3`` (failed in the early
  partition run, section 4) and ``2bb08c1`` (passed in 21 minutes), and
  ``make eco-mutants ECO_JOBS=4`` on a clean clone of ``2bb08c1`` (lines
  99.69%, branches 99.67%, mutants 90.0%, control 85.0%, as before).
* ``make signoff-base SIGNOFF_RECORD=--record FLOW_THREADS=12
  DETAIL_ROUTE_THREADS=14`` four times: at ``02b12d3`` (stopped by its
  global route), at ``56ddbda`` (stopped in its global route, which would
  have repeated the first), at ``46644da`` and at ``c63a4cb``, and ``make
  part-global-route FLOW_THREADS=12`` at ``9ee7138`` (section 5).
* From 19:43 UTC: ``make signoff-base`` with the same settings at
  ``197b8dd``, ``a55b56c`` and ``739d69d`` (each stopped in its global
  route), probes of the global route, the second to fourth global-route
  sessions of ``b68995c`` by hand, and ``make signoff-base`` at
  ``b68995c`` from detailed routing on (sections 6 and 7).
* On 2026-12-25 from 01:56 UTC: ``make signoff-base`` with the same
  settings at ``019544e`` (stopped in its repair stage's route for the
  next commit) and at ``7bd3264``, from the repair stage on; probes of the
  hold misses on the detailed route (section 9).

2 Fault and mend
================

A ``DATA`` header took the registered free data line at issue, and waited
in the issue window while none was registered, whether or not its ID was
outstanding, because the outstanding check runs one cycle after issue. With
64 reads held behind one writeback, every line holds data, and a header to
an ID that is not outstanding, arriving ahead of the writeback's
completion, waited for a line that only that completion could free. The
partition stopped delivering, and its staging buffer, then the decoder and
the link, stopped behind it.

Every accepted read fill reserves a line until its response has left the
data buffer, so with no line free and none coming back no read can be
waiting for its data. The data buffer now registers ``lines_exhausted`` (no
line free at the clock edge, exact whenever no free line is registered).
The issue window lets a header issue without a line when that flag is set
and no header took a line in the cycle before (whose bad check would return
it). Such a header allocates nothing, its quarters are neither written nor
marked, and its check's drop is kept from the data buffer. A good header
takes its reserved line as before. The longest wait for a returning line
is two cycles.

3 Tests
=======

The testbench test ``holds_bad_header_full`` (holds run) sends the input of
the fault on partition 3: notice 0x3C4, 64 reads of its line, their 64
``DATA`` responses, then a header to ID 0x30F with quarters 0 to 2, and
quarter 3 beside the completion of 0x3C4. It expects ``ERRORS`` + 1,
``HELD`` + 64, and the completion followed by the 64 reads in arrival order
on ``core3`` within 1,000 cycles. The final revision's bench runs it with a
``PARTIAL`` header in its partial run. Each of its checks was seen to fail
once on a planted bad input.

========================================== ========================================== ==========================================
Run                                        Before the mend (``c213646``)              After (``af916d3``, ``c5c41d0``)
========================================== ========================================== ==========================================
holds run, base                            ``BENCH ERROR holds cycle 5303: stray      ``holds: 7783 cycles, 347 flits, 486 core
                                           header with every line held: response to   beats, 0 errors``, ``BENCH PASS``
                                           3c4 not delivered in 1000 cycles``, then
                                           ``ERRORS rose from 0 to 0``; ``BENCH
                                           FAIL``, 8 errors
partial run, final revision                fails the same way, cycle 5023             passes, 34,463 cycles, 0 errors
``make bench``, both levels                n/a                                        15 of 15 at each level; 64 GB/s, first
                                                                                      beat 13 cycles
``make eco-bench``, both levels            n/a                                        16 of 16 at each level; partial run 64
                                                                                      GB/s, first beat 13 cycles
========================================== ========================================== ==========================================

With ``lines_exhausted`` tied low the mended input unit is equivalent to
the one of ``8f1e5cd`` (``tests/formal/part_in_miter.sv``, task prove,
PASS), so the change acts only when no line is free. The input unit's new
assertion, that a header which issued without a line is never found
outstanding, is evaluated by the testbench's simulator: with the check
term removed from it, the holds run stopped on it at partition 3
(``rdu_part_in.sv:558: Assertion failed``), and with it the holds run
passes.

4 Scan enable
=============

Both levels' ``func.sdc`` held ``scan_en`` at 0 by case analysis, the flow
gave its setup a false path, and ``shift.sdc`` held it at 1, so its input
delays timed nothing. A constant on the SE pins removes their checks in
OpenSTA as one on the port does, so ``scan_en`` now takes no constant in
either mode. It has its ``link_clk`` budget (500 ps in ``func``, 4,000 ps
in ``shift``) and a second delay against ``ring_clk`` for chain 7. Its
paths to the other clock's registers get a bound of one ``ring_clk``
cycle. A first form of those bounds, naming launch clock, port and capture
clock, failed sign-off's exceptions check in CI (``4 of 16 exceptions
match no path``), and the form of ``56ddbda`` passes it. The chains' SI
checks carry no condition on SE, so they were timed before and are timed
the same now.

At global placement (estimated wires, ideal clocks, 4 threads) the
partition's 13,264 SE pins met the budget: ``link_clk`` setup +45.1 ps at
SS and hold +51.2 ps at FF in ``func``. After the clock tree, the SE pins of
the clock gates are clocked about 190 ps before the flip-flops, and in the
global route of ``02b12d3`` timing repair left ``scan_en`` to
``u_core_out/g_queue[10].g_entry[1].u_entry_gate/u_icg/SE`` at -9.8 ps, the
worst setup endpoint of the stage (20 endpoints).

5 Layout
========

The partition was taken from synthesis to global route on the mended RTL
and the new constraints five times. No global route stage ended, so
detailed routing did not start. Synthesis to the scan stage took 8 minutes
and global placement to the clock tree 25 minutes at 12 threads.

* At ``02b12d3`` the stage's timing repair took setup at SS to -9.8 ps (20
  endpoints, the worst ``scan_en`` to
  ``u_core_out/g_queue[10].g_entry[1].u_entry_gate/u_icg/SE``) and hold at
  FF from -38.3 to -19.9 ps, and the incremental route after the first
  round of hold delay cells (the partition's touch-up hook, 115 cells)
  stopped the stage::

      [ERROR GRT-0116] Global routing finished with congestion.
      violation type: Vertical congestion ... capacity:19 usage:20 overflow:1
      bbox = (15.9600, 137.9400) - (16.5300, 138.5100)

  Three gcells over ``u_part_in``'s staging entries, where the gated entry
  clock nets cross, were one vertical track short.
* At ``56ddbda`` (the constraints that pass in CI) the run repeated the
  first line for line through global placement, and was stopped in its
  global route. Its clock-tree database served the two runs after it.
* At ``46644da``, with M5 at 15% reduction instead of 20% and incremental
  routes that allow congestion, the congestion report after the
  incremental route that follows the first slew repair listed 23 gcells
  one or two tracks short over ``u_part_in``, and hold repair then spent over 20 minutes in its first iteration: each delay
  cell updates the routes, and each update iterated on the congestion
  (``FastRouteCore::run`` under ``RepairHold::makeHoldDelay``). Stopped.
* At ``c63a4cb``, with M5 back at 20% and a full route after any
  incremental route whose report lists an overflow, the report listed 41
  gcells after that route and again after the full route, and hold
  repair was as slow. Setup
  repair had ended at -4.3 ps on 5 endpoints, the worst ``scan_en`` to
  the SE pin of a queue-entry clock gate of ``u_core_out``. Stopped.

Probes outside the flow on the same clock-tree database, with the stage's
own script up to its first repair, at 12 threads (the last at 4). The
router prints its own final congestion table only with ``-verbose``, and
the report file is what the flow read:

=============================================================== ============== =============
Route                                                           Router's table Report file
=============================================================== ============== =============
First route of the stage                                        0              none
After the level's clock-tree hook                               0              none
Incremental route after slew repair (19 buffers on 15 nets)     not printed    41 gcells
Full route in the same session after it                         0              41 gcells
Same, after ``grt::clear_route_guides``                         not printed    41 gcells
Incremental route with ``pin_access`` again after placement     not printed    41 gcells
Full route in a new session on that placement                   0              none
=============================================================== ============== =============

So the report file can list gcells that the route cleared in its extra
iterations, and the decisions of ``46644da`` and ``c63a4cb``, which read
that file, rested on it: their full route probably ended without
overflow, and why hold repair was slow in those two runs was not found
(both let the incremental routes allow congestion, which the run of
``02b12d3``, whose hold repair was quick, did not). Both changes are
taken back in ``b7433e3``.

In ``9ee7138`` the stage's script caught ``GRT-0116`` of an incremental
route to follow it with a full route. Its run from the same clock-tree
database repeated the run of ``02b12d3`` figure for figure (setup -9.8 ps
on 20 endpoints, hold -19.9 ps after repair, 115 delay cells of the hold
touch-up) and stopped in the same place on the same error, which the catch
did not take. The catch sat on the incremental route after the hook,
while the error came from the hook's own incremental route: the log names
the line of the hook's call, which was read as the route after it. It is
taken back in ``d9c2b66``. The stage's mend is in section 6.

6 Global route in sessions
==========================

Runs of the evening of 2026-12-24 (from 19:43 UTC), on the clock-tree
database of ``56ddbda``, whose stamps still matched, at 12 threads.

* ``197b8dd`` ran the stage in three sessions, each routing its input in
  full. Its first session stopped on ``GRT-0116`` at the same place, with
  no incremental route left open by the stage itself.
* ``a55b56c`` left the legalisation of each session's repairs to the next
  session, and stopped the same way. The log's line number pointed at the
  closing brace of the hold hook's call, and the error came from inside
  it: the partition's hold touch-up (``flow/rdu_part/global_route.tcl``)
  ends each round of delay cells with an incremental route, and that
  route, after the first round's 115 cells, is the one that met the three
  short gcells in every run since ``02b12d3``. The catch of ``9ee7138``
  sat on the route after the hook, which is why it took nothing.
* ``739d69d`` gave the touch-up a session of its own (one round, no
  route), so the stage is four sessions: repairs to hold on the first
  route; delay cells; setup and slew once more; the final route. Its second
  session stopped on the flow's own overflow count, 41 gcells in the
  router's report file after a full route in a fresh session.

Probes on the first session's database (legalised, then routed in full
with ``-verbose`` at 4 threads, report file deleted before each route):

========================================== ================ ==================== ==================
Route                                      Router's table   Report file          ``GRT-0116``
========================================== ================ ==================== ==================
As the stage                               0 overflow       41 gcells            n/a (allowed)
M5 reduction 0.10 instead of 0.20          0 overflow       the same 41 gcells   n/a (allowed)
Constraints read first (2,352 clock nets)  0 overflow       the same 41 gcells   n/a (allowed)
Without ``-allow_congestion`` (8 threads)  0 overflow       the same 41 gcells   not raised
========================================== ================ ==================== ==================

So the router writes its report file whenever a pass meets congestion,
even when its extra iterations then clear it, and the flow had judged the
file. From ``b68995c`` each route runs without ``-allow_congestion``, so
the router itself stops the stage on any overflow it leaves, and each
route prints the router's final table. The same cause explains the
report files of ``46644da`` and ``c63a4cb`` (section 5), whose changes
rested on them.

The second to fourth sessions of ``b68995c`` ran by hand (at 12 threads,
the stage's own commands) from the first session's database of
``739d69d``, whose first session takes the same path: its first route met
no congestion, so it differs only in the flag that ``b68995c`` took off.
The stage's stamp was then written as the make rule writes it.

================================= ===================================================
Session                           Result
================================= ===================================================
1 (``739d69d``)                   slew repair on 15 nets; setup at SS -9.8 ps (20
                                  endpoints); hold at FF -38.3 to -19.9 ps (figures
                                  of ``a55b56c``'s first session, whose path to the
                                  end of hold repair is the same: the log of
                                  ``739d69d``'s was overwritten by a make that was
                                  started again and stopped)
2                                 hold touch-up: 337 endpoints within 8 ps at FF,
                                  158 delay cells, 179 left (their setup can't take
                                  the smallest cell)
3                                 setup repair at SS, with the stage's 25 ps
                                  register-file margin, from -82.4 ps (a register
                                  file's write data) to -1.1 ps; slew repair on 13
                                  nets
4                                 no overflow in the router's table; SS setup
                                  -9.3 ps (TNS -104.6 ps), FF hold -15.4 ps (TNS
                                  -305.9 ps)
================================= ===================================================

The worst setup endpoints at the end of the stage are all ``scan_en`` to
the SE pins of ``u_part_in``'s staging entries (-9.3 ps at
``g_stage_bank[1].g_stage_row[6].entry[49]``), and the worst hold ones the
fill and notice inputs' skid registers (-15.4 ps, ``fill_line[42]`` to
``u_tracker/fill_skid[0][43]``) and one queue entry to another inside
``u_core_out`` (-14.2 ps). Detailed routing started from this database.

7 Detailed route and repair stage
=================================

``make signoff-base SIGNOFF_RECORD=--record FLOW_THREADS=12
DETAIL_ROUTE_THREADS=14`` at ``b68995c`` (timeline header), started at
21:31 UTC from the global route of section 6.

* Detailed route: **0 markers**, the router ending by itself after six
  passes (28,107, 3,530, 2,410, 176, 9, 0), 1 h 24 min at 14 threads,
  peak 34.0 GB.
* Repair stage, on the routed database extracted with sign-off's rules
  (its register-file margin of 10 ps in): before its repairs SS setup
  -32.9 ps, FF hold -15.1 ps. It split 7 leaf clock nets over 58 ps of
  clock slew at SS, repaired slew on 10 nets, setup to +5.0 ps with the
  margin (193 endpoints), hold to -8.5 ps, and put 31 delay cells on the
  hold misses left (rounds of 30, 1 and 0 cells; 48 endpoints within
  8 ps left, whose setup can't take the smallest cell). 409 nets were
  routed again. The router's first two passes left 3,121 and 1,235
  markers, 356 of them M1 spacing in both. In its third pass it stopped on
  ``DRT-1231`` (no access point at
  ``u_core_out/g_queue[12].g_entry[7].entry[2]$_DFF_P_/D``, a pin of an
  untouched net). The stage removed that net's wire and ran the route
  again from its start: 4,267, 2,375 and 2,274 markers after three
  passes, the M1 spacing markers now 712. The stage was stopped in the
  following pass at 00:42 UTC on 2026-12-25, before the end of the
  session, and wrote no database.

The repair stage's slack figures are the flow's own, on its extraction
with sign-off's rules and its 10 ps register-file margin. Sign-off has
not judged them.


8 Not run
=========

* The top's whole sign-off run and the checks after layout (scan shift,
  the four-state check of the top, the layout check, flat timing, the
  hand-off views) on the changed partition, and the final revision's
  layout (section 9 says how far the top got).
* Sign-off's clocks check holds registers on port paths within 5% of the
  period or 30 ps of their mean clock arrival (its help's words for the
  kit). With ``scan_en`` timed, that may reach every scan flip-flop and
  clock gate. The partition's whole run of section 9 passes this item
  (port skew 40.1 ps). Before that run, a probe outside
  the flow read the clock arrivals (midway between early and late) at the
  clock pins behind all 13,266 SE pins, on the detailed route with the
  repair stage's extraction and before its repairs:

  ================================ ======= ========= ==================== ====================
  Clock pins                       Count   Mean, SS  Range about mean, SS Range about mean, FF
  ================================ ======= ========= ==================== ====================
  ``link_clk`` flip-flops          12,937  298.5 ps  -40.6 to +34.4 ps    -20.7 to +24.1 ps
  ``link_clk`` clock gates         164     202.4 ps  -49.9 to +31.4 ps    -28.3 to +18.0 ps
  ``ring_clk`` flip-flops          165     84.4 ps   -2.0 to +2.0 ps      -2.1 to +1.8 ps
  ================================ ======= ========= ==================== ====================

  Two ``link_clk`` flip-flops lie more than 30 ps from their mean at SS,
  and none more than 50 ps. The clock gates run about 96 ps ahead of the
  flip-flops at SS, so if sign-off counts them with the flip-flops, all
  164 lie over 50 ps from the mean of the two together. The script was a
  scratch probe and is not in the repository.
* The final revision's layout, and its coverage and mutants on the mended
  RTL (``make eco-mutants``); its bench ran (section 3).
* ``make formal-mutants``, whose cases do not touch the changed lines.

9 Repair stage on every net, and the partition's sign-off run
=============================================================

``make signoff-base SIGNOFF_RECORD=--record FLOW_THREADS=12
DETAIL_ROUTE_THREADS=14`` at ``7bd3264`` (timeline header), from
02:32 UTC on 2026-12-25. Every stage up to the detailed route was that of
section 7 (their stamps matched), so the run began at the repair stage.
Two changes of the flow came before it:

* ``019544e``: the partition's repair stage routes every signal net
  again on the guides that global route left
  (``flow/rdu_part/eco_route.tcl``), as the closing help reports for a
  route that stopped on ``DRT-1231``. Its detailed route runs at the
  router's thread count (14) and writes a marker report after each pass.
* ``7bd3264``: the hold delay cells go on the first cell input along the
  worst hold path, from the endpoint back, whose own setup slack holds
  the cell by the rule of the touch-up (2.3 times its FF delay with 5 ps
  to spare), instead of at the endpoint only
  (``flow/common/hold_path_touchup.tcl``). A probe on the detailed route
  of section 7 with the repair stage's extraction listed 38 hold misses
  at FF before repair: the notice and fill inputs' skid, entry and head
  registers of ``u_tracker``, whose data pins also close the select
  paths from ``wbn_valid`` and ``fill_valid`` (660 ps of input delay)
  with 10 to 40 ps of setup at SS, so a cell at the data pin was refused.
  On that database, one round of the new plan placed 140 cells for 147
  endpoints within 8 ps and took FF hold from -15.1 to -6.0 ps.

Repair stage (``build/flow/rdu_part/reports/11_eco.rpt``, on its own
extraction with sign-off's rules and its 10 ps register-file margin):

================================ ===========================================
Step                             Result
================================ ===========================================
before repair                    SS setup -32.9 ps, FF hold -15.1 ps
clock hook                       7 leaf nets over 58 ps of clock slew at SS
                                 split; the leaf net of
                                 ``u_core_out/g_queue[15].g_entry[4]`` left,
                                 since it also drives an INVx2
slew, setup and hold repair      as in section 7: setup +5.0 ps with the
                                 margin, hold -8.5 ps
hold delay cells along the path  rounds of 60, 22 and 9 cells for 67, 29 and
                                 16 endpoints within 8 ps (36, 18 and 6 of
                                 them ahead of the endpoint's own pin); 7
                                 endpoints left in each round
route                            496 changed nets and 83,136 others
                                 routed again: 28,437, 3,876, 2,493, 185,
                                 70, 18, 18 and **0 markers**, 145.7 min at
                                 14 threads, peak 37.5 GB
after the route                  SS setup **-26.5 ps**, FF hold **+0.1 ps**
================================ ===========================================

The worst setup path after the route runs from ``fill_valid`` through
``u_tracker/u_fill_select`` to ``u_tracker/lines_reserved[3]`` and now
holds three delay cells: ``hold_touchup_2`` of global route (23.2 ps at
SS), ``hold_touchup_223`` of this stage at an input of the select logic
(an HB2, 60.5 ps at SS behind an INVx1, where the rule allowed for 46 ps)
and ``hold_touchup_247`` at the register's data pin (23.8 ps). Without the
last two the path has about +57 ps. So the rule of 2.3 times the FF
delay underrated the cell behind a slow input, and cells of later rounds
stacked on the same path, each judged on the setup slack before the
wires of the new nets were estimated. The plan takes no cell back when
the path's setup then falls under its margin. From ``1490832`` each new
cell whose output is left with under 5 ps of setup slack goes again and
its pin is refused in later rounds. A probe with the guard on the
detailed route before repair (zero-wire estimates for the new nets, no
setup repair before it) took 1 of 140 cells out in its first round and
none of 29 and 8 in the next two, ending at FF hold -7.2 ps. The repair
stage has not run with it.

The partition's whole sign-off run (step ``base-part-run``, 46 min 37 s):
**SIGNOFF FAIL**, 25 checks passed::

   SIGNOFF FAIL rdu_part (not signed off): 25 passed; failed: electrical; open: slack, clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record

* electrical failed only on the pending row of the slew misses at FF of
  ``434a561``: nothing fails under it now, and the row is removed.
* slack: setup in ``func`` at SS -27.2 ps on 36 of 40,227 endpoints
  (``fill_valid`` to ``u_tracker/lines_reserved[3]``), TNS -211.6 ps.
  Setup at TT +74.7 ps and at FF +104.0 ps. Hold passes at every corner
  in both modes: +17.0 ps at SS, +11.7 ps at TT, +0.37 ps at FF.
  ``shift`` meets setup (+421.3 ps at SS). Sign-off's report lists only
  the worst paths of each group. A probe outside sign-off (the final
  database, sign-off's SS and FF extraction, ``func.sdc``) read the
  ``scan_en`` paths in ``func``: setup -1.8 ps at SS at the SE pins of
  ``u_data_buf/line_complete[26]``, ``[23]`` and
  ``quarter_written[0][168]``, hold +9.0 ps at FF. The probe's script
  was a scratch file and is not in the repository.
* clocks: clock slew 71.86 ps at TT against 60 ps on one pin,
  ``u_core_out/g_queue[15].g_entry[4].entry[0]$_DFF_P_/CLK``, in both
  modes: the leaf net that the clock hook left. Registers on port paths
  lie within 40.1 ps of their mean clock arrival (``port_skew_ns``) and
  pass; clock skew 72.9 ps, latency 298.4 ps.
* Passed: routing (0 markers), DRC on the deck's sample of 59 of 294
  windows, LVS, IR drop 0.41%, power 87.6 mW, equivalence, gate-level
  simulation, bench, coverage (lines 99.63%, branches 99.58%), mutants
  (90.0%, control 95.0%), rtl, design, structure, crossings,
  constrained, exceptions, sdc, parasitics, corners, macros, placement,
  grid, size, goals and lock.

The figures went to ``runs/signoff.csv`` (``--record``). The layout
picture ``runs/images/rdu_part_stray_header_routed.png`` is drawn by
OpenROAD from the final database of this run.

10 Top on the changed partition's views
=======================================

In the same run, the top's flow (step ``base-top-flow``) started at
05:12 UTC on the views of section 9 and reached its repair stage's route.
Its global route report (``build/flow/tulcea_rdu/reports/9_global_route.rpt``)
read no overflow, SS setup **-895.2 ps** (TNS -186,875.7 ps) and FF
setup -647.8 ps, FF hold -17.8 ps. The worst setup paths are all
``scan_en`` into the partitions' ``scan_en`` pins, worst into
``u_part3``::

   757.2  757.2   clock network delay (propagated)
   500.0 1257.2 v input external delay
    47.9 1305.1 v scan_en (in)
   ...   (ten buffers across the die, up to 126.8 ps each)
    66.5 2124.1 v u_part3/scan_en (rdu_part)
 1000.0 1000.0   clock link_clk (rise edge)
  418.8 1418.8   clock network delay (propagated)
  -30.0 1388.8   clock uncertainty
 -159.9 1228.9   library setup time
                 -895.2   slack (VIOLATED)

The partition's view asks for ``scan_en`` 159.9 ps ahead of its clock
pin, since the partition's own distribution to its 13,266 SE pins takes
most of its 500 ps budget (section 9: -1.8 ps at SS). The top's budget
for ``scan_en`` in ``func`` is the same 500 ps, counted from the mean
clock arrival at the top's registers (757.2 ps at SS), so the path from
the top's port to a partition's pin has about -28 ps before any wire or
buffer. Unlike the core, fill and notice ports, whose partition budget
keeps the top's share out (integration notes, section 4.2), the
``scan_en`` budget gives the top no share. So the integration notes'
500 ps in ``func`` cannot be met at the top with the partition's budget
as it is, and the top's distribution, which repair built along the die
from slow buffers, adds over 800 ps.

The top's repair stage (``build/flow/tulcea_rdu/reports/11_eco.rpt``)
read SS setup -664.9 ps and FF hold -14.6 ps before repair, trimmed the
trunks (link_clk trunks 428.6 to 443.8 ps after routing the trim, 403.8
to 440.1 ps before), repaired setup only to -782.7 ps at
``u_part3/scan_en`` (1,614 endpoints left, its own estimate) and hold with
37 hold buffers; the hold path touch-up found nothing within 8 ps. Its
route of 560 nets stopped once on ``DRT-1231``
(``u_top_regs/scratch[4]$_SDFFE_PN0P_/SI``), ran again from its start
and ended after the router's own passes with **35 markers** in 25.6 min
(1,595, 104, 55, 36, then 35 in every later pass): 14 rechecks, 10
metal spacing, 6 shorts and 5 end-of-line faults, most of them signal
nets against VSS or VDD on M3 near x = 50 um. After the route: SS setup
-674.7 ps, FF hold +5.5 ps. The repair stage of ``f3a6dbd`` had ended
with none; why these markers stay was not examined.

The top's flow step passed (the flow does not stop on markers) at
06:36 UTC. Its whole sign-off run was stopped at 06:40 UTC, since it
could not end within the session, and wrote no report. Scan shift, the
layout check and the hand-off views ran beside it (section 11).
Flat timing, which waits for the top's run, did not start.

11 Checks after layout
======================

The steps of the same run that follow the top's flow, from its timeline
(``runs/2026-12-24-stray-header.timeline.txt``, which the schedule
writes; the stopped top run has no line in it):

* ``make xcheck`` (before the top's flow, on both levels' netlists):
  no unknown control output at either level; 2 of 2 planted faults caught
  at each.
* ``make scan-shift``: 8 of 8 chains shift clean at each level (the
  partition's 13,099 stages in chains of 1,848 and one of 163); 4 of 4
  planted faults caught at each level.
* ``make handoff``: the views of both levels were written
  (``build/handoff/base``), each corner in a session of its own. They
  stand on a top that sign-off has not judged.
* ``make check-layout``: FAIL. At the partition, utilization 49.45% of
  the core in the synthesized netlist against 48.6 to 49.0%; outline,
  channels, SLVT (8.0%), pins, tree, port-register skew (27.3 ps, link_clk)
  and macro clock slew pass. At the top, link_clk registers behind the
  ports within 45.6 ps of their mean (``core3_ready``) and boundary skew
  38.9 ps (``u_part0`` to ``u_part1``, data), 31.3 ps (``u_part1`` to
  ``u_part2``, data), 30.9 ps (``u_part0`` to ``u_part1``, scan) and
  36.7 ps (top to ``u_part3``, scan), against 30 ps; the other
  boundaries, pins, trees, channels (widest 11.46 um), SLVT (5.4%) and
  macro clock slew pass.
* ``make flat-timing`` waits for the top's run and did not start.

