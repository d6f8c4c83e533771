.. ============================================================================
.. README.rst   Run table of Tulcea-RDU
.. ============================================================================

==========
Run table
==========

Each row is a run that decided something, with its record. Slack is setup
slack at the SS corner with scan flip-flops, OCV derates and uncertainty:
on ideal clocks and estimated wires through placement, on built trees from
the clock tree stage, and on global-route parasitics at global route.
Hold is the worst hold slack at FF. DRC is the router's marker count.
Area is the standard cell area of the level's own cells. A top marked
early stands on partition views from the partition's clock tree stage.

========== ============ ======================= ========== ========== ====== ========== ===== ============ =========================
Date       Level        Stage reached           WNS (ps)   TNS (ps)   Hold   Overflow   DRC   Area (um2)   Record
========== ============ ======================= ========== ========== ====== ========== ===== ============ =========================
2026-12-20 both         bench, 11 runs          n/a        n/a        n/a    n/a        n/a   n/a          2026-12-20-bench.rst
2026-12-20 top          coverage, mutants       n/a        n/a        n/a    n/a        n/a   n/a          2026-12-20-mutants.rst
2026-12-20 partition    detailed placement (16) +0.2       0.0        --     --         --    11,106.0     2026-12-20-part-place.rst
2026-12-20 partition    detailed placement (16) -0.6       -0.6       --     --         --    11,138.9     2026-12-20-part-place.rst
2026-12-20 top          detailed placement (16) -17.3      -17.3      --     --         --    1,554.9      2026-12-20-top-place.rst
2026-12-20 partition    detailed placement (8)  +6.1       0.0        --     --         --    10,623.4     2026-12-20-part-place.rst
2026-12-20 top          detailed placement (8)  +18.1      0.0        --     --         --    1,558.8      2026-12-20-top-place.rst
2026-12-21 top          coverage, mutants       n/a        n/a        n/a    n/a        n/a   n/a          2026-12-20-mutants.rst
2026-12-21 partition    detailed placement (8)  -0.2       -0.2       --     --         --    10,658.2     2026-12-21-part-route.rst
2026-12-21 partition    clock tree, second run  -483.7     -93,598.6  +5.9   --         --    --           2026-12-21-part-route.rst
2026-12-21 partition    clock tree              +0.3       0.0        +5.9   --         --    --           2026-12-21-part-route.rst
2026-12-21 partition    global route            -31.1      -1,331.1   +6.9   0          --    --           2026-12-21-part-route.rst
2026-12-21 partition    detailed route, pass 1  --         --         --     --         34226 --           2026-12-21-part-route.rst
2026-12-21 partition    global route, M2 0.45   +0.6       0.0        +6.2   0          --    --           2026-12-21-part-route.rst
2026-12-21 top (early)  global route            -107.0     -2,579.1   -21.1  0          --    --           2026-12-21-top-route.rst
2026-12-21 top (early)  detailed route, fill    --         --         --     --         0     --           2026-12-21-top-route.rst
2026-12-21 top (early)  sign-off groups         -85.1      -1,476.0   -21.8  0          0     1,913.8      2026-12-21-top-signoff-early.rst
2026-12-21 partition    routed, two passes      --         --         --     --         5387  --           2026-12-21-part-signoff.rst
2026-12-21 partition    whole sign-off run      -21.1      -295.6     -0.5   0          5387  --           2026-12-21-part-signoff.rst
2026-12-21 top B        whole sign-off run      -92.8      -1,385.0   -57.3  0          0     --           2026-12-21-top-signoff.rst
2026-12-21 top A        global route, trimmed   -48.5      -638.6     +1.8   0          --    --           2026-12-21-top-signoff.rst
2026-12-21 top A        final, own extraction   -122.7     -7,671.0   -53.2  0          0     --           2026-12-21-top-signoff.rst
2026-12-21 flat         func, SS and FF         -85.1      -21,287.4  -36.4  --         --    --           2026-12-21-top-signoff.rst
2026-12-21 top A        whole sign-off run      -37.4      -68.0      +1.5   0          0     1,952.3      2026-12-21-top-a-signoff.rst
2026-12-21 flat (top A) func and shift, SS, FF  -101.0     -43,034.7  -14.5  --         --    --           2026-12-21-top-a-signoff.rst
2026-12-21 top C        global route            -34.4      -443.5     -0.4   0          --    --           2026-12-21-top-grid.rst
2026-12-21 top C        whole sign-off run      -31.7      -83.7      -2.6   0          0     1,946.7      2026-12-21-top-grid.rst
2026-12-21 flat (top C) func and shift, SS, FF  -86.9      -38,170.5  -31.3  --         --    --           2026-12-21-top-grid.rst
2026-12-21 partition    detailed placement (8)  +5.9       0.0        --     --         --    10,794.2     2026-12-21-freeze-place.rst
2026-12-21 tracker      synthesis, alone        n/a        n/a        n/a    n/a        n/a   1,236.3      2026-12-21-tracker-inputs.rst
2026-12-21 both         bench, 11 runs          n/a        n/a        n/a    n/a        n/a   n/a          2026-12-21-tracker-inputs.rst
2026-12-21 top          coverage, mutants       n/a        n/a        n/a    n/a        n/a   n/a          2026-12-21-tracker-inputs.rst
2026-12-21 partition    clock tree, s5 stitched -33.8      -715.8     -28.5  --         --    --           2026-12-21-scan-reorder.rst
2026-12-21 partition    clock tree, reordered   -33.9      -715.4     -28.5  --         --    --           2026-12-21-scan-reorder.rst
2026-12-21 both         bench, 11 runs, frozen  n/a        n/a        n/a    n/a        n/a   n/a          2026-12-21-bench-freeze.rst
2026-12-21 top          coverage                n/a        n/a        n/a    n/a        n/a   n/a          2026-12-21-bench-freeze.rst
2026-12-21 partition    detailed placement (8)  +0.3       0.0        --     --         --    10,865.9     2026-12-21-freeze-route.rst
2026-12-21 partition    clock tree, reordered   -1.2       -1.9       -14.7  --         --    --           2026-12-21-freeze-route.rst
2026-12-21 partition    global route            -14.8      -38.9      -12.0  0          --    --           2026-12-21-freeze-route.rst
2026-12-21 partition    detailed route, pass 1  --         --         --     --         30972 --           2026-12-21-freeze-route.rst
2026-12-21 partition    detailed route, pass 2  --         --         --     --         5365  --           2026-12-21-freeze-route.rst
2026-12-21 top (est.)   global route            -11.5      -493.1     -2.0   0          --    --           2026-12-21-freeze-route.rst
2026-12-21 top (est.)   detailed route          --         --         --     --         0     --           2026-12-21-freeze-route.rst
2026-12-21 top (est.)   sign-off slack only     -14.5      -184.7     -4.4   0          0     --           2026-12-21-freeze-route.rst
2026-12-21 partition    global route, trial     +0.1       0.0        -12.0  --         --    --           2026-12-21-freeze-route.rst
2026-12-22 partition    global route, touch-up  +0.1       0.0        -7.1   0          --    --           2026-12-22-part-route.rst
2026-12-22 partition    detailed route, pass 1  --         --         --     --         31096 --           2026-12-22-part-route.rst
2026-12-22 partition    detailed route, pass 2  --         --         --     --         5321  --           2026-12-22-part-route.rst
2026-12-22 partition    detailed route, pass 3  --         --         --     --         4126  --           2026-12-22-part-route.rst
2026-12-22 part (trial) global route            -1.0       -2.5       -14.7  0          --    --           2026-12-22-part-route.rst
2026-12-22 part (trial) detailed route, pass 1  --         --         --     --         27573 --           2026-12-22-part-route.rst
2026-12-22 part (final) grid, base floorplan    --         --         --     --         --    9,840.6      2026-12-22-final-floorplan.rst
2026-12-22 both (final) bench, 12 runs          n/a        n/a        n/a    n/a        n/a   n/a          2026-12-22-eco-mutant-4.rst
2026-12-22 top (final)  coverage, mutants       n/a        n/a        n/a    n/a        n/a   n/a          2026-12-22-eco-mutant-4.rst
2026-12-22 partition    global route            0.0        0.0        -11.4  0          --    --           2026-12-22-part-routed.rst
2026-12-22 partition    detailed route to end   --         --         --     --         0     --           2026-12-22-part-routed.rst
2026-12-22 partition    repair stage, stopped   +5.4       0.0        --     --         2439  --           2026-12-22-part-routed.rst
2026-12-22 partition    sign-off whole run      -19.8      -424.2     -7.7   --         0     11,917       2026-12-22-part-routed.rst
2026-12-22 top (est.)   global route            -31.5      -1468.2    -25.7  0          --    --           2026-12-22-part-routed.rst
2026-12-22 top (est.)   repair stage            -27.1      --         -5.8   --         0     --           2026-12-22-part-routed.rst
2026-12-22 top          global route            0.0        0.0        -5.5   0          --    --           2026-12-22-part-routed.rst
2026-12-22 top          repair stage            -14.0      --         -0.3   --         0     --           2026-12-22-part-routed.rst
2026-12-22 top          sign-off, no DRC        -18.0      -106.6     -1.1   --         0     1,954.2      2026-12-22-part-routed.rst
2026-12-22 partition    global route, new feed  +0.1       0.0        -3.8   0          --    --           2026-12-22-part-routed.rst
2026-12-22 partition    mutants                 n/a        n/a        n/a    n/a        n/a   n/a          2026-12-22-part-mutants.rst
2026-12-22 top          coverage, mutants       n/a        n/a        n/a    n/a        n/a   n/a          2026-12-22-part-mutants.rst
2026-12-22 both         bench, 11 runs          n/a        n/a        n/a    n/a        n/a   n/a          2026-12-22-part-mutants.rst
2026-12-22 partition    global route, margin    +0.3       0.0        -3.9   0          --    --           2026-12-23-signoff-base.rst
2026-12-22 partition    detailed route to end   --         --         --     --         0     --           2026-12-23-signoff-base.rst
2026-12-23 partition    sign-off whole run      -14.7      -30.8      -4.7   --         0     11,893       2026-12-23-signoff-base.rst
2026-12-23 top          global route            -23.9      -864.3     -31.3  0          --    --           2026-12-23-signoff-base.rst
2026-12-23 top          repair stage            +2.2       0.0        +0.3   --         0     --           2026-12-23-signoff-base.rst
2026-12-23 top          sign-off whole run      -1.0       -1.0       +1.2   --         0     --           2026-12-23-signoff-base.rst
2026-12-23 flat         func and shift, SS, FF  -57.4      -151.0     -21.6  --         --    --           2026-12-23-signoff-base.rst
2026-12-23 part (final) global route            -3.3       -6.6       -33.1  0          --    --           2026-12-23-signoff-base.rst
2026-12-23 partition    repair stage            -1.9       --         -8.0   --         0     --           2026-12-23-repair-balance.rst
2026-12-23 flat (old)   func, top reference     -57.4      -625.9     +0.8   --         --    --           2026-12-23-repair-balance.rst
2026-12-23 top (test)   global route            +0.1       0.0        +0.1   0          --    --           2026-12-23-repair-balance.rst
2026-12-23 partition    sign-off whole run      -5.6       -24.9      -8.0   --         0     11,899       2026-12-23-repair-balance.rst
2026-12-23 top          global route            0.0        0.0        +0.7   0          --    --           2026-12-23-repair-balance.rst
2026-12-23 top          repair stage            +13.8      0.0        -14.8  --         0     --           2026-12-23-repair-balance.rst
2026-12-23 top          sign-off whole run      +9.9       0.0        -13.9  --         0     1,965        2026-12-23-repair-balance.rst
2026-12-23 flat         func and shift, SS, FF  -1.9       -7.6       -24.0  --         --    --           2026-12-23-repair-balance.rst
2026-12-23 partition    clock tree              -9.3       -139.1     -18.9  --         --    --           2026-12-23-rebuild.rst
2026-12-23 partition    global route            +0.5       0.0        -12.4  0          --    --           2026-12-23-rebuild.rst
2026-12-23 partition    detailed route, pass 1  --         --         --     --         27385 --           2026-12-23-rebuild.rst
2026-12-23 partition    detailed route, pass 2  --         --         --     --         3228  --           2026-12-23-rebuild.rst
2026-12-23 top (early)  global route            0.0        0.0        -11.6  0          --    --           2026-12-23-rebuild.rst
2026-12-23 top (early)  global route, pitch 50  0.0        0.0        -22.1  0          --    --           2026-12-23-rebuild.rst
2026-12-23 partition    detailed route, pass 3  --         --         --     --         1844  --           2026-12-23-rebuild.rst
2026-12-23 top (early)  global route, NDR trunk 0.0        0.0        -7.2   0          --    --           2026-12-23-rebuild.rst
2026-12-23 partition    detailed route, pass 4  --         --         --     --         100   --           2026-12-23-route-again.rst
2026-12-23 partition    detailed route, pass 6  --         --         --     --         14    --           2026-12-23-route-again.rst
2026-12-23 partition    detailed route, end     --         --         --     --         0     --           2026-12-23-route-again.rst
2026-12-23 top (early)  detailed route, NDR     --         --         --     --         0     --           2026-12-23-route-again.rst
2026-12-23 top (early)  repair stage, routed    +12.2      --         -41.9  --         --    --           2026-12-23-route-again.rst
2026-12-24 partition    global route            +0.2       0.0        -15.7  0          --    --           2026-12-24-route-windows.rst
2026-12-24 partition    detailed route, pass 2  --         --         --     --         3310  --           2026-12-24-route-windows.rst
2026-12-24 partition    detailed route, pass 4  --         --         --     --         73    --           2026-12-24-route-windows.rst
2026-12-24 partition    detailed route, end     --         --         --     --         0     --           2026-12-24-route-windows.rst
2026-12-24 partition    repair stage, routed    -3.0       --         -6.9   --         0     --           2026-12-24-route-windows.rst
2026-12-24 partition    whole sign-off run      -1.8       -2.2       -6.1   0          0     11,910.0     2026-12-24-route-windows.rst
2026-12-24 partition    global route, trial D   +0.5       0.0        -22.7  0          --    --           2026-12-24-route-windows.rst
2026-12-24 partition    route, trial D, pass 1  --         --         --     --         27520 --           2026-12-24-route-windows.rst
2026-12-24 partition    route, trial D, pass 2  --         --         --     --         3169  --           2026-12-24-route-windows.rst
2026-12-24 both         bench, stray header     n/a        n/a        n/a    n/a        n/a   n/a          2026-12-24-stray-header.rst
2026-12-24 partition    clock tree, scan_en     +1.0       0.0        -19.6  --         --    --           2026-12-24-stray-header.rst
2026-12-24 partition    global route, stopped   -9.8       --         -19.9  3          --    --           2026-12-24-stray-header.rst
2026-12-24 partition    global route, M5 15%    -2.1       --         -38.5  23         --    --           2026-12-24-stray-header.rst
2026-12-24 partition    global route, again     -4.3       --         -38.2  41         --    --           2026-12-24-stray-header.rst
2026-12-24 partition    global route, catch     -9.8       --         -19.9  3          --    --           2026-12-24-stray-header.rst
2026-12-24 partition    global route, sessions  -9.3       -104.6     -15.4  0          --    --           2026-12-24-stray-header.rst
2026-12-24 partition    detailed route, end     --         --         --     --         0     --           2026-12-24-stray-header.rst
2026-12-24 partition    repair stage, before    -32.9      --         -15.1  --         --    --           2026-12-24-stray-header.rst
2026-12-24 partition    repair route, pass 2    --         --         --     --         1235  --           2026-12-24-stray-header.rst
2026-12-24 partition    repair route, again     --         --         --     --         2274  --           2026-12-24-stray-header.rst
2026-12-25 partition    repair stage, all nets  -26.5      --         +0.1   --         0     --           2026-12-24-stray-header.rst
2026-12-25 partition    whole sign-off run      -27.2      -211.6     +0.4   0          0     12,017.2     2026-12-24-stray-header.rst
2026-12-25 top          global route            -895.2     -186,875.7 -17.8  0          --    --           2026-12-24-stray-header.rst
2026-12-25 top          repair stage, routed    -674.7     --         +5.5   --         35    --           2026-12-24-stray-header.rst
2026-12-25 top (test)   clock tree              -212.3     --         --     --         --    --           2026-12-25-vt-swap.rst
2026-12-25 top (test)   global route, first     -755.8     --         --     --         --    --           2026-12-25-vt-swap.rst
2026-12-25 partition    repair stage, all nets  -24.9      --         -0.5   --         0     --           2026-12-25-vt-swap.rst
2026-12-25 partition    threshold swaps         -0.5       --         +0.7   --         0     --           2026-12-25-vt-swap.rst
2026-12-25 partition    whole sign-off run      -4.66      -24.4      +2.9   0          0     12,018       2026-12-25-vt-swap.rst
2026-12-25 top          global route            -826.3     -93,586.5  -8.9   0          --    --           2026-12-25-vt-swap.rst
2026-12-25 top          detailed route          --         --         --     --         0     --           2026-12-25-vt-swap.rst
2026-12-25 top          repair stage, all nets  -701.2     --         -1.2   --         35    --           2026-12-25-vt-swap.rst
2026-12-25 top          threshold swaps         -701.2     --         -1.2   --         35    --           2026-12-25-vt-swap.rst
2026-12-26 both         bench, read behind comp n/a        n/a        n/a    n/a        n/a   n/a          2026-12-26-read-lane.rst
2026-12-26 both         latency probe, arbiter  n/a        n/a        n/a    n/a        n/a   n/a          2026-12-26-arbiter-order.rst
========== ============ ======================= ========== ========== ====== ========== ===== ============ =========================

