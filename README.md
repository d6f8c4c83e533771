# Tulcea-RDU

Tulcea-RDU is the receive-side response unpacker and distributor of a
64-core processor's socket coherence link. It takes one checked 512-bit
flit a cycle from the link layer at 1.0 GHz, buffers it, decodes its four
128-bit slots in parallel and steers every slot by transaction ID to one of
four identical partitions, each serving a group of 16 cores. A partition
looks the ID up in its tracker, holds a read response behind an
outstanding writeback to its line, and drains responses through per-core
queues to a 256-bit core port. A register ring on its own 100 MHz clock
reaches every level. The design is implemented in ASAP7 as a top level
(`tulcea_rdu`, 8 SRAMs) and one hardened partition (`rdu_part`, 8 SRAMs)
placed four times.

![Top on the frozen outline, routed, drawn by OpenROAD from the final database of make signoff-base at f3a6dbd: shared region with its eight SRAMs at the west, the four partitions east of it](runs/images/tulcea_rdu_frozen_routed.png)

## Status

The RTL is frozen at commit `912bdf0`, and with it the outlines: the
partition at 134.46 x 201.69 um (a die of 27,119 um2) and the top at
628.992 x 214.65 um (135,013 um2), with every pin of both levels written
once to `flow/*/pins.tcl`. **The design is not signed off.**

One change was made to the RTL after the freeze, in `af916d3`. A read
header for an ID that is not outstanding, arriving while all 64 data
lines of a partition hold reads held behind a writeback whose completion
follows it, waited for a data line forever and stopped the partition. Such
a header now issues without a line when no line is free or coming back
(specification, section 2.3). The testbench test `holds_bad_header_full`
fails on the RTL before the change and passes after it, in both revisions,
and with its new input held low the input unit is proved equivalent to the
one before. The constraints of both levels, which both revisions share,
now time `scan_en` to every SE pin in both modes against its budget in the
integration notes, section 4, instead of holding it constant (`56ddbda`).
The partition's global route stopped on `GRT-0116` in five runs on the
changed RTL and constraints. The error came from the incremental route
after the first round of hold delay cells, and the router's congestion
report file, which the flow had read as the route's result, lists any
congestion that a pass meets, even congestion that the router's later
iterations clear. From `b68995c` the stage runs in four sessions, each
routing its input in full and judged by the router itself (record
`runs/2026-12-24-stray-header.rst`, section 6). On that flow the changed
partition reached global route with no overflow (SS setup -9.3 ps, all
`scan_en` to SE pins; FF hold -15.4 ps) and detailed route with **no
marker** after six passes in 1 h 24 min at 14 threads. Its repair
stage routes every signal net again on the kept guides (`019544e`), puts
hold delay cells on the first input along the hold path whose setup holds
them (`7bd3264`), takes out again each one that leaves its output under
5 ps of setup (`1490832`), and splits a clock leaf that also drives an
inverter among its register clock pins (`f98389d`). A new stage after it
swaps cells to their SLVT or LVT twins on the routed database, with no
new route, for the last setup and hold misses (`flow/common/vt_swap.tcl`,
`dea5855`). On that flow, `make signoff-base SIGNOFF_RECORD=--record` at
`f5065db` (record `runs/2026-12-25-vt-swap.rst`) took the changed
partition through its repair stage (**0 markers** after eight passes,
87.8 min at 14 threads), the swap stage (25 cells to SLVT, 3 back to LVT)
and its whole sign-off run: **SIGNOFF OPEN**, 27 checks passed, only
slack open. Setup in `func` at SS misses by **4.66 ps** on 12 endpoints
(TNS -24.4 ps): the notice and fill input paths (`wbn_valid` to
`u_tracker/notice_skid[23]`), which the swap stage's own extraction read
4 to 5 ps better, and `scan_en` to one clock gate's SE pin (-2.9 ps in a
probe). Hold passes at every corner in both modes (+2.9 ps at
FF), and so do clock slew (56.2 ps at TT), the port registers' skew
(37.4 ps at SS), slew, IR drop, DRC on the deck's sample, LVS,
equivalence, gate simulation, coverage and mutants. The top's flow on
the new views ran in the same schedule; `scan_en` misses its 500 ps
budget in `func` at the top by hundreds of picoseconds (-826.3 ps into
`u_part3` at global route), since the partition's view asks for it
161.9 ps ahead of its clock pin and the top's clock reaches the
partitions' pins about 290 ps before its own registers; the integration
notes, section 4.1, give the true figure.
The top's flow on those views routed with no marker, but its repair
stage's route of every net again ended with 35 markers between
clock-tree nets with the wide rule and the supply, the same count as its
route of the changed nets alone at `7bd3264`; after it and the swap
stage, SS setup -701.2 ps (`scan_en`) and FF hold -1.2 ps on its own
extraction. The top's whole sign-off run, flat timing and the final
revision's layout did not run to their end on the changed design, so the
top's sign-off figures below (slack, IR drop, route, DRC, LVS, flat
timing) are still those of `f3a6dbd`, whose partition had the
stray-header fault and held `scan_en` constant.

