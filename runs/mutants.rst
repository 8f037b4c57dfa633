Mutants and coverage
====================

``signoff run signoff/hle.toml --only lock,design,bench,mutants`` first failed
before any mutant was drawn: with no mutant on, runs stash, update, order and
switch failed on the RTL as Yosys reads it.

.. code-block:: text

   error run: with no mutant on, run test=stash,seed=2 of hle_tb does not pass on the
   RTL as Yosys reads it: BENCH FAIL at 841.935 ns [stash]: tag 0x010 key
   193be7962a9a7d1ae1f8164ace: got INSERTED 0x00000, the case expects KICKED 0x00000

The first wrong output was at 548 ns, a channel 0 write with slot 1 all zeros.
read_slang had turned ``image[slot_copy*SLOT_W +: SLOT_W] = ...`` in the slot
compare into an out-of-range shift, so every write into slot 1 was lost, in
the netlist too. The slot image is now built with constant-select muxes
(commit e28a60c). The bench's resets were also moved to fall after time zero,
so that the reset synchronizers see an edge from an all-ones start.

With the fix, every run passes with no mutant on, from zeros, all ones and
random starts. New cases were added for the first survivors (an insert stream
among searches, which shows a missing write bubble as lost rate; third chains
into one stash set; searches of keys while they move; retire at L = 56;
stash updates and deletes; control-port noise).

.. list-table::
   :header-rows: 1

   * - Run
     - All modules
     - Control logic
     - Lines
     - Branches
   * - commit a038971
     - 25 of 30
     - 17 of 20
     - 99.5%
     - 98.4%
   * - ``make ci-function``, commit 88c22d7
     - 25 of 30
     - 17 of 20
     - pass
     - pass
   * - ``signoff run ... --only lock,design,bench,mutants``, commit d10bfc9
     - 26 of 30
     - 17 of 20
     - pass
     - pass

The bar over all modules is 26. The survivors change a clock gate's test pin
or enable (power only), the selector's test-mode side mux and a test-mode
reset bypass, an egress RAM read during reset whose data nothing uses, the
key buffer's write edge (no read comes within seven cycles of a write) and
one lock-gate enable term that the next stage's term covers. No short run
shows them at an output; they stand in the pending list.

