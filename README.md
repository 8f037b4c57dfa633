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


![HLE layout F10: standard cells in the west half, signal routing M2 to M7 in the east half, the 15 macros labelled](runs/layout_final.png)

The picture is the final database of layout F10 (run S11,
runs/closure_s11.rst), drawn by `make images`. Its eclk tree is in
runs/clock_tree_f10.png, and those of earlier layouts in
runs/clock_tree_f9.png, runs/clock_tree_f7.png and runs/clock_tree_f5.png.

## Status

**Layout F10 is signed off and is release 1.1** (doc/release_1.1.rst). It
comes from one `make signoff THREADS=12 SIGNOFF_FLAGS=--record`, run S11,
in a fresh clone of commit 8ba44d0 with an empty build folder and no stage
run by hand. It gave `SIGNOFF PASS hle: 28 passed`, and every own check
passed (`check-own: PASS`). runs/signoff.csv is S11's record, and
runs/closure_s11.rst gives the wall time of each stage. Commit f481691 adds
two bench cases (runs/mutants.rst), and `signoff run --release` of that
commit on F10's database gave `SIGNOFF PASS hle: 29 passed`
(runs/release_f10.rst). Commit e977718 adds bench cases for stash keys
across an engine reset and for late controller clock acknowledges, and two
faults that the sign-off's faults check plants (runs/mutants.rst). These
cases passed on the RTL and on the synthesized netlist, and have not run on
F10's routed netlist. The commits after 8ba44d0 change documents, run
records, CI's jobs, own tests outside CI, the bench, the faults and the model
top of `make views-check`, and no input of a flow stage.

F10 is the first layout of the RTL with two mends made after layout F9:

- The eclk and lclk reset synchronizers sample their pins, so each
  reset asserts at a clock edge. Before, a link reset rose anywhere in the
  cycle and reached engine logic that it does not clear (the take, the
  cycle 3 commit, the credit count), which could leave `lnk_req_ready` at 0
  for good (runs/reset_assertion.rst). The crossing check with the reset
  entries narrowed to the synchronizer stages fails on the old RTL and
  passes on the new one (16 of 16 on F10), and `make link-reset` holds the
  engine's view of the link reset to eclk edges.
- The write scheduler fetches a write's image ahead into its channel's data
  register and asks for bubbles from the staging write on, the arbiter
  takes an insert or delete only when a lock entry is sure to be free, and
  inserts no longer hold their stash set (deletes claim it against kicks
  only, which both Murphi models check). The insert rate at L = 16 on an
  empty table with every write on channel 0 rose from 0.167 to 0.500 a
  cycle at 22 entries, and from 0.166 to 0.186 at 8 (bench run
  test=insert_rate,seed=12 and `make bench-rate`; design review rows A1 and
  W1 to W11).

Layout F9 (run S9, runs/closure_s9.rst) was the signed-off layout of the
RTL before the mends, and release 1.0 (doc/release_1.0.rst) is layout F5 of
run S5, signed off at commit 038edec with `signoff run --release` passed.
`make views` and `make views-check` ran on F10's final database beside
sign-off and passed (runs/closure_s11.rst), and again after two faults of
the check's model top were mended (runs/model_top_f10.rst).

`signoff/pending` is empty. Open weaknesses, none of them a missed target,
are listed in doc/design_review.rst (rows W2 and W8 are medium), under
Known limits in doc/release_1.1.rst and at the end of runs/closure_s11.rst.

The table gives F10 and F9, each from its run's sign-off and own checks on
its final database.

