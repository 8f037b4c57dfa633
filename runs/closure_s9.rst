Run S9: the ECO rounds carried through to sign-off
==================================================

Run S8 (runs/closure_s8.rst) built layout F8 with the clock-slew fix in
the tree stage and stopped in its ECO rounds. Two more fixes followed, both
tried on S8's build folder before S9 reached them.

- Commit 62eaa8f: the second full ECO round began with setup met (+8.1 ps)
  and stopped in its setup repair on RSZ-0074, a net whose global route the
  resizer could not follow to every pin. Neither a fresh global route, nor
  holding the named nets, nor a repair without the incremental global
  route got past it (runs/closure_s8.rst). A round that began with setup
  met now keeps the moves made up to such a stop and goes on to the hold
  repair. A round that began with a setup miss still stops.
- Commit bbd30cf: on S8's folder the shift round left two nets over the
  data slew limit at SS, and the slew stage's SLVT swap brought one of them
  to 318.6 ps, under the 320 ps limit and over the stage's 1% margin, so
  the stage stopped. The margin now chooses which drivers are swapped, and
  only a pin still over the limit itself stops the stage. With the limit
  set to 300 ps the stage stops on four pins and writes no database
  (``eco_vt: 4 pins still over 300 ps at SS``), which shows the new stop
  working.

Both nets are the Q inverters of ``captured[374]`` and ``captured[375]``
of the east side, INVx2 cells next to their flops near the south edge,
whose loads (``bucket6[374]`` and ``bucket6[375]`` and an OR3 each) sit
58 um north. F7 had the same kind of net (``captured[379]``), so we take
the cause to be the placement of the captured bucket data against the
bucket registers, with the ECO rounds' repair not seeing the routed wire. We did not change
that here.

