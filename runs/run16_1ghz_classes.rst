=============================================================
Run 16: release 1.3's layout timed at 1 GHz
=============================================================

1. What was run
===============

Run 16 times release 1.3's final layout, unchanged, at the constraints of the
1 GHz grade (a core period of 1000 ps against 1176 ps at 850 MHz). The layout
is the ECO level's final DEF of run 15 (SHA-256 beginning
``507a8171efb28f8a``), with the extraction of that layout that has the
chip's M7 buses in place, SS (``f5120456abe10293``) and FF
(``cf916ab408b4b756``). Each corner was timed in its own session of
OpenROAD 26Q2's timer at 4 threads, with the kit's views of that corner only,
in mode func (test mode and scan enable held at 0), clocks propagated. Setup
was judged at SS and hold at FF. The constraints and flow settings were
those of commit efe3cd8, which brought the speed grade into the constraints
(SHA-256 of the functional constraints beginning ``ff3837253e7de5a4``, of
the grade ``0b9cec6146354b86``, of the settings ``e65fb9bf9f62f440``). Every session took about 100 s and at most 1.6 GB.

The session at SS, 1 GHz, was run as below; the one at FF takes
``CLASS_CORNER=FF`` and the FF extraction, and the check at 850 MHz
``AME_GRADE=850mhz``. REL13 held a copy of run 15's build folder and OUT
was run 16's own build folder::

    AME_GRADE=1ghz CLASS_CORNER=SS \
        CLASS_DEF=$REL13/ame_eco1/8_final.def \
        CLASS_SPEF=$REL13/ame_eco1/coupled/final/SS.spef \
        CLASS_OUT=$OUT/1ghz_SS \
        openroad -no_splash -exit -threads 4 scripts/grade_classes.tcl
    python3 scripts/grade_classes.py $OUT/1ghz_SS/endpoints.txt

