.. ============================================================================
.. specification.rst  Suva-TMU block specification
.. ============================================================================

==========================
Suva-TMU specification
==========================

1 Design
========

Suva-TMU is the track-matching and electron-identification unit of one
detector stack in the Level-1 sector trigger chip. It is one flat sky130hd
block of 77,102 cells, ten SRAM macros among them, clocked at 80 MHz, and is
built in two outline revisions from one netlist: ``tmu_a`` in the full
outline and ``tmu_b`` with a strip along the north edge ceded to the readout
buffer. The ports, registers, formats and cycle numbering are given in the
Suva-TMU interface document. This document describes the structure that
produces them, its budgets and its margins.

Tracklets enter on the west edge, are stored per layer, read in step, moved
to a common reference plane and steered by z-row to three z-channels. Each
channel walks its reference tracklets in position order and gathers the hits
of the five other layers inside programmed windows. Track assembly fits the
inverse momentum and sums the pid weights, a sorting network keeps the best
four tracks, and the trigger logic sends the trigger word and records from
the east edge exactly 88 cycles after the event's last end-of-event marker.

2 Units
=======

The units are listed in data-flow order in the table below, with their RTL
modules and their planned cell counts at PREFETCH_DEPTH = 4. A count is the
sum over every instance of the unit's modules in the synthesis of run 013,
with the unit's clock gates and macros, and is derived in section 2.1.

.. list-table::
   :header-rows: 1
   :widths: 18 32 38 12

   * - unit
     - modules
     - function
     - cells
   * - link input (6)
     - ``tmu_link_input``
     - input register, event counter, slot write side, drop rule
     - 2,324
   * - event control
     - ``tmu_event_control``
     - close, run boundary, read slot schedule, read sequencer, walk slot
     - 2,332
   * - layer buffer (6)
     - ``tmu_sram_32x256``
     - one macro each, four slots of 64 tracklets
     - 6
   * - projection (6)
     - ``tmu_projection``
     - position times factor, two stages, ``PROJECTION`` register
     - 6,951
   * - crossbar
     - ``tmu_crossbar``
     - z-row steering to the channels, ``ZMASK`` registers
     - 1,448
   * - window settings
     - ``tmu_window_settings``
     - ``WINDOW`` registers of the five other layers
     - 678
   * - z-channel (3)
     - ``tmu_zchannel``, ``tmu_prefix_queue``, ``tmu_walk_grant``, ``tmu_match``
     - queues, window walk, match selection
     - 47,178
   * - track assembly
     - ``tmu_track_assembly``
     - table lookups, fit, pid sum, ``TRACK``, ``ELECTRON`` and ``JET``
       momentum registers
     - 6,602
   * - tables (4)
     - ``tmu_sram_32x256``, ``tmu_sram_8x1024``
     - coefficient table and three pid weight tables, one macro each
     - 4
   * - sorter
     - ``tmu_sorter``
     - best four tracks per event
     - 5,387
   * - trigger
     - ``tmu_trigger``
     - trigger bits, records, word timing, east register, ``JET`` count
       register
     - 1,534
   * - control
     - ``tmu_axi_slave``, ``tmu_register_file``, ``tmu_reset_control``
     - AXI4-Lite slave, control and status registers, counters, settings
       bus, table access, resets
     - 1,842
   * - tracklet path and top level
     - ``tmu_tracklet_path``, ``suva_tmu`` (own cells)
     - lower bound of the reference stream, loss sums, settings read merge
     - 1,009

The units sum to 77,295 cells, and the flattened netlist has 77,102, which
is the planned size of the block (section 2.1).

The wrappers ``tmu_sram_32x256``, ``tmu_sram_8x1024``, ``tmu_clock_gate`` and
``tmu_reset_sync`` hold every SRAM macro, clock gate cell and reset
synchronizer. ``tmu_tracklet_path`` groups the units from the link inputs to
the match selection. The top module is ``suva_tmu``.

Each setting register is held by the unit that uses it and is written and
read over the settings bus from the register file (section 8.2), so that
the bus and not every setting bit runs along the band between the macro
rows. The count of each unit includes its own setting registers.

2.1 Sizes
---------

The planned size of the block is 77,102 cells, the synthesized size of its
netlist in run 013. Of these, 12,482 are flip-flops, 150 are clock gates and
10 are SRAM macros. The first plan gave about 38,000 cells. That figure was
an estimate made before the RTL was written, and the derivation below
replaces it.

The count of each unit is split in the table below. Flip-flops are the
``sky130_fd_sc_hd__df*`` cells of the per-module report of that synthesis,
which is written before the netlist is flattened, and logic is every other
standard cell.

