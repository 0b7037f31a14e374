==========================================================
Redwing-AME dispatch engine: integration notes
==========================================================

1. Views
========

The block is handed to the chip as the views below, built by ``make gds
views handoff`` into build/handoff/.

=======================  ==========================================================
View                     Content
=======================  ==========================================================
``ame.gds``              layout, with the kit's cells and the fake RAMs' abstracts
``ame.lef``              abstract: outline, pins on their edges, obstructions
``ame_ss.lib``           timing model at SS (0.63 V, 100 C) with the grade applied
``ame_ff.lib``           timing model at FF, for hold
``ame.v``                gate netlist with scan and the clock tree
``ame.spef``             parasitics of the routed block alone
``ame_ss.spef``          the same with the chip's bus wires on the reserved M7
                         tracks, coupling to them doubled (SS, setup)
``ame_ff.spef``          the same with that coupling left out (FF, hold)
``ame_func.sdc``         functional-mode constraints of the block
``ame_shift.sdc``        scan-shift constraints of the block
``grade.tcl``            the long-life grade set-up, sourced after the clocks
=======================  ==========================================================

The chip applies ``grade.tcl`` in its own timing sessions so that the block's
derates (section 8 of the specification) hold at the chip level too. The
Liberty models are written one corner per session, from constraints without
the driving-cell lines, so that the FF model carries the fast clock-to-output
and hides no hold miss at the chip. Both models and the two corner SPEFs
are made with the chip's bus wires in place (section 3).

2. Pins and edges
=================

The pins stand on the edges of their neighbours: the receive stream on the
west, the reply stream on the east, the atomic-cache and host ports on the
north, and the register port, scan, clocks and resets on the south. The
supply pins ``VDD`` and ``VSS`` are straps on M9. The block uses no routing
above M7, and M8 and M9 carry its grid only.

3. Reserved M7 tracks
=====================

Every third M7 track, starting at x = 0.016 um from the block's origin and
repeating every 0.192 um, is left empty over the whole height of the block for
the chip's transmit-to-receive buses. The two tracks between stay in use by the
block at minimum spacing, so every block M7 wire has a bus wire 32 nm away.
Clock trunks keep off M7. The block was repaired against an extraction with a
wire on every reserved track, its coupling doubled at SS and dropped at FF,
and the project's coupled timing check (``make coupled-timing``,
runs/coupled_timing.rst) passes setup, hold and slew with those wires
grounded and switching (run 4). The chip's sign-off must still extract the
block with its real buses in place.

4. Clocks and resets
====================

``clk`` enters at the south edge and is carried on M5 and M6 to the root at
the die centre. Its mean insertion delay is 297 ps at SS and 181 ps at FF
(sign-off of run 4), and the port budgets count from that mean arrival. The
chip must balance its side of each port to the same reference.

``reg_clk`` is asynchronous to ``clk``. ``rst_n`` must be shared with every
neighbour in the core domain, and ``reg_rst_n`` resets the register port alone
(interface, section 6).

5. Power
========

The static drop inside the block is 1.12% of the supply (7.9 mV at TT, run 4)
against the specification's 3% for each rail. Drops at the block and the chip
add, so the chip's grid and bumps may take at most 1.88% at the block's M9
pins for the 3% limit to hold at the cells. The block draws about 41 mW on the
workload at TT (run 4), of which 30.6 mW is taken by the ten SRAMs at 3 mW
each.

6. Test
=======

The block has 17 scan chains: 16 on ``clk`` of 1,003 or 1,004 flip-flops and one
on ``reg_clk`` of 87, each from ``scan_in[i]`` to ``scan_out[i]`` (run 4). The
chains are ordered by clock leaf after the tree is built, keeping each
chain's first and last flip-flop. The
chains shift with ``test_mode`` and ``scan_en`` at 1 and both clocks at
100 MHz. ASAP7's scan flip-flop has only an inverting output, so a chain may
shift inverted; the scan shift check records the polarity of each chain.
