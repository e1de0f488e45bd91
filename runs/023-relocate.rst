.. ============================================================================
.. 023-relocate.rst  Both levels with the walk registers moved and clock leaves
.. ============================================================================

=======================================================================
Run 023: both levels, walk registers beside their loads, clock leaves
=======================================================================

1 Run
=====

Run 023 rebuilds both levels from the committed files in an empty build
folder, on the RTL of commit 7aa4906 and the synthesis of commit 17de22c
(77,004 cell instances in ``build/synth/suva_tmu.v``), seven threads a
level, side by side:

.. code-block:: text

   make synth
   make cts LEVEL=tmu_a NETLIST_READY=1 NUM_CORES=7          (tmu_b alike)
   make globalroute LEVEL=tmu_a NETLIST_READY=1 NUM_CORES=7
   make finish LEVEL=tmu_a NETLIST_READY=1 NUM_CORES=7

Up to the tree the flow first ran unchanged (commit b583dfa) and repeated
run 021 exactly: the tree's balance read the same ungated mean arrival of
6.244 ns in revision A. The tree stage was then run again with the flow of
commit 470fab0, which changes four things, each for a cause read in runs
021 and 022:

* Launch registers beside their loads (``flow/relocate.tcl``, before the
  tree; floorplan chapter, section 5). Run 021's worst setup path of
  revision A began at ``walk_last``, left at x 32 um beside its delay line
  while its 139 loads lie about 1,980 um east.
* Clock buffers at register clock pins over 0.20 ns at the slow corner,
  before global routing (``flow/clock_leaves.tcl``; floorplan chapter,
  section 6), for run 021's clock slew of 863 ps (A) and 332 ps (B).
* Half of met5 kept back over the SRAMs in the global route (floorplan
  chapter, section 8), for revision A's shorts to the straps over
  ``u_buffer[2]`` (run record 022, section 6).
* The stage's repairs at 80% of the slew and capacitance limits
  (``SLEW_MARGIN``, ``CAP_MARGIN``), for the electrical misses that
  sign-off's extraction read where the estimates had none.

2 Placement and tree
====================

The relocation moved, with every other cell locked:

.. list-table::
   :header-rows: 1
   :widths: 20 30 25 25

   * - level
     - register
     - move
     - outputs' worst slack at placement
   * - A
     - ``u_event_control.walk_last``
     - 1,976 um (7 repair buffers taken out)
     - -2.336 ns (-0.820 ns after the move, probe on the same placement)
   * - A
     - ``u_event_control.walk_active``
     - 331 um (1 buffer taken out)
     - -0.514 ns
   * - B
     - ``u_event_control.walk_last``
     - 1,915 um (7 buffers taken out)
     - -2.005 ns

The move changes the tree that the builder makes:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - tree stage
     - revision A (run 021)
     - revision B (run 021)
   * - ungated registers' mean arrival (ss, placement parasitics)
     - 6.444 ns (6.244)
     - 6.420 ns (6.410)
   * - clock balance: buffers; latest gate after the mean
     - 95 (112); 0.573 ns (0.902)
     - 171 (120); 0.300 ns (0.814)
   * - after the tree's repair: setup
     - -0.229 ns (-0.026)
     - -0.380 ns (+0.047)
   * - hold buffers of the tree's repair
     - 341 (608)
     - 2,200 (888)

In revision B the tree's hold repair took 2,200 buffers, two and a half
times run 021's; its cause was not read in this run.

3 Global route
==============

