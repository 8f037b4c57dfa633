Run S11: layout F10 of the mended RTL, from one clean make signoff
==================================================================

Run S11 lays out the RTL with both mends, the reset assertion and the
write scheduling (runs/reset_assertion.rst, runs/closure_s10.rst), and
signs it off in one ``make signoff`` of one commit. It follows run D1,
which took a first version of the mended RTL to the first ECO round by
hand and led to the global-route stage's second full route and to the
timing changes of the new logic in the RTL.

How the run was made
--------------------

``make signoff THREADS=12 SIGNOFF_FLAGS=--record`` in a fresh clone of
commit 8ba44d0 with ``build`` linked to an empty folder, started at 18:55
UTC. The checkout did not move during the run, and no stage was run by
hand. The machine has 15 cores and 47 GB. From the final stage on, the
pictures, the eclk pulse check with SDF delays, the hand-off views and a
preview of the own checks ran beside sign-off in a second clone, reading
the final database only.

.. list-table:: Wall time of each stage of S11 at 12 threads (``build/flow/stage_times.csv``)
   :header-rows: 1

   * - Stage
     - Seconds
     - Note
   * - synth, floorplan, pdn
     - 100, 13, 62
     - 54,437 cells with the 15 macros
   * - place
     - 530
     - placed utilization 59.8%; full SS setup +9.1 ps with ideal clocks
   * - cts
     - 201
     - eclk skew 51.3 ps and insertion at most 363.7 ps at SS
   * - repair_setup, repair_full, repair
     - 242, 937, 73
     - full SS setup -1.4 ps on one endpoint, hold met at every corner
   * - grt
     - 418
     - no overflow (33.1% of the resources used); full SS setup -5.1 ps
   * - route
     - 2,625
     - no violation
   * - eco_full
     - 6,053
     - 506 cells changed, 2,362 nets; routed whole after DRT-1231
   * - eco_again
     - 1,509
     - 30 cells changed, 183 nets; incremental route clean
   * - eco (shift)
     - 1,026
     - 11 cells changed, 15 nets; incremental route clean
   * - eco_vt, final
     - 50, 77
     - no pin over the slew stage's margin, no driver swapped
   * - extractions
     - 46 to 55 each
     -

The flow reached the final database in 4 hours, against 5 h 20 min for
S9's flow part at 8 threads on a faster machine. The first full ECO round
is again the longest stage. Its incremental route stopped with DRT-1231 on
a scan-enable pin that the round had not changed:

.. code-block:: text

   [ERROR DRT-1231] Pin u_engine.moved\[101\]$_DFF_P_/SE does not have access point
   eco: full incremental route left a stop (DRT-1231), 67391 nets to be routed again whole
   eco_route: eco_full routed whole, no violation

S9's two stops were on scan-enable pins too (``key_copy[275]``,
``pending[700]``). The pin access of SE pins next to changed cells is thus
the likely cause, which was not traced inside the router.

.. list-table:: ECO rounds, the flow's own figures on the extraction before each round
   :header-rows: 1

   * - Round
     - Setup (ps)
     - Hold (ps)
     - Slew misses
     - Cells changed
     - Nets routed again
     - Route
   * - full, first
     - -20.3
     - +1.3
     - 18
     - 506
     - 2,362
     - stopped (DRT-1231), whole
   * - full, second
     - +12.8
     - +4.6
     - 4
     - 30
     - 183
     - incremental, no violation
   * - shift
     - +6,836.9
     - -4.5
     - 2
     - 11
     - 15
     - incremental, no violation

Neither RSZ-0074 nor GRT-0116 came up. The final stage's own report read
full SS setup +19.5 ps, econ +81.9 ps, and hold at least +4.2 ps (shift,
FF).

Sign-off
--------

``signoff run signoff/hle.toml --out build/signoff -j 4 --record`` on
S11's final database started at 22:55 and passed every group in 1 h 22 min
(the clocks group last, at 4,911 s), writing runs/signoff.csv:

.. code-block:: text

   PASS  crossings    16 of 16 items passed, 100 s
   PASS  lvs          7 of 7 items passed, 195 s
   PASS  electrical   19 of 19 items passed, 750 s
   PASS  slack        66 of 66 items passed, 752 s
   PASS  bench        19 of 19 items passed, 923 s
   PASS  ir           2 of 2 items passed, 1591 s
   PASS  rtl          7 of 7 items passed, 1617 s
   PASS  gatesim      24 of 24 items passed, 3257 s
   PASS  drc          3 of 3 items passed, 3586 s
   PASS  mutants      2 of 2 items passed, 3922 s
   PASS  clocks       27 of 27 items passed, 4911 s
   SIGNOFF PASS hle: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: bench_search_mps=1066.1 bench_search_latency_ns=30.296 bench_insert_rate_per_cycle=0.5 synth_cells=54422 die_area_um2=36249 core_area_um2=34609 cell_area_um2=11509 wire_length_um=8.6622e+05 power_mw=119.63 period_ns=0.938 setup_slack_ns=0.019452 hold_slack_ns=0.005139 timed_endpoints=1.083e+05 exceptions=36 excepted_endpoints=636 max_delays_ns=3.076

