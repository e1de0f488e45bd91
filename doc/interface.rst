.. ============================================================================
.. interface.rst  Ports, registers, formats and timing of Suva-TMU
.. ============================================================================

=========================
Suva-TMU interface
=========================

1 Overview
==========

Suva-TMU receives the tracklets of one detector stack on six west-edge links,
one per detector layer, matches them into tracks around the tracklets of the
reference layer (layer 2), fits each track's inverse momentum, sums its
electron likelihood and sends one trigger word with up to four track records
to the sector merge logic on the east edge. An AXI4-Lite slave on the north
edge loads windows, thresholds and tables. This document gives everything
that is seen at the ports and registers. The structure behind it is in the
Suva-TMU specification.

Every figure in this document is exact unless it is marked as an estimate.
Cycle numbers count rising edges of ``clk``. "Edge n" is a rising edge of
``clk`` and "cycle n" is the clock period that begins at edge n.

2 Ports
=======

2.1 Port list
-------------

The block has the ports in the table below. Every name on an edge starts with
that edge's prefix. Inputs are sampled and outputs are launched by rising
edges of the clock named in the table.

.. list-table::
   :header-rows: 1
   :widths: 26 8 8 10 48

   * - port
     - dir
     - bits
     - clock
     - function
   * - ``link0_data`` ... ``link5_data``
     - in
     - 32
     - clk
     - tracklet of layer 0 ... 5 (section 3.1)
   * - ``link0_valid`` ... ``link5_valid``
     - in
     - 1
     - clk
     - the link's data holds a tracklet
   * - ``link0_eoe`` ... ``link5_eoe``
     - in
     - 1
     - clk
     - end of event on this link
   * - ``trg_valid``
     - out
     - 1
     - clk
     - a trigger word is sent in this cycle
   * - ``trg_word``
     - out
     - 16
     - clk
     - trigger word (section 3.3)
   * - ``trg_record``
     - out
     - 256
     - clk
     - four track records, record i in bits 64i+63 to 64i
   * - ``trg_record_valid``
     - out
     - 4
     - clk
     - bit i is set when record i is sent
   * - ``s_axi_aw*``, ``s_axi_w*``, ``s_axi_b*``, ``s_axi_ar*``, ``s_axi_r*``
     - in/out
     - 120 pins
     - aclk
     - AXI4-Lite slave, 16-bit byte address, 32-bit data (section 4)
   * - ``clk``
     - in
     - 1
     - 
     - core clock, 80 MHz
   * - ``aclk``
     - in
     - 1
     - 
     - AXI clock, 40 MHz, rising edges aligned with rising edges of ``clk``
   * - ``rst_n``
     - in
     - 1
     - 
     - core reset, active low, asynchronous to both clocks at the pin
   * - ``aresetn``
     - in
     - 1
     - 
     - AXI reset, active low, asynchronous to both clocks at the pin
   * - ``scan_en``
     - in
     - 1
     - 
     - scan shift enable, 0 in functional mode
   * - ``scan_mode``
     - in
     - 1
     - 
     - scan test mode, 0 in functional mode
   * - ``scan_in``
     - in
     - 16
     - 
     - scan chain inputs
   * - ``scan_out``
     - out
     - 16
     - 
     - scan chain outputs

The AXI4-Lite pins are ``s_axi_awaddr[15:0]``, ``s_axi_awprot[2:0]``,
``s_axi_awvalid``, ``s_axi_awready``, ``s_axi_wdata[31:0]``,
``s_axi_wstrb[3:0]``, ``s_axi_wvalid``, ``s_axi_wready``,
``s_axi_bresp[1:0]``, ``s_axi_bvalid``, ``s_axi_bready``,
``s_axi_araddr[15:0]``, ``s_axi_arprot[2:0]``, ``s_axi_arvalid``,
``s_axi_arready``, ``s_axi_rdata[31:0]``, ``s_axi_rresp[1:0]``,
``s_axi_rvalid`` and ``s_axi_rready``. The protection inputs are ignored.

Every output is driven by a register, and no path runs combinationally from
an input port to an output port. In functional mode ``scan_en`` and
``scan_mode`` must be 0 and ``scan_out`` carries no information.

2.2 Links
---------

