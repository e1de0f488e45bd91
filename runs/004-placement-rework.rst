.. ============================================================================
.. 004-placement-rework.rst  Placement on the rebuilt floorplan, stopped
.. ============================================================================

=============================================
Run 004: placement on the rebuilt floorplan
=============================================

1 Run
=====

Both levels were started with ``make finish NETLIST_READY=1`` (revision A
with ``NUM_CORES=8``, revision B with 4) on the netlist of the RTL of commit
50edbf3 (82,657 cells, 573,131 um2), with the flow of commit 4588832. That
flow changes four things against run 003:

* the outline is sized for the netlist as it enters placement, with every
  flop counted as its scan flop (647,490 um2 instead of 573,131 um2);
* neighbouring macros stand 60 um apart instead of 40 um, and the 20 um
  between the two halos of each gap is a placement blockage as well;
* the die margin is 27 rows (73.44 um) instead of 16, so that the read-port
  edges of the 32x256 macros lie 1.74 um (south) and 1.32 um (north) beyond
  a global-routing cell edge;
* the clock tree balances levels across the clock gates and buffers tree
  wires every 100 um (``CTS_ARGS``).

The run was stopped in detailed placement, which failed in revision A, and
revision B was stopped in design repair. It decided two changes: the gap
blockages become soft (flow), and the walk loop of the z-channel is
restructured (RTL, commit c2e9dea).

2 Global placement
==================

``make check-floorplan STAGE=3_3_place_gp`` reports on the global placement:

.. code-block:: text

   tmu_a  PASS  utilization  starting 41.9%, target 42.0% (647490 um2 of cells, 1545572 um2 free)
   tmu_a  PASS  density      highest 54.9% in the 100 um bin at (422, 573), limit 60%
   tmu_b  PASS  utilization  starting 46.4%, target 46.7% (647490 um2 of cells, 1394564 um2 free)
   tmu_b  PASS  density      highest 55.6% in the 100 um bin at (222, 473), limit 60%

The placer kept its target density of 0.55 in both levels
(``GPL-0023 Placement target density: 0.5500``), where revision B had
raised it to 0.59 in run 003. Revision B's densest bin fell from 62.0% to
55.6%, under the 60% bar of design review R9. Every other floorplan item
passed in both levels, the 16 scan chains included.

3 Detailed placement
====================

Detailed placement of revision A stopped:

.. code-block:: text

   Total Placement Failures:        167
   [INFO DPL-0034] Detailed placement failed on the following 167 instances:
   [INFO DPL-0035]  u_reset_control.u_axi_reset_sync.stage\[1\]
   [INFO DPL-0035]  u_tracklet_path.g_link\[2\].u_link_input.write_data\[26\]
   [INFO DPL-0035]  wire30182
   [ERROR DPL-0036] Detailed placement failed.

Of the 167 cells, 138 are buffers that design repair put on long wires
(``wire*``, ``load_slew*``), ten are tie cells of the SRAM wrappers of
``u_buffer[1]`` and ``u_buffer[2]``, and the rest sit at the clock and reset
pins, which enter the south edge below the gap between ``u_buffer[2]`` and
``u_coefficients``. With the gap blockage hard, each 60 um gap was a blocked
column from the south core edge up to the band, and cells placed in it had
no legal site within the legalizer's reach. The gap blockages are now soft
(``flow/macros.tcl``): the global placer still leaves the gaps free, and the
legalizer may put such buffers there.

4 Timing after design repair
============================

The design-repair database of revision A (``3_4_place_resized.odb``) was
timed in a session of its own, at ss_100C_1v60 with placement parasitics and
ideal clocks:

.. code-block:: text

   tns max -1032.60
   wns max -7.05
   worst slack min 0.45

This compares with -8.58 ns at the same point of run 003. The worst setup
slack of each start and end group among the 400 worst endpoints is given in
the table below.

.. list-table::
   :header-rows: 1
   :widths: 46 40 14

   * - from
     - to
     - slack (ns)
   * - z-channel ``advanced``
     - event control ``flush_lost_late``
     - -7.05
   * - z-channel ``advanced``
     - event control ``discarded_late``
     - -6.60
   * - z-channel ``advanced``
     - z-channel ``references_lost``
     - -6.53
   * - z-channel ``advanced``
     - z-channel ``reference_count``
     - -5.99
   * - z-channel ``advanced``
     - z-channel ``reference_head``
     - -5.72
   * - z-channel ``advanced``
     - z-channel ``advanced``
     - -5.18
   * - z-channel ``advanced``
     - match ``walked``, ``channel``
     - -4.86
   * - z-channel ``advanced``
     - z-channel ``hits_discarded``
     - -4.27
   * - z-channel ``reference_count``
     - z-channel ``advance_high``
     - -2.33
   * - event control ``next_event``
     - event control ``tag_counter``
     - -1.91

Every one of the worst paths starts at a z-channel's ``advanced`` flag. The
worst passes 37 cells: ``advanced`` drives the multiplexers of the head and
of some 200 window-bound bits through three levels of repair buffers
(1.8 ns), then the compares, ready, the grant and the walk, and the walk
crosses the band to the event control's loss registers. Commit c2e9dea runs
the compares against the bounds of both heads and lets ``advanced`` select
among the results, and registers the losses for both outcomes of the walk
with the walk itself, so that no path leaves the loop for the event control.
The bench passes unchanged, and the netlist grows to 88,363 cells.

5 Not reached or not checked
============================

* Revision B was stopped in design repair, so its timing was not read.
* The clock tree with ``CTS_ARGS``, global routing and every later stage
  were not reached on this netlist.
