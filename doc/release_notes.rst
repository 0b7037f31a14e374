==========================================================
Redwing-AME dispatch engine: release notes
==========================================================

1. Release 2.3.1
================

Release 2.3.1 of ``ame`` adds one directed test to the testbench and the
own check that shows it failing. Its RTL, constraints, layout and views are
release 2.3's: the release run below built the same final DEF, and ``make
check-manifest`` found every view of release 2.3's manifest equal to the
rebuilt one. ``ID`` still reads 0x414D_4501, and for the chip nothing
changes.

No run of release 2.3's bench held more than a few argument slots at once,
so the free-slot search was never used past its lowest group of sixteen
slots. A one-line fault that inverts the search's group test passed every
run. ``test=slots`` now ends with the host holding all 256 slots:
``rx_tready`` must stay low for a 257th header, 21 single releases that
visit every group at its first, middle or last slot must each be followed by
a notification that names the one slot left free, two releases in different
groups must be named as a set, and every slot is then read back and
released (*Redwing-AME dispatch engine: specification*, section 10.1;
interface, sections 3.3, 4.1 and 4.5). ``make mutant-negative`` plants the
fault in a copy of the RTL and requires ``test=slots`` to fail on
``notification names slot 0, which the host still owns``; it runs in
``make signoff``.

Release 2.3.1 is commit 788f945. Its release run, run 36, ``make signoff
SIGNOFF_FLAGS=--release`` from an empty build folder in a clean clone of
that commit, built the final DEF whose SHA-256 begins 59451ffbe548f340,
release 2.3's, and gave SIGNOFF PASS at level ``ame`` and at level
``ame_1ghz`` under the release bars, with 30 checks passed at each (record
20 of 20 against run 34) and nothing pending. At both levels the own bench
caught 30 of 30 drawn mutants and 20 of 20 in control logic, and covered
591 of 591 lines and 242 of 242 branches. Every own check passed, ``make
mutant-negative``, ``make port-negative`` and ``make bench-depths`` among
them. CI (``.ci/run`` in a clean clone of commit 788f945, with an empty HOME)
passed every step in 1,138 s. The sign-off lines are in runs/signoff/run36_summary.txt.
The figures of release 2.3 (section 4) stand, since run 36 built the same
layout.

2. Closed and open in release 2.3.1
===================================

Closed: the free-slot search's group test, which no run could fail.

Open, as in release 2.3 (section 6). New in release 2.3.1:

* Interface section 4.1 gives no time within which a released slot serves
  a header that waits for one; the test allows 200 cycles.
* "rx_tready stays low while none is left" (interface, section 4.1) does
  not say that the argument beats of the message that took the last slot
  are still taken. They are: all 256 messages of the fill are notified. The
  test offers its 257th header only after every earlier beat was taken.
* The quiet check at the end of a run does not require the host to own no
  slot; the new test checks that itself after its read-back.

3. Release 2.3
==============

Release 2.3 of ``ame`` repairs four rules of the interface specification
that release 2.2 broke at its ports, and is laid out again from synthesis
with them. The pins, outline, macros, speed grades and limits are release
2.2's, and so are the spare groups and the revision field. One layout serves
both grades: level ``ame`` signs it off at 850 MHz and level ``ame_1ghz`` at
1 GHz (*Redwing-AME dispatch engine: specification*, sections 1, 8 and 12).
``ID`` still reads 0x414D_4501.

Its record run, run 34, on a clean clone of commit 2623f56, built the final
DEF whose SHA-256 begins 59451ffbe548f340 and gave SIGNOFF PASS at both
levels, with 29 checks passed at each, and every layout check of its
own passed. Release 2.3 is commit 28cca7f, which holds run 34's record. Its
release run, run 35, ``make signoff SIGNOFF_FLAGS=--release`` from an empty
build folder in a clean clone of that commit, built the same final DEF (SHA-256 beginning 59451ffbe548f340) and gave
SIGNOFF PASS at level ``ame`` and at level ``ame_1ghz`` under the release
bars, with 30 checks passed at each (record 20 of 20 against run 34) and
nothing pending. At both levels the own bench caught every drawn mutant
and covered 100% of lines and branches. Every own check passed, ``make
port-negative`` and ``make bench-depths`` among them, and ``make
check-manifest`` found all 19 views of the manifest equal to their hashes.
CI (``.ci/run`` in a clean clone of commit 28cca7f, with an empty HOME)
passed every step in 1,143 s. The sign-off lines
are in runs/signoff/run34_summary.txt and runs/signoff/run35_summary.txt.

4. Figures of release 2.3
=========================

The figures of release 2.3 that differ from release 2.2's are listed below,
from run 34. Release 2.2's are from run 28.

==============================  ========================  =================  =================  ==========
Figure                          Limit or goal             2.3, 850 MHz       2.3, 1 GHz         2.2 (run 28)
==============================  ========================  =================  =================  ==========
Setup at SS (estimate)          no violation              +99.4 ps           +13.4 ps           +132.0 / +40.3
Hold at FF                      no violation              +5.2 ps            +5.2 ps            +4.1
Power on the workload           48.0 / 56.4 mW            47.5 mW            55.1 mW            47.3 / 54.8
Static IR drop, VDD / VSS       3%                        1.32% / 0.94%      1.53% / 1.09%      1.30% / 0.93%
Placed cells, spares aside      55,000 (release 1.1)      55,954             55,954             56,005
Registers (synthesized)         none                      16,411             16,411             16,141 (run 30)
Coupled timing, switching       met, slews in limits      +10.5 ps, 94.5 ps  +10.5 ps, 94.5 ps  +13.2, 94.8
==============================  ========================  =================  =================  ==========

