HLE specification
=================

The HLE is one cuckoo hash-lookup engine of the search coprocessor. It keeps a
table of 104-bit keys with 20-bit results in four external RLDRAM3 channels,
one bucket of two slots per channel and key, and in a 1,024-entry stash inside
the block. Searches, inserts and deletes arrive on the link, pass once through
one pipeline in eclk, and are answered in request order. An insert that finds
its four buckets full stores its key at once and moves residents by random-walk
kicks, which use the same pipeline. The block is built flat in ASAP7 at 1066
MHz, about 50,000 instances and 15 SRAM macros.

What is seen at the ports and registers is given in the HLE interface. These
notes give the design behind it: the pipeline, the lock-table protocol, the
memories, hash, clocks, resets, modes and floorplan, and the sizes and margins
derived from them.

Design
------

We use one pipeline for every pass. A pass is a request from the ingress FIFO
or a kick of a displaced key. Nothing waits inside the pipeline. A pass either
goes through at one cycle a stage, or is cancelled at cycle 3 and comes back
later. This keeps responses in order and makes the latency fixed, so read
data never has to be held back. The bucket and stash writes that passes decide
use the command and stash cycles that reads leave free.

- Ingress: a two-clock FIFO (32 entries, 138 bits) from lclk into eclk, with a
  speculative read pointer for replay and a committed pointer that the link
  side sees.
- Hash: four CRC-22 bucket indices, one per channel, and a CRC-8 stash set.
- Lock table: ``LOCK_ENTRIES`` entries (22, within the 8 to 24 allowed) hold the
  keys in flight and the pending writes of inserts, deletes and kick chains.
- Reads: one 256-bit bucket read on each channel per pass, data back L
  cycles later, while the key waits in the key buffer.
- Compare: eight slot compares (two per channel), four stash ways and the lock
  table decide the response and the write.
- Insert engine: insert queue, retry register, bucket staging and the write
  scheduler.
- Egress: a two-clock FIFO (32 entries) from eclk into lclk with a two-entry
  prefetch ahead of the response register.
- Control: registers in cclk, with handshakes into eclk for the engine's
  registers and the mode change.

The engine sustains one search per eclk cycle (1,066 M/s in full) with
searches alone and L of 18 or less.

Pipeline
--------

Cycle 0 is the cycle in which the arbiter takes a pass. For a request it is
also the cycle in which the ingress FIFO's head is valid, since the head is a
registered macro output. Every pass counts its cycles from its own cycle 0.

.. list-table::
   :header-rows: 1
   :widths: 10 70 20

   * - Cycle
     - Work
     - Where
   * - 0
     - Arbitration, in priority order: the retry register, a bubble for a
       waiting write, the head of the insert queue, the ingress head. The
       pass is loaded into the stage 1 register at the end of the cycle.
     - centre
   * - 1
     - Four CRC-22 indices and the CRC-8 stash set of the key, each one XOR
       network.
     - centre
   * - 2
     - Reservation lookup: each index against every entry's index of its
       channel, the stash set against every entry's set, and all of them
       against the pass one stage ahead. Results registered.
     - centre
   * - 3
     - Decision: commit, cancel (request) or bounce (kick). Entry
       allocation and reservation. Command registers loaded for the channels
       read. Key buffer write. ``ing_commit`` or ``ing_rewind``.
     - centre
   * - 4
     - Read commands on the channel ports.
     - west, east
   * - 3 + L
     - Key buffer read.
     - centre
   * - 4 + L
     - Read data on the ports, captured at the end of the cycle. Key copies
       loaded next to each group of comparators. Stash ways read at the
       pass's set. The pass's lock entry found by its key buffer slot.
     - west, east, centre
   * - 5 + L
     - Eight slot compares, four stash compares, lock-table key match, free
       slot and victim choice, key compared with the pass one stage ahead.
       All registered.
     - west, east, centre
   * - 6 + L
     - Response formed, write decision, lock entry updated at the end of the
       cycle.
     - centre
   * - 7 + L
     - Egress FIFO write. Bucket image (or stash slot) written into staging.
       The displaced slot crosses to the centre and is registered there.
     - south, centre
   * - 8 + L
     - The displaced key is loaded as its entry's moving key and its kick
       task is pushed into the insert queue.
     - centre

The stage 1 register is the plan's cycle 1, and the plan's lookup in cycle 3 is
split into compares in cycle 2 and the decision in cycle 3. A request spends
exactly L + 7 cycles from its take to the egress write, which an assertion in
the RTL checks in every run. The requirement allows L + 9, and we keep the two
spare cycles for placed timing.

The arbiter takes the retry register in every cycle in which it holds a kick,
also during a mode change. It takes the insert queue's head only once the
previous write of its lock entry has been sent. It takes the ingress head only
if an egress credit is free, no mode change or stash clear is running, no link
reset is being discarded, and no cancel happens in that cycle. Kick passes and
bubbles give no response and need no credit.

An insert or delete is taken only if a lock entry is sure to be free at its
cycle 3. The engine registers the entries that are free within five cycles
(idle, or holding only a sent write whose retire counter is at 5 or below).
Entries also come free at the decision of a delete that misses or of a chain
whose end is dropped, and the count leaves those out until they are idle, so
it can be low for a few cycles but never high. In the next cycle it counts them less
the inserts and deletes that can take an entry first (those at cycles 1 to 3
and the one that was at cycle 3 a cycle before), and registers whether one
entry is spare for a take and one more for the pass at cycle 1. The head's
opcode is used from a register one cycle after the head appears, so that the
FIFO's read data does not reach the take, and a head seen for the first time
waits for a spare entry whatever its opcode. A rewind and a reset make the
head new again, since the head behind a rewind is another request, and its
registered opcode would be stale. The check at cycle 3 stays as it
is.

At cycle 3 a request commits, which moves the ingress FIFO's committed read
pointer, or is cancelled. A cancel in cycle t raises a flush in cycle t + 1,
registered to keep the cycle 3 decision off the path into the FIFO. The flush
drops the requests behind the cancelled one, then in stages 1 to 3 (kick passes
there go on), takes no ingress head in that cycle, and sets the speculative
read pointer back to the committed one (``ing_rewind``), so the same requests
come again in the same order. Searches and reserved opcodes take no entry and
cancel only during a link reset, when every request at cycle 3 is dropped with
the FIFO. An insert or delete cancels if a lock entry is not free, one of its
four buckets is reserved, or its stash set is held (see Entries). A
reservation released in the same cycle is seen one cycle late, which costs a
replay and nothing else.

The key, tag, opcode and stash set of every pass are written into the key
buffer at cycle 3 at a slot counter that steps once a cycle, and read at
3 + L. The slot also names the pass for its lock entry from cycle 3 to 7 + L.
The key is registered at the end of 4 + L into separate copies (``key_copy``),
one per side for its four slot compares, one for the stash ways, one for every
four lock entries (eight compares), and one for the result select, since one
key bit drives 8 slot, 4 stash and 2 x ``LOCK_ENTRIES`` lock-table compares.
Each side also keeps its own copy of the write's slot select (``slot_copy``).
Synthesis must keep every register named ``*_copy`` apart, or it folds each
group into one flop that drives both sides.

