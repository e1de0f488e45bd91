.. ============================================================================
.. floorplan.rst  Floorplan, pin placement and power grid of Suva-TMU
.. ============================================================================

=====================================
Suva-TMU floorplan and power grid
=====================================

1 Floorplan
===========

Suva-TMU is a rectangle with its long axis from west to east. Ten SRAM macros
stand in two rows along the north and south core edges, and the logic fills
the band between the rows and the two ends. Data enters on the west edge,
crosses the band past the macros and leaves on the east edge. Both revisions
share the die width, every macro position and every west, east and south pin.
Revision B differs from revision A only by a strip of rows taken off the north
edge.

The outline is computed by ``flow/floorplan.tcl`` from the cell area of the
synthesized netlist, so every size below follows from the netlist and the
rules of section 1.2. The figures in this chapter are those of the netlist of
the frozen RTL of commit 2a11d86 (run 009), with 599,339 um2 of standard
cells as synthesized and 673,835 um2 with every flop counted as its scan flop, and
change with every synthesis.

1.1 Outline
-----------

The main sizes of both revisions are given in the table below. All sizes are
in um, and the die origin is at its south-west corner.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - size
     - revision A (``tmu_a``)
     - revision B (``tmu_b``)
   * - die
     - 3,152.84 x 1,349.12
     - 3,152.84 x 1,297.44
   * - core
     - 3,109.60 x 1,245.76
     - 3,109.60 x 1,194.08
   * - core origin
     - (21.62, 51.68)
     - (21.62, 51.68)
   * - macro and halo area in the core
     - 2,263,169 um2
     - 2,263,169 um2
   * - free area
     - 1,610,647 um2
     - 1,449,942 um2
   * - starting utilization
     - 41.8%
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

1. The free area of revision A is the starting cell area divided by 0.42.
2. The macro and halo area counts each macro with a 20 um halo on every side
   that lies in the core. The south halos lie in the die margin, so the
   south row counts (w + 40) x (h + 20) and the north row (w + 40) x (h + 40)
   for a macro of width w and height h, which gives 2,263,169 um2.
3. The core of revision A is their sum, 3,867,538 um2, as a rectangle of
   aspect ratio 2.5, with its height rounded up to whole rows (2.72 um) and
   its width to whole sites (0.46 um), which gives 3,873,815 um2. The width
   is raised where the macro rows, the 100 um west end and a 200 um east end
   would not fit, which is not the case for the current netlist.
4. The strip of revision B holds a tenth of revision A's free area,
   161,065 um2 / 3,109.60 um = 51.8 um, rounded to 19 rows (51.68 um). Its
   free area is 0.9 of revision A's, so its starting utilization is
   0.42 / 0.9 = 46.7% before rounding, and 46.5% after it.
5. The die margin is 47 sites (21.62 um) on the west and east edges, and at
   least 16 rows (43.52 um) on the south and north edges, where it holds the
   halos behind the macro rows and serves as the channel to the macros'
   edge-side pins. Port 0 of each table carries lookups as well as AXI
   access, so up to 80 wires run in this channel behind one macro. The
   global router counts capacity in cells of 6.9 um from the die origin, and
   a routing cell that a macro edge cuts near its far side keeps almost no
   room for the pins along that edge. Of the margins from 16 to 28 rows, the
   flow takes the one that puts the read-port edges of the 32x256 macros
   (top edge in the south row, bottom edge in the north row) nearest beyond
   a routing cell edge. For the current netlist this is 19 rows (51.68 um),
   with the south edges 0.68 um and the north edges 1.12 um into their
   routing cells. The 8x1024 tables, 49 um taller, then have those edges
   1.34 um (south) and 1.78 um (north) into theirs; no margin serves both
   heights in every netlist.

The die of revision A is 2.34:1 with these margins; its core is 2.50:1.

Scan flops, repair buffers and the clock tree add cells after the outline is
fixed. The placed utilization of each stage is reported by
``make check-floorplan`` and kept in the run records.

2 Macros
========

2.1 Macro views
---------------

