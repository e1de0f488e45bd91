.. ============================================================================
.. integration.rst  Integration notes for the chip owner
.. ============================================================================

================================
Suva-TMU integration notes
================================

Suva-TMU is one flat sky130hd hard block with ten SRAM macros, clocked at
80 MHz. It is built in two outline revisions from one synthesized netlist:
``tmu_a`` in the full outline and ``tmu_b`` with a strip along the north edge
ceded to the readout buffer. The links enter on the west edge, the results
leave on the east edge, the AXI4-Lite slave sits on the north edge, and the
clocks, resets and scan pins are on the south edge. The ports and their
cycle timing are specified in the Suva-TMU interface document.

Sizes, pin places and scan chains in these notes are those of the global
placement of run 014 in both revisions. The SRAM macros have typical views
only, so every timing, power and IR-drop figure that rests on them, in the
timing models too, is an estimate and is marked as one.

1 Deliverables
==============

Each revision is delivered as the views in the table below, built by
``make handoff LEVEL=tmu_a`` or ``LEVEL=tmu_b`` from the same synthesized
netlist. The pin placement of both revisions is derived in the Suva-TMU
floorplan and power grid document, section 3, and the Suva-TMU pin table
lists every pin with its layer and coordinates in both revisions. The pin
table is written by ``make pins-doc`` from the final databases. The present
table comes from those of runs 009 and 011, whose die was 3,152.84 um wide,
so its coordinates do not apply to the current outline until it is written
again.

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
budgets resolved at ss_100C_1v60 from the built clock tree. The hand-off
reads them as sign-off does, after the view's own ss_100C_1v60 parasitics
and with the clock tree marked as built. Both clocks are therefore
propagated in the written file, and every port delay names the register of
mean clock arrival as its reference pin. The timing models
are written from the functional constraints without their driving cells,
because a model would count a port's driving cell into every arc of that
port. The chip's own drivers take their place. Each corner's parasitics
come from the PDK's extraction rules of that corner (max at ss, nominal at
tt, min at ff).

The timing models hold the block's clock latency in clock tree path arcs,
which count only on propagated clocks, so the chip must time them with
propagated clocks. With ideal clocks every output of the models of run 011
arrives 3.9 to 6.0 ns too early at ss_100C_1v60 (estimate).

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
   * - ``view_sdc``
     - the view's SDC of the mode propagates every clock that it creates,
       and every port delay in it has a reference pin
   * - ``lef_ports``
     - every port of the netlist view is a pin of the abstract, and the
       abstract has no other signal pin
   * - ``pin_edges``
     - every pin lies on the edge and layer that the floorplan document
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

A negative slack fails the timing item. In sign-off the port budgets are
counted from the mean clock arrival of the block's own tree (the register
of mean arrival as reference pin); at the top they count from the model's
clock pin, so the read-back times the ports against budgets that sign-off
does not use, and its slack is no sign-off figure. On run 017's views the
link inputs read -0.33 ns of hold at ss_100C_1v60 and the AXI inputs
-0.10 ns, where a flat session on run 019's final database of revision A
with sign-off's ss parasitics, under the same functional constraints
(``scripts/flat_ports.tcl``), reads +0.40 ns at the link inputs and +0.24 ns at the AXI inputs (setup
+3.19 and +8.22 ns; at the outputs +5.78 and +11.43 ns setup, +0.20 and
+1.01 ns hold). Moving the budgets onto the model's clock pin by the mean
of its two clock tree path arcs was tried in the check and gave -0.80 ns
setup at the links and -3.32 ns hold at the results, which agrees with
neither reading, so it was not kept: how the models' constraint arcs and
clock tree path arcs combine at the top is not settled, and the timing
items stay failed. The protection inputs, address bits 1 and 0 and bit 0
of both responses have no arcs in the model and are counted apart. The
GDS is not compared with the abstract, and the parasitics are not read.
The view's own constraints are checked in their text and not timed,
because their reference pins name registers inside the block, which the
timing model does not have. ``make check-views-case`` runs the check on a
copy of revision A's views with ``link4_valid`` moved to the east edge of
the abstract, the ff_n40C_1v95 model left out and the functional SDC
without its ``set_propagated_clock`` commands and reference pins. It
passes only when the check names all three and passes the shift SDC.

