==============================================================
Runs 30 to 35: the port rules of release 2.3
==============================================================

Release 2.2 broke four rules of the interface specification at its ports.
Release 2.3 repairs them in the RTL and is laid out again from synthesis,
since the repairs add 270 flip-flops and their logic, more than the spare
groups hold. The function otherwise, pins, outline, macros, grades and
limits are release 2.2's.

1. The four faults and their repairs
====================================

=====  ==========================================  ===========================================  ==========
Fault  Rule broken, and what release 2.2 did       Repair                                       Commit
=====  ==========================================  ===========================================  ==========
1      One ``reg_ack`` for each access (interface  The acknowledge falls only with the          5dfb5d7
       2.5, 6). A core reset cleared the core's    request, in reset too
       acknowledge while the request stood; the
       register side relaunched the access with
       ``reg_req`` still held, and the relaunch's
       acknowledge completed the next access
2      A stray is dropped and counted (interface   An entry is pending from the cycle after     4c6d863
       5). An entry was pending from its           the cache takes its read
       allocation, so a response with the tag of
       a read still waiting for ``ac_req_ready``
       was taken as that read's data
3      A commit takes an idle receive cycle        While a commit waits, each waiting header    8ee6278
       (interface 4.6). The commit waited while a  reads its descriptor in a free table cycle
       header that had waited sat in the input or  and keeps the 87 bits it uses
       skid register, which an output held by
       back-pressure never let go
4      Ownership is judged when the request is     The cycle after the handshake reads the      1856011
       taken (protocol models, section 4). It was  owned bit of the request taken at the last
       judged at the head of the request places,   edge and keeps the judgement with it
       after a later notification handshake
=====  ==========================================  ===========================================  ==========

The directed tests are in commit 72615b8 and the negatives in commit
926c931 (*Redwing-AME dispatch engine: specification*, sections 10.1 and
10.4). The reference model needed no change: it already counted a response
to a read that the cache had not taken as a stray and judged ownership at
the request's handshake. The bench's cache monitor passed a request to the
model ahead of a response at the same edge, which let the model accept a
stray at its read's own handshake; responses are now judged first, and no
other run changed its verdict.

On release 2.2's RTL the runs ``test=slots``, ``test=errors``,
``test=core_reset`` and ``test=counterexamples`` fail and the other eleven
pass; on the repaired RTL all fifteen pass (``make bench``, 18.44 s in
all), and the four runs pass at every scoreboard depth from 24 to 32 at
1.176 and 1.0 ns (``make bench-depths``, 72 of 72), while on release 2.2's
RTL all 72 fail. ``make port-negative`` undoes each repair alone and finds
its test failing on the line that names the rule:

.. code-block:: text

    ack_cleared, test=core_reset:
    ERROR core_reset cycle 14743: core reset 15 edges after the request of a read, 18 edges long: access 2 reads 151073cc from 001c, expected 779955ed
    pending_early, test=errors:
    ERROR errors cycle 16935: stray 1 cycles after the read is offered and 0 before it is taken, 0 reads ahead: word 0b68ffbcdb384 holds 90a747fab6f3f586, expected c4f53d1203840160
    commit_waits, test=slots:
    ERROR slots cycle 9012: commit of an unused handler 220 with host_ntf_ready low and the receive stream offering a beat: no reg_ack within 16 reg_clk cycles of the request
    owned_at_head, test=counterexamples:
    ERROR counterexamples cycle 2292: host argument response error 0, expected 1
    port-negative: every port-rule test fails on its copy of the RTL with the repair undone, as it must

The task ``commit_cut_in_hold`` of ``test=reg_reset`` made its commit wait
behind held notifications, which repair 3 removes: the run failed on its
own set-up (``bench: the commit was acknowledged while the receive stream
was held``). Its register-port reset now falls one ``reg_clk`` edge after
the request instead of six, so that it still cuts the commit before its
``reg_ack``, and all its checks stay. Its cover ``reg_reset_in_access``
fell from 58 hits to 9.

The fault scripts of the earlier negatives were run on the repaired RTL
(commit 926c931): ``stream-negative`` needed a new anchor for its
``commit_holds`` case, since the grant's text changed; ``stream-negative``,
``notification-negative``, ``fetch-negative``, ``stale-read-fails``,
``first-cycle-negative``, ``input-delay-negative``, ``reset-x`` and
``reset-x-negative`` then passed.