The figure in brackets is ``WB_DEPTH``. Rows of
2026-12-21-freeze-route.rst are on the frozen RTL and outlines; a top
marked est. stands on views of the partition's global route database. Top B is the routed top of the
tree-stage views, read through the routed partition's views; top A is the
top rebuilt on those views. The sign-off rows count DRC as the router's
markers; sign-off's own DRC ran on a sample of windows (see the records). The partition rows of 2026-12-21
come from a rebuild of the same RTL on a new machine. The protocol models are recorded
in the protocol model document, and the early sign-off runs of both
levels in 2026-12-20-early.rst. The tracker row is the tracker alone,
synthesized with the partition's settings and timed unplaced. Rows marked
trial are of the routing trial in section 5 of 2026-12-22-part-route.rst.
The repair stage's row of 2026-12-22 gives its estimate after repair and its route's first-pass markers. The top rows of 2026-12-22 without est. stand on the routed partition's views, and the top's sign-off row is a run without DRC and the RTL checks. The partition row marked new feed is the register files' clock feed of section 8 of 2026-12-22-part-routed.rst. The rows of 2026-12-23-signoff-base.rst come from make signoff-base; its top rows are the first on partition views that carry the partition's wires, and the repair stage's row is on its own extraction after its route. Rows marked final are of the final revision's patched copy; the area of
its partition row is that of its synthesized netlist. In
2026-12-23-repair-balance.rst, flat (old) is flat timing with the top's port
reference on the databases of 38146d2, top (test) the top to global route
on views of the routed partition in a scratch build, and the other rows
come from make signoff-base at f3a6dbd. The rows of
2026-12-23-rebuild.rst come from a rebuild of the partition from
synthesis on a new machine at f4c324c, and from the top to global route on
views of that partition's clock tree stage in a scratch build folder. The rows of
2026-12-23-route-again.rst are the same partition's detailed route from
its global route database again, and the scratch top of 2026-12-23-rebuild.rst
routed with the wide trunk rule; its repair stage's row is what it read
on the routed extraction before any repair. The rows of
2026-12-24-route-windows.rst come from a rebuild of the partition at
434a561 on a new machine; trial D is its placement trial with a partial
blockage over the core port unit and padded clock cells. The rows of
2026-12-24-stray-header.rst are on the mended RTL with scan_en timed; the
four global routes before the sessions were stopped, and their overflow
is the count of gcells in the router's congestion report file, which
lists congestion that any pass met (that record, section 6); their hold
is the last figure before the stop. The sessions' route is that of
b68995c, whose overflow is the router's own; the repair stage's rows of
2026-12-24 are what it read on the routed extraction before its repairs
and its route's markers before it stopped on DRT-1231 and after three
passes of its second attempt, which was stopped. The rows of 2026-12-25
come from make signoff-base at 7bd3264: the repair stage, which routed
every net again, on its own extraction after its route, and the
partition's whole sign-off run, and the top's flow on that partition's
views (its global route and its repair stage on its own extraction after
its route).

The rows of 2026-12-25-vt-swap.rst come from make signoff-base at f98389d
(the partition's repair stage, on its own extraction after its route) and
at f5065db (the threshold-swap stage on the same extraction, the
partition's whole sign-off run, and the top's flow on its views); the
rows marked test are the top to global route on the views of 7bd3264 with
scan_en timed at 300 ps in the flow (f4f0b07), at its clock tree stage on
estimated wires and at the start of its first global-route session's
repair.

The row of 2026-12-26-read-lane.rst is the latency run with its new case
of a read behind a completion in its flit, on the RTL of b273059, and the
planted fault that it catches; no layout run.

The row of 2026-12-26-arbiter-order.rst is a probe of the latency run, not
committed, that sent reads behind completions of other cores in both
orders of the core port arbiter and with both IDs on one tracker bank, on
the RTL of ddcf570 and in the final revision's copy; it confirmed the
figures that the specification, section 2.1, derives. No layout run.
