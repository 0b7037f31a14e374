=============================================================
Runs 8 to 10: cell and power recovery, release 1.1
=============================================================

1. What was run
===============

Run 8 is the record of release 1.1. Commit 0dea1ca was built stage by stage
at 8 threads, its views were written by ``make release`` (commit b498d26), and
the whole sign-off run ``signoff run signoff/ame.toml -j 8 --record`` on that
build gave SIGNOFF PASS with 29 checks passed and wrote runs/signoff.csv
(summary in runs/signoff/run08_summary.txt). The record was not written by
``make signoff SIGNOFF_FLAGS=--record`` from an empty folder, as the previous
build of that form (commit 57d0882, SIGNOFF PASS, 29 checks) failed two own
checks (section 5) and the time left allowed one more run from an empty
folder, which is run 9. Run 9 is the first release run: ``make signoff
SIGNOFF_FLAGS=--release`` in a clean checkout of ce7b7d2, the
commit that holds run 8's record, from an empty build folder, with every own
check (runs/signoff/run09_summary.txt). Its final DEF equals that of run 8's build (SHA-256 beginning ``d8d1e3ae0d39853d``).

Run 9 passed sign-off but missed the own coupled timing check by 0.2 ps of
hold (section 5). Commit 1e5b854 raised the ECO's hold margin to 5 ps, and
``make release`` wrote its views (commit 6fa80bc). Run 10 is the release run
of release 1.1: ``make signoff SIGNOFF_FLAGS=--release`` in a clean checkout
of 6fa80bc from an empty build folder. It gave SIGNOFF PASS under the release
bars with 30 checks passed, its figures within run 8's record and the nine
committed views equal to the rebuilt ones, and every own check passed, the
coupled timing check among them (runs/signoff/run10_summary.txt). Its figures
differ from run 8's as listed below; every other table of this record is of
run 8's layout.

=============================  =========  =========
Figure                         Run 8      Run 10
=============================  =========  =========
Setup slack, SS, sign-off      +24.8 ps   +24.6 ps
Hold slack, FF, sign-off       +2.2 ps    +4.3 ps
Placed cells                   54,603     54,689
Hold cells                     1,814      1,900
Cell area                      10,156     10,161 um2
Power at TT, workload          24.09 mW   24.10 mW
Coupled timing, hold at FF     (run 9)    +4.0, +3.7 and +5.2 ps
IR drop, SRAMs at 3 mW (own)   (run 9)    1.34% VDD, 0.94% VSS
=============================  =========  =========

The analysis of release 1.0 that led to the changes is run 7
(runs/run07_analysis.rst). The tables below compare release 1.0 (runs 5 and
6, commit 41fd875) with run 8. Cell counts come from ``make cell-table``,
``make hold-classes`` and ``make repair-buffers`` on each final layout, power
from ``make power-split`` on each sign-off report, and slacks from sign-off.

2. Causes and fixes
===================

Ports, not the scoreboard's stage, were the largest hold class at the tree.
Of the 4,140 ends that missed hold at FF after the tree of release 1.0, 1,624
ran from ``ac_rsp_data`` to the 32 scoreboard entries and 512 from
``rx_tdata`` to the receive registers, against 21 from the scoreboard's stage
registers to its entries. Hold repair put a chain at each load. A delay cell
now goes ahead of any buffer whose loads all miss hold, so one cell serves a
bit's 32 entries or both receive registers, and an output port's own buffer
becomes a delay cell where its path misses hold. Input ports keep 8 ps more
margin than the rest: sign-off read six ``reg_wdata`` paths 3.0 ps short at FF
where the flow read +3.9 ps, because the port delays count from a port
register that sign-off's helper picks by its own timer (6.9 ps earlier on
those paths).

The entry clock gates drove trees four buffers deep over the whole scoreboard,
since the placer puts bit k of every entry side by side. A scan hop or a data
path between two entries therefore parted from the other side at the clock
root, and the clock derates fell on some 110 ps of latency on each side. Each
gate with more than 24 registers is now copied, one copy for each cluster of
up to 24 of them, and placed among them (566 copies, 711 gates in all); the copies join the tree
at leaf level. The scan chains go from each clock leaf to the leaf that shares
the deepest branch with it. Scan hold cells fell from 3,291 to 734.

