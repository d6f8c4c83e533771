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

![Top level after detailed placement: shared region with its eight SRAMs at the west, the four partitions east of it](runs/images/tulcea_rdu_placed.png)

## Status

The RTL is frozen at commit `912bdf0`, and with it the outlines: the
partition at 134.46 x 201.69 um (a die of 27,119 um2) and the top at
628.992 x 214.65 um (135,013 um2), with every pin of both levels written
once to `flow/*/pins.tcl`. **The design is not signed off.** The latest
whole sign-off runs are those of the RTL before the freeze (`8f1e5cd`):
the partition at commit `66d0d38` (record `runs/2026-12-21-part-signoff.rst`)
and the top, as top C, at commit `73dea0c` (record
`runs/2026-12-21-top-grid.rst`), both **SIGNOFF FAIL**, with every miss in
`signoff/pending`.

On the frozen RTL the partition has been rebuilt from synthesis through
global route (0 overflow, SS setup +0.1 ps, FF hold -7.1 ps at global
route, commit `106a86e`). Its detailed router converges too slowly to end
within a session: 31,096, 5,321 and 4,126 markers after its first three
passes, about 50 minutes each on 12 threads, so no routed database of the
frozen partition exists yet (records `runs/2026-12-21-freeze-route.rst`
and `runs/2026-12-22-part-route.rst`). Two causes were found in the
markers: four complex cell families (AO221, OA222, AO222, AO32) with poor
pin access, and signal wires on M3 between the stacked vias of the power
straps. A trial that bars the four families and keeps M3 free under the
straps left 27,573 markers after its first pass against 31,096, in 30
minutes against 40; its M2 end-of-line keep-outs stay the largest class
(7,980), and the trial is kept as a patch beside its record, not yet in
the flow. The top has been built and routed on the
frozen outline, with 0 router markers, on views of the partition's
global-route database, so its timing figures are estimates. Neither level
of the frozen RTL has had a whole sign-off run. Figures through an SRAM
rest on its typical-only timing view, and figures at the top rest on the
partition's abstract, so both are estimates.

![Top on the frozen outline, routed, drawn by OpenROAD: shared region with its eight SRAMs at the west, the four partitions east of it](runs/images/tulcea_rdu_frozen_routed.png)

The table gives each target against the latest run that measured it.

