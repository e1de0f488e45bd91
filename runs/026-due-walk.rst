.. ============================================================================
.. 026-due-walk.rst  Both levels from synthesis with the due walk
.. ============================================================================

======================================================================
Run 026: both levels from synthesis with the walk's due rule
======================================================================

1 Run
=====

Run 026 builds both levels from an empty build folder on the RTL of commit
ed4da71. The RTL changes in two places. A current reference of the walk is
due in the cycle of its walk slot that equals its index and is then ready
whatever its layers show, so every reference of a walked event is walked
within its slot (interface, section 5.4; specification, section 4). The AXI
slave's ``bvalid`` and ``rvalid`` flops take an asynchronous clear from
``aresetn`` AND the synchronizer's output, so both are 0 while ``aresetn``
is low (interface, section 6.2). The flow is that of run 025 (pin channels,
clock-leaf bound 0.17 ns, the antenna rounds after the last repair round, a
closing ``repair_design``, the ECO's hold step by default), unchanged by
these commits except for a comment in ``flow/setup.tcl``. Seven threads a
level, side by side, from 15:38 UTC:

.. code-block:: text

   make synth
   make finish LEVEL=tmu_b NETLIST_READY=1 NUM_CORES=7       (tmu_a alike)
   signoff run signoff/tmu_b.toml --out build/signoff/tmu_b -j 7
   make check-scan LEVEL=tmu_b
   make check-floorplan LEVEL=tmu_b STAGE=6_final

The synthesis gives 78,960 cells, against 78,736 for the RTL before the
change (commit 1bbf756) through the same synthesis script. The two
asynchronous-clear flops map to ``sky130_fd_sc_hd__dfrtp_1``, which the
scan swap turns into ``sdfrtp`` cells on chain 15.

2 Function
==========

``signoff run signoff/tmu_a.toml --only lock,design,bench,coverage,mutants``
on commit 458542a passed all five checks, with two survivors in control
logic. One is the sorter's group-ready term that ``make prove-sorter``
proves invisible (mutant 98 of the earlier draws, 97 in this one). The
other, 94 (the ``WAIT_CORE`` case match stuck at 0 in the logic of
``s_axi_rdata``), left the last read's data on a read that a core reset cut
short with SLVERR. Commit 4c7f69b checks on the pins that a read answered
with SLVERR returns 0 and that the response fields hold between responses
(interface, section 4.1); the mutants check then caught 30 of 30 and 19 of
20, 94 by ``test=core_reset``.

The workload's share of tracks fully gathered falls from 81% to 40% under
the due rule (38% and 43% at prefetch depths 3 and 6, measured on copies of
the RTL and model set to those depths). At full occupancy reference i is
walked in cycle i of its slot and sees the layer entries up to i + 2 at
most, so a track whose hits come later in their layer streams loses them.
The hold rule can only lengthen the walk by cycles that nothing makes up,
so at full occupancy the choice lies between losing references at the
slot's end and losing hits; the requirement that every reference of a
walked event be walked decides it. Recovering the share would need the
other layers' streams to run ahead of the reference stream, which this run
does not attempt.

3 Placement
===========

``make check-floorplan STAGE=3_3_place_gp`` first read revision A's
densest bin at 61.4% in the bin at (1722, 1260), against the limit of 60%,
and CI's floorplan step of revision A failed on it (``make ci``, 14 of 15
steps passed, 18 min 44 s). The bin is the 37 um high top slice of the strip
above the north macro row that only revision A has. Its core cells cover
2,203 um2 (58.6% of the slice, mostly z-channel cells), and the check added
130 um2 of tap cells from the north pin channel, binned by their centres
into the core's top bin whose free area stops at the core edge. Commit
00544d7 counts the logic core's cells only, with a planted stacked bin
among the check's faults. The same placements then read 58.9% in revision
A, at (2522, 560), and 59.7% in revision B, at (1822, 1060).

4 Tree
======