5. Changes in release 2.3
=========================

* ``reg_ack``: the core's acknowledge falls only once the register request
  has, through a core reset too. An access performed before a core reset
  runs once and returns its own data, and the next access runs
  (interface, sections 2.5 and 6). Release 2.2 cleared the acknowledge at
  the reset, so the register side could relaunch the access it had just
  acknowledged, and that relaunch's acknowledge completed the next access.
* ``ERR_STRAY``: a scoreboard entry takes a response only from the cycle
  after the cache has taken its read. A response with the tag of a read
  still waiting for ``ac_req_ready`` is dropped and counted (interface,
  section 5). Release 2.2 used it as the read's data.
* ``DESC_COMMIT``: while a commit waits, the headers in the receive input
  and skid registers read their descriptors in free table cycles and keep
  them, so a commit is acknowledged in about ten ``reg_clk`` cycles while an
  output holds the engine (5 in the bench), and messages taken before its
  request still see the old descriptor (interface, section 4.6). Release
  2.2 held the commit, and every access behind it, until the output let go.
* Host reads: ownership is judged as it stood at the request's handshake
  and kept with the request (interface, section 4.5). Release 2.2 judged a
  read at the head of its two places, so a read taken before its slot's
  notification could be served as the owner's and free the slot.
* The ECO runs in three rounds: the router moved an untouched net beside a
  chip wire after the second (run 32).
* New own checks in ``make signoff``: ``make port-negative`` (each repair
  undone alone must fail its directed test) and ``make bench-depths`` (the
  four runs with the directed tests at every scoreboard depth from 24 to 32,
  at 1.176 and 1.0 ns).

6. Closed and open in release 2.3
=================================

Closed: the four port faults above.

Open, as in release 2.2 (section 10): the placed cells other than the spares
exceed release 1.1's target of 55,000 (55,954 in run 34, missed); the
tree builder's leaf size is set; the ~1 ps hold spread between the router's,
OpenROAD's and sign-off's extraction; the equivalence target proves the
placed netlist only; no metal-only change has shown that the spares route;
the reference model's stray read at an open commit.

New in release 2.3:

* No register-port reset can now meet a ``DESC_COMMIT`` that waits for a
  receive cycle, since a commit waits only a few cycles; the interface's
  rule for that case is no longer exercised by ``test=reg_reset``.
* The directed tests observe the ports only; the waiting header, the bank
  wait and the queued read are inferred from the stimulus (*Runs 30 to 35*,
  section 7).
* Setup at 1 GHz is +13.4 ps against release 2.2's +40.3 ps, on the class
  from ``host_ntf_ready`` into the owned bits.

7. Release 2.2
==============

Release 2.2 of ``ame`` respins the base layers of the 1 GHz layout with
spare cell groups and a metal-programmable revision field, so that a late
change to the block can be made in the metal layers alone. The function,
pins, outline, macros, speed grades and limits are release 2.1's, and the
locked testbench passes unchanged. One layout serves both grades: level
``ame`` signs it off at 850 MHz and level ``ame_1ghz`` at 1 GHz
(*Redwing-AME dispatch engine: specification*, sections 1, 8 and 12).

Its record run, run 28, ``make signoff SIGNOFF_FLAGS=--record`` from an
empty build folder in a clean clone of commit 96904ff, built the final DEF
whose SHA-256 begins 98f1aa757f5f9a77 and gave SIGNOFF PASS at both levels,
with 29 checks passed at each. Every own check passed. Release 2.2 is commit 4602399,
which holds run 28's record. Its release run, run 29, ``make signoff
SIGNOFF_FLAGS=--release`` from an empty build folder in a clean clone of
that commit, built the same final DEF and gave SIGNOFF PASS at both levels
under the release bars, with 30 checks passed at each (record 20 of 20
against run 28) and nothing pending. At both levels the own bench caught 30
of 30 mutants and covered 100% of lines and branches, every own check
passed, and all 19 views of the manifest rebuilt to their hashes in both
runs. The sign-off lines are in runs/signoff/run28_summary.txt and
runs/signoff/run29_summary.txt.

8. Figures of release 2.2
=========================

The figures of release 2.2 that differ from release 2.1's are listed below,
from run 28. Release 2.1's are from run 22.

==============================  ========================  =================  =================  ==========
Figure                          Limit or goal             2.2, 850 MHz       2.2, 1 GHz         2.1 (run 22)
==============================  ========================  =================  =================  ==========
Setup at SS (estimate)          no violation              +132.0 ps          +40.3 ps           +107.4 / +21.4
Hold at FF                      no violation              +4.1 ps            +4.1 ps            +4.4
Clock slew at TT                50 ps                     25.0 ps            25.0 ps            26.9
Power on the workload           48.0 / 56.4 mW            47.3 mW            54.8 mW            47.0 / 54.4
Static IR drop, VDD / VSS       3%                        1.30% / 0.93%      1.51% / 1.08%      1.29% / 0.94%
SLVT share of cells             25%                       7.9%               7.9%               9.5%
Placed cells, spares aside      55,000 (release 1.1)      56,005             56,005             55,195
Spare / revision cells          section 12 of the spec    1,260 / 16         1,260 / 16         none
Reach of the spare groups       25 um                     23.44 um           23.44 um           none
Coupled timing, switching       met, slews in limits      +13.2 ps, 94.8 ps  +13.2 ps, 94.8 ps  +11.6, 94.9
==============================  ========================  =================  =================  ==========