The session writes one line per failing endpoint (endpoint, startpoint,
slack, the cells between the start and end cells, their threshold flavours
and the Manhattan distance between the start and end cells' origins, or a
port's pin), the worst path of the first endpoint of each start and end
group, and the three known classes below, measured whether they fail or
not. The class script groups the lines by start group and end group. It
stopped as it must on a cut line (``tests/cases/grade_classes_cut_line.txt``)::

    FAIL grade_classes: tests/cases/grade_classes_cut_line.txt:9: cannot parse line: 'fail endpoint=u_engine.u_completion.writeback_data[61]$_DFF_P_/D start=u_engine.u_scoreboard.completion_tag[0]$_DFF_P_/QN slack=-127.2'

The session also stops with a FAIL line when the grade is not given or an
input is missing, and both were seen in run 16.

2. Results
==========

The totals of run 16 are listed below.

================================  =============  =============  =============
Figure                            SS, 1 GHz      FF, 1 GHz      SS, 850 MHz
================================  =============  =============  =============
Check                             setup          hold           setup
Worst slack                       -130.7 ps      +5.2 ps        +12.9 ps
Failing endpoints                 459            0              0
Total negative slack              -22,053.9 ps   0              0
Classes                           40             0              0
Drivers without parasitics        47             47             47
================================  =============  =============  =============

At 850 MHz the session finds no failing endpoint, as release 1.3 had none.
Its worst setup slack on this extraction is +12.9 ps, where sign-off gave
+25.3 ps on its own extraction in run 15, and its worst path is the response
path of section 3.2. The grade changes no hold constraint (the ports' minimum
delays are 0 at both), and at FF run 16 finds no failing endpoint at 1 GHz,
with +5.2 ps at worst, where sign-off gave +4.2 ps in run 15.

3. Setup classes at SS
======================

The classes of run 16 at SS, 1 GHz, are listed below, worst first. A start
group is a register (module path and name, bit and copy indices dropped), a
macro or a family of ports; an end group is the same, or the enable of a
clock gate, which counts per gate and per argument bank. Slacks are in ps,
the depth is the count of cells between the start and end cells on the
endpoint's worst path, the Vt mix gives those cells as LVT/SLVT/RVT in
percent over the class, and the distance is in um.

========================================  ======================================================  =====  ======  ======  ========  =======  ==========
Start group                               End group                                               Count  Worst   Median  Depth     Vt mix   Distance
========================================  ======================================================  =====  ======  ======  ========  =======  ==========
``u_engine.u_scoreboard.sb_item``         ``u_engine.u_reply_merge.u_queue.u_second_gate ENA``    5      -130.7  -82.3   21 to 24  54/46/0  31 to 117
``u_engine.u_scoreboard.completion_tag``  ``u_engine.u_completion.writeback_data``                64     -127.2  -103.2  25 to 35  15/85/0  9 to 35
``u_host_read.head``                      ``u_arg_store.g_bank[7].u_bank.u_macro_gate ENA``       1      -125.4  -125.4  28        64/36/0  145
``u_engine.u_scoreboard.sb_item``         ``u_engine.u_reply_merge.u_queue.u_head_gate ENA``      5      -122.9  -88.5   20 to 22  48/52/0  40 to 124
``u_engine.u_scoreboard.sb_item``         ``u_engine.u_scoreboard.u_sb_data_gate ENA``            3      -116.3  -114.6  25        32/68/0  57 to 67
``u_engine.u_scoreboard.sb_item``         ``u_engine.u_scoreboard.u_sb_gate ENA``                 11     -111.7  -108.6  22 to 25  42/58/0  13 to 40
``u_engine.u_scoreboard.sb_item``         ``u_engine.u_request_port.u_queue.u_head_gate ENA``     5      -107.8  -85.2   22        41/59/0  66 to 163
``u_host_read.head``                      ``u_arg_store.g_bank[6].u_bank.u_macro_gate ENA``       1      -107.2  -107.2  23        57/43/0  135
``u_rx.ds_entry``                         ``u_engine.u_scoreboard.sb_item``                       18     -101.0  -33.3   34 to 41  3/97/0   24 to 79
``u_registers.g_counter[*].count``        ``u_registers.g_counter[*].count``                      8      -97.4   -35.8   26 to 31  100/0/0  15 to 18
``u_engine.u_scoreboard.sb_item``         ``u_engine.u_request_port.u_queue.u_second_gate ENA``   5      -92.9   -73.4   22        41/59/0  64 to 164
``u_arg_store.put_bank_read``             ``u_engine.u_request_port.u_queue.second_data``         5      -91.2   -23.4   21 to 26  89/11/0  121 to 128
``u_arg_store.put_bank_read``             ``u_engine.u_request_port.u_queue.head_data``           7      -90.4   -62.1   22 to 27  90/10/0  121 to 128
``ports ac_*``                            ``u_engine.u_scoreboard.g_entry[*].u_data_gate ENA``    96     -83.1   -58.7   13 to 14  5/95/0   36 to 93
``u_engine.u_scoreboard.sb_item``         ``u_engine.u_request_port.u_queue.head_data``           102    -81.3   -25.0   22 to 25  47/53/0  62 to 169
``u_host_read.head``                      ``u_arg_store.g_bank[5].u_bank.u_macro_gate ENA``       1      -69.1   -69.1   26        69/31/0  103
``u_engine.u_scoreboard.completion_tag``  ``u_engine.u_reply_merge.output_reply``                 1      -62.1   -62.1   27        52/48/0  60
``u_rx.ds_entry``                         ``u_engine.u_scoreboard.skid_item``                     5      -60.2   -49.0   35 to 38  0/100/0  25 to 28
``ports ac_*``                            ``u_engine.u_scoreboard.entry_waiting``                 11     -54.4   -3.4    18 to 19  19/81/0  19 to 32
``u_engine.u_scoreboard.sb_item``         ``u_engine.u_request_port.u_queue.second_data``         33     -50.9   -13.1   21 to 24  41/59/0  65 to 169
``u_host_read.head``                      ``u_arg_store.g_bank[4].u_bank.u_macro_gate ENA``       1      -43.7   -43.7   25        68/32/0  96
``u_engine.u_scoreboard.sb_item``         ``u_engine.u_scoreboard.entry_pending``                 4      -42.0   -41.6   22        51/49/0  101 to 110
``u_core_reset_sync.second_stage``        ``u_reply_gen.stored``                                  2      -41.9   -25.9   30 to 31  80/20/0  167 to 168
``u_engine.u_scoreboard.sb_item``         ``u_engine.u_scoreboard.entry_valid``                   3      -39.0   -38.4   22        50/50/0  96 to 98
``u_engine.u_scoreboard.completion_tag``  ``u_engine.u_completion.writeback_full``                1      -36.5   -36.5   27        52/48/0  27
``u_rx.ds_entry``                         ``macro u_arg_store.g_bank[*].u_bank.u_macro addr_in``  8      -33.5   -28.6   25 to 26  46/54/0  178 to 209
``ports host_*``                          ``u_host_read.g_entry[*].u_gate ENA``                   14     -28.7   -21.9   8         25/75/0  119 to 165
``u_host_read.head``                      ``macro u_arg_store.g_bank[*].u_bank.u_macro ce_in``    2      -28.0   -25.7   23 to 26  57/43/0  186 to 217
``u_engine.u_scoreboard.sb_item``         ``u_engine.u_scoreboard.credits``                       7      -27.9   -15.6   22 to 23  51/49/0  54 to 59
``u_core_reset_sync.second_stage``        ``u_slot_list.available``                               3      -26.3   -15.9   25 to 26  84/16/0  152 to 153
``u_core_reset_sync.second_stage``        ``ports host_*``                                        3      -24.6   -7.3    12 to 13  54/46/0  172 to 178
``u_engine.u_scoreboard.sb_item``         ``u_engine.u_notify.u_queue.u_head_gate ENA``           6      -21.3   -21.0   21        43/57/0  57 to 81
``u_host_read.head``                      ``u_arg_store.g_bank[0].u_bank.u_macro_gate ENA``       1      -20.0   -20.0   23        74/26/0  80
``u_engine.u_scoreboard.sb_item``         ``u_engine.u_scoreboard.credit_none``                   1      -15.0   -15.0   22        50/50/0  59
``ports host_*``                          ``u_host_read.u_output_gate ENA``                       5      -14.9   -14.7   9         56/44/0  114 to 152
``u_arg_store.put_bank_read``             ``u_engine.u_scoreboard.sb_data``                       2      -14.0   -7.6    20        85/15/0  118 to 121
``u_core_reset_sync.second_stage``        ``ports ac_*``                                          1      -10.8   -10.8   15        47/53/0  133
``u_registers.access_address``            ``u_desc_table.u_table.u_macro_gate ENA``               1      -8.9    -8.9    15        100/0/0  150
``u_engine.u_scoreboard.sb_item``         ``u_engine.u_notify.u_queue.u_second_gate ENA``         6      -5.9    -5.0    21        48/52/0  55 to 72
``u_engine.u_scoreboard.sb_item``         ``u_engine.u_request_port.u_queue.second_valid``        1      -1.3    -1.3    23        43/57/0  110
========================================  ======================================================  =====  ======  ======  ========  =======  ==========

The worst ten endpoints of run 16 at SS, 1 GHz, are listed below.

===========================================================================  ========================================================  ======  =====  =======  ========
Endpoint                                                                     Start                                                     Slack   Depth  L/SL/R   Distance
===========================================================================  ========================================================  ======  =====  =======  ========
``u_engine.u_reply_merge.u_queue.u_second_gate.u_cell_copy2/ENA``            ``u_engine.u_scoreboard.sb_item[230]$_DFF_P_/QN``         -130.7  24     14/10/0  116.7
``u_engine.u_completion.writeback_data[61]$_DFF_P_/D``                       ``u_engine.u_scoreboard.completion_tag[0]$_DFF_P_/QN``    -127.2  31     0/31/0   23.3
``u_arg_store.g_bank[7].u_bank.u_macro_gate.u_cell/ENA``                     ``u_host_read.head[2]$_DFFE_PP_/QN``                      -125.4  28     18/10/0  145.0
``u_engine.u_completion.writeback_data[10]$_DFF_P_/D``                       ``u_engine.u_scoreboard.completion_tag[1]$_DFF_P_/QN``    -124.2  35     4/31/0   16.2
``u_engine.u_reply_merge.u_queue.u_head_gate.u_cell_copy1/ENA``              ``u_engine.u_scoreboard.sb_item[236]$_DFF_P_/QN``         -122.9  22     11/11/0  57.5
``u_engine.u_completion.writeback_data[60]$_DFF_P_/D``                       ``u_engine.u_scoreboard.completion_tag[1]$_DFF_P_/QN``    -121.8  35     4/31/0   20.4
``u_engine.u_completion.writeback_data[2]$_DFF_P_/D``                        ``u_engine.u_scoreboard.completion_tag[1]$_DFF_P_/QN``    -121.7  34     4/30/0   14.6
``u_engine.u_completion.writeback_data[30]$_DFF_P_/D``                       ``u_engine.u_scoreboard.completion_tag[1]$_DFF_P_/QN``    -121.0  32     4/28/0   27.8
``u_engine.u_completion.writeback_data[17]$_DFF_P_/D``                       ``u_engine.u_scoreboard.completion_tag[1]$_DFF_P_/QN``    -120.8  33     4/29/0   22.6
``u_engine.u_completion.writeback_data[58]$_DFF_P_/D``                       ``u_engine.u_scoreboard.completion_tag[1]$_DFF_P_/QN``    -120.3  29     16/13/0  27.4
===========================================================================  ========================================================  ======  =====  =======  ========

The 15 classes from ``u_engine.u_scoreboard.sb_item`` hold 197 of the 459
endpoints, and the worst path of each passes through the same two cells of
the allocate decision, ``_44719_`` (AND5) and ``_44735_`` (OR3), so they
are one cause seen at many ends (section 3.3). The two classes from the
``ac_*`` ports hold 107 endpoints and share the response tag's first cells
(section 3.2).

3.1 Argument bank clock gates
-----------------------------

The enable of each bank's macro gate
(``u_arg_store.g_bank[i].u_bank.u_macro_gate.u_cell/ENA``) is listed below
from run 16, at SS with the grade's derates, in ps. The slack at 850 MHz of
sign-off's timing in run 11 (specification, section 5.1) is given beside
it. Clock arrivals are at the launching register's clock pin (late) and at
the gate's clock pin (early), and the lead is their difference. The
reconvergence credit is 18.4 ps on every one of these paths.

=====  ==========  ==========  ==========  ==========================  =====  =======  ========  ======  =====  =====
Bank   Run 16,     Run 16,     Run 11,     Start                       Depth  L/SL/R   Distance  Launch  Gate   Lead
       1 GHz       850 MHz     850 MHz                                                           clock   clock
=====  ==========  ==========  ==========  ==========================  =====  =======  ========  ======  =====  =====
0      -20.0       +156.0      +175.5      ``u_host_read.head[2]``     23     17/6/0   79.7      324.2   145.3  178.9
1      +14.4       +190.4      +209.4      ``u_host_read.head[2]``     22     17/5/0   72.7      324.2   145.2  179.0
2      +51.3       +227.3      +246.1      ``u_host_read.head[2]``     21     16/5/0   81.6      324.2   143.4  180.8
3      +3.4        +179.4      +198.4      ``u_host_read.head[2]``     22     17/5/0   88.7      324.2   143.3  180.8
4      -43.7       +132.3      +153.0      ``u_host_read.head[2]``     25     17/8/0   95.6      324.2   145.4  178.8
5      -69.1       +106.9      +127.9      ``u_host_read.head[2]``     26     18/8/0   102.7     324.2   145.6  178.6
6      -107.2      +68.8       +101.8      ``u_host_read.head[4]``     23     13/10/0  134.9     324.0   116.0  208.0
7      -125.4      +50.6       +84.1       ``u_host_read.head[2]``     28     18/10/0  145.0     324.2   116.3  207.8
=====  ==========  ==========  ==========  ==========================  =====  =======  ========  ======  =====  =====

Every bank loses exactly the 176.0 ps of period between the grades in run
16. From sign-off's run 11 figures the 1 GHz slacks of banks 7 to 4 would be
about -92, -74, -48 and -23 ps, but run 16 measures -125.4, -107.2, -69.1
and -43.7 ps, because its 850 MHz slacks on this extraction are already 18.8
to 33.5 ps below sign-off's. Timed again at 850 MHz on the layout's plain
extraction without the chip's buses (``ame_eco1/views/ame_ss.spef``), bank 7 has +75.8 ps, bank 6 +90.9 ps and the worst path +21.3 ps,
so most of the gap on banks 6 and 7 is the coupling to the chip's buses.
Each gate sits on the second level of the core tree, while the host read's
``head`` registers sit behind a gate and nine levels, so the gate's clock
leads the launch by 178.6 to 208.0 ps. Less the reconvergence credit of
18.4 ps, the lead costs bank 7 189.4 ps, more than its deficit of 125.4 ps.
Cause: a 28-cell enable path from ``u_host_read.head`` over 145 um to a gate
clocked 207.8 ps before the launching register.

3.2 Responses into the entry data gates
---------------------------------------

The response tag (``ac_rsp_tag``) selects ``entry_pending`` by a 32:1
select and is ANDed with the tag decode into each entry's data gate enable
(``g_entry[i].u_data_gate``). The same select feeds the release of an entry
and the stray flag. The worst path of each is listed below from run 16, at
SS, in ps, with endpoints in ``u_engine.u_scoreboard``.

==============================  ================================================  =======  =======  =====  =======  ========  =====
Item                            Worst endpoint                                    1 GHz    850 MHz  Depth  L/SL/R   Distance  Gate
                                                                                                                              clock
==============================  ================================================  =======  =======  =====  =======  ========  =====
Data gate enable, any start     ``g_entry[31].u_data_gate.u_cell_copy1/ENA``      -83.1    +12.9    14     0/14/0   82.1      168.7
Release (entry, completion)     ``entry_waiting[1]/D``                            -54.4    +41.6    19     4/15/0   21.1      255.1
Stray flag                      ``response_stray/D``                              +114.7   +210.7   11     3/8/0    103.4     256.3
==============================  ================================================  =======  =======  =====  =======  ========  =====

All three start at ``ac_rsp_tag[0]``. In run 16 the data gate class holds 96
failing endpoints (-83.1 ps worst, -58.7 ps median) and the release class,
ending on ``entry_waiting``, 11 (-54.4 ps worst); the stray flag passes.
The port's input delay counts 450 ps from a reference register clock pin at
314.6 ps, so the tag arrives at 764.6 ps, and the gate's clock pin is at
168.7 ps, 145.9 ps ahead of that reference. The 14 cells of the data gate
path are all SLVT already. Cause: the 384.5 ps of select and decode after
the port's budget, into a gate clocked 145.9 ps ahead of the registers that
the budget is measured from.

3.3 Scoreboard allocate loop
----------------------------

The loop runs from the SB stage registers (``sb_item``, ``sb_valid``)
through the match against every entry's address to the registers and gates
of the allocate-or-hold decision, as in the scoreboard's own timing excerpts.
Run 16 measured both sides of the compare, at SS, in ps, with names in
``u_engine.u_scoreboard``.

==============================  ================================  =======  =======  =====  =======  ========  ======  =====  =====
From                            Worst endpoint                    1 GHz    850 MHz  Depth  L/SL/R   Distance  Launch  Gate   Lead
                                                                                                              clock   clock
==============================  ================================  =======  =======  =====  =======  ========  ======  =====  =====
``sb_item[236]``                ``u_sb_data_gate.u_cell/ENA``     -116.3   +59.7    25     8/17/0   57.3      303.4   191.4  112.0
``g_entry[13].address[39]``     ``u_sb_gate.u_cell_copy3/ENA``    +47.2    +223.2   23     9/14/0   175.1     308.4   187.5  120.9
==============================  ================================  =======  =======  =====  =======  ========  ======  =====  =====

The stage side fails in run 16 by 116.3 ps on a path of 25 cells, 8 LVT and
17 SLVT, and the entries' address side passes by 47.2 ps. Within the
scoreboard the loop's classes (``u_sb_data_gate``, ``u_sb_gate``,
``entry_pending``, ``entry_valid``, ``credits``, ``credit_none``) hold 29
failing endpoints. Cause: the address compare of ``sb_item`` (XOR2) reduced
through two OR5 and two OR4 cells in series (the XOR2, an AO221 and both OR5
in LVT) before the decision, into a gate whose clock leads the stage
register's by 112.0 ps.

