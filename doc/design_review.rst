==========================================================
Redwing-AME dispatch engine: design review
==========================================================

1. Findings on the plan
=======================

The findings below were made on the plan, against the requirements, before
design work. Each is listed with its failing case, its severity, the fix that
the specification now carries, and the test or run that covers it. Bench runs are named by their plusargs (``test=NAME``); models are
run by ``make model``. A cover named beside a run is a bound cover property
(tb/ame_covers.sv) that the run must hit, at least once or as often as the
row says, or the run fails. The covers are judged in the project's own bench
runs (``make bench``, which CI runs, and ``make bench-four-state``). The
sign-off command's bench may not bind into the design and its mutant runs read
a flattened netlist, so it judges no cover.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 27

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - high
     - A one-hot free pick made from registered valid bits gave two RMWs in consecutive cycles the same entry, so the second overwrote the first's address and a later handler to that word was not held.
     - ``cand`` and ``alt`` (specification 4.2): the decision selects between two registered free entries, and address and valid go to one entry
     - pipeline model, scheme 1 fails and the chosen rules pass; ``test=hazard`` (covers ``back_to_back_allocate``, ``alt_from_release``), ``test=counterexamples`` (``back_to_back_allocate``, at least 4)
   * - R2
     - high
     - At full load the read that reuses a just-released entry and that entry's own write-back met at the port; the read slipped and the rate fell to 2.03 cycles.
     - One-entry write-back buffer that yields to a read of another word; its address is a term of the match
     - ``test=hazard`` (covers ``writeback_match_hold``, ``writeback_yield``), ``test=counterexamples`` (``writeback_match_hold``, at least 12); ``test=workload`` gives the rate (FIGURE ``atomic_cycles_per_op``) but does not reach the match; pipeline model, scheme 3 fails without the compare
   * - R3
     - medium
     - At a true 64-cycle cache latency 32 entries give 2.06 cycles an atomic and 24 give 2.75, so the customer's figures hold only for the occupancy.
     - The round trip is defined as the scoreboard's occupancy, cache latency plus two
     - ``test=workload``, both figures (latency 62 and 64); ``make bench-depth24``
   * - R4
     - high
     - Under a long ``reply_tready`` stall the reply places filled, and a completing atomic had no place for its reply.
     - Reply credits taken at SB, returned when a reply leaves the output register
     - ``test=reply`` (cover ``credit_hold``)
   * - R5
     - medium
     - A single-port queue macro that holds replies spends a write and a read on each new reply, so the stream idles half the time and the backlog only grows.
     - A three-place prefetch. A new reply goes straight to it while fewer than two places are taken, and the macro is read in every cycle that it is not written and a place is left (specification 5)
     - ``test=reply`` (rate under scattered stalls)
   * - R6
     - high
     - A 0.096 um blockage on each reserved M7 track left no usable M7 track, and wide straps broke the wide-wire spacing to the chip's wires.
     - Blockage one wire wide (0.032 um) centred on each reserved track; minimum-width M7 straps; no added clock spacing on M7
     - M7 track check on the GDS and the abstract LEF (``make check-m7``); global-route overflow and M7 usage in the run records
   * - R7
     - high
     - The kit's RAM models OR a write into the old word and drive X without ``ce_in``; a descriptor held on the table's output was replaced by a register read.
     - Replacing-write models for all three macros; every macro output is registered in the cycle after its read
     - ``test=slots`` (table write during a long hold; slot reuse with new data)
   * - R8
     - medium
     - Without a write mask a 32-bit register write destroyed the other 96 bits of a descriptor.
     - The register port stages 128 bits and commits them in one table write
     - ``test=slots`` (descriptor rewrites under traffic)
   * - R9
     - high
     - A core reset alone split a message, and the second argument beat was taken as a header.
     - ``rst_n`` is shared with the core-domain neighbours; outgoing valids and readies are forced low in reset
     - ``test=core_reset``
   * - R10
     - medium
     - A repeated host release freed a slot that held a new host message.
     - Host-owned vector; a read or release of a slot the host does not own is flagged and counted
     - ``test=errors``; message model, scheme 2 fails without the vector
   * - R11
     - high
     - A release freed a slot while the releasing read still waited for its banks, and the read returned the next message's arguments.
     - The slot is freed when the releasing read has left the banks
     - ``test=slots``; message model, scheme 1 fails with the early free
   * - R12
     - high
     - Rows in the 14 um bank channels are too short for the tap inserter, so channel cells broke the tap distance.
     - Channel taps placed by script; the floorplan check measures tap distance there
     - ``signoff run --early`` tap rule; ``make check-floorplan``
   * - R13
     - medium
     - Adding 3 mW to each SRAM on top of its Liberty power counted it twice.
     - 0.6 mW added, giving 3 mW in all
     - ``signoff run`` power and ir

