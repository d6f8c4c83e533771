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

This is the trial netlist: full RTL at full size, a passing self-checking
testbench, protocol models, constraints by mode, and both levels placed.
Clock trees, routing, GDS and the whole sign-off run are not done yet, so
**the design is not signed off**. The figures below come from commit
`d63f487` (`WB_DEPTH` 8; later commits change only comments, documents
and the layout of the placed report), from the runs named in the last
column, all of 2026-12-20 (records in `runs/`). Placement figures are on
ideal clocks and estimated wires, and every figure through an SRAM rests
on its typical-only timing view, so they are estimates.

| Target (specification's limit) | Measured | Run |
|---|---|---|
| Sustained link throughput at least 63.9 GB/s | 64.0 GB/s, 25% packed completions, fill to response about 236 cycles | bench, `+test=workload` |
| Throughput, random and bursty IDs | 64.0 and 64.0 GB/s | bench, `+test=random`, `+test=bursty` |
| First-beat latency at most 13 cycles | 13 (partition 3, one flit queued ahead); 12 on an idle link | bench, `+test=latency` |
| Partition cells, estimate 21,000 (limit 42,000, 1.5x at synthesis) | **71,359** at synthesis, 70,805 placed, `WB_DEPTH` 8: missed | `part-synth`, `part-place` (run 3) |
| Top cells of its own, estimate 15,000 (limit 30,000) | 8,454 at synthesis, 11,163 placed | `top-synth`, `top-place` (run 2) |
| Partition utilization 49%, 2:3 outline | 49.6% in 133.38 x 200.07 um | `part-place` (run 3) |
| Placed setup WNS / TNS at SS, partition | +6.1 ps / 0.0 ps (ideal clocks) | `part-place` (run 3) |
| Placed setup WNS / TNS at SS, top | +18.1 ps / 0.0 ps (ideal clocks), die 623.38 x 213.03 um | `top-place` (run 2) |
| SLVT at most 25% of cells | 8.7% partition, 4.4% top | `part-place`, `top-place` |
| Coverage of lines and branches at least 90% | passed | `signoff --only coverage` |
| Mutants caught (26 of 30, 14 of 20 in control) | **24 of 30**: missed; 17 of 20 in control | `signoff --only mutants` |

Closed: the specification (`doc/spec.rst`, `doc/interface.rst`), the
review table (`doc/design_review.rst`), the two Murphi models
(`doc/protocol_model.rst`), the RTL of both levels, the testbench and
reference model, the constraints of both modes, and placement of both
levels. Open: clock trees, routing, fill and GDS at both levels, the
partition's abstract from a routed database, scan stitching and the scan
shift simulation, the power grid's IR drop, flat timing across the
hierarchy, the whole sign-off run at each level, and the final revision.
Every miss that a check run by CI can see is listed in `signoff/pending`
with its figure.

Known weaknesses: the partition is more than three times its estimated
size, six mutants survive, and the testbench leaves scan ports, gate-level
simulation and the exact cycle of ready rises unchecked. A check that
`ring_in_ready` falls before the first `ring_clk` edge after an
asynchronous ring reset passed on the RTL but not on the mutant build
with no mutant on, so it is not in the bench. CI takes about an hour, not
the 20 minutes aimed at, because the partition's synthesis and global
placement at 71,000 cells take most of it.

## Repository

| Path | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rtl/macros/` holds the register-file models |
| `tb/`, `model/rdu_ref_pkg.sv` | Top-level testbench and its reference model |
| `model/*.m` | Murphi models of the messages and of the decision pipeline |
| `flow/` | Constraints by mode, synthesis settings and the Tcl stages of both levels |
| `scripts/` | Floorplan check of a placed level |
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
| `make part-views` | The partition's LEF and one Liberty view per corner |
| `make ci` | The CI run |

The build folder `build/` may be a link to a cache folder; every stage
reruns when the content of one of its inputs changes.