.. list-table::
   :header-rows: 1
   :widths: 36 16 16 16 16

   * - unit
     - flip-flops
     - clock gates and macros
     - logic
     - cells
   * - link input (6)
     - 462
     - 0
     - 1,862
     - 2,324
   * - event control
     - 319
     - 0
     - 2,013
     - 2,332
   * - layer buffer (6)
     - 0
     - 6
     - 0
     - 6
   * - projection (6)
     - 750
     - 0
     - 6,201
     - 6,951
   * - crossbar
     - 316
     - 0
     - 1,132
     - 1,448
   * - window settings
     - 85
     - 0
     - 593
     - 678
   * - z-channel (3)
     - 8,192
     - 147
     - 38,839
     - 47,178
   * - track assembly
     - 905
     - 0
     - 5,697
     - 6,602
   * - tables (4)
     - 0
     - 4
     - 0
     - 4
   * - sorter
     - 535
     - 2
     - 4,850
     - 5,387
   * - trigger
     - 628
     - 1
     - 905
     - 1,534
   * - control
     - 303
     - 0
     - 1,539
     - 1,842
   * - tracklet path and top level
     - 84
     - 0
     - 925
     - 1,009
   * - sum of the units
     - 12,579
     - 160
     - 64,556
     - 77,295
   * - change when flattened
     - -97
     - 0
     - -96
     - -193
   * - block
     - 12,482
     - 160
     - 64,460
     - 77,102

Flattening removes 97 flip-flops and 120 logic cells whose outputs no
other unit reads, and adds 22 buffers at output ports and 2 tie cells. Most
of the removed flip-flops hold upper event-number bits in the event
control, because only the low three bits of an event number are used after
the walk.

Every flip-flop holds a register bit of the RTL, as the table below shows
for each unit. Synthesis removes bits that hold a constant or that nothing
reads, merges bits that repeat another register, encodes the AXI slave's
state in four bits and moves the register file's decode of two address
flags ahead of its access register. The table gives both counts where
they differ. Enable flip-flops are not mapped,
so a register that loads on a condition has a multiplexer on each bit,
which is counted as logic. The queue slots are loaded through their clock
gates instead (section 6.4).

.. list-table::
   :header-rows: 1
   :widths: 20 44 36

   * - unit
     - registers (bits)
     - logic that drives them
   * - link input (6)
     - tracklet register 32, valid and eoe 2, event number 8, entry count
       7, four slot counts 28, so 77 per link and 462 in all
     - event and entry counters, drop rule, count of the open slot
   * - event control
     - close and drop flags 25, run boundary 27, read slot schedule with
       three waiting events 54, read sequencer and live bits 42, walk line
       of eight stages and index line of five 126, losses and slot end 48,
       so 322 bits and 319 flip-flops
     - 12 compares of 8-bit event numbers, 12 compares of 7-bit counts,
       three selections of the six layer counts by slot, boundary compares,
       sequencer counters
   * - projection (6)
     - factor 8, read data register 33, two nibble products 34, stage one
       fields 20, projected tracklet 34, so 129 bits per layer, of which
       the low four product bits are not used, and 750 flip-flops
     - two 13 by 4 bit products and their 17-bit sum per layer
   * - crossbar
     - stream register 204 (6 by 34), row masks 96, low half copy 18, steer
       bits 18, so 336 bits, of which the 20 z-row bits of the hit layers
       are constant, and 316 flip-flops
     - 18 selections of a mask bit by z row, reference priority, mask
       writes and read
   * - window settings
     - five position windows of 10 bits and deflection windows of 7 bits,
       85 in all
     - write multiplexers, word decode, read
   * - z-channel (3)
     - per channel: reference queue 328 (8 by 41) and its pointers 7, two
       head references 82, their bounds 300 (two heads, five layers, two
       bounds of 15 bits), window register 279, walk and loss state 20,
       and five layer queues of 257 (8 slots of 31 bits and 9 pointer
       bits), so 2,301. Match unit: head selection register 591 (the
       589-bit window and the channel), match stage 572, candidate
       register 122, grant copies 4, so 1,289. 8,192 in all.
     - per channel: 90 compares of 15 bits (two bounds of two heads for
       each of the 20 compared entries, and 10 for the hold), 20 bound
       adders of 15 bits, the 8 to 1 read multiplexer of the reference
       queue (41 bits), one AND-OR gate per bit of the window merge, and
       in each layer queue the row selection of the compared entries and
       the pointer logic. Match unit: 40 deflection compares of 9 bits, 20
       position differences of 11 bits and their magnitudes, the pairwise
       distance compares of each layer's four entries, the pid and
       deflection selection.
   * - track assembly
     - thresholds 28, lookup stage 93, table read stage 205 (64
       coefficient and 48 weight bits among them), products 162, partial
       sums 93, fit 69, assembled track 66, stage valids 12, three
       alignment stages 204, so 932 bits, of which 27 repeat other bits
       or are constant, and 905 flip-flops
     - six 8 by 7 bit signed products, sum of six pid weights, 18-bit
       partial sums and their sum, saturation and magnitude of the
       momentum, three threshold compares, table address multiplexers
   * - sorter
     - group of four tracks 248, list of four tracks 248, group and list
       state 39, so 535
     - 4 insertion compares of 18-bit keys with 3 to 1 multiplexers of 62
       bits, 16 key compares of the merge, selection of each of the four
       places among up to eight tracks, saturating counts
   * - trigger
     - close delay of 86 stages by 4 bits 344, east register 276 (word
       16, records 256, record valids 4), ``JET`` count 6, valid and
       pending 2, so 628
     - clearing of the word and records outside a send, record and
       electron counts, jet compare, pending term of the close delay
   * - control
     - AXI slave 95, the core's copy of an access and its response 92,
       ``CTRL`` and its write pulse 2, settings bus 25, five 16-bit
       counters 80, reset synchronizers and sequence 9, so 303
     - counter adders, register and table read multiplexers, address
       decode, AXI state
   * - tracklet path and top level
     - lower bound of the reference stream 75 (five of 15 bits), loss sums
       9, so 84
     - five 15-bit bound subtractions, loss sums, merge of the units'
       settings read words