4. Hold at FF
=============

Run 16 finds no failing hold endpoint at FF, 1 GHz, so there is no hold
class table. The known classes were measured for hold in the same session,
ending on data inputs and gate enables only, and are listed below in ps.

======================  ===========================================================  ======  =====  ======
Item                    Worst endpoint                                               Hold    Depth  L/SL/R
======================  ===========================================================  ======  =====  ======
Bank 0 gate enable      ``u_arg_store.g_bank[0].u_bank.u_macro_gate.u_cell/ENA``     +182.7  6      5/1/0
Bank 1 gate enable      ``u_arg_store.g_bank[1].u_bank.u_macro_gate.u_cell/ENA``     +172.6  7      4/3/0
Bank 2 gate enable      ``u_arg_store.g_bank[2].u_bank.u_macro_gate.u_cell/ENA``     +138.8  3      3/0/0
Bank 3 gate enable      ``u_arg_store.g_bank[3].u_bank.u_macro_gate.u_cell/ENA``     +178.3  7      4/3/0
Bank 4 gate enable      ``u_arg_store.g_bank[4].u_bank.u_macro_gate.u_cell/ENA``     +190.9  7      7/0/0
Bank 5 gate enable      ``u_arg_store.g_bank[5].u_bank.u_macro_gate.u_cell/ENA``     +184.0  7      7/0/0
Bank 6 gate enable      ``u_arg_store.g_bank[6].u_bank.u_macro_gate.u_cell/ENA``     +214.9  7      3/4/0
Bank 7 gate enable      ``u_arg_store.g_bank[7].u_bank.u_macro_gate.u_cell/ENA``     +232.5  13     5/8/0
Data gate enable        ``u_engine.u_scoreboard.g_entry[1].u_data_gate.u_cell/ENA``  +51.8   5      0/5/0
Release                 ``u_engine.u_scoreboard.entry_pending[1]/D``                 +5.8    6      2/4/0
Stray flag              ``u_engine.u_scoreboard.response_stray/D``                   +19.9   7      4/3/0
Allocate, stage side    ``u_engine.u_scoreboard.credits[6]/D``                       +76.0   8      8/0/0
Allocate, address side  ``u_engine.u_scoreboard.credits[6]/D``                       +121.3  11     6/5/0
======================  ===========================================================  ======  =====  ======

