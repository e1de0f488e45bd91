.. ============================================================================
.. floorplan.rst  Floorplan, pin placement and power grid of Suva-TMU
.. ============================================================================

=====================================
Suva-TMU floorplan and power grid
=====================================

1 Floorplan
===========

Suva-TMU is a rectangle with its long axis from west to east. Ten SRAM macros
stand in two rows along the north and south core edges. The six buffers fill
the three west columns, and the coefficient table and the three weight tables
stand in two columns against the east core edge. The logic fills the band
between the rows, the west end and the middle, which is the region of full
core height between the buffer and the table columns. Data enters on the
west edge, crosses the band past the buffers and the middle, and leaves on
the east edge between the table rows. Both revisions share the die width,
every macro position and every west, east and south pin. Revision B differs
from revision A only by a strip of rows taken off the north edge.

The outline is computed by ``flow/floorplan.tcl`` from the cell area of the
synthesized netlist, so every size below follows from the netlist and the
rules of section 1.2. The figures in this chapter are those of the floorplan
databases of run 014 (sizes as in run 013, which placed the same netlist
with the table columns 8.84 um further east) and, for the south row's
corners, run 015, which lifted that row; on the RTL of commit eaccf92 with the head selection,
the settings bus and the queue slot clock gates. Its netlist has 570,936 um2
of standard cells as synthesized and 649,024 um2 with every flop counted as
its scan flop. The figures change with every synthesis.

1.1 Outline
-----------

The main sizes of both revisions are given in the table below. All sizes are
in um, and the die origin is at its south-west corner. The table and the
derivation of section 1.2 give the figures of an earlier netlist; the same
steps on run 026's netlist give dies of 3,131.22 x 1,357.28 um (A) and
3,131.22 x 1,305.60 um (B), a strip of 19 rows (51.68 um), and a starting
utilization of 42.2% and 47.0% (``make check-floorplan``, run record 026;
Suva-TMU pin table).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - size
     - revision A (``tmu_a``)
     - revision B (``tmu_b``)
   * - die
     - 3,128.92 x 1,354.56
     - 3,128.92 x 1,305.60
   * - core
     - 3,085.68 x 1,234.88
     - 3,085.68 x 1,185.92
   * - core origin
     - (21.62, 59.84)
     - (21.62, 59.84)
   * - macro and halo area in the core
     - 2,263,169 um2
     - 2,263,169 um2
   * - free area
     - 1,547,276 um2
     - 1,396,201 um2
   * - starting utilization
     - 41.9%
     - 46.5%

1.2 Derivation
--------------

Utilization is the standard cell area of the netlist that enters placement
over the core area minus the macro and halo area. That netlist is the
synthesized one with every flop swapped for its scan flop, which the
floorplan step does (section 5), so the starting cell area counts each flop
at its scan flop's area. Sized from the synthesized area alone, as in the
first passes, revision B started at 59% of its rows once the scan flops
were in, and its densest bin at global placement reached 62.0%. The sizes
follow from these rules:

1. The free area of revision A is the starting cell area divided by 0.42,
   649,024 um2 / 0.42 = 1,545,295 um2.
2. The macro and halo area counts each macro with a 20 um halo on every side
   that lies in the core. The south halos lie in the die margin, so the
   south row counts (w + 40) x (h + 20) and the north row (w + 40) x (h + 40)
   for a macro of width w and height h, which gives 2,263,169 um2. The halo
   east of the east tables lies in the core and is counted.
3. The core of revision A is their sum, 3,808,464 um2, as a rectangle of
   aspect ratio 2.5, with its height rounded up to whole rows (2.72 um) and
   its width to whole sites (0.46 um), which gives 3,085.68 x 1,234.88 um
   or 3,810,445 um2. The width is raised where a row would not fit along
   the core: the 100 um west end, the macros of the longer row with their
   60 um gaps, a middle of at least 200 um between the buffer and the table
   columns and the 20 um halo east of the tables. For the current macros
   this is 2,934.42 um, so the width is not raised. The flow stops with an
   error when the middle comes out below 200 um or the band below 150 um.
4. The strip of revision B holds a tenth of revision A's free area,
   154,728 um2 / 3,085.68 um = 50.1 um, rounded to 18 rows (48.96 um). Its
   free area is 0.9 of revision A's, so its starting utilization is
   0.42 / 0.9 = 46.7% before rounding, and 46.5% after it.
