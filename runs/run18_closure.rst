=============================================================
Run 18: closing the 1 GHz layout
=============================================================

1. What was run
===============

Run 18 is the series of seven flow builds, A to G, that decided the fixes
of the 1 GHz layout. Every build ran ``make final`` on the working tree at
the 1 GHz grade with the RTL of commit 0a41f4b, which accepts responses and
releases entries without the tag select (section 3.1). Builds A, B, E and G
ran at 8 threads, and C, D and F at 6. C, D, F and G were built in build
folders of their own. The make redoes a stage only when the content of its
inputs changes, so build B began at the clock tree on build A's placement,
and build E repeated build D's figures up to the ECO. Each build after A
changed one thing in the flow, listed in section 2. Build A already held
the SLVT gate swap and the lower hang of banks 4 to 7, both uncommitted at
the time.

The stage figures are the flow's own lines, one for each stage and corner,
read from each build's stage logs. Setup is read at SS and hold at FF, both
at 1 GHz. On build A the failing endpoints of the clock tree DEF were also
grouped into classes, as in run 17, on OpenROAD's timer with wires
estimated from the placement.

Sign-off was tried on two layouts, with an output folder of its own in
build/ for each trial and without ``--record``. On build B only the timing
checks were run at 1 GHz (slack, clocks, electrical, sdc, constrained,
exceptions, corners and parasitics), and on build E the whole sign-off at
both levels. The project's own checks ran on builds E, F and G, the
abstract check also on C and D, and the equivalence of the placed netlist
with the RTL on F. The runs took this form::

    make final THREADS=8
    signoff run signoff/ame_1ghz.toml --only slack,clocks,electrical,sdc,constrained,exceptions,corners,parasitics --out build/...
    signoff run signoff/ame_1ghz.toml --out build/...
    signoff run signoff/ame.toml --out build/...
    make -k backend-checks trunk-guard
    make check-abstract check-abstract-fails
    make coupled-timing
    make equiv

2. Stage figures
================

The builds of run 18 and the change that each made against the build before
it are listed below.

=====  =====================================================  ================================
Build  Change                                                 Checks beside the stage lines
=====  =====================================================  ================================
A      SLVT gate swap, banks 4 to 7 three levels lower        class table on the tree
B      M5 trunks at minimum spacing                           sign-off trial, timing only
C      signal pins placed by the pin placer at release        abstract check
       1.3's places and shapes
D      pin shapes written into the database                   abstract check
E      ECO hold margin 6 ps instead of 5                      whole sign-off trials, own checks
F      at most two macro gates on a net                       own checks, equivalence
G      gate copies by group of registers                      own checks
=====  =====================================================  ================================

The stage figures of each build are listed below in ps. Placement is timed
with ideal clocks and every later stage with propagated clocks. The tree
rows are the clock tree as built and after the stage's repair, and the two
counts come from the tree stage's log.

==============================  =========  =========  =========  =========  =========  =========  =========
Figure                          A          B          C          D          E          F          G
==============================  =========  =========  =========  =========  =========  =========  =========
Placement WNS, SS               -14.1      as A       +41.4      +4.4       +4.4       +4.4       +4.4
Tree as built WNS, SS           -273.0     -273.0     -222.0     -220.5     -220.5     -219.0     -234.6
Tree after repair WNS, SS       -101.2     -101.2     -90.5      -77.1      -77.1      -81.5      -103.9
Tree after repair TNS, SS       -8,861.0   -8,861.0   -1,591.3   -8,270.9   -8,270.9   -7,672.2   -6,859.9
Global route WNS, SS            -116.0     -115.1     -74.4      -74.7      -74.7      -77.6      -92.8
Global-route repair WNS, SS     +14.9      +17.7      +3.4       +18.5      +18.5      +26.6      +14.9
Final WNS, SS                   stopped    +28.4      +16.2      +35.1      +35.2      +44.5      +20.5
Final hold WNS, FF              stopped    +5.0       +5.1       +5.1       +6.1       +6.1       +6.1
Clock gates on the SLVT cell    116        116        95         125        125        119        99
Clock gate copies               566        566        566        566        566        566        574
==============================  =========  =========  =========  =========  =========  =========  =========

Build A's route stage gave +13.3 ps at SS, and its ECO stopped the flow
(section 3.4). Build G's final lines, the figures of the layout that the
commits of section 5 build, are these::

    final  ss  setup_wns      20.5 ps  setup_tns         0.0 ps  hold_wns     13.6 ps
    final  ff  setup_wns     223.5 ps  setup_tns         0.0 ps  hold_wns      6.1 ps