Note that the release path from ``ac_rsp_tag[0]`` to ``entry_pending[1]``
has +5.8 ps of hold in run 16, next to the block's worst of +5.2 ps.

5. Worst paths
==============

The worst path of bank 7's gate enable in run 16, at SS, 1 GHz, is shortened
below (launch clock, the first and last cells, capture clock)::

     9    5.3   24.2   39.5  324.1 ^ clkbuf_leaf_188_clk_tree14268/Y (BUFx4_ASAP7_75t_L)
                24.2    0.1  324.2 ^ u_host_read.head[2]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
     2    1.5   32.5   71.1  395.2 v u_host_read.head[2]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
     1    1.3   22.9   16.7  412.0 ^ _40974_/Y (INVx1_ASAP7_75t_SL)
     ...
     2   16.0   61.1   43.2 1145.9 ^ load_slew14246/Y (BUFx3_ASAP7_75t_SL)
                61.6    3.4 1149.3 ^ u_arg_store.g_bank[7].u_bank.u_macro_gate.u_cell/ENA (ICGx5_ASAP7_75t_R)
                            1149.3   data arrival time

                     1000.0 1000.0   clock clk (rise edge)
     7   27.6   32.0   35.3 1110.6 ^ clkbuf_2_2_0_clk_tree14268/Y (BUFx16f_ASAP7_75t_L)
                36.2    5.8 1116.3 ^ u_arg_store.g_bank[7].u_bank.u_macro_gate.u_cell/CLK (ICGx5_ASAP7_75t_R)
                      -35.0 1081.3   clock uncertainty
                       18.4 1099.8   clock reconvergence pessimism
                      -76.0 1023.8   library setup time
                            -125.4   slack (VIOLATED)

