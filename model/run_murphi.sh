#!/bin/bash
set -u

expect_error=false
if [ "${1:-}" = "--expect-error" ]; then
    expect_error=true
    shift
fi
if [ $# -lt 2 ]; then
    echo "FAIL: usage: $0 [--expect-error] MODEL NAME [CONSTANT=VALUE ...]"
    exit 1
fi
model=$1
name=$2
shift 2
out=build/models
limit=${MODEL_TIME_LIMIT:-300}

fail() {
    echo "FAIL: $name: $*"
    exit 1
}

for tool in rumur cc timeout; do
    command -v "$tool" > /dev/null || fail "$tool is not installed (apt-get install -y rumur gcc)"
done
[ -f "$model" ] || fail "$model not found"
mkdir -p "$out"

# SIZE AND SEEDED FAULTS
[ "$model" -ef "$out/$name.m" ] || cp "$model" "$out/$name.m"
for setting in "$@"; do
    constant=${setting%%=*}
    value=${setting#*=}
    grep -q "^  $constant: " "$out/$name.m" || fail "$model has no constant $constant"
    sed -i "s/^  $constant: [^;]*;/  $constant: $value;/" "$out/$name.m"
done

# BUILD
rumur --threads 4 --output "$out/$name.c" "$out/$name.m" > "$out/$name.rumur.log" 2>&1 \
    || fail "rumur rejected the model, see $out/$name.rumur.log"
cc -std=c11 -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread > "$out/$name.cc.log" 2>&1 \
    || fail "the verifier did not compile, see $out/$name.cc.log"

# CHECK
start=$(date +%s)
timeout "$limit" "$out/$name" > "$out/$name.log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
[ $status -eq 124 ] && fail "no verdict within $limit s"
states=$(grep -Eo '^[[:space:]]*[0-9]+ states, [0-9]+ rules fired' "$out/$name.log" | tail -1 | awk '{print $1}')
[ -n "$states" ] || fail "no state count in $out/$name.log (exit $status)"

if $expect_error; then
    if [ $status -ne 0 ] && grep -q 'error(s) found' "$out/$name.log"; then
        reason=$(grep -m1 -E 'failed|violated|read of undefined|deadlock|out of range' "$out/$name.log" | sed 's/^[[:space:]]*//')
        echo "PASS: $name: the seeded fault was found after $states states: $reason"
        exit 0
    fi
    fail "the seeded fault was not found ($states states, exit $status)"
fi

if [ $status -eq 0 ] && grep -q 'No error found' "$out/$name.log"; then
    echo "PASS: $name: no error in $states states, $seconds s"
    exit 0
fi
fail "$(grep -m1 -E 'failed|violated|read of undefined|deadlock|out of range' "$out/$name.log" | sed 's/^[[:space:]]*//'), see $out/$name.log"
