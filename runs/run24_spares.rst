=============================================================
Runs 24 to 29: spare cell groups and the revision field
=============================================================

1. Trial of the spares' form (run 24)
=====================================

Before the layout was built, a trial settled how sign-off's ``equiv``,
``rtl``, ``gatesim`` and ``structure`` checks and the flow's own
equivalence run treat spare gates that drive nothing and spare flip-flops
that the RTL lacks. It ran on release 2.1's own databases (run 23's build,
final DEF 269f701d7c8d1c82), in a scratch checkout of commit e069475. The
scripts and patches are kept in runs/run24_trial/, and the synthesis patch
of trial B in tools/trials/.

Trial A adds two spare groups (tie-low, tie-high, NAND2, NOR2, INV, HB2 and
two scan flip-flops each, inputs tied and outputs open) to the placed and
the final database only, with ``spares_layout_only.tcl``. The flip-flops
hang on an ungated leaf and on the enable net of a working flip-flop, and
all four are put in its chain ahead of it::

    TRIAL_DB=build/ame/8_final.odb TRIAL_OUT=build/trialA/final <layout tool> runs/run24_trial/spares_layout_only.tcl
    TRIAL_DB=build/ame/4_place.odb TRIAL_OUT=build/trialA/place <layout tool> runs/run24_trial/spares_layout_only.tcl
    signoff run trial/trial_a.toml --only equiv,rtl,gatesim,structure -j 4 --out build/so_trialA

``trial_a.toml`` is signoff/ame.toml with ``files.def`` on the trial DEF.
Trial A2 is the same with the spares after the last cell of chain 0
(``spares_chain_end.tcl``). Trial B instantiates one group behind an RTL
wrapper (``ame_spare_group.sv``, with ``wrapper_trial.patch``) and builds
the whole flow from it. Their lines:

.. code-block:: text

    A   PASS  structure    7 of 7 items passed, 28 s
    A   ERROR equiv        5 of 6 items passed, 54 s
            error registers: 1 of 16152 registers' next states are undecided: spare_1_sdfh_1
    A   PASS  rtl          7 of 7 items passed, 213 s
            note: not a full proof: 1 of 50238 compare points rest on 20000 random cycles (spare_1_sdfh_1)
    A   PASS  gatesim      24 of 24 items passed, 427 s
    A   equivalence of the placed netlist (make equiv): EQUIVALENT (exit 0) in 28 s
    A2  FAIL  structure    6 of 7 items passed, 25 s
            fail drivers: 1 nets with drivers that can fight not listed under [[allow]] what = "drivers": scan_out[0]
    A2  PASS  equiv        6 of 6 items passed, 46 s
    A2  PASS  rtl          6 of 6 items passed, 62 s
    A2  PASS  gatesim      24 of 24 items passed, 418 s
    B   synthesis without dont_touch: 0 of the wrapper's 8 cells in the netlist, no message
    B   synthesis with dont_touch on the wrapper's cells: "trial: spare cells kept: 8"
    B   PASS  design       14 of 14 items passed, 19 s
    B   PASS  structure    7 of 7 items passed, 31 s
    B   PASS  equiv        6 of 6 items passed, 69 s
    B   PASS  rtl          6 of 6 items passed, 94 s
    B   PASS  gatesim      24 of 24 items passed, 445 s

Spare gates with open outputs and flip-flops that the RTL lacks pass every
check. The one failure is the spare whose QN feeds a working flip-flop's
scan input: its state is then part of that register's next-state function,
and equiv cannot pair it with anything. A2's structure failure is a fault
of the trial script, which hung the spares on the net of the scan output's
port buffer and moved the port. The sign-off command generated models of
the wrapper's kit cells (TIEHI, TIELO, SDFH and the gates) for its own
bench. The groups are therefore added in the floorplan stage, with the
spare flip-flops closing their chains. Their count and places follow from
the floorplan, so a wrapper would carry the floorplan into the RTL. No
configuration entry was needed for them.

2. First layout with the spares (run 24)
========================================

