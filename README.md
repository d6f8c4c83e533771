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

![Top on the frozen outline, routed, drawn by OpenROAD: shared region with its eight SRAMs at the west, the four partitions east of it](runs/images/tulcea_rdu_frozen_routed.png)

## Status

The RTL is frozen at commit `912bdf0`, and with it the outlines: the
partition at 134.46 x 201.69 um (a die of 27,119 um2) and the top at
628.992 x 214.65 um (135,013 um2), with every pin of both levels written
once to `flow/*/pins.tcl`. **The design is not signed off.**

The frozen partition has been routed to the router's own end with no
marker, for the first time (commit `a290b85`, record
`runs/2026-12-22-part-routed.rst`): the flow now bars the AO221, OA222,
AO222 and AO32 cells for their pin access and keeps M3 free under the
power straps, and the router's passes went 27,178, 3,492, 1,944 and 62
markers, ending after nine passes in 1 hour 50 minutes on 12 threads.
Its whole sign-off run (at `2fc2827`, run again with `--record`) is
**SIGNOFF OPEN** with 24 checks passed and four items open, each in
`signoff/pending`: setup at SS (-19.75 ps) and hold at FF (-7.74 ps) into
the register files' write data, slew 1 ps over its limit on 2 pins, clock
slew at TT on 4 clock pins, and the mutant draw (83.3% against 85%).
Routing, DRC (on the deck's sample of windows), LVS and IR drop (0.39%
VDD, 0.41% VSS) pass. The repair stage that is meant to close the timing
and slew misses on the routed database works on the top, but on the
partition its route met 2,439 markers in its first pass and was stopped. Since those runs, the
register files' clock feed has been changed (clock slew 53.4 ps and FF
hold -3.8 ps at global route, estimates); it has not been through a
routed database or a whole run yet. The bench now kills three more of the
partition draw's survivors, and the partition's mutant check alone
catches 27 of 30 (90.0%, control logic 95.0%), so that item is closed
(`runs/2026-12-22-part-mutants.rst`); the whole run has not been repeated.

