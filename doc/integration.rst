HLE integration notes
=====================

The HLE is one cuckoo hash-lookup engine of the search coprocessor, a flat
ASAP7 block of 167.4 x 216.54 um with 15 SRAM macros. These notes give what the
chip team needs to place, connect and time it. The ports and registers are in
the HLE interface, and the design behind them in the HLE specification.

The figures below come from sign-off run S11 on layout F10 (SIGNOFF PASS)
and from the hand-off views written from it.

Views
-----

``make views`` writes the views under ``build/views`` from the final database
(``FINAL_DB``, ``FINAL_GDS`` and ``VIEWS_DIR`` name other ones), then reads
every view back and fails if one does not read back whole.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Contents
   * - ``hle.gds``
     - The final GDS with fill, tap and decap cells, as sign-off's drc and
       lvs read it. Cells are kept as instances.
   * - ``hle.lef``
     - Abstract: outline, signal pins, VDD and VSS on M9, and an obstruction
       over the whole outline on M1 to M8.
   * - ``hle.v``, ``hle_physical.v``
     - Netlist without and with the physical-only cells (tap, fill, decap).
       The physical one has the supply connections.
   * - ``spef/hle_slow.spef``, ``spef/hle_fast.spef``
     - The final extraction. ASAP7 has one set of RC rules, so both files are
       the same extraction.
   * - ``lib/hle_full_slow.lib`` and ``_fast``, ``lib/hle_econ_slow.lib`` and
       ``_fast``
     - Liberty timing models, one OpenROAD session each with one corner
       loaded.
   * - ``sdc/hle_full_slow.sdc`` and ``_fast``, likewise ``hle_econ`` and
       ``hle_shift``
     - The block's constraints of each mode, written out on the final layout
       as plain SDC, one file for SS and one for FF. Each port budget names
       the port register nearest the mean clock arrival at that corner
       (``u_egress.response[10]`` for the link at SS and
       ``u_egress.prefetch[0][4]`` at FF on F10), so a corner must be timed
       with its own file. They need no other file.

The read-back uses the tools that the chip team would use. KLayout reads the
GDS and holds its outline and pin labels to the LEF. A fresh OpenROAD database
reads the LEF with the kit's LEFs and holds every pin to its edge and layer,
and then links each netlist against the LEF's pins. OpenSTA reads each SDC on
the netlist and SPEF, and each model in a small top (below).

The SRAM macros have typical-only, abstract views. Every arc of the models
that passes a macro, and every power and IR figure that includes them, is an
estimate. Each model says so in its ``comment`` attribute and in the notes at
its head.

Placement and pins
------------------

Every signal pin lies on the edge that faces its partner:

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Layers
   * - west
     - ``mem0_*``, ``mem1_*``
     - M4, M6
   * - east
     - ``mem2_*``, ``mem3_*``
     - M4, M6
   * - south
     - ``lnk_*``
     - M5, M7
   * - north
     - ``csr_*``, clocks, resets, ``test_mode``, ``scan_*``
     - M5, M7

The block uses M1 to M7 for signals and M8 and M9 for its grid. The chip must
route nothing over the block below M9. On M9 the block has only its supply
straps, so the gaps between them are free.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period (ps)
     - Clocks
   * - ``mclk_hi``
     - memory PLL, 1066 MHz
     - 938
     - eclk in full mode
   * - ``mclk_lo``
     - system PLL, 800 MHz, asynchronous to ``mclk_hi``
     - 1,250
     - eclk in econ mode
   * - ``lclk``
     - link PCS, asynchronous
     - 888
     - link side of both FIFOs
   * - ``cclk``
     - management, asynchronous
     - 5,000
     - control registers
   * - ``tclk``
     - tester
     - 10,000
     - every register while ``test_mode`` is 1

eclk is the output of the block's glitch-free selector, which passes
``mclk_hi`` or ``mclk_lo``, and then four root gates and a free-running branch.
Both sources must toggle during the power-up reset, at least four cycles each,
because the selector cannot turn off a stopped source. The HLE interface
(Resets) gives when a source may stop at other times. A mode change gives no
eclk phase shorter than a source phase. The cell delays on the way to the
registers stretch the high phase and shorten the low phase, by 9 ps at SS
(an ``mclk_hi`` low phase of 469 ps arrives as 460 ps) and 3 ps at FF on
F10, before any duty error of the source.

The memory controllers must run from the same source as eclk and should match
the block's eclk insertion, from the ``mclk_hi`` or ``mclk_lo`` pin to the
registers through the selector and root gates (limit 420 ps):