5. The die margin is 47 sites (21.62 um) on the west and east edges, and
   at least 16 rows (43.52 um) on the south and north edges, where it
   holds the halos behind the macro rows and serves as the channel to the
   macros' edge-side pins. Port 0 of each table carries lookups as well as
   AXI access, so up to 80 wires run in this channel behind one macro. The
   global router counts capacity in cells of 6.9 um from the die origin, and
   a routing cell that a macro edge cuts near its far side keeps almost no
   room for the pins along that edge. Of the margins from 16 to 22 rows, the
   flow takes the one that puts the read-port edges of the 32x256 macros
   (top edge in the south row, bottom edge in the north row) nearest beyond
   a routing cell edge, among the margins that keep both dies within their
   area limits (item 6). For the netlist of run 026 this was 22 rows
   (59.84 um), which puts the north edges 1.12 um into their routing cells
   (the 8x1024 tables, 49 um taller, 1.78 um). Flush with the core edge, the south
   edges stood 1.94 um into theirs, and those routing cells kept 0 to 2 of
   their vertical tracks: they held all of the global-route overflow that
   run 014 left in revision B (51). The south row is therefore lifted off
   the core edge by less than one routing cell, each macro by as much as
   puts its top edge 0.8 um into its routing cell, an edge that routed in
   this kit: 5.76 um for the 32x256 macros and 5.10 um for the 8x1024
   table. The rows below them lie within their halos.
6. The margin is searched within six rows above the least, because each
   extra row adds 2.72 um at both the south and the north edge and so
   raises the die area by 17,021 um2. The specification limits the die
   area to 4,254,000 um2 in revision A and 4,091,000 um2 in revision B.
   Searched within twelve extra rows, the first floorplan of run 013 took
   27 rows and put revision A's die at 3,128.46 x 1,381.76 um, or
   4,322,781 um2. With 22 rows the dies of run 013 are 4,238,310 um2 (A)
   and 4,085,118 um2 (B), 15,690 um2 and 5,882 um2 below their limits, so
   one more row would put both over. The flow passes over every margin
   that would put either die over its limit. The netlist of run 027 has
   654,420 um2 of starting cells, its core comes out 7 sites wider than
   run 026's,
   and 22 rows would give revision A 4,254,313 um2, so the flow takes the
   best of the margins from 16 to 21 rows. ``make check-floorplan``
   compares the die with the limit (item ``die_area``).
7. The north row stands against revision B's north core edge (section 2.2)
   and is not moved for the routing cells. Lowered by two rows, so that its
   read-port edges would align on their own, it left a channel of 7.4 um
   above its halos in revision B that the power grid could not strap
   (``PDN-0179`` in run 013).

The die of revision A is 2.31:1 with these margins, and its core is 2.50:1.

1.3 Pin channels
----------------

