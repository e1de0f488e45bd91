.. ============================================================================
.. 011-rebuild.rst  Clean rebuild of both revisions and an outline study
.. ============================================================================

=====================================================
Run 011: clean rebuild and a study of the band's room
=====================================================

1 Run
=====

Both revisions were built again from committed files on a machine with an
empty build folder, to show that the release flow rebuilds run 009 and to
bring back its databases. The netlist came from the frozen RTL (commit
2a11d86). The commands were ``make synth``, ``make globalplace-all
NUM_CORES=4`` and ``make -j2 finish-tmu_a finish-tmu_b NUM_CORES=6``, which
are the steps of ``make signoff`` ahead of the sign-off command.

2 First start
=============

The first start used the flow of commit 915dd6a. Through the tree and the
first global route it repeated run 009 exactly:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - run 009
     - run 011, first start
   * - densest bin at global placement, A / B
     - 55.1% / 55.9%
     - 55.1% / 55.9%
   * - WNS after the tree and repair, A / B
     - -0.350 / -1.119 ns
     - -0.350 / -1.119 ns
   * - hold buffers after the tree, A / B
     - 13 / 2,263
     - 13 / 2,263
   * - global-route overflow, A / B
     - 27,540 / 29,469
     - 27,540 / 29,469

The global-route step then repaired antennas on the overflowing routes,
which run 009 had not done:

.. code-block:: text

   tmu_a  [INFO GRT-0015] Inserted 2867 diodes.
   tmu_b  [INFO DPL-0035]  ANTENNA_2337
   tmu_b  [INFO DPL-0035]  ANTENNA_1681
   tmu_b  [ERROR DPL-0036] Detailed placement failed.
   tmu_b  Error: global_route.tcl, 121 DPL-0036

The flow's global-route step reads ``SKIP_ANTENNA_REPAIR``. Commit dc5471d
had taken that setting out as unread while it set the detailed-route
variable, after run 009's global routes were made, so the flow as committed
no longer rebuilt run 009. Commit 8bd6b1e sets it again, and both levels
were started again from the floorplan, since the configuration is an input
of every stage.

3 Rebuild
=========

The restarted build (flow of commit 8bd6b1e) took 1 hour 52 minutes from
the floorplan to both GDS files, side by side. It made no antenna repair on
the global routes, and its detailed routes came out as run 009's:

.. code-block:: text

   tmu_a  Total   1539075   847641   55.07%   16 / 14 / 27540
   tmu_a  [INFO DRT-0199]   Number of violations = 159311.
   tmu_b  Total   1434897   850426   59.27%   16 / 12 / 29469
   tmu_b  [INFO DRT-0199]   Number of violations = 168506.

Run 009 had routed at 7 threads where this build used 6, and the counts
are the same. The final databases of this build stand in for run 009's,
which were lost with the old machine's build folder. The picture below is
revision B's GDS from this build (``scripts/layout_picture.py``): the
shorts of the unfinished route fill the band and run over the macros.

.. image:: 011-tmu_b-layout.png

4 Sign-off
==========

Both whole sign-off runs were made on the rebuilt final databases, side by
side with ``signoff run signoff/LEVEL.toml -j 7`` (55 minutes). They are
the first whole runs since the stale pending rows of run 009 were removed,
and every check that is not open now passes:

.. code-block:: text

   SIGNOFF OPEN tmu_a (not signed off): 22 passed; open: routing, antenna, drc, lvs, slack,
     clocks, electrical, record; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF OPEN tmu_b (not signed off): the same lists

The figures read from the open checks, power and IR drop (setup, hold,
port skew, antennas, shorts, macro-edge faults, DRC totals of 21,085 and
22,291, drop and power) are run 009's to the last digit, for example:

.. code-block:: text

   tmu_a  fail setup/func/ss_100C_1v60: -9.1882 ns, u_register_file.table_address[0]/Q
          to u_register_file.settings[277]/D; 1421 of 24267 endpoints miss
   tmu_a  fail hold/func/ss_100C_1v60: -1.0361 ns
   tmu_a  fail port_skew/func/ss_100C_1v60/core_clk: 0.52726 ns (at most 0.5)
   tmu_a  fail nets: 1397 nets break an antenna rule
   tmu_a  PASS ir: 1.0648 % (at most 3), 19.2 mV; 1.0309 %, 18.6 mV
   tmu_a  PASS power: 168.9 mW on the run test=workload, mode func, corner tt_025C_1v80
   tmu_b  fail shorts: 2899 shorts
   tmu_b  PASS ir: 1.1273 %, 20.3 mV; 1.0777 %, 19.4 mV
   tmu_b  PASS power: 169.4 mW

