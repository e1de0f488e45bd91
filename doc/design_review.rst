.. ============================================================================
.. design_review.rst  Review findings and the tests that cover them
.. ============================================================================

======================
Suva-TMU design review
======================

1 Plan review
=============

The plan was reviewed before any design work by three reviewers who had no
part in it, each working concrete cases for one kind of failure. Their
findings and the fixes taken into the plan are listed below. A bench run is
named by its plusargs (``test=links`` is the run ``+test=links``
of the top-level testbench), and run records are in ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 30 26

   * - row
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A link three events ahead during a walk needs a fifth buffer slot and
       overwrites the event being read.
     - serious
     - An event that needs a busy slot is dropped and flagged (interface
       5.2).
     - bench ``test=links``: two ahead (all words match), three ahead
       (dropped bit, other events intact)
   * - R2
     - Overlapping row masks send one reference to two channels, giving two
       candidates in a cycle and a false dielectron.
     - serious
     - A reference goes to the lowest channel whose reference rows hold its
       row (interface 5.5).
     - bench ``test=walk``: every reference in a shared row
   * - R3
     - A table write while running meets a lookup on port 0, or fits an
       event with a half-written table.
     - serious
     - Run stops at an event boundary, tables take AXI only while idle, and
       SLVERR otherwise (interface 4.4, 5.6).
     - bench ``test=control``: clear run mid-event, table write
       (SLVERR), write after idle (OKAY)
   * - R4
     - Asynchronous clear of the handshake meets the capture edge, or an
       access is accepted while the core is in reset.
     - serious
     - Synchronous handshake resets, sequenced core reset, SLVERR for an
       access cut short (interface 6.2).
     - bench ``test=core_reset`` and ``test=axi_reset``: access in flight at
       each handshake phase, access in the first cycle after each reset
   * - R5
     - rst_n pulsed with a link one event ahead pairs later events wrongly
       for good.
     - serious
     - Integration notes require release with idle links; the outcome
       otherwise is specified (interface 6.2).
     - bench ``test=core_reset``: release idle (first event matches),
       release mid-event (the specified pairing)
   * - R6
     - Noise hits at low position in one layer blind a fixed schedule to
       the real hits of four tracks.
     - serious
     - A channel holds its reference while an unfinished layer shows no hit
       above the window, unless its walk slot has no spare cycle left or
       its full reference queue meets an arriving reference (interface
       5.4).
     - bench ``test=walk`` (noise case) and ``test=workload``
   * - R7
     - Back-to-back full events mix leftovers of one event with the next.
     - serious
     - Queue entries carry a slot tag, a later event counts as above, and
       leftover hits are flushed at the slot's end.
     - bench ``test=walk`` (high leftovers) and ``test=workload``
   * - R8
     - A one-tracklet event on the last link is read before it is written.
     - serious
     - The input register drives the write port, so the write is at n + 1
       and the first read at n + 2.
     - bench ``test=links`` (one-tracklet event on the last link)
   * - R9
     - Two macro rows with edge channels leave too little band for the
       cells.
     - serious
     - Edge channels carry only the macros' own pins, the band is sized
       from the netlist as it enters placement (scan flops counted), and no
       region exceeds 60% at the first placement.
     - runs 004, 005, 006 and 009: densest 100 um bin 51.7% to 55.9% in
       both revisions at global placement (62.0% in revision B before the
       outline counted the scan flops, run 003); the band's tracks against
       the nets that cross it in run 008; queues held by layer in run 010
       (densest bin 75.7%, overflow 601,945, worse than the free placement);
       outlines at 35% and 30% starting utilization as a study in run 011
       (overflow 14,194 and 10,546, still at the table columns); after the
       RTL and floorplan rework, run 014: 45 (A) and 51 (B), all of B's in
       the routing cells along the south row's top edges; run 015, with
       that row lifted to its routing cell edge: 0 (A) and 61 (B) (open
       in B)
   * - R10
     - Write buses along a 30 um edge channel exceed its tracks.
     - serious
     - No bus runs behind a macro row; the gaps beside the buffers are
       60 um wide, with the space between the halos kept free of cells.
     - runs 006 and 007, first global route: in the full height of the
       gaps, 0 overflow between ``u_buffer[0]`` and ``u_buffer[1]``, 58 to
       60 between ``u_buffer[1]`` and ``u_buffer[2]``, and 170 to 242 in the
       gap beside the tables, against about 29,000 in all, which lie over
       and between the tables (open, see the run records); run 009: 27,540
       and 29,469 in all, in the same places; run 015 (tables at the east
       core edge): none in revision A, and in revision B ten routing cells
       at the two mouths of the gap between ``u_buffer[1]`` and
       ``u_buffer[2]``, where its wires turn into the die margins (open)
   * - R11
     - 120 AXI pins above one 40 um gap.
     - serious
     - AXI pins enter the north edge east of the north macro row.
     - pins: floorplan chapter, section 3; runs 006 and 007, first global
       route: 0 to 2 overflow within 100 um of the north edge under the
       AXI pins
   * - R12
     - SRAM data after the falling edge leaves about 4 ns, not 5.
     - minor
     - Logic between a macro output and its first register is budgeted at
       4 ns.
     - runs 002 and 003 (paths from macro outputs); run 005: the AXI read of
       the coefficient table is revision B's worst path after the tree
       (-0.58 ns), still open
   * - R13
     - The z-channel estimate is low.
     - minor
     - The planned size is corrected in the specification, section 2, with
       its per-unit derivation from the synthesis of run 013.
     - specification 2 and 2.1, synthesis of run 013
   * - R14
     - The walk formula disagreed with the latency table.
     - minor
     - The walk is defined by its slot, with the latency table as the
       budget.
     - interface 6.1 and specification 3.1

