eclk pulses with the layout's delays
====================================

The requirements ask for no eclk pulse under 440 ps across a switch between
FULL and ECON. ``make switch-netlist`` shows this on the whole routed netlist
but zero-delay, since Verilator reads no SDF. ``make eclk-pulse-sdf`` repeats
the pulse check with the routed database's delays at the slow and the fast
corner. It simulates the clock cone of the netlist, not the whole block, so
the traffic part of the switch test (inserts in flight, results against the
reference model) stays on the zero-delay whole-netlist run.

How the check runs
------------------

- One OpenROAD session per corner reads the database, the kit's SS or FF
  Liberty for the L and SL cells with the macro Liberty, and the extraction of
  that corner, sets the constraints' driving cell on the inputs, and writes the
  SDF of the whole block (``scripts/write_clock_cone.tcl``). No case analysis
  is set, so the arcs from ``test_mode`` and ``scan_en`` are written as well.
  No OCV derate is applied.
- The same session walks back from the six root nets (``selected_clk``,
  ``eclk``, ``clk_issue``, ``clk_compare``, ``clk_lock``, ``clk_insert``)
  through logic and clock gates to the ports and to the registers clocked by
  eclk. A register clocked from a source port (the selector's enables and
  synchronizers) belongs to the cone with its D input. A register on an eclk
  branch is a boundary register, and the cone keeps its clock path back to the
  root, so the tree delay to it comes from the SDF as well.
- ``scripts/clock_cone.py`` writes the cone as a netlist, copies the kit's
  Verilog models of the cells that it uses from the PDK at run time, and cuts
  the SDF down to the cone.
- Icarus (``-gspecify -ginterconnect``) runs ``tests/eclk_cone_tb.sv`` with
  ``$sdf_annotate``, once with the minimum and once with the maximum column of
  the SDF triples, for each corner and for seeds 1, 2 and 3.

The kit's models do carry specify paths, and Icarus takes IOPATH and
INTERCONNECT delays into them. Four things had to be handled at run time:

.. list-table::
   :header-rows: 1

   * - Finding
     - Handling
   * - Icarus ignores the SDF ``TIMESCALE`` and reads the numbers in the
       cells' unit (ns), so a 30.8 ps arc became 30.8 ns in a first trial.
     - The cut SDF is written in ns.
   * - The models' ``timescale`` of 1ns/10ps rounds the delays to 10 ps.
     - The run-time copies use 1ns/1ps.
   * - Icarus stops on ``ifnone`` with an edge-sensitive path (set and reset
       arcs of DFFASRHQN, used by the engine reset synchronizer) and cannot
       parse OpenSTA's ``COND`` expressions.
     - The ``ifnone`` edge lines are dropped from the copies. Each arc takes
       the conditional delay that holds under the static inputs of the run
       (``test_mode``, ``tclk`` and ``scan_en`` at 0, through buffers and
       inverters), else the unconditional one. Three arcs take a conditional
       delay: the two side test muxes and the tclk gate.
   * - Icarus evaluates no timing checks and warns once per check (70).
     - TIMINGCHECK is left out of the SDF. Any other build warning fails.

The testbench starts both sources at a random phase, holds ``erst_n`` and
``crst_n`` low for 40 ns, and waits for eclk to settle on ``mclk_lo``. It then
makes 20 mode changes, ten each way. Each change loads the select register at
an eclk edge after 20 to 719 random eclk cycles, so the select meets the two
asynchronous sources at a random phase, and the next change waits until the
selector's enables, synchronized in eclk as in the mode control, show the new
source. The D inputs of the other boundary registers (the four gate enables,
the gate reset holds and the engine reset) take a random value every cycle,
which covers any enable pattern that the engine can give the root gates. Every
high and low phase of the six root nets is measured from the end of the
power-up reset.

A run fails on a phase under the limit, an unknown value on a watched net, a
net without edges, a switch that does not end within 100 ns, an eclk period
off its source after a switch, a select that does not follow the select
register, a selector delay of about zero (SDF not applied), any SDF message, a
missing result or a time-out. The cone check fails too when a pin of the cone
has no parasitics in the SPEF.

Results
-------

We ran the target on two databases:

- run S3's final database of layout F3 (``build/flow/final``, the target's
  default), folder ``build/eclk_sdf``, a cone of 84 cells with 7 boundary
  registers;
- layout F4 after the second ECO round of run S4 (``eco_again.odb``) with the
  extraction that run S4 wrote of it, through ``ECLK_SDF_DB`` and
  ``ECLK_SDF_SPEF_DIR``, folder ``build/eclk_sdf/s4``, a cone of 106 cells
  with 10 boundary registers.

The target takes about four minutes, most of it in the two OpenROAD sessions.
A run of 20 changes takes under two seconds in Icarus.

