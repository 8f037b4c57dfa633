HLE release 1.0
===============

Release 1.0 hands the HLE to chip integration as a flat ASAP7 block. It is
layout F5 of run S5, which ``make signoff THREADS=8 SIGNOFF_FLAGS=--record``
built in a fresh clone from an empty build folder. The run started at commit
6ed1373 and its checkout moved during detailed routing to commit 3ef6462,
which changes no stage input (runs/closure_s5.rst). The RTL is the one frozen
at commit c6d2b9c.

What the release holds
----------------------

- The RTL under ``rtl/``, the testbench and the macros' models under ``tb/``,
  and the reference model and the Murphi models of the lock-table protocol
  under ``model/``.
- The specification, the interface, the integration notes and the design
  review under ``doc/``.
- The flow under ``flow/`` (synthesis, scan, floorplan, power grid,
  placement, clock tree, repair, routing, ECO and final stage), its settings
  by stage under ``flow/settings/``, and the constraints of full, econ and
  shift under ``flow/sdc/``.
- The sign-off configuration, the specification's limits and the pending
  list under ``signoff/``, and the run table and records under ``runs/``.

The hand-off views are built, not committed. ``make signoff`` and then
``make views`` write them from the final database under ``build/views``: GDS
with fill, LEF, Liberty models of full and econ at SS and FF, the netlist
with and without the physical cells, SPEF at SS and FF, and one SDC for each
mode. Each view is read back before ``make views`` ends. On the F5 database
every view read back (runs/closure_s5.rst).

Figures
-------

All from run S5 on the final F5 database, by the sign-off command or by the
own checks of ``make check-own``.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - F5
   * - Search rate, full, memory latency 16
     - at least 1,066 M/s
     - 1,066.1 M/s
   * - Cells
     - about 50,000
     - 53,663 synthesized, 71,368 final
   * - Setup at SS, full, econ and shift
     - 0 ps
     - +11.2 ps, +83.0 ps, +6.8 ns
   * - Hold at SS and FF
     - 0 ps
     - +5.1 ps worst
   * - eclk insertion and skew at SS
     - 420 ps and 80 ps
     - 330.2 ps and 53.9 ps
   * - Clock-pin slew at TT
     - 60 ps
     - 36.2 ps
   * - Data-pin slew
     - 320 ps
     - 287 ps
   * - SLVT share
     - 32%
     - 3.58%
   * - Idle standard-cell power against searching
     - 15%
     - 8.4%
   * - Static IR drop, worst rail
     - 3%
     - 2.31% (VSS)
   * - Die
     - 36,250 um2
     - 36,249 um2
   * - DRC and LVS
     - no class beyond a stock block's
     - pass

Sign-off
--------

- ``make signoff`` (run S5): ``SIGNOFF PASS hle: 28 passed; not applicable:
  frozen, antenna, rebuilt, levels, faults, record``, and ``check-own: PASS``.
- ``signoff run signoff/hle.toml --release`` on the F5 database, from a clean
  clone of commit 038edec, which holds run S5's record: ``SIGNOFF PASS hle:
  29 passed; not applicable: frozen, antenna, rebuilt, levels, faults``. The
  commits after it change documents and records only.

Known limits and open rows
--------------------------

- With the layout's delays on the clock cone, the steady full-mode eclk low
  phase is 0.432 ns at SS against the specification's 0.440 ns (0.453 ns at
  FF). The selector's OR3 falls 25 ps slower than it rises, and the buffers
  after it add 11 ps. No mode change gives a shorter phase. A trial with a
  NOR3 and an inverter in place of the OR3 gave 0.464 ns, and it needs a
  change of the frozen RTL (row eclk_pulse_sdf, runs/eclk_pulse_sdf.rst).
- The Liberty models leave out the 5% OCV derate, so lclk reads up to
  30.2 ps optimistic against the flat block (row model_top). Use the lclk
  figures of the models with that margin.
- The SRAM macros have typical-only views, so timing through them, macro
  power and IR drop are estimates.
- Full search rate needs a memory latency of 18 cycles or less.
- 9,931 hold buffers, 5,653 of them at scan inputs where the chains cross
  between branches of the eclk tree. Chains ordered by clock leaf were not
  tried.
- Not run: a second ``make signoff`` of commit 3ef6462 from an empty build
  folder, an SDF-delayed simulation of the whole block, timing of the block
  inside a chip netlist, and corners other than SS, TT and FF.
