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
