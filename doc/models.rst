.. ============================================================================
.. models.rst : protocol models of the scoreboard and host slots
.. ============================================================================

==========================================
Redwing-AME protocol models
==========================================

1. Scope
========

Same-word ordering of read-modify-writes (RMWs) and puts over the atomic-cache
port is checked in two Murphi models before the scoreboard RTL is written. The
message model (``model/ame_messages.m``) covers tags, posted writes, reads
answered out of order, the cache's same-word commit order and host slot
ownership and release. Any message that a state does not expect is an error.
The pipeline model (``model/ame_pipeline.m``) steps the SB stage cycle by cycle
with its entry table, the allocation candidates, the match, release and
completion, request port priority, reply credits and the skid buffer, with only
the stalls and bypasses that the specification gives in its sections 3
and 4.

Every model checks the properties below.

=====================  ======================================================
Property               Check
=====================  ======================================================
Ownership              ``two RMWs share an entry``, ``tag names two reads``,
                       ``response without a read``, ``one entry per read``
Data                   ``reply value`` (old value of in-order application),
                       ``final memory``, ``host argument data``,
                       ``put argument data``, ``flag on host response``
Order                  ``same-word order``: at each cache acceptance, every
                       earlier handler to that word has committed
Deadlock freedom       ``every handler completes`` (rumur liveness: from every
                       reachable state a state is reachable where every
                       handler has committed and every reply has left)
Bounds                 ``credits conserved``, ``reply places overrun``,
                       ``write-back buffer overrun``, ``request port overrun``
=====================  ======================================================

2. Sizes
========

The sizes are the smallest at which requests collide. The handler program is
chosen by the start state from every combination of kinds and words (word of
the first handler fixed by symmetry). Fetch-adds add distinct powers of two,
puts and compare-and-swaps write distinct values, and compare-and-swap compares
with 0, so it succeeds only on an untouched word.

=====================  ==================  =================================
Parameter              Pipeline model      Message model
=====================  ==================  =================================
Words                  2                   2
Entries (tags)         3                   2
Handlers               5                   4
Kinds                  fetch-add, CAS,     fetch-add, CAS, put word, host
                       put word
Argument slots         not modelled        2
Reply credits          2                   not modelled
Cache latency          1 cycle or more,    any interleaving
                       any order
Back-pressure          ``ac_req_ready``,   none
                       ``reply_tready``,
                       upstream bubbles
=====================  ==================  =================================

Cache latency in the pipeline model is any number of cycles from 1 up, which
contains the 1 to 3 cycles asked for. A read samples the word when the cache
accepts it and can be answered in any later cycle, in any order.

3. Results
==========

The figures below come from one run of ``make model`` (rumur 2025.02.02,
verifier C compiled with ``gcc -O2 -mcx16``, 2 threads for the decided rules and
one thread for the broken variants so that the first counterexample is
repeatable). The switch constant ``SCHEME`` selects the variant.

======================  ======  ==============================  ==========  ====
Model                   Scheme  Result                          States      s
======================  ======  ==============================  ==========  ====
ame_pipeline            0       no error                        1,204,625   55
ame_pipeline            1       two RMWs share an entry         15,606      0
ame_pipeline            2       same-word order                 107,170     1
ame_pipeline            3       same-word order                 171,860     2
ame_pipeline            4       reply value                     755,420     19
ame_messages            0       no error                        1,863,532   30
ame_messages            1       host argument data              597,178     4
ame_messages            2       flag on host response           21,967      0
======================  ======  ==============================  ==========  ====

The pipeline schemes are the decided rules (0), a one-hot free entry computed
from the registered valid bits (1), the entry released at the last edge left
out of the match (2), a write-back buffer without its address compare that
yields to every read (3), and a candidate pair taken as the first and second
free entries of the registered valid bits, with the second used after an
allocation (4). The message schemes are the decided rules (0), a slot freed at
the release request (1) and host requests served without the host-owned vector
(2). ``make model`` fails unless scheme 0 passes and every other scheme fails
with the property listed.

4. Findings
===========