Port 0 of each SRAM faces the die edge (section 2.2), and its outputs
``dout0`` are held by the SRAM views to 27.56 fF. Without cells in the die
margin, the repair could put the first buffer of such an output only beside
the macro, 140 to 340 um along its edge, and run 023's sign-off of revision
B read 56 of these outputs over the limit, up to 287 fF
(``u_pid_weights[0]``, ``dout0[2]``). Since run 025 the south and north die
margins hold rows of cells from four rows (10.88 um) off the die edge to the
core: the pin channels. The floorplan's core area is therefore the logic
core of section 1.1 with the channels added, from y = 10.88 um to 10.88 um
below the north die edge, and the logic core is kept in the database
(``tmu_logic_core_*``), where ``make check-floorplan`` reads its targets from
(utilization, the south row's lift, the strip, the bin density). Each channel
carries a soft placement blockage across the core's width: the global placer
leaves it free, and only the legalizer puts cells there, the buffers of the
macros' edge-side pins among them. The channels' rows lie below the south
halos and above the north halos (revision B; in revision A above the strip),
so the halos keep their 20 um. The power grid's met1 rails run along the
channel rows, and the met4 straps, which reach the die edge, cross them; the
met5 straps keep the places that they had before the channels (their offset
counts from the logic core's edge, section 4). ``make check-floorplan``
checks that both channels exist with their blockages (item
``pin_channels``).

Scan flops, repair buffers and the clock tree add cells after the outline is
fixed. The placed utilization of each stage is reported by
``make check-floorplan`` and kept in the run records.

2 Macros
========

2.1 Macro views
---------------

The macros' abstracts give the sizes and pin sides in the table below, for
the macro in R0. The pins of port 0 lie on the south and west edges, and
those of port 1 on the north and east edges, except for four address bits
of port 1 of the 32x256 macro, which lie on its south edge 64 um from its
south-east corner. Each macro blocks met1 to met4, and its vccd1 and vssd1
rings run on met4 along its west and east edges and on met3 along its south
and north edges.

.. list-table::
   :header-rows: 1
   :widths: 34 18 48

   * - macro
     - size (um)
     - pins
   * - ``sky130_sram_1kbyte_1rw1r_32x256_8``
     - 479.78 x 397.50
     - south: clk0, din0, dout0, wmask0, addr0[0], addr1[7:4];
       west: addr0[7:1], csb0, web0;
       north: clk1, dout1, addr1[0];
       east: addr1[3:1], csb1
   * - ``sky130_sram_1kbyte_1rw1r_8x1024_8``
     - 455.30 x 446.46
     - south: din0, dout0, wmask0, addr0[2:0];
       west: clk0, csb0, web0, addr0[9:3];
       north: dout1, addr1[2:0];
       east: clk1, csb1, addr1[9:3]

2.2 Rows
--------

The six buffers stand in the three west columns, ``u_buffer[0]`` to
``u_buffer[2]`` in the south row and ``u_buffer[3]`` to ``u_buffer[5]`` in
the north row, with the first column 100 um east of the west core edge. The
four tables stand in two columns at the east core edge. The east column
stands 34.14 um from the core edge (run 028): its 20 um halo, and a strip
of 14.14 um that holds no cell, because its rows, which begin on the site
grid, are 13.8 um long and rows under 14 um get no tap cells (runs 014 and
028).
The columns stand this far west so that the VGND strap of their gap
crosses the gap's middle (section 4). The coefficient
table and ``u_pid_weights[0]`` are in the south row, and ``u_pid_weights[1]``
and ``u_pid_weights[2]`` in the north row. The middle lies between the two
groups of columns, and it is wider in the north row, where
``u_pid_weights[1]`` is narrower than the coefficient table below it.

The south row stands on the south core edge in R0, lifted as item 5 of
section 1.2 gives, so that port 0 faces the die edge and the read port 1
faces the band. The north row is
mirrored (MX) for the same reason. Neighbouring macros of a group stand
60 um apart. Each gap between buffers carries the write bus of the buffer
beside it down to that buffer's edge-side port (design review R10). The
20 um between the two halos of each gap, the gap between the tables
included, is a placement blockage as well, so that the placer leaves the
channel and its mouth to the wires. The north row is placed with its halo
against the north core edge of revision B, so that no macro or halo lies in
the strip, and it keeps this place in revision A.

The placed lower-left corners are given in the table below, in um from the
die origin. They are equal in both revisions.

.. list-table::
   :header-rows: 1
   :widths: 30 16 18 18 18

   * - instance
     - orientation
     - x
     - y
     - top edge
   * - ``u_buffer[0]``
     - R0
     - 121.90
     - 65.60
     - 463.10
   * - ``u_buffer[1]``
     - R0
     - 661.94
     - 65.60
     - 463.10
   * - ``u_buffer[2]``
     - R0
     - 1,201.98
     - 65.60
     - 463.10
   * - ``u_coefficients``
     - R0
     - 2,082.42
     - 65.60
     - 463.10
   * - ``u_pid_weights[0]``
     - R0
     - 2,622.46
     - 64.94
     - 511.40
   * - ``u_buffer[3]``
     - MX
     - 121.90
     - 826.88
     - 1,224.38
   * - ``u_buffer[4]``
     - MX
     - 661.94
     - 826.88
     - 1,224.38
   * - ``u_buffer[5]``
     - MX
     - 1,201.98
     - 826.88
     - 1,224.38
   * - ``u_pid_weights[1]``
     - MX
     - 2,106.80
     - 777.92
     - 1,224.38
   * - ``u_pid_weights[2]``
     - MX
     - 2,622.46
     - 777.92
     - 1,224.38

The north edge of revision B's core is at 1,245.76 um, so the halo above the
north row ends 1.38 um below it, the rest of a row.

2.3 Band, middle and ends
-------------------------

The free regions are given in the table below. The band heights are measured
between the halos of the two rows, and the widths between the halos or the
core edge.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - region
     - size (um)
     - contents
   * - west end
     - 80.28 wide, full height
     - link input registers, event control
   * - band at the buffer columns
     - 1,599.86 long, 329.54 high
     - projection, crossbar
   * - middle
     - 360.66 wide (385.04 in the north row), full height
     - z-channels, grant, match unit, AXI slave and register file
   * - band at the table columns
     - 1,035.34 long, 280.58 high at ``u_coefficients`` and 231.62 high at
       ``u_pid_weights[0]``
     - track assembly, sorter, trigger, east registers
   * - strip above the north row (revision A only)
     - 48.96 high (50.34 above the halos)
     - any logic over the west end and the middle, kept free over the two
       groups of columns

East of the tables lie their halo and the blocked strip, so the block has
no east end.
The halos are hard placement blockages and hold no cell, tap cells
included. The 20 um between the halos of each gap, and in revision A the
strip above each group of north columns (x 101.90 to 1,701.76 um and
2,086.80 to 3,097.76 um), are soft blockages. The global placer leaves them
free, and the legalizer may put repair buffers there. In run 006 the placer
had put 7,366 cells into the strip above the macros, whose nets reach the
band only through the gaps, and global routing overflowed over the north
macros. With the blockage, run 007 put 9 cells there. The strip over the
middle is not blocked, because the middle reaches it at full height.
Rows are cut at the halos, so no row shorter than the macro height remains
beside a macro.

3 Pins
======

Every port is placed by ``flow/pins.tcl`` at coordinates computed from the
outline of revision A and the north core edge of revision B, so that the
west, east and south pins are identical in both revisions. Ports are spread
evenly over their range, lowest bit first from south to north or from west
to east. The pin shapes are 2.0 um deep and lie on the tracks of their
layer. The ranges in the table below run from the centre of the first pin
to the centre of the last, and the pitch is their mean distance.

.. list-table::
   :header-rows: 1
   :widths: 10 34 10 30 16

   * - edge
     - ports, in order
     - layer
     - range (um)
     - pitch (um)
   * - west
     - ``link0`` to ``link2``: data, valid, eoe
     - met3
     - y 72.42 to 640.22
     - 5.62
   * - west
     - ``link3`` to ``link5``: data, valid, eoe
     - met3
     - y 665.38 to 1,233.18
     - 5.62
   * - east
     - ``trg_valid``, ``trg_word``, ``trg_record_valid``, ``trg_record``
     - met3
     - y 536.86 to 747.66
     - 0.76
   * - north
     - ``s_axi_aw*``, ``s_axi_w*``, ``s_axi_b*``, ``s_axi_ar*``, ``s_axi_r*``
     - met2
     - x 1,713.27 to 2,050.91
     - 2.92
   * - south
     - ``scan_in[0]`` to ``scan_in[15]``
     - met2
     - x 33.35 to 89.93
     - 3.77
   * - south
     - ``scan_mode``, ``rst_n``, ``clk``, ``aclk``, ``aresetn``, ``scan_en``
     - met2
     - x 1,869.67 to 1,894.51
     - 4.97
   * - south
     - ``scan_out[0]`` to ``scan_out[15]``
     - met2
     - x 1,911.53 to 2,047.69
     - 9.35

Links 0 to 2 enter on the southern half of the west edge and links 3 to 5 on
the northern half, next to the buffers that they write. The 277 east pins
lie in the band between the table rows, from the halo top of
``u_pid_weights[0]`` at 526.30 um to the halo bottom of the north tables at
757.92 um, which is the same in both revisions. Their range gives 0.76 um
per pin, so neighbouring pins sit one or two met3 tracks apart (0.68 or
1.36 um). The band is sized by the cell area, and below about 581,200 um2 of
cells it would no longer hold 277 met3 tracks within its range.
``place_pin`` would then move the pins that do not fit to free tracks
outside the band without an error. The floorplan check therefore requires
every east pin within the band and no two closer than 0.68 um (item
``east_pins``).

The clock, reset and scan control pins lie at the centre of the middle on
the south edge, and ``scan_out`` follows east of them within the middle.
The AXI pins lie over the middle on the north edge, above the AXI slave and
register file. The north pins have the same x in both revisions and lie on
each revision's own north edge, 51.68 um lower in revision B in run 026.
``make check-pins`` compares the two revisions' databases pin by pin.

4 Power grid
============

The grid, built by ``flow/pdn.tcl``, has the layers in the table below.
``VPWR`` and ``VGND`` straps alternate on each layer.

.. list-table::
   :header-rows: 1
   :widths: 14 16 14 14 42

   * - layer
     - direction
     - width (um)
     - pitch (um)
     - use
   * - met1
     - horizontal
     - 0.48
     - 2.72
     - cell rails, following the rows
   * - met4
     - vertical
     - 1.60
     - 54.40
     - straps in the band, the west end, the middle, the gaps and the
       strip, cut at the halos
   * - met5
     - horizontal
     - 1.60
     - 54.40
     - straps over the whole core, the macros included

The met5 straps cross every macro and join its met4 ``vccd1`` and ``vssd1``
rings through via4, which connects the macros to ``VPWR`` and ``VGND``. The
straps run out to the die edges, where the chip grid feeds the block. The
met5 straps run from the west to the east die edge, except one ``VPWR``
strap in revision A's strip, which is cut into pieces and feeds nothing. The
met4
straps reach the south and north edges where no macro row stands between
them and the edge: in the west end, in the middle, and in the gaps of the
rows, where one ``VGND`` strap runs in each gap. The tables stand against
the east core edge, so no met4 strap reaches an edge east of the middle
outside the gaps. In revision A the met4 straps of the strip above the north
row reach the north edge over the whole width. Each such strap end is a feed
point, and the sign-off configurations list them under ``[power] sources``.
``make power-sources LEVEL=tmu_a`` writes the list from the floorplan
database. The feed points of run 014's floorplans (equal to run 013's) are counted in the table
below.

.. list-table::
   :header-rows: 1
   :widths: 16 12 36 36

   * - edge
     - layer
     - revision A (``VPWR``, ``VGND``)
     - revision B (``VPWR``, ``VGND``)
   * - west
     - met5
     - 22, 23
     - 22, 22
   * - east
     - met5
     - 22, 23
     - 22, 22
   * - south
     - met4
     - 7, 12
     - 7, 12
   * - north
     - met4
     - 56, 57
     - 8, 12

The static drop is limited to 3% on each rail with 6 mW per SRAM macro. The
estimate below takes the met5 straps as fed from the west and east edges
only, so the drop is largest halfway between them. Each rail has 22 met5
straps of 3,129 um, 56 ohm each at 0.0285 ohm per square. At an estimated
160 mW (60 mW in the macros), each strap carries 4.0 mA, which drops
4.0 mA x 56 ohm / 8 = 28 mV, or 1.6%, at its middle when it is fed from
both ends. The estimate leaves out the met4 straps of the middle, which are
fed from the south and north edges and join every met5 strap near
x = 1,900 um. The met5 straps are kept at 1.6 um, because met5 is the only
layer that crosses the macro rows west to east.

The drop was last measured by sign-off in run 009, on the arrangement before
run 012, with the tables in the rows east of the buffers and an east end of
373 to 398 um. It was 1.06% on VPWR and 1.03% on VGND in revision A
and 1.13% and 1.08% in revision B (169 mW of which 91 mW in the macros),
with the worst point near the middle of the band, as estimated. The drop of
the current arrangement will be measured by sign-off's ``ir`` check of the
next whole run.

5 Placement and scan
====================

No region may exceed 60% cell density at the first placement, measured as
the cell area over the free area of 100 um bins of the logic core that are
at least a quarter free. Cells outside the logic core (the tap cells of the
pin channels) are not counted. The global placer runs at a target density
of 0.50 with timing-driven net weights and stops at 6% overflow instead of
its default 10%. Since run 027 it places without its pin-density
adjustment, which on that netlist added 8.7% to the movable area and made
the placer raise its target to 0.55 in revision B (run record 027). Its timing repair is virtual, so that no buffer is kept from an
early placement, and its routability mode is off, because that mode raises
the target density in the west and east ends of the earlier arrangement
above 0.7. On the first netlist the placement peaked at 55.9% in revision A
and 58.8% in revision B, both in the east end. On the netlist of commit
d2a0c45, with the outline sized from the synthesized area alone, it peaked
at 58.6% in revision A and at 60.8% in revision B, in the south-west corner
of the west end, over the limit. With the outline sized for the scan netlist
(section 1.2), the global placement of run 004 on the RTL of commit 50edbf3
peaks at 54.9% in revision A, at (422, 573) beside the gap between
``u_buffer[0]`` and ``u_buffer[1]``, and at 55.6% in revision B, at
(222, 473) in the west end, and the placer keeps its target of 0.55 in both
(``GPL-0023``). On the RTL of commit c2e9dea the flow places at a target
density of 0.50: the peak is 54.6% in revision A (run 007, with the strip
blocked, the placer raising the target to 0.55) and 55.4% in revision B
(run 006, target raised to 0.56). On the frozen RTL (run 009) it is 55.1% in
revision A and 55.9% in revision B.

The densest bins of the current arrangement, with the tables at the east
core edge, come from run 012 on the netlist of the frozen RTL. They are
58.8% in revision A, in the bin at (2622, 552), and 58.2% in revision B, at
(3022, 652), both near the east end of the band between the table rows and
close to the limit. On the current netlist the global placement of run 014
peaks at 58.3% in revision A, at (1,722, 1,260) in the strip above the
middle, and at 58.3% in revision B, at (1,922, 60) at the south edge of the
middle.
On the netlist with the named response registers (commit 17de22c) and the
fitted wire values, the default stop at 10% overflow left revision B at
60.1% in the bin at (1,822, 1,060), in the gap between the north row's
``u_buffer[5]`` and ``u_pid_weights[1]`` where the z-channels spill north
(CI on commit 7de12c7). Stopping at 7%, the first placements of run 021
peak at 58.8% in revision A, at (222, 460), and at 59.2% in revision B, at
(3,022, 560). On the netlist of run 026 (commit ed4da71) they peak at 58.9%
in revision A, at (2,522, 560), and at 59.7% in revision B, at
(1,822, 1,060). On the netlist of run 027 (commit 97b8e1f), with the die
margin of 17 rows, they peaked at 59.8% in revision A and 60.4% in
revision B, at (2,622, 446), with the pin-density adjustment, and peak at
53.6% in revision A, at (1,922, 346), and 55.6% in revision B, at
(1,922, 246), without it.

The flops are swapped for scan flops after the floorplan and stitched after
the first placement. The chains are filled in vertical slices from west to
east and run in a serpentine within each slice. Chains 0 to 14 hold the
``core_clk`` flops, and chain 15 holds the ``axi_clk`` flops. Each
synchronizer's first stage is placed right in front of its second stage, so
that no chain ends on it. Each chain has its own scan enable buffer, which
drives one leaf buffer per 32 flops. The global placement of run 014 gives
chains of 825 to 827 flops on ``core_clk`` and 95 flops on ``axi_clk``.

Before the tree is built, the launch registers that the placer left far
from what they drive are moved beside it (``flow/relocate.tcl``, called
from ``flow/cts.tcl``). The event control's delay lines end in registers
that feed the three z-channels (``walk_last``, ``walk_active``;
Suva-TMU specification, section 4), and the placer keeps the whole line
beside its source at the west end, since the paths between the stages
carry no timing weight: in run 021 ``walk_last`` stood at x 32 um with its
139 loads about 1,980 um east, and sign-off's worst setup path of revision
A began there. A register moves when its outputs have negative slack at
placement, its data input has more than 4 ns to spare and the centre of
its loads lies more than 150 um away; the repair buffers on its outputs
are taken out, it goes to that centre with every other cell locked, and
``repair_design`` buffers its nets again. On run 021's placement this
moved ``walk_last`` 1,976 um in revision A (its worst path from -2.336 to
-0.820 ns at placement, before the tree) and 1,915 um in revision B, and
``walk_active`` 331 um in revision A (run record 023). Registers with a
bus index (``walk_tag[0]``, ``stream_tag[1]``) are found through their
timing cell, since their database names are escaped: on run 029's
placement of revision B the step then moved six registers, ``walk_tag``
about 750 um and ``stream_tag`` about 1,200 um among them (run record 029,
section 5).

6 Clock tree
============

The flow's tree builder builds the trees of ``clk`` and ``aclk`` with sink
clustering. The SRAM clock pins leave the clock nets before the tree is
built and join the nearest leaf of the register tree of the same source
afterwards, since the builder would give the macros a tree of their own and
clock them far earlier than the registers.

After the tree, ``flow/cts.tcl`` changes the tree in four steps, in this
order:

1. The builder's delay buffers, with which it brings every branch up to
   the latest one from its own estimates, are taken out. On run 026's
   placement of revision B they were 67, seven ``clkbuf_16`` of them ahead
   of all ungated registers, because the builder estimated the queue gates'
   branches about 1 ns later than timing shows.
2. A ``clkbuf_16`` is placed and fixed in the row next to each of the
   ``clk`` and ``aclk`` pins and drives the tree's roots, so the port net
   is a few microns long. The constraints' driving cell of every input (a
   ``buf_2``) then loads 0.01 pF instead of the 0.21 pF (placement) and
   557 fF (sign-off) that reached the roots in the middle of the sinks in
   run 026. The root buffers go in after the tree because the builder
   moves a clock gate to the middle of its registers only while the gate
   hangs on the clock net without a buffer between.