The macros' abstracts give the sizes and pin sides in the table below. The
pins of port 0 lie on the south and west edges of the macro in R0, and those
of port 1 on the north and east edges. Each macro blocks met1 to met4, and
its vccd1 and vssd1 rings run on met4 along its west and east edges and on
met3 along its south and north edges.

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
       north: clk1, dout1, addr1[3];
       east: addr1[2:0], csb1
   * - ``sky130_sram_1kbyte_1rw1r_8x1024_8``
     - 455.30 x 446.46
     - south: din0, dout0, wmask0, addr0[2:0];
       west: clk0, csb0, web0, addr0[9:3];
       north: dout1, addr1[9:7];
       east: clk1, csb1, addr1[6:0]

2.2 Rows
--------

The south row stands flush with the south core edge in R0, so that port 0
faces the die edge and the read port 1 faces the band. The north row is
mirrored (MX) for the same reason. Neighbouring macros stand 60 um apart,
and each row starts 100 um east of the west core edge. Each gap carries the
write bus of the buffer beside it down to that buffer's edge-side port
(design review R10); the 20 um between the two halos of a gap is a
placement blockage as well, so that the placer leaves the channel and its
mouth to the wires.
The north row is placed with its halo below the north core edge of
revision B, so that no macro or halo lies in the strip, and it keeps this
place in revision A.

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
     - 51.68
     - 449.18
   * - ``u_buffer[1]``
     - R0
     - 661.94
     - 51.68
     - 449.18
   * - ``u_buffer[2]``
     - R0
     - 1,201.98
     - 51.68
     - 449.18
   * - ``u_coefficients``
     - R0
     - 1,742.02
     - 51.68
     - 449.18
   * - ``u_pid_weights[0]``
     - R0
     - 2,282.06
     - 51.68
     - 498.14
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
     - 1,742.02
     - 777.92
     - 1,224.38
   * - ``u_pid_weights[2]``
     - MX
     - 2,257.68
     - 777.92
     - 1,224.38

The north edge of revision B's core is at 1,245.76 um, so the halo above the
north row ends 1.38 um below it, the rest of a row.

2.3 Band and ends
-----------------

The free regions are given in the table below. The band heights are measured
between the halos of the two rows.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - region
     - size (um)
     - contents
   * - west end
     - 80 wide, full height
     - link input registers, event control
   * - band at the buffer columns
     - 337.7 high
     - projection, crossbar, z-channels
   * - band at ``u_coefficients`` and ``u_pid_weights[1]``
     - 288.7 high
     - track assembly
   * - band at ``u_pid_weights[0]`` and ``u_pid_weights[2]``
     - 239.8 high
     - track assembly
   * - east end
     - 373.4 to 397.8 wide, full height
     - sorter, trigger, east registers, AXI slave and register file in the
       north-east
   * - strip above the north row (revision A only)
     - 51.68 high
     - any logic over the two ends; kept free over the macro columns

The halos are hard placement blockages and hold no cell, tap cells
included. The 20 um between the halos of each gap, and in revision A the
strip above the north row over the macro columns, are soft blockages: the
global placer leaves them free, and the legalizer may put repair buffers
there. In run 006 the placer had put 7,366 cells into that part of the
strip, whose nets reach the band only through the gaps, and global routing
overflowed over the north macros; with the blockage, run 007 put 9 cells
there.
Rows are cut at the halos, so no row shorter than the macro height remains
beside a macro.

3 Pins
======

Every port is placed by ``flow/pins.tcl`` at coordinates computed from the
outline of revision A and the north core edge of revision B, so that the
west, east and south pins are identical in both revisions. Ports are spread
evenly over their range, lowest bit first from south to north or from west
to east. The pin shapes are 2.0 um deep and lie on the tracks of their layer.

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
     - y 64.26 to 636.14
     - 5.7
   * - west
     - ``link3`` to ``link5``: data, valid, eoe
     - met3
     - y 661.30 to 1,233.18
     - 5.7
   * - east
     - ``trg_valid``, ``trg_word``, ``trg_record_valid``, ``trg_record``
     - met3
     - y 63.58 to 1,233.86
     - 4.2
   * - north
     - ``s_axi_aw*``, ``s_axi_w*``, ``s_axi_b*``, ``s_axi_ar*``, ``s_axi_r*``
     - met2
     - x 2,745.05 to 3,119.03
     - 3.1
   * - south
     - ``scan_in[0]`` to ``scan_in[15]``
     - met2
     - x 33.35 to 89.93
     - 3.77
   * - south
     - ``scan_mode``, ``rst_n``, ``clk``, ``aclk``, ``aresetn``, ``scan_en``
     - met2
     - x 1,699.47 to 1,724.31
     - 5.0
   * - south
     - ``scan_out[0]`` to ``scan_out[15]``
     - met2
     - x 2,778.63 to 3,109.83
     - 22.1