The relocation moved ``walk_last`` 1,323 um (A) and 998 um (B) towards its
loads. The tree's repair left setup at -0.269 ns (A) and -0.141 ns (B) on
``u_register_file.response_data`` at its 0.1 ns margin, with 1,607 (A) and
2,564 (B) hold buffers. The clock-leaf step before global routing put 362
(A) and 438 (B) ``clkbuf_8`` on 140 and 164 nets at the 0.17 ns bound
(worst leaf 0.530 and 0.444 ns).

5 Global route
==============

Revision B's first global route ends without overflow (6,558,463 um).
Revision A's ends with 126 overflow after 30 congestion iterations
(6,719,820 um): 76 on met3, 41 on met4, 8 on met5 and 1 on met1, in
single global-routing cells of the z-channel band (x 1,000 to 1,800 um,
y 400 to 900 um) with an overflow of 1 each. Most of the cells named in
the router's last reports hold a met4 strap of the grid (x 1,007.4,
1,228.2, 1,524.9 and 1,662.9 um, beside the straps at 1,014.42, 1,232.02,
1,531.22 and 1,667.22 um), whose via stacks to the rails take met2 and met3
tracks there. The cell density of that band is no higher in A than in B
(40.2% against 41.2% on the detailed placements, x 1,000 to 1,800 um,
y 400 to 900 um), so the density does not explain why A overflows and B
does not. Run 025's revision A had 130 overflow in the same band on the
earlier netlist. The stage went on to its repairs, so the bar of no
overflow before detailed routing is not met for A.

``026-tmu_a-congestion.png`` shows revision A's registers by unit on the
tree database with the 186 congested cells of the router's tenth
iteration in red (``scripts/unit_map.tcl`` and ``scripts/unit_map.py``).
They stand in four columns across the full height of the band west of the
middle column, where every east-west route of the band passes between the
macro rows.

Revision B's worst path before the last repair round (a session of its
own on the stage's database, global-route parasitics, the flow's
constraints) runs from channel 0's ``advance_current`` through the grant
to channel 2's ``walked``: -3.687 ns, with 12.4 ns of data path through
35 cells and two wire buffers, and the launch 2.0 ns later than the
capture (11.45 ns behind channel 0's queue gate and six balance buffers,
against 9.46 ns on the ungated tree). The flow's constraints leave
``scan_en`` and ``scan_mode`` free, so its repair also sees
``scan_mode`` into the new clear pins of ``bvalid`` and ``rvalid``
(recovery, -3.339 ns) and ``scan_en`` into the scan enables of the
``aclk`` flops (-3.619 ns at ``rvalid``). In sign-off's functional mode both ports are held at 0, so
neither path exists there.

