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

![Top on the frozen outline, routed, drawn by OpenROAD from the final database of make signoff-base at 38146d2: shared region with its eight SRAMs at the west, the four partitions east of it](runs/images/tulcea_rdu_frozen_routed.png)

## Status

The RTL is frozen at commit `912bdf0`, and with it the outlines: the
partition at 134.46 x 201.69 um (a die of 27,119 um2) and the top at
628.992 x 214.65 um (135,013 um2), with every pin of both levels written
once to `flow/*/pins.tcl`. **The design is not signed off.**

Both levels of the base revision went through `make signoff-base` at
commit `38146d2` (record `runs/2026-12-23-signoff-base.rst`, timeline in
its section 9): the partition from its routed database, its views and
whole sign-off run, the top's flow on those views, the top's whole run,
scan shift, the four-state check, the layout checks, flat timing and the
hand-off views. The run was not started from a clean checkout, and the
final revision was not part of it.

The partition was routed again with the register files' new clock feed
and a repair margin at their inputs in global route, to the router's own
end with no marker in 1 hour 45 minutes on 12 threads. Its whole run is
**SIGNOFF OPEN** with 26 checks passed and three open, each in
`signoff/pending`: setup at SS -14.65 ps on 7 paths into the register
files' write data, hold at FF -4.67 ps on 23 notice and fill inputs, slew
up to 0.3396 ns on four high-fanout select nets (limit 0.32 ns), and
clock slew 61.97 ps at TT on 3 clock pins (limit 60 ps). Mutants (90.0%),
routing, DRC (on the deck's sample of windows), LVS and IR drop pass. The
repair stage that is meant to close the slack and slew misses on the
routed database works on the top; on the partition its route is a full
second route (33 GB), which the kernel stopped in its first pass while
the top's schedule ran beside it, so it has not ended on the partition.

Every partition timing view written before this run timed the
partition's nets with their pin capacitance alone, because the
extraction reaches the timer only through SPEF; the layout check had the
same fault. Both are fixed (`fe1cc96`), and the top of this run is the
first built on views that carry the partition's wires (insertion delay
302.2 ps at SS, where the old views gave 204.4 ps). Figures of earlier
tops, their boundary skews and their trunk balance rested on the wireless
views.

