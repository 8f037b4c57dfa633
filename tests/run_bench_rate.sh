#!/bin/bash
set -u
cd "$(dirname "$0")/.."

out=${RATE_OUT:-build/bench_rate}
entries_list=${RATE_ENTRIES:-8 22}
jobs=${RATE_JOBS:-2}
source tests/kit_cells.sh
if ! kit_cells $out/cells; then
  echo "BENCH RATE FAIL: no kit cell models"
  exit 1
fi

rtl=$(python3 -c "import json; d = json.load(open('design.json')); print(' '.join(d['files']))")
bench=$(python3 -c "import json; d = json.load(open('design.json')); print(' '.join(d['bench']['files']))")
period=$(python3 -c "import json; d = json.load(open('design.json')); print(d['clocks'][0]['period_ns'])")

failed=""
for entries in $entries_list; do
  folder=$out/entries_$entries
  rm -rf $folder
  mkdir -p $folder/rtl

  # RTL COPY WITH ITS OWN ENTRY COUNT
  # The bench may not override a parameter, so the copy changes the default of the top.
  files=""
  for file in $rtl; do
    cp $file $folder/rtl/
    files="$files $folder/rtl/$(basename $file)"
  done
  sed -i -E "s/(parameter int LOCK_ENTRIES = )[0-9]+/\1$entries/" $folder/rtl/hle.sv
  if ! grep -q "parameter int LOCK_ENTRIES = $entries\$" $folder/rtl/hle.sv; then
    echo "entries $entries: no LOCK_ENTRIES default found in rtl/hle.sv"
    failed="$failed $entries"
    continue
  fi

  # BUILD AND RUN
  verilator --binary --timing --assert -j $jobs -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
    --top-module hle_tb -Mdir $folder/obj $kit_libraries $files $bench > $folder/build.log 2>&1
  if [ ! -x $folder/obj/Vhle_tb ]; then
    echo "entries $entries: the bench does not build, see $folder/build.log"
    grep -m 5 "%Error" $folder/build.log
    failed="$failed $entries"
    continue
  fi
  timeout 300 $folder/obj/Vhle_tb +test=insert_rate +seed=12 +lock_entries=$entries +period_ns=$period \
    > $folder/run.log 2>&1
  grep -E "^(FIGURE insert_rate|BENCH)" $folder/run.log | sed "s/^/entries $entries: /"
  if [ "$(tail -n 20 $folder/run.log | grep -E '^BENCH (PASS|FAIL)' | tail -n 1)" != "BENCH PASS" ]; then
    failed="$failed $entries"
  fi
done

if [ -n "$failed" ]; then
  echo "BENCH RATE FAIL: entries$failed"
  exit 1
fi
echo "BENCH RATE PASS"