The reset run now resets the engine at 34 steps between 2 and 6.25 ns after
the last controller acknowledge of a mode change, and the STATUS poll after a
MODE write fails when CHANGE_BUSY reads 0 with the old mode. This catches the
active-latency SETTLE mutant, which takes the bar (26 of 30). The clock-gate
survivors (the insert gate's enable or test pin stuck at 1) are caught by the
idle gate check of ``tests/run_eclk_pulse.sh``, which the mutant check does
not run: sign-off's design check refuses a bench that names signals inside
the design. The remaining survivors change test-mode muxes, the key buffer's
write edge, an idle egress RAM read in reset and one lock-gate enable term.

Survivors and their tests
-------------------------

We went through the seven survivors of the run above (four over all modules,
three in control logic) with a test for each where a short run can show it.
Where only the project's own checks can see a change, because sign-off's
bench may not name signals inside the design, we applied the survivor's
change to a copy of the RTL and ran every bench run through
``tests/eclk_pulse_check.sv`` on that copy, once, to see the check fail.

.. list-table::
   :header-rows: 1
   :widths: 8 30 62

   * - Mutant
     - Change
     - Test or reason
   * - 18
     - engine reset bypass inverted in test mode
     - Caught by the reset run. With ``test_mode`` high and ``crst_n`` high,
       STATUS must show INIT_BUSY while ``erst_n`` is low, also after 300
       tclk cycles, and INIT_BUSY clear 300 tclk cycles after it rises. The
       copy failed test=reset,seed=6 and seed=11 with "in test mode with
       erst_n low: STATUS 0x00001001, INIT_BUSY clear".
   * - 5
     - insert gate's test pin stuck at 1
     - Power only, no port sees it. The idle gate check counts gated clock
       edges in idle stretches. The copy failed it in all ten runs (first
       "clk_insert rises 81 eclk cycles into an idle engine, limit 80"), with
       every bench run passing.
   * - 99
     - insert gate's enable stuck at 1
     - As mutant 5, failed by the idle gate check in all ten runs.
   * - 97
     - ``s1_valid`` dropped from the lock gate's enable
     - No test. The gate then opens one cycle later for a lone pass, and the
       only capture it loses, at the end of stage 2, loads zeros unless a
       bucket or stash set is reserved, when ``entry_busy`` holds the gate
       open anyway. It removes edges, so the idle gate check cannot see it,
       and the copy passed every run and check.
   * - 22
     - tclk inverted into the ``mclk_hi`` side mux
     - No functional run reaches it. In test mode the three flops behind the
       side mux take tclk's other edge, and ``test_mode`` holds the enable
       that they feed at 0, so nothing leaves them until test mode ends, when
       they hold static values. Scan shift is checked on the netlist.
   * - 24
     - key buffer write on the falling edge of ``clk_issue``
     - No test. The write moves half a cycle earlier with the same address
       and data, which are registered on the rising edge, and the read of a
       slot comes L cycles after its write, at least 8.
   * - 104
     - egress RAM read enabled during a link-side reset
     - No test. ``read_pending`` and the prefetch are held in reset, so the
       data of such a read is never used, and the response register loads
       only from a read issued after reset. Sign-off sets such a change aside
       as an unused read when its analysis finishes in time.

The copy runs used Verilator with the kit's cell models, as
``tests/run_eclk_pulse.sh`` does. The copies for mutants 22, 24 and 104 also
passed every run, the pulse check, the idle gate check and the selector
synchronizer check, as their reasons predict.

The control reset at the MODE acknowledge (see Resets in the HLE
specification) was checked the same way on a copy whose ``mode_req``
synchronizer has four stages, which takes the request 6.25 ns after it rises
in econ. Both reset runs failed on it ("STATUS 0x00000c00 with CHANGE_BUSY
clear after the MODE write, expected select 1 latency 20"), and every other
run passed.

.. list-table::
   :header-rows: 1

   * - Run
     - All modules
     - Control logic
   * - ``signoff run ... --only lock,design,bench,mutants``, commit d10bfc9
     - 26 of 30
     - 17 of 20
   * - the same, with the test-mode reset and MODE acknowledge cases
     - 27 of 30
     - 17 of 20

The second run passed lock, design and bench (ten runs) and drew the same
mutants. Mutant 18 is now caught by test=reset,seed=6. Coverage was not run
with these changes.

Stash grant and a delete's claim at entry 20
--------------------------------------------

Two survivors of run S11's mutant check were logic that the bench reached but
did not load in the right way:

- 14 (all modules): in the stash grant's lowest-one search, the OR of
  entries 0 to 10 is lost above entry 11. While an entry of 0 to 10 and one
  of 12 and up wait for a stash write, and entry 11 does not, both are
  granted and marked sent, and one write is made to the ORed entry number.
- 94 (control logic): entry 20 never sets its delete claim. A delete at
  entry 20 then lets a kick for the stash commit behind it, read the set
  before the delete's write, and drop its key while the set has room.

The chains run now updates two stash keys of different sets from entries 0,
3, 6 or 10 and from entry 12, with deletes of absent keys in the entries
between, and 40 searches behind them so that both writes wait. Both keys are
searched after. The stash run fills stash set 0x36 from cliques 7 and 9 at
L = 32 and runs a chain of 32 kicks from entry 0 into the full set. Nineteen
deletes of absent keys take entries 1 to 19, and a delete of a key in the set
takes entry 20, sent at seven steps around the chain's last kick. The order
of the delete and the last kick is read from their bucket reads at the ports.
When the delete's read comes first the victim must be kept (no OVF_COUNT step,
every key of both cliques found). A reference chain with an absent key in the
delete's place must drop its victim, and it times the last kick, so the run
fails unless some delete lands 1 to 4 cycles ahead of it. On the RTL the
steps met 7, 6, 5, 5, 2, 1 and 1 cycles.

We applied each change by hand to a copy of the RTL and built the bench as
sign-off does. With the old bench the copy of 94 passed the stash, chains,
order and update runs. The copy of 14 already failed the old chains run,
while the mutant netlist passed it, since the RTL and the netlist runs do not
keep the same cycle timing there. With the new bench:

.. code-block:: text

   copy of 94, test=stash,seed=2: BENCH FAIL at 15054.780 ns [stash]: a victim was
   dropped at stash set 0x36 although the delete of 5419afb070c1c636fd98a7a8c8
   committed 5 cycles before the chain's last kick
   mutant netlist 14, test=chains,seed=13: BENCH FAIL at 21412.549 ns [chains]: tag
   0x51a op 0 key 008025716b18c240df340330c5: got HIT 0x9ddd8, expected HIT 0xf7a99

.. list-table::
   :header-rows: 1

   * - Run
     - All modules
     - Control logic
     - RTL bench time
   * - run S11, before the change (bench time from ``--only lock,design,bench``)
     - 26 of 30
     - 16 of 20
     - 8.7 s
   * - ``signoff run ... --only lock,design,bench,mutants``, commit 2cea42c
     - 27 of 30
     - 17 of 20
     - 10.0 s

The stash run grew from 5 to 21 us and the chains run from 23 to 24 us.
Survivors left: 5, 22 and 24 over all modules and 101, 103 and 109 in
control logic, as in the list above. Coverage was not run.

Stash clear and the controllers' acknowledges
---------------------------------------------

Two one-line faults outside the mutant check's draw passed every test of
``make ci`` on commit a6683e7:

- ``rtl/hle_stash.sv``: the stash clear after an engine reset steps its set
  down instead of up. It then clears sets 0x00 and 0xFF only and drops
  INIT_BUSY two cycles after the reset, so requests start at once and keys
  stashed before the reset are still found.
- ``rtl/hle_mode_ctrl.sv``: the settle state of a mode change ends on
  ``engine_idle`` alone, which is always true there. The change then ends one
  cycle after the switch, without waiting for the selector or for the four
  ``memN_clk_ack`` inputs.

The bench missed the first because no run stashed keys before an engine
reset and searched them after it, and none timed the first response or read
INIT_BUSY during the clear. It missed the second because the controller
model acknowledges within a few of its clock cycles, before the engine's
synchronizers could see a late acknowledge. Both faults are now patches in
``tests/cases/faults`` and ``[[fault]]`` entries of ``signoff/hle.toml``, so
the sign-off's faults check plants each one and requires the named run to
fail. Before the bench change that check failed:

.. code-block:: text

   FAIL  faults       0 of 2 items passed, 139 s
           fail stash_clear_down: no item of bench went from pass to fail
           fail mode_change_no_ack: no item of bench went from pass to fail

The reset run now fills 23 cliques to nine keys before the engine reset,
which stashes 23 keys in 20 sets other than 0x00 and 0xFF (the run fails
below 16 such sets). After the release it reads STATUS 16 eclk cycles in and
expects INIT_BUSY with the kept mode (0x00001005), fails a first response
earlier than 256 eclk cycles after the release, and searches every stashed
key after the clear, each of which must miss. The engine leaves reset at the
second eclk edge after the pin rises, so the clear cannot end before 257
cycles. The bound keeps one cycle of that for the synchronizer, and it leaves
out the pipeline and the egress crossing. On the RTL the first response came
268.8 ns (seed 6) and 267.7 ns (seed 11) after the release, against a bound
of 240.1 ns.

The controller model can now hold its acknowledge after its clock has moved.
In the switch run, 8 of the 20 changes (4 each way) hold the acknowledge of a
random channel for 100 to 500 ns, with 24 searches queued ahead of the MODE
write. From the new select on ``memN_clk_sel`` until the release no channel
may take a command, and every STATUS read that takes its value inside the
hold must show CHANGE_BUSY with the old ACTIVE_SEL and ACTIVE_LAT. The run
counts the held changes and the reads (8 and 56 on the RTL). The selector's
own wait is not seen at the ports, since the bench has no eclk, so the
acknowledge wait is what the run shows.

With the fault patched, ``signoff run --only faults`` printed:

.. code-block:: text

   stash_clear_down run/test=reset,seed=6: BENCH FAIL at 6273.766 ns [reset]:
   first response 34.705 ns after the engine reset's release, before the stash
   clear of 256 eclk cycles (240.128 ns) can end
   BENCH FAIL at 6303.590 ns [reset]: STATUS 0x00001001 early in the stash clear
   after an engine reset, expected 0x00001005
   BENCH FAIL at 6384.766 ns [reset]: key 08f650faa50c9524ff5cbb33e9 of stash set
   0x36 answers HIT after the stash clear of an engine reset
   mode_change_no_ack run/test=switch,seed=7: BENCH FAIL at 2051.166 ns [switch]:
   channel 0 command while channel 1 holds back its clock acknowledge

The first fault also fails the reset run of seed 11, and the second fails the
switch run only.

.. list-table::
   :header-rows: 1

   * - Run
     - Faults
     - All modules
     - Control logic
   * - ``signoff run ... --only faults``, bench of commit a6683e7
     - 0 of 2
     - not run
     - not run
   * - ``signoff run ... --only lock,design,bench,coverage,mutants,faults``,
       commit e977718
     - 2 of 2
     - 27 of 30
     - 17 of 20

Coverage passed in the same run. The twelve RTL runs took 9.8 s together
(10.0 s at commit 2cea42c). The reset runs grew from 35 to 42 us and
the switch run from 10 to 13 us. ``signoff run --only gatesim`` passed every
run on the synthesized netlist of this RTL from three random starts and from
all ones. Its final-netlist item failed, since no final database was built
for it, so the new cases have not run on F10's routed netlist.