2 Second plan review
====================

A second reading of the plan and the requirements found the cases below,
without running anything. Each was checked against the specification as it
then stood.

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 30 26

   * - row
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - Three channels holding references release together and produce three
       candidates in one cycle, for table ports that serve one.
     - serious
     - At most one channel walks per cycle: among the ready channels the one
       with the lowest reference index is granted (interface 5.4).
     - bench ``test=walk`` (three held references released together)
   * - S2
     - A short event closing ten cycles after a full one is called an
       overrun although its result could be sent on time.
     - serious
     - Read slots end at a fixed 65 cycles after the close and start when
       the previous slot ends, and an event is an overrun only when its
       tracklets do not fit (interface 5.3). A steady stream of short
       events closer than 22 cycles still exceeds the four buffer slots and
       is dropped, because serving it needs storage for about six waiting
       results.
     - bench ``test=links``
   * - S3
     - Projection along the deflection breaks the position order of the
       queues.
     - serious
     - Projection scales the position alone, and deflection is compared
       after the loop (interface 3.2, 5.7).
     - bench ``test=walk`` (steep tracklet among straight ones)
   * - S4
     - Setting run with links two events apart pairs different events for
       good.
     - serious
     - Links count events while stopped, and a run change applies from one
       event number on every link (interface 5.6).
     - bench ``test=control`` (run set with links two events apart)
   * - S5
     - A track whose reference row ends one channel's mask and whose hits
       lie in the next row is never found.
     - serious
     - Each channel has reference rows and wider hit rows (interface 5.5).
     - bench ``test=walk`` (boundary-crossing track)

3 Specification review
======================

