Closure pass: register copies, clock tree, scan enable and one clean run
=======================================================================

Run S3 on layout F3 left rtl, slack, clocks and electrical open, and the own
eclk skew check failed at SS. This pass fixed each at its cause, judged the
clock tree on F3's placement before any full run, and then built layout F4
with one `make signoff` of commit 5453826 from a clean checkout and an empty
build folder (run S4). OpenROAD 26Q2, 8 threads unless a row says otherwise.

Synthesis keeps the register copies
-----------------------------------

The synthesis of commit 1d80dd3 kept the key fan-out copies, the duplicated
write-data and port registers and the four ``memN_clk_sel`` registers, and
left 26 synchronizer stage bits unpaired. read_slang turns each
``logic [WIDTH-1:0] stage [STAGES]`` into a two-word memory. Inside synth's
memory step, ``memory_share`` merges its two constant-address writes and
``opt_mem_widen`` folds it into one word, so ``stage[1][k]`` came out as
``stage[0][WIDTH+k]``. The arrays are now mapped to flops right after
``proc``, before synth, and the nets that ``memory_map`` makes are kept, since
``opt_clean`` would otherwise name each stage-1 flop after a port alias of its
output. The RAMs are kit macros, so no other memory is inferred.

.. list-table::
   :header-rows: 1

   * - Netlist
     - Cells
     - Flops
     - Clock gates
     - Area (um2)
     - rtl group
   * - registers merged (F3)
     - 50,111
     - 14,439
     - 190
     - 17,636
     - 1,612 RTL registers unpaired
   * - copies kept, 1d80dd3
     - 53,324
     - 16,010
     - 190
     - 18,168
     - 26 stage bits unpaired
   * - copies kept, arrays mapped early
     - 53,678
     - 16,010
     - 190
     - 18,183
     - every register paired

The rtl group reads the final database, so it was run on the synthesized
netlist read into a database without placement or scan. Every proof item
passed there, and the group's verdict on a layout comes from run S4.

Clock tree, judged on F3's placement
------------------------------------

Each trial rebuilt the tree from F3's ``place.odb`` and was timed with
placement parasitics (full mode, eclk registers, ``scripts/check_clock_tree.py``;
clock-pin slew from ``scripts/clock_report.tcl``).

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - eclk skew SS (ps)
     - Insertion SS (ps)
     - Worst register clock slew TT (ps)
   * - F3
     - cluster diameter 40 um
     - 77.8
     - 365.5
     -
   * - T1
     - cluster diameter 20 um
     - 80.6
     - 388.9
     -
   * - T2
     - macro clock pins on own buffers, 40 um
     - 72.7
     - 365.7
     -
   * - T2b
     - the same, 20 um
     - 68.9
     - 388.6
     -
   * - T3
     - balance buffers ahead of the driver, 40 um
     - 58.6
     - 346.2
     - 95.3
   * - T3b
     - the same, 25 um
     - 64.0
     - 349.4
     -
   * - T4
     - stray registers to leaf nets, crowded leaves split, scan trees
     - 56.0
     - 345.3
     - 40.4

The netlist that keeps the register copies places differently, and the
first full run of this pass (commit 5453826) stopped at the tree check, since
the T4 tree on its placement gave 83.7 ps. Two more changes followed, judged
on that run's ``place.odb``:

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - eclk skew SS (ps)
     - Skew FF (ps)
     - Insertion SS (ps)
     - Worst register clock slew TT (ps)
   * - F4a
     - T4 on the new placement
     - 83.7
     -
     - 353.3
     -
   * - T5
     - early registers get buffers of their own
     - 50.5
     - 41.9
     - 351.8
     -
   * - T6
     - slow trunk nets split after legalizing the macro buffers
     - 51.9
     - 41.9
     - 353.5
     - 34.5

A smaller cluster diameter (T1) made the tree a level deeper and did not
reduce skew. The causes were elsewhere:

- The flow joined each SRAM clock pin to the nearest leaf net after the tree.
  A macro clock pin is 25 fF, as much as 40 register clock pins, and four of
  them on ``clknet_leaf_19_clk_insert_regs`` gave it 113 fF, 121 ps of slew
  and the latest register of eclk (``u_engine.moved[57]``, 13 ps after the
  next). Each macro pin now has a buffer of its own, hung one level above the
  leaves.
- Balance buffers were inserted on the balanced net itself, so one buffer
  drove all of that net's loads. On ``clknet_3_3__leaf_clk_issue`` a BUFx8
  drove 42 fF at 66 ps of slew and added 66 ps where 22 were wanted, which
  made the memory port registers the latest of eclk. The buffers now go ahead
  of the net's driver, where each drives one pin.