A link delivers at most one tracklet per cycle. ``valid`` marks a tracklet
and ``eoe`` marks the end of the link's current event. ``eoe`` is raised once
per event, either with the event's last tracklet (``valid`` and ``eoe`` both
set) or alone. An empty event on a link is ``eoe`` alone. The links are never
stalled and have no ready signal.

Each link must deliver the tracklets of one event in ascending signed
position (equal positions are allowed). Tracklets that arrive out of order
are still stored and walked, but the walk treats its queues as sorted
(section 5.4), so a tracklet that follows a higher one can be missed. The result is still sent at the normal time and
matches the reference model.

The links need not be aligned. Event k is the k-th event on every link after
the core reset, counted by ``eoe``. A link may run ahead of the others within
the buffer rule of section 5.2.

3 Formats
=========

3.1 Tracklet
------------

The table below gives the tracklet word on ``linkL_data``. Position and
deflection are two's complement.

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - bits
     - field
     - meaning
   * - 31:24
     - pid
     - particle identification score, unsigned
   * - 23:20
     - zrow
     - pad row in z, 0 to 15
   * - 19:13
     - deflection
     - signed, -64 to 63
   * - 12:0
     - position
     - signed, -4096 to 4095

3.2 Projection
--------------

Each tracklet's position is moved to the reference plane by the factor of
its layer (register ``PROJECTION``, section 4.3). The projected position is

    projected = floor(position * factor / 128)

with position signed, factor unsigned (0 to 255) and the result a signed
14-bit value. A factor of 128 leaves the position unchanged. The deflection,
pid and zrow pass unchanged. Because the factor is never negative, the
projection keeps the order of positions.

3.3 Trigger word
----------------

One trigger word is sent for every accepted event (section 5.6), with
``trg_valid`` high for that one cycle. In a cycle without ``trg_valid``,
``trg_word``, ``trg_record`` and ``trg_record_valid`` are 0. The fields are
given in the table below. Fields that do not apply to the event's outcome
are 0.

.. list-table::
   :header-rows: 1
   :widths: 12 20 68

   * - bits
     - field
     - meaning
   * - 0
     - electron
     - at least one record is an electron
   * - 1
     - dielectron
     - at least two records are electrons
   * - 2
     - jet
     - jet condition met (section 5.8)
   * - 3
     - overrun
     - event accepted but not walked, because its walk could not end in time
   * - 4
     - dropped
     - event not walked, because a link needed a fifth buffer slot or sent a 65th tracklet
   * - 5
     - references lost
     - at least one reference of the event was lost, always 0 (section 5.4)
   * - 8:6
     - record count
     - number of records sent, 0 to 4
   * - 14:9
     - track count
     - tracks found in the event, saturating at 63
   * - 15
     - event parity
     - bit 0 of the event number

Records are sent only with walked events. ``trg_record_valid[i]`` is set for
i below the record count, and ``trg_record`` bits of invalid records are 0.

3.4 Track record
----------------

Each record describes one track. Record 0 is the best track of the event,
record 1 the next best and so on (section 5.7). The fields are given below.

.. list-table::
   :header-rows: 1
   :widths: 12 20 68

   * - bits
     - field
     - meaning
   * - 13:0
     - position
     - projected position of the reference tracklet, signed
   * - 20:14
     - deflection
     - deflection of the reference tracklet, signed
   * - 28:21
     - inverse momentum
     - fit result, signed (section 5.7)
   * - 39:29
     - pid sum
     - sum of the weights of the track's tracklets, unsigned
   * - 44:40
     - hit pattern
     - layers 0, 1, 3, 4, 5 in bits 40 to 44, set where the layer has a hit
   * - 46:45
     - z-channel
     - channel that walked the reference, 0 to 2
   * - 50:47
     - zrow
     - zrow of the reference tracklet
   * - 56:51
     - reference index
     - the reference tracklet's place in its event on link 2, 0 to 63
   * - 57
     - electron
     - the track meets the electron condition
   * - 60:58
     - layer count
     - number of layers in the track, the reference included, 1 to 6
   * - 63:61
     - event number
     - bits 2 to 0 of the event number

4 Control interface
===================

4.1 AXI4-Lite slave
-------------------