9. Changes in release 2.2
=========================

* 63 spare cell groups of 20 cells, each with two scan flip-flops, NAND,
  NOR, AND, OR, AOI22, OAI22, XOR, XNOR, inverters (one SLVT), buffers, two
  hold cells and a tie-high and tie-low, are placed and fixed in the
  floorplan on an 11 x 7 grid over the core (specification, section 12;
  design review, rows SP1 to SP6). Every row site lies within 25 um of every
  cell of a complete group (23.44 um at worst, run 25).
* The spare flip-flops are clocked from ungated leaves of ``clk`` (of
  ``reg_clk`` in the register-port channel), built and balanced by the
  clock tree, with SE on ``scan_en``, and close the 17 scan chains. A used
  spare flip-flop needs only D and its functional QN load rewired.
* ``ID`` bits 7:4 hold the base revision (0) and bits 3:0 the metal revision
  (1). Each bit comes from a tie-high and tie-low pair, one connected, kept
  by synthesis and placed side by side beside its read gate, so a metal-only
  change moves a bit by rewiring (interface, section 5).
* The clock tree fills every leaf up to 24 sinks: with the spare
  flip-flops its builder had split the leaves and the workload's power at
  850 MHz read 48.027 mW against the goal of 48.0 (run 26; design review,
  row SP8).
* The hand-off gains ``ame_spare_cells.txt``, the spare cell list for the
  chip's metal-only changes (integration notes, section 10). The GDS and
  the coupled SPEFs are written without dates, so every hash of the
  manifest rebuilds exactly, which ``make check-manifest`` checks.
* New own checks in CI and ``make signoff``: ``make check-spares`` on the
  placed and final databases with ten bad copies, and the revision netlist
  check on the synthesized, placed and final netlists with six bad copies.

10. Closed and open in release 2.2
==================================

Closed: the dated GDS and SPEF files of release 2.1; every manifest hash
now rebuilds exactly (runs 28 and 29).

Missed: the placed cells other than the spares (56,005) exceed release
1.1's own target of 55,000 by 1,005, 810 more than release 2.1's 55,195:
224 more clock tree buffers and 695 more hold cells, 100 of them the delay
cells ahead of output port buffers, against fewer repair buffers (*Runs 24
to 29*, sections 3 to 5).

Open, as in release 2.1 (section 13):

* The router's extraction, OpenROAD's and sign-off's read hold at FF about
  1 ps apart on one layout, and the cause was not isolated. The hold margin
  inside the block, +4.1 ps at FF, leaves little for a chip's flat timing
  (integration notes, section 9).
* The flow's rule meant to hang the gates of argument banks 4 to 7 three
  levels lower matched no instance, so it was taken out.
* The equivalence tool's target proves the placed netlist only, and
  sign-off's equiv and rtl checks judge the final netlist.
* The reference model reports a message with a descriptor on each side of
  an open commit at its last beat as a stray read, and the testbench avoids
  the case (release 2.1).

New in release 2.2:

* The tree builder's leaf size is set to 24 sinks: the first layout with
  spares split the leaves, and the cause inside the builder was not traced.
* The spare flip-flops are tested by scan as chain members; no pattern set
  for them is part of the hand-off, and no metal-only change was made on
  the layout to show that the spares route (that is the next release).

11. Release 2.1
===============

Release 2.1 of ``ame`` signs off the 1 GHz grade. It is release 2.0's
layout, RTL, constraints and hand-off views with a corrected testbench. One
layout, built at 1 GHz, serves both speed grades: level ``ame`` signs it off
at 850 MHz (1.176 ns) and level ``ame_1ghz`` at 1 GHz (1.0 ns), both under
the ten-year long-life grade (*Redwing-AME dispatch engine: specification*,
sections 1 and 8). For the chip nothing changes but the release number.

Its record run, run 22, ``make signoff SIGNOFF_FLAGS=--record`` from an
empty build folder in a clean clone of commit 0190127, built the final DEF
of release 2.0 (SHA-256 beginning 269f701d7c8d1c82) and gave SIGNOFF PASS
at level ``ame`` and at level ``ame_1ghz``, with 29 checks passed at each
and every figure of the record unchanged. Every own check passed.
Release 2.1 is commit 9ad544f, which holds run 22's record. Its release
run, run 23, ``make signoff SIGNOFF_FLAGS=--release`` from an empty build
folder in a clean clone of that commit, built the same final DEF
(SHA-256 beginning 269f701d7c8d1c82) and gave SIGNOFF PASS at level
``ame`` and at level ``ame_1ghz`` under the release bars, with 30 checks
passed at each (record 20 of 20 against run 22) and nothing pending. At
both levels the own bench caught 30 of 30 mutants and covered 100% of
lines and branches. Every own check passed, the stream and notification
negatives included. Its sign-off lines are in
runs/signoff/run23_summary.txt.