Macro inputs need 50 ps of hold, and the macros were clocked with their
registers. Each macro's new clock gate now hangs five levels above the nearest
leaf of ungated registers, halfway to the macro, with a BUFx16f beside the
macro's clock pin, so the macro is clocked ahead of its registers. Macro
input hold cells fell from 1,089 to 224, while paths out of ``rd_out`` gained
the same lead.

Hold repair padded ends that met its margin. On global routes the margin of
0 still padded 1,924 ends that met hold, and on extracted wires a margin of
6 ps padded 1,948 ends where 32 missed. Every stage now repairs only ends under
its margin (the router's own option, in tools/hooks/repair_hold.tcl): 6 ps at
the tree on estimated wires, misses only on global routes, and 2 ps on
extracted wires in the ECO of run 8 (5 ps from run 10, section 1). Padding
every end to 6 ps on extracted wires was wrong for the margin's purpose:
release 1.0's flow read hold at FF within 0.2 ps of sign-off's (+9.3 against
+9.1 ps), and the clock uncertainty, derates and aging already stand in the
check. The 5 ps of run 10 cover OpenROAD's extraction, which the own coupled
timing check reads, and which gave hold up to 2.4 ps worse than the router's. The ECO also times FF on the plain extraction beside the buses'
parasitics, since on those alone some data paths read up to 4 ps better than
on the final extraction. The derates and uncertainties are unchanged.

Setup repair rebuilt a design that met setup. At the tree of release 1.0 one
end was 0.01 ps under the 10 ps margin, and the repair removed 6,655
buffers, added 9,835 and resized 18,390 cells, most of them on paths that met
(the repair's own message). Setup repair now changes the cells of failing
paths only (tools/hooks/repair_setup.tcl). The tree of run 8 misses setup by
87.2 ps before repair; global-route repair and the ECO close it.

The scan enable reached its 16,286 pins through 1,695 small buffers and
inverters of timing-driven placement. It changes only between shift and
capture, with eight cycles to settle, so it now gets a tree of BUFx12f, each
for a cluster of up to 32 pins (525 buffers after repair).

The macros' clock pins were charged on every edge (2.29 mW each). Each
macro's clock now goes through a clock gate enabled by its chip enable (RTL
commits 9aac3d7 and 105ad14, review rows G1 to G12). Sign-off's power fell
from 40.7 to 24.1 mW.

3. Before and after
===================

The figures of release 1.0 and of run 8 are listed below.

==================================  =================  =================
Figure                              Release 1.0        Run 8
==================================  =================  =================
Synthesized cells                   39,947             39,841
Placed cells                        63,382             54,603
Hold cells                          7,493              1,814
Repair buffers and inverters        13,878             9,662
Scan enable buffers                 (in repair)        525
Clock buffers and inverters         1,595              1,510
Clock gates (placed)                135                711
Port buffers                        1,163              1,179
Cell area                           10,533 um2         10,156 um2
Wire length                         522 mm             545 mm
Setup slack, SS, sign-off           +49.6 ps           +24.8 ps
Hold slack, FF, sign-off            +9.1 ps            +2.2 ps
Power at TT, workload, sign-off     40.7 mW            24.1 mW
Static IR drop, sign-off            1.11%              0.73%
IR drop with SRAMs at 3 mW (own)    not run            1.34% on VDD and 0.94% on VSS
==================================  =================  =================

Hold cells by class and by the stage that inserted them are listed below.

====================================  ===========  ================================
Class                                 Release 1.0  Run 8 (tree, route, ECO)
====================================  ===========  ================================
Scoreboard                            1,046        217 (179, 12, 26)
Macro inputs                          1,089        224 (220, 4, 0)
Scan stitches                         3,291        734 (721, 12, 1)
Ports                                 633          564 (547, 1, 16)
Rest                                  1,434        75 (73, 2, 0)
Total                                 7,493        1,814 (1,740, 31, 43)
====================================  ===========  ================================

Repair buffers and inverters by reason are listed below.

====================================  ===========  =======
Reason                                Release 1.0  Run 8
====================================  ===========  =======
Timing-driven placement               7,242        8,332
Setup repair                          5,980        0
Slew and load                         656          1,330
====================================  ===========  =======

More of the placement's buffers stand in run 8 because setup repair no
longer rebuilds the design: at the tree of release 1.0 it removed 6,655
buffers, most of them placed by timing-driven placement, and added 9,835 of
its own.

Power by kind, from sign-off's power report, is listed below.

==================================  ===========  =======
Kind                                Release 1.0  Run 8
==================================  ===========  =======
Macros, Liberty                     24.55        6.31
Macros, added by the limits         6.00         6.00
Flip-flops                          3.61         3.64
Clock tree buffers                  1.95         3.31
Clock gates                         0.06         0.37
Logic and tie cells                 1.26         1.29
Repair buffers and inverters        2.72         2.84
Hold cells                          0.39         0.12
Port buffers                        0.17         0.21
Total                               40.7         24.09
==================================  ===========  =======

All figures are in mW at TT on the workload. The macros' Liberty power fell
by 18.2 mW with their clocks gated: in the workload their chip enables are
high in 23.2% of cycles on banks 0 to 3, 19.7% on banks 4 to 7, 38.4% on the
descriptor table and never on the reply queue, which now draws its 0.13 mW
of leakage only. The gate copies cost power: the clock tree and the gates
draw 1.7 mW more than in release 1.0, since each copy and the buffers of its
cluster switch on every edge. The scan enable buffers (0.004 mW) are counted
with the repair buffers in release 1.0.

4. Layout
=========

The final layout is shown in doc/ame_layout.png.

.. image:: ../doc/ame_layout.png
   :width: 480

5. Failed or unchecked
======================

* The first build of release 1.1 from an empty folder, ``make signoff
  SIGNOFF_FLAGS=--record`` of commit 57d0882, gave SIGNOFF PASS with 29
  checks passed and a power of 24.1 mW, but two own checks failed. The clock
  layer report found one trunk net of a gate copy with 0.16 um of M7, and
  the clock report found the macro gates, then placed at the macro pins,
  driving 87 ps of slew on their outputs and 66 ps at the macro pins at SS
  (limit 50 ps; sign-off judges clock slew at TT only and passed). Commit
  0dea1ca puts a buffer at each macro pin and each gate halfway to it. The M7
  wire had no fix of its own: the router placed none on the layout of
  0dea1ca, and may again on another.
* Run 9's coupled timing check (an own check) failed: on OpenROAD's
  extraction hold at FF read -0.2 ps without the chip's buses and -0.1 ps
  with them grounded, +3.3 ps with them switching, where sign-off read
  +2.2 ps. The ECO keeps 2 ps of hold margin on the router's extraction, and
  OpenROAD's reads up to 2.4 ps worse. A scratch build with 5 ps passed the
  check (+4.0, +3.7 and +5.2 ps; 54,689 placed and 1,900 hold cells), and
  run 10 passed with it.
* Run 8's record was written by a whole sign-off run on a build made stage by
  stage, not by ``make signoff`` from an empty folder; run 9 is the build from
  an empty folder.
* Hold at FF is met by +4.3 ps in run 10, against +9.1 ps in release 1.0,
  since the ECO now keeps 5 ps of margin on extracted wires. The clock uncertainty (8 ps
  for hold), the derates and the aging term are unchanged.
* The gate copies cost 1.7 mW of clock power for some 1,900 hold cells fewer;
  no layout with copies and a cheaper tree below them was tried.
* Sign-off's static drop takes the gated SRAMs below 3 mW; ``make ir-sram``
  takes them at 3 mW (1.34% on VDD and 0.94% on VSS, run 9). The own check reads the same layout
  about 1.7 times worse than sign-off's model on release 1.0, and the cause of
  that gap was not found.
* DRC judged two draws of 66 windows each (runs 8 and 9) on this layout.
* The design's own bench still catches 29 of 30 mutants; the inverted clock
  pin of a clock gate is caught only by the extra bench.
* A descriptor write in the very first cycle after a reset is not exercised
  by any run of the locked testbench (review row of the macro clock gates).
* Three targets of section 4 of the task were met in the first attempt that
  reached sign-off; the placed-cell target is met by 397 cells.
