.. ============================================================================
.. 013-integrated-netlist.rst  Global placement of the reworked netlist
.. ============================================================================

=====================================================
Run 013: global placement of the reworked netlist
=====================================================

1 Run
=====

The RTL took three changes whose reason is the wiring of runs 008, 011 and
012: the head selection in the z-channels (one window of 589 bits per hop
from channel to channel to the match unit, registered on arrival, the cycle
taken from track alignment), the settings at their units on a 16-bit
settings bus, and the queue slots on clock gates in place of their load
multiplexers. The reviews of these changes added the two ZMASK halves on
one edge and the slot gates on ``clk`` (design review, sections 5 to 7).
The function sign-off (``--only lock,design,bench,coverage,mutants``)
passed on each change and on their merge.

Synthesis gives 77,102 cells and 649,024 um2, against 88,411 cells and
599,339 um2 of the frozen netlist: the slot gates took 11,000 cells out,
the new window register and the settings in the units put 1,300 in, and
the flops are larger than the multiplexers they replace. Both levels were
placed by ``make globalplace-all NUM_CORES=4`` on the flow of commit
808d445 and routed globally outside the flow as in run 008, with the
reserve of met3 to met5 at 0.10, 0.05 and 0.

2 Floorplan faults found on the way
===================================

The outline follows the smaller cell area, and the margin search of up to
twelve extra rows took 27 rows for the gcell alignment of the read-port
edges. Revision A's die came to 3,128.46 x 1,381.76 um, 4,322,781 um2,
over its outline limit of 4,254,000. The search now keeps to six extra rows
(commit 3f9f9cc). A drop of the north row by up to two rows, tried at the
same time, left a channel of 7.4 um above the north halos in revision B
that the power grid could not strap:

.. code-block:: text

   [WARNING PDN-0178] Remaining channel (88.8200, 1230.4600) - (199.2200, 1237.8400) on met4 for nets: VGND
   [ERROR PDN-0179] Unable to repair all channels.

The north row stands against revision B's edge again (commit 808d445),
and the margin is 22 rows: the dies are 4,238,310 um2 (A) and 4,085,118
um2 (B).

The floorplan check then failed its ``supplies`` item in both revisions:
in the 20 um between the halos of the two north table columns, four tap
rows were cut off from VPWR, because the only VPWR strap there lay 0.7 um
from a halo.

.. code-block:: text

   [WARNING PSM-0038] Unconnected shape on net VPWR at (2600.500um, 1120.400um) - (2602.100um, 1131.760um), layer: met4.
   FAIL  supplies               unconnected:  grid fails on VPWR

The table columns now move west until that strap crosses the middle of
their gap, 8.84 um on this netlist (commit 16900ea). This placement is
therefore not kept; run 014 places the same netlist again.

3 Result
========

The table below gives the quick global routes of this run's placements.
The router left 34 to 119 routing cells over the tables at a usage of
65,535 with no net named, an overflow of its counter and not of the wiring,
so those cells are left out of the sums.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - reserve on met3 to met5
     - 0.10
     - 0.05
     - 0
   * - revision A
     - 16,319
     - 8,439
     - 7,463
   * - revision B
     - 7,962
     - 12,586
     - 1,750

On the same settings (0.10), run 012 had 10,302 and 10,318 on the frozen
netlist with the same arrangement. The densest bins of the first placement
are 57.2% in A at (1,822, 1,160) and 59.7% in B at (2,522, 560), the latter
in the band at the table columns, 0.3 points under the bar.

The nets across the band hardly changed. The table below compares revision
B's cuts with run 011's placement (old arrangement, frozen netlist), from
``scripts/band_cuts.tcl``.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - x (um)
     - run 011, band
     - run 011, nets
     - run 013, band
     - run 013, nets
   * - 800
     - 338
     - 963
     - 330
     - 958
   * - 1,100
     - 338
     - 916
     - 330
     - 982
   * - 1,400
     - 338
     - 880
     - 330
     - 799
   * - 2,100
     - 289
     - 1,030
     - 281
     - 413
   * - 2,500
     - 240
     - 879
     - 281
     - 263

At x = 1,100 um the z-channels' own wiring is 483 of the 982 nets, and the
match unit's 67. The queues of each detector layer gather near the
buffers, the heads and the grant in the middle, and the walk loop runs
from every layer's compares to the grant, so each channel still spans the
buffer band. The picture shows the registers of revision B by unit
(z-channels 0, 1 and 2 in olive, dark green and dark red, match in orange,
track assembly in black).

.. image:: 013-tmu_b-units.png

4 Diagnosis
===========

The changes took the tables out of the traffic and cut the cells by 13%,
but the band between the buffer columns, now 330 um, still carries 800 to
980 nets across each cut. Without a reserve on the upper layers the quick
route leaves 1,750 in revision B and 7,463 in A; the results of the three
reserves do not fall in order in A, and vary between runs by more than the
setting moves them. Run 014 routes in the flow with 30
congestion iterations and no reserve on met3 to met5 (commit f583ab3).

A placement in the placer's routability mode, held under the 60% bar
(``-routability_max_density 0.58``), asked for 9.9% of inflation and a
target density of 0.59 and reverted, as in run 010:

.. code-block:: text

   [INFO GPL-0051] Inflated area:               69191.734 um^2 (+9.86%)
   [INFO GPL-0079] New target density: 0.5898411
   [INFO GPL-0053] Target density 0.5898 exceeds the maximum allowed 0.5800.

5 Not checked
=============

Only global placement and quick global routes outside the flow were run.
The counter overflow of the router was not traced to its cause.
