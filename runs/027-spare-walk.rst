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
else in the RTL changes. Seven threads a level, side by side, from 07:20
UTC:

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

The flow is that of run 026.