The top was rebuilt from its floorplan on the corrected views, routed
with no marker, and its repair stage closed setup and hold on its own
extraction (+2.2 ps at SS, +0.3 ps at FF). Its whole sign-off run is
**SIGNOFF FAIL** with 26 checks passed: setup at SS misses by 1.04 ps at
one endpoint (`fill2_id[7]` into `u_part2`), the levels check reads the
partition's OPEN run, DRC fails only because its pending row has nothing
left under it (the deck's sample of windows is clean, so the M6.W.5
markers at the east core edge are gone), and the record check fails
because `runs/signoff.csv` still holds the top's figures of 2026-12-22.
Electrical, clocks, routing, LVS, IR drop (1.74% VDD, 1.65% VSS; 2.15%
with the partition's, against 3%), bench, coverage, mutants and gate
simulation pass. Scan shift and the four-state check pass at both levels.
The layout check and flat timing fail (table below). The whole schedule
took 2 hours 15 minutes.

Figures through an SRAM rest on its typical-only timing view, and figures
at the top rest on the partition's abstract, so both are estimates.

The table gives each target against the latest run that measured it.

| Target (specification's limit) | Measured | Run |
|---|---|---|
| Sustained link throughput at least 63.9 GB/s | 64.0 GB/s, 25% packed completions | bench, `+test=workload`, frozen RTL (`runs/2026-12-21-bench-freeze.rst`) |
| First-beat latency at most 13 cycles | 13 (partition 3, one flit queued ahead); 12 on an idle link | bench, `+test=latency`, frozen RTL |
| Partition cells, limit 105,000 at synthesis (1.5 x 70,000) | 68,319 buffers and ties aside (76,373 with them and the SRAMs), with the four pin-access families barred: passes | `signoff run --only size` on the frozen RTL's netlist, 2026-12-22 |
| Die areas: partition 27,000 to 27,120 um2, top 133,000 to 135,020 um2 | 27,119 and 135,013 um2 (frozen outlines) | `flow/common/frozen.tcl`; floorplan check |
| Partition utilization 49%, 2:3 outline, channels at most 12 um | 50.3% after placement with the four families barred (49.7% before), 134.46 x 201.69 um, floorplan check passes; the layout check reads **49.46%** of the core in the synthesized netlist, above its band of 48.6 to 49.0%; outline and channels (widest 8.65 um) pass | frozen RTL, `make part-place` at `a290b85`; `make check-layout` in `make signoff-base` at `38146d2` |
| Partition detailed route | **0** markers, the router ending by itself after nine passes (27,785, 3,053, 1,793 and 84 after the first four), 1 h 45 min on 12 threads, peak 32.6 GB; sign-off's routing check passes | frozen RTL, `make part-route` at `0558dfa` (`runs/2026-12-23-signoff-base.rst`) |
| Partition SS setup / FF hold | **-14.65 ps** (7 endpoints into register-file write data, TNS -30.8 ps) / **-4.67 ps** (23 notice and fill inputs, TNS -43.7 ps), both modes | partition whole run in `make signoff-base` at `38146d2` |
| Partition slew at most 0.32 ns; clock slew at most 60 ps at TT | **20** pins over at SS (0.333 ns), 29 at FF (0.3396 ns), on four select nets of `u_part_in`; clock slew **61.97 ps** on 3 of 13,104 clock pins (core queue 13) | partition whole run in `make signoff-base` at `38146d2` |
| Partition IR drop at most 1% | 0.39% VDD, 0.41% VSS (static): passes | partition whole run in `make signoff-base` at `38146d2` |
| Top SS setup / FF hold | **-1.04 ps** (1 endpoint, `fill2_id[7]` into `u_part2`) / +1.2 ps (link inputs), both modes, on partition views with wires | top whole run in `make signoff-base` at `38146d2` |
| Top IR drop at most 2% (bumps on M9) | 1.74% VDD, 1.65% VSS; with the partition's 0.41%, 2.15% against 3%: passes | top whole run in `make signoff-base` at `38146d2` |
| Top detailed route and DRC | 0 router markers, repair stage included (239 nets again, 0 markers); DRC clean on the deck's sample of windows; LVS passes | top whole run in `make signoff-base` at `38146d2` |
| Flat timing, both modes, SS and FF | func: setup **-57.4 ps** at SS (scan hop `u_part1` to `u_part2`), hold **-26.8 ps** at SS and **-21.6 ps** at FF; shift: hold **-27.1 ps** at SS, **-18.7 ps** at FF; every R9 hop and credit lane meets | `make flat-timing` in `make signoff-base` at `38146d2` |
| Clock skew at port registers and across levels, at most 30 ps (TT) | partition port registers within 28.4 ps: passes; top port registers **55.5 ps**; top to `u_part0` **67.5 ps** (data); between partitions **34.0, 35.0 and 43.2 ps** (data), 12.7, 11.7 and **30.4 ps** (scan); top to `u_part3` 24.0 ps (scan) | `make check-layout` in `make signoff-base` at `38146d2`, the first on extracted wires |
| SLVT at most 25% | 8.1% (partition) and 6.3% (top): passes | `make check-layout` in `make signoff-base` at `38146d2` |
| Coverage of lines and branches at least 90%; mutants at least 85% | lines 99.67%, branches 99.65% (top), 99.63% and 99.58% (partition); top's mutants 93.3% (28 of 30, control logic 85.0%); partition's draw **90.0%** (27 of 30, control logic 95.0%): passes; survivors 18, 29 and 103 proved equivalent, 8 argued | `make mutants` in `.ci/run` on a clean clone of `ecc210b`; partition whole run in `make signoff-base` at `38146d2` (`runs/2026-12-22-part-mutants.rst`) |
| Scan chains shift clean, fail on planted faults | 8 of 8 chains of each level, 4 of 4 faults at each level | `make scan-shift` in `make signoff-base` at `38146d2` |
| Final revision (patched copy): bench, throughput, latency, coverage, mutants | bench 16 of 16 at each level; partial workload 64.0 GB/s, first beat 13 cycles; lines 99.69%, branches 99.67%; mutants 90.0% caught (control 85.0%), survivors those of the base; mutant 4 (inverted quarter mark of the data buffer) killed by the partial run's late-quarter test (`runs/2026-12-22-eco-mutant-4.rst`) | `make eco-mutants ECO_JOBS=2` and `make eco-bench BENCH_JOBS=2` on `5819eaf` |
| Final revision in the base's outlines and pins | partition floorplan and grid read from the base's grid database and equal to it (1,714 pins, 8 macros, 1,446 rows, 77,003 supply shapes); 68,288 cells buffers and ties aside (base 68,319) with the present cell list; top not built | `make eco-part-compare` on `538de38` (`runs/2026-12-22-final-floorplan.rst`); `make eco-part-synth`, 2026-12-22 |
| No unknown control output after reset | none at either level; 2 of 2 planted faults caught at each | `make xcheck` in `make signoff-base` at `38146d2` |

Closed: the specification with the freeze and the frozen outlines, the
review table with a test or run for every row, the protocol models, the
RTL of both levels, the testbench and reference model with the ready rule
of `fill_ready` and `wbn_ready` checked every cycle, the constraints of
both modes with the top's share kept out of the partition's pass-through
budgets, the frozen floorplans and pins with a check that fails on any
change, scan chains reordered along the clock tree, the partition's
detailed route to its own end with no marker, its DRC on the deck's
sample, LVS and IR drop within its 1% share, the partition's mutant
draw, the top's DRC on the deck's sample, scan shift and the four-state
check at both levels, the repair stage's detailed route keeping the
untouched nets' wires on the top (record `runs/2026-12-22-eco-route.rst`;
on the partition its router still passes over the whole die),
the final revision's RTL, reference model and bench as patches in `eco/`
with its mutants at the base's bar, its flow targets (`make eco-flow`)
with each level's floorplan read from the base's database and compared
with it exactly, the hand-off target (`make handoff`) with the
integration notes, and `make signoff` as one schedule of both revisions
with a timeline of its steps, whose base half has run once
(`runs/2026-12-23-signoff-base.rst`).

Open:

- The partition's slack, slew and clock slew (`rdu_part:slack`,
  `rdu_part:electrical`, `rdu_part:clocks`). The setup misses run through
  delay cells that hold repair put, against the register files' new hold
  margin, on logic that the short paths share; the hold misses are the
  notice and fill inputs' skid registers, whose clocks sit after the
  port's reference at FF and before it at SS; the slew misses are four
  select nets whose estimate had kept them 10% under the limit. The repair
  stage on the routed database is the intended fix for all three classes,
  and it needs the machine to itself (a full second route of 33 GB).