Synthesis removes every cell whose output reaches no register or port, so
the count holds no logic without a load, and no cell was added to reach a
size. The z-channels hold 61% of the block. Their compares run against
both heads that the next cycle can see, so that the walk loop closes in one
cycle (section 4), and the effect of PREFETCH_DEPTH on them is given in
section 4.1.

3 Pipeline
==========

3.1 Latency budget
------------------

Every accepted event's trigger word is driven from edge n + 88, where n is
the edge that samples the last end-of-event marker. The budget below is for a
walked event that is not delayed by an earlier one. After the buffer samples the
first read address (edge n + 2), the east-edge register (edge n + 88) follows
in 22 register stages besides the 64 of the walk slot, within the limit of 24.

.. list-table::
   :header-rows: 1
   :widths: 50 20 30

   * - stage
     - cycles
     - edges
   * - slot close and read start, after the input register
     - 1
     - n + 1
   * - buffer read (address sampled, data registered)
     - 2
     - n + 2, n + 3
   * - projection
     - 2
     - n + 4, n + 5
   * - crossbar
     - 1
     - n + 6
   * - queue append and walk lag
     - 3
     - n + 7 to n + 9
   * - walk slot (cycles n + 9 to n + 72, hits of the last walk registered)
     - 64
     - n + 10 to n + 73
   * - head selection register
     - 1
     - n + 74
   * - match selection and candidate register
     - 2
     - n + 75, n + 76
   * - track assembly (lookup, read, products, partial sums, fit, flags)
     - 6
     - n + 77 to n + 82
   * - track alignment
     - 3
     - n + 83 to n + 85
   * - sorter (group of four, merge into the best four)
     - 2
     - n + 86, n + 87
   * - east-edge register
     - 1
     - n + 88

The walk slot of every walked event ends in cycle n + 72, whatever its
start, so the stages after the walk have a fixed latency. The spare cycles
are spent on the narrow track stream ahead of the sorter rather than on the
wide records after it, and the trigger bits are formed on the way into the
east-edge register. One of them is given to the head selection register,
which lets the walked window cross the band between the macro rows in a
cycle of its own (section 4). An event whose read
slot was delayed by an earlier event only has a shorter walk slot. The
trigger unit also carries every accepted event's close, delayed by 87
cycles, to send the words of overrun and dropped events and to check that
each walked event's result arrives on time.

3.2 Throughput
--------------

The walk handles at most one reference per cycle in the whole unit, and the
read slots never overlap. A reference waits for its hits only while the walk
slot has spare cycles (section 4), so every reference of a walked event is
walked within the slot, and full events that close 64 cycles apart are walked
back to back without a gap. An event that closes sooner is walked when its largest
layer count fits in the cycles left before its fixed end (interface, section
5.3). The four buffer slots hold an event from its first write to the end of
its read slot, which is at most 65 cycles after its close. A steady stream of
short events is therefore limited to one every 22 cycles. Serving denser
streams would need storage for about six waiting results (1,700 flip-flops)
and is not provided.

