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


![HLE layout F9: standard cells in the west half, signal routing M2 to M7 in the east half, the 15 macros labelled](runs/layout_final.png)

The picture is the final database of layout F9 (run S9,
runs/closure_s9.rst), drawn by `make images`. Its eclk tree is in
runs/clock_tree_f9.png, and F7's and F5's in runs/clock_tree_f7.png and
runs/clock_tree_f5.png.

## Status

**Release 1.0** (doc/release_1.0.rst) is layout F5 of run S5, signed off:
`make signoff THREADS=8 SIGNOFF_FLAGS=--record` from an empty build folder
gave `SIGNOFF PASS hle: 28 passed`, every own check passed, and
`signoff run --release` passed at commit 038edec. Its checkout moved once
during detailed routing, to a commit that changes no stage input
(runs/closure_s5.rst). runs/signoff.csv was that run's record until run S9. A second
`make signoff` of the same flow from an empty folder (run S6) gave
databases equal to S5's byte for byte from the floorplan to the second ECO
round, and was stopped in the shift round to free memory.

**Layout F7** (run S7, runs/closure_s7.rst) merged the eclk selector's
sources with a NOR3 and an inverter (design review C1), stitched the scan
chains again by clock leaf after the tree, and added a slew stage after the
ECO rounds. Its sign-off gave `SIGNOFF FAIL hle: 27 passed; failed: clocks`:
nine register clock pins of one leaf net read 117.7 ps of slew at TT
against 60 ps. **Layout F8** (run S8, runs/closure_s8.rst) fixed that in
the tree stage, which now buffers early registers in groups of nearby
registers. S8 stopped in its ECO rounds, and three fixes to the ECO stage
followed: it judges every route, keeps each extraction apart and routes a
failed round whole in a new session.

**Layout F9** (run S9, runs/closure_s9.rst) is what the current commit
builds, and it is **signed off**. Two more fixes came in: a second ECO round
that began with setup met goes on when its setup repair stops on RSZ-0074,
and the slew stage stops only on a pin still over the limit. `make signoff
THREADS=8 SIGNOFF_FLAGS=--record`, started in a fresh clone of commit
62eaa8f with an empty build folder, gave `SIGNOFF PASS hle: 28 passed`,
and every own check passed (`check-own: PASS`). Its checkout moved once,
during the first ECO round, to commit bbd30cf, which changes only the slew
stage's script. That was before the slew stage ran, so every stage ran with
the inputs of bbd30cf. A run of one commit from start to end is still to be
made.
runs/signoff.csv is S9's record. The same stages on S8's build folder, ahead
of S9, gave the same final layout (the DEF byte for byte), and the
pictures, the views and `make eclk-pulse-sdf` (0.461 ns at SS) come from
that copy.

`signoff/pending` is empty. The Liberty models carry the OCV derate in their
input constraints, and `make views-check` passes on F9's views.

The table gives F5 (release 1.0) and F9, each from its run's sign-off and
own checks on its final database.

| Target | Limit | F5, run S5 (signed off) | F9, run S9 (signed off) |
|---|---|---|---|
| Search rate, full, L = 16 | at least 1,066 M/s | 1,066.1 M/s | 1,066.1 M/s |
| Search latency, FIFO to FIFO | at most L + 9 cycles | asserted in every run; 30.0 ns link to link at L = 16 | the same |
| Cells | about 50,000 | 53,663 synthesized (register copies kept), 71,368 final | 53,664 synthesized, 67,223 final |
| RTL to netlist (rtl group) | every register paired | pass | pass |
| eclk insertion | at most 420 ps | 330.2 ps slow, 218.5 ps fast | 362.4 ps slow, 239.4 ps fast |
| eclk skew | at most 80 ps | 53.9 ps slow, 40.2 ps fast | 63.4 ps slow, 39.8 ps fast |
| Clock-pin slew, TT | at most 60 ps | 36.2 ps | 36.7 ps |
| Slew, data pins | at most 320 ps | 287 ps worst, at SS | 318.6 ps worst, at SS (after the slew stage) |
| Setup, SS | 0 ps | full +11.2 ps, econ +83.0 ps, shift +6.8 ns | full +8.8 ps, econ +48.7 ps, shift +6.8 ns |
| Hold and removal, SS, TT and FF | 0 ps | met, worst +5.1 ps at FF | met, worst +1.7 ps at FF |
| SLVT share | at most 32% | 3.58% | 4.85% |
| Idle standard-cell power | at most 15% of searching | 8.4% (4.036 of 48.143 mW) | 8.4% (4.261 of 51.009 mW) |
| Static IR drop | at most 3% | VDD 1.99%, VSS 2.31% | VDD 1.99%, VSS 1.94% |
| Outline | 1.3:1, 52%, die at most 36,250 um2 | 163.1 x 212.2 um core, 167.4 x 216.5 um die (36,249 um2), 63.6% final | the same outline, 62.4% final |
| DRC, LVS | no class beyond a stock block's; clean | pass | pass |
| eclk pulses | none under 440 ps | switch test 10 of 10 (zero-delay); 0.432 ns at SS with SDF on the clock cone | switch test 10 of 10 (zero-delay); 0.461 ns at SS with SDF on the clock cone |
| Scan-input hold buffers | no limit; the fewer the better | 5,653 of 9,931 | 384 of 5,054 |
| Mutants | 26 of 30, 14 of 20 | 27 of 30, 17 of 20 | 27 of 30, 17 of 20 |
| Coverage | 90% lines and branches | 99.5% lines, 98.4% branches | 99.5% lines, 98.4% branches |
| CI | about 20 minutes | `.ci/run` in 13 minutes, empty HOME (commit 58788c3) | `.ci/run` in 12 minutes, empty HOME (commit baf5492) |

runs/closure_s9.rst, runs/closure_s8.rst, runs/closure_s7.rst,
runs/closure_s5.rst, runs/closure_s4.rst and runs/second_pass_e22.rst give
the causes found and fixed on the way, runs/runs.csv lists every run, and
runs/worst_paths_f5.rst, runs/worst_paths_f7.rst and runs/worst_paths_f9.rst
the worst path of each mode.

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
| `make all` | The flow to the final layout: clock tree with the chains stitched again by leaf, repair, global and detailed routing, ECO rounds, the slew stage, GDS and LEF |
| `make signoff` | The final layout, `signoff run signoff/hle.toml` on every group, then the own checks (`make check-own`) |
| `make views` | GDS, LEF, Liberty per mode and corner, SPEF, both netlists and SDC from the final database, each read back (run it after `make signoff`) |
| `make views-check` | The block timed through its Liberty models in a small top, against the flat block |
| `make switch-netlist` | The switch test and eclk pulse check on the routed netlist (zero-delay) |
| `make eclk-pulse-sdf` | The eclk pulse check on the routed clock cone with SDF delays at SS and FF (Icarus) |
| `make bench-rate` | The bench's insert_rate run at 8 and 22 lock entries, each on an RTL copy with that default (Verilator, outside CI) |
| `make link-reset` | Link resets in full-rate traffic, with the engine's view of `lrst_n` held to eclk edges (Verilator, outside CI) |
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