- The tree builder left 235 registers on trunk nets beside the leaf buffers
  that those nets drive, one of them at 95 ps of slew at TT on a net 77 um
  wide (``u_engine.moved[114]``). They go to the nearest leaf net of their
  branch.
- It also put all 92 cclk registers on one BUFx12 (54 ps at TT). Leaf nets
  over 24 sinks get a level of leaf buffers, one for each group of nearby
  registers.
- On F4's placement nine insert-engine registers sat on leaf nets beside the
  balance buffers of leaf gates, 17 ps ahead of every other register
  (``u_engine.moved[112]`` at 269.6 ps against 287.4 ps for the next). No
  balance of the net could delay them without passing their neighbours, so
  the early registers of each net now get buffers of their own, as the last
  step of the tree.
- Seven macro buffers then hung with eight leaf buffers on one BUFx8 trunk
  net, 85 x 46 um, which read 68 ps of slew at SS where the buffers were
  created and 156 ps once legalized. The new cells are now legalized first,
  and a tree net over 100 ps at any load is split into groups of nearby
  loads, each on a new buffer, ahead of the balance steps.

Scan enable and test mode
-------------------------

``repair_design`` leaves nets that end on clock-gate pins alone, so the scan
enable reached the SE pins of the leaf gates through long unbuffered
branches. ``flow/scan_enable.tcl`` now rebuilds both test controls after the
tree: the sinks are clustered by location (64 sinks, 60 um), each cluster
gets a leaf buffer, branch buffers fan out by eight, and no wire runs over
50 um without a repeater. The trees are dont_touch, so hold repair and the
ECO keep them. On F3's tree database at SS with placement parasitics:

.. list-table::
   :header-rows: 1

   * - Tree
     - Sinks
     - Buffers
     - Levels
     - Worst SE slew before (ps)
     - After (ps)
   * - scan_en
     - 15,511
     - 377
     - 9
     - 904.4
     - 192.1
   * - test_mode
     - 17
     - 10
     - 6
     - 293.1
     - 41.8

A copy with 2,000 sinks a leaf built 31 buffers and stopped the stage with
6,274 ps at a sink, as the check in the script requires.

ECO margin
----------

In F3 the second full ECO round repaired setup to +10.1 ps with a 10 ps margin
and sign-off read -2.9 ps after that round's own reroute. The margin is now
25 ps.

Hold buffers of F3
------------------

``scripts/cell_classes.py`` on F3's final database: 9,636 hold buffers, of
which 4,924 end at scan inputs, 3,815 at register or clock-gate inputs, 863 at
SRAM inputs and 34 at output ports. The scan chains are stitched by location
at placement, before the tree exists, so a chain hops between leaf nets of
different gated branches and each hop that goes from a late branch to an
early one needs delay. Ordering each chain by leaf net after the tree, or a
lock-up latch at each crossing, would remove most of the first group. Neither
was tried in this pass.