The specification was reviewed by a reviewer who had no part in it and read
only the requirements and the specification. Each fault was worked out cycle
by cycle and checked with a small model of the walk.

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 30 26

   * - row
     - failing case
     - severity
     - fix
     - covered by
   * - V1
     - Layer queues of PREFETCH_DEPTH entries cannot hold the tracklets of
       the walk's three-cycle lag, so straight tracks lose hits, and lost
       lag is never recovered.
     - serious
     - Layer queues store PREFETCH_DEPTH + 3 entries and compare the first
       PREFETCH_DEPTH (interface 5.4).
     - bench ``test=workload`` and ``test=walk``
   * - V2
     - A layer whose tracklets all go to other channels holds a channel for
       the whole event.
     - serious
     - A layer whose stream has passed above the window no longer holds
       (interface 5.4).
     - bench ``test=walk``
   * - V3
     - A channel without a reference of its own fills its queues with stale
       hits and discards the hits of its later references.
     - serious
     - Without a current reference the lower bound follows the reference
       stream (interface 5.4).
     - bench ``test=walk``
   * - V4
     - The slave raises ready while the core is still in reset after a
       short rst_n pulse.
     - serious
     - The core leaves reset first and the slave follows (interface 6.2).
     - bench ``test=core_reset``
   * - V5
     - With a response presented when aresetn falls, bvalid and rvalid stay
       high for two aclk edges into the AXI reset, where AXI4 (section
       A3.1.2) requires them low while aresetn is low.
     - minor
     - bvalid and rvalid are cleared asynchronously while aresetn is low and
       released through the synchronizer. The handshake registers stay
       synchronous (interface 6.2, specification 6.3).
     - bench ``test=axi_reset``: bvalid and rvalid at 0 at every point
       while aresetn is low, with a response presented when aresetn falls;
       sign-off's ``crossings`` lists the clear with scheme ``other`` and
       its reason, which the command takes without verifying (run record
       026, section 7)
   * - V6
     - The latency table added up to 89 cycles.
     - minor
     - Table corrected (specification 3.1).
     - specification 3.1
   * - V7
     - Two readings each of: flush against append in a slot's last cycle,
       the edge at which a slot is free, the reset of the acknowledge
       register, acceptance after 128 events, the cycle of an AXI access,
       an unrouted reference, and the hit-loss count.
     - minor
     - Each stated exactly, or stated as free (interface 4.1, 5.2, 5.4, 5.6,
       6.2).
     - bench ``test=registers``, ``test=control``,
       ``test=links``, ``test=core_reset``

4 Mutant survivors
==================

``signoff run signoff/tmu_a.toml --only lock,design,bench,coverage,mutants``
on the RTL of commit 2a11d86 caught 29 of the 30 mutants drawn over all
modules (bar 26) and 17 of the 20 drawn in control logic (bar 14). Each
survivor was read against the RTL; none was proved equivalent by the tool
within its time limit, so the reasons below are the project's own reading,
not a proof, except where a row names a proof target. On the RTL of commit c2e9dea, whose compare loop was written
differently, the draw held survivor 4 in place of 29; its reading is kept
below. On the RTL of commit ed4da71 with the bench of commit 4c7f69b the
check catches 30 of 30 and 19 of 20. The one survivor is the sorter's
group-ready term, numbered 97 in that draw and 98 below.

