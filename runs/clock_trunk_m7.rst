..
   ==========================================================================
   clock_trunk_m7.rst
   Clock trunk wire on M7: cause and fix
   ==========================================================================

==================================================
Redwing-AME dispatch engine: clock trunk on M7
==================================================

1. Design
=========

Clock nets above the last buffer level, the trunks, are routed on M5 and M6
with the trunk rule, since every free M7 track lies 32 nm from a chip bus
wire (*Redwing-AME dispatch engine: specification*, section 7). The tree
stage copies each clock gate that drives more than 24 registers, one copy
to each cluster (names ``*_copyN``), and the tree builder hangs a tree of
its own under every copy. The trunks get their layers twice: the router's
clock range, and a range on each trunk net by name. The clock layer report
(``make check-clock-layers``) fails on any trunk wire above M6.

A build of commit 57d0882 (``make final THREADS=4``) failed that report on
one net. The flow's layer rules were the same at 3b6c1df, whose build
passed the report.

2. What was run
===============

The 57d0882 build was read, not rebuilt. The route stage of the current
flow, whose route script equals that of 57d0882, was run again on copies of
that build's ``5_cts.odb``, with four threads.

=============================  ================================================
Run                            Inputs and changes
=============================  ================================================
57d0882 build                  its own build folder, read only
route again, as built          copy of its ``5_cts.odb``, flow of 3b6c1df
route again, clock range       as above, with the per-net range kept only on
                               the 146 trunks that feed a clock gate
route again, guard             flow of d85a7a5 (guard after detailed route)
route again, guard and rule    as above, with the copy's trunk rule given the M7
                               spacing that the tree stage sets from 08a85b4 on
3b6c1df build                  ``make final`` of the main branch, eight threads
7453ff3 build                  ``make final THREADS=4``, then the checks below
=============================  ================================================

The run "route again, as built" wrote a DEF equal byte for byte to the one
of the 57d0882 build, so the probes below start from the same layout.

3. Cause
========

The report names one trunk on the final layout of the 57d0882 build:

::

    trunk  M7              0.2
    clock_layers: _17063__copy5 (trunk) has 0.160 um above M6
    clock_layers: FAIL, 1 trunk nets off M5 to M6, 0.2 um in all

``_17063__copy5`` joins the GCLK output of
``u_engine.u_scoreboard.g_entry[8].u_payload_gate.u_cell_copy5`` to the
input of ``clkbuf_0__17063__copy5``, 1.3 um away. It is of type CLOCK,
carries the trunk rule and is among the flow's trunk nets, and the walk of
the report from the clock ports finds the same 1,066 trunks as the flow.
Its wires, read from each stage's database, are listed below.

===================  =========================  ===============================
Database             Wire of the net            M7 shape (um)
===================  =========================  ===============================
5_cts.odb            none                       none
6_route.odb          as in the table below      x 142.976 to 143.008,
                                                y 78.976 to 79.136
7_eco_first.odb      as in 6_route.odb          as in 6_route.odb
7_eco.odb            as in 6_route.odb          as in 6_route.odb
8_final.odb          as in 6_route.odb          as in 6_route.odb
===================  =========================  ===============================

The net's wire length by layer in 6_route.odb is given below.

=====  =====  =====  =====  =====  =====  ====================
M2     M3     M4     M5     M6     M7     Unit
=====  =====  =====  =====  =====  =====  ====================
0.072  0.078  0.260  0.544  1.552  0.160  um
=====  =====  =====  =====  =====  =====  ====================

The M7 piece therefore comes from the detailed route of the route stage,
and no later stage touched the net. Its global route guides in
``6_route.odb`` lie on M1 to M6 only, so the global router kept the range.
The piece joins two M6 runs by two VIA67 cuts on the free track at
x = 142.992 um, 0.16 um from the edge of the GCLK pin and 32 nm from the
reserved track at 143.056 um. Read from the shapes around it, M5 had no
track there for the change at the rule's spacing: the VSS and VDD straps
cover x = 142.80 to 143.11 um over the pin, the M5 track that the net
climbs (x = 143.196 um) is taken by ``clknet_0__17085__copy6`` from
y = 79.16 um up, and the M6 track between the two runs (y = 79.056 um) by
``clknet_0__17058__copy6``. The trees of the scoreboard's entry gates crowd
this corner.