Setup at ss_100C_1v60 on global-route parasitics, from the stage's log of
revision A:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - step
     - WNS (ns)
     - TNS (ns)
   * - before the last repair round
     - -1.735
     - -592.7
   * - after the last repair round
     - -1.428
     - -51.9
   * - after the antenna rounds (130 cells)
     - -1.663
     - -93.4
   * - after the closing ``repair_design`` (the stage's database)
     - -2.551
     - -95.4

Hold at the end of the stage reads -0.560 ns, and the global antenna check
finds 2 nets. The closing ``repair_design``, kept in commit c075f61 because
it gained 0.5 to 0.8 ns on run 025's global routes, cost revision A 0.9 ns
of worst slack here through its incremental route, so its gain is not
repeatable.

Revision B's stage, from its log:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - step
     - WNS (ns)
     - TNS (ns)
   * - before the last repair round
     - -3.687
     - -1,132.4
   * - after the last repair round
     - -6.016
     - -1,733.2
   * - after the antenna rounds (258 cells)
     - -6.197
     - -1,717.0
   * - after the closing ``repair_design`` (the stage's database)
     - -4.268
     - -1,437.6

Hold at the end of the stage reads -1.000 ns, and the global antenna check
finds 2 nets. In B the last repair round's incremental route lost 2.3 ns,
as revision A's did in run 024, and the closing ``repair_design`` won back
1.9 ns of it. The stages took 3 h 25 min (A) and 3 h 37 min (B), most of
it in the two ``repair_timing`` calls and their hold repairs: 5,973 s and
2,807 s in A, 2,510 s and 7,624 s in B. Neither database meets the bar of timing nearly met before detailed
routing; both went on to it, so that the route's convergence on this
netlist is read in the same run.

Both stage databases were read once more in a session of their own with
the constraints as signed off (``constraints/func.sdc`` with the clock tree
marked as built, global-route parasitics, ss_100C_1v60, one thread;
``scripts/stage_timing.tcl``, whose header gives the command):

.. code-block:: text

   A: setup WNS -2.551 ns, TNS -86.2 ns; hold WNS -0.560 ns
      worst: u_pid_weights[2] SRAM dout0[3] (falling edge, 6.25 ns)
             -> u_register_file.response_data[3]: 26 wire buffers
             (7.3 ns of wire) from the table at the east core edge
      next:  channel 0 and 2 reference_count / reference_head, -1.4 to -1.7 ns
      hold:  channel 0 layer 1 queue slots, -0.43 to -0.56 ns
   B: setup WNS -4.268 ns, TNS -1,204.4 ns; hold WNS -1.000 ns
      worst: u_event_control.walk_last -> channel 1 advance_low[13]:
             a hold delay cell on walk_last (dlygate4sd3_1, 1.632 ns),
             then 41 cells and wire buffers; capture 0.4 ns before launch
      next:  channel 1 advance_low and channel 2 advance_high, -2.9 to -4.2 ns
      clock: the clk port's net in B reads 0.722 pF and a 5.42 ns slew
             on global-route parasitics (A: 0.254 pF, 1.07 ns); common to
             launch and capture, so it adds no skew, but its slew is read
             again at sign-off

So the two revisions fail on different paths of the same netlist: A on the
half-cycle table read-back, which its placement spreads over the die's
width, B on the walk loop, where the hold repair put a 1.6 ns delay cell on
the loop's launch net.

6 Detailed route
================

Both detailed routes started from their global-route stages at 19:32 (A)
and 19:44 UTC (B), seven threads each, and were stopped at the end of the
session that started them (A after three passes, B after three). The next
session found the build folder intact and resumed both with ``make finish
LEVEL=tmu_X NETLIST_READY=1 NUM_CORES=7``, whose content keys took the
saved global-route databases, at 21:35 UTC; the router started over from
its first pass and read the same counts as before, pass by pass.

Revision A, violations after each pass:

.. code-block:: text

   84977 42487 39762 14586 6686 3591 2218 1486 1131 726 322 213 162 150 112
   84 79 87 67 59 57 57 32 32 32 36 36 32 32 32 32 32 6 6 6, then 4 to pass 64

The route ended after all 64 passes with 4 violations (3 h 15 min): met5
shorts to the straps on two nets over the south-east corner of
``u_buffer[5]``'s SRAM (x 1,552 to 1,595 um, y 834 to 890 um; the macro
spans x 1,201.98 to 1,681.76 um, y 826.88 to 1,224.38 um). ``net28439``
runs from ``wire28441`` at (1,820.7, 903.0) um to ``_090612_`` at
(1,606.3, 753.4) um and ``net31603`` from ``wire31605`` at (1,564.9,
794.2) um to ``wire31604`` at (1,702.0, 897.6) um: both cross the macro's
corner, where only met5 is free between the straps, as in runs 021 and 022.
The router's own antenna check reads 304 nets. The ECO at the start of the
finish stage reroutes the nets that this report names.

Revision B, violations after each pass:

.. code-block:: text

   92143 50355 47544 19733 10687 6810 4739 3754 2982 2565 1505 1131 763 522 207
   129 111 111 36 19 17 17 8 8 8 8 8 5 5 1 1 1 1 1 1 0

The route ended clean after 36 passes (5 h 37 min, 17 to 20 minutes a pass
from pass 13 to 18), at 03:07 UTC; the router's antenna check reads 351
nets. For the session's time its finish stage ran without the ECO
(``make finish LEVEL=tmu_b NETLIST_READY=1 NUM_CORES=7 SKIP_ECO=1``, two
minutes): the running ``make finish`` was stopped as its route stage
ended, before the ECO began, by a watcher script outside the tree, so the
final database of B has no hold repair after routing.

Revision A's finish stage (the ECO's hold step, one round) read, on its
own extraction of the routed database with the flow's constraints:

