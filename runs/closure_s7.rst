Run S7: inverting selector merge and scan chains by clock leaf
==============================================================

Layout F5 (run S5) was signed off, with two weaknesses left in the record.
With the layout's delays on the clock cone, the steady full-mode eclk low
phase was 0.432 ns at SS against 0.440 ns (``make eclk-pulse-sdf``, row
eclk_pulse_sdf), because the selector's OR3 falls 25 ps slower than it rises.
And 5,653 of F5's 9,931 hold buffers sat at scan inputs, where chains
stitched by location before the tree passed from one leaf net to another
every few flops. Run S7 carries a fix for each, from synthesis.

Fixes
-----

- The selector merges its three gated sources with a NOR3 and an inverter
  (``u_merge``, ``u_eclk_driver``), SLVT NOR3x2 and INVx6 in layout, in place
  of the OR3 (design review row C1). The constraints define eclk on the
  inverter's output, and the floorplan, tree and picture scripts find ten
  head cells in place of nine. ``tests/run_eclk_pulse.sh`` passes on the new
  RTL (shortest eclk or gated-branch phase 0.469 ns, zero delay).
- The CTS stage stitches the chains again once the tree is built
  (``scan_restitch_by_leaf`` in flow/scan.tcl). Within each clock of the
  domain order, the flops are taken leaf net by leaf net, the leaves in the
  serpentine order of their centres, and in bins of about 128 flops the
  leaves run from the latest clock arrival to the earliest. A scan input is
  then clocked no later than the flop before it, except at the first leaf of
  a bin. The chains keep their ports, length and the rule on the last flop.

Both are in commit 714eaae.

Trials
------

Two runs up to the tree decided the change (rows cts_t7a and cts_t7b of
runs/runs.csv):

- The new CTS stage on F5's placement (S5's ``place.odb``), with the old
  selector: of 15,983 scan links, 11,212 changed leaf net before and 1,547
  after; links into a clock later by over 5 ps fell from 2,130 to 109, and by
  over 20 ps from 706 to 79. The flow's shift report at the tree counted
  1,815 hold failures at FF (TNS -43.9 ns) against S5's 3,943 (-76.1 ns), and
  1,144 at SS against 2,030. The driver-to-scan-input distance summed over
  the chains grew from 37.7 mm to 70.8 mm (4.4 um a link on average). 82
  repair buffers that had served only the old scan inputs were removed.
- Commit 714eaae's content to the tree at 4 threads: the clock tree check
  passes with eclk insertion 322.7 to 384.9 ps and skew 62.2 ps at SS
  (placement parasitics), against 301.6 to 353.5 ps and 51.9 ps at S5's
  tree. The worst full SS setup at the tree, -214.4 ps, is a NOR2x1 that
  drives the enables of 21 leaf-gate copies, which repair_setup buffers.

Run S7 repeated the second trial's figures to 0.1 ps at 8 threads.

How the run was made
--------------------

``make signoff THREADS=8 SIGNOFF_FLAGS=--record``, then ``make check-own``
and ``make eclk-pulse-sdf``, in a fresh clone of commit 714eaae with
``build`` linked to an empty folder. The checkout was not moved.

Stages
------

.. list-table:: Wall time of each stage at 8 threads (``build/flow/stage_times.csv``)
   :header-rows: 1

   * - Stage
     - Seconds
     - Note
   * - synth, floorplan, pdn
     - 52, 6, 34
     -
   * - place
     - 333
     -
   * - cts
     - 147
     - chains stitched again: 1,540 of 15,984 links change leaf net
   * - repair_setup, repair_full, repair
     - 313, 581, 45
     - 452 hold buffers in full mode and 840 in shift, against 2,679 and
       691 in S5 (5,731 s for repair_full)
   * - grt
     - 336
     - no overflow, 1,011.9 mm of wire (973.8 mm in S5); full SS setup
       +0.1 ps, hold -8.3 ps
   * - route
     - 3,148
     - no violation
   * - eco_full, eco_again, eco
     - 6,157, 1,938, see below
     - with their extractions of 33 to 35 s

.. list-table:: ECO rounds, the flow's own figures before each round
   :header-rows: 1

   * - Round
     - Setup (ps)
     - Hold (ps)
     - Slew misses
     - Cells changed
     - Nets routed again
   * - full, first
     - -23.4
     - -22.8
     - 61
     - 483
     - 2,464
   * - full, second
     - +6.1
     - -3.6
     - 6
     - 50
     - 306
   * - shift
     - +6,789.4
     - -14.2
     - 2
     - 9
     - 13