For a search the answer at 6 + L is taken, in this order of priority, from:

#. the outcome of the pass one stage ahead, if it has the same key, which
   covers the lock-table update at the end of that pass's 6 + L (a key that
   pass dropped is absent),
#. a lock-table match (the moving key of a chain, or a pending write, where a
   pending delete gives MISS),
#. a bucket slot whose valid key equals the search key,
#. a stash way whose valid key equals it,
#. none of these, which is a miss.

A key is held in at most one place that a search can see, which the lock
table asserts. Inserts, deletes and kicks never meet a lock match or a forward,
since at cycle 3 the key's buckets were free and no stash write of its set
was waiting to be sent.

Lock table
----------

Entries
~~~~~~~

An entry serves one insert or delete and, for an insert that kicks, its whole
chain. It holds an index per channel with a reserved flag, a stash set with a
held and a claimed flag, the key buffer slot of its pass, the kick count, the
moving key with its result and age, and one pending write (key, result,
valid). It is busy while
its pass is in flight, a displaced key is in flight, a pending write is
visible, or a write waits for memory or the stash.

- Cycle 3, insert or delete: the lowest free entry is allocated, and all four
  buckets are reserved. A delete also claims its stash set.
- Cycle 3, kick: the usable buckets (section Kicks) are reserved, and the
  stash set is held if the kick may go there.
- 6 + L: the pass is over. The reservation narrows to the bucket written, the
  set is held for a stash write, or everything is released if nothing is
  written. A delete's claim ends. A decided write becomes visible from the
  next cycle.
- 7 + L: the image (or stash slot) is in staging and the write waits.
- 8 + L: a displaced key is loaded as the moving key (age plus one,
  saturating at 7) and its kick task is queued.
- Write sent: without a chain every reservation is released. With a chain
  the written bucket stays reserved until the next kick pass decides at its
  6 + L, where the reservation moves to the bucket that pass writes.

The plan kept the written bucket reserved until the next pass's write had
been sent. We hand it over at the next pass's 6 + L. By then the moved key
lies in the new pending write, whose bucket is reserved, so an insert or
delete of that key is still held back, and the released bucket was written
before the next pass started. Handing the bucket back when the write is sent,
also with a chain, is not safe, since the message model then lets an insert
of the moving key through.

A stash set is shared by the passes in flight. Each way is a macro of its
own, so a stash write changes one way. An update or delete writes the way of
its own key, a new key never goes to the stash directly, and only a kick that
goes to the stash chooses a way, the first free one as read at 4 + L. Two
passes of one key are kept apart by its buckets. The set therefore needs to be
exclusive only where a choice of free way depends on it:

- Held, against every pass: by a kick that may go to the stash, from cycle 3
  to 6 + L, and by a stash write from 6 + L until it is sent. An insert or
  delete cancels on it and a kick bounces. The hold of a stash write keeps
  its key from committing again before the write is sent, and after the
  send the retire rule covers it.
- Claimed, against kicks only: by a delete from cycle 3 to 6 + L. A kick for
  the stash bounces on it, so it reads its set only after every delete of the
  set taken before it has written the stash. Without the claim the kick could
  read a way just before a delete frees it, find the set full and drop its
  key while the table has room (Protocol models).

An insert in flight neither holds nor claims a set (an update of a key in
the stash holds it from its 6 + L until its write is sent, as above), and a
claim does not stop an insert or delete, so inserts and deletes in flight
never wait for one another on a stash set. Several entries can hold one set at once, each writing its own
way, but a kick that may go to the stash is alone on its set with no claim
beside it. An update of a key in that set can still write its way under the
kick, since the write keeps the way's valid bit and so cannot change where
the kick puts its key.

Writes
~~~~~~

A decided write is built at 7 + L as the 256-bit image of the bucket that the
pass read, with one slot changed, and kept in bucket staging (bank W for
channels 0 and 1, bank E for 2 and 3) at the word of its entry and channel.
Writes use the command slots of the channels that reads leave free:

- In every cycle each channel picks one of the entries whose write waits for
  it, round robin, and registers the pick.
- A bank reads one pick's image from staging in a cycle in which the bank is
  neither written nor read for a stash write (a fetch). The image loads into
  that channel's write data register in the next cycle and stays there until
  the write is sent. Meanwhile the pick stays, and the next pick passes over
  it.
- In a cycle t each bank sends at most one write, into a channel that the pass
  now at cycle 2 will not read. Searches, inserts and deletes read all four
  channels, a kick all but the channel its key came from, a bubble none. A
  fetched write goes first and needs no staging read. Otherwise a pick is
  fetched and sent in the same cycle. When both channels can send, the bank
  alternates. A channel that has fetched and sent in one cycle skips the next,
  since its registered pick is the write just sent.
- In cycle t the write counts as sent, t + 1 loads the command registers, and
  the write is on the port in t + 2.
- Each bank counts its bucket writes that are staged and not sent, from the
  cycle of the staging write at 7 + L on. A bubble taken then reaches cycle 2
  at 9 + L, the first cycle in which the write can be sent. While the slot at
  cycle 1 holds a pass, a bank whose count exceeds what the slot at cycle 2
  sends now (one write if that slot is empty, else none) asks the arbiter for
  a bubble, a pass slot with no pass. No bubble is asked right after an empty
  slot.

Since the controller keeps command order within a channel, a read sent after
the write returns the written data.

A write without a chain hands back its reservation when it is sent in cycle t,
two cycles before the port, and nothing reserves the bucket in between. No
pass can read it in that window, since the send needs the channel free at
t + 2 and the next commit reads at t + 3 or later. A change to the send, the
command registers or the lookup timing must keep that margin. A fetch does not
count as a send. The image may wait in the data register for any number of
cycles, and the reservation, the retire counter and the margin all count from
the send.

A stash write is staged at 7 + L in bank W at the entry's channel 0 word, which
is free because an entry has one pending write. It is sent when bank W is not
written and no pass is at 3 + L, reads bank W in that cycle, before any fetch,
and writes the stash in the next, which has no pass at 4 + L, since each stash
way is single-port and read by every pass there. A stash write that has waited 3
cycles asks for a bubble, at most once every L + 5 cycles (the time a bubble
takes to reach 4 + L).

Retire rule
~~~~~~~~~~~

A pending write stays visible to lock matches until every pass whose read
reached the port before the write has passed its lock match. A read on the
port in cycle t is matched at t + L + 2, so a write on the port in cycle t_w
stays visible through t_w + L + 1. Its counter is loaded with L + 3 at the end
of the send cycle t_w - 2 and counts down by one a cycle, and the write is
matched in every cycle in which the counter is not zero, which is through
t_w - 2 + L + 3. Stash writes use the same counter,
which is longer than they need. A run of the pipeline model with the counter
at L + 2 gives a search a stale result, so L + 3 is the least that works.

Visibility
~~~~~~~~~~

An entry's pending write is matched by searches only from the end of its own
pass's 6 + L, and its moving key from the end of 8 + L. The moving key is
needed only by searches whose read comes after the write over its old slot,
which is on the port at 10 + L at the earliest, and earlier reads still find
the key in memory. Passes keep their order through the fixed-latency section,
so a search never sees an insert or delete taken after it, and always sees
one taken before it, in the forward, the lock table or the bucket data.