.. code-block:: text

   before repair: setup WNS -1.447 ns (TNS -15.4 ns), hold WNS -0.550 ns (342 endpoints),
                  5 slew and 2 capacitance misses
   after repair:  260 new cells, 515 nets rerouted (with net28439 and net31603)
   detailed route of the ECO: 7,923 violations in its first pass, 0 after its
                  last (55 min)
   final:         setup WNS -3.287 ns (TNS -79.9 ns), hold WNS 0.025 ns,
                  42 slew and 9 capacitance misses; the router's antenna
                  check 315 nets

So the ECO's reroute mended the four met5 shorts and the hold misses and
cost 1.8 ns of worst setup slack, through one of its hold cells (section
7). The stage took 1 h 7 min and ended at 01:53
UTC. The routed database before the ECO (``5_route.odb``) read 1.8 ns
better in setup on the same extraction; it was not signed off.


7 Sign-off and checks
=====================

Revision A's, run at 01:54 UTC on the final database (``signoff run signoff/tmu_a.toml
--out build/signoff/tmu_a -j 7``, 27 minutes), then ``make check-scan``,
``make check-floorplan STAGE=6_final``, ``make handoff`` and ``make
check-views`` for revision A:

.. code-block:: text

   SIGNOFF FAIL tmu_a (not signed off): 22 passed; failed: crossings, routing, lvs;
     open: antenna, slack, clocks, electrical, record
   FAIL crossings  aresetn to u_axi_slave.s_axi_bvalid and s_axi_rvalid: no [[crossing]] entry
   FAIL routing    nothing fails under the pending row tmu_a:routing: remove the row
   FAIL lvs        nothing fails under the pending row tmu_a:lvs: remove the row
   OPEN slack      setup -3.2875 ns, crossbar stream[43] to channel 2's reference_count[0];
                   50 of 25,592 endpoints, TNS -79.93 ns; hold -0.097 ns (ss), -0.050 ns (tt),
                   -0.046 ns (ff) on 4 to 5 scan_in ports into scan inputs
   OPEN clocks     core_clk port skew 0.815 ns (306 of 503 port registers over 0.5 ns);
                   clock slew 152.59 ps on 9 of 12,499 pins (tt)
   OPEN electrical ss: 42 slew pins (worst 4.835 ns at wire30199/A), 9 capacitance pins
                   (worst hold40647/X 321.1 fF against 100.7)
   OPEN antenna    315 nets (met3 ratios up to 873 against 400)
   PASS            lock, design, size, structure, bench, grid, placement, equiv, coverage,
                   macros, parasitics, corners, exceptions, constrained, sdc, gatesim, rtl,
                   power, ir, mutants, drc, goals
   check-scan      PASS, 12,499 scan flops in 16 chains
   check-floorplan every item PASS on 6_final
   check-views     files, view_sdc (func and shift: both clocks propagated, 1,274 port
                   delays with reference pins), lef_ports, pin_edges, liberty, sdc PASS;
                   synthesis PASS once B's views existed (both from netlist sha256
                   8569c6eedd95c294); timing FAIL at every corner: the models in a top
                   with the repository's constraints miss hold on the link inputs by
                   5.743 ns (ss) and setup on the result outputs by 1.618 ns (ss)

``026-tmu_a-layout.png`` is revision A's final GDS (``scripts/layout_picture.py``).

