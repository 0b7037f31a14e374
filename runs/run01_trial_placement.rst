==========================================================
Run 1: trial netlist through placement
==========================================================

1. What was run
===============

The first full-size RTL (every unit, ``SB_DEPTH`` 32, before the reply
generator and descriptor-commit fixes of commit 0a79ac8) was taken through
synthesis, floorplan, grid and placement with ``make place`` at 8 threads, in
about 25 s. Timing is the flow's own report at SS with the grade, ideal clocks
and placement parasitics.

2. Results
==========

The figures of the run are listed below.

=========================  ==============================================
Figure                     Value
=========================  ==============================================
Synthesized cells          38,543 (15,883 flip-flops, 134 clock gates)
Cell area at synthesis     7,062 um2, with 8,579 um2 of macros
Die                        217.89 x 145.26 um, core 30,100 um2 at 52.0%
Placed cells               49,670 at 60% utilization, SLVT 7.3%
Scan chains                16 of 987 to 988 flops on clk, 1 of 87 on reg_clk
Setup WNS / TNS            +73 ps / 0
Global route overflow      none
=========================  ==============================================

3. Findings
===========

The worst placed paths were the 32-bit error counters' increment (+72 ps),
``reply_tready`` into the reply generator's stored count (+78 ps), the DS
register into the scoreboard's SB register (+81 ps) and the completion tag's
32:1 entry read into the write-back data (+85 ps). An earlier trial of the same
day placed the ``reply_tready`` path at -222 ps. The reply generator was then
changed so that ``reply_tready`` steers only the output side, and the room for
a macro read is counted as if the output register kept its reply.

The grid generator drops M7 straps that sit at minimum spacing from a routing
blockage, which ruled out every free track. The grid script therefore lifts
the reserved-track blockages while the grid is built and puts them back
unchanged. The M7 track check on the GDS covers the result.

The design has 15,883 registers against the plan's 12,600, so the chains are
about 988 long instead of 790, and the die is 218 x 145 um instead of
210 x 140 um.
