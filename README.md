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

Both levels are built from the checkout to GDS, and each has a whole
sign-off run: the partition on 2026-12-21 at commit `66d0d38` (record
`runs/2026-12-21-part-signoff.rst`, **SIGNOFF FAIL**), and the top, as
top C, on 2026-12-21 at commit `73dea0c` (record
`runs/2026-12-21-top-grid.rst`, **SIGNOFF FAIL**: its IR drop passed
under a pending row, which is since removed, and every other miss is
listed in `signoff/pending`). So **the design is not signed off**. The
partition is routed with 5,387 router markers left after two passes.
Top C is top A (record `runs/2026-12-21-top-a-signoff.rst`, rebuilt on
the routed partition's views) with a new power grid; both were routed
with 0 markers. The physical results stand on the RTL of commit
`8f1e5cd`; the frozen RTL below changes the partition's inputs, and its
partition has been synthesized and placed, not yet routed.
Figures through an SRAM rest on its typical-only timing view, and figures at the top rest
on the partition's abstract, so both are estimates.

![Top C, M1 to M7, drawn from its GDS: shared region with its eight SRAMs at the west, the four partitions east of it](runs/images/tulcea_rdu_routed.png)

The table gives each target against the latest run that measured it.

| Target (specification's limit) | Measured | Run |
|---|---|---|
| Sustained link throughput at least 63.9 GB/s | 64.0 GB/s, 25% packed completions | bench, `+test=workload` (2026-12-20) |
| First-beat latency at most 13 cycles | 13 (partition 3, one flit queued ahead); 12 on an idle link | bench, `+test=latency` (2026-12-20) |
| Partition cells, limit 105,000 at synthesis (1.5 x 70,000) | 64,869 buffers and ties aside (73,441 with them and the SRAMs) | `signoff run --only size` on the frozen RTL's netlist (2026-12-21) |
| Partition utilization 49%, 2:3 outline, channels at most 12 um | 48.97% of the core, 133.38 x 200.07 um, widest channel 8.65 um | `make check-layout`, partition final |
| Partition detailed route | **5,387** markers after two passes (2,232 M2 end-of-line keep-outs); 202 shorts in LVS | `part-route`, partition whole run |
| Partition SS setup / FF hold | **-21.1 ps** (46 endpoints, register-file write data) / **-0.5 ps** (1) | partition whole run |
| Partition slew at most 0.32 ns | **92** pins over at SS, worst 0.396 ns | partition whole run |
| Partition IR drop at most 1% | **1.47%** VDD, **1.50%** VSS | partition whole run |
| Top SS setup / FF hold | **-31.7 ps** (8 endpoints, TNS -83.7 ps) / **-2.6 ps** (7 endpoints, TNS -4.1 ps), all at the partitions' fill and notice valid inputs from the top's ports | top C whole run |
| Top IR drop at most 2% (bumps on M9) | 1.88% VDD, 1.75% VSS: passes (10.15% and 9.96% on top A's grid) | top C whole run |
| Top detailed route and DRC | 0 router markers; DRC 128 markers in 9 rule items on 278 of 1,386 windows, all but 10 the partition's router markers seen through its GDS | top C whole run |
| Flat timing, both modes, SS and FF | func: setup **-86.9 ps** at SS (`fill0_valid`), hold **-11.7 ps** at SS and **-31.3 ps** at FF (`fill2_line[45]`); shift: hold **-10.0** and **-28.5 ps**. Every R9 hop and credit lane meets, the least +9.6 ps of FF hold from the decoder to partition 0 | `make flat-timing` on the whole runs of the partition and top C |
| Clock skew at port registers and across levels, at most 30 ps (TT) | partition 11.2 ps; top **142.1 ps**; top to `u_part0` **60.6 ps** (data); partitions 0 to 2 within 22.0 ps (data), 2 to 3 **39.3 ps**; **36.6 to 55.2 ps** between partitions (scan) | `make check-layout`, partition and top C |
| Clock slew at most 60 ps (TT), SLVT at most 25% | 41.4 ps partition, 41.5 ps top; SLVT 8.1% and 5.2% | `make check-layout` |
| Coverage of lines and branches at least 90% | lines 99.67%, branches 99.65% (`--only coverage` on the frozen RTL with the bench of record `runs/2026-12-21-bench-freeze.rst`); mutants 86.7% caught (control logic 85.0%) before that bench | coverage: `signoff run --only coverage`; mutants: `make mutants` in CI, commit `17975bd` (freeze candidate) |
| Scan chains shift clean, fail on planted faults | 8 of 8 chains each level; 4 of 4 faults | `make scan-shift` (2026-12-21, final databases: partition and top B) |
| No unknown control output after reset | none at either level | `make xcheck` (2026-12-21, synthesized netlists) |

Each miss of the whole runs and of the project's own checks stands in
`signoff/pending` with its figure. Passing checks of the partition's
whole run: lock, design, bench, coverage, mutants, placement, grid,
equivalence, RTL against the netlist, power, parasitics, corners,
clocks, sdc, constrained, exceptions and macros; its structure and
crossings passed by `--only` with the entries added since, and its
gate-level simulation passed 22 of 22 by `--only` with the bench fixed.
Passing checks of top C's whole run: lock, size, structure, design,
equivalence, placement, bench, grid, crossings, parasitics, electrical,
corners, RTL, power, macros, gate-level simulation (22 of 22), clocks,
constrained, exceptions, sdc, coverage, routing, IR drop, mutants, LVS
and goals.

Closed: the specification, the review table, the protocol models, the
RTL of both levels, the testbench and reference model, the constraints of
both modes, placement, scan stitching with its shift simulation, the
four-state reset check, the clock trees, routing to GDS at both levels,
the partition's views from its routed database, the whole sign-off run
of each level, the top's IR drop, and flat timing in both modes. Open:
the partition's detailed route (pin access on M2), its slew, its
register-file paths and its IR drop; the window at the partitions' valid
inputs from the top's ports, which the frozen RTL addresses; the
clock skew across the levels and the port inputs' setup and hold in
flat timing; the top's M6.W.5 markers at the east edge; the partition
rebuilt on the frozen RTL; `make signoff` end to end, which has not
been run as one command.

Known weaknesses. The partition is three times its estimated size, and
its router leaves thousands of end-of-line faults on M2 at the cells'
pins after two passes (a pass takes about an hour). Every pass-through
port of the top carries the clock latency of both levels with its 5%
derates and no common path, so its window is narrow. The global-route
estimate of the top's clock trunks was about 100 ps longer than their
extracted delay, so the partitions' registers are clocked earlier than
the top's after routing. The trunk trim at global route leaves routes
that miss moved pins until repair (`EST-0026`). Sign-off at the top reads
the partition through its Liberty views, and flat timing, which traces
the partitions' own registers, reads a larger setup miss (-86.9 ps)
at the same inputs, because its port delays count from the mean of every
register on the die. Seven mutants survived every draw up to the freeze
candidate (`tests/formal/mutants.rst`). The bench now kills survivor 26,
which drops `fill_ready` for a cycle after each read fill, by checking
the ready rule of the interface specification, section 4.6, in every
cycle. Survivors 19, 94 and 95 (writeback table) and 23 (hop compare of
partition 3) are proved equivalent by `make formal-mutants`; the table's
proofs assume the tracker's result lanes as the specification states
them, which is not itself proved. Survivors 4 and 102 (the ring node's
request fields) are argued equivalent under the one-request ring
protocol and not proved, so they stay survivors. CI
takes about 39 minutes, not the 20 aimed at, because the partition's
global placement at 73,000 cells takes 28.5 of them, and it kept only 1.3
of its 8 threads busy on average.

### RTL freeze

The RTL is frozen at commit `912bdf0`. It is the RTL of the
runs above with the partition's inputs reworked: no input of `rdu_part`
reaches a clock-gate enable (the core output FIFO and the hop register
hold through multiplexers), and the tracker's fill and notice inputs
reach their registers through a late select. The port behaviour of each
changed unit is proved equal to that of `8f1e5cd` (`tests/formal/`). On
this netlist, synthesized and placed on 2026-12-21 (73,441 cells with
buffers and ties, against 71,359), the placed partition holds 10,794.2
um2 of standard cells, 127.7 um2 of taps and 2,059.9 um2 of SRAM macros,
with +5.9 ps of setup slack at SS after detailed placement (record
`runs/2026-12-21-freeze-place.rst`). The outlines are frozen with the
RTL: the partition at 134.46 x 201.69 um (core 132.30 x 198.45 um, 2:3,
a die of 27,119 um2), which gives 48.85% on the synthesized area with scan
flip-flops and 49.4% as placed, and the top at 628.992 x 214.65 um (42.77
um of shared region, channels of 11.12 um, a die of 135,013 um2). The
partition's floorplan takes its outline from `flow/common/frozen.tcl`, and
sign-off holds both die areas to goals. Neither level has been routed on
this RTL. From this commit on, every RTL change needs a reason from a
report, a review row or a failing test, written in its commit message,
and an equivalence proof or the bench must show what it changed.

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
floorplan check on the result, and `signoff run --early` on both levels.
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
| `make signoff` | Both levels to GDS, the whole sign-off run of each and the project's own checks (hours) |
| `make eco-copy` | Copy of the committed checkout in `build/eco/src` with the final revision's patches applied |
| `make eco-bench`, `make eco-lint` | Lock, design and bench checks of both levels, and Verilator lint, in that copy |
| `make eco-mutants`, `make eco-ci` | Coverage and mutants of the top in that copy; the copy's bench, coverage and mutants as CI runs them |
| `make eco-faults` | The copy's planted faults of partial responses (`tests/cases/partial_*.patch`), each of which must fail the bench's partial run (outside CI) |
| `make eco-cells` | Generic Yosys cell count of the partition, base against final |
| `make ci` | The CI run |

The build folder `build/` may be a link to a cache folder; every stage
reruns when the content of one of its inputs changes.
