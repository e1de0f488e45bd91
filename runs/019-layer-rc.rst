.. ============================================================================
.. 019-layer-rc.rst  Revision A with wire values fitted to sign-off's extraction
.. ============================================================================

=====================================================================
Run 019: revision A with the flow's wire values fitted to sign-off
=====================================================================

1 Run
=====

Run 019 takes revision A from synthesis to GDS on the flow of commit
4cd44e6, whose one change to the stages before the finish is the wire
parasitics of the flow's estimates: ``LAYER_PARASITICS_FILE`` names
``flow/layer_rc.tcl``, which keeps the platform's values for li1 and the
cuts and sets the per-layer and per-kind values that
``scripts/fit_layer_rc.py`` fitted to sign-off's extraction of run 017's
routes (run record 018, section 7). Clock nets also get clkbuf_8 in place
of buf_8 from the antenna repair. The netlist is run 017's (the synthesis
script's change of commit bc566e8 came after this run started; the
netlist written into this run's folder is byte for byte run 017's).

It ran in a folder of its own (``WORK_ROOT=build/run019``), so that run
017's final databases stayed for the sign-off runs and views of run 018:

.. code-block:: text

   make globalroute LEVEL=tmu_a WORK_ROOT=build/run019 NUM_CORES=7
   make route  LEVEL=tmu_a WORK_ROOT=build/run019 NUM_CORES=7 NETLIST_READY=1 -o .../5_1_grt.odb
   make finish LEVEL=tmu_a WORK_ROOT=build/run019 NUM_CORES=7 NETLIST_READY=1 SKIP_ECO=1 -o .../5_1_grt.odb

The ``-o`` keeps make from redoing synthesis after commit bc566e8 changed
the synthesis script's key. Revision B was started beside it and stopped
in its placement, to give its cores to run 020 (the new netlist). The
finish stage ran without the ECO, whose reroute made setup worse in run 018.

