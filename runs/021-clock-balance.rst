.. ============================================================================
.. 021-clock-balance.rst  Both levels with the clock balance and the last repair
.. ============================================================================

=====================================================================
Run 021: both levels, clock balance and a repair after the antennas
=====================================================================

1 Run
=====

Run 021 takes the netlist of run 020 (the corrected synthesis of commit
17de22c, byte for byte the same file) through both levels on the flow of
commits 6f5ec36 to 26e10c1, four threads a level up to global routing:

.. code-block:: text

   make globalplace LEVEL=tmu_a WORK_ROOT=build/run021 NETLIST_READY=1 NUM_CORES=4
   make globalroute LEVEL=tmu_a WORK_ROOT=build/run021 NETLIST_READY=1 NUM_CORES=4
   (the same for tmu_b, side by side)

Against run 020 the flow changed in four places, each for a cause read in
the runs before:

* Placement stops at 7% overflow (commit 6f5ec36). Revision B's first
  placement of run 020's netlist reached 60.1% in one 100 um bin, over the
  60% limit (CI's floorplan check on commit 7de12c7).
* Clock latency balance across the 150 clock gates after the tree (commit
  2361719, floorplan chapter, section 6): run 019's worst setup path lost
  1.15 ns to the skew between the ungated registers and the queue gates'
  registers, and the trigger's port registers were the earliest of the
  port skew.
* One more repair round on the global routes after the flow's antenna
  rounds (commits 2155514 and 26e10c1, section 3).
* Antennas repaired again inside the detailed-route stage, with the clock
  nets' non-default rules taken off first (commit 2155514, section 4).

2 Placement and tree
====================

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - step
     - revision A
     - revision B
   * - densest 100 um bin of the first placement
     - 58.8% at (222, 460)
     - 59.2% at (3,022, 560)
   * - clock balance: gates that got a chain, buffers
     - 54, 112
     - 48, 120
   * - ungated registers' mean arrival (ss, placement parasitics)
     - 6.244 ns
     - 6.410 ns
   * - latest gate's registers after that mean
     - 0.902 ns
     - 0.814 ns
   * - after the tree's repair
     - setup -0.026 ns, hold +0.050 ns (608 hold buffers)
     - setup +0.047 ns, hold +0.050 ns (888 hold buffers)

Run 020's tree of revision A, without the balance, needed 837 hold buffers
and ended at -0.267 ns; run 019's needed 2,825. No gate is left more than
0.1 ns before the ungated mean; the latest gates' registers (slot gates of
the z-channels' layer 4, behind the builder's own delay buffers) keep
their delay, since the chains only add. The placement by unit is
``021-tmu_a-units.png`` and ``021-tmu_b-units.png`` (``scripts/unit_map.py``
on the databases after the tree).

3 Global route
==============

Both levels route globally without overflow after 30 congestion
iterations: 6,413,467 um in revision A and 6,303,660 um in revision B
(run 020's revision A: 91 overflow, 6,533,423 um).

The first global route of this run showed where the setup that sign-off
reads is lost. The flow's repair on the global routes ended at -1.690 ns
(A) and -2.370 ns (B); the flow then ran its three antenna rounds (jumpers,
then 722 diodes and 78 buffers in A in the first round, 79 and 82 in the
second, 3 and 3 in the third; B alike), each rerouted incrementally, and
timed nothing after them. Timed on the routes as they then stood, setup
was -4.824 ns (TNS -972.4 ns) in A and -8.196 ns (TNS -687.8 ns) in B, and
hold -0.676 and -0.100 ns. Run 019's flow had likewise read -1.335 ns
after its repair, and sign-off read -3.88 ns on its final database. The
round added after the antenna rounds repairs what they left; its first
version opened an incremental route ahead of the repair, which then took
18 minutes for 2,000 of 88,564 nets, and both levels were stopped and run
again from the tree's database with the flow's own sequence (commit
2155514).

On the second start, which repeated the first up to the added round
exactly (the same overflow, wire length and slack before the round):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - global route, step
     - revision A
     - revision B
   * - flow's repair: setup, hold
     - -1.690 ns, -0.430 ns
     - -2.370 ns, -0.079 ns
   * - after the flow's antenna rounds (timed by the added round)
     - -4.824 ns (TNS -972.4), hold -0.676 ns
     - -8.196 ns (TNS -687.8), hold -0.100 ns
   * - added round: repair_design
     - 22 resized, 172 buffers on 144 nets (106 s)
     - 35 resized, 181 buffers on 160 nets (111 s)
   * - added round: repair_timing's own last reading
     - -4.010 ns, 494 endpoints (2,000 s)
     - -0.787 ns, 326 endpoints (1,552 s)
   * - after its incremental routes (the stage's database)
     - setup -3.418 ns (TNS -451.1), hold -0.182 ns
     - setup -2.512 ns (TNS -258.2), hold -0.100 ns
   * - antenna check at the end of the stage
     - 177 nets, 230 pins
     - 201 nets, 271 pins

The round takes back 1.4 ns (A) and 5.7 ns (B) of what the antenna rounds
cost, but neither level returns to the flow's own reading before them.
During the round the repair's reading moved up and down (A reached
-1.28 ns at its 1,686th move and ended at -4.01 ns): each move has the
estimator reroute the changed nets, and the reroutes through the crowded
band change the neighbouring nets' routes too. B's repair ended at
-0.787 ns, and its incremental route of the changed nets put it at
-2.512 ns. The nets that the repair makes are routed after the others,
around a map that the first route and the antenna cells have filled, and
these late routes are where the slack goes: the cause named in run record
019 (repair-made nets routed up to six times their spread) holds, and the
antenna rounds are the largest of the late reroutes. The new nets leave
177 and 201 antenna nets for the repair after detailed routing.

4 Detailed route
================

Both levels' detailed routes started at 09:53 (B) and 09:58 (A) UTC on 7
threads each, with the flow's antenna repair after them (drt.mk of commit
2155514):