.. list-table::
   :header-rows: 1

   * - Figure (run S11, F10)
     - SS
     - FF
   * - eclk insertion, latest register
     - 348.1 ps
     - 231.3 ps
   * - eclk skew over all 15,693 registers
     - 57.1 ps
     - 45.2 ps
   * - eclk mean arrival at the port registers
     - 310.8 ps
     - 201.7 ps
   * - eclk port register furthest from the mean (2,148 registers)
     - 26.1 ps
     - 21.2 ps
   * - lclk mean arrival, furthest port register (215)
     - 207.5 ps, 15.1 ps
     - 133.7 ps, 10.2 ps
   * - cclk mean arrival, furthest port register (57)
     - 97.0 ps, 14.9 ps
     - 61.0 ps, 9.7 ps

The insertion and skew rows come from the clock report of ``make signoff``,
and the port register rows from sign-off's clocks group, both in full mode.

Port timing
-----------

Every memory and control port is registered next to its pin. External delays
count from the mean clock arrival at the block's registers, so the insertion
delay is not part of a budget, only the registers' spread around the mean.
Minimum external delays are 0 from the same reference.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input and output delay, max (ps)
   * - ``mem*_rdata``, ``mem*_cmd_*``, ``mem*_clk_sel``, full
     - eclk from ``mclk_hi``
     - 375 (40% of 938)
   * - the same, econ
     - eclk from ``mclk_lo``
     - 500 (40% of 1,250)
   * - ``lnk_*``
     - lclk
     - 445
   * - ``csr_*``
     - cclk
     - 2,750

``memN_clk_ack`` and the resets are asynchronous and enter synchronizers.
Their wires are bounded to one engine cycle (acknowledges) or 888 ps (resets)
without a hold check. ``csr_wdata[31:6]`` is not read by the block.

The mode SDCs state these budgets against a named register whose latency is
nearest the mean at the corner of the file. The models relate every arc to the clock
pin (eclk ports to ``mclk_hi`` in full and ``mclk_lo`` in econ) and give, in
their notes, the reference register and its early, late and mean latency at
their own corner:

.. list-table::
   :header-rows: 1

   * - Clock (F10 views)
     - SS early / late / mean (ps)
     - FF early / late / mean (ps)
   * - eclk, full
     - 277.9 / 333.5 / 305.3
     - 181.8 / 217.0 / 199.0
   * - eclk, econ
     - 277.9 / 333.5 / 307.1
     - 181.8 / 217.0 / 200.6
   * - lclk
     - 172.1 / 199.8 / 185.9
     - 116.8 / 134.3 / 125.5
   * - cclk
     - 81.5 / 94.9 / 91.9
     - 52.6 / 60.4 / 58.5

To time the block through a model, launch the inputs from a clock with this
latency (early and late), capture the outputs on a clock with the late latency
alone, and propagate the real clock to the model's clock pin. The block's own
timing reads an output's setup against the reference register's late latency.
Against the early one, every eclk output reads 38 ps (FF) to 62 ps (SS) below
the flat block. The models keep one clock-to-output time, the late one without
the derate, so outputs are captured at the late latency in hold as well.
OpenSTA subtracts the model's clock-tree path from an ideal clock at the pin,
which puts every input check about one insertion delay early.
write_timing_model leaves out the 5% OCV derate, so each input's setup and
hold constraints carry what the derate takes from that input's worst path
inside the block, up to 25.1 ps on F10, as the model's notes state.

``make views-check`` drives each budgeted input of its top with the block's
driving cell, as the flat block is timed. A chip top counts its own drivers
instead. It compares the worst slack of each clock and the slack of each
budgeted port with the flat block, and fails where the top reads more than
10 ps above it, except in output hold. On the F10 views it reads lclk setup up to 6.0 ps above the flat
block's port paths at SS (2.6 ps at FF), and lclk hold 0.6 ps below (0.1 ps
at FF). The eclk figures are 3 to 22 ps and the cclk setup figures 18 to
35 ps pessimistic. Port by port, only link and control inputs read setup
above the flat block (up to 6.0 ps and 3.6 ps at SS). Most of the eclk
difference is at the inputs, where the flat block takes back the OCV of the
selector path that the reference register shares with the capturing register
(18.4 ps at SS, 10.8 ps at FF). A model has no such path. At ``csr_rdata``
and ``csr_ack`` the model's clock-to-output time is about 30 ps above the
block's own, so their hold reads up to 40 ps above the flat block at SS
(17 ps at FF), where they have 300 ps of hold slack (150 ps at FF).

Mode change
-----------

Firmware changes the mode once after memory training:

#. Pause searches and wait until the link has no request outstanding. Inserts
   in flight and kick chains may go on, and the stash and lock state stay
   live.