The top has been rebuilt on the routed partition's views and routed, repair
stage included, with 0 markers. A sign-off run without DRC and the RTL
checks (bench, coverage, mutants, gate simulation, RTL equivalence) is
**SIGNOFF FAIL** only on its goals, which need the bench, with setup at SS
(-18.0 ps, partition 3's fill inputs), hold at FF (-1.1 ps, link inputs)
and the levels check (the partition's run is OPEN) open, and routing, LVS, clocks, electrical and IR drop (1.74% VDD,
1.66% VSS; 2.15% with the partition's) passing. Flat timing, the layout
checks, scan shift and the top's DRC have not been run on these
databases. Figures through an SRAM rest on its typical-only timing view,
and figures at the top rest on the partition's abstract, so both are
estimates. All figures of this section come from the runs of 2026-12-22
recorded in `runs/2026-12-22-part-routed.rst`.

The table gives each target against the latest run that measured it.

| Target (specification's limit) | Measured | Run |
|---|---|---|
| Sustained link throughput at least 63.9 GB/s | 64.0 GB/s, 25% packed completions | bench, `+test=workload`, frozen RTL (`runs/2026-12-21-bench-freeze.rst`) |
| First-beat latency at most 13 cycles | 13 (partition 3, one flit queued ahead); 12 on an idle link | bench, `+test=latency`, frozen RTL |
| Partition cells, limit 105,000 at synthesis (1.5 x 70,000) | 68,319 buffers and ties aside (76,373 with them and the SRAMs), with the four pin-access families barred: passes | `signoff run --only size` on the frozen RTL's netlist, 2026-12-22 |
| Die areas: partition 27,000 to 27,120 um2, top 133,000 to 135,020 um2 | 27,119 and 135,013 um2 (frozen outlines) | `flow/common/frozen.tcl`; floorplan check |
| Partition utilization 49%, 2:3 outline, channels at most 12 um | 50.3% after placement with the four families barred (49.7% before), 134.46 x 201.69 um; floorplan check passes | frozen RTL, `make part-place` at `a290b85`; `make ci-flow` |
| Partition detailed route | **0** markers, the router ending by itself after nine passes (27,178, 3,492, 1,944 and 62 after the first four), 1 h 50 min on 12 threads; sign-off's routing check passes | frozen RTL, `make part-route` at `a290b85` (`runs/2026-12-22-part-routed.rst`) |
| Partition SS setup / FF hold | **-19.75 ps** (49 endpoints, register-file write data, TNS -424.2 ps) / **-7.74 ps** (43 endpoints, register-file write data), both modes | partition whole run at `2fc2827` on the routed frozen partition |
| Partition slew at most 0.32 ns | **2** pins over at SS (0.321 ns, `u_part_in`); clock slew at most 60 ps at TT: **77.9 ps** on 4 clock pins (`u_core_out/beat_second`) | partition whole run at `2fc2827` |
| Partition IR drop at most 1% | 0.39% VDD, 0.41% VSS (static, on the grid with M5 straps over the register files): passes | partition whole run at `2fc2827` |
| Top SS setup / FF hold | **-18.0 ps** (6 endpoints, `fill3_line[11]` into `u_part3`, TNS -106.6 ps) / **-1.1 ps** (5 link inputs, `link_flit[359]`), both modes, on the routed partition's views; +14.5 ps of setup before the repair stage's trunk trim | top sign-off run without DRC at `2fc2827` |
| Top IR drop at most 2% (bumps on M9) | 1.74% VDD, 1.66% VSS; with the partition's 0.41%, 2.15% against 3% | top sign-off run without DRC at `2fc2827` |
| Top detailed route and DRC | 0 router markers, repair stage included; LVS passes; DRC not run on this top (top C's had 128 markers in 9 rule items) | top at `2fc2827`; top C whole run |
| Flat timing, both modes, SS and FF | func: setup **-86.9 ps** at SS, hold **-31.3 ps** at FF; shift: hold **-28.5 ps** at FF; every R9 hop and credit lane meets | `make flat-timing` on the partition and top C |
| Clock skew at port registers and across levels, at most 30 ps (TT) | top **142.1 ps**; top to `u_part0` **60.6 ps**; between partitions up to **55.2 ps** (scan); the repair stage's trunk trim brought the top's trunks to the four partitions within 18 ps of each other at SS (est., on global-route views) | `make check-layout` on top C; top repair stage on global-route views |
| Clock slew at most 60 ps (TT), SLVT at most 25% | partition **77.9 ps** on 4 of 13,104 clock pins (`u_core_out/beat_second`); top passes; SLVT 8.1% and 5.2% | partition whole run and top run without DRC at `2fc2827`; SLVT from `make check-layout` on top C |
| Coverage of lines and branches at least 90%; mutants at least 85% | lines 99.67%, branches 99.65%; top's mutants 93.3% caught (28 of 30, control logic 85.0%); partition's draw 90.0% (27 of 30, control logic 95.0%), survivors 18 and 29 proved equivalent under the notice rule, 103 proved equivalent and 8 argued | `make mutants MUTANT_JOBS=3` at `624878d`; `signoff run signoff/rdu_part.toml --only mutants` at `152b855` (`runs/2026-12-22-part-mutants.rst`) |
| Scan chains shift clean, fail on planted faults | 8 of 8 chains, 4 of 4 faults, on the partition reordered along its tree | `make scan-shift-part` on the reordered tree stage (`runs/2026-12-21-scan-reorder.rst`) |
| Final revision (patched copy): bench, throughput, latency, coverage, mutants | bench 16 of 16 at each level; partial workload 64.0 GB/s, first beat 13 cycles; lines 99.69%, branches 99.67%; mutants 90.0% caught (control 85.0%), survivors those of the base; mutant 4 (inverted quarter mark of the data buffer) killed by the partial run's late-quarter test (`runs/2026-12-22-eco-mutant-4.rst`) | `make eco-mutants ECO_JOBS=2` and `make eco-bench BENCH_JOBS=2` on `5819eaf` |
| Final revision in the base's outlines and pins | partition floorplan and grid read from the base's grid database and equal to it (1,714 pins, 8 macros, 1,446 rows, 77,003 supply shapes); 68,288 cells buffers and ties aside (base 68,319) with the present cell list; top not built | `make eco-part-compare` on `538de38` (`runs/2026-12-22-final-floorplan.rst`); `make eco-part-synth`, 2026-12-22 |
| No unknown control output after reset | none at either level | `make xcheck` (synthesized netlists) |

Closed: the specification with the freeze and the frozen outlines, the
review table with a test or run for every row, the protocol models, the
RTL of both levels, the testbench and reference model with the ready rule
of `fill_ready` and `wbn_ready` checked every cycle, the constraints of
both modes with the top's share kept out of the partition's pass-through
budgets, the frozen floorplans and pins with a check that fails on any
change, scan chains reordered along the clock tree, the partition's
detailed route to its own end with no marker, its DRC on the deck's
sample, LVS and IR drop within its 1% share, the repair stage's detailed
route laying only the changed nets (record `runs/2026-12-22-eco-route.rst`),
the final revision's RTL, reference model and bench as patches in `eco/`
with its mutants at the base's bar, its flow targets (`make eco-flow`)
with each level's floorplan read from the base's database and compared
with it exactly, the hand-off target (`make handoff`) with the
integration notes, and `make signoff` as one schedule of both revisions
with a timeline of its steps.

Open:

- The partition's timing and slew misses (`rdu_part:slack`,
  `rdu_part:electrical`): the repair stage reached +5.4 ps of setup and
  left one hold endpoint on its estimate, but its route met 2,439 markers
  in its first pass for 347 changed nets (M1 and M2 spacing, M2 and M3
  shorts around the changed cells) and was stopped for time, so the
  partition's final database is still the detailed route's.
- Clock slew of 77.9 ps at TT on four clock pins of the partition
  (`rdu_part:clocks`): the register files' clock buffers hung on a tree
  net spanning 43 x 84 um. Their new feed (`85fd978`) gives 53.4 ps on the
  tree stage's estimate and has not been routed.
- Hold at the partition's notice and fill inputs: the skid registers there
  are clocked after the port's reference at FF and before it at SS, so the
  window is narrow (14 endpoints left by the touch-up at global route; not
  among the whole run's misses, which the write-data paths lead).
- The top's whole sign-off run with DRC, flat timing, the layout checks,
  scan shift and the four-state check on both final databases, and `make
  signoff` end to end, which has not been run as one command.
- The top's pass-through inputs and link inputs (`tulcea_rdu:slack`): the
  trunk trim balances the partitions' clocks but moves the top's mean
  arrival, against which the pass-through budgets count, later.
- The final revision's implementation from placement on, its top, its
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

On a clean clone of commit `2fc2827`, `HOME=$(mktemp -d) .ci/run` passed
in 19.9 minutes at these core counts (2026-12-22), at nice 15 beside the
partition's whole sign-off run and the top's flow; on `d2da3bc` it passed
in 20.6 minutes beside the partition's repair stage.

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
