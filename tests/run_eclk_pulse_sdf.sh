#!/bin/bash
set -u
cd "$(dirname "$0")/.."

database=${ECLK_SDF_DB:-build/flow/final/hle.odb}
spef_dir=${ECLK_SDF_SPEF_DIR:-$(dirname $database)}
out=${ECLK_SDF_OUT:-build/eclk_sdf}
seeds=${ECLK_SDF_SEEDS:-1 2 3}
mkdir -p $out
rm -f $out/*.log $out/*.sdf $out/*.vvp $out/cone_*.txt

echo "eclk pulses with the layout's delays on the clock cone of $database, SPEF from $spef_dir"
echo "The clock cone alone is simulated, not the whole block. The traffic part of the switch test runs on the"
echo "zero-delay whole-netlist run (make switch-netlist)."

stop() {
  echo "$1"
  echo "ECLK PULSE SDF FAIL"
  exit 1
}

# The flow's settings, read by the OpenROAD session, come from the make environment.
[ -n "${LOCK_ENTRIES:-}" ] || stop "no LOCK_ENTRIES in the environment, run make eclk-pulse-sdf"
export FLOW_BUILD=${FLOW_BUILD:-$PWD/build/flow}

for file in $database $spef_dir/hle_slow.spef $spef_dir/hle_fast.spef; do
  [ -s $file ] || stop "no $file"
done
[ -n "$(ls $FLOW_BUILD/lib/*.lib 2>/dev/null)" ] || stop "no Liberty copies in $FLOW_BUILD/lib, run make libs"

# SDF AND CONE PER CORNER
for corner in slow fast; do
  CONE_DB=$database CONE_SPEF=$spef_dir/hle_$corner.spef CONE_CORNER=$corner CONE_OUT=$out \
    timeout 1800 openroad -no_init -threads 4 -exit scripts/write_clock_cone.tcl > $out/sdf_$corner.log 2>&1
  status=$?
  [ $status == 0 ] || stop "write_clock_cone at the $corner corner ended with status $status, see $out/sdf_$corner.log"
  [ -s $out/hle_$corner.sdf ] || stop "no SDF at the $corner corner"
  grep '^write_clock_cone: [0-9]' $out/sdf_$corner.log
  echo "$corner: $(grep -c 'STA-1652' $out/sdf_$corner.log) messages of SPEF nodes not found (OpenSTA stops at 1000)"
done

# CONE NETLIST, MODELS AND SDF
if ! python3 scripts/clock_cone.py $out > $out/cone.log 2>&1; then
  cat $out/cone.log
  stop "cone extraction failed"
fi
cat $out/cone.log

# A SPEF node that names no pin leaves its net without parasitics. Such a net
# in the cone takes no wire delay, so it fails the check.
failed=0
missing=$(grep -c . $out/missing_parasitics.txt)
if [ $missing != 0 ]; then
  echo "$missing pins of the cone have no parasitics in the SPEF, listed in $out/missing_parasitics.txt"
  failed=1
fi

# BUILD
# One build per column of the SDF triples, since Icarus takes the column at compile time.
for column in min max; do
  iverilog -g2012 -gspecify -ginterconnect -T$column -I$out -o $out/cone_$column.vvp \
    tests/eclk_cone_tb.sv $out/hle_clock_cone.v $out/cells.v > $out/build_$column.log 2>&1
  [ -x $out/cone_$column.vvp ] || stop "build failed, see $out/build_$column.log"
  # The kit models carry timing checks, which Icarus reports once each and does not evaluate.
  checks=$(grep -c 'warning: Timing checks are not supported' $out/build_$column.log)
  other=$(grep -v 'warning: Timing checks are not supported' $out/build_$column.log | grep -ci 'warning\|error\|sorry')
  echo "build $column: $checks timing checks not evaluated, $other other warnings"
  [ $other == 0 ] || stop "build warnings, see $out/build_$column.log"
done

run() {
  local name=$1
  local program=$2
  shift 2
  timeout 600 vvp -n $out/$program "$@" > $out/$name.log 2>&1
  echo $? > $out/$name.status
}

# Annotation messages, a time-out and a missing result all fail the run.
result_of() {
  local name=$1
  local result=$(grep -E '^ECLK PULSE SDF (PASS|FAIL):' $out/$name.log | tail -1)
  local annotation=$(grep -v '^ECLK PULSE SDF' $out/$name.log | grep -ciE 'warning|error|sorry|unable|cannot')
  if [ "$(cat $out/$name.status)" != 0 ]; then
    echo "ECLK PULSE SDF FAIL: status $(cat $out/$name.status)"
  elif [ -z "$result" ]; then
    echo "ECLK PULSE SDF FAIL: no result"
  elif [ $annotation != 0 ]; then
    echo "ECLK PULSE SDF FAIL: $annotation SDF messages; $result"
  else
    echo "$result"
  fi
}

# SWITCH RUNS
# Twenty changes per run, ten each way, at both corners with both columns of the SDF.
for corner in slow fast; do
  for column in max min; do
    for seed in $seeds; do
      name=${corner}_${column}_seed$seed
      run $name cone_$column.vvp +sdf=$out/hle_clock_cone_$corner.sdf +corner=$corner +seed=$seed
      result=$(result_of $name)
      echo "$name: $result"
      [[ "$result" == "ECLK PULSE SDF PASS"* ]] || failed=1
    done
  done
done

# SHORTEST PHASES
echo "shortest phases in ns over all runs"
echo "(high and low phase over every edge, then high and low phase within the switches)"
printf "%-14s %-24s %-24s %-24s %-24s\n" net "slow" "slow, switches" "fast" "fast, switches"
shortest=""
for corner in slow fast; do
  shortest="$shortest $corner $(cat $out/${corner}_*_seed*.log | awk '$3 == "net" {
    if (!seen || $9 < s) s = $9; if ($13 < s) s = $13; seen = 1 } END { print seen ? s " ns" : "none" }'),"
done
for net in selected_clk eclk clk_issue clk_compare clk_lock clk_insert; do
  row=$(printf "%-14s" $net)
  for corner in slow fast; do
    phases=$(cat $out/${corner}_*_seed*.log | awk -v net=$net '$3 == "net" && $4 == net {
      if (!seen || $9 < h) h = $9 + 0
      if (!seen || $13 < l) l = $13 + 0
      if (!seen || $18 < sh) sh = $18 + 0
      if (!seen || $21 < sl) sl = $21 + 0
      seen = 1 }
      END { if (seen) printf "%-24s %-24s", sprintf("%.3f %.3f", h, l), sprintf("%.3f %.3f", sh, sl); else printf "none" }')
    row="$row $phases"
  done
  echo "$row"
done

# BAD INPUTS, EACH MUST FAIL
# They run at the fast corner, which passes, so that only the bad input can fail them.
run glitch cone_max.vvp +sdf=$out/hle_clock_cone_fast.sdf +corner=fast +seed=1 +pulse_glitch_ns=3000
result=$(result_of glitch)
echo "forced glitch on clk_issue: $result"
if [[ "$result" != "ECLK PULSE SDF FAIL"* ]] || ! grep -q 'clk_issue high phase of 0.2' $out/glitch.log; then
  echo "the forced glitch was not caught"
  failed=1
fi

run limit cone_max.vvp +sdf=$out/hle_clock_cone_fast.sdf +corner=fast +seed=1 +pulse_limit_ns=0.480
result=$(result_of limit)
echo "limit 0.480 ns, above the mclk_hi half period: $result"
if [[ "$result" != "ECLK PULSE SDF FAIL"* ]]; then
  echo "a limit above the mclk_hi half period was not caught"
  failed=1
fi

# The select turns back before the handshake has ended, which the mode control
# never does. Both enables can then be on at once.
run bounce cone_max.vvp +sdf=$out/hle_clock_cone_fast.sdf +corner=fast +seed=1 +switches=100 +select_bounce
result=$(result_of bounce)
echo "select turned back within the handshake, 100 changes: $result"
if [[ "$result" != "ECLK PULSE SDF FAIL"* ]] || ! grep -q 'phase of 0\.[0-3]' $out/bounce.log; then
  echo "the select turned back within the handshake was not caught"
  failed=1
fi

run no_sdf cone_max.vvp +sdf=$out/missing.sdf +corner=fast +seed=1
result=$(result_of no_sdf)
echo "missing SDF: $result"
if [[ "$result" != "ECLK PULSE SDF FAIL"* ]]; then
  echo "a missing SDF was not caught"
  failed=1
fi

summary="shortest phase${shortest%,}, limit 0.440 ns, clock cone only"
if [ $failed != 0 ]; then
  echo "ECLK PULSE SDF FAIL: $summary"
  exit 1
fi
echo "ECLK PULSE SDF PASS: $summary"