.. list-table:: Shortest phase in ns on the root nets, high / low, over both SDF columns and three seeds
   :header-rows: 1

   * - Net
     - F3 slow
     - F3 fast
     - F4 slow
     - F4 fast
   * - ``selected_clk``
     - 0.495 / 0.442
     - 0.482 / 0.456
     - 0.495 / 0.442
     - 0.481 / 0.455
   * - ``eclk``
     - 0.499 / **0.438**
     - 0.484 / 0.454
     - 0.504 / **0.432**
     - 0.482 / 0.453
   * - ``clk_issue``
     - 0.499 / **0.438**
     - 0.483 / 0.454
     - 0.500 / **0.436**
     - 0.483 / 0.454
   * - ``clk_compare``
     - 0.498 / **0.439**
     - 0.483 / 0.455
     - 0.498 / **0.439**
     - 0.483 / 0.454
   * - ``clk_lock``
     - 0.497 / **0.439**
     - 0.483 / 0.455
     - 0.500 / **0.437**
     - 0.483 / 0.454
   * - ``clk_insert``
     - 0.499 / **0.439**
     - 0.483 / 0.455
     - 0.498 / **0.438**
     - 0.482 / 0.454

Lines from the F4 runs:

.. code-block:: text

   slow_max_seed1: ECLK PULSE SDF FAIL: corner slow, 19790 errors, shortest phase 0.432 ns, limit 0.440 ns
   fast_min_seed1: ECLK PULSE SDF PASS: corner fast, shortest phase 0.455 ns, limit 0.440 ns
   ECLK PULSE SDF FAIL at 96.047 ns: eclk low phase of 0.432 ns, limit 0.440 ns
   note: selected_clk rises 0.058 ns after mclk_hi and 0.057 ns after mclk_lo
   ECLK PULSE SDF FAIL: shortest phase slow 0.432 ns, fast 0.453 ns, limit 0.440 ns, clock cone only

The check fails at the slow corner on both layouts and passes at the fast
corner. Every switch ends cleanly: the shortest phase within a switch window
(from the select register's change to four cycles after the new source is
seen) equals the steady shortest phase on every net, no high phase is shorter
than 0.481 ns, and each switch takes at most 11.4 ns from the change of the
select register's D input to the synchronized enables.

The bad inputs run at the fast corner, which passes without them, and each
fails on both databases as it must:

.. list-table::
   :header-rows: 1

   * - Bad input
     - F3
     - F4
   * - 0.2 ns pulse forced on ``clk_issue``
     - FAIL, 2 phases under the limit
     - FAIL, 3 phases under the limit
   * - limit 0.480 ns, above the ``mclk_hi`` half period
     - FAIL, 19,438 phases
     - FAIL, 20,255 phases
   * - select turned back within the handshake and forward again, 100 changes
     - FAIL, 37 phases, shortest 0.056 ns
     - FAIL, 39 phases, shortest 0.066 ns
   * - SDF file missing
     - FAIL, Icarus's ``SDF WARNING`` and the selector delay of zero
     - FAIL, the same

The turned-back select is a change outside the mode change sequence: the
select turns back one to six eclk cycles after a change and forward again one
to three cycles later. Both source enables can then be on at once, and the
selector itself gives the short phases. The mode control never does this,
since it holds the select from SWITCH until the change has ended.

Cause
-----

The short phases are the steady low phase of FULL, not a switch. The
specification (Clocks) takes every eclk phase as a whole source phase, the
shortest being 469 ps of ``mclk_hi`` at 50% duty. After the cell delays the
falling edge arrives later than the rising edge, so the high phase grows and
the low phase shrinks by the sum of the fall-minus-rise differences along the
path. On F4 at the slow corner (maximum column) that sum is 36 ps, and two
thirds of it is the selector's OR3:

.. list-table:: Cell arcs from mclk_hi to ``eclk`` on F4, maximum column, rise / fall in ps
   :header-rows: 1

   * - Cell
     - Slow
     - Fast
   * - ``port_mclk_hi12488`` (BUFx6f, SL)
     - 15.7 / 17.3
     - 9.3 / 9.6
   * - ``u_clocks.u_clock_select.u_gate_hi`` (ICGx2, SL)
     - 13.4 / 13.8
     - 7.9 / 7.9
   * - ``u_clocks.u_clock_select.u_merge`` (OR3x4, SL)
     - 25.4 / 50.0
     - 15.1 / 27.6
   * - ``clkbal_0_eclk12621`` (BUFx8, SL)
     - 23.3 / 28.6
     - 14.3 / 16.0
   * - ``clkbal_1_eclk12622`` (BUFx8, SL)
     - 19.9 / 23.1
     - 12.9 / 13.2
   * - ``u_clocks.u_free_buffer`` (BUFx6f, SL)
     - 17.9 / 19.2
     - 10.0 / 10.3
   * - sum of fall minus rise
     - 36.3
     - 14.9

469 - 36 = 433 ps, which the run shows as 0.432 ns on ``eclk``, since Icarus
rounds each delay to 1 ps. The gated branches pass one balance buffer
(``clk_issue``, ``clk_lock``) or none (``clk_compare``, ``clk_insert``)
between the OR3 and their root gate, and end at 436 to 439 ps. The OR3's
falling output is the slow rise of its NOR stage through three series PMOS,
so a fix has to balance the merge or the buffers below it (for example an
inverting merge with the inversion undone below it), or the limit has to be
stated at a duty cycle. The design and the specification are unchanged by
this record.

