==========================================================
Redwing-AME dispatch engine: integration notes
==========================================================

1. Block
========

``ame`` is a flat hard block of 218.7 x 145.8 um (3:2, long side horizontal) on
ASAP7, with ten fake RAM macros inside it, under the long-life grade of the
specification (*Redwing-AME dispatch engine: specification*, section 8). One
layout serves two speed grades, 850 MHz (``clk``, 1.176 ns) and 1 GHz
(1.0 ns), and it is built at 1 GHz. It is released as version 2.3,
commit 28cca7f, with a sign-off level for each grade, ``ame`` at 850 MHz
and ``ame_1ghz`` at 1 GHz. Its record run, run 34, gave SIGNOFF PASS at
both levels, and its release run, run 35, gave SIGNOFF PASS at both
levels under the release bars. Release 2.3.1, commit 788f945, adds a
testbench test and changes nothing that the chip sees: its release run,
run 36, built the same layout and views and gave SIGNOFF PASS at both
levels under the release bars.
Release 2.3 repairs four port rules of the interface specification that
release 2.2 broke (register acknowledge across a core reset, stray cache
responses, commits under back-pressure, host reads across a notification)
and is laid out again from synthesis. The pins, outline, macros, spare
groups (section 10) and revision field are release 2.2's, so it drops into
the chip in release 2.2's place. Its GDS, netlist, parasitics, Liberty
views and hand-off SDCs are new, and so are the scan chain description
(270 more flip-flops) and the spare cell list. Figures below come from run
34 where they depend on the layout, and from run 19 (release 2.0) where the
section says so. The release notes (*Redwing-AME dispatch engine: release
notes*, section 4) set them beside release 2.2's.

For the chip release 2.0 has the pins, the outline and the function of
release 1.3. Every pin keeps its place, layer and shape, and ``make
check-abstract`` holds the built abstract to release 1.3's outline, pins,
pin order and obstruction layers (specification, section 6), so the 1 GHz
part drops into the chip in the place of the 850 MHz part. The RTL is
proved equal to release 1.3's by ``make equiv-release13`` (exit 0 at commit
0a41f4b, specification, section 4.4). The layout inside the block is new,
so the GDS, the netlist, the parasitics, the Liberty views, the hand-off
SDCs and the scan chain description are new too. The abstract's
obstruction shapes are not compared.

Release 1.3 is commit ed83316 (run 15, with the record of run 14). It is
reproduced by checking that commit out and running its own make targets,
and the rebuilt views are checked against the hashes of its manifest and
the figures against run 15's record. A new sign-off run of it needs the
lock of its own time, because its lock check fails against the lock of a
later release. Release 1.2 is commit c04579f (run 12, with the record of
run 11). The views of release 2.3 are in release/, those of release 2.2 in
release/2.2/, those of releases 2.0 and 2.1 in release/2.1/, release 1.3's in release/1.3/ and release 1.2's in release/1.2/. Figures that depend on
the fake RAMs' typical-only timing views are estimates.

2. Views
========

The views are built by ``make handoff`` into build/handoff/. Those that fit a
repository are committed in release/ (release/1.3/ and release/1.2/ for the
earlier releases), whose manifest (manifest.txt, written by ``make release``)
gives each view's size, SHA-256 and the target that builds it. The GDS, the
netlist and the parasitics stay build products, and the manifest holds their
hashes. Sign-off proves every committed view
equal to the one that it has just built. The views are listed below.

=============================  =============  ===================================================
View                           In release/    Content
=============================  =============  ===================================================
``ame.lef``                    yes            abstract: outline, pins, obstructions (section 5)
``ame_ss.lib``                 yes            timing model at SS (0.63 V, 100 C) with the grade,
                                              both speed grades
``ame_ff.lib``                 yes            timing model at FF, for hold, both speed grades
``ame_func_850mhz.sdc``        yes            functional mode at 850 MHz, standing alone
                                              (section 8)
``ame_func_850mhz_ff.sdc``     yes            the same with the FF numbers, for hold
``ame_func_1ghz.sdc``          yes            functional mode at 1 GHz, standing alone
``ame_func_1ghz_ff.sdc``       yes            the same with the FF numbers, for hold
``ame_shift_850mhz.sdc``       yes            scan shift mode, for the 850 MHz part
``ame_shift_850mhz_ff.sdc``    yes            the same with the FF numbers, for hold
``ame_shift_1ghz.sdc``         yes            scan shift mode, for the 1 GHz part
``ame_shift_1ghz_ff.sdc``      yes            the same with the FF numbers, for hold
``grade.tcl``                  yes            the long-life grade, sourced after the clocks
``ame_scan_chains.txt``        yes            scan chains: ports, clock, length, order, polarity
``ame_spare_cells.txt``        yes            spare cells and revision cells for metal-only
                                              changes (section 10)