3.3 Share of tracks gathered
----------------------------

A reference waits for hits that are still arriving while a layer holds it
(interface, section 5.4), as long as its walk slot has spare cycles and its
reference queue is not full while another reference arrives. A layer whose
compared entries are all in window has no further candidate and holds no
reference, but it does not end another layer's hold. In a sparse
event a reference can therefore wait until every layer stream has passed its
window. An event of N references in a slot of L cycles has L - N spare
cycles. At full occupancy (64 references in a slot of 64 cycles) it has none,
so one reference is walked in every cycle. Reference i arrives three cycles
before cycle i of the slot, so at most three references wait at the start of
any cycle, whatever the choice among them. A reference is then walked with
the layer entries that have reached its queues, and a track whose hits come
later in their layer streams loses them.

More waiting at full occupancy would need more than one walk in some cycles.
Every walk can give a candidate, and the track assembly takes one candidate
per cycle, because each candidate reads both ports of the coefficient table
and of every weight table (section 5). A candidate's layer count is not known
before its hits have arrived, so the slot must keep one cycle for every
reference still to walk. The share of tracks that keep every hit at the
workload's occupancy is measured by the reference model in the sustained
workload run and is given for each prefetch depth in section 4.1 (40% at
depth 4).

4 The window walk
=================

The walk rules are given in the interface document, section 5.4. A reference
is walked before every tracklet that can still be its candidate hit has
arrived only when its reference queue is full while another reference
arrives for it, or when the walk slot has no spare cycle left and no channel
is ready. An unfinished layer holds the reference until it shows an above
entry or until its first PREFETCH_DEPTH entries, the only candidates, are all
in window. Such a layer releases its own hold and never another layer's. The spare count bounds the walk of
every reference. In cycle c of a slot of L cycles it equals L - c minus the
references still to walk, where every reference-layer entry that has not yet
passed the channel inputs counts as one. A cycle without a walk lowers it by
1. In a cycle in which it is 0, L - c references are still to walk, and at
most N - c - 3 of them have not yet arrived (none once c + 3 >= N), so at
least one current reference stands in a reference queue, and one is walked.
The count therefore never falls below 0, and in the slot's last cycle at
most one reference is left to walk, which is walked. An event of N
references in a walk slot of L >= N cycles is thus walked whole, and no
reference is left for the flush at the slot's end. A full reference queue
walks its head in a cycle in which a reference arrives for it, so no
reference is discarded. The reference losses of the interface are still
detected and counted as a check, and they read 0.

The walk loop closes in one cycle and is never pipelined. In each cycle and
for each channel and layer the loop holds:

- PREFETCH_DEPTH unsigned magnitude compares of 15 bits (positions in offset
  binary) against registered window bounds, written as trees of 4-bit
  groups,
- the leading count of below entries and the advance of the queue's head
  pointer,
- the hold terms of the channel and the grant among three channels by
  reference index, whose pairwise order is computed from registers.

The spare count is a 7-bit register beside the grant (``tmu_walk_grant``).
The event control carries L - N of each read slot down the walk line and
delivers it in the cycle before the walk slot begins. The untaken entries 0
to 2 of each event are counted apart for each tag, because with walk slots
of one or two cycles they can pass before the slot of the previous event has
loaded. A channel's full-queue term (``urgent``) and whether its head is
current come from registers, and so does the spare count, so the grant forms
the full-queue choice, the lowest current head and the zero test beside the
classification. Only ready is late, and it passes one gate level more than
under a grant by ready alone. The count is kept one cycle behind: its
register holds the count at the start of the previous cycle, and the OR of
the previous cycle's grant and whether an untaken entry of the running slot
passed are registered beside it, so that the count of the current cycle,
and its zero test, are formed from registers alone. The grant's only path
into the count is the register of its OR, so the count's next value is
formed outside the walk loop.

The bounds of both heads that the next cycle can see (the head kept and the
head after a walk) are computed and registered in every cycle in which the
channel's queue clock runs, and the compares run against both at once. The
registered grant (whether the channel advanced) then selects among the
compare results, the hold terms and the ready of the two heads,
so that it loads only the last gate of each, and the adders and the bound
multiplexers stay outside the loop.
The losses that depend on the grant (references lost at the flush or
at a full queue) are registered for both outcomes with the grant itself and
selected one cycle later, so that no path leaves the loop for the event
control; the event control takes them one cycle after the cycle they
count. The choice of
the best hit per layer and the deflection compare feed no pointer and are
pipelined after the loop (``tmu_match``). At the slow corner the loop is
budgeted at 8 ns of the 12.5 ns period. An ABC map of the three channels and
the grant without wires gives about 25 cells and 6.6 ns.