3. Each of the 150 clock gates (specification, section 6.4) leaves the
   builder's gate tree, whose four levels made the queue gates' registers
   arrive 1.7 ns after the ungated ones, and takes its clock through a
   ``clkbuf_4`` of its own from a node of the ungated tree. The node must
   arrive early enough for the gate's registers to land at most 0.1 ns
   after the ungated registers' mean, allowing 0.25 ns for the feed buffer
   and 0.45 ns per mm of wire. Among such nodes the one with the least time
   to spare plus distance wins, nodes with ten feeds are taken last, and a
   gate more than 400 um from its node gets a ``clkbuf_16`` beside the
   feed buffer to drive the wire. A gate still late after a round moves to
   an earlier node, for up to five rounds.
4. A chain of ``clkbuf_2`` goes in at the clock input of each gate whose
   registers still arrive more than 0.1 ns before the ungated mean, sized
   from the measured arrivals in up to four rounds (``::tmu::balance_gates``),
   ahead of the timing repair.

On run 026's placement of revision B these steps took the mean insertion
at the slow corner from 6.93 ns to 4.52 ns (the latest register from 7.32
to 5.00 ns), with the gated branches' means from 0.14 ns before to 0.44 ns
after the ungated mean, as before, and ``aclk``'s insertion from 2.43 to
1.70 ns (placement parasitics, functional constraints). The feed constants
come from that placement alone.