Before the change, the partition was rebuilt from synthesis on the
present machine at commit `434a561` (record
`runs/2026-12-24-route-windows.rst`): synthesis to global route in 39
minutes at 14 threads (SS setup +0.2 ps, FF hold -15.7 ps, no overflow),
a detailed route that ended by itself with **no marker** after five
passes (27,632, 3,310, 2,048, 73 and 0 markers) in 1 h 41 min at 14
threads, the repair stage's route of 252 changed nets with no marker in
64.4 minutes, and the partition's whole sign-off run, its views and the
four-state check as steps of the sign-off schedule (timeline of
`434a561`). That whole run was **SIGNOFF FAIL** on the clock slew of one
pin (68.54 ps at TT against 60 ps, `u_core_out/beat_second`), with setup
at SS -1.80 ps on 2 endpoints (`core_ready` to `u_core_out`), hold at FF
-6.05 ps on 19 endpoints (the notice inputs' skid registers) and slew
0.3248 ns on 10 pins at FF (none at SS and TT) then open in
`signoff/pending`. Routing, DRC on the deck's sample, LVS, IR drop
(0.41%) and mutants (90.0%) pass. The three flow faults that the run of
`f3a6dbd` found (port reference chosen before extraction, vias counted
as shorts, a clock split that took a net driving a leaf buffer) are
fixed in this rebuild, and setup, hold and slew all came closer.

The route's fifth pass, with 73 markers to clear, took 34 minutes on 1.3
cores on average, a third of the route. The marker report that the
router now writes after every pass places 51 of those 73 markers in one
10 x 30 um window in the middle of the core port unit `u_core_out`,
where the 128 queue-entry clock gates sit with their flip-flops and 384
clock-tree buffers, mostly BUFx12 (a root and two leaves for every 19
flip-flops), and most late markers are on those clock nets
(`runs/images/rdu_part_clock_cluster.png`). Global placement could not
spread that window, since the cells' padding leaves it no white space
(its routability mode inflated 0.16% and ended short of its target). A
trial with a partial placement blockage there and padded clock cells
lowered the window's cell area from 51.9% to 43.6% but moved the wiring
peak to the blockage's edge, where the router's second pass then found
its busiest windows (3,169 markers against 3,310). The top was not built on the
rebuilt partition, so every top figure below is still that of
`f3a6dbd`.

The top's latest figures come from `make signoff-base
SIGNOFF_RECORD=--record` at commit `f3a6dbd` (record
`runs/2026-12-23-repair-balance.rst`, its timeline beside it), which took
the partition from its routed database through its repair stage, wrote
its views, built the top from its floorplan, ran the whole sign-off run
of each level and the project's own checks in 2 hours 36 minutes. It did
not start from a clean checkout, and the final revision was not part of
it. A scratch top on tree-stage partition views showed why `u_part3`'s
fill inputs miss hold at FF (its trunk is mostly wire, which does not
scale with the corner), and the trunk segments now carry a wide
non-default rule (`a15ad16`); that scratch top routed with the rule to no
marker, and its routed trunks came out 25 to 45 ps faster than global
route had estimated them (`runs/2026-12-23-route-again.rst`).

The partitions' views now carry the kit's slew limit and the mean clock
insertion of the partition's registers, and the top balances its trunks
on midway arrivals against that mean; its trunk balance had clocked the
partitions early, on the view's latest register. The top's whole run is
**SIGNOFF FAIL** only on its record row, which the run renewed and which
is removed; setup at SS now passes (+9.9 ps), and hold at FF misses by
13.86 ps at partition 3's fill inputs (22 endpoints), where the repair
stage padded the trunk to `u_part3` and repaired hold on the pads'
estimated wires. DRC on the deck's sample, LVS, IR drop (1.74%; 2.15%
with the partition's, against 3%), electrical, clocks, bench, coverage,
mutants and gate simulation pass. Scan shift, the four-state check and
the hand-off views pass. The layout check and flat timing fail (table).

Figures through an SRAM rest on its typical-only timing view, and figures
at the top rest on the partition's abstract, so both are estimates.

The table gives each target against the latest run that measured it.

| Target (specification's limit) | Measured | Run |
|---|---|---|
| Sustained link throughput at least 63.9 GB/s | 64.0 GB/s, 25% packed completions | bench, `+test=workload`, frozen RTL (`runs/2026-12-21-bench-freeze.rst`) |
| First-beat latency at most 13 cycles (uncontended read) | 13 (partition 3, one flit queued ahead); 12 on an idle link. Behind another core's completion in its flit, which shares the core port and is not an uncontended read (interface specification, section 6): 9 to 12 (partitions 0 to 3) with the read's core served first, the case that the bench sends; 11 to 14 with the completion's core served first and 10 to 13 with both IDs on one tracker bank, derived from the cycle table (specification, section 2.1) and seen in a probe, not in a committed run | bench, `+test=latency`, frozen RTL; the case behind a completion in `.ci/run` on a clean clone of `1d4dc93` (`runs/2026-12-26-read-lane.rst`); the other two cases in a probe of the latency run on the RTL of `ddcf570`, in both revisions (`runs/2026-12-26-arbiter-order.rst`) |
| Partition cells, limit 105,000 at synthesis (1.5 x 70,000) | 68,319 buffers and ties aside (76,373 with them and the SRAMs), with the four pin-access families barred: passes | `signoff run --only size` on the frozen RTL's netlist, 2026-12-22 |
| Die areas: partition 27,000 to 27,120 um2, top 133,000 to 135,020 um2 | 27,119 and 135,013 um2 (frozen outlines) | `flow/common/frozen.tcl`; floorplan check |
| Partition utilization 49%, 2:3 outline, channels at most 12 um | 50.3% after placement with the four families barred (49.7% before), 134.46 x 201.69 um, floorplan check passes; the layout check reads **49.45%** of the core in the synthesized netlist, above its band of 48.6 to 49.0%; outline and channels (widest 8.65 um) pass | frozen RTL, `make part-place` at `a290b85`; `make check-layout` in `make signoff-base` at `f5065db` |
| Partition detailed route | changed design: detailed route (`b68995c`) **0** markers after six passes (28,107, 3,530, 2,410, 176, 9, 0), 1 h 24 min on 14 threads, peak 34.0 GB; repair stage routing every net again on its guides (`f98389d`) **0** markers after eight passes (28,351 to 0), 87.8 min on 14 threads, peak 37.6 GB; threshold swaps after it keep every wire; sign-off's routing check passes (0 of 83,677 nets open, 0 violations) | `make signoff-base` at `b68995c` (detailed route), at `f98389d` (repair stage) and at `f5065db` (swap stage and partition whole run), `runs/2026-12-24-stray-header.rst`, section 7, and `runs/2026-12-25-vt-swap.rst`, sections 2, 3 and 5 |
| Partition SS setup / FF hold | setup **-4.66 ps** at SS in `func` (12 of 40,227 endpoints, `wbn_valid` to `u_tracker/notice_skid[23]` and `fill_line` to `u_tracker/fill_skid`; TNS -24.4 ps), +65.8 ps at TT, +96.1 ps at FF, +413.4 ps in `shift` / hold +2.9 ps at FF in both modes: passes | partition whole run in `make signoff-base` at `f5065db` (`runs/2026-12-25-vt-swap.rst`, section 5) |
| Partition slew at most 0.32 ns; clock slew at most 60 ps at TT | slew 0.3006 ns at most, passes; clock slew 56.2 ps at TT (`u_core_out/g_queue[1].g_entry[5].entry[9]`), passes | partition whole run in `make signoff-base` at `f5065db` |
| Partition IR drop at most 1% | 0.41% (static, VSS; VDD 0.39%): passes | partition whole run in `make signoff-base` at `f5065db` |
| Top SS setup / FF hold | +9.9 ps / **-13.86 ps** (22 endpoints at `u_part3`'s fill inputs, TNS -126 ps), both modes | top whole run in `make signoff-base` at `f3a6dbd` |
| Top IR drop at most 2% (bumps on M9) | 1.74% VDD, 1.65% VSS; with the partition's 0.41%, 2.15% against 3%: passes | top whole run in `make signoff-base` at `f3a6dbd` |
| Top detailed route and DRC | 0 router markers, repair stage included (62 nets again, 0 markers); DRC clean on the deck's sample of windows; LVS passes | top whole run in `make signoff-base` at `f3a6dbd` |
| Flat timing, both modes, SS and FF | func: setup **-1.9 ps** at SS (inside each partition, into the data buffer's write data), hold **-24.0 ps** at FF (`u_part3`'s fill inputs); shift: hold **-21.0 ps** at FF, SS passes; every R9 hop and credit lane meets | `make flat-timing` in `make signoff-base` at `f3a6dbd`, port reference over the top's registers |
| Clock skew at port registers and across levels, at most 30 ps (TT) | partition port registers 25.9 ps: passes; top port registers **36.5 ps** (`core3_ready`); between partitions **40.1 and 30.9 ps** (data, `u_part0` to `u_part1` and `u_part1` to `u_part2`), 28.0 ps (`u_part2` to `u_part3`); top to `u_part0` 17.5 ps (data); scan **32.4 ps** (`u_part0` to `u_part1`) and **36.8 ps** (top to `u_part3`); on a top whose repair route ended with 35 markers | `make check-layout` in `make signoff-base` at `f5065db` |
| SLVT at most 25% | 8.0% (partition) and 6.9% (top): passes | `make check-layout` in `make signoff-base` at `f5065db` |
| Coverage of lines and branches at least 90%; mutants at least 85% | lines 99.68%, branches 99.65% (top), 99.63% and 99.58% (partition); top's mutants 90.0% (27 of 30, control logic 85.0%, 17 of 20), survivors 4, 20 and 24 and control survivors 94, 95 and 102, each the same change as a survivor of the earlier draw that `make formal-mutants` proved equivalent (20 and 24 were numbered 19 and 23 there; that proof ran on `7a97ebf`, before the input unit's mend); partition's draw **90.0%** (27 of 30, control logic 95.0%, whole run at `7bd3264`): passes; survivors 18, 29 and 103 proved equivalent, 8 open (its late-assertion statement is false for a reset pulse shorter than a ring cycle); the top's survivors 4 and 102 proved equivalent | `make mutants` in `.ci/run` on a clean clone of `1d4dc93`; partition whole run in `make signoff-base` at `f3a6dbd` (`runs/2026-12-22-part-mutants.rst`); `make formal-mutants` on `7a97ebf` (`tests/formal/mutants.rst`, section 5) |
| Scan chains shift clean, fail on planted faults | 8 of 8 chains of each level, 4 of 4 faults at each level | `make scan-shift` in `make signoff-base` at `f5065db` |
| Final revision (patched copy): bench, throughput, latency, coverage, mutants | bench 16 of 16 at each level; partial workload 64.0 GB/s, first beat 13 cycles at worst in the cases that the partial run sends, 14 cycles (partition 3) behind another core's completion whose core is served first, seen in a probe only; lines 99.69%, branches 99.67%; mutants 90.0% caught (control 85.0%), survivors those of the base; the same figures on the mended RTL (`make eco-mutants ECO_JOBS=4` and `.ci/run` on clean clones of `2bb08c1`); mutant 4 (inverted quarter mark of the data buffer) killed by the partial run's late-quarter test (`runs/2026-12-22-eco-mutant-4.rst`); bench 16 of 16 at each level again with the partial run's case behind a completion with the read's core served first, 9 to 12 cycles as on the idle link (`.ci/run` on a clean clone of `1d4dc93`) | `make eco-mutants ECO_JOBS=2` and `make eco-bench BENCH_JOBS=2` on `5819eaf` |
| Final revision in the base's outlines and pins | partition floorplan and grid read from the base's grid database and equal to it (1,714 pins, 8 macros, 1,446 rows, 77,003 supply shapes); 68,288 cells buffers and ties aside (base 68,319) with the present cell list; top not built | `make eco-part-compare` on `538de38` (`runs/2026-12-22-final-floorplan.rst`); `make eco-part-synth`, 2026-12-22 |
| A read header to an ID that is not outstanding, with every data line held behind a writeback, is dropped and counted | `holds_bad_header_full`: `ERRORS` + 1, then the completion and the 64 held reads in order; fails on `c213646` (no beat for 1,000 cycles), passes from `af916d3` at both levels and in the final revision's partial run | `make bench` and `make eco-bench`, `.ci/run` on a clean clone of `2bb08c1` (`runs/2026-12-24-stray-header.rst`) |
| `scan_en` budget (integration notes, section 4): 500 ps in `func`, 4,000 ps in `shift` | timed at every SE pin in both modes from `56ddbda`; partition, final database of `f5065db` with sign-off's extraction: `func` setup **-2.9 ps** at SS (`scan_en` to the SE pin of `u_core_out/u_port_gate`'s clock gate, in a probe outside sign-off, among the 12 endpoints that sign-off's slack check fails), hold +12.0 ps at FF; `shift` meets setup (sign-off, +413.4 ps); top: **not met**, -826.3 ps at global route into `u_part3` (SS, flow's own figure on the views of `f5065db`); after the top's repair stage -701.2 ps | partition whole run in `make signoff-base` at `f5065db` and a probe on its database; the top's flow in the same run (`runs/2026-12-25-vt-swap.rst`, sections 5 and 6) |
| No unknown control output after reset | none at either level; 2 of 2 planted faults caught at each | `make xcheck` as a step of `make signoff-base` at `f5065db` (changed design's netlists) |

Closed: the specification with the freeze and the frozen outlines, the
stray read header's mend in both revisions with its test, the
specification's statements of the header's line wait and of the eight
behaviours that it had left open (both revisions), the constraints that
time `scan_en` in both modes at both levels, the partition's global
route of the changed design in four sessions judged by the router itself
and its detailed route with no marker, the changed partition's repair
stage routing every net again with no marker, its clock hook's split of a
leaf that also drives an inverter, the threshold-swap stage on the routed
database, and the changed partition's whole sign-off run with every check
but slack passing, clock slew and hold among them (`f5065db`), the
review table with a test or run for every row, the protocol models, the
RTL of both levels, the testbench and reference model with the ready rule
of `fill_ready` and `wbn_ready` checked every cycle, the constraints of
both modes with the top's share kept out of the partition's pass-through
budgets, the frozen floorplans and pins with a check that fails on any
change, scan chains reordered along the clock tree, the partition's
detailed route to its own end with no marker and its repair stage's route
to its end with no marker, its DRC on the deck's sample, LVS and IR drop
within its 1% share, the partition's mutant draw, the top's survivors 4
and 102 proved equivalent, the
top's setup, DRC on the deck's sample, LVS and IR drop, scan shift and
the four-state check at both levels, the views' slew limit (the scan hop
that flat timing found 57.4 ps short now meets), flat timing's port
reference over the top's own registers as in the top's sign-off, the
repair stage's detailed route keeping the untouched nets' wires,
the latency case of a read behind another core's completion in its flit,
which catches a read that joins an empty release list
(`runs/2026-12-26-read-lane.rst`),
the core port arbiter's order in the interface specification and the
three latency cases of a read behind another core's completion that
follow from it, in both revisions (`runs/2026-12-26-arbiter-order.rst`),
the final revision's RTL, reference model and bench as patches in `eco/`
with its mutants at the base's bar, its flow targets (`make eco-flow`)
with each level's floorplan read from the base's database and compared
with it exactly, the hand-off target (`make handoff`) with the
integration notes, and `make signoff` as one schedule of both revisions
with a timeline of its steps, whose base half has run twice
(`runs/2026-12-23-signoff-base.rst`, `runs/2026-12-23-repair-balance.rst`).

Open:

- The layout and sign-off of the changed design (the stray-header mend
  and the timed `scan_en`) at the top and in the final revision. The
  changed partition has a final database, views and a whole sign-off run
  of `f5065db` (record `runs/2026-12-25-vt-swap.rst`, section 5), SIGNOFF
  OPEN on its slack alone.The top's flow on those views reached a final
  database (SS setup -701.2 ps on `scan_en`, FF hold -1.2 ps, 35 route
  markers between wide-rule clock nets and the supply); its whole run,
  flat timing and the final revision's layout are still to run.
- `scan_en` in `func` at the top: its 500 ps budget (integration notes,
  section 4.1) counts from the top's registers, the partition's view asks
  for it 161.9 ps ahead of its clock pin, and the top's clock reaches the
  partitions' pins about 290 ps before its own registers, so nothing is
  left for the 600 um from the port to `u_part3`. The integration notes
  give the true figure. A flow target of 300 ps did not lead the repair to
  a shorter distribution (record, section 4); planned repeaters on the
  upper layers, or a faster distribution inside the partition that gives
  the top a share, were not tried.
- The partition's setup in `func` at SS (`rdu_part:slack`, -4.66 ps on
  12 endpoints, TNS -24.4 ps): the notice and fill input paths and
  `scan_en` to one clock gate's SE pin, which the threshold-swap stage's
  own extraction read 4 to 5 ps better than sign-off's; its margin of
  4 ps was not enough. The stage also found nothing to swap on one
  register-file write-data path.
- The partition's detailed route, whose last pass runs on one or two cores
  for the cluster of queue-entry clock gates and tree buffers in the
  middle of `u_core_out` (`runs/2026-12-24-route-windows.rst`, section
  3). A partial placement blockage moved the wiring peak rather than
  removing it; the tree builder's buffers for the 19-flop gated nets are
  the next trial.
- The partition's utilization in the layout check (49.46% of the core in
  the synthesized netlist, band 48.6 to 49.0%) since the four pin-access
  families were barred.
- The top's hold at FF at partition 3's fill inputs (`tulcea_rdu:slack`,
  -13.86 ps) and its levels check, which reads the partition's run. The
  top's repair stage padded the trunks on the routed top and then repaired
  hold on the pads' estimated wires; since `f4c324c` it routes and extracts
  the trim first, and that has not run yet. The cause lies deeper: each
  100 um stage of the trunk to `u_part3` is about 29 ps of wire (57.5 ps
  at SS, 44.3 ps at FF), while the nearer trunks and the register tree
  take their delay in cells (24.0 and 12.9 ps a stage), so a trim at SS
  leaves `u_part3`'s registers 20.7 ps after the top's at FF and its fill
  inputs with almost no window (+0.7 ps setup, +1.4 ps hold at global
  route on tree-stage views). A 50 um trunk pitch made it worse. Since
  the following commit the trunk segments carry a non-default rule of
  0.12 um on M4 and M5 and 0.16 um on M6 and M7: at global route on the
  same views the trunks then spread by 7.7 ps at FF (26.6 ps before) and
  `u_part3`'s fill inputs had +6.0 ps of setup and +28.3 ps of hold
  (`runs/2026-12-23-rebuild.rst`, section 4). Routed on those views, the
  wide trunks ended with no marker, but came out at 426.0 to 463.9 ps at
  SS on the repair stage's extraction (462.8 to 471.6 ps at global
  route): 37.9 ps of spread, `u_part3` the latest, and FF hold -41.9 ps
  before repair, so the balance rests on the repair stage's trim on the
  routed extraction, which planned 7 buffers; its route was stopped by
  the kernel beside the partition's router, so the trim's result is not
  known (`runs/2026-12-23-route-again.rst`, section 3).
- Clock skew at the top's port registers (36.5 ps, `core3_ready`) and
  across the levels (40.1 and 30.9 ps between partitions, data; 32.4 and
  36.8 ps on scan boundaries), against 30 ps (`clock_skew_top`,
  `clock_skew_levels`; `make check-layout` at `f5065db`, on a top whose
  repair route ended with 35 markers). The partition's own port registers
  pass (25.9 ps). The registers behind a partition's pins spread over
  47.2 ps at TT, and the repair stage's trim balances the trunks at SS.
- Flat timing (`flat_timing`): FF hold -24.0 ps (func) and -21.0 ps
  (shift) at `u_part3`'s fill inputs, the top's miss seen through the
  partition's netlist, and SS setup -1.9 ps inside each partition into
  its data buffer. Every R9 hop and credit lane meets.
- `make signoff` from a clean checkout with both revisions, which has
  not been run as one command; `make signoff-base` ran twice on a
  checkout that held the partition's routed database. The partition's
  flow alone (39 minutes to global route, 1 h 41 min of detailed route
  and 64.4 min for the repair stage's route at 14 threads at `434a561`,
  on a machine where the route of the machine before took 5 h 40 min)
  leaves the whole schedule of both revisions over the six hours that it
  is meant to fit in.
- The final revision's implementation from global route on, its top, its
  sign-off runs and the hand-off views. Its sign-off configurations, with a
  `[frozen]` table that keeps the base's pins, pin order and outline, are
  in `eco/patches/06-signoff-frozen.patch` and have not been run.

Known weaknesses. The threshold-swap stage judges slack on the flow's own extraction and constraints, which read the partition's notice and fill input paths 4 to 5 ps better than sign-off (`f5065db`). Barring the four complex cell families adds 5.3% of
cells and 1.3% of cell area to the partition. A pass of the partition's
detailed router holds up to 33 GB. Every pass-through port of the top
carries the clock latency of both levels (about 800 ps at SS) with its 5%
derates, so its window is narrow. Seven mutants survived every draw up to
the freeze (`tests/formal/mutants.rst`): the bench now kills survivor 26
by the ready rule of the interface specification, section 4.6; survivors
19, 94 and 95 (writeback table) and 23 (hop compare of partition 3),
numbered 20 and 24 for 19 and 23 in the draw since the input unit's mend,
are proved equivalent by `make formal-mutants`, whose proofs assume the
tracker's result lanes as the specification states them; survivors 4 and
102 (the ring node's request fields) are proved equivalent by the same
target in a model of the whole ring on both clocks, whose proof assumes
the interface specification's one-request rule and a link clock at least
half as fast as the ring clock. In the partition's own draw, survivors 18
and 29 (writeback table) and 103 (data buffer read enable) are proved
equivalent in the same way, and survivor 8 (the partition's ring reset
taking effect one edge late) is not proved: the statement that it equals
the synchronizer with its assertion one ring edge late is false for a
reset pulse that ends before the next ring edge. The test that kills the final revision's survivor 4 reaches every
data line only through the free list's present order, which the interface
specification leaves open. The final revision adds almost no cells at
synthesis (68,288 against 68,319 with buffers and ties aside), not the 8%
that the statement of work estimates, so its partition lands near 50%
rather than 53% in the frozen outline. The latency run bounds a read behind one
completion of another core only with the read's core served first; the
other two cases of the interface specification, section 6 (11 to 14
cycles with the completion's core served first, 10 to 13 with both IDs on
one tracker bank), were seen in a probe and no committed run checks them
(`runs/2026-12-26-arbiter-order.rst`). Behind a packed completion of two
or three IDs of other cores a read took 11 to 15 cycles in a probe, for
which the interface specification states no bound and no run checks one
(`runs/2026-12-26-read-lane.rst`, section 3). The reference model stops the
simulation, rather than reporting, on a data beat for an ID with nothing
due; the final revision's copy has the fix. The hold touch-up's
margin (now in ps) and the clock-tree and global-route stages' reading of
their constraints after their parasitics were fixed in `b750405` and
`5e0fed2`, and have reached the partition's whole run (`434a561`). The
partition's hold repair at global route stops short of its margin
(RSZ-0064, -15.7 ps at `434a561`), which was not examined. Once few
markers are left, the partition's detailed router holds each pass on the
clock-gate cluster of `u_core_out` while the other cores wait (fifth pass
of `434a561`: 34 minutes at 1.3 cores). A detailed
route of the scratch top beside the partition's router needs 11 GB on
top of its 34 GB, more than the machine's 47 GB leave. The top balances the partitions' mean register insertion
over all their registers, while the boundary skews are read at the
registers behind their pins; which of the two the balance should take
has not been measured.

## Repository

| Path | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rtl/macros/` holds the register-file models |
| `tb/`, `model/rdu_ref_pkg.sv` | Top-level testbench and its reference model |
| `model/*.m` | Murphi models of the messages and of the decision pipeline |
| `flow/` | Constraints by mode, synthesis settings and the Tcl stages of both levels |
| `scripts/` | Floorplan check, scan shift simulation, four-state reset check, layout target checks, flat timing, partition cells by unit, router marker maps by window (`marker_map.py`) and the clock-cell picture |
| `signoff/` | Sign-off configurations, locked limits and the pending list |
| `designs/` | Design descriptions read by `signoff` |
| `doc/` | Specification, interface, review table, protocol models, integration notes |
| `runs/` | Run table, run records, layout pictures and report excerpts |
| `tests/` | Planted faults of the own checks (`tests/cases/`), formal checks of the RTL and their results (`tests/formal/`) |
| `eco/` | Final revision with partial-line responses: patches of the RTL, reference model, documents and testbench, applied to a copy by `eco/eco.mk` |

## Tools

The project needs OpenROAD, OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys
with `read_slang`, Verilator, Icarus Verilog, the ASAP7 platform of
OpenROAD-flow-scripts, rumur (Debian package, for `make model` only) and
the machine's `signoff` command, which is the project's sign-off. Only a
`signoff run` that ends in SIGNOFF PASS signs a level off.

## Commands

The test command, which CI runs, is:

    make ci

It runs `signoff run --only lock,design,bench` on both levels, coverage and
mutants on the top, the partition's flow through global placement with the
floorplan check on the result and on a copy with planted faults,
`signoff run --early` on both levels, and the bench of the final
revision's patched copy.
These steps run side by side, and their cores add up to the machine's 15:
the partition's synthesis and placement 8 (then its early run 7 and the
floorplan check 1), coverage and mutants 4, the benches of both levels 1,
and the top's synthesis and early run 2. The top's synthesis keeps the
partition a black box, so the top's early run needs only the top's
netlist and starts within a minute. Every step runs to its end, and
`make ci` fails if any of them failed.

