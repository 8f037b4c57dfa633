Switch test on the routed netlist
=================================

``make switch-netlist`` writes the netlist of the final database and runs the
bench's switch test under Verilator with the eclk pulse check and the idle
gate check watching the root clock nets. Each run changes FULL to ECON and
back ten times at random phase with inserts in flight. The run is zero-delay,
because Verilator reads neither SDF nor specify blocks. No run with SDF delays
was made.

First runs
----------

On run S3's database every run failed at the first insert.

.. code-block:: text

   BENCH FAIL at 449.271 ns [switch]: tag 0x000 op 1 key 34ba4029ee3454e854dcbfdef6: got MISS 0x00000, expected INSERTED or KICKED 0x00000
   BENCH FAIL at 22000.010 ns [switch]: watchdog: no response for 20 us with requests outstanding
   eclk clk_compare      524 edges, shortest phase 0.625 ns

The compare gate itself was not the cause. Its enable, clock and gated clock
followed the RTL run through reset and the first request, and the gate then
stayed shut because the engine was waiting for a response that never came.
The first difference at the ports came earlier. The netlist raised
``lnk_req_ready`` one eclk cycle before the RTL, and the first bucket read
left ten cycles after its request instead of eight, with its address one
cycle ahead of ``mem_cmd_valid`` and a different bucket index on channel 1
(``0c719d`` against ``1fa059``).

Cause
-----

The run read the kit's own cell models. Their flops and clock gates are UDP
tables, and Verilator turns each table row into a separate process with a
blocking assignment, so a flop's output changes while other processes of the
same clock edge are still being evaluated. We compared every flop of the
netlist at each falling clock edge between a run on the kit's models and a run
on non-blocking models. After reset the first flops to differ are the second
stages of the engine, link and control reset synchronizers
(``u_resets.u_engine_sync.stage[1]`` and its neighbours, at 42.1 ns). Both
stages of each synchronizer are asynchronous-reset flops on one clock leaf
(``clknet_leaf_23_eclk`` for the engine), and on the kit's models the second
stage took the first stage's new value at the same edge. From there the
engine left reset one cycle early and its pipelines drifted apart. The RTL run
does not show this, because its flops are ``always_ff`` blocks with
non-blocking assignments and only the root gates and a buffer come from the
kit.

Fix
---

The run now takes its cell models from ``scripts/asap7_sim_models.py``, as the
scan shift check does. The logic cells are the kit's own with the specify
blocks removed, every flop loads by a non-blocking assignment, and the clock
gate is a latch that is open while CLK is low with ``GCLK = CLK & latch``. The
database is unchanged. The run also names the physical netlist, which the
netlist writer now requires, and removes an old binary before it builds, so
that a failed build cannot run a stale bench.

Results
-------

Database ``build/flow/final/hle.odb`` of run S3, folder
``build/tests_switch2``, seeds 7, 21, 22, 23 and 24, each from zeros and from
a random start.

.. list-table::
   :header-rows: 1

   * - Cell models
     - Bench
     - Shortest eclk phase
     - Idle gates
     - Forced 0.2 ns glitch
   * - kit UDP tables
     - fail at the first insert in every run
     - 0.625 ns (runs stop at 22 us)
     - no stretch judged
     - not run
   * - non-blocking models
     - pass in 10 of 10 runs
     - 0.469 ns (limit 0.440 ns)
     - pass, 70 to 82 idle cycles judged per run
     - caught (``ECLK PULSE FAIL: 1 phases under 0.440 ns``)

The netlist run of seed 7 gives the RTL run's counts (2085 requests, 2085
responses, 8604 bucket reads, 1176 bucket writes) and the same edge counts on
every branch. The latest gated edge in an idle stretch reads one cycle less
than in the RTL run on clk_compare, clk_lock and clk_insert (24 against 25
cycles for clk_compare). We have not traced that difference. The build takes
about 3 minutes and a run about 15 seconds.

The netlist writer now also writes the physical netlist and needs its file
name, so the scan shift check's netlist step gives one too. The scan shift
check passes with that change (16 chains of 901 to 902 flops, seeds 1 and 2).

Not checked
-----------

- Delays. The run is zero-delay, so it shows the function of the netlist and
  the pulse widths of the selector, not the widths after the cell delays.
- The selector synchronizer check reads RTL registers and runs on the RTL
  only.
- Only five seeds were run on the netlist.