Every earlier scheme for the SB stage fails at two words and three
entries. The traces are in short form below, with cycle 1 the first handler's
cycle at SB. Each one is a directed testbench case in
``tests/cases/sb_counterexamples.txt``.

* Stale one-hot pick (scheme 1). h0 (word A) allocates entry 0 in cycle 1 and
  h1 (word B) allocates entry 0 again in cycle 2, overwriting its address.
  It needs no hold: two RMWs to different words in consecutive cycles are
  enough.
* Released entry left out of the match (scheme 2). h0's response comes in
  cycle 3 with a latency of 1 and its entry is released. h1 (same word) passes
  SB in cycle 4, while h0's write-back enters the buffer only at the end of
  cycle 4, so h1's read reaches the cache first and h1 reads 0.
* Write-back buffer without the compare (scheme 3). h0's write-back sits in the
  buffer in cycle 5 with ``ac_req_ready`` low, h1's read of the same word takes
  the port and is accepted ahead of it.
* Candidate pair from registered valid bits (scheme 4). Entry 0 is released at
  the end of cycle 3 and h1 (word B) takes entry 1 in cycle 4, so the pair for
  cycle 5 is (0, 1) and entry 1 is used as the candidate after an allocation.
  h2 (word A), held in cycle 5 by the buffered write-back, writes A into
  entry 1 under rule 2. h1's write-back then goes to A and h2's reply carries
  2 instead of 1. The pair must exclude the entry that is being allocated,
  which the decided ``cand`` and ``alt`` registers do.

The decided rules pass at these sizes with no change. The points below had to
be settled in the model and must hold in the RTL.

* The write-back buffer can take a write-back in the next cycle when it is
  empty after this cycle's port arbitration, which includes the case where it
  drains in this cycle. A rule that looks only at the registered buffer adds a
  cycle to the occupancy at full load.
* One entry completes per cycle. Among entries with returned data, the lowest
  index that can complete is released first, and a compare-and-swap that fails
  can release while the buffer is full because it writes nothing. The failed
  compare is evaluated in the release cycle from the returned data and the
  entry's operands.
  A fetch (operation 14) takes the failed compare's path in both models,
  which have no fetch kind of their own. It holds its word until its
  response, commits when the cache takes its read, and is released without
  a write, so in the pipeline model it loads nothing into the buffer. Its
  only difference, status 0 in the reply, is outside the models, so they
  stand for the fetch as they are and were not changed for it. The RTL
  releases a fetch, like a failed compare, only when the buffer can take a
  write-back in the next cycle, which is one of the orders that the
  pipeline model allows.
* The address write of rule 2 must go only to a free entry, including in held
  cycles. Scheme 4 shows that an address written into a busy entry corrupts an
  RMW in flight without any double allocation.
* ``alt`` is the lowest registered free entry other than ``cand``, and takes
  the entry released in the same cycle only when no entry is free, as the
  scoreboard does. The model first let a releasing entry compete with the free
  ones; both orders pass.
* A put at SB waits while the write-back buffer is full, and an RMW waits when
  ``cand_valid`` is low, when no credit is left, or when the port output
  register is full and ``ac_req_ready`` is low.
* Host ownership is judged when the engine takes the host request. A request
  taken at the edge of its slot's notification handshake is served as the
  owner's, and one taken before that edge is refused. The model takes stray
  requests at once to keep this race out of the check.
* The owned bit is cleared when the releasing read is taken, and the slot is
  freed when that read leaves the banks, so a repeated release is flagged.

5. Limits
=========

The models leave out the following, which the testbench must cover.

* Three or more words, more than three entries and more than five handlers.
  Scheme 4 needs a held RMW or three allocations in a row, and with three words
  a double allocation would also appear.
* The reply queue and prefetch (replies are counted, not stored), puts that ask
  for a reply, error replies and host handlers in the pipeline model.
* Multi-word puts, argument beats, bank arbitration timing and the descriptor
  table.
* Reset in mid-traffic, responses with no read outstanding (an error in both
  models rather than a dropped and counted response) and the register port.
