.. ============================================================================
.. 027-spare-walk.rst  Both levels on the walk with a spare count
.. ============================================================================

======================================================================
Run 027: both levels on the walk with a spare count
======================================================================

1 Run
=====

Run 027 builds both levels from the RTL of commit 97b8e1f, in which the
walk's due rule gives way to a spare count of the walk slot (interface,
section 5.4; specification, section 4). A reference now waits for the hits
inside its windows unless waiting would leave a reference of its event
unwalked at the slot's end or discarded at a full reference queue. Nothing
else in the RTL changes. Seven threads a level, side by side, from 09:02
UTC (section 3.1 gives the two earlier starts):

.. code-block:: text

   make synth
   make finish LEVEL=tmu_b NETLIST_READY=1 NUM_CORES=7       (tmu_a alike)

The synthesis gives 77,808 cells, against 78,960 for run 026's RTL
(ed4da71) through the same script.

2 Function
==========

The rule of ed4da71 walked a reference in the cycle of its slot equal to
its index, whatever its layers showed. Three sparse events lost their hits
under it (design review, row W2), and the bench now holds them in
``test=walk``:

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - event
     - RTL of ed4da71
     - RTL of 97b8e1f
   * - one reference at 1000, hits at 1000 behind 870, 880 and 890 on
       every other layer (half-width 5, TRACK 6)
     - no track
     - one six-layer track
   * - three references, one in each channel, eight low layer-5 tracklets
       ahead of their hits (half-width 15, TRACK 6)
     - no track
     - three six-layer tracks
   * - one reference, layer-1 hit at 1000 behind 960, 970 and 980
       (TRACK 1)
     - pattern 0x00, one layer
     - pattern 0x02, two layers

Each event was run against the RTL of ed4da71 with the new model and
testbench (``BENCH FAIL east outputs differ from the model at edge 4189``),
and with the old model as well, where the testbench's own word and record
checks fail (``the case needs 0240 under mask 7ff8`` and alike). A fourth
event fills channel 1's reference queue: ten references wait while layer
0's stream passes below them for 40 cycles. It was added when mutant 91
(channel 1's ``reference_full`` stuck at 0) survived the first mutant run
on this RTL, and it fails on a copy of the RTL with ``reference_full``
held at 0.

``signoff run signoff/tmu_a.toml --only lock,design,bench,coverage,mutants``
on 97b8e1f passed all five checks: bench 16 of 16 items, lines 99.8% and
branches 99.2%, mutants 30 of 30 and 19 of 20 (survivor 98, the sorter's
group-ready term, as before). ``scripts/xcheck.sh`` passes (no unknown
control output from edge 24 to 3000), after commit 97b8e1f wrote the
untaken-reference terms as assigns that Icarus elaborates.

The share of tracks gathered whole in the sustained workload, with the RTL
and the model set to each depth:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - RTL
     - depth 3
     - depth 4
     - depth 6
   * - before ed4da71 (hold rule, references lost)
     - 73%
     - 81%
     - 88%
   * - ed4da71 (due rule)
     - 38%
     - 40%
     - 43%
   * - 97b8e1f (spare count)
     - 38%
     - 40%
     - 43%

The RTL before ed4da71 lost 437 of the run's 4,096 references (read from
the model of that commit in the same run). In the workload every event is
full, its slot has no spare cycle, and the new rule walks one reference in
every cycle, as the due rule did. ``test=walk`` at depth 6 fails at event
171 on a case written for depth 4 (the full prefetch window that forces a
walk), as it does on the RTL of run 026; the four new events pass at depth
6 before it.

Three other rules were measured on copies of the reference model with the
testbench's comparison switched off, so that only the model's share was
read (none kept):

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - rule
     - depth 3
     - depth 4
     - depth 6
   * - spare count, plus walks beside the one per cycle of references
       that cannot reach TRACK layers
     -
     - 42%
     -
   * - spare count, walk lag 6 (the three track-alignment cycles)
     - 68%
     - 71%
     - 72%
   * - spare count, walk lag 8 (two stages beyond the latency budget)
     - 79%
     - 82.5%
     - 83.5%

None reaches the earlier share at every depth without losing references.
At full occupancy the references arrive one a cycle and the track assembly
takes one candidate a cycle, so the slot can never let more than three of
them wait (specification, section 3.3). The share stays open in
``signoff/pending`` (``gathered_share``).

3 Flow
======

The flow is that of run 026 except for the outline's margin, the global
placer's overflow and the clock tree stage.

3.1 Outline and first placement
-------------------------------

