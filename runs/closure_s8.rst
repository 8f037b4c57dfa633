Run S8: early-register buffers by location
==========================================

Layout F7 (run S7) failed one sign-off group, clocks: nine register clock
pins read 117.7 ps of slew at TT against 60 ps. All nine hang on one leaf
net that the tree stage's early-register step had made. The step gave the
16 early registers of ``clknet_leaf_100_clk_compare`` one BUFx8 at their
centre, although they lay in two groups 30 um apart, and the router then
took that net 111 um on M2 and M3. Every other register clock pin of F7
read 58.2 ps or less at TT (``build/signoff-own/clocks``, clock-gate pins
of the link branch).

Fix
---

``delay_early_registers`` in flow/cts.tcl now splits each net's early
registers with the rule that the leaf gates use (at most 16 registers over
20 um of width plus height) and gives each group its own chain of balance
buffers at the group's centre. The stage also logs the five widest leaf
nets after the balance steps. Commit 96ae97a.

On S7's placement the new step made 296 groups on the 213 nets that carry
early registers, and split 40 of those nets. The F7 net went to five
groups. The tree kept its figures to 0.1 ps (eclk 322.7 to 384.9 ps and
62.2 ps of skew at SS, 44.5 ps at FF, placement parasitics), and the
full-mode hold TNS at FF at the tree went from -45.5 ns to -33.4 ns
(row cts_t8 of runs/runs.csv). The widest leaf net after the balance steps
spans 65.9 um (``clknet_4_6__leaf_link_clk_copy``, 12 pins), a net of the
tree builder that F7 also had and that met the limit there.

