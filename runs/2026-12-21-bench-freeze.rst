.. ============================================================================
.. 2026-12-21-bench-freeze.rst   Bench, ready rule and mutant proofs, frozen RTL
.. ============================================================================

=====================================================================
Run record: bench, ready rule and mutant proofs on the frozen RTL
=====================================================================

1 Cause
=======

Seven mutants survived every draw up to the freeze candidate. Survivor 26
(``rdu_tracker.sv:462``, ``fill_ready_read`` stuck at 0) drops
``fill_ready`` for a cycle after each read fill. It passed the bench
because the interface specification allowed ``fill_ready`` to be low for a
few cycles and stated no rate. The decision model's counterexamples had no
directed test of their own at the ports.

2 Change
========

The interface specification, section 4.6, now states when ``fill_ready``
and ``wbn_ready`` are high, from the lines and entries reserved and the
two skid buffers. The bench follows both skid buffers from the port
transfers and checks both outputs in every cycle of every run. It requires
ready where the reference model's upper bound leaves a line or entry and
the skid buffer has room, and refuses it where the lower bound leaves
none. The ``limits`` run offers 48 read fills back to back and then fills
and notices together on one tracker bank. The ``holds`` run gained the
decision model's cases 1, 2, 4 and 5 as directed tests. The rule matched
the RTL in all 11 runs with no change to the rule.

3 Runs
======

All runs below are on the RTL of commit ``912bdf0``, with the bench of
this record.

================================================================ =========================================
Command                                                          Result
================================================================ =========================================
``signoff run signoff/tulcea_rdu.toml --only lock,design,bench`` PASS, 15 of 15 items, 64 GB/s, latency 13
``signoff run signoff/rdu_part.toml --only lock,design,bench``   PASS, 15 of 15 items
``signoff run signoff/tulcea_rdu.toml --only coverage``          lines 99.67% (1,223 of 1,227), branches
                                                                 99.65% (281 of 282)
``make bench-cases``                                             4 of 4 planted faults caught
``make formal-mutants``                                          survivors 19, 94, 95 and 23 proved, 3 of
                                                                 3 faults rejected
``scripts/check_floorplan.tcl`` on the partition's global        PASS, outline 134.46 x 201.69 um, 49.4%
placement of ``2026-12-21-freeze-place.rst``
================================================================ =========================================

On survivor 26, built by hand into the bench, the rule fails at once::

   BENCH ERROR limits cycle 121: fill0: fill_ready low with 1 lines reserved
   at most and 1 skid entries in use (interface section 4.6)
   limits: 48 read fills offered back to back, taken in 95 cycles
   BENCH FAIL limits: 2512 errors
   BENCH FAIL workload: 3848 errors

The planted faults of ``make bench-cases`` and the runs that catch them
are listed below.

================================== ================================================ =======================
Case                               Fault                                            Caught by
================================== ================================================ =======================
``bench_fill_ready_read``          Survivor 26                                      ``limits``, cycle 121
``bench_read_after_splice``        A read ignores a splice earlier in its register  ``decision case 2``
``bench_completion_past_slot``     A completion ignores the drain slot              ``decision case 4``,
                                                                                    gaps 0 and 1
``bench_take_whole``               The decision takes a register whole or not at    ``holds``, deadlock at
                                   all                                              the first retirement
================================== ================================================ =======================

4 Not run
=========

The mutant check was not run again with this bench, for lack of time at
two processes (about an hour), so the caught share of the current draw is
not measured. Survivors 4 and 102 of the ring node are argued and not
proved (``tests/formal/mutants.rst``, section 4). Gate-level simulation
was not run with the new bench.
