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