2 Clocks
========

The block has the two clocks given in the table below (Suva-TMU
specification, section 6.1). Both pins are placed on met2 at the middle of
the south edge, with their centres 1.00 um from the die edge, at the same
x in both revisions.

.. list-table::
   :header-rows: 1
   :widths: 12 16 24 24 24

   * - pin
     - SDC clock
     - functional mode
     - shift mode
     - x (um)
   * - ``clk``
     - ``core_clk``
     - 80 MHz (12.5 ns)
     - 25 MHz (40 ns)
     - 1,879.79
   * - ``aclk``
     - ``axi_clk``
     - 40 MHz (25 ns)
     - 25 MHz (40 ns)
     - 1,884.39

``aclk`` must be a synchronous divide-by-two of ``clk`` from the same source
and in phase with it, so that every rising edge of ``aclk`` is aligned with a
rising edge of ``clk``. The block times the paths between the two domains as
synchronous paths of 12.5 ns. These paths lie inside the block and are not in
the timing models, so any skew between the two pins comes out of their
margin and is not covered by the block's sign-off. The chip's clock tree
must therefore deliver both clocks to the pins in phase. In shift mode both
pins carry the 25 MHz tester clock.

3 Resets
========

The block has the two resets given in the table below. Both are active low
and asynchronous at the pins, and each passes a two-stage synchronizer in
its own clock domain. The logic behind them is reset synchronously, except
the AXI slave's ``bvalid`` and ``rvalid``, which are cleared as soon as
``aresetn`` falls. The clock of each domain must therefore run while its
reset is held. Each reset must be held low for at least four cycles of its
own clock, and the two may be asserted and released in any order (Suva-TMU
interface, section 6.2).

.. list-table::
   :header-rows: 1
   :widths: 12 18 50 20

   * - pin
     - domain
     - logic reset
     - x (um)
   * - ``rst_n``
     - ``clk``
     - every unit but the AXI slave, tables kept
     - 1,874.73
   * - ``aresetn``
     - ``aclk``
     - the AXI slave
     - 1,889.45

3.1 Start-up
------------

The recommended start-up order is:

1. start both clocks and hold both resets low for at least four cycles of
   their own clock,
2. release both resets while every link is idle between events,
3. load the registers and tables through AXI while ``STATUS.idle`` is 1,
4. write ``CTRL.run`` to 1.

Step 2 is needed because tracklets carry no event number. A link that is
within an event at the release pairs its events with the other links' events
one later until the next core reset, and nothing detects this.

After a core reset the unit is stopped. The links may carry traffic during
steps 3 and 4. Every link counts its events while the unit is stopped, and
the run change applies from one event number on all links, so the first
accepted event is complete on every link. The tables can be changed again
only after ``CTRL.run`` is written to 0 and ``STATUS.idle`` reads 1.
Clearing run still accepts the event that the links are in when the write
arrives, so ``STATUS.idle`` rises only after that event has closed on every
link and its trigger word has been sent. With quiet links one more
end-of-event marker on every link is needed.

3.2 A reset in mid-traffic
--------------------------