.. code-block:: text

   A: 81476 41990 39408 12687 5806 3168 1691 1116 852 726 351 215 177 85 52
      39 39 44 35 34 33 33, then 2 in every pass to the 64th
   B: 79934 40695 38636 12829 5466 3080 1789 1271 1022 598 230 136 79 68 63
      63 27 27 27 12 12 5 ... 2 ... 1 1 1 0 (46 passes)

Revision A ended with two shorts of one net
(``u_tracklet_path.g_projection[1].u_projection.partial_pid[0]$_DFF_P_.Q``)
to the met5 straps. The antenna repair after the route then inserted 2,299
diodes in A (the 30% margin counts nets near the limit too), and the
flow's detailed route after them started over on the whole design: 75,896
violations in its first pass, about 100 minutes a round for up to three
rounds. It was stopped at 12:15 UTC. In B the repair stopped the stage on
DPL-0036 (a diode without a legal site within reach) after a clean route.
In both levels the route written before the repair
(``5_2_route_pre_antenna.odb``, drt.tcl) was taken on as the stage's
database, and the flow's fill, route and finish targets made the final
databases without the ECO:

.. code-block:: text

   cp 5_2_route_pre_antenna.odb 5_2_route.odb
   make -f $FLOW_HOME/Makefile DESIGN_CONFIG=flow/tmu_X/config.mk WORK_HOME=build/run021/tmu_X \
        NUM_CORES=7 do-5_3_fillcell do-5_route do-5_route.sdc
   make -f ... POST_DENSITY_FILL_TCL= do-finish do-gds

The antenna repair inside the stage is off again (commit e44fea5).

5 Sign-off of revision A
========================