The figures of release 2.1 are release 2.0's (section 15), from run 22,
except the rows below, which release 2.0 could not give.

==============================  ========================  =================  =================  ==========
Figure                          Limit or goal             2.1, 850 MHz       2.1, 1 GHz         Run
==============================  ========================  =================  =================  ==========
Line and branch coverage        bars of the command       100% / 100%        100% / 100%        23
Mutants, own bench              bars of the command       100%               100%               23
Atomics, 24 entries             one every 2.7 cycles      2.664              2.664              22
==============================  ========================  =================  =================  ==========

12. Changes in release 2.1
==========================

* ``test=errors`` feeds each of its two full receive streams until the
  commit's acknowledge, so the stream stays full through the register
  reads and the commit at any core period. Its checks and bounds are
  unchanged. At 1.0 ns release 2.0's stream of 500 messages ran dry before
  the commit (design review, row F5).
* A search of the testbench for other stimulus tied to the core period
  changed three places: ``test=random`` counts its messages from the end of
  its commits, ``test=core_reset`` blocks its target handler ahead of the
  staging writes, and the stray host reads of ``test=core_reset`` and
  ``test=test_mode`` name a slot other than the held notification's (*Run
  21: receive streams of test=errors at every core period*, section 3).
* ``test=core_reset`` and ``test=test_mode`` hold a notification into a
  core reset on purpose, and fail when none is held. A mutant that leaves
  ``host_ntf_valid`` high through a core reset was caught at 1.176 ns and
  survived at 1.0 ns before (design review, row F6).
* ``make stream-negative`` and ``make notification-negative`` show the new
  and changed checks failing on bad copies of the RTL and of the
  testbench, and run in ``make signoff``. ``make bench-depth24`` runs at
  1.176 and 1.0 ns (specification, section 10.4).
* tb/pending is taken out.

13. Closed and open in release 2.1
==================================

Closed: level ``ame_1ghz``'s ``test=errors``, with the runs that stopped on
it (gatesim, coverage, mutants), and the mutant of row F6 at 1.0 ns.

Missed: the placed cells (55,195) exceed release 1.1's own target of
55,000 by 195.

Open, as in release 2.0 (section 17):

* The router's extraction, OpenROAD's and sign-off's read hold at FF about
  1 ps apart on one layout, and the cause was not isolated. The hold
  margin inside the block, +4.4 ps at FF, leaves little for a chip's flat
  timing (integration notes, section 9).
* The flow's rule meant to hang the gates of argument banks 4 to 7 three
  levels lower matched no instance, so it was taken out; bank 7's enable
  meets setup at 1 GHz with its full lead (+46.9 ps on run 19's layout,
  OpenROAD's timer with the chip's buses).
* The equivalence tool's target proves the placed netlist only, and
  sign-off's equiv and rtl checks judge the final netlist.

New in release 2.1:

* ``ame.gds``, ``ame_ss.spef`` and ``ame_ff.spef`` carry the date of their
  build, so their hashes in release/manifest.txt change with every build.
  Run 22's GDS differed from run 20's in the date fields alone and each
  SPEF in its ``*DATE`` line alone.
* The reference model takes a message with a descriptor on each side of an
  open commit at its last beat, while the engine may dispatch an atomic
  from its first argument beat, so such a message is reported as a stray
  read. ``test=core_reset`` avoids the case. Run 21 lists this and the
  other weaknesses that its search found (section 8 of that record).

14. Release 2.0
===============

Release 2.0 of ``ame`` is the 1 GHz grade. One layout, built at 1 GHz,
serves both speed grades. Level ``ame`` signs it off at 850 MHz (1.176 ns)
and level ``ame_1ghz`` at 1 GHz (1.0 ns), both under the ten-year long-life
grade (*Redwing-AME dispatch engine: specification*, sections 1 and 8). The
pins, the outline, the abstract's pins and layers and the function are
those of release 1.3, so the 1 GHz part drops into a chip in the place of
the 850 MHz part. The layout inside the block is new.

Its record run, run 19, ``make signoff
SIGNOFF_FLAGS=--record`` from an empty build folder in a clean clone of
commit a26f206, built the one layout and gave SIGNOFF PASS at
level ``ame`` with 29 checks passed and
SIGNOFF OPEN at level ``ame_1ghz`` with 25, and
wrote the record of both levels. The own checks gave a pass on every one of them (backend checks, trunk guard, abstract check and its bad inputs, coupled timing, hand-off SDC check, reset run, depth-24 bench, fetch negatives).
Release 2.0 is commit 7d83ff3, which holds run 19's record. Its release
run, run 20, ``make signoff SIGNOFF_FLAGS=--release`` from an empty build
folder in a clean clone of that commit, built the same final DEF as run 19
(SHA-256 beginning 269f701d7c8d1c82) and gave SIGNOFF PASS at level ``ame``
under the release bars with 30 checks passed (record 20 of 20). At level
``ame_1ghz`` it gave SIGNOFF FAIL with 26 passed (record 20 of 20, goals 7
of 7), failing bench, coverage, mutants and gatesim on ``test=errors``
alone, since the release bars do not accept tb/pending's rows (section 17).
Every own check passed (runs/signoff/run20_summary.txt). The builds that
decided the layout's fixes are run 18 (*Run 18: closing the 1 GHz layout*).

