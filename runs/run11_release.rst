=============================================================
Runs 11 and 12: SRAMs at 3 mW in sign-off, release 1.2
=============================================================

1. What was run
===============

Run 11 is the record of release 1.2: ``make signoff SIGNOFF_FLAGS=--record``
from an empty build folder in a clean clone of commit 1bcebb3, at 8 threads.
The sign-off command gave SIGNOFF PASS with 29 checks passed and wrote
runs/signoff.csv (runs/signoff/run11_summary.txt), and every own check
passed: the backend checks with the two new ones, coupled timing, the
hand-off SDC check, ``make reset-x`` and the depth-24 bench. Its final DEF
(SHA-256 beginning ``4878088531c9461b``) equals those of stage-by-stage
builds of the same flow at 8 and at 4 threads. Run 12 is the
release run: ``make signoff SIGNOFF_FLAGS=--release`` from an empty build
folder in a clean checkout of commit c04579f, which holds run 11's record.
It gave SIGNOFF PASS under the release bars with 30 checks passed (record 19
of 19 against run 11, the nine committed views equal to the rebuilt ones,
mutants 100% by the design's own bench), and every own check passed
(runs/signoff/run12_summary.txt). Its final DEF equals run 11's.

2. Causes and fixes
===================

SRAM power in sign-off. The specification's limits now add 2.9 mW to each
SRAM, where they added 0.6 mW, so sign-off's static drop takes every SRAM at
its Liberty power plus 2.9 mW: 3.03 mW for the reply queue, whose clock is
never enabled on the workload, up to 3.92 mW for the descriptor table. Run 11
reads 1.33% on VDD and 0.94% on VSS, against 0.73% in release 1.1 with the
gated SRAMs at 0.7 to 1.6 mW. The project's own drop check with each SRAM at
3 mW read 1.34% and 0.94% on run 10, so the gap of about 1.7 times that
release 1.1 reported between it and sign-off came from the SRAMs' power, not
from the models, and that check was removed. The power goal is restated on
the new figure as 48.0 mW, the same 19.0 mW of Liberty power as release
1.1's 25.0 mW (specification, section 7).

Clock trunk on M7. The first build of release 1.1 (commit 57d0882) failed
the clock layer check on 0.16 um of M7 on ``_17063__copy5``, the net from a
gate copy in scoreboard entry 8 to its first buffer 1.3 um away. The wire
first appears in ``6_route.odb``: the global route's guides lie on M1 to M6,
and the detailed router made an M7 jog 0.16 um from the gate's GCLK pin,
between two VIA67 cuts. The net's layer range of M5 to M6 binds away from its
pins only, and M5 had no free track there (supply straps and two other gate
copies' trunks). Rerunning the route stage on a copy of that tree gave a
byte-identical DEF, so the fault repeats. The fix has two parts: the trunk
rule asks for 96 nm of spacing on M7, which no free track between reserved
ones offers, and after every detailed route the route and ECO stages read
each trunk's wires and vias and route again any trunk off M5 and M6, the ECO
stopping the flow if one is left (``make trunk-guard``, runs/clock_trunk_m7.rst).
On run 11's layout the route stage rerouted three trunks with an M4 hop and
the ECO found none.

Tests. The testbench gained three runs. ``test=reset_commit`` holds commits
across core resets in mid-traffic and asserts the table write in the second
cycle after the reset, the earliest that the design allows: the core reset
clears the register file's access sequence, so no macro can be written in
the first cycle. ``test=reg_first_cycle`` proves a register access in the
first cycle after each register-port reset. ``test=input_delay`` drives every
core input at its external delay. The host inputs arrive at 590 ps, after the
falling edge at 588 ps, so the mutant that survived releases 1.0 and 1.1 (the
clock pin of the host read's entry 0 gate inverted) latches a stale enable
and returns a stale word, and the design's own bench now kills every drawn
mutant. ``make reset-x`` also requires the ten macro enables and gated clocks
known after reset. Each was seen failing on a bad copy (specification,
section 10.4), and CI runs the bad copies.

Own checks. ``make check-placed-gates`` holds each macro gate within 2.7 um
of its planned place halfway to the pin and the pin buffer within 4.7 um of
the pin. ``make scan-enable-timing`` times ``scan_en`` with the tester's budget
at every test-enable and scan-enable pin, both edges, at SS and FF. Both are
in ``make backend-checks`` and fail on their bad inputs.

3. Before and after
===================

Release 1.1 (run 10, commit 6fa80bc) and run 11 (commit 1bcebb3) are compared
below. Slacks, power and drop come from sign-off, cells from
``make cell-table``, the power split from ``make power-split`` on run 11's
report.

==================================  =================  =================
Figure                              Release 1.1        Run 11
==================================  =================  =================
Setup slack, SS, sign-off           +24.6 ps           +24.2 ps
Hold slack, FF, sign-off            +4.3 ps            +4.2 ps
Clock slew, TT, sign-off            26.2 ps            26.1 ps
Power at TT, sign-off figure        24.1 mW            47.1 mW
SRAM allowance in that figure       6.0 mW             29.0 mW
Power without the allowance         18.1 mW            18.1 mW
Static IR drop, VDD, sign-off       0.73%              1.33%
Static IR drop, VSS, sign-off       not recorded       0.94%
IR drop, SRAMs at 3 mW (own check)  1.34% and 0.94%    removed
Placed cells                        54,689             54,686
Hold cells                          1,900              1,896
Cell area                           10,161 um2         10,160 um2
Wire length                         545 mm             545 mm
Mutants, own bench                  96.7%              100%
Coupled timing, hold at FF          +4.0, +3.7, +5.2   +4.0, +3.6, +5.2 ps
==================================  =================  =================

The power of run 11 by kind is listed below, in mW at TT on the workload.

==================================  =======
Kind                                Run 11
==================================  =======
Macros, Liberty                     6.31
Macros, added by the limits         29.00
Flip-flops                          3.64
Clock tree buffers                  3.31
Clock gates                         0.37
Logic and tie cells                 1.29
Repair buffers and inverters        2.84
Hold cells                          0.13
Port buffers                        0.21
Total                               47.10
==================================  =======

Sign-off's drop items of run 11::

    drop/VDD  1.3311 % (at most 3), 9.32 mV at clkbuf_0__17052__copy3 (26.244, 35.37)
    drop/VSS  0.93929 % (at most 3), 6.58 mV at u_arg_store.g_bank[2].u_bank.u_macro (57.96, 22.944)

4. Layout
=========

The layout of run 11 differs from release 1.1's only in a few clock nets
that the trunk guard rerouted. The picture is doc/ame_layout.png.

5. Failed or unchecked
======================

* The pulse width at the macro clock pins is judged by no check, since
  neither the fake RAM views nor the clock gate cell carry a minimum.
* The shift mode of sign-off holds ``scan_en`` at 1, so only the own
  ``make scan-enable-timing`` times the change into capture; its input
  delay is the script's own, and the tester's skew is not modelled.
* ``test=input_delay`` exposes only falling-edge faults fed by the host
  inputs: the receive and cache inputs arrive before the falling edge.
* ``test=reset_commit`` needs binds, so it runs in ``make bench`` and the
  extra bench, not in sign-off's own bench.
* DRC judged only the draws of runs 11 and 12 on this layout.
* The route stage's trunk guard used all three of its rounds on run 11's
  layout, as an M4 hop moved from one gate copy's trunk to the next in the
  scoreboard corner. A layout that needs more would stop the flow at the ECO.