``signoff run`` on a copy of revision A's configuration whose synthesis and
layout paths name this run's folder (``-j 7``, 12:20 to 12:39 UTC), on the
final database with the two shorts:

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - check
     - run 019 (A, run 017's netlist)
     - run 021 (A)
   * - ``slack``
     - setup -3.88 ns, 484 endpoints, TNS -508.6 ns; hold -0.036 ns (tt, ff)
     - setup -1.94 ns, 256 endpoints, TNS -181.6 ns (``walk_last`` to
       ``g_channel[1]``'s ``stay_high[28]``); hold -0.067 (ss), -0.136
       (tt), -0.102 ns (ff) on 3 endpoints, a queue slot's scan input
       from another slot, func and shift
   * - ``clocks``
     - port skew 0.864 ns (ss, 280 of 503 port registers over); clock
       slew 721 ps on 128 pins
     - port skew 1.099 ns (ss) and 0.616 ns (tt), but only 2 and 1 of 506
       port registers over (the latest queue slots, 7.32 ns against a
       mean of 6.22 ns); clock slew 863 ps on 188 pins
   * - ``electrical``
     - ss: 387 slew and 90 capacitance pins
     - ss: 264 slew (worst 4.64 ns) and 92 capacitance pins (the SRAMs'
       ``dout0``, up to 336 fF); tt 30 and 42; ff 20 and 40
   * - ``antenna``
     - 295 nets
     - 395 nets
   * - ``routing``, ``lvs``
     - pass
     - fail on the two shorts of the net above
   * - ``rtl``
     - fails (run 017's netlist)
     - every comparison item passes; the check fails only because the
       pending row ``tmu_*:rtl`` now covers nothing (row removed)
   * - ``ir``, ``power``
     - 0.84% / 0.70%
     - 0.84% / 0.71%, 160.8 mW (90.8 mW in the macros)

The verdict is ``SIGNOFF FAIL tmu_a_run021 (not signed off): 22 passed;
failed: rtl, routing, lvs; open: antenna, slack, clocks, electrical,
record``. Setup is half of run 019's miss and TNS a third: the clock
balance and the repair after the antennas moved the worst path, but it is
still the walk loop. The port skew now fails on one or two late
registers only, where run 019 had 280 over. ``make check-scan`` (16
chains, 12,481 scan flops) and ``make check-floorplan STAGE=6_final``
pass on this database. The layout picture is ``021-tmu_a-layout.png``.

Two attempts at rerouting the shorted net on the routed database were
made in a session of its own (a script kept outside the repository, not
committed): the net's wire destroyed, then (1) an incremental global route
and ``detailed_route``, (2) ``detailed_route`` along the net's stored
guides only. Both routers read 1,269 to 1,273 violations in their first
passes on a database whose flow route had ended with 2, and both were
stopped after two passes; why a fresh router session reads the routed
database so differently was not found. No final database without the
shorts exists.

6 Sign-off of revision B
========================

``signoff run`` on a copy of revision B's configuration with this run's
paths (``-j 7``, from 12:51 UTC), on the final database from B's clean
route:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - check
     - run 021 (B)
   * - ``slack``
     - setup -1.83 ns, 296 endpoints, TNS -101.9 ns (``walk_tag[1]`` to ``g_channel[0]``'s
       ``stay_low[28]``); hold -0.096 (ss), -0.126 (tt), -0.079 ns (ff) on
       a queue slot's path into ``last_position[144]``'s scan input
   * - ``clocks``
     - port skew 0.637 ns (ss), 1 of 505 port registers over
       (``g_channel[1]``'s ``references[199]`` at 7.17 ns against a mean of
       6.53 ns); clock slew 332 ps on 236 pins (tt)
   * - ``electrical``
     - ss: 197 slew pins (worst 2.58 ns at ``u_coefficients``'s ``din0[18]``)
       and 87 capacitance pins (the SRAMs' ``dout0``, up to 225 fF)
   * - ``antenna``
     - 429 nets
   * - ``routing``, ``lvs``, ``rtl``, ``ir``, ``power``
     - pass

The verdict is ``SIGNOFF OPEN tmu_b_run021 (not signed off): 25 passed;
open: antenna, slack, clocks, electrical, record``, with ``drc`` passing
(1,138 s): every failure stands in the pending list.

The project's own checks on B's final database: ``make check-scan`` passes
(16 chains, 12,481 scan flops), ``make check-floorplan STAGE=6_final``
passes (die 4,084,517 um2 against 4,091,000), and the pin comparison of
the two final databases (``make check-pins STAGE=6_final
WORK_ROOT=build/run021``) passes: 519 west, east and south pins at
identical coordinates, 120 north pins in the same order, moved 48.96 um
with the edge. ``doc/pins.rst`` is regenerated from these databases.

7 Weaknesses and open points
============================

* No level is signed off. Setup misses by about 1.9 ns in both levels on
  the walk loop; this is the third attempt at that cause that misses.
* Revision A's final database carries two shorts to the met5 straps.
* The detailed-route stage's databases are the routes written before the
  antenna repair, copied by hand (section 4); make's keys of the route
  stage name the drt.mk of commit 2155514, so ``make`` would route again.
* The global-route stage's key was written before route.tcl gained the
  snapshot of commit 26e10c1; the key file was rewritten to the committed
  content that the stage read, and its date set back so that make took
  the stage's database.
* The sign-off runs used copies of the level configurations with this
  run's paths, not the committed files.
* The hand-off views were not rebuilt from these databases.
