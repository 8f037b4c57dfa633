#!/bin/bash
set -u
cd "$(dirname "$0")/.."

out=${LINK_RESET_OUT:-build/link_reset}
jobs=${LINK_RESET_JOBS:-2}
seeds=${LINK_RESET_SEEDS:-13 14}
source tests/kit_cells.sh
if ! kit_cells $out/cells; then
  echo "LINK RESET FAIL: no kit cell models"
  exit 1
fi

files=$(python3 -c "import json; d = json.load(open('design.json')); print(' '.join(d['files'] + d['bench']['files']))")
period=$(python3 -c "import json; d = json.load(open('design.json')); print(d['clocks'][0]['period_ns'])")

# BUILD
rm -rf $out/obj
verilator --binary --timing --assert -j $jobs -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
  --top-module hle_link_reset_tb -Mdir $out/obj $kit_libraries $files tests/link_reset_tb.sv > $out/build.log 2>&1
if [ ! -x $out/obj/Vhle_link_reset_tb ]; then
  echo "LINK RESET FAIL: the check does not build, see $out/build.log"
  grep -m 5 "%Error" $out/build.log
  exit 1
fi

# RUNS
failed=""
for seed in $seeds; do
  timeout 300 $out/obj/Vhle_link_reset_tb +test=link_reset +seed=$seed +period_ns=$period > $out/seed_$seed.log 2>&1
  grep -E "^(BENCH FAIL at|FIGURE link_reset|link reset check|LINK RESET)" $out/seed_$seed.log | head -n 20 \
    | sed "s/^/seed $seed: /"
  if ! grep -q "^LINK RESET PASS" $out/seed_$seed.log; then
    failed="$failed $seed"
  fi
done

if [ -n "$failed" ]; then
  echo "LINK RESET FAIL: seeds$failed"
  exit 1
fi
echo "LINK RESET PASS"
