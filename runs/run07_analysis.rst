===========================================================
Run 7: cells and power of release 1.0, targets of 1.1
===========================================================

1. What was run
===============

Run 7 reads the release 1.0 layout, the run 6 build of commit 41fd875, and
its sign-off report. Nothing in the design or the flow was changed. The
make targets below were run on that build with ``RECORDS_BUILD``,
``RECORDS_LAYOUT`` (its 8_final.def) and ``RECORDS_SIGNOFF`` pointed at it,
and their outputs were read.

========================  ========================================================
Target                    Reads
========================  ========================================================
``make hold-classes``     the DEF of every stage from placement to the final
                          layout, and the stage logs
``make repair-buffers``   the same DEFs and logs
``make hold-paths``       a copy of 4_place.odb, with flow/cts.tcl run again up
                          to ``report_stage tree`` and up to setup repair
``make power-split``      sign-off's power/instances.tsv, report.json and
                          activity/activity.tcl
``make cell-table``       the final DEF and the synthesized netlist
========================  ========================================================

2. Hold cells
=============

Hold repair names every cell that it adds ``holdN``. The names that are new
in each stage's database match the stage logs' ``Inserted N hold buffers``
exactly (RSZ-0032). The tree stage added 4,668 and the route stage 1,966. The
logs' 4,619 and 1,964 come from the hold step proper; the other 49 and 2 were
added by the hold pass inside setup repair (``Found 84 endpoints with hold
violations``). No hold cell of one stage is gone in a later one.

A hold cell is classed by the endpoints in its fan-out: its chain of hold
cells, then buffers and logic up to the first register, macro or output
port. Where the endpoints fall in several classes, the first class of the
table counts. This is so for 1,227 cells. The last column counts cells whose
chain starts at an input port or its port buffer. The table is the output of
``make hold-classes`` on the release 1.0 layout (run 6 build, commit
41fd875).

====================================  =====  ========  ===========  =====  =====  ==============
Class                                 Tree   Route     ECO, first   ECO    Total  From a port
====================================  =====  ========  ===========  =====  =====  ==============
Scoreboard (u_engine.u_scoreboard)    554    348       129          15     1,046  172
Macro inputs                          980    17        87           5      1,089  0
Scan stitches (SI)                    1,857  1,042     345          47     3,291  7
Ports                                 513    116       1            3      633    504
Rest                                  764    443       192          35     1,434  0
Total                                 4,668  1,966     754          105    7,493  683
====================================  =====  ========  ===========  =====  =====  ==============

Of the scan class, 2,613 stitches end in the scoreboard's entries
(``g_entry``). Of the scoreboard class, 468 end in the entries and 567 in the
scoreboard's own stage registers (``sb_item``, ``stage_payload``,
``skid_item``, ``sb_data``). The rest is mostly the receive path
(``u_rx.in_beat`` 493, ``u_rx.queue_entry`` 149) and the reply merge (241).
The hold cells are HB1xp67 (4,119), HB2xp67 (1,078), HB3xp67 (1,438), HB4xp67
(745) and 113 buffers.

The cell table counts the same 7,493 cells as hold cells. It also holds
4,680 delay cells (HB) that carry other names: 4,400 repair buffers, 201
input and 2 output port buffers and 77 slew buffers. Sizing chose HB1xp67
for them as the smallest buffer left free, since the flow frees the HB
cells for hold repair. They are counted as repair or port buffers, not as
hold cells.

3. Clock structure behind the hold paths
========================================

The tree stage was run again from a copy of the placed database. After
``report_stage tree`` 4,140 endpoints failed hold, and after setup repair,
the last step before hold repair, 3,825 did. The worst of them is the one
in the tree stage's log, ``g_entry[18].data[8]`` at -65.7 ps. The failing
endpoints after setup repair are split below by class and start point
(``make hold-paths``, release 1.0 placed database).

==============================  ================  =====================
Endpoint                        From a register   From an input port
==============================  ================  =====================
Scoreboard                      42 (-7.6 ps)      1,396 (-65.7 ps)
Macro inputs                    431 (-51.5 ps)    0
Scan inputs                     1,361 (-25.3 ps)  3 (-62.8 ps)
Other registers                 6 (-1.9 ps)       586 (-53.8 ps)
==============================  ================  =====================

The worst path of each large class is taken apart below, from the full
clock-expanded reports. The split is the last pin common to the launch and
capture clock paths. The derate cost is the slack gained when the clock
derates are set to 1.0.