On a clean clone of commit `8787256`, `HOME=$(mktemp -d) .ci/run` passed
in 29 minutes (2026-12-26, 18:38 to 19:07 UTC): bench 15 of 15 at each
level and 16 of 16 in the final revision's copy, lines 99.68% and
branches 99.65%, mutants 90.0% (control 85.0%). On a clean clone of
`1d4dc93` it passed in 30 minutes on a machine that started without a
build folder (2026-12-26, 16:28 to 16:58 UTC). On a clean clone of commit `2bb08c1`, it passed
in 21 minutes beside a run of the final revision's mutants at 4 jobs
(2026-12-24, from 18:08 UTC); on `02b12d3` it had failed in the
partition's early run on constraints that sign-off's exceptions check
found matching no path. On `9bf075a` it passed in 22 minutes on an
otherwise idle machine (2026-12-24, 03:05 to 03:27 UTC). On a clean clone of `a15ad16` it passed
at nice 10 beside the partition's detailed router at 12 threads (started
13:16, log ended 13:50 UTC, 2026-12-23). On `b750405` it passed
in 30 minutes beside the partition's flow at 8 threads, on the new machine
of `runs/2026-12-23-rebuild.rst` (2026-12-23). On `27a1fe5` it passed
in 19.3 minutes at these core counts beside the partition's repair stage
at nice 19 (2026-12-23); on `2d0f938` it passed in 16.2 minutes on an
idle machine; on
`ecc210b` it passed in 20.4 minutes at nice 19 beside the top's whole
sign-off run, and on `13d38cb` it passed in 20.6 minutes beside
the top's flow.

