.. ============================================================================
.. 010-queue-blocks.rst  Placement study with the queues held by layer
.. ============================================================================

==================================================
Run 010: placement with the queues held by layer
==================================================

1 Run
=====

Run 008 found that the flops of every unit spread over most of the band's
length, so that about 1,000 nets cross every cut of it. This run tried a
placement that follows the data flow. The queues of one detector layer in
all three z-channels take the same tracklets from the crossbar and hand
their heads to the same layer of the match unit, so the three queues of
each layer were to stay in one column of the band, beside the layer's
buffer. The 15 queues hold 155,568 um2, 26% of the synthesized cell area.

Only revision B, the tighter level, was placed, with ``make floorplan`` and
``make globalplace LEVEL=tmu_b NUM_CORES=4`` in a build folder of its own,
on a netlist synthesized from the frozen RTL (commit 2a11d86) by the flow of
commit ae894f7. That flow names every mapped cell inside its module, so
that each flat cell carries its unit's instance path (88,401 cells, as in
run 009), and holds the queues of layer 0, 1, 3, 4 and 5 as blocks during
global placement. The global placement was then routed globally outside
the flow, as in run 008, and compared with run 009's placement of the same
level.

2 Fences of the placer
======================

The first variant put each layer's queues (3,933 cells, 35,937 um2) into
a fence of 71,973 um2 in the half of the band beside the layer's buffer,
with ``odb::dbRegion_create`` and ``odb::dbGroup_create``. A small test on
the platform's own example design had kept the members inside and the
other cells out. On this block the placer computed a negative target
density for every fence:

.. code-block:: text

   [INFO GPL-0015] Region area:                 71972.778 um^2
   [INFO GPL-0017] Fixed instances area:       2347961.882 um^2
   [INFO GPL-0019] Utilization:                    -0.558 %
   [WARNING GPL-0302] Target density 0.5000 is too low for the available free area.
   Automatically adjusting to uniform density -0.0100.

The fixed area that the placer counts for a fence is that of every fixed
instance in the core, the ten macros among them, and not the part inside
the fence. The placement did not converge: at iteration 2,383 its wire
length was 15 times that of run 009 at the same overflow, and it was
stopped.

3 Blocks held during placement
==============================

The second variant packs each layer's queue cells into the rows of the same
box at the placer's target density of 0.5, in the order of their place in
the placer's first rough placement, and marks them FIRM, so that the
placer keeps them and places the rest around them. Hook
``flow/fences.tcl`` (commit ae894f7) releases them after global placement,
before the scan chains are stitched. Spread by rank alone, the cells
overlapped, and the placer diverged on a small test (``GPL-0305``), so
they are packed without overlap, row by row.

The placement converged, and the table below compares it with run 009's.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - revision B, global placement
     - run 009
     - run 010, queue blocks
   * - placer's wire length at the end
     - 3.76 m
     - 6.71 m
   * - densest 100 um bin (limit 60%)
     - 55.9%
     - 75.7% at (822, 752)
   * - global-route overflow (quick route)
     - 35,295
     - 601,945
   * - global-route wire length
     - 7.44 m
     - 13.35 m

The densest bin lies in the block of layer 4: the placer filled the free
half of each block with other cells. The wire length nearly doubled.
The logic that reads the queue heads (the window compares of the z-channel
and the selection of the match unit) belongs to every layer at once, and
the placer could not bring it next to five fixed blocks in three columns.

.. image:: 010-tmu_b-queue-blocks.png

4 Placer modes
==============

Two settings of the placer were tried on the same floorplan of revision B,
each from its own copy of run 009's floorplan database with ORFS's
``do-3_3_place_gp`` step and the setting on the command line:

* ``GPL_ROUTABILITY_DRIVEN = 1`` with ``-routability_max_density 0.58``,
  which keeps the routability mode under the 60% bar of the first
  placement, once with the placer's own congestion estimate and once with
  ``-routability_use_grt``. In its first routability iteration the mode
  asked for 145,911 um2 (+19.7%) and 274,171 um2 (+37.0%) of inflation:

  .. code-block:: text

     [INFO GPL-0041] Total routing overflow: 3082.1067
     [INFO GPL-0042] Number of overflowed tiles: 46267 (53.97%)
     [INFO GPL-0051] Inflated area:              145911.078 um^2 (+19.71%)
     [INFO GPL-0079] New target density: 0.66013885
     [INFO GPL-0053] Target density 0.6601 exceeds the maximum allowed 0.5800.
     [INFO GPL-0055] Reverting inflation values and target density from the
                     iteration with minimum observed routing congestion.

     (with -routability_use_grt)
     [INFO GPL-0051] Inflated area:              274171.469 um^2 (+37.04%)
     [INFO GPL-0079] New target density: 0.75569886

  Both reverted to the placement without inflation, which is the flow's,
  and were stopped.
* ``-timing_driven_nets_percentage 30`` in place of the default 10, so that
  more of the long nets get the timing weight that shortened the wire
  length in run 008. The wire length matched run 009's at every report
  (3,830,923,752 at iteration 435), and the run was stopped.

By the placer's own estimate, the cells need 20% to 37% more room to route
than the 60% bar of the first placement leaves them.

5 Result
========

Neither variant is usable, and commit 5e3c706 takes the blocks out of the
flow and restores synthesis as it was, so that run 009's databases match
the flow. With run 005 and 006 (the flow's density, layer adjustments and
congestion iterations), run 008 (screens over the band and placement
without timing drive) and this run (queue blocks and the placer's
routability mode), three different attempts have missed a
routable placement of the netlist in this outline. The routing items stay
in ``signoff/pending`` with run 009's figures, and hand-off goes on from
run 009's routed databases, which are not signed off.

6 Not checked
=============

Revision A was not placed. Neither variant went past global placement, and
timing was not read.