``ame.gds``                    hash only      layout, with the kit's cells and the RAMs' abstracts
``ame.v``                      hash only      gate netlist with scan and the clock tree
``ame.spef``                   hash only      parasitics of the routed block alone
``ame_ss.spef``                hash only      with a chip wire on every reserved M7 track,
                                              its coupling doubled (SS, setup)
``ame_ff.spef``                hash only      with that coupling left out (FF, hold)
=============================  =============  ===================================================

Each Liberty model is written in a session that holds its corner alone, from
constraints without the driving-cell lines, so the FF model carries the fast
clock-to-output and hides no hold miss at the chip. Both models are timed on
the parasitics with the chip's bus wires in place (section 5). One set of
models serves both speed grades, because the grade's derates are the same
at both and a model holds no clock period. The chip times it against the
period of its own grade.

The GDS is written with zero dates in its library and structure records,
and the two coupled SPEFs with an empty ``*DATE ""`` line, as the layout
tool writes ``ame.spef``. The manifest hashes then rebuild exactly for all
views. Two builds of release 2.1's layout from the same commit, each from
an empty build folder, gave the same SHA-256 for each of its 18 views, and
the record and release runs of release 2.2 (runs 28 and 29) gave the hashes
of its manifest for all 19 views, as did runs 34 and 35 for release 2.3. Release 2.1's manifest was written from
dated files, so its hashes of ``ame.gds``, ``ame_ss.spef`` and
``ame_ff.spef`` are the only ones that no later build gives.

3. Pins
=======

Every signal pin sits on the edge that faces its neighbour, on M5 (north and
south edges) or M6 (west and east edges), at the place, layer and shape of
release 1.3. Budgets are external delays at SS, counted from the mean clock
arrival at the block's port registers (section 8). Each core port keeps the
same share of the period at both speed grades, and the minimum delays are 0
at both. The pins are listed below by interface with the budgets of each
grade.

==========================  =====  =====  =====  =====  ======================  ======================
Pins                        Dir    Width  Edge   Layer  Budget, 850 MHz         Budget, 1 GHz
==========================  =====  =====  =====  =====  ======================  ======================
``rx_tvalid``               in     1      west   M6     470 ps                  400 ps
``rx_tready``               out    1      west   M6     470 ps                  400 ps
``rx_tdata``                in     256    west   M6     470 ps                  400 ps
``rx_tlast``                in     1      west   M6     470 ps                  400 ps
``reply_tvalid``            out    1      east   M6     470 ps                  400 ps
``reply_tready``            in     1      east   M6     470 ps                  400 ps
``reply_tdata``             out    256    east   M6     470 ps                  400 ps
``ac_req_valid``            out    1      north  M5     530 ps                  450 ps
``ac_req_ready``            in     1      north  M5     530 ps                  450 ps
``ac_req_write``            out    1      north  M5     530 ps                  450 ps
``ac_req_addr``             out    49     north  M5     530 ps                  450 ps
``ac_req_data``             out    64     north  M5     530 ps                  450 ps
``ac_req_tag``              out    5      north  M5     530 ps                  450 ps
``ac_rsp_valid``            in     1      north  M5     530 ps                  450 ps
``ac_rsp_ready``            out    1      north  M5     530 ps                  450 ps
``ac_rsp_data``             in     64     north  M5     530 ps                  450 ps
``ac_rsp_tag``              in     5      north  M5     530 ps                  450 ps
``host_ntf_valid``          out    1      north  M5     590 ps                  500 ps
``host_ntf_ready``          in     1      north  M5     590 ps                  500 ps
``host_ntf_data``           out    128    north  M5     590 ps                  500 ps
``host_arg_req_valid``      in     1      north  M5     590 ps                  500 ps
``host_arg_req_ready``      out    1      north  M5     590 ps                  500 ps
``host_arg_req_slot``       in     8      north  M5     590 ps                  500 ps
``host_arg_req_half``       in     1      north  M5     590 ps                  500 ps
``host_arg_req_release``    in     1      north  M5     590 ps                  500 ps
``host_arg_rsp_valid``      out    1      north  M5     590 ps                  500 ps
``host_arg_rsp_ready``      in     1      north  M5     590 ps                  500 ps
``host_arg_rsp_data``       out    256    north  M5     590 ps                  500 ps
``host_arg_rsp_error``      out    1      north  M5     590 ps                  500 ps
``reg_req``                 in     1      south  M5     5 ns, ``reg_clk``       5 ns, ``reg_clk``
``reg_ack``                 out    1      south  M5     5 ns, ``reg_clk``       5 ns, ``reg_clk``
``reg_we``                  in     1      south  M5     5 ns, ``reg_clk``       5 ns, ``reg_clk``
``reg_addr``                in     16     south  M5     5 ns, ``reg_clk``       5 ns, ``reg_clk``
``reg_wdata``               in     32     south  M5     5 ns, ``reg_clk``       5 ns, ``reg_clk``
``reg_rdata``               out    32     south  M5     5 ns, ``reg_clk``       5 ns, ``reg_clk``
``clk``                     in     1      south  M5     clock, 1.176 ns         clock, 1.0 ns
``reg_clk``                 in     1      south  M5     clock, 10 ns            clock, 10 ns
``rst_n``                   in     1      south  M5     one period to the       one period to the
                                                        synchronizer            synchronizer
