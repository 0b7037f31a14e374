=============================================================
Run 21: receive streams of test=errors at every core period
=============================================================

1. Failing case and cause
=========================

Release 2.0's release run, run 20, gave SIGNOFF FAIL at level ``ame_1ghz``
on ``test=errors`` alone. Its task ``commit_in_full_stream`` queued 500
one-beat messages in each of two streams and then made two register reads
and a descriptor write with its commit, and it fails when the receive
stream has run dry at the commit's acknowledge. A register access lasts a
fixed time on ``reg_clk`` (five ``reg_clk`` cycles from request to
acknowledge in every run below), so the core cycles that it covers grow as
the core period shrinks. The 500 messages outlast the accesses near
1.176 ns only, and at 1.0 ns the header-only stream ended first::

    full receive stream 1: register reads stalled it 0 cycles, a commit 1 cycles, acknowledged after 5 reg_clk cycles
    ERROR errors cycle 9488: bench: receive stream ended before the commit
    BENCH FAIL (1 errors)

The run then no longer made the condition that it checks, register
accesses and a commit under a full receive stream. The design takes a beat
every cycle at both grades.

2. Fix
======

Commit 0190127 changes the stimulus of the testbench alone. In each stream
a forked feeder keeps 16 messages queued (``wait_rx_below(16)``) until the
commit's acknowledge and stops after it. The message kinds are unchanged
(host messages with one argument beat in stream 0, header-only messages to
the invalid handler in stream 1), and stream 0 now draws new argument words
for every message. The checks of the task and their bounds are unchanged,
and they are evaluated when the commit returns, as before. The stream's
line now also gives the messages and beats still queued there. The
feeder::

    +      fork
    +        // Fed until the commit's reg_ack, since the accesses last a fixed
    +        // time on reg_clk whatever the core period
    +        while (!committed) begin
    +          wait_rx_below(16);
    +          if (committed) break;
    +          if (stream == 0) begin
    +            foreach (words[i]) words[i] = random64();
    +            void'(queue_message(host[7:0], 0, sent, 1, words, 0, 0));
    +          end else begin
    +            void'(queue_message(invalid[7:0], 0, sent, 0, words, 0, 0));
    +          end
    +          sent++;
    +        end

tb/pending, which listed ``test=errors`` and the runs that stop on it at
level ``ame_1ghz``, is taken out in the same commit.

3. Other stimulus tied to the core period
=========================================

