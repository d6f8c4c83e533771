.. ============================================================================
.. 2026-12-20-early.rst   Early sign-off runs of both levels
.. ============================================================================

=======================================
Run record: early runs, 2026-12-20
=======================================

1 Runs
======

``signoff run --early`` judges the constraints and the taps before
routing, with ideal clocks and no parasitics. It was run on the
partition's scan-swapped floorplan (``4_scan.odb``) and on the top's.

2 Partition
===========

The first run failed the sdc check on every port.

.. code-block:: text

   fail input_delay/func: core_ready: no [[timing.port]] gives input_ns
        (the SDC has [0, 0.45] ns as written at SS); credit_in[0] ... and 558 more
   fail driver/func: core_ready, credit_in[0], credit_in[1] and 759 more:
        driven by BUFx4_ASAP7_75t_R, and no [[timing.port]] gives its driver

The partition's limits carry no port budgets, so the partition's own
configuration now states them: the slot bus, the credit lanes and the ring
keep half the cycle less the hop wire on each side of a channel, and the
core, fill and notice ports keep the top's budgets, since the top passes
them straight through. The next run passed lock, placement, sdc,
constrained and exceptions.

3 Top
=====

The first run failed the constrained check.

.. code-block:: text

   fail endpoints/func: 44 endpoints are unconstrained: core0_header[17],
        core0_header[22], core0_header[23], core0_header[24] ... and 39 more

Bits 17 and 22 to 31 of each core header are tied low inside the
partition, and the partition's timing view has no arc for a constant pin,
so the top's ports behind them had no path. The top's SDC now states the
constant by case analysis on those partition pins, with its reason. The
next run passed lock, placement, sdc, constrained and exceptions.

=================== ============= =============
Check               Before        After
=================== ============= =============
Partition sdc       13 of 21      21 of 21
Top constrained     17 of 19      19 of 19
=================== ============= =============

4 Not judged
============

An early run leaves out slack, clock latencies, reference pins and what a
port delay counts from. Those wait for a whole run after the clock tree.
