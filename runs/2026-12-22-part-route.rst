.. ============================================================================
.. 2026-12-22-part-route.rst   Frozen partition routed to its end
.. ============================================================================

===============================================================
Run record: frozen partition, global and detailed route, 2026-12-22
===============================================================

1 Runs
======

The frozen partition's database of the clock tree stage (scripts of
``a296777``, record 2026-12-21-freeze-route.rst) was taken through global
and detailed route with ``make part-route`` at ``FLOW_THREADS=8`` and 12
threads for the detailed router, at commit ``106a86e``. Nothing else heavy
ran on the machine while the detailed router ran, since it held up to
32.7 GB of the 47 GB before.

2 Changes
=========

The global route stage differs from the one of 2026-12-21 in two steps.

=============================== ============================================================
Change                          Reason
=============================== ============================================================
Setup repair on the final route The miss at the write data appeared only after the last
(``64f13c0``)                   incremental route; a trial had taken SS setup from -14.8 to
                                +0.1 ps
Delay cell ahead of each        Hold repair left the fill and notice skid registers up to
register input left short       12.0 ps short at FF (``RSZ-0064``), its delay cell on the
(``106a86e``)                   port's net, which also feeds registers with 0.1 ps of setup
=============================== ============================================================

3 Global route
==============

The stage took 5 minutes. Hold repair found 321 endpoints and left them at
-12.0 ps. The touch-up then put 44 delay cells ahead of register inputs
and left 11 endpoints, whose setup at SS could not take the smallest delay
cell (HB1, 12 ps at FF and about 28 ps at SS).

=================================== ===================== =====================
Figure                              Trial (2026-12-21)    This run
=================================== ===================== =====================
SS setup WNS / TNS                  +0.1 / 0.0 ps         +0.1 / 0.0 ps
FF hold WNS / TNS                   -12.0 / -277.9 ps     -7.1 / -29.5 ps
Instances                           79,097                79,140
Overflow                            0                     0
=================================== ===================== =====================

The 11 endpoints left are the skid registers of the notice and fill
inputs (``u_tracker/notice_skid``, ``u_tracker/fill_skid``). Their clock
arrives 31.2 ps after the port's reference at FF (212.6 against 181.4 ps)
and 32.4 ps before it at SS (318.0 against 350.4 ps), so these registers
lose on both checks at once, and the window that the port budgets leave
(40 ps of hold, 110 ps of setup) is narrower there than the mean register
sees::

   Startpoint: wbn_core[1] (input port clocked by link_clk)
   Endpoint: u_tracker/notice_skid[47]$_DFF_P_
                  181.4  181.4   clock network delay (propagated)
                  -40.0  141.4 v input external delay
                  212.6  212.6   clock network delay (propagated)
                          -7.1   slack (VIOLATED)

4 Detailed route
================

=================================== ===================== =====================
Figure (12 threads)                 2026-12-21            This run
=================================== ===================== =====================
Pass 1 markers / time               30,972 / 36 min 51 s  31,096 / 39 min 47 s
Pass 2 markers / time               5,365 / 63 min 54 s   5,321 / 59 min 39 s
Pass 3                              killed at 70%, 4,541  4,801 at 30%
Peak memory                         32.7 GB               32.7 GB
=================================== ===================== =====================

The two runs converge alike: the touch-up's 44 delay cells changed
nothing the router sees.
