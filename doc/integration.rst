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
netlist. The pin placement of both revisions is given in the floorplan
chapter of the specification.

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

The constraints of each mode are written on the final layout, with the port
budgets resolved at ss_100C_1v60 from the built clock tree. The timing models
are written from the functional constraints without their driving cells,
because a model would count a port's driving cell into every arc of that
port; the chip's own drivers take their place. Each corner's parasitics
come from the PDK's extraction rules of that corner (max at ss, nominal at
tt, min at ff).

The SRAM macros have typical views only, so every timing figure that rests on
them, in the timing models too, is an estimate.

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
