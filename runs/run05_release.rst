===========================================================
Runs 5 and 6: register-port fix, fixed outline, release 1.0
===========================================================

1. What was run
===============

Run 5 built commit 7914b5e in a clean checkout with ``make signoff
SIGNOFF_FLAGS="--release --record"`` from an empty build folder. Every stage,
the hand-off and every own check passed, but the sign-off command stopped at
once with ``SIGNOFF ERROR: CI and releases compare figures with the record;
write it in a run of your own``. The whole sign-off run was then made on the
same build with ``signoff run signoff/ame.toml -j 8 --record`` and gave
SIGNOFF PASS with 29 checks passed, the die-area goal among them. It wrote
runs/signoff.csv and runs/signoff/run05_summary.txt (commit 41fd875).

Run 6 is the release run: ``make signoff SIGNOFF_FLAGS=--release`` in a clean
checkout of commit 41fd875, from an empty build folder. The sign-off command passed every check under the release bars (SIGNOFF PASS, 30 passed, summary in runs/signoff/run06_summary.txt): its figures lay within the record of run 5, the nine committed views equalled the rebuilt ones, and only the design's own bench counted for mutants and coverage. Every own check passed again. Its figures equal run 5's, except the mutant figure of the extra bench, which does not count at a release.

The final DEF of run 5 was identical to that of a stage-by-stage build of the
same flow at 8 threads (SHA-256 beginning ``e1090714b2bd2c91``), and every
committed release view was byte-identical to the one that run 5 rebuilt.

2. Causes and fixes
===================

Register port. A register-port reset while a ``DESC_COMMIT`` waited in the
core for a receive cycle left the core executing the commit. The next
access (a read of ``ID``) was blocked until the commit's grant and then took
the commit's acknowledge, so it read 0, and a ``DESC_DATA0`` write in that
place was acknowledged and dropped. The test came first: ``test=reg_reset``
now cuts a waiting commit under a long notification hold, and on the frozen
RTL it failed with 18 errors, among them::

    ERROR reg_reset cycle 11427: register 0000 reads 00000000 after a cut commit
    ERROR reg_reset cycle 13502: register 0010 reads 00400012, expected 00400001
    BENCH FAIL (18 errors)

The core now finishes an access only while its synchronized request stands,
and abandons one whose request falls first, with no write and no
acknowledge. The register side keeps its request low for three ``reg_clk``
cycles after its reset, so the core always sees it fall. The interface
(section 6) states the outcome, and the review table lists it as P4.

Surviving mutant. Runs 3 and 4 kept one survivor, the clock pin of a clock
gate inverted. A checker bound to every clock-gate wrapper, and one bound to
the gate cell for the flattened netlist of the mutant runs, fail when a gated
clock rises without its clock or is high while its clock is low. Sign-off's
own bench may not bind into the design, so the checkers run there as an extra
bench. A ``--only mutants`` run with it (own ``--out``, commit 7914b5e) caught
30 of 30 mutants, and run 5 reports 100%. The design's own bench alone
still catches 29 of 30, and only that figure counts at a release.

Hazard covers. Bound cover properties now count each case of the review
table, and the runs that the table names fail when their case is missed, or
is hit fewer times than the scripted counterexamples give. On a scratch copy
of the testbench with each scripted scoreboard case delayed by one cycle, no
functional check failed, and only the covers did::

    BENCH FAIL cover back_to_back_allocate not hit in test=counterexamples
    BENCH FAIL cover released_last_match hits 6 of at least 8 in test=counterexamples
    BENCH FAIL cover held_after_allocate hits 1 of at least 2 in test=counterexamples

The covers bind only in RTL runs, so they are judged by ``make bench``, which
CI now runs, and not by the sign-off command.

Outline. The floorplan takes the outline of the RTL freeze, 218.7 x 145.8 um,
as a setting. With the new netlist the floorplan's utilization is 52.0%
(7,203 um2 of cells and 8,579 um2 of macros), and the die area is
31,886.5 um2 against the goal of 31,887.

Hand-off. The abstract leaves every reserved M7 track open. The hand-off
SDCs stand alone, with every port delay as a number, in an SS and an FF
version of each mode. The flow writes a scan chain description, which the
scan shift check reads. The views that fit a repository are committed in
release/ with a manifest, and sign-off's rebuilt check proves them equal to a
fresh build (9 of 9 in run 5).

3. Results
==========

Run 4 and run 5 are compared below (sign-off figures unless marked).

============================  ================  ================
Figure                        Run 4             Run 5
============================  ================  ================
Setup slack, func SS          +55.1 ps          +49.6 ps
Hold slack, func FF           +8.5 ps           +9.1 ps
Clock slew, worst             24.6 ps           24.0 ps
Clock latency at SS           297 ps            288 ps
Clock skew                    31 ps             27 ps
Synthesized cells             39,683            39,947
Placed cells                  65,024            63,382
Utilization                   63.8%             63.4%
Cell area                     10,662 um2        10,533 um2
Wire length                   536 mm            522 mm
Power (workload, TT)          41.0 mW           40.7 mW
Static drop                   1.12%             1.11%
Die area (goal 31,887 um2)    31,886 um2        31,886 um2
Mutants, own bench            96.7% / 100%      96.7% / 100%
Mutants, with extra bench     not run           100% / 100%
Line and branch coverage      100%              100%
Verdict                       PASS              PASS
============================  ================  ================