Each channel captures its compared window in every cycle in which its
queue clock runs, which includes every walk cycle. In the cycle after a
walk, each channel gates its window with its own registered grant and
merges it into the window arriving from the channel before it, so the
walked window passes channels 0, 1 and 2 in turn and reaches the match unit
as one window (section 8.3).
The match unit registers it on arrival (head selection
register), and takes the channel number and valid from its own copy of the
registered grant. The gating uses the registered grant, so it adds no load
to the grant itself. Pid and deflection of the compared entries are read
from the queue slots in the cycle after the walk, because the compared
window still stands in its slots then.

The reference queue has eight entries. It fills only where its references
wait in an event with spare cycles, and a full queue walks its head in the
cycle in which the next reference arrives. Each layer queue holds
PREFETCH_DEPTH + 3 entries in a circular buffer, of which the first
PREFETCH_DEPTH are compared. No entry moves: a
drop or the slot-end flush advances the head pointer, and an append writes
at the tail. The three extra entries hold the tracklets that arrive
during the walk's lag of three cycles behind the stream, and those of the next
event that arrive while a slot ends. When a slot ends, at most two entries of
later slots can be present, and they are the newest, so the flush is an
advance of the head past every current-tag entry. A channel's lower bound
follows the reference stream while the channel has no reference of its own,
and a layer whose stream has passed above the window releases a hold even
when its tracklets go to other channels.

Every entry carries the 2-bit tag of its walk slot. Because a walk slot lasts
at least one cycle and the walk lags the stream by three cycles, at most
three tags are present in a queue at once, so two bits tell them apart.

4.1 Prefetch depth and size
---------------------------

The cell counts of the tracklet path at each prefetch depth are given in the
table below (``make synth`` with the hierarchy kept, the flow's ABC script,
ss_100C_1v60). Queues and z-channels are counted with their clock gates.
Depth 3 needs nine queue slots in three banks, and the whole design comes
out about as large as at depth 4, within the few hundred cells by which the
mapping of an unchanged module varies between runs. It gathers fewer
tracks, so depth 4, the plan's value, is kept.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - unit
     - depth 3
     - depth 4
     - depth 6
   * - layer queues (15)
     - 16,125
     - 10,830
     - 17,610
   * - z-channels (3, besides their queues)
     - 24,960
     - 28,440
     - 35,511
   * - match
     - 6,059
     - 7,929
     - 12,841
   * - projections (6)
     - 6,720
     - 6,720
     - 6,726
   * - event control
     - 2,392
     - 2,392
     - 2,398
   * - link inputs (6)
     - 2,298
     - 2,298
     - 2,324
   * - whole design
     - 75,951
     - 76,013
     - 94,910
   * - share of tracks fully gathered (workload)
     - 38%
     - 40%
     - 43%

The share of tracks fully gathered comes from the reference model in the
sustained workload run (bench ``test=workload``), with the model and RTL set
to each depth, under the walk rule of section 4. The
cell counts were made on the RTL of commit 1309738, before the settings
moved into their units; the RTL of run 013 has 77,102 cells at depth 4
(section 2).

5 Memories
==========

All ten macros are clocked by ``clk`` on both ports and give read data after
the falling edge. They have typical views only, so every timing figure that
rests on them is an estimate.

.. list-table::
   :header-rows: 1
   :widths: 30 30 20 20

   * - instances
     - macro
     - port 0
     - port 1
   * - ``u_buffer[0..5]``
     - sky130_sram_1kbyte_1rw1r_32x256_8
     - link writes
     - walk reads
   * - ``u_coefficients``
     - sky130_sram_1kbyte_1rw1r_32x256_8
     - AXI access, word 0 lookup
     - word 1 lookup
   * - ``u_pid_weights[0..2]``
     - sky130_sram_1kbyte_1rw1r_8x1024_8
     - AXI access, layer 2m lookup
     - layer 2m + 1 lookup

A buffer address is the slot (bits 7:6) and the entry (bits 5:0). The link
input register drives the write port directly, so the last tracklet of an
event is written at edge n + 1 and the first read address is sampled at edge
n + 2. A buffer's write and read never address the same slot in one cycle,
because a slot is written only while it is not being read.

