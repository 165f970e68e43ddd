#!/bin/sh
# Run one protocol model: run_model.sh NAME MODEL pass|fail [CONSTANT=VALUE ...]
set -eu

name=$1
model=$2
expect=$3
shift 3

build=${MODEL_BUILD:-build/model}
limit=${MODEL_LIMIT:-300}
threads=${MODEL_THREADS:-2}
mkdir -p "$build"

# constant sets
: > "$build/$name.sed"
for setting in "$@"; do
    constant=${setting%%=*}
    value=${setting#*=}
    grep -q "^  $constant: [0-9]*;" "$model" || { echo "$name: no constant $constant in $model"; exit 1; }
    echo "s/^  $constant: [0-9]*;/  $constant: $value;/" >> "$build/$name.sed"
done
sed -f "$build/$name.sed" "$model" > "$build/$name.m"

rumur --quiet --colour off --threads "$threads" --deadlock-detection off \
    --output "$build/$name.c" "$build/$name.m"
cc -O2 -mcx16 -pthread -o "$build/$name" "$build/$name.c"

start=$(date +%s)
status=0
timeout "$limit" "$build/$name" > "$build/$name.log" 2>&1 || status=$?
seconds=$(( $(date +%s) - start ))
explored=$(grep -o '[0-9]* states, [0-9]* rules fired' "$build/$name.log" | tail -n 1 || true)

if [ "$status" -eq 124 ]; then
    echo "$name: FAIL, ran past $limit s"
    exit 1
fi
if [ "$status" -eq 0 ] && grep -q 'No error found' "$build/$name.log"; then
    result=pass
else
    result=fail
fi
reason=$(grep -A 2 'error trace for the error' "$build/$name.log" | sed -n 3p | sed 's/^\s*//' || true)
echo "$name: $result in $seconds s, $explored${reason:+, $reason}"
if [ "$result" != "$expect" ]; then
    echo "$name: expected $expect, see $build/$name.log"
    exit 1
fi
