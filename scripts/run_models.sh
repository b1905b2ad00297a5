#!/bin/sh
# Protocol model check

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
build=$root/build/model
threads=${MODEL_THREADS:-4}
limit=${MODEL_TIME_LIMIT:-300}
mkdir -p "$build"

failed=0
for model in rab_messages rab_pipeline; do
    source=$root/model/murphi/$model.m
    verifier=$build/$model
    log=$build/$model.log

    # Let the pipeline idle once a bad cell has ended the traffic. The drain
    # property checks deadlock in both models.
    deadlock=stuttering
    if [ "$model" = rab_pipeline ]; then
        deadlock=stuck
    fi

    # Generate and compile the verifier
    echo "model $model: generating verifier with $threads threads"
    if ! rumur --threads "$threads" --pack-state off \
            --deadlock-detection "$deadlock" \
            --output "$verifier.c" "$source"; then
        echo "model $model: FAIL (rumur)"
        failed=1
        continue
    fi
    echo "model $model: compiling"
    if ! cc -O2 -mcx16 -std=c11 -o "$verifier" "$verifier.c" -lpthread; then
        echo "model $model: FAIL (cc)"
        failed=1
        continue
    fi

    # Check, within the time limit
    echo "model $model: checking, log in $log"
    start=$(date +%s)
    timeout "$limit" "$verifier" > "$log" 2>&1
    status=$?
    seconds=$(( $(date +%s) - start ))
    grep -E '^[[:space:]]*(cover|[0-9]+ states,)' "$log" | sed "s/^[[:space:]]*/model $model: /"
    if [ "$status" -eq 124 ]; then
        echo "model $model: FAIL (ran past $limit s)"
        failed=1
    elif [ "$status" -ne 0 ] || ! grep -q 'No error found' "$log"; then
        grep -A3 'error trace for' "$log" | sed "s/^/model $model: /"
        echo "model $model: FAIL after $seconds s"
        failed=1
    else
        echo "model $model: PASS in $seconds s"
    fi
done

if [ "$failed" -ne 0 ]; then
    echo "model check: FAIL"
    exit 1
fi
echo "model check: PASS"
