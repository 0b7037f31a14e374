..
   ==========================================================================
   coupled_timing.rst
   Block timing with the chip's M7 buses in place
   ==========================================================================

=============================================================
Redwing-AME dispatch engine: timing with the chip's M7 buses
=============================================================

1. Design
=========

The dispatch engine leaves one M7 track in three to the chip's
transmit-to-receive buses: the tracks at x = 0.016 + k x 0.192 um from the die
origin, 0.032 um wide, over the full die height (*Redwing-AME dispatch
engine: specification*, section 7). The block keeps them clear with routing
blockages and routes the two tracks between at minimum spacing, so every
block M7 wire has a reserved track 32 nm away on one side. The block's
extraction sees those tracks empty. Once the chip routes its buses there,
each block M7 wire gains a coupling capacitor to a bus wire over its whole
run, and the block's setup, hold, slew and skew can change.

The check in ``scripts/coupled_timing.tcl`` times the routed block three
ways: with the reserved tracks empty, with a chip wire on every reserved
track held at ground, and with the chip wires switching.

2. Method
=========

The routed DEF is copied into ``build/coupling/`` and read in OpenROAD with
the kit's SS and FF views and the functional constraints, with the clock tree
taken as built. OpenRCX extracts it with the kit's ``rcx_patterns.rules``,
and the block is timed (block alone). One signal net a reserved track
(``chip_bus_0`` upward) is then added, each a single M7 wire at the track's
centre over the full die height, with no pin. Every such wire must lie in
one of the layout's own M7 blockages, and the run stops otherwise. The layout
is extracted again, so that OpenRCX lists each coupling to a chip wire by
name.