How the run was made
--------------------

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` in a fresh clone of
commit 62eaa8f with ``build`` linked to an empty folder, started at 23:35
UTC. At 01:32, during the first full ECO round, the checkout moved to commit
bbd30cf, which changes the slew stage's script and a run record and no
input of any stage before the slew stage. Every stage thus ran with the
inputs of bbd30cf, and ``build/flow/stage_times.csv`` names the commit of
the checkout at the end of each stage.

.. list-table:: Wall time of each stage of S9 at 8 threads (``build/flow/stage_times.csv``)
   :header-rows: 1

   * - Stage
     - Seconds
     - Note
   * - synth, floorplan, pdn
     - 62, 6, 37
     -
   * - place
     - 456
     -
   * - cts
     - 160
     -
   * - repair_setup, repair_full, repair
     - 308, 597, 44
     - 448 hold buffers in full mode and 823 in shift, as in S8
   * - grt
     - 272
     - 1,010.7 mm of wire; full SS setup +0.2 ps, hold -4.0 ps, as in S8
   * - route
     - 3,489
     - no violation
   * - eco_full
     - 7,961
     - 556 cells changed, 2,614 nets; routed whole after DRT-1231
   * - eco_again
     - 4,172
     - 4 cells changed, 7 nets; setup repair stopped on RSZ-0074 and the
       round went on; routed whole after DRT-1231
   * - eco (shift)
     - 1,513
     - 18 cells changed, 27 nets; incremental route clean
   * - eco_vt, final
     - 38, 55
     - two drivers to SLVT, one net left at 318.6 ps
   * - extractions
     - 32 to 40 each
     -

The route and the first two ECO rounds ran beside the preview below, its
views and a trial of the timing models, and took 542 s, 2,389 s and 468 s
longer than the same work on S8's folder. Every ECO line of S9's logs equals
the preview's, and so does the final DEF, byte for byte. The final ``.odb``
files differ in 116 bytes of binary data that the DEF does not carry (not
traced), and the GDS files in their time stamps.

Sign-off
--------

``signoff run signoff/hle.toml --record`` on S9's final database passed
every group and wrote runs/signoff.csv:

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 811 s
   PASS  slack        66 of 66 items passed, 814 s
   PASS  drc          3 of 3 items passed, 2317 s
   PASS  clocks       27 of 27 items passed, 3730 s
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF PASS hle: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: bench_search_mps=1066.1 bench_search_latency_ns=30.008 synth_cells=53664 die_area_um2=36249 core_area_um2=34609 cell_area_um2=11507 wire_length_um=8.6927e+05 power_mw=124.81 period_ns=0.938 setup_slack_ns=0.008755 hold_slack_ns=0.00167 timed_endpoints=1.0762e+05 exceptions=36 excepted_endpoints=652 max_delays_ns=3.076

The figures equal the preview's. ``make check-own`` then passed, with the
preview's figures: scan shift through 16 chains, SLVT share 4.85%, outline
and pins, idle power 8.4% (4.261 of 51.009 mW), the switch test on the
routed netlist (10 of 10) and the eclk tree at every corner of full and
econ. The run ended at 06:20 UTC, 6 hours 45 minutes after it started.

Preview on S8's folder
----------------------

S8's folder, from its clean first full round, was carried through the same
stages ahead of S9. The second full round ran by hand with commit 62eaa8f
(row signoff_s8e), and then ``make signoff THREADS=8`` ran in a clone of
bbd30cf, after the stamps of the two hand-run stages had been written with
the Makefile's hash rule (row signoff_s8f).

.. list-table:: ECO rounds on S8's folder, the flow's own figures before each round
   :header-rows: 1

   * - Round
     - Setup (ps)
     - Hold (ps)
     - Slew misses
     - Cells changed
     - Nets routed again
     - Route
   * - full, first
     - -22.6
     - -3.5
     - 69
     - 556
     - 2,614
     - stopped (DRT-1231, key_copy[275] SE), whole in 43 min
   * - full, second
     - +8.1
     - +2.9
     - 4
     - 4 (2 hold buffers)
     - 7
     - stopped (DRT-1231, pending[700] SE), whole in 50 min
   * - shift
     - +6,811.7
     - -7.4
     - 4
     - 18
     - 27
     - incremental, no violation

The second full round's setup repair stopped on RSZ-0074 on
``_06305_`` (the QN net of ``key_copy[27]``) and the round went on. That
register starts the worst full-mode setup path of the final layout
(+8.8 ps at SS, to ``lock_result[19]``). The stop may have left that
path short of the round's 25 ps margin; this was not measured. The slew stage then found four pins over
316.8 ps at SS, gave the two INVx2 drivers their SLVT twins, and left one
net at 318.6 ps.

Sign-off of the preview's final database passed every group but record:

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 830 s
   PASS  slack        66 of 66 items passed, 838 s
   PASS  clocks       27 of 27 items passed, 4428 s
   FAIL  record       15 of 17 items passed, 0 s
           fail cell_area_um2: 11507, recorded as 11912 (within 238)
           fail wire_length_um: 8.6927e+05, recorded as 8.3491e+05 (within 1.67e+04)
   SIGNOFF FAIL hle (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

The record group compares the run with runs/signoff.csv, which still holds
S5's figures, since the preview ran without ``--record``. The clocks group
reads 36.7 ps at TT at the worst register clock pin (a synchronizer of
mclk_lo), against 117.7 ps on F7. The worst data-pin slew is the net that
the slew stage left, 318.6 ps at SS. ``make check-own`` passed: scan shift
through 16 chains, SLVT share 4.85%, outline and pins, idle power 8.4%
(4.261 of 51.009 mW), the switch test on the routed netlist (10 of 10),
and the eclk tree at every corner of full and econ (63.4 ps of skew and at
most 362.4 ps of insertion at SS). ``make eclk-pulse-sdf`` passed with a
shortest phase of 0.461 ns at SS and 0.467 ns at FF, and ``make images``
drew runs/layout_final.png and runs/clock_tree_f9.png.
``scripts/worst_paths.py`` wrote runs/worst_paths_f9.rst from the preview's
sign-off timing.

``make views`` wrote and read back every view. ``make views-check`` failed
as on F7, on lclk only (row model_top): the models read lclk setup 31.5 ps
and hold 11.8 ps above the flat block's port paths at SS. The flat block's
own port paths first read an lclk hold of -0.1 ps at FF
(``lnk_req_key[44]``), where sign-off reads +1.7 ps on the same path. The
budgets of the mode SDC name the port register nearest the mean clock
arrival of the session (``at_mean_arrival``). ``make views`` wrote the SDC
from a session at SS, where that register is ``u_egress.prefetch[1][20]``,
and sign-off times FF in a session of its own, where it is
``u_egress.prefetch[0][21]``. The hand-off SDC thus froze the SS choice for
every corner. Commit ced1515 writes one SDC for each mode and corner. With
it the flat read-back at FF gives +1.7 ps of lclk hold and +220.6 ps of
setup, sign-off's figures, and views-check failed on lclk setup at SS and FF
and lclk hold at SS (6 of 24 comparisons), the model's own optimism.

write_timing_model leaves the SDC's timing derates out. The model script
now measures, for each input port, what the derates take from its worst
path inside the block: the port's setup and hold slack with and without
them, less the change of the reference register's arrival, which the
model's notes carry with the derates. It adds that to the port's setup and
hold constraint tables (4,808 tables a model; the largest adder is 30.4 ps,
``mem3_rdata[183]`` in econ at SS). ``make views-check`` on the preview's
views then passed:

.. code-block:: text

   mode  corner clock check  flat all flat ports model top top-ports
   full  slow   lclk  setup      48.7       67.7      75.1       7.4
   full  slow   lclk  hold       31.2       30.9      27.6      -3.3
   full  fast   lclk  setup     209.1      220.6     224.1       3.5
   full  fast   lclk  hold        6.6        1.7       0.2      -1.5
   compare_model_top: 24 comparisons, 0 failures

The same check had failed on the models without the adders (6 of 24), so
it is seen to fail. The outputs keep one clock-to-output time without the
derate, and eclk reads 12 to 50 ps pessimistic through the models, neither
of which the check fails on; neither was traced. The first version of the
adder searched the worst path of each port and took 27 minutes a model; the
committed one reads the ports' slack and takes 3 minutes.

.. list-table:: Cells of F9 (``scripts/cell_classes.py`` on the preview's final database)
   :header-rows: 1

   * - Class
     - F7 (run S7)
     - F9
   * - logic, with the tie cells
     - 35,098
     - 35,099
   * - flops
     - 16,010
     - 16,010
   * - clock gates
     - 1,037
     - 1,037
   * - clock tree
     - 1,272
     - 1,355
   * - scan-enable and test-mode trees
     - 639
     - 639
   * - hold buffers
     - 5,035
     - 5,054 (384 at scan inputs, 569 at SRAM inputs, 34 at output ports)
   * - port buffers
     - 2,427
     - 2,427
   * - other repair buffers
     - 5,572
     - 5,596
   * - reset delay cells
     - 6
     - 6
   * - total without taps, fill, decap and macros
     - 67,096
     - 67,223

The 83 more clock-tree cells are the balance buffers of the early-register
groups.

Not run or still open
---------------------

- One ``make signoff`` of one commit from start to end: S9's checkout
  moved once, as above.
- DRT-1231 in the incremental ECO routes was not traced inside the router.
  Each full round costs about 50 minutes of whole route because of it.
- RSZ-0074 was not traced inside the resizer. The second round leaves the
  setup repair at the first stop, and the final full-mode setup slack,
  +8.8 ps, is on the path of the net that stopped it.
- The captured-to-bucket nets of the east side (about 58 um from an INVx2)
  are left to the slew stage. The placement that makes them was not changed.