Kicks
~~~~~

An insert of a new key whose eight slots are all full (KICKED) writes the key
with age 0 over the victim's slot, and the victim becomes the entry's moving
key with kick count 1. The new key is matched in the lock table from the
decision on, and the victim in memory until its slot is overwritten and in
the lock table from 8 + L, so searches find both.

A kick task enters the arbiter only after the previous write of its entry has
been sent, so an entry never holds two pending writes. A kick whose key came
from channel s uses the channels other than s whose bucket no other entry has
reserved. It needs the stash if its count is 32 or it has no usable channel. At
cycle 3:

- if it needs the stash and another entry holds or claims the stash set, it
  bounces into the retry register,
- otherwise it commits, reads and reserves the usable buckets, and holds the
  stash set if it needs it.

A kick never waits for a bucket reserved by another chain, which is what stops
two chains from waiting for each other for ever. At 6 + L:

- a free slot among the usable buckets takes the key and the chain ends,
- otherwise, with a usable bucket and a count below 32, the key displaces a
  victim there, which is queued with the count plus one,
- otherwise the key goes to the first free way of its stash set and the chain
  ends,
- otherwise it is dropped into the overflow registers.

A free slot is the first in the order channel 0 slot 0, channel 0 slot 1, up
to channel 3 slot 1. The candidates for a victim are the slots the pass read
(all eight for an insert, those of the usable buckets for a kick). The victim
is the candidate with the lowest age, and among equal ages the first at or
after a position (0 to 7) in the same order, wrapping from 7 to 0. The
position is bits 2:0, before the pass's step, of a 16-bit LFSR
(x^16 + x^14 + x^13 + x^11 + 1, seed 0xACE1 at reset), which shifts left with
bit 15 xor bit 13 xor bit 12 xor bit 10 into bit 0, and steps once for every
insert and kick at 5 + L.

The retry register is taken in every cycle it holds a kick, so a register
loaded at the end of cycle t is empty again at the end of t + 1, and one
register is enough. The insert queue takes one write a cycle (only at 8 + L)
and holds at most one task per chain.

A kick bounces only on a stash set that another entry holds or claims. A kick
or delete in flight lets it go at its 6 + L, and a stash write waiting for a
free stash cycle is sent, which a bubble guarantees. An insert holds a set
only for its own stash write, so only deletes of one set taken without a
break could hold a kick back for longer: at L = 16, a delete of the set
every 20 cycles or less holds it for as long as they come. A bouncing kick holds no stash set itself.

The arbiter serves kicks before requests. Since nothing waits in the pipeline,
every chain moves on, every pending write retires, and entries come free for
the requests that were replayed. Kick chains go on through a link reset.

A delete or an update of a key that a chain is moving finds the key's buckets
reserved and is replayed until the chain has placed it, then acts on it.

Deletes and updates
~~~~~~~~~~~~~~~~~~~

An update (insert of a present key) replaces the result in place and keeps the
age, also in a stash way. A delete writes the slot or way with valid 0, the key
kept and the result and age 0. A delete of an absent key (MISS) writes nothing
and frees its entry.

A way that a delete frees is free for the next kick for its set, which the
claim and the hold make wait for the delete's write (see Entries). The write
is sent in cycle t and reaches the way at t + 1. The first kick to find the
set free is at cycle 2 in t + 1 and reads the set at 4 + L, at t + L + 3 or
later, so it finds the way free.

Overflow
~~~~~~~~

A chain's last key that finds its stash set full is dropped. Its key and
result are loaded into the overflow registers if ``STATUS.OVERFLOW`` is clear,
the flag is set, and ``OVF_COUNT`` counts the drop, saturating at 65,535. It is
the only case where a stored key is lost, and it sends no response. Since a
kick with no usable bucket goes to the stash before the kick limit, a drop can
also end a chain of fewer than 32 kicks, when every other bucket of the key is
reserved by other entries and its stash set is full.

Memories
--------

There are 15 macros, each behind a wrapper module with the project's own
simulation model.

.. list-table::
   :header-rows: 1
   :widths: 26 6 22 22 24

   * - Use
     - Count
     - Macro (um)
     - Ports, clocks
     - Words x bits used
   * - Ingress FIFO
     - 3
     - fakeregfile_32x46 (6.08 x 16.8)
     - write lclk, read eclk
     - 32 x 138
   * - Egress FIFO
     - 1
     - fakeregfile_32x46
     - write eclk, read lclk
     - 32 x 36
   * - Insert queue
     - 3
     - fakeregfile_32x46
     - eclk, 1R1W
     - 32 x 117 (key, entry, kick count, source channel)
   * - Key buffer
     - 2
     - fakeregfile_64x64 (8.36 x 28.0)
     - eclk, 1R1W
     - 64 x 127 (key, tag, pass kind, stash set)
   * - Bucket staging, banks W and E
     - 2
     - fakeram7_64x256 (33.25 x 46.8)
     - eclk, single port
     - 64 x 256
   * - Stash, one macro per way
     - 4
     - fakeram_256x128 (16.72 x 84.0)
     - eclk, single port
     - 256 x 128

Bucket slots and stash ways use the same 128-bit format (key 104, result 20,
valid 1, age 3). After ``erst_n`` the engine writes every stash set with zero,
one set a cycle for 256 cycles, and takes no pass meanwhile. The moving key's
result and age are kept in its lock entry, not in the insert queue.

The macros' views are typical only and abstract. We derate every macro path by
10%, and every timing or power figure that rests on them is an estimate. For
IR drop each macro is taken as 2 mW at 1066 MHz.

Hash
----

The bucket index of channel c is a CRC-22 of the key and the stash set is a
CRC-8, with the polynomials and seeds of the HLE interface, computed
bit-serially from key bit 103 with no reflection and no final inversion. The
RTL computes each CRC as one XOR network of the key bits. As polynomials over
GF(2), a CRC of width n is (seed x^104 + key x^n) mod p.

We use four different irreducible CRC-22 polynomials and not one polynomial
with four seeds. A CRC is affine in the key, so with one polynomial two keys
that collide in one channel collide in all four, whatever the seeds. The keys
then fall into 2^22 groups that share all four buckets, each group has exactly
8 slots, and kicks cannot move a key out of its group. At 25% load a group
holds on average 2 keys (Poisson), and the expected number of keys beyond
8 per group is 2^22 x E[(X - 8)+] = 4,194,304 x 2.94e-4, about 1,230, more
than the whole 1,024-entry stash.

Distinct irreducible polynomials are pairwise coprime. Since x^n is
invertible modulo each of them, the linear part of the five CRCs is, up to an
invertible map, the key modulo each polynomial, and by the Chinese remainder
theorem that is the key modulo their product, of degree 4 x 22 + 8 = 96.
Since the key has 104 bits, that map is onto, and the 96 index bits are
linearly independent functions of the key (rank 96 over GF(2)). A collision in
one channel therefore says nothing about another, and every combination of
four indices and a stash set is reached by exactly 256 keys. The reference
model checks the rank and the irreducibility, and builds keys with chosen
indices for directed collision cases.