.. list-table::
   :header-rows: 1
   :widths: 8 40 52

   * - mutant
     - change
     - reading
   * - 29
     - bit 4 of ``~index`` stuck at 1 in the sorter's rank key
       (``tmu_sorter``)
     - The mutant acts on the key of the fourth entry of a full group,
       where it is compared with the open list. An index with bit 4 set
       then ranks as if it were 16 lower, so the entry passes a list entry
       of equal pid sum whose index lies less than 16 below its own, and
       the merge selects two entries for one place. A pair at references 3
       and 19 cannot show it, because the changed key of 19 equals the key
       of 3 and the tie goes to the list. Caught by bench ``test=sorter``,
       whose events send eight references of equal pid sum after whole
       groups of weaker ones. The test passes on the RTL and was seen to
       fail on a copy of the RTL with the mutant applied, where record 3
       of its first event differs from the reference model.
   * - 4 (c2e9dea)
     - ``window_tag != walk_tag`` stuck at 0 in a z-channel's above term
       (``tmu_zchannel``)
     - The above term releases a hold only while ``layer_current`` is set,
       which needs the layer's stream in the walk's own event
       (``stream_tag == walk_tag``). The stream runs in event order and the
       slot-end flush removes every entry of the walked event, so an entry
       of another tag is never in the compared banks while the hold is
       live. Redundant logic; no input reaches it.
   * - 93
     - ``acknowledge`` stuck at 0 in the AXI slave's wait state, in the logic
       of ``s_axi_rdata`` only (``tmu_axi_slave``)
     - Caught since commit 4c7f69b (number 94 in the draw of commit
       ed4da71). Only the read-data register differs: a read that a core
       reset cuts short with SLVERR keeps the last read's data instead of
       0. Interface 4.1 states that such a read returns 0 and that the
       response fields hold between responses, and bench
       ``test=core_reset`` checks both on the pins.
   * - 98
     - ``next_valid[RECORDS-1] || end_valid`` stuck at 1 in the sorter's
       group-ready term (``tmu_sorter``)
     - The mutant sets ``group_ready`` in every cycle out of reset, so each
       track is merged into the open list alone in the cycle after it
       arrives. ``list_done`` still follows ``end_valid`` by two edges, and
       the trigger reads the list only in that cycle. Reference indices are
       unique in an event, because each link 2 entry goes to one channel at
       most and is walked once, so all keys differ and merging track by
       track keeps the same four records in the same order as merging
       groups of four. The next event's walk slot begins in cycle n + 73
       at the earliest, after the last cycle n + 72 of the slot that ends,
       so no group holds tracks of two events. The track and jet counts
       saturate alike in either grouping. Bench ``test=sorter`` walks a
       slot's fourth track in the slot's last cycle and passes both on the
       RTL and on a copy of the RTL with the mutant applied.
       ``make prove-sorter`` proves the reading by k-induction (SymbiYosys,
       smtbmc with Yices) on a miter of the sorter and a copy with the
       mutant, generated from the RTL at build time. Only ``list_done`` is
       compared in every cycle, because the mutant's list registers load in
       every cycle. The count, event and loss outputs and ``list_valid``
       are compared where ``list_done`` is set, and each record only where
       its valid bit is also set, as the trigger reads them. The
       assumptions are a reset in the first cycle, ``scan_en`` low, and no
       reference index repeated before an event's end marker. No gap
       between events is assumed. The proof passes in about 14 minutes on
       one thread, with the induction closing over three clock phases on
       invariants that are proven with it, and covers reach a list of four
       records from two groups, tracks in consecutive cycles and a track in
       the cycle after an end marker. ``make prove-sorter-case`` adds the
       rank key fault of mutant 29 to the copy, and the proof then fails at
       its fourth cycle, where the best four held by the two sorters differ.
       Both targets run in ``make signoff`` and in CI.
   * - 111
     - ``append_valid`` stuck at 1 in a layer queue's slot write
       (``tmu_prefix_queue``)
     - The slot at the tail is written in every cycle instead of on an
       append. The tail slot holds no entry until the next append, which
       overwrites it, and it lies outside the compared banks, so nothing
       reads the extra writes. A power-saving enable whose extra writes no
       output sees.

5 RTL review
============

