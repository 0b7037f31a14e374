==========================================================
Redwing-AME dispatch engine: release notes
==========================================================

1. Release 1.0
==============

Release 1.0 of ``ame`` is the flat ASAP7 block of 218.7 x 145.8 um at
850 MHz under the long-life grade, built from commit 41fd875. It is
identified by that commit alone, since no tag is kept with the repository,
and it is rebuilt by checking the commit out and running
``make signoff SIGNOFF_FLAGS=--release`` from an empty build folder. Run 6
did so and gave SIGNOFF PASS under the release bars with 30 checks passed,
its figures equal to the record and the nine committed views equal to the
rebuilt ones, and every own check passed (runs/signoff/run06_summary.txt).
Its views are in release/ and build/handoff/ and
are described in the integration notes.

2. Figures
==========

The figures of the release are listed below. They come from run 5, whose
record they are, and run 6 compared its own figures with that record
(runs/run05_release.rst).

===============================  ====================  ======================
Figure                           Limit                 Release 1.0
===============================  ====================  ======================
Setup slack, SS, func            met at 1.176 ns       +49.6 ps (estimate)
Hold slack, FF                   met                   +9.1 ps
Clock slew                       50 ps                 24.0 ps
Data slew                        100 ps                no pin over
SLVT share                       at most 25%           1.1%
Die area                         at most 31,887 um2    31,886 um2
Placed cells                     about 48,000 planned  63,382 (39,947 synthesized)
Static IR drop                   3% per rail           1.11% (estimate)
Power, workload at TT            reported              40.7 mW (estimate)
Host handlers, two beats         one every 2 cycles    2.000 cycles
Atomics, latency 62, 32 entries  one every 2 cycles    2.000 cycles
Atomics, latency 64, 32 entries  reported              2.062 cycles
Dispatch latency                 at most 6 cycles      4 cycles
Line and branch coverage         bars of the command   100% / 100%
Mutants, own bench               bars of the command   96.7% / 100%
===============================  ====================  ======================

3. Changes since run 4
======================

* A register-port reset no longer lets the next access take the
  acknowledge of an access cut in the core (interface, section 6).
* The outline is fixed at that of the RTL freeze.
* The abstract LEF leaves every reserved M7 track open, and the M7 track
  check reads it as well as the GDS.
* The hand-off SDCs stand alone, with SS and FF versions of each mode, and a
  scan chain description is handed over and tested by the scan shift check.
* The committed views are proved equal to a fresh build by sign-off.
* Clock-gate checkers and hazard covers are bound into the testbench.

4. Closed and open
==================

Every check of the sign-off command and every own check passes, and nothing
is pending. The items below are known limits, not failures.

* DRC has judged 194 of the die's 330 windows on this layout, in seven draws.
* One mutant survives the design's own bench and is caught only by the
  extra bench, which does not count at a release.
* Paths, power and drop through the fake RAMs are estimates, since their
  views are typical only.
* LVS traces metal to the cells' pins, because the kit has no LVS deck.
* The coupled timing check uses a fixed Miller factor and no noise analysis.
