==========================================================
Run 3: slew, trunk layers and scan order closed
==========================================================

1. What was run
===============

The frozen RTL (commit 2b51b2b) was built with ``make final gds views`` on the
flow of commit 7c1b0d5 and judged by a whole ``signoff run signoff/ame.toml``
(15 minutes), by ``make backend-checks`` and by ``make coupled-timing``.
Three changes separate it from run 2.

* The ECO stage repairs the nets held by ``test_mode``'s case analysis with
  the port freed, because the flow's timer gave them no transition while
  sign-off timed them at 138 ps. It keeps 5% of each slew limit in hand, since
  sign-off's extraction read slews up to 4.9% above the flow's on nets over
  60 ps.
* Scan chains are reordered one clock leaf at a time after the tree, keeping
  their first and last flip-flops. Hops between leaves fell from 12,911 to
  2,079, and the hold cells at the tree from 14,761 to 4,828.
* Clock trunks take double spacing on M5 only. With double spacing on M6 as
  well, the trees of the scoreboard's 32 entry clock gates, which start from
  one spot, left 29 trunk nets partly on M4, and the ECO's reroute could not
  clear them.

2. Results
==========

Run 2 and run 3 are compared below (sign-off figures unless marked).

============================  ================  ================
Figure                        Run 2             Run 3
============================  ================  ================
Setup slack, func SS          +41.9 ps          +60.1 ps
Hold slack, func FF           +6.9 ps           +9.5 ps
Data pins over 100 ps         3                 0
Clock trunk wire below M5     0.12 um (1 net)   none
Placed cells                  71,616            65,521
Utilization                   65.4%             63.9%
Cell area                     11,164 um2        10,686 um2
Wire length                   522 mm            535 mm
Power (workload, TT)          40.9 mW           41.0 mW
Static drop                   1.11%             1.12%
Mutants (all / control)       93% / 95%         97% / 100%
Branch coverage               99.5%             100%
Verdict                       FAIL              OPEN (record)
============================  ================  ================

The sign-off summary of run 3 is kept in runs/signoff/run03_summary.txt. The
only open item was the record of figures, written by the next whole run with
``--record`` on the same layout.

3. What stays open
==================

The coupled timing check (runs/coupled_timing.rst) passes with the chip's bus
wires grounded, but fails with them switching: 16 data pins reach up to
138 ps and 30 clock pins up to 63 ps, while setup keeps +5.5 ps. The layout
does not yet answer that case.
