.. ============================================================================
.. 009-full-pass.rst  First full pass of both revisions to GDS and sign-off
.. ============================================================================

==========================================================
Run 009: both revisions to GDS and a whole sign-off run
==========================================================

1 Run
=====

Both levels were built from the netlist of the frozen RTL (commit 2a11d86,
88,411 cells, 599,339 um2 as synthesized) with the flow of commit 42586ef,
in one build folder, with ``make globalplace NUM_CORES=4`` and then ``make
finish NUM_CORES=6`` for each level, side by side. The flow is that of runs
006 and 007 apart from detailed routing, which stops after three iterations
(commit 42586ef), because global routing still overflows (run 008). This is
the first pass through the whole flow and the whole sign-off command, and
it is dirty on purpose: its figures are the starting point of closure.

2 Placement and tree
====================

``make check-floorplan STAGE=3_3_place_gp``:

.. code-block:: text

   tmu_a  PASS  utilization  starting 41.8%, target 42.0% (673835 um2 of cells, 1610647 um2 free)
   tmu_a  PASS  density      highest 55.1% in the 100 um bin at (322, 652), limit 60%
   tmu_b  PASS  utilization  starting 46.5%, target 46.7% (673835 um2 of cells, 1449942 um2 free)
   tmu_b  PASS  density      highest 55.9% in the 100 um bin at (322, 552), limit 60%
   tmu_b  PASS  scan_chains  16 chains, one clock each (0:787:clk ... 14:788:clk 15:95:aclk)

The placer raised its target to 0.55 (A) and 0.56 (B). Repair after
placement inserted 3,820 (A) and 3,880 (B) buffers. After the tree, the
flow's repair ended at:

.. code-block:: text

   tmu_a  final | ... |   -0.350 |  -167.3 |  -22.3 |  282 | u_tracklet_path.g_channel\[0\].u_zchannel.reference_count\[3\]/D
   tmu_a  [INFO RSZ-0032] Inserted 13 hold buffers.
   tmu_b  final | ... |   -1.119 |  -185.8 | -182.5 |  549 | u_tracklet_path.g_channel\[0\].u_zchannel.stay_high\[13\]/D
   tmu_b  [INFO RSZ-0032] Inserted 2263 hold buffers.

A timing session of its own on each ``4_cts.odb`` (both corners, propagated
clocks, placement parasitics):

.. code-block:: text

   tmu_a  tns max -33.85   wns max -0.45   worst slack min 0.04
   tmu_b  tns max -211.98  wns max -1.16   worst slack min 0.04

Revision A's worst paths are the window bounds of channel 0 (reference
count to ``stay_high``, -0.45 ns) and the walk loop through the grant
(-0.43 ns), as in run 007. Revision B's worst path, from a reference head
of channel 0 to its ``stay_high`` bound (-1.16 ns), crosses five repeaters
of one long wire (``wire33865`` to ``wire33869``, 1.5 ns): channel 0's
logic lies further apart in this placement than in run 006 (-0.38 ns), and
the event control and the register file follow at -0.92 and -0.87 ns.

3 Global route
==============

.. code-block:: text

   tmu_a  Total   1539075   847641   55.07%   16 / 14 / 27540
   tmu_b  Total   1434897   850426   59.27%   16 / 12 / 29469

The overflow lies where runs 006 and 007 had it, between and over the
table macros (``scripts/congestion_map.py``, 200 um bins: at most 959 in A
and 998 in B). On the global routes the antenna check found 1,405 (A) and
1,469 (B) nets in violation; they are reported, not repaired
(``flow/route.tcl``).

In revision B's report, ``scripts/congestion_map.py`` puts 8,571 of the
horizontal and 8,382 of the vertical overflow in routing cells of zero
capacity, which lie over the macros, mostly the tables (x 1,800 to
2,700 um):

.. code-block:: text

   Horizontal overflow  14406, of it   8571 in routing cells of zero capacity
   Vertical   overflow   8932, of it   8382 in routing cells of zero capacity

A session on the global-route database counted 395 nets in those cells.
The worst are repeater nets along the band that found no room in it, such
as ``net34760`` from ``wire34763`` (x 1,489 um) to ``_072688_`` (x 2,584 um),
and port-0 nets of the tables, whose pins face the die edge
(``u_coefficients.u_macro/din0[21]``, ``u_pid_weights[1]...addr0[0]``).