2. Scratch builds (run 30)
==========================

Three builds of the whole flow ran in scratch worktrees at the flow's
settings, 8 threads, each in about three minutes. Figures are the flow's
own, at 1 GHz (the grade the layout is built at).

=====  ================================================  ==============  =============  ==========  ===========
Build  RTL                                               Synthesis WNS   Final WNS, SS  Hold, FF    Placed
                                                         (estimate)                                 cells
=====  ================================================  ==============  =============  ==========  ===========
base   release 2.2 (commit 66ade0a)                      not read        +29.2 ps       +6.0 ps     51,333
A      repairs, ownership looked up from the input port  -108.6 ps       -1.2 ps        +6.1 ps     not read
B      repairs as committed (1856011)                    -23.3 ps        +14.6 ps       +6.1 ps     51,836
=====  ================================================  ==============  =============  ==========  ===========

Build A looked the owned bit up for ``host_arg_req_slot`` at the
handshake, through the 256:1 select behind the host port's 500 ps budget;
its worst path at synthesis ran from ``host_arg_req_slot[1]`` into
``u_host_read.head``. Build B reads the bit in the cycle after from the
registered slot, as release 2.2 did at the head, and its synthesis worst
path is the scoreboard's match into the request port queue.
Build B's worst path at the end runs from ``host_ntf_ready`` into
``u_slot_list.owned[10]`` through three hold cells, and release 2.2's own
rebuild had the same class within its first ten (``owned[179]``, +37.1 ps).
Build B adds 270 flip-flops (16,537 against 16,267) and 503 placed cells.
Its final DEF (SHA-256 beginning 7cabdb0e75673a24) is the one that run 31
rebuilt.

3. Views and a partial sign-off (run 31)
========================================

``make release`` in an empty build folder at commit 1856011 built the final
DEF 7cabdb0e75673a24 and the views of commit 4880323; ``make
check-manifest`` passed 19 of 19. ``signoff run ... --only
slack,power,electrical -j 4`` on that build gave SIGNOFF PARTIAL with all
three checks passing at each level:

=========  ============  ==========  =========  ==========
Level      Setup         Hold        Power      Checks
=========  ============  ==========  =========  ==========
ame        +99.1 ps      +5.2 ps     47.548 mW  3 passed
ame_1ghz   +13.1 ps      +5.2 ps     55.084 mW  3 passed
=========  ============  ==========  =========  ==========

4. First record run (run 32) and the third ECO round (run 33)
==============================================================

Run 32, ``make signoff SIGNOFF_FLAGS=--record`` from an empty build folder
in a clean clone of commit 4880323, rebuilt the final DEF 7cabdb0e75673a24.
Both levels' sign-off checks passed (level ``ame``: 29 passed, with
mutants, coverage, bench and gatesim on the new tests; the clone stood
outside the project's parent folder, so the lock check had nothing to
compare and read N/A). Every own check passed but the coupled timing check,
``make port-negative`` and ``make bench-depths`` among them:

.. code-block:: text

    coupled_timing: switching: worst data slew 107.6 ps at _49702_/A2, 4 pins over the limit
    coupled_timing: switching: FAIL (data slew)

The pin is the completion select's input from the QN of
``u_engine.u_scoreboard.g_entry[28].data[5]``, an SDFHx1 driving a long
net. The ECO's second round had found only the twin net from entry 30 into
the same gate (``_49702_/B2``, 107.61 ps) and buffered it; the router then
moved entry 28's net, which the ECO had not touched, beside a chip wire,
and no round followed. Run 33 tried two changes on the same routed database
in a scratch worktree:

=====================================  ============  ===========  ==============
Change                                 Data slew     Setup        Result
                                       (switching)   (switching)
=====================================  ============  ===========  ==============
ECO repairs with a 5% slew margin      112.1 ps      +11.7 ps     FAIL, the same
                                                                  net
a third ECO round against the second   94.5 ps       +10.5 ps     PASS
=====================================  ============  ===========  ==============

The third round found the one net (``Found 1 slew violations``) and
mended it. Commit 89e4128 makes it part of the flow, and commit 2623f56
holds the views of its final DEF, 59451ffbe548f340.

5. Record run (run 34)
======================

