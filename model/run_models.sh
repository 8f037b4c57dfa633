#!/bin/sh
set -u

MODEL_DIR=$(cd "$(dirname "$0")" && pwd)
OUT_DIR=${MODEL_OUT:-$MODEL_DIR/../build/model}
THREADS=${MODEL_THREADS:-4}
LIMIT_SECONDS=300
mkdir -p "$OUT_DIR"
OUT_DIR=$(cd "$OUT_DIR" && pwd)

command -v rumur >/dev/null || { echo "rumur not found (apt package rumur)"; exit 1; }
command -v cc >/dev/null || { echo "no C compiler"; exit 1; }

failures=0

# run NAME SOURCE EXPECT [SED-EXPRESSION...]
# EXPECT is pass, or the text of the error that the run must report.
run() {
    name=$1
    source=$2
    expect=$3
    shift 3
    cp "$MODEL_DIR/$source" "$OUT_DIR/$name.m"
    for edit in "$@"; do
        sed -i "$edit" "$OUT_DIR/$name.m"
    done

    if ! rumur --threads "$THREADS" --deadlock-detection off --output "$OUT_DIR/$name.c" "$OUT_DIR/$name.m"; then
        echo "$name: FAIL (rumur)"
        failures=$((failures + 1))
        return
    fi
    if ! cc -std=gnu11 -O2 -mcx16 -o "$OUT_DIR/$name" "$OUT_DIR/$name.c" -lpthread; then
        echo "$name: FAIL (compile)"
        failures=$((failures + 1))
        return
    fi

    start=$(date +%s)
    timeout "$LIMIT_SECONDS" "$OUT_DIR/$name" > "$OUT_DIR/$name.log" 2>&1
    status=$?
    seconds=$(( $(date +%s) - start ))
    states=$(grep -o '[0-9]* states, [0-9]* rules fired' "$OUT_DIR/$name.log" | tail -1)
    error=$(grep -v 'error trace' "$OUT_DIR/$name.log" \
        | grep -m1 -E 'Assertion failed|Invariant .* failed|liveness property .* violated|read of undefined|error:' \
        | sed 's/^[[:space:]]*//')

    if [ "$status" -eq 124 ]; then
        echo "$name: FAIL (not finished in $LIMIT_SECONDS s)"
        failures=$((failures + 1))
    elif [ "$expect" = pass ]; then
        if [ "$status" -eq 0 ] && grep -q 'No error found' "$OUT_DIR/$name.log"; then
            echo "$name: PASS ($states, $seconds s)"
        else
            echo "$name: FAIL ($error)"
            failures=$((failures + 1))
        fi
    else
        # Negative run: the model without a fix must show its counterexample.
        if [ "$status" -ne 0 ] && echo "$error" | grep -q "$expect"; then
            echo "$name: PASS, counterexample found as expected ($error, $seconds s)"
        else
            echo "$name: FAIL (expected \"$expect\", got status $status: $error)"
            failures=$((failures + 1))
        fi
    fi
}

# PIPELINE MODEL
run pipeline hle_pipeline.m pass
run pipeline_latency2 hle_pipeline.m pass \
    's/^  LATENCY: 1;/  LATENCY: 2;/'
run pipeline_two_ways hle_pipeline.m pass \
    's/^  STASH_WAYS: 1;/  STASH_WAYS: 2;/'
run pipeline_no_skip hle_pipeline.m "liveness property" \
    's/^  SKIP_RESERVED: 1;/  SKIP_RESERVED: 0;/'
run pipeline_no_delete_claim hle_pipeline.m "fills or frees a way under a kick" \
    's/^  DELETE_CLAIM: 1;/  DELETE_CLAIM: 0;/'
run pipeline_no_pending_hold hle_pipeline.m "meets a lock hit" \
    's/^  PENDING_HOLD: 1;/  PENDING_HOLD: 0;/'

# MESSAGE MODEL
# Safety over every start table, liveness over the tables with both buckets
# full, since the liveness pass of the verifier runs on one thread. The
# liveness run is split in two by the start tables to stay within the limit.
run messages_safety hle_messages.m pass \
    '/^liveness/,$d'
run messages_two_ways hle_messages.m pass \
    '/^liveness/,$d' \
    's/^  STASH_WAYS: 1;/  STASH_WAYS: 2;/'
run messages_liveness_1 hle_messages.m pass \
    's/^  FULL_START: 0;/  FULL_START: 1;/' \
    's/^  START_PART: 0;/  START_PART: 1;/'
run messages_liveness_2 hle_messages.m pass \
    's/^  FULL_START: 0;/  FULL_START: 1;/' \
    's/^  START_PART: 0;/  START_PART: 2;/'
run messages_no_skip hle_messages.m "liveness property" \
    's/^  FULL_START: 0;/  FULL_START: 1;/' \
    's/^  PASS_LIMIT: 3;/  PASS_LIMIT: 2;/' \
    's/^  SKIP_RESERVED: 1;/  SKIP_RESERVED: 0;/'
run messages_no_delete_claim hle_messages.m "drop at a stash set with room" \
    '/^liveness/,$d' \
    's/^  DELETE_CLAIM: 1;/  DELETE_CLAIM: 0;/'
run messages_no_pending_hold hle_messages.m "insert of a key that a lock entry holds" \
    '/^liveness/,$d' \
    's/^  PENDING_HOLD: 1;/  PENDING_HOLD: 0;/'

if [ "$failures" -ne 0 ]; then
    echo "model check: $failures run(s) failed"
    exit 1
fi
echo "model check: all runs as expected"