- The partition's utilization in the layout check (49.46% of the core in
  the synthesized netlist, band 48.6 to 49.0%) since the four pin-access
  families were barred.
- The top's setup at partition 2's fill inputs (`tulcea_rdu:slack`) and
  its levels check, which reads the partition's OPEN run.
- Clock skew at the top's port registers (55.5 ps) and across the levels
  (up to 67.5 ps, data, top to `u_part0`), against 30 ps (`clock_skew_top`,
  `clock_skew_levels`). The trunk trim balances the trunks at SS on the
  partition's view; the skews at TT have not yet been traced to a cause
  on these databases.
- Flat timing (`flat_timing`): setup at SS -57.4 ps on the scan hop
  from `u_part1` to `u_part2`, where a BUFx2 inside the partition drives
  83.7 fF of top wire at 555.6 ps of slew, which neither level's own run
  sees; hold at SS and FF up to -27.1 ps (`scan_in[7]` into `u_part0`'s
  ring node, the link inputs). Every R9 hop and credit lane meets.
- `make signoff` from a clean checkout with both revisions, which has
  not been run as one command; `make signoff-base` ran once on a
  checkout that held the partition's routed database.
- The final revision's implementation from global route on, its top, its
  sign-off runs and the hand-off views. Its sign-off configurations, with a
  `[frozen]` table that keeps the base's pins, pin order and outline, are
  in `eco/patches/06-signoff-frozen.patch` and have not been run.

