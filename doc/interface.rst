==========================================================
Redwing-AME dispatch engine: interface
==========================================================

1. Overview
===========

The engine ``ame`` takes active messages from the receive pipeline, reads each
handler's descriptor, and either runs the handler inline against the NIC's
atomic cache or hands it to the host. Every port, format and register that can
be seen from outside is defined here, together with the outcome of every case in
which two requests meet on one word, slot, entry or memory port. All ports but
the register port are synchronous to ``clk``. The register port is synchronous
to ``reg_clk``, which is asynchronous to ``clk``.

A valid/ready interface transfers one item in every rising clock edge at which
both valid and ready are high (a handshake). A source keeps valid high and its
payload stable from the cycle it raises valid to the handshake. The engine never
waits for ready before raising valid, and never makes its own ready depend on
valid in the same cycle in a way that needs the other side's ready.

2. Ports
========

2.1 Receive stream (west edge)
------------------------------

AXI4-Stream without TKEEP, TSTRB, TID or TDEST. A message is a header beat
followed by zero, one or two argument beats. ``rx_tlast`` marks the last beat.

The receive stream's signals are listed below.

=================  =====  ======  ==========================================
Signal             Dir    Width   Meaning
=================  =====  ======  ==========================================
``rx_tvalid``      in     1       beat offered
``rx_tready``      out    1       engine takes the beat
``rx_tdata``       in     256     header or argument beat
``rx_tlast``       in     1       last beat of the message
=================  =====  ======  ==========================================

2.2 Reply stream (east edge)
----------------------------

One 256-bit reply header per beat, with no TLAST. The reply stream's signals
are listed below.

==================  =====  ======  =========================================
Signal              Dir    Width   Meaning
==================  =====  ======  =========================================
``reply_tvalid``    out    1       reply offered
``reply_tready``    in     1       transmit pipeline takes the reply
``reply_tdata``     out    256     reply header (section 3.4)
==================  =====  ======  =========================================

2.3 Atomic-cache port (north edge)
----------------------------------

The request channel carries reads and posted writes of one 8-byte word. The
response channel returns the data of reads only. The atomic-cache port's
signals are listed below.

====================  =====  ======  =======================================
Signal                Dir    Width   Meaning
====================  =====  ======  =======================================
``ac_req_valid``      out    1       request offered
``ac_req_ready``      in     1       cache takes the request
``ac_req_write``      out    1       1 write, 0 read
``ac_req_addr``       out    49      word address (byte address bits 51:3)
``ac_req_data``       out    64      write data (zero on reads)
``ac_req_tag``        out    5       read: scoreboard entry; write: see 4.3
``ac_rsp_valid``      in     1       read data returned
``ac_rsp_ready``      out    1       high whenever the core is out of reset
``ac_rsp_data``       in     64      read data
``ac_rsp_tag``        in     5       tag of the read being answered
====================  =====  ======  =======================================

The cache must commit requests to one word in the order in which it accepts
them, and must answer every read exactly once. It may answer reads in any
order. The engine accepts every response at once, because each outstanding
read owns a scoreboard entry that stores its data.

2.4 Host ports (north edge)
---------------------------

Host handlers leave as notifications. The host then reads the message's
arguments through the argument read port, one 32-byte half of a slot per
request, and releases the slot with its last read. The host ports are listed
below.

=============================  =====  ======  ==============================
Signal                         Dir    Width   Meaning
=============================  =====  ======  ==============================
``host_ntf_valid``             out    1       notification offered
``host_ntf_ready``             in     1       host takes it
``host_ntf_data``              out    128     notification (section 3.3)
``host_arg_req_valid``         in     1       argument read offered
``host_arg_req_ready``         out    1       engine takes the read
``host_arg_req_slot``          in     8       slot to read
``host_arg_req_half``          in     1       0 words 0 to 3, 1 words 4 to 7
``host_arg_req_release``       in     1       free the slot after this read
``host_arg_rsp_valid``         out    1       read data offered
``host_arg_rsp_ready``         in     1       host takes the data
``host_arg_rsp_data``          out    256     four words, word i in bits 64i+63:64i
``host_arg_rsp_error``         out    1       the slot was not owned by the host
=============================  =====  ======  ==============================

