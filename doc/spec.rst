==========================================================
Redwing-AME dispatch engine: specification
==========================================================

1. Design
=========

The active-message dispatch engine ``ame`` takes messages from the NIC's
receive pipeline, reads each handler's descriptor, and either runs the handler
inline against the NIC's atomic cache or hands it to the host. It is one flat
block on ASAP7, signed off under a ten-year long-life grade. It holds ten SRAM
macros and about 48,000 cell instances. The ports, formats, registers and the
outcome of every collision seen at the ports are given in *Redwing-AME dispatch
engine: interface*.

The block has two speed grades on one layout, 850 MHz (1.176 ns) and 1 GHz
(1.0 ns). The layout is built at 1 GHz, and each grade has its own sign-off
level, ``ame`` at 850 MHz and ``ame_1ghz`` at 1 GHz. Rates and latencies are
stated in cycles and are the same at both grades, so two-beat host handlers,
one every two cycles, reach 425 million a second at 850 MHz and 500 million a
second at 1 GHz.

Inline handlers are puts, which write the staged argument words one 64-bit word
per request, and atomics, which read one word, modify it in the atomic unit and
write it back. The fetch (operation 14) is an atomic that only reads its word.
Host handlers leave as one 128-bit notification each, and the host reads their
arguments through its own read port. Puts and atomics that ask for a reply
return a 256-bit reply header on the reply stream.

Dispatch is in order. The scoreboard holds the word address of every
read-modify-write (RMW) in flight. A handler that touches such a word waits at
the scoreboard, with everything behind it, until that RMW retires. An RMW
retires when its write-back is queued at the request port ahead of any later
request, or when a failed compare-and-swap or a fetch (section 11) needs no
write.

The scoreboard depth ``SB_DEPTH`` is the one sizing parameter. It is 32, the
planned value, and 24 to 32 is the accepted range.

2. Clocks, resets and modes
===========================

The block has two clocks and two modes, listed below.

===========  ======================  ==============  ====================================
Clock        ``func``                ``shift``       Domain
===========  ======================  ==============  ====================================
``clk``      1.176 ns or 1.0 ns by   10 ns           everything but the register port
             grade
``reg_clk``  10 ns                   10 ns           register port, asynchronous to clk
===========  ======================  ==============  ====================================

Mode ``func`` holds ``test_mode`` and ``scan_en`` at 0. Mode ``shift`` holds
both at 1 and runs both clocks at 100 MHz. Scan is full: 16 chains on ``clk``
and one on ``reg_clk``, balanced by length, stitched by placement, never mixing
clocks and never ending on a synchronizer's first stage.

Each clock has its own active-low reset port. The port enters a two-stage
synchronizer, and every other register resets synchronously from the
synchronizer's output, because ASAP7 scan flip-flops have no asynchronous reset.
Registers that hold only data have no reset. Every valid, ready and acknowledge
that leaves the block is forced low from the synchronized reset, so no handshake
completes while the logic behind a port is in reset. What each reset alone does
is stated in the interface document, section 6.

The only signals that cross between ``clk`` and ``reg_clk`` are the register
port's request and acknowledge levels, each through a two-flop synchronizer.
The address, write data and read data are held stable by the four-phase
handshake while they are sampled in the other domain. The core's acknowledge
falls only once the request has fallen, through a core reset too, so a
performed access never runs twice and its read data stay put until the
register side has taken them.

Clock gates are the kit's integrated clock gate behind one wrapper, with the test
enable on ``scan_en``. A gate clocks every register group that has an enable,
and one in each SRAM wrapper clocks its macro, enabled by the macro's ``ce_in``
(section 5.1). Synthesis of commit 9aac3d7 keeps 145 gates, 135 on register
groups and 10 on the macros.

3. Pipeline
===========

Each message passes the stages below. The cycle is the header's, counted from
the receive input register.

=======  =====  ==============================================================
Stage    Cycle  Work
=======  =====  ==============================================================
RX       0      header in the input register, table read launched with the
                handler index, argument slot taken from the free list
DS       1      descriptor into the DS register, argument beat registered and
                written to the slot's banks, atomic operands captured
AG       2      word address = base + offset, window check, handler kind
                decoded, put word sequencer and its bank read
SB       3      scoreboard compare, allocate or hold
RQ       4      read request, put word or notification in the port output
                register
=======  =====  ==============================================================

An atomic's read request is in the output register four cycles after its header
is in the input register, two cycles inside the limit of six. A put or host
handler leaves DS only when its last argument beat is being written, and an
atomic only once its operands are captured, so a slow receive stream can never
let the host or a put read stale arguments.

No stage uses a macro output after the cycle of its read. Every read lands in a
register in the next cycle, because a held stage would otherwise see another
access's data. The consumers are listed in section 5.1.

The completion side runs from the response port. The response handshake stores
the data in the entry named by the tag. In the next cycle the entry's operands
and reply context are read, the atomic unit runs, the write-back is loaded into
a one-entry write-back buffer and the reply header is pushed to the reply
generator.

4. Scoreboard
=============

4.1 Entry and loop
------------------

Each entry holds a valid bit, the word address (49 bits), the operation, the
operands (128 bits), the reply context, the returned data (64 bits) and a small
state. The compare against every entry, the match reduction, the allocate-or-hold
decision and the load of the output register close in one cycle, so handlers to
one word follow each other without a bubble.

4.2 Allocation
--------------

A registered index ``cand`` names the entry that an RMW at SB takes in this
cycle. In the same cycle the logic finds ``alt``, the lowest entry that is free
in the registered state and is not ``cand``. Only when no such entry exists does
``alt`` take the entry that is being released at the end of the cycle, so the
late response tag stays out of the priority search. When SB
allocates, ``cand`` takes ``alt``; otherwise it keeps its value. Both choices
are free in the next cycle, so two RMWs in consecutive cycles never share an
entry, and the decision only selects between two registered values. The word
address is written into ``cand`` at every edge where SB holds an RMW, and the
valid bit only when it allocates, so the address and valid bit always go to the
same entry. The rest of the payload follows one cycle later from a staging
register.

4.3 Match
---------

A put word or RMW at SB waits while its word is held by a valid entry, by the
entry released at the last edge (whose write-back enters the write-back buffer
only at the end of the current cycle), or by the write-back buffer before its
write reaches the output register. The middle term closes the gap in which a
released atomic's write-back is neither in an entry nor in the buffer; without it
a second fetch-add to the word reads the old value and one update is lost.

4.4 Responses, release, write-back buffer and request port
-----------------------------------------------------------

An entry is pending from the cycle after the cache takes its read, not from its
allocation, because the read can wait in the request port's output queue; a
response with its tag before then is a stray. Each entry takes a response by
its own decode of the tag and its own pending bit. Entry i accepts a response
when the response is valid, the tag is i and the entry is pending
(``response_valid && tag == i && entry_pending[i]``). The tag does not select ``entry_pending`` through a 32:1 multiplexer, so the
late tag reaches each entry's data gate through its decode and one AND. A
response is accepted when any entry accepts it (the OR of the entries'
accepts), and the stray flag is registered from a valid response that no entry
accepts.

An entry is released at the end of its response's handshake cycle when the
write-back buffer can take its write-back in the next cycle, and otherwise when
it can. The release one-hot names the lowest waiting entry, or the accepting
entry when none waits, and both choices are gated by the prediction that the
write-back buffer is empty in the next cycle. It therefore comes from the
entries' own accepts and not from a compare with the tag. A released entry
serves as ``alt`` in the cycle of its release only when no registered entry is
free (4.2). The write-back buffer yields the request port to a read of another
word, so the read that reuses a just-released entry is never pushed back by
that entry's own write-back. It goes ahead of a put word.