The timer grounds every coupling capacitor, which is a Miller factor of 1,
and this gives the grounded column. For the switching column the SPEF is
rewritten: every coupling capacitor with a chip wire at one end is doubled
in the copy read at SS (a bus bit switching against the block's wire) and
set to zero in the copy read at FF (switching with it). All other couplings
are left as extracted.

The columns are judged by the limits below. A column that misses any of them
fails the run, and a missing figure, report or file also fails it.

=========================  ==================  ===========================
Figure                     Corner              Limit
=========================  ==================  ===========================
Setup WNS                  SS                  0 ps or more
Hold WNS                   FF                  0 ps or more
Data slew, every pin       worst corner        100 ps at most
Clock slew                 worst corner        50 ps at most
Clock skew                 SS setup, FF hold   reported, no limit
=========================  ==================  ===========================

Clock pins are the pins of nets that the layout marks as clock, and the two
clock ports. Skew is as ``report_clock_skew`` gives it, with the 35 ps setup
or 8 ps hold uncertainty and CRPR included, so only its change between
columns carries meaning.

3. Run
======

The targets below stand in ``scripts/coupling.mk``, which serves the root
Makefile once included there and also runs on its own. The figures below
come from ``make -f scripts/coupling.mk coupled-timing`` and
``make -f scripts/coupling.mk coupled-timing-fails``, run from the project
root on the same layout.

========================  ==========================================  ==========================
Target                    Does                                        Output
========================  ==========================================  ==========================
coupled-timing            copies the final DEF and runs the check     ``build/coupling/``
coupled-timing-bad        the same with the bad input of section 6    ``build/coupling/bad/``
coupled-timing-fails      passes only when the bad run fails setup    ``build/coupling/bad.log``
========================  ==========================================  ==========================

Sections 4 to 6 describe a layout built before run 3 and before the fix of
section 8. It was ``build/ame/8_final.def``, written at 2026-12-22 06:12:30
UTC (SHA-256 beginning ``a8454925bc967383``), with 1,139 reserved tracks. The
run took 376 s of wall time and 2.8 GB of memory on four threads, most of it
in extraction, SPEF reading and timing updates.

4. Results
==========

The summary of the run, as the script prints it, is given below.

=============================  ==========  ==========  ==========
Figure                         Alone       Grounded    Switching
=============================  ==========  ==========  ==========
Setup WNS at SS (ps)           53.1        48.5        16.9
Setup TNS at SS (ps)           0.0         0.0         0.0
Hold WNS at FF (ps)            7.3         5.1         7.0
Max data slew (ps)             91.1        91.5        118.7
Data pins over 100 ps          0           0           21
Max clock slew (ps)            50.7        64.4        86.1
Clock pins over 50 ps          2           8           48
clk setup skew at SS (ps)      232.8       244.5       263.9
reg_clk setup skew at SS (ps)  167.2       169.1       172.6
clk hold skew at FF (ps)       -94.1       -98.7       -92.5
reg_clk hold skew at FF (ps)   -58.0       -59.3       -57.8
Worst skew change (ps)         0.0         +11.7       +31.1
Verdict                        FAIL        FAIL        FAIL
=============================  ==========  ==========  ==========

The added wires carry 15,902 coupling capacitors to block nets, 7.27 pF of
the block's 85.2 pF of net capacitance. Some lines of the log follow::

    coupled_timing: 1139 chip wires on M7, 1139 blockages there, 0 wires outside them
    coupled_timing: 1139 chip wires in the SPEF, 15902 couplings to block nets, 7271.5 of 85155.3 fF
    coupled_timing: switching: worst data slew 118.7 ps at load_slew14200/A, 21 pins over the limit
    coupled_timing: switching: worst clock slew 86.1 ps at macro_clock14533/A, 48 pins over the limit
    coupled_timing: switching: setup WNS 16.9 ps, TNS 0.0 ps at SS, hold WNS 7.0 ps at FF

The block alone already misses the clock slew limit at two pins, the worst
being ``macro_clock14533/A`` at 50.7 ps. That pin ends the trunk net
``clknet_5_11__f_clk_tree14508``, which has 96 um of wire on M7 and 73 um on
M6. The chip wires raise it to 64.4 ps grounded and 86.1 ps switching, and
put 8 and then 48 clock pins over the limit. Data slew holds with the wires
grounded and misses with them switching, worst at ``load_slew14200/A`` (net
``_17941_``, 24 um on M7). Setup keeps 16.9 ps with the wires switching, its
worst endpoint being ``u_engine.u_completion.writeback_data[61]``. Hold at FF
loses 2.2 ps with the wires grounded and nearly nothing with them switching,
most likely because a chip wire, even at factor 0, still screens the block
wire from the neighbours beyond it.

Clock trunks are kept to M5 to M7 with extra spacing on M5 and M6 only, so
trunk wire on M7 always lies beside a bus track. In this layout 517 clock
nets have 10.1 mm of wire on M7, against 40 mm for all data nets. Two
remedies were open. The trunks can be kept off M7, or the final repair can
see the chip wires by extracting with them in place. Run 4 took both
(section 8).

5. Cross-check with the router's extraction
===========================================

The router's own extraction was tried first for this step and cannot serve
it. On the layout of section 3 it extracted the same number of nets with and
without the added wires, and its SPEF names none of them. It grounds the
coupling to them into the block nets instead, so the grounded column can be
read from it, but not the switching one. Run in the router, the script
stops there with ``FAIL, the extraction lists no coupling to the chip
wires``. OpenRCX is
therefore used for all three columns.

The router's extraction and timer, on the same DEF and with the same
measurements, agree with the trend of section 4, as the table shows.

=============================  ================  ================
Figure                         Alone             Grounded
=============================  ================  ================
Setup WNS at SS (ps)           36.8              28.1
Hold WNS at FF (ps)            6.1               4.9
Max data slew (ps)             92.4              93.0
Max clock slew (ps)            60.3              74.6
Clock pins over 50 ps          10                33
=============================  ================  ================

The two extractions give the block alone different figures. Its setup WNS
is 53.1 ps with OpenRCX and 36.8 ps with the router's, and
``macro_clock14533/A`` sees 50.7 against 60.3 ps of slew. The block-alone
column is therefore not the final stage's report, and the result of the
check is the change from column to column.

6. Bad input
============

``tests/cases/bus_coupling_heavy.tcl`` sets the setup factor to 8 in place
of 2. On the layout of section 3, the switching column then misses setup by
175.4 ps (TNS -15,107.8 ps), and 2,249 data pins exceed 100 ps. The target
``coupled-timing-fails`` ran the bad input, found the setup miss in the
switching column and passed::

    coupled_timing: switching: setup WNS -175.4 ps, TNS -15107.8 ps at SS, hold WNS 7.0 ps at FF
    coupled_timing: switching: FAIL (setup, data slew, clock slew)
    coupled-timing: fails on its bad input as it must

7. Limits of the check
======================

The following are not covered:

- The timer's coupling model. Coupling is a grounded capacitor scaled by a
  fixed factor (1, 2 or 0) on every net alike, whatever the timing windows
  of the bus and the block path. Factor 2 on both clock branches is
  pessimistic for skew. Couplings that OpenRCX grounds under its 0.1 fF
  threshold stay at factor 1. Extracted at 0.01 fF on an earlier layout of
  the same day, these were 2% of the coupling to the chip wires (7.05
  against 6.92 pF).
- Noise. No glitch that a bus edge injects into a quiet block net (a clock
  gate's enable, a reset) is analysed.
- The buses' own timing and integrity, with the block's wires as aggressors.
- The real bus routing. Every reserved track is taken as used over the full
  die height at minimum width.
- Corners. The kit has one set of RC rules, so SS and FF share one
  extraction. Hold at SS, which sign-off also judges, is not checked with
  the chip wires.
- The hand-off SPEF and Liberty, which this check does not read. The flow
  makes them from its own folded extraction of the final layout (section 8).

8. Run 4
========

Run 4 (runs/run04_release.rst) keeps clock trunks on M5 and M6 and lets the
ECO repair, in two rounds, against an extraction of the routed layout with
a wire on every reserved track, folded the same way as the switching column
here: each coupling to a chip wire becomes a grounded capacitor, doubled at
SS and dropped at FF (``flow/coupled_parasitics.tcl``). The final DEF
(SHA-256 beginning ``9a01f7f7e572b905``, from ``make signoff``) gave the
figures below, in 332 s on four threads.

=============================  ==========  ==========  ==========
Figure                         Alone       Grounded    Switching
=============================  ==========  ==========  ==========
Setup WNS at SS (ps)           61.5        58.3        40.8
Setup TNS at SS (ps)           0.0         0.0         0.0
Hold WNS at FF (ps)            8.5         8.5         9.1
Max data slew (ps)             86.2        86.2        95.0
Data pins over 100 ps          0           0           0
Max clock slew (ps)            42.4        42.6        42.6
Clock pins over 50 ps          0           0           0
clk setup skew at SS (ps)      233.4       233.6       233.6
reg_clk setup skew at SS (ps)  163.7       163.8       163.8
clk hold skew at FF (ps)       -92.6       -92.8       -94.4
reg_clk hold skew at FF (ps)   -55.5       -55.5       -56.1
Worst skew change (ps)         +0.0        +0.2        -1.8
Verdict                        pass        pass        pass
=============================  ==========  ==========  ==========

The added wires carry 13,987 couplings to block nets, 6.67 pF of the block's
88.0 pF. The worst data slew with the buses switching is 95.0 ps at
``rebuffer10046/A``; the worst clock slew stays at a leaf buffer's input,
``clkbuf_leaf_6__17049_/A``, in every column, since no trunk reaches M7.

The bad input of section 6 on the same layout still fails, as it must:
setup WNS -244.3 ps (TNS -29,944.2 ps) and 2,750 data pins over 100 ps in
the switching column::

    coupled_timing: switching: setup WNS -244.3 ps, TNS -29944.2 ps at SS, hold WNS 9.1 ps at FF
    coupled_timing: switching: FAIL (setup, data slew, clock slew)
    coupled-timing: fails on its bad input as it must