Known weaknesses. Barring the four complex cell families adds 5.3% of
cells and 1.3% of cell area to the partition. A pass of the partition's
detailed router holds up to 33 GB. Every pass-through port of the top
carries the clock latency of both levels (about 800 ps at SS) with its 5%
derates, so its window is narrow. Seven mutants survived every draw up to
the freeze (`tests/formal/mutants.rst`): the bench now kills survivor 26
by the ready rule of the interface specification, section 4.6; survivors
19, 94 and 95 (writeback table) and 23 (hop compare of partition 3) are
proved equivalent by `make formal-mutants`, whose proofs assume the
tracker's result lanes as the specification states them; survivors 4 and
102 (the ring node's request fields) are argued equivalent and not
proved. In the partition's own draw, survivors 18 and 29 (writeback
table) and 103 (data buffer read enable) are proved equivalent in the same
way, and survivor 8 (the partition's ring reset taking effect one edge
late) is argued equivalent and not proved. The test that kills the final revision's survivor 4 reaches every
data line only through the free list's present order, which the interface
specification leaves open. The final revision adds almost no cells at
synthesis (68,288 against 68,319 with buffers and ties aside), not the 8%
that the statement of work estimates, so its partition lands near 50%
rather than 53% in the frozen outline. The reference model stops the
simulation, rather than reporting, on a data beat for an ID with nothing
due; the final revision's copy has the fix. The hold touch-up
(`flow/common/hold_touchup.tcl`) asks the timer for endpoints within its
margin in seconds where the timer reads picoseconds, so it finds only the
endpoints that miss hold outright and not those within 8 ps of it, as its
log line says; it is left so until the partition is placed again, since
the fix changes the inputs of every routed stage.

## Repository

| Path | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rtl/macros/` holds the register-file models |
| `tb/`, `model/rdu_ref_pkg.sv` | Top-level testbench and its reference model |
| `model/*.m` | Murphi models of the messages and of the decision pipeline |
| `flow/` | Constraints by mode, synthesis settings and the Tcl stages of both levels |
| `scripts/` | Floorplan check, scan shift simulation, four-state reset check, layout target checks, flat timing, partition cells by unit |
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

On a clean clone of commit `2d0f938`, `HOME=$(mktemp -d) .ci/run` passed
in 16.2 minutes at these core counts on an idle machine (2026-12-23); on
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
| `make part-final`, `make top-final` | Fill, the final database and the GDS of a level |
| `make part-views` | The partition's LEF and one Liberty view per corner, from its final database |
| `make formal` | Partition inputs into clock-gate enables, and equivalence of the changed units against `8f1e5cd` with planted faults (outside CI, about an hour) |
| `make formal-mutants` | Proofs that survivors 19, 94, 95 and 23 of the top's draw and 18, 29 and 103 of the partition's change no port, with faults that the same miters must reject (outside CI, 22 minutes) |
| `make bench-cases` | Planted RTL faults (`tests/cases/bench_*.sed`) that the bench must catch (outside CI, about 6 minutes) |
| `make scan-shift`, `make xcheck` | Scan shift simulation and four-state reset check of both levels |
| `make check-layout`, `make flat-timing` | Layout target checks of both final databases; flat timing across the hierarchy on the whole runs' netlists and parasitics |
| `make build/flow/LEVEL/reports/final_gds.png` | Picture of a level's GDS with its wiring (KLayout) |
| `make signoff` | Both revisions from the checkout to GDS, the whole sign-off run of each level, the own checks and the hand-off views, in steps run side by side at pinned thread counts, with each step's result and times in `build/signoff/timeline.txt` (hours) |
| `make signoff-base`, `make signoff-final` | The same for one revision; the final revision's half also makes the base's flow, whose databases it reads |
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
