.. ============================================================================
.. 006-full-pass.rst  Third full pass: revision B to GDS, revision A restarted
.. ============================================================================

=====================================================
Run 006: third full pass, revision B to GDS
=====================================================

1 Run
=====

Both levels were started in ``build/r006`` with ``make finish
NETLIST_READY=1 WORK_ROOT=build/r006`` (revision A with ``NUM_CORES=8``,
revision B with 4) on the netlist of the RTL of commit c2e9dea (88,363
cells), with the flow of commit 69101ae and the SRAM clock fix of commit
2a11d86, which reached the tree stage before it ran: target density 0.50,
and the clock tree with ``-balance_levels`` only. Revision A was stopped in
global routing (section 4) and restarted as run 007 with its strip kept
free of logic. Revision B's route stage was restarted once, with
``NUM_CORES=7``, under the bounded route settings of commit aacc780 (5 extra
global-route iterations, no incremental repair at global route, 10
detailed-route iterations).

2 Placement
===========

``make check-floorplan STAGE=3_3_place_gp``:

.. code-block:: text

   tmu_a  PASS  density      highest 51.7% in the 100 um bin at (22, 1152), limit 60%
   tmu_b  PASS  density      highest 55.4% in the 100 um bin at (322, 552), limit 60%

Revision A placed at the target density of 0.50. Revision B cannot spread
that far: the placer raised its target to 0.56
(``GPL-0023 Placement target density: 0.5600``).

3 Clock tree and repair
=======================

The tree now has 6 or 7 buffers on the shortest register clock path of the
main tree (``CTS-0012``), against 20 in run 005. The flow's repair after the
tree ended at:

.. code-block:: text

   tmu_a  final | ... |   -0.387 |  -154.6 |   -1.2 |   15 | u_register_file.response_data\[6\...
   tmu_a  [INFO RSZ-0032] Inserted 2142 hold buffers.
   tmu_b  final | ... |   -0.317 |  -160.8 |   -9.2 |  142 | u_tracklet_path.g_channel\[0\].u_...
   tmu_b  [INFO RSZ-0032] Inserted 2249 hold buffers.

A session of its own on each ``4_cts.odb`` (both corners, propagated
clocks, placement parasitics):

.. code-block:: text

   tmu_a  tns max -1.95   wns max -0.40   worst slack min 0.05
   tmu_b  tns max -12.90  wns max -0.38   worst slack min 0.05
   tmu_a  Clock core_clk  6.65 source latency u_reset_control.core_reset$_DFF_P_/CLK ^
   tmu_b  Clock core_clk  6.44 source latency u_tracklet_path.u_crossbar.steer[2]/CLK ^

Revision A's worst path is the AXI read of the coefficient table
(``u_coefficients`` port 0 to the register file's response, -0.40 ns,
design review R12), followed by the walk loop from a layer queue's head to
the reference count (-0.38 ns). Revision B's worst paths are the walk loop
and the window bounds of the next head (-0.38 to -0.34 ns). Both levels are
within the 0.6 ns that the trial netlist allowed at placement.

4 Global route
==============

Revision A's first routing, summed by ``scripts/congestion_map.py`` from
the report after five extra iterations:

.. code-block:: text

   entries 16882
   Horizontal overflow  17599, of it  13009 in routing cells of zero capacity
   Vertical   overflow  10405, of it   9813 in routing cells of zero capacity
     x   1800-  2000  y    800-  1000    4688

Most of it lies over the north macros. The placer, at the lower target
density, had put 7,366 cells (76,490 um2) into the strip above the north
row over the macro columns, against 4,611 in run 005, and their nets reach
the band only through the gaps. Revision A was stopped, and commit aacc780
keeps that part of the strip free of logic with a soft blockage.

Revision B has no strip, and its first routing also overflowed:

.. code-block:: text

   entries 16065
   Horizontal overflow  24257, of it  18926 in routing cells of zero capacity
   Vertical   overflow  22792, of it  22383 in routing cells of zero capacity
     x   2000-  2200  y    800-  1000    6387
     x   2000-  2200  y   1000-  1200    5680

The overflow lies over ``u_pid_weights[1]`` and ``u_coefficients``, where
99 nets run along single rows of routing cells across the whole macro
(4,435 at y = 1,138.5 um and 2,032 at y = 841.8 um over
``u_pid_weights[1]``). The band narrows from 337.7 um at the buffers to
288.7 and 239.8 um at the tables, and there it carries the track assembly
and every east-west connection between the tracklet path and the east end;
the router spills over the macros, where only met5 runs horizontally.

After the first routing, revision B spent 44 extra iterations in rounds in
which the router dropped the tree's double-spacing rule from a few clock
nets at a time (``GRT-0273``), without converging. Its route stage was
restarted twice: with the rule taken off every clock net before global
routing (commit 8d4ecc6; ``Non-default rule taken off 45 nets``), the first
routing took 159 s and ended:

.. code-block:: text

   [INFO GRT-0096] Final congestion report:
   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   met1            360266        226149           62.77%             6 /  1 / 11571
   met2            376712        239513           63.58%             1 /  6 / 4963
   met3            387688        231893           59.81%             7 /  1 / 5926
   met4            265606        123642           46.55%             1 /  4 / 2883
   met5             44360         23324           52.58%             2 /  1 / 3507
   Total          1434632        844521           58.87%            17 / 13 / 28850
   [INFO GRT-0018] Total wirelength: 7681652 um

The flow's incremental route after power recovery then stopped on the
overflow (``GRT-0116``), because it does not pass ``-allow_congestion``;
commit 777773b gives every route of the stage that option, and the route
stage was started a third time. The final congestion report spreads the
overflow over the band's east part and the east end (14,889 horizontal and
7,737 vertical in the report's cells, 9,216 and 7,322 of them in cells of
zero capacity, at most 1,018 in one 200 um bin).

The third start of revision B's route stage ended in the stage's own
antenna repair (``flow/route.tcl``): it inserted 5,018 diodes on the global
routes (``GRT-0015``), and the congested rows left no legal site for some
of them (``DPL-0036`` on ``ANTENNA_*`` cells). Commit 3f480d7 reports the
antenna violations at global route without repairing them, and the route
stage was started a fourth time. Its first detailed-routing iteration, at
``NUM_CORES=7``, reported:

.. code-block:: text

       Completing 50% with 38151 violations.
       elapsed time = 00:17:51, memory = 5123.49 (MB).
       Completing 60% with 74982 violations.
       elapsed time = 00:19:54, memory = 5375.87 (MB).
       Completing 70% with 74982 violations.
       elapsed time = 00:25:58, memory = 5278.89 (MB).

With some 75,000 violations after most of the first iteration, ten
iterations will not route the design clean: the overflow has to go first.
The run was still going when this record was written.

.. image:: 006-tmu_b-placement.png
   :width: 100%
   :alt: Revision B after the clock tree and repair, run 006

The picture shows revision B's database after the tree and repair
(``4_cts.odb``), rendered from its DEF by ``scripts/layout_picture.py``.

6 Not reached or not checked
============================

* Revision A was stopped in global routing and continued as run 007.
* Revision B's detailed routing, GDS, antenna check, IR drop and the
  sign-off run had not finished when this record was written; the overflow
  above makes a clean detailed route unlikely.
* The scan shift of a routed netlist and the hand-off views were not run.
