=============================================================
Runs 13 to 15: ECO 1, the atomic fetch
=============================================================

1. What was run
===============

Run 13 is ``make signoff SIGNOFF_FLAGS=--record`` from an empty build folder
in a clean clone of commit 725e459, at 8 threads, the own checks at 4. It
rebuilt release 1.2's layout, whose final DEF (SHA-256 beginning
``4878088531c9461b``) equals run 11's, so the ECO's start check passed, and
it made ECO 1 on that database. Level ``ame`` gave SIGNOFF PASS with 29
checks passed and the record of run 11 unchanged. Every own check passed on
both layouts: the backend checks, the trunk guard, coupled timing, the
hand-off SDC check, the four-state reset run on the frozen and on the
patched RTL, the depth-24 bench, the ECO's touched-path timing, its start
check on a changed start and the fetch checks on their bad copies. Level
``ame_eco1`` failed: ``make signoff`` built the ECO's layout but not the
patched sources and their synthesis, which only CI's steps had made, so the
design, bench, coverage, mutants, gate simulation, equivalence and power
checks found no files::

    ERROR bench        0 of 1 items passed, 0 s
            error run: the design's bench: there is no file build/ame_eco1/src/model/ame_model.sv
    ERROR equiv        0 of 1 items passed, 83 s
            error run: files.synth: there is no file build/ame_eco1/1_synth.v

Every layout check of that level passed in the same run, among them frozen,
slack, routing, DRC and LVS. Commit d52e131 makes ``make eco1`` build the
patched sources and their synthesis. Run 14 is the whole sign-off of level
``ame_eco1`` with ``--record``, run on run 13's build folder after ``make
eco1-synth`` in the same clone at commit d52e131; the layout and its views
were not rebuilt for it (runs/signoff/run14_summary.txt).

