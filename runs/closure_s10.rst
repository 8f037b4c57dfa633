Runs S10 and D1: a slower machine, and the first layout trial of the mended RTL
================================================================================

Run S10 was to be the clean run of one commit that layout F9 still lacked.
It started on a new machine and was stopped in detailed routing, since at
its pace it would have run for about 10 hours, and the RTL mends
of the reset assertion and the write scheduling make F9 out of date. Run D1
took the mended RTL through the flow at 12 threads as far as the first ECO
round, to find what the new logic costs in timing and what the flow needs.

Run S10
-------

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` in a fresh clone of
commit 7f774ac, ``build`` linked to an empty folder, started at 12:38 UTC.
The machine has 15 cores and 47 GB. Synthesis, which is single-threaded,
ran alone on it for its first minute and took 101 s against S9's 62 s. The
stages after it shared the machine with simulations of two or three
threads.

.. list-table:: Wall time of S10's stages against S9's, both at 8 threads
   :header-rows: 1

   * - Stage
     - S9 (s)
     - S10 (s)
   * - synth, floorplan, pdn
     - 62, 6, 37
     - 101, 13, 52
   * - place
     - 456
     - 542
   * - cts
     - 160
     - 238
   * - repair_setup, repair_full, repair
     - 308, 597, 44
     - 477, 1,124, 66
   * - grt
     - 272
     - 376
   * - route
     - 3,489
     - stopped after 51 min, in its fourth iteration

Each stage took 1.2 to 1.9 times as long as in S9. S9's stages added up
to 5 h 20 min at 8 threads, of which the two whole routes of the ECO
rounds took about 1 h 40 min, and its sign-off and own checks another
1 h 15 min. At S10's pace the same run would take about 10 h, so the clean
run of the mended RTL is planned at 12 threads, with the ECO rounds' whole
routes replaced (see below). S10's synthesis gave 53,679 cells with the 15
macros, the 53,664 of S9 without them.

Run D1
------

``make signoff THREADS=12`` in a clone of the integration commit 4874872
(the reset mend and the first version of the write scheduler), from an
empty folder, started at 14:21 UTC.

.. list-table:: D1's stages at 12 threads
   :header-rows: 1

   * - Stage
     - Seconds
     - Result
   * - synth, floorplan, pdn
     - 77, 9, 55
     - 54,133 cells with the macros
   * - place
     - 446
     - full SS setup +28.7 ps, econ +75.6 ps (ideal clocks)
   * - cts
     - 187
     - full SS -232.8 ps before repair, hold -61.6 ps at FF
   * - repair_setup, repair_full, repair
     - 210, 1,129, 73
     - full SS -12.8 ps (2 endpoints), econ +38.2 ps, hold met at every
       corner (worst +7.8 ps, shift FF)
   * - grt
     - stopped
     - GRT-0116 in the incremental route after the setup repair

The repair stage's worst path runs from ``u_engine.buffer_in[2]`` through
the new take decision into the ingress FIFO macro's read address
(``u_ingress.g_macro[2].u_ram.u_macro/raddr_in[4]``), with two hold
buffers on it (81 and 152 ps). On the global route the worst path was
-62.0 ps, into the staging bank's address
(``u_engine.u_insert_engine.g_stage[1].u_ram.u_macro/addr_in[5]``), through
the new fetch select. Both are logic of the write scheduler that the mend
added, and its timing was then taken up in the RTL.

The setup repair on the global route ran inside an incremental route, which
stopped:

.. code-block:: text

   [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

The full route just before it had no overflow on any layer (M3 at 55.6%
the fullest). The stage now routes the block again from the start after
the repair, as it already did after the electrical repair for GRT-0228.
Run by hand on D1's repair database, the stage then ended clean, at
-40.9 ps of full SS setup on the new route (the repair had estimated
+0.1 ps on its incremental one).

D1 was then carried on by hand at 8 threads, beside simulations, to learn
the route and ECO times on this machine. Detailed routing took 3,063 s and
ended with no violation. The first full ECO round read setup -20.3 ps,
hold -20.5 ps and 29 slew misses on its extraction, changed 317 cells and
took the wires off 1,503 nets (726 of them beside a changed cell). Its
incremental route ended clean in 24.5 minutes, with no DRT-1231, and the
round took 4,378 s in all. The database was written before the route as
well (``eco_full_unrouted.odb``), to try the route in a session of its own
where a round stops on DRT-1231. That trial was not needed here and was not
run.

Timing of the mended logic
--------------------------

The worst paths of D1's global route, timed again on its database, led to
RTL changes in the write scheduler (staging address from the pick
registers, fetch channel registered a cycle ahead), the ingress FIFO (next
read pointer kept in a register, compares before the take), the result
select (kind at 6 + L registered decoded) and the arbiter (the pass
register selects on a granted kick). A placement and global route of that
RTL at 3 threads gave, in full mode at SS:

.. list-table::
   :header-rows: 1

   * - Endpoint or stage
     - D1 (ps)
     - After (ps)
   * - place
     - +28.7
     - +30.5
   * - global route, after repair and a new route
     - -40.9
     - -16.9
   * - staging address, bank E
     - -40.9
     - +408.5
   * - ingress FIFO read address
     - +30.9
     - +85.6
   * - clock-gate enables from the result select
     - -5.2
     - +61

The remaining miss at global route, -16.9 ps into a lock-table clock gate
enable, runs from ``wait_mem`` through the entry allocation into the
``entry_index`` load. It is left to the next layout, whose ECO rounds
repaired -20.3 ps in D1. The stash-set change in the lock table came later
and has not been placed.

What the next clean run needs
-----------------------------

From D1's stage times, the flow to the first ECO round takes about 2 h 40
min at 12 threads on this machine (route at 8 threads here), and each ECO
round 45 to 75 minutes when its incremental route is clean. With three
rounds, the slew stage, sign-off (about 1 h) and the own checks, a clean
``make signoff`` at 12 threads is estimated at 6 to 7 hours. A round whose
route stops on DRT-1231 adds about 50 minutes.
