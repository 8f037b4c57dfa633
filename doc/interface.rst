HLE interface
=============

The HLE takes search, insert and delete requests on the link, keeps a cuckoo
hash table of 104-bit keys with 20-bit results in four external bucket
memories and a 1,024-entry internal stash, and answers every request once, in
request order. This note gives what is seen at the ports and registers. The
pipeline, protocol and floorplan are in the HLE specification.

Ports
-----

Every output is driven by a register. Every input is registered at the first
edge of its clock, except ``lnk_rsp_ready`` (see Link response).

.. list-table::
   :header-rows: 1
   :widths: 24 6 8 10 52

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``mclk_hi``
     - in
     - 1
     -
     - Memory PLL, 1066 MHz. Source of eclk in full mode.
   * - ``mclk_lo``
     - in
     - 1
     -
     - System PLL, 800 MHz, asynchronous to ``mclk_hi``. Source of eclk in econ mode.
   * - ``lclk``
     - in
     - 1
     -
     - Link clock, 1125 MHz, asynchronous.
   * - ``cclk``
     - in
     - 1
     -
     - Management clock, 200 MHz, asynchronous.
   * - ``tclk``
     - in
     - 1
     -
     - Tester clock, 100 MHz. Clocks every register while ``test_mode`` is 1.
   * - ``erst_n``
     - in
     - 1
     - async
     - Engine reset, asserted low.
   * - ``lrst_n``
     - in
     - 1
     - async
     - Link-side reset, asserted low.
   * - ``crst_n``
     - in
     - 1
     - async
     - Control reset, asserted low.
   * - ``lnk_req_valid``
     - in
     - 1
     - lclk
     - Request valid.
   * - ``lnk_req_ready``
     - out
     - 1
     - lclk
     - Request accepted when valid and ready are both 1 at a rising edge.
   * - ``lnk_req_op``
     - in
     - 2
     - lclk
     - Opcode (table below).
   * - ``lnk_req_key``
     - in
     - 104
     - lclk
     - Key.
   * - ``lnk_req_result``
     - in
     - 20
     - lclk
     - Result to store (insert); ignored by other opcodes.
   * - ``lnk_req_tag``
     - in
     - 12
     - lclk
     - Tag, returned with the response.
   * - ``lnk_rsp_valid``
     - out
     - 1
     - lclk
     - Response valid.
   * - ``lnk_rsp_ready``
     - in
     - 1
     - lclk
     - Response taken when valid and ready are both 1 at a rising edge.
   * - ``lnk_rsp_tag``
     - out
     - 12
     - lclk
     - Tag of the request.
   * - ``lnk_rsp_result``
     - out
     - 20
     - lclk
     - Result (table below).
   * - ``lnk_rsp_status``
     - out
     - 4
     - lclk
     - Status (table below).
   * - ``csr_req``
     - in
     - 1
     - cclk
     - Register access request, held until ``csr_ack`` is seen.
   * - ``csr_write``
     - in
     - 1
     - cclk
     - 1 for a write.
   * - ``csr_addr``
     - in
     - 16
     - cclk
     - Byte address, word aligned.
   * - ``csr_wdata``
     - in
     - 32
     - cclk
     - Write data.
   * - ``csr_ack``
     - out
     - 1
     - cclk
     - Access done. Held while ``csr_req`` stays 1.
   * - ``csr_rdata``
     - out
     - 32
     - cclk
     - Read data, valid while ``csr_ack`` is 1 after a read.
   * - ``memN_cmd_valid``
     - out
     - 1
     - eclk
     - Command on channel N (N = 0 to 3) in this cycle.
   * - ``memN_cmd_write``
     - out
     - 1
     - eclk
     - 1 for a bucket write, 0 for a bucket read.
   * - ``memN_cmd_addr``
     - out
     - 22
     - eclk
     - Bucket index.
   * - ``memN_cmd_wdata``
     - out
     - 256
     - eclk
     - Bucket image for a write. Defined only in a cycle with
       ``memN_cmd_valid`` and ``memN_cmd_write`` at 1.
   * - ``memN_rdata``
     - in
     - 256
     - eclk
     - Read data, L cycles after the read command.
   * - ``memN_clk_sel``
     - out
     - 1
     - eclk
     - Clock select requested of the controller: 1 for mclk_hi, 0 for mclk_lo.
   * - ``memN_clk_ack``
     - in
     - 1
     - async
     - Clock select that the controller runs on. Synchronized inside.
   * - ``test_mode``
     - in
     - 1
     - static
     - 1 in scan test: tclk on every register, clock gates open, reset synchronizers bypassed.
   * - ``scan_en``
     - in
     - 1
     - tclk
     - Shift enable.
   * - ``scan_in``
     - in
     - 16
     - tclk
     - Chain inputs.
   * - ``scan_out``
     - out
     - 16
     - tclk
     - Chain outputs. Tied low in the RTL; the chains are stitched in layout.