Build G keeps 24.0 ps less setup than build F. Its tree after repair is the
worst of the seven at -103.9 ps, and global-route repair brought it to
+14.9 ps.

3. Causes and fixes
===================

3.1 Scoreboard response class
-----------------------------

The worst class of runs 16 and 17 was the response tag into the entry data
gates, 96 ends at -83.1 ps in run 16 and at -127.9 ps on run 17's tree,
with the release into ``entry_waiting`` beside it. Both went through the
32:1 select of ``entry_pending`` by ``ac_rsp_tag``. Commit 0a41f4b, made
before the builds, has each entry accept a response by its own tag decode
and its own pending bit, and takes the release one-hot from the entries'
accepts (*Redwing-AME dispatch engine: specification*, section 4.4). No
register changes, and ``make equiv-release13`` proved the RTL equal to
release 1.3's at that commit (exit 0). In build A's class table at the
tree no class ends on the entry data gates.

3.2 SLVT gate cells
-------------------

On run 17's tree most failing classes ended on clock gate enables, and the
gates were the kit's RVT cell. Build A puts every gate whose enable keeps
less than 40 ps of setup at SS after the tree on the SLVT cell of its size,
whose enable setup is 20 to 25 ps shorter (specification, section 7)::

    cts: 116 clock gates on the SLVT cell

Build A's class table at the tree still held the host read queue gates
(-6.9 ps) and the scoreboard's allocate loop, ``sb_item`` into
``u_sb_gate``, the reply merge and request port queue gates and the request
port's ``head_data``, at -101.2 to -81.0 ps. Global-route repair closed
them all (+14.9 ps). The count of swapped gates moves with the layout, from
95 (build C) to 125 (builds D and E), and is 99 in build G.

3.3 Banks 4 to 7 lower
----------------------

Bank 7's gate enable missed setup by 125.4 ps in run 16, with the gate
clocked 207.8 ps ahead of the launching register, and banks 4 to 7 failed
on run 17's tree at -26.9 to -78.5 ps. From build A the flow was meant to
hang the gates of banks 4 to 7 three buffer levels above the leaf instead
of five. Its rule named them by the pattern ``u_arg_store.g_bank\[[4-7]\]*``,
which matched no instance, because the database writes a generate index's
brackets with a backslash. Every gate therefore started five levels up, and
build A's class table at the tree holds no class on a bank gate all the
same. After the change of section 3.7 build G's tree log gives each macro's
level and net::

    cts: u_arg_store.g_bank\[4\].u_bank.u_macro clocked beside clkbuf_leaf_94_clk_tree14991, 51.6 um away, 3 levels above it on clknet_4_0__f_clk_tree14991
    cts: u_arg_store.g_bank\[5\].u_bank.u_macro clocked beside clkbuf_leaf_94_clk_tree14991, 65.6 um away, 3 levels above it on clknet_4_0__f_clk_tree14991
    cts: u_arg_store.g_bank\[6\].u_bank.u_macro clocked beside clkbuf_leaf_161_clk_tree14991, 79.3 um away, 5 levels above it on clknet_2_2_0_clk_tree14991
    cts: u_arg_store.g_bank\[7\].u_bank.u_macro clocked beside clkbuf_leaf_161_clk_tree14991, 65.3 um away, 5 levels above it on clknet_2_2_0_clk_tree14991

Banks 4 and 5 hang three levels up through the two-gates-a-net share alone,
and banks 6 and 7 five. Timed as run 16 times it, with the chip's buses in
the extraction, build G's final layout (equal to run 19's) gives bank 7's
enable +46.9 ps at 1 GHz with a 207.0 ps lead, on a path of 21 cells (17
SLVT) into an SLVT gate cell, where run 16 had 28 cells; banks 0 to 7 have
+46.9 to +105.4 ps. The rule was taken out in commit a164b57, with no
effect on the layout: built without it at 8 threads, the flow gave the same
final DEF (269f701d7c8d1c82). The specification's section 5.1 says so.

3.4 Trunk spacing on M5
-----------------------

Build A's ECO stopped the flow. With double spacing on M5, 63 trunk nets
of gated subtrees, as the ECO's last line names them, stayed off M5 and M6
after its three rounds. All lie in the scoreboard, where the trees of the
32 entries' gate copies start from one spot. The route stage's three rounds before it had found 41, 47
and 58 trunks off the two layers, and the ECO's 49, 52 and 61. The ECO's
last lines, shortened::

    eco: trunk nets still off M5-M6: clknet_leaf_92_clk_tree15161 clknet_leaf_96_clk_tree15161 ... clknet_0__17064__copy6
    eco: trunk nets off M5-M6 after the last round

