==========================================================
Redwing-AME dispatch engine: runs
==========================================================

1. Table of runs
================

Each run of the flow that decided something is listed below, newest last.
Timing is at SS with the long-life grade for setup and at FF for hold, from
the flow's own reports unless the row names a sign-off run. Area is the placed
cell area without macros, fill and taps. DRC is the count of markers that
sign-off judged, and the deck ran on a random draw of 66 of the die's 330
windows only. Markers in the 12 rule classes that stock blocks also break are
not judged: 39,941 lay there in run 4 and 36,006 in run 5, and runs 2 and 3
did not record them. Overflow counts edges short of tracks.

.. list-table::
   :header-rows: 1
   :widths: 6 14 12 10 9 10 9 8 10 12

   * - Run
     - RTL commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - 1
     - draft before 0a79ac8
     - placement
     - +73
     - 0
     - n/a
     - 0
     - n/a
     - n/a
     - :doc:`run01_trial_placement`
   * - 2
     - 0a79ac8
     - sign-off
     - +41.9
     - 0
     - +6.9
     - 0
     - 0 in 66/330 windows
     - 11,164
     - :doc:`run02_first_signoff`
   * - 3
     - 2b51b2b
     - sign-off
     - +60.1
     - 0
     - +9.5
     - 0
     - 0 in 66/330 windows
     - 10,686
     - :doc:`run03_closure`
   * - 4
     - 2b51b2b
     - sign-off
     - +55.1
     - 0
     - +8.5
     - 0
     - 0 in 66/330 windows
     - 10,662
     - :doc:`run04_release`
   * - 5
     - 6c83c6e
     - sign-off
     - +49.6
     - 0
     - +9.1
     - 0
     - 0 in 66/330 windows
     - 10,533
     - :doc:`run05_release`
   * - 6
     - as run 5
     - release
     - +49.6
     - 0
     - +9.1
     - 0
     - 0 in 66/330 windows
     - 10,533
     - :doc:`run05_release`
   * - 7
     - as run 5
     - analysis of run 6
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - :doc:`run07_analysis`
   * - 8
     - 9aac3d7, acd3933
     - sign-off
     - +24.8
     - 0
     - +2.2
     - 0
     - 0 in 66/330 windows
     - 10,156
     - :doc:`run08_release`
   * - 9
     - as run 8
     - release
     - +24.8
     - 0
     - +2.2
     - 0
     - 0 in 66/330 windows
     - 10,156
     - :doc:`run08_release`
   * - 10
     - as run 8
     - release
     - +24.6
     - 0
     - +4.3
     - 0
     - 0 in 66/330 windows
     - 10,161
     - :doc:`run08_release`
   * - 11
     - as run 8 (flow 1bcebb3)
     - record, sign-off
     - +24.2
     - 0
     - +4.2
     - 0
     - 0 in 66/330 windows
     - 10,160
     - :doc:`run11_release`
   * - 12
     - as run 8 (commit c04579f)
     - release
     - +24.2
     - 0
     - +4.2
     - 0
     - 0 in 66/330 windows
     - 10,160
     - :doc:`run11_release`
   * - 13
     - release 1.2's (commit 725e459); ECO 1 on its layout
     - both levels: ame signed off, ame_eco1 failed on missing patched files
     - +24.2 (ame), +25.3 (ame_eco1)
     - 0
     - +4.2
     - 0
     - 0 in 66/330 windows (each level)
     - 10,160 / 10,161
     - :doc:`run13_eco1`
   * - 16
     - release 1.3's final layout (commit ed83316), timed at 1 GHz
     - timing only, OpenROAD's timer on the bus extraction
     - -130.7
     - -22,053.9
     - +5.2
     - n/a
     - n/a
     - n/a
     - :doc:`run16_1ghz_classes`
   * - 17
     - release 1.3's folded RTL (commit efe3cd8), built again at 1 GHz
     - clock tree
     - -125.3
     - -8,964.0
     - +6.0
     - n/a
     - n/a
     - 18,114 (placed)
     - :doc:`run17_first_placement`
   * - 14
     - ECO 1 (commit d52e131), run 13's build
     - sign-off of ame_eco1, with record
     - +25.3
     - 0
     - +4.2
     - 0
     - see summary
     - 10,161
     - :doc:`run13_eco1`
   * - 15
     - release 1.3 (commit ed83316), both levels
     - release, both levels signed off
     - +24.2 (ame), +25.3 (ame_eco1)
     - 0
     - +4.2
     - 0
     - 0 in 66/330 windows (each level)
     - 10,160 / 10,161
     - :doc:`run13_eco1`
   * - 18
     - 0a41f4b to 11633de
     - final, with sign-off trials
     - +20.5
     - 0
     - +6.1
     - 0
     - n/a in the flow, see run 19
     - n/a
     - :doc:`run18_closure`
   * - 19
     - release 2.0 (commit a26f206), record run, both levels
     - sign-off of ame (PASS) and ame_1ghz (OPEN: test=errors), with record
     - +107.4 (ame), +21.4 (ame_1ghz)
     - 0
     - +4.4
     - 0
     - 0 in 66/330 windows (each level)
     - 10,239
     - runs/signoff/run19_summary.txt
   * - 20
     - release 2.0 (commit 7d83ff3), release run, both levels
     - sign-off under the release bars: ame PASS; ame_1ghz FAIL on test=errors alone
     - +107.4 (ame), +21.4 (ame_1ghz)
     - 0
     - +4.4
     - 0
     - 0 in 66/330 windows (each level)
     - 10,239
     - runs/signoff/run20_summary.txt
   * - 21
     - testbench of commits 0190127 and 63bbc0f, on the RTL of release 2.0
     - bench at 0.8, 1.0, 1.176 and 1.5 ns, bad copies, mutants at both levels (no layout)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - :doc:`run21_bench_fix`
   * - 22
     - release 2.1 (commit 0190127), record run, both levels
     - sign-off of ame (PASS) and ame_1ghz (PASS), with record
     - +107.4 (ame), +21.4 (ame_1ghz)
     - 0
     - +4.4
     - 0
     - 0 in 66/330 windows (each level)
     - 10,239
     - runs/signoff/run22_summary.txt
   * - 23
     - release 2.1 (commit 9ad544f), release run, both levels
     - sign-off under the release bars: ame PASS, ame_1ghz PASS, nothing pending
     - +107.4 (ame), +21.4 (ame_1ghz)
     - 0
     - +4.4
     - 0
     - 0 in 66/330 windows (each level)
     - 10,239
     - runs/signoff/run23_summary.txt
   * - 24
     - release 2.1's databases (e069475); spare flow of commit edbca7e
     - trial of the spares' form (sign-off's structure, equiv, rtl, gatesim); first layout with spares, final
     - +20.4 (flow, 1 GHz)
     - 0
     - +6.0 (flow)
     - n/a
     - n/a
     - n/a
     - :doc:`run24_spares`
   * - 25
     - layout of commit 86779f5
     - final, spare checks, part of a sign-off run at ame_1ghz
     - +28.1 (flow, 1 GHz)
     - 0
     - +6.0 (flow)
     - 0
     - n/a
     - n/a
     - :doc:`run24_spares`
   * - 26
     - release 2.2 candidate (commit c421274), record run, both levels
     - sign-off: ame FAIL on the power goal (48.027 mW), ame_1ghz PASS
     - +117.5 (ame), +22.8 (ame_1ghz)
     - 0
     - +5.3
     - 0
     - 0 in 66/330 windows (each level)
     - 10,494
     - runs/signoff/run26_summary.txt
   * - 27
     - release 2.2 candidate (commit 781ca6c), record run
     - sign-off: ame PASS; coupled timing FAIL (data slew 112.1 ps); ame_1ghz stopped
     - n/a
     - 0
     - n/a
     - 0
     - 0 in 66/330 windows (ame)
     - n/a
     - runs/signoff/run27_summary.txt
   * - 28
     - release 2.2 (commit 96904ff), record run, both levels
     - sign-off of ame (PASS) and ame_1ghz (PASS), with record
     - +132.0 (ame), +40.3 (ame_1ghz)
     - 0
     - +4.1
     - 0
     - 0 in 66/330 windows (each level)
     - 10,437
     - runs/signoff/run28_summary.txt
   * - 29
     - release 2.2 (commit 4602399), release run, both levels
     - sign-off under the release bars: ame PASS, ame_1ghz PASS, nothing pending
     - +132.0 (ame), +40.3 (ame_1ghz)
     - 0
     - +4.1
     - 0
     - 0 in 66/330 windows (each level)
     - 10,437
     - runs/signoff/run29_summary.txt
   * - 30
     - 2.2 (66ade0a) and the repairs (two forms), scratch builds
     - final (flow); build A looked ownership up from the input port
     - +29.2 (2.2), -1.2 (A), +14.6 (B), flow, 1 GHz
     - 0 (2.2, B), -1.2 (A)
     - +6.0 / +6.1 (flow)
     - n/a
     - n/a
     - n/a
     - :doc:`run30_port_rules`
   * - 31
     - release 2.3 candidate (1856011), make release and part of sign-off
     - views; sign-off slack, power and electrical at both levels
     - +99.1 (ame), +13.1 (ame_1ghz)
     - 0
     - +5.2
     - n/a
     - n/a
     - n/a
     - :doc:`run30_port_rules`
   * - 32
     - release 2.3 candidate (4880323), record run, both levels
     - sign-off: ame PASS, ame_1ghz PASS; coupled timing FAIL (data slew 107.6 ps)
     - n/a
     - 0
     - n/a
     - 0
     - 0 in 66/330 windows (each level)
     - n/a
     - :doc:`run30_port_rules`
   * - 33
     - routed database of run 32's commit, scratch ECO trials
     - ECO with a slew margin (FAIL), third ECO round (PASS), coupled timing
     - +11.7 / +10.5 (coupled, switching)
     - 0
     - +6.1 (coupled)
     - n/a
     - n/a
     - n/a
     - :doc:`run30_port_rules`
   * - 34
     - release 2.3 (commit 2623f56), record run, both levels
     - sign-off of ame (PASS) and ame_1ghz (PASS), with record
     - +99.4 (ame), +13.4 (ame_1ghz)
     - 0
     - +5.2
     - 0
     - 0 in 66/330 windows (each level)
     - 10,523
     - runs/signoff/run34_summary.txt
   * - 35
     - release 2.3 (commit 28cca7f), release run, both levels
     - sign-off under the release bars: ame PASS, ame_1ghz PASS, nothing pending
     - +99.4 (ame), +13.4 (ame_1ghz)
     - 0
     - +5.2
     - 0
     - 0 in 66/330 windows (each level)
     - 10,523
     - runs/signoff/run35_summary.txt
   * - 36
     - release 2.3.1 (commit 788f945), release run, both levels
     - sign-off under the release bars: ame PASS, ame_1ghz PASS, nothing pending; same final DEF as run 34
     - +99.4 (ame), +13.4 (ame_1ghz)
     - 0
     - +5.2
     - 0
     - 0 in 66/330 windows (each level)
     - 10,523
     - runs/signoff/run36_summary.txt

The M7 jog on a clock trunk in the first build of release 1.1 (commit 57d0882)
and the route stage rerun on a copy of its clock tree are recorded in
:doc:`clock_trunk_m7`.

2. Scoreboard depth
===================

The scoreboard depth was set from the synthesized cell count. The counts at
each depth tried are listed below (synthesis at SS, registers kept, before scan
and layout).

=====  ============  ===========  ==============================
Depth  Cells         Registers    Run
=====  ============  ===========  ==============================
32     39,552        16,141       run 2 (sign-off figure synth_cells)
24     34,778        13,693       trial synthesis of commit 0a79ac8
=====  ============  ===========  ==============================

An entry costs about 590 cells. The largest accepted depth, 32, comes nearest
the planned 48,000 cell instances, and it is the depth that meets the atomic
rate of one every two cycles, so ``SB_DEPTH`` stays at 32. Scan, the clock tree
and hold repair take the placed design to about 71,600 instances (run 2).