The response path into entry 31's data gate in run 16::

                      450.0  764.6 v input external delay
     1    1.4   16.7    3.0  767.6 v ac_rsp_tag[0] (in)
     1    4.3   11.9   20.7  788.2 v input12543/Y (BUFx6f_ASAP7_75t_SL)
     5    3.0   14.4   27.3  833.3 v _44850_/Y (OR2x6_ASAP7_75t_SL)
     1    0.8   19.1   36.2  869.5 v _44871_/Y (OA33x2_ASAP7_75t_SL)
     ...
     3    2.6   27.9   36.7 1013.6 v _44877_/Y (OR3x1_ASAP7_75t_SL)
     4   12.3   74.6   65.5 1113.4 ^ _44931_/Y (AND4x2_ASAP7_75t_SL)
     2   12.7   20.9   29.8 1143.2 ^ load_slew14763/Y (BUFx12f_ASAP7_75t_SL)
                26.6    5.9 1149.1 ^ u_engine.u_scoreboard.g_entry[31].u_data_gate.u_cell_copy1/ENA (ICGx3_ASAP7_75t_R)
                25.5    0.7 1168.7 ^ u_engine.u_scoreboard.g_entry[31].u_data_gate.u_cell_copy1/CLK (ICGx3_ASAP7_75t_R)
                      -67.7 1066.0   library setup time
                             -83.1   slack (VIOLATED)

