Model check of the search, insert and kick protocol
===================================================

We checked the lock table, kick and retire rules in Murphi before the lock
table and insert engine RTL was final. ``make model`` runs
``model/run_models.sh``, which translates each model with rumur
(v2025.02.02, Debian package), compiles the verifier with ``cc -O2 -mcx16``
and runs it on 4 threads with a limit of 300 s a run. Logs are in
``build/model``.

Both models have two lock entries, four keys, two buckets of one slot (a on
channel 0, b on channel 1), a one-way stash of two sets, a kick limit of 2,
an ingress FIFO of two and two requests a run, from every table that the
hash allows. Keys V1 and V2 hash to a and b, X1 only to a and X2 only to b.
This is the smallest size at which two kick chains can wait for each other:
V1 sits in a, V2 in b, X1 displaces V1 and X2 displaces V2.

``hle_pipeline.m`` follows the engine cycle by cycle at L = 1 and L = 2 with
the rules of the engine RTL: lookup at cycle 3 on the compares of cycle 2,
lock match registered at 5 + L with a forward from the pass ahead, decision
at 6 + L, staging write at 7 + L, flight key and kick task at 8 + L, write
pick with the channel free two cycles on, retire counter of L + 3 from the
pick, and the retry register taken in the cycle after a bounce.
``hle_messages.m`` keeps only the order of passes (at most three between
the arbiter and the egress write) and lets every step and every request
interleave, so it holds for any latency. Both check ownership of every bucket and stash set, that every
present key is held exactly once, that every answer is the one of the
sequential order, that responses leave in order, and, as a liveness
property, that every request completes and every chain ends.

Results
-------

The table below is the first version of the models, with six runs. The
thirteen runs of the current models are in the specification (Protocol
models). ``make model MODEL_THREADS=2`` on commit f1e5ca0 gave the state
counts of that table for every run that passes, each run without a fix
found its counterexample, and the whole ended with ``model check: all runs
as expected`` after 35 minutes.

The whole of ``make model`` on the first version took about 11 minutes on 4
threads and ended with ``model check: all runs as expected``.

.. list-table::
   :header-rows: 1

   * - Run
     - Size
     - States
     - Time
     - Result
   * - pipeline
     - L = 1, all tables
     - 1,096,013
     - 121 s
     - no error
   * - pipeline_latency2
     - L = 2, all tables
     - 1,350,579
     - 183 s
     - no error
   * - pipeline_no_skip
     - L = 1, kick waits for reserved buckets
     - 1,095,799
     - 124 s
     - liveness violated, as expected
   * - messages_safety
     - 3 passes, all tables, no liveness
     - 6,862,812
     - 64 s
     - no error
   * - messages_liveness
     - 3 passes, both buckets full at start
     - 4,397,721
     - 187 s
     - no error
   * - messages_no_skip
     - 2 passes, both buckets full, kick waits
     - 2,016,470
     - 42 s
     - liveness violated, as expected

Two-chain wait
--------------

Without the skip of reserved buckets both models fail the liveness
property. The pipeline trace starts with V2 in a and V1 in b:

::

   liveness property "every request completes and every chain ends" violated:
   Startstate "table", a: 1, b: 0, s0: 4, s1: 4 fired.
   Rule "eclk", op: 2, k: 2, r: 1, pick: 0 fired.
   Rule "eclk", op: 2, k: 3, r: 1, pick: 0 fired.

- I(X1) is taken and commits in entry 0. I(X2) arrives four cycles later
  and commits in entry 1.
- At 6 + L, X1 displaces V2 from a and X2 displaces V1 from b. Both answer
  KICKED, and each entry keeps the bucket that it wrote.
- V2 can only move to b, which entry 1 holds until its next kick decides.
  V1 can only move to a, which entry 0 holds. Each kick bounces into the
  retry register, is taken again in the next cycle and bounces again.

With the rule that a kick skips buckets reserved by other entries and goes
to its stash set when none is left, both chains end in the stash and every
run passes. The same two inserts on keys whose indices collide this way
make a bench case.

Checks seen to fail
-------------------

We ran four changed rules by hand to see that the properties catch them:

- Retire counter at L + 2 instead of L + 3 (pipeline): ``Assertion failed:
  search returns a stale result``. An update of V1 is followed six cycles
  later by a search of V1 whose read is on the port one cycle before the
  update's write (the search is at the read stage in the cycle before the
  write's port cycle). With the shorter counter the pending write retires
  one cycle before the search's lock match. L + 3 is therefore the least
  count that works. The run was repeated on the model with the stash-set
  rule (LATENCY 1, 2 threads) and gave the same assertion, with an update
  and a search six cycles apart as above.
