.. ============================================================================
.. 022-eco.rst  The ECO on run 021's routed databases, by incremental route
.. ============================================================================

==================================================================
Run 022: the ECO on run 021's routed databases, incremental route
==================================================================

1 Run
=====

Run 022 takes run 021's routed databases (``5_route.odb`` of both levels,
the netlist of commit 17de22c) through the finish stage with the ECO of
commits edb0991 and 89b4d62 (``flow/eco.tcl``), seven threads a level,
side by side:

.. code-block:: text

   make -f $FLOW_HOME/Makefile DESIGN_CONFIG=flow/tmu_X/config.mk \
        WORK_HOME=build/run022/tmu_X NUM_CORES=7 do-finish do-gds

The work folders hold copies of run 021's synthesis, the route stage's
database, its SDC files and its violation report; nothing upstream of the
route was run again.

The ECO was rewritten for this run. Until run 021 each of its reroutes was
a full global route of the whole database, which gave every net new guides
and, with the kept wires as obstacles, left 308 overflow on the rerouted
nets (run record 018, section 4: setup -3.22 ns before the repair, -6.78 ns
after the reroute). The ECO now follows the recipe of ``signoff help
closing`` (ECOs):

1. Extraction of the routes as they stand in a session of its own, with
   the kit's maximum and minimum rules (slow and fast corner), read back
   over placement estimates.
2. Antenna pins (diodes and buffers of this flow, ``diodes.tcl``), a clock
   buffer beside the register clock pins whose slew is over 0.20 ns at the
   slow corner (commit 89b4d62), then ``repair_design`` and the flow's
   ``repair_timing_helper`` (setup and hold), all with no incremental
   global route open.
3. Legalization of the new and resized cells with every other cell
   locked.
