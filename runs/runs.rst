.. ============================================================================
.. runs.rst  Table of implementation runs
.. ============================================================================

=====================
Suva-TMU run table
=====================

Every implementation run so far is listed in the table below, one row per
level. Timing is at ss_100C_1v60 for setup and ff_n40C_1v95 for hold, and
the SRAMs have typical views only, so every timing figure is an estimate.
Area is the standard cell area without tap cells: Yosys's chip area after
synthesis, and the placed cells (scan flops and repair buffers included)
after placement. Overflow is the global router's total, and the DRC count
is that of the detailed router. Timing and area are those of the last stage
that the flow completed. The commit is that of the RTL, and each run record
names the flow changes that it made.

.. list-table::
   :header-rows: 1
   :widths: 7 8 21 9 10 8 9 6 12 10

   * - run
     - level
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - area (um2)
     - commit
   * - 001
     - both
     - synthesis
     - not timed
     - not timed
     - not timed
     -
     -
     - 464,499
     - 7e5c585
   * - 001
     - both
     - synthesis
     - not timed
     - not timed
     - not timed
     -
     -
     - 573,000
     - d2a0c45
   * - 002
     - tmu_a
     - detailed placement, global route outside the flow
     - -12.19
     - -18,526
     - +0.10
     - 5,036
     -
     - 580,269
     - 7e5c585
   * - 002
     - tmu_b
     - detailed placement
     - -13.58
     - -20,768
     - +0.10
     - not run
     -
     - 577,379
     - 7e5c585
   * - 003
     - tmu_a
     - clock tree and repair; global route stopped unfinished
     - -2.20
     - -223
     - +0.01
     - not reported
     -
     - 796,012
     - d2a0c45
   * - 003
     - tmu_b
     - clock tree and repair; global route stopped unfinished
     - -1.71
     - -223
     - +0.05
     - not reported
     -
     - 793,610
     - d2a0c45

   * - 004
     - tmu_a
     - design repair; detailed placement failed (DPL-0036)
     - -7.05
     - -1,033
     - not timed
     - not run
     -
     - not measured
     - 50edbf3
   * - 004
     - tmu_b
     - design repair, stopped
     - not timed
     - not timed
     - not timed
     - not run
     -
     - not measured
     - 50edbf3
   * - 005
     - tmu_a
     - global route, stopped with overflow
     - -1.17
     - -54
     - +0.05
     - 7,847, not converged
     -
     - 849,786
     - c2e9dea
   * - 005
     - tmu_b
     - clock tree and repair; stopped in pin access
     - -0.58
     - -9
     - +0.04
     - not run
     -
     - 855,134
     - c2e9dea
   * - 006
     - tmu_a
     - global route, stopped with overflow
     - -0.40
     - -2
     - +0.05
     - 28,004 after five extra iterations
     -
     - 836,600
     - c2e9dea
   * - 006
     - tmu_b
     - detailed route, stopped unfinished at the end of the session
     - -0.38
     - -13
     - +0.05
     - 28,850
     - 108,604 at 80% of the first iteration
     - 827,135
     - c2e9dea
   * - 007
     - tmu_a
     - global route with overflow; route stage stopped unfinished at the end of the session
     - -0.43
     - -10
     - +0.05
     - 29,965
     - not reached
     - 829,592
     - c2e9dea
   * - 008
     - tmu_b
     - global placement variants, global route outside the flow
     - not timed
     - not timed
     - not timed
     - 35,295 as the flow stands; 19,112 to 133,706 for the variants
     -
     - not measured
     - 2a11d86
   * - 009
     - tmu_a
     - GDS and a whole sign-off run, not signed off
     - -0.45 after the tree; -9.19 routed
     - -34 after the tree; -3,082 routed
     - +0.04 after the tree; -0.39 routed
     - 27,540
     - 159,311 after the first iteration; 21,085 by the sign-off deck
     - 824,615
     - 2a11d86
   * - 009
     - tmu_b
     - GDS and a whole sign-off run, not signed off
     - -1.16 after the tree; -10.22 routed
     - -212 after the tree; -3,781 routed
     - +0.04 after the tree; -0.36 routed
     - 29,469
     - 168,506 after the first iteration; 22,291 by the sign-off deck
     - 825,863
     - 2a11d86
   * - 010
     - tmu_b
     - global placement with the queues held by layer, global route outside the flow
     - not timed
     - not timed
     - not timed
     - 601,945
     -
     - not measured
     - 2a11d86
   * - 011
     - tmu_a
     - clean rebuild to GDS, as run 009
     - -0.35 after the tree
     - -167 after the tree
     - not timed
     - 27,540
     - 159,311 after the first iteration
     - as run 009
     - 2a11d86
   * - 011
     - tmu_b
     - clean rebuild to GDS, as run 009
     - -1.12 after the tree
     - -186 after the tree
     - not timed
     - 29,469
     - 168,506 after the first iteration
     - as run 009
     - 2a11d86
   * - 011
     - tmu_a
     - global placement at 35% and 30% starting utilization (study), global route outside the flow
     - not timed
     - not timed
     - not timed
     - 14,194 (35%), 10,546 (30%), 4,532 (30%, no adjustment above met2)
     -
     - not measured
     - 2a11d86
   * - 012
     - both
     - global placement with the tables at the east core edge, global route outside the flow
     - not timed
     - not timed
     - not timed
     - 10,302 (A), 10,318 (B)
     -
     - 665,980 (placed)
     - 2a11d86
   * - 013
     - both
     - global placement of the reworked netlist, global route outside the flow
     - not timed
     - not timed
     - not timed
     - 16,319 (A), 7,962 (B) at a reserve of 0.10 on met3 to met5; 7,463 (A), 1,750 (B) without
     -
     - 649,024 (synthesis)
     - 7aa4906
   * - 014
     - both
     - global route (flow), after the tree and its repair
     - -0.066 (A), +0.084 (B), after the tree
     - not read
     - +0.05 margin met after the tree
     - 45 (A), 51 (B)
     -
     - not read
     - 7aa4906
   * - 015
     - both
     - detailed route (A clean, B running when recorded); A's finish-stage ECO running
     - +0.047 (A), +0.062 (B), after the tree; -8.55 (A) on the extracted routes
     - not read
     - -0.018 (A), +0.050 (B), after the tree; -0.59 (A) routed
     - 0 (A), 61 (B)
     - 0 (A), 625 (B, ninth iteration)
     - not read
     - 7aa4906
   * - 016
     - tmu_a
     - global route and its repair; stopped by GRT-0229
     - -0.268
     - -1.5
     - -0.061
     - 0
     -
     -
     - 7aa4906
   * - 016
     - tmu_b
     - global route and its repair; antenna repair unfinished
     - -0.182
     - -0.5
     - +0.050
     - 61
     -
     -
     - 7aa4906
   * - 017
     - tmu_a
     - GDS without the ECO (its detailed route stopped on DRT-1010); sign-off by groups: routing, drc, lvs pass
     - -3.22 (sign-off, extracted)
     - -822.3
     - -0.167
     - 0 (223 after the incremental routes)
     - 0
     - not read
     - 7aa4906
   * - 017
     - tmu_b
     - GDS without the ECO; sign-off by groups: routing, drc, lvs pass
     - -4.09 (sign-off, extracted)
     - -559.6
     - -0.140
     - 61 (111 after the incremental routes)
     - 0
     - not read
     - 7aa4906
   * - 018
     - tmu_a
     - ECO on run 017's routes (two reroutes, stopped at the fill); whole sign-off run on run 017's final database without the ECO: SIGNOFF FAIL (rtl), 24 checks pass
     - -3.22 (sign-off); -6.78 after the ECO's reroute (ECO's own extraction)
     - -822.3
     - -0.167
     - 308 (ECO's global route)
     - 1 and 2 (ECO's detailed routes)
     - not read
     - 7aa4906
   * - 018
     - tmu_b
     - whole sign-off run on run 017's final database without the ECO: SIGNOFF FAIL (rtl), 24 checks pass; ECO stopped in its first detailed route
     - -4.09 (sign-off)
     - -559.6
     - -0.140
     - -
     - -
     - not read
     - 7aa4906
   * - 019
     - tmu_a
     - GDS without the ECO, wire values fitted to sign-off's extraction; whole sign-off run: SIGNOFF FAIL (rtl, the same netlist as run 017)
     - -3.88 (sign-off, extracted); -1.335 at global route after repair
     - -508.6
     - -0.036 (tt, ff; met at ss)
     - 0
     - 0
     - not read
     - 7aa4906
   * - 020
     - tmu_a
     - synthesis without unnamed or merged response registers (commit bc566e8) and the fitted wire values; detailed route stopped unconverged after 18 passes, no final database
     - -2.967 at global route after repair
     - -446.5
     - +0.030 (global route)
     - 91
     - 599 (pass 18, stopped)
     - not read
     - 7aa4906
   * - 020
     - tmu_b
     - stopped after the tree (run 021 took both levels on)
     - -
     - -
     - -
     - -
     - -
     - not read
     - 7aa4906
   * - 021
     - tmu_a
     - placement's 7% stop, clock balance across the gates, repair round after the antenna rounds; detailed route with the antenna repair in the stage
     - -1.94 (sign-off, extracted); -3.418 at global route after the last repair (-1.690 after the flow's repair, -4.824 after its antenna rounds)
     - -181.6
     - -0.136 (tt)
     - 0
     - 2 (shorts to met5)
     - not read
     - 7aa4906
   * - 021
     - tmu_b
     - as revision A
     - -1.83 (sign-off, extracted); -2.512 at global route after the last repair (-2.370 after the flow's repair, -8.196 after its antenna rounds)
     - -101.9
     - -0.126 (tt)
     - 0
     - 0
     - not read
     - 7aa4906
   * - 022
     - tmu_a
     - ECO on run 021's routed database (electrical and timing repair, incremental reroute of 1,673 nets), to GDS; sign-off FAIL (grid, routing, ir, lvs)
     - -14.52 (ECO's extraction of the final routes); -0.655 on the repair's estimates, -1.942 before
     - -3623.5
     - +0.003 (ECO, slow and fast)
     - congestion (incremental)
     - 6 (shorts to met5)
     - not read
     - 7aa4906
   * - 022
     - tmu_b
     - as revision A (1,116 nets); detailed route stopped after 16 passes
     - -0.103 on the repair's estimates, -1.830 before
     - -0.3 (estimates)
     - +0.002 (estimates)
     - congestion (incremental)
     - 94 after 16 passes (stopped)
     - not read
     - 7aa4906
   * - 023
     - tmu_a
     - rebuilt from an empty folder; walk registers moved before the tree, clock leaves before global routing, met5 kept back over the SRAMs, repairs at 80% of the limits; detailed route stopped by the session's end at its fifth pass (6,589 violations)
     - -4.641 at global route after the last repair (-3.254 after the flow's repair, -3.279 after its antenna rounds)
     - -836.0 (global route)
     - -0.006 (global route)
     - 0
     - not ended
     - not read
     - 7aa4906
   * - 023
     - tmu_b
     - as revision A, to GDS without the ECO; sign-off FAIL (routing, lvs, grid on three probe cells)
     - -2.070 (sign-off, extracted); -3.211 at global route after the last repair (-0.831 after the flow's repair, -2.166 after its antenna rounds)
     - -35.5
     - -0.032 (tt)
     - 0
     - 0 after 22 passes
     - not read
     - 7aa4906
   * - 024
     - tmu_a
     - the tree stage and all after it again with the relocation barring the platform's cells (fac84b0), on run 023's placement; detailed route running when landed
     - -6.685 at global route after the last repair (-3.675 after the flow's repair, -4.261 after its antenna rounds)
     - -1,778.4 (global route)
     - -0.659 (global route)
     - 0
     - 447 after 12 passes (running)
     - not read
     - 7aa4906
   * - 024
     - tmu_b
     - as revision A, to GDS without the ECO; sign-off FAIL only on the pending rows of grid, routing, ir, drc and lvs, whose checks pass (rows removed); open antenna, slack, clocks, electrical
     - -0.234 (sign-off, 33 endpoints); -1.023 at global route after the last repair
     - -3.37
     - -0.187 (ss), -0.081 (tt), -0.048 (ff)
     - 0
     - 0 after 15 passes
     - not read
     - 7aa4906
   * - 026
     - tmu_a
     - synthesis to GDS with the due walk and the run 025 flow, from an empty build folder (detailed route resumed in a second session from the saved global route), the ECO's hold step; sign-off FAIL: crossings (the AXI valid clear, now listed), open antenna, slack, clocks, electrical; routing, drc and lvs pass
     - -3.288 (sign-off, 50 endpoints; -1.447 on the ECO's extraction before its reroute); -2.551 at global route
     - -79.93
     - -0.097 (ss), -0.050 (tt), -0.046 (ff), scan_in ports
     - 126
     - 4 after 64 passes (met5 shorts over u_buffer[5]); 0 after the ECO's route
     - not read
     - ed4da71
   * - 026
     - tmu_b
     - as revision A, to GDS without the ECO (SKIP_ECO=1, for the session's time); sign-off OPEN: antenna, slack, clocks, electrical; crossings, routing, drc and lvs pass
     - -3.471 (sign-off, 869 endpoints); -4.268 at global route
     - -948.9
     - -0.616 (ss), -0.376 (tt), -0.228 (ff)
     - 0
     - 0 after 36 passes
     - not read
     - ed4da71
   * - 027
     - both
     - synthesis to the tree stage on the spare-count walk, with the die margin within the outline limits, the placer without its pin-density adjustment and the new clock tree; the first global route still against overflow when the session ended (running, not saved)
     - not read
     -
     -
     - B 99, A 295 (latest report, not final)
     -
     - 654,420 after synthesis, scan flops counted
     - 97b8e1f
   * - 028
     - both
     - synthesis to the global-route stage on the spare count one cycle behind, with the strip east of the tables blocked by the length of its rows, the gated subtrees without the non-default rule and 100 congestion iterations in one round; detailed routing not started (overflow in A, the walk loop's setup)
     - B -1.887, A -2.041 (after the stage's setup repair)
     - B -582.9, A -512.2
     - B -0.689, A -0.828 at the start of hold repair
     - B 0, A 29 (65 after repair_design)
     -
     - 653,662 after synthesis, scan flops counted
     - 31b2dd0
   * - 029
     - both
     - synthesis to the global-route stage on the mended hold rule, with the resistance-aware global route; stopped in the hook's last repair round, when the fresh route of section 4 was taken into the flow; detailed routing not started (the walk loop's setup)
     - B -1.741, A -1.239 (after the stage's setup repair); B -4.773, A -4.928 after the incremental routes
     - B -648.4, A -146.8 (after setup repair)
     - B -0.032, A -0.353 at the end of hold repair
     - B 0, A 0
     -
     - 653,026 at the floorplan, scan flops counted
     - 2b1806c
   * - 030
     - both
     - tree and global-route stages on run 029's placements, with bus-indexed registers relocated and the hook's fresh routes; at landing B in the stage's hold repair, A in its setup repair
     - B -1.541 (end of setup repair), A -2.612 (setup repair not ended)
     - B -318.4, A -276.0
     - not read
     - B 0, A 38 (first route)
     -
     - 653,026 at the floorplan, scan flops counted
     - 2b1806c

Each run has a record of its own in this folder:

* Run 001, first synthesis: cells per unit against the plan, and the choice
  of PREFETCH_DEPTH.
* Run 002, first placement: density at the first placement, global-route
  overflow and the wider macro channels, paths from macro outputs.
* Run 003, full pass: the first pass of both levels towards GDS on the
  reworked netlist, through the clock tree and its repair.
* Run 004, placement on the rebuilt floorplan: density under 60% in both
  revisions with the outline sized for the scan netlist; detailed placement
  failed in the hard gap blockages; the walk loop's paths that led to the
  RTL of commit c2e9dea.
* Run 005, second full pass: the 9.7 ns clock tree, repair after it, the
  global-route overflow in the band's east part, and the sign-off probe
  that found the SRAM clocks on gated leaves.
* Run 006, third full pass: the clock tree without buffer spacing (within
  0.4 ns after repair), the overflow of both revisions, and revision B's
  route stage.
* Run 007, revision A with the strip above the north row kept free of
  logic.
* Run 008, global-route study of the band: the nets that cross each cut of
  the band against its tracks, and placement variants judged by global
  routing.
* Run 009, first full pass of both revisions to GDS and a whole sign-off
  run, on the netlist of the frozen RTL.
* Run 010, placement study with the z-channel queues held in one column per
  detector layer (the placer's fences and held blocks, both worse than the
  free placement), and the placer's routability mode under the 60% bar.
* Run 011, clean rebuild of both revisions from committed files, the
  antenna setting that it found missing, and a study of how much more room
  in the band the global route would need.
* Run 012, the table columns moved to the east core edge: the overflow of
  the frozen netlist halved, and what is left lies in the buffer band.
* Run 013, global placement of the reworked netlist (head selection,
  settings bus, queue slot gates): the die over its limit, the north-row
  channel that the grid could not strap, the cut-off tap rows between the
  table columns, and the overflow left in the buffer band.
* Run 014, both revisions through the tree and the flow's global route on
  the reworked netlist: three legalization faults fixed, setup within 0.07
  ns after the tree, and 45 (A) and 51 (B) global-route overflow left.
* Run 015, the south row lifted to its routing cell edge and every antenna
  diode placed by the flow: revision A's global route without overflow,
  revision B's with 61, antennas on the global routes from about 1,170 to
  62 (A) and 70 (B) nets, revision A's detailed route clean after 20
  iterations, and its routed setup of -8.55 ns from nets routed four to six
  times their pins' spread.
* Run 016, repair on the global-route parasitics: both revisions within
  0.3 ns of setup before detailed routing (run 015: -6.77 ns in revision A),
  and the incremental global route of revision A stopped by GRT-0229.
* Run 017, the cause of GRT-0229 (the estimator's reroutes after each
  antenna buffer on global-route parasitics) and its fix: antennas on the
  global routes from 760 (A) and 802 (B) pins to 5 and 1, both detailed
  routes clean, the ECO stopped on DRT-1010, and sign-off's routing check
  passing in both levels and drc and lvs in revision A on the routes
  without the ECO.
* Run 018, the cause of DRT-1010 (extraction rewrites the wires of the
  database it reads) and the ECO's extraction matched to sign-off's; the
  ECO's reroute making setup worse; whole sign-off runs of both levels
  (24 checks pass, ``rtl`` fails on two synthesis effects that the
  synthesis script now avoids); the flow's wire values fitted to
  sign-off's extraction.
* Run 019, revision A with the flow's wire values fitted to sign-off's
  extraction: hold, clock slew, port skew and the electrical limits much
  nearer their limits, setup not (-3.88 ns), and the few repair-made nets
  whose global routes detour around the filled map.
* Run 020, the corrected synthesis through the flow: revision A's global
  route with 91 overflow and a detailed route that did not converge; no
  final database.
* Run 021, both levels with the clock balance across the clock gates, the
  placement's 7% stop and a repair round after the antenna rounds: both
  global routes without overflow, the antenna rounds found to cost 3.1 ns
  (A) and 5.8 ns (B) of setup that the flow never timed, and whole
  sign-off runs at -1.94 ns (A) and -1.83 ns (B) setup, ``rtl`` passing.
* Run 022, the ECO on run 021's routed databases rewritten to reroute only
  the changed nets by an incremental global route: its repair on extracted
  parasitics took setup from -1.94 to -0.66 ns (A) and from -1.83 to
  -0.10 ns (B) on its own estimates, but revision A's rerouted nets came
  back with detours and its final database read -14.52 ns; with antenna
  cells and clock buffers as well, the detailed route did not converge;
  revision A's met5 shorts found to lie over an SRAM.
* Run 023, both levels rebuilt from the committed files with the walk
  loop's launch registers moved beside the z-channels, clock buffers at
  the slow leaf nets, met5 kept back over the SRAMs and the repairs at 80%
  of the limits: revision B's sign-off with port skew passing, clock slew
  156 ps on 10 pins, hold on 3 endpoints and setup TNS a third of run
  021's, but routing, lvs and grid failing on three probe cells that the
  relocation's repair picked; the late incremental routes found to cost
  B 1.3 ns of worst slack at global route.
* Run 024, both levels from the tree stage again with the relocation
  barring the platform's cells: revision B's sign-off has grid, routing,
  ir, drc and lvs passing and setup at -0.234 ns on 33 endpoints, hold
  -0.187 ns on 2; revision A's last repair round's reroute took its global
  route to -6.685 ns, and sizing on that database was found to recover most
  of it; the ECO's hold step tried on run 023's and run 024's routed
  databases of B.
* Run 026, both levels from synthesis on the RTL with the walk's due rule
  and the AXI valid clear (ed4da71), with the run 025 flow: the function
  checks pass, the floorplan check's density item corrected for the pin
  channels' tap cells, revision A's first global route with 126 overflow
  in the z-channel band, the walk loop at -3.687 ns on revision B's global
  route; revision A to sign-off (setup -3.288 ns through one hold cell of
  the ECO, routing, drc and lvs clean, the AXI valid clear's crossing
  listed), revision B to sign-off without the ECO (setup -3.471 ns on the
  walk loop, no outright failure), hand-off views of both levels (their
  timing read-back fails on the clock insertion), the pin comparison and
  the pin table.
* Run 027, both levels from synthesis on the walk with a spare count
  (97b8e1f): the three sparse events of design review row W2 and a full
  reference queue in the bench, the function checks passing, the
  workload's share of tracks gathered whole against the earlier rules and
  three measured alternatives; the die margin kept within the outline
  limits, the first placement's density without the placer's pin-density
  adjustment, the new clock tree (4.1 to 4.9 ns of insertion at the tree
  stage), and both first global routes congested in the band's middle.
* Run 028, both levels from synthesis on the spare count kept one cycle
  behind (31b2dd0), started again on a new machine: the strip east of the
  table halos blocked by the length of its rows after sign-off's early run
  failed its tap rule there, CI passing 15 of 15, both first placements
  and tree stages, revision B's global route without overflow and A's
  with 29 cells over, and the walk loop's nets and a gated subtree's clock
  detoured to four times their spread on the global routes (3.6 ns of
  setup slack); detailed routing not started.
* Run 029, both levels from synthesis on the mended hold rule (2b1806c):
  the new bench cases and the function checks passing, the
  resistance-aware global route (revision B's first route -1.879 ns
  against -2.762 ns), both first global routes without overflow, the
  incremental routes after the stage's repairs found to cost 3 ns against
  a fresh route of the same database, and the relocation step's lookup of
  bus-indexed registers fixed; detailed routing not started.
* Run 030, both levels from run 029's placements with the relocation of
  bus-indexed registers and the hook's fresh routes: revision B's setup
  repair at global route ended at -1.541 ns with its worst path out of the
  walk loop; revision A's first route kept 38 routing cells of overflow;
  both stages still running at landing.
