#!/bin/bash
set -u
cd "$(dirname "$0")/.."

out=${ECLK_PULSE_OUT:-build/verif/eclk_pulse}
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
mkdir -p $out/cells

# KIT CELL MODELS
# The kit ships RVT models only, so the run-time copies take the LVT names that the RTL uses.
for group in SEQ SIMPLE INVBUF AO; do
  for file in $cells/asap7sc7p5t_${group}_RVT_*.v; do
    sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $file > $out/cells/$(basename $file | sed 's/RVT/LVT/')
  done
done
if [ ! -s $out/cells/asap7sc7p5t_SEQ_LVT_TT_220101.v ]; then
  echo "ECLK PULSE CHECK FAIL: no kit cell models in $cells"
  exit 1
fi

# BUILD
files=$(python3 -c "import json; d = json.load(open('design.json')); print(' '.join(d['files'] + d['bench']['files']))")
verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique \
  --top-module hle_eclk_pulse_check --Mdir $out/obj -o check \
  $out/cells/*.v $files tests/eclk_pulse_check.sv > $out/build.log 2>&1
if [ ! -x $out/obj/check ]; then
  echo "ECLK PULSE CHECK FAIL: build failed, see $out/build.log"
  exit 1
fi

failed=0

run() {
  local name=$1
  shift
  $out/obj/check "$@" > $out/$name.log 2>&1
}

result_of() {
  grep -E "^$2 (PASS|FAIL)" $out/$1.log | tail -1
}

reopened=0

check() {
  local name=$1
  shift
  run $name "$@"
  local bench=$(result_of $name BENCH)
  local pulse=$(result_of $name "ECLK PULSE")
  local gate=$(result_of $name "GATE IDLE")
  local selector=$(result_of $name "SELECTOR SYNC")
  echo "$name: $bench; $pulse; $gate; $selector"
  if [[ "$pulse" != "ECLK PULSE PASS"* || "$gate" != "GATE IDLE PASS"* || "$selector" != "SELECTOR SYNC PASS"*
        || "$bench" != "BENCH PASS" ]]; then
    failed=1
  fi
  reopened=$((reopened + $(echo "$gate" | sed -n 's/.* \([0-9]*\) reopenings.*/\1/p' | grep . || echo 0)))
}

# SWITCH RUNS
for seed in 7 21 22 23 24; do
  for start in 0 2; do
    check switch_seed${seed}_start${start} +verilator+seed+$seed +verilator+rand+reset+$start +test=switch +seed=$seed
  done
done

# EVERY RUN
# Each bench run of the design at its own seed and two more, from zeros, all ones and a random start.
runs=$(python3 -c "import json; print('\n'.join(a.replace(' ', ',') for a in json.load(open('design.json'))['bench']['plusargs']))")
for args in $runs; do
  test=$(echo $args | sed 's/.*test=\([a-z_]*\).*/\1/')
  first=$(echo $args | sed 's/.*seed=\([0-9]*\).*/\1/')
  for seed in $first $((first + 100)) $((first + 200)); do
    for start in 0 1 2; do
      check ${test}_seed${seed}_start${start} +verilator+seed+$seed +verilator+rand+reset+$start +test=$test +seed=$seed
    done
  done
done

# Some runs end every idle stretch long enough to judge without a request, so
# the reopening of the gates is required over all runs together.
echo "$reopened reopenings of the gates checked over all runs"
if [ $reopened == 0 ]; then
  echo "no reopening of the gates after an idle stretch was checked"
  failed=1
fi

# BAD INPUTS, EACH MUST FAIL
run glitch +verilator+seed+7 +test=switch +seed=7 +pulse_glitch_ns=3000
result=$(result_of glitch "ECLK PULSE")
echo "forced glitch: $result"
if [[ "$result" != "ECLK PULSE FAIL"* ]]; then
  echo "the forced glitch was not caught"
  failed=1
fi

run limit +verilator+seed+7 +test=switch +seed=7 +pulse_limit_ns=0.480
result=$(result_of limit "ECLK PULSE")
echo "limit 0.480 ns, above the mclk_hi half period: $result"
if [[ "$result" != "ECLK PULSE FAIL"* ]]; then
  echo "a limit above the mclk_hi half period was not caught"
  failed=1
fi

run selector +verilator+seed+7 +test=switch +seed=7 +selector_force_ns=3000
result=$(result_of selector "SELECTOR SYNC")
echo "forced pulse on the synchronized high_on: $result"
if [[ "$result" != "SELECTOR SYNC FAIL"* ]]; then
  echo "the forced pulse on the synchronized high_on was not caught"
  failed=1
fi

for gate in insert lock issue compare; do
  run open_$gate +verilator+seed+1 +test=workload +seed=1 +gate_force=$gate
  result=$(result_of open_$gate "GATE IDLE")
  echo "$gate gate held open: $result"
  if [[ "$result" != "GATE IDLE FAIL"* ]]; then
    echo "the $gate gate held open was not caught"
    failed=1
  fi
done

if [ $failed != 0 ]; then
  echo "ECLK PULSE CHECK FAIL"
  exit 1
fi
echo "ECLK PULSE CHECK PASS"