Commit edbca7e placed 63 groups in the floorplan stage and the revision
pairs after global placement, and was built through the final stage from
the synthesis of the revision RTL. Sign-off's structure, equiv and rtl
checks passed on its final database, and its final stage reported SS setup
+20.4 ps and FF hold +6.0 ps (run 23's build: +20.5 and +6.1). The spare
check, written against this build, showed two faults of the flow::

    FAIL spare groups as planned: 60 of 63 planned groups complete, fixed, in two adjacent rows and within 6 um of their points, worst 32.60 um (group 43)
    FAIL spare reach: worst of 1386815 sites 28.40 um (limit 25 um), at the site 216.486 68.850 um, nearest group 32 of 63 complete

Groups 42, 43 and 65 had points just outside the reply queue's halo, where
the rows are cut short, so the row search took the nearest free run far
away or split a group. Commit da432a7 moves such points 1 um clear of the
halo and stops the floorplan if a group lands more than 6 um from its
point. The tree stage also ordered every chain again by clock leaf, so
that in the final database 39 spare flip-flops fed a working flip-flop's
scan input. Commit da432a7 orders the working cells and then the spares,
and commit c421274 adds that condition to the spare check, which fails on
this build's final database (39 spares) and passes on run 25's.

3. Layout of release 2.2 (run 25)
=================================

The layout of commit 86779f5 (the flow of da432a7) is the layout that the
record and release runs rebuilt. Its spare check passes on the placed and
the final database::

    PASS spare count and mix: 63 groups of 63 planned (63 specified), 1260 cells of 1260, 0 off the mix of 20
    PASS spare groups as planned: 63 of 63 planned groups complete, fixed, in two adjacent rows and within 6 um of their points, worst 2.71 um (group 11)
    PASS spare reach: worst of 1386815 sites 23.44 um (limit 25 um), at the site 79.218 62.910 um, nearest group 26 of 63 complete
    PASS spare regions: 7 of 7 regions hold a complete group
    PASS spare gate inputs: 1890 inputs, 0 not on their own group's tie
    PASS spare gate outputs: 1008 outputs, 0 loaded
    PASS spare flip-flops: 126 of 126: D untied 0, off an ungated leaf of their clock 0, off scan_en 0, off a chain or its end 0
    PASS revision pairs: 8 of 8 bits fixed, abutting, tied to 0x01 and within 10 um of their gates, farthest 0.57 um

Each of its ten bad copies fails on its own line (moved group, emptied
channel, emptied south-east corner for reach, missing cell, loaded output,
flip-flop off its chain, flip-flop ahead of a working one, flip-flop on a
gated leaf, revision pair apart, revision bit on the wrong cell), and the
revision netlist check fails on each of its six bad netlists. All 126 spare
flip-flops close their chains in the final scan chain list, 4 to 18 on
each of the 16 chains of ``clk`` and 4 on the chain of ``reg_clk``.

The cells by kind, from ``make cell-table`` on run 25's final DEF and on
run 23's (the same layout as run 22's), are listed below.

=================================  ==============  ==============
Kind                               Run 22 layout   Run 25 layout
=================================  ==============  ==============
Logic                              22,872          22,916
Flip-flops                         16,141          16,141
Clock gates                        719             717
Tie cells                          86              86
Clock buffers and inverters        1,491           1,945
Hold cells                         2,191           2,398
Repair buffers and inverters       9,997           9,854
Scan enable buffers                525             530
Port buffers                       1,173           1,171
Placed cells, spares aside         55,195          55,758
Spare cells                        0               1,260
Revision tie cells                 0               16
=================================  ==============  ==============

The other cells grew by 563, which misses release 1.1's target of 55,000
by 758. Most of it is the clock tree, with 454 more buffers and 99 more
leaf nets (261 against 162). Of those leaves, 15 drive spare flip-flops
alone and 31 drive spares beside working registers, so most of the growth
is the tree builder clustering the whole clock anew around the 126 spread
sinks rather than leaves of the spares' own. It was not traced further,
and no setting of the tree builder was tried against it. Hold repair added
207 cells. The scan hops into and between the spare flip-flops at the
chains' ends cross clock leaves, which most often takes a hold cell (section
7 of the specification), but the added cells were not counted by net.
The placement's global route copy had 4 edges short of tracks (run 23: 2),
and the routed layout none.

