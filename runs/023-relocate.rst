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
     - PENDING_A_GRT
     - -3.211 ns, TNS -140.4 (-2.512, TNS -258.2); hold -0.028 ns

The antenna rounds cost revision A 0.03 ns and revision B 1.3 ns of setup,
against 3.1 and 5.8 ns in run 021. Revision B's added repair round read
-0.673 ns on its own estimates near its end, and the incremental route of
the nets it changed put the stage at -3.211 ns, while its TNS fell from
-404.6 to -140.4 ns.

4 Revision B's worst path after global routing
==============================================

Read on B's global-route database in a session of its own (the routes
loaded with the database, global-route parasitics, slow corner; it reads
the stage's -3.211 ns): ``g_channel[1]``'s ``reference_count[0]`` to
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

The walk loop no longer gives the worst path of either level at this
stage: ``walk_last`` now stands beside the z-channels.

A full global route of B's repaired database from scratch (the same
settings, in a session of its own) was tried as a probe, to see whether
the late incremental routes are the cause: PENDING_REGRT.

5 Detailed route
================

PENDING_DRT

6 Sign-off
==========

PENDING_SIGNOFF

7 Weaknesses and open points
============================

* No level is signed off.
* The relocation is judged on the placement's estimates and on the global
  route; the three other changes were each probed once on run 021's tree
  (clock leaves, met5 adjustment) or not probed at all (the margins).
* Revision B's tree needed 2,200 hold buffers after the relocation; the
  cause was not read.
* The late incremental routes of the repairs still detour (section 4).