==============================================  ======  =================  =============  ======  =======
Worst path, slack                               Corner  Split after        Below split    Credit  Derates
==============================================  ======  =================  =============  ======  =======
``ac_rsp_data[8]`` to ``g_entry[18]``, -65.7    SS      ``clkbuf_leaf_4``  116.6 / 162.1  none    52.8
``in_beat[62]`` to ``g_bank[0]``, -51.5         FF      ``clkbuf_1_0__f``  90.3 / 130.3   16.4    19.9
``u_registers.execute`` SI, -25.3               SS      ``clkbuf_1_0__f``  142.9 / 206.1  27.4    23.2
``skid_beat[192]`` SI from scan-in, -62.8       SS      ``clk_root``       174.9 / 234.8  none    48.9
``sb_item[112]`` to ``stage_payload``, -7.6     FF      ``clk_root``       106.9 / 137.9  11.6    22.7
==============================================  ======  =================  =============  ======  =======

All times are in ps. Below split gives the launch and the capture clock
latency below the split, credit the reconvergence credit, and derates the
slack that the clock derates cost.

Port paths. An input delay is counted from the clock of a port register, here
``u_request_port.u_queue.head_data[16]`` behind its clock gate. The timer
gives no reconvergence credit between that reference clock and the capture
clock. The common tree down to ``clkbuf_leaf_4`` therefore counts 137.8 ps
at its early derate (0.95) on the launch side and 173.1 ps at its late
derate (1.15 cells, 1.09 nets) on the capture side. Below the split the entry's data register
hangs under its own clock gate (``g_entry[18].u_data_gate``) and a BUFx4 leaf
of 44.6 ps, so it is clocked 45.5 ps after the reference register. The port
data then arrives through one input buffer, 29 ps after the reference clock::

    254.4   input external delay
    283.7   data arrival time
    335.2 ^ u_engine.u_scoreboard.g_entry[18].data[8]$_DFF_P_/CLK
      0.0   clock reconvergence pessimism
    -65.7   slack (VIOLATED)

With the clock derates at 1.0 the path still misses by 12.9 ps: the skew
of the gated entry branch alone breaks hold. These 1,985 port endpoints
take 683 hold cells, one near each port bit.

Macro inputs. The macros are clocked from their own BUFx16f buffer one level
below a trunk buffer (``cts.tcl``, macro clock pins on the register tree),
and their Liberty hold time is 50 ps. The arrays' write data come from
``u_rx.in_beat`` through one inverter, clocked behind ``u_rx.u_in_gate``, which
sits 40 ps earlier than the macro's pin below the split.

Scan stitches. After the tree the chains were reordered by clock leaf, and
2,066 hops between leaves were left (tree stage log). A hop between two
leaves of different depth sees the whole latency difference below their
split (63.2 ps on ``u_registers.execute``), against a QN to SI path of one
wire.

The grade's one late clock derate serves setup and hold, so every hold path
pays 4% aging on its capture clock and 5% OCV on both sides below the split.
On the paths above that costs 20 to 53 ps, of which the port paths pay the
most because they also get no reconvergence credit.

4. Repair buffers
=================

The repair steps name their buffers by kind (``rebuffer``, ``load_slew``), and
the stage follows from the first database that holds the name. The table
is the output of ``make repair-buffers`` on the release 1.0 layout (run 6
build); the last two columns count HB delay cells among them and cells of
that kind removed by a later stage.

========================================  =====  =====  =====  =====  =====  ======  =====  =======
Reason                                    Place  Tree   Route  ECO 1  ECO 2  Total   HB     Removed
========================================  =====  =====  =====  =====  =====  ======  =====  =======
Limits in timing-driven placement         7,242  0      0      0      0      7,242   612    2,677
Setup repair (rebuffering)                0      5,980  0      0      0      5,980   3,788  0
Slew and load (design repair)             396    175    82     2      1      656     77     70
Repair buffers and inverters, total                                          13,878  4,477
Port buffers                              1,163  0      0      0      0      1,163   203    0
Clock tree                                0      1,595  0      0      0      1,595   0      0
========================================  =====  =====  =====  =====  =====  ======  =====  =======

Design repair found only slew violations in every stage (328 at placement,
75 at the tree, 30 at routing, 12 and 3 in the ECO rounds), and no
capacitance, fanout or length violation, so no buffer is counted for
capacitance. The global placer's own design repair (``GPL-0107``, 856 um2 and
83 um2 of added area) does not split its buffers by limit, and they share
the ``rebuffer`` name with setup repair; they are told apart by stage only.
Setup repair at the tree stage removed 6,655 buffers and inserted 9,835
(``RSZ-0059``, ``RSZ-0040``), so 2,677 of the placer's buffers went and
5,980 new ones stay. Of these, 3,788 were sized down to HB1xp67.

5. Power
========

Sign-off reports 40.7 mW on the workload at TT. Its instance table is split
below by kind of cell (``make power-split`` on the run 6 sign-off report).
The table holds every instance, and sign-off adds 0.6 mW to each macro on
top of its Liberty power, as the specification states, which is the row of
added macro power.

================================  ======  ========  =========  =======  ======  =====
Kind                              Cells   Internal  Switching  Leakage  Total   Share
                                          mW        mW         mW       mW
