==========================================================
Run 2: first routed layout and full sign-off
==========================================================

1. What was run
===============

Commit 0a79ac8 was built from synthesis to GDS and views with
``make final gds views`` at 8 threads (under 3 minutes), then judged by a whole
``signoff run signoff/ame.toml`` (27 minutes), and by the project's own layout
checks.

2. Results
==========

Sign-off passed 27 checks and failed two. Its main figures are listed below.

=============================  ==============================================
Figure                         Value
=============================  ==============================================
Setup slack, func SS           +41.9 ps
Hold slack, func FF            +6.9 ps
Synthesized cells              39,552 (16,141 registers)
Placed cells                   71,616 at 65.4% utilization
Cell area                      11,164 um2, with 8,578.5 um2 of macros
Die                            218.7 x 145.8 um
Wire length                    522 mm, 0 router violations
Power (workload, TT)           40.9 mW, of which 30.5 mW in the macros
Static drop                    1.11% (7.8 mV)
Coverage                       100% lines, 99.5% branches
Mutants                        93% of all, 95% of control
=============================  ==============================================

The failing lines were these:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 338 s
           fail slew/func/SS: 3 pins over; worst load_slew32189/A 0.1382 ns (at most 0.1), _40476_/B1 0.1376 ns (at most 0.1)
           fail slew/shift/SS: 3 pins over; worst load_slew32189/A 0.1382 ns (at most 0.1), _40476_/B1 0.1376 ns (at most 0.1)
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for ame: run once with --record, and commit it

The own checks gave: M7 tracks PASS (1,135 reserved tracks, no wide M7 shape),
clock arrivals PASS (worst port register 21.3 ps from the mean, worst clock pin
slew 36.5 ps), SLVT 1.6% of cells PASS, scan shift PASS (17 chains,
16,141 flops), and clock trunk layers FAIL: one trunk net
(``clknet_0__17071_``) has a 0.12 um M4 hop between two M5 wires.

3. Diagnosis and next steps
===========================

The flow's final report showed no slew violation, so its parasitics or slew
margin differ from sign-off's extraction on three long nets. The clock-layer
failure is a one-track horizontal hop that the detailed router put on M4
instead of M6, although the net is limited to M5 to M7 in global routing. Both
go to the ECO stage: repair on sign-off's parasitics, and a reroute of any trunk
net with wire below M5. The record check needs one run with ``--record`` on the
layout that is handed over.

About 14,500 hold buffers were inserted at the clock tree, 12,000 of them on
scan-input hops, which raised utilization from 60% to 66%.