Run 15 is the release run of release 1.3: ``make signoff
SIGNOFF_FLAGS=--release`` from an empty build folder in a clean clone of
commit ed83316, which holds run 14's record, at 8 threads, the own checks at
4. It rebuilt release 1.2's layout to run 11's final DEF again (SHA-256
beginning ``4878088531c9461b``), made ECO 1 on it to the same final DEF as
runs 13 and 14 (SHA-256 beginning ``507a8171efb28f8a``), and took 62 minutes
from the first synthesis to the last check. Both levels gave SIGNOFF PASS
under the release bars: level ``ame`` with 30 checks passed (record 19 of 19
against run 11, rebuilt 9 of 9 against release 1.2's views in release/1.2/),
level ``ame_eco1`` with 31 passed (frozen 10 of 10, record 20 of 20 against
run 14, rebuilt 9 of 9 against release 1.3's views in release/). Every own
check passed on both layouts, the same list as in run 13. Its figures equal
run 14's: setup +25.3 ps at SS, hold +4.2 ps at FF, power 47.1 mW, drop
1.33% on VDD, cells added 3, removed 0, resized 0, moved 0, nets rerouted 11,
mutants and coverage 100% by the design's own bench,
``bench_fetch_cycles_per_op`` 2.000. The release run accepted signoff/pending
with its one early-run row. The sign-off lines of both levels and the own
checks' results are in runs/signoff/run15_summary.txt::

    SIGNOFF PASS ame: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS ame_eco1: 31 passed; not applicable: antenna, levels, faults

2. The change and how it was made
=================================

Operation 14 becomes a fetch (specification, section 11). The RTL patch
(eco/rtl.patch) changes the handler check in dispatch to operation 15 alone
and adds ``completion_payload.op != OP_FETCH`` to completion's write-back
load. The ECO script (eco/eco1.tcl) makes the same change in release 1.2's
final database by query, and its log (build/ame_eco1/reports/eco1.txt) gives
each step.

Handler check. The handler-error register's input cone holds one cell that
reads the DS register's operation bits 3 to 1 (``u_rx.ds_entry[349:347]``):
``_44750_``, an OR3 of their QN outputs, which is ``!(op[3:1] == 3'b111)``.
The new cell ``eco1_handler_check`` (OR2) adds the QN of ``ds_entry[346]``,
so its output is ``!(op == 4'd15)``, and takes the OR3's two loads. The rest
of the decode (kind, window check, item kind and status, error counters) is
unchanged, so operation 14 now takes the atomic's path.

Write-back load. Each operation bit of the completion payload is the first
net that all 32 entries' ``payload[188:185]`` registers reach: the outputs of
the read multiplexer, each the complement of its bit, which are buffered out
to the atomic unit. From each bit's buffer tree the script takes the net
nearest the write-back buffer's full flag, and the four taps have the sense
that the OR needs, so no inverter was added. ``eco1_not_fetch`` (OR4) is 1
unless the operation is 14. The full flag's input cell ``_61176_`` (AO32)
takes ``completion_valid`` through one inverter on pin A2, in its load term;
``eco1_writeback_load`` (AND2) puts ``completion_valid`` and not-a-fetch on
that pin. The hold term of the flag (full and not taken) is untouched, so the
flag's next state is the RTL's load ``completion_valid && !compare_fail &&
op != 14`` or the hold, for every state. Sign-off's ``equiv`` (against the
patched RTL resynthesized) and ``rtl`` (against the patched RTL) passed on
this netlist in run 14.

Placement and routing. Each new cell took the place of one fill or decap
cell within 1.43 um of the logic it joins; the rest of each freed run was
filled again. The nets that lost a pin (``_21180_``, ``_21214_``) lost their
wires and were routed anew; the eight others kept their wires and were joined
to the new pins. The router left no marker, and all 2,223 clock nets kept
release 1.2's wires exactly. A first version also destroyed the wires of
the nets that only gained a pin; the router then rerouted those long nets
whole and moved the pin access of ``clknet_4_5__f_clk_tree14268`` (nine
shapes on M2 to M5), which the script's clock-wire comparison stopped.

=============================  =========================================
Figure                         ECO 1 (run 13, ECO log)
=============================  =========================================
Logic cells added              3 (OR2x2, OR4x2, AND2x2, all LVT)
Fill and decap taken out       3 (DECAPx6, DECAPx10, DECAPx10)
Fill and decap put back        5
Cells added, refill included   8 (goal at most 100)
Placed logic cells moved       0
Nets changed                   10, 2 of them routed anew
Clock nets changed             0 of 2,223
=============================  =========================================

3. Slack of the touched paths
=============================

The touched paths are those through a changed net, each read at the net's
driver pin. Before is release 1.2's final layout, after is ECO 1's, both on
the extraction with the chip's buses at SS and FF (``make eco1-timing``,
run 13). No repair was needed.

============================================  =========  =========  ========  ========
Pin                                           Setup      Setup      Hold      Hold
                                              before     after      before    after
============================================  =========  =========  ========  ========
``_44750_/Y`` (old decode)                    543.5      520.8      46.5      55.6
``u_rx.ds_entry[346]/QN`` (op bit 0)          938.7      530.7      11.1      17.9
``eco1_handler_check/Y``                      new        520.8      new       50.5
``rebuffer5319/Y`` (payload op 0)             94.2       92.0       62.9      63.7
``rebuffer11940/Y`` (payload op 1)            83.3       81.5       84.4      84.4
``_45289_/Y`` (payload op 2)                  100.2      95.2       68.4      69.9
``rebuffer9977/Y`` (payload op 3)             302.6      293.4      79.9      83.3
``eco1_not_fetch/Y``                          new        389.8      new       69.2
``_44784_/Y`` (completion_valid)              440.7      438.2      28.7      41.5
``eco1_writeback_load/Y``                     new        389.8      new       41.5
``error_handler/D``                           546.9      546.9      47.4      54.0
``writeback_full/D``                          139.5      139.3      28.7      41.5
============================================  =========  =========  ========  ========

Slacks are in ps. The worst touched setup is +81.5 ps and the worst touched
hold +17.9 ps, against release 1.2's margins of 0 and 5 ps.

4. Before and after
===================

Release 1.2 (run 11) and ECO 1 are compared below. Slacks, areas and wire
come from sign-off, the coupled timing from ``make coupled-timing``, the cell
count from the Vt share check.

====================================  =================  =================
Figure                                Release 1.2        ECO 1
====================================  =================  =================
Setup slack, SS, sign-off             +24.2 ps           +25.3 ps
Hold slack, FF, sign-off              +4.2 ps            +4.2 ps
Placed cells                          54,686             54,689
Cell area, sign-off                   10,160 um2         10,161 um2
Wire length, sign-off                 545,425 um         545,497 um
SLVT share                            5.3%               5.3%
Coupled timing, switching, SS setup   +13.8 ps           +13.8 ps
Coupled timing, hold at FF            +4.0, +3.6, +5.2   +4.0, +3.6, +5.2 ps
Abstract LEF                          SHA ``5cff07be``   equal
Scan chain description                SHA ``b1da2ad3``   equal
====================================  =================  =================

Power and drop of level ``ame_eco1`` (run 14) equal release 1.2's: 47.1 mW on
the workload at TT (an estimate, with the SRAMs' 29.0 mW allowance), and a
static drop of 1.33% on VDD and 0.94% on VSS::

    drop/VDD  1.3311 % (at most 3), 9.32 mV at clkbuf_0__17052__copy3 (26.244, 35.37)
    drop/VSS  0.93929 % (at most 3), 6.58 mV at u_arg_store.g_bank[2].u_bank.u_macro (57.96, 22.944)

Run 14 gave SIGNOFF PASS with 30 checks passed: frozen 10 of 10 (cells added
3, removed 0, resized 0, moved 0, nets rerouted 11), equiv and rtl against
the patched RTL, mutants 100% and coverage 100% by the design's own bench,
``bench_fetch_cycles_per_op`` 2.000 (goal at most 2.0), ``cells_added`` 3
(goal at most 100), DRC with no judged marker in its draw of 66 of the 330
windows, and the nine committed views of release 1.3 equal to the rebuilt
ones (runs/signoff/run14_summary.txt). Sign-off's ``cells_added`` leaves fill
out; with the five refill cells the ECO added 8.

5. Failed or unchecked
======================

* Run 13's sign-off of level ``ame_eco1`` failed on missing patched files, as
  above; run 14 judged that level on run 13's build. Run 15, the release run,
  is the first to judge both levels from an empty build folder.
* The early run of level ``ame_eco1`` on the patched RTL's synthesized
  netlist fails the two setup false paths of the scan ports, which match no
  path before the chains are stitched, though the early check's help says it
  does not judge exceptions then. The item stands in signoff/pending as a
  fault of the command; the whole run judges these exceptions on the ECO's
  layout (passed in runs 13 to 15), and level ``ame``'s early run on its
  placed layout at every landing. The early run was made again with sign-off
  1.6d before run 15, on the patched synthesized netlist: the same two
  exceptions failed, and the help still says that they are not judged then.
* The equivalence tool's own run on the ECO's final netlist against the
  patched RTL (``make eco1-equiv``) ended undecided at its 900 s budget, so it
  proves nothing and is not part of ``make signoff``; sign-off's ``equiv`` and
  ``rtl`` checks stand for it. On the patched RTL's synthesized netlist the
  same target proved equivalence in 67 s. Trials by hand beside run 15, on
  its ECO netlist with the same job, release 1.2's synthesis stages added to
  the hints and a budget of 5,400 s at 3 threads, ended undecided too: in
  the job's register-by-register mode after about 17 minutes, and in the
  tool's settled mode (registers may be merged, copied or moved) after about
  20; each time 6,112 registers found no partner. The same job on release
  1.2's final netlist against release 1.2's RTL, from run 15's build, ended
  the same way (6,132 registers without partner), so the ECO is not the
  cause; the equivalence target of level ``ame`` proves only the placed
  netlist. Both final netlists hold the same 16,141 register names as the
  placed netlist, and 711 clock gates against its 145 (566 copies made by
  the clock tree stage); that the copies are the cause is a guess that was
  not tested. None of these trials is part of a target.
* Repair for the ECO (threshold swaps, same-width sizes, buffers in freed
  sites) was not needed and is not written; the ECO stops if a touched path
  misses its margin.
