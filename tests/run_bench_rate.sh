#!/bin/bash
set -u
cd "$(dirname "$0")/.."

out=${RATE_OUT:-build/bench_rate}
entries_list=${RATE_ENTRIES:-8 22}
jobs=${RATE_JOBS:-2}
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
mkdir -p $out/cells

# KIT CELL MODELS
# The kit ships RVT models only, so the run-time copies take the LVT names that the RTL uses.
libraries=""
for group in SEQ SIMPLE INVBUF AO; do
  for file in $cells/asap7sc7p5t_${group}_RVT_*.v; do
    copy=$out/cells/$(basename $file | sed 's/RVT/LVT/')
    sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $file > $copy
    libraries="$libraries -v $copy"
  done
done
if [ ! -s $out/cells/asap7sc7p5t_SEQ_LVT_TT_220101.v ]; then
  echo "BENCH RATE FAIL: no kit cell models in $cells"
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
    --top-module hle_tb -Mdir $folder/obj $libraries $files $bench > $folder/build.log 2>&1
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
