#!/bin/sh
# Murphi model run

set -u

if [ $# -lt 4 ]; then
    echo "usage: verify.sh NAME SOURCE DEADLOCK pass|ERROR-TEXT [CONSTANT=VALUE ...]"
    exit 2
fi

name=$1
source=$2
deadlock=$3
expect=$4
shift 4

build=${BUILD:-build/model}
threads=${THREADS:-4}
limit=${TIME_LIMIT:-300}
mkdir -p "$build"
model="$build/$name.m"

# Set the constants of this run
cp "$source" "$model"
for setting in "$@"; do
    constant=${setting%%=*}
    value=${setting#*=}
    if ! grep -q "^  $constant : " "$model"; then
        echo "model $name: FAIL, no constant $constant in $source"
        exit 1
    fi
    sed -i "s/^  $constant : .*;/  $constant : $value;/" "$model"
done

# Generate and compile the verifier
echo "model $name: generating the verifier"
rumur --threads "$threads" --deadlock-detection "$deadlock" --pack-state off \
    --output "$build/$name.c" "$model" || { echo "model $name: FAIL, rumur"; exit 1; }
cc -std=c11 -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread \
    || { echo "model $name: FAIL, compiler"; exit 1; }

# Run it under the time limit
echo "model $name: checking, at most $limit s"
start=$(date +%s)
timeout "$limit" "$build/$name" > "$build/$name.log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
explored=$(grep -E "^[[:space:]]*[0-9]+ states, [0-9]+ rules fired" "$build/$name.log" | tail -1 | sed 's/^[[:space:]]*//')
found=$(grep -A2 "error trace for the error" "$build/$name.log" | sed -n 3p | sed 's/^[[:space:]]*//')

if [ "$status" -eq 124 ]; then
    echo "model $name: FAIL, time limit of $limit s reached"
    exit 1
fi
if [ -z "$explored" ]; then
    echo "model $name: FAIL, no result in $build/$name.log"
    exit 1
fi
if [ "$expect" = pass ]; then
    if [ "$status" -eq 0 ] && grep -q "No error found" "$build/$name.log"; then
        echo "model $name: PASS, $explored ($seconds s)"
        exit 0
    fi
    echo "model $name: FAIL, $found"
    echo "model $name: trace in $build/$name.log"
    exit 1
fi
case "$found" in
    *"$expect"*)
        echo "model $name: PASS, counterexample found as expected: $found"
        echo "model $name: $explored ($seconds s), trace in $build/$name.log"
        exit 0
        ;;
esac
echo "model $name: FAIL, expected \"$expect\", got \"${found:-no error}\""
exit 1