The effect of each reset asserted alone in mid-traffic is given in the table
below (Suva-TMU interface, section 6.2, and specification, section 6.3).
Edges r and u are the first ``clk`` edges that sample ``rst_n`` low and high
again, and a and b the first ``aclk`` edges that sample ``aresetn`` low and
high again.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * -
     - ``rst_n`` alone
     - ``aresetn`` alone
   * - core
     - registers and counters return to their reset values, tables are
       kept, and the core leaves reset at edge u + 6 with run at 0
     - keeps running with its registers and tables
   * - links
     - ignored until the link input registers sample them again from edge
       u + 7, events counted from 0
     - unaffected
   * - results
     - words driven up to edge r + 6 are sent normally, and every east
       output is 0 from edge r + 7 until a new event is accepted
     - unaffected
   * - AXI outputs
     - ready outputs dropped at the first ``aclk`` edge after edge r + 2,
       before the core enters reset
     - ``bvalid`` and ``rvalid`` 0 while ``aresetn`` is low, the others 0
       from ``aclk`` edge a + 2, and all of them until the slave leaves
       reset at edge b + 2
   * - access in progress
     - answered normally if the core has performed it, otherwise answered
       with SLVERR without effect
     - ended, and a write that the core has performed stays performed
   * - first access
     - accepted when a ready output rises, at the earliest at the first
       ``aclk`` edge at or after edge u + 7, and served normally
     - served normally when presented in the first cycle after the release,
       since the slave can raise a ready output from edge b + 2

With both resets asserted, the core and the links behave as for ``rst_n``
alone and the AXI outputs as for ``aresetn`` alone. A ready output rises at
the earliest at the later of edge b + 2 and the first ``aclk`` edge at or
after edge u + 7.

No port accepts a transfer while the logic behind it is in reset. The AXI
ready outputs are low while the slave is in reset and from before the core
enters reset until after it has left it. The links are ignored while the
core is in reset.

The testbench asserts each reset alone in mid-traffic, with an access in
flight at each phase of the AXI to core handshake and an access in the first
cycle after each release (``test=core_reset`` and ``test=axi_reset``). It
asserts both resets together only at its start.

4 Links and results
===================

The links are not stalled. Each link must deliver the tracklets of an event
in ascending position. A link may run up to two events ahead of the slowest
link when events follow each other at least 64 cycles apart. Events closer
together are walked when their tracklets fit before their fixed end, and
otherwise reported as overruns. The sector merge logic receives exactly one
trigger word for every accepted event, 88 cycles after the event's last
end-of-event marker.

5 Scan
======

Full scan uses 16 chains, chain j running from ``scan_in[j]`` to
``scan_out[j]``. The chains are shifted with ``scan_en`` and ``scan_mode``
at 1 and the tester clock at up to 25 MHz on both ``clk`` and ``aclk``
(Suva-TMU specification, section 6.5, and interface, section 6.3). In
functional mode both controls must be 0, and ``scan_out`` carries no
information. ``scan_en`` is also the test enable of every clock gate, and
``scan_mode`` bypasses both reset synchronizers, so that the tester drives
the resets directly. In the shift constraints every port has an input or
output delay of a quarter of the tester period (10 ns).

The chains are stitched by location after placement. Their lengths in the
global placement of run 014, which are the same in both revisions, are given
in the table below with the places of their pins on the south edge.

.. list-table::
   :header-rows: 1
   :widths: 12 18 18 26 26

   * - chains
     - clock
     - scan flops
     - ``scan_in`` x (um)
     - ``scan_out`` x (um)
   * - 0 to 14
     - ``clk``
     - 825 to 827 each
     - 33.35 to 86.25
     - 1,911.53 to 2,038.95
   * - 15
     - ``aclk``
     - 95
     - 89.93
     - 2,047.69

Chain 8 holds 827 flops, chains 0, 3, 7 and 11 hold 825 and the other
``clk`` chains 826 each, which gives 12,482 scan flops in all. Chain 15
holds every ``axi_clk`` flop. The ``scan_in`` pins lie at the west end of the
south edge, and the ``scan_out`` pins follow east of the clock, reset and
scan control pins in the middle of it. ``scan_mode`` is placed at
x = 1,869.67 um and ``scan_en`` at x = 1,894.51 um, on either side of the
clocks and resets. ``make check-scan`` shifts through every chain of each
final netlist.

6 Power
=======

The block's grid carries ``VPWR`` and ``VGND`` on alternating straps
1.60 um wide, each net at a pitch of 54.40 um, on met4 (vertical) and met5
(horizontal). The chip grid feeds the block where these straps reach the die
edge: the met5 straps at the west and east edges, and the met4 straps at the
south and north edges (Suva-TMU floorplan and power grid, sections 1.3 and
4). Since run 025 the die margins hold rows of cells (the pin channels), so
the met4 straps run to the south and north edges across the whole width,
under the macro rows too, and one more met5 strap lies in each channel.
``make power-sources`` writes these feed points from the floorplan database
into the sign-off configuration of each revision (``[power] sources``). The
floorplans of run 025 give exactly the lists that are committed, which are
counted in the table below.