The slave follows AXI4-Lite. It handles one access at a time. A write is
accepted when ``awvalid`` and ``wvalid`` are both high, and ``awready`` and
``wready`` are then raised together for one cycle. A read is accepted when
``arvalid`` is high. When a complete write and a read are both waiting while
the slave is idle, the write is accepted first, so a read of the address just
written returns the new value. Every access is answered within 32 ``aclk``
cycles of its acceptance while both clocks run and ``aresetn`` is high.

The core performs each access a few ``clk`` cycles after the slave accepts
it. The order of an access and the link traffic in the cycles from the
``aclk`` edge at which the slave raises ``awready`` or ``arready`` to the
``aclk`` edge at which it raises ``bvalid`` or ``rvalid`` is free: a
``CTRL`` write that meets an ``eoe`` may count that marker or not when it
sets the boundary, and a counter read in the cycle of an increment may return
either value.

Addresses are byte addresses. Bits 1 and 0 are ignored. Writes to registers
apply ``wstrb`` byte by byte. Reads of reserved bits return 0. A write to
``STATUS``, a counter or ``WINDOW[2]`` is answered with OKAY and has no
effect.
An address outside the map of section 4.2 is answered with SLVERR and has no
effect. The response codes are OKAY (0) and SLVERR (2). A read answered with
SLVERR returns 0. Outside an AXI reset, ``rdata``, ``rresp`` and ``bresp``
change only at the ``aclk`` edge at which ``bvalid`` or ``rvalid`` rises and
hold their values between responses.

4.2 Address map
---------------

The address map is given in the table below.

.. list-table::
   :header-rows: 1
   :widths: 22 22 56

   * - address
     - name
     - access
   * - 0x0000
     - ``CTRL``
     - read and write
   * - 0x0004
     - ``STATUS``
     - read only
   * - 0x0008 to 0x0018
     - counters
     - read only
   * - 0x0020 + 4L
     - ``PROJECTION[L]``, L = 0 to 5
     - read and write
   * - 0x0040 + 4L
     - ``WINDOW[L]``, L = 0 to 5
     - read and write (L = 2 reads 0, writes ignored)
   * - 0x0060 + 4c
     - ``ZMASK[c]``, c = 0 to 2
     - read and write
   * - 0x0070
     - ``TRACK``
     - read and write
   * - 0x0074
     - ``ELECTRON``
     - read and write
   * - 0x0078
     - ``JET``
     - read and write
   * - 0x1000 + 4i
     - coefficient table, i = 0 to 255
     - read and write while idle
   * - 0x2000 + 4i
     - weight table 0 (layers 0 and 1), i = 0 to 1023
     - read and write while idle
   * - 0x3000 + 4i
     - weight table 1 (layers 2 and 3), i = 0 to 1023
     - read and write while idle
   * - 0x4000 + 4i
     - weight table 2 (layers 4 and 5), i = 0 to 1023
     - read and write while idle

4.3 Registers
-------------

The register fields are given below with their values after a core reset.

.. list-table::
   :header-rows: 1
   :widths: 16 12 12 60

   * - register
     - bits
     - reset
     - field
   * - ``CTRL``
     - 0
     - 0
     - run: 1 accepts events, 0 stops at an event boundary (section 5.6)
   * - ``STATUS``
     - 0
     - 1
     - idle: run is 0 and every accepted event has sent its trigger word
   * - 
     - 1
     - 0
     - run as applied: ``CTRL.run`` as the core has taken it, one cycle
       after the write. The events before the boundary keep the previous
       value.
   * - 
     - 15:8
     - 0
     - next event to close
   * - 
     - 23:16
     - 0
     - boundary event of the last run change
   * - 0x0008 ``EVENT_COUNT``
     - 15:0
     - 0
     - trigger words sent, wrapping
   * - 0x000C ``OVERRUN_COUNT``
     - 15:0
     - 0
     - overrun events, wrapping
   * - 0x0010 ``DROP_COUNT``
     - 15:0
     - 0
     - accepted events that were dropped, wrapping
   * - 0x0014 ``REFERENCE_LOST_COUNT``
     - 15:0
     - 0
     - references lost, wrapping, always 0 (section 5.4)
   * - 0x0018 ``HIT_LOST_COUNT``
     - 15:0
     - 0
     - tracklets of layers 0, 1, 3, 4 and 5 discarded at a full layer
       queue, wrapping
   * - ``PROJECTION[L]``
     - 7:0
     - 128
     - projection factor of layer L
   * - ``WINDOW[L]``
     - 9:0
     - 0
     - position half-width of layer L's window
   * - 
     - 22:16
     - 0
     - deflection half-width of layer L's window
   * - ``ZMASK[c]``
     - 15:0
     - see below
     - reference rows of channel c
   * - 
     - 31:16
     - see below
     - hit rows of channel c
   * - ``TRACK``
     - 2:0
     - 4
     - minimum layer count of a track, reference included
   * - ``ELECTRON``
     - 10:0
     - 0
     - pid sum threshold
   * - 
     - 22:16
     - 0
     - inverse momentum threshold, compared with the magnitude
   * - ``JET``
     - 6:0
     - 0
     - inverse momentum threshold, compared with the magnitude
   * - 
     - 13:8
     - 0
     - track count threshold, 0 disables the jet bit