Responses return in request order. ``host_arg_req_ready`` is low while the
response queue is full.

2.5 Register port (south edge, ``reg_clk``)
-------------------------------------------

The register port's signals are listed below.

==================  =====  ======  =========================================
Signal              Dir    Width   Meaning
==================  =====  ======  =========================================
``reg_req``         in     1       access requested
``reg_ack``         out    1       access done, high for one cycle
``reg_we``          in     1       1 write, 0 read
``reg_addr``        in     16      byte address, bits 1:0 ignored
``reg_wdata``       in     32      write data
``reg_rdata``       out    32      read data, valid while ``reg_ack`` is high
==================  =====  ======  =========================================

The requester raises ``reg_req`` with ``reg_we``, ``reg_addr`` and
``reg_wdata`` stable and holds them until it sees ``reg_ack`` high. It must then
drop ``reg_req`` for at least one cycle before the next access. The engine
raises ``reg_ack`` for exactly one cycle for each access that no reset of the
register port cuts (section 6). An access takes about ten ``reg_clk`` cycles,
because it crosses into the core domain and back. ``reg_clk`` may stop between
register accesses.

2.6 Clocks, resets and test
---------------------------

The clock, reset and test ports are listed below.

=================  =====  ======  ==========================================
Signal             Dir    Width   Meaning
=================  =====  ======  ==========================================
``clk``            in     1       core clock, 850 MHz
``rst_n``          in     1       core reset, active low, asynchronous
``reg_clk``        in     1       register-port clock, 100 MHz
``reg_rst_n``      in     1       register-port reset, active low, asynchronous
``test_mode``      in     1       0 in functional mode
``scan_en``        in     1       scan shift enable, 0 in functional mode
``scan_in``        in     17      chain inputs (16 on ``clk``, bit 16 on ``reg_clk``)
``scan_out``       out    17      chain outputs
=================  =====  ======  ==========================================

3. Formats
==========

3.1 Header beat
---------------

The first beat of every message is its header. Bits that are not listed are
ignored.

=========  ===================  ============================================
Bits       Field                Meaning
=========  ===================  ============================================
7:0        ``handler``          index into the descriptor table
8          ``reply``            a reply is requested (puts and atomics)
31:16      ``message_id``       returned in the reply and the notification
63:32      ``offset``           byte offset in the handler's window; bits 2:0 ignored
95:64      ``source``           requester, returned in the reply and the notification
143:96     ``user``             passed to the host in the notification
=========  ===================  ============================================

Argument beat k (k = 1 or 2) carries argument words 4(k-1) to 4(k-1)+3, word i
of the beat in ``tdata`` bits 64i+63:64i. The number of argument beats is set by
``rx_tlast``. A message with more than two argument beats is taken whole, its
beats after the second are dropped, it runs with the first two, and
``ERR_FORMAT`` counts it.

3.2 Descriptor
--------------

Each of the 256 table entries holds one 128-bit descriptor. Bits that are not
listed are ignored.

=========  ===================  ============================================
Bits       Field                Meaning
=========  ===================  ============================================
1:0        ``kind``             0 invalid, 1 put, 2 atomic, 3 host
7:4        ``op``               atomic operation (section 3.5)
15:8       ``queue``            host queue, copied into the notification
39:16      ``window``           window size in 8-byte words
112:64     ``base``             word address of the window's first word
=========  ===================  ============================================

The word offset is ``offset[31:3]``. An atomic addresses word
``base + offset[31:3]`` (modulo 2^49) and needs ``offset[31:3] < window``. A put
writes its argument words in order, one request each, to words
``base + offset[31:3]`` onwards (modulo 2^49); it writes four words for each argument beat and
needs ``offset[31:3] + 4 x beats <= window``. A put with no argument beat writes
nothing. A message that fails its window check makes no request, counts in
``ERR_WINDOW``, and returns a reply with status 2 if it asked for one. A message
whose descriptor kind is 0, or an atomic whose operation is 15, makes no
request, counts in ``ERR_HANDLER``, and returns a reply with status 3 if it
asked for one. Up to release 1.2, operation 14 was a handler error too. A handler error takes precedence over a window error. Host
handlers ignore ``reply`` and the window.

