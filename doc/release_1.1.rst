HLE release 1.1
===============

Release 1.1 hands the HLE to chip integration as a flat ASAP7 block. It is
layout F10 of run S11, which ``make signoff THREADS=12 SIGNOFF_FLAGS=--record``
built in a fresh clone of commit 8ba44d0 from an empty build folder, with no
stage run by hand (runs/closure_s11.rst). Against release 1.0 (layout F5),
the eclk and lclk reset synchronizers sample their pins, and the write
scheduler, the arbiter's take and the delete's claim of its stash set were
mended, which raised the insert rate at 22 lock entries from 0.167 to 0.500
a cycle.

What the release holds
----------------------

- The RTL under ``rtl/``, the testbench and the macros' models under ``tb/``,
  the cases and own tests under ``tests/``, and the reference model and the
  Murphi models of the lock-table protocol under ``model/``.
- The specification, the interface, the integration notes and the design
  review under ``doc/``.
- The flow under ``flow/``, its settings by stage under ``flow/settings/``,
  and the constraints of full, econ and shift under ``flow/sdc/``.
- The sign-off configuration, the specification's limits and the pending
  list (empty) under ``signoff/``, and the run table and records under
  ``runs/``.

The hand-off views are built, not committed. ``make signoff`` and then
``make views`` write them from the final database under ``build/views``: GDS
with fill, LEF, Liberty models of full and econ at SS and FF, the netlist
with and without the physical cells, SPEF at SS and FF (one extraction),
and one SDC for each mode at SS and at FF. On the F10 database every view
read back, and ``make views-check`` passed with 24 comparisons and no
failure (runs/closure_s11.rst).

Figures
-------

All from run S11 on the final F10 database, by the sign-off command or by
the own checks of ``make check-own``, except the mutant counts, which come
from the release run (below).

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - F10
   * - Search rate, full, memory latency 16
     - at least 1,066 M/s
     - 1,066.1 M/s
   * - Insert rate, full, L = 16, 22 entries, empty table
     - at least 0.44 a cycle
     - 0.500 a cycle
   * - Cells
     - about 50,000
     - 54,422 synthesized, 67,223 final
   * - Setup at SS, full, econ and shift
     - 0 ps
     - +19.5 ps, +82.0 ps, +6.8 ns
   * - Hold at SS, TT and FF
     - 0 ps
     - +5.1 ps worst, at FF
   * - eclk insertion and skew at SS
     - 420 ps and 80 ps
     - 348.1 ps and 57.1 ps
   * - Clock-pin slew at TT
     - 60 ps
     - 49.2 ps
   * - Data-pin slew
     - 320 ps
     - 285.2 ps
   * - SLVT share
     - 32%
     - 3.71%
   * - Idle standard-cell power against searching
     - 15%
     - 8.4%
   * - Static IR drop, worst rail
     - 3%
     - 2.18% (VSS)
   * - Die
     - 36,250 um2
     - 36,249 um2
   * - DRC and LVS
     - no class beyond a stock block's
     - pass
   * - eclk phase with SDF on the clock cone
     - at least 440 ps
     - 460 ps at SS, 466 ps at FF
   * - Mutants, all modules and control logic
     - 26 of 30, 14 of 20
     - 27 of 30, 17 of 20

Sign-off
--------

- ``make signoff`` (run S11): ``SIGNOFF PASS hle: 28 passed; not applicable:
  frozen, antenna, rebuilt, levels, faults, record``, and ``check-own: PASS``.
- ``signoff run signoff/hle.toml --release -j 8`` on the F10 database, in a
  clean clone of commit f481691 with a copy of run S11's flow folder:
  ``SIGNOFF PASS hle: 29 passed; not applicable: frozen, antenna, rebuilt,
  levels, faults`` in 57 minutes, with the record within its bounds
  (runs/release_f10.rst). That commit holds run S11's record and a bench
  with two new cases, a delete from lock entry 20 against the last kick of
  a chain into its full stash set (stash run) and stash writes of two lock
  entries that wait together (chains run). The bench, coverage, mutant and
  gate-level runs of the release therefore ran that bench, on the RTL and on
  F10's netlists. The commits between 8ba44d0 and f481691 change no input
  of the flow.

Known limits and open rows
--------------------------

- Design review rows W8 and W2 (medium) stand. A stream of deletes to one
  stash set can hold back a kick bound for it, and with 8 lock entries a new
  head waits a cycle for its opcode while no entry is spare.
- Full search rate needs a memory latency of 18 cycles or less.
- The Liberty models give outputs one clock-to-output time without the OCV
  derate, so ``csr_rdata`` and ``csr_ack`` read hold up to 40 ps above the
  flat block at SS. Through ``make views-check`` the models read eclk 3 to
  22 ps below the flat block, and link inputs' setup up to 6.0 ps above it
  (integration notes, Port timing; runs/model_top_f10.rst).
- The SRAM macros have typical-only views, so timing through them, macro
  power and IR drop are estimates.
- ``crst_n`` asserts the cclk reset at once. A fall within a setup time of
  the cclk edge that takes a MODE write can clear some of the mode request,
  select and latency registers at that edge and the rest one edge later, so
  the change can start with reset values in its select or latency. This
  follows from the RTL and was not simulated.
- Not run: an SDF-delayed simulation of the whole block, timing of the block
  inside a chip netlist, and corners other than SS, TT and FF.