The accept and release of release 2.0 change no register and no cycle:
``make equiv-release13`` proved the RTL equal to release 1.3's RTL with the
equivalence tool at commit 0a41f4b (exit 0). It cannot hold from release 2.3
on, which sets the pending bit later by design, and is run only at 0a41f4b.
Its negative, ``make equiv-release13-fails``, ends in a difference on a copy
of the RTL in which entry 3 accepts a response whether it is pending or not
(section 10.4).

4.5 Reply credits
-----------------

Every handler that asks for a reply takes a reply credit at SB and waits there
when none is left, so a completion never waits for the reply generator. There
are 67 credits. The generator has 68 places (64 queue words, three prefetch
places and the output register), and a credit returns when a reply leaves the
output register.

4.6 Round trip and rates
------------------------

The atomic rate is the depth divided by the cycles an entry is held. An entry
allocated at one edge is released at the end of its response's handshake and can
be allocated again in the next cycle, so the round trip as the scoreboard sees
it, from an allocating edge to the next allocating edge, is the cache latency
plus two cycles. The customer's figures take the 64-cycle round trip as this
occupancy: 32 entries give one atomic every 64 / 32 = 2 cycles, and 24 entries
one every 64 / 24 = 2.67 cycles, at a cache latency of 62 cycles. At a true
64-cycle cache latency the occupancy is 66 cycles and 32 entries give one atomic
every 2.06 cycles. The testbench measures both, and the README reports both.

At one atomic every two cycles the request port carries one read and one
write-back every two cycles, and the receive stream is fully used by two-beat
messages, so no stage may add a bubble.

The rates and the latency are measured by the testbench's workload run, except
the fetch rate, which ``test=fetch`` measures. They are listed below.

==============================================  ===========  =====================================
Figure                                          Target       Bench figure
==============================================  ===========  =====================================
Two-beat host handlers                          2 cycles     ``host_cycles_per_message``
Atomics, cache latency 62, 32 entries           2 cycles     ``atomic_cycles_per_op``
Atomics, cache latency 64, 32 entries           reported     ``atomic_cycles_per_op_latency64``
Atomics, cache latency 62, 24 entries           2.7 cycles   ``atomic_cycles_per_op`` at that depth
Fetches, cache latency 62, 32 entries           2 cycles     ``fetch_cycles_per_op``
Dispatch latency, no contention                 6 cycles     ``dispatch_cycles``
==============================================  ===========  =====================================

5. Memories
===========

All memories are single-port ASAP7 fake RAMs with their pins on one edge (M4),
each behind a wrapper. They are listed below.

====================  ===================  =====  ================  ==============================
Use                   Macro                Count  Size (um)         Access
====================  ===================  =====  ================  ==============================
Descriptor table      ``fakeram_256x128``  1      16.72 x 84.0      one read at RX; a register
                                                                    commit takes an idle cycle or
                                                                    stalls RX for one
Argument banks        ``fakeram_256x64``   8      16.72 x 42.0      word w of slot s in bank
                                                                    (w + 4 (s mod 2)) mod 8
Reply queue           ``fakeram7_64x256``  1      33.25 x 46.8      one write or one read a cycle
====================  ===================  =====  ================  ==============================

Each 32-byte beat writes four banks in one cycle, and the two halves of a slot,
and of consecutive even and odd slots, sit in different banks. Bank ports are
given to receive writes first, then put reads, then host reads. A host read's
ownership is judged when the read is taken, from the owned bit, a notification
handshake in the same cycle and the releasing reads queued ahead of it, and is
carried with the read while it waits for its banks.

The reply queue feeds the output register from a three-place prefetch. Its
occupancy counts the prefetch places that hold a reply and a macro read in
flight, whose data takes a place in the next cycle. A new reply goes straight to
the prefetch while the occupancy is below two, or is two and the macro is empty
or full. Otherwise it is written to the macro. The macro is read in every cycle
in which it is not written, holds a reply, and has a prefetch place for the read
beside any reply that goes straight in. The room is counted as if the output
register kept its reply, so the late ``reply_tready`` steers only the output.

While replies are stored, a new reply therefore passes the macro only in a cycle
that also reads the oldest stored reply, and it takes the prefetch place ahead of
that read's data. Replies do not leave in order of arrival. Ahead of a stored
reply leave at most the 66 other replies that hold credits and one passing reply
for each macro read up to its own, so a stored reply leaves after at most about
twice the 67 credits in replies. The testbench holds every reply to 134 cycles of
``reply_tready`` from the cycle in which its reply header is pushed to the reply
generator while transmit takes one reply every two cycles behind a backed-up
queue, and reports the oldest (``test=reply``).
The interface allows replies in any order (interface, section 4.4).

The descriptor table has no write mask, so the register port stages a whole
128-bit descriptor and commits it with one table write. A message sees either
the old or the new descriptor. A header reads the table when it leaves the
receive input register, which an output that holds the engine can delay. So
while a commit waits, each header in the input or skid register reads the
table in a cycle that no launch uses and keeps the 87 descriptor bits that
messages use beside it, and takes them along to its launch. The commit waits
only for these reads.

The kit's models OR each write into the old contents and drive X without
``ce_in``, and ``fakeram7_64x256`` ships without a model, so the project has its
own models with a replacing write for all three (model/sram). The timing views
of all three macros are typical only, so every figure that depends on them is an
estimate, and the grade adds a 10% derate on the macros.

5.1 Macro clocks
----------------

The clock pin of every macro is driven by a clock gate in its wrapper, beside
the macro. The gate's enable is the macro's ``ce_in`` and its test enable is
``scan_en``. A macro therefore sees a rising edge in exactly the cycles in which
it is enabled, and no edge while it is idle. The gates are listed below, with
the names that synthesis gives them in the flat netlist.

=================================================  ==========================================
Gate                                               Enable
=================================================  ==========================================
``u_arg_store.g_bank[0..7].u_bank.u_macro_gate``   ``bank_select`` of that bank: a receive
                                                   write, a granted put read or a granted
                                                   host read of its group
``u_desc_table.u_table.u_macro_gate``              lookup at RX or descriptor commit
``u_reply_gen.u_queue.u_macro_gate``               macro write or macro read
=================================================  ==========================================

The kit's cell in each gate is its ``u_cell`` (``ICGx1_ASAP7_75t_R``), whose
``GCLK`` drives the macro's ``clk`` pin. The macros keep their instance names
(``u_macro`` inside the wrappers ``u_bank``, ``u_table`` and ``u_queue``).

A read at one edge puts its word on ``rd_out`` after that edge, and the word is
taken before the next edge. With the gate the word stays on ``rd_out`` until
the next access. The fake RAM model drives ``rd_out`` to X at an edge without
``ce_in``, and such an edge no longer reaches it, so a consumer that took the
word a cycle late would see a stale word with no X to show it. Each consumer
therefore carries a simulation-only assertion that its macro was read
(``ce_in`` high, ``we_in`` low) in the previous cycle. No consumer takes the
word of a write cycle. The argument store also asserts that every granted put
or host read reaches its banks as a read, because the put and host consumers
see the grant and not the banks' enables. The consumers are listed below. Each
loads the word in the cycle after the read, and a new consumer of a macro
output must do the same and carry the same assertion.