3.3 Notification
----------------

Every host handler produces one notification, in message order. The slot named
in it belongs to the host from the notification's handshake until the host
releases it, and this holds for a message without argument beats too.

=========  ===================  ============================================
Bits       Field                Meaning
=========  ===================  ============================================
7:0        ``handler``          handler index
15:8       ``slot``             argument slot
17:16      ``beats``            argument beats staged (0 to 2)
18         ``reply``            header bit 8
31:24      ``queue``            descriptor field
47:32      ``message_id``       header field
79:48      ``source``           header field
127:80     ``user``             header bits 143:96
=========  ===================  ============================================

All other bits are zero. Argument words that were not staged read as
unspecified data.

3.4 Reply header
----------------

A put or atomic with header bit 8 set returns one reply. All other bits are
zero.

=========  ===================  ============================================
Bits       Field                Meaning
=========  ===================  ============================================
7:0        ``handler``          handler index
9:8        ``status``           0 done, 1 compare failed, 2 window error, 3 handler error
31:16      ``message_id``       header field
63:32      ``source``           header field
127:64     ``value``            atomics: the word's value before the operation; 0 on errors and for puts
176:128    ``address``          first word of the put (also with no argument beat) or the atomic's word; 0 on errors
=========  ===================  ============================================

3.5 Atomic operations
---------------------

An atomic reads its word (``old``), computes ``new`` and writes it back. Operand
``a`` is argument word 0 and ``b`` is argument word 1; a word that was not
staged reads as zero. The bit operations take their index from ``a[5:0]``. The
operations follow the RISC-V Bit-Manipulation extensions (Zbb for ``andn``,
``min``, ``max``, ``minu`` and ``maxu``; Zbs for ``bset``, ``bclr`` and
``binv``).

====  ============  =====================================================
Op    Name          ``new``
====  ============  =====================================================
0     fetch-add     ``old + a`` (modulo 2^64)
1     swap          ``a``
2     cas           ``b`` if ``old == a``; else no write and status 1
3     and           ``old & a``
4     or            ``old | a``
5     xor           ``old ^ a``
6     and-not       ``old & ~a``
7     min           the smaller of ``old`` and ``a`` as signed numbers
8     max           the larger, signed
9     minu          the smaller, unsigned
10    maxu          the larger, unsigned
11    bset          ``old | (1 << a[5:0])``
12    bclr          ``old & ~(1 << a[5:0])``
13    binv          ``old ^ (1 << a[5:0])``
14    fetch         no write
====  ============  =====================================================

Every atomic but a failed compare-and-swap and a fetch writes its word back,
even when ``new`` equals ``old``.

A fetch reads one word in its place among the handlers to that word and writes
nothing. In every other respect it is an atomic: it needs the window check (a
fetch outside its window is a window error), takes a scoreboard entry and a
tag, and stages its argument beats, whose words it ignores. Its reply, when
header bit 8 asks for one, carries status 0, the word's value before the
operation and the word's address. It counts in no error counter. Fetches run
at the rate of the other atomics.

4. Operation
============

4.1 Dispatch and latency
------------------------

Messages are dispatched in arrival order. Each is counted against the free
slots when its header is accepted, and ``rx_tready`` stays low while none is
left. The slot that it takes may be one that the host releases after that.
Atomics release their slot when their operands are captured, puts after their
last word has been read from the argument store, and host handlers when the
host releases them. A put or host handler is not dispatched before the last beat
of its message has been taken, so the host and the put always read the
message's own arguments.

Without contention, an atomic's read request is offered on ``ac_req_valid``
exactly five cycles after the cycle of its header's handshake: the header is in
the input register in the next cycle (cycle 0), and the read request is in the
port output register in cycle 4. The dispatch latency is counted as 4 cycles,
within the limit of 6.

Sustained rates, with no back-pressure:

* two-beat host handlers: one every 2 cycles;
* atomics with one argument beat, fetches included, at a cache latency of 62
  cycles from request handshake to response: one every 2 cycles with 32
  scoreboard entries.

