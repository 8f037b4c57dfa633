Design review
=============

The plan went through two reviews before design work, each against the
requirements and the plan alone. Each finding below comes with a concrete
failing case. Rows R1 to R12 and R13 come from the first
review, S1 to S5 from the second. Every fix is in the plan, the
specification and the HLE interface. Row M1 is a fault of the RTL that the
mutant check found later, and row C1 one that the simulation of the routed
clock cone with its delays found. Rows A1 and W1 are faults of the RTL found
after layout F9. The changes that mend W1 are architecture changes and
went through a third review, rows W2 to W7 for the write scheduling and W8
to W11 for the stash-set rule.

The status names the runs that exercise each fix and pass on the current RTL,
or says what is still open and why. Bench runs are named by their arguments
(test=order,seed=4). All ten pass in sign-off from zero, all-one and random
register starts, and each of them also runs the assertions in the RTL. The
model runs are those of ``make model`` (see Protocol models in the
specification).

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 25 22 12

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - R1
     - A search of K at cycle 3 is followed one cycle later by an insert of K.
       The search's lock check at 5 + L matches the insert and reports K,
       which did not exist in request order. A delete behind a search fails
       the same way.
     - high
     - An entry's keys are visible to searches only from its own pass's check
       cycle.
     - Bench: search then insert or delete of one key, back to back and at
       every gap up to L + 3. Pipeline model: order property.
     - passed: test=order,seed=4, which sends a search ahead of an insert,
       an update and a delete of one key, and behind an insert and a delete,
       at every gap from 0 to 23 lclk cycles, more than L + 3 eclk cycles at
       L = 16. Pipeline and message models, order property.
   * - R2
     - Every entry holds a kick chain. The next insert waits at cycle 3 for an
       entry and freezes cycles 1 and 2, so no kick can pass and no entry ever
       frees.
     - high
     - Nothing waits in the pipeline. The insert is cancelled with the passes
       behind it and replayed from the ingress head.
     - Pipeline model: deadlock property. Bench: every lock entry busy under
       sustained inserts.
     - passed: pipeline and message models, liveness. Bench runs
       test=order,seed=4 (twenty kick chains and 120 inserts against 22
       entries) and test=latency,seed=5 (160 close inserts at L = 56). The
       bench cannot see the entries, so that all of them were busy follows
       only from the insert rate.
   * - R3
     - Kick P1 displaces R, which waits in the insert queue unreserved. A
       delete of R answers MISS, and the next kick writes R back. An update
       in the same gap leaves two copies.
     - high
     - An entry keeps the bucket of its last write reserved until its chain's
       next pass decides, when the moved key already lies in the entry's new
       pending write and its bucket is reserved.
     - Bench: delete and update of a key in the middle of a chain (from the
       model's counterexample).
     - passed: test=update,seed=3, with updates, deletes and searches of
       clique 4 right behind its kick, three rounds. Message model, data
       property, which fails when the reservation is handed back at the
       write pick. The pipeline model fails too when it is handed back at
       the send, with two requests (runs/model_check.rst).
   * - R4
     - Two chains end in one stash set within L + 3 cycles, both see way 3
       free and both write it, and one victim is lost uncounted. A stash write
       also had no port cycle and no pending-write cover.
     - high
     - A kick that may go to the stash holds its set alone (row W11 and
       section Entries give the rule for inserts and deletes). A stash write
       uses a cycle with no pass at the stash read and is the entry's
       pending write.
     - Bench: two chains forced into one stash set, and a search of the
       victim during the stash write.
     - passed for the two chains: test=stash,seed=2 (cliques 0 and 1 into
       one set twice, then the overflow) and test=order,seed=4 (second
       chains from twenty entries), with the RTL assertions on set ownership
       and stash port cycles. The search of the victim during its stash
       write is covered only statistically, by searches of every displaced
       key in test=order and of both cliques in test=stash. No run shows
       that one met the write.
   * - R5
     - Pass A queues its displaced resident at 5 + L in the same cycle as kick
       B bounces at cycle 3: two writes into the 1R1W insert queue.
     - medium
     - A bounced kick goes to a retry register beside the arbiter.
     - Assertion of at most one queue write a cycle in every bench run.
     - passed: all ten bench runs. The queue has a single write port, fed
       only by the chain push at 8 + L, so there is no assertion of one write
       a cycle as such. The RTL asserts instead that the queue never
       overflows and that the retry register is never overwritten. The
       pipeline model checks both as unexpected events.
   * - R6
     - ``lrst_n`` alone resets the ingress write pointer from 21 to 0 while the
       read pointer stays at 16, so the eclk side sees 48 entries and runs
       stale requests. ``erst_n`` alone repeats requests, and the egress FIFO
       sends stale responses.
     - high
     - Either reset clears both pointers of both FIFOs, synchronized into each
       clock. Ready stays low until both ends are out of reset.
     - Reset runs: each reset alone in mid-traffic, at its minimum length, at
       every phase of a FIFO transfer, and an access in the first cycle after.
     - passed: test=reset,seed=6 and test=reset,seed=11. Each reset alone
       in mid-traffic at its minimum length (10 ns for ``erst_n`` and
       ``lrst_n``, 40 ns for ``crst_n``), ``lrst_n`` at 24 and ``erst_n`` at 6
       offsets across a transfer, all three together at 40 ns, also after
       random traffic and register writes, and a request waiting for the
       first cycle of ready after each. The offsets sample a transfer, they
       do not step through each of its cycles.
   * - R7
     - ``erst_n`` in full forced the mux to ``mclk_lo`` while the controllers
       stayed at 1066 MHz, and the forced select skipped the handshake and
       could cut a pulse near zero.
     - high
     - The selector moves only through its handshake, also under reset.
       ``erst_n`` alone leaves the select.
     - ``erst_n`` in mid-traffic in full, then searches checked against the
       model. ``erst_n`` at steps across the end of a change. ``crst_n`` at
       its minimum length while a change is busy, with the 440 ps pulse check.
     - passed: test=reset,seed=6 and seed=11 reset the engine in full in
       mid-traffic, the mode stays full, and later answers are checked
       against the scoreboard. They also reset the engine 34 times, 2 to
       6.25 ns after the last controller acknowledge of a change, and STATUS
       shows the new mode whenever CHANGE_BUSY reads 0. test=switch,seed=7
       asserts ``crst_n`` for 40 ns in four of its twenty changes, two soon
       after the MODE write and two just after the new select reaches the
       controllers, each while the controllers still run the old select.
       Every change finishes with the select and the latency taken at the
       MODE write (20 in full, 14 in econ), MODE, LAT_FULL and LAT_ECON read
       their reset values, and the answers and a timed search afterwards
       match the scoreboard. ``tests/run_eclk_pulse.sh`` runs the switch run
       at seeds 7 and 21 to 24 and every bench run at three seeds from zero,
       all-one and random starts, with no eclk or gated-branch phase under
       440 ps (shortest 0.469 ns).
   * - R8
     - At power-up the lock-table valid bits come up 1 behind a closed root
       gate. Reset holds occupancy at 0, so the gate never opens and the
       synchronous resets never act.
     - high
     - Root-gate enables are forced on during reset and for two cycles after.
     - Four-state simulation from X. Reset from a random state with every gate
       closed.
     - passed: ``tests/run_x_check.sh`` (Icarus, every register X at the
       start, no control output X after reset, then a register read and a
       search), which fails on a copy without the reset of ``csr_ack``. All
       ten bench runs pass from zero, all-one and random starts. No run
       forces every gate closed with the valid bits set.
   * - R9
     - From the ``mclk_hi`` pin to a south-west port register: 210 ps of muxes
       and gates, about 140 ps of trunk and 100 ps of leaves, 460 to 520 ps in
       LVT against 420.
     - high
     - One three-input selector with tclk as an input, side test muxes for its
       synchronizers, SLVT head and trunk on M5 and above, and a budget of
       130, 170 and 100 ps.
     - Trial clock tree on the first placed netlist. Insertion and skew script
       on every tree.
     - met on the final database of layout F5 (run S5, release 1.0,
       ``scripts/check_clock_tree.py`` on the extraction, full mode):
       insertion 276.3 to 330.2 ps and skew 53.9 ps at SS, 178.3 to
       218.5 ps and 40.2 ps at FF. On the routed F3 layout (run S3)
       insertion was 358.9 ps and skew 93.1 ps at SS, over the limit.
   * - R10
     - With ``lnk_rsp_ready`` registered, the block sees ready one cycle late
       and must drop valid between responses: 562 M/s at most.
     - high
     - ``lnk_rsp_ready`` drives the load enable of the response register, with
       a two-entry prefetch behind the egress FIFO.
     - Workload run measuring the search rate with the link always ready. A
       run with random ready and no lost response.
     - passed: test=workload,seed=1 measures 1,066.1 M/s at L = 16 in full
       with ready held at 1. test=backpressure,seed=8 runs ready at 50, 10,
       0, 70 and 30 percent, and every response is checked.
   * - R11
     - The command registers would have to hold the read at the edge that
       starts cycle 3, before the cycle-3 lookup has decided it, so data could
       not be on the ports at 3 + L.
     - high
     - Commands are loaded at the end of cycle 3, data returns at 4 + L and the
       egress write is at 7 + L, leaving 2 spare cycles.
     - Latency assertion (at most L + 9) in every bench run.
     - passed: all ten bench runs with the RTL assertion of exactly L + 7
       cycles from take to egress write. The bench times searches on an idle
       engine against L + 13 eclk and 6 lclk cycles, which include the FIFO
       crossings (bench_search_latency_ns 30.646 in sign-off).
   * - R12
     - The egress credit loop is about L + 14 cycles against 32 entries, so
       full rate holds only for L of 18 or less, and L is set by the
       controllers.
     - medium
     - None in hardware, since the requirements fix the egress FIFO. The rate
       as a function of L is specified, with L planned at 16 in full and 12
       in econ.
     - Workload at L = 16 measures 1,066 M/s. A run at L above 18 checks the
       specified rate and that no response is lost.
     - passed: test=workload,seed=1 (1,066.1 M/s at L = 16).
       test=latency,seed=5 measures 922.6, 643.9 and 495.1 M/s at L = 24, 40
       and 56 against 897.8, 631.8 and 487.4 M/s specified, and checks every
       response.
   * - R13
     - The Murphi model as planned had two keys, which can never run two
       chains at once.
     - medium
     - The pipeline model has two entries, one slot a bucket, a one-way stash
       and a kick limit of 2, with four keys (see S2).
     - Murphi pipeline model run.
     - passed: ``make model``, pipeline model with four keys at L = 1 and
       L = 2 (1,096,013 and 1,350,579 states) and the message model.
   * - S1
     - CRCs that differ only in seed are one affine map, so keys that collide
       in one channel collide in all four. Groups of 8 slots close, kicks
       cannot move keys out, and at 25% load about 1,230 keys find no slot,
       more than the 1,024-entry stash.
     - high
     - Four different irreducible CRC-22 polynomials and a CRC-8 for the
       stash set, with the 96 index bits linearly independent.
     - Reference model tests of irreducibility and rank 96. Bench case with
       keys built to collide in one channel.
     - passed: ``python3 model/test_hle_ref.py`` (27 tests, among them four
       distinct irreducible polynomials, rank 96, and the common collision
       of one polynomial with four seeds). test=update,seed=3 runs cliques 2
       and 3, which share only their channel 0 and 1 buckets. Every bench
       run checks each bucket write against the bench's own hash.
   * - S2
     - V1 in bucket a also hashes to b, V2 in b also hashes to a. X1 displaces
       V1 and X2 displaces V2. Each kick finds the other's bucket reserved and
       retries for ever.
     - high
     - A kick skips buckets that other entries have reserved and uses the
       rest, or its stash set if none is left.
     - Pipeline model with four keys: deadlock property, and the same model
       with the skip turned off must fail.
     - passed: both models hold liveness with the skip and fail it without
       (pipeline_no_skip, messages_no_skip). test=order,seed=4 runs two
       chains into each other's buckets.
   * - S3
     - The engine resumes after a clock switch by itself while the memory
       controllers still run on the old clock.
     - high
     - ``memN_clk_sel`` outputs and ``memN_clk_ack`` inputs. The engine resumes
       only when all four acknowledge the new select.
     - Switch test with the memory models clocked by their own muxes, which
       follow ``memN_clk_sel``, not by the block's eclk.
     - passed: test=switch,seed=7, twenty switches at random phase with
       inserts in flight, the controller clocks from the bench's own muxes on
       ``memN_clk_sel``, and no command while a channel switches.
       ``tests/run_eclk_pulse.sh`` with seeds 7 and 21 to 24: shortest eclk or
       gated-branch phase 0.469 ns.
   * - S4
     - A control reset alone changes the clock and the read latency under live
       traffic.
     - high
     - Active select and latency copies in eclk, loaded only by a drained mode
       change. ``crst_n`` alone keeps them, and they return to their defaults
       only when ``erst_n`` is asserted too.
     - ``crst_n`` alone in mid-traffic in full, searches checked against the
       model.
     - passed: test=reset,seed=6 and seed=11, ``crst_n`` alone for 40 ns in
       full at eight offsets of a register write with traffic in flight.
       STATUS keeps select 1 and latency 16, and the answers match the
       scoreboard.
   * - S5
     - After a link reset, old responses reach the link and match reused tags.
     - high
     - Passes in flight at ``lrst_n`` finish their table updates, their
       responses are discarded and their credits returned.
       ``lnk_req_ready`` stays low until they have left.
     - ``lrst_n`` alone in mid-traffic, with tags reused right after, and an
       access in the first cycle after ready rises.
     - passed: test=reset,seed=6 and seed=11, 24 link resets in
       mid-traffic, each with a search waiting for the first cycle of ready.
       The bench drops its outstanding requests at the reset, so any old
       response fails. Tags are not reused at once, since the bench's tag
       counter runs on.
   * - M1
     - ``read_slang`` turned the variable part-select write of a slot in the
       slot compare into an out-of-range shift, so every write into slot 1
       was lost in the RTL as Yosys reads it and in the netlist.
     - high
     - The bucket image is built with constant-select muxes.
     - Clean runs of the mutant check, on the RTL as Yosys reads it.
     - passed: the clean runs pass on the Yosys reading. Before the fix the
       stash, update, order and switch runs failed there.
   * - C1
     - With the layout's delays at SS, the selector's OR3 falls 25 ps slower
       than it rises, and the steady full-mode eclk low phase is 0.432 ns
       against 0.440 ns (``make eclk-pulse-sdf`` on layout F5, run S5).
     - high
     - The merge is a NOR3 and an inverter, SLVT NOR3x2 and INVx6 in layout,
       so that the slow edge of one stage meets the fast edge of the other.
       A trial copy of F4 with these cells gave 0.464 ns for 5 ps more
       insertion.
     - ``make eclk-pulse-sdf`` on the final database at SS and FF, and the
       bench's switch runs on the new RTL.
     - passed on layout F7 (run S7): ``make eclk-pulse-sdf`` gives a
       shortest phase of 0.462 ns at SS and 0.466 ns at FF, and each of its
       four bad inputs fails. ``tests/run_eclk_pulse.sh`` passes on the new
       RTL and the bench passes in sign-off. F7 itself is not signed off (the
       clocks row of the pending list).
   * - A1
     - Full mode, L = 16, searches and inserts at full rate. ``lrst_n``
       falls inside an eclk cycle. ``link_rst`` rose at once, since its
       synchronizer was cleared from the pin, and reached the take
       (``ingress_allow``), the cycle 3 commit (``s3_drop``) and the credit
       count as data, none of which it resets. One edge could take it in
       some of them and not others: ``in_flight`` then ends off by one and
       ``lnk_req_ready`` stays 0 for good, or a lock entry keeps its
       reservations with no key-buffer slot to release them.
     - high
     - The eclk and lclk reset synchronizers sample their pins, so every
       reset in those domains rises and falls at a clock edge. The cclk
       reset keeps its asynchronous assertion, since only registers that it
       clears read it.
     - Crossing check with the reset entries narrowed to the synchronizer
       stages; ``make link-reset`` (the engine's ``link_rst`` changes only
       at eclk edges, ready returns within L + 15 eclk cycles of the fall).
     - passed on the mended RTL: crossings 16 of 16 on a placed trial (10
       unlisted crossings on the old RTL), ``make link-reset`` seeds 13 and
       14 (8 of 8 resets away from an edge on the old RTL).
   * - W1
     - Full mode, L = 16, empty table, a new random insert at every link
       cycle, so that every write goes to channel 0. The rate was 0.167
       inserts a cycle at 22 entries and 0.166 at 8, not the 22 / 45 that
       the lock table allows. A bank asked for a bubble only after its write
       had waited 4 cycles and then not for 3, at even L every bubble met a
       staging write of its bank, and an insert that found its stash set
       reserved by another insert was replayed for up to L + 4 cycles.
     - medium
     - Write fetch into the channel's data register in any cycle in which
       the bank is free, bubbles asked from the staging write on, inserts
       and deletes taken only when a lock entry is sure to be free, and
       inserts that take no stash set (section Lock table).
     - test=insert_rate,seed=12 (at least 90% of entries / (2L + 13)) and
       ``make bench-rate`` at 8 and 22 entries.
     - passed: 0.500 a cycle at 22 entries, 0.186 at 8.
   * - W2
     - 8 entries, L = 16: 8 inserts, then only searches. While no entry is
       spare, a head seen for the first time waits a cycle for its opcode,
       so searches are taken every second cycle until the first entry
       retires, about 7 slots lost. 22 entries lose none.
     - medium
     - None in the RTL: the opcode from the FIFO's read data would put the
       take path back over its budget. The cost is stated in section
       Lock-table rate.
     - test=insert_rate,seed=12 and the workload run keep their rates.
     - open: stated, not mended.
   * - W3
     - The write data port registers load only on a fetch, and synthesis
       gates their clock with leaf gates that no insertion or port-skew
       budget holds.
     - low
     - Measured on the next layout at the port registers in full and econ
       at SS.
     - Sign-off's clocks and port budgets on layout F10 (run S11).
     - passed: the clocks group holds every port register within the window
       of its clock's mean arrival, and the slack group meets the port
       budgets in every mode at SS and FF.
   * - W4
     - The retire rule's example in section Protocol models is one cycle
       off the rule's own arithmetic, and the counter's convention (load
       cycle, last visible cycle) is not written.
     - low
     - The example now reads one cycle before the write, and section Retire
       rule gives the counter's load cycle and last visible cycle.
     - The pipeline model with the counter at L + 2, run again by hand on
       the current model (runs/model_check.rst).
     - done: document only.
   * - W5
     - "A channel that has fetched and sent skips the next cycle" can be
       built to block only the send, so that a stale pick is fetched again
       and its write sent twice.
     - low
     - The skip blocks the fetch too (the pick is not fresh in the next
       cycle), and an RTL check holds every fetched image to a waiting
       write.
     - Assertions in the insert engine, in every bench run.
     - passed in every bench run.
   * - W6
     - A rewind or a reset must make the ingress head new again, or the
       spare check uses the opcode of another request (a replay only).
       "Entries come free only by retiring" is untrue for a delete that
       misses and a dropped chain end.
     - low
     - Section Pipeline says that a rewind and a reset make the head new
       again (the RTL already does), and that an entry freed by a missed
       delete or a dropped chain end is counted only once it is idle.
     - None beyond the bench.
     - done: document only.
   * - W7
     - ``memN_cmd_wdata`` now carries a fetched image under reads, and the
       interface did not say that it is defined only for writes.
     - low
     - The interface says so.
     - None needed.
     - done.
   * - W8
     - Deletes of absent keys that map to one stash set, one committed every
       20 cycles or less at L = 16, with searches between. Their claims
       overlap, so a kick bound for that set bounces from the retry register
       for as long as they come, takes one pass slot in four and keeps its
       entry and buckets.
     - medium
     - Proposed: a stash-wait flag set by a bouncing kick, on which a
       delete of that set cancels.
     - A bench case of such a delete stream with a chain that ends in the
       stash.
     - open: stated in section Kicks, not mended.
   * - W9
     - The models' counterexample for the delete claim (a kick that reads a
       way just before a delete frees it and drops its key at a set with
       room) is no bench case, and the reference model allows that drop.
     - low
     - A test that sweeps a delete's commit against a chain's last kick
       into its full set, from 0 to 2L + 15 cycles at L = 16 in full.
     - ``make delete-claim`` (outside CI), on the RTL and on a copy without
       the claim, which must fail. The models' runs without the claim fail
       too. The bench's stash run sends a delete from lock entry 20 at seven
       steps around the last kick of a chain into its full set at L = 32,
       and fails when the victim is dropped after the delete read first.
     - passed on the RTL at every gap that occurs (47 of 48; gap 26 cannot
       occur). The copy without the claim drops the last victim with a way
       free at gaps 0 to 4. Only one chain runs and its stash write is
       sent at its earliest, so a stash write delayed by a busy bank is not
       covered. The stash run passes on the RTL and fails with entry 20's
       claim removed (mutant 94 of the mutant check, runs/mutants.rst).
   * - W10
     - No RTL check covers a kick for the stash that commits while another
       entry's delete write of the same set waits to be sent.
     - low
     - A checker bound into the lock table by the delete-claim test. It
       counts the delete from its commit at cycle 3, since without the claim
       the kick commits before the delete decides its write.
     - ``make delete-claim``.
     - passed: no flag on the RTL; on the copy without the claim it flags
       gaps 0 to 19. The checker is not in the bench runs.
   * - W11
     - The specification said that inserts never hold a set, which an
       update of a key in the stash does from 6 + L, and left the held set
       out of a new key's cancel causes.
     - low
     - Wording in sections Entries, Kicks and Lock-table rate.
     - None needed.
     - done.