The z masks reset to reference rows 0 to 5, 6 to 10 and 11 to 15 and hit rows
0 to 6, 5 to 11 and 10 to 15 for channels 0, 1 and 2 (``ZMASK`` values
0x007F003F, 0x0FE007C0 and 0xFC00F800). The counters clear on a core reset
only. Every counter has counted an event's trigger word and its losses by
edge n + 89.

The setting registers (``PROJECTION``, ``WINDOW``, ``ZMASK``, ``TRACK``,
``ELECTRON`` and ``JET``) are meant to be written while ``STATUS.idle`` is 1,
because their fields are read at different pipeline stages and an event in
flight when a setting changes may use the old value of some fields and the
new value of others, although each ``ZMASK`` register takes effect as a
whole.

4.4 Tables
----------

The coefficient table has 256 words. Entry {c, p, w} (address bits 7:6 the
channel c, bits 5:1 the hit pattern p in the order of the record's pattern
field, bit 0 the word w) holds, for word 0, the coefficients a0 (bits 7:0), a1
(15:8), a2 (23:16) and a3 (31:24), and for word 1, a4 (7:0), a5 (15:8) and the
offset (31:16). All are two's complement. Rows with c = 3 are stored but never
read by the fit.

Each weight table holds 1024 bytes in data bits 7:0. Table m serves layer 2m
from entries 0 to 511 and layer 2m + 1 from entries 512 to 1023. The entry for
a tracklet of layer L is 512 (L mod 2) + 256 d + pid, where d is 1 when the
tracklet's deflection is at least 32 or at most -32, else 0.

A table is read or written through AXI only while ``STATUS.idle`` is 1. An
access at any other time is answered with SLVERR, and a write then has no
effect. Writes apply ``wstrb`` (bit 0 only for the weight tables). The table
contents are not changed by either reset and are undefined after power-up.

5 Operation
===========

5.1 Event numbers
-----------------

Each link counts its ``eoe`` markers from the core reset with an 8-bit
counter. Its tracklets between the k-th and the (k+1)-th marker belong to
event k (mod 256). Event k closes at the edge n that samples the last of the
six links' k-th ``eoe``. Two events never close on one edge. The links must
stay within 127 events of each other.

5.2 Buffer slots
----------------

Each layer has a buffer of four slots of 64 tracklets. Event k uses slot
k mod 4 on every link. The slot is held by the last event written into it
(event k - 4, or an earlier one when k - 4 was dropped for a busy slot) until
that event's read slot ends at edge F (section 5.3), or until edge n + 1
after its close at edge n if it is not walked. A tracklet or ``eoe`` of
event k that is sampled into the input register at edge e finds the slot
busy when event k - 4 has not closed or the slot is still held after
edge e. Event k is dropped when, on any link:

- a tracklet or the ``eoe`` of event k finds slot k mod 4 busy, or
- the event has a 65th tracklet on that link.

A dropped event is not walked. If it is accepted (section 5.6) its trigger
word has the dropped bit set and no records, and ``DROP_COUNT`` increments.
Other events are unaffected. With events 64 cycles apart a link can run two
events ahead of the slowest link, and an event that a link starts three
events ahead is dropped.