The RTL of the z-channels and the specification were reviewed against each
other by a reviewer who had no part in either. The findings are listed
below.

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 30 26

   * - row
     - failing case
     - severity
     - fix
     - covered by
   * - Q1
     - The queue slots sit two clock gates deep (slot gate below the
       channel's queue gate), while their inputs come straight from ungated
       registers (crossbar stream, event control tag and index). At the fast
       corner the two gates and their sub-trees delay the slot clocks, which
       gives hold paths into 4,704 slot flops and into the slot gates'
       enable latches, in func and shift modes.
     - medium
     - Slot gates clocked from ``clk``, one level deep like the queue gates
       (specification 6.4). Each slot write condition implies the queue
       enable, so the slots are written in the same cycles.
     - bench, all twelve runs; hold at the fast corner not yet measured on
       a routed database with this RTL
   * - Q2
     - The specification called every internal signal registered at its
       source except ``settings_read``, but the window signals of the
       z-channels pass the chain of channels in one cycle.
     - minor
     - Window signals named in the exception (specification 8).
     - specification 8
   * - Q3
     - The specification had each channel capture its window every cycle,
       while the capture registers run on the gated queue clock.
     - minor
     - The window is captured in every cycle in which the queue clock runs,
       every walk cycle among them (specification 4).
     - specification 4
   * - Q4
     - No bench run had walk slots ending in consecutive cycles, the case
       that puts the candidate and the slot end of two slots on adjacent
       edges after the head selection stage moved both to w + 4.
     - minor
     - A directed case in the walk run: a full event, then two events of at
       most one tracklet per layer closing on the next two edges, in 16
       rounds. The run prints the adjacent slot ends and last-cycle walks it
       produced and fails if there are none.
     - bench ``test=walk`` (32 adjacent slot ends, 40 last-cycle walks);
       seen failing on a copy with the small events spaced apart

6 Settings bus review
=====================

The settings bus (specification, section 8.2) was reviewed after its RTL
had landed by a reviewer who had no part in it. The fault found is listed
below.

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 30 26

   * - row
     - failing case
     - severity
     - fix
     - covered by
   * - B1
     - With reset masks and ``TRACK`` at 4, an event with one tracklet at
       zrow 8 on every layer meets a write of 0xFFFFFFFF to ``ZMASK[0]``
       taken in cycle n + 3. The new reference rows reach the crossbar one
       cycle before the new hit rows, so the reference goes to channel 0
       and its hits only to channel 1, and the event has no track where
       either value gives one 6-layer track.
     - minor
     - The crossbar writes both halves of a ``ZMASK`` register at edge
       t + 3 (specification 8.2). Settings are meant to be written while
       idle (interface 4.3).
     - none in the bench, which writes no setting while an event is in
       flight
   * - B2
     - The interface did not say which value of a setting an event in
       flight uses. The fields are read at different pipeline stages, so a
       ``WINDOW`` write during a walk can give a reference the old position
       width with the new deflection width (6 layers where either value
       gives 5). Present before the settings bus as well.
     - minor
     - The setting registers are meant to be written while ``STATUS.idle``
       is 1, and an event in flight may use old and new fields together
       (interface 4.3). The edge at which each field takes effect is given
       in specification 8.2.
     - bench ``test=registers`` writes every setting while idle
   * - B3
     - A setting read runs from the bus registers through the addressed
       unit and back to the register file's response register in one core
       cycle, across the band and back, with no budget in the
       specification. Estimated at 7.6 to 13.4 ns for 5 to 7 mm of wire,
       depending on the buffers.
     - minor
     - The AXI pins and the register file sit over the middle of the band
       (floorplan 3), which shortens the round trip to about 5 mm. The path
       is timed by sign-off's ``slack`` check like every other.
     - sign-off ``slack`` of the next whole run (not yet run)

7 Floorplan review
==================

The arrangement with the tables at the east core edge (run 012) and the
floorplans of run 013 were reviewed by a reviewer who had no part in them.
The findings are listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 30 26

   * - row
     - failing case
     - severity
     - fix
     - covered by
   * - M1
     - The die margin was searched within twelve rows above the least. On
       the netlist of run 013's first floorplan the search took 27 rows,
       which put revision A's die at 3,128.46 x 1,381.76 um =
       4,322,781 um2, over its limit of 4,254,000 um2.
     - high
     - The margin is searched within six rows above the least, and the
       north row stays against revision B's north edge (commit 808d445,
       floorplan 1.2).
     - run 013's floorplans: die 3,128.92 x 1,354.56 um = 4,238,310 um2 in
       A and 3,128.92 x 1,305.60 um = 4,085,118 um2 in B; item
       ``die_area`` of the floorplan check, seen failing on a die raised by
       a quarter of its height (``make check-cases``)
   * - M2
     - The power feed points of the sign-off configurations were those of
       the arrangement before run 012. The met4 feeds listed under the
       tables no longer lay on a strap, and the met4 straps of the middle,
       which run from die edge to die edge, were missing.
     - medium
     - Feed points written again from run 013's floorplans by
       ``make power-sources`` (commit de150f5, floorplan 4).
     - sign-off's ``ir`` check of the next whole run (not yet run)
   * - M3
     - The pin table for the chip owner still gives the pins of the
       arrangement before run 012.
     - medium
     - Regenerated by ``make pins-doc`` from the final databases of the
       next whole run.
     - none until then (open)
   * - M4
     - Below about 581,200 um2 of cells the band between the table rows
       holds fewer met3 tracks than the 277 east pins, and ``place_pin``
       puts the rest on tracks outside the band without an error.
     - low
     - Item ``east_pins`` of the floorplan check: every east pin within the
       band between the table rows, and no two closer than the met3 pitch
       of 0.68 um (floorplan 3).
     - ``make check-floorplan`` in CI, passing on run 013's global
       placement in both revisions; seen failing on a copy with one pin in
       front of ``u_pid_weights[0]`` and one a third of a track from its
       neighbour (``make check-cases``)
   * - M5
     - The floorplan chapter gave wrong pin sides for the SRAMs. On the
       32x256 macro ``addr1[0]`` lies on the north edge and ``addr1[3:1]``
       on the east edge, and on the 8x1024 macro ``addr1[2:0]`` lies on the
       north edge and ``addr1[9:3]`` on the east edge.
     - low
     - Pin sides corrected from the macros' abstracts (floorplan 2.1).
     - floorplan 2.1