The first full round took 103 minutes. Its detailed route stopped twice on
a pin without an access point (DRT-1231, on ``flight_key[436]`` SE and
``pending[475]`` SI), and the stage routed those cells' nets again each time,
as it is written to. The third route then stayed at 199 violations from its
fourth iteration to its last (70 shorts, 71 end-of-line keep-outs, 26
spacings, 40 of them against the VDD or VSS straps, spread over the core),
and the stage wrote its database with them: the ECO stage does not judge
the router's result. The second round had timing to repair, routed 306 nets
again and ended with no violation. A trial that took the 171 signal nets of
the report off the first round's database and routed them again was
stopped once the second round was clean. That the first round's violations
were cleared is a consequence of the second round having work, not of a
check; a later flow should route again, or stop, when an ECO route ends
with violations.

First sign-off, and the slew stage
----------------------------------

Sign-off of the final database that the shift round led to (``make
signoff`` at 714eaae, ``build/signoff`` of the run's clone) passed every
group but electrical:

.. code-block:: text

   FAIL  electrical   16 of 19 items passed, 560 s
           fail slew/full/SS: 2 pins over; worst _85607_/A 0.3303 ns (at most 0.32), u_engine.g_side[1].u_side.bucket6[379]$_DFF_P_/D 0.3302 ns (at most 0.32)
   PASS  slack        66 of 66 items passed, 561 s
   PASS  drc          3 of 3 items passed, 2604 s

The same two pins and the same figure (330.28 ps) stand in the flow's final
report. Both are loads of ``u_engine.g_side[1].u_side.captured[379]``, which
an INVx2 at the east edge drives 57 um north. The shift round saw two slew
misses before its repair and routed 13 nets again, and no step judged the
slew after that routing.

The fix is a scripted stage on the routed database, ``eco_vt`` (commit
314e1b9): it extracts the shift round's database, reads it at SS, and gives
the driver of each pin over 320 ps less 1% the SLVT cell of the same size,
which has the same footprint and pins, so that no cell moves and no wire
changes. A pin still over the limit, or a driver without an SLVT twin, stops
the stage. Macro inputs keep the limit of their own Liberty view, as in
sign-off, and are listed. Sign-off reads the flow's extraction to 0.1 ps
here, so the margin covers rounding only. With a 3% margin the stage stopped
on S7's database with three pins still over (314.3 ps against 310.4), which
shows it failing on a bad input; at 1% it swapped ``_51691_`` from INVx2 to
INVx2_SL, and the pins read 314.3 ps.

The stage and the final stage after it ran in a copy of the run's build
folder, from a clone of commit 314e1b9 (``make signoff THREADS=8
SIGNOFF_FLAGS=--record``). Every stage up to the shift round found its
inputs unchanged, so the layout up to there is the one of 714eaae, and the
stage times of that folder name both commits.

Cells of F7
-----------

``scripts/cell_classes.py`` on the final F7 database: 67,096 cells without
taps, fill, decap and macros, from 53,664 synthesized.

.. list-table::
   :header-rows: 1

   * - Class
     - F5 (run S5)
     - F7 (run S7)
   * - logic, with the tie cells
     - 35,091
     - 35,098
   * - flops
     - 16,010
     - 16,010
   * - clock gates
     - 1,050
     - 1,037
   * - clock tree
     - 986
     - 1,272
   * - scan-enable and test-mode trees
     - 698
     - 639
   * - port buffers
     - 2,427
     - 2,427
   * - reset delay cells
     - 6
     - 6
   * - other repair buffers
     - 5,169
     - 5,572
   * - hold buffers
     - 9,931
     - 5,035
   * - total
     - 71,368
     - 67,096

The hold buffers end at register or clock-gate inputs (4,070 against 3,686
on F5), at SRAM inputs (571, as on F5), at scan inputs (360 against 5,653)
and at output ports (34 against 21). Each cause is named: the SRAM inputs
need about 50 ps of hold at every corner, the register inputs are paths
between branches of the eclk tree and from the lclk and cclk trees into it,
and at the scan inputs 117 links still reach a clock later by over 5 ps
after the chains were stitched again, most of them at the first leaf of a
bin (the 360 buffers were not traced link by link). A lock-up latch was not
tried. The
clock tree grew by 286 cells: the balance steps placed 457 buffers against
150 on F5 (``clkbal_*``), since 3,148 registers came early at the tree
against 717.

Sign-off of F7
--------------

Sign-off of the final database after the slew stage (``make signoff`` at
314e1b9, ``build/signoff`` of that clone):

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 37 s
   PASS  size         2 of 2 items passed, 40 s
   PASS  structure    7 of 7 items passed, 47 s
   PASS  grid         7 of 7 items passed, 61 s
   PASS  design       14 of 14 items passed, 66 s
   PASS  lvs          7 of 7 items passed, 244 s
   PASS  crossings    13 of 13 items passed, 309 s
   PASS  equiv        6 of 6 items passed, 476 s
   PASS  power        7 of 7 items passed, 750 s
   PASS  macros       19 of 19 items passed, 926 s
   PASS  ir           2 of 2 items passed, 994 s
   PASS  bench        17 of 17 items passed, 996 s
   PASS  parasitics   3 of 3 items passed, 1113 s
   PASS  electrical   19 of 19 items passed, 1113 s
   PASS  slack        66 of 66 items passed, 1115 s
   PASS  corners      14 of 14 items passed, 1115 s
   PASS  routing      5 of 5 items passed, 1142 s
   PASS  coverage     3 of 3 items passed, 1156 s
   PASS  rtl          7 of 7 items passed, 1301 s
   PASS  gatesim      20 of 20 items passed, 2152 s
   PASS  drc          3 of 3 items passed, 2542 s
   PASS  mutants      2 of 2 items passed, 2868 s
   FAIL  clocks       24 of 27 items passed, 4526 s
   PASS  constrained  26 of 26 items passed, 4526 s
   PASS  exceptions   3 of 3 items passed, 4526 s
   PASS  sdc          33 of 33 items passed, 4529 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL hle (not signed off): 27 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record

The electrical group now passes: the worst data pin is the swapped net's
``_85607_/A`` at 314.3 ps at SS, 5.7 ps under the limit. Static IR drop is
1.99% on VDD and 1.94% on VSS, and the record's figures are full SS setup
+14.4 ps, hold +2.7 ps (FF) and 124.4 mW. The clocks group fails as it did
before the slew stage, which touches no clock net:

.. code-block:: text

   fail slew/full/TT: 117.74 ps (at most 60), u_engine.u_result_select.key6[67]$_DFF_P_/CLK; 9 of 16010 pins over

The nine pins are loads of one leaf net of the compare branch,
``clkbal_early_0_clknet_leaf_100_clk_compare13618``: a BUFx8 that the
early-register step placed at the centre of its 16 registers, which lie in
two groups 30 um apart (x 85 to 90 um and 114 to 116 um, y 152 to 161 um).
The routed net is 111 um long, all of it on M2 (42 um) and M3 (69 um), and
the nine far registers read 117.7 ps at TT. The tree's slew check works on
placement parasitics, before that detour, and the own clock-slew check
(``scripts/check_clock_slew.py``) holds only a limit that the SDC sets,
which it does not, so it passed on the same database. Fixes that a report
justifies, not made in this session: group the registers of an early net by
location before buffering them (as the leaf gates are grouped), judge the
tree's slew again after the balance steps, and give leaf nets over 20 um a
layer range from M4, or split such a net after routing in a scripted stage
as the slew stage does for data pins.

Own checks on F7
----------------

``make check-own`` on the final F7 database (a clean clone of commit
eefdae2 with the run's build folder, ``check-own: PASS``):

- scan: 16 chains of 1,000 flops traced and shifted at two seeds;
- SLVT share 4.77% (3,198 of 67,096 cells);
- outline 163.08 x 212.22 um core, 51.9% starting and 62.4% final
  utilization, 2,455 pin shapes;
- idle power 8.1% (4.083 of 50.487 mW, standard cells, TT);
- switch test on the routed netlist: 10 of 10 runs, shortest phase
  0.469 ns (zero-delay);
- eclk insertion and skew, full: 296.8 to 363.9 ps and 67.1 ps at SS,
  232.5 to 281.5 ps and 49.0 ps at TT, 197.3 to 240.8 ps and 43.5 ps at FF;
- clock-path slew: 117.7 ps worst at TT, judged against no limit (see above).

``make eclk-pulse-sdf`` passes with 0.462 ns at SS and 0.466 ns at FF
(runs/eclk_pulse_sdf.rst). ``make views`` reads every view back, and
``make views-check`` shows lclk through the models up to 31.5 ps optimistic
in setup and 12.0 ps in hold at SS (row model_top), eclk 36 to 45 ps and
cclk 26 to 49 ps pessimistic. ``.ci/run`` passed in 941 s with an empty
HOME at commit 714eaae.

Not run
-------

- A single ``make signoff`` of one commit from an empty folder through
  sign-off for F7: the slew stage was added after the first sign-off.
- ``signoff run --release`` on F7, and a new release; release 1.0 stays on
  F5.
- The ECO stage's detailed route is not judged by the flow: a round that
  ends with DRC violations writes its database.
