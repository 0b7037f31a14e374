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
``ame_ss.spef``          parasitics of the routed block
``ame_func.sdc``         functional-mode constraints of the block
``ame_shift.sdc``        scan-shift constraints of the block
``grade.tcl``            the long-life grade set-up, sourced after the clocks
=======================  ==========================================================

The chip applies ``grade.tcl`` in its own timing sessions so that the block's
derates (section 8 of the specification) hold at the chip level too. The
Liberty models are written one corner per session, from constraints without
the driving-cell lines, so that the FF model carries the fast clock-to-output
and hides no hold miss at the chip.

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
block at minimum spacing. The block's own timing is extracted with those tracks
empty. The effect of the chip's wires on them is estimated by the project's
coupled timing check (``make coupled-timing``, runs/coupled_timing.rst), and the
chip's sign-off must extract the block with its buses in place.

4. Clocks and resets
====================

``clk`` enters at the south edge and is carried on M5 to M7 to the root at the
die centre. Its insertion delay at the port registers is about 305 ps at SS
(sign-off of run 2), and the port budgets count from that mean arrival. The
chip must balance its side of each port to the same reference.

``reg_clk`` is asynchronous to ``clk``. ``rst_n`` must be shared with every
neighbour in the core domain, and ``reg_rst_n`` resets the register port alone
(interface, section 6).

5. Power
========

The static drop inside the block is 1.11% of the supply (7.8 mV at TT, run 2)
against the specification's 3% for each rail. Drops at the block and the chip
add, so the chip's grid and bumps may take at most 1.89% at the block's M9
pins for the 3% limit to hold at the cells. The block draws about 41 mW on the
workload at TT (run 2), of which 30.5 mW is taken by the ten SRAMs at 3 mW
each.

6. Test
=======

The block has 17 scan chains: 16 on ``clk`` of 1,003 or 1,004 flip-flops and one
on ``reg_clk`` of 87, each from ``scan_in[i]`` to ``scan_out[i]`` (run 2). The
chains shift with ``test_mode`` and ``scan_en`` at 1 and both clocks at
100 MHz. ASAP7's scan flip-flop has only an inverting output, so a chain may
shift inverted; the scan shift check records the polarity of each chain.