2 Before detailed routing
=========================

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - revision A
     - run 017 (platform's wire values)
     - run 019 (fitted values)
   * - repair after placement
     - 1,836 slew and 580 capacitance misses; 1,770 resized, 2,812 buffers
     - 2,135 and 672; 2,048 resized, 3,465 buffers
   * - after the tree and its repair
     - setup +0.047 ns, hold -0.018 ns
     - setup -0.070 ns, hold +0.050 ns (2,825 hold buffers)
   * - global route
     - 0 overflow, 6,548,003 um
     - 0 overflow, 6,317,709 um
   * - setup on the global routes, before and after their repair
     - -3.483 ns, -0.268 ns (repair 924 s)
     - -4.508 ns, -1.335 ns (repair 2,518 s, RSZ-0062)
   * - hold on the global routes after repair
     - -0.061 ns
     - -0.037 ns
   * - antennas on the global routes (pins, first and last round)
     - 760, 5
     - 732, 0

With the fitted values the flow reads the same placement about 1 ns worse
at global route, and its repair there ends at -1.335 ns where run 017's
ended at -0.268 ns: the flow's estimate now carries part of the gap that
run 017 first met at sign-off. The tree's hold repair put in 2,825 buffers,
where run 017's put in one: the clock wires now carry 1.16 ohm per um
(0.16 before), so the arrivals at the leaves spread further.

3 Detailed route
================

The detailed route ended without a violation after 17 passes in 93
minutes on 7 threads, beside run 020's global and detailed routes:

.. code-block:: text

   74603 38698 35909 11280 3430 1500 827 524 362 265 127 70 13 12 12 12 0
   wire length 4,951,565 um (run 017: 5,035,226 um)

4 Sign-off
==========

The sign-off command was run on this run's final database with a copy of
revision A's configuration whose layout and synthesis paths name this
run's folder (``signoff run tmu_a_run019.toml --out
build/signoff/tmu_a_run019 -j 7``, the copy kept outside the repository),
beside run 020's detailed route. Against run 018's whole run on run 017's
database:

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - check
     - run 017's database (run 018)
     - run 019's database
   * - ``slack``
     - setup -3.22 ns, 657 endpoints, TNS -822.3 ns; hold -0.167 ns (ss),
       -0.164 ns (tt), -0.099 ns (ff), 9 to 18 endpoints
     - setup -3.88 ns, 484 endpoints, TNS -508.6 ns (``walk_tag[1]`` to
       ``g_channel[1]``'s ``advance_low[43]``); hold met at ss, -0.036 ns
       at tt and ff on one endpoint (a queue slot's scan input)
   * - ``clocks``
     - port skew 1.046 ns (ss); clock slew 1,144 ps on 233 pins (tt)
     - port skew 0.864 ns (ss, 280 of 503 port registers over); clock slew
       721 ps on 128 pins (tt)
   * - ``electrical``
     - ss: 1,483 slew and 279 capacitance pins; ff: 34 and 42
     - ss: 387 and 90; ff: 9 and 40 (the SRAMs' ``dout0``)
   * - ``antenna``
     - 310 nets
     - 295 nets
   * - ``rtl``
     - fails (run 017's netlist)
     - fails alike (the same netlist)
   * - passed
     - 24 checks
     - the same 24 checks, drc and lvs among them

The verdict is ``SIGNOFF OPEN tmu_a_run019 (not signed off): 24 passed;
open: rtl, antenna, slack, clocks, electrical, record``: every failure
stands in the pending list, which now holds ``rtl`` (run 018's whole runs
had failed on it before the row was written).

Hold, clock slew, port skew and the electrical limits moved towards their
limits at once: the flow's repairs now see wires as sign-off does. Setup
did not: its worst path is 0.66 ns worse and the flow read -1.335 ns at
global route against sign-off's -3.88 ns. The worst path, read in full,
runs through net ``net27061`` from the repair buffer ``load_slew27064``
(buf_16) to four gates whose places span 719 um (half the bounding box's
perimeter); it is routed 4,493 um (2,320 um of it on met1) and carries
0.866 pF, and its far pin ``_082570_/A`` sees a slew of 4.97 ns, so that
the nand2_8 behind it takes 3.92 ns. Its global-route guide already climbs
to y 1,304 um over pins between y 541 and 710 um. Across the whole final
database (a probe that compares each net's routed length with its pins'
half perimeter), 16 nets of 578 over 1,000 um are routed more than three
times their spread (fanout allowed for), 14 of them made by the repair
(``netNNN``); run 017's database has 22, 17 of them made by the repair.
These few nets carry the worst setup paths: the nets that the repair
creates at global route are routed by the incremental global route after
it, around a map that the repair and the antenna cells have filled.
Whether the repair's own estimate of ``net27061`` held the detour was not
read in this session; the flow's -1.335 ns against sign-off's -3.88 ns
suggests that it did not.

The project's own checks on this run's final database: ``make check-scan
LEVEL=tmu_a WORK_ROOT=build/run019`` passes (shift through all 16 chains,
12,482 scan flops) and ``make check-floorplan LEVEL=tmu_a
WORK_ROOT=build/run019 STAGE=6_final`` passes every item (die 4,238,310
um2, starting utilization 42.3%, macro rows, strip, halos, pins, east
pins, routing layers, supplies, 16 scan chains). The pin comparison
between the revisions was not run, since revision B has no final database
of this run.

The layout picture of this run's final GDS is ``019-tmu_a-layout.png``
(``scripts/layout_picture.py``).

5 Weaknesses and open points
============================

* Only revision A was run; revision B's run on the fitted values is part
  of run 020.
* The netlist is run 017's, which fails ``rtl`` (run record 018,
  section 6); run 020 takes the corrected synthesis.
* The sign-off run used a copy of revision A's configuration with the
  layout paths of this run's folder (section 4), not the committed file.
* The finish stage ran without the ECO.