Links 0 to 2 enter on the southern half of the west edge and links 3 to 5 on
the northern half, next to the buffers that they write. The clock and reset
pins lie below the 60 um gap between ``u_buffer[2]`` and ``u_coefficients``.
The AXI pins lie east of the north macro row, above the AXI slave and
register file. The north pins have the same x in both revisions and lie on
each revision's own north edge, 51.68 um lower in revision B.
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
     - straps in the band, the ends and the strip, cut at the halos
   * - met5
     - horizontal
     - 1.60
     - 54.40
     - straps over the whole core, the macros included

The met5 straps cross every macro and join its met4 ``vccd1`` and ``vssd1``
rings through via4, which connects the macros to ``VPWR`` and ``VGND``. The
straps run out to the die edges, where the chip grid feeds the block: met5 at
the west and east edges, and met4 at the south and north edges in the two
ends and, in revision A, above the north row. Each such strap end is a feed
point, and the sign-off configurations list them under ``[power]
sources``. ``make power-sources LEVEL=tmu_a`` writes the list from the
floorplan database.

The static drop is limited to 3% on each rail with 6 mW per SRAM macro. The
block is fed from its edges only, so the drop is largest on the met5 straps
halfway between the west and east edges. Each rail has 22 met5 straps of
3,055 um, 54 ohm each at 0.0285 ohm per square. At an estimated 160 mW
(60 mW in the macros), each strap carries 4.0 mA, which drops
4.0 mA x 54 ohm / 8 = 27 mV, or 1.5%, at its middle when it is fed from both
ends. The met5 straps are kept at 1.6 um, because met5 is the only layer
that crosses the macro rows west to east. Sign-off measured 1.06% on VPWR
and 1.03% on VGND in revision A and 1.13% and 1.08% in revision B (run 009,
169 mW of which 91 mW in the macros), with the worst point near the middle
of the band, as estimated.

5 Placement and scan
====================

No region may exceed 60% cell density at the first placement, measured as
the cell area over the free area of 100 um bins that are at least a quarter
free. The global placer runs at a target density of 0.50 with timing-driven
net weights. Its timing repair is virtual, so that no buffer is kept from an
early placement, and its routability mode is off, because that mode raises
the target density in the two ends above 0.7. On the first netlist the
placement peaked at 55.9% in revision A and 58.8% in revision B, both in the
east end. On the netlist of commit d2a0c45, with the outline sized from the
synthesized area alone, it peaked at 58.6% in revision A and at 60.8% in
revision B, in the south-west corner of the west end, over the limit. With
the outline sized for the scan netlist (section 1.2), the global placement
of run 004 on the RTL of commit 50edbf3 peaks at 54.9% in revision A, at
(422, 573) beside the gap between ``u_buffer[0]`` and ``u_buffer[1]``, and
at 55.6% in revision B, at (222, 473) in the west end, and the placer keeps
its target of 0.55 in both (``GPL-0023``). On the RTL of commit c2e9dea the
flow places at a target density of 0.50: the peak is 54.6% in revision A
(run 007, with the strip blocked, the placer raising the target to 0.55)
and 55.4% in revision B (run 006, target raised to 0.56). On the frozen
RTL (run 009) it is 55.1% in revision A and 55.9% in revision B.

The flops are swapped for scan flops after the floorplan and stitched after
the first placement. The chains are filled in vertical slices from west to
east and run in a serpentine within each slice. Chains 0 to 14 hold the
``core_clk`` flops, and chain 15 holds the ``axi_clk`` flops. Each
synchronizer's first stage is placed right in front of its second stage, so
that no chain ends on it. Each chain has its own scan enable buffer, which
drives one leaf buffer per 32 flops. The current netlist gives chains of 785
to 787 flops on ``core_clk`` and 95 flops on ``axi_clk``.