The flow's own timing report of the final stage is listed below in ps.

=====================  ===========  ===========
Worst slack            Run 23       Run 25
=====================  ===========  ===========
Setup at SS, 1 GHz     +20.5        +28.1
Hold at SS             +13.6        +18.0
Hold at FF             +6.1         +6.0
=====================  ===========  ===========

A sign-off run of level ``ame_1ghz`` on this build was stopped once the
record run had started, after these checks had passed: lock, placement,
size, structure, grid, design, crossings, equiv, lvs, rtl and bench. Its
``rebuilt`` check failed, because it ran before ``make release`` wrote the
new views (commit 8d13ea5).

4. First record run and the clock tree (run 26)
===============================================

Run 26, ``make signoff SIGNOFF_FLAGS=--record`` from an empty build folder
in a clean clone of commit c421274, built run 25's final DEF again (SHA-256
beginning ed80d34e2e5712f5) and gave SIGNOFF PASS at level ``ame_1ghz``
(29 checks) and SIGNOFF FAIL at level ``ame`` on one goal::

    FAIL  goals        5 of 6 items passed, 0 s
            fail power_mw: 48.027 (at most 48)

Every other check of both levels passed, and so did every own check
(backend checks, spare and revision checks with their bad inputs, abstract
check, coupled timing, hand-off SDC check, reset run, depth-24 bench,
fetch, stream and notification negatives). Its sign-off lines are in
runs/signoff/run26_summary.txt, and its record was not kept.

Sign-off's power per instance (``power/instances.tsv``) set against run
23's, the same workload on release 2.1's layout, placed the 1.07 mW of the
increase:

=============================  ===========  ===========
Kind, mW at 850 MHz            Run 23       Run 26
=============================  ===========  ===========
Clock tree buffers             3.121        3.978
Spare cells (flip-flops)       0            0.133
Logic and other buffers        4.355        4.426
Hold cells                     0.124        0.150
Flip-flops and clock gates     4.046        4.037
Macros (Liberty)               6.306        6.304
=============================  ===========  ===========

The tree held 1,933 buffers against 1,479, with 793 BUFx4 against 181,
and went a level deeper (9 against 8). Of the BUFx4, 553 drove 4 to 7
registers behind a clock gate copy, where release 2.1's tree had 65: with
the 126 spare flip-flops spread over the core, the builder split the leaves
that a gate copy's 24 registers had filled. Commit 1751e5a fills every leaf
up to 24 sinks (``-sink_clustering_size``), the count of a gate copy. A
trial build from run 25's placement with that setting gave 1,703 tree
buffers (387 BUFx4), workload power 47.273 mW at 850 MHz (sign-off's power
and goal checks, power only), and at 1 GHz sign-off's slack check passed
with setup +40.4 ps at SS and hold +4.0 ps at FF.

5. Second record run and the output port delay cells (run 27)
=============================================================

Run 27, the same command in a clean clone of commit 781ca6c (the filled
clock leaves), built the final DEF whose SHA-256 begins f9bdc13c32d04455.
Level ``ame`` gave SIGNOFF PASS with 29 checks, the workload's power now
within its goal. The own checks passed but one, the coupled timing::

    coupled_timing: grounded: worst data slew 101.5 ps at output14091/Y, 1 pins over the limit
    coupled_timing: switching: worst data slew 112.1 ps at output14091/Y, 2 pins over the limit
    coupled_timing: FAIL, 2 of 3 columns miss

