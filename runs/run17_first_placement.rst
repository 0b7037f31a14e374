=============================================================
Run 17: the first 1 GHz placement
=============================================================

1. What was run
===============

Run 17 implements release 1.3's folded RTL again, from an empty build
folder, at the 1 GHz grade, and lists its failing classes the way run 16
listed them on release 1.3's final layout. The sources are those of commit
efe3cd8, which brought the speed grade into the constraints and runs the
flow at 1 GHz, with the fetch folded into the RTL and no timing fix. The
flow ran synthesis, floorplan, power grid, placement and clock tree at 4
threads in a worktree of that commit, unchanged, in under a minute. WT was
that worktree and OUT run 17's own build folder::

    git worktree add $WT efe3cd8
    ln -s $OUT $WT/build
    make -C $WT cts THREADS=4

The placed DEF (SHA-256 beginning ``3aba6c058acb5bec``) and the clock tree
DEF (``f93215f0aef23dde``) were then timed by ``scripts/grade_classes.tcl``
of the working tree, which now takes ``CLASS_SPEF=estimate``. An estimate
session reads the views and the DEF, takes the flow's wire values (the
kit's layer and wire RC, clock wire on M5), estimates the wires from the
placement and reads the functional constraints with the scan enable live,
as the flow's stages read them. Clocks are ideal unless ``CLASS_TREE=1``
says the tree is built, in which case they are propagated and the port
budgets take their reference pin. Each session ran in OpenROAD 26Q2's timer
at 4 threads with the views of one corner. The constraints and grade were
those of efe3cd8 (SHA-256 beginning ``ff3837253e7de5a4`` and
``0b9cec6146354b86``, as in run 16), and so were the settings that the
session reads. The sessions were run as below::

    AME_GRADE=1ghz CLASS_CORNER=SS \
        CLASS_DEF=$WT/build/ame/4_place.def CLASS_SPEF=estimate \
        CLASS_OUT=$OUT/classes/place_SS \
        openroad -no_splash -exit -threads 4 scripts/grade_classes.tcl
    AME_GRADE=1ghz CLASS_CORNER=SS CLASS_TREE=1 \
        CLASS_DEF=$WT/build/ame/5_cts.def CLASS_SPEF=estimate \
        CLASS_OUT=$OUT/classes/cts_SS \
        openroad -no_splash -exit -threads 4 scripts/grade_classes.tcl
    python3 scripts/grade_classes.py $OUT/classes/cts_SS/endpoints.txt

The hold session at FF on the clock tree DEF takes ``CLASS_CORNER=FF``. The
placement session took 31 s and 0.66 GB, and the tree sessions 78 s (SS)
and 111 s (FF) at 1.3 GB each.

The new inputs were seen to stop the session with a FAIL line in run 17::

    FAIL grade_classes: CLASS_TREE=1, but .../4_place.def has no clock root
    FAIL grade_classes: CLASS_TREE=0, but .../5_cts.def has a clock root
    FAIL grade_classes: unknown CLASS_TREE '2', give 0 or 1
    FAIL grade_classes: CLASS_TREE=0 needs CLASS_SPEF=estimate, a routed layout has its tree

The second line also comes when ``CLASS_TREE`` is left out on a tree DEF.
The SPEF path was checked by writing the tree DEF's estimate to a SPEF and
timing that with ``CLASS_SPEF`` set to it: the session gave the same 128
failing lines as the estimate session, and the same class table.

2. Stage figures
================

