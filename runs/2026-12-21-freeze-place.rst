.. ============================================================================
.. 2026-12-21-freeze-place.rst   Partition placed on the freeze candidate
.. ============================================================================

===================================================
Run record: partition placed on the freeze candidate
===================================================

1 The run
=========

The RTL freeze candidate keeps every partition input out of the clock-gate
enables and gives the tracker's fill and notice inputs a late select
(records ``2026-12-21-tracker-inputs.rst`` and ``tests/formal/results.rst``).
``make part-place FLOW_THREADS=10`` synthesized and placed the partition on
it in a build folder of its own, from a merge whose RTL, designs and
placement scripts equal those of commit ``912bdf0``. The floorplan stage
sizes the outline from the synthesized area, so it grew with the RTL:

.. code-block:: text

   Cell area 12826.1 um2, core 132.30 x 198.45 um, outline 134.46 x 201.69 um

   Placed rdu_part
     core area                       26254.9 um2
     standard cell area              10794.2 um2
     tap and end cap area              127.7 um2
     macro area                       2059.9 um2
     utilization                        49.4 %
     standard cells                    72772
     flip-flops                        13104
     SLVT share of cells                 9.3 %
     setup WNS        5.9 ps
     setup TNS        0.0 ps

2 Before and after
==================

The table compares this run with the placement of the routed partition
(commit ``66d0d38``, RTL of ``8f1e5cd``).

=============================== ============ ============
Figure                          8f1e5cd      912bdf0
=============================== ============ ============
Synthesized cells, all          71,359       73,441
Synthesized area with scan      12,647.9     12,826.1
Outline (um)                    133.38 x     134.46 x
                                200.07       201.69
Placed standard cell area       10,658.2     10,794.2
Setup WNS at SS after placement -0.2         +5.9
=============================== ============ ============

The hold multiplexers of the port and hop registers add about 1.4% of
area. The partition's cell count against its limit, its clock tree, its
routing and its timing views on this RTL were not run, so the effect on
the window at the valid inputs is not yet measured.