| Command | What it does |
|---|---|
| `make lint` | Verilator lint of the whole RTL |
| `make formal-tracker` | Equivalence proof of the tracker against its previous revision: k-induction, and a depth-72 bounded check that passed in 3 h 21 min (outside CI) |
| `make bench` | Lock, design and bench checks of both levels |
| `make model` | Both Murphi models (outside CI, about 5 minutes) |
| `make part-place`, `make top-place` | Synthesis through detailed placement of a level |
| `make size-by-unit` | Cells and flip-flops of each partition unit from the latest partition synthesis |
| `make part-route`, `make top-route` | Scan stitching, clock tree, global and detailed routing of a level (detailed routing at `DETAIL_ROUTE_THREADS`, 12) |
| `make part-eco`, `make top-eco` | Repair stage on a level's routed database: extraction with sign-off's cut resistances, slew, setup and hold repair on it, the level's clock hook, hold delay cells along the hold path, and the route of every signal net again on its guides (about 37 GB at 14 threads on the partition, 16 GB on the top) |
| `build/flow/LEVEL/11_1_vt_swap.odb` | Threshold swaps on the repair stage's database and extraction, with no new route: SLVT twins on paths under 4 ps of setup at SS within 60 ps of zero, SLVT back to LVT on paths under 2 ps of hold at FF (`flow/common/vt_swap.tcl`) |
| `make part-final`, `make top-final` | Fill, the final database and the GDS of a level, from its threshold-swap stage |
| `make part-views` | The partition's LEF and one Liberty view per corner, from its final database |
| `make formal` | Partition inputs into clock-gate enables, and equivalence of the changed units against `8f1e5cd` with planted faults (outside CI, about an hour) |
| `make formal-mutants` | Proofs that survivors 19, 94, 95, 23, 4 and 102 of the top's draw and 18, 29 and 103 of the partition's change no port, the check that finds the late-assertion statement for survivor 8 false, and faults that the same miters must reject (outside CI, 26 minutes) |
| `make bench-cases` | Planted RTL faults (`tests/cases/bench_*.sed`) that the bench must catch (outside CI, 8 faults, about 9 minutes) |
| `make scan-shift`, `make xcheck` | Scan shift simulation and four-state reset check of both levels |
| `make check-layout`, `make flat-timing` | Layout target checks of both final databases; flat timing across the hierarchy on the whole runs' netlists and parasitics, its port budgets counted from the top's own registers |
| `make flat-timing-cases` | Planted faults that flat timing must fail on (`tests/cases/flat_timing_*`) |
| `make build/flow/LEVEL/reports/final_gds.png` | Picture of a level's GDS with its wiring (KLayout) |
| `make signoff` | Both revisions from the checkout to GDS, the whole sign-off run of each level, the own checks and the hand-off views, in steps run side by side at pinned thread counts, with each step's result and times in `build/signoff/timeline.txt` (hours) |
| `make signoff-base`, `make signoff-final` | The same for one revision; the final revision's half also makes the base's flow, whose databases it reads; `SIGNOFF_RECORD=--record` lets each whole run write its figures to `runs/signoff.csv` |
| `make eco-copy` | Copy of the committed checkout in `build/eco/src` with the final revision's patches applied |
| `make eco-bench`, `make eco-lint` | Lock, design and bench checks of both levels, and Verilator lint, in that copy |
| `make eco-mutants`, `make eco-ci` | Coverage and mutants of the top in that copy; the copy's bench, coverage and mutants as CI runs them |
| `make eco-faults` | The copy's planted faults of partial responses (`tests/cases/partial_*.patch`), each of which must fail the bench's partial run (outside CI) |
| `make eco-cells` | Generic Yosys cell count of the partition, base against final |
| `make eco-part-synth`, `eco-part-floorplan`, `eco-part-pdn`, `eco-part-route`, `eco-part-final`, `eco-part-views`, `eco-top-pdn`, `eco-top-final` | The copy's flow in `build/eco/flow`, each level's floorplan read from the base's database of that level (`ECO_PART_BASE_DB`, `ECO_TOP_BASE_DB`, by default the base's `3_pdn.odb`) |
| `make eco-flow` | Both levels of the final revision to GDS, then the comparison of floorplans, grids and final databases with the base |
| `make eco-part-compare`, `eco-top-compare`, `eco-final-compare` | `scripts/compare_floorplan.tcl`: outline, core, rows, tracks, macros, taps, keep-outs, every pin and every supply shape against the base, failing on any difference |
| `make eco-compare-faults` | The comparison on a copy of the final partition's grid with a pin and a macro moved and a strap taken out, each of which must be found |
| `make check-floorplan-faults` | The floorplan check on a copy of the placed partition with planted faults (outline, pins, macro), each of which must be found |
| `make ci` | The CI run |

The build folder `build/` may be a link to a cache folder; every stage
reruns when the content of one of its inputs changes.
