Run S5: tie cells split at placement
====================================

Run S4 left one real sign-off miss on the final F4 database, the slew of the
single TIEHI net that synthesis leaves (``hilomap -singleton``). It drove 465
pins over the core, the set pins of the reset flops and the tied enables of
the free-running clock gates, at 5.2 ns of slew. ``repair_design`` leaves tie
nets alone, so neither the repair stages nor the three ECO rounds touched it.

Fixes
-----

- Placement runs ``repair_tie_fanout`` for the TIEHI and the TIELO once timing
  repair is done, and before detailed placement, so that every tie load gets a
  tie cell of its own beside it (0.5 um apart). The gate enables are tied
  again first, so that they get theirs too. On F4's placement this gave 499
  tie cells of one load each, legal with a largest move of 2.9 um. In S5 the
  placement log reads ``Inserted 464 tie TIEHIx1_ASAP7_75t_L instances`` and
  ``Inserted 35 tie TIELOx1_ASAP7_75t_L instances``.
- The macro clock buffers, the split leaf and trunk buffers and the
  scan-enable tree buffers are created with names apart from their nets'
  (``clkmacro_N`` on ``clknet_macro_N``, ``clkbuf_NAME_splitN``), which the
  final stage otherwise had to rename before the views (752 names on F4).

Both are in commit 6ed1373, which changes the placement and tree stages, so
S5 starts from synthesis.