- Reservation of a chain's bucket handed back at the write pick
  (message model, no liveness pass): ``Assertion failed: insert of a key
  that a lock entry holds``. I(X2) displaces V2 from b, b is handed back
  when the write leaves, and I(V2) commits and answers as if V2 were absent
  while V2 is still the entry's flight key. The edit replaces ``if !entries[e].moving then release(e);
  endif;`` in the command rule by ``release(e);``. The same edit in the
  pipeline model, ``if !entries[e].chain then release(e); endif;`` in
  ``send_write`` replaced by ``release(e);``, fails with two requests, with
  ``Assertion failed: insert, delete or kick meets a lock hit``. I(V2)
  arrives eight cycles after I(X2) and is taken one cycle before the write
  to b is picked. The kick of V2 is taken only in the cycle of the pick,
  behind I(V2), so I(V2) passes cycle 3 with b handed back and meets the
  flight key V2. This differs from the first version of the pipeline model
  (commit 254851b), which passes with the edit (1,113,671 states, liveness
  included). The version with the write fetch (commit 22030c5) fails with it
  in the same way, so the two-request case came with the write fetch.
  A delete and an update of a key in the middle of a chain, with other
  kicks ahead in the queue, make the bench case.
- Fetched write sent whatever the pass at cycle 2 reads (pipeline, the
  ``!will_read(ahead2, c)`` term taken out of the send of a fetched write),
  and reservation handed back at the fetch (pipeline, ``if
  !entries[e].chain then release(e); endif;`` added after the fetch). With
  two requests both pass, liveness included, since the bubble asked at
  7 + L follows every fetch with an empty slot. With three requests from
  every table and no liveness pass both fail. In both traces an update of
  V1 is followed seven cycles later by a search of V1, and the update's
  write is fetched while that search is at cycle 2. In the first, a second
  search of V1 follows at once, and the write, sent in the next cycle,
  meets its read of a. In the second, a second update of V1 follows at
  once, reserves a after the fetch hands it back, and reads a before the
  write lands.

We made the variants with sed on copies of the models of commit 8c44fe9,
as ``run_models.sh`` does. Three requests is ``REQUEST_LIMIT: 3``, the
liveness pass is taken out with ``/^liveness/,$d``, and the pipeline start
tables are cut to both buckets full by setting ``start_ok`` to
``a != KEY_COUNT & b != KEY_COUNT``. Each ran on 2 threads with a limit of
30 minutes:

.. list-table::
   :header-rows: 1

   * - Rule
     - Size
     - States
     - Rules fired
     - Time (s)
     - Result
   * - unchanged (pipeline)
     - 3 requests, both buckets full, no liveness
     - 17,396,373
     - 24,655,533
     - 679
     - no error
   * - chain's bucket handed back at the pick (messages)
     - 2 requests, all tables, no liveness
     - 2,093,659
     - 4,593,488
     - 52
     - insert of a key that a lock entry holds, as expected
   * - chain's bucket handed back at the pick (pipeline)
     - 2 requests, all tables
     - 886,411
     - 1,067,725
     - 29
     - insert meets a lock hit
   * - fetched write sent under a read
     - 2 requests, all tables
     - 1,075,912
     - 1,320,512
     - 171
     - no error
   * - fetched write sent under a read
     - 3 requests, all tables, no liveness
     - 20,989,786
     - 28,555,033
     - 771
     - bucket write meets a read, as expected
   * - reservation handed back at the fetch
     - 2 requests, all tables
     - 1,082,872
     - 1,327,472
     - 181
     - no error
   * - reservation handed back at the fetch
     - 3 requests, all tables, no liveness
     - 23,305,759
     - 32,638,362
     - 875
     - write under a pass that holds the old data, as expected

Not covered
-----------

Two slots a bucket, four channels, four stash ways, 256 sets and a kick
limit of 32 are cut to the size above. Three requests a run do not fit in
five minutes. On the models of commit 8c44fe9, a pipeline run by hand with
three requests from the tables with both buckets full and no liveness pass
found no error in 17.4 million states (679 s on 2 threads, 2.2 GB resident).
Its liveness pass was not run, and the unchanged model was not run with
three requests from the other tables. Sequences of three requests, such as
a search between two chain starts, are left to the bench.
The message model checks liveness only from tables with both buckets full.
Egress credits, link reset, mode change, resets, the error opcode, the age
field and the victim choice by age and LFSR (the models try every victim)
are not modelled.
