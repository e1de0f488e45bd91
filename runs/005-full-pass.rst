.. ============================================================================
.. 005-full-pass.rst  Second full pass: placement, tree, global route
.. ============================================================================

=================================================
Run 005: second full pass, stopped at global route
=================================================

1 Run
=====

Both levels were started with ``make finish NETLIST_READY=1`` (revision A
with ``NUM_CORES=8``, revision B with 4) on the netlist of the RTL of commit
c2e9dea (88,363 cells, 598,836 um2 as synthesized, 673,332 um2 with scan
flops), with the flow of commit f137098: the outline sized for the scan
netlist, 60 um macro gaps with soft blockages between the halos, and the
clock tree with ``-balance_levels -distance_between_buffers 100``. Revision
A ran into global routing and was stopped there for its overflow; revision
B was stopped in pin access. The run decided the clock-tree and density
changes of commit 69101ae, and a sign-off probe of its tree database found
the SRAM clock fault fixed in commit 2a11d86.

2 Floorplan and placement
=========================

The outline is 3,109.14 x 1,245.76 um of core in revision A (starting
utilization 41.8%) and 3,109.14 x 1,194.08 um in revision B (46.5%); the
floorplan chapter gives every size. ``make check-floorplan
STAGE=3_3_place_gp`` reports:

.. code-block:: text

   tmu_a  PASS  density      highest 55.2% in the 100 um bin at (2222, 552), limit 60%
   tmu_b  PASS  density      highest 55.4% in the 100 um bin at (322, 552), limit 60%

Detailed placement legalized every cell in both levels with the soft gap
blockages. After design repair, revision A read, in a session of its own
at ss_100C_1v60 with placement parasitics and ideal clocks:

.. code-block:: text

   tns max -2544.55
   wns max -5.72

The worst paths now start at the head pointers of the layer queues, which
select the compared entries, and end at the reference count and head of
the same z-channel (-5.72 and -5.35 ns), or run from the reference count
through the read of the reference queue into the registered window bounds
(-5.19 ns). None leaves the z-channel.

3 Clock tree and repair
=======================

With ``-distance_between_buffers 100`` the tree builder put 20 buffers on
the shortest register clock path of the main tree
(``CTS-0012 Minimum number of buffers in the clock path: 20``), against 6
without that option. The insertion delay reached 9.7 ns at the slow corner:

.. code-block:: text

   Clock core_clk
      9.73 source latency u_tracklet_path.u_crossbar.steer[17]/CLK ^
     -3.44 target latency u_tracklet_path.g_channel[2].u_zchannel.u_queue_gate.u_cell/CLK ^

The flow's repair after the tree ended at:

.. code-block:: text

   tmu_a  final | ... |   -1.153 |  -179.2 |  -38.9 |  164 | u_tracklet_path.u_event_control.t...
   tmu_a  [INFO RSZ-0032] Inserted 3685 hold buffers.
   tmu_b  final | ... |   -0.553 |  -172.4 |   -5.9 |   64 | u_register_file.response_data\[5\...
   tmu_b  [INFO RSZ-0032] Inserted 2294 hold buffers.

A session of its own on each ``4_cts.odb`` (both corners, propagated
clocks, placement parasitics) read -1.17 ns and -53.99 ns TNS in revision A
and -0.58 ns and -8.98 ns in revision B, with hold at +0.05 and +0.04 ns.
The worst path of revision A runs inside the event control, from
``next_event`` to ``tag_counter``; its 12.4 ns of logic are clocked 1.02 ns
later at the launch than at the capture. The worst path of revision B is
the AXI read of the coefficient table, from ``u_coefficients`` port 0 to the
register file's response (design review R12).

The same placed database of revision A was taken through the tree and its
repair once more outside the flow, with ``-balance_levels`` alone (a study
in ``build/study``): the tree then has 6 buffers on the shortest register
path, repair ended at -0.154 ns with 39 failing endpoints, and hold repair
needed 2,056 buffers. Commit 69101ae drops the buffer spacing.

4 Global route
==============

Pin access took 612 s. The first routing of revision A left overflow; the
congestion report after ten extra iterations, summed by
``scripts/congestion_map.py``, gives:

.. code-block:: text

   entries 7172
   Horizontal overflow   5109, of it   1859 in routing cells of zero capacity
   Vertical   overflow   3149, of it   2635 in routing cells of zero capacity
   bins of 200 um with the most overflow:
     x   2400-  2600  y    600-   800     623
     x   2600-  2800  y    600-   800     532
     x   2200-  2400  y    600-   800     503
     x   2200-  2400  y    400-   600     423

The router kept iterating: after 57 extra iterations, over several rounds
in which it dropped the non-default rules of the clock nets
(``GRT-0273``), the last report still held 5,058 horizontal and 2,789
vertical overflow, and the run was stopped.

The overflow lies in the band's east part and the east end, between the
tables and around the track assembly, sorter and register file. After the
tree and its repair, the 200 um bins there held 60 to 74% of cells against
an average near 44%: the placer had packed them at its target density of
0.55, and the hold buffers added to it. Commit 69101ae lowers the target
density to 0.50 and, with the shorter tree, needs fewer hold buffers. The
gaps beside the buffers (design review R10) and the north edge under the
AXI pins (R11) are not among the worst bins.

5 Sign-off probe
================

``signoff run --only gatesim,size,equiv,rtl,structure,crossings`` ran on a
configuration that named a copy of revision A's ``4_cts.odb`` as its
database (outside the repository). It found:

* 12 of the 20 SRAM clock pins on leaves behind the z-channels' queue gates
  and the settings gate (``equiv``: "12 of 501 macro inputs differ from the
  synthesised netlist"), and every bench run failing on that netlist
  (``gatesim``). ``flow/cts.tcl`` took the nearest leaf of the same clock
  port; it now takes a leaf of the same source, port or gate.
* two constant response bits and ten ignored address and protection
  inputs (``structure``), now listed under ``[[allow]]`` with reasons;
* a shift-mode reset crossing that matched nothing (``crossings``), now
  removed.

The synthesized netlist passed every bench run (``gatesim``), and the size
check passed.

6 Not reached or not checked
============================

* Global routing of revision A did not converge and was stopped, so no
  final overflow figure exists; revision B was stopped in pin access.
* Detailed routing, GDS and the sign-off run were not reached.
