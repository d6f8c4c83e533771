.. ============================================================================
.. 2026-12-22-final-floorplan.rst   Final revision's partition in the base floorplan
.. ============================================================================

===========================================================================
Run record: final revision's partition in the base floorplan, 2026-12-22
===========================================================================

1 Cause
=======

Both revisions are delivered in the same outlines with every pin in the
same place. The floorplan scripts place the frozen pins from
``flow/*/pins.tcl`` and the outline from ``flow/common/frozen.tcl``, but
rows, keep-outs, taps and the grid would still be computed afresh for the
final revision, and any drift in them would show only at sign-off.

2 Change
========

With ``PART_BASE_FLOORPLAN_DB`` or ``TOP_BASE_FLOORPLAN_DB`` set, a level's
floorplan stage runs ``flow/common/base_floorplan.tcl`` in place of the
level's own script. It reads the base database into a database of its
own and takes over the die and core boxes, the rows as cut around the
macro halos, the routing layers, the macro places, the keep-outs, the taps
and end caps, and the shape of every signal pin. The grid is rebuilt by the
level's own ``pdn.tcl``. The grid generator gives the same grid from the same
outline, rows and macro places, and rebuilding it keeps the supply vias
that it generates in the final revision's own block, so ``make
eco-part-compare`` compares every supply shape with the base's. With
neither variable set, the base flow's stages keep their scripts, inputs and
stamps.

``make eco-copy`` links the patched copy's build folder to ``build/eco``, so
that ``make eco-part-*`` and ``make eco-top-*`` run the copy's flow in
``build/eco/flow/LEVEL``. The copy's sign-off configurations find this
revision's databases there, and the base's final databases at
``../../flow``, where the ``[frozen]`` tables look.

3 Runs
======

The partition was synthesized and floorplanned on commit ``13ed75a``, and
its floorplan was built again and compared on ``538de38``, which changed
only the floorplan's summary line. That floorplan database came out byte
for byte the same, so the grid stage's stamp held. Each step ran at two
threads, and ``<base>`` is the base revision's build folder of the run of
2026-12-21 (``2026-12-21-freeze-route.rst``), read only.

.. code-block:: text

   make eco-copy
   make eco-part-synth FLOW_THREADS=2
   make eco-part-compare FLOW_THREADS=2 ECO_PART_BASE_DB=<base>/rdu_part/3_pdn.odb
   make eco-compare-faults FLOW_THREADS=2 ECO_PART_BASE_DB=<base>/rdu_part/3_pdn.odb

The following table gives the results.

=================================== ==================================================
Step                                Result
=================================== ==================================================
Synthesis                           3 min 49 s
Floorplan and grid                  1 min 16 s, VDD and VSS connected
Comparison with the base            PASS: 1,446 rows, 10 track grids, 8 macros,
                                    4,381 taps and end caps, 8 keep-outs, 1,714
                                    signal pins, 77,003 supply shapes, all equal
Planted faults                      3 of 3 found
``signoff run ... --only size``     PASS, ``logic_cells`` 65,151, ``synth_cells``
in the copy                         73,802
=================================== ==================================================

On a copy of the final revision's grid with core valid one track east,
tracker SRAM 2 one site east and one VDD strap on M5 taken out, the
comparison reads::

   DIFF macro u_tracker/g_bank\[2\].u_sram/u_macro {fakeregfile_64x64 R0 108054 1632 LOCKED}, base {fakeregfile_64x64 R0 108000 1632 LOCKED}
   DIFF pin core_valid {{M5 4800 201498 4824 201690}}, base {{M5 4752 201498 4776 201690}}
   DIFF grid VDD M5 133002 2373 133122 29632 STRIPE missing
   compare_floorplan: FAIL, 3 differences

The base revision's own netlists, run by hand through the same floorplan
script and each level's ``pdn.tcl`` with the base's grid databases, gave
databases equal to the base's at both levels
(77,003 supply shapes at the partition, 113,356 at the top), so the script and the
comparison also hold at the top. The top of the final revision was not
built.

4 Size
======

The following table compares the synthesized partition of both revisions.
Standard cell area leaves out the SRAMs and the taps. The scan area counts
every flip-flop at its ``SDFHx1`` twin, as the outline's derivation does
(specification, section 11.3), over the frozen core of 26,254.9 um2.

============================== ============ ============ ==========
Figure                         Base         Final        Change
============================== ============ ============ ==========
Cells, all                     73,441       73,810       +0.50%
Cells, buffers and ties aside  64,869       65,151       +0.43%
Flip-flops                     13,104       13,139       +35
Standard cell area             9,811.2 um2  9,840.6 um2  +0.30%
Cells and SRAMs                11,871.1 um2 11,900.5 um2
Utilization as synthesized     45.2%        45.3%
Utilization with scan          48.85%       48.97%
============================== ============ ============ ==========

The final revision adds 282 cells with buffers and ties aside, not the
8% that the specification estimates, so its partition stays near 49%
rather than the estimated 52.4%. Of the units, ``rdu_part_in`` grows by 491
cells and ``rdu_tracker`` by 158, while the unchanged ``rdu_wb_table`` loses
300, so synthesis alone moves a unit by about 2%.

5 Not run
=========

Placement and every later stage of the final revision, its partition views,
its top, and its sign-off runs. The final databases' comparison (``make
eco-final-compare``) waits for them and for the base partition's final
database, which does not yet exist.
