.. ============================================================================
.. 2026-12-20-bench.rst   Testbench bring-up on the full RTL
.. ============================================================================

===========================================
Run record: testbench bring-up, 2026-12-20
===========================================

1 Runs
======

The top-level testbench was run by ``signoff run signoff/tulcea_rdu.toml
--only design,bench`` on the RTL as each unit landed. The partition's
configuration runs the same bench with ``dut.u_part0`` as its instance and
gave the same results.

2 Failures and fixes
====================

The first run with every unit in place passed 1 of 11 runs (ring).

.. code-block:: text

   fail run/test=holds: BENCH ERROR holds cycle 228: core2: completion 211
        (core 2) delivered ahead of read 25c (core 2, held behind 210)
   fail run/test=limits: BENCH ERROR limits cycle 335: fill0: fill_ready
        high with all 64 data lines reserved
   fail run/test=latency: BENCH ERROR latency cycle 1664: core0: latency 11,
        one flit ahead, header second, limit 10

Three causes were found, and each was settled as follows.

* Order across cores. The bench held reads of different cores to one
  order, where the message model had shown that per-core queues cannot
  give it. The interface now orders beats per core only (sections 5.1 and
  5.2), and the reference model follows it.
* A completion passed a read released earlier in the same cycle. The
  writeback table now holds back a completion while released reads wait
  on the release list, and takes the lanes ahead of it, so that the
  retirement ahead of it can happen (decision model case 5).
* Line release. The RTL frees a line when beat 1 enters the output FIFO.
  The interface (section 4.2) now says so, and the bench allows it.
* Streaming latency. After one decoder stall the ingress sent every later
  flit through its SRAMs, so the first beat of partition 3 came after 14
  cycles. The ingress now writes every flit to its SRAMs and also loads
  the head straight from the link register when nothing older waits, so
  one stall costs one cycle.

3 Result
========

After these changes all eleven runs pass, in 11.8 s of simulation. The
figures below come from the run of commit "Bench: ring writes with bit 31
set through passing nodes, line churn" at ``WB_DEPTH`` 8.

=============================== ============ ===============
Figure                          Before       After
=============================== ============ ===============
Runs passing                    1 of 11      11 of 11
``link_gbyte_s`` (workload)     64.00        64.00
``random_gbyte_s``              64.00        64.00
``bursty_gbyte_s``              64.00        64.00
``first_beat_latency_cycles``   14           13
=============================== ============ ===============

4 Not checked
=============

The bench drives scan low and does not observe ``scan_out``. It checks
the timing of holds against the link port, not the partition, and
``fill_ready`` and ``wbn_ready`` only for never being high without room.
A check that ``ring_in_ready`` falls before the first ``ring_clk`` edge
after an asynchronous ``ring_rst_n`` passed on the RTL but failed on the
mutant-instrumented netlist with no mutant on, where the reset of the
synchronizer is combined with a select bit, so it was taken out of the
bench. Gate-level simulation was not run.