so ``signoff/pending`` keeps run 009's figures, which this run confirms.
The project's own checks on the same databases:

.. code-block:: text

   make check-floorplan STAGE=6_final   every item PASS in both levels
   make check-pins STAGE=6_final        PASS  west_east_south 519 pins at identical coordinates
                                        PASS  north  120 pins in the same order and x, moved 51.68 um
   make check-scan LEVEL=tmu_a          scan_shift: PASS, 11908 scan flops in 16 chains
   make check-scan LEVEL=tmu_b          scan_shift: PASS, 11908 scan flops in 16 chains

The two scan checks ran side by side, each in its own work folder.

Hand-off views
--------------

``make handoff`` then built the views of both levels from these databases
(8 minutes, both levels side by side) without starting any stage
of the build again. Each corner's timing model is written in an OpenROAD
session of its own, so a fast view cannot take the slow corner's delays.
The rise delay of ``trg_word[0]`` at the smallest load reads 1.287 ns at
ss_100C_1v60, 0.640 ns at tt_025C_1v80 and 0.398 ns at ff_n40C_1v95 in
revision A's models.

5 Room in the band
==================

The README names the outline's 42% utilization and the band it leaves as
what limits the routing. This study measured how much the global route
gains from more room, on revision A, so as to size that limit. It changes
no target. Each placement was routed globally outside the flow, as in run
008 (``global_route -congestion_iterations 5 -allow_congestion``, the clock
nets without their rule). Two outlines were sized at 35% and 30% starting
utilization by a scratch copy of ``flow/setup.tcl`` and placed with ``make
globalplace`` in build folders of their own. The layer adjustments of
``flow/route.tcl`` (0.45 on met1, 0.35 on met2, 0.10 above) were also
varied on the 42% placement. Overflow is the router's total.

.. list-table::
   :header-rows: 1
   :widths: 30 22 16 16 16

   * - variant
     - die (um), band at the buffers / last table
     - horizontal overflow
     - vertical overflow
     - total
   * - 42% (rebuild's placement)
     - 3,152.8 x 1,349.1, 338 / 240
     - 13,917
     - 8,418
     - 22,335
   * - 42%, met5 at 0
     - same
     - 13,458
     - 6,245
     - 19,703
   * - 42%, met3 to met5 at 0
     - same
     - 11,565
     - 2,869
     - 14,434
   * - 35%
     - 3,279.3 x 1,398.1, 379 / 281
     - 11,250
     - 2,944
     - 14,194
   * - 30%
     - 3,401.2 x 1,490.6, 419 / 321
     - 8,952
     - 1,594
     - 10,546
   * - 30%, met3 to met5 at 0
     - same
     - 4,063
     - 469
     - 4,532

No variant routes. In the last one the layers are used at 35% on average,
yet 3,462 of the horizontal overflow lies in routing cells of zero
capacity over the table macros. The table below gives revision A's
per-layer figures of that variant:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   met1            437576        141740           32.39%             4 /  1 / 2112
   met2            550169        227060           41.27%             1 /  3 / 403
   met3            640150        255262           39.88%             4 /  1 / 515
   met4            449755        101451           22.56%             1 /  2 / 69
   met5            112402         31225           27.78%             1 /  0 / 1433
   Total          2190052        756738           34.55%            11 /  7 / 4532

Over the coefficient macro, 13 nets of the band, each with pins between
x = 1,610 and 2,300 um at y = 620 to 820 um, are sent across the whole
macro (67 routing cells) in rows where met5 has no track left, because the
band at that column is full. The router counts one met5 track in each
6.9 um routing cell (82,095 in all at 42%), and no lower layer over a
macro. So the room that more area gives goes mostly to the buffer columns,
and the band at the table columns stays full: the traffic from the
z-channels to track assembly crosses the coefficient column, and that
column is where every variant overflows most.

6 Not checked
=============

* The study's placements were routed globally only, without repair, tree
  or detailed routing, and their timing was not read. The 35% and 30%
  outlines break the 42% target and are not a proposal.
* The router's count of one met5 track in each routing cell was read from
  its resource table, not traced in its source.
* A clean detailed route, and everything that rests on it, is still open
  (``signoff/pending``).
* Sign-off's drc check ran without the kit's density rules, which the
  configuration does not ask for, and says so ("density was not checked").
  Metal density after fill is therefore unchecked, as in run 009. The SRAM
  macros are black boxes to drc and lvs.
* The hand-off views were not read back at a chip level.