The specification's clock-slew bound (150 ps at every register clock pin,
typical corner) lies far below the cells' own transition limit (1.5 ns),
so neither the builder's repair nor ``repair_design`` sees a leaf net
whose registers lie far apart. Run 021's routed levels read 863 ps (A)
and 332 ps (B), mostly behind the queue-slot gates. Before global routing
(``flow/route.tcl``, with ``flow/clock_leaves.tcl``) every register clock
pin over 0.17 ns at the slow corner on the tree's estimates gets a
``clkbuf_8`` beside it (0.20 ns until run 024, from the ratio of 1.45
between the slow and the typical slew of run 021's worst pin; run 023's
sign-off of revision B still read 10 pins up to 155.8 ps, and run 024's 9
up to 151.4 ps, under that bound), one for each group of such pins within
100 um of each other on the same net: 108 buffers on 48 nets in revision A
and 110 on 46 in revision B in run 023 (0.20 ns), 312 on 118 nets and 290
on 119 nets in run 025 (0.17 ns).

7 ECO on the routed database
============================

The finish stage begins with an ECO on the routed database
(``flow/eco.tcl``, hooked after the density-fill step; settings in
``flow/eco.mk``). It times the routes as they are, with parasitics
extracted in a session of its own with the kit's maximum and minimum rules
and cut resistances (the slow and the fast corner), which read the same
setup figures as sign-off's extraction on run 021's databases. It then:

* repairs, with no incremental global route open, what the extraction
  shows: slew, capacitance and fanout (``repair_design``), then setup and
  hold (the flow's ``repair_timing_helper``, with the flow's margins);
  the antenna pins and the clock pins over a slew bound have steps of
  their own, which ``ECO_STEPS`` leaves out at present (run record 022);
* legalizes the new and resized cells with every other cell locked;
* opens an incremental global route, makes every net whose pins changed
  or moved anew (name, type and pins kept; the wire gone), together with
  the signal nets that the route stage's violation report names, and
  closes the route, so that only those nets get new guides;
* puts the clock tree's non-default rules, which are off while the
  incremental route is open, back on, and routes the unrouted nets in
  detail among the kept wires;
* extracts again and reports the timing it leaves, places the fill and
  writes the finish stage's database.

Each round's detailed route reroutes far more than the changed nets, since
the router's first pass routes every net of a window that holds an
unrouted one: in run 022, 2,389 changed nets in revision A began at 50,835
violations and did not converge in eleven passes, while 1,673 began at
21,298. ``ECO_ROUNDS`` sets the rounds (one), and ``make eco-resume``
finishes a stage that was stopped after a round from that round's
checkpoint.

The ECO was off by default from run 022 to run 024: on revision A its
setup repair reached -0.655 ns on its own estimates, but the rerouted nets
came back with detours and the final database read -14.52 ns of setup
against -1.94 ns without the ECO (run record 022, section 4). Since run 025
it runs by default (``SKIP_ECO ?= 0``) with one step, ``hold``
(``ECO_STEPS`` in ``flow/eco.mk``): ``repair_timing -hold`` to 0.05 ns
with every placed cell locked (its own legalization otherwise takes every
cell), then a ``dlygate4sd3_1`` at each endpoint still under 0.03 ns whose
setup slack exceeds 2 ns. The fast corner's 0.03 ns stands for the typical
corner, which the ECO does not time and which read 0.017 ns below the fast
one on run 023's worst hop. A trial on run 023's routed database of
revision B inserted 5 hold buffers and one delay cell, rerouted 427 nets
and routed clean in 37 minutes; sign-off's slack check of the result read
hold +0.031 ns at every corner, func and shift, against -0.032 ns (tt) and
-0.015 ns (ff) before, and setup -2.073 ns against -2.070 ns.
On run 026's revision A the same step added 260 cells and rerouted 515
nets: hold rose from -0.550 to +0.025 ns on the ECO's extraction, but
setup fell from -1.447 to -3.287 ns, all of it through one
``dlygate4sd3_1`` that the hold repair put at the output of the
crossbar's ``stream[43]``, ahead of a wire buffer with 24 loads, and that
drives 321 fF after the reroute (run record 026, section 7). The step
estimates the new cells' loads before the reroute and has no repair of
slew or capacitance after it, so a delay cell on a long net is not seen.