.. list-table::
   :header-rows: 1
   :widths: 10 10 44 18 18

   * - edge
     - layer
     - place
     - ``tmu_a`` (VPWR, VGND)
     - ``tmu_b`` (VPWR, VGND)
   * - west
     - met5
     - x = 0.50 um, y = 19.04 to 1,324.64 um (1,270.24 um in ``tmu_b``)
     - 24, 25
     - 23, 24
   * - east
     - met5
     - x = 3,127.96 um, the same y as the west edge
     - 24, 25
     - 23, 24
   * - south
     - met4
     - y = 0.50 um, x = 35.22 to 3,081.62 um, every strap
     - 56, 57
     - 56, 57
   * - north
     - met4
     - at the north die edge, the same x as the south edge
     - 56, 57
     - 56, 57

The IR figures below were measured with the feed points of run 014's
floorplans, which had no met4 point under the macro rows and none at the
north edge of revision B over the north row; the lists above are to be
measured by the next whole sign-off run.

The static IR drop is limited to 3% on each rail, counted from these feed
points with 6 mW per SRAM macro (Suva-TMU specification, section 7).
Sign-off's ``ir`` check measured it in run 018, on run 017's final
databases of both revisions (current macro arrangement and netlist), with
the results in the table below. Sign-off takes each SRAM's power from its
typical Liberty view under the bench's workload: 90.8 mW for the ten macros
together, about 9.1 mW each, which is above the 6 mW of the specification,
so the figures bound the specified case from above. They rest on the SRAMs'
typical views, so they are estimates.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - rail
     - ``tmu_a``, run 018
     - ``tmu_b``, run 018
   * - ``VPWR``
     - 0.84% (15.1 mV), estimate
     - 0.85% (15.3 mV), estimate
   * - ``VGND``
     - 0.70% (12.6 mV), estimate
     - 0.71% (12.8 mV), estimate

The block's total power in that workload is 158.9 mW (A) and 158.7 mW (B)
at tt_025C_1v80, of which the SRAMs take 90.8 mW (sign-off's ``power``
check, run 018, estimate).

The drop of the chip grid up to the feed points adds to the block's own, so
the chip's IR-drop limit is shared between the two levels. The chip owner
must budget the chip grid's share so that the two together stay within the
chip's limit.

7 Revision B
============

Revision B cedes a strip of the full die width along the north edge to the
readout buffer. The strip holds about a tenth of revision A's free area
(Suva-TMU floorplan and power grid, section 1.2); on the netlist of run 026
it is 19 rows (51.68 um) high, and the die of revision B is 3,131.22 x
1,305.60 um, against 3,131.22 x 1,357.28 um in revision A (Suva-TMU pin
table). Both revisions are built from the same
synthesized netlist, and every macro stands at the same place in both. No
macro or halo lies in the strip, because the halo above the north row ends
1.38 um below the north core edge of revision B.

The pins of revision B against those of revision A are given in the table
below, as placed in run 026.

.. list-table::
   :header-rows: 1
   :widths: 12 10 78

   * - edge
     - pins
     - revision B
   * - west
     - 204
     - the exact coordinates of revision A
   * - east
     - 277
     - the exact coordinates of revision A
   * - south
     - 38
     - the exact coordinates of revision A
   * - north
     - 120
     - the same x and order as in revision A, moved down with the edge by
       51.68 um (pin centres at y = 1,304.60 um instead of 1,356.28 um)

``make check-pins`` compares the two revisions' final databases pin by pin.
Up to run 024 the north feed points of revision B were fewer than those of
revision A (section 6), because no strap reached the north edge over the
north row; with the pin channels (run 025) both revisions have a met4 feed
point at every strap of the north edge.
