.. ============================================================================
.. 018-eco-signoff.rst  ECO on the routed databases, whole sign-off runs
.. ============================================================================

=====================================================================
Run 018: the ECO's DRT-1010, its extraction, and whole sign-off runs
=====================================================================

1 Run
=====

Run 018 works on run 017's routed databases of both revisions (RTL of
commit 7aa4906, netlist of run 017's synthesis, flow of commit 6bd678a up
to the detailed route). It has three parts:

1. The cause of the ECO's stop on DRT-1010 (run record 017, section 7),
   its fix, and the ECO run again with extraction matched to sign-off's:
   ``make finish LEVEL=tmu_a|tmu_b NETLIST_READY=1 NUM_CORES=7``, both
   levels side by side, on the flow of commit 4cd44e6 less the fill-cell
   fix (section 4).
2. Whole sign-off runs on run 017's final databases made without the ECO
   (``make finish SKIP_ECO=1``, commit 6bd678a): ``signoff run
   signoff/tmu_X.toml --out build/signoff/tmu_X -j 4``, both levels side
   by side, 19 minutes each.
3. What the whole runs found that the group runs of run 017 had not run:
   the comparison of the final netlist with the RTL (``rtl``) fails, and
   synthesis is changed for it (section 6).

2 The cause of DRT-1010
=======================

A probe session read revision A's routed database (``5_route.odb``), wrote
the DEF, ran ``extract_parasitics`` with one process corner, and wrote the
DEF again. Net ``_044862_``, the first that DRT-1010 names, before and
after the extraction:

.. code-block:: text

   before: + ROUTED met1 ( 50370 882130 ) ( 52210 * )
           NEW met1 ( 52210 882130 ) ( * 882470 0 )
           NEW met2 ( 53130 880090 ) ( * 882470 )
           ...
   after:  + ROUTED li1 ( 50370 882130 ) L1M1_PR_MR ( 52210 * ) ( * 882470 0 )
           NEW met1 ( 53130 882470 ) M1M2_PR ( * 880090 ) M1M2_PR L1M1_PR_MR ;

The extraction rewrites every net's wire in the database it reads (it
orders the wire's paths), and the detailed router of the ECO then read the
rewritten wires: ``begin=(50.37, 882.13) end=(52.21, 882.47)`` is the
corner of the original path, dropped. No repair step changed the wires;
run record 017's guess (buffer insertion or resizing) was wrong.