The whole testbench was searched for stimulus whose length or timing
depends on the ratio of the core period to ``reg_clk``'s: fixed counts of
messages or ``wait_cycles`` ahead of or around a register access, and
``cycle_limit`` and ``wait_quiet`` bounds that a faster core would meet by
luck. Margins were measured at 0.8, 1.176 and 1.5 ns, partly on a copy of
the testbench with more display lines that is not part of the change.
Line numbers are those of commit 0190127. Each place found is listed below.

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - Lines
     - Stimulus
     - Decision
   * - 1895-1963, ``commit_in_full_stream`` (``test=errors``)
     - 500 messages a stream, 40 cycles, two reads and a commit.
     - Changed, section 2. The 40 cycles count the stream's start in core cycles and stay.
   * - 1277-1300, ``test_random``
     - 22 commits beside 1500 counted messages.
     - Changed. The last commit came after 1284 of the 1500 messages at 0.8 ns (883 at 1.176 ns), so the fetch, operation-15 and invalid handlers got 2, 3 and 2 messages with seed 1. Traffic now runs uncounted while the commits last, and 600 counted messages follow them (1487 messages in all at 1.176 ns, against 1500).
   * - 2127-2157, ``test_core_reset`` part 1
     - 250 messages beside 300 cycles, four staging writes and a commit held across a core reset.
     - Changed at line 2135: the target handler is blocked ahead of the staging writes. At 1.5 ns a queued two-beat message to it was taken while the commit was open, the engine read a word of the new descriptor, which the interface allows, and the reference model, which takes such a message at its last beat, reported the read (section 6). The 250-message count stays, because a commit pending at the reset needs no traffic.
   * - 2164-2201, ``test_core_reset`` part 2
     - 150 messages, 220 and 30 cycles, a core reset, transfers offered in its first cycle.
     - Changed at line 2190: the stray host read names the slot other than the held notification's, as ``reset_commit_round`` already did. The same read failed ``test=test_mode`` at 1.5 ns. The cycle counts are of core-only activity.
   * - 2676-2715, ``test_mode_core_reset``
     - 120 messages, 150 and 30 cycles, a core reset, a stray read of slot 3.
     - Changed at line 2703, as part 2. At 1.5 ns the notification output named slot 3 and the bench's own stray read held ``host_ntf_ready`` low (``bench: sinks not ready in the first cycle after the core reset``).
   * - 2212-2215, ``test_core_reset`` part 3; 2754-2790, end of ``test_test_mode``
     - Traffic, then a register access.
     - Left. The steps run one after the other.
   * - 2007-2058, ``commit_in_backed_up_stream``
     - 1200 header-only messages under reply back-pressure, 300 cycles, two commits.
     - Left. 976 of the 1200 were still queued at the second commit at 0.8 ns (989 at 1.176 ns, 997 at 1.5 ns).
   * - 1557-1587, ``slot_table_write_in_hold``
     - A 400-cycle cache read holds a put, and its handler is committed.
     - Left. The commit's request came 396 cycles before the hold ended at 0.8 ns. Its acknowledge came after the hold at every period (section 6).
   * - 2383-2467, ``commit_cut_in_hold``
     - Accesses after a register-port reset within 1000 core cycles, a hold longer than 100 cycles.
     - Left. 476 of the 1000 cycles were used at 0.8 ns, so the bound is reached near 0.38 ns. The hold's bound tightens only at slower clocks (220 cycles at 1.5 ns).
   * - 1591-1634, ``slot_rewrites``; 2231-2297, ``reset_commit_round``; ``test_reg_reset``, ``test_reg_first_cycle``, ``test_mode_reg_reset``
     - Traffic beside commits or register-port resets.
     - Left. The traffic runs until the accesses end, with no count, and the reset delays scale with the period.
   * - ``test_workload``, ``hazard_storm``, ``test_input_delay``, ``test_fetch``
     - Commits, then counted traffic.
     - Left. Every commit returns before the traffic starts.
   * - ``fetch_core_reset``, ``host_misuse``, ``stray_responses``, every ``wait_quiet``
     - Waits of 500 to 20,000 cycles.
     - Left. No register access is in flight, so they count core-only cycles.
   * - 912-946, ``reg_access``
     - 'no reg_ack' after 200 ``reg_clk`` cycles.
     - Left. The bound counts ``reg_clk`` cycles.
   * - 229 and one line a run, ``cycle_limit``
     - 20,000 to 40,000 cycles.
     - Left. The most used at 0.8 ns was 26,910 of 40,000 (``test=fetch``), which reaches the limit near 0.46 ns.

4. Runs at four core periods
============================

Each run was ``make bench TB_DIR=... PERIOD_NS=...`` with every run of
``BENCH_RUNS`` unless the row names one. The model was built once for each
state of the testbench and rerun at each period. The states are the
testbench of commit 18868a7 (release 2.0), that of commit 0190127
(section 2 and 3) and that of commit 63bbc0f (section 5). The runs below
are listed with their results.

===============  ==========================  ===========  ==========  ==========  ==========
Testbench        Runs                        0.8 ns       1.0 ns      1.176 ns    1.5 ns
===============  ==========================  ===========  ==========  ==========  ==========
18868a7          ``test=errors``             not run      FAIL        pass (1)    not run
18868a7          ``test=core_reset``,        not run      not run     pass (1)    FAIL, FAIL
                 ``test=test_mode``
0190127          all 15                      15 pass      15 pass     15 pass     15 pass
63bbc0f          all 15                      15 pass      15 pass     15 pass     15 pass
===============  ==========================  ===========  ==========  ==========  ==========

(1) Release 2.0's runs 19 and 20 at level ``ame``.

The 1.5 ns failures of commit 18868a7's testbench were::

    ERROR core_reset cycle 5271:  read of word 0822b252edbe6 that no message asked for
    BENCH FAIL (20 errors)
    ERROR test_mode cycle 5169: bench: sinks not ready in the first cycle after the core reset
    BENCH FAIL (1 errors)