==================  ====================  ========================================  ===================
Macro               Output                Taken in the cycle after the read by      Assertion in
==================  ====================  ========================================  ===================
Descriptor table    ``descriptor``        the message entry, written to DS or the   ``ame_rx``
                                          queue entry (``header_valid``)
Argument banks      ``put_read_data``     the put word at SB, or the SB or skid     ``ame_scoreboard``
                                          data register while SB holds
                                          (``sb_live``, ``skid_live``)
Argument banks      ``host_read_data``    the host response, to the output          ``ame_host_read``
                                          register or a response queue entry
                                          (``read_valid_last``)
Reply queue         ``macro_data``        a prefetch place (``read_in_flight``)     ``ame_reply_gen``
==================  ====================  ========================================  ===================

Each assertion is seen to fire on a copy of the RTL whose consumer takes the
word a cycle late (``make stale-read-fails``).

The gate's latch is open while ``clk`` is low and closes at the rising edge, so
it holds no state from one cycle to the next and needs no reset. In the first
cycle after a reset the enable is computed from registers that the reset has
already set, so a write in that cycle reaches the macro exactly when ``ce_in``
is high, as before. While the core is in reset every ``ce_in`` is low after the
first reset edge, so the descriptor table, which keeps its contents through
``rst_n``, is not clocked.

In scan shift ``scan_en`` is 1 and the gate passes every edge, so the macros are
clocked as they were with an ungated clock, and ``ce_in`` and ``we_in`` follow
the shifting registers. The macros' contents are not kept through scan shift.
In capture, with ``scan_en`` at 0, the gates follow ``ce_in`` as in functional
mode.

The clock tree hangs each gate on the register tree above the nearest leaf of
ungated registers, places it halfway between that tap and the macro's clock
pin, and drives the pin through a BUFx16f placed beside it. Each gate hangs
five buffer levels above the leaf. A net drives at most two macro gates, and a
further gate hangs one level lower,
since seven gates on one net left its far pins at 51.2 ps of clock slew in
the coupled timing check on the first 1 GHz layout. The
gate, the pin buffer and their wires take the place of part of those levels,
so the macro is clocked ahead of the registers that drive and take its pins.
The layout sizes the gate's cell up (``ICGx5_ASAP7_75t_R``), and a gate whose
enable is late takes the SLVT cell of its size (section 7). The gate's delay
is counted once, inside that lead, which has the effects below.

* The latch takes ``ce_in`` during the low phase, so ``ce_in`` must settle a
  setup time before the rising edge at the gate's clock pin. That pin is
  reached earlier than the registers that launch the enable, by part of the
  buffer levels, so the enable loses that time for setup and gains it for hold.
* The macro's address, data and enable pins are launched after the macro's
  clock edge, so they gain the lead for hold and lose it for setup. Hold is the
  tighter check at these pins, because the macro's hold time is long.
* Paths from ``rd_out`` start earlier by the lead, so they gain it for setup
  and lose it for hold, which the macro's access time covers.

