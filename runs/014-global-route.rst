.. ============================================================================
.. 014-global-route.rst  Both revisions through the tree and global route
.. ============================================================================

=======================================================
Run 014: both revisions through the tree and global route
=======================================================

1 Run
=====

Run 014 takes run 013's netlist (77,102 cells, RTL of commit 7aa4906) with
the floorplan fixes of run 013 through placement, the clock tree and its
repair, and the flow's own global route, in both revisions. It was run by
``make globalplace-all NUM_CORES=4``, then ``make cts`` and ``make finish``
for each level with ``NUM_CORES=7``, on the flow of commits e0a3587 to
b3ff18e. The global router now keeps no reserve on met3 to met5 and runs 30
congestion iterations (commit f583ab3), and the clock nets keep the tree's
double-spacing rule (commit 3c1eb8a).

2 Faults found on the way
=========================

Three legalization faults stopped the run and were fixed in turn:

1. The table columns, moved 8.84 um west so that a VPWR strap crosses the
   middle of their gap (run 013), left a strip of 9.5 um of rows east of
   their halos, which gets no tap cells. The global placer put 27 flops of
   the trigger's delay lines there, and detailed placement found no site
   (``DPL-0036`` on ``u_trigger.delayed_send[45]`` at x 3,098 um). Such
   strips are now blocked (commit e0a3587).
2. Repair then put three buffers of long wires over ``u_pid_weights[2]``
   and ``[0]``, up to 480 um from the nearest row, beyond the legalizer's
   default reach of 500 sites and 100 rows. The legalizer may now move
   cells up to 600 um (commit 89239dc, and ``DETAIL_PLACEMENT_ARGS`` on the
   command line of this run, which a later commit puts into the flow).
3. The antenna repair after global routing put 23 diodes beside SRAM pins
   out of the same reach, which ended revision B's route stage:

   .. code-block:: text

      [INFO GRT-0012] Found 1771 antenna violations.
      [INFO GRT-0302] Inserted 1328 jumpers for 1093 nets.
      [INFO GRT-0012] Found 968 antenna violations.
      [INFO DPL-0034] Detailed placement failed on the following 23 instances:
      [ERROR DPL-0036] Detailed placement failed.

   Legalized again with the wider reach (commit b3ff18e), those diodes
   left revision A's global-route database without routes, so that its
   detailed route stopped at once (``Global routing failed``). The repair
   was then made with jumpers only (commit 9b75d10): it cut the violations
   on the global routes from 1,870 to 1,029 nets in A and left 964 in B,
   but the database again held no global routes and detailed routing
   stopped the same way in both revisions. A repair in the hook after the
   global route, where the flow has already written its guides, therefore
   loses the routes, whatever it inserts. The antennas are now only
   reported there, as in run 011, whose route reached detailed routing
   (commit ec24887), and their repair moves to the routed database. The
   route stage of both revisions was started again on this flow.

3 Timing after the tree
=======================

The repair after the tree ends as below (flow log, ss_100C_1v60 with 5%
OCV on placement parasitics and propagated clocks, setup margin 0.1 ns,
hold margin 0.05 ns at both corners).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - after the tree and its repair
     - revision A
     - revision B
   * - setup WNS
     - -0.066 ns
     - +0.084 ns
   * - hold endpoints repaired, buffers
     - 3,037, 414
     - 3,201, 1,090
   * - worst setup endpoint
     - ``g_channel[0].u_zchannel.stay_high[43]``
     - ``g_channel[0].u_zchannel.reference_count[1]``

Run 009 read -0.45 ns (A) and -1.16 ns (B) at the same point, with 13 and
2,263 hold buffers.

4 Global route
==============

Revision B's global route reached 51 overflow after 30 iterations, from
6,599 after the fifth, and revision A's 45, from 1,576 (router's reports).
Revision B:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   met1            363188        172759           47.57%             1 /  0 /  1
   met2            373486        200131           53.58%             0 /  1 /  8
   met3            438056        201065           45.90%             2 /  0 / 34
   met4            306877         89217           29.07%             1 /  1 /  7
   met5             78184         19463           24.89%             1 /  0 /  1
   Total          1559791        682635           43.76%             5 /  2 / 51

Revision A ends with 3 / 2 / 45 (met3 38, met4 4, met2 2, met5 1) at a
usage of 41.63% and 6.37 m of wire. The table compares the runs.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - global-route overflow
     - revision A
     - revision B
   * - run 009 (frozen netlist, tables in the band)
     - 27,540
     - 29,469
   * - this run
     - 45
     - 51

The clock nets kept the tree's double-spacing rule, except where the
router took it off to reduce congestion and started its iterations again:
on two nets in revision A (``clk`` and the clock of one queue slot gate)
and one in B.

.. code-block:: text

   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clk

The overflow left lies in the band between the buffer columns (x 800 to
1,800 um, y 400 to 800 um). The picture shows revision B's registers by
unit after the tree (z-channels 0, 1 and 2 in olive, dark green and dark
red, match in orange, track assembly in black).

.. image:: 014-tmu_b-units.png

5 What is left
==============

The bar of a global route without overflow is not met (45 in A, 51 in B).
On commit ec24887 revision B's route stage passed its global route again
(51 overflow) and started detailed routing, so the routes are kept when the
antennas are only reported (1,234 nets and 1,621 pins break an antenna
rule on its global routes); revision A's global route was still running.
Both route stages had not ended when this record was written, and their
result is read in the next run record. The GDS and sign-off were not reached.
Timing was read only from the flow's repair log, not from an own session
or sign-off. Antennas are not repaired anywhere in the flow now. The build
folder still holds run 011's later-stage databases (``5_route.odb``,
``6_final.odb``) until the new route stage replaces them, so they must not
be read as this run's.