| Target | Limit | F10, run S11 (signed off) | F9, run S9 (signed off, RTL before the mends) |
|---|---|---|---|
| Search rate, full, L = 16 | at least 1,066 M/s | 1,066.1 M/s | 1,066.1 M/s |
| Insert rate, full, L = 16, 22 entries, empty table | at least 90% of 22 / 45 a cycle (0.44) | 0.500 a cycle (0.186 at 8 entries, `make bench-rate`) | 0.167 a cycle (bench on the RTL before the mends) |
| Search latency, FIFO to FIFO | at most L + 9 cycles | L + 7, asserted in every run; 30.3 ns link to link at L = 16 | the same, 30.0 ns |
| Cells | about 50,000 | 54,422 synthesized, 67,223 final | 53,664 synthesized, 67,223 final |
| RTL to netlist (rtl group) | every register paired | pass | pass |
| eclk insertion | at most 420 ps | 348.1 ps slow, 231.3 ps fast | 362.4 ps slow, 239.4 ps fast |
| eclk skew | at most 80 ps | 57.1 ps slow, 45.2 ps fast | 63.4 ps slow, 39.8 ps fast |
| Clock-pin slew, TT | at most 60 ps | 49.2 ps | 36.7 ps |
| Slew, data pins | at most 320 ps | 285.2 ps worst, at SS | 318.6 ps worst, at SS |
| Setup, SS | 0 ps | full +19.5 ps, econ +82.0 ps, shift +6.8 ns | full +8.8 ps, econ +48.7 ps, shift +6.8 ns |
| Hold and removal, SS, TT and FF | 0 ps | met, worst +5.1 ps at FF | met, worst +1.7 ps at FF |
| SLVT share | at most 32% | 3.71% | 4.85% |
| Idle standard-cell power | at most 15% of searching | 8.4% (3.838 of 45.918 mW) | 8.4% (4.261 of 51.009 mW) |
| Static IR drop | at most 3% | VDD 1.98%, VSS 2.18% | VDD 1.99%, VSS 1.94% |
| Outline | 1.3:1, 52%, die at most 36,250 um2 | 163.1 x 212.2 um core, 167.4 x 216.5 um die (36,249 um2), 62.4% final | the same outline, 62.4% final |
| DRC, LVS | no class beyond a stock block's; clean | pass | pass |
| eclk pulses | none under 440 ps | switch test 10 of 10 (zero-delay); 0.460 ns at SS with SDF on the clock cone | switch test 10 of 10 (zero-delay); 0.461 ns at SS with SDF on the clock cone |
| Scan-input hold buffers | no limit; the fewer the better | 321 of 5,344 | 384 of 5,054 |
| Mutants | 26 of 30, 14 of 20 | 27 of 30, 17 of 20 (release run of f481691; 26 and 16 in S11, before the two bench cases) | 27 of 30, 17 of 20 |
| Coverage | 90% lines and branches | pass, 5 branch points not reached | 99.5% lines, 98.4% branches |
| CI | about 20 minutes | `.ci/run` in 14 minutes with the faults check, empty HOME (commit 5057a00; 17 minutes on 01a1dee, 18 on f1e5ca0 beside a model run) | `.ci/run` in 12 minutes, empty HOME (commit baf5492) |

runs/closure_s11.rst, runs/closure_s10.rst, runs/closure_s9.rst and the
earlier records give the causes found and fixed on the way, runs/runs.csv
lists every run, and runs/worst_paths_f10.rst and runs/worst_paths_f9.rst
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
| `.ci/run` | The test command: installs what is missing and runs `make -j 3 ci` |
| `make ci` | Bench, coverage, mutants and the planted faults by `signoff`, the reference model's tests, the flow through placement with its macro and supply check, and the early sign-off of the placed database |
| `make place` | Synthesis, floorplan, power grid and placement with scan chains |
| `make all` | The flow to the final layout: clock tree with the chains stitched again by leaf, repair, global and detailed routing, ECO rounds, the slew stage, GDS and LEF |
| `make signoff` | The final layout, `signoff run signoff/hle.toml` on every group, then the own checks (`make check-own`) |
| `make views` | GDS, LEF, Liberty per mode and corner, SPEF, both netlists and SDC from the final database, each read back (run it after `make signoff`) |
| `make views-check` | The block timed through its Liberty models in a small top, against the flat block clock by clock and port by port |
| `make switch-netlist` | The switch test and eclk pulse check on the routed netlist (zero-delay) |
| `make eclk-pulse-sdf` | The eclk pulse check on the routed clock cone with SDF delays at SS and FF (Icarus) |
| `make bench-rate` | The bench's insert_rate run at 8 and 22 lock entries, each on an RTL copy with that default (Verilator, outside CI) |
| `make link-reset` | Link resets in full-rate traffic, with the engine's view of `lrst_n` held to eclk edges (Verilator, outside CI) |
| `make delete-claim` | A delete in a full stash set at every gap before the last kick of a chain into it, on the RTL and on a copy without the delete's claim, which must fail (Verilator, outside CI) |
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
- `doc/`: specification, interface, integration notes, design review and
  the release notes.
- `model/`: reference model and Murphi models.
- `flow/`: synthesis and physical-design scripts, their settings by stage in
  `flow/settings/`, and the mode constraints in `flow/sdc/`; `scripts/`: own
  checks, view writers and pictures.
- `signoff/`: sign-off configuration, the specification's limits and the
  pending list; `runs/`: the run table and records.
