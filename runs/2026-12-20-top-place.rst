.. ============================================================================
.. 2026-12-20-top-place.rst   Top-level synthesis and placement
.. ============================================================================

=============================================
Run record: top level placed, 2026-12-20
=============================================

1 Runs
======

The top was taken through ``make top-place`` twice: first against the
partition's views at ``WB_DEPTH`` 16 in ``build/flow``, then against the
views of the ``WB_DEPTH`` 8 partition in ``build/final``. The top reads
the partition as a macro, through its LEF abstract and a Liberty view of
each corner, each written in an OpenROAD session of its own.

2 Result
========

The table below gives the figures of both runs at SS with scan
flip-flops, OCV derates and uncertainty, on ideal clocks.

=============================== =============== ===============
Figure                          Run 1 (16)      Run 2 (8)
=============================== =============== ===============
Die (um)                        633.74 x 217.08 623.38 x 213.03
Cells of its own, synthesis     not recorded    8,454
Cells of its own, placed        11,095          11,163
Flip-flops                      2,457           2,457
Standard cell area (um2)        1,554.9         1,558.8
Macro area (um2)                112,979.2       108,614.0
Utilization (with macros)       84.6%           84.3%
SLVT share of cells             4.4%            4.4%
Setup WNS (ps)                  -17.3           +18.1
Setup TNS (ps)                  -17.3           0.0
=============================== =============== ===============

Run 1's one failing path was the link reset into partition 3, 4 levels
and 4 buffers across the die; the reset's constraint then changed, and
run 2 meets it. The worst paths of run 2 are the fill inputs, which go
from the south edge straight into each partition's skid buffer, and the
ingress head's clock-gate enable into the decoder's credit counters.

.. code-block:: text

     slack  levels  buffers  startpoint                          endpoint
      18.1       1        1  fill1_valid                         u_part1/fill_valid
      23.4      23        3  u_ingress/u_first_gate/u_icg/CLK    u_ingress/backlog_any/D
      39.1      23        4  u_ingress/u_first_gate/u_icg/CLK    u_decode/credits[3][5]/D
      41.4       1        1  wbn1_valid                          u_part1/wbn_valid

The top's own logic is 11,163 placed cells against the statement of
work's estimate of 15,000. The partitions' paths are timed through their
Liberty views only, so paths inside a partition and flat timing across
the levels are not in these figures.

.. image:: images/tulcea_rdu_placed.png