8 Walk of full and sparse events
================================

A full event and then three sparse events were worked cycle by cycle through
the walk as the RTL and the reference model built it, after both revisions
had been laid out. The findings changed the walk rule and are listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 30 26

   * - row
     - failing case
     - severity
     - fix
     - covered by
   * - W1
     - A full event lost references although every reference had its
       hits, because the hold rule let cycles of the walk slot pass without
       a walk and nothing made them up. With the same 64 tracklets on every
       layer, at positions 0, 1, 2 and 3 and then 60 (i - 3) for tracklet
       i, and position half-widths of 10, channel 0 held reference 0 in the
       slot's first cycle while entry 3 was still on every stream. With one
       reference arriving and at most one walked per cycle, reference 63
       was still queued when the slot ended and was flushed as lost. In
       back-to-back full events, held references also filled the reference
       queue and were discarded.
     - serious
     - The walk slot keeps a spare count, its cycles left minus the
       references still to walk. When it is 0 and no channel is ready, the
       current reference with the lowest index walks, and a full reference
       queue walks its head when a reference arrives for it. No reference
       of a walked event is lost (interface 5.4, specification 4).
     - bench ``test=walk`` (that full event: 64 tracks, no reference lost),
       ``test=random`` (the full-queue walk occurs in seeds 1 and 2) and
       ``test=workload``
   * - W2
     - The first fix of W1 made a reference due in the cycle of its slot
       that equals its index and walked it then whatever its layers
       showed. A lone reference at 1000 was walked in the slot's first
       cycle, when its queues held the entries at 870, 880 and 890 only,
       and the event with the hit at 1000 on every other layer (position
       half-widths 5, TRACK 6) gave no track instead of a six-layer one.
       Three references with eight low tracklets ahead of their hits on
       layer 5 gave no tracks instead of three, and a reference with four
       layer-1 tracklets (TRACK 1) lost its hit at 1000.
     - serious
     - The spare count of W1 replaced the due rule, so a reference is
       walked before every tracklet that can still be its candidate hit
       has arrived only where waiting would leave a reference unwalked or
       discarded. A layer whose compared entries are all in window
       releases its own hold and never another layer's, so a reference
       waits for a later layer's hit even when an earlier layer's queue is
       full of in-window entries. The three events give their full
       tracks. In full events the slot has no spare cycle, so
       the workload's share of tracks gathered whole stays at 40% (81%
       before W1, when 10.7% of the workload's references were lost;
       specification 3.3). This share is open.
     - bench ``test=walk`` (the three events, each seen failing on the
       RTL of the due rule; a reference at 1000 with PREFETCH_DEPTH to
       PREFETCH_DEPTH + 2 in-window tracklets on layer 0 and its layer-5
       hit behind eight low tracklets, and three references in rows 5, 7
       and 11 behind eight low layer-5 tracklets, both seen failing on the
       RTL where an all-in-window layer made the channel ready, the first
       at depths 3, 4 and 6, the second at depth 3) and ``test=workload``