How the run was made
--------------------

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` in a fresh clone of
commit 96ae97a with ``build`` linked to an empty folder.

.. list-table:: Wall time of each stage at 8 threads (``build/flow/stage_times.csv``)
   :header-rows: 1

   * - Stage
     - Seconds
     - Note
   * - synth, floorplan, pdn
     - 65, 6, 41
     -
   * - place
     - 443
     - same log as S7's; the database differs from S7's only in 91 bytes
       of a stored hash string
   * - cts
     - 185
     - clock tree check as in the trial
   * - repair_setup, repair_full, repair
     - 378, 650, 59
     - 448 hold buffers in full mode and 823 in shift
   * - grt
     - 335
     - no overflow, 1,010.7 mm of wire; full SS setup +0.2 ps, hold -4.0 ps
   * - route
     - 2,947
     - no violation
   * - eco_full
     - 5,449
     - ended with 8,065 violations, see below
   * - eco_again
     - stopped
     - RSZ-0074 in the setup repair

The first full ECO round
------------------------

The round began from setup -22.6 ps, hold -3.5 ps and 69 slew misses (the
flow's own figures on the route stage's extraction), changed 556 cells and
took the wires off 2,614 nets. Its detailed route then stopped twice on a
pin without an access point, and the stage rerouted the named cell's nets
each time, as written:

.. code-block:: text

   [ERROR DRT-1231] Pin u_engine.u_lock_table.key_copy\[275\]$_DFF_P_/SE does not have access point
   [ERROR DRT-1231] Pin u_engine.retry_task\[12\]$_DFFE_PP_/SE does not have access point

The third route began at 18,588 violations, came down to 8,065 by its fifth
iteration and stayed there to its last: 3,827 shorts, 2,767 end-of-line
keep-outs, 560 metal spacings, 461 end-of-line spacings and 326 cut
spacings, over the whole core. The stage wrote the database with them,
since it did not read the router's report. The second full round then read
that database and stopped in its setup repair:

.. code-block:: text

   [ERROR RSZ-0074] Failed to build tree from global routes for pin 'u_engine.u_lock_table.key_copy\[27\]$_DFF_P_/QN' and net '_06305_' at grid (131955, 72675): found route to 1 pins, expected 3

S7's first round had met the same two stops and ended at 199 violations,
which its second round happened to clear.

Fixes in the ECO stage
----------------------

Three changes followed, each tried on S8's build folder from its route
stage on (the earlier stages found their inputs unchanged).

- Commit 6cf0c81: the stage counts the router's report after each route. A
  round whose incremental route stops with DRT-1231, or ends with any
  violation, took the wires off every signal and clock net and was routed
  again whole from its guides in the same session. A violation after that
  stops the stage.
- Commit 5191b70: each extraction writes a folder of its own
  (``build/flow/spef_DB``), and the setup repair runs again without the
  buffer move when it stops on RSZ-0074. The first fix's trial had stopped at
  once with RSZ-0074, after reading setup -21.3 ps and hold -19.7 ps before
  repair against -22.6 and -3.5 in S8. It had read ``build/flow/hle_*.spef``,
  which the second round's extraction had overwritten with the parasitics of
  the failed database, so a stage run again could read another database's
  extraction.
- With both, the round read the figures of S8 again (-22.6 ps, -3.5 ps, 69
  slew misses) and changed the same 556 cells. Its incremental route stopped
  on the same pin at 80% of the first iteration, with 7,837 violations
  counted. The whole route in the same session then came down from 35,221
  violations to 7,837 by its fifth iteration and stayed at exactly that
  number to its last, and the stage stopped on its own check:

  .. code-block:: text

     eco: full incremental route stopped: DRT-1231
     eco: full incremental route left a stop, 67106 nets routed again whole
     Error: eco.tcl, 220 eco: full route ends with 7837 violations

  The count equals that of the stopped route, and S7's and S8's earlier
  retries had also ended at a constant count. We read this as the router
  keeping the stopped route's state within one session, not as a layout
  that cannot be routed; it was not traced inside the router.
- Commit 97018ff: a round whose incremental route fails is written without
  any signal or clock wire, once the gate enables are tied again, and
  ``flow/eco_route.tcl`` routes it whole from its guides in a new session
  and stops on any violation.

The last fix, on S8's folder
----------------------------

With commit 97018ff the first full round ran as before up to its stopped
incremental route, wrote its database without wires, and the new session
routed it whole in 42 minutes 50 seconds (the stage took 5,572 s):

.. code-block:: text

   eco: full incremental route left a stop (DRT-1231), 67106 nets to be routed again whole
   [INFO DRT-0199]   Number of violations = 27384.
   [INFO DRT-0199]   Number of violations = 4275.
   [INFO DRT-0199]   Number of violations = 3111.
   [INFO DRT-0199]   Number of violations = 117.
   [INFO DRT-0199]   Number of violations = 9.
   [INFO DRT-0199]   Number of violations = 0.
   eco_route: eco_full routed whole, no violation

The route stage itself had gone 27,552, 4,280, 3,320, 80, 18, 11, 11, 0.
The second full round then read setup +8.1 ps, hold +2.9 ps and four slew
misses, and stopped in its setup repair on the same net as in S8, with and
without the buffer move:

.. code-block:: text

   [ERROR RSZ-0074] Failed to build tree from global routes for pin 'u_engine.u_lock_table.key_copy\[27\]$_DFF_P_/QN' and net '_06305_' at grid (131955, 72675): found route to 1 pins, expected 3
   eco: full setup repair stopped (RSZ-0074), repaired again without buffering
   Error: eco.tcl, 219 RSZ-0074

So RSZ-0074 does not come from the buffer move, and the retry without
buffering does not help.

The second round and RSZ-0074
-----------------------------

Four trials of the second full round followed, each on a copy of S8's
``eco_full.odb`` and its extraction, run by hand at 8 threads.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change in flow/eco.tcl
     - Result
   * - B1
     - every net routed globally again (``global_route`` with the global
       route stage's layer adjustments) before ``-start_incremental``
     - RSZ-0074 on ``_06305_`` at the same grid point, with and without the
       buffer move
   * - B2
     - the net named by each RSZ-0074 set dont_touch, and the setup repair
       run again
     - stopped on ``_06305_``, then ``_06121_`` (key_copy[213]), then
       ``_16433_`` (wait_mem[0], 1 of 6 pins), then ``_06305_`` again
       although it was held
   * - B3
     - no incremental global route during the repair, every net routed
       globally after the legalization
     - crash (signal 11) in ``grt::GlobalRouter::addDirtyNet`` from
       ``rsz::SizeUpMove``, since the router's database callback stays
       registered without routes
   * - B4
     - a stop with RSZ-0074 ends the setup repair when the round began with
       setup met, and the round goes on (commit 62eaa8f)
     - see below

The stored guides of ``_06305_`` do reach its four pins (the QN pin and
the A pins of ``rebuffer14103``, ``rebuffer12753`` and ``place8695``), and
the driver and ``rebuffer14103`` share one global routing cell. B1 shows
that the fault does not lie in the guides that the first round stored, and
B2 that the resizer builds the tree of a held net all the same. We did not
trace it further inside the resizer. The second round only adds setup
margin (it began at +8.1 ps, against a 25 ps margin for the reroute), so
B4 keeps the moves made before the stop and goes on to the hold repair. A
round that began with a setup miss still stops.

B4 read the same figures, stopped the setup repair on ``_06305_`` as
before, inserted 2 hold buffers and changed 4 cells. Its incremental route
stopped on DRT-1231 again, this time on another scan-enable pin:

.. code-block:: text

   eco: full setup repair stopped (RSZ-0074) with setup met before the round, the round goes on
   eco: full changed 4 cells, 67191 held in place, 7 nets to route again (7 of them beside a changed cell)
   [ERROR DRT-1231] Pin u_engine.u_lock_table.pending\[700\]$_DFFE_PP_/SE does not have access point
   eco: full incremental route left a stop (DRT-1231), 69764 nets to be routed again whole

The new session then routed the round whole with no violation (28,050,
4,323, 3,150, 64, 3, 3, 0). The round took 62 minutes, 12 of them in
flow/eco.tcl and 50 in the whole route. The shift round, the slew stage
and sign-off of this folder followed ahead of run S9 (runs/closure_s9.rst).

Clock-pin slew on the routed database
-------------------------------------

``scripts/clock_report.tcl`` on S8's ``route.odb`` (full mode, TT, the
route stage's extraction, before any ECO round) gives 36.8 ps at the worst
register clock pin, a synchronizer of mclk_lo. On F7's final database the
nine pins of the split net read 117.7 ps and the next register 43.5 ps. The
leaf gates' own CLK pins of the link branch read up to 62.4 ps there, as on
F7 (58.2 ps), and sign-off's clocks group counts only the 16,010 register
clock pins. The eclk tree reads 233.4 to 279.9 ps of insertion and 46.5 ps
of skew at TT. These are the project's own reports on a database before
the ECO rounds, not sign-off figures.