The crossings group passes with the reset entries narrowed to the
synchronizer stages, which is the check that fails on the RTL before the
reset mend. The worst data-pin slew is 285.2 ps at SS (``_57429_/A1``),
so the slew stage had nothing to do. Static IR drop is 1.98% on VDD, at
an ingress FIFO macro, and 2.18% on VSS, at a clock gate and a leaf
clock buffer on the east edge. Mutants: 26 of 30 over all modules and 16
of 20 in control logic. The survivors are mutants 5, 14, 22 and 24 and,
in control logic, 94, 101, 103 and 109, as in the last function run of
this RTL. Coverage leaves
five branch points unreached.

Timing of the mended logic
--------------------------

The worst full-mode setup path at SS (+19.5 ps, runs/worst_paths_f10.rst)
runs from a key copy of the lock table into ``lock_result[11]``, the lock
match of a search, as on F9. The twenty worst eclk endpoints of the final
stage's report are lock-match results, victim registers of the result
select, the overflow count, two clock-gate enables and one register of the
write scheduler (``u_insert_engine.picked_index[16]``, +25.5 ps). D1's worst
paths, into the staging bank's address and the ingress FIFO's read
address, are not among them. Hold at FF is +5.1 ps, from ``buffer_in[1]`` into a
lock-table pending register.

The write-data port registers behind their inferred leaf clock gates
(design review row W3) are held by sign-off's clocks group, which checks
every port register against the window of its clock's mean arrival.
The group passed (27 of 27 items), so those registers lie within the
window. The worst register clock pin at TT reads 49.2 ps
(``u_engine.spare_two``, one of the spare-entry registers of the mend),
against 36.7 ps on F9 and the 60 ps limit, in the project's own clock
report.

.. list-table:: Cells of F10 (``scripts/cell_classes.py`` on the final database)
   :header-rows: 1

   * - Class
     - F9 (run S9)
     - F10
   * - logic, with the tie cells
     - 35,099
     - 35,746
   * - flops
     - 16,010
     - 16,100
   * - clock gates
     - 1,037
     - 1,080
   * - clock tree
     - 1,355
     - 783
   * - scan-enable and test-mode trees
     - 639
     - 652
   * - hold buffers
     - 5,054 (384 at scan inputs, 569 at SRAM inputs, 34 at output ports)
     - 5,344 (321 at scan inputs, 946 at SRAM inputs, 34 at output ports)
   * - port buffers
     - 2,427
     - 2,425
   * - other repair buffers
     - 5,596
     - 5,087
   * - reset delay cells
     - 6
     - 6
   * - total without taps, fill, decap and macros
     - 67,223
     - 67,223

The totals are equal by chance, from different mixes. The mended RTL has
90 more flops and 43 more clock gates, not traced register by register. The clock tree has 572 fewer cells, as counted by the
script's class of tree buffers and inverters; eclk insertion at SS fell
from 362.4 to 348.1 ps. The tree was not compared with F9's buffer by
buffer, since F9's database is not on this machine.

Own checks
----------

``make check-own`` passed after sign-off, with the figures of the preview
that ran beside it on the same database, and ``make signoff`` ended at
00:44 UTC, 5 h 49 min after it started, with no error: scan shift through 16 chains of
1,006 or 1,007 flops, SLVT share 3.71%, outline and pins (62.4% final
utilization), idle power 8.4% (3.838 of 45.918 mW), the switch test on the
routed netlist (10 of 10, shortest eclk phase 0.469 ns zero-delay) and the
eclk tree at every corner of full and econ:

.. code-block:: text

   check_clock_tree: eclk 15693 registers, latency 291.0 to 348.1 ps, skew 57.1 ps (full, SS)
   check_clock_tree: eclk 15693 registers, latency 186.1 to 231.3 ps, skew 45.2 ps (full, FF)
   check_clock_tree: eclk 15693 registers, latency 292.8 to 350.0 ps, skew 57.2 ps (econ, SS)

Beside sign-off, in the second clone: ``make images`` drew
runs/layout_final.png and runs/clock_tree_f10.png; ``make eclk-pulse-sdf``
passed with a shortest phase of 0.460 ns at SS and 0.466 ns at FF, and
failed its two bad cases as it should; ``scripts/worst_paths.py`` wrote
runs/worst_paths_f10.rst from sign-off's timing; ``make views`` wrote and
read back every view, and ``make views-check`` passed (24 comparisons, 0
failures). The models read lclk setup up to 7.3 ps above the flat block's
port paths at SS (3.3 ps at FF) and lclk hold up to 3.7 ps below, and eclk
12 to 62 ps pessimistic:

.. code-block:: text

   mode  corner clock check  flat all flat ports model top top-ports
   full  slow   eclk  setup      19.4      236.0     175.1     -60.9
   full  slow   lclk  setup      81.8       82.0      89.3       7.3
   full  slow   lclk  hold       33.3       40.6      36.9      -3.7
   full  fast   eclk  hold        5.1       17.3       5.4     -11.9
   full  fast   lclk  setup     226.6      229.4     232.7       3.3
   compare_model_top: 24 comparisons, 0 failures

Not run or still open
---------------------

- DRT-1231 in the first ECO round's incremental route was not traced
  inside the router. It cost the round a whole route.
- ``signoff run --release`` was not run on F10 in this run. It passed
  later on a copy of this run's flow folder (runs/release_f10.rst).
- The outputs of the timing models keep one clock-to-output time without
  the derate, and eclk reads pessimistic through them; neither was traced
  in this run. The eclk difference was traced later to the model top, not
  the models (runs/model_top_f10.rst).
- ``.ci/run`` passed on commit 1afbba5 with an empty HOME in 27 minutes,
  after the run, on the idle machine. The CI target of about 20 minutes is
  not met on this machine.