Link request
------------

A request is taken at each rising edge of ``lclk`` where ``lnk_req_valid`` and
``lnk_req_ready`` are both 1. ``lnk_req_ready`` may fall at any time and a
request that is not taken may be withdrawn. The request fields are 138 bits
and fill one entry of the ingress FIFO.

.. list-table::
   :header-rows: 1

   * - ``lnk_req_op``
     - Request
     - Effect
   * - 0
     - search
     - None.
   * - 1
     - insert
     - Stores the key with ``lnk_req_result``; replaces the result if the key is present.
   * - 2
     - delete
     - Removes the key if present.
   * - 3
     - reserved
     - None; answered with status ERROR.

Link response
-------------

Every taken request gets exactly one response, and responses leave in the
order the requests were taken. ``lnk_rsp_ready`` is the load enable of the
response register, so a response can be taken at every edge. An empty response
register loads without it, so ``lnk_rsp_valid`` does not wait for
``lnk_rsp_ready``.

.. list-table::
   :header-rows: 1

   * - ``lnk_rsp_status``
     - Name
     - Meaning
     - ``lnk_rsp_result``
   * - 0x0
     - MISS
     - Search or delete of a key that is not present.
     - 0
   * - 0x1
     - HIT
     - Search of a present key.
     - Stored result
   * - 0x2
     - INSERTED
     - Insert of a new key into a free slot of one of its buckets.
     - 0
   * - 0x3
     - UPDATED
     - Insert of a present key. Its result is replaced where it lies.
     - Result before the update
   * - 0x4
     - KICKED
     - Insert of a new key with no free slot. The key is stored now and
       residents are moved by kicks in the background (at most 32, then the
       stash).
     - 0
   * - 0x5
     - DELETED
     - Delete of a present key.
     - Result of the removed key
   * - 0xF
     - ERROR
     - Reserved opcode.
     - 0

Other codes are not used.

Ordering
--------

The table behaves as if requests were applied one at a time in the order they
were taken. A request sees the effect of every earlier request and of none
taken after it. This holds wherever requests meet:

- A search of a key with an insert, delete or kick of that key in flight sees
  the table as the earlier requests left it. A key that a kick chain is moving
  is found during the whole move.
- An insert of a present key updates it (UPDATED), also when the key lies in
  the stash or is being moved by a kick chain.
- A delete or update of a key that a kick chain is moving waits inside the
  block (it is replayed) until the chain has placed the key, and then acts on
  it.
- Requests that need a reserved bucket or stash set, or a lock entry when all
  are busy, are replayed from the ingress FIFO in order. This costs only
  throughput.
- A kick chain that ends in a full stash set drops its last victim. That key
  is then missing from the table, ``STATUS.OVERFLOW`` is set, the overflow
  registers hold the first such key, and ``OVF_COUNT`` counts every one. No
  response is sent for it, since kicks give no response. This is the only case
  where a stored key is lost.

Latency and rate
----------------

Inside the block a request spends L + 7 eclk cycles from the ingress FIFO's
output to the egress FIFO's write, where L is the active memory latency; the
specification allows at most L + 9. The ingress crossing adds 1 lclk cycle and
3 eclk cycles (4 when a synchronizer resolves late), and the egress crossing 4
lclk cycles (5), after which the response is on the port.

A request is started in the pipeline only while an egress FIFO entry is free
for its response, counting responses in flight. The credit loop is about
L + 14 eclk cycles against 32 entries, so the engine sustains one search per
eclk cycle for L up to 18. For larger L the search rate is about
f(eclk) x 32 / (L + 14). Inserts take a lock entry and write slots and lower
the rate; searches alone do not.

Memory channels
---------------

Each channel takes one command per eclk cycle, a read or a write of one
256-bit bucket, with no back-pressure. Read data for a read command on the
ports in cycle t is on ``memN_rdata`` in cycle t + L and is captured at the
edge that ends that cycle. The controller keeps command order within a
channel, so a read after a write returns the written data. A search, insert or
delete reads in the same cycle on all four channels, at the bucket index given
by that channel's hash of the key. A reserved opcode reads no channel.

A bucket holds two 128-bit slots, slot 0 in bits 127:0 and slot 1 in bits
255:128.

.. list-table::
   :header-rows: 1

   * - Slot bits
     - Field
   * - 103:0
     - key
   * - 123:104
     - result
   * - 124
     - valid
   * - 127:125
     - age: moves of this key by kicks, saturating at 7

The bucket memories are outside the block and are not cleared by it. After
power-up the system clears them (every valid bit 0) through the controllers
before the first request.

Hash
----

