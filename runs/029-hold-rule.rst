.. ============================================================================
.. 029-hold-rule.rst  Both levels with the mended hold rule and the
..                    resistance-aware global route
.. ============================================================================

======================================================================
Run 029: mended hold rule, resistance-aware global route
======================================================================

1 Run
=====

Run 029 builds both levels from the RTL of commit 2b1806c with the flow of
commit 1c41c4d. Against run 028 (record 028) it changes:

- the RTL: a layer whose first PREFETCH_DEPTH entries are all in window
  releases its own hold only, and no longer makes the channel ready while
  another unfinished layer holds it (section 2);
- the global route: the router's resistance-aware mode, in the flow's
  routes and in the hook's own (section 3).

The build folder was empty, so the run starts from synthesis. Floorplan,
placement and tree stages at four threads a level, side by side, from
21:32 UTC on 25 December 2026; the global-route stage at four threads a
level from 22:21 UTC, after the experiments of section 3 had been read on
the tree stage of revision B:

.. code-block:: text

   make synth
   make cts         LEVEL=tmu_b NETLIST_READY=1 NUM_CORES=4   (tmu_a alike)
   make globalroute LEVEL=tmu_b NETLIST_READY=1 NUM_CORES=4   (tmu_a alike)

The synthesis gives 77,589 cells (run 028: 77,795). The first global-route
stage, started at 22:03 UTC with the flow of commit 2b1806c, was stopped
after 18 minutes, before its first route had ended, when the mode of
section 3 was taken into the flow.

2 Function
==========

The force term of the walk made a channel ready as soon as one layer's
first PREFETCH_DEPTH entries were all in window, whatever another
unfinished layer held. In sparse events that walked a reference before a
later layer's hit had arrived, although the slot had spare cycles and no
queue was near full. The term now clears that layer's own hold
(interface, section 5.4). Two walk cases were added to the bench, each
seen failing on the RTL before the change (on copies with the other new
cases removed, since a failure ends the run):

.. code-block:: text

   case                                            depth   before the change
   reference at 1000; PREFETCH_DEPTH to +2 in-    4       edge 4965, event 10: word 0000, expected 0240
     window tracklets on layer 0; layer-5 hit       3, 6    same failure (each count of tracklets at depth 4)
     behind eight low tracklets
   references at 100, 110, 120 in rows 5, 7, 11;  3       edge 4723, event 7: word 8480 (2 records),
     layer-5 hits behind eight low tracklets               expected 86c0 (3 records)
   the earlier hold case, edge layer now expected  4       edge 16443, event 174: word 0000, expected 0240
     to give its six-layer track

On the new RTL every bench run passes at depth 4 (12 of 12), and the walk
and workload runs pass on copies with RTL and model set to depths 3, 5
and 6. The workload's share of tracks gathered whole is unchanged:

.. code-block:: text

   PREFETCH_DEPTH        3     4     5     6
   gathered share (%)    38    40    43    43     (before: 38, 40, -, 43)
   latency (cycles)      88    88    88    88
   event period          64    64    64    64

The cases see the walk only through the trigger word and records, not the
cycle of the walk itself. The second case tells the two rules apart only
at depth 3: at depths 4 to 6 its layers queue three entries, fewer than
PREFETCH_DEPTH. The bench aligns the links' last tracklets rather than
their first; the walk is the same either way, because every layer's entry
i is read in the same cycle after the event closes.

``signoff run signoff/tmu_a.toml --only lock,design,bench,coverage,mutants``
on commit 2b1806c passes all five checks (bench 16 of 16; lines 99.81%,
branches 99.23%; mutants 30 of 30 and 19 of 20, survivor 98 as before),
and ``scripts/xcheck.sh`` passes (no unknown control output from edge 24
to 3000).

3 Global route: resistance-aware mode
=====================================

Record 028 (section 4.2) found the walk loop's nets detoured to about four
times their pins' spread, although the router kept the 10% of nets with
the least slack in place during its congestion iterations. The router has
two modes that the flow did not use: a resistance-aware mode, which weighs
wire resistance for the nets with the least slack and gives them the upper
layers, and a second router (CUGR). Each was tried on a copy of revision
B's tree stage, with the stage's own settings and hook and no repair,
timed on global-route parasitics at ss_100C_1v60 (setup) and
ff_n40C_1v95 (hold):

.. code-block:: text

   revision B, tree stage of run 029, first global route, no repair
   route                  overflow   wirelength (um)   setup (ns)   TNS (ns)   hold (ns)   route time
   as in run 028          0          6,199,884         -2.762       -1,063.7   -1.075      137 s
   resistance-aware       0          6,145,146         -1.879         -603.0   -0.313      215 s
   CUGR                   95,107     7,252,410         -18.981      -1,740.1   -1.897       61 s

Both routes without overflow ended after 16 extra iterations. The worst
path of the plain route runs from channel 0's reference queue head (its
gated queue clock at 5.636 ns) to the channel's advance bound; that of the
resistance-aware route runs from the event control's ``walk_tag`` through
the walk grant to channel 0's stay bound. The resistance-aware mode is
taken into the flow (``flow/route.mk``, ``ENABLE_RESISTANCE_AWARE``); the
flow passes it to its incremental routes, and ``flow/route.tcl`` to the
hook's own. CUGR is not used.

4 Global-route stage
====================

The stage's first routes ended without overflow in both levels, revision
A after 39 extra iterations (509 s), revision B after 16 (223 s). Revision
A's first route had kept 29 routing cells over by one track in run 028.
The stage's repairs at ss_100C_1v60 (setup) and ff_n40C_1v95 (hold), from
the flow's logs:

.. code-block:: text

   step                                          revision A               revision B
   first route, no repair (copy of B, sec. 3)    -                        -1.879 ns, TNS -603.0
   repair_design                                 321 buffers, 400 sized   211 buffers, 340 sized
   start of setup repair                         -2.154 ns, TNS -637.6    -3.700 ns, TNS -1,248.4
   end of setup repair                           -1.239 ns, TNS -146.8    -1.741 ns, TNS -648.4
   hold repair, start -> end                     -1.937 -> -0.353 ns      -0.166 -> -0.032 ns
   repair_timing, both                           4,645 s                  4,007 s
   after the repaired nets' route and the
     antenna rounds ("before the last repair")   -4.928 ns, TNS -2,245.0  -4.773 ns, TNS -1,558.6
                                                 hold -1.233 ns           hold -0.160 ns
   run 028 for comparison, end of setup repair   -2.041 ns, TNS -512.2    -1.887 ns, TNS -582.9

The antenna rounds put 1,140 (A) and 1,058 (B) jumpers on 992 and 935
nets and 980 (A) and 933 (B) diodes and buffers, each round legalized and
routed incrementally. The worst setup paths of the setup repair end at the
z-channels' reference_count and stay_high registers (the walk loop).

The 3 ns that the stage loses after its setup repair are the incremental
routes'. On revision B's database as it stood before the hook's last
repair (``5_1_grt_before_last_repair.odb``), placement parasitics read
-0.369 ns (TNS -5.4 ns), and a fresh global route of every net with the
stage's settings and the resistance-aware mode, on a copy, read:

.. code-block:: text

   revision B, before the last repair        setup       TNS           hold
   routes as the stage left them             -4.773 ns   -1,558.6 ns   -0.160 ns
   fresh route of every net (0 overflow,     -1.480 ns     -403.3 ns   -0.161 ns
     6,204,535 um)

The fresh route's worst path no longer runs through the walk loop: it
ends in the event control (``next_event`` to ``read_address``). The hook
(``flow/route.tcl``) now routes every net again from scratch before its
last repair round and once more at its end, and reports the slack after
each; run 029's databases were built before that change.

5 Walk loop geometry
====================

``029-tmu_b-walk-path.png`` shows revision B's registers by unit on the
first global route of section 3 (resistance-aware, no repair), with the
cells of its worst path in red, clock buffers included
(``scripts/unit_map.tcl`` and ``scripts/unit_map.py``, the path's cells
given to it as report items). The path starts at the event control's
``walk_tag`` at x = 688 um, crosses east to x = 2,002 um through five
buffers and comes back west to channel 0's logic at x = 1,350 to 1,700
um. Revision B's registers after detailed placement (x at the 10th, 50th
and 90th percentile, um):

.. code-block:: text

   unit           registers   x 10%   x 50%   x 90%
   zchannel0      2,301       490     1,702   2,013
   zchannel1      2,301       489     1,775   2,034
   zchannel2      2,301       464     1,824   2,040
   walk_grant     18          119     134     157
   event_control  280         40      117     2,172

The three z-channels are spread together along the band and the middle
column, and the walk grant's registers stand at the west end beside the
event control. The grant's registers have 4.6 to 8.3 ns of slack at their
outputs on the tree stage, so they are not on the loop's worst paths.

Two launch-register changes were tried on copies of revision B's
placement, each timed as in section 3 (resistance-aware route, no
repair):

.. code-block:: text

   change                                             setup (ns)   TNS (ns)   hold (ns)   overflow
   none (section 3)                                   -1.879       -603.0     -0.313      0
   relocation below 1.0 ns of slack (not 0.0), name   -1.875       -554.7     -0.396      0
     lookup as before (walk_active moved as well)
   relocation that finds bus-indexed registers        -1.978       -525.3     -0.310      0
   placer's timing weights up to 5, reweighted at     -6.043       -2,280.9   -2.025      52
     six overflow points (not 1.9 at two)

The relocation step (``flow/relocate.tcl``) looked registers up by name,
which misses escaped names such as ``walk_tag[0]``, so it had only ever
moved ``walk_last``, although the tree stage's comment names
``walk_tag`` among its targets. With the lookup through the timing cell
it moves six registers (``walk_tag`` 748 and 753 um, ``stream_tag`` 1,200
and 1,204 um, ``walk_last``, a link's ``event_number``); the worst path
then runs inside channel 0 (``reference_count`` to ``stay_high``), with
one excursion of 430 um west and back from x = 1,705 um, and TNS falls by
13%. The fix is kept (commit cd1e631). The stronger placer weights took
34 minutes of global placement (12.6 before) and left the route with
overflow; they are not kept.

Not tried: a compact region for the three z-channels' walk control
(reference queues, bounds and head pointers) beside the walk grant. The
loop's fan-out from the grant's walk to every bound register of a
channel crosses the channel's whole spread, so such a region would have
to take the layer queues' compared slots as well.

6 Where the run stopped
=======================

Run 029 was stopped at 00:44 UTC in the hook's last repair round (B at
-2.029 ns after 1,020 iterations, A at -1.624 ns after 420), so that run
030 (record 030) could start from its placements in the same build folder
with the relocation fix and the hook's fresh routes. Its global-route
databases were not written; the figures above are from the stage's logs
and from copies. Detailed routing, the ECO, sign-off and the hand-off
views are not reached. The reasons that the walk loop still misses
setup at global route, and what is not yet tried, are in section 5 and in
record 030, section 4.