Port 0 of the table macros serves AXI only while the unit is idle and
lookups only while it is not, so the two never meet. The logic between a
macro output and its first register is budgeted at 4 ns at the slow corner,
which leaves the macro's clock-to-output of the falling edge and the routing
round the macro.

6 Clocks, resets and modes
==========================

6.1 Clocks
----------

.. list-table::
   :header-rows: 1
   :widths: 16 12 14 18 40

   * - SDC clock
     - port
     - period
     - uncertainty (setup, hold)
     - domain
   * - ``core_clk``
     - ``clk``
     - 12.5 ns
     - 0.375, 0.05 ns
     - everything but the AXI slave
   * - ``axi_clk``
     - ``aclk``
     - 25 ns
     - 0.75, 0.05 ns
     - AXI slave and its reset synchronizer

The chip's clock generator divides ``aclk`` from the source of ``clk``, with
every rising edge of ``aclk`` aligned to a rising edge of ``clk``. The two
clocks are timed together, so the paths between the AXI slave and the core
are ordinary synchronous paths with 12.5 ns. In shift mode both pins carry
the 25 MHz tester clock.

6.2 AXI to core handshake
-------------------------

The AXI slave passes each accepted access to the register file through a
request register in the AXI domain and an acknowledge register in the core
domain, in a four-phase handshake. The core copies the address, data and
strobes into its own registers when it takes the request, and loads a
setting access onto the settings bus at the same edge. Both handshake
registers are reset synchronously from their own domain's synchronized
reset, so they change only at a clock edge and both sides return to idle
whichever is reset.

The response is loaded by the core before the slave collects it, as the
table below shows for a request that the slave raises at the ``aclk`` edge
a. Edges are counted in ``clk`` edges from a. The core takes the request in
the cycle that begins at a.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - step
     - ``clk`` edge
   * - acknowledge raised by the core
     - a + 1
   * - acknowledge seen by the slave, request dropped
     - a + 2
   * - response of a register read, and error flag of every access
     - a + 2
   * - response of a table read
     - a + 3
   * - low half of a setting read
     - a + 2
   * - high half of a setting read
     - a + 3
   * - response collected by the slave
     - a + 4

A setting read has its high half one cycle later than the other register
reads because the settings bus carries one half per cycle. It is complete at
edge a + 3, like a table read, one edge before the slave collects it, so the
extra cycle changes neither the outcome nor the timing of any access at the
AXI ports. The take always falls in the cycle that begins at a, because the
slave raises a request only while acknowledge is low, and a request that
meets a pending core reset is not taken at all.

6.3 Resets
----------

Each reset pin passes a two-stage synchronizer (``tmu_reset_sync``) in its
own domain. ``scan_mode`` bypasses both, so that the tester controls the
resets during scan. Every flip-flop that needs a reset is reset
synchronously from its domain's synchronized reset, and datapath registers
have none. The exception is the AXI slave's ``bvalid`` and ``rvalid``
registers, because AXI4 requires both to be low while ``aresetn`` is low.
They are cleared asynchronously by the AND of ``aresetn`` and the
synchronizer's output, so the clear is asserted with the pin and released
through the synchronizer, two ``aclk`` edges after ``aresetn`` rises. Their
clear pins are timed for recovery and removal from ``aresetn``, with the
budget of the south reset pins, and from the synchronizer, without an
exception.

The core reset is sequenced. When the core synchronizer output falls, a
reset-pending register in the core domain is set. The AXI slave samples it at
its next edge, drops its ready outputs there, answers an access that the core
has not yet acknowledged with SLVERR and withdraws its request. The core
logic enters reset four ``clk`` cycles after the pending register is set,
which is after at least one ``aclk`` edge. The core stops taking requests as
soon as the reset is pending and completes every request that it has
acknowledged, so no access is both performed and answered with SLVERR. A
setting write taken in the last cycle before the pending register is set
writes its high half two cycles before the core enters reset, and the
reset then clears it with every other setting. On the release the core
leaves reset first, and the slave sees the core as ready only from the
cycle after that, so that no transfer is accepted while the logic behind
it is in reset. The core's handshake register is reset by the
sequenced core reset.

6.4 Clock gating
----------------

Clock gates are ``tmu_clock_gate`` wrappers around
``sky130_fd_sc_hd__sdlclkp``, with ``scan_en`` as the test enable. They gate
the prefetch queues of each channel, the sorter and the east record
registers. The setting registers are spread over the units that use them,
at most 96 flip-flops in one unit (the crossbar's masks), and are loaded
through enables. The crossbar's copy of one bus half (18 flip-flops, section
8.2) is loaded in every cycle and is not gated.