The HLE interface lists expected indices for a few keys.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Frequency
     - Clocks
   * - ``mclk_hi``
     - memory PLL
     - 1066 MHz
     - eclk in full
   * - ``mclk_lo``
     - system PLL, asynchronous to ``mclk_hi``
     - 800 MHz
     - eclk in econ
   * - ``eclk``
     - selector output, generated clock
     - 1066 or 800 MHz
     - engine, FIFO ends, control crossing
   * - ``lclk``
     - link PCS, asynchronous
     - 1125 MHz
     - link side of both FIFOs
   * - ``cclk``
     - management, asynchronous
     - 200 MHz
     - control registers
   * - ``tclk``
     - tester
     - 100 MHz
     - every register in shift

The selector is built from kit cells: an ICG for each of ``mclk_hi``,
``mclk_lo`` and ``tclk``, and a NOR3 and an inverter that merge them. A single
OR3 in that place falls about 25 ps slower than it rises at the slow corner,
which shortens every low phase of eclk by as much; in the NOR3 and the
inverter the slow edge of one stage meets the fast edge of the other (record
"eclk pulses with the layout's delays", Cause). Each source's enable is
a register in that source's clock, set only when the select asks for it and the
other source's enable, synchronized, is off. From any start state the
handshake first turns both sources off and then turns on the selected one.
An enable falls at an edge of its own clock and the ICG latch takes it in the
low phase that follows, so the last high phase of the old source is whole, and
the new gate opens at a full high phase. Every eclk phase is thus a whole
source phase or the gap between sources, and the shortest is a phase of
``mclk_hi``, 469 ps at 50% duty, against the limit of 440 ps. eclk stays low
from the end of the last old high phase to the first new edge. From the eclk
edge that changes the select to the first edge of the new source, a switch
takes three periods of the old source and four of the new (7.8 ns from full
to econ, 7.5 ns back), and one period of each more when a synchronizer
resolves late (10.0 and 9.7 ns). The enables have no reset, because a reset
there would stop eclk while the eclk domain needs it to leave reset. The
synchronizers of the handshake are clocked through side test muxes, off the
main path, and ``test_mode`` closes both functional gates and opens the tclk
gate.

Below the selector sit four root gates (hash and dispatch, return and compare,
lock table, insert engine) and a free-running branch through an ICG of the same
cell with its enable tied high, so that every branch has the same cell delay.
Each gate's enable is a register of occupancy one cycle ahead, so the gate
opens before the first pass reaches its stages. Every enable is forced on while
the engine is in reset and for two cycles after, since the flops behind the
gates have synchronous resets. The test pin of each gate is ``scan_en`` or
``test_mode``. Occupancy, enables, FIFO pointers, synchronizers and the latency
pipe stay on the free-running branch.

lclk and cclk each pass a test mux (AO22 of the kit) that gives tclk when
``test_mode`` is 1.

The eclk insertion delay, from the ``mclk_hi`` or ``mclk_lo`` pin to a port
register, must stay within 420 ps to match the controllers' tree, and the skew
over eclk registers within 80 ps. We budget it as:

.. list-table::
   :header-rows: 1

   * - Part
     - Budget (ps)
   * - selector (source ICG, NOR3 and inverter) and root gate
     - 130
   * - trunk, north centre to each group, SLVT on M5 and above
     - 170
   * - leaf distribution
     - 100
   * - total, against 420
     - 400

The 20 ps left is margin for the slow corner. The head and trunk are in SLVT
on M5 and above, since in LVT with separate test muxes this path came to 460
to 520 ps (see Design review). A trial tree is built on the first placed
netlist before the outline is fixed.

Crossings are Gray-coded FIFO pointers with two-flop synchronizers, a
request/acknowledge handshake from cclk into eclk for engine registers and the
mode change, synchronized selector enables, synchronized ``memN_clk_ack``, and
one reset synchronizer per domain and reset. Synchronizer chains have no reset
of their own. Their sources are reset instead, and every domain stays in reset
until its chains have carried the source's reset value.

Resets
------

Each reset enters each clock that it reaches through a two-stage reset
synchronizer that ``test_mode`` bypasses, and behind the synchronizers every
register has a synchronous reset. In eclk and lclk the stages sample the pin,
so a reset rises and falls only at an edge of its clock, two edges after the
pin (three when the first stage resolves late). Logic that a reset does not
clear can therefore read it: the link reset stops the engine's takes and
cycle 3 commits, the FIFO ends gate their macro enables with their resets, and
the engine reset holds the root gates open. In cclk the pin clears the stages,
so the control reset rises at once and falls two cclk edges after the pin.
Only the control port's registers read it, and it clears each of them.

.. list-table::
   :header-rows: 1
   :widths: 18 18 64

   * - Reset
     - Reaches
     - Effect alone
   * - ``erst_n``
     - eclk, lclk
     - Engine pipeline, lock table, insert queue, retry register, counters
       and overflow registers, both FIFOs at both ends. The stash is cleared
       after release (INIT_BUSY). The selector, the control registers and the
       active select and latency are kept.
   * - ``lrst_n``
     - eclk, lclk
     - Both FIFOs at both ends and the link-side registers. Passes that
       committed before the reset finish their table updates with their
       responses discarded, and ``lnk_req_ready`` stays low until they have
       left the pipeline.
   * - ``crst_n``
     - cclk, eclk
     - Control port, MODE, LAT_FULL and LAT_ECON. The engine keeps its
       active select and latency under live traffic.
   * - ``erst_n`` and ``crst_n``
     - all
     - Everything above, and the active select returns to econ with
       LAT_ECON's reset value. The select to the selector is forced to
       ``mclk_lo`` at once, before eclk can clear the select register, and the
       handshake then moves eclk.

A FIFO's link end leaves reset only after its eclk end has, so no link port
takes a transfer while the far end of a FIFO is still in reset. With ideal
synchronizers ``lnk_req_ready`` rises 3 eclk and 3 lclk cycles after
``erst_n`` or ``lrst_n`` is released (5.5 ns in full, 6.4 ns in econ), and
one cycle of each later at worst. On assertion, ``lnk_req_ready`` and
``lnk_rsp_valid`` fall at the third lclk edge after the pin falls (the fourth
when the first stage resolves late), and a transfer at an earlier edge is
dropped with the FIFO. Both ``mclk_hi`` and ``mclk_lo`` must toggle during the
power-up reset (four cycles each at least), since the selector cannot turn off
a source whose clock is stopped. After a link
reset the engine discards responses of passes that committed before it and
keeps ``discard_busy`` high until the last has passed cycle 7 + L. Since these
passes committed in order, the requests that acted on the table are a prefix,
in request order, of those taken without a response.

Minimum lengths
~~~~~~~~~~~~~~~

A domain is released two of its own edges after the reset pin rises. Before
that, every register that the reset clears must have seen an edge in reset,
and every synchronizer chain into the domain must have carried its source's
reset value. A source register in eclk or lclk is cleared at the third edge of
its own clock after the pin falls (two synchronizer stages, then its own
edge), and one in cclk at the first. Its chain needs three edges of the
destination clock (two stages and the sampling edge). The worst crossings,
with eclk at 800 MHz:

.. list-table::
   :header-rows: 1

   * - Reset
     - Worst crossing
     - Need (ns)
     - Minimum (ns)
   * - ``erst_n``, ``lrst_n``
     - lclk source, eclk chain, or the reverse: 3 x 0.89 + 3 x 1.25
     - 6.4
     - 10 (8 eclk cycles at 800 MHz)
   * - ``crst_n``
     - cclk source, eclk chain: 5 + 3 x 1.25
     - 8.8
     - 40 (8 cclk cycles)
   * - ``erst_n`` and ``crst_n``
     - eclk source cleared at the end of the selector's move to ``mclk_lo``
       at worst (4 x 0.94 + 5 x 1.25 = 10.0), then cclk chain: 3 x 5
     - 25.0
     - 40

The power-up reset turns the select to ``mclk_lo`` at once, and in full the
``mclk_hi`` gate passes three more edges before it closes, which clear the
eclk registers. Only when the first stage of the eclk synchronizer resolves
late does the clearing edge come after the move, at the first ``mclk_lo``
edge.

Each minimum is eight cycles of the slowest clock that the reset reaches, at
least 1.5 times the need. With ``crst_n`` alone the eclk side of the control
crossing is not reset. It drops its acknowledge when the request falls, and the
control port waits for that before it takes an access. A reset that overlaps
the eclk gap of a clock switch needs no more. The gap lasts at most five
periods of the new source (6.25 ns from full to econ), so a pin that is low for
10 ns is still sampled at two eclk edges at least, and the eclk domain is
released only by edges after the gap.

A control reset that falls just after a MODE write has been acknowledged does
not stop the change. ``csr_ack`` and ``mode_req`` rise at the same cclk edge,
and the reset clears ``mode_req``, with the select and latency held beside it,
only at the next cclk edge, so they stand for at least one cclk period (5 ns).
The eclk side takes the request at the third eclk edge after it rises at the
latest, 3 x 1.25 = 3.75 ns in econ and 2.8 ns in full. A first stage that
resolves late does not lengthen this, since it can only do so for a request
that arrives at an edge. The change then ends with the select and latency of
the write, as for a reset later in the change, while MODE, LAT_FULL and
LAT_ECON return to their reset values. A reset that falls before the edge
that would raise ``csr_ack`` drops the write, and the mode stays. The host
therefore needs no wait between ``csr_ack`` and ``crst_n``, and the reset
keeps its minimum of 40 ns. The margin of 1.25 ns holds while the cclk period
exceeds three eclk periods of econ. The reset run asserts ``crst_n`` 1 ps
after ``csr_ack`` rises in 16 changes, and the 8 from econ come at cclk phases
stepped by 0.16 ns across an ``mclk_lo`` period.

Modes
-----

- full: eclk from ``mclk_hi`` at 1066 MHz, latency LAT_FULL (16 planned).
- econ: eclk from ``mclk_lo`` at 800 MHz, latency LAT_ECON (12 planned).
  Both give 15 ns of memory latency.
- shift: ``test_mode`` is 1, tclk clocks every register, all clock gates are
  open, the reset synchronizers are bypassed, and 16 scan chains of equal
  length (within one flop) are stitched in layout: by location after
  placement, and again by clock leaf net after the clock tree, so that a
  chain changes leaf about once per leaf.

Mode change
~~~~~~~~~~~

Firmware changes the mode once after memory training, with searches paused,
and the stash and lock state stay live. The sequence, in eclk:

#. A MODE write in cclk captures the select and the latency register of the
   new mode and raises a request into eclk. CHANGE_BUSY is set.
#. The mode control raises ``issue_stop``. The arbiter takes no request and
   no kick from the insert queue. Waiting writes are still sent, and the retry
   register is still taken, so a bounced kick is never stranded.
#. When ``engine_idle`` is 1 (no pass in flight, no command on the ports, no
   write waiting or visible, retry register empty, stash clear done), the
   four ``memN_clk_sel`` outputs take the new select. Kick tasks may stay in
   the insert queue across the change, and their entries then hold only the
   reservation of their last write.
#. One cycle later the selector gets the new select and moves eclk through
   its handshake.
#. When the selector's enables and all four synchronized ``memN_clk_ack``
   inputs equal the new select, the active select and ACTIVE_LAT are loaded,
   ``issue_stop`` falls and CHANGE_BUSY clears.

The controllers are clocked by their own muxes, which follow ``memN_clk_sel``.
The engine resumes only when all four acknowledge, so no command reaches a
controller that still runs on the old clock. The active select and latency
are eclk registers loaded only here, or reset by ``erst_n`` and ``crst_n``
together.

The MODE write is acknowledged on the control port at once, and CHANGE_BUSY
shows the change until eclk has ended it. A second MODE write during a change
gets its acknowledge only after the change has ended. ``crst_n`` alone during
a change lets it finish with the select and latency already taken, while MODE
and the latency registers return to their reset values. ``erst_n`` alone lets
it finish too, once the stash clear has ended. Both together abort it and
return to econ.

Floorplan and clocking
----------------------

The outline is a rectangle with the long side north-south, in the ratio 1.3
to 1, sized at 52% utilization (standard cells and macros over the core area)
from the first synthesis, and fixed at RTL freeze.

.. code-block:: text

                  north: csr_*, clocks, resets, test, scan
     +------------------------------------------------------------+
     | W ports |  [stash 0 1]  clock root  [stash 2 3]  | E ports  |
     | mem0    |  lock table, insert engine, control    | mem2     |
     | mem1    |  [key buffer]  result select           | mem3     |
     | capture,|  hash, arbiter                         | capture, |
     | compare,|                                        | compare, |
     | [stg W] |  [insert queue] [ingress FIFO] [egress]| [stg E]  |
     +------------------------------------------------------------+
                  south: lnk_req_*, lnk_rsp_*

- West: channels 0 and 1. East: channels 2 and 3. South: link. North:
  control, clocks, resets and scan.
- Slot compares sit where the bucket data lands, so only match flags, results
  and free-slot flags (about 200 bits a side) cross to the centre.
- Each staging bank stays with its side's capture and write-data registers.
- The RTL has four ``memN_clk_sel`` registers, although they load the same
  value, so that each can sit at its own channel's pins. The current
  synthesis merges them, with the other register copies (see Lock-table
  rate).
- The clock root sits at the middle of the north edge below the clock pins,
  with balanced trunks to the west, east and south groups.
- Signal routing uses M1 to M7, pins M4 to M7 (M4 and M6 on the west and east
  edges, M5 and M7 on the north and south edges). The power grid has its
  straps on M8 and M9, and narrow M5 straps that take the rails up to M8,
  denser over the macros.
- The macros' pins lie on one edge of each LEF, on M4. Each macro is turned
  with its pins towards the logic it serves, with a halo for hold buffers.
  The staging banks stand a register channel in from the west and east edges,
  since a macro flush with the edge would block the M4 pins along it.

Sizes and margins
-----------------

Outline
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Macro
     - Area (um2)
     - Count
     - Total (um2)
   * - fakeregfile_32x46, 6.08 x 16.8
     - 102.1
     - 7
     - 715.0
   * - fakeregfile_64x64, 8.36 x 28.0
     - 234.1
     - 2
     - 468.2
   * - fakeram7_64x256, 33.25 x 46.8
     - 1,556.1
     - 2
     - 3,112.2
   * - fakeram_256x128, 16.72 x 84.0
     - 1,404.5
     - 4
     - 5,617.9
   * - all macros
     -
     - 15
     - 9,913.3