The allocate loop's stage side in run 16::

                19.3    0.8  303.4 ^ u_engine.u_scoreboard.sb_item[236]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
     2    4.2   56.5   87.7  391.1 v u_engine.u_scoreboard.sb_item[236]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
     ...
     1    0.6   13.2   37.7  643.7 v _44465_/Y (XOR2x2_ASAP7_75t_L)
     1    0.6   15.2   37.2  680.9 v _44466_/Y (AO221x1_ASAP7_75t_L)
     1    2.3   35.9   63.7  744.6 v _44472_/Y (OR5x1_ASAP7_75t_L)
     1    3.2   43.0   69.8  814.4 v _44477_/Y (OR5x1_ASAP7_75t_L)
     1    3.2   36.1   55.5  869.9 v _44533_/Y (OR4x1_ASAP7_75t_SL)
     1    0.9   18.4   41.3  911.2 v _44534_/Y (OR4x1_ASAP7_75t_SL)
     ...
     1    1.0   13.3   26.1  969.3 v _44719_/Y (AND5x1_ASAP7_75t_SL)
     3    2.0   15.4   20.2 1001.2 ^ _44735_/Y (OR3x2_ASAP7_75t_SL)
     ...
                20.4    2.9 1241.0 v u_engine.u_scoreboard.u_sb_data_gate.u_cell/ENA (ICGx3_ASAP7_75t_R)
                27.6    3.1 1191.4 ^ u_engine.u_scoreboard.u_sb_data_gate.u_cell/CLK (ICGx3_ASAP7_75t_R)
                            -116.3   slack (VIOLATED)

6. Failed or unchecked
======================

* The figures of run 16 are OpenROAD's timer on the extraction with the
  chip's buses, not sign-off's timing, and they are lower: +12.9 ps worst
  setup at 850 MHz against +25.3 ps in sign-off's run 15, and 18.8 to 33.5 ps
  below sign-off's run 11 on the bank gates. The side check on the plain extraction explains part of the gap
  only. The 1 GHz grade was not run through sign-off.
* 47 drivers have no parasitics in the SS and FF extractions of run 16, and
  45 in the plain one. They were not listed or examined.
* The coupling capacitance of the extraction is taken at its value, with no
  switching factor, so the figures are those of quiet neighbours.
* Distances are between the start and end cells' origins; for a macro the
  origin is its corner, not the pin.
* Only mode func was timed. Mode shift was not run at either grade.
* The class script groups by names only; a class mixes the bits of one
  register, and the per-path causes above were read from each class's worst
  path alone.
