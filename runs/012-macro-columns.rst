.. ============================================================================
.. 012-macro-columns.rst  Table columns moved to the east core edge
.. ============================================================================

===================================================
Run 012: table columns at the east core edge
===================================================

1 Run
=====

Runs 008 and 011 placed the routing limit in the band at the table
columns, where the wiring from the z-channels to track assembly crossed a
band of 240 to 289 um. This run moved the four tables against the east
core edge and kept the buffers in the three west columns, so that a middle
of full core height lies between the buffer and the table columns. The
east end, which was 373 to 398 um wide, is now that middle. The AXI pins
moved over the middle of the north edge, the east pins into the band
between the table rows, and ``scan_out`` beside the clocks on the south
edge.

Both levels were placed with ``make globalplace LEVEL=... NETLIST_READY=1
NUM_CORES=4`` in a build folder of their own, on the netlist of the frozen
RTL (commit 2a11d86), by the flow of commit 0526526. Each global placement
was then routed globally outside the flow as in run 008 (layer
adjustments 0.45, 0.35 and 0.10, five congestion iterations). Run 011's
global placements of the old arrangement were routed the same way. Nets
across the band were counted by ``scripts/band_cuts.tcl``.

2 Result
========

The table below compares the two arrangements on the same netlist. The
overflow is the sum of the congestion report.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - global placement, quick global route
     - A, run 011
     - A, this run
     - B, run 011
     - B, this run
   * - overflow
     - 22,335
     - 10,302
     - 24,692
     - 10,318
   * - of it in routing cells of no capacity (over macros)
     - 17,023
     - 8,155
     - 18,760
     - 8,096
   * - densest 100 um bin (limit 60%)
     - 55.1%
     - 58.8%
     - 55.9%
     - 58.2%

The table band now carries 160 to 470 nets across 240 to 289 um, and the
middle 970 to 1,240 across 1,194 um. What is left lies over and between the
buffer columns (x 600 to 1,800 um), where 890 to 1,060 nets cross 338 um.
At the worst cut (x = 1,500 um in B) the largest pairs lie inside one unit:

.. code-block:: text

   x = 1500 um, band 337.7 um, 1061 nets across
       zchannel1 -> zchannel1                  233
       zchannel2 -> zchannel2                  185
       match -> match                          109
       zchannel0 -> zchannel0                   91
       register_file -> register_file           65

The picture shows the registers of revision B by unit. The queues of one
detector layer gather in one blob for each channel, but the blobs of the
three channels alternate along the band, so every cut carries the wiring of
all three channels, and the match unit's selection spreads with them.

.. image:: 012-tmu_b-units.png

3 Diagnosis
===========

The arrangement takes the table columns out of the z-channel traffic and
halves the overflow, and is kept. The rest is the netlist's own wiring in
the buffer band: the three channels' windows travel to a selection of all
1,650 bits, and the settings of the register file spread along the band.
The head selection in the channels and the settings at their consumers,
with the queue slots on clock gates, are the next changes.

4 Not checked
=============

Only global placement was run. Timing, the tree and the flow's own global
route were not run. The densest bins of this run lie at the east end
(58.8% in A, 58.2% in B), near the 60% bar.