The fix (commit 4cd44e6): the ECO extracts in a session of its own, on a
copy of the database written for it (``write_db``), and reads the SPEF
back; its own session keeps the wires as the detailed router wrote them.
The same commit also takes the wires off nets whose cells changed master
(resized cells' pin shapes differ), which the snapshot did not catch
before.

3 Extraction matched to sign-off
================================

Run 017's ECO extracted with the platform's ``rcx_patterns.rules``, since
the platform's ``RCX_RULES`` overrides the one that ``flow/config.mk`` sets,
and read setup -2.011 ns where sign-off read -3.22 ns on the same routes.
The ECO now extracts each analysis corner with the kit's rules of its own
extreme (slow: maximum, fast: minimum) and the kit's resistance per cut,
and reads each SPEF with ``read_spef -corner``. Its reading before repair
now equals sign-off's:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - on run 017's routes
     - ECO before repair (run 018)
     - sign-off ``slack`` and ``electrical`` (run 018's whole run)
   * - revision A
     - setup -3.223 ns, hold -0.167 ns, 1,479 slew and 277 capacitance
       misses
     - setup -3.2225 ns, hold -0.16747 ns (ss); 1,483 slew and 279
       capacitance pins at ss_100C_1v60
   * - revision B
     - setup -4.091 ns, hold -0.098 ns, 1,409 slew and 283 capacitance
       misses
     - setup -4.0915 ns, hold -0.098 ns (ff); 1,396 slew and 282
       capacitance pins at ss_100C_1v60

4 The ECO on the routed databases
=================================

With the fix, revision A's ECO passed its first detailed route:

.. code-block:: text

   ECO antenna round 1: 434 cells              (368 diodes, 66 buffers)
   ECO before repair: setup WNS -3.223 ns, hold WNS -0.167 ns, 1479 slew and 277 capacitance misses
   [INFO RSZ-0039] Resized 215 instances.
   [INFO RSZ-0038] Inserted 70 buffers in 382 nets.
   [INFO RSZ-0045] Inserted 53 buffers, 1 to split loads.
   [INFO RSZ-0051] Resized 177 instances: 177 up, 0 up match, 0 down, 0 VT
   [INFO RSZ-0043] Swapped pins on 64 instances.
   [INFO RSZ-0032] Inserted 17 hold buffers.
   ECO repairs: rerouting 1818 nets
   global route: 2,024 nets, 308 overflow, 3 min 54 s
   detailed route: 33111 10055 8756 1732 332 134 62 ... 13 1 1 ... 1 violations, 2,147 s
   ECO after repair: setup WNS -6.783 ns, hold WNS -0.045 ns, 605 slew and 98 capacitance misses
   ECO antenna round 2: 238 cells              (186 diodes, 52 buffers), rerouting 137 nets
   detailed route: 7121 3786 3471 1205 363 129 53 36 36 2 2 ... 2 violations, 1,630 s
   [INFO ANT-0002] Found 12 net violations.
   Error: density_fill.tcl, 18 can't read "::env(FILL_CELLS)": no such variable

What it shows:

* The timing repair met its own goal on its estimates (setup -0.020 ns
  with the 0.1 ns margin, hold +0.001 ns), but after the reroute setup was
  -6.783 ns, twice as bad as before the repair. The worst path (read in a
  probe on the written ``6_1_eco_repair.odb`` with the ECO's SPEFs) runs
  through ``_082676_``, which the repair had resized from inv_4 to
  clkinv_4; its output net lost its wire with the resize and came back
  from the reroute at 1.077 pF (0.367 pF before), for a cell delay of 4.06
  ns. The ECO's global route treats the kept wires as obstacles and ended
  with 308 overflow on the rerouted nets, so the nets that the repair
  touches come back with detours. The ECO's detailed route, moreover, is
  no small change: its first pass left 33,111 violations and the wire
  length moved on every layer (5,035,200 um before, 5,141,000 um after).
* The first detailed route ended with 1 violation and the second with 2
  (met5 shorts between ``u_tracklet_path.g_projection[2].u_projection.tracklet[27]``
  and VGND at x 1,566 and 1,580 um, y 454 um), each after some 40
  iterations without progress.
* Antennas fell from 310 nets to 12.
* The stage then stopped at the fill: the finish stage's environment does
  not hold ``FILL_CELLS`` (the flow gives it to the route stage only).
  The fill cells are now named from the routed database, and the database
  after the second reroute is written before the fill
  (``6_1_eco_antennas.odb``), both in commit 4cd44e6. Revision B's ECO,
  then in its first detailed route, was stopped, as it would have met the
  same fault.

So the ECO in its present form does not mend timing on these routes: it
must start from routes whose timing the flow already read correctly before
detailed routing, so that the repair after it is small. Section 7 is the
step towards that.

5 Whole sign-off runs on run 017's final databases
==================================================

Both levels, on the final databases and GDS made without the ECO
(``make finish SKIP_ECO=1``, commit 6bd678a), sign-off of commit 4cd44e6's
configuration (unchanged from run 017):

.. code-block:: text

   SIGNOFF FAIL tmu_a (not signed off): 24 passed; failed: rtl; open: antenna, slack, clocks, electrical, record
   SIGNOFF FAIL tmu_b (not signed off): 24 passed; failed: rtl; open: antenna, slack, clocks, electrical, record

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - check
     - revision A
     - revision B
   * - passed
     - lock, design, size, structure, crossings, placement, equiv,
       parasitics, corners, grid, coverage, bench, exceptions,
       constrained, sdc, power, lvs, routing, macros, ir, gatesim,
       mutants, drc, goals
     - the same 24
   * - ``rtl`` (failed)
     - 1 of 318 outputs (``s_axi_rresp[1]``) and 48 of 12,475 registers'
       next states differ; 1 RTL register and 2 netlist registers
       (``_059706_``, ``_059707_``) without a partner
     - the same
   * - ``antenna``
     - 310 nets (worst ``net23954`` on met3, ratio 1,708 against 400)
     - 327 nets (``net23262`` on met4, ratio 1,803)
   * - ``slack``
     - setup -3.2225 ns (657 endpoints, TNS -822.3 ns), ``walk_last`` to
       ``g_channel[1]``'s ``stay_high[73]``; hold -0.167 ns (ss), -0.164
       ns (tt), -0.099 ns (ff), 9 to 18 endpoints, func and shift
     - setup -4.0915 ns (595, -559.6 ns), to ``advance_low[74]``; hold
       -0.047 ns (ss), -0.140 ns (tt), -0.098 ns (ff)
   * - ``clocks``
     - core_clk port skew 1.046 ns (ss), 0.580 ns (tt); clock slew 1,144
       ps at tt on 233 of 12,482 register clock pins (queue slots)
     - 0.978 ns (ss), 0.550 ns (tt); 969 ps on 180 pins
   * - ``electrical``
     - ss: 1,483 slew and 279 capacitance pins; tt: 96 and 50; ff: 34 and
       42 (SRAM ``dout0`` up to 74.2 fF against 27.56 fF)
     - ss: 1,396 and 282; tt: 95 and 71; ff: 26 and 59
   * - ``record``
     - no row in runs/signoff.csv: no whole run has passed
     - the same
   * - figures
     - 77,092 cells after synthesis; die 4,238,300 um2; cell area 818,690
       um2; wire 5,035,200 um; power 158.93 mW; ``ir`` passes
     - die 4,085,100 um2; wire 4,897,600 um; power 158.73 mW

The worst setup path of revision A in sign-off's report, read in full:
the launch clock reaches ``walk_last`` at 6.30 ns through five of the
tree's delay buffers (``delaybuf_45`` to ``delaybuf_49``), the register
tree's root and an antenna buffer (``tmu_antenna_buffer30357``, a buf_8
that the antenna repair had put into the clock net ``clknet_0_clk_regs``),
against 5.57 ns at the capturing queue slot behind its clock gate; the data
then crosses ``load_slew22820`` (buf_16 into 0.936 pF) and ``_082676_``
(inv_4 into 0.367 pF, 3.71 ns at a slew of 1.69 ns). Section 7 reads those
nets against the estimates.

6 The comparison with the RTL
=============================

The whole runs are the first to run ``rtl`` on the reworked RTL's netlist
(run 017 ran sign-off by groups). The two netlist registers without a
partner were found in Yosys (a probe that stops the synthesis script after
its renaming step): they are ``$auto$ff.cc:337:slice`` flip-flops in the
register file whose D inputs are the read data of two constant tables
(``memory_bmux2rom``): ``memory_dff`` had moved the access address
register into the read ports of the ``MAPPED`` and ``SETTINGS`` lookups,
so the registers hold the lookups' results and have no RTL name.
``s_axi_rresp[1]`` has no partner because synthesis merged it into
``s_axi_bresp[1]``, which the RTL loads alike.

The synthesis script now runs ``synth -nordff`` (no register into a
table's read port) and sets ``keep`` on the two response registers after
``proc`` (a four-line test of two equal registers showed that ``keep`` on
both stops ``opt_merge``). The new netlist has no flip-flop without a name
(run 018's had 2), 12,481 flip-flops (12,482) and both response
registers. A probe run of ``rtl`` on a floorplan database of the new
netlist failed on 12,461 registers: the scan flops of a floorplan database
are swapped but not yet stitched, so that database is no stand-in. A
second probe on the globally placed database of the new netlist (run 020's
``3_3_place_gp.odb``, scan chains stitched), by ``signoff run`` of a copy
of revision A's configuration with that database as the layout and
``--only rtl``, passed all six items; only the pending row, under which
nothing then failed, was reported. ``rtl`` stays in the pending list until
a final database of the new netlist has passed it in a whole run.

7 Wire parasitics of the flow's estimates
=========================================

The nets of sign-off's worst path, on run 017's databases of revision A,
against the flow's global-route estimates (a probe that read the global
route stage's database and guides) and sign-off's extraction:

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - net
     - routed length
     - estimate at global route
     - extracted (ss, maximum rules)
   * - ``_024267_`` (``_082676_``'s output)
     - 1,492 um
     - 0.049 pF wire
     - 0.353 pF wire
   * - ``net22817`` (``load_slew22820``'s output)
     - 4,479 um
     - none (the net came from the repair after the guides were written)
     - 0.902 pF wire
   * - ``net23896``
     - 894 um
     - 0.030 pF
     - 0.199 pF

The estimate of ``_024267_`` comes from the global route written before
the repair, so the probe is a lower bound on the gap; the flow's own
reading at global route after its repair was -0.27 ns against sign-off's
-3.22 ns. Two causes stand out: the routed nets are longer than the global
routes the estimates used, and the flow's wire values per um are lighter
than sign-off's extraction. The second is fixed in commit 4cd44e6:
``scripts/fit_layer_rc.py`` fits a capacitance and a resistance per um on
each routing layer, and one for all layers of signal and of clock nets, to
sign-off's extraction of revision A's final database (27,260 nets of 20 um
or more; capacitance error median 7.7% at the slow corner). The flow reads
the result through ``LAYER_PARASITICS_FILE`` (``flow/layer_rc.tcl``):

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - per um, ss_100C_1v60
     - platform
     - fitted
     - ratio
   * - signal wire (placement)
     - 0.172 fF, 0.89 ohm (met1)
     - 0.205 fF, 1.30 ohm
     - 1.19, 1.46
   * - clock wire (placement)
     - 0.215 fF, 0.16 ohm (met3)
     - 0.209 fF, 1.16 ohm
     - 0.97, 7.4
   * - met3
     - 0.215 fF, 0.16 ohm
     - 0.236 fF, 0.39 ohm
     - 1.10, 2.5
   * - met5
     - 0.154 fF, 0.018 ohm
     - 0.331 fF, 0.18 ohm
     - 2.15, 10.3

The fitted resistance holds the vias too (they are left in the fit's
residual), and its error is larger (median 28%). Run 019 takes the fit
from synthesis on (run record 019).

8 Weaknesses and open points
============================

* The ECO's reroute makes setup worse on these routes (section 4); it was
  run only on revision A, and its fill-cell fix and the write before the
  fill are untested in a whole stage.
* The ECO's detailed routes each ended with 1 or 2 violations after about
  40 iterations without progress; the stage has no bound on them.
* The sign-off figures of section 5 are of routes without any repair after
  detailed routing.
* The synthesis change of section 6 is checked by ``rtl`` on a globally
  placed database only, not yet on a final one.
* Three clock nets in run 017's revision A carry a buf_8 from the antenna
  repair; the repair now uses clkbuf_8 on clock nets (commit 4cd44e6),
  untested until a route stage runs.
* The fit of section 7 comes from one level's routes and the corners'
  extreme rules; revision B's routes were not fitted.