| Target (specification's limit) | Measured | Run |
|---|---|---|
| Sustained link throughput at least 63.9 GB/s | 64.0 GB/s, 25% packed completions | bench, `+test=workload`, frozen RTL (`runs/2026-12-21-bench-freeze.rst`) |
| First-beat latency at most 13 cycles | 13 (partition 3, one flit queued ahead); 12 on an idle link | bench, `+test=latency`, frozen RTL |
| Partition cells, limit 105,000 at synthesis (1.5 x 70,000) | 64,869 buffers and ties aside (73,441 with them and the SRAMs): passes | `signoff run --only size` on the frozen RTL's netlist |
| Die areas: partition 27,000 to 27,120 um2, top 133,000 to 135,020 um2 | 27,119 and 135,013 um2 (frozen outlines) | `flow/common/frozen.tcl`; floorplan check |
| Partition utilization 49%, 2:3 outline, channels at most 12 um | 49.7% after placement, 134.46 x 201.69 um; floorplan check passes | frozen RTL, `make part-place`, `make ci-flow` |
| Partition detailed route | **5,321** markers after two passes and **4,126** after three (31,096 after the first, 40 min on 12 threads, 54 min the third); stopped, the router does not end within a session | frozen RTL, `make part-route` at `106a86e` (`runs/2026-12-22-part-route.rst`) |
| Partition SS setup / FF hold | **+0.1 ps** / **-7.1 ps** at global route (est., 11 endpoints at the notice and fill skid registers); **-21.1 ps** / **-0.5 ps** in the whole run of `8f1e5cd` | frozen RTL global route at `106a86e`; partition whole run |
| Partition slew at most 0.32 ns | none over at global route (est., repaired to 10% below the limit); **92** pins over in the whole run of `8f1e5cd` | frozen RTL global route at `106a86e`; partition whole run |
| Partition IR drop at most 1% | **1.47%** VDD, **1.50%** VSS (whole run of `8f1e5cd`); the frozen RTL's grid adds M5 straps over the register files, not yet measured | partition whole run |
| Top SS setup / FF hold | **-14.5 ps** (42 endpoints, partitions' pass-through inputs) / **-4.4 ps** (17, link inputs) on the frozen outline (est.); **-31.7 ps** / **-2.6 ps** for top C | `signoff run --only slack` on the frozen top; top C whole run |
| Top IR drop at most 2% (bumps on M9) | 1.88% VDD, 1.75% VSS | top C whole run |
| Top detailed route and DRC | 0 router markers on the frozen outline; top C's DRC had 128 markers in 9 rule items, all but 10 the partition's router markers | frozen top; top C whole run |
| Flat timing, both modes, SS and FF | func: setup **-86.9 ps** at SS, hold **-31.3 ps** at FF; shift: hold **-28.5 ps** at FF; every R9 hop and credit lane meets | `make flat-timing` on the partition and top C |
| Clock skew at port registers and across levels, at most 30 ps (TT) | top **142.1 ps**; top to `u_part0` **60.6 ps**; between partitions up to **55.2 ps** (scan); on the frozen top the extracted trunks spread over **46 ps** at SS | `make check-layout` on top C; trunk probe on the frozen top |
| Clock slew at most 60 ps (TT), SLVT at most 25% | 41.4 ps partition, 41.5 ps top; SLVT 8.1% and 5.2% | `make check-layout` on the partition and top C |
| Coverage of lines and branches at least 90% | lines 99.67%, branches 99.65%; mutants 90.0% caught (control logic 85.0%), survivors 4, 19, 23, 94, 95 and 102 | `make mutants` in `.ci/run` on a clean clone of `162baae` (frozen RTL) |
| Scan chains shift clean, fail on planted faults | 8 of 8 chains, 4 of 4 faults, on the partition reordered along its tree | `make scan-shift-part` on the reordered tree stage (`runs/2026-12-21-scan-reorder.rst`) |
| Final revision (patched copy): bench, throughput, latency, coverage, mutants | bench 16 of 16 at each level; partial workload 64.0 GB/s, first beat 13 cycles; lines 99.69%, branches 99.67%; mutants 90.0% caught (control 85.0%), survivors those of the base; mutant 4 (inverted quarter mark of the data buffer) killed by the partial run's late-quarter test (`runs/2026-12-22-eco-mutant-4.rst`) | `make eco-mutants ECO_JOBS=2` and `make eco-bench BENCH_JOBS=2` on `5819eaf` |
| Final revision in the base's outlines and pins | partition floorplan and grid read from the base's grid database and equal to it (1,714 pins, 8 macros, 1,446 rows, 77,003 supply shapes); 65,151 cells buffers and ties aside (base 64,869), 48.97% with scan flip-flops; top not built | `make eco-part-compare` on `538de38` (`runs/2026-12-22-final-floorplan.rst`) |
| No unknown control output after reset | none at either level | `make xcheck` (synthesized netlists) |

Closed: the specification with the freeze and the frozen outlines, the
review table with a test or run for every row, the protocol models, the
RTL of both levels, the testbench and reference model with the ready rule
of `fill_ready` and `wbn_ready` checked every cycle, the constraints of
both modes with the top's share kept out of the partition's pass-through
budgets, the frozen floorplans and pins with a check that fails on any
change, scan chains reordered along the clock tree (hold cells down from
7,480 to 2,387), the partition's global route without overflow, the top
routed on the frozen outline, the final revision's RTL, reference model
and bench as patches in `eco/` with its mutants at the base's bar, its
flow targets (`make eco-flow`) with each level's floorplan read from the
base's database and compared with it exactly, the hand-off target (`make
handoff`) with the integration notes, and `make signoff` as one schedule
of both revisions with a timeline of its steps.

Open:

- The partition's detailed route on the frozen RTL, which does not end
  within a session, and then its whole sign-off run, its views, the top
  rebuilt on them, both whole runs, flat timing and the layout checks.
  The trial of the two remedies for the router's markers is in section 5
  of `runs/2026-12-22-part-route.rst`.
- The partition's write-data setup into the data buffer: the setup repair
  after the last incremental route of global route holds it (+0.1 ps at
  global route on `106a86e`); the routed figure is not yet known. The read
  row's select tree (four BUFx3 stages at 140 ps of slew) stays the slowest
  part of those paths.
- Hold at the partition's notice and fill inputs (-7.1 ps at FF at global
  route, 11 endpoints): the skid registers there are clocked 31 ps after
  the port's reference at FF and 32 ps before it at SS, so their setup
  can't take the smallest delay cell.
- The `make handoff` views have been written once, on a mixed test set
  (the old-RTL partition and the top on estimated views); neither level's
  final databases of the frozen RTL exist yet.
- The top's clock trunks: balanced on global-route estimates, they run 52
  to 89 ps faster once routed, each by its own amount. The trunk trim on
  the routed, extracted design is written (`flow/tulcea_rdu/eco_clock.tcl`),
  and the repair stage's global route is now incremental: nets that it
  leaves alone keep their guides and wires. `GRT-0703` came from the setup
  repair's buffer removal inside the incremental session, which the stage
  no longer uses. Its detailed route, tried on the top with 181 nets to
  route again, still routed every net again (167,300 markers at 30% of its
  first pass, record `runs/2026-12-22-part-route.rst`), so the final
  database of both levels is still the detailed route's
  (`TOP_ROUTED_STAGE` in `flow/flow.mk`).
- The partition's IR drop on the new grid, its slew after routing, and
  `make signoff` end to end, which has not been run as one command.
- The final revision's implementation from placement on, its top, its
  sign-off runs and the hand-off views. Its partition has been synthesized
  and floorplanned in the base's floorplan and grid, which it matches
  exactly. Its sign-off configurations, with a `[frozen]` table that keeps
  the base's pins, pin order and outline, are in
  `eco/patches/06-signoff-frozen.patch` and have not been run.

Known weaknesses. The partition's first detailed-route pass leaves about
0.38 markers a net, mostly M2 end-of-line keep-outs spread over the whole
core, against 0.14 on the flow's stock gcd at lower density; one site of
padding did not change that. A pass takes 37 to 64 minutes on 12 threads
and 28 to 32 GB. Every pass-through port of the top carries the clock
latency of both levels (about 800 ps at SS) with its 5% derates, so its
window is narrow. Seven mutants survived every draw up to the freeze
(`tests/formal/mutants.rst`): the bench now kills survivor 26 by the ready
rule of the interface specification, section 4.6; survivors 19, 94 and 95
(writeback table) and 23 (hop compare of partition 3) are proved
equivalent by `make formal-mutants`, whose proofs assume the tracker's
result lanes as the specification states them; survivors 4 and 102 (the
ring node's request fields) are argued equivalent and not proved. The
test that kills the final revision's survivor 4 reaches every data line
only through the free list's present order, which the interface
specification leaves open. The
final revision adds 0.43% of the partition's cells at synthesis, not the
8% that the statement of work estimates, so its partition lands near 49%
rather than 53% in the frozen outline. The reference model stops the simulation, rather than
reporting, on a data beat for an ID with nothing due; the final
revision's copy has the fix. CI takes about 39 minutes, not the 20 aimed
at, because the partition's global placement takes 28.5 of them and keeps
only 1.3 of its 8 threads busy on average.

### RTL freeze

The RTL is frozen at commit `912bdf0`. It is the RTL of the earlier runs
with the partition's inputs reworked: no input of `rdu_part` reaches a
clock-gate enable (the core output FIFO and the hop register hold through
multiplexers), and the tracker's fill and notice inputs reach their
registers through a late select. The port behaviour of each changed unit
is proved equal to that of `8f1e5cd` (`tests/formal/`). From this commit
on, every RTL change needs a reason from a report, a review row or a
failing test, written in its commit message, and an equivalence proof or
the bench must show what it changed. The outlines, core boxes and pins
are fixed numbers and files (`flow/common/frozen.tcl`,
`flow/rdu_part/pins.tcl`, `flow/tulcea_rdu/pins.tcl`, written by
`scripts/write_pins.tcl` from the frozen floorplans), and the floorplan
check fails on any other (`make check-floorplan-faults` plants them).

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

On a clean clone of commit `9879662`, `HOME=$(mktemp -d) .ci/run` passed
in 39 minutes at these core counts (2026-12-21), while other runs held the
load average between 8 and 19. The partition's path set that time:
synthesis 5.5 minutes, floorplan, grid and scan swap 2, global placement
28.5 and its early run 3. The other steps had ended after 15 minutes.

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
| `make formal-mutants` | Proofs that survivors 19, 94, 95 and 23 change no port, with faults that the same miters must reject (outside CI, about 10 minutes) |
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