Build B keeps minimum spacing on M5 as on M6 (specification, section 7),
and its route stage found every trunk on the two layers after its first
detailed route::

    route: every trunk on M5-M6

3.5 Pins from release 1.3
-------------------------

In the builds before C the pin placer chose the signal pins' places, and
1,116 of the 1,235 pins differed from release 1.3's abstract. Build C
places each pin with the pin placer's command at release 1.3's place,
layer and shape, and the abstract check failed on 517 pins, each 1 nm too
long at its outer edge, since the placer's centre and size rounded the 0.069 um
edge pins::

    FAIL pin reply_tdata[0]: port 1 lost M6 RECT 218.631 89.728 218.7 89.76; port 1 gained M6 RECT 218.631 89.728 218.701 89.76
    FAIL pins: 718 of 1235 equal in direction, use and shapes

Build D writes each pin's shape into the database as the abstract gives it
(specification, section 6), and the check passed on the outline, the 1,235
pins and their order, and the layers::

    check_abstract: PASS, outline, pins and layers equal release/1.3/ame.lef

3.6 Hold margin
---------------

The sign-off trial on build B read +4.1 ps of hold at FF (``hold_slack_ns``
0.004108), below release 1.3's +4.2 ps, where the final stage had read
+5.0 ps. From build E the ECO repairs hold to 6 ps instead of 5. Build E's final
stage gave +6.1 ps at FF and its sign-off trial +5.1 ps at both levels.

3.7 Macro gates per net
-----------------------

On build E the coupled timing check failed on clock slew in all three
columns. Six clock pins reached up to 51.2 ps on the net ``clknet_2_0_0``,
which drove seven macro gates and three buffers::

    coupled_timing: alone: worst clock slew 51.2 ps at clkbuf_3_0__f_clk_tree14991/A, 6 pins over the limit
    coupled_timing: FAIL, 3 of 3 columns miss

From build F a net drives at most two macro gates, and a further gate hangs
one level lower (specification, section 5.1).

3.8 Gate copies by group
------------------------

On build F coupled timing failed again, on 3 pins at 72.2 ps on the
register port's field gate copy (``u_reg_port.u_field_gate`` copy1). Its 24
registers sat in two bank channels 42 um apart, and its trunk ran 100 um
round the bank row on M5 and M6::

    coupled_timing: alone: worst clock slew 72.2 ps at clkbuf_leaf_4__17161__copy1/A, 3 pins over the limit

From build G a gate's registers are first grouped where they lie more than
20 um apart, and each group gets copies of its own (specification, section
7), 574 copies against 566. Coupled timing then passed in all three
columns, with the worst clock slew at 46.5 ps. The figures of build G on
OpenROAD's extraction are listed below.

==========================  =========  =========  =========
Figure                      Alone      Grounded   Switching
==========================  =========  =========  =========
Setup WNS at SS             +28.2 ps   +23.7 ps   +11.6 ps
Hold WNS at FF              +3.1 ps    +3.2 ps    +5.8 ps
Worst clock slew            46.1 ps    46.5 ps    46.5 ps
Clock pins over 50 ps       0          0          0
==========================  =========  =========  =========

Every backend check also passed on build G: the M7 tracks, the clock
layers, the clock report at SS and FF, the Vt share, the scan shift, the
placed gates and the scan enable's timing. The trunk guard passed with
1,082 trunks on M5 and M6, and so did the abstract check.

3.9 Placed-gate check
---------------------

On build E every own backend check passed but the placed-gate check, which
named the RVT gate cell. Seven of the ten macro gates stood on the SLVT
cell after the swap of section 3.2, and the check failed them on the master
name alone::

    FAIL u_arg_store.g_bank[7].u_bank: one gate and one pin buffer, tap clkbuf_2_2_0_clk_tree14991 (BUFx16f_ASAP7_75t_L), gate u_arg_store.g_bank\[7\].u_bank.u_macro_gate.u_cell (ICGx5_ASAP7_75t_SL), buffer macro_clock15017 (BUFx16f_ASAP7_75t_L)
    check_placed_gates: 7 failed

Commit 6715ab8 has the check take the gate cell or its SLVT twin. Every
macro passed on builds F and G.

3.10 Bench run ``test=errors`` at 1 GHz
---------------------------------------

The whole sign-off trial of level ``ame_1ghz`` on build E failed the bench,
coverage, mutants and gate simulation on one run, ``test=errors``::

    FAIL  bench        15 of 16 items passed, 959 s
            fail run/test=errors: BENCH FAIL (1 errors), after: ERROR errors cycle 9488: bench: receive stream ended before the commit