The rate figures were the same at all four periods in both later states:
host handlers 2.000, atomics 2.000 (2.062 at latency 64), fetches 2.000
cycles and dispatch 4 cycles. The lines of ``test=errors`` at each period
show the reads stalling the stream 0 cycles, each commit taking at most one
receive cycle, each acknowledge after 5 ``reg_clk`` cycles against the
bound of 30, and the stream still full at the acknowledge::

    1.0 ns
    full receive stream 0: register reads stalled it 0 cycles, a commit 0 cycles, acknowledged after 5 reg_clk cycles, 16 messages (32 beats) still queued
    full receive stream 1: register reads stalled it 0 cycles, a commit 1 cycles, acknowledged after 5 reg_clk cycles, 15 messages (15 beats) still queued
    0.8 ns
    full receive stream 0: register reads stalled it 0 cycles, a commit 0 cycles, acknowledged after 5 reg_clk cycles, 16 messages (32 beats) still queued
    full receive stream 1: register reads stalled it 0 cycles, a commit 1 cycles, acknowledged after 5 reg_clk cycles, 15 messages (15 beats) still queued
    1.5 ns
    full receive stream 0: register reads stalled it 0 cycles, a commit 1 cycles, acknowledged after 5 reg_clk cycles, 15 messages (31 beats) still queued
    full receive stream 1: register reads stalled it 0 cycles, a commit 1 cycles, acknowledged after 5 reg_clk cycles, 15 messages (15 beats) still queued

The lines at 1.176 ns equal those at 1.0 ns. On commit 0190127's testbench
``test=errors``, ``test=core_reset``, ``test=test_mode`` and
``test=random`` with seed 1 also passed at 0.7, 0.9, 1.1, 1.3 and 2.0 ns.
``make bench-depth24`` passed at 1.0 ns with one atomic every 2.664 cycles
(2.739 at latency 64), against the bound of 2.7, and run 22 repeated 2.664
at 1.176 and 1.0 ns. ``make bench-four-state`` on commit 63bbc0f's
testbench passed all 15 runs at 1.176 ns and at 1.0 ns in the four-state
simulator.

5. Notification held at a core reset
====================================

Sign-off's mutant check was run at both levels on commit 0190127 with
``--only lock,design,bench,coverage,mutants``. Level ``ame`` caught 30 of
30 and level ``ame_1ghz`` 29 of 30::

    note: survivor 8 (all): rtl/ame_notify.sv:44: '!core_reset' stuck at 1 in 'head_valid && !core_reset', in the logic of u_engine.u_notify.host_ntf_valid

At 1.176 ns ``test=core_reset`` catches the mutant with its check
'host_ntf_valid high while the core is in reset', because a notification
happens to stand held by the traffic at the edge where the core enters
reset. At 1.0 and 0.8 ns none did, and the mutant passed the testbench.
Commit 63bbc0f offers a notification under ``host_ntf_hold`` before the
mid-traffic reset of ``test=core_reset`` and the normal-mode reset of
``test=test_mode``, queuing a host message when none waits, and fails the
run unless one is held at that edge. A copy of the RTL with the mutant
then failed ``test=core_reset`` at every period::

    0.8 ns    ERROR core_reset cycle 11301: host_ntf_valid high while the core is in reset
    1.0 ns    ERROR core_reset cycle 9371: host_ntf_valid high while the core is in reset
    1.176 ns  ERROR core_reset cycle 6377: host_ntf_valid high while the core is in reset
    1.5 ns    ERROR core_reset cycle 6785: host_ntf_valid high while the core is in reset

On the RTL the run gives one line for the reset, such as this at 1.0 ns::

    core reset: message to host queued in cycle 9337, notification ... offered in cycle 9367, rst_n low in cycle 9369, held in cycle 9370

At 1.5 ns a notification was already waiting and no message was queued.
The same check at level ``ame_1ghz`` on commit 63bbc0f caught 30 of 30
mutants, with line and branch coverage at 100%.

6. Checks seen failing
======================

``make stream-negative`` builds two bad copies of the RTL with
tests/cases/stream_faults.py and runs ``test=errors`` in the files of the
own bench at 1.176 and 1.0 ns. It passed in run 22::

    read_stalls at 1.176 ns, test=errors:
    ERROR errors cycle 7277: register reads stalled a full receive stream 2 cycles, and a commit 0
    read_stalls at 1.0 ns, test=errors:
    ERROR errors cycle 9038: register reads stalled a full receive stream 2 cycles, and a commit 1
    commit_holds at 1.176 ns, test=errors:
    ERROR errors cycle 7771: register reads stalled a full receive stream 0 cycles, and a commit 2
    commit_holds at 1.0 ns, test=errors:
    ERROR errors cycle 9038: register reads stalled a full receive stream 0 cycles, and a commit 2
    stream-negative: test=errors fails on both copies at 1.176 1.0 ns, as it must

