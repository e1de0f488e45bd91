.. ============================================================================
.. 007-tmu_a-strip.rst  Revision A with its strip kept free of logic
.. ============================================================================

===============================================
Run 007: revision A with the strip kept free
===============================================

1 Run
=====

Revision A was started in ``build/r007`` with ``make finish LEVEL=tmu_a
NETLIST_READY=1 WORK_ROOT=build/r007 NUM_CORES=8`` on the netlist of run
006 (RTL of commit c2e9dea), with the soft blockage of commit aacc780 over
the strip above the north macro row. Its tree stage ran with the clock
fixes of run 006; its route stage ran under the bounded settings of commit
aacc780 and stopped at the flow's incremental route (``GRT-0116``), as run
006's revision B did, and was started again with commit 777773b.

2 Placement and tree
====================

``make check-floorplan STAGE=3_3_place_gp``:

.. code-block:: text

   PASS  utilization  starting 41.8%, target 42.0% (673332 um2 of cells, 1610073 um2 free)
   PASS  density      highest 54.6% in the 100 um bin at (222, 752), limit 60%

The placer raised its target density to 0.55 (``GPL-0023``), since the
blocked strip leaves less room, and put 9 cells (171 um2) in the strip over
the macro columns, against 7,366 in run 006. After the tree, the flow's
repair ended at:

.. code-block:: text

   final | ... |   -0.347 |  -153.5 |   -2.9 |   47 | u_tracklet_path.g_channel\[0\].u_...
   [INFO RSZ-0032] Inserted 2339 hold buffers.

A session of its own on ``4_cts.odb`` (both corners, propagated clocks,
placement parasitics) read:

.. code-block:: text

   tns max -10.39
   wns max -0.43
   worst slack min 0.05

The worst path runs from the head pointer of a layer queue in channel 2
through the grant to the reference count of channel 1 (-0.43 ns); the
reference count's paths into the window bounds follow at -0.21 ns. The
standard cell area after the tree and repair is 829,592 um2.

3 Global route
==============

.. code-block:: text

   [INFO GRT-0096] Final congestion report:
   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   met1            386467        228779           59.20%             5 /  1 / 11086
   met2            403570        242679           60.13%             1 /  6 / 5824
   met3            417248        233509           55.96%             6 /  1 / 5522
   met4            283190        124501           43.96%             1 /  5 / 3297
   met5             48455         23436           48.37%             2 /  1 / 4236
   Total          1538930        852904           55.42%            15 / 14 / 29965

Keeping the strip free removed the overflow over the north macros that run
006 showed in revision A, but the total stays at the level of revision B
(28,850): the overflow sits in the band's east part and the east end, at
most 1,032 in one 200 um bin (x 2,200 to 2,400 um, y 400 to 600 um),
between and over the table macros. This is the floorplan limit that the
README lists: the band at the tables is too narrow for the track assembly
and the east-west traffic through it.

4 Not reached or not checked
============================

* The second start of the route stage, with ``flow/route.tcl`` as it stood
  before commit 3f480d7 (antenna repair on the global routes, which placed
  its 5,018 diodes legally here), was in global routing when this record
  was written; detailed routing, GDS and the sign-off run were not
  reached.

.. image:: 007-tmu_a-placement.png
   :width: 100%
   :alt: Revision A after the clock tree and repair, run 007

The picture shows the database after the tree and repair (``4_cts.odb``),
rendered from its DEF by ``scripts/layout_picture.py``: the strip above the
north row is empty over the macro columns.