``output14091`` drove ``reply_tdata[232]``. The ECO's output port hold
repair had made that port buffer a delay cell (HB1xp67), whose weak drive
read 96.3 ps on the port's M7 jog alone and past 100 ps beside the chip's
bus wires. The ECO's own view did not see it, because it timed the changed
net on estimated wires. Commit ffffc0f puts the delay cell ahead of the
port buffer, which keeps driving the port wire. Its build gave coupled
timing PASS (worst data slew 85.7, 85.8 and 94.8 ps in the three columns,
hold +2.3 ps at FF with the chip's wires grounded) and flow figures of
+29.2 ps setup at SS and +6.0 ps hold at FF. The first ECO round now adds
100 delay cells at output ports, where it made 100 port buffers delay
cells before, so the placed cells grew by 100. Run 27's level
``ame_1ghz`` was stopped part-way, as its layout was to be replaced. Its
lines are in runs/signoff/run27_summary.txt.

6. Record run (run 28)
======================

Run 28, ``make signoff SIGNOFF_FLAGS=--record`` from an empty build folder
in a clean clone of commit 96904ff, built the final DEF whose SHA-256
begins 98f1aa757f5f9a77, the DEF of commit ffffc0f's build, and gave::

    SIGNOFF PASS ame: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF PASS ame_1ghz: 29 passed; not applicable: frozen, antenna, levels, faults, record

Every own check passed: backend checks with the scan shift through every
chain, trunk guard, the spare check on the placed and final databases and
its ten bad copies, the revision netlist check on the final netlist and its
bad copies, the manifest check and its bad copy, the abstract check,
coupled timing, the hand-off SDC check, the reset run, the depth-24 bench
and the fetch, stream and notification negatives. Its figures against run
22, release 2.1's record run, are listed below.

==============================  ===================  ===================
Figure                          Run 22 (2.1)         Run 28 (2.2)
==============================  ===================  ===================
Setup at SS, 850 MHz / 1 GHz    +107.4 / +21.4 ps    +132.0 / +40.3 ps
Hold at FF                      +4.4 ps              +4.1 ps
Clock slew at TT                26.9 ps              25.0 ps
Power, 850 MHz / 1 GHz          47.0 / 54.4 mW       47.3 / 54.8 mW
IR drop VDD, 850 MHz / 1 GHz    1.29 / 1.49%         1.30 / 1.51%
SLVT share                      9.5%                 7.9%
Cell area                       10,239 um2           10,437 um2
Placed cells, spares aside      55,195               56,005
Spare and revision cells        none                 1,260 and 16
Global route of the placement   2 edges short        4 edges short
Coupled timing, switching       +11.6 ps, 94.9 ps    +13.2 ps, 94.8 ps
==============================  ===================  ===================

The placement stage's global route copy of run 28's layout had the same
placement as run 25's, 4 edges short of tracks, and the routed layout none.
Sign-off's record of run 28 replaces run 22's in runs/signoff.csv, and
release/manifest.txt holds the hashes of commit ffffc0f's build, which run
28's hand-off equalled in all 19 views (``make check-manifest``).

7. Release run (run 29)
=======================

Run 29, ``make signoff SIGNOFF_FLAGS=--release`` from an empty build folder
in a clean clone of commit 4602399, which holds run 28's record, built the
same final DEF (SHA-256 beginning 98f1aa757f5f9a77) and gave::

    SIGNOFF PASS ame: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS ame_1ghz: 30 passed; not applicable: frozen, antenna, levels, faults

The record check passed 20 of 20 figures against run 28 at each level,
tb/pending holds no row, and at both levels the own bench caught 30 of 30
mutants and covered 100% of lines and branches. Every own check passed,
the revision check on the synthesized netlist and the manifest check
among them::

    check_manifest: PASS, all 19 views equal their manifest hashes

Runs 28 and 29 thus rebuilt the same bytes for every view of the
manifest, ``ame.gds``, ``ame_ss.spef`` and ``ame_ff.spef`` included. CI
(``.ci/run`` in a clean clone of commit ba44792, with an empty HOME) passed
every step in 1,104 s, the spare and revision checks on its placed
database among them.

8. Not checked and open
=======================

* No metal-only change has been made on this layout, so that the spares
  route and that sign-off's frozen table holds base layers and placement
  is shown by no run yet.
* Why the tree builder split its leaves once the spare flip-flops were
  added was not traced inside the builder. The leaf size is set instead.
* The growth of hold cells (695) was not counted by net. 100 are the
  output port delay cells of run 27's fix.
* The placed cells other than the spares, 56,005, miss release 1.1's
  target of 55,000.
* The trial of the spares' form ran on two groups. Its equiv failure on a
  spare ahead of a working flip-flop was not reproduced on run 24's full
  layout, whose 39 such spares passed equiv, so the rule that spares close
  their chains rests on the trial alone.