The first synthesis of the whole RTL, at 16 lock entries, gave 42,236 cells
and 16,205 um2 with the macros. At the 22 entries chosen (see Lock-table
rate) the current RTL gives 50,111 cells and 17,636 um2. Synthesis counts the
macros at their Liberty area, about 9,566 um2, so the standard cells take
about 8,070 um2, or 0.16 um2 a cell. The floorplan counts the macros at their
LEF size of 9,913 um2 and measures 17,975 um2 of cells and macros. Then:

- core at 52%: 17,975 / 0.52 = 34,567 um2,
- width: sqrt(34,567 / 1.3) = 163.1 um, height 1.3 x 163.1 = 212.0 um,
- rounded up to whole sites and rows: 163.1 um x 212.2 um (aspect 1.30),
- die: a margin of 2.16 um (four rows) on each side.

Placed on a development database, the utilization is 58.5% after repair,
against the 52% of the sizing, since repair adds buffers and upsizes cells.
The outline is fixed from the synthesis at RTL freeze. The RTL is frozen at
commit c6d2b9c, with this outline, and from then on an RTL change needs a
reason from a report, a review or a failing test in its commit. The one
change since, the selector's inverting merge (commit 714eaae), comes from
the failing eclk pulse check with the layout's delays (design review C1),
and adds one cell to synthesis. The flow
holds the core at this size whatever a later synthesis measures. The tallest
macro, a stash way at 84.0 um, is 40% of the height, and
the two stash pairs side by side take 4 x 16.72 = 66.9 um of the width.

Port budgets
~~~~~~~~~~~~

External delays are counted from the mean clock arrival at the port registers,
so the insertion delay is not part of a port budget, only the registers'
spread around the mean. Every memory and control port is registered, with
only the port buffer between pin and flop. The budget left inside is the
period less the external delay and the setup uncertainty.

.. list-table::
   :header-rows: 1

   * - Ports
     - Period (ps)
     - External (ps)
     - Uncertainty (ps)
     - Inside (ps)
   * - memory, full
     - 938
     - 375 (40%)
     - 30
     - 533
   * - memory, econ
     - 1,250
     - 500 (40%)
     - 40
     - 710
   * - link
     - 889
     - 445
     - 30
     - 414
   * - control
     - 5,000
     - 2,750
     - 150
     - 2,100

Inside, a memory input passes a buffer and a few microns of wire to its
register, well under 533 ps. The tight path is ``lnk_rsp_ready``, which drives
the load enable of the response register and its prefetch (about 110 flops),
so the response register sits at the south edge and the enable tree gets about
300 ps of the 414. Hold at the memory inputs, with a minimum external delay of
0 from the mean arrival, needs the data path to exceed the flop's hold time,
the 10 ps uncertainty and the register's late spread, so we expect hold
buffers there.

Egress credit
~~~~~~~~~~~~~

A response needs a free egress entry when its request is taken, since read
data cannot be held back. The engine counts its responses in flight from the
take in cycle 0 to the egress write, less cancelled requests, and takes the
ingress head only while ``egr_free`` exceeds that count. ``egr_free`` is
registered and already counts the write of its cycle and the read pointer's
synchronizer lag. The credit comes back once the response has been read into
the prefetch on the link side and the read pointer has crossed back. In full
mode, at the mean synchronizer phase:

.. list-table::
   :header-rows: 1

   * - Step
     - eclk cycles
   * - take (cycle 0) to the end of the egress write (7 + L)
     - L + 8
   * - write pointer into lclk (1.5 lclk) and the read edge (1 lclk)
     - 2.4
   * - read pointer into eclk (1.5) and the free-entry register (1)
     - 2.5
   * - loop
     - L + 12.9

At the worst phase each crossing takes half a cycle more, L + 13.9, and one
cycle more for each synchronizer that resolves late. We quote the loop as
L + 14, as the HLE interface does. One search a cycle holds one credit per
cycle of the loop, so full rate needs L + 14 <= 32, L of 18 or less. At the
planned L = 16 the loop is 29 to 30 against 32 entries. Above that the search
rate is f(eclk) x 32 / (L + 14): 948 M/s at L = 22 and 487 M/s at L = 56 in
full. In econ an lclk cycle is 0.71 eclk cycles, so the loop is shorter (about
L + 12 at the mean phase, 24 at L = 12).

With the link stalled the link side holds 35 responses (32 entries, two
prefetch registers and the response register), but only the 32 entries count
as credits.

Key buffer
~~~~~~~~~~

A pass's key buffer slot is written at cycle 3 and, besides the read at
3 + L, names the pass for its lock entry until 7 + L. The slot counter comes
round every 64 cycles, so a slot is unique among passes in flight while
L + 4 < 64, which allows L up to 59, or 57 if both spare cycles of the latency
target are spent inside that span. We limit LAT_FULL and LAT_ECON to 56. The
lower limit of 8 is below any latency the controllers give.

Lock-table rate
~~~~~~~~~~~~~~~

An insert without kicks holds its entry from cycle 3 until its write retires.
The image is staged at 7 + L and picked at 8 + L, so the earliest send is
9 + L. The write is then on the port at 11 + L and stays visible through
12 + 2L, so a pass at cycle 3 in 13 + 2L can take the entry again, 2L + 10
cycles after its own allocation. An insert is taken only when an entry is sure
to be free at its cycle 3, so entries are not lost to cancels.

With every pass reading all four channels each write needs an empty slot, and
a bubble taken at 7 + L reaches cycle 2 at 9 + L. When inserts and bubbles
alternate and L is even, the bank is written at 9 + L by the insert two slots
behind, so the write is fetched at 10 + L and sent from its data register at
11 + L. The entry then comes round every 2L + 12 cycles, 44 at L = 16. At odd
L, or when the entries are the limit and leave slots empty, it comes nearer
2L + 10. Each kick adds a pass slot, an empty slot for its write and
about L + 11 cycles (L + 13 at even L), since a kick task is taken two cycles
after the previous write has been sent.

An empty slot sends one write in each bank, so inserts whose writes all go to
one bank take two slots each and reach at most 1/2 a cycle. Writes spread over
both banks can share a bubble.

Inserts in flight hold no stash set (see Entries), so a new key is cancelled
only for want of a lock entry, for a reserved bucket, or for a set held by a
kick or a stash write. A cancel costs the rest of the
blocking pass's window and the replay, about 15 cycles at L = 16, with the
requests behind it waiting in order. If every insert reserved its set from
cycle 3 to 6 + L, about r(L + 3) / 256 of new random keys would meet a
reserved set at r inserts a cycle, 3.3% at r = 0.45 and L = 16, which costs
about 0.5 cycles an insert.

Measured in RTL simulation on an empty table at L = 16 in full, with a new
random key at every link cycle, over 1,200 inserts after the first 300 (four
seeds). All writes go to bank W, or half of them to bank E (keys whose channel
0 and 1 buckets are full). No request was cancelled, and the four seeds gave
the same figure:

.. list-table::
   :header-rows: 1

   * - ``LOCK_ENTRIES``
     - E / (2L + 12) to E / (2L + 10)
     - Bank W only
     - Half to bank E
   * - 8
     - 0.182 to 0.190
     - 0.186
     - 0.186
   * - 12
     - 0.273 to 0.286
     - 0.279
     - 0.279
   * - 16
     - 0.364 to 0.381
     - 0.364
     - 0.372
   * - 22
     - 0.500 to 0.524
     - 0.500
     - 0.512
   * - 24
     - 0.545 to 0.571
     - 0.500
     - 0.556

With 22 entries that is 533 M/s in full with writes in one bank, the limit of
one empty slot for every two inserts, and 545 M/s with half of them in bank E.
The insert rate scales with ``LOCK_ENTRIES`` until the writes of one bank take
every other slot. Searches alone run at one a cycle whatever the entry count.
While no entry is spare, a head seen for the first time waits one cycle for
its opcode, so searches behind inserts that hold every entry are taken every
second cycle until an entry comes near to free. With 8 entries, 8 inserts and
then searches lose about 7 slots this way, and with 22 entries none.

We set ``LOCK_ENTRIES`` to 22 after trial synthesis, which gave 42,236 cells
at 16 entries, 47,634 at 20, 48,930 at 21, 50,240 at 22 and 52,790 at 24. 22
comes nearest the estimate of 50,000 instances and is within the 8 to 24
allowed. That synthesis merged the RTL's register copies (the key copies for
fan-out, the duplicated port registers), and the entry count was chosen on the
merged figure. The flow's synthesis keeps them and gives 54,315 cells and
16,078 flops at 22 entries with the current RTL.

Pin counts
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Edge
     - Signals
     - Pins
   * - west, east (each)
     - two channels of cmd_valid, cmd_write, addr (22), wdata (256), rdata
       (256), clk_sel, clk_ack: 2 x 538
     - 1,076
   * - south
     - request 140 (valid, op, key, result, tag, ready), response 38 (valid,
       tag, result, status, ready)
     - 178
   * - north
     - control 83, clocks 5, resets 3, test 34
     - 125

On the 212.2 um west or east edge of the outline, 538 pins on each of M4
(pitch 48 nm) and M6 (pitch 64 nm) stand 0.39 um apart, 8.2 M4 tracks or
6.2 M6 tracks.

Checks in the RTL
-----------------

The engine carries immediate assertions that are active in every simulation:

- a request takes exactly L + 7 cycles from its take to the egress write,
- no egress write without a free entry, and the responses in flight never
  exceed ``egr_free`` outside a link reset,
- the insert queue never overflows and the retry register is never
  overwritten (one write a cycle needs no assertion, since the queue's only
  write port is the chain push at 8 + L),
- no two lock entries own one bucket, a kick that may go to the stash shares
  its set with no other such kick and no delete's claim, no two stash writes
  waiting to be sent have one set and way, a key matches at most one entry,
  an entry never gets a second pending write, and a kick only runs on an
  entry with a chain,
- no read and write on one channel in one cycle, and no stash write in a cycle
  with a stash read,
- each bank's count of staged bucket writes equals its entries whose write
  waits, and a channel marked as holding a fetched image holds that of a
  waiting write.

Reference model
---------------

The reference model (``model/hle_ref.py``, Python standard library only) is
the table as the link sees it, with the hash in its bit-serial and matrix
forms, key construction for chosen indices, and the latency and rate
formulas above. Its tests run with ``python3 model/test_hle_ref.py``.

Requests act one at a time in request order. Where the specification leaves a
choice to the RTL, the model gives the set of answers that are allowed:

- The free slot and the victim are fixed by the RTL (see Kicks), but the
  victim depends on an LFSR stepped by the order of insert and kick passes,
  which the link cannot see. The link sees placement only through the status
  of later inserts and through overflow.
- A new key is answered INSERTED if one of its four buckets has a free slot at
  its pass, else KICKED. The model allows KICKED only where the four buckets
  can all be full of other stored keys: every one, two, three or four of them
  must have at least 2, 4, 6 or 8 other stored keys hashing into them.
  INSERTED is always allowed for a new key.
- A key can be dropped at a full stash set only if a chain could have reached
  it while its buckets could all be full, and four other such keys share its
  stash set. For such a key a search may answer HIT or MISS until the next
  insert or delete of it.
- After a link reset, the first few of the requests that got no response,
  any number of them in request order, may have acted.

``Table`` applies requests with its own placement and serves placement
studies and directed cases. A new key takes the first free slot in channel
order, as in the RTL, and a victim is a candidate of the lowest age, with ties
drawn by the model's own generator. Its chains therefore differ from the
RTL's. ``Scoreboard`` holds the allowed answers and is what a bench checks the
RTL against. ``Table.allowed`` gives the same answers for the requests that a
``Table`` has seen, which is how the directed cases are generated.

Protocol models
---------------

The search, insert and kick protocol is model-checked in Murphi at the
smallest size at which two kick chains can wait for each other's bucket:

- two lock entries, four keys, two buckets of one slot (a on channel 0, b on
  channel 1), two stash places, a kick limit of 2, an ingress FIFO of 2, and
  two requests a run from every table that the hash allows,
- keys V1 and V2 hash to both buckets, X1 only to a and X2 only to b. A key
  with one bucket stands for a key whose other buckets are full of residents
  that no kick picks,
- the stash places are two sets of one way (V2 and X1 share one, V1 and X2
  the other), the smallest size at which a chain ends in the set of a key
  being deleted. The runs named two_ways have one set of two ways that every
  key shares, the smallest size at which two stash writes of one set are in
  flight. There a kick that finds both ways free may take either, so the ways
  are symmetric, and only tables with way 0 filled first and the keys in
  increasing order are started.

The message model (``model/hle_messages.m``) has the arbiter, lock table,
insert queue, retry register, ingress FIFO with commit and rewind, and the two
bucket channels and the stash port as ordered command and return queues.
Passes keep their order, but every step of every pass and every request
arrival interleave freely, so it holds for any memory latency and any gap
between steps. A message that a state does not expect is an error.

The pipeline model (``model/hle_pipeline.m``) steps the engine cycle by cycle
at L = 1 and L = 2 with the stages, lock entries, write fetch and send,
bubbles, retire counter, cancel and replay of this specification, and only its
stalls and bypasses. Its two buckets are the two channels of bank W, so a
staging write, a stash write and a fetch take the bank's one read or write a
cycle, and a fetched write waits in its channel until a slot lets it go.

Both check:

- ownership: no bucket is reserved by two entries, a kick that may go to the
  stash shares its set with no other such kick and no delete's claim, no two
  writes to one bucket or way wait for the port at once, no write lands under
  another entry's pass that holds the old data (a stash write may pass under
  an insert or delete of another key, or under a kick if it leaves the way's
  valid bit as it was), at most one entry matches a key, and inserts, deletes
  and kicks never meet a lock match or a forward,
- data: every key that the request order says is present is held exactly once
  where a search can see it, no absent key is held, every answer equals the
  request-order answer, and a chain drops its key only where every way of its
  set holds another present key, with the writes not yet at their port
  applied. A counted overflow of a full set is the only loss,