Run 34 ran in a clean clone of commit 2623f56 with an empty build folder:
``make final`` and ``make -j 4 THREADS=3 handoff`` rebuilt the final DEF
59451ffbe548f340, and ``signoff run signoff/NAME.toml -j 5 --record`` ran
for both levels side by side, with the layout's own checks of ``make
signoff`` beside them (backend checks and trunk guard, spares, revision on
the synthesized and final netlists, manifest, abstract, coupled timing,
hand-off SDCs). The checks of the RTL and bench alone (reset run,
depth-24 bench, the fetch, stream, notification and port negatives and the
scoreboard depths) were not repeated: run 32 passed them on the same RTL
and bench. The lines:

.. code-block:: text

    SIGNOFF PASS ame: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF PASS ame_1ghz: 29 passed; not applicable: frozen, antenna, levels, faults, record
    coupled_timing: setup WNS at SS (ps)                   22.7         20.0         10.5
    coupled_timing: max data slew (ps)                     87.5         87.5         94.5
    coupled_timing: PASS
    vt_share: slvt 8.7% of 57230 cells (limit 25%), utilization 63.3% of 30330 um2
    cell_table: FAIL, 55954 placed cells, 954 over the target of 55000

The last line is release 1.1's own cell target, which ``make cell-table``
reports and ``make signoff`` does not run; it stays missed. Figures, with
run 28's (release 2.2) in brackets: setup +99.4 ps at 850 MHz and +13.4 ps
at 1 GHz [+132.0 / +40.3], hold +5.2 ps at FF [+4.1], power 47.548 and
55.084 mW [47.3 / 54.8], static drop on VDD 1.32% and 1.53% [1.30 /
1.51], clock slew 25.8 ps [25.0], all drawn mutants caught (100%, and 100% of the control draw) and line and branch
coverage 100% at both levels. The placed cells other than the spares are
55,954 [56,005], hold cells 2,396 [2,886]. The full lines are in
runs/signoff/run34_summary.txt, and run 32's in
runs/signoff/run32_summary.txt.

6. Release run (run 35)
=======================

Run 35, ``make signoff SIGNOFF_FLAGS=--release`` from an empty build
folder in a clean clone of commit 28cca7f, which holds run 34's record,
built the same final DEF (SHA-256 beginning 59451ffbe548f340) and gave
SIGNOFF PASS at level ``ame`` and at level ``ame_1ghz`` under the release
bars, with 30 checks passed at each (record 20 of 20 against run 34) and
nothing pending. At both levels the own bench caught every drawn mutant
and covered 100% of lines and branches. Every own check passed, ``make
port-negative`` and ``make bench-depths`` among them, and ``make
check-manifest`` found all 19 views of the manifest equal to their hashes.

CI (``.ci/run`` in a clean clone of commit 28cca7f, with an empty HOME)
passed every step in 1,143 s.

.. code-block:: text

    SIGNOFF PASS ame: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS ame_1ghz: 30 passed; not applicable: frozen, antenna, levels, faults
    check_manifest: PASS, all 19 views equal their manifest hashes

The full lines are in runs/signoff/run35_summary.txt.

7. Not checked and open
=======================

* ``commit_cut_in_hold`` no longer exercises a commit that the core
  abandons while it still waits for a receive cycle: after repair 3 no
  set-up makes a commit wait long enough for a register-port reset to
  meet it there. The interface's rule for that case stands untested.
* The directed tests see the ports only. That a header waits in the
  receive input register (test 3), that the read waits for its banks (test
  4) and which read a stray meets behind the port's head (test 2) are
  inferred from the stimulus, not observed. On release 2.2's RTL test 4
  reaches the fault in 4 of its 12 cases, and test 2 stops at the error
  limit after 5 of 24.
* A repeated write of the same value, and a counter clear run twice, are
  invisible at the ports, so test 1 cannot tell them from one run.
* No cover was added for the new cases, since the covers bind to RTL names
  and the own bench has none; their set-up is checked at the ports as
  ``bench:`` errors instead.
* Setup at 1 GHz fell from +40.3 ps (run 28) to +13.1 ps (run 31), on the
  class from ``host_ntf_ready`` into the owned bits. It is met and was not
  worked further.
* ``make equiv-release13`` cannot hold from release 2.3 on, whose pending
  bit differs by design; it was last run at commit 0a41f4b.
* No metal-only change has been made on either layout, so that the spares
  route is still shown by no run.