The first start of run 027 (07:22 UTC, stopped at 07:35 during the resize
step) took the floorplan of run 026's flow. On the new netlist, with
654,420 um2 of starting cells, its core came out 7 sites wider than run
026's, and ``make check-floorplan STAGE=3_3_place_gp`` failed on two items
in both revisions:

.. code-block:: text

   FAIL  die_area   die 3134.44 x 1357.28 um = 4254313 um2, limit 4254000 um2   (A)
   FAIL  density    highest 62.4% in the 100 um bin at (2622, 460), limit 60%     (A)
   FAIL  die_area   die 3134.44 x 1305.60 um = 4092325 um2, limit 4091000 um2   (B)
   FAIL  density    highest 60.6% in the 100 um bin at (2622, 560), limit 60%     (B)

The die margin of 22 rows, the best of the 16 to 22 rows that the flow
searches for the SRAM edges' places in the routing cells, made the dies
too large. The flow now passes over every margin that would put either die
over its limit (floorplan chapter, section 1.2), and takes 17 rows
(46.24 um). Neither the core nor the starting utilization changes (42.3%
and 47.1% against targets of 42.0% and 46.7%), and the dies shrink to
3,134.44 x 1,330.08 um (A) and 3,134.44 x 1,278.40 um (B).

With that margin revision A's densest bin read 59.8% and revision B's
60.4%, in the 100 um bin at (2622, 446), the band's south edge above
``u_pid_weights[0]``'s halo. The placer had raised its target density from
0.50 to 0.55 in B (0.54 in A), the uniform density of its own accounting
(``GPL-0302``), because its pin-density adjustment added 57,160 um2 (8.7%)
to the movable area. Each change below was a global placement of revision
B in a build folder of its own, read by ``make check-floorplan
STAGE=3_3_place_gp``:

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - global placement of revision B
     - target (placer)
     - densest bin
   * - run 026's settings (6% overflow)
     - 0.55
     - 60.4% at (2622, 446)
   * - ``PLACE_DENSITY`` 0.49
     - 0.55
     - 60.4% at (2622, 446)
   * - 5% overflow
     - 0.55
     - 61.6% at (2622, 546)
   * - 4% overflow
     - 0.55
     - 60.8% at (2622, 546)
   * - one site of padding on every cell
     - 0.73
     - 69.5% at (322, 746)
   * - no timing-driven net weights
     - 0.55
     - 62.1% at (1922, 1046)
   * - timing-driven net weights capped at 1.3
     - 0.55
     - 63.0% at (322, 746)
   * - without the pin-density adjustment
     - 0.51
     - 55.6% at (1922, 246)

A padding of one site on the delay-line registers of the track alignment
and the trigger (``set_placement_padding``) left the placement unchanged,
because the global placer does not read it. Without the pin-density
adjustment revision A's densest bin reads 53.6% at (1922, 346), at the
shared 6% overflow. The flow now places both revisions without it (commits
18a8be2 and 8e6a134; revision A's own stop at 7% overflow, set for the
adjusted placement, is gone, and with it A's first start of this run read
59.8% at (2622, 546)). Revision A started again at 09:17 UTC. Its cost, if any, shows in the
global route, where revision A of run 026 overflowed in the z-channel
band. Run 027 started again from the floorplan at 09:02 UTC.

3.2 Clock tree
--------------

The clock tree stage is new (commit 2b6bac9; floorplan chapter, section
6). In run 026 the clock insertion
reached 10 to 12 ns of the 12.5 ns period at sign-off (record 026, section
8), and the 5% derates cost 0.7 to 1.0 ns on every path between branches.
In revision A the first timing repair at global route (setup and hold)
took 5,973 s of the stage's 3 h 25 min, and its hold part worked through
2,292 endpoints, mostly scan inputs between branches (-1.217 ns at the
start). After the tree the
flow now takes out the builder's delay buffers, puts a root buffer next to
each clock pin, feeds every clock gate from a node of the ungated tree of
matching arrival and then balances the early gates. The change was measured
on run 026's placement of revision B only, by running the tree stage
(``do-cts``) on a copy of its placed database:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - tree stage on run 026's placement of B
     - insertion mean / max (ns)
     - gated minus ungated mean (ns)
     - setup / hold (ns)
   * - run 026's flow
     - 6.93 / 7.32
     - -0.10 to +0.44
     - -0.141 / -0.013
   * - root buffer only
     - 6.76 / 7.45
     - -0.10 to +0.76
     - -0.410 / +0.034
   * - delay buffers out
     - 5.98 / 6.80
     - -0.15 to +0.83
     - -0.194 / -0.501
   * - gates on the ungated tree, ``clkbuf_4`` feeds only
     - 4.48 / 4.77
     - -0.12 to +0.23
     - -0.196 / -0.027
   * - run 027's flow (far gates with a ``clkbuf_16`` driver)
     - 4.52 / 5.00
     - -0.14 to +0.44
     - -0.200 / -0.095