4. An incremental global route: inside it, every net whose pins changed
   or moved, and the signal nets that the route stage's violation report
   names (revision A's net with the two met5 shorts), lose their wires and
   are made anew with the same name, type and pins, so that only they get
   new guides. The clock tree's non-default rules are off while the route
   is open and on again for the detailed route.
5. The detailed route of the unrouted nets among the kept wires.

Two faults of the first version were found on the way, each in a probe or
a stopped start of this run:

* With the incremental route opened ahead of the repairs (as the recipe
  has it), ``repair_timing`` stopped revision B's first start after five
  minutes with GRT-0703 (no segment connects to the pin position). The
  repairs now run with no route open.
* A net made while no incremental route is open is unknown to the router
  when the route is opened later: in a probe on run 021's routed
  database of revision B, a new buffer's output net got no guide, with or
  without one of its pins taken off and on again inside the route; made
  anew inside it, the same net got seven. Hence step 4.

In a probe on the same database, an incremental route opened and closed in
a fresh session kept the guides of 87,286 nets and rerouted a touched net
in 3 seconds.

2 Repairs
=========

The ECO's own extraction read the same setup figures as run 021's
sign-off on the same databases (A -1.942 ns, TNS -181.6 ns; B -1.830 ns,
TNS -101.9 ns), so its timing is taken as sign-off's.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - step (round 1)
     - revision A
     - revision B
   * - before: setup, hold (slow or fast corner), slew and cap misses
     - -1.942 ns (TNS -181.6), -0.102 ns, 264, 92
     - -1.830 ns (TNS -101.9), -0.096 ns, 197, 87
   * - antenna pins: diodes, buffers (diodes dropped as over 50 um away)
     - 494, 75 (14)
     - 480, 88 (28)
   * - clock buffers: nets, buffers
     - 71, 167
     - 67, 173
   * - ``repair_design``: resized, buffers
     - 46, 76
     - 30, 105
   * - ``repair_timing`` setup: removed, resized, inserted, cloned, pin swaps
     - 30, 418, 131, 2, 204 (141 s)
     - 32, 156, 35, 0, 96 (278 s)
   * - hold buffers
     - 44
     - 47
   * - after, on estimates for the changed nets
     - -0.680 ns (TNS -14.6), hold 0.000 ns, 61 slew, 6 cap
     - -1.237 ns (TNS -13.0), hold +0.001 ns, 25 slew, 4 cap
   * - nets rerouted
     - 2,389
     - 1,736

The repair on extracted parasitics does far more than the flow's repair on
global-route estimates did (run 021's last repair round on the global
routes ended at -4.01 ns in A): the long nets that the detailed route made
are seen as they are, and sizing and buffering them pays.

3 Detailed route of the changed nets
====================================

First start (ECO of commit 89b4d62, all four edits): the detailed routes
of both levels started at 14:33 UTC and were stopped at 15:39 after their
eleventh pass:

.. code-block:: text

   A: 50835 20465 20159 12306 11121 10342 10043 9843 9672 9423 8936
   B: 42271 14129 13027  7579  6216  5829  5550 5362 5247 5089 4698

   A, pass 10:  Viol/Layer      met1   met2   met3   met4   met5
                Metal Spacing     18     10    194    107    731
                Short             44   1851   3949   1636    396
                16 min 11 s for the pass; wire 5,560,452 um (5,115,531 um before)

The violations fell by 2 to 5% a pass from the fourth pass on, and the
passes grew longer (A: 2 min 24 s for the eighth, 16 min 11 s for the
eleventh), so the route would not have ended within the session; it was
stopped. The shorts lie on met2 to met4, the layers of the band's
crossings, and the wire grew by 445,000 um in A, far more than the
2,389 rerouted nets' share: the router's first pass reroutes every net in
a worker that holds an unrouted one, so an ECO of this size is close to a
new detailed route of the band, in a map that the kept wires fill. The
incremental global route ended with congestion (GRT-0115) in both levels.

Second start (commit 08fde08): only the electrical and timing repairs
(``ECO_STEPS = design timing`` in drt.mk); the antenna cells and clock
buffers stay out until a change of that size is seen to route.

Second start, repairs (round 1):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - step
     - revision A
     - revision B
   * - ``repair_design``: resized, buffers
     - 46, 70
     - 30, 99
   * - ``repair_timing`` setup: removed, resized, inserted, cloned, pin swaps
     - 27, 402, 140, 2, 194 (296 s)
     - 24, 206, 78, 3, 116 (106 s)
   * - hold buffers
     - 5
     - 2
   * - after, on estimates for the changed nets
     - setup -0.655 ns (TNS -14.2), hold +0.002 ns, 62 slew, 6 cap
     - setup -0.103 ns (TNS -0.3), hold +0.002 ns, 36 slew, 4 cap
   * - nets rerouted (revision A's shorted net among them)
     - 1,673
     - 1,116

Without the antenna cells and clock buffers the timing repair ends nearer
its goal in B (-0.103 ns against -1.237 ns in the first start), and the
reroute is about 30% smaller. The detailed routes (seven threads a level,
from 15:56 UTC):

.. code-block:: text

   A: 21298 6545 5710 1658 1006 676 520 461 423 398 336 274 ...
   B: 19318 6408 5253 2207 1483 1084 917 782 650 515 ...

   A, pass 11:  Viol/Layer      met1   met2   met3   met4   met5
                Metal Spacing     28      9      2      0     11
                Short             49     48     92     32      3
                7 min 14 s for the pass (8 min 57 s of processor time:
                the few windows with violations run nearly alone)

Revision A's detailed route ended after 60 passes (95 minutes) with 6
violations, all shorts on met5; the ECO stage took 6,556 s in all:

.. code-block:: text

   A: 21298 6545 5710 1658 1006 676 520 461 423 398 336 274 238 162 111 107
      107 119 97 97 95 95 32 32 32 34 34 19 19 19 8 8 7 8 8 7 ... 6 11 11 11 6 6 6
   B: 19318 6408 5253 2207 1483 1084 917 782 650 515 363 257 257 209 131 94
      (stopped at 18:19 UTC during its 17th pass, to free the cores for
      CI; revision A's result had shown by then what the reroute does)

4 What the reroute did to timing (revision A)
=============================================

The ECO's extraction of the final routes:

.. code-block:: text

   ECO final: setup WNS -14.521 ns (TNS -3623.5 ns), hold WNS 0.003 ns, 261 slew and 72 capacitance misses
   [INFO ANT-0002] Found 396 net violations.

against -0.655 ns on the repair's own estimates and -1.942 ns before the
ECO. The worst path (a probe on ``6_final.odb`` with the ECO's slow SPEF)
runs from ``g_channel[1]``'s ``reference_head[0]`` to ``stay_low[28]``:
the net of ``rebuffer36572`` (a buffer of the repair) came back at
1.162 pF with 4.27 ns of wire delay and an 8.1 ns slew at its load, and
the next repaired net (``wire35240``) at 0.686 pF and 1.96 ns.

Net lengths of the final database against run 021's routed database (a
probe reading both databases' wires and pin spreads):

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - nets
     - run 021
     - run 022 (A)
   * - nets that the ECO made: count, wire, pin spread
     - (none)
     - 216, 51,014 um, 16,251 um (3.1 times); the worst 6,037 um for a
       spread of 581 um
   * - nets whose length changed (3,288; 1,673 were unrouted by the ECO,
       the rest moved by the detailed route), wire
     - 759,661 um
     - 904,552 um
   * - of those, routed over three times their spread and over 200 um
     - 23
     - 89
   * - the whole design's wire
     - 5,117,319 um
     - 5,302,079 um

So the incremental route repeats what run 018 found with the full route
and run 021 found in the flow's own antenna rounds: nets routed after the
others, in a map that the kept wires fill, detour. The incremental global
route ended with congestion (GRT-0115) in both levels; its guides were not
judged before the hour-long detailed route, which is where the next
attempt must judge them (guide length against pin spread for every net
that the repair made, before any detailed routing).

5 Sign-off of revision A
========================

``signoff run`` on a copy of revision A's configuration whose synthesis and
layout paths name this run's folder (``-j 6``, from 17:38 UTC), on the
final database of the ECO's second start:

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - check
     - run 021 (A, no ECO)
     - run 022 (A, ECO)
   * - ``slack``
     - setup -1.94 ns, 256 endpoints, TNS -181.6 ns; hold -0.136 ns (tt)
     - setup -14.521 ns at ss (791 endpoints, TNS -3,623 ns; ``reference_head[0]``
       to ``stay_low[28]``), -3.14 ns at tt; hold -0.016 ns (tt, 2
       endpoints, a projection register into a queue slot's scan input)
   * - ``clocks``
     - port skew 1.099 ns (2 of 506 over); clock slew 863 ps on 188 pins
     - port skew 1.161 ns (2 of 506 over); clock slew 857 ps on 193 pins
       (the clock-leaf step was left out)
   * - ``electrical``
     - ss: 264 slew, 92 capacitance pins
     - ss: 261 slew (worst 11.07 ns), 72 capacitance pins (worst 1,003 fF
       on ``stream_low[21]``'s output, a rerouted net)
   * - ``antenna``
     - 395 nets
     - 396 nets
   * - ``routing``
     - fails on 2 met5 shorts
     - fails on 6 met5 shorts (section 6)
   * - ``lvs``
     - fails on the 2 shorts
     - fails: the met5 shorts, and an open and a short at
       ``rebuffer30739`` (below)
   * - ``grid``
     - passes
     - fails: ``rebuffer30739``'s VPWR and VGND pins are cut off
   * - ``ir``
     - 0.84% / 0.71%
     - cannot run (an error): VPWR and VGND are not in one piece, for the
       same cell
   * - ``drc``
     - passes
     - passes (1,585 s; density not checked)
   * - ``rtl``, ``gatesim``, ``equiv``, ``crossings``, ``power``
     - pass
     - pass

The verdict is ``SIGNOFF FAIL tmu_a_run022 (not signed off): 21 passed;
failed: grid, routing, ir, lvs; open: antenna, slack, clocks, electrical,
record``.

``rebuffer30739`` is a buffer that the ECO's repair resized to
``sky130_fd_sc_hd__probec_p_8``, a probe cell whose metal shapes reach
every layer and which the platform's list of barred cells names: the
finish stage's environment does not carry ``DONT_USE_CELLS``, so the
ECO's repairs could pick any cell. The ECO now bars the platform's list
(``ECO_DONT_USE_CELLS`` in drt.mk, set from the platform's list when the
stage runs; committed after this run, not yet run). The ECO's first start
may have used such cells as well; it was not read. The layout picture of
this final database is ``022-tmu_a-layout.png`` (``scripts/layout_picture.py``
on its GDS).

6 Revision A's met5 shorts
==========================

The six shorts that the ECO's detailed route left, and the two of run
021's route, all lie at x 1,503 to 1,582 um and y 372 to 455 um on met5,
between nets and the VPWR and VGND straps. That window is the upper part
of ``u_buffer[2]``'s SRAM (placed at x 1,202 um, y 65.6 um, about 480 um
wide and 397 um high), whose obstructions cover met1 to met4: a route
across the macro has met5 alone, between the straps. The shorted nets of
run 022 are run 021's net (``g_projection[1]``'s ``partial_pid[0]``) and
two nets that the ECO made or rerouted (``net28250``, spread 365 um, and
``net28378``). Revision B's route, with the same macro, routed nothing
there. The cause is thus routes across a macro: the global router gives
met5 over the macros its full capacity, while the detailed router finds
it taken by the straps. A region adjustment on met5 over each macro in
the global route, so that no route is planned across a macro, is the fix
to try; it was not run in this session.

7 Weaknesses and open points
============================

* No level is signed off, and no final database of this run is better
  than run 021's: the ECO's reroute set revision A's setup to -14.52 ns.
  The Makefile now runs the finish stage without the ECO by default
  (``SKIP_ECO ?= 1``); ``make finish SKIP_ECO=0`` runs it.
* The ECO's antenna and clock-leaf steps are written but left out
  (``ECO_STEPS``); their first start did not converge in detailed routing.
* Revision B's ECO was stopped in its detailed route (94 violations after
  16 passes); it has no final database or sign-off figures.
* The sign-off runs used a copy of the level configuration with this
  run's paths, not the committed files; the work folders were made by
  copying run 021's route-stage files, so make's keys of those stages do
  not exist there.
* The probes of sections 1, 4 and 6 are scripts kept outside the
  repository.
* The ECO's barred-cell fix (section 5) has not been through a run.
* The hand-off views were not rebuilt: no database of this run is a
  candidate for hand-off.