The bucket index of channel c is a CRC-22 of the key, and the stash set is a
CRC-8 of the key. Each CRC is computed bit-serially, key bit 103 first, with
the register set to its seed, no reflection and no final inversion: for each
key bit k, f = r[top] xor k, then r = (r << 1) xor (f ? poly : 0), with the
polynomial's top bit left out.

.. list-table::
   :header-rows: 1

   * - Function
     - Polynomial (with x^n)
     - Seed
   * - channel 0 index
     - 0x458029
     - 0x2A5F31
   * - channel 1 index
     - 0x447883
     - 0x13C6E9
   * - channel 2 index
     - 0x6489D9
     - 0x35B0D7
   * - channel 3 index
     - 0x4404BD
     - 0x0E9A4C
   * - stash set
     - 0x11B
     - 0x5A

The five polynomials are distinct and irreducible, so they are pairwise
coprime, and the 96 bits of the four indices and the stash set are linearly
independent functions of the key. Some expected values:

.. list-table::
   :header-rows: 1

   * - Key
     - Channel 0
     - Channel 1
     - Channel 2
     - Channel 3
     - Stash set
   * - 0
     - 0x35AE58
     - 0x0C719D
     - 0x3E71AF
     - 0x20C3AB
     - 0x73
   * - all ones
     - 0x080F5B
     - 0x2A0D7F
     - 0x268F71
     - 0x129E61
     - 0x5E
   * - 1
     - 0x302E71
     - 0x08091E
     - 0x1AF876
     - 0x24C716
     - 0x68
   * - 0x0123456789ABCDEF0123456789
     - 0x09584A
     - 0x1721B2
     - 0x04DB90
     - 0x2DD476
     - 0xF9

Control port
------------

An access is a four-phase handshake in cclk. The host raises ``csr_req`` with
``csr_write``, ``csr_addr`` and ``csr_wdata`` stable and holds them until
``csr_ack`` is 1. For a read, ``csr_rdata`` is valid while ``csr_ack`` is 1. The
host then lowers ``csr_req``, and ``csr_ack`` falls before the next access is
taken. The block has used the fields by the time it raises ``csr_ack``, so the
host may change them once ``csr_ack`` is 1, also while ``csr_req`` is still 1.
They are ignored until ``csr_ack`` has fallen and ``csr_req`` rises again.
STATUS, OVF_COUNT and the OVF_KEY registers are the engine's registers. They
are reached through a handshake into eclk, so their accesses take several eclk
and cclk cycles and wait while eclk is stopped. ``crst_n`` keeps them, so
CHANGE_BUSY shows a mode change that goes on through ``crst_n`` until it ends,
and their accesses are answered also while ``erst_n`` is low. Unmapped
addresses read 0 and ignore writes; writes to read-only registers are ignored.

.. list-table::
   :header-rows: 1
   :widths: 10 16 6 10 58

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x484C4501
     - Block identifier.
   * - 0x004
     - MODE
     - RW
     - 0
     - [0] SEL: 1 selects full (mclk_hi), 0 econ (mclk_lo). A write starts a
       mode change, also with an unchanged value, which reloads the latency.
   * - 0x008
     - LAT_FULL
     - RW
     - 16
     - [5:0] memory latency L in full mode. A write takes bits [5:0],
       ignores the bits above, and clamps the field into 8 to 56.
   * - 0x00C
     - LAT_ECON
     - RW
     - 12
     - [5:0] memory latency L in econ mode. Writes clamp as for LAT_FULL.
   * - 0x010
     - STATUS
     - RO
     - 0x00000C00
     - [0] ACTIVE_SEL, the mode the engine runs in; [1] CHANGE_BUSY; [2]
       INIT_BUSY, stash clear after an engine reset; [3] OVERFLOW, sticky;
       [13:8] ACTIVE_LAT, the latency in use. After the power-up reset
       STATUS reads 0x00000C04 while the stash is cleared and 0x00000C00
       once INIT_BUSY has cleared, with ACTIVE_LAT at LAT_ECON's reset
       value of 12.
   * - 0x014
     - OVF_COUNT
     - RW
     - 0
     - [15:0] victims dropped at a full stash set, saturating. A write of any
       value clears it, OVERFLOW and the overflow key.
   * - 0x018
     - OVF_KEY0
     - RO
     - 0
     - Key [31:0] of the first dropped victim.
   * - 0x01C
     - OVF_KEY1
     - RO
     - 0
     - Key [63:32].
   * - 0x020
     - OVF_KEY2
     - RO
     - 0
     - Key [95:64].
   * - 0x024
     - OVF_KEY3
     - RO
     - 0
     - [7:0] key [103:96]; [27:8] result.

Bits outside the fields read 0.

Mode change
-----------

