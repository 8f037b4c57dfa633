# HLE: cuckoo hash-lookup engine

The HLE is one hash-lookup engine of a network search coprocessor. It takes
search, insert and delete requests for 104-bit keys on a 1125 MHz link, hashes
each key four ways, reads one 256-bit bucket on each of four RLDRAM3 channels,
compares the slots, a 1,024-entry stash and a lock table of keys in flight,
and answers every request in order. Inserts that find their buckets full move
residents by random-walk cuckoo kicks through the same pipeline. The block is
built flat in ASAP7 at 1066 MHz (full mode), 800 MHz (econ mode) and in scan
shift, with about 50,000 cells and 15 SRAM macros, by our own Yosys and
OpenROAD scripts driven by make.


![HLE final layout F5: standard cells in the west half, signal routing M2 to M7 in the east half, the 15 macros labelled](runs/layout_final.png)

The picture is the final database of layout F5 (run S5), drawn by
`make images`. Its eclk tree is in runs/clock_tree_f5.png.

## Status

**Release 1.0** (doc/release_1.0.rst), with `signoff run --release` passing
at commit 038edec. Layout F5 is signed off by the sign-off command:
`make signoff THREADS=8 SIGNOFF_FLAGS=--record` in a fresh clone from an
empty build folder (run S5) gives `SIGNOFF PASS hle: 28 passed`, and every
own check of `make check-own` passes. The run started
at commit 6ed1373. During detailed routing its checkout was moved to commit
3ef6462, which changes no stage input and takes the settled rows out of the
pending list, so the ECO, the final stage and sign-off ran there.
runs/signoff.csv is that run's record, and runs/closure_s5.rst says how it
was made.

Two own checks outside `make signoff` stay open in `signoff/pending`:

- With the layout's delays (`make eclk-pulse-sdf`, the clock cone in Icarus)
  the steady full-mode eclk low phase is 0.432 ns at SS against 0.440 ns,
  because the selector's OR3 falls 25 ps slower than it rises. No mode
  change gives a shorter phase, and the zero-delay switch test on the whole
  routed netlist passes. A trial with an inverting merge gave 0.464 ns
  (runs/eclk_pulse_sdf.rst), which needs a change of the frozen RTL.
- The Liberty models read lclk up to 30.2 ps optimistic against the flat
  block, since write_timing_model leaves out the OCV derate.

The table comes from run S5's sign-off of F5 and from the own checks on the
same database, with F3 (run S3) for comparison. The RTL is frozen at commit
c6d2b9c.

| Target | Limit | F5, run S5 (final) | F3, run S3 (final) |
|---|---|---|---|
| Search rate, full, L = 16 | at least 1,066 M/s | 1,066.1 M/s | 1,066.1 M/s |
| Search latency, FIFO to FIFO | at most L + 9 cycles | asserted in every run; 30.0 ns link to link at L = 16 | the same |
| Cells | about 50,000 | 53,663 synthesized (register copies kept), 71,368 final | 50,111 synthesized, 67,109 final |
| RTL to netlist (rtl group) | every register paired | pass | 1,612 RTL registers unpaired |
| eclk insertion | at most 420 ps | 330.2 ps slow, 218.5 ps fast | 358.9 ps slow, 244.4 ps fast |
| eclk skew | at most 80 ps | 53.9 ps slow, 40.2 ps fast | 93.1 ps slow, 71.1 ps fast |
| Clock-pin slew, TT | at most 60 ps | 36.2 ps | 116.4 ps on 29 of 14,439 pins |
| Slew, data pins | at most 320 ps | 287 ps worst, at SS | 403 ps on 27 clock-gate SE pins at SS |
| Setup, SS | 0 ps | full +11.2 ps, econ +83.0 ps, shift +6.8 ns | full -2.9 ps on 2 endpoints |
| Hold and removal, SS, TT and FF | 0 ps | met, worst +5.1 ps at FF | met |
| SLVT share | at most 32% | 3.58% | 5.15% |
| Idle standard-cell power | at most 15% of searching | 8.4% (4.036 of 48.143 mW) | 8.1% (3.723 of 45.881 mW) |
| Static IR drop | at most 3% | VDD 1.99%, VSS 2.31% | VDD 1.99%, VSS 2.92% |
| Outline | 1.3:1, 52%, die at most 36,250 um2 | 163.1 x 212.2 um core, 167.4 x 216.5 um die (36,249 um2), 63.6% final | the same outline |
| DRC, LVS | no class beyond a stock block's; clean | pass | pass |
| Switch test on the routed netlist | no eclk pulse under 440 ps, results match | pass, 10 of 10 runs, shortest phase 0.469 ns (zero-delay); 0.432 ns at SS with SDF on the clock cone (open) | pass, zero-delay |
| Mutants | 26 of 30, 14 of 20 | 27 of 30, 17 of 20 | 27 of 30, 17 of 20 |
| Coverage | 90% lines and branches | 99.5% lines, 98.4% branches | 99.5% lines, 98.4% branches |
| CI | about 20 minutes | `.ci/run` passes in 13 minutes with an empty HOME (commit 58788c3) | 18 minutes |

