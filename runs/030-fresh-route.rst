.. ============================================================================
.. 030-fresh-route.rst  Both levels from the tree stage with the relocation
..                      fix and the hook's fresh routes
.. ============================================================================

======================================================================
Run 030: relocation of bus-indexed registers, fresh routes
======================================================================

1 Run
=====

Run 030 goes on from run 029's placements (record 029), on the same RTL
(commit 2b1806c), with the flow of commit 9cd859f. Against run 029 it
changes:

- the tree stage: the relocation step finds launch registers with bus
  indices (record 029, section 5);
- the global-route stage: the hook routes every net again from scratch
  before its last repair round and at its end (record 029, section 4).

The placement keys did not change, so the run starts at the tree stage,
four threads a level, side by side, from 00:44 UTC on 26 December 2026:

.. code-block:: text

   make cts         LEVEL=tmu_b NETLIST_READY=1 NUM_CORES=4   (tmu_a alike)
   make globalroute LEVEL=tmu_b NETLIST_READY=1 NUM_CORES=4   (tmu_a alike)

2 Tree stage
============

The relocation step moved nine registers in revision A (``walk_tag``
767 and 758 um, ``stream_tag`` 1,275 and 1,264 um, four of the crossbar's
``stream`` registers about 800 um, a link's ``event_number``) and six in
revision B, as on the copy of record 029, section 5. The tree stage's
setup repair, on placement parasitics at ss_100C_1v60:

.. code-block:: text

   revision   run 029                       run 030
   A          -0.256 ns, TNS -0.8 ns        -0.274 ns, TNS -0.8 ns
   B          -0.147 ns, TNS -0.7 ns        -0.142 ns, TNS -0.6 ns

3 Global-route stage
====================

Revision B's first global route ended without overflow after 19 extra
iterations (251 s). Revision A's did not: after 100 extra iterations
(1,591 s) 38 routing cells stayed over (3 horizontal, 3 vertical at the
worst), where run 029's placement of A, before the relocation, had ended
clean after 39. The stage's repair at ss_100C_1v60, from the flow's log:

.. code-block:: text

   step                                  revision A                revision B
   repair_design                         406 buffers, 430 sized    227 buffers, 361 sized
   start of setup repair                 -4.398 ns, TNS -1,035.2   -4.079 ns, TNS -727.2
   run 029, start of setup repair        -2.154 ns, TNS -637.6     -3.700 ns, TNS -1,248.4
   end of setup repair                   not ended at landing      -1.541 ns, TNS -318.4 (661 ep)
                                         (-2.612 ns, TNS -276.0,
                                         iteration 2,110 of 3,000)
   run 029, end of setup repair          -1.239 ns, TNS -146.8     -1.741 ns, TNS -648.4

Revision B's worst setup path at the end of its repair is no longer in the
walk loop: it ends at the register file's ``response_data`` (the AXI read
data), so every endpoint of the walk loop reads -1.541 ns or better. Revision A's stays in the loop (channel 0's
``reference_count[3]``).

In both levels the flow's ``repair_design`` and its incremental route
cost about 2 ns before the setup repair starts: on the copy of revision
B's tree stage with the same relocation, the first route read -1.978 ns
(record 029, section 5), and the setup repair starts at -4.079 ns. The
flow's own repairs run before the hook, each legalized inside an
incremental route, so the hook's fresh routes come after them.

4 Where the run stood at landing
================================

At 02:52 UTC revision B was in the stage's hold repair (-0.534 ns at its
start on 738 endpoints, -0.092 ns after 40 iterations) and revision A in its setup
repair. Neither had reached the hook, so the fresh routes of this run are
not yet read; the runs were left going in the build folder. Detailed
routing, the ECO, sign-off and the hand-off views are not reached.

Next, from what runs 029 and 030 show:

- the flow's own repairs on global routes moved into the hook, each
  followed by a fresh route instead of an incremental one
  (``SKIP_INCREMENTAL_REPAIR``), since every incremental route measured
  here cost 2 to 3 ns of setup;
- revision A's first route: the relocation of four crossbar ``stream``
  registers about 800 um east coincides with 38 routing cells of
  overflow where run 029's placement had none; not yet read where they
  lie;
- the walk loop's geometry (record 029, section 5).
