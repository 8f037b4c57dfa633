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


![HLE final layout of run F3: standard cells in the west half, signal routing M2 to M7 in the east half, the 15 macros labelled](runs/layout_final.png)

The picture is the final database of layout F3 (run S3, commit 4a36420), drawn
by `make images`. The clock tree of the next layout, F4, is in
runs/clock_tree_f4.png.

## Status

**The design is not signed off.** The last complete sign-off is run S3,
`signoff run signoff/hle.toml --record` on layout F3 (flow of commit 4a36420,
figures in runs/signoff.csv): SIGNOFF OPEN, 24 groups pass, and rtl, slack,
clocks and electrical are open.

Layout F4 carries the fixes of those four groups (runs/closure_s4.rst). It is
being built by one `make signoff THREADS=8` from a fresh clone and an empty
build folder (run S4, flow of commit 015fafd, final stage of commit c021b55).
At the time of this commit S4 had routed with no violation and was in its
first ECO round. Sign-off on the routed F4 database before the ECO (run S4b,
the groups listed in the table) passes rtl, clocks, equiv, structure,
crossings, placement, macros, grid, routing, parasitics, corners, sdc,
constrained, exceptions, power and ir, and leaves slack and electrical open.
After S4's first ECO round the flow read full SS setup +3.5 ps, hold -3.0 ps
and 27 slew misses on its own extraction. The
F4 column below comes from S4b and from the own checks on the same database.
The RTL is frozen at commit c6d2b9c.

| Target | Limit | F3, run S3 (final) | F4, run S4b (routed, before the ECO) |
|---|---|---|---|
| Search rate, full, L = 16 | at least 1,066 M/s | 1,066.1 M/s | not run (RTL unchanged) |
| Search latency, FIFO to FIFO | at most L + 9 cycles | asserted in every run; 30.0 ns link to link at L = 16 | not run |
| Cells | about 50,000 | 50,111 synthesized, 67,109 final | 53,678 synthesized (register copies kept), 70,829 routed |
| RTL to netlist (rtl group) | every register paired | 1,612 RTL registers unpaired (open) | pass |
| eclk insertion | at most 420 ps | 358.9 ps slow, 244.4 ps fast | 331.3 ps slow, 218.0 ps fast |
| eclk skew | at most 80 ps | 93.1 ps slow (open), 71.1 ps fast | 53.8 ps slow, 38.6 ps fast |
| Clock-pin slew, TT | at most 60 ps | 116.4 ps on 29 of 14,439 pins (open) | clocks group passes; 35.0 ps worst (own report on the extraction) |
| Slew, data pins | at most 320 ps | 403 ps on 27 clock-gate SE pins at SS (open) | no SE pin over; a tie net of 464 loads at 5.2 ns and 22 data pins, which the ECO repairs |
| Setup, SS | 0 ps | full -2.9 ps on 2 endpoints (open), econ and shift met | full -16.2 ps on 18 endpoints, before the ECO |
| Hold and removal, SS, TT and FF | 0 ps | met in full, econ and shift | full and econ met; shift -13.5 ps on 2 scan inputs, before the ECO |
| SLVT share | at most 32% | 5.15% | not run |
| Idle standard-cell power | at most 15% of searching | 8.1% (3.723 of 45.881 mW) | not run |
| Static IR drop | at most 3% | VDD 1.99%, VSS 2.92% | VDD 1.99%, VSS 2.31% |
| Outline | 1.3:1, 52%, die at most 36,250 um2 | 163.1 x 212.2 um core, 167.4 x 216.5 um die (36,249 um2) | the same outline, 59.4% placed |
| DRC, LVS | no class beyond a stock block's; clean | pass | not run (needs the final GDS) |
| Switch test on the routed netlist | no eclk pulse under 440 ps, results match | pass, 10 of 10 runs, shortest phase 0.469 ns (zero-delay, `make switch-netlist`) | not run |
| Mutants | 26 of 30, 14 of 20 | 27 of 30, 17 of 20 (bench of commit 5453826) | |
| Coverage | 90% lines and branches | 99.5% lines, 98.4% branches | |
| CI | about 20 minutes | `.ci/run` passes in 18 minutes with an empty HOME | commit 202e43c |

What is open stands in `signoff/pending`, one row each with its figure.
runs/closure_s4.rst gives the causes found in this pass and the fixes, and
runs/second_pass_e22.rst those of the pass before. The next step is the end
of run S4: the three ECO rounds, the final stage and the whole sign-off of F4,
and then the hand-off views of that database.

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
| `make views` | GDS, LEF, Liberty per mode and corner, SPEF, both netlists and SDC from the final database, each read back |
| `make views-check` | The block timed through its Liberty models in a small top, against the flat block |
| `make switch-netlist` | The switch test and eclk pulse check on the routed netlist (zero-delay) |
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