Final F4 database
-----------------

On the final F4 database of run S4 (``build/eclk_sdf/s4_final``) no cone pin
is without parasitics, since the final stage renames the nets that share a
cell's name, and the check fails on the phase alone: shortest phase 0.432 ns
at the slow corner and 0.453 ns at the fast corner, cone of 106 cells.

Fix trials
----------

Each candidate was applied to a copy of the final F4 database by an OpenROAD
session (master swap or an inserted cell, legalized with every other cell
locked), and the target was run on the copy. The routing and the extraction
were kept, with the SPEF driver of ``selected_clk`` moved to an inserted cell
and an estimate for its short new net, so these are trial figures and not a
re-extracted layout. No candidate is in the design.

.. list-table:: Shortest low phase in ns, slow and fast, and eclk insertion at SS
   :header-rows: 1

   * - Candidate
     - Slow
     - Fast
     - Insertion SS (ps)
     - Note
   * - OR3x4 SL (F4 as built)
     - 0.432
     - 0.453
     - 331.3
     -
   * - OR3x2 SL
     - 0.444
     - 0.459
     -
     -
   * - OR3x1 SL
     - 0.453
     - 0.460
     - 353.7
     - full SS setup 16.1 to 11.7 ps
   * - AND4x2 SL, inputs B to D tied high, after the OR3
     - 0.454
     - 0.466
     - 371.7
     - needs a tie cell
   * - balance buffers and free-branch buffer at BUFx4f
     - 0.436
     - 0.453
     -
     - buffers alone cannot reach 0.450
   * - NOR3x2 SL and INVx6 SL in place of the OR3
     - 0.464
     - 0.470
     - 336.4
     - slack, skew and slew counts unchanged, FF hold 5.2 to 4.9 ps

The inverting merge is balanced: the NOR3x2 falls in 17.8 ps and rises in
17.2 ps at SS on pin A, and the inverter after it rises about 3 ps slower
than it falls, which takes back part of the buffers' distortion. Every eclk
register moves by 4.7 to 5.1 ps at SS. Carrying it needs an RTL change in
the clock selector (``u_merge``), the generated clock's source in the common
constraints (which now finds the OR cell), and the tree settings that size
and count the clock root cells. That is a change of the frozen RTL and its
plan, so it waits for a design review and a full layout run.

Layout F7 with the inverting merge
----------------------------------

The NOR3 and inverter went into the RTL at commit 714eaae (design review row
C1) and through a full layout, run S7. ``make eclk-pulse-sdf`` on the final
F7 database (``build/flow/final`` of the run, cone of 103 cells with 10
boundary registers) passes:

.. code-block:: text

   net            slow                     slow, switches           fast                     fast, switches
   selected_clk   0.466 0.470              0.466 0.470              0.467 0.469              0.467 0.469
   eclk           0.475 0.462              0.475 0.462              0.467 0.469              0.467 0.469
   clk_issue      0.471 0.465              0.471 0.465              0.466 0.469              0.466 0.469
   clk_compare    0.466 0.470              0.466 0.470              0.467 0.470              0.467 0.470
   clk_lock       0.471 0.465              0.471 0.465              0.467 0.469              0.467 0.469
   clk_insert     0.468 0.467              0.468 0.467              0.467 0.469              0.467 0.469
   ECLK PULSE SDF PASS: shortest phase slow 0.462 ns, fast 0.466 ns, limit 0.440 ns, clock cone only

The four bad inputs fail on F7 as on F3 and F4 (forced glitch: 3 errors;
limit of 0.480 ns: 50,960 errors; select turned back: 38 errors, shortest
phase 0.051 ns; missing SDF: one SDF message). The shortest phase moved
from 0.432 ns on F5 to 0.462 ns at SS; the trial on F4 had given 0.464 ns.

Not checked
-----------

- The whole block with SDF. The traffic part of the switch test, the idle gate
  check and the comparison with the reference model stay on the zero-delay
  whole-netlist run.
- Clock pins below the root nets. The cone keeps only the tree path to each
  boundary register, and the leaves, where the tree adds its own distortion,
  are not watched.
- The source clocks are ideal at 50% duty. No OCV derate, no jitter and no
  duty-cycle error of the PLLs is applied.
- Timing checks of the cells (setup and hold at the synchronizers and clock
  gates), which Icarus does not evaluate. They are left to static timing.
- SHIFT mode (``test_mode`` at 1) was not simulated.
- A power-up reset (``erst_n`` and ``crst_n`` together) in the middle of a
  change turns the select back to ``mclk_lo`` at once, which the specification
  (Mode change) allows. The target does not simulate it.
- On F4 the SPEF leaves 52 cone pins without parasitics, all on leaf clock
  nets of boundary registers and on ``scan_en`` and ``test_mode`` nets, none
  on the path from the source pins to the root nets. The reader reports the
  internal nodes of nets that share a cell's name as missing pins of that
  cell (``clknet_leaf_3_eclk_split1:204``), and the final stage now renames
  such nets. The target therefore fails on that database for this reason as
  well. F3's database has none.
- The final database of run S5 has not been checked yet at the time of this
  record.