8 Global routing
================

The global route keeps room on the lower layers for the cell pins and
rails (adjustments of 0.45 on met1 and 0.35 on met2, none above; set in
the global-route stage only, since the placer would read them too). Over
each SRAM, whose obstructions cover met1 to met4, only met5 is free,
between the grid's straps, and a route planned across a macro cannot leave
it on any other layer: revision A's shorts to the straps in runs 021 and
022 all lay over ``u_buffer[2]``'s SRAM (run record 022, section 6). Half
of met5's room over every SRAM is therefore kept back (region adjustment
of 0.5). On run 021's tree of revision A the route with this setting ended
without overflow after 30 congestion iterations at 6,397,969 um (run 021:
6,413,467 um). The repairs of the stage aim at 80% of the slew and
capacitance limits (``SLEW_MARGIN`` and ``CAP_MARGIN`` of 20), because
sign-off's extraction of run 021 read 264 (A) and 197 (B) slew pins and
92 and 87 capacitance pins over the limits where the flow's estimates had
left none.

Since run 028 the router runs 100 congestion iterations in one round, and
the nets of the gated clock subtrees (each gate's output and the root net
below it, 294 nets in run 027's revision B) lose the tree's non-default
rule before the route, while the ungated trees keep it. Left with overflow
after its iterations, the router takes the rule off one such net in the
congested region and runs all its iterations again: in run 027 it did so
for an hour in both revisions (10 nets in B, 6 in A) without ending, its
overflow at 99 (B) and 295 (A). The first 30 iterations of revision B
read 8,199 overflow at iteration 5, 377 at 15, 2,210 at 20 and 446 at
25, at the south-east and north-east corners of ``u_buffer[2]`` and
``u_buffer[5]`` where the band meets the middle; a placement with the
placer's pin-density adjustment read 426 at 25, and the tree of run 026's
flow 3,007 (run record 028, section 3). The antenna jumpers of the
stage's rounds go on every net within 30% of the limit, since run 026's
detailed routes broke the rule on 304 (A) and 351 (B) nets in the
router's own check where the global routes' check had left 2.

Every route of the stage runs in the router's resistance-aware mode,
which weighs wire resistance for the nets with the least slack and gives
them the upper layers. On run 029's tree stage of revision B the first
route without repair read -1.879 ns with it and -2.762 ns without, both
without overflow (run record 029, section 3).

After the flow's own repair and antenna rounds, the stage's hook
(``flow/route.tcl``) runs, in this order, each step followed by the slack
in the log:

1. Since run 030, a fresh route of every net with the stage's settings.
   The flow's incremental routes of its repaired nets and antenna cells
   took run 029 from -1.741 (B) and -1.239 ns (A) after the stage's setup
   repair to about -4.8 ns in both, and a fresh route of B's database at
   this point read -1.480 ns without overflow (run record 029, section 4).
2. A last repair round on the routes as they stand (slew, capacitance and
   fanout, then setup and hold), each repair legalized inside an
   incremental route.
3. Since run 025, the antenna rounds once more (jumpers, then this flow's
   diodes and buffers), because the nets that the last repair makes were
   never seen by the flow's rounds: run 023 left 5 antenna nets before the
   last repair and 177 (A) and 201 (B) after it.
4. Since run 025, a closing ``repair_design`` (slew and capacitance),
   legalized inside an incremental route. In run 024 the last repair's
   reroute took revision A from -0.833 ns on its estimates to -6.685 ns,
   with cells such as an ``o211ai_1`` left driving 88 fF of rerouted wire;
   in run 025's global routes the closing ``repair_design`` took revision
   A from -5.300 to -3.027 ns and revision B from -3.382 to -2.859 ns. A
   setup repair by sizing alone after it, legalized in the same way, gave
   A back 0.7 ns and took B to -11.236 ns after its reroute, so it is not
   run (run record 024, sections 3 and 7).
5. Since run 030, a fresh route of every net once more, whose guides
   detailed routing takes.

Every incremental route in the filled band detours some of the nets that
it routes, so each of these steps gains less than its repair's estimate.