Argument banks 4 to 7 stand furthest from the bank control, about 145 um for
bank 7, and their enables lost the lead at 1 GHz. In run 16, which timed
release 1.3's layout at 1 GHz, bank 7's enable missed setup by 125.4 ps with
its gate clocked 207.8 ps ahead of the launching register (*Run 16: release
1.3's layout timed at 1 GHz*, section 3.1), on a path of 28 cells. The plan
hung those four gates three levels above the leaf. The flow's rule for it
named the banks by a pattern that matched no instance, since the database
writes the brackets of a generate index with a backslash, so it changed
nothing and was taken out. By the share of a net, the gates of banks 0, 1, 6
and 7 hang five levels above their leaf on the 1 GHz layout, those of banks 2
and 3, the descriptor table and the reply queue four, and those of banks 4
and 5 three. Bank 7's enable meets setup at 1 GHz with 46.9 ps to
spare and a lead of 207.0 ps, on a path of 21 cells, 17 of them SLVT, into
an SLVT gate cell (run 19's layout, timed as run 16 times it). The lead was
kept, and the 1 GHz implementation shortened the path instead.

The tables below are the history of release 1.2 at 850 MHz, with every gate
five levels above the leaf. The setup slack of the enable at each gate and of
``ce_in`` at its macro is listed below in ps, at SS with the grade's derates,
from the placed layout of commit 9aac3d7 with ideal clocks.

=================  ===============  ====================
Macro              Enable at gate   ``ce_in`` at macro
=================  ===============  ====================
Argument bank 0    325.1            335.0
Argument bank 1    366.0            331.6
Argument bank 2    406.8            416.6
Argument bank 3    357.3            365.3
Argument bank 4    306.6            316.3
Argument bank 5    283.1            291.2
Argument bank 6    252.8            263.6
Argument bank 7    212.9            234.0
Descriptor table   408.8            362.6
Reply queue        498.1            511.0
=================  ===============  ====================

The gate's setup time is 62.6 ps on the descriptor table's enable. The slacks
after the clock tree in release 1.2 are listed below in ps, from sign-off's
timing of the final layout at 850 MHz in run 11 (commit 1bcebb3), at SS with
the grade's derates. The enable loses part of the tree's lead at every gate,
and bank 1 falls in line with its neighbours.

=================  ===============  ====================
Macro              Enable at gate   ``ce_in`` at macro
=================  ===============  ====================
Argument bank 0    175.5            266.6
Argument bank 1    209.4            254.8
Argument bank 2    246.1            335.4
Argument bank 3    198.4            286.1
Argument bank 4    153.0            253.1
Argument bank 5    127.9            230.6
Argument bank 6    101.8            184.0
Argument bank 7    84.1             180.6
Descriptor table   183.7            278.9
Reply queue        314.9            419.4
=================  ===============  ====================

In the same run of release 1.2 the worst hold at a gate's enable is +143.6 ps
at FF, the worst hold at a macro input pin +7.3 ps at FF (``wd_in[109]`` of the
descriptor table) and the worst setup of a path from ``rd_out`` +538.1 ps
at SS.

6. Floorplan
============

The outline is a 3:2 rectangle, long side horizontal, sized for 52% utilization
of cells and macros at the floorplan. The macros take 8,578 um2. It was sized at
the RTL freeze from the frozen netlist's 7,187 um2 of cells, to 218.7 x 145.8 um
(31,886 um2), and has been fixed since. It is the same at both grades, so the
1 GHz part drops into the chip's floorplan in the place of the 850 MHz part.
The flow takes it as a setting, so a later RTL fix cannot move the die, and the
floorplan log reports the utilization that the current netlist gives.

The argument banks stand in a row along the south edge as four back-to-back
pairs, mirrored so that each pair's pins face a shared channel of at least
14 um that holds their write lanes, enables and read capture. The descriptor
table stands at the west edge above the row, pins facing east, beside the
receive input register, because the handler index must reach it in the
header's cycle. The reply queue stands at the east edge, pins facing west,
beside the reply output register. The receive stage and dispatch occupy the
west of the core, the scoreboard and atomic unit the north centre under the
atomic-cache pins, the host ports the north-west, the reply generator the east,
and the register-port domain the south-east.

The pins follow the neighbours: receive stream west, reply stream east,
atomic-cache and host ports north, register port, scan, clocks and resets
south. Every signal pin takes the place, layer and shape that release 1.3's
abstract gives it. The floorplan reads that abstract, writes each pin's shape
into the layout as it stands there, and stops on a port without a pin in the
abstract or a pin there without a port.

``make check-abstract`` compares the built abstract with release 1.3's. It
compares the outline, every pin's direction, use, layer and shape, the pin
order and the obstruction layers. Obstruction shapes are not compared, because
the layout inside the block changes from one release to the next.
``make check-abstract-fails`` passes only when the check fails on a copy of
release 1.3's abstract with one pin moved one M6 pitch and on one with two pins
swapped in order (section 10.4).

Macro pins keep a halo for about five hold buffers for each input. The
tap inserter leaves no taps in rows shorter than 14 um beside macros, so a
script places the channel taps, and the floorplan check measures tap distance
there. The south-edge pins and the 256-bit buses cross the macros on M5 to M7,
because the macros block only M1 to M4.

7. Layers, clock tree and power
===============================

Signals use M1 to M7. M8 and M9 carry only power. One M7 track in three,
starting from the first track at x = 0.016 um from the die origin and repeating
every 0.192 um, is left to the chip's transmit-to-receive buses. A routing
blockage the width of one wire (0.032 um), centred on each of those tracks,
covers the whole die height from the floorplan on, so the router, the grid and
the clock tree keep off them, while the two tracks between stay usable at
minimum spacing. A project script checks the GDS for any block shape on a
reserved track, and for any M7 shape wider than the minimum within the wide-wire
spacing of one.

The clock root sits at the die centre. Clock nets above the last buffer level
are routed on M5 and M6 only, under a non-default rule. They keep off M7,
because every free M7 track lies 32 nm from a chip bus wire. With those wires
switching, trunks with 40 to 90 um of M7 broke the clock slew limit. Trunks
keep minimum spacing on M5 as on M6, because the trees of the scoreboard's 32
entry clock gates start from one spot and need the tracks there. With double
spacing on M6, 29 trunk nets fell to M4 at 850 MHz. With double spacing on M5
alone, the denser 1 GHz placement left 63 trunk nets of the gated trees on M4
after the ECO's three rounds, and with minimum spacing none was left after the
first route. On M7 the rule asks for 96 nm of spacing. A wire midway between
two reserved tracks has 64 nm on either side, so a trunk wire that keeps the
rule has no place on M7.

The router's layer range does not bind the way into a pin, which may leave it
upwards as well as down. After each detailed route, the route and ECO stages
therefore read every trunk's wires and route again any trunk with wire or a
via above M6, or with wire below M5 farther than 1 um from its pins, together
with the clock nets within 2 um of the stray shape. The ECO stops the flow if
a trunk is still off M5 and M6 after three rounds. A project report lists
clock wire length by layer and fails on trunk wire below M5 away from a pin
or above M6. Leaf nets may use any layer. Clock slew is at most 50 ps and data
slew at most 100 ps.

Synthesis gives each enable one clock gate, and the placer spreads a gate's
registers among those of other gates, most of all in the scoreboard, where bit
k of every entry sits beside bit k of the others. Before the tree is built,
a gate's registers are therefore grouped where they lie more than 20 um
apart along either side, and each group is cut into clusters of up to 24.
The gate is copied, one copy to each cluster, and each copy stands among its
cluster. The grouping keeps a copy's trunk off the long way round a macro:
the register port's field registers sit in two bank channels 42 um apart,
and on an earlier 1 GHz layout their one copy's trunk ran 100 um round the
bank row with 72.2 ps of clock slew.
The copies share the gate's enable and test enable. They join the register
tree at leaf level, so a path between two entries, or a scan hop between them,
shares the tree down to a leaf buffer or its parent, and the clock derates
fall on little more than a gate and a leaf. Every leaf buffer is filled up to
24 sinks, the size of a gate copy's cluster. With the spare flip-flops
(section 12) the tree builder otherwise split its leaves into clusters of 4
to 7, and the clock drew 0.86 mW more on the workload (run 26). The scan chains keep their cells
and run through one clock leaf at a time, each time on to the leaf that shares
the deepest branch with the last. The scan enable is a tree of large buffers,
each driving a cluster of up to 32 scan enable pins, since it changes only
between shift and capture.

Clock gates are the kit's RVT cell. After the tree is built, every clock gate
whose enable keeps less than 40 ps of setup at SS takes the SLVT cell of its
size, whose enable setup time is 20 to 25 ps shorter.

Hold is repaired where one delay cell serves many ends: ahead of a buffer whose
loads all miss hold (a received data bit, an atomic-cache response bit that
reaches 32 entries), and in an output port's own buffer. Input ports keep a
hold margin 8 ps wider than the rest, because their delays count from a port
register that sign-off's helper chooses by its own timer.

The block is closed with the chip's bus wires in place, not only with the
reserved tracks empty. The ECO extracts the routed layout once more with a
wire on every reserved track and folds each coupling to one into a grounded
capacitor, doubled at SS (a bus bit switching against the block's wire) and
dropped at FF (switching with it). It repairs slew, setup and hold against
those parasitics in three rounds, each against the last one's result,
since nets that it routes anew, and neighbours that the router moves, can
land beside a bus wire. The Liberty views
and the SPEF files handed over are made from the same parasitics of the
final layout. The GDS keeps the reserved tracks empty.

The grid has M1 and M2 rails, M5 and M6 straps, minimum-width M7 straps on free
tracks only, and M8 and M9 straps, with the block's supply pins on M9. The
macros' M4 supply pins are strapped on M5. Static drop is at most 3% on each
rail at both grades, with each SRAM taken at 3 mW or more at 850 MHz, which is
3.53 mW at 1 GHz. Sign-off takes each macro at its Liberty power on the
workload plus a fixed power from the specification's limits of the level. The
Liberty power is 129 uW of leakage with the macro clock gated off (section 5.1)
and 2 x 1.345 pJ a cycle more with the clock enabled in every cycle. The power
of each SRAM is listed below by grade.

==========================================  ===========  ===========
SRAM power                                  850 MHz      1 GHz
==========================================  ===========  ===========
Added from the limits                       2.9 mW       3.4 mW
Liberty power, clock enabled every cycle    2.42 mW      2.82 mW
Taken by sign-off, at least                 3.03 mW      3.53 mW
==========================================  ===========  ===========

Every SRAM is therefore taken at that power or more at either grade, whatever
its activity.

The power goal of each level is on sign-off's figure at TT on the workload.
Level ``ame`` keeps 48.0 mW. Of this, 29.0 mW is the allowance of the ten
SRAMs (10 x 2.9 mW), which leaves 19.0 mW of Liberty power for the cells and
macros, run 11's 18.1 mW and a 0.9 mW margin. Release 1.1 set 25.0 mW when the
allowance was 0.6 mW a macro (6.0 mW), which is the same 19.0 mW
(25.0 - 6.0 + 29.0 = 48.0). For level ``ame_1ghz`` the 19.0 mW is scaled with
the clock to 22.4 mW, a little high because leakage does not scale, and the
allowance is 10 x 3.4 = 34.0 mW. The goals are listed below in mW.

==========================================  ===========  ==============
Share                                       ``ame``      ``ame_1ghz``
==========================================  ===========  ==============
Liberty power of the cells and macros       19.0         22.4
Allowance of the ten SRAMs                  29.0         34.0
Power goal                                  48.0         56.4
==========================================  ===========  ==============

These figures are estimates, because the SRAM views are typical only.

8. Grade and constraints
========================

The grade script (constraints/grade.tcl) reads the installed kit and only
tightens it. It is handed to the chip team with the block, so that the chip
applies the same derates. The derates are listed below.

=====================  =======  =======  ==========================================
Object                 Late     Early    Origin
=====================  =======  =======  ==========================================
Data cells             1.11     0.95     5% OCV and 6% aging
Clock cells            1.15     0.95     5% OCV, 6% aging, 4% hold on capture
Clock nets             1.09     0.95     5% OCV and 4% hold on capture
Data nets              1.05     0.95     5% OCV
Fake RAM macros        +10%     -10%     typical-only timing views
=====================  =======  =======  ==========================================

One set serves both corners and both checks, because the timer cannot tell setup
from hold in one session. Setup therefore pays the 4% hold term on the launch
clock's own branch too, and hold pays the 6% aging of setup on the capture
clock, because one late clock derate of 1.15 serves both checks. The hold
repair that this costs is counted in the integration notes (hold cells of the
final layout). The script also sets the transitions (100 ps data, 50 ps clock) and the
uncertainties (35 ps setup, 8 ps hold). Setup is judged at SS (0.63 V, 100 C),
hold at SS and FF.

Constraints are one SDC for each mode, grouped by clock and interface, with
one body for both grades. Each SDC takes the grade from ``AME_GRADE``
(``850mhz`` or ``1ghz``) and stops when it is missing or unknown. A sign-off
level sets it in its mode variables, and the flow reads the constraints at
1 GHz, the grade that the layout is built at. The grade sets the core clock's
period, the bound on the resets and the register-port crossings (one core
period) and the budgets of the core ports, and nothing else. Shift mode runs at
100 MHz at both grades, so there the grade changes nothing.

Port budgets are external delays counted from the mean clock arrival at the
port registers. Each core port keeps the same share of the period at both
grades. The maximum delays are listed below, and the minimum delays are 0 at
every port at both grades.

===============================  ==========  ==========  ==========
Ports                            850 MHz     1 GHz       Share
===============================  ==========  ==========  ==========
Receive and reply streams        470 ps      400 ps      40%
Atomic-cache port                530 ps      450 ps      45%
Host ports                       590 ps      500 ps      50%
Register port                    5 ns        5 ns        fixed
Every port in shift mode         2 ns        2 ns        fixed
===============================  ==========  ==========  ==========

Inputs are driven by ``BUFx4_ASAP7_75t_R`` and outputs load 4 fF. The flow
leaves ``scan_en`` free, so shift paths get hold repair.

SLVT is used only where a path needs it and is held to 25% of cells, for the
NIC's leakage budget. LVT is the base.

9. Sizes and margins
====================

The internal budget of a port path is the period less the external delay and
the 35 ps setup uncertainty. The budgets are listed below by grade, before the
1.11 cell derate.

===============================  ==========  ==========
Ports                            1.176 ns    1.0 ns
===============================  ==========  ==========
Receive and reply streams        671 ps      565 ps
Atomic-cache port                611 ps      515 ps
Host ports                       551 ps      465 ps
Register port, 10 ns period      4.965 ns    4.965 ns
===============================  ==========  ==========

Every 1 GHz budget leaves less time inside the block than the 850 MHz one, and
the hold budgets are equal, so a layout that meets 1 GHz meets 850 MHz at the
ports. Register-to-register paths on ``clk`` lose the whole 176 ps between the
periods.

The core was sized at the RTL freeze as (macro area + cell area) / 0.52 at an
aspect of 3:2, and the die is that core with a 2.16 um margin, rounded to the
0.54 um grid.

The static-drop limit of 3% is 18.9 mV at SS (0.63 V) and 21 mV at TT (0.7 V),
the corner at which the sign-off computes power.

10. Verification
================

The testbench (tb/) is self-checking against a reference model (model/) written
from the interface document. Its runs, and what each covers, are listed in the
design review table (*Redwing-AME dispatch engine: design review*). Two Murphi
models (model/) check the message protocol with the atomic cache and the
scoreboard pipeline, cycle by cycle, before the scoreboard RTL; they are
described in *Redwing-AME dispatch engine: protocol models*.

10.1 Testbench runs
-------------------

A run is named by its plusargs. The design's own bench is the one that the
sign-off command builds from the level's design file, without binds, and it
alone counts for mutants at a release. Level ``ame`` reads design.json and
level ``ame_1ghz`` design_1ghz.json, which differs from it in the core clock
alone. The sign-off extra bench adds the bound checkers and covers.
``make bench`` runs every run in Verilator with the binds, and
``make bench-four-state`` runs them in four states. The runs are listed below.

=========================  ===========  ==================================================
Run                        Sign-off     Content
=========================  ===========  ==================================================
``test=workload``          own          rates and dispatch latency (section 4.6)
``test=random``, seed 1    own          every handler kind and operation under back-pressure
``test=random``, seed 2    extra        the same with another seed
``test=hazard``            own, extra   same-word hazards around a stalled request port
``test=reply``             own, extra   reply back-pressure, credits and reply age
``test=slots``             own, extra   receive gaps, slot reuse, table writes in a hold,
                                        commits while an output holds the engine, every
                                        slot held by the host with single releases
``test=errors``            own          error cases, host misuse, stray responses (also on
                                        a read not yet taken by the cache), registers
``test=core_reset``        own          core resets with a commit pending, in mid-traffic
                                        with a notification held, between argument beats,
                                        and swept over register accesses
``test=reg_reset``         own, extra   register-port resets that cut accesses
``test=counterexamples``   own, extra   scoreboard cases of the protocol models, host reads
                                        taken before their slot's notification
``test=test_mode``         own          both resets in test mode, a core reset with a
                                        notification held
``test=reset_commit``      extra        commits held across core resets (section 10.2)
``test=reg_first_cycle``   none         accesses after register-port resets (section 10.2)
``test=input_delay``       own          core inputs at their external delays (section 10.3)
``test=fetch``             own          the fetch (section 11.3)
=========================  ===========  ==================================================

The own bench holds at most twelve runs. The design files of both sign-off
levels therefore list ``test=fetch`` in the own bench in place of
``test=random`` with seed 2, which runs in the extra bench. Random traffic
includes operation 14, so every random run also sends fetches, some of them
outside their window. Two port checks of the fetch run in every run: no write
request leaves for a fetch, and no read or write of a fetch's word is offered
before that fetch's response.

No run's stimulus depends on the ratio of the core period to ``reg_clk``'s.
A register access lasts a fixed time on ``reg_clk``, so traffic that must
last through accesses is fed until they end. ``test=errors`` feeds each of
its full receive streams until the commit's acknowledge and fails when a
stream has run dry there, and ``test=random`` counts its messages from the
end of its commits. Before the resets that must find a notification held on
``host_ntf_*``, ``test=core_reset`` and ``test=test_mode`` offer one under
back-pressure, and fail unless one is held at the reset's first edge. The
whole bench passes at 0.8, 1.0, 1.176 and 1.5 ns (*Run 21: receive streams
of test=errors at every core period*).

10.2 First cycle after a reset
------------------------------

In the first cycle after a reset ends, the ports of that domain take
transfers as usual (interface, section 6). In the runs below the reset comes
in mid-traffic, every input port of the domain is offered a transfer in that
cycle, and a bench check fails the run when the transfer is not made (on the
register port, when ``reg_req`` is not up). The output ports cannot carry a
transfer in that cycle, because the reset empties everything behind them, and
for them the check is that the bench's sink is ready. The checks are listed
below.

==============================  ========================  ==========================================
Ports                           Runs                      Checked in the first cycle
==============================  ========================  ==========================================
``rx_*``, ``host_arg_req_*``,   ``test=core_reset``,      beat, host read and cache response taken
``ac_rsp_*``                    ``test=test_mode``,
                                ``test=reset_commit``
``reply_*``, ``host_ntf_*``     the same                  ``reply_tready`` and ``host_ntf_ready`` high
``ac_req_*``,                   ``test=reset_commit``     ``ac_req_ready`` and ``host_arg_rsp_ready``
``host_arg_rsp_*``                                        high
``reg_req``, ``reg_we``,        ``test=reg_first_cycle``  ``reg_req`` high after each of six resets,
``reg_addr``, ``reg_wdata``                               four of them cutting an access
``reg_ack``, ``reg_rdata``      none                      an access takes about ten cycles
==============================  ========================  ==========================================

No macro can be written in the first cycle after a core reset, because every
write to a macro comes from a register that the reset clears. A descriptor
commit whose request
reached the core in reset copies its fields in the first cycle and writes the
table in the second, because the reset clears the register file's access
sequence. ``test=reset_commit`` holds four commits across core resets of 20
to 150 cycles, offers the handler's header in the first cycle and checks
messages to the handler after each ``reg_ack``. A checker bound to the table
fails the run unless each write lands in the second cycle, and its covers
require the four writes and the header's four lookups in the third cycle, the
cycle after the write.

The four-state reset run (``make reset-x``) also requires the enable and the
gated clock of each of the ten macro clock gates (section 5.1) to be known
from the time both resets have acted. An enable is sampled at every rising
edge, and a gated clock in every high phase.

10.3 Inputs at their external delays
------------------------------------

``test=input_delay`` presents every core input at its external delay of the
850 MHz grade from section 8 (470, 530 and 590 ps after the rising edge). At
1.176 ns the host ports' 590 ps lands after the falling edge, so logic that
loads on the falling edge takes the host's inputs of the previous cycle. The run catches
the mutant of sign-off's draw that inverts the clock pin of the gate of the
host read's response entry 0, which every other run of the own bench passes.
Sign-off's mutant check (``signoff run --only mutants``) catches 30 of 30
drawn mutants with the own bench alone on commit 23bd0ff, which adds the run,
and caught 29 of 30 on commit 3b6c1df before it. At level ``ame_1ghz`` it
caught 29 of 30 on commit 0190127, missing a mutant that leaves
``host_ntf_valid`` high through a core reset, and 30 of 30 on commit
63bbc0f, whose core resets hold a notification (run 21). Only the host ports' delay is past the falling
edge, so a register on the falling edge that only receive or cache inputs
reach is not exposed by this run.

10.4 Checks seen failing
------------------------

Each check of this section, each check that release 2.0 adds (sections
4.4 and 6), each that release 2.1 adds (section 10.1) and each port-rule
test of release 2.3 (section 10.1) is seen to fail on a bad input in
tests/cases/, most of them copies made by a generator there. The targets and their first failing lines are
listed below.

====================================  ==================================  ==========================================
Target                                Bad input                           Failing line
====================================  ==================================  ==========================================
``make reset-x-negative``             reply queue count left out of       ``RESET-X FAIL: 272 unknown macro enable
                                      reset (``reset_faults.py``)         or gated clock samples``
``make first-cycle-negative``         request synchronizer cleared by     ``BENCH FAIL table write after the core
                                      the core reset                      reset: handler 233 written in cycle 4,
                                      (``reset_faults.py``)               handler 233 expected in cycle 2``
``make first-cycle-negative``         core drivers a cycle late           ``host read not taken in the first cycle
                                      (``late_first_access.py``)          after the core reset``
``make first-cycle-negative``         ``ac_req_ready`` a cycle late       ``bench: cache request or host response
                                      (``late_first_access.py``)          sink not ready in the first cycle after
                                                                          the core reset``
``make first-cycle-negative``         ``reg_req`` a cycle late            ``no register request in the first cycle
                                      (``late_first_access.py``)          after the register-port reset``
``make input-delay-negative``         response entry 0 on the falling     ``host argument data ..., expected ...``
                                      edge (``invert_entry_gate.py``)     in ``test=input_delay`` alone
``make fetch-negative``               a fetch loads the write-back        ``write request to word ... with tag ...
                                      buffer (``fetch_faults.py``)        for the fetch of message ...``
``make fetch-negative``               ``ERR_HANDLER`` counts fetches      ``ERR_HANDLER reads 32 after fetches
                                      (``fetch_faults.py``)               alone, expected 0``
``make fetch-negative``               a fetch passes entries that         ``read of word ... offered before the
                                      hold its word                       response of the fetch of message ...``
                                      (``fetch_faults.py``)
``make stream-negative``              register reads raise the commit's   ``register reads stalled a full receive
                                      request, and ready drops for it     stream 2 cycles, and a commit 0``
                                      (``stream_faults.py``)              at 1.176 ns, ``... a commit 1`` at 1.0 ns
``make stream-negative``              headers held in the cycle after a   ``register reads stalled a full receive
                                      commit's table write                stream 0 cycles, and a commit 2``
                                      (``stream_faults.py``)              at 1.176 and 1.0 ns
``make notification-negative``        no message queued ahead of the      ``bench: no notification offered under
                                      reset (``unheld_notification.py``)  host_ntf_hold within 2000 cycles``
                                                                          in ``test=test_mode`` at 1.0 ns
``make notification-negative``        check armed with no notification    ``bench: no notification held at the
                                      offered                             core reset`` in ``test=core_reset``
                                      (``unheld_notification.py``)        at 1.0 ns
``make port-negative``                core reset clears the register      ``core reset 15 edges after the request of
                                      acknowledge (``port_faults.py``)    a read, 18 edges long: access 2 reads
                                                                          ... from 001c, expected ...`` in
                                                                          ``test=core_reset``
``make port-negative``                entry pending from its allocation   ``stray 1 cycles after the read is offered
                                      (``port_faults.py``)                and 0 before it is taken, 0 reads ahead:
                                                                          word ... holds ..., expected ...`` in
                                                                          ``test=errors``
``make port-negative``                commit waits while a header that    ``commit of an unused handler 220 with
                                      has waited sits in the input or     host_ntf_ready low and the receive
                                      skid register (``port_faults.py``)  stream offering a beat: no reg_ack within
                                                                          16 reg_clk cycles of the request`` in
                                                                          ``test=slots``
``make port-negative``                host read judged at the head of     ``host argument response error 0,
                                      its places (``port_faults.py``)     expected 1`` in ``test=counterexamples``
``make mutant-negative``              free-slot search takes the lowest   ``notification names slot 0, which the
                                      group with no free slot             host still owns`` in ``test=slots``
                                      (``mutant_faults.py``)
``make check-abstract-fails``         ``rx_tdata[0]`` moved one M6        ``FAIL pin rx_tdata[0]: port 1 lost M6
                                      pitch (``move_pin.py``)             RECT 0 71.296 0.069 71.328; port 1
                                                                          gained M6 RECT 0 71.36 0.069 71.392``
``make check-abstract-fails``         ``rx_tdata[0]`` and                 ``FAIL pin order: 2 pins out of place,
                                      ``rx_tdata[100]`` swapped in order  first at position 939: rx_tdata[100]
                                      (``move_pin.py``)                   where the reference has rx_tdata[0]``
``make equiv-release13-fails``        entry 3 accepts a response          the equivalence tool ends in a difference
                                      whether pending or not              (exit 1)
                                      (``accept_ignores_pending.py``)
``python3 scripts/grade_classes.py``  endpoint list with one line cut     ``FAIL grade_classes: ...:9: cannot
                                      short                               parse line: 'fail endpoint=...'``
                                      (``grade_classes_cut_line.txt``)
====================================  ==================================  ==========================================

``make fetch-negative`` runs ``test=fetch`` in the files of the own bench,
without binds, on each bad copy of the RTL and on the RTL itself, which must
pass. It builds the bench four times and runs in ``make signoff``. ``make
stream-negative`` runs ``test=errors`` the same way at 1.176 and 1.0 ns,
and ``make notification-negative`` runs its copies of the testbench at
1.0 ns, where the traffic alone leaves no notification held. Both run in
``make signoff``. ``make port-negative`` runs the run that holds each
port-rule test on its copy of the RTL with that repair undone, with the
binds, and builds the bench four times. ``make mutant-negative`` runs each
one-line fault's run on its copy of the RTL in the same way, once for each
fault. Both run in ``make signoff``, as does ``make bench-depths``, which runs ``test=core_reset``, ``test=errors``,
``test=slots`` and ``test=counterexamples`` at every scoreboard depth from 24
to 32 and at 1.176 and 1.0 ns.

``make check-abstract-fails`` makes both copies from release 1.3's abstract
and passes only when the check fails on each and names its fault. The class
script, which groups the failing endpoints of a timing session by start and
end group (*Run 16: release 1.3's layout timed at 1 GHz*, section 1), is run
on the cut list as ``python3 scripts/grade_classes.py
tests/cases/grade_classes_cut_line.txt`` and stops with exit 1.

11. Atomic fetch
================

11.1 Operation
--------------

Atomic operation 14 is a fetch: a read of one word that keeps its place among
the handlers to that word and writes nothing back. Host libraries read counters
with it in place of ``or`` with a zero operand, which would cost the request
port a write for each read and leave the line written in the cache.
Operation 15 is a handler error. The fetch came in release 1.3.

A fetch is an atomic in every respect but the write. It is dispatched as an
RMW item, needs the window check (a fetch outside its window is a window
error and counts in ``ERR_WINDOW``), takes a scoreboard entry and a tag, and
reads its word. Its word stays held until its response, as for a failed
compare-and-swap, so a later put or atomic to the word waits for it and an
earlier one is seen by it. Its reply, when header bit 8 asks for one,
carries status 0, the word's value before the operation and the word's
address. It counts in no error counter, and ``ERR_HANDLER`` counts kind 0
and operation 15 only. A core reset drops a fetch in flight as it drops any
atomic, and a fetch leaves its word unchanged. The rate is that of the other
atomics, one every 2 cycles at a cache latency of 62 cycles with 32 entries.

11.2 Implementation
-------------------

The fetch is decoded in two places of the RTL. The handler check in dispatch
takes operation 15 alone, and completion loads no write-back for a fetch, as
for a failed compare. The package names the code (``OP_FETCH``). The fetch has
no register, port, clock, memory or scan cell of its own, and the atomic
unit's result for operation 14 is never written.

11.3 Verification
-----------------

The fetch is tested by ``test=fetch`` of the own bench, written from the
interface document. It runs a fetch between puts and atomics to one word in
mid-traffic, a fetch right after a failed and a successful compare-and-swap
to its word with the request port stalled around the response, fetches with
and without a reply and with window errors, operation 15 beside fetches with
the error counters read back, 2,000 fetches at full rate at a cache latency
of 62 with 32 entries (FIGURE ``fetch_cycles_per_op``, at most 2.0 as the
goal ``bench_fetch_cycles_per_op``), and a core reset with fetches in flight
and a fetch whose header handshake falls in the first cycle after the reset
ends. Each fetch check is seen to fail on its bad copy of the RTL
(section 10.4).

12. Spare cells and revision field
==================================

A metal-only change keeps every cell of the base layers and may only rewire
them. Spare cell groups spread over the core and a revision field built from
tie cells therefore allow a late fix, marked in the ``ID`` register, without
new base layers.

12.1 Spare group
----------------

A spare group holds 20 kit cells in two adjacent rows, 4.43 um of the lower
row and 4.64 um of the upper, 9.07 um of row and 2.45 um2 in all. Its cells
are listed below, with the tie cell of the group that holds their inputs.
Every cell is LVT except ``inv_1``, which is SLVT.

===========  =======================  ======  ===========  =======================  ======
Lower row    Kit cell                 Inputs  Upper row    Kit cell                 Inputs
===========  =======================  ======  ===========  =======================  ======
``sdfh_0``   ``SDFHx1_ASAP7_75t_L``   D low   ``sdfh_1``   ``SDFHx1_ASAP7_75t_L``   D low
``inv_0``    ``INVx2_ASAP7_75t_L``    low     ``inv_1``    ``INVx2_ASAP7_75t_SL``   low
``buf_0``    ``BUFx2_ASAP7_75t_L``    low     ``buf_1``    ``BUFx4_ASAP7_75t_L``    low
``nand2_0``  ``NAND2x1_ASAP7_75t_L``  low     ``nor2_0``   ``NOR2x1_ASAP7_75t_L``   high
``nand2_1``  ``NAND2x1_ASAP7_75t_L``  low     ``nor2_1``   ``NOR2x1_ASAP7_75t_L``   high
``and2_0``   ``AND2x2_ASAP7_75t_L``   low     ``or2_0``    ``OR2x2_ASAP7_75t_L``    high
``aoi22_0``  ``AOI22x1_ASAP7_75t_L``  low     ``oai22_0``  ``OAI22x1_ASAP7_75t_L``  high
``xor2_0``   ``XOR2x1_ASAP7_75t_L``   low     ``xnor2_0``  ``XNOR2x1_ASAP7_75t_L``  high
``hold_0``   ``HB2xp67_ASAP7_75t_L``  low     ``hold_1``   ``HB4xp67_ASAP7_75t_L``  low
``tielo_0``  ``TIELOx1_ASAP7_75t_L``  none    ``tiehi_0``  ``TIEHIx1_ASAP7_75t_L``  none
===========  =======================  ======  ===========  =======================  ======

Each cell is named ``spare_<group>_<cell>`` (``spare_17_nand2_0`` is the
first NAND of group 17), and the group's tie nets ``spare_<group>_low`` and
``spare_<group>_high``. The inputs of ``nor2_0``, ``nor2_1``, ``or2_0``,
``oai22_0`` and ``xnor2_0``, 12 pins, are on the group's ``tiehi_0``. Every
other gate input and the D pins of both flip-flops, 20 pins, are on its
``tielo_0``. Gate outputs are left open. The tie cells and the gates are
fixed and dont_touch. The flip-flops are fixed but not dont_touch, because
the clock tree must be free to connect them (section 12.4).

12.2 Grid
---------

The groups stand on a grid derived from the outline and the macros. The
core is the die of 218.7 x 145.8 um less the 2.16 um margin on each side,
214.38 x 141.48 um. Eleven columns and seven rows give a pitch of 19.49 um
across and 20.21 um up, and 77 grid points. The point of column i and row j
(both from 0) lies at x = core_x + (i + 0.5) x 19.49 um and y = core_y +
(j + 0.5) x 20.21 um, and its group is number 11 j + i, so the groups are
numbered row by row from the south-west corner.

The rules below take the points off the macros and apart, in this order.

1. A point on a macro or its 2.0 um halo moves to the nearest row space
   outside them, across the nearest of the four sides of the blocking halo
   by Manhattan distance. A point moved north or south stands 1 um clear of
   the halo, because the rows that touch a halo are cut short.
2. Between the south-row argument banks lie four bank channels, numbered
   0 to 3 from the west, with 10 um of row each inside the halos. In each
   channel one group of each grid row stays, the one nearest its own grid
   point. Any other point that falls in the same channel and grid row moves
   north to the first row above the bank row's halo (44.16 + 2.0 um), at its
   own grid x where that is free.
3. The points are ranked by their shift from their own grid point, ties by
   group number, and a point is kept only when no point kept before it lies
   within 12 um (Euclidean). The result does not depend on the order in
   which the points are processed.

On this floorplan 63 of the 77 points remain, groups 1, 3, 6, 8 to 12, 14,
17, 19 to 21, 23 to 32, 34 to 43, 45 to 53 and 56 to 76. The floorplan stage
places each group in two adjacent rows at its point and fixes every cell
before global placement, so placement, repair and the clock tree work
around the groups. The stage stops if a group lands more than 6 um from its
point. The 63 groups hold 1,260 cells with 154 um2 of area, 1.6% of the
placed cell area (about 9,690 um2 of standard cells in run 24's build of
commit edbca7e). Release 1.1's target of 55,000 placed cells
applies to every other cell, and the spare cells and the 16 revision cells
(section 12.5) are counted in rows of their own.

12.3 Reach and regions
----------------------

Every row site of the core must lie within 25 um, by Manhattan distance, of
every cell of at least one complete group, so that a fix anywhere finds a
whole group close by. In run 25 (the layout of commit 86779f5) the spare
check found the worst site 23.44 um from the farthest cell of its nearest
complete group, on the placed and on the final database.

Each region below must also hold the centre of a complete group. The
regions are boxes derived from the floorplan and the pins.

=====================  ==============================================  ==========================
Region                 Box                                             Logic
=====================  ==============================================  ==========================
Bank channels 0 to 3   each channel between the bank halos, from the   bank write lanes, enables
                       core's south edge to the top of the bank row    and read capture, the
                                                                       register port in channel 1
North                  across the north-edge pins, from the core's     scoreboard and atomic unit
                       north edge 30 um down
West                   over the height of the ``rx_*`` pins, from the  receive stage and dispatch
                       first row east of the descriptor table's halo
                       to 45 um east of the core's west edge
East                   over the height of the ``reply_*`` pins,        reply generator
                       across the 35 um west of the reply queue's
                       halo
=====================  ==============================================  ==========================

12.4 Spare flip-flops
---------------------

The two flip-flops of a group are clocked sinks and scan cells like every
other register. At the floorplan their CLK joins the net of the ``clk``
port, so the clock tree builds and balances them as ungated sinks. Groups 3
and 14 stand in bank channel 1 (between banks 2 and 3, x 68.32 to 78.32 um),
among the register port's registers, and their four flip-flops are on
``reg_clk``. The other 122 are on ``clk``. SE is on ``scan_en``, so the scan
enable's buffer tree covers them, and D is tied low.

Placement stitches the spare flip-flops into the chains with every other
scan cell. Each chain holds its working cells first and its spare
flip-flops last, both in the same location order, so the QN of a spare
drives only the next spare's SI or the chain's ``scan_out`` port. The clock
tree stage orders every chain again by clock leaf (section 7). It orders
the working cells and then the spare flip-flops, each by leaf, so the
spares still close their chains in the final database. A spare that fed a
working register's scan input left that register's next state undecided in
sign-off's equiv check (trial A, section 12.7). The chains of run 25's final
database are listed below.

===========  ======  =============  ======================================
Clock        Chains  Cells a chain  Spare flip-flops
===========  ======  =============  ======================================
``clk``      16      1,011          122 in all, 4 to 18 a chain, at its end
``reg_clk``  1       91             4, after the 87 working cells
===========  ======  =============  ======================================

12.5 Revision field
-------------------

Bits 7:4 of ``ID`` hold the base revision (0) and bits 3:0 the metal
revision (1), so ``ID`` reads 0x414D_4501 (*Redwing-AME dispatch engine:
interface*, section 5). Each of the eight bits comes from a pair of tie
cells in ``ame_revision``, a ``TIEHIx1_ASAP7_75t_L`` (``u_high``) and a
``TIELOx1_ASAP7_75t_L`` (``u_low``) under ``g_bit[k].g_tie``. Only the cell
of the bit's current value drives ``u_registers.revision[k]``, and the
other's output is open. Both cells keep their names for either value.
Synthesis keeps the 16 cells and the 8 nets (dont_touch), and the nets feed
AO32, AO222 and AO221 gates of the register read multiplexer.

After global placement each pair is placed in adjacent sites beside the
first gate that its connected cell drives, found from the tie net's loads,
with the connected cell nearer the gate. Both cells are fixed before
legalization, so the pair stays together and either cell reaches the gate
with a short wire.

12.6 Metal-only changes
-----------------------

A metal-only change uses the spare resources as listed below. Every cell
keeps its place, and the base layers do not change.

=================  ===========================================  ==============================
Resource           Rewired                                      Kept
=================  ===========================================  ==============================
Spare gate         inputs taken off the group's tie net and     the tie cells and their other
                   put on the new nets, output connected to     loads
                   its loads
Hold cell          input taken off ``tielo_0`` and put on the   the same
                   net that misses hold, output to its loads
Spare flip-flop    D and the functional load of QN only         CLK on its ungated leaf, SE on
                                                                ``scan_en``, SI, and QN's
                                                                scan load (the next SI or
                                                                ``scan_out``)
Revision pair      the bit's net moved from one tie cell to     the base revision, bits 7:4
                   the other, the metal revision counted up
=================  ===========================================  ==============================

A used spare flip-flop stays on its chain, so scan tests it with the rest.
The metal revision counts up at each metal-only change, and going from 1 to
2 moves bits 0 and 1.

12.7 Choice and trials
----------------------

The groups are added in the floorplan stage and not in the RTL. Their count
and places follow from the floorplan, so an RTL wrapper would carry the
floorplan into the RTL, and no configuration entry was needed. The choice
rests on the trials of run 24 below, made on release 2.1's own databases
before the layout was built.

=====  ==========================================  ===============================================
Trial  Change                                      Sign-off and flow results
=====  ==========================================  ===============================================
A      two spare groups added to the placed and    structure PASS, equiv ERROR "1 of 16152
       final databases only, spare flip-flops in   registers' next states are undecided:
       the middle of a chain                       spare_1_sdfh_1" (the spare whose QN fed a
                                                   working flip-flop's SI), rtl PASS with a note
                                                   that one compare point rests on random
                                                   cycles, gatesim PASS 24/24. The flow's own
                                                   equivalence run proved the placed netlist
                                                   equivalent.
A2     as A, with the spares at a chain's end      equiv, rtl and gatesim PASS. Structure failed
                                                   on a fault of the trial script, which hung the
                                                   spares on the scan output's port-buffer net.
B      a spare group behind an RTL wrapper         synthesis dropped all 8 wrapper cells without
                                                   a message until they were set dont_touch, then
                                                   structure, equiv, rtl and gatesim PASS
=====  ==========================================  ===============================================

Run 24 also built the flow with the spare groups and the revision pairs
(commit edbca7e), whose final database passed sign-off's structure, equiv
and rtl checks. The final timing of that build and of run 25 is listed
below in ps beside that of release 2.1's layout (run 23), all from the
final stage's report at 1 GHz.

=====================  ===========  =================  =================
Worst slack            Run 23       Run 24, edbca7e    Run 25, 86779f5
=====================  ===========  =================  =================
Setup at SS            +20.5        +20.4              +28.1
Hold at FF             +6.1         +6.0               +6.0
=====================  ===========  =================  =================