A link that runs four or more events ahead of the slowest link makes the
results undefined until the next core reset.

5.3 Read slots and the fixed end
--------------------------------

An accepted event k that closes at edge n and is not dropped is given a read
slot that ends at edge F = n + 65. The slot begins at edge
S = max(n + 1, F'), where F' is the end of the read slot of the last event
that was walked before it, and has the length L = F - S cycles. The event is
walked when L is at least max(N, 1), where N is its largest tracklet count
over the six layers. Otherwise it is an overrun: it is not walked, its trigger
word has the overrun bit set and no records, and ``OVERRUN_COUNT``
increments.

Entry i of every layer's slot is read from edge S + i, for i from 0 to N - 1.
An event that closes 64 or more cycles after the previous walked event is read
from edge n + 1 and has a slot of 64 cycles. An event that closes sooner
starts when the previous slot ends and is walked if its own tracklets fit in
the cycles that remain before its fixed end. For example, after a full event
closing at edge n, an event of at most ten tracklets per layer closing at edge
n + 10 is walked. The four buffer slots limit a steady stream of such events
to one every 22 cycles or more.

5.4 The window walk
-------------------

Each tracklet read in a slot is projected and steered by the crossbar to the
z-channels (section 5.5). Entry i of every layer arrives at the channels in
cycle T + i, where T = S + 5, and is appended to a queue at the end of that
cycle. Each channel has a reference queue of eight entries and, for each of
the five other layers, a layer queue of PREFETCH_DEPTH + 3 entries, of which
the first PREFETCH_DEPTH are compared (this design uses PREFETCH_DEPTH = 4,
see the specification). Every queue entry carries the 2-bit tag of its walk
slot, which counts walked events. The walk slot of the event is the L cycles
from T + 3 to T + L + 2, so that its last cycle is n + 72 for every walked
event. The cycles of a walk slot are numbered from 0, so its cycle 0 is
T + 3. In the cycles of a walk slot its tag is the current tag.

The reference at the head of a channel's reference queue is current when its
tag is the current tag. For a current reference at projected position r, the
window of layer L is r - W(L) to r + W(L), with W(L) the position half-width
of ``WINDOW[L]``. In every cycle, in every channel and for each of the five
other layers, the first PREFETCH_DEPTH entries of the layer queue are
classified:

- below: the entry has the current tag and lies below the lower bound,
- above: the entry has another tag, or lies above the window,
- in window: otherwise.

The lower bound is r - W(L) while the channel has a current reference.
Otherwise it is p - W(L), where p is the projected position of the last
reference-layer entry of the current event that reached the channel inputs
in an earlier cycle of the walk slot, steered to this channel or not. Entries
0 to 2 reach the inputs before the walk slot begins and do not count. There
is no lower bound (no entry is below) when no such entry has arrived yet. When the channel has no current reference and the reference layer's
stream no longer carries the current event, every entry with the current tag
is below.

A layer is unfinished in a cycle when its stream at the channel input carries
an entry of the current event in that cycle (entry i with i below the layer's
tracklet count), steered to this channel or not, and that entry's projected
position is not above the current reference's window.

A channel with a current reference is ready unless some layer holds it. An
unfinished layer holds the channel when none of its first PREFETCH_DEPTH
entries is above and not all of them are in window. Only those entries are
candidate hits, so a layer whose first PREFETCH_DEPTH entries are all in
window has nothing more to give: it releases its own hold and no other
layer's, and the channel still holds while another unfinished layer holds
it. A layer queue with fewer than PREFETCH_DEPTH entries is never all in
window.

Each walk slot keeps a spare count, the number of its remaining cycles that
can still pass without a walk. A reference-layer entry passes in the cycle in
which it is at the channel inputs, and it is taken when a channel's reference
rows hold its zrow (section 5.5). For an event of N reference-layer
tracklets, the spare count in cycle 0 is L - N + m, where m is the number of
entries 0 to 2 that no channel takes. From each cycle c of the slot to the
next, it falls by 1, and it rises by 1 when a reference is walked in cycle c
and by 1 when entry c + 3 of the event passes in cycle c and no channel takes
it. The spare count is therefore the cycles left, counting the current one,
minus the current references in the reference queues and the
reference-layer entries of the event that have not passed in an earlier
cycle. Such an entry counts as a reference whether or not a channel will
take it, because its zrow is not known before it passes.

Exactly one channel, or none, walks in each cycle, chosen in this order:

1. A channel whose reference queue is full (eight entries at the start of
   the cycle) while a reference arrives for it in this cycle walks. Each
   reference goes to one channel, so at most one channel meets this.
2. Otherwise, among the ready channels the one whose reference has the lowest
   reference index walks.
3. Otherwise, when the spare count is 0, the channel whose current reference
   has the lowest reference index walks.

A reference is thus walked before every tracklet that can still be its
candidate hit has arrived only when its queue would otherwise discard an
arriving reference, or when a cycle without a walk would leave a current
reference unwalked at the slot's end. The spare
count never falls below 0, and every reference of a walked event is walked
within its slot (specification, section 4).

At the end of each cycle the queues change as follows. Each layer queue drops
its leading below entries (a below entry behind an entry that is not below
stays). The walking channel drops its head reference. In the last cycle of a
walk slot every remaining entry with the current tag also leaves every queue,
after that cycle's walk. The entry arriving from the crossbar is then
appended behind the remaining entries. If a layer queue is full even so,
the arriving entry is discarded and ``HIT_LOST_COUNT`` increments once for
each channel that discards it.

A reference is lost when it arrives at a full reference queue and the
queue's head is not walked, or when it leaves its queue at the end of its
walk slot without being walked. A lost reference sets the references-lost bit
of its event's trigger word and adds to ``REFERENCE_LOST_COUNT``. By the
rules above neither happens, so the references-lost bit and
``REFERENCE_LOST_COUNT`` are 0 for every event. The loss logic is kept as a
check of the walk. A reference that no channel's reference rows hold is not
walked, is not lost and is not counted.

When a channel walks a reference, the first PREFETCH_DEPTH entries of each
layer queue and their classes in that cycle are the reference's candidate
hits. The entries of the next event always count as above, so they can only
release a hold.

5.5 Z-channels
--------------

A tracklet of layer 0, 1, 3, 4 or 5 is steered to every channel c whose hit
rows (``ZMASK[c]`` bits 31:16) hold its zrow. A tracklet of layer 2 is a
reference and goes to the lowest channel c whose reference rows
(``ZMASK[c]`` bits 15:0) hold its zrow, and to no channel if none does. A
reference's index is its entry number i in the slot. With reference rows
that do not overlap and hit rows that include the neighbouring rows, a track
that crosses a channel boundary is found by the channel that owns its
reference.

5.6 Run control and accepted events
-----------------------------------

Each write of ``CTRL`` that changes run sets a boundary event B = m + 1,
where m is the highest event number that any link has reached (its count of
``eoe`` markers), and ``STATUS`` bits 23:16 show it. Writing the value that
run already has changes nothing. The events from B up to the boundary of the
next change are accepted if the change set run to 1 and discarded if it set
run to 0. Events before the first boundary after a core reset are discarded.
A change that comes before every event before the previous boundary has
closed applies the new value to those events too, so run should be set to 1
only while ``STATUS.idle`` is 1.

A discarded event sends no trigger word and uses no read slot. Every accepted
event sends exactly one trigger word, at edge n + 88 after its close. A
coherent start needs no alignment of the links, because every link counts
events while the unit is stopped.

``STATUS.idle`` is 1 when run is 0, every event before the boundary has closed
and every accepted event has sent its trigger word.

5.7 Tracks
----------

A walked reference becomes a track when its layer count (1 plus the number of
layers with a hit) is at least ``TRACK``. In each other layer L the hit is
chosen among the reference's candidate hits that are in window and whose
deflection differs from the reference's by at most the deflection half-width
of ``WINDOW[L]``. Of these the one closest in position to the reference is
taken, and of equally close ones the one nearer the head of the queue. The
layer has a hit when there is one.

The fit sums over the six layers

    s = a0 d0 + a1 d1 + a2 d2 + a3 d3 + a4 d4 + a5 d5 + offset

where dL is the deflection of layer L's hit (the reference's for layer 2) and
0 for a layer without a hit, and the coefficients are entry {c, p, w} of the
coefficient table for the walking channel c and the track's hit pattern p.
The inverse momentum is floor(s / 64), limited to -128 to 127.