- order: commits and responses follow the request order,
- deadlock and livelock: from every reachable state a drained state, in which
  every request has completed and every chain has ended, can be reached,
- unexpected events: a second pending write in an entry, a bounce into a full
  retry register, a push into a full insert queue, a retire before the write
  reached its port, a bucket write that meets a read on its channel, a stash
  write that meets a stash read.

Switches turn off the skip of reserved buckets, a delete's claim of its stash
set, and the hold of a stash write until it is sent. Both models must fail
with each of them (Results). The models leave out two slots a bucket, four
channels, more than two stash places, 256 sets and the kick limit of 32,
more than two requests a run, latencies above 2 in the pipeline model, and
the egress credits, link reset, mode change, resets, the error opcode, ages,
the key buffer, the LFSR, the round robin of the write pick, the skip of a
channel that has just fetched and sent, and the arbiter's wait for a spare
lock entry (the model takes every request and lets the cycle-3 check cancel
it). Any resident of the buckets read may be the victim, which covers the
RTL's choice.

The message model checks liveness only from tables with both buckets full and
with one-way sets, since the verifier's liveness pass runs on one thread, and
that run is split in two by whether the second stash set starts empty.
Three requests a run do not fit in the five-minute limit. On the models of
commit 8c44fe9, a pipeline run by hand with three requests from those tables
and no liveness pass found no error in 17.4 million states (679 s on 2
threads). Liveness with three requests, and three requests from the other
tables, were not checked, so sequences of three requests, such as a search
between two chain starts, are left to the bench.

Results
~~~~~~~

``make model`` translates each model with rumur, compiles the verifier with
``-O2 -mcx16`` and runs it with a limit of 300 s a run, on ``MODEL_THREADS``
threads (4 unless set). The table gives the run on 3 threads, in which all
13 runs came out as expected in 28 minutes.

.. list-table::
   :header-rows: 1

   * - Run
     - Size
     - States
     - Time (s)
     - Result
   * - pipeline
     - L = 1, all tables
     - 1,075,912
     - 152
     - no error
   * - pipeline_latency2
     - L = 2, all tables
     - 1,317,481
     - 203
     - no error
   * - pipeline_two_ways
     - L = 1, one set of two ways
     - 1,250,071
     - 183
     - no error
   * - pipeline_no_skip
     - L = 1, no skip of reserved buckets
     - 1,074,266
     - 164
     - liveness violated, as expected
   * - pipeline_no_delete_claim
     - L = 1, no delete claim
     - 908,701
     - 19
     - stash write that frees a way under a kick, as expected
   * - pipeline_no_pending_hold
     - L = 1, no hold of a waiting stash write
     - 798,164
     - 16
     - insert meets a lock hit, as expected
   * - messages_safety
     - 3 passes, all tables, no liveness
     - 6,779,001
     - 131
     - no error
   * - messages_two_ways
     - 3 passes, one set of two ways, no liveness
     - 8,401,450
     - 162
     - no error
   * - messages_liveness_1
     - 3 passes, both buckets full, second set empty
     - 2,944,494
     - 209
     - no error
   * - messages_liveness_2
     - 3 passes, both buckets full, second set full
     - 1,522,465
     - 102
     - no error
   * - messages_no_skip
     - 2 passes, both buckets full, no skip
     - 2,016,470
     - 70
     - liveness violated, as expected
   * - messages_no_delete_claim
     - 3 passes, no liveness, no delete claim
     - 3,731,275
     - 63
     - drop at a set with room, as expected
   * - messages_no_pending_hold
     - 3 passes, no liveness, no hold of a waiting stash write
     - 759,823
     - 11
     - insert meets a lock match, as expected

A kick for the stash that a delete in flight does not hold back fails in the
message model with a drop at a set with room. The table holds V1 in a, V2 in
b and X1 in stash set 0. I(X2) displaces V2 from b, D(X1) reserves a, and
V2's kick finds a reserved, takes set 0, reads X1 there before the delete's
write and drops V2, while the request order has set 0 empty. The pipeline
model fails from V1 in a, V2 in b and X2 in set 1, with I(X1) and D(X2) five
cycles later, when the delete's write frees the way under V1's kick. This is
why a delete claims its set against kicks, and ``make delete-claim`` runs
a delete at every gap before the last kick of a chain into its full set at
L = 16. An insert that passes a stash write of its set that
has not been sent fails in both models with an insert that meets a lock hit:
I(X2) updates X2 in the stash, its buckets are released at 6 + L, and a
second I(X2) commits while the first write waits.

The four-key mutual wait of the second review (S2 in Design review) shows as
a liveness failure in both models when the skip is off. In the pipeline
trace V2 starts in a and V1 in b. X1 displaces V2 from a and X2 displaces V1
from b, and each entry keeps the bucket that it wrote. V2 can only move to b
and V1 only to a, so each kick bounces into the retry register, is taken
again in the next cycle and bounces again. With the skip both chains end in
the stash. These two inserts, on keys whose indices collide in the same way,
are a bench case.

Changed rules were run once by hand to see that the properties catch them:

- A retire counter of L + 2 instead of L + 3 fails in the pipeline model
  with a stale search result. At L = 1 an update of V1 is followed six
  cycles later by a search of V1 whose read is on the port one cycle before
  the update's write (t_w - 1, matched at t_w + L + 1), and the pending write
  retires one cycle before that match. L + 3 is therefore the least count
  that works.
- A chain's bucket reservation handed back at the write pick fails in the
  message model with an insert of a key that a lock entry holds (2.09
  million states, 52 s on 2 threads, models of commit 8c44fe9). I(X2)
  displaces V2 from b, b is released when the write leaves, and I(V2)
  commits and answers as if V2 were absent while V2 is still the entry's
  flight key. The pipeline model, with the same hand-back at the send of a
  chain's write, fails with two requests with an insert that meets a lock
  hit (0.89 million states, 29 s on 2 threads). I(V2) arrives eight cycles
  after I(X2) and is taken one cycle before the write to b is picked. The
  kick of V2 is taken only in the cycle of that pick, behind I(V2), so I(V2)
  passes cycle 3 with b already handed back and meets the flight key V2.
  This is why an entry keeps its bucket until its chain's next pass decides,
  and a delete and an update of a key in the middle of a chain are a bench
  case.
- A fetched write sent whatever the pass at cycle 2 reads, and a reservation
  handed back at the fetch instead of the send, pass the pipeline model with
  two requests (1.08 million states, about 180 s on 2 threads), since the
  bubble asked at 7 + L follows every fetch with an empty slot. With three
  requests and no liveness pass the first fails with a bucket write that
  meets a read (21.0 million states, 771 s on 2 threads) and the second with
  a write under a pass that holds the old data (23.3 million states, 875 s).
  These four runs were made on the models of commit 8c44fe9. In both
  failing traces an update of V1 is followed seven cycles later by a search
  of V1, and the update's write is fetched while that search is at cycle 2.
  In the first, a second search of V1 follows at once, and the write, sent
  in the next cycle, meets its read of a. In the second, a second update of
  V1 follows at once, reserves a after the fetch hands it back, and reads a
  before the write lands.