``reg_rst_n``               in     1      south  M5     one period to the       one period to the
                                                        synchronizer            synchronizer
``test_mode``               in     1      south  M5     static (case analysis)  static
``scan_en``                 in     1      south  M5     static in each mode     static in each mode
``scan_in``                 in     17     south  M5     2 ns in shift mode      2 ns in shift mode
``scan_out``                out    17     south  M5     2 ns in shift mode      2 ns in shift mode
``VDD``, ``VSS``            inout  10+10  top    M9     supply (section 6)      supply
==========================  =====  =====  =====  =====  ======================  ======================

Inputs are timed as driven by ``BUFx4_ASAP7_75t_R`` and outputs as loaded by
4 fF. In functional mode ``scan_in`` and ``scan_out`` keep only their hold
checks, and bits 23:19 of ``host_ntf_data`` are constant zero. The protocols
are defined in the interface specification.

4. Clocks and resets
====================

``clk`` enters at the south edge and is carried on M5 and M6 to the root at
the die centre. Its mean insertion delay to the port registers is
284.8 ps at SS and 168.5 ps at FF, and the
hand-off SDCs' reference register is reached 249.7 ps early and
319.9 ps late at SS (SDC headers of run 34's layout). ``reg_clk`` (100 MHz)
is asynchronous to ``clk`` at both speed grades, and the register port
crosses by a four-phase handshake of two synchronized levels. Both clocks
shift the scan chains at 100 MHz in shift mode.

``rst_n`` resets the core domain and must be shared with every neighbour in
that domain. ``reg_rst_n`` resets the register port alone. Each enters a
two-stage synchronizer in its own domain, bounded to one core period of the
grade from the pin. What each reset does to traffic and to a register access
in flight is defined in the interface specification (section 6).

5. Reserved M7 tracks and the abstract
======================================

The chip routes its transmit-to-receive buses over the block on every third M7
track. These tracks lie at x = 0.016 um + k x 0.192 um from the block's origin
(k = 0 to 1138) and are left empty over the whole height of the block. The
two tracks between them stay in use by the block at minimum spacing, so every
block M7 wire has a bus wire 32 nm away. Clock trunks keep to M5 and M6.

The abstract shows this. On M7 it holds only obstructions over the block's
own two tracks of each group, 0.032 um wide and centred at x = 0.080 and
0.144 um + k x 0.192 um, over the full height (2,278 in all). Each leaves
0.032 um to the edge of the chip wire on the reserved track beside it. M1 to
M6 and the implant layers are obstructed over the whole block. M8 is
obstructed on the block's 14 horizontal straps only, and M9 holds only the
supply pins (section 6). ``make check-m7`` holds both the GDS and the abstract
to the reserved tracks.

The block was repaired against an extraction with a wire on every reserved
track, its coupling doubled at SS and dropped at FF. The project's coupled
timing check (``make coupled-timing``) times the block at 1 GHz with those
wires grounded and switching (switching, run 34: setup
+10.5 ps, hold +6.1 ps, data slew
94.5 ps, clock slew 41.1 ps). The
chip's sign-off must still extract the block with its real buses in place.

6. Power
========

``VDD`` and ``VSS`` are 20 vertical pins on M9, 1.6 um wide, from y = 2.151
to 143.649 um. ``VDD`` is centred at x = 4.16 um + k x 21.6 um and ``VSS`` at
x = 7.36 um + k x 21.6 um (k = 0 to 9). The chip's M9 grid must land on these
pins, a pair every 21.6 um at those offsets from the block's origin. Under them
the block's own M8 straps run horizontally, 1.6 um wide, ``VDD`` centred at
y = 4.16 um + k x 21.6 um and ``VSS`` at y = 7.36 um + k x 21.6 um (k = 0 to 6),
and the block's M7 straps are one wire wide on its own tracks, a pair every
5.376 um, inside the M7 obstructions.

The static drop inside the block, against 3% for each rail, is listed below
from sign-off in run 34, with ideal sources on the M9 pins and each SRAM
taken at its Liberty power plus the specification's allowance of its grade
(2.9 mW at 850 MHz, 3.4 mW at 1 GHz). Sign-off's power figure on the
workload at TT, with the SRAMs' allowance, is listed beside it.

==========================  =========================  =========================
Figure                      850 MHz                    1 GHz
==========================  =========================  =========================
Static drop, VDD            1.32%                      1.53%
Static drop, VSS            0.94%                      1.09%
Power, sign-off figure      47.5 mW                    55.1 mW
Power goal                  48.0 mW                    56.4 mW
==========================  =========================  =========================

Drops at the block and the chip add, so the chip's grid and bumps may take
at most 3% less the block's drop of the same grade at the block's M9 pins
for the 3% to hold at the cells. The power figures are estimates, since the
SRAM views are typical only.

7. Test
=======

The block has full scan in 17 chains, 16 on ``clk`` and one on ``reg_clk``,
each from ``scan_in[i]`` to ``scan_out[i]``. The chains shift with
``test_mode`` and ``scan_en`` at 1 and both clocks at 100 MHz, on the rising
edge. Clock gates pass the clock while ``scan_en`` is high. The chains are
ordered by clock leaf after the tree is built, each time on to the leaf that
shares the deepest branch of the tree, keeping each chain's first and last
flip-flop. Their lengths are given in ``ame_scan_chains.txt``.

``ame_scan_chains.txt`` describes each chain for test insertion and pattern
generation: its ports, clock, length and output polarity, and its flip-flops
in shift order, each with the polarity of the bit that it holds. ASAP7's scan
flip-flop has only an inverting output, and inverters stand between some
flip-flops, so a chain may shift true or inverted, as the description gives
it for each chain. The layout of release 2.0 is new, so the description is
too. The scan shift check (``make scan-shift``) reads
the description and simulates a shift through every chain of the netlist, and
fails where a flip-flop's place or polarity differs from it.

8. Constraints and timing views
===============================

The hand-off constraints stand alone: each names only ports, cells of the
netlist and ``grade.tcl``, which it sources from its own folder. They are
generated from the project's constraints by ``make handoff``, which writes
every port budget and the period of the speed grade as numbers. There are
two files for each mode and grade, ``ame_{func,shift}_{850mhz,1ghz}.sdc``
with the SS arrivals, for setup, and ``ame_{func,shift}_{850mhz,1ghz}_ff.sdc``
with the FF arrivals, for hold at FF. Each names its grade on a line of its
own in its header. The functional files of 1 GHz carry the 1.0 ns period
and the budgets of 400, 450 and 500 ps. Shift mode runs at 100 MHz at both
grades (specification, section 8). The budgets of section 3 are external delays
counted from the clock arrival at a reference register, the port register
nearest the mean insertion delay of its clock. A maximum delay counts from that
register's late arrival and a minimum delay from its early one, as the timer
does with a reference pin, so inputs add the arrival to their budget and
outputs take it off. Each file lists the arrivals of both corners in its
header. The reference arrivals of ``clk`` in functional mode are
319.9 ps late and 249.7 ps early at SS, and
187.8 ps and 149.2 ps at FF (run 34's layout).
``make check-handoff-sdc`` times the block with each of the eight hand-off
files at its corner and grade and with the project's constraints, and
requires the same worst slacks within a picosecond.

The grade (``grade.tcl``) must be applied in the chip's own timing sessions, so
that the block's derates hold at the chip level too. It is one script for
both speed grades, since the derates are the same at both. It sets one late
clock derate of 1.15, so setup pays the 4% hold term on the launch clock and
hold pays the 6% setup aging on the capture clock (specification, section
8). The hold repair for this is in the layout: 2,886 of its
56,005 placed cells, spare and revision cells aside, are hold cells.

9. Limits of the sign-off
=========================

The block is signed off by the sign-off command of the build machine. The
limits of that sign-off that the chip team must carry are listed below.

* The fake RAMs have typical-only timing views. Every path through them is an
  estimate, and the grade adds a 10% derate on them.
* LVS traces the GDS's metal and vias to the cells' pins, because the kit has
  no LVS deck. No device is extracted, and the RAMs are black boxes taken as
  their LEF pins.
* DRC runs the kit's deck on a random draw of 66 of the die's 330 windows in
  each run, and the report does not name the windows. Their extents were
  read from the window files that each draw leaves. On release 1.0's layout
  seven draws covered 194 of the 330 windows (record of runs 5 and 6,
  section 4); release 1.1's layouts were judged by the draws of runs 8 to 10, and release
  1.2's by those of runs 11 and 12, and release 1.3's by those of runs 13
  to 15. Release 2.0's layout is judged by the draws of runs 19 and 20,
  release 2.2's by those of runs 26 to 29, and release 2.3's by those of
  runs 34 and 35 only. Markers in the rule classes that stock blocks also break are not
  judged.
* Hold inside the block is met with +5.2 ps at FF on the block
  alone (sign-off, run 34). Flat timing of a chip can read hold inside a
  hard block a few picoseconds worse than the block's own timing, from the
  clock that the chip brings to the port and the chip's wires over the
  block. The block keeps no margin for that beyond those
  +5.2 ps, and no chip-level timing of it was made here. Time the
  block flat at FF, with ``ame.v`` and ``ame_ff.spef``, in the chip's hold
  sign-off. On the layouts of run 18 the router's extraction, OpenROAD's
  and sign-off's read hold at FF about 1 ps apart.
* The coupled timing check uses a fixed Miller factor (2 at SS, 0 at FF) on
  every coupled net alike, and no noise analysis was made.
* Power and drop take the RAMs' power from Liberty and the specification's
  limits, and activity from a simulation without cell delays, so glitch
  power is left out.
* The round trip of the requirements is counted as the scoreboard's occupancy,
  the cache latency plus two cycles. At a cache latency of 62 cycles, 32
  entries give one atomic every 2.000 cycles; at a true
  64-cycle latency, one every 2.062 cycles
  (workload run of the bench in sign-off, level ``ame``). Rates are stated
  in cycles, the same at both speed grades (specification, section 1).

10. Spare cells and metal-only changes
======================================

The block carries 63 spare cell groups and a revision field made of tie
cells, so that a late fix can be made in the metal layers alone and marked
in the ``ID`` register (specification, section 12). Every spare cell is
placed and fixed, and a metal-only change keeps every cell where it is.

The groups stand on a grid of 11 columns and 7 rows over the core, at a
pitch of 19.49 um across and 20.21 um up. Group 11 j + i belongs to the
grid point of column i and row j, counted from the south-west corner. A
point that fell on a macro or its halo moved to the nearest free rows, a
second point in a bank channel moved north of the bank row, and of two
points within 12 um only the one nearer its grid point was kept. Groups 1,
3, 6, 8 to 12, 14, 17, 19 to 21, 23 to 32, 34 to 43, 45 to 53 and 56 to 76
remain. Each bank channel, the scoreboard and atomic region under the north
pins, the receive and dispatch region in the west and the reply generator
in the east hold at least one group. Every row site lies within 25 um
(Manhattan) of every cell of some complete group, and the worst site is
23.44 um from its nearest group (the spare check of run 25, on the placed
and the final database).

A group holds 20 cells in two adjacent rows, all LVT but ``inv_1``, which
is SLVT. They are listed below.

=============================================  ==============================================
Cells                                          Kit cells
=============================================  ==============================================
``sdfh_0``, ``sdfh_1``                         ``SDFHx1_ASAP7_75t_L``, two scan flip-flops
``inv_0``, ``inv_1``                           ``INVx2_ASAP7_75t_L``, ``INVx2_ASAP7_75t_SL``
``buf_0``, ``buf_1``                           ``BUFx2_ASAP7_75t_L``, ``BUFx4_ASAP7_75t_L``
``nand2_0``, ``nand2_1``                       ``NAND2x1_ASAP7_75t_L``
``nor2_0``, ``nor2_1``                         ``NOR2x1_ASAP7_75t_L``
``and2_0``, ``or2_0``                          ``AND2x2_ASAP7_75t_L``, ``OR2x2_ASAP7_75t_L``
``aoi22_0``, ``oai22_0``                       ``AOI22x1_ASAP7_75t_L``, ``OAI22x1_ASAP7_75t_L``
``xor2_0``, ``xnor2_0``                        ``XOR2x1_ASAP7_75t_L``, ``XNOR2x1_ASAP7_75t_L``
``hold_0``, ``hold_1``                         ``HB2xp67_ASAP7_75t_L``, ``HB4xp67_ASAP7_75t_L``
``tielo_0``, ``tiehi_0``                       ``TIELOx1_ASAP7_75t_L``, ``TIEHIx1_ASAP7_75t_L``
=============================================  ==============================================

Each cell is named ``spare_<group>_<cell>`` (for example
``spare_17_nand2_0``), and the group's tie nets are ``spare_<group>_low``
and ``spare_<group>_high``. The inputs of the NOR, OR, OAI and XNOR gates
are on ``tiehi_0``, and every other gate input and the D pin of both
flip-flops on ``tielo_0``. Gate outputs are open. The gates and tie cells
are marked dont_touch in the block's database, so that the layout tool's
repair leaves them alone.

The spare flip-flops are on the clock tree and the scan chains like every
other register. The flip-flops of groups 3 and 14, in the bank channel of
the register port, are clocked by ``reg_clk``, and the other 122 by
``clk``. Each hangs on an ungated leaf of the tree, has SE on ``scan_en``
and D tied low, and closes a scan chain: each chain holds its working
flip-flops first and its spares last, and ``ame_scan_chains.txt`` gives
their places.

Spare cell list
---------------

``ame_spare_cells.txt`` in release/ lists every spare cell and every
revision cell of the final layout. It is written from the final database by
the flow, and each part opens with comment lines that name its columns. The
first part has a line for each of the 1,260 spare cells, with the columns
below, separated by tabs.

==================  ==========================================================
Column              Content
==================  ==========================================================
``group``           group number
``name``            instance name, ``spare_<group>_<cell>``
``cell``            kit cell
``x_um``, ``y_um``  lower-left corner of the cell in um, from the die origin
``orientation``     cell orientation (``R0`` or ``MX``)
``clock:leaf_net``  for a flip-flop, the clock port and the leaf net on its
                    CLK pin (``clk:clknet_leaf_131_clk_tree14958``), and
                    ``-`` for every other cell
``tied_pins``       every input on a tie cell, as pin and tie cell
                    (``A=spare_1_tielo_0 B=spare_1_tielo_0``)
==================  ==========================================================

The second part lists the 16 revision cells, with the columns ``name``,
``cell``, ``x_um``, ``y_um``, ``orientation`` and ``drives``. The last
column gives the bit net that the cell drives (``u_registers.revision[0]``)
or ``open`` for the other cell of the pair.

Metal-only changes
------------------

A metal-only change rewires spare cells as listed below, in the metal
layers alone. The router connects the new pins, and no cell moves.

=================  =============================================================
Resource           Change
=================  =============================================================
Spare gate         Disconnect its inputs from the group's tie net, connect the
                   new nets to them and connect its output to its loads.
Hold cell          Disconnect the input of ``hold_0`` (HB2) or ``hold_1`` (HB4)
                   from ``tielo_0`` and put the cell between the driver and
                   the load that misses hold.
Spare flip-flop    Rewire D and the functional load of QN only. The cell is
                   already clocked from an ungated leaf and stands on a scan
                   chain. QN also drives the next scan input or the scan
                   output, and that connection stays, so the chain and its
                   description do not change.
Revision pair      Move the bit's net from one tie cell of its pair to the
                   other. The two cells abut beside the gate that the bit
                   feeds. The metal revision (``ID`` bits 3:0) then counts up.
=================  =============================================================

The metal revision counts up at each metal-only change, so going from 1 to
2 moves bits 0 and 1 to the other cells of their pairs and ``ID`` reads
0x414D_4502. The base revision (bits 7:4) changes only with new base
layers. The tie cells of a used gate or flip-flop stay, with their other
loads. A used spare flip-flop keeps its scan connection, so scan tests it
with the rest of the chain.
