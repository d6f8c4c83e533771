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

Both levels are built from the checkout through global routing. The top,
on partition views written from the partition's clock-tree stage, is
routed in detail with no router marker and filled (its final database),
and the partition is not yet routed in detail. Neither level has a GDS or
a whole sign-off run (the top had a run of twelve of its check groups), so
**the design is not signed off**. The RTL is
unchanged since commit `8f1e5cd` (`WB_DEPTH` 8). Figures come from the
runs named in the last column (records in `runs/`): the bench, mutant and
first placement rows from 2026-12-20, the rest from the rebuild of
2026-12-21 at commit `40807d1` and the flow commits before it. Figures
through an SRAM rest on its typical-only timing view, and the top's
figures rest on early partition views, so both are estimates.

| Target (specification's limit) | Measured | Run |
|---|---|---|
| Sustained link throughput at least 63.9 GB/s | 64.0 GB/s, 25% packed completions, fill to response about 236 cycles | bench, `+test=workload` |
| Throughput, random and bursty IDs | 64.0 and 64.0 GB/s | bench, `+test=random`, `+test=bursty` |
| First-beat latency at most 13 cycles | 13 (partition 3, one flit queued ahead); 12 on an idle link, every core | bench, `+test=latency` |
| Partition cells, estimate 21,000 (limit 42,000, 1.5x at synthesis) | **71,359** at synthesis, 71,151 placed, `WB_DEPTH` 8: missed | `part-synth`, `part-place` |
| Top cells of its own, estimate 15,000 (limit 30,000) | 8,454 at synthesis | `top-synth` |
| Partition utilization 49%, 2:3 outline | 49.7% placed in 133.38 x 200.07 um | `part-place` |
| Partition after the clock tree, SS setup / SS and FF hold | +0.3 ps / +14.1 and +5.9 ps, 4,220 hold cells | `part-route`, tree stage |
| Partition after global route, SS setup WNS / TNS, FF hold | +0.6 ps / 0.0 ps, +6.2 ps, no overflow (M2 reduced 45%) | `part-route`, global route |
| Partition detailed route | 34,226 router markers after the first pass at the stock layer reductions; not yet run with M2 and M3 reduced | `part-route` |
| Top detailed route (early views) | 0 router markers after five passes (3,263, 668, 332, 1, 0) in 38 minutes; 572,965 fillers, both supplies connected | `top-route`, `final.odb` |
| Top sign-off groups on the routed top (early views): setup / hold WNS | SS setup -85.1 ps (34 endpoints, core ready), FF hold -21.8 ps (366, link inputs); routing, grid, clocks, electrical pass; power and IR drop not run (no partition GDS) | `signoff run --only ...`, record `2026-12-21-top-signoff-early.rst` |
| Top after global route (partition tree-stage views), SS setup, FF hold | -107.0 ps (core ready ports), -21.1 ps (link inputs), no overflow | `top-route PART_VIEW_DB=8_clock_tree.odb` |
| Clock skew at port registers and across levels, at most 30 ps (TT) | partition 18.4 ps: met; top 117.4 ps, top to `u_part0` 45.0 ps (data), top to `u_part3` 121.5 ps (scan): missed | `scripts/check_layout.tcl`, partition global route, top final (early views) |
| Clock slew at most 60 ps (TT), SLVT at most 25% | 45.6 ps partition, 45.2 ps top; SLVT 8.0% and 4.4% | `scripts/check_layout.tcl`, tree stage |
| Coverage of lines and branches at least 90% | 99.67% and 100% | `signoff --only coverage,mutants` |
| Mutants caught (26 of 30, 14 of 20 in control) | 26 of 30, 17 of 20 in control | `signoff --only coverage,mutants` |
| Scan chains shift clean, fail on planted faults | 8 of 8 chains each level; 4 of 4 faults | `make scan-shift` |
| No unknown control output after reset | none at either level (gate netlists) | `make xcheck` |

Closed: the specification, the review table, the protocol models, the
RTL of both levels, the testbench and reference model, the constraints of
both modes, placement of both levels, scan stitching with its shift
simulation, the four-state reset check, the clock trees of both levels
and the layout target checks (run on the tree-stage databases). Open:
detailed routing, fill and GDS of the partition, its abstract and views
from a routed database, the top's GDS and its rebuild on those views, the
power grid's IR drop, flat timing across the hierarchy on routed netlists (its script fails on
each of its planted faults; on the global-route databases the R9 hops
meet timing and the whole design misses, as recorded in the top's routing
record), the repair stage on the routed databases, the
whole sign-off run at each level and `make signoff` end to end. Every
miss that a check run by CI can see, and every miss of the project's own
checks, is listed in `signoff/pending` with its figure.

Known weaknesses: the partition is more than three times its estimated
size. Its first detailed-route pass left 34,226 markers, most of them
end-of-line keep-outs on M2, and the second pass ran at about a tenth an
hour. Most of its 4,393 hold cells sit on scan shift paths, whose order
follows placement and not the tree's leaves. The top's core ready ports
miss setup by about 100 ps: the partition closes its core inputs on its
own 0.45 ns budget, and at the top the input buffer and the difference
between the top's mean clock arrival and the partition's registers come
on top of it. Four mutants survive: two were shown equivalent by scratch
formal runs that are not kept, two are argued, not proved. A check that
`ring_in_ready` falls before the first `ring_clk` edge after an
asynchronous ring reset fails on the instrumented build with no mutant on,
so it is not in the bench. CI takes about an hour, not the 20 minutes
aimed at, because the partition's synthesis and global placement at
71,000 cells take most of it.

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
| `make bench` | Lock, design and bench checks of both levels |
| `make model` | Both Murphi models (outside CI, about 5 minutes) |
| `make part-place`, `make top-place` | Synthesis through detailed placement of a level |
| `make part-route`, `make top-route` | Scan stitching, clock tree, global and detailed routing of a level |
| `make part-final`, `make top-final` | Fill, the final database and the GDS of a level |
| `make part-views` | The partition's LEF and one Liberty view per corner, from its final database |
| `make scan-shift`, `make xcheck` | Scan shift simulation and four-state reset check of both levels |
| `make signoff` | Both levels to GDS, the whole sign-off run of each and the project's own checks (hours) |
| `make ci` | The CI run |

The build folder `build/` may be a link to a cache folder; every stage
reruns when the content of one of its inputs changes.