================================  ======  ========  =========  =======  ======  =====
Macros, Liberty                   10      22.950    0.315      1.289    24.554  60.3%
Macros, added by sign-off                                               6.000   14.7%
Flip-flops                        16,141  3.381     0.180      0.047    3.607   8.9%
Repair buffers and inverters      13,878  0.764     1.937      0.023    2.723   6.7%
Clock tree buffers                1,595   0.846     1.098      0.008    1.952   4.8%
Logic and tie cells               22,977  0.555     0.679      0.026    1.260   3.1%
Hold cells                        7,493   0.209     0.174      0.002    0.385   0.9%
Port buffers                      1,163   0.058     0.107      0.001    0.167   0.4%
Clock gates                       135     0.050     0.007      0.000    0.057   0.1%
Total                                                                   40.706
================================  ======  ========  =========  =======  ======  =====

Each macro's Liberty power is about 2.45 mW, almost all of it internal power
of the clock pin (1.345 pJ an edge), which is charged at every edge whatever
``ce_in`` does. The share of cycles with ``ce_in`` high in the workload, from
its static probability in sign-off's activity file, is listed below.

========================================  ===============  ============  ===========
Macro                                     Cell             mW            ce_in high
========================================  ===============  ============  ===========
``u_arg_store.g_bank[0..3].u_bank``       fakeram_256x64   2.45 to 2.48  23.2%
``u_arg_store.g_bank[4..7].u_bank``       fakeram_256x64   2.44 to 2.47  19.7%
``u_desc_table.u_table``                  fakeram_256x128  2.45          38.4%
``u_reply_gen.u_queue``                   fakeram7_64x256  2.42          0.0%
========================================  ===============  ============  ===========

The reply queue's RAM is never enabled in the workload and still takes
2.42 mW plus the added 0.6 mW. Of the cell power, the repair buffers switch more
than all of the logic, and the clock tree and flip-flops together take
5.6 mW.

6. Cell count and the targets of release 1.1
============================================

Release 1.1 aims at no more than 55,000 placed cells and 3,500 hold cells.
The targets are settings of the records (``RECORDS_PLACED_TARGET`` and
``RECORDS_HOLD_TARGET`` in scripts/records.mk), and ``make cell-table`` now
prints both counts against them and fails when either is over. On the
release 1.0 layout it failed as it must::

    cell_table: placed cells   63382, target at most   55000, over
    cell_table: FAIL, 63382 placed cells, 8382 over the target of 55000
    cell_table: hold cells      7493, target at most    3500, over
    cell_table: FAIL, 7493 hold cells, 3993 over the target of 3500
    make: *** [scripts/records.mk:72: cell-table] Error 1

The cell table's hold cells (7,493) are the cells of section 2, by the same
name rule.

7. Causes
=========

Hold cells. Almost half the hold cells (3,291) are scan stitches, and 2,613
of them end in the scoreboard's entries. Each of the 32 entry clock gates
starts a small tree of its own, so the entries sit one gate and one or two
leaf levels below their neighbours, and the chains still cross leaves 2,066
times after the reorder. The port class and the scoreboard's port paths
come from input delays counted from a gated port register with no
reconvergence credit, so the common tree pays the whole derate spread. The
macro class comes from the macros' 50 ps hold time against write data one
inverter from ``u_rx.in_beat``. Because one clock derate serves setup and
hold, every hold path pays the aging term on its capture clock as well.

Repair buffers. Most of them are not there for a limit. Timing-driven
placement adds 9,919 buffers before the tree exists, and setup repair at
the tree stage tears out 6,655 and adds 9,835 again. The 4,400 HB1xp67 cells
among them are slow buffers that the sizer found free because the flow frees
the HB cells for hold repair.

Power. Three quarters of the power (30.6 mW) are the ten fake RAMs, charged
per clock edge and not per access, and a fifth of that is the margin that
sign-off adds. No change of cells moves that part, and a clock gate on a
RAM's clock would move it only if the RAM's model charged per enabled edge.

8. What failed or stays unchecked
=================================

* ``make cell-table`` fails on the release 1.0 layout, as it must for
  release 1.1's targets (section 6).
* Only the cell table's new targets were seen to fail on a bad input. The
  other new scripts (hold classes, repair buffers, power split, the split of
  the hold paths) each fail on a missing file or a count that does not add
  up, but no bad input was run through them.
* The classes of section 2 follow the fan-out through logic, and 1,227 hold
  cells reach endpoints of more than one class. Their class follows the
  order of the table and not the path that hold repair was fixing, which
  the databases do not record.
* The global placer's buffers and those of setup repair share one name, and
  the placer's are not split by limit in its log (section 4).
* The tree stage was timed again on estimated parasitics, as in the flow;
  the later stages' hold paths were not taken apart.
* The power figures rest on the fake RAMs' Liberty power and the margin
  that sign-off adds, not on a RAM model. No run has tried the causes of
  section 7 on a layout.
