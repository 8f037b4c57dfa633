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
by `make images`. The clock tree of layout F4 is in runs/clock_tree_f5.png.

## Status

**The design is not signed off.** The last complete sign-off is run S4 on
layout F4, `make signoff THREADS=8 SIGNOFF_FLAGS=--record` from a fresh
clone and an empty build folder (flow of commit 015fafd, ECO and final stage
of commit c021b55, runs/closure_s4.rst): `SIGNOFF FAIL hle`, 24 groups pass.
Its one real miss is electrical, the slew of a single tie net of 465 pins
(5.2 ns), and rtl, slack and clocks failed only on pending rows that the
run's commit still held. Every own check of `make check-own` passes on F4.

Layout F5 (run S5) splits the tie net at placement, one tie cell a load, and
names the tree's new cells apart from their nets. It is being built by one
`make signoff THREADS=8 SIGNOFF_FLAGS=--record` in a fresh clone from an
empty build folder. Its stages through detailed routing ran at commit
6ed1373, and the checkout then moved to commit 3ef6462, which changes no
stage input but the pending list. At the time of this commit S5 had routed
with no violation and was in its first ECO round.

One own check outside `make signoff` misses: with the layout's delays
(`make eclk-pulse-sdf`, the clock cone in Icarus) the steady full-mode eclk
low phase is 0.432 ns at SS against 0.440 ns, because the selector's OR3
falls 25 ps slower than it rises. A trial with an inverting merge gave
0.464 ns (runs/eclk_pulse_sdf.rst), which needs a change of the frozen RTL.

The F4 column below comes from run S4's sign-off of the final database and
from the own checks on it. The RTL is frozen at commit c6d2b9c.

| Target | Limit | F3, run S3 (final) | F4, run S4 (final) |
|---|---|---|---|
| Search rate, full, L = 16 | at least 1,066 M/s | 1,066.1 M/s | 1,066.1 M/s |
| Search latency, FIFO to FIFO | at most L + 9 cycles | asserted in every run; 30.0 ns link to link at L = 16 | asserted; 30.0 ns link to link |
| Cells | about 50,000 | 50,111 synthesized, 67,109 final | 53,663 synthesized (register copies kept), 70,889 final |
| RTL to netlist (rtl group) | every register paired | 1,612 RTL registers unpaired (open) | every item passes |
| eclk insertion | at most 420 ps | 358.9 ps slow, 244.4 ps fast | 331.3 ps slow, 217.6 ps fast |
| eclk skew | at most 80 ps | 93.1 ps slow (open), 71.1 ps fast | 53.8 ps slow, 38.7 ps fast |
| Clock-pin slew, TT | at most 60 ps | 116.4 ps on 29 of 14,439 pins (open) | 35.2 ps worst |
| Slew, data pins | at most 320 ps | 403 ps on 27 clock-gate SE pins at SS (open) | one tie net, 5.2 ns on 20 pins at SS (open) |
| Setup, SS | 0 ps | full -2.9 ps on 2 endpoints (open), econ and shift met | full +16.1 ps, econ +77.7 ps, shift +6.8 ns |
| Hold and removal, SS, TT and FF | 0 ps | met in full, econ and shift | met, worst +5.2 ps at FF |
| SLVT share | at most 32% | 5.15% | 3.85% |
| Idle standard-cell power | at most 15% of searching | 8.1% (3.723 of 45.881 mW) | 8.4% (4.042 of 48.193 mW) |
| Static IR drop | at most 3% | VDD 1.99%, VSS 2.92% | worst rail 2.31% |
| Outline | 1.3:1, 52%, die at most 36,250 um2 | 163.1 x 212.2 um core, 167.4 x 216.5 um die (36,249 um2) | the same outline, 63.5% final |
| DRC, LVS | no class beyond a stock block's; clean | pass | pass |
| Switch test on the routed netlist | no eclk pulse under 440 ps, results match | pass, 10 of 10 runs, shortest phase 0.469 ns (zero-delay) | pass, 10 of 10 (zero-delay); 0.432 ns at SS with SDF delays on the clock cone (open) |
| Mutants | 26 of 30, 14 of 20 | 27 of 30, 17 of 20 (bench of commit 5453826) | 27 of 30, 17 of 20 |
| Coverage | 90% lines and branches | 99.5% lines, 98.4% branches | 99.5% lines, 98.4% branches |
| CI | about 20 minutes | `.ci/run` passes in 18 minutes with an empty HOME | 22 minutes at commit 97765c4, with a layout run beside it |

What is open stands in `signoff/pending`, one row each with its figure.
runs/closure_s4.rst gives the causes found and fixed in this pass, and
runs/second_pass_e22.rst those of the pass before.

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