#. Write MODE (SEL 1 for full, 0 for econ). LAT_FULL or LAT_ECON must already
   hold the memory latency of the new mode, since the value at the MODE write
   is the one loaded.
#. The engine stops starting passes, lets waiting writes go out, and when it
   is idle drives the new select on all four ``memN_clk_sel``. The selector
   then moves eclk, which stays low for 7.8 ns from full to econ and 7.5 ns
   back (10.0 and 9.7 ns when a synchronizer resolves late).
#. Each controller switches its own clock mux and returns the source it runs
   on on ``memN_clk_ack``. The engine resumes only when all four acknowledges
   and the selector's enables equal the new select.
#. Poll STATUS until CHANGE_BUSY reads 0, then resume searches. ACTIVE_SEL and
   ACTIVE_LAT then show the new mode.

No command reaches a controller that still runs on the old clock. A second
MODE write during a change is taken after the change ends.

Resets
------

Each reset is released through a synchronizer in every clock it reaches.
``erst_n`` and ``lrst_n`` are also sampled on assertion, so they act two or
three clock edges after the pin falls, and ``crst_n`` acts at once. No port
accepts a transfer while the logic behind it is in reset.

.. list-table::
   :header-rows: 1
   :widths: 20 14 66

   * - Reset
     - Minimum
     - Effect when asserted alone
   * - ``erst_n``
     - 10 ns
     - Engine pipeline, lock table, insert queue, retry register, both FIFOs,
       counters and overflow registers. The stash is cleared after release
       (256 cycles, INIT_BUSY). The selector, MODE, the latency registers and
       the active mode are kept.
   * - ``lrst_n``
     - 10 ns
     - Both FIFOs and the link-side registers. Passes that committed finish
       their table updates without responses, and ``lnk_req_ready`` stays 0
       until they have left the pipeline.
   * - ``crst_n``
     - 40 ns
     - Control port, MODE, LAT_FULL and LAT_ECON. The engine keeps running in
       its active mode.
   * - ``erst_n`` and ``crst_n``
     - 40 ns
     - The power-up reset: everything above, and eclk returns to ``mclk_lo``
       (econ, latency 12). The HLE interface (Resets) gives when the
       controllers must run on ``mclk_lo`` after it.

The minimum lengths are eight cycles of the slowest clock that a reset reaches
in functional mode. The block does not clear the bucket memories, so the
system clears them through the controllers after power-up and after an
``erst_n``.

Power
-----

The supplies are VDD and VSS, on M9 straps 1.6 um wide every 10.8 um for each
net that run north-south over the whole block. The chip grid must reach every
M9 strap. The block's static IR drop limit is 3% of the supply at this level,
and the chip's drop adds to it.

.. list-table::
   :header-rows: 1

   * - Figure (run S11, F10)
     - Value
   * - IR drop, VDD
     - 1.98% (13.9 mV), at an ingress FIFO macro
   * - IR drop, VSS
     - 2.18% (15.2 mV), at a clock gate and a leaf clock buffer on the east
       edge
   * - Power at the sustained-search workload, full, TT
     - 119.6 mW (sign-off's power group)
   * - Standard-cell power, searching and idle (link idle, full, TT)
     - 45.9 mW and 3.8 mW (8.4%)

The requirements assume 2 mW a macro at 1066 MHz. Sign-off's activity gives
the macros more (up to 8 mW for a FIFO macro), and the IR figures above use
those. Every macro figure is an estimate, since the macros' Liberty is typical
only.

Test
----

``test_mode`` is static during scan test. With ``test_mode`` at 1, ``tclk``
clocks every register, the clock gates are open and the reset synchronizers
are bypassed. ``scan_en`` at 1 shifts the chains, and it is held at 0 in the
functional modes.

The 16 chains run from ``scan_in[i]`` to ``scan_out[i]``, 16,098 scan flops in
chains of 1,006 or 1,007 (run S11). ASAP7's scan flop has only an inverted output,
so a chain inverts its data once for every flop. In shift mode the tester
drives and samples every port on ``tclk`` with 2 ns of external delay from the
mean arrival.

Known limits
------------

- Full search rate needs a memory latency of 18 cycles or less. Above that
  the rate is about f(eclk) x 32 / (L + 14).
- The eclk low phase with the layout's delays on the clock cone is 0.460 ns
  at SS against 0.440 ns on F10, so a source duty error of up to 20 ps
  reaches the registers within the specification. The check covers the
  clock cone only, with SDF delays (runs/closure_s11.rst).
- The macro models are typical only, so timing through them, macro power and
  IR drop are estimates.
- The views were written and read back on the final F10 database of run S11.
- Not run: timing of the block inside a chip netlist, and any corner other
  than SS, TT and FF at sign-off and SS and FF for the views.