2. Findings of the second review
================================

A second reading of the plan gave the cases below. Each was turned into a
directed test on the design as it stands.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 27

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - S1
     - high
     - A fetch-add released its entry at the end of its response's cycle, but its write-back entered the buffer only a cycle later; a second fetch-add to the word passed in between and read the old value.
     - The entry released at the last edge stays in the match for one more cycle (specification 4.3)
     - ``test=hazard`` (cover ``released_last_match``), ``test=counterexamples`` (at least 8); pipeline model, scheme 2 fails without the term
   * - S2
     - high
     - Two RMWs in consecutive cycles after a hold took candidates from stale state, so one address went into the other's entry, or both got the same tag.
     - ``alt`` excludes ``cand``; the address is written only into ``cand``, a free entry
     - ``test=hazard`` (covers ``held_after_allocate``, ``back_to_back_after_hold``), ``test=counterexamples`` (``held_after_allocate``, at least 2); pipeline model, scheme 4 fails
   * - S3
     - medium
     - The block's extraction sees the reserved M7 tracks empty, so the chip's bus wires 32 nm from every block M7 wire are missing from setup, hold, slew and the hand-off views.
     - Clock trunks stay on M5 and M6; the ECO repairs slew, setup and hold in two rounds against an extraction with a wire on every reserved track, coupling doubled at SS and dropped at FF; the Liberty views and hand-off SPEFs come from the same parasitics, and the GDS keeps the tracks empty
     - ``make coupled-timing`` (own check with wires on every reserved track, grounded and switching), ``make check-clock-layers`` (no trunk wire above M6)
   * - S4
     - high
     - A host or put handler was dispatched before its last argument beat, so a pause on the receive stream let the host read stale arguments.
     - A put or host handler leaves DS only when its last beat is being written, an atomic once its operands are captured
     - ``test=slots`` (receive gaps between argument beats, cover ``late_beat_ds_hold``)
   * - S5
     - high
     - Replies stored in the queue macro waited without limit behind new replies that went straight to the prefetch.
     - A new reply passes a non-empty macro only in a cycle that also reads the oldest stored reply, so a stored reply has at most about twice the 67 credits in replies ahead of it (specification 5)
     - ``test=reply`` (every reply within 134 cycles of ``reply_tready`` in its backed-up phase, oldest reported; cover ``stored_reply_age``, a stored reply 66 or more cycles old)

3. Findings during the work
===========================

The project's own models and runs found the cases below.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 27

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - P1
     - medium
     - The interface said that an atomic holds its tag until its write-back leaves, which forbids the reuse that the 2-cycle rate needs.
     - The interface (4.2) now states that a tag can be reused while the previous write-back waits; the cache ignores write tags
     - ``test=workload``, ``test=random``
   * - P2
     - medium
     - With double spacing on M5 and M6 for clock trunks, the trees of the scoreboard's 32 entry clock gates, which start from one spot, found too few M6 tracks, and 29 trunk nets were routed partly on M4.
     - Trunks take double spacing on M5 only (specification 7); the ECO stage reroutes any trunk net with wire below M5 and stops the flow if one remains
     - ``make check-clock-layers`` on every routed layout
   * - P3
     - medium
     - The flow's timer gives nets held by ``test_mode``'s case analysis no transition, so three such nets left repair at 138 ps while sign-off timed them.
     - The ECO stage repairs those nets with the port freed, and keeps 5% of each slew limit in hand
     - ``signoff run`` electrical
   * - P4
     - high
     - A register-port reset while a ``DESC_COMMIT`` waited for a receive cycle left the core executing it. The next access was blocked until the commit's grant and then took the commit's acknowledge, so an ``ID`` read returned 0, a ``DESC_DATA0`` write was acknowledged and dropped, and the restaged commit wrote old and new words together.
     - The core finishes an access only while its synchronized request stands, and abandons one whose request falls first. The register side keeps its request low for three ``reg_clk`` cycles after its reset (interface, section 6)
     - ``test=reg_reset`` (a commit cut while held notifications back up the receive side, read first and writes first; cover ``reg_reset_in_access``)