The flow's own figures for run 17 are listed below, from the placement log
(SS, ideal clocks) and the clock tree log (both corners, propagated clocks,
on the tree as built and after the stage's repair), in ps.

=================  =========  ==========  ==========
Figure             Placement  Tree built  Tree after
                                          repair
=================  =========  ==========  ==========
Setup WNS, SS      +47.6      -155.5      -125.3
Setup TNS, SS      0.0        -14,769.9   -8,964.0
Hold WNS, SS       not given  -61.9       +14.5
Setup WNS, FF      not given  +147.0      +160.9
Hold WNS, FF       not given  -46.7       +6.0
=================  =========  ==========  ==========

The lines of the clock tree log::

    tree   ss  setup_wns    -155.5 ps  setup_tns    -14769.9 ps  hold_wns    -61.9 ps
    tree   ff  setup_wns     147.0 ps  setup_tns         0.0 ps  hold_wns    -46.7 ps
    cts    ss  setup_wns    -125.3 ps  setup_tns     -8964.0 ps  hold_wns     14.5 ps
    cts    ff  setup_wns     160.9 ps  setup_tns         0.0 ps  hold_wns      6.0 ps
    clk period_min = 1072.48 fmax = 932.42
    reg_clk period_min = 434.38 fmax = 2302.14

and of the placement log::

    worst slack max 47.6
    tns max 0.0

The placement's worst path in run 17 runs from
``u_engine.u_scoreboard.completion_tag[2]`` to
``u_engine.u_completion.writeback_data[13]``. Timing-driven global placement
gave 18.3 ps worst slack. The design area is 18,114 um2 (60% of the core),
with 16,141 scan flip-flops and 8.2% of the cells SLVT. By its own estimate
of the layout, synthesis met the 1000 ps clock with 9 ps to spare. The
minimum periods above leave the port paths out. After the tree's repair, 9
clock pins are over the 50 ps clock slew limit by 3.3 to 6.3 ps, seven of
them the clock pins of the macro gates. Hold repair at the tree put 608
delay cells at input ports and made 4 output port buffers delay cells.

3. Results
==========

The totals of run 17's sessions are listed below.

================================  =============  =============  =============
Figure                            Placement, SS  Tree, SS       Tree, FF
================================  =============  =============  =============
Check                             setup          setup          hold
Clocks                            ideal          propagated     propagated
Worst slack                       +47.5 ps       -127.9 ps      +3.0 ps
Failing endpoints                 0              128            0
Total negative slack              0              -9,293.4 ps    0
Classes                           0              11             0
Drivers without parasitics        193            46             46
================================  =============  =============  =============

At placement run 17 finds no failing endpoint, as the flow's own report
found none, so there is no class table at placement. On the tree, run 17's
-127.9 ps is 2.6 ps below the stage log's -125.3 ps, and the gap comes with
the DEF. Two side sessions of run 17 in the layout tool, with both corners
as the stage reads them, gave -127.6 ps on the DEF and -124.6 ps on the
stage's database. The layout tool prices a clock trunk by the layers the
net is assigned to, which the DEF does not carry, so an estimate from the
DEF takes the M5 clock wire instead. This is taken to be the cause, but it
was not isolated. The 46 drivers without parasitics are 41 read outputs of the
descriptor table's macro, 2 register address ports and 3 cell outputs. At
placement the other 147 are the two clock ports and the outputs of the 145
clock gates, all on the ideal clocks.

4. Setup classes on the clock tree
==================================

The classes of run 17 on the clock tree at SS, 1 GHz, are listed below,
worst first, grouped as in run 16. Slacks are in ps, depth counts the cells
between the start and end cells, the Vt mix gives those cells as
LVT/SLVT/RVT in percent over the class, and distance is in um.

========================================  ======================================================  =====  ======  ======  ========  =======  ==========
Start group                               End group                                               Count  Worst   Median  Depth     Vt mix   Distance
========================================  ======================================================  =====  ======  ======  ========  =======  ==========
``ports ac_*``                            ``u_engine.u_scoreboard.g_entry[*].u_data_gate ENA``    96     -127.9  -86.0   12 to 13  20/80/0  57 to 107
``u_host_read.head``                      ``u_arg_store.g_bank[6].u_bank.u_macro_gate ENA``       1      -78.5   -78.5   21        29/71/0  157
``ports host_*``                          ``u_host_read.g_entry[*].u_gate ENA``                   21     -73.0   -51.9   7 to 8    34/66/0  83 to 169
``ports ac_*``                            ``u_engine.u_scoreboard.entry_waiting``                 1      -43.6   -43.6   17        18/82/0  9
``u_host_read.head``                      ``u_arg_store.g_bank[7].u_bank.u_macro_gate ENA``       1      -42.1   -42.1   19        26/74/0  163
``u_host_read.head``                      ``macro u_arg_store.g_bank[*].u_bank.u_macro ce_in``    1      -41.1   -41.1   21        33/67/0  228
``u_host_read.head``                      ``u_arg_store.g_bank[5].u_bank.u_macro_gate ENA``       1      -35.5   -35.5   18        33/67/0  99
``u_engine.u_scoreboard.sb_item``         ``u_engine.u_reply_merge.u_queue.u_second_gate ENA``    2      -34.1   -19.0   22 to 23  33/67/0  108 to 120
``u_engine.u_scoreboard.sb_item``         ``u_engine.u_reply_merge.u_queue.u_head_gate ENA``      2      -27.1   -14.0   21        33/67/0  53 to 114
``u_host_read.head``                      ``u_arg_store.g_bank[4].u_bank.u_macro_gate ENA``       1      -26.9   -26.9   18        33/67/0  92
``u_engine.u_scoreboard.completion_tag``  ``u_engine.u_completion.writeback_data``                1      -11.3   -11.3   25        52/48/0  17
========================================  ======================================================  =====  ======  ======  ========  =======  ==========

The ten worst endpoints of run 17 all end on the entry data gates of the
first class, from ``ac_rsp_tag[1]``, at -127.9 to -117.4 ps. The ce_in class
has one endpoint, bank 7's macro.

The known classes were measured in run 17 at both stages whether they fail
or not, and are listed below in ps beside run 16's 1 GHz figures.

======================  ==========  ==========  ==========
Item                    Run 17,     Run 17,     Run 16
                        placement   tree
======================  ==========  ==========  ==========
Bank 0 gate enable      +256.7      +38.8       -20.0
Bank 1 gate enable      +236.9      +14.9       +14.4
Bank 2 gate enable      +262.2      +31.0       +51.3
Bank 3 gate enable      +259.9      +28.6       +3.4
Bank 4 gate enable      +216.8      -26.9       -43.7
Bank 5 gate enable      +216.1      -35.5       -69.1
Bank 6 gate enable      +182.4      -78.5       -107.2
Bank 7 gate enable      +233.0      -42.1       -125.4
Data gate enable        +149.7      -127.9      -83.1
Release                 +73.4       -43.6       -54.4
Stray flag              +161.4      +28.5       +114.7
Allocate, stage side    +108.5      +10.5       -116.3
Allocate, address side  +222.4      +131.6      +47.2
======================  ==========  ==========  ==========

Between placement and tree every item loses 91 to 278 ps. With ideal
clocks the port budgets count from the clock edge. On the tree they count
from a reference register (``u_engine.u_scoreboard.g_entry[26].payload[172]``,
clock at 330.8 ps), the launching registers are clocked at 320.9 to
348.5 ps, and the clock gates at most of these ends at 117.9 to 207.5 ps.

5. Comparison with run 16
=========================

Run 16 timed release 1.3's final routed layout on its extraction with the
chip's buses, and run 17 an unrouted tree on estimated wires. The two are
compared by class. A slack moves between them with routing, coupling and
the different placement. Of run 16's 40 classes, the 11 below keep failing
endpoints in run 17's tree, and run 17 has no class that run 16 lacks.

========================================  ======================================================  ========  ========  ========  ========
Start group                               End group                                               Run 16    Run 16    Run 17    Run 17
                                                                                                  count     worst     count     worst
========================================  ======================================================  ========  ========  ========  ========
``ports ac_*``                            ``u_engine.u_scoreboard.g_entry[*].u_data_gate ENA``    96        -83.1     96        -127.9
``u_host_read.head``                      ``u_arg_store.g_bank[6].u_bank.u_macro_gate ENA``       1         -107.2    1         -78.5
``ports host_*``                          ``u_host_read.g_entry[*].u_gate ENA``                   14        -28.7     21        -73.0
``ports ac_*``                            ``u_engine.u_scoreboard.entry_waiting``                 11        -54.4     1         -43.6
``u_host_read.head``                      ``u_arg_store.g_bank[7].u_bank.u_macro_gate ENA``       1         -125.4    1         -42.1
``u_host_read.head``                      ``macro u_arg_store.g_bank[*].u_bank.u_macro ce_in``    2         -28.0     1         -41.1
``u_host_read.head``                      ``u_arg_store.g_bank[5].u_bank.u_macro_gate ENA``       1         -69.1     1         -35.5
``u_engine.u_scoreboard.sb_item``         ``u_engine.u_reply_merge.u_queue.u_second_gate ENA``    5         -130.7    2         -34.1
``u_engine.u_scoreboard.sb_item``         ``u_engine.u_reply_merge.u_queue.u_head_gate ENA``      5         -122.9    2         -27.1
``u_host_read.head``                      ``u_arg_store.g_bank[4].u_bank.u_macro_gate ENA``       1         -43.7     1         -26.9
``u_engine.u_scoreboard.completion_tag``  ``u_engine.u_completion.writeback_data``                64        -127.2    1         -11.3
========================================  ======================================================  ========  ========  ========  ========

The other 29 classes of run 16 have no failing endpoint in run 17. They
are every other class from ``sb_item`` (into ``u_sb_data_gate``,
``u_sb_gate``, the request port's queue, ``entry_pending``,
``entry_valid``, ``credits``, ``credit_none`` and the notify queue), those
from ``u_rx.ds_entry``, the register counters, ``put_bank_read`` and the
core reset synchronizer, the rest of ``completion_tag``'s, bank 0's gate,
the host read's output gate and the descriptor table's gate.

5.1 Responses into the entry data gates
---------------------------------------

In run 17 the class is worse than in run 16 and keeps all 96 ends. The tag
arrives at 780.8 ps (the 450 ps budget from the reference pin at 330.8 ps),
and the worst gate's clock pin is at 179.6 ps, three buffers under the
root and 151.2 ps ahead of the reference. The path takes 418.6 ps after the
budget, where run 16's took 384.5 ps. Four of its 13 cells are LVT, among
them the AND4 and the two slew buffers after it, which take 156.2 ps. Run
16's 14 cells were all SLVT.

5.2 Argument bank gates and bank 7's macro
------------------------------------------

Banks 4 to 7 and bank 7's ``ce_in`` fail in run 17, and banks 0 to 3 pass
by 14.9 to 38.8 ps. Every path starts at ``u_host_read.head[3]``, clocked at
348.5 ps behind eight clock buffers, and shares its first 17 cells, up to
``load_slew14748`` at 986.4 ps. The gates hang on the first buffer below
the root (clocked at 117.9 to 124.1 ps), so the gate's clock leads the
launch by 224.4 to 230.7 ps, less a reconvergence credit of 18.8 ps (banks 6 and 7)
or 29.4 ps (banks 4 and 5). Bank 6 is the worst of them because its enable
takes four more cells (117.7 ps) after the shared part, where bank 7's
takes two.

5.3 Host read entry gates
-------------------------

The host read entry gates fail over 21 ends in run 17 against 14 in run 16.
``host_arg_rsp_ready`` arrives at 830.8 ps (500 ps budget) into gates
clocked at 211.1 ps. Of the worst path's 8 cells, a hold delay cell put in
by the tree's hold repair takes 62.3 ps and two slew buffers 106.7 ps.

5.4 Release of an entry
-----------------------

The release path shares the response path up to ``_45581_`` and ends on
``entry_waiting[27]`` through a hold delay cell of 61.8 ps. Run 17 has one
failing end here, run 16 eleven.

5.5 Reply merge queue gates
---------------------------

From ``sb_item[231]`` (clock at 336.0 ps behind a copy of ``u_sb_gate``)
the path runs through the stage's address compare (XNOR2, AO33, two AND5)
to the reply merge queue's gate copies. In run 17 the second gate fails by
34.1 ps and the head gate by 27.1 ps, two ends each, against five each in
run 16 at -130.7 and -122.9 ps.

5.6 Completion write-back
-------------------------

One end of run 16's 64 remains in run 17, ``writeback_data[13]`` at
-11.3 ps, on a path of 25 cells.

6. Hold at FF
=============

Run 17 finds no failing hold endpoint at FF on the tree, with +3.0 ps at
worst, where the stage log gives +6.0 ps. Of the known classes the release
path (``ac_rsp_tag[4]`` to ``entry_waiting[15]``) is closest, at +6.4 ps.
The data gate enable has +77.1 ps, the stray flag +45.5 ps, the allocate
loop +51.7 and +84.5 ps and the bank gates +198.2 to +251.6 ps.

7. Worst paths
==============

The worst path of each remaining class in run 17, on the tree at SS, 1 GHz,
is shortened below (launch clock, the first and last cells, capture clock).
The response path into entry 29's data gate::

                24.9    0.3  330.8 ^ u_engine.u_scoreboard.g_entry[26].payload[172]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                      450.0  780.8 ^ input external delay
     1    1.0   14.5    2.2  783.0 ^ ac_rsp_tag[1] (in)
     2    3.1   17.5   25.5  808.5 ^ input12929/Y (BUFx3_ASAP7_75t_L)
     ...
     3    6.2   30.9   39.5 1011.3 v _45581_/Y (AO21x2_ASAP7_75t_SL)
    10    5.9   36.8   25.7 1037.0 ^ rebuffer11764/Y (INVx2_ASAP7_75t_SL)
     3    4.5   40.4   58.9 1095.8 ^ _45623_/Y (AND4x2_ASAP7_75t_L)
     2   10.8   51.5   44.4 1140.2 ^ load_slew15371/Y (BUFx3_ASAP7_75t_L)
     2    9.2   44.7   52.9 1193.1 ^ load_slew15372/Y (BUFx3_ASAP7_75t_L)
                47.6    6.4 1199.4 ^ u_engine.u_scoreboard.g_entry[29].u_data_gate.u_cell_copy1/ENA (ICGx3_ASAP7_75t_R)
                            1199.4   data arrival time

     6   13.8   19.5   29.6 1177.8 ^ clkbuf_leaf_35_clk_tree14802/Y (BUFx16f_ASAP7_75t_L)
                20.2    1.8 1179.6 ^ u_engine.u_scoreboard.g_entry[29].u_data_gate.u_cell_copy1/CLK (ICGx3_ASAP7_75t_R)
                      -35.0 1144.6   clock uncertainty
                        0.0 1144.6   clock reconvergence pessimism
                      -73.1 1071.5   library setup time
                            -127.9   slack (VIOLATED)

Bank 6's gate enable, whose first 17 cells the other bank paths share::

    20   13.3   28.6   44.0  348.1 ^ clkbuf_leaf_170_clk_tree14802/Y (BUFx8_ASAP7_75t_L)
                28.6    0.4  348.5 ^ u_host_read.head[3]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
     2    3.3   48.4   84.9  433.4 v u_host_read.head[3]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
     5    5.6   27.6   39.0  472.5 v rebuffer376/Y (BUFx2_ASAP7_75t_SL)
     ...
     5   16.1   56.7   36.8  986.4 ^ load_slew14748/Y (BUFx4f_ASAP7_75t_L)
     1    0.7   14.4   36.0 1022.3 ^ _44372_/Y (OR3x1_ASAP7_75t_SL)
     1    0.6    9.4    7.5 1029.9 v rebuffer6262/Y (INVx1_ASAP7_75t_SL)
     1    3.1   35.2   20.0 1049.9 ^ rebuffer6261/Y (INVx1_ASAP7_75t_SL)
     2   12.2   57.7   45.5 1095.5 ^ load_slew15414/Y (BUFx3_ASAP7_75t_L)
                61.8    8.6 1104.1 ^ u_arg_store.g_bank[6].u_bank.u_macro_gate.u_cell/ENA (ICGx5_ASAP7_75t_R)
                            1104.1   data arrival time

     6   26.5   31.1   37.8 1114.0 ^ clkbuf_2_2_0_clk_tree14802/Y (BUFx16f_ASAP7_75t_L)
                33.0    3.9 1117.9 ^ u_arg_store.g_bank[6].u_bank.u_macro_gate.u_cell/CLK (ICGx5_ASAP7_75t_R)
                      -35.0 1082.9   clock uncertainty
                       18.8 1101.7   clock reconvergence pessimism
                      -76.1 1025.6   library setup time
                             -78.5   slack (VIOLATED)

Banks 7, 5 and 4 and bank 7's ``ce_in``, from ``load_slew14748`` on::

     5   16.1   56.7   36.8  986.4 ^ load_slew14748/Y (BUFx4f_ASAP7_75t_L)
     1    0.5   11.9   31.9 1018.3 ^ _44393_/Y (OR3x1_ASAP7_75t_SL)
     2   10.6   60.6   39.4 1057.7 ^ rebuffer6267/Y (BUFx2_ASAP7_75t_SL)
                65.8    9.7 1067.4 ^ u_arg_store.g_bank[7].u_bank.u_macro_gate.u_cell/ENA (ICGx5_ASAP7_75t_R)
                33.6    4.4 1118.4 ^ u_arg_store.g_bank[7].u_bank.u_macro_gate.u_cell/CLK (ICGx5_ASAP7_75t_R)
                       18.8 1102.2   clock reconvergence pessimism
                      -76.9 1025.3   library setup time
                             -42.1   slack (VIOLATED)

     1    6.5   45.7   48.8 1106.4 ^ rebuffer12473/Y (BUFx2_ASAP7_75t_L)
     1    8.4   57.3   54.9 1161.3 ^ load_slew14755/Y (BUFx2_ASAP7_75t_L)
                43.8    4.6 1165.9 ^ u_arg_store.g_bank[7].u_bank.u_macro/ce_in (fakeram_256x64)
     1   25.4   29.3   30.9 1188.4 ^ macro_clock14828/Y (BUFx16f_ASAP7_75t_L)
                22.7    2.7 1191.0 ^ u_arg_store.g_bank[7].u_bank.u_macro/clk (fakeram_256x64)
                      -50.0 1124.9   library setup time
                             -41.1   slack (VIOLATED)

     2   12.4   79.8   80.5 1066.9 ^ _44349_/Y (OR3x2_ASAP7_75t_L)
                80.6    4.6 1071.5 ^ u_arg_store.g_bank[5].u_bank.u_macro_gate.u_cell/ENA (ICGx5_ASAP7_75t_R)
                51.2    8.9 1123.6 ^ u_arg_store.g_bank[5].u_bank.u_macro_gate.u_cell/CLK (ICGx5_ASAP7_75t_R)
                       29.4 1118.0   clock reconvergence pessimism
                      -82.0 1036.0   library setup time
                             -35.5   slack (VIOLATED)

     2   11.0   70.9   75.4 1061.7 ^ _44323_/Y (OR3x2_ASAP7_75t_L)
                71.3    2.9 1064.7 ^ u_arg_store.g_bank[4].u_bank.u_macro_gate.u_cell/ENA (ICGx5_ASAP7_75t_R)
                50.9    8.7 1123.4 ^ u_arg_store.g_bank[4].u_bank.u_macro_gate.u_cell/CLK (ICGx5_ASAP7_75t_R)
                       29.4 1117.8   clock reconvergence pessimism
                      -80.0 1037.8   library setup time
                             -26.9   slack (VIOLATED)

The host read entry gate::

                      500.0  830.8 v input external delay
     1    1.7   17.5    3.8  834.5 v host_arg_rsp_ready (in)
     2    9.3   31.0   29.3  863.8 v rebuffer213/Y (BUFx3_ASAP7_75t_SL)
     2    2.5   19.0   38.4  902.2 v _45791_/Y (OR2x2_ASAP7_75t_SL)
     1    0.6   21.9   62.3  964.5 v hold15430/Y (HB3xp67_ASAP7_75t_L)
     ...
     5   10.1   48.5   46.4 1106.9 ^ load_slew15238/Y (BUFx3_ASAP7_75t_L)
     4    8.9   60.7   60.3 1167.2 ^ load_slew15239/Y (BUFx2_ASAP7_75t_L)
                62.7    6.2 1173.4 ^ u_host_read.g_entry[2].u_gate.u_cell/ENA (ICGx3_ASAP7_75t_R)
                18.5    1.3 1211.1 ^ u_host_read.g_entry[2].u_gate.u_cell/CLK (ICGx3_ASAP7_75t_R)
                      -35.0 1176.1   clock uncertainty
                      -75.7 1100.4   library setup time
                             -73.0   slack (VIOLATED)

The release path, from the response path's ``_45581_`` on::

     3    6.2   30.9   39.5 1011.3 v _45581_/Y (AO21x2_ASAP7_75t_SL)
     2    1.2   15.2   12.0 1023.3 ^ _45582_/Y (INVx2_ASAP7_75t_SL)
     ...
     1    0.8   18.4   46.0 1188.6 v _53808_/Y (OA211x2_ASAP7_75t_L)
     1    0.6   22.1   61.8 1250.5 v hold15431/Y (HB3xp67_ASAP7_75t_L)
                22.1    0.0 1250.5 v u_engine.u_scoreboard.entry_waiting[27]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                24.7    0.5 1259.9 ^ u_engine.u_scoreboard.entry_waiting[27]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                      -35.0 1224.9   clock uncertainty
                      -18.0 1206.9   library setup time
                             -43.6   slack (VIOLATED)

The reply merge queue's second gate; the head gate's path is the same up to
``_46543_`` and ends at 1116.6 ps, -27.1 ps::

                18.6    0.4  336.0 ^ u_engine.u_scoreboard.sb_item[231]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
     2    1.5   31.6   69.7  405.8 ^ u_engine.u_scoreboard.sb_item[231]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
     ...
     2    1.1   14.6   50.8  624.9 v _41643_/Y (XNOR2x2_ASAP7_75t_L)
     1    0.7   18.4   47.6  672.5 v _41645_/Y (AO33x2_ASAP7_75t_L)
     1    2.8   29.4   40.4  712.9 v _41648_/Y (AND5x1_ASAP7_75t_L)
     1    1.2   14.6   32.7  745.6 v _41650_/Y (AND5x1_ASAP7_75t_SL)
     ...
     2    4.3   28.6   20.4 1000.7 ^ _46543_/Y (INVx2_ASAP7_75t_SL)
     ...
     1    8.2   55.8   60.6 1136.5 ^ load_slew15413/Y (BUFx2_ASAP7_75t_L)
                58.2    6.5 1143.0 ^ u_engine.u_reply_merge.u_queue.u_second_gate.u_cell_copy2/ENA (ICGx3_ASAP7_75t_R)
                16.4    0.9 1199.9 ^ u_engine.u_reply_merge.u_queue.u_second_gate.u_cell_copy2/CLK (ICGx3_ASAP7_75t_R)
                       18.8 1183.7   clock reconvergence pessimism
                      -74.8 1108.9   library setup time
                             -34.1   slack (VIOLATED)

The completion write-back::

                32.8    5.3  330.1 ^ u_engine.u_scoreboard.completion_tag[2]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
     2    1.5   32.1   73.8  403.8 ^ u_engine.u_scoreboard.completion_tag[2]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
     ...
     1    3.0   46.6   61.9  969.6 ^ _51861_/Y (AND5x1_ASAP7_75t_L)
     ...
     1    0.6   15.0   37.3 1234.1 v _51881_/Y (AO221x1_ASAP7_75t_L)
                15.0    0.0 1234.2 v u_engine.u_completion.writeback_data[13]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                20.5    1.1 1249.2 ^ u_engine.u_completion.writeback_data[13]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                       26.6 1240.8   clock reconvergence pessimism
                      -18.0 1222.8   library setup time
                             -11.3   slack (VIOLATED)

8. Failed or unchecked
======================

* The figures of run 17 are OpenROAD's timer on wires estimated from the
  placement, before routing, with no extraction and no chip buses. They are
  not sign-off's timing, and the layout was not routed.
* On the tree DEF run 17 gives -127.9 ps worst setup against the stage
  log's -125.3 ps, and +3.0 ps worst hold at FF against +6.0 ps. Section 3
  places the setup gap in the DEF without isolating its cause. The hold gap
  was not examined.
* The new FAIL lines were seen on bad inputs, but those inputs are
  environment settings on the worktree's stage DEFs and are not kept in
  tests/cases/.
* The SPEF path was checked on a SPEF written from the estimate only, not
  on run 16's extractions, and run 16 was not repeated.
* Hold at FF was not run on the placed DEF. Mode shift was not timed.
* The 46 drivers without parasitics on the tree, and the 147 more on the
  ideal clocks at placement, were listed but not examined further.
* With ideal clocks the known classes' clock figures at placement are the
  paths' ideal latencies, 0 ps, by construction.
* Distances are between the start and end cells' origins, as in run 16.
* Nine clock pins over the clock slew limit after the tree's repair were
  read from the stage log and not examined.