The pid sum is the sum of the weight table entries of the reference and of
every hit. A track is an electron when its pid sum is at least the
``ELECTRON`` pid threshold and the magnitude of its inverse momentum is at
most the ``ELECTRON`` inverse momentum threshold.

The tracks of an event are ranked by pid sum, highest first, and tracks with
equal pid sums by lower reference index. The best four are sent as records 0
to 3, and the record count is the number sent.

5.8 Trigger bits
----------------

The electron bit is set when any record is an electron, and the dielectron
bit when at least two are. The jet bit is set when the ``JET`` count
threshold is not 0 and the number of the event's tracks whose inverse
momentum magnitude is at most the ``JET`` threshold is at least the count
threshold. The track count field counts every track of the event.

6 Timing
========

6.1 Latency
-----------

The trigger word of every accepted event is driven from edge n + 88, where n
is the edge that samples the last link's ``eoe`` of the event into the input
register, at every occupancy and outcome. The cycle numbering of a walked
event that is not delayed by an earlier one is given in the table below.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - step
     - edge or cycles
   * - last ``eoe`` sampled into the input register
     - n
   * - last tracklet written, read slot starts (S)
     - n + 1
   * - entry 0 read address sampled by the buffer
     - n + 2
   * - entry 0 at the z-channel inputs (T)
     - cycle n + 6
   * - walk slot
     - cycles n + 9 to n + 72
   * - every reference walked, at the latest
     - cycle n + 72
   * - last walked reference's candidate hits registered
     - n + 73
   * - trigger word and records at the east edge
     - n + 88

