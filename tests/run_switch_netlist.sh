#!/bin/bash
set -u
cd "$(dirname "$0")/.."

netlist=${SWITCH_NETLIST:-build/tests_switch/hle.v}
out=${SWITCH_OUT:-build/tests_switch}
mkdir -p $out

if [ ! -s $netlist ]; then
  echo "SWITCH NETLIST FAIL: no netlist $netlist"
  exit 1
fi

# CELL MODELS
# The kit's flops and clock gates are UDP tables. Verilator turns a table row into a
# blocking assignment, so a flop can take the value that the flop before it loaded
# at the same edge. The models of the scan shift check load every flop by a
# non-blocking assignment instead. Verilator reads no SDF and
# no specify block, so the run is zero-delay.
if ! python3 scripts/asap7_sim_models.py $netlist $out/cells.v > $out/cells.log 2>&1; then
  echo "SWITCH NETLIST FAIL: cell models, see $out/cells.log"
  exit 1
fi

# BUILD
# The bench and the macro models are those of the RTL runs, and the pulse
# check watches the root clock nets of the netlist.
bench=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['bench']['files']))")
rm -f $out/obj/check
verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique -DHLE_NETLIST \
  --top-module hle_eclk_pulse_check --Mdir $out/obj -o check \
  $out/cells.v $netlist $bench tests/eclk_pulse_check.sv > $out/build.log 2>&1
if [ ! -x $out/obj/check ]; then
  echo "SWITCH NETLIST FAIL: build failed, see $out/build.log"
  exit 1
fi

failed=0

result_of() {
  grep -E "^$2 (PASS|FAIL)" $out/$1.log | tail -1
}

# SWITCH RUNS
# Ten changes each way per run, at random phase with inserts in flight, from
# zeros and from a random start.
for seed in 7 21 22 23 24; do
  for start in 0 2; do
    name=switch_seed${seed}_start${start}
    timeout 1800 $out/obj/check +verilator+seed+$seed +verilator+rand+reset+$start +test=switch +seed=$seed \
      > $out/$name.log 2>&1
    bench=$(result_of $name BENCH)
    pulse=$(result_of $name "ECLK PULSE")
    gate=$(result_of $name "GATE IDLE")
    echo "$name: $bench; $pulse; $gate"
    if [[ "$bench" != "BENCH PASS" || "$pulse" != "ECLK PULSE PASS"* || "$gate" != "GATE IDLE PASS"* ]]; then
      failed=1
    fi
  done
done

# BAD INPUT, MUST FAIL
timeout 1800 $out/obj/check +verilator+seed+7 +test=switch +seed=7 +pulse_glitch_ns=3000 > $out/glitch.log 2>&1
result=$(result_of glitch "ECLK PULSE")
echo "forced glitch: $result"
if [[ "$result" != "ECLK PULSE FAIL"* ]]; then
  echo "the forced glitch was not caught"
  failed=1
fi

if [ $failed != 0 ]; then
  echo "SWITCH NETLIST FAIL"
  exit 1
fi
echo "SWITCH NETLIST PASS (zero-delay)"