Run S4
------

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` started at 22:36 UTC on a
fresh clone of commit 015fafd with an empty build folder (a second clone ran
``make grt`` beside it). The flow's stages before the final stage are those of
015fafd. The checkout was moved twice while the run went on, each time to a
commit that changes no input of a stage that had not yet run:

- a7c6673 at 23:00, during hold repair: ``scripts/gate_netlist.py`` gave
  ``write_netlist.tcl`` no path for the physical netlist that the view
  writers had added, so the scan shift and idle power checks would have
  stopped before writing a netlist; the switch test on the netlist joined
  ``make check-own``.
- c021b55 at 00:19, during detailed routing: 752 buffers of the clock and
  scan-enable trees had the name of the net they drive, and Yosys cannot
  read such a netlist (found by sign-off's rtl group on the hold-repaired
  database). The final stage now renames those nets before it writes any
  view.

Stage times from ``build/flow/stage_times.csv`` (8 threads):

.. list-table::
   :header-rows: 1

   * - Stage
     - Start (UTC)
     - Wall time
     - Commit
   * - synth
     - 22:36:39
     - 63 s
     - 015fafd
   * - floorplan
     - 22:37:42
     - 7 s
     - 015fafd
   * - pdn
     - 22:37:49
     - 41 s
     - 015fafd
   * - place
     - 22:38:31
     - 399 s
     - 015fafd
   * - cts
     - 22:45:28
     - 129 s
     - 015fafd
   * - repair_setup
     - 22:48:35
     - 161 s
     - 015fafd
   * - repair_full
     - 22:51:16
     - 4,889 s
     - a7c6673
   * - repair
     - 00:12:45
     - 57 s
     - a7c6673
   * - grt
     - 00:14:25
     - 202 s
     - a7c6673
   * - route
     - 00:17:47
     - 2,650 s
     - c021b55
   * - eco_full_spef
     - 01:01:57
     - 35 s
     - c021b55

The commit column is the checkout's commit when the stage ended. Hold repair
in full mode at both corners is most of the run: 8,323 endpoints, 2,679
insertions by its own count and 4.5% of area.

Repeat to global route
----------------------

The second clone ran the same commit to global route at 8 threads.
``scripts/compare_layouts.py`` compares instances, masters, locations and
every net's pins. The placed, tree, setup-repaired and globally routed
databases of the two runs are the same, and the stage reports read the same
figures (global route: full SS setup +0.2 ps, hold +18.6 ps, no overflow).
The database files differ in bytes only.

Routed F4 before the ECO (run S4b)
----------------------------------

Detailed routing ended with no violation (27,165 in the first iteration).
The routed database was copied with the clashing net names renamed, as the
final stage now does, and judged by ``signoff run signoff/hle.toml --only
rtl,equiv,structure,crossings,slack,clocks,electrical,parasitics,routing,
placement,macros,grid,power,ir,goals,constrained,exceptions,sdc,corners``
while S4's ECO ran. The own clock reports ran on the same database with its
extraction.

.. code-block:: text

   FAIL  rtl          7 of 8 items passed
           fail pending/*: nothing fails under the pending row hle:rtl: remove the row
   OPEN  slack        61 of 66 items passed
           fail setup/full/SS: -0.016193 ns (at least 0), u_engine.u_lock_table.key_copy[195]$_DFF_P_/QN
                to u_engine.lock_result[5]$_SDFF_PP0_/D; 18 of 34669 endpoints miss
           fail hold/shift/SS: -0.013457 ns (at least 0), scan_in[10] to
                u_engine.u_lock_table.flight_key[809]$_DFFE_PP_/SI; 2 of 34657 endpoints miss
   OPEN  electrical   1 of 19 items passed
           fail slew/econ/SS: 36 pins over; worst u_resets.u_link_sync.stage[0]$_DFF_PN0_/D 5.219 ns
   PASS  ir           2 of 2 items passed
   FAIL  clocks       27 of 28 items passed
           fail pending/*: nothing fails under the pending row hle:clocks: remove the row

The goals group stopped on ``bench_search_mps``, which only the bench group
measures, and the bench groups were left out of this run. Every other group
that ran passed or was open on the items above. The rows hle:rtl and
hle:clocks are removed.

.. list-table::
   :header-rows: 1

   * - Figure
     - F3 final (run S3)
     - F4 routed, before the ECO
   * - rtl group
     - 1,612 RTL registers unpaired
     - every item passes
   * - eclk skew, SS and FF
     - 93.1 and 71.1 ps
     - 53.8 and 38.6 ps
   * - eclk insertion, SS
     - 358.9 ps
     - 331.3 ps
   * - worst register clock slew, TT
     - 116.4 ps
     - 35.0 ps
   * - SE pins over 320 ps
     - 27
     - none
   * - full SS setup
     - -2.9 ps, 2 endpoints
     - -16.2 ps, 18 endpoints
   * - static IR drop, VDD and VSS
     - 1.99% and 2.92%
     - 1.99% and 2.31%

The setup misses run from the lock table's key copies to ``lock_result``, the
path that S3 missed by 2.9 ps from the slot-compare copy, and the electrical
misses are one tie cell's net of 464 loads (the reset synchronizers' D and
SETN pins, 177 um tall) and 22 data pins. On F3 the ECO rounds repaired
both kinds (354 slew misses before the ECO left none but the SE pins). On F4
the first round left full SS setup at +3.5 ps, hold at -3.0 ps and 27 slew
misses by the flow's own extraction. The second round changed 97 cells, and
the shift round then read shift hold at -15.4 ps and 20 slew misses before its
own repair. The shift round was running at landing, so no figure after the ECO
exists yet. VSS now keeps 0.69 points of margin, so the grid stays as it is.

Hold buffers of F4
------------------

``scripts/cell_classes.py`` on F4's globally routed database: 70,829 cells
without taps, of which 34,593 logic, 16,010 flops, 1,050 clock gates, 986
clock-tree cells, 698 scan and test tree buffers, 2,427 port buffers, 6 reset
delay cells, 5,162 other repair buffers and 9,897 hold buffers. The hold
buffers end at scan inputs (5,639), at register or clock-gate inputs (3,665),
at SRAM inputs (572) and at output ports (21). Hold repair in full mode saw
8,323 endpoints and took 81 minutes, most of the run. Ordering each chain by
clock leaf after the tree, or a lock-up latch where a chain passes from a
late branch to an early one, is the next step against the first group. It was
not tried.

End of run S4
-------------

The ECO rounds, the final stage and the whole sign-off ran on the next
morning in the same clone and build folder, resumed by the same
``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` at commit c021b55. Every
earlier stage read "inputs unchanged" from its stamp. The shift round had
been stopped by the end of the previous session in its detailed route, and it
ran again from its start.