4.2 Scoreboard and same-word order
----------------------------------

Every atomic's read carries the tag of a scoreboard entry, which can be taken again
from the cycle after the read's response. Its word stays held until its
write-back is in the request port's output register (or, for a failed
compare-and-swap or a fetch, until its response): a later put word or atomic to
the same word waits, with all that follows it, until then. The result is that
handlers to one word take effect in the cache in message order: every atomic
sees the effects of all earlier puts and atomics to its word, and every put word
overwrites them. A fetch returns the value that the earlier handlers to its word
left, and a later one sees the word as if the fetch had not been there. No write
request ever leaves for a fetch. Handlers to different words may reach the cache in any order.

A tag can therefore be used by a new read while the write-back of its previous
atomic is still waiting to leave, and that write-back can follow the new read
on the port with the same tag. Only reads are answered, so the cache sees at
most one outstanding read for each tag. The round trip as the scoreboard sees
it, from one allocating edge of an entry to the next, is the cache latency plus
two cycles.

4.3 Write tags
--------------

A write-back carries the tag of the entry whose atomic it completes. A put word
carries tag 0. The cache must ignore the tag of a write.

4.4 Replies
-----------

Replies leave in any order; each carries its message's ``message_id``. A reply
is never lost under reply back-pressure: a handler that asks for a reply waits
for a place before it is dispatched, so the engine stalls rather than drops.
Every reply held by the engine reaches the reply stream within a bounded time
once ``reply_tready`` is high.

4.5 Host argument reads
-----------------------

A read of a slot that the host owns returns its half. A read with
``host_arg_req_release`` set also ends the host's ownership; the slot is free
for a new message once that read has left the argument store, so the read always
returns the old message's words. A read or release of a slot that the host does
not own returns ``host_arg_rsp_error`` set with zero data, frees nothing and
counts in ``ERR_HOST``. A read taken at the edge of its slot's notification
handshake is served as the owner's, and one taken before that edge is refused.

4.6 Descriptor table writes
---------------------------

The register port stages a descriptor in ``DESC_DATA0`` to ``DESC_DATA3`` and
commits it with a write of the handler index to ``DESC_COMMIT``. The commit
writes all 128 bits in one table write, and its ``reg_ack`` comes after the
table write. A message whose header handshake comes after that ``reg_ack`` sees
the new descriptor; one whose header handshake comes before the commit write's
``reg_req`` sees the old one; a message in between sees one or the other, never
a mixture. A commit takes an idle receive cycle or stalls the receive stream for
one cycle.

5. Registers
============

Registers are 32 bits wide at byte addresses. Unmapped addresses read zero and
ignore writes, and every access is acknowledged. Register bits that are not
listed read zero, and ``DESC_COMMIT`` reads zero. The counters count events in
the core domain, wrap at 2^32, and are cleared by the core reset and by a write
of any value (access WC).

=========  =================  ======  =========================================
Address    Name               Access  Meaning
=========  =================  ======  =========================================
0x0000     ``ID``             RO      device code and revision
0x0004     ``CONFIG``         RO      bits 5:0 scoreboard entries
0x0010     ``DESC_DATA0``     RW      staged descriptor bits 31:0
0x0014     ``DESC_DATA1``     RW      staged descriptor bits 63:32
0x0018     ``DESC_DATA2``     RW      staged descriptor bits 95:64
0x001C     ``DESC_DATA3``     RW      staged descriptor bits 127:96
0x0020     ``DESC_COMMIT``    WO      bits 7:0 handler index; writes the staged descriptor
0x0040     ``ERR_HANDLER``    RO, WC  invalid kind, or atomic operation 15
0x0044     ``ERR_WINDOW``     RO, WC  window check failed
0x0048     ``ERR_HOST``       RO, WC  host read or release of a slot it does not own
0x004C     ``ERR_STRAY``      RO, WC  response whose tag has no read outstanding
0x0050     ``ERR_FORMAT``     RO, WC  message with more than two argument beats
=========  =================  ======  =========================================

A stray response is dropped. ``DESC_DATA`` registers hold their value through
both resets.