Events that close 64 cycles apart or more are never overruns, so a sustained
stream of full events (64 tracklets on every link) gives one trigger word
every 64 cycles.

6.2 Reset
---------

``rst_n`` and ``aresetn`` are asynchronous at the pins and may be asserted and
released in any order. Each must be held low for at least four cycles of its
own clock.

A core reset (``rst_n``) clears the link inputs, event counters, buffer slots,
queues, pipelines, counters and registers to the values of section 4.3, and
keeps the table contents. Its timing is exact. Let r be the first ``clk``
edge that samples ``rst_n`` low. Outputs driven from edges up to r + 6 are
sent normally, and from edge r + 7 every east output is 0 until a new event
is accepted. Let u be the first ``clk`` edge that samples ``rst_n`` high
again. The core leaves reset at edge u + 6, and the link input registers
sample the links from edge u + 7 on. Links are ignored in between.

The AXI slave sees the core reset from the first ``aclk`` edge after edge
r + 2 and drops ``awready``, ``wready`` and ``arready`` at that edge, before
the core enters reset. It raises a ready output again at the earliest at the
first ``aclk`` edge at or after edge u + 7, when the core has left reset. An
access that the core has not performed when the slave sees the core reset is
answered with SLVERR, has no effect and is withdrawn. An access that the core
has performed (a write is performed in the cycle the core takes it) is
answered normally. After the core reset the unit is stopped (run 0) and the
links count events from 0.

Because tracklets carry no event number, ``rst_n`` must be released while
every link is idle between events. If a link is within an event at the
release, its remaining tracklets and its next ``eoe`` form its event 0, so
its events are paired with the other links' events one later for good, and
nothing detects this until the next core reset.

An AXI reset (``aresetn``) alone ends the access in progress and leaves the
core running with its registers and tables. A write that the core has
already performed stays performed. ``bvalid`` and ``rvalid`` are 0 while
``aresetn`` is low, as AXI4 requires. Let a be the first ``aclk`` edge that
samples ``aresetn`` low. The other AXI outputs are 0 from ``aclk`` edge
a + 2. Let b be the first ``aclk`` edge that samples ``aresetn`` high. Every
AXI output stays 0 until the slave leaves reset at edge b + 2. The slave can
raise a ready output from that edge, so an access presented in the first
cycle after the release is served normally.

6.3 Scan
--------

In shift mode (``scan_en`` and ``scan_mode`` at 1) the 16 scan chains shift
from ``scan_in[j]`` to ``scan_out[j]`` at up to 25 MHz on both clocks. The
chain lengths are given in the hand-off notes of each revision.