Only SIGNOFF PASS counts as signed off. While ``test=errors`` fails at
level ``ame_1ghz`` (section 17), that level's verdict can be SIGNOFF OPEN at
best, so the 1 GHz grade of release 2.0 is not signed off, and the aim of
SIGNOFF PASS at both levels with nothing pending is not met.

Release 1.3 stays commit ed83316. It is reproduced by checking that commit
out and running its own make targets, and the rebuilt views are checked
against the hashes of its manifest and the figures against run 15's record.
A new sign-off run of release 1.3 needs the lock of its own time, because
at ed83316 the sign-off command's lock check compares with release 2.0's
lock and fails at both levels (*Redwing-AME dispatch engine: design review*,
row F2). Its views stay in release/1.3/, beside release 1.2's in
release/1.2/.

15. Figures of release 2.0
==========================

The figures of both levels of release 2.0 (run 19) are listed below against
release 1.3 (run 14, repeated by run 15). A figure of release 1.3 marked
1.2 is release 1.2's (run 11) on the layout that ECO 1 kept. The layout
figures are one for both levels. Power and every path through the fake RAMs
are estimates.

==============================  ========================  ==============  =================  ==================
Figure                          Limit or goal             Release 1.3     2.0, 850 MHz       2.0, 1 GHz
==============================  ========================  ==============  =================  ==================
Setup slack, SS, func           met at 1.176 / 1.0 ns     +25.3 ps        +107.4 ps          +21.4 ps
Hold slack, FF                  met                       +4.2 ps         +4.4 ps            +4.4 ps
Power, sign-off figure, TT      at most 48.0 / 56.4 mW    47.1 mW         47.0 mW            54.4 mW
Static drop, VDD                3%                        1.33%           1.29%              1.49%
Static drop, VSS                3%                        0.94%           0.94%              1.09%
Host handlers, two beats        one every 2 cycles        2.000           2.000              2.000
Atomics, latency 62             one every 2 cycles        2.000           2.000              2.000
Fetches, latency 62             one every 2 cycles        2.000           2.000              2.000
Dispatch latency                at most 6 cycles          4 (1.2)         4                  4
Mutants, own bench              bars of the command       100%            100%               stops (section 17)
Placed cells                    at most 55,000            54,686 (1.2)    55,195 (missed)    55,195 (missed)
Hold cells                      at most 3,500             1,896 (1.2)     2,191              2,191
SLVT share                      at most 25%               5.3% (1.2)      9.5%               9.5%
Die area                        at most 31,887 um2        31,886 um2      31,886 um2         31,886 um2
==============================  ========================  ==============  =================  ==================

The placed cells and hold cells stand against release 1.1's own targets,
which were set at 850 MHz. The placed cells miss theirs by 195 (0.4%): the
1 GHz repair and the SLVT gate cells added buffers and resized cells, and
the target was kept and is listed as missed (section 17).

16. Changes in release 2.0
==========================

* The 1 GHz grade is built on one layout. Each mode's constraints take the
  speed grade from ``AME_GRADE`` and stop without one. The grade sets the
  core period, the bound of the resets and the register-port crossings (one
  core period) and the core port budgets (400, 450 and 500 ps at 1 GHz
  against 470, 530 and 590 ps), and nothing else. The layout is built at
  1 GHz, and both levels sign off that layout (specification, sections 8
  and 9). The power goal is 56.4 mW at 1 GHz, with each SRAM taken at
  3.53 mW or more (specification, section 7).
* ECO 1 is folded into the source. Operation 14 is the fetch in the RTL,
  the testbench and the model themselves, and the ECO's patches, script and
  sign-off level are gone. Both levels run ``test=fetch`` in the design's
  own bench, with the second random seed in the extra bench, and ``make
  fetch-negative`` shows each fetch check failing on its bad copy of the
  RTL (specification, sections 10.1 and 10.4).
* The scoreboard accepts a response by each entry's own tag decode and
  pending bit, and takes the release one-hot from the entries' accepts,
  without the 32:1 select by the tag. No register or cycle changes, and
  ``make equiv-release13`` proved the RTL equal to release 1.3's (exit 0 at
  commit 0a41f4b, specification, section 4.4).
* The clock tree changed in four ways (specification, sections 5.1 and 7;
  run 18). A clock gate whose enable keeps less than 40 ps of setup at SS
  after the tree takes the SLVT cell of its size. The gates of argument
  banks 4 to 7 were meant to hang lower, but the rule matched no instance
  and was taken out; a net drives at most two macro gates, and a gate's
  registers are grouped where they lie more than 20 um apart, each
  group with copies of its own. Trunks keep minimum spacing on M5 as on M6.
  The ECO also repairs hold to a margin of 6 ps instead of 5.
* The floorplan reads release 1.3's abstract and writes every signal pin
  into the layout at its place, layer and shape there. ``make
  check-abstract`` compares the built abstract with release 1.3's
  (specification, section 6).
* The hand-off holds constraints for each mode, speed grade and corner,
  eight files in all, and one set of Liberty views serves both grades
  (*Redwing-AME dispatch engine: integration notes*, section 8). Release
  1.3's views moved to release/1.3/.

17. Closed and open in release 2.0
==================================

Review rows F1 to F4 (design review) are answered by the changes above.
The sign-off figures that they wait for are those of runs 19 and 20
(sections 8 and 9).

