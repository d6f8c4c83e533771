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

Both levels are built from the checkout to GDS, and each had a whole
sign-off run on 2026-12-21 (records `runs/2026-12-21-part-signoff.rst`
and `runs/2026-12-21-top-signoff.rst`). The partition's run ended in
**SIGNOFF FAIL**. The top's run had reported every check but DRC, and
failed in slack, IR drop, crossings and gate-level simulation, when
these figures were taken; its DRC, over 278 windows, had done 105. So
**the design is not signed off**. The partition is routed with 5,387
router markers left after two passes. The top that had the whole run is
the routed top of the previous rebuild, balanced to the partition's
tree-stage views and read through the routed partition's views; a top
rebuilt on those views (0 router markers) was taken to GDS but not yet
judged by sign-off. The RTL is unchanged since commit `8f1e5cd`
(`WB_DEPTH` 8). The partition's routing, fill, GDS and views and top A
were built by the flow at commit `66d0d38`; top B's database is that of
commit `40807d1`, streamed again at `66d0d38`; the whole runs used the
configurations of commit `66d0d38`. Figures through an SRAM rest on its typical-only
timing view, and figures at the top rest on the partition's abstract, so
both are estimates.

![Routed partition, M1 to M6, drawn from its GDS](runs/images/rdu_part_routed.png)