``ID`` reads 0x414D_4501 from reset on. Its fields are listed below.

=====  ==============  ========  ==========================================
Bits   Field           Value     Meaning
=====  ==============  ========  ==========================================
31:8   device code     0x414D45  constant
7:4    base revision   0x0       revision of the base layers
3:0    metal revision  0x1       revision of the metal layers
=====  ==============  ========  ==========================================

Each revision bit is driven by a tie cell, and a spare tie cell of the
opposite value is kept for it, so a metal-only change can rewire the bit to
the other cell without touching the base layers.

6. Resets
=========

Each reset enters a two-stage synchronizer in its own domain. A reset takes
effect at the second rising edge of its clock after its port falls, and ends at
the second rising edge after its port rises. While a domain is in reset every
valid, ready and acknowledge it drives is low, so no port completes a
handshake.

``rst_n`` resets the core domain alone: the scoreboard empties, every slot is
free and unowned, the reply queue and notification path empty, reply credits
are restored, the counters clear and the receive side waits for a header. The
descriptor table and the staged descriptor keep their contents. ``rst_n`` is
shared with every neighbour in the core domain (receive and transmit pipelines,
atomic cache and host interface), which reset at the same time, because the
engine can neither tell a header from an argument beat nor trust a tag or a
slot that the other side still holds after a reset of its own. A register
access that is pending when the core enters reset waits, with ``reg_ack`` low,
until the core is out of reset, and then runs from the start. An access that
the core had performed before the reset does not run again: its acknowledge
stands through the reset until the register port has taken it.

``reg_rst_n`` resets the register-port domain alone, and core traffic is not
affected. The reset drops the request of an access in flight, and no
``reg_ack`` is raised for that access. If the core has already performed the
access, it has taken effect whole, because the core performs every access in a
single cycle. If not, the core abandons it when it sees the request fall, so
that a read returns no data, a write changes no register and a
``DESC_COMMIT`` still waiting for a receive cycle writes no table entry. The
request stays low for at least three ``reg_clk`` cycles after the reset (about
25 ``clk`` cycles), and the core sees it fall within three ``clk`` cycles, so
the next access is never answered with the acknowledge or read data of the cut
one.

The outcome of a register access that a reset meets is listed below.

=================================  ======================  ======================  ==========
Reset, and state of the access     Effect of the access    ``reg_ack``             Requester
=================================  ======================  ======================  ==========
``reg_rst_n``, not yet performed   none                    none                    repeats it
``reg_rst_n``, performed           whole, once             none                    repeats it
``rst_n``, not yet performed       whole, once             after the core reset    waits
``rst_n``, performed               whole, once             before, in or after it  waits
=================================  ======================  ======================  ==========

The requester cannot tell whether a cut access took effect, and repeats it
after the reset. The repeat leaves the same state in both cases, because a
second run of any register write leaves what the first left. The one
exception is a counter clear, whose repeat also clears the events counted
between the two writes. The requester may raise ``reg_req`` in the first cycle
after ``reg_rst_n`` has ended, and the engine passes that first request to the
core two cycles later than usual.

A core reset drops a fetch in flight as it drops every other atomic: its entry is
freed, and its reply is lost if it has not yet left. The atomic cache resets
with the engine and answers no read from before the reset. Because a fetch
writes nothing, a fetch cut by a reset leaves its word unchanged. A fetch whose
header handshake falls in the first cycle after the reset ends runs as usual.

In the first cycle after a reset ends, the ports of that domain take transfers
as usual.

7. Test
=======

In functional mode ``test_mode`` and ``scan_en`` are 0. In scan shift both are
1, both clocks run at 100 MHz, and each chain shifts from ``scan_in[i]`` to
``scan_out[i]``. The chains are stitched after synthesis; in the RTL
``scan_out`` is driven low.

With ``test_mode`` at 1 the reset synchronizers are bypassed: each domain is in
reset from the first rising edge of its clock at which its reset port is low,
and leaves reset at the first rising edge at which it is high, and every valid,
ready and acknowledge of the domain follows its reset port within the cycle.
The tester thus controls the reset while the synchronizer flip-flops sit in a
chain.