runs/closure_s5.rst, runs/closure_s4.rst and runs/second_pass_e22.rst give
the causes found and fixed on the way, runs/runs.csv lists every run.

## Tools

- `signoff`, the sign-off command installed on the machine. Only its
  SIGNOFF PASS counts as signed off.
- Yosys with read_slang, OpenROAD, OpenSTA, Verilator, Icarus Verilog and
  KLayout, with the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`.
- Python 3 (standard library) for the reference model and checks.
- rumur (Debian package) for `make model`, outside CI.

## Use

| Command | What it does |
|---|---|
| `.ci/run` | The test command: installs what is missing and runs `make ci` |
| `make ci` | Bench, coverage and mutants by `signoff`, the reference model's tests, the flow through placement with its macro and supply check, and the early sign-off of the placed database |
| `make place` | Synthesis, floorplan, power grid and placement with scan chains |
| `make all` | The flow to the final layout: clock tree, repair, global and detailed routing, ECO, GDS and LEF |
| `make signoff` | The final layout, `signoff run signoff/hle.toml` on every group, then the own checks (`make check-own`) |
| `make views` | GDS, LEF, Liberty per mode and corner, SPEF, both netlists and SDC from the final database, each read back (run it after `make signoff`) |
| `make views-check` | The block timed through its Liberty models in a small top, against the flat block |
| `make switch-netlist` | The switch test and eclk pulse check on the routed netlist (zero-delay) |
| `make eclk-pulse-sdf` | The eclk pulse check on the routed clock cone with SDF delays at SS and FF (Icarus) |
| `make images` | The layout and eclk-tree pictures of the final database |
| `make model` | The Murphi models of the lock-table protocol |

Every stage runs at `THREADS` (8 unless given), since placement and routing
repeat exactly only at a fixed count. Stages keep a checkpoint under
`build/flow`, and a stage runs again only when the content of its inputs
changes: its script, `flow/config.tcl` and its own file in `flow/settings/`.
`build/flow/stage_times.csv` gives each stage's start, wall time, thread count
and commit.

## Layout of the repository

- `rtl/`: the design, one module per file; `tb/`: the testbench and the
  macros' own models; `tests/`: case generator, cases and own checks.
- `doc/`: specification, interface, integration notes, design review.
- `model/`: reference model and Murphi models.
- `flow/`: synthesis and physical-design scripts, their settings by stage in
  `flow/settings/`, and the mode constraints in `flow/sdc/`; `scripts/`: own
  checks, view writers and pictures.
- `signoff/`: sign-off configuration, the specification's limits and the
  pending list; `runs/`: the run table and records.