Every queue slot has a gate of its own, which is enabled in the cycle the
slot is written and replaces a load multiplexer on each of its flip-flops.
The slots are the eight entries of the reference queue and the eight slots
of each layer queue, 144 slot gates in the three channels at
PREFETCH_DEPTH = 4. The slot gates are clocked from ``clk`` beside the
channel's queue gate, not from the queue clock, so every clock gate in the
block is one level deep. A slot flop is loaded straight from an ungated
register (the crossbar's stream, or the tag and index of the event
control), and a second gate in its clock path would add its delay to the
hold requirement of these paths at the fast corner. A slot is still written
only in cycles in which the queue clock runs, because its write condition
implies the queue gate's enable (``hit_valid`` or ``reference_valid``).

6.5 Modes
---------

.. list-table::
   :header-rows: 1
   :widths: 16 18 18 48

   * - mode
     - ``scan_en``
     - ``scan_mode``
     - use
   * - ``func``
     - 0
     - 0
     - operation, 12.5 ns and 25 ns
   * - ``shift``
     - 1
     - 1
     - scan shift, 40 ns on both clocks

Full scan uses 16 chains between ``scan_in[15:0]`` and ``scan_out[15:0]``,
which are declared in the RTL and stitched after placement. A chain stays
within one clock tree, and no chain ends on a synchronizer's first stage.

7 Corners
=========

Setup is signed off at ``ss_100C_1v60`` and hold at ``ss_100C_1v60`` and
``ff_n40C_1v95``, with 5% on-chip variation on cells and nets and 10% on the
SRAMs. Power and IR drop are computed at ``tt_025C_1v80`` with the activity of
the sustained workload and 6 mW per SRAM macro.

8 Internal interfaces
=====================

The types are defined in ``tmu_pkg``. All signals below are in the core
domain and are registered at their source, except ``settings_read``
(section 8.2) and the window signals ``upstream_*`` and ``selected_*``
(section 8.3), which pass the chain of channels within one cycle.

8.1 Tracklet path to track assembly
-----------------------------------

.. list-table::
   :header-rows: 1
   :widths: 26 18 56

   * - signal
     - type
     - meaning
   * - ``candidate_valid``
     - 1 bit
     - a reference was walked in cycle w, loaded at edge w + 4
   * - ``candidate``
     - ``candidate_t``
     - the reference and its chosen hits
   * - ``slot_end_valid``
     - 1 bit
     - the walk slot whose last cycle was w has ended, loaded at edge w + 4
   * - ``slot_end``
     - ``slot_end_t``
     - its event number and references-lost flag
   * - ``close_valid``
     - 1 bit
     - an event closed at edge n, loaded at edge n + 1
   * - ``close``
     - ``close_t``
     - its number and outcome
   * - ``references_lost``
     - 5 bits
     - references lost, one cycle after the loss, for
       ``REFERENCE_LOST_COUNT``
   * - ``hits_lost``
     - 4 bits
     - tracklets discarded at full queues, one cycle after the discard
   * - ``path_idle``
     - 1 bit
     - no accepted event is waiting, being read or being walked
   * - ``next_event``, ``boundary_event``
     - 8 bits each
     - for ``STATUS``

When a slot's last walk cycle also walks a reference, its candidate and its
slot end are loaded on the same edge, and the candidate belongs to that slot.

8.2 Register file to the units
------------------------------

The register file holds ``CTRL``, ``STATUS`` and the counters. ``run`` is
``CTRL.run`` and ``run_write`` pulses for one cycle when ``CTRL`` is
written, with ``run`` already updated. The tracklet path computes the
boundary event.

Every other register of the interface document, section 4.3, is held by
the unit that uses it. The register file writes and reads these registers
over the settings bus (``settings``, of type ``settings_bus_t``), which
carries one 16-bit half of a register word per cycle. The signals are
given in the table below.

.. list-table::
   :header-rows: 1
   :widths: 26 18 56

   * - signal
     - type
     - meaning
   * - ``settings.write``
     - 1 bit
     - the addressed half is written
   * - ``settings.word``
     - 5 bits
     - word index of the register, byte address bits 6:2
   * - ``settings.high``
     - 1 bit
     - 0 for register bits 15:0, 1 for bits 31:16
   * - ``settings.strobe``
     - 2 bits
     - write strobes of the two bytes of the half
   * - ``settings.data``
     - 16 bits
     - write data of the half
   * - ``settings_read``
     - 16 bits
     - the addressed half, returned to the register file