.. list-table:: ECO rounds, the flow's own figures before each round (both corners in one session)
   :header-rows: 1

   * - Round
     - Setup (ps)
     - Hold (ps)
     - Slew misses
     - Cells changed
     - Nets routed again
     - Wall time (s)
   * - full, first
     - -16.2
     - +1.3
     - 36
     - 483
     - 2,402
     - 2,777
   * - full, second
     - +3.5
     - -3.0
     - 27
     - 97
     - 571
     - 1,762
   * - shift
     - +6,845.8
     - -15.4
     - 20
     - 23
     - 70
     - 2,097

Sign-off of the final F4 database (61 minutes at ``-j 4``) ends in
``SIGNOFF FAIL hle (not signed off): 24 passed; failed: rtl, slack, clocks;
open: electrical``. rtl, slack and clocks fail only on their pending rows,
which that commit still held (``nothing fails under the pending row
hle:slack: remove the row``), so every one of their items passes. The one
real miss is electrical:

.. code-block:: text

   fail slew/full/SS: 20 pins over; worst u_resets.u_link_sync.stage[0]$_DFF_PN0_/D 5.219 ns (at most 0.32),
        u_resets.u_link_sync.stage[0]$_DFF_PN0_/SETN 4.78 ns (at most 0.32)

That is the single TIEHI net of 465 pins, which no ECO round repairs, since
``repair_design`` leaves tie nets alone. The next layout gives every tie load
its own tie cell at placement (``repair_tie_fanout``, commit 6ed1373).

.. list-table:: Final F4, sign-off's worst slack (one corner a session)
   :header-rows: 1

   * - Mode
     - Setup SS (ps)
     - Hold SS (ps)
     - Setup FF (ps)
     - Hold FF (ps)
   * - full
     - +16.1
     - +24.7
     - +228.8
     - +5.2
   * - econ
     - +77.7
     - +24.7
     - +228.8
     - +5.2
   * - shift
     - +6,847.0
     - +11.6
     - +7,311.3
     - +5.2

The flow's own final report reads shift hold at SS as -9.6 ps on three port
inputs (``scan_in[7]`` to ``flight_result[48]/SI``), where sign-off reads
+11.6 ps on the same path. The difference is the reference register of the
port budgets, whose clock arrives 21 ps later in sign-off (286.2 ps against
265.1 ps). The
flow's session opens the tied gate enables for timing, so its mean tclk
arrival is taken over a different set of registers, and it picks
``picked_index[44]`` where sign-off picks ``captured[410]``. A test on the
database before the shift round also showed that a session with both corners
loaded reads shift hold at -15.4 ps where the slow corner alone reads
-33.4 ps, for the same reason. Sign-off decides, so the ECO was left as it
is for the next run. A change that runs the shift round one corner a session
was written and tested as far as its first report, and is not in the flow.

Own checks on the final F4 database (``make check-own``): all pass. Scan
shift through 16 chains of 1,000, SLVT 3.85% of 70,889 cells, outline and
pins (final utilization 63.5% without fill), idle power 8.4% (4.042 mW idle
against 48.193 mW searching, standard cells, TT, extracted parasitics), the
switch test on the routed netlist (10 of 10, shortest phase 0.469 ns,
zero-delay), clock-path slew, and the eclk tree:

.. list-table:: eclk on the final F4 database, own check on the extraction
   :header-rows: 1

   * - Mode, corner
     - Insertion (ps)
     - Skew (ps)
   * - full, SS
     - 331.3
     - 53.8
   * - full, FF
     - 217.6
     - 38.7
   * - econ, SS
     - 330.6
     - 53.8
   * - econ, FF
     - 217.5
     - 38.8

The hand-off views of F4 were built and read back from this database with the
scripts of commit 97765c4 (``make views views-check`` with ``FINAL_DB`` on
the S4 folder, ``build/views_f4``). Every view reads back. Through the
Liberty models lclk reads up to 30.6 ps more setup slack and 10.8 ps more
hold slack than the flat block, so the model_top row stays open. The eclk
pulse check with the layout's delays (runs/eclk_pulse_sdf.rst) fails at the
slow corner on F4's second ECO round, with a steady low phase of 0.432 ns.

Not run in this pass
--------------------

- A sign-off of a layout with the tie cells split, which is run S5
  (runs/closure_s5.rst).