4 Detailed route
================

The first start of the route stage ran three detailed-routing iterations
(``DETAILED_ROUTE_END_ITERATION = 2``):

.. code-block:: text

   tmu_a  [INFO DRT-0199]   Number of violations = 159311.
   tmu_a  [INFO DRT-0199]   Number of violations = 97820.
   tmu_a  [INFO DRT-0199]   Number of violations = 90020.
   tmu_b  [INFO DRT-0199]   Number of violations = 168506.
   tmu_b  [INFO DRT-0199]   Number of violations = 104112.
   tmu_b  [INFO DRT-0199]   Number of violations = 100524.
   tmu_b  Viol/Layer    mcon   met1    via   met2   via2   met3   via3   met4   via4   met5
   tmu_b  Short           21  37828    865  17292   1761  40977   1686  11651   2397  10199

The last block is revision B's first iteration. Most violations are shorts
on every layer, where the guides of the overflowing global route put more
wires than there are tracks. Each iteration took 35 to 45 minutes on 6
threads.

The flow then repaired antennas, although the configuration asked it not
to: the flow reads ``SKIP_ANTENNA_REPAIR_POST_DRT``, and the configuration
set ``SKIP_ANTENNA_REPAIR``, which nothing reads. In revision A the repair
inserted 4,447 diodes (``GRT-0015``) and started the whole detailed route
again; in revision B it found 1,426 violations and one diode found no
legal site:

.. code-block:: text

   [INFO DPL-0035]  ANTENNA_3505
   [ERROR DPL-0036] Detailed placement failed.
   Error: detail_route.tcl, 71 DPL-0036
   Elapsed time: 2:34:08[h:]min:sec.

That ended revision B's route stage without a database, and revision A's
second detailed route was stopped. Commit dc5471d sets the flow's variable
and bounds detailed routing to its first iteration, since three iterations
had cut the violations by less than half. The route stage was started
again from each level's global-route database (``5_1_grt.odb``) with
``do-5_2_route`` and the later steps at ``NUM_CORES=7``.

The restarted route ran its one iteration to the same count as the first
start, which shows the stage repeats at a fixed thread count:

.. code-block:: text

   tmu_a  [INFO DRT-0199]   Number of violations = 159311.
   tmu_b  [INFO DRT-0199]   Number of violations = 168506.

The finish stage wrote ``6_final.odb`` and then stopped in the platform's
final report, which analyses the drop on a net named VDD that the block
does not have (``PSM-0028``); commit fb38042 leaves that analysis out, and
the GDS of each level was merged with ``do-gds``. The picture at the head
of the README shows revision A's routed layout: the top-layer wires run
over the table macros where the band has no room left.

.. image:: 009-tmu_a-layout.png

5 Sign-off
==========

Both whole sign-off runs were made later on the final
databases of this run, side by side with ``signoff run signoff/LEVEL.toml
-j 6`` (58 minutes each). Neither level is signed off. Each verdict line is
given below as the command printed it:

.. code-block:: text

   SIGNOFF FAIL tmu_a (not signed off): 15 passed; failed: gatesim, equiv, rtl, power, ir,
     corners, parasitics; open: routing, antenna, drc, lvs, slack, clocks, electrical, record;
     not applicable: frozen, rebuilt, levels, faults
   SIGNOFF FAIL tmu_b (not signed off): the same lists

The seven failed checks failed only on their rows of ``signoff/pending``,
which still said "not judged": every item of gatesim, equiv, rtl, power, ir,
corners and parasitics passed in both levels, and those rows are removed.
The figures of the passing checks are given in the table below.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - revision A
     - revision B
   * - total power, workload test, func, tt_025C_1v80
     - 168.9 mW (macros 90.8 mW)
     - 169.4 mW (macros 90.9 mW)
   * - static IR drop, VPWR
     - 1.06% (19.2 mV)
     - 1.13% (20.3 mV)
   * - static IR drop, VGND
     - 1.03% (18.6 mV)
     - 1.08% (19.4 mV)
   * - routed wire length
     - 5,995,853 um
     - 6,025,276 um

The IR drop is computed from the feed points of the specification and the
power of the workload test. It rests on the SRAMs' typical view and the
6 mW per macro of the specification, so it is an estimate.

