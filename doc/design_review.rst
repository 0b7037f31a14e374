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
     - Clock trunks stay on M5 and M6; the ECO repairs slew, setup and hold in three rounds against an extraction with a wire on every reserved track, coupling doubled at SS and dropped at FF; the Liberty views and hand-off SPEFs come from the same parasitics, and the GDS keeps the tracks empty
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
   * - P5
     - medium
     - In a build of commit 57d0882 the route stage gave the output net of a clock gate copy (``_17063__copy5``) 0.16 um of M7 beside the gate's pin, on a free track 32 nm from a reserved one. The router lets the way into a pin leave a net's layers and counted the net within them, and the ECO looked for trunk wire below M5 only, so the clock layer report on the final layout was the first to fail.
     - The trunk rule asks for 96 nm of spacing on M7, which no place between two reserved tracks leaves (specification 7). The route and ECO stages route again every trunk with wire above M6 or below M5 away from a pin, and the ECO stops the flow if one remains
     - ``make check-clock-layers``; ``make trunk-guard-m7-fails``; the route stage run again on the 57d0882 tree (*Redwing-AME dispatch engine: clock trunk on M7*, section 3)

4. Findings on the macro clock gates
====================================

The change that put every macro's clock behind a clock gate enabled by its
``ce_in`` (specification 5.1) was reviewed from the requirements, the
specification and the RTL diff alone. The findings that name a case are listed
below, with the action taken or the reason why none was. Where a finding is not
acted on, the row says so.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 27

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - G1
     - low
     - The gate's functional effect. Removing the edges without ``ce_in`` removes no access, because every write lies inside its enable and those edges only drove ``rd_out`` to X. Reads used in the next cycle, back-to-back accesses and a read followed by any access all hold, and the latch-based gate cannot glitch. The minimum pulse width at the macro clock pins through the gate was left as a condition.
     - None needed for the function. The pulse width is not acted on. The project has no pulse-width check of its own, and whether the sign-off command reports pulse width through the gate was not looked at.
     - ``make bench`` and ``make bench-four-state``, every run passes with the gates in place. Sign-off's slack check judges the gates' enables (setup and hold at each ``u_cell/ENA``, run 11: +84.1 ps at SS and +143.6 ps at FF at worst) and pulse width at every clock pin whose Liberty view has a width arc, which 129,128 register pins have. Neither the fake RAM views nor the clock gate cell carry a minimum pulse width, so the pulse at the macro clock pins is judged by no check, and that part of the finding is not covered.
   * - G2
     - high
     - A consumer that takes a macro word a cycle late reads a stale word, because the gated macro keeps ``rd_out`` between accesses. The model's X on ``rd_out`` was the only thing that showed such a consumer, and the gate removed it, so a mutant that delays a consumer's load survived whenever no other access came between.
     - Simulation-only assertions in the RTL at every consumer (``ame_rx``, ``ame_scoreboard`` for ``skid_live`` and ``sb_live``, ``ame_host_read``, ``ame_reply_gen``) that the macro was read in the previous cycle, and in ``ame_arg_store`` that every granted put or host read reaches its banks as a read. Synthesis gives the same netlist with and without them. The testbench is locked, so the checker bound by the testbench that the review proposed was not added. The wrapper comment that describes the change as new is unchanged.
     - ``make stale-read-fails``: seven copies of the RTL, each consumer flag delayed by one register or a grant that ignores a write, and each case's assertion fires (four-state, first in ``test=workload``, ``test=random`` or ``test=reply``). The descriptor case also fails every run of the two-state bench. The real RTL passes ``make bench``, ``make bench-four-state`` and ``make reset-x``.
   * - G3
     - medium
     - A write in the first cycle after a core reset. Only a descriptor commit can occur there, because the register port's request is held through a core reset. The review asked for a commit pending across a core reset, read back afterwards.
     - None in the design, which holds. No macro can be written in the first cycle. The core reset clears the register file's access sequence, so a commit whose request reached the core in reset copies its fields in the first cycle and writes the table in the second, the earliest cycle that the design allows. The run that the review asked for was added, with the write asserted in that cycle.
     - ``test=reset_commit`` (extra bench and ``make bench``): four commits held across core resets of 20 to 150 cycles in mid-traffic, with the handler's header, a host read and a cache response offered in the first cycle after each reset, and messages to the handler after each ``reg_ack``, which the reference model checks. A checker bound to the table fails the run unless the write lands in the second cycle, and its covers require the 4 writes there and 4 lookups of the header in the third (``reset_commit_write``, ``reset_commit_read``). On a copy of the RTL that clears the request synchronizer with the core reset, the run fails with ``BENCH FAIL table write after the core reset: handler 233 written in cycle 4, handler 233 expected in cycle 2`` (``make first-cycle-negative``). The design's own bench cannot bind, so sign-off's own bench does not hold this run. The first cycle after each reset at every port is proved by ``test=core_reset``, ``test=test_mode`` and ``test=reset_commit`` for the core and by ``test=reg_first_cycle`` for the register port (specification 10.2), and ``make first-cycle-negative`` fails ``test=core_reset``, ``test=reset_commit`` and ``test=reg_first_cycle`` on bench copies that offer the access a cycle late (``test=test_mode`` shares the check of ``test=core_reset``).
   * - G4
     - medium
     - An unknown ``ce_in`` after reset puts an X on a gated clock net. The banks' enables are qualified by their valids, but the reply queue's needs ``push_valid`` known and the table's needs ``lookup_valid`` and ``commit_valid`` known.
     - The four-state reset run now requires the ten enables (the enable of each wrapper's ``u_macro_gate``) and the ten gated clocks known once both resets have acted.
     - ``make reset-x`` samples each enable at every rising edge and each gated clock in every high phase, and passes with 272 samples. ``make reset-x-negative`` fails on a copy of the RTL whose reply queue count is left out of reset, first at 28.8 ns while the core is still in reset (``unknown at 28812: chip enable of the reply queue x``), with ``RESET-X FAIL: 272 unknown macro enable or gated clock samples``. That copy fails the control-output check too, but only after the reset has ended.
   * - G5
     - medium
     - In scan shift every gate passes every edge. The boundary between shift and capture cannot glitch, provided ``scan_en`` settles a setup time before the capture edge at each gate's test-enable pin, and the macro input hold in shift mode moves with the gate's delay.
     - Not acted on in this change. The setup and hold of ``scan_en`` at the ten test-enable pins are left to the shift-mode timing of the next layout.
     - ``make scan-enable-timing`` (scripts/scan_enable_timing.tcl, part of ``make backend-checks``) times ``scan_en`` on the final layout with the hand-off parasitics, in one OpenROAD session at SS and one at FF. The shift mode's constraints are read with the enable freed and given the tester's budget (input delay 2.0 ns, minimum 0) on both clocks. Both edges of the enable, falling into capture and rising back into shift, are timed for setup and hold at the ten gates' test-enable pins, at the other 701 clock gates' and at the 16,141 scan flip-flops' scan-enable pins. The check fails on a negative slack, on an untimed pin of any of these groups, or on a driver of the enable's tree without parasitics. Its reports are build/ame/checks/scan_enable/ss.rpt and ff.rpt, with a row for each of the ten pins. On the final layout of run 11 (commit 1bcebb3) it passed, and the worst slacks at the ten test-enable pins were +7,047.6 ps for setup and +266.8 ps for hold at SS, and +7,498.1 ps and +139.7 ps at FF. The scan flip-flops kept +60.1 ps of hold at SS and +27.5 ps at FF. ``make scan-enable-timing-fails`` passes only when the check fails on an input delay of 9.9 ns, naming the negative slack at the gates, and on a false path to the descriptor table gate's pin, naming it untimed. The macro input hold in shift mode is not reported by this check and is left to sign-off's shift-mode timing.
   * - G6
     - medium
     - The enable reaches the gate's clock pin earlier than the registers that launch it, and the ideal-clock slacks in specification 5.1 leave out the skew, the tree after the gate and the derate. The review also doubted that an x1 gate drives a macro clock pin within the 50 ps clock slew limit, and found the bank 1 row out of pattern.
     - The specification states where the tree places the gate and what the enable pays (finding G7). The gate stands halfway to its macro with a BUFx16f at the macro pin (commit 0dea1ca), and the layout sizes the gate to ``ICGx5_ASAP7_75t_R``.
     - Sign-off's slack check in run 11 (commit 1bcebb3): the enable at each gate after the tree has +84.1 to +314.9 ps of setup at SS (bank 7 worst) and at least +143.6 ps of hold at FF, listed per macro in specification 5.1, where bank 1 now falls in line. In sign-off's timing of run 11 the clock slew at the macro clock pins is at most 24.5 ps at SS and 18.5 ps at TT, where its clocks check holds 50 ps, and ``make clock-report`` passes at SS and FF.
   * - G7
     - medium
     - The specification charged the gate's delay both to the enable and to the macro's pins and ``rd_out`` paths, while only one of them pays it for a given tree. A macro pin clocked late would lose hold at its 994 input pins.
     - Specification 5.1 states that the clock tree hangs each gate five buffer levels above the nearest leaf of ungated registers, halfway to its macro's clock pin, with a buffer at the pin (commit 0dea1ca; the first form placed the gate at the pin four levels up), so the macro is clocked ahead of its registers. The enable pays the lead for setup, the macro inputs gain it for hold and ``rd_out`` paths gain it for setup. The unsourced 60 ps gate delay is removed.
     - Sign-off's slack check judges hold at every macro input pin: in run 11 the worst is +7.3 ps at FF (``wd_in[109]`` of the descriptor table) and +58.8 ps at SS. Run 8's hold classes (``make hold-classes``, runs/run08_release.rst, section 3) count 224 hold cells on macro inputs after the tree, against 1,089 in release 1.0. The ``rd_out`` paths keep +538.1 ps of setup at SS.
   * - G8
     - low
     - An enable from another clock domain could make the gate's latch metastable and send a runt pulse to the macro.
     - None needed. ``commit_valid`` is made in ``ame_registers`` on ``clk`` from the synchronized request, and the handler and descriptor words are held stable by the handshake.
     - Read in the RTL. Sign-off's crossings check, which judges the qualified and synchronized structure of the register port's crossing, passed with the gates in place in runs 8 to 11. It judges structure only, and runt pulses are not simulated.
   * - G9
     - low
     - In a zero-delay netlist simulation, a short path from a flop to a macro input could change before the gated edge reaches the macro model.
     - Not acted on. RTL simulation uses the kit's gate model, whose output is a gate primitive and not a nonblocking assignment.
     - Not covered. No netlist simulation with delays was run.
   * - G10
     - low
     - Scripts that find the macros' clock pins or nets, and the clock layer rule, may no longer match once a gate sits between the clock and the macro.
     - Not acted on in this change.
     - The backend checks (``make backend-checks``, part of ``make signoff``) ran on the layouts of runs 8 to 11 and passed, among them ``check-clock-layers`` and ``clock-report``, which lists the ten macro clock pins. ``check-placed-gates``, for the gates and pin buffers, is new in release 1.2 and ran on run 11. ``make ci-flow``, which fails on a constraint that matches nothing, passes in CI. The first build of commit 57d0882 failed the clock layer check on an M7 jog of a gate copy's trunk, whose cause is finding P5.
   * - G11
     - high
     - The requirements judge static drop with each SRAM taken at 3 mW. Sign-off's locked limits add a fixed 0.6 mW to each macro's Liberty power, sized for an ungated clock, so with gated clocks sign-off takes an idle SRAM at less than 3 mW.
     - The specification's limits now add 2.9 mW to each SRAM, so sign-off takes every SRAM at 3 mW or more, 129 uW of leakage plus 2.9 mW when its clock is gated off (specification, section 7). The project's own drop check with each SRAM at 3 mW repeated sign-off's and was removed.
     - Sign-off's drop check in run 11: 1.33% on VDD and 0.94% on VSS against the 3% limit, with every SRAM at 3.03 mW or more (runs/run11_release.rst). The banks' share of enabled cycles at the sustained rate stays an estimate from the workload.
   * - G12
     - low
     - The placement of each gate beside its macro was enforced by nothing visible, and the change edited the RTL after the freeze without an ECO patch.
     - Not acted on in this change. The review could not tell whether the change was asked for as an ECO.
     - ``make check-placed-gates`` (scripts/check_placed_gates.tcl, an own placement check, part of ``make backend-checks``) reads the layout after the clock tree. For each of the ten macros it requires exactly one pin buffer (``macro_clock*``) alone on the clock pin and the macro's own gate alone behind it. The gate must lie within ten rows (2.7 um) of its planned place halfway between its tap and the pin, and the buffer within 4.7 um of the pin (the 2.0 um macro halo and the same allowance). Both must stand on a row, outside every macro and clear of every other cell. A midpoint can fall on a macro, so the planned place is the row spot nearest to it. The log is build/ame/checks/placed_gates.log. On the final layout of run 11 (commit 1bcebb3) every item passed, with the gates 0.04 to 0.84 um from their planned places and the buffers 2.14 to 2.50 um from their pins. ``make check-placed-gates-fails`` moves the descriptor table's gate 30 um and the reply queue's pin buffer 10 um and passes only when the check names both. The check holds the clock-tree stage's plan (halfway, five levels above the leaf, with a pin buffer), which specification 5.1 now states. The RTL change after the freeze still has no ECO patch, and that part of the finding is not covered.

Two further points of the review name no case. The commit of the change is
9aac3d7 ("Gate every SRAM macro's clock by its chip enable"), as the
specification states. The gate's setup time of 62.6 ps is given for the
descriptor table's gate only, and is not acted on.

5. Findings on the atomic fetch (ECO 1)
=======================================

The plan of the change after release 1.2 (specification, section 11) was
reviewed against the requirements and the rest of the plan by two readers
with no part in it, working separately. Neither showed a fault in the
functional change in the cases worked (order on one word, tags, replies,
credits, errors, resets, scan). The findings below are in the ECO method.
Each is fixed in the specification, except E6, which the measured design
contradicts.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 27

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - E1
     - medium
     - Release 1.2's final database has fill or decap in every empty site, so a new cell overlaps one; removing it fails the frozen placement, and upsizing for repair widens a cell and moves its neighbour.
     - Fill and decap are taken out only within 6 um of each new cell's logic and filled again; they are the ``[frozen]`` exception (``FILLER_*``), with the reason. Repair only by threshold swap, same-width size or buffer in a freed site. The cell bound counts refill.
     - ``ame_eco1`` frozen placement item and ``cells_added`` goal; the ECO's log lists every fill cell taken out and put back
   * - E2
     - medium
     - CI builds no routed database, so an early check of ``ame_eco1`` on a layout finds no input and fails every landing.
     - CI runs the ECO level's early check on the patched RTL's synthesized netlist, with its lock, design and bench checks; its layout is judged in ``make signoff``.
     - CI steps ``eco1-function`` and ``eco1-early``
   * - E3
     - medium
     - With a changed tool version the rebuilt ``ame`` differs from release 1.2: generated names move, the script edits the wrong gate or stops, and ``[frozen]`` passes against a block that the chip team does not hold.
     - The ECO checks release 1.2's final DEF and netlist hashes before it changes anything and stops on a mismatch; edit points are found from register names.
     - ``make eco1-start-fails`` (a start DEF with one comment line added: the ECO stops and writes nothing); the release run's base final DEF equal to run 11's
   * - E4
     - low
     - Section 8 of the plan gives clock trunks M5 to M7 and the first text of the change M5 and M6; a clock-layer report set from one would misjudge the other.
     - The ECO touches no clock net, so the trunks stay as release 1.2 routed them (M5 and M6, within the requirement's M5 to M7).
     - ``ame_eco1`` clock tree frozen item; the ECO stops if any of the 2,223 clock nets' wires differ from release 1.2's; ``make trunk-guard`` and ``check-clock-layers`` on the ECO layout
   * - E5
     - low
     - The ECO netlist proved equal to a synthesis of the patch proves nothing about the patched RTL, if synthesis reads the changed decode differently from simulation.
     - Sign-off's ``equiv`` compares with the resynthesized patch and its ``rtl`` check with the patched RTL itself, both on level ``ame_eco1``.
     - ``ame_eco1`` equiv and rtl checks
   * - E6
     - medium (claimed)
     - The candidate pair is registered, so an entry released at its response is allocated again two cycles later, and 32 entries give 65/32 = 2.03 cycles.
     - Not acted on: the design counts the entry released at the last edge as a candidate (R1), and the signed-off bench measures 2.000 cycles at latency 62 with 32 entries (run 11). The fetch's rate is measured the same way.
     - ``bench_fetch_cycles_per_op`` goal on ``ame_eco1``; ``bench_atomic_cycles_per_op`` on both levels

6. Findings on the 1 GHz grade
==============================

The plan of release 2.0, which signs off one layout at 850 MHz and at 1 GHz,
was reviewed against the requirements and the rest of the plan. The findings
F1 to F4 below are fixed in the specification, the flow and the sign-off
configuration. F5 and F6 were found in the testbench by release 2.0's
release run and by the mutant check of release 2.1, and are fixed in the
testbench alone.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 27

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - F1
     - high
     - The plan's list of 1 GHz classes left out the worst, the argument-bank gate enables. Register-to-gate paths lose the whole 176 ps between the grades, so bank 7's enable, at +84.1 ps at 850 MHz in run 11, comes to about -92 ps at 1 GHz, and banks 6, 5 and 4 to about -74, -48 and -23 ps. By the review's estimate about 96 ps of it is the clock lead that covers the macros' input hold, and bank 7 stands about 170 um from the control logic, so threshold swaps alone cannot close it.
     - The class is listed with its figures, and its fix was planned before the first 1 GHz placement. Release 1.3's layout was timed at 1 GHz first, and every failing class was listed before any fix. The planned fix, hanging the gates of banks 4 to 7 three buffer levels above the leaf instead of five, never took effect: its rule matched no instance and was taken out. The enables close with the SLVT gate cell for late enables, at most two macro gates on a net (which hangs banks 4 and 5 three levels up) and the timing repair of the enable paths (specification 5.1 and 7; *Run 18: closing the 1 GHz layout*, section 3).
     - Run 16 (release 1.3's layout at 1 GHz, 459 failing endpoints in 40 classes, bank 7's enable at -125.4 ps on OpenROAD's timer with the chip's buses). Run 17 (the first 1 GHz placement). Bank 7's enable at +46.9 ps at 1 GHz on run 19's layout, OpenROAD's timer with the chip's buses. Sign-off slack of both levels in runs 19 and 20: +107.4 ps at 850 MHz and +21.4 ps at 1 GHz (SS).
   * - F2
     - medium
     - Release 1.3 can no longer be signed off from its commit. At ed83316 the sign-off command's lock check compares with the new lock and fails at both levels, and ``ame_eco1.limits.toml`` is no longer locked.
     - Release 1.3 is reproduced from ed83316 by its make targets and checked against its manifest hashes and run 15's record. A new sign-off of it needs its own lock. Its views stay in release/1.3/ beside release/1.2/.
     - The README (*Redwing-AME active-message dispatch engine*, section 1) and the integration notes (*Redwing-AME dispatch engine: integration notes*, section 1); release/1.3/ with its manifest
   * - F3
     - medium
     - The two levels cannot share one design file. Sign-off runs the bench at the design file's first clock (1.176 ns) and holds the workload's power run to the SDC's period, so at 1 GHz the power and drop checks would fail. The design file also had no ``test=fetch``, so the fetch goal had no figure.
     - Level ``ame_1ghz`` has its own design file (design_1ghz.json), which differs from level ``ame``'s in the core clock alone. Both levels run ``test=fetch`` in the own bench, with the second random seed in the extra bench (specification 10.1).
     - The two design files, which differ in the core clock's period and target alone. Level ``ame_1ghz``'s power (54.4 mW), drop and goal checks passed in runs 19 and 20, and its bench, coverage and mutants in runs 22 and 23 (F5).
   * - F4
     - low
     - The fetch checks' negative runs left with the ECO, whose make file held the only run that showed them failing on bad copies of the RTL.
     - ``make fetch-negative`` in the main bench's make file (tb/tb.mk) builds the bad copies from rtl/ and runs in ``make signoff``.
     - ``make fetch-negative``: ``test=fetch`` passes on the RTL and fails on each of its three bad copies with its own line (specification 10.4)
   * - F5
     - high
     - The stimulus of ``test=errors`` was sized for one core period. ``commit_in_full_stream`` queued 500 messages a stream ahead of two register reads and a commit, whose length is fixed on ``reg_clk``, so at 1.0 ns the stream ran dry before the commit and the run failed (release 2.0's release run, run 20: 'bench: receive stream ended before the commit', cycle 9488). At a faster core the run no longer made the condition that it checks. A search of the testbench found three more places tied to the period: ``test=random`` lost most of its traffic to late handlers at 0.8 ns, and ``test=core_reset`` and ``test=test_mode`` failed at 1.5 ns on their own stimulus.
     - The streams are fed until the commit's acknowledge, and the three places are changed with every check and bound kept (*Run 21: receive streams of test=errors at every core period*, sections 2 and 3). tb/pending is taken out.
     - Run 21: the whole bench passes at 0.8, 1.0, 1.176 and 1.5 ns, with the streams still full at each commit; ``make stream-negative`` fails ``test=errors`` at 1.176 and 1.0 ns on a copy whose register reads stall the stream and on one whose commit takes two receive cycles. Runs 22 and 23 at both levels.
   * - F6
     - medium
     - A mutant that leaves ``host_ntf_valid`` high through a core reset was caught at 1.176 ns and survived at 1.0 ns, because a notification stood held at the reset's first edge only by luck of the traffic.
     - ``test=core_reset`` and ``test=test_mode`` offer a notification under ``host_ntf_hold`` before a core reset and fail with 'bench: no notification held at the core reset' unless one is held at that edge.
     - Run 21: the mutant fails ``test=core_reset`` at 0.8, 1.0, 1.176 and 1.5 ns; the new check fails at 1.0 ns on a copy of the testbench that queues no message. Sign-off's mutant check at both levels in run 23.

7. Findings on the spare cells and revision field
=================================================

The plan of the spare cell groups and the revision field (specification,
section 12) was reviewed before the layout was built. The findings below
are fixed in the specification and the flow, and each row names the check
that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 27

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - SP1
     - high
     - Spare flip-flops with a tied clock stop the placement stage's constraint check, which fails on unclocked register pins. Clocked later by an ECO from the nearest leaf, most of them would take a gated clock, and the clock tree that a metal-only change must keep would change.
     - The spare flip-flops are ordinary sinks on an ungated leaf. Their CLK joins the ``clk`` or ``reg_clk`` port net at the floorplan, and the clock tree builds and balances them (specification 12.4).
     - The placement stage passes with the spares in. The spare check's flip-flop item requires every spare's CLK on an ungated leaf of its clock. The clock and power checks of sign-off at both levels (runs 26 to 29).
   * - SP2
     - high
     - Spare scan cells off the chains fail the chain stitching's count, which compared the chains with the swapped flip-flops, and fail the scan description, the shift simulation and the scan enable timing. A spare taken into use would be untested.
     - The spares are stitched with SE on ``scan_en`` and counted with every scan cell. The stitching count now compares the chains with every SDF cell of the block (specification 12.4).
     - The shift simulation through every chain (``make scan-shift``) and sign-off's ``rebuilt`` check at both levels (runs 26 to 29).
   * - SP3
     - medium
     - On a coarser grid reach failed in the rows above the bank row, and the plan understated the area of a group.
     - Bank-channel points beyond one in a grid row move north of the bank row, the clash rule does not depend on the order of processing, reach is measured to every cell of the nearest complete group, and the area is restated at 2.45 um2 a group (specification 12.2 and 12.3).
     - The spare check's reach item, seen failing on run 24's first layout (28.4 um beside the reply queue, where groups had been pushed off their points) and on a bad copy with the south-east groups moved away.
   * - SP4
     - medium
     - Nothing kept a revision pair together, so the spare tie cell of a bit could land far from the gate that it must reach, and synthesis could fold the constant into the read multiplexer.
     - After global placement each pair is placed in adjacent sites beside its gate and fixed. Synthesis keeps the 16 cells and the 8 nets (specification 12.5).
     - The revision netlist check, and the spare check's revision item, seen failing on a bit connected to the wrong cell. The bench's read of ``ID`` (0x414D_4501). Runs 25 to 29.
   * - SP5
     - medium
     - No spare cell was a hold cell, so a hold miss found after the base layers are fixed had no delay cell to take.
     - ``HB2xp67`` and ``HB4xp67`` in every group (specification 12.1).
     - The spare check's mix item.
   * - SP6
     - medium
     - A 24 um pitch fails reach even in open rows once reach is measured to the farthest cell of a group. A spare exception in the ECO's ``[frozen]`` table would hide a base-layer change.
     - The 11 x 7 grid, 19.49 x 20.21 um (specification 12.2). The ECO keeps ``base_layers`` and ``placement`` frozen with no spare exception.
     - The spare check's reach item. The ECO's own table belongs to the next release and is not covered here.
   * - SP7
     - medium
     - Found in run 24's build of commit edbca7e. The clock tree stage ordered every chain again by clock leaf and kept only its first and last cell in place, so in the final database 39 of the 126 spare flip-flops fed a working flip-flop's scan input, while none did after placement. A spare ahead of a working register left that register undecided in sign-off's equiv check in trial A.
     - The tree stage orders a chain's working cells and then its spare flip-flops, each by leaf (commit da432a7). The spare check's flip-flop item requires the next scan input after a spare to be another spare's or the scan output (commit c421274).
     - The spare check on the final database, which fails on run 24's final database (39 spares) and on a bad copy with a spare moved ahead of a working flip-flop, and passes on run 25's. Sign-off's equiv check at both levels.
   * - SP8
     - medium
     - Found in run 26, the first record run of the spare layout. The plan took the spare flip-flops' clock pins to cost well under a milliwatt, but with 126 more sinks spread over the core the tree builder went a level deeper and split its leaves into clusters of 4 to 7, with 454 more buffers. The clock took 0.86 mW more and the spares' clock pins 0.13 mW, and the workload's power at 850 MHz read 48.027 mW against its goal of at most 48.0.
     - The tree builder fills each leaf up to 24 sinks, the count of a clock gate copy (commit 1751e5a).
     - The power goals of both levels in the record and release runs (runs 28 and 29).

