Release run of layout F10
=========================

We ran the release bars on the final database of run S11 (layout F10),
after the bench gained two cases that catch mutants 14 and 94
(runs/mutants.rst). The run used a clean clone of commit f481691, whose
build folder held a copy of S11's flow folder and nothing else:

.. code-block:: text

   signoff run signoff/hle.toml --release --out build/signoff -j 8

It started at 02:32 UTC and ended 57 min 24 s later:

.. code-block:: text

   PASS  design       14 of 14 items passed, 76 s
   PASS  crossings    16 of 16 items passed, 140 s
   PASS  coverage     3 of 3 items passed, 269 s
   PASS  bench        19 of 19 items passed, 280 s
   PASS  rtl          7 of 7 items passed, 747 s
   PASS  gatesim      24 of 24 items passed, 2011 s
   PASS  drc          3 of 3 items passed, 2023 s
   PASS  mutants      2 of 2 items passed, 2261 s
   PASS  clocks       27 of 27 items passed, 3428 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS hle: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every figure equals S11's (full setup +19.5 ps, hold +5.1 ps, power
119.63 mW, search rate 1,066.1 M/s, insert rate 0.5 a cycle), so the
record check passed against runs/signoff.csv unchanged. The new stash and
chains cases passed on the RTL from every start state and on both netlists
in the gate-level runs. The mutant check caught 27 of 30 over all modules
and 17 of 20 in control logic. The survivors are 5, 22 and 24, and 101, 103
and 109 in control logic, each with its reason in runs/mutants.rst.

Not run with this commit: ``make check-own`` and ``make views``, whose inputs
are unchanged since S11 and whose results stand from that run.
