.. ============================================================================
.. README.rst   Run table of Tulcea-RDU
.. ============================================================================

==========
Run table
==========

Each row is a run that decided something, with its record. Slack is setup
slack at the SS corner with scan flip-flops, OCV derates and uncertainty,
on ideal clocks and estimated wires. Hold, overflow and DRC wait for the
clock tree and routing, so they are blank until then. Area is the
standard cell area of the level's own cells.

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
========== ============ ======================= ========== ========== ====== ========== ===== ============ =========================

The figure in brackets is ``WB_DEPTH``. The protocol models are recorded
in the protocol model document, and the early sign-off runs of both
levels in 2026-12-20-early.rst.