| Target (specification's limit) | Measured | Run |
|---|---|---|
| Sustained link throughput at least 63.9 GB/s | 64.0 GB/s, 25% packed completions | bench, `+test=workload` (2026-12-20) |
| First-beat latency at most 13 cycles | 13 (partition 3, one flit queued ahead); 12 on an idle link | bench, `+test=latency` (2026-12-20) |
| Partition cells, limit 63,000 at synthesis (1.5 x 42,000) | **63,274** buffers and ties aside (71,359 with them): missed | partition whole run |
| Partition utilization 49%, 2:3 outline, channels at most 12 um | 48.97% of the core, 133.38 x 200.07 um, widest channel 8.65 um | `make check-layout`, partition final |
| Partition detailed route | **5,387** markers after two passes (2,232 M2 end-of-line keep-outs); 202 shorts in LVS | `part-route`, partition whole run |
| Partition SS setup / FF hold | **-21.1 ps** (46 endpoints, register-file write data) / **-0.5 ps** (1) | partition whole run |
| Partition slew at most 0.32 ns | **92** pins over at SS, worst 0.396 ns | partition whole run |
| Partition IR drop at most 1% | **1.47%** VDD, **1.50%** VSS | partition whole run |
| Top SS setup / hold at SS, TT, FF | **-92.8 ps** (fill, notice, core ready into the partitions) / **-62.4, -56.2, -57.3 ps** (credit lanes); output hold -31.0 ps at FF (core data) | top whole run (top B) |
| Top IR drop at most 2% (bumps on M9) | **9.13%** VDD, **9.25%** VSS | top whole run |
| Top detailed route | 0 markers (top B, and top A rebuilt on the routed views) | `top-route` |
| Flat timing, func mode, SS and FF | setup **-85.1 ps** at SS (`fill0_valid`), hold **-51.7 ps** at SS and **-36.4 ps** at FF (link inputs); every R9 hop meets, the least +2.9 ps of FF hold on the credit lane from partition 0 to the decoder | `make flat-timing FLAT_MODES=func` on the whole runs' outputs |
| Clock skew at port registers and across levels, at most 30 ps (TT) | partition 11.2 ps; top **175.1 ps**, top to `u_part0` **111.6 ps** (data), between partitions 20.6 to 22.0 ps (data), **36.6 to 37.9 ps** (scan) | `make check-layout`, final databases |
| Clock slew at most 60 ps (TT), SLVT at most 25% | 41.4 ps partition, 41.5 ps top; SLVT 8.1% and 6.0% | `make check-layout` |
| Coverage of lines and branches at least 90% | passes (whole runs) | both whole runs |
| Scan chains shift clean, fail on planted faults | 8 of 8 chains each level; 4 of 4 faults | `make scan-shift` (2026-12-21, final databases: partition and top B) |
| No unknown control output after reset | none at either level | `make xcheck` (2026-12-21, synthesized netlists) |

Each miss of the whole runs and of the project's own checks stands in
`signoff/pending` with its figure. Passing checks of the partition's
whole run: lock, design, bench, coverage, mutants, placement, grid,
equivalence, RTL against the netlist, power, parasitics, corners,
clocks, sdc, constrained, exceptions and macros. Of the top's: lock,
size, design, bench, coverage, mutants, structure, equivalence, RTL,
placement, grid, routing, LVS, power, parasitics, corners, clocks,
electrical, sdc, constrained, exceptions and macros. Failing, besides
those in the table: structure and crossings at the partition and
crossings at the top, which the configurations did not list (the
partition's pass with the entries added since, by `--only`), and
gate-level simulation at both levels, for the bench's reset at time
zero and its check at the run's first edge (both fixed in the bench; the
RTL bench passes 15 of 15, the partition's gate-level simulation then
passed 22 of 22 by `--only`, and the top's has not been run again).

Closed: the specification, the review table, the protocol models, the
RTL of both levels, the testbench and reference model, the constraints of
both modes, placement, scan stitching with its shift simulation, the
four-state reset check, the clock trees, routing to GDS at both levels,
the partition's views from its routed database, and the partition's
first whole sign-off run. Open: the end of the top's whole run (DRC); the partition's detailed route (pin
access on M2), its slew and its register-file paths; the top on the
routed views (top A) through sign-off; the pass-through port budgets
across the levels; IR drop at both levels; the gate-level bench reset;
flat timing at FF and in shift mode; `make signoff` end to end.

Known weaknesses. The partition is three times its estimated size, and
its router leaves thousands of end-of-line faults on M2 at the cells'
pins after two passes (a pass takes about an hour). Every pass-through
port of the top (core, fill and notice ports) carries the clock latency
of both levels with its 5% derates and no common path: the top's
registers are clocked about 900 ps after the clock port, and this costs
about 75 ps on each such path; the core ready input also ends at the
spill clock gates' enables in the partition, which are clocked about
190 ps before the registers, so it has the least room, and taking
`core_ready` out of the clock-gate enables is the RTL change that the
runs call for. The partition's tree-stage views gave an insertion delay
101 ps longer than its routed database. The trunk trim at global route
leaves routes that miss moved pins until repair (`EST-0026`). Seven
mutants of the latest draw survive. Six are of kinds that were shown
equivalent by scratch formal runs that are not kept, or argued but not
proved. The seventh drops `fill_ready` for a cycle after each read fill,
which the bench cannot see until the interface specification states a
fill rate (runs/2026-12-21-tracker-inputs.rst). CI takes about an hour, not
the 20 minutes aimed at, because the partition's synthesis and global
placement at 71,000 cells take most of it.

### RTL freeze candidate

The RTL at commit `8f1e5cd` is proposed for freeze. On this netlist the
placed partition holds 10,658.2 um2 of standard cells, 127.0 um2 of taps
and 2,059.9 um2 of SRAM macros. Its outline of 133.38 x 200.07 um (core
131.22 x 196.83 um, 2:3) gives 49.0% on the synthesized area with scan
flip-flops and 49.7% as placed. Four copies and the shared region give a
top outline of 623.38 x 213.03 um, a die of 0.133 mm2. After freeze,
every RTL change needs a reason from a report, a review or a failing
test, written in its commit.

## Repository

| Path | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rtl/macros/` holds the register-file models |
| `tb/`, `model/rdu_ref_pkg.sv` | Top-level testbench and its reference model |
| `model/*.m` | Murphi models of the messages and of the decision pipeline |
| `flow/` | Constraints by mode, synthesis settings and the Tcl stages of both levels |
| `scripts/` | Floorplan check, scan shift simulation, four-state reset check, layout target checks, flat timing |
| `signoff/` | Sign-off configurations, locked limits and the pending list |
| `designs/` | Design descriptions read by `signoff` |
| `doc/` | Specification, interface, review table, protocol models, integration notes |
| `runs/` | Run table, run records, layout pictures and report excerpts |

## Tools

The project needs OpenROAD, OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys
with `read_slang`, Verilator, Icarus Verilog, the ASAP7 platform of
OpenROAD-flow-scripts, rumur (Debian package, for `make model` only) and
the machine's `signoff` command, which is the project's sign-off. Only a
`signoff run` that ends in SIGNOFF PASS signs a level off.

## Commands

The test command, which CI runs, is:

    make ci

It runs `signoff run --only lock,design,bench` on both levels, mutants and
coverage on the top, `signoff run --early` on both levels, the partition's
flow through global placement, and the floorplan check on the result.

| Command | What it does |
|---|---|
| `make lint` | Verilator lint of the whole RTL |
| `make formal-tracker` | Equivalence proof of the tracker against its previous revision (outside CI, hours for the bounded check) |
| `make bench` | Lock, design and bench checks of both levels |
| `make model` | Both Murphi models (outside CI, about 5 minutes) |
| `make part-place`, `make top-place` | Synthesis through detailed placement of a level |
| `make part-route`, `make top-route` | Scan stitching, clock tree, global and detailed routing of a level (detailed routing at `DETAIL_ROUTE_THREADS`, 12) |
| `make part-final`, `make top-final` | Fill, the final database and the GDS of a level |
| `make part-views` | The partition's LEF and one Liberty view per corner, from its final database |
| `make scan-shift`, `make xcheck` | Scan shift simulation and four-state reset check of both levels |
| `make check-layout`, `make flat-timing` | Layout target checks of both final databases; flat timing across the hierarchy on the whole runs' netlists and parasitics |
| `make build/flow/LEVEL/reports/final_gds.png` | Picture of a level's GDS with its wiring (KLayout) |
| `make signoff` | Both levels to GDS, the whole sign-off run of each and the project's own checks (hours) |
| `make ci` | The CI run |

The build folder `build/` may be a link to a cache folder; every stage
reruns when the content of one of its inputs changes.