A write of MODE sets CHANGE_BUSY and stops starting requests in the
pipeline. Requests keep being taken on the link until the ingress FIFO is
full. The engine lets waiting writes go out, waits until no read is in flight
and every pending write has retired, and then drives ``memN_clk_sel`` with
the new select. If the
select changes, the clock selector moves eclk to the new source through its
glitch-free handshake; no eclk pulse is shorter than 440 ps. The engine then
waits until all four ``memN_clk_ack`` inputs equal the select, loads the
latency of the new mode into ACTIVE_LAT, clears CHANGE_BUSY and resumes. The
latency loaded is the value that LAT_FULL or LAT_ECON held when MODE was
written. CHANGE_BUSY as read falls only when the end of the change has
crossed back into cclk, a few cycles after ACTIVE_SEL and ACTIVE_LAT show the
new mode. A read of STATUS while CHANGE_BUSY is 1 therefore shows the old or
the new mode in these fields, and once CHANGE_BUSY reads 0 after a MODE write
they show the new mode. The stash, lock table and insert queue keep their
contents. A write of MODE while CHANGE_BUSY is 1 is taken after the running
change ends. A MODE write while ``erst_n`` is low or during the stash clear is
carried out once the stash clear has ended.

Resets
------

Each reset is released synchronously in every clock it reaches. ``erst_n``
and ``lrst_n`` also act at clock edges: the engine and both FIFOs enter reset
at the second or third edge of their clock after the pin falls, and
``lnk_req_ready`` and ``lnk_rsp_valid`` fall within four lclk cycles. A
transfer in those cycles is dropped with the FIFO. ``crst_n`` clears the
control port at once. No port accepts a transfer while the logic behind it is
in reset, including the far side of a FIFO.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Effect when asserted alone
   * - ``erst_n``
     - 10 ns
     - Clears the engine pipeline, lock table, insert queue, retry register,
       both FIFOs (entries dropped) and the engine's counters and overflow
       registers. The stash is cleared after release (256 cycles,
       INIT_BUSY), during which requests are taken on the link but not
       started. ``lnk_req_ready`` and ``lnk_rsp_valid`` are 0 during the
       reset, from four lclk cycles after ``erst_n`` falls at the latest. The
       clock selector, MODE, LAT_FULL, LAT_ECON, ACTIVE_SEL and ACTIVE_LAT are
       kept. Bucket memories are outside and keep their contents, so the system
       clears them as after power-up.
   * - ``lrst_n``
     - 10 ns
     - Clears both FIFOs (entries dropped) and the link-side registers.
       Requests whose pass has committed in the engine finish their table
       updates, but their responses are discarded. The other requests are
       dropped with the FIFO. Since passes commit in request order, the
       requests without a response that acted on the table are the first
       ones of them, in order. ``lnk_req_ready`` stays 0 until the last
       committed pass has left the pipeline, about L + 13 eclk cycles after
       ``lrst_n`` falls (L + 15 when the synchronizers resolve late), and
       for at least 3 eclk and 3 lclk cycles after release.
   * - ``crst_n``
     - 40 ns
     - Clears the control port and MODE, LAT_FULL and LAT_ECON to their
       reset values. An access in progress is dropped, except a MODE write
       whose ``csr_ack`` has risen before ``crst_n`` falls: its mode change
       is carried out with the select and latency it took. A write of
       OVF_COUNT in progress can still clear the count, OVERFLOW and the
       overflow key, since the engine side can take the request in the
       eclk cycles before its synchronizer sees it fall, and no ``csr_ack``
       rises for it.
       Software reads OVF_COUNT again after this reset. The engine keeps
       running in its active mode with its active latency; ACTIVE_SEL and
       ACTIVE_LAT are kept.
   * - ``erst_n`` and ``crst_n`` together
     - 40 ns
     - Everything above. ACTIVE_SEL returns to econ and ACTIVE_LAT to
       LAT_ECON's reset value, and the selector moves eclk to mclk_lo through
       its handshake. This is the power-up reset. An overlap of 10 ns or more
       acts as this reset, with each held for its own minimum length. A
       shorter overlap acts as this reset or as the two resets alone. The
       engine does not wait for ``memN_clk_ack`` after this reset. It starts
       passes when the stash clear ends, so every controller must run on
       mclk_lo by then, or the system must send no request until all do.

Both ``mclk_hi`` and ``mclk_lo`` must toggle during the power-up reset, at
least four cycles each, since the clock selector cannot turn off a source
whose clock is stopped. Outside the power-up reset the source that eclk does
not use may stop, and it must run again before a MODE write selects it.

The minimum lengths are eight cycles of the slowest clock that a reset
reaches in functional mode (eclk at 800 MHz for ``erst_n`` and ``lrst_n``,
cclk for ``crst_n``), which covers its synchronizers and the clearing of
every register behind them.