The routed database of revision A is thus clean in routing, drc and lvs,
and the two pending rows that stood for its met5 shorts since run 021 are
removed. The crossings failure is the AXI valid clear of commit ed4da71,
which no sign-off run had read before (the function runs of this change
run only lock, design, bench, coverage and mutants): ``aresetn`` now
reaches the two valid flops' clear pins besides the synchronizer. The
sign-off configuration of both levels lists it with scheme ``other`` and
its reason (assertion asynchronous, release through the synchronizer,
timed as recovery and removal; the bench's ``test=axi_reset``); a run of
``crossings`` alone with that entry (``--out
build/signoff-crossings/tmu_a``) passes 4 of 4 items, and notes the entry
as listed and not verified.

The worst setup path starts at the crossbar's ``stream[43]``, whose output
now drives ``hold40647``, a ``dlygate4sd3_1`` that the ECO's hold step
inserted (it is not in ``5_route.odb``) ahead of ``wire30199``, a
``buf_16`` with 24 loads: after the ECO's reroute the delay cell drives
321 fF and takes 4.53 ns with a 4.76 ns slew. That one cell is the 1.8 ns
that the ECO cost, and it is also the worst slew and capacitance pin. The
ECO's hold repair buffered the driver of a net whose setup-critical loads
share it with the hold-failing ones, and its estimate before the reroute
did not see the load. The hold misses left are on ``scan_in`` ports,
whose input budget the ECO does not time (it times the flow's
constraints).

The views' timing item fails because the block's clock insertion (the
about 7.7 ns from the clock port's edge to a register in A on the
global route's estimates) stands between the clock port and
every port register, and the check's top has no clock tree to cancel it.

7.1 Revision B
-------------

Run at 03:09 UTC on the final database without the ECO (25 minutes),
then ``make check-scan``, ``make check-floorplan STAGE=6_final`` and
``make handoff``; the sign-off configuration holds the crossing entry of
section 7:

.. code-block:: text

   SIGNOFF OPEN tmu_b (not signed off): 25 passed; open: antenna, slack, clocks,
     electrical, record
   OPEN slack      setup -3.4712 ns, walk_last to channel 1's advance_low[13];
                   869 of 25,592 endpoints, TNS -948.9 ns; hold -0.616 ns (ss),
                   -0.376 ns (tt), -0.228 ns (ff) on 11 to 20 endpoints
                   (projection registers into channel 2's scan inputs)
   OPEN clocks     core_clk port skew 0.600 ns on 5 of 501 port registers;
                   clock slew passes
   OPEN electrical the clk port's net 556.7 fF against 198.7 (ss) and a 4.205 ns
                   slew at clkbuf_0_clk/A (5 pins at every corner)
   OPEN antenna    351 nets
   PASS            crossings, routing, drc, lvs, grid, ir, equiv, gatesim, rtl,
                   bench, coverage, mutants and the rest
   check-scan      PASS, 12,499 scan flops in 16 chains
   check-floorplan every item PASS on 6_final
   check-views     files, view_sdc (func and shift), lef_ports, pin_edges, synthesis,
                   liberty, sdc PASS; timing FAIL at every corner (link-input hold
                   -7.272 ns and result-output setup -2.927 ns at ss)
   check-pins      PASS: 639 pins in each; west, east and south pins at identical
                   coordinates; the 120 north pins in the same order and x, 51.68 um
                   lower with the edge
   check-views-case PASS (the planted moved pin, missing corner and ideal clocks named)
   pins-doc        doc/pins.rst written from both final databases

``make handoff LEVEL=tmu_b`` without ``SKIP_ECO=1`` found the finish
stage's key changed (it holds the setting) and began the finish stage
again with the ECO; it was stopped in the ECO, and ``make handoff
LEVEL=tmu_b SKIP_ECO=1`` made the final database again without the ECO,
byte for byte the one that sign-off read (the GDS streamed anew), and
wrote the views from it. A level finished with ``SKIP_ECO=1`` needs the
same setting on every later target that depends on its GDS.

``026-tmu_b-layout.png`` is revision B's final GDS. No check of revision
B fails outright; what stays open is the pending rows' subjects. The worst
setup path is the one that section 5 read on the global route (-4.268 ns
there), behind the hold delay cell on ``walk_last``. The hold misses are
those that the ECO's hold step would have taken. The electrical misses
are all on the ``clk`` port's net, which section 8 found at 0.722 pF on
the global route's estimates: the port, driven by the constraints'
``buf_2``, reaches the tree roots directly.

8 Clock arrivals of revision B's global route
=============================================

``scripts/clock_arrivals.tcl`` lists the late rising arrival at every
``CLK`` pin of revision B's global-route stage database (functional
constraints, tree as built, global-route parasitics, slow corner with the
5% late derate), and ``scripts/clock_arrivals.py`` groups them by unit.
Excerpt (ns):

.. code-block:: text

       mean    least   latest  count  group
      2.572    2.510    3.140     94  u_axi_slave                 (aclk)
      8.482    8.482    8.482      1  channel 1 u_queue_gate
      9.091    9.091    9.091      1  channel 2 u_queue_gate
     10.393   10.270   10.996    462  u_tracklet_path.g_link[]
     10.438   10.236   11.023   1289  u_tracklet_path.u_match
     10.460   10.279   10.937    243  u_tracklet_path.u_event_control
     10.547   10.315   11.023    905  u_track_assembly
     11.114   10.958   11.411     75  channel 1 advance_low
     11.368   11.367   11.368      4  channel 0 reference_count
     11.611   10.799   12.314    248  channel 0 g_layer[3].slot
     11.882   11.711   12.000     75  channel 2 advance_low
     12.010   11.996   12.048      4  channel 2 reference_count

The ungated registers arrive at about 10.4 ns, the walk registers behind
the z-channels' queue gates from 10.8 to 12.05 ns (channel 2 the latest),
and the queue slots from 10.6 to 12.3 ns. The insertion delay is thus 10
to 12 ns in a 12.5 ns period. Of it, the ``clk`` port's net takes 3.8 ns
with a 5.42 ns slew: in revision B the port (driven by the constraints'
``buf_2``) reaches four tree roots over 0.722 pF on these estimates,
against 0.254 pF in A. The ungated tree then passes seven ``delaybuf``
cells (1.9 ns), which the tree builder's level balancing put ahead of the
register tree to match the gated branches. With the constraints' 5% early
and late derates, the 6 to 8 ns of clock path that a launch and a capture
do not share costs a path between two branches about 0.7 to 1.0 ns, on
top of the 0.375 ns uncertainty: channel 1's ``advance_low[13]`` reads
10.961 ns late and 9.918 ns early. The same report gives 9.2 ns of skew
between the earliest register at the fast corner and the latest at the
slow one (``report_clock_latency``), which is no skew of one corner but
shows the spread.

Measures that these readings point to, none tried in this run: one root
buffer at the ``clk`` pin, so that the port drives one short net; a tree
without the register tree's delay chain (the gates' branches built
shorter instead of the ungated branch made longer), since every
nanosecond of insertion costs about 0.1 ns of derate on a path between
branches; and, for revision A's worst path, a register for the table
read-back beside the tables: one more ``clk`` cycle for a table read,
which the interface's bound of 32 ``aclk`` cycles an access allows
(section 4.1), but an RTL change that needs both levels laid out again.

9 Not done in this run
======================

* Revision B's final database has no ECO (no hold repair after routing),
  for the session's time.
* The bar of no overflow before detailed routing is not met in revision
  A (126), and neither level's global route is near timing closure
  (-2.551 ns in A, -4.268 ns in B); revision A's route ended with four
  violations, which the ECO's reroute mended.
* Revision A's global-route overflow is located (the strap cells of the
  band west of the middle column) but not explained against revision B,
  whose band has the same geometry and a slightly higher cell density.
* The ECO's hold cell on the crossbar's ``stream[43]`` (section 7) was
  found after the stage; no ECO round mends it in this run.