The registers are held as given in the table below. Each unit decodes its
own words, applies the byte strobes to its own fields, returns 0 in bits
that hold no field and clears its fields to the reset values of the
interface document with the core reset. No unit decodes ``WINDOW[2]``, so
it reads 0 and a write to it has no effect.

.. list-table::
   :header-rows: 1
   :widths: 34 30 36

   * - register
     - unit
     - module
   * - ``PROJECTION[L]``
     - projection of layer L
     - ``tmu_projection``
   * - ``WINDOW[L]``, L other than 2
     - tracklet path
     - ``tmu_window_settings``
   * - ``ZMASK[c]``
     - crossbar
     - ``tmu_crossbar``
   * - ``TRACK``, ``ELECTRON``, ``JET`` bits 6:0
     - track assembly
     - ``tmu_track_assembly``
   * - ``JET`` bits 13:8
     - trigger
     - ``tmu_trigger``

Let t be the cycle in which the register file takes a request for one of
these registers. The bus carries the low half in cycle t + 1 and the high
half in cycle t + 2, for reads and writes alike. A unit writes the fields of
a low half at edge t + 2, the edge at which a ``CTRL`` write changes run,
and the fields of a high half at edge t + 3.

The crossbar is the exception. It holds the low half of a ``ZMASK`` write
for one cycle and writes both halves at edge t + 3. If the reference rows
changed one edge ahead of the hit rows, one cycle of the stream would be
steered with a mask that is neither the old nor the new value, and a
reference could reach a channel that receives none of its hits and lose a
track that either value finds. The other registers keep the two edges, and
an event in flight can use old and new fields of one register (interface,
section 4.3).

The edge at which each field of a write takes effect is given in the table
below.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - register
     - bits
     - takes effect at edge
   * - ``PROJECTION[L]``
     - 7:0
     - t + 2
   * - ``WINDOW[L]``
     - 9:0
     - t + 2
   * -
     - 22:16
     - t + 3
   * - ``ZMASK[c]``
     - 31:0
     - t + 3
   * - ``TRACK``
     - 2:0
     - t + 2
   * - ``ELECTRON``
     - 10:0
     - t + 2
   * -
     - 22:16
     - t + 3
   * - ``JET``
     - 6:0, 13:8
     - t + 2

Each unit forms its part of ``settings_read`` from its own registers and
the bus address alone, and the tracklet path and the top level OR the
parts together. The register file loads the low half into its response at
edge t + 2 and the high half at edge t + 3 (section 6.2). The path from the
bus registers through the units and back to the response register is
therefore one core cycle long and runs along the band twice.

8.3 Z-channels to match unit
----------------------------

Each z-channel has the window inputs ``upstream_*`` and the outputs
``selected_*`` listed below, which carry 589 bits at PREFETCH_DEPTH = 4.
Channel c + 1 takes the outputs of channel c, channel 0 takes zero, and the
outputs of channel 2 are the match unit's inputs ``window_reference``,
``window_first`` and ``window_hits``. In cycle w + 1 for a walk in cycle w,
a channel's outputs are its inputs ORed with its own window when it walked
in cycle w, and equal to its inputs otherwise. The window is not
registered at its source, and the path from the channels' window registers
and queue slots to the head selection register is combinational.

.. list-table::
   :header-rows: 1
   :widths: 26 30 44

   * - signal
     - type
     - meaning
   * - ``selected_reference``
     - ``walked_reference_t``
     - index, z row, pid, deflection and position of the walked reference
   * - ``selected_first``
     - 2 bits per other layer
     - bank of each layer queue's first compared entry
   * - ``selected_hits``
     - ``window_hit_t``, PREFETCH_DEPTH per other layer
     - window flag, low 11 position bits, pid and deflection of each
       compared entry, in bank order

``walk`` (one bit per channel) is the grant of the walk loop. The window
gating in the channels and the match unit's channel number and valid use
registered copies of it, never the grant itself.

9 Verification
==============

The reference model and the self-checking testbench are written from the
interface document. The model reproduces the walk cycle by cycle, with its
queues, holds, grant and losses, and the result timing. The testbench drives
the links and the AXI slave, compares every trigger word and record with the
model, and checks that every word appears exactly 88 cycles after its event's
last end-of-event marker. Its runs print ``FIGURE latency_cycles N`` with the
largest latency of the run, and the sustained workload run of back-to-back
full events prints the mean interval between words as
``FIGURE event_cycles N``.

The design review table lists the cases that the testbench covers. Scan
shift through every chain, a four-state Icarus run with no unknown control
output after reset, utilization, the floorplan targets and the comparison of
pins between the revisions are scripts of the project. The ``signoff``
command signs off the rest.
