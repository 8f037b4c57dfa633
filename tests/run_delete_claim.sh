#!/bin/bash
set -u
cd "$(dirname "$0")/.."

out=${DELETE_CLAIM_OUT:-build/delete_claim}
jobs=${DELETE_CLAIM_JOBS:-2}
source tests/kit_cells.sh
if ! kit_cells $out/cells; then
  echo "DELETE CLAIM FAIL: no kit cell models"
  exit 1
fi

rtl=$(python3 -c "import json; d = json.load(open('design.json')); print(' '.join(d['files']))")
bench=$(python3 -c "import json; d = json.load(open('design.json')); print(' '.join(d['bench']['files']))")
period=$(python3 -c "import json; d = json.load(open('design.json')); print(d['clocks'][0]['period_ns'])")

# BUILD AND RUN OF ONE RTL COPY
# The error limit lets a run go on past the checker's assertion, so that every gap is
# reported. Lines from the RTL's own assertions are counted by the caller.
simulate() {
  local name=$1
  local folder=$2
  local files=""
  for file in $rtl; do
    files="$files $folder/$(basename $file)"
  done
  rm -rf $out/$name/obj
  mkdir -p $out/$name
  verilator --binary --timing --assert -j $jobs -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
    --top-module hle_delete_claim_tb -Mdir $out/$name/obj $kit_libraries $files $bench tests/delete_claim_tb.sv \
    > $out/$name/build.log 2>&1
  if [ ! -x $out/$name/obj/Vhle_delete_claim_tb ]; then
    echo "$name: the test does not build, see $out/$name/build.log"
    grep -m 5 "%Error" $out/$name/build.log
    return
  fi
  timeout 300 $out/$name/obj/Vhle_delete_claim_tb +verilator+error+limit+100000 +period_ns=$period \
    > $out/$name/run.log 2>&1
  grep -E "^(scenario reference|gap|gaps met|delete claim|DELETE CLAIM|NOT REACHED)" $out/$name/run.log \
    | sed "s/^/$name: /"
}

# summary count from a run's log, or -1 when the line is missing
count() {
  local log=$1
  local field=$2
  local value
  value=$(grep -m 1 "^delete claim:" $log 2>/dev/null | grep -oE "[0-9]+ $field" | grep -oE "^[0-9]+")
  echo ${value:--1}
}

# lines of the RTL's own assertions
rtl_errors() {
  grep "%Error" $1 2>/dev/null | grep -v -e "delete_claim_check" -e "Verilog \$stop" | wc -l
}

failed=0

# DESIGN AS IT STANDS
simulate design rtl
log=$out/design/run.log
if ! grep -q "^DELETE CLAIM PASS" $log 2>/dev/null || [ "$(rtl_errors $log)" != 0 ] \
   || grep -q "%Error" $log; then
  echo "the design fails, see $log"
  grep -m 5 "%Error" $log
  failed=1
fi

# A COPY WITHOUT THE DELETE'S CLAIM, WHICH MUST FAIL
# A delete then sets no claim in its entry, nor for the kick one cycle behind it, and a
# kick for the stash sees only the holds of other kicks and of stash writes.
copy=$out/no_claim/rtl
rm -rf $copy
mkdir -p $copy
cp rtl/*.sv $copy/
python3 - $copy/hle_lock_table.sv <<'PYTHON'
import sys
path = sys.argv[1]
text = open(path).read()
edits = [
    ("          claimed_set[e] <= s3_pass.kind == KIND_DELETE;\n", "          claimed_set[e] <= 1'b0;\n"),
    ("          reserve_claim = s3_pass.kind == KIND_DELETE;\n", "          reserve_claim = 1'b0;\n"),
]
for old, new in edits:
    if text.count(old) != 1:
        sys.exit("no single line to remove the claim from: " + old.strip())
    text = text.replace(old, new)
open(path, "w").write(text)
PYTHON
if [ $? != 0 ]; then
  echo "DELETE CLAIM FAIL: the copy without the claim could not be made"
  exit 1
fi
simulate no_claim $copy
log=$out/no_claim/run.log
echo "no_claim: $(rtl_errors $log) lines from the RTL's own assertions"
if ! grep -q "^DELETE CLAIM FAIL" $log 2>/dev/null; then
  echo "the copy without the claim was not caught"
  failed=1
fi
if [ "$(count $log "missed the situation")" != 0 ] || [ "$(count $log "not reached")" != 0 ]; then
  echo "the copy without the claim did not reach every scenario, so its failure proves nothing"
  failed=1
fi
if [ "$(count $log "with port failures")" -le 0 ]; then
  echo "the port checks did not fail on the copy without the claim"
  failed=1
fi
if [ "$(count $log "with checker flags")" -le 0 ]; then
  echo "the bound checker did not fail on the copy without the claim"
  failed=1
fi

if [ $failed != 0 ]; then
  echo "DELETE CLAIM FAIL"
  exit 1
fi
echo "DELETE CLAIM PASS"