Before routing, the clock-leaf step put 108 ``clkbuf_8`` on 48 clock nets
in revision A (worst register clock pin 0.701 ns at the slow corner on the
tree's estimates) and 110 on 46 nets in revision B (worst 0.512 ns). Both
levels route globally without overflow after 30 congestion iterations:
6,458,738 um in revision A and 6,204,790 um in revision B (run 021:
6,413,467 and 6,303,660 um).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - global route, step (setup at ss, global-route parasitics)
     - revision A (run 021)
     - revision B (run 021)
   * - flow's repair_timing, its own last reading
     - -3.254 ns (-1.690)
     - -0.831 ns (-2.370)
   * - after the flow's three antenna rounds
     - -3.279 ns, TNS -410.0 (-4.824, TNS -972.4)
     - -2.166 ns, TNS -404.6 (-8.196, TNS -687.8)
   * - antenna rounds: jumpers; diodes kept
     - 728 + 39 + 2; 845 + 211 + 6 cells
     - 770 + 49 + 5; 761 + 186 + 6 cells
   * - after the added repair round (the stage's database)
     - -4.641 ns, TNS -836.0 (-3.418, TNS -451.1); hold -0.006 ns
     - -3.211 ns, TNS -140.4 (-2.512, TNS -258.2); hold -0.028 ns

The antenna rounds cost revision A 0.03 ns and revision B 1.3 ns of setup,
against 3.1 and 5.8 ns in run 021. The added repair round then made both
levels' worst slack worse: revision B's read -0.673 ns on its own
estimates near its end, and the incremental route of the nets it changed
put the stage at -3.211 ns (its TNS fell from -404.6 to -140.4 ns);
revision A's read -1.29 ns near its end and the stage ended at -4.641 ns,
TNS -836.0 ns. Revision A's first repair on the global routes also ended
worse than run 021's (-3.254 against -1.690 ns).

4 The worst paths after global routing
======================================

Read on each level's global-route database in a session of its own (the
routes loaded with the database, global-route parasitics, slow corner; the
sessions read the stages' -3.211 and -4.641 ns).

Revision B: ``g_channel[1]``'s ``reference_count[0]`` to
``advance_high[42]``, inside one z-channel. Two things make up the miss:

* One net of 5 pins, spread over 715 um by 147 um (x 1,054 to 1,769 um),
  driven by a ``clkinv_8``, carries 0.746 pF of wire, about three times
  what its pins' spread needs: its load pin sees a slew of 3.89 ns and a
  wire delay of 2.02 ns, and the gate after it 1.49 ns. The net is the
  synthesis's own; its driver was resized by the repairs, and its route is
  one of the late incremental ones, around the filled map (the mechanism
  named in run records 019, 021 and 022).
* Clock skew inside one queue gate's subtree: the launch register's clock
  arrives at 7.133 ns and the capture register's at 6.347 ns, a 0.79 ns
  loss, from the builder's branches under ``g_layer[0]``'s queue clock
  (``clkbuf_3_7_0`` with 13 loads and 0.308 pF on one side).

Revision A: ``g_channel[0]``'s ``reference_count[1]`` to ``stay_high[41]``,
the same kind of path: an ``a31oi_2`` takes 2.99 ns behind a slow input
(1.63 ns slew at its output), and the launch clock arrives at 7.754 ns
against the capture's 6.805 ns, a 0.95 ns loss.

The walk loop's launch from the event control no longer gives the worst
path of either level at this stage: ``walk_last`` stands beside the
z-channels. What is left is the loop inside the z-channels, with its
skew between the queue gates' subtrees and the late reroutes.

A full global route of B's repaired database from scratch (the same
settings, in a session of its own, two threads) was tried as a probe, to
see how much the late incremental routes cost: setup -1.938 ns (TNS
-166.0 ns) against the stage's -3.211 ns, but hold -0.439 ns, 87 overflow
after 30 congestion iterations and their extra iterations (6,558,077 um),
and 855 antenna nets (the jumpers of the antenna rounds are lost with the
old routes). A fresh route therefore wins back 1.3 ns of worst slack, but
is not ready for detailed routing as it stands.

5 Detailed route
================

Both detailed routes started when their global routes ended, on seven
threads each (``make finish``), revision B at 22:17 UTC and revision A at
23:15 UTC:

.. code-block:: text

   B: 80791 41279 37765 12712 5256 2305 1204 717 427 251 87 35 34 18 10 10
      1 1 1 1 1 0   (22 passes, 1 h 50 min; run 021: 46 passes)
   A: 84064 41658 40112 ...  (still running when this record was written)

Revision B's route is clean; its fill and GDS followed without the ECO
(``SKIP_ECO ?= 1``). Revision A's route had not ended when this session's
work was landed; its result is for the next record.

The layout picture of revision B's final GDS is ``023-tmu_b-layout.png``
(``scripts/layout_picture.py``).

6 Sign-off
==========

``signoff run signoff/tmu_b.toml --out build/signoff/tmu_b_run023 -j 7``
on revision B's final database (the committed configuration; from 00:07
UTC):

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - check
     - run 021 (B)
     - run 023 (B)
   * - ``slack``
     - setup -1.83 ns, 296 endpoints, TNS -101.9 ns (walk loop); hold
       -0.126 ns (tt)
     - setup -2.070 ns, 102 of 25,556 endpoints, TNS -35.48 ns
       (``g_channel[1]``'s ``reference_count[0]`` to ``advance_high[42]``,
       the path of section 4); hold -0.032 ns (tt, 3 endpoints) and
       -0.015 ns (ff, 4), a queue slot's path into ``last_position[144]``'s
       scan input, func and shift
   * - ``clocks``
     - port skew over on 1 of 505 port registers (0.637 ns); clock slew
       332 ps on 236 pins (tt)
     - port skew passes at every corner; clock slew 155.8 ps on 10 of
       12,481 pins (tt; ``g_channel[0]``'s ``references[49]``)
   * - ``electrical``
     - ss: 197 slew and 87 capacitance pins
     - ss: 48 slew pins (worst 3.67 ns) and 56 capacitance pins (the
       SRAMs' ``dout0``, worst 287 fF at ``u_pid_weights[0]``); tt 18 and
       55; ff 8 and 54
   * - ``antenna``
     - 429 nets
     - 419 nets
   * - ``routing``, ``lvs``, ``grid``, ``drc``, ``ir``
     - pass
     - fail (``ir`` in error: the supplies are not in one piece; ``drc``:
       one m5.2 spacing error at the same place): three ``probec_p_8`` cells (``wire30250`` to ``wire30252``,
       buffers on two address nets of ``u_coefficients``) carry met5
       shapes that short VPWR, VGND and the nets on met5 and cut the
       cells' rails off the grid
   * - ``rtl``, ``equiv``, ``gatesim``, ``power``, ``crossings``,
       ``mutants``, ``bench``, ``coverage``
     - pass
     - pass

The probe cells came from the relocation's ``repair_design`` before the
tree: the flow's tree stage runs its hook (``PRE_CTS_TCL``) before it bars
the platform's cells (``set_dont_use``), so that repair could pick them
(three in B, one in A, all named ``wire*``; none in the placement's
database). The relocation now bars them itself (commit fac84b0): run again on B's
placement in a session of its own, it moves the same register and leaves
no probe cell (run 023's tree database had three); the
levels need the tree stage and everything after it again.

Against run 021, B's clock slew fell from 332 to 156 ps and its pins over
from 236 to 10, port skew passes, hold misses fell to 3 endpoints, the
setup TNS to a third and the endpoints that miss from 296 to 102, and the
slew pins from 197 to 48; the worst setup path is 0.24 ns worse, and it is
no longer on the walk loop's launch but inside a z-channel (section 4).

The verdict is ``SIGNOFF FAIL tmu_b (not signed off): 20 passed; failed:
grid, routing, ir, drc, lvs; open: antenna, slack, clocks, electrical,
record`` (``drc`` 1,286 s). Every failure traces to the three probe
cells; they stand in the pending list with that cause (rows added after
this run, so the run shows them as failures). The project's own checks on B's final database, after the sign-off run:
``make check-scan LEVEL=tmu_b`` passes (12,481 scan flops in 16 chains);
``make check-floorplan LEVEL=tmu_b STAGE=6_final`` fails one item,
``supplies`` (the probe cells' rails unconnected, PSM-0069), and passes
the others (die 4,084,517 um2 against 4,091,000, starting utilization
47.0%, halos, strip, pin sides, east pins, scan chains).

7 Weaknesses and open points
============================

* No level is signed off.
* The relocation is judged on the placement's estimates and on the global
  route; the three other changes were each probed once on run 021's tree
  (clock leaves, met5 adjustment) or not probed at all (the margins).
* Revision B's tree needed 2,200 hold buffers after the relocation; the
  cause was not read.
* The late incremental routes of the repairs still detour (section 4).
* Revision B's final database carries three probe cells (section 6), and
  revision A's tree database one (``wire30542``): both levels need the
  tree stage and what follows it again with the corrected relocation.
* Revision A's detailed route and sign-off are not in this record.
* Revision A's first repair on the global routes ended 1.6 ns worse than
  run 021's; why was not read.
* ``make ci`` was not run on these commits; the changes lie in the tree
  and global-route stages, which CI's flow steps (to global placement) do
  not reach.
* The hand-off views, the pin table and the pin comparison were not
  rebuilt: they need both levels' final databases.