Open: level ``ame_1ghz``'s bench run ``test=errors`` fails, and the locked
bench cannot pass it at 1 GHz. The run queues 500 one-beat messages and
expects them to outlast two register reads and a descriptor write, which
the 100 MHz register port paces alike at both grades, so at 1.0 ns the
stimulus ends first ('bench: receive stream ended before the commit'). The
same run passes at 1.176 ns, and the design takes one beat a cycle at both
grades. The run, its gate-level runs, and the coverage and mutant runs that
stop on it stand in tb/pending with that reason. Coverage and mutants are
measured at level ``ame`` on the same RTL and bench.

Missed: the placed cells (55,195) exceed release 1.1's own target of
55,000 by 195.

The items below were left unchecked in run 18 and stay open.

* The router's extraction, OpenROAD's and sign-off's read hold at FF about
  1 ps apart on one layout, and the cause was not isolated. The hold
  margin inside the block, +4.4 ps at FF, leaves little for a
  chip's flat timing (integration notes, section 9).
* The flow's rule meant to hang the gates of argument banks 4 to 7 three
  levels lower matched no instance, so it was taken out; bank 7's enable
  meets setup at 1 GHz with its full lead (+46.9 ps on run 19's layout,
  OpenROAD's timer with the chip's buses).
* The equivalence tool's target proves the placed netlist only, and
  sign-off's equiv and rtl checks judge the final netlist.

The limits of release 1.2 (section 25) still hold.

18. Release 1.3
===============

Release 1.3 of ``ame`` is ECO 1: atomic operation 14, reserved until release
1.2, becomes a fetch, a read of one word that keeps its place among the
handlers to that word and writes nothing back (interface, section 3.5;
specification, section 11). The change was made as an ECO on release 1.2's
routed database: three gates in freed fill sites, ten nets changed, no
placed logic cell moved, every clock net's wiring and the abstract
unchanged. Release 1.3 is commit ed83316. Its release run, run 15, ``make
signoff SIGNOFF_FLAGS=--release`` from an empty build folder in a clean clone
of that commit, which holds run 14's record, rebuilt release 1.2 to run 11's
final DEF, made ECO 1 on it and gave SIGNOFF PASS under the release bars at
both levels: ``ame`` with 30 checks passed (record 19 of 19), ``ame_eco1``
with 31 (record 20 of 20 against run 14, the nine views in release/ equal to
the rebuilt ones), and every own check passed on both layouts
(runs/run13_eco1.rst, runs/signoff/run15_summary.txt). Run 14 wrote the
record, on the build of run 13 (runs/run13_eco1.rst).

19. Figures of release 1.3
==========================

The figures of level ``ame_eco1`` (run 14, repeated by run 15) are listed
below against release 1.2 (run 11). Power and every path through the fake RAMs are estimates.

===============================  ======================  ===========  ===========
Figure                           Limit or goal           Release 1.2  Release 1.3
===============================  ======================  ===========  ===========
Setup slack, SS, func            met at 1.176 ns         +24.2 ps     +25.3 ps
Hold slack, FF                   met                     +4.2 ps      +4.2 ps
Power, sign-off figure, TT       at most 48.0 mW         47.1 mW      47.1 mW
Static IR drop, VDD / VSS        3%, SRAMs at 3 mW       1.33/0.94%   1.33/0.94%
Cells added by the ECO           at most 100             -            3 (8 with refill)
Cells moved, resized, removed    none (frozen)           -            0, 0, 0
Nets rerouted                    recorded                -            11
Fetches, latency 62, 32 entries  one every 2 cycles      -            2.000
Atomics, latency 62, 32 entries  one every 2 cycles      2.000        2.000
Mutants, own bench               bars of the command     100%         100%
===============================  ======================  ===========  ===========

20. Changes in release 1.3
==========================

* Operation 14 is a fetch: window check, scoreboard entry and tag, the word
  held until its response, a reply with status 0, the old value and the
  address, and no write. ``ERR_HANDLER`` counts kind 0 and operation 15 only.
* The RTL, model and testbench changes are patches in eco/ on release 1.2's
  frozen files; the ECO script eco/eco1.tcl makes the netlist change on the
  routed database after checking it against release 1.2's hashes.
* The views in release/ were release 1.3's until release 2.0, and they are
  now kept in release/1.3/. The abstract LEF and the scan chain description
  equal release 1.2's; the Liberty views and the hand-off SDCs are new (the
  reference arrivals moved by up to 1.5 ps in shift mode). Release 1.2's
  views are kept in release/1.2/.