In ``read_stalls`` every register read raises the commit's request and the
receive stage drops ready for each request. A first copy in which reads
only waited for the commit's grant passed the run, because the grant was
high at each read. In ``commit_holds`` headers cannot launch in the cycle
after a commit's table write either. A first copy that dropped ready for
every cycle of a commit's request also passed, because the request and the
table write fall in one cycle when the grant is high.

``make notification-negative`` copies the testbench with
tests/cases/unheld_notification.py and runs at 1.0 ns::

    none_offered, test=test_mode at 1.0 ns:
    ERROR test_mode cycle 11048: bench: no notification offered under host_ntf_hold within 2000 cycles
    not_held, test=core_reset at 1.0 ns:
    ERROR core_reset cycle 9341: bench: no notification held at the core reset

7. Sign-off of the same layout
==============================

No RTL, constraint or flow file changed since release 2.0. Run 22, ``make
signoff SIGNOFF_FLAGS=--record`` from an empty build folder in a clean clone
of commit 0190127, built the final DEF with the SHA-256
269f701d7c8d1c82453b549f775da6bd0a30af4dca81b668721287d782e5d86c, which
is release 2.0's. Its hand-off views were compared with release/manifest.txt.
Every view that release/ holds matched its hash, and so did ``ame.v`` and
``ame.spef``. ``ame.gds``, ``ame_ss.spef`` and ``ame_ff.spef`` did not: the
GDS differs from run 20's in the date fields of its library and structure
records alone, and each SPEF in its ``*DATE`` line alone, so their hashes
change with every build (section 8). Run 22 gave these verdicts::

    SIGNOFF PASS ame: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF PASS ame_1ghz: 29 passed; not applicable: frozen, antenna, levels, faults, record

Its figures equal run 19's at both levels (runs/signoff/run22_summary.txt),
and every own check passed, the stream negatives included. The mutant check
of level ``ame_1ghz`` passed its bar at 29 of 30 with survivor 8 of
section 5, since commit 0190127 predates its fix.

Run 23, ``make signoff SIGNOFF_FLAGS=--release`` from an empty build
folder in a clean clone of commit 9ad544f, which holds run 22's record and
the testbench of commit 63bbc0f, built the same final DEF and gave::

    SIGNOFF PASS ame: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS ame_1ghz: 30 passed; not applicable: frozen, antenna, levels, faults

The record compared 20 of 20 figures at each level. The mutant and coverage
items were the same at both levels::

    mutants all      100 % (at least 85), 30 of 30 caught (0 others proved equivalent)
    mutants control  100 % (at least 70), 20 of 20 caught (0 others proved equivalent)
    coverage         100 % (at least 90), 545 of 545 covered
    coverage         100 % (at least 90), 216 of 216 covered

Every own check passed, ``make stream-negative`` and ``make
notification-negative`` with the lines of section 6
(runs/signoff/run23_summary.txt). The figures of both levels are the
following.

==============================  ==================  ==================
Figure                          Level ``ame``       Level ``ame_1ghz``
==============================  ==================  ==================
Setup slack, SS                 +107.4 ps           +21.4 ps
Hold slack, FF                  +4.4 ps             +4.4 ps
Power, TT                       46.95 mW            54.37 mW
Cell area                       10,239 um2          10,239 um2
Wire length                     558,010 um          558,010 um
==============================  ==================  ==================


8. Failed, weak or not checked
==============================

* The reference model takes a message that has two candidate descriptors,
  one from each side of an open commit, at its last beat, while the engine
  may dispatch an atomic from its first argument beat. Such a message is
  then reported as a read that no message asked for, although the
  interface allows it. ``test=core_reset`` now avoids the case, and the
  model, which is locked, is unchanged.
* In ``slot_table_write_in_hold`` the commit's acknowledge came after the
  400-cycle hold at every period measured, 457, 445 and 434 cycles after
  the long read at 0.8, 1.176 and 1.5 ns. Whether the table write falls in
  the hold cannot be seen at the ports, and the testbench does not check it.
* ``test=random`` with seed 1 at 0.8 ns checked 3 fetch reads (8 at
  1.176 ns). The count no longer depends on the period, but the fetch
  handler's weight is 1 in 81 of the 600 counted messages.
* Only the testbench's own seeds were run. A hazard tied to luck that these
  seeds and periods do not reach would still be open.
* Some margins of section 3 were measured on a copy of the testbench with
  more display lines, before the changes to ``test_random`` and
  ``test_core_reset`` part 1.
* ``ame.gds``, ``ame_ss.spef`` and ``ame_ff.spef`` carry the date of their
  build, so the hashes in release/manifest.txt cannot be rebuilt exactly.
