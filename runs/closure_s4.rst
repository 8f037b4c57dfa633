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