The locked bench's stimulus of 500 one-beat messages runs out before the
register port's descriptor write at 1 GHz. The register port runs at
100 MHz at both grades, so the two register reads and the descriptor write
take the same time, while the 500 core cycles are 15% shorter. The same run
passes at 1.176 ns, and the design takes one beat a cycle at both grades.
The bench is locked, so the run and the checks that stop on it stand in
tb/pending with that reason (commit e22d454). Coverage and mutants are
measured at level ``ame`` on the same RTL and bench.

4. Sign-off trials
==================

The trials of run 18 are listed below. None of them is a record, and their
summaries were not committed.

===========  ============  ======================================  ==========  ========  ========  ===================================
Build        Level         Checks                                  Setup, SS   Hold, FF  Power     Failed
===========  ============  ======================================  ==========  ========  ========  ===================================
B            ``ame_1ghz``  8 timing checks (36 of 36 slack items)  +33.9 ps    +4.1 ps   not run   none
E            ``ame_1ghz``  whole, 24 passed                        +35.9 ps    +5.1 ps   54.7 mW   bench, coverage, mutants, gatesim
                                                                                                   on ``test=errors``; rebuilt;
                                                                                                   record
E            ``ame``       whole, 28 passed                        +121.9 ps   +5.1 ps   47.25 mW  rebuilt, record
===========  ============  ======================================  ==========  ========  ========  ===================================

Both levels failed ``rebuilt``, since release/ holds no views of release 2.0
yet, and ``record``. Level ``ame_1ghz`` has no rows in the record, and
level ``ame``'s setup slack and wire length moved outside run 11's, while
``bench_fetch_cycles_per_op`` has no row yet. The
power of level ``ame`` was 47.25 mW against its goal of 48.0 mW, and level
``ame_1ghz`` timed 69,397 endpoints. The last lines of the two whole trials
were these::

    SIGNOFF FAIL ame_1ghz (not signed off): 24 passed; failed: bench, coverage, mutants, gatesim, rebuilt, record; not applicable: frozen, antenna, levels, faults
    SIGNOFF FAIL ame (not signed off): 28 passed; failed: rebuilt, record; not applicable: frozen, antenna, levels, faults

5. Commits
==========

The commits that hold run 18's fixes are listed below.

=========  ================================================================  ==========
Commit     Change                                                            Build
=========  ================================================================  ==========
e4b57a3    SLVT gate swap, banks 4 to 7 lower, M5 trunks at minimum spacing  A, B
4d93ddd    every signal pin at release 1.3's place, layer and shape          C
4fbcea1    pin shapes in the database; ECO hold margin 6 ps                  D, E
6715ab8    placed-gate check takes the SLVT gate cell                        E
11633de    at most two macro gates a net; gate copies by group               F, G
e22d454    ``test=errors`` at 1 GHz in tb/pending                            E
=========  ================================================================  ==========

6. Failed or unchecked
======================

* The sign-off trials were not recorded. Their figures come from their own
  output, and build G, the layout of the commits above, had no sign-off
  trial. Its sign-off figures are left to run 19.
* The router's extraction, OpenROAD's and sign-off's differ by about 1 ps
  of hold at FF on one layout (build B: +5.0 ps at the final stage, +4.1 ps
  in sign-off; build E: +6.1 and +5.1 ps). The cause was not isolated. The
  coupled timing check's columns use other parasitics again and were not
  compared with either.
* DRC is no part of the flow. The whole trials on build E ran sign-off's
  DRC, which passed on its draw of windows, but they were not recorded, so
  the layout's DRC count is left to run 19.
* The 24.0 ps of setup that build G gave up against build F was not traced
  to its paths.
* The classes were grouped on build A's tree only, on wires estimated from
  the placement. The later builds were judged by their stage lines and
  checks alone.
* The rule meant to hang banks 4 to 7 lower matched no instance (section
  3.3); it was found only on reading build G's tree log.
* Commit e4b57a3 and the specification's section 7 give 64 trunk nets left
  off M5 and M6 on build A (section 7 now gives 63), and commit 4fbcea1 gives 518 pins off on build
  C. The logs read here name 63 nets and count 517 pins (1,235 less the 718
  equal), and the figures of this record are the logs'.
* The placed-gate check's bad input was run again after commit 6715ab8, on
  build G's layout, and the check failed on it as it must.
* The equivalence of the placed netlist with the RTL was run on build F
  (exit 0 in 22 s) and not on G.
* ``test=errors`` at level ``ame_1ghz`` cannot pass with the locked bench,
  and the coverage and mutants of that level stop on it (section 3.10).