* The testbench gains ``test=fetch`` and two port checks in every run (no
  write for a fetch, no access to a fetch's word before its response).

21. Closed and open in release 1.3
==================================

Review rows E1 to E5 are closed by the tests and runs that they name, and E6
by the fetch rate of 2.000. Closed: the release run (run 15). Open: the
early run of level
``ame_eco1`` on the synthesized netlist fails the scan ports' two
exceptions, a fault of the sign-off command listed in signoff/pending; the
equivalence tool's own run on the ECO's final netlist ends undecided, as it
does on release 1.2's final netlist (runs/run13_eco1.rst, section 5), so
sign-off's equiv and rtl checks stand alone for it; the hold margin inside
the block, +4.2 ps at FF, leaves little for a chip's flat timing, which can
read it a few picoseconds worse (integration notes, section 9). The limits of
release 1.2 (section 25) still hold.

22. Release 1.2
===============

Release 1.2 of ``ame`` is signed off with each SRAM taken at 3 mW or more in
sign-off's static drop, as the specification's limits now add 2.9 mW to each
macro. The layout is release 1.1's, with every clock trunk held off M7 at
each route, and the testbench gained runs for the first cycle after each
reset, the macro enables after reset and inputs at their external delays.
Run 11, ``make signoff SIGNOFF_FLAGS=--record`` from an empty build folder of
commit 1bcebb3, gave SIGNOFF PASS with 29 checks passed and wrote the record,
and every own check passed (runs/run11_release.rst,
runs/signoff/run11_summary.txt). Release 1.2 is commit c04579f, which holds
that record, and it is rebuilt by checking the commit out and running ``make
signoff SIGNOFF_FLAGS=--release`` from an empty build folder. Run 12 did so
and gave SIGNOFF PASS under the release bars with 30 checks passed, its
figures within run 11's record and the nine committed views equal to the
rebuilt ones, and every own check passed (runs/signoff/run12_summary.txt).

23. Figures of release 1.2
==========================

The figures of release 1.2 (run 11) are listed below against release 1.1.
Power and every path through the fake RAMs are estimates.

===============================  ======================  ============  ===========
Figure                           Limit or goal           Release 1.1   Release 1.2
===============================  ======================  ============  ===========
Setup slack, SS, func            met at 1.176 ns         +24.6 ps      +24.2 ps
Hold slack, FF                   met                     +4.3 ps       +4.2 ps
Clock slew, TT                   50 ps                   26.2 ps       26.1 ps
Power, sign-off figure, TT       at most 48.0 mW         24.1 mW       47.1 mW
SRAM allowance in that figure    2.9 mW a macro          6.0 mW        29.0 mW
Power without the allowance      19.0 mW                 18.1 mW       18.1 mW
Static IR drop, VDD, sign-off    3%, SRAMs at 3 mW       0.73%         1.33%
Static IR drop, VSS, sign-off    3%, SRAMs at 3 mW       not recorded  0.94%
Placed cells                     at most 55,000          54,689        54,686
Hold cells                       at most 3,500           1,900         1,896
Mutants, own bench               bars of the command     96.7%         100%
Die area                         at most 31,887 um2      31,886 um2    31,886 um2
Host handlers, two beats         one every 2 cycles      2.000         2.000
Atomics, latency 62, 32 entries  one every 2 cycles      2.000         2.000
Dispatch latency                 at most 6 cycles        4 cycles      4 cycles
===============================  ======================  ============  ===========

Release 1.1's goal of 25.0 mW held 0.6 mW a macro; the same budget is
48.0 mW on the new figure (25.0 - 6.0 + 29.0).

24. Changes in release 1.2
==========================

* The power goal is 48.0 mW on sign-off's figure, and the project's own SRAM
  drop check is gone, since sign-off's drop check now takes each SRAM at
  3 mW or more.
* Every clock trunk is held off M7 at each route: the trunk rule asks for
  more M7 spacing than a free track has, and the route and ECO stages route
  again any trunk found off M5 and M6.
* The testbench checks a commit held across a core reset (the table is
  written in the second cycle, the earliest the design allows), a register
  access in the first cycle after each register-port reset, and every core
  input at its external delay, which kills the mutant that survived the
  design's own bench. ``make reset-x`` also requires the ten macro enables
  and gated clocks known.
* Own checks hold each macro gate and its pin buffer beside the macro and
  time ``scan_en`` into every test-enable and scan-enable pin.

The interface, the pins, the outline, the abstract, the scan chain
description and the constraints' budgets are unchanged. The Liberty views and
the reference arrivals in the hand-off SDCs' headers changed with a few
clock nets (integration notes, section 8).

25. Closed and open in release 1.2
==================================

Every check of the sign-off command and every own check passes, and nothing
is pending. The known limits are these: the pulse width at the macro clock
pins is judged by no check, since the fake RAM and clock gate views give no
minimum; ``test=reset_commit`` binds into the design and runs outside
sign-off's own bench; DRC judged the draws of runs 11 and 12 only on this
layout; paths, power and drop through the fake RAMs are estimates; LVS traces
metal to the cells' pins; the coupled timing check uses a fixed Miller factor
and no noise analysis.

26. Release 1.1
===============

Release 1.1 of ``ame`` takes back the cells and power that release 1.0 spent
without need, with every limit of release 1.0 kept. It is built from commit
6fa80bc and identified by that commit, and it is rebuilt by checking the
commit out and running ``make signoff SIGNOFF_FLAGS=--release`` from an empty
build folder. Run 10 did so and gave SIGNOFF PASS under the release bars with
30 checks passed, its figures within the record of run 8 and the nine
committed views equal to the rebuilt ones, and every own check passed
(runs/signoff/run10_summary.txt, runs/run08_release.rst).

27. Figures of release 1.1
==========================

The figures of release 1.1 (run 10) are listed below against release 1.0.
Power and every path through the fake RAMs are estimates.

===============================  ====================  ===========  ===========
Figure                           Limit or goal         Release 1.0  Release 1.1
===============================  ====================  ===========  ===========
Setup slack, SS, func            met at 1.176 ns       +49.6 ps     +24.6 ps
Hold slack, FF                   met                   +9.1 ps      +4.3 ps
Clock slew, TT                   50 ps                 24.0 ps      26.2 ps
Power, workload at TT            at most 25.0 mW       40.7 mW      24.1 mW
Placed cells                     at most 55,000        63,382       54,689
Hold cells                       at most 3,500         7,493        1,900
Static IR drop, sign-off         3% per rail           1.11%        0.73%
Static IR drop, SRAMs at 3 mW    3% per rail           not run      1.34% on VDD and 0.94% on VSS
Die area                         at most 31,887 um2    31,886 um2   31,886 um2
Wire length                      reported              522 mm       545 mm
Host handlers, two beats         one every 2 cycles    2.000        2.000
Atomics, latency 62, 32 entries  one every 2 cycles    2.000        2.000
Dispatch latency                 at most 6 cycles      4 cycles     4 cycles
===============================  ====================  ===========  ===========

28. Changes in release 1.1
==========================

* Every SRAM macro's clock is gated by its chip enable. The macros are idle
  in 62 to 100% of the workload's cycles, and their clock pins were charged
  on every edge. Each consumer of macro data checks in simulation that it
  takes the data in the cycle after a read.
* Clock gates that drive more than 24 registers are copied, one copy to each
  cluster of their registers, so that paths between scoreboard entries share
  the tree down to a leaf.
* Hold is repaired with delay cells ahead of shared drivers, only below each
  stage's margin, and input ports keep 8 ps more margin.
* Setup repair changes failing paths only, and the scan enable has a tree of
  large buffers.

The interface, the pins, the outline, the abstract and the constraints'
budgets are unchanged. The reference arrivals in the hand-off SDCs' headers
changed with the tree (integration notes, section 8).

29. Closed and open in release 1.1
==================================

Every check of the sign-off command and every own check passes, and nothing
is pending in sign-off. One item stays open: sign-off's static-drop check takes
each gated SRAM at its Liberty power plus the locked 0.6 mW, below the 3 mW
that the requirements set, and the locked limit can't be changed here. The
project's ``make ir-sram`` took each SRAM at 3 mW in its place, until
release 1.2 closed the item. The known
limits of release 1.0 (section 33) still hold; the hold slack at FF is now
+4.3 ps, the clock uncertainty and derates of the grade unchanged.

30. Release 1.0
===============

Release 1.0 of ``ame`` is the flat ASAP7 block of 218.7 x 145.8 um at
850 MHz under the long-life grade, built from commit 41fd875. It is
identified by that commit alone, since no tag is kept with the repository,
and it is rebuilt by checking the commit out and running
``make signoff SIGNOFF_FLAGS=--release`` from an empty build folder. Run 6
did so and gave SIGNOFF PASS under the release bars with 30 checks passed,
its figures equal to the record and the nine committed views equal to the
rebuilt ones, and every own check passed (runs/signoff/run06_summary.txt).
Its views were in release/ and build/handoff/ and
are described in the integration notes.

31. Figures of release 1.0
==========================

The figures of the release are listed below. They come from run 5, whose
record they are, and run 6 compared its own figures with that record
(runs/run05_release.rst).

===============================  ====================  ======================
Figure                           Limit                 Release 1.0
===============================  ====================  ======================
Setup slack, SS, func            met at 1.176 ns       +49.6 ps (estimate)
Hold slack, FF                   met                   +9.1 ps
Clock slew                       50 ps                 24.0 ps
Data slew                        100 ps                no pin over
SLVT share                       at most 25%           1.1%
Die area                         at most 31,887 um2    31,886 um2
Placed cells                     about 48,000 planned  63,382 (39,947 synthesized)
Static IR drop                   3% per rail           1.11% (estimate)
Power, workload at TT            reported              40.7 mW (estimate)
Host handlers, two beats         one every 2 cycles    2.000 cycles
Atomics, latency 62, 32 entries  one every 2 cycles    2.000 cycles
Atomics, latency 64, 32 entries  reported              2.062 cycles
Dispatch latency                 at most 6 cycles      4 cycles
Line and branch coverage         bars of the command   100% / 100%
Mutants, own bench               bars of the command   96.7% / 100%
===============================  ====================  ======================

32. Changes of release 1.0 since run 4
======================================

* A register-port reset no longer lets the next access take the
  acknowledge of an access cut in the core (interface, section 6).
* The outline is fixed at that of the RTL freeze.
* The abstract LEF leaves every reserved M7 track open, and the M7 track
  check reads it as well as the GDS.
* The hand-off SDCs stand alone, with SS and FF versions of each mode, and a
  scan chain description is handed over and tested by the scan shift check.
* The committed views are proved equal to a fresh build by sign-off.
* Clock-gate checkers and hazard covers are bound into the testbench.

33. Closed and open at release 1.0
==================================

Every check of the sign-off command and every own check passes, and nothing
is pending. The items below are known limits, not failures.

* DRC has judged 194 of the die's 330 windows on this layout, in seven draws.
* One mutant survives the design's own bench and is caught only by the
  extra bench, which does not count at a release.
* Paths, power and drop through the fake RAMs are estimates, since their
  views are typical only.
* LVS traces metal to the cells' pins, because the kit has no LVS deck.
* The coupled timing check uses a fixed Miller factor and no noise analysis.