The router lets the way into a pin leave a net's layer range, upwards as
well as down, and counted this net within it. Its own report of the ranges
on ``6_route.odb`` gave the net no wire off its layers, and named three
other trunks as off them (``clknet_0__17058__copy6``,
``clknet_0__17061__copy3`` and ``clknet_3_9__f_clk_tree14268``), which were
also the only ones that the route log warned of. The report's lines stand in
*Tools of the dispatch engine*, section 4. The ECO's guard then
looked for trunk wire below M5 alone: it routed ``clknet_0__17061__copy3``
and ``clknet_0__17086__copy3`` again, and never looked above M6. The trunk
rule had the default M7 spacing, so the piece kept the rule as well. The
router's clock range is no stand-in for the per-net range: with the per-net
range kept only on the trunks that feed a clock gate, 137 trunk nets left
M5 and M6, with 134 um on M7.

4. Fix
======

The trunk rule asks for 96 nm of spacing on M7. A wire midway between two
reserved tracks has 64 nm on either side, so a trunk wire that keeps the
rule has no place on M7. The route and ECO stages read every trunk's wires
after each detailed route, by the rule of the clock layer report with vias
up to M7 counted as well, and route again each trunk with wire above M6 or
below M5 away from its pins, together with the clock nets within 2 um of the
stray shape, for up to three rounds. The route stage passes what is left to
the ECO, which stops the flow on any trunk still off M5 and M6.
``make trunk-guard`` runs the same guard on a routed DEF.

On the 57d0882 tree, the guard alone found the M7 piece in its first round:

::

    route: round 1 routes trunk _17063__copy5 again, M7 at (142.98, 78.98)
    route: round 1 routes trunk clknet_0__17061__copy3 again, M4 at (100.64, 106.08)
    route: round 1 routes trunk clknet_0__17058__copy6 again, M4 at (141.94, 78.53)
    route: with 83 clock nets beside them
    route: every trunk on M5-M6

With the new rule as well, the first detailed route left no trunk wire on
M7, and the guard found one M4 hop only.

5. Before and after
===================

The figures of the 57d0882 tree come from the route stage run again, and
those of the clock layers from ``scripts/clock_layers.tcl`` on each
``6_route.def``. As built, the two M4 hops were left to the ECO, and none
was left on its final layout.

====================================  ==========  ==========  ==========
57d0882 tree, route stage             As built    Guard       Guard, rule
====================================  ==========  ==========  ==========
Trunk wire on M7 (um)                 0.16        0           0
Trunk wire below M5 off a pin (um)    0.57        0           0
Clock layer report                    FAIL        PASS        PASS
Trunks routed again by the guard      none        3           1
Setup WNS at SS (ps)                  +12.4       +14.3       +14.3
Hold WNS at FF (ps)                   +0.1        +0.1        +0.1
Router markers after the route        0           0           0
====================================  ==========  ==========  ==========

The current flow was built before and after the change. The timing rows
are the stage reports of ``7_eco.log`` and ``8_final.log``.

====================================  ===================  ===================
Current flow, full build              3b6c1df              7453ff3
====================================  ===================  ===================
Trunk nets                            1,076                1,076
Trunk wire on M5 / M6 (um)            6,391.8 / 6,317.3    6,394.3 / 6,322.5
Trunk wire on M7 (um)                 0                    0
Clock layer report                    PASS                 PASS
Trunks routed again, route stage      none (no guard)      3, in 3 rounds
Trunks routed again, ECO              1                    none
ECO setup WNS at SS (ps)              +7.0                 +7.1
ECO hold WNS at SS / FF (ps)          +19.5 / +5.2         +19.5 / +5.2
Final setup WNS at SS (ps)            +14.6                +14.4
Final hold WNS at SS / FF (ps)        +19.3 / +5.1         +19.3 / +5.0
Router markers after the ECO          0                    0
====================================  ===================  ===================

On the 7453ff3 build, ``make check-clock-layers`` and ``make trunk-guard``
pass, and ``make trunk-guard-fails``, ``trunk-guard-m7-fails``,
``check-clock-layers-fails`` and ``check-clock-layers-m7-fails`` each see
their planted segment named. ``make trunk-guard`` fails on the final DEF of
the 57d0882 build, naming ``_17063__copy5`` on M7.

6. Open points
==============

The trunk rule keeps M7 off only where the router keeps the rule. It drops
the rule near some pins (it wrote 62 um of trunk wire without it on the
57d0882 tree), and a piece of M7 there is left to the guard, which routes
it again but cannot forbid it.

In the 7453ff3 build the route stage needed all three rounds: the M4 hop
went from one gate copy's trunk to the next in the scoreboard corner before
it cleared. A layout where three rounds in each ECO pass do not clear it
stops the flow, and such a layout was not seen.

The final setup WNS at SS read 0.2 ps less and the hold WNS at FF 0.1 ps
less than in the 3b6c1df build. No sign-off run was made on either build,
and neither the coupled timing check nor the other back-end checks were run
on the 7453ff3 build.
