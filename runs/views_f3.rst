Hand-off views of layout F3
===========================

``make views`` and ``make views-check`` were built and run on the final F3
database of run S3 (commit 4a36420), with ``FINAL_DB=build/flow/final/hle.odb``,
``FINAL_GDS=build/flow/final/hle.gds`` and ``VIEWS_DIR=build/views_next``,
OpenROAD 26Q2 and OpenSTA 3.1.0, one thread a session and four sessions at a
time. The views of the signed-off database are still to be written.

Timing models without engine arcs
---------------------------------

The first full-mode model had setup, hold and clock-to-output arcs for the
link, control and reset ports only. Every ``mem*`` port had none:

.. code-block:: text

   pin("mem0_rdata[5]") { direction : input; capacitance : 1.5028; }
   1188 hold_rising, 1218 setup_rising, 1211 rising_edge arcs after the fix
   (164, 172 and 72 before)

write_timing_model relates an arc only to a clock defined on a port, and eclk
is generated at the selector output. The model copies of the full and econ
SDC (``scripts/model_sdc.py``) now define eclk on its source port, with the
source clock still stopped at the selector's loads, so eclk reaches the engine
registers through the selector as before. The copies also drop
``set_driving_cell``. The edits must each match once, or the script stops.

Each model carries a ``comment`` attribute saying that arcs through the SRAM
macros rest on typical-only models, and notes at its head with the reference
register, early, late and mean latency of eclk, lclk and cclk at its corner,
and the port budgets as the constraints hold them.

Read-back
---------

``make views`` ends with ``views-readback``, which fails when a read-back
fails or did not run. All eleven passed:

.. code-block:: text

   read_back_gds: top hle, 167.400 x 216.540 um, FILLER 38965, DECAP 49412, TAPCELL 6461, fake 15, 2457 labels for 2457 LEF pins
   read_back: hle 167.400 x 216.540 um, 2455 signal pins, supplies VSS VDD, covered LVTN LVTP SLVTN SLVTP M1 M2 M3 M4 M5 M6 M7 M8
   read_back: hle.v linked, 2455 signal ports, 67124 instances, 0 physical-only
   read_back: hle_physical.v linked, 2455 signal ports, 161962 instances, 94838 physical-only
   read_back_sdc: hle_full.sdc, 7332 constraints, 0 failures  (econ 7332, shift 7370)
   model_top: hle_full_slow.lib, 2409 budgeted ports, 26 of them unconnected inside: csr_wdata[31:6]
   model_top: 0 failures  (each of the four models)

The LEF has no blanket obstruction on M9, since the block's only M9 shapes
are its 30 supply straps, which write_lef.tcl checks against the database.
The mode SDCs contain only SDC commands and object queries. OpenSTA on the
written netlist, the final SPEF and each mode SDC gives these slacks at SS,
against the flow's final report on the database:

.. list-table::
   :header-rows: 1

   * - Mode
     - OpenSTA, views (setup / hold, ps)
     - Flow final report (setup / hold, ps)
   * - full
     - -2.9 / 17.8
     - -2.9 / 17.8
   * - econ
     - 35.0 / 17.8
     - 31.7 / 17.8
   * - shift
     - 6766.3 / 5.1
     - 6752.4 / 15.0

Full mode agrees. In econ the flow's worst path is lclk (31.7 ps), which the
views read 3.3 ps better, and eclk reads 10.7 ps worse (288.4 against 299.1).
The flow's own SDC read by OpenSTA on the same netlist gives the same econ
figures (35.0 / 17.8) and 6768.6 / 7.5 ps in shift, so the econ difference
lies between OpenSTA on the netlist and OpenROAD on the database, not in the
written SDC. Its cause was not found. The shift hold differs by 10 ps from the
flow and 2.4 ps from the flow's SDC. The figures are recorded, and the
read-back does not judge them.

Each read-back was seen to fail on a bad input:

.. list-table::
   :header-rows: 1

   * - Bad input
     - Read-back that failed
   * - LEF without ``scan_out[0]`` and with ``scan_out[1]`` renamed
     - gds (a LEF pin without a label), netlist and netlist_physical (ports
       without pins)
   * - LEF without the M5 obstruction
     - lef
   * - SDC that sources the sign-off helper
     - sdc_full (``not an SDC command: source /opt/signoff/sdc.tcl``)
   * - model with the arcs of ``mem0_rdata[5]`` removed
     - lib_full_slow (no max and no min path against eclk)

Model top against the flat block
--------------------------------

``make views-check`` times a wrapper of the model (``hle_top``) in OpenSTA.
The real clocks reach the model's clock pin propagated, and virtual clocks
with the reference register's early and late latency launch and capture the
ports with the mode SDC's budgets, uncertainty and loads. The flat figures
are OpenSTA on the netlist, SPEF and mode SDC at the same corner (worst port
path of each clock) and the flow's final report (worst of each clock group).

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Clock
     - Check
     - Flat, all (ps)
     - Flat, ports (ps)
     - Model top (ps)
     - Top - ports (ps)
   * - full SS
     - eclk
     - setup / hold
     - -2.9 / 17.8
     - 111.4 / 27.1
     - 59.6 / 7.9
     - -51.8 / -19.2
   * - full SS
     - lclk
     - setup / hold
     - 31.7 / 32.3
     - 35.0 / 41.7
     - 67.6 / 54.1
     - +32.6 / +12.4
   * - full SS
     - cclk
     - setup / hold
     - 1681.9 / 35.0
     - 1682.3 / 63.3
     - 1634.9 / 68.9
     - -47.4 / +5.6
   * - full FF
     - eclk
     - setup / hold
     - 307.7 / 5.1
     - 311.4 / 11.8
     - 279.5 / 6.1
     - -31.9 / -5.7
   * - full FF
     - lclk
     - setup / hold
     - 176.6 / 9.4
     - 179.8 / 9.1
     - 199.6 / 18.3
     - +19.8 / +9.2
   * - full FF
     - cclk
     - setup / hold
     - 1887.0 / 11.4
     - 1887.4 / 26.4
     - 1862.4 / 30.5
     - -25.0 / +4.1
   * - econ SS
     - eclk
     - setup / hold
     - 299.1 / 17.8
     - 288.4 / 27.1
     - 237.5 / 8.7
     - -50.9 / -18.4
   * - econ FF
     - eclk
     - setup / hold
     - 499.0 / 5.1
     - 488.4 / 11.8
     - 457.1 / 6.6
     - -31.3 / -5.2

lclk and cclk read the same in econ as in full. The check fails where the
model top is more than 10 ps above the flat port paths, and it does so for
lclk setup at SS and FF and lclk hold at SS, in both modes:

.. code-block:: text

   compare_model_top: FAIL full slow setup lclk: model top 67.6 ps, flat ports 35.0 ps
   compare_model_top: 24 comparisons, 6 failures

This miss stays open. write_timing_model moves the SDC's derates aside while
it builds a model, so no arc carries the 5% OCV derate of the data path and
the capture clock, which on the lnk_rsp_ready load-enable tree is of the size
seen. This is the likely cause and was not confirmed. The eclk and cclk
figures are pessimistic, by more than CRPR alone would give, and were not
traced either. The models also keep one clock-to-output time (the late one),
so their output hold figures are optimistic.

Before the propagated clock in the top, OpenSTA subtracted the model's clock
tree path from the ideal clock at the pin ("macro clock tree delay"), which
read -72.7 ps of lclk setup and -47.8 ps of lclk hold.

Not run
-------

- The views of the signed-off database, and a read-back by any tool other
  than KLayout, OpenROAD and OpenSTA.
- The SDC read-back at FF against the flow (``views-check`` times FF without
  comparing to the flow's summary).
- A cause for the econ and shift differences between OpenSTA on the netlist
  and the flow, and for the model's lclk optimism.