The worst setup paths run from ``ac_rsp_tag`` into the scoreboard's entry
clock gates, as in run 4. The five worst in functional mode at SS, the worst
hold path and the scoreboard's allocate loop are listed below (``make
timing-excerpts`` on run 5; the loop rows come from the project's own timing
run on sign-off's SS parasitics, which reads 50.7 ps for the design's worst
path against sign-off's 49.6 ps).

===========================  =========  =====  ================  =============================================
Path                         Slack ps   Depth  LVT / SLVT / RVT  Start to end
===========================  =========  =====  ================  =============================================
setup 1, func SS             49.6       14     1 / 13 / 0        ``ac_rsp_tag[0]`` to ``g_entry[24].u_data_gate``
setup 2, func SS             49.6       14     1 / 13 / 0        ``ac_rsp_tag[0]`` to ``g_entry[21].u_data_gate``
setup 3, func SS             51.9       13     1 / 12 / 0        ``ac_rsp_tag[0]`` to ``g_entry[3].u_data_gate``
setup 4, func SS             52.1       14     1 / 13 / 0        ``ac_rsp_tag[0]`` to ``g_entry[9].u_data_gate``
setup 5, func SS             52.4       14     1 / 13 / 0        ``ac_rsp_tag[0]`` to ``g_entry[15].u_data_gate``
hold 1, func FF              9.1        0      0 / 0 / 0         ``u_rx.in_beat[64]`` to ``u_rx.in_beat[104]``
setup 1, shift SS            7,403.6    14     1 / 13 / 0        the same as func setup 1
loop, from an entry address  194.0      23     20 / 3 / 0        ``g_entry[10].address[41]`` to ``u_sb_gate``
loop, from the stage         106.7      25     23 / 2 / 0        ``sb_item[234]`` to ``u_sb_gate``
===========================  =========  =====  ================  =============================================

The placed cells of run 5 are split by kind below (``make cell-table``).
Fill (29,490), decaps (42,009), taps (1,209), end caps (2,352) and the ten
macros are not counted among the placed cells.

=================================  ===========  ======
Kind                               Synthesized  Placed
=================================  ===========  ======
Logic from synthesis               23,670       22,562
Logic rebuilt by setup repair      0            329
Flip-flops                         16,141       16,141
Clock gates                        135          135
Tie cells                          1            86
Clock buffers and inverters        0            1,595
Hold cells                         0            7,493
Repair buffers and inverters       0            13,878
Port buffers                       0            1,163
Total                              39,947       63,382
=================================  ===========  ======

The own checks of run 5 gave the results below.

=================================  ===========================================
Check                              Result
=================================  ===========================================
M7 tracks (check-m7)               pass: GDS, 1,139 tracks, no shape on one;
                                   abstract, 2,278 M7 obstructions, none on
                                   a reserved track
Clock layers (check-clock-layers)  pass: trunk 10.2 mm on M5, 12.2 mm on M6,
                                   none on M7
Clock report (clock-report)        pass at SS and FF; worst port register
                                   10.2 ps from the mean on ``clk``
SLVT share (vt-share)              1.1% of 63,382 cells
Scan shift (scan-shift)            17 chains hold the description's order
                                   and polarity
Coupled timing (coupled-timing)    pass; switching: setup +50.2 ps, hold
                                   +9.5 ps, data slew 94.8 ps, clock slew
                                   39.2 ps
Hand-off SDCs (check-handoff-sdc)  pass, each within 0.05 ps of the
                                   project's constraints at its corner
Reset (reset-x)                    pass, with the ``ID`` read acknowledged
Depth 24 bench (bench-depth24)     2.664 cycles an atomic
=================================  ===========================================

4. DRC windows
==============

Sign-off's DRC runs the deck on 66 of a grid of 22 x 15 windows (9.94 x
9.72 um), drawn at random and weighted by the layout's wiring, and its report
does not name them. The windows of each draw were read from the window files
that the draw leaves (``make drc-windows``). On the released layout, run 5's
own draw and the draws of seeds 1 to 6 (``signoff run signoff/ame.toml
--only drc --seed N``, each with its own ``--out``, on a stage-by-stage build
with the same final DEF) all passed, and together cover 194 of the 330
windows (runs/signoff/release_drc_windows.txt). Windows
with little wiring, over the RAMs and along the die's edges, are drawn about
once in fifty draws, so covering every window would take some hundreds of
draws of ten minutes each. The rest of the die has not been seen by the deck.

5. What failed or stays unchecked
=================================

* Run 5's first sign-off call failed on the flag combination, as section 1
  says. Nothing else failed in runs 5 and 6.
* The surviving mutant is caught only by the extra bench, which does not
  count at a release.
* The covers are judged by the project's own bench runs, not by the sign-off
  command.
* The oldest stored reply in ``test=reply`` was 86 cycles of
  ``reply_tready`` old, within the 134 that the run allows; no run drives a
  reply to that bound.
* The register-port fix relies on ``clk`` being much faster than ``reg_clk``,
  as specified, and no run varies the ratio. Only the abandoning of a
  waiting commit is exercised; a read or plain write cut in its one or two
  cycles of execution is not.
* DRC has not seen 136 of the 330 windows (section 4). The coupled timing check
  keeps its fixed Miller factor and has no noise analysis, and every figure
  through the fake RAMs is an estimate.