How the run was made
--------------------

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` in a fresh clone of commit
6ed1373 with ``build`` linked to an empty folder. Once detailed routing had
begun, the clone was moved to commit 3ef6462 by a fast-forward. That commit
changes no input of any stage. It adds the eclk pulse check with SDF (a new
make target), records, and the pending list, from which the slack,
electrical and eclk_tree rows were taken out on the evidence of F4. The rows
had to go before sign-off ran, since a row under which nothing fails is
itself a failure. The top-level make had read its Makefile at the start, and
the later stages read the same scripts and settings as at 6ed1373, so a
fresh run of 3ef6462 would repeat S5 stage by stage. That second run from an
empty folder was not made.

Stages
------

.. list-table:: Wall time of each stage at 8 threads (``build/flow/stage_times.csv``)
   :header-rows: 1

   * - Stage
     - Seconds
     - Note
   * - synth, floorplan, pdn
     - 89, 10, 52
     -
   * - place
     - 674
     - 499 tie cells
   * - cts
     - 154
     -
   * - repair_setup, repair_full, repair
     - 188, 5,731, 46
     - hold repair of 8,323 endpoints, as in S4
   * - grt
     - 239
     - full SS setup +0.2 ps, hold +19.0 ps, no overflow
   * - route
     - 3,919
     - no violation
   * - eco_full, eco_again, eco
     - 2,706, 90, 1,300
     - with their extractions of 34 to 84 s
   * - final, final_spef
     - 59, 34
     -

The commit column of that file is read when a stage ends, so detailed
routing, which started at 6ed1373, is listed under 3ef6462. The timing
summaries of every repair stage are the same as S4's to 0.1 ps, since the tie
cells sit on no timed path.

.. list-table:: ECO rounds, the flow's own figures before each round
   :header-rows: 1

   * - Round
     - Setup (ps)
     - Hold (ps)
     - Slew misses
     - Cells changed
     - Nets routed again
   * - full, first
     - -21.0
     - +1.5
     - 3
     - 385
     - 1,908
   * - full, second
     - +11.1
     - +3.7
     - 0
     - none
     - none
   * - shift
     - +6,832.7
     - -4.3
     - 0
     - 21
     - 43

With the tie net split, the slew misses before the ECO fell from 36 (F4) to
3, and the second full round found nothing to repair.

Sign-off
--------

Sign-off of the final F5 database ran for 55 minutes at ``-j 4``:

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 700 s
   PASS  slack        66 of 66 items passed, 703 s
   PASS  rtl          7 of 7 items passed, 1231 s
   PASS  clocks       27 of 27 items passed, 3301 s
   SIGNOFF PASS hle: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``make check-own`` then passed every own check (``check-own: PASS``), and
``make signoff`` ended at 08:16, 5 hours 29 minutes after it started.

.. list-table:: F5 against F4, sign-off and own checks on the final databases
   :header-rows: 1

   * - Figure
     - F4 (run S4)
     - F5 (run S5)
   * - worst data-pin slew, SS
     - 5.219 ns, tie net (20 pins over)
     - 287 ps, none over
   * - full setup, SS
     - +16.1 ps
     - +11.2 ps
   * - hold, FF (every mode)
     - +5.2 ps
     - +5.1 ps
   * - shift hold, SS
     - +11.6 ps
     - +10.8 ps
   * - eclk insertion and skew, full, SS
     - 331.3 ps, 53.8 ps
     - 330.2 ps, 53.9 ps
   * - eclk insertion and skew, full, FF
     - 217.6 ps, 38.7 ps
     - 218.5 ps, 40.2 ps
   * - worst register clock-pin slew, TT
     - 35.2 ps
     - 36.2 ps
   * - static IR drop, VDD and VSS
     - 1.99% and 2.31%
     - 1.99% and 2.31%
   * - cells (without taps, fill and macros)
     - 70,889
     - 71,368
   * - SLVT share
     - 3.85%
     - 3.58%
   * - idle over searching, standard cells, TT
     - 8.4%
     - 8.4% (4.036 of 48.143 mW)
   * - power at the sustained-search workload, TT
     - 122.5 mW
     - 122.5 mW, macros 84.2 mW

The worst path of each mode is in runs/worst_paths_f5.rst. The full SS setup
path is again the lock-table compare into ``lock_result``.

Cells of F5
-----------

``scripts/cell_classes.py`` on the final F5 database: 71,368 cells without
taps, fill, decap and macros.

.. list-table::
   :header-rows: 1

   * - Class
     - Cells
   * - logic, with the 499 tie cells
     - 35,091
   * - flops
     - 16,010
   * - clock gates
     - 1,050
   * - clock tree
     - 986
   * - scan-enable and test-mode trees
     - 698
   * - port buffers
     - 2,427
   * - reset delay cells
     - 6
   * - other repair buffers
     - 5,169
   * - hold buffers
     - 9,931

The hold buffers end at scan inputs (5,653), at register or clock-gate
inputs (3,686), at SRAM inputs (571) and at output ports (21). The first
group comes from chains that cross between branches of the eclk tree, since
the chains are stitched by location before the tree is built. Ordering each
chain by clock leaf after the tree, or a lock-up latch where a chain passes
to an earlier branch, was not tried, so these stay as delay cells.

Views and other checks on F5
----------------------------

- ``make views views-check`` in a clean clone of commit 9e64601 with the S5
  database (``build/views_f5``): every view reads back. Through the Liberty
  models lclk reads up to 30.2 ps more setup slack and 11.3 ps more hold
  slack than the flat block at SS, and the eclk and cclk figures are 26 to
  49 ps pessimistic (the model_top row).
- ``make eclk-pulse-sdf`` on the final F5 database: shortest phase 0.432 ns at
  SS and 0.453 ns at FF, a cone of 106 cells with no pin lacking parasitics.
  It fails at SS as on F4 (the eclk_pulse_sdf row, runs/eclk_pulse_sdf.rst).
- ``signoff run signoff/hle.toml --release`` in a clean clone of commit
  9e64601 with the S5 database passed every group but record, which compared
  the figures with the runs/signoff.csv of run S3 that the commit still
  held. The release run of commit 038edec, which holds S5's record, gives
  ``SIGNOFF PASS hle: 29 passed`` (50 minutes at ``-j 4``).
- ``.ci/run`` from a clean clone with an empty HOME passed in 1,299 s at
  commit 97765c4, while the layout run shared the machine, and in 783 s at
  commit 58788c3.

Not run
-------

- A second ``make signoff`` of commit 3ef6462 from an empty build folder, to
  show that the moved checkout changed nothing.
- Any SDF-delayed simulation of the whole block.
- The inverting-merge fix of the eclk duty distortion, which needs an RTL
  change and a full layout run.
