==========================================================
Run 4: closed with the chip's M7 buses in place
==========================================================

1. What was run
===============

The frozen RTL (commit 2b51b2b) was built on the flow of commit 4e0ed59 by
``make signoff SIGNOFF_FLAGS=--record`` (flow at commit 389c276), which
empties build/ame, runs every stage from synthesis to GDS, views and
hand-off, then a whole ``signoff run signoff/ame.toml -j 8 --record`` (about
16 minutes), ``make backend-checks``, ``make coupled-timing``, ``make
reset-x`` and ``make bench-depth24``. Every step passed. The stages took
about 4 minutes at 8 threads, and every figure in this record comes from this run.

The same flow had been built once before in the same build folder, stage by
stage. The final DEF of the run from the empty folder was identical to it
(SHA-256 beginning ``9a01f7f7e572b905``), so the flow repeats exactly at its
thread count.

Three changes separate it from run 3.

* Clock trunks stay on M5 and M6. In run 3 the 30 clock pins over the slew
  limit with the buses switching all sat on trunk nets with 40 to 90 um of
  M7, where every free track lies 32 nm from a bus wire.
* The ECO repairs against parasitics with a wire on every reserved M7 track,
  each coupling to one folded into a grounded capacitor, doubled at SS and
  dropped at FF (``flow/coupled_parasitics.tcl``). It runs in two rounds,
  the second against an extraction of the first round's result, because
  nets routed anew may land beside a bus wire.
* The Liberty views and the hand-off SPEFs ``ame_ss.spef`` and
  ``ame_ff.spef`` come from the same folded parasitics of the final layout;
  ``ame.spef`` is the block alone.

2. Results
==========

Run 3 and run 4 are compared below (sign-off figures unless marked).

============================  ================  ================
Figure                        Run 3             Run 4
============================  ================  ================
Setup slack, func SS          +60.1 ps          +55.1 ps
Hold slack, func FF           +9.5 ps           +8.5 ps
Clock slew, worst             24.5 ps           24.6 ps
Clock latency at SS           292 ps            297 ps
Clock skew                    31 ps             31 ps
Placed cells                  65,521            65,024
Utilization                   63.9%             63.8%
Cell area                     10,686 um2        10,662 um2
Wire length                   535 mm            536 mm
Power (workload, TT)          41.0 mW           41.0 mW
Static drop                   1.12%             1.12%
Mutants (all / control)       97% / 100%        96.7% / 100%
Branch coverage               100%              100%
Verdict                       PASS              PASS
============================  ================  ================

Run 3's verdict is that of its second whole run, which wrote the record; run
4 wrote its record in its only run. The sign-off summary is kept in
runs/signoff/run04_summary.txt, and the
record of figures in runs/signoff.csv was written by this run.

The own checks gave the figures below (run 4, same layout).

=================================  ===========================================
Check                              Result
=================================  ===========================================
M7 tracks (check-m7)               pass, no shape on a reserved track
Clock layers (check-clock-layers)  pass: trunk wire 11.8 mm on M5, 14.7 mm on
                                   M6, none on M7; 0.4 mm below M5, all
                                   within 1 um of a pin
Clock report (clock-report)        pass at SS and FF; at SS the worst port
                                   register is 21.5 ps from the mean on clk
SLVT share (vt-share)              1.9% of 65,024 cells
Scan shift (scan-shift)            16 chains of 1,003 or 1,004 on clk, one of
                                   87 on reg_clk, each shifts
Reset (reset-x)                    pass
Depth 24 bench (bench-depth24)     2.664 cycles an atomic
=================================  ===========================================

The sign-off DRC runs the deck on 66 of the die's 330 windows of 10 um,
drawn at random. Four more draws on the same layout
(``signoff run signoff/ame.toml --only drc --seed N`` for N = 2 to 5, each
with its own ``--out``) passed too, with no marker outside the stock rules.
The overlap between the draws was not measured, so the share of the die
that the deck has seen is not stated.

3. Coupled timing
=================

``make coupled-timing`` on the final DEF (runs/coupled_timing.rst,
section 8) passed in every column.

=============================  ==========  ==========  ==========
Figure                         Alone       Grounded    Switching
=============================  ==========  ==========  ==========
Setup WNS at SS (ps)           61.5        58.3        40.8
Hold WNS at FF (ps)            8.5         8.5         9.1
Max data slew (ps)             86.2        86.2        95.0
Data pins over 100 ps          0           0           0
Max clock slew (ps)            42.4        42.6        42.6
Clock pins over 50 ps          0           0           0
=============================  ==========  ==========  ==========

Run 3 had 16 data pins up to 138 ps and 30 clock pins up to 63 ps in the
switching column.

4. What stays open
==================

Nothing in the sign-off run or in the own checks fails. One of the 30
mutants of the general draw survived, as in run 3: the clock pin of the
clock gate of the host read's response entry 0 inverted. The registers
behind that gate then load at the falling edge, from data that is already
stable for the next rising edge, and no logic reads the entry in the cycle
in which it is written. In the bench's zero-delay simulation the mutant
therefore behaves exactly as the design, and no test at the ports can tell
them apart.

This record first called the survivor a weakness of the draw. It was a
weakness of the bench: a checker on each clock gate, which requires the
gated clock to rise only with its clock and to stay low while the clock is
low, tells the mutant from the design at once, and the same fault on any
other gate whose registers are not read in the cycle they are written would
have survived too. The checker was added after this run (run 5).

The sentence above that no test at the ports can tell the mutant apart is
wrong. The host inputs may arrive 590 ps after the clock edge, just after the
falling edge at 588 ps, and the mutant's gate latches its enable at that
falling edge, so it misses a write whenever ``host_arg_rsp_ready`` falls in
that cycle. The run ``test=input_delay`` of the design's own bench drives
every input at its external delay and catches the mutant (release 1.2).

The limits of the coupled
timing check (runs/coupled_timing.rst, section 7) still apply: a fixed
Miller factor, no noise analysis, and every reserved track taken as used
over the full height.
