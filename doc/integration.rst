.. ============================================================================
.. integration.rst  Integration notes for the chip owner
.. ============================================================================

================================
Suva-TMU integration notes
================================

1 Deliverables
==============

Each revision is delivered as the views in the table below, built by
``make handoff LEVEL=tmu_a`` or ``LEVEL=tmu_b`` from the same synthesized
netlist. The pin placement of both revisions is derived in the floorplan
chapter of the specification, and the Suva-TMU pin table lists every pin
with its layer and coordinates in both revisions.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - view
     - file
     - use
   * - layout
     - ``suva_tmu.gds``
     - chip assembly
   * - abstract
     - ``suva_tmu.lef``
     - chip floorplan and routing
   * - timing model
     - ``suva_tmu_<corner>.lib``
     - chip timing at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95
   * - netlist
     - ``suva_tmu.v``
     - chip netlist and equivalence
   * - parasitics
     - ``suva_tmu_<corner>.spef``
     - flat chip timing
   * - constraints
     - ``suva_tmu_func.sdc``, ``suva_tmu_shift.sdc``
     - block budgets by mode
   * - synthesis record
     - ``synthesis.sha256``
     - the synthesized netlist that the level was built from

The constraints of each mode are written on the final layout, with the port
budgets resolved at ss_100C_1v60 from the built clock tree. The timing models
are written from the functional constraints without their driving cells,
because a model would count a port's driving cell into every arc of that
port; the chip's own drivers take their place. Each corner's parasitics
come from the PDK's extraction rules of that corner (max at ss, nominal at
tt, min at ff).

The timing models hold the block's clock latency in clock tree path arcs,
which count only on propagated clocks, so the chip must time them with
propagated clocks. With ideal clocks every output of the model arrives 3.9 to
6.0 ns too early at ss_100C_1v60.

The SRAM macros have typical views only, so every timing figure that rests on
them, in the timing models too, is an estimate.

1.1 Read-back check
-------------------

``make check-views LEVEL=tmu_a`` (or ``tmu_b``) reads the views of one level
in fresh OpenROAD sessions with the platform's technology and cell LEF, as
the chip owner will. The abstract and the netlist are read in one session,
and each corner's timing model in a session of its own, because with several
corners loaded the fast model can take the slow delays. For the timing items
a top netlist instantiates the block once, with every port on a top-level
port of the same name, under the functional constraints of the repository
rather than the view's own. The check prints one line per item in the table
below and fails on any miss. A missing file or corner is a miss.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - item
     - passes when
   * - ``files``
     - every view of the table above exists and is not empty, at each of
       the three corners
   * - ``lef_ports``
     - every port of the netlist view is a pin of the abstract, and the
       abstract has no other signal pin
   * - ``pin_edges``
     - every pin lies on the edge and layer that the floorplan chapter
       gives (links west and results east on met3, AXI north and clocks,
       resets and scan south on met2)
   * - ``synthesis``
     - the records of both levels name the same synthesized netlist
   * - ``liberty``
     - the corner's model holds the cell ``suva_tmu`` with exactly the pins
       of the abstract
   * - ``sdc``
     - the constraints apply at the top with ``core_clk`` at 12.5 ns and
       ``axi_clk`` at 25 ns
   * - ``timing``
     - every link, result and AXI port has a finite setup and hold slack at
       the corner, with the worst of each group printed

The two levels are placed and repaired apart, so their final netlists differ
in buffers and cannot be compared with each other. ``make handoff`` therefore
writes into each view folder the hash of the synthesized netlist that the
level's floorplan took, and the check compares these records.

The check does not judge the sign of the slack. In sign-off the port budgets
are counted from the mean clock arrival of the block's own tree, and at the
top from the clock pin, so the printed slack is no sign-off figure. The
protection inputs, address bits 1 and 0 and bit 0 of both responses have no
arcs in the model and are counted apart. The GDS is not compared with the
abstract, and neither the parasitics nor the view's own constraints are
read. ``make check-views-case`` runs the check on a copy of revision A's
views with ``link4_valid`` moved to the east edge of the abstract and the
ff_n40C_1v95 model left out, and passes only when the check names both.

2 Clocks
========

``clk`` (80 MHz) and ``aclk`` (40 MHz) must come from one source, with every
rising edge of ``aclk`` aligned to a rising edge of ``clk``. The block times
the paths between them as synchronous paths of 12.5 ns, so the chip's clock
skew between the two pins adds to both clocks' uncertainty and must stay
within the margins that the chip's clock plan gives. In shift mode both pins
carry the tester clock.

3 Resets and start-up
=====================

``rst_n`` and ``aresetn`` may be asserted and released in any order and need
no synchronization at the chip level. They must be held low for at least
four cycles of their own clock.

Tracklets carry no event number, so ``rst_n`` must be released while every
link is idle between events. A link that is within an event at the release
pairs its events with the other links' events one later until the next core
reset, and nothing detects this.

After a core reset the unit is stopped. The expected start-up is:

1. release both resets with the links idle,
2. load the registers and tables through AXI while ``STATUS.idle`` is 1,
3. write ``CTRL.run`` to 1.

The links may carry traffic during steps 2 and 3. Every link counts its
events while the unit is stopped, and the run change applies from one event
number on all links, so the first accepted event is complete on every link.
The tables can be changed again only after ``CTRL.run`` is written to 0 and
``STATUS.idle`` reads 1. Clearing run still accepts the event that the
links are in when the write arrives, so ``STATUS.idle`` rises only after that
event has closed on every link and its trigger word has been sent. With quiet
links one more end-of-event marker on every link is needed.

4 Links and results
===================

The links are not stalled. Each link must deliver the tracklets of an event
in ascending position. A link may run up to two events ahead of the slowest
link when events follow each other at least 64 cycles apart. Events closer
together are walked when their tracklets fit before their fixed end, and
otherwise reported as overruns. The sector merge logic receives exactly one
trigger word for every accepted event, 88 cycles after the event's last
end-of-event marker.

5 Power
=======

The block's static IR-drop limit of 3% per rail counts from the points where
its met4 and met5 straps meet the die edges, which the floorplan chapter
names. The drop of the chip's grid up to those points comes on top and must
be budgeted by the chip owner, so that the two levels together stay within
the chip's limit.