The variant with ``clkbuf_4`` feeds only gave gate clock pins slews up to
1.47 ns (19 gates over 0.5 ns), which run 027's flow keeps at 0.42 ns or
less. The timing figures are at the slow corner (setup) and fast corner
(hold) with placement parasitics, before the repair of the tree stage.

4 Stages
========

4.1 Clock tree
--------------

Revision B's tree stage took 8 min 48 s. The log of its tree steps:

.. code-block:: text

   tmu: 62 delay buffers of the tree builder taken out
   tmu: gates on the ungated tree, round 1: 150 feed buffers, 0 gates later than the ungated mean 4.126 ns + 0.100 ns
   tmu: balance clk: 4837 ungated clock pins, mean arrival 4.368 ns, 150 gates
   tmu: balance clk: 384 buffers; gated means from 0.100 ns before to 0.175 ns after the ungated mean 4.368 ns

``scripts/clock_arrivals.tcl`` with ``TMU_STAGE=4_cts`` (the tree stage's
database on placement parasitics, functional constraints, slow corner, late
derate) reads the ``core_clk`` register clock pins of revision B at a mean
of 4.505 ns, from 4.072 to 4.928 ns (12,449 pins), and the ``axi_clk``
registers at 1.70 ns. On run 026's global route the same script had read
10 to 12 ns (record 026, section 8), and the tree stage of run 026's flow
on that run's placement about 6.9 ns (section 3.2). Revision A's tree
stage (8 min 49 s) took out 51 delay buffers, put in 357 balance buffers and
left the gated means from 0.096 ns before to 0.098 ns after the ungated mean
of 4.399 ns.

The picture below shows revision B after the tree stage (cells in blue;
``scripts/layout_picture.py`` on a DEF written from ``4_cts.odb``, in which
the 8x1024 tables appear as outlines only): the band between the macro
rows, the middle between the buffer and the table columns, and the
z-channels' cells spilling north and south into the middle.

.. image:: 027-tmu_b-cts.png

4.2 Global route
----------------

Neither revision's first global route had ended when this record last
changed. Both ran the router's 30 extra iterations against overflow and
then rounds of 30 more, disabling the non-default rule of one z-channel
clock net before each round (``GRT-0273``): six nets in revision B by
10:03 UTC, two in A. The router's congestion report of the 25th iteration
of the latest round (``scripts/congestion_map.py``, 200 um regions):

.. list-table::
   :header-rows: 1
   :widths: 16 28 56

   * - revision
     - overflow (horizontal, vertical)
     - regions with the most
   * - B
     - 99 (70, 29)
     - x 1,600 to 1,800, y 400 to 600 um: 41; x 1,200 to 1,400: 33
   * - A
     - 295 (220, 75)
     - x 1,400 to 1,600, y 400 to 800 um: 109; x 1,200 to 1,400 and 1,600 to 1,800, y 400 to 600: 61

Both lie in the band's middle, where the z-channels stand. Run 026's first
global route had no overflow in revision B and 126 in A (record 026). Two
of this run's changes act there and are not yet told apart: the placement
without the pin-density adjustment, which spreads cells with many pins less,
and the clock tree's 150 feed buffers that hang the clock gates, the
z-channels' queue gates among them, from the ungated tree. The next step is
a global route of the tree stage's database with each change taken back in
turn, read on the same congestion report.

The first such trial took revision B's placed database of this run through
the tree stage of run 026's flow (``flow/cts.tcl`` of commit 2b6bac9's
parent) and the global-route stage, in a folder of its own. That tree
balanced the gates to an ungated mean of 6.516 ns, against 4.368 ns for
this run's tree on the same placement. Its first round of extra iterations
read:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - report
     - overflow (horizontal, vertical)
     - of it in routing cells of zero capacity
   * - iteration 5
     - 20,024 (12,006, 8,018)
     - 17,640
   * - iteration 15
     - 5,850 (3,483, 2,367)
     - 4,577
   * - iteration 25
     - 3,007 (1,930, 1,077)
     - 2,221

most of it at x 1,600 to 1,800 um, y 400 to 600 and 800 to 1,000 um. The
run's own revision B wrote its reports of the first round over with those
of later rounds, so the two trees are not yet compared at the same
iteration, and the trial had not ended when this record last changed.