The open checks, with the tool's own lines (shortened):

.. code-block:: text

   tmu_a  OPEN  routing      4 of 29 items passed    32,903 shorts
   tmu_a  OPEN  antenna      0 of 1 items passed     1397 nets break an antenna rule
   tmu_a  OPEN  drc          3 of 32 items passed    21,085 violations; m1.2 9187, m2.2 3592,
                                                     m3.2 3334, m5.2 2533, m4.2 886
   tmu_a  OPEN  lvs          8 of 11 items passed    2886 shorts; 2229 and 4694 faults at the
                                                     edges of the 32x256 and 8x1024 macros
   tmu_a  OPEN  slack        fail setup/func/ss_100C_1v60: -9.1882 ns,
                             u_register_file.table_address[0]/Q to u_register_file.settings[277]/D;
                             1421 of 24267 endpoints miss
                             fail hold/func/ss_100C_1v60: -1.0361 ns,
                             u_tracklet_path.u_crossbar.stream[154]/Q to u_register_file.settings[184]/SCD
   tmu_a  OPEN  clocks       fail port_skew/func/ss_100C_1v60/core_clk: 0.52726 ns (at most 0.5)
                             fail slew/func/tt_025C_1v80: 892.66 ps (at most 150); 116 of 11908 pins
   tmu_a  OPEN  electrical   fail slew/func/ss_100C_1v60: 3077 pins over; worst 5.8 ns
                             fail capacitance/func/ss_100C_1v60: 677 pins over
   tmu_b  OPEN  routing      35,174 shorts
   tmu_b  OPEN  antenna      1442 nets
   tmu_b  OPEN  drc          22,291 violations
   tmu_b  OPEN  lvs          2899 shorts; 2690 and 5013 faults at the macro edges
   tmu_b  OPEN  slack        setup -10.218 ns (same path), hold -1.043 ns
                             (u_tracklet_path.g_projection[3].u_projection.product_high[11]/Q
                             to u_register_file.settings[258]/SCD)
   tmu_b  OPEN  clocks       port skew 0.5295 ns; clock slew 747.83 ps on 149 pins
   tmu_b  OPEN  electrical   slew 3605 pins over, worst 8.1 ns; capacitance 768 pins over

Every open check follows from the unfinished detailed route. The worst
setup path of revision A crosses nets of 290 to 690 fF, buffered as
``wire*`` and ``load_slew*`` repeaters, where the routes of the first
iteration detour around the overflow; after the tree, with placement
parasitics, the same level missed by 0.45 ns. The hold misses are scan hops
into the settings registers of the register file, which the settings
clock gate clocks late. The SRAM edge faults of LVS are router shorts onto
the macros' pins and obstructions. The project's own checks on the final
databases:

.. code-block:: text

   make check-pins STAGE=6_final
   PASS  west_east_south 519 pins at identical coordinates
   PASS  north          120 pins in the same order and x, moved 51.68 um with the edge
   make check-scan LEVEL=tmu_a   scan_shift: PASS, 11908 scan flops in 16 chains
   make check-scan LEVEL=tmu_b   scan_shift: PASS, 11908 scan flops in 16 chains
   make check-floorplan STAGE=6_final   every item PASS in both levels;
                                        placed cells 824,615 (A) and 825,863 um2 (B)

The two scan checks share ``build/scan/run``, and the first start of
revision A's check, side by side with revision B's, failed on the other's
files; run alone it passed.

6 Hand-off views
================

The hand-off views of both levels were written from the final databases
with the commands of ``make handoff``, run by hand so that no stage of the
build folder was started again: GDS, abstract LEF, netlist, timing model
and parasitics at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95 (extraction
rules max, nom and min), and the constraints of both modes. They carry
every open item of section 5, and are not signed off.

7 Not reached or not checked
============================

* A clean detailed route: routing, antenna, drc, lvs, slack, clocks and
  electrical stay open in both levels, each in ``signoff/pending`` with its
  figure.
* Routed timing from a clean route: the slack figures above rest on the
  parasitics of a route with about 33,000 shorts.
* Antennas are not repaired, and clock nets are routed without the tree's
  double spacing (``flow/route.tcl``).
* The hand-off views were not read back at a chip level.
