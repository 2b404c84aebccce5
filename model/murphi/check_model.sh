#!/usr/bin/env bash
# Run one rumur model check

set -u -o pipefail

fail() {
  echo "MODEL FAIL $name: $*"
  exit 1
}

name="${2:-?}"
[ $# -ge 4 ] || fail "usage: check_model.sh BUILD_DIR NAME MODEL EXPECT [SWITCH=VALUE ...] [--no-deadlock]"
build="$1"
model="$3"

# A negative run names the error it must end in instead of "pass".
expect="$4"
shift 4

# Negative runs use one thread, so that the first error found is always the same.
threads="${MODEL_THREADS:-2}"
case "$threads" in
  1|2) ;;
  *) fail "MODEL_THREADS must be 1 or 2" ;;
esac
limit="${MODEL_TIMEOUT:-300}"
deadlock="stuttering"

# check the tools
for tool in rumur gcc timeout sed grep awk; do
  command -v "$tool" > /dev/null || fail "$tool not found (rumur comes from the Debian package rumur)"
done
[ -f "$model" ] || fail "model $model not found"
mkdir -p "$build" || fail "cannot create $build"

# copy the model and set the switches
source="$build/$name.m"
cp "$model" "$source" || fail "cannot copy $model"
for setting in "$@"; do
  if [ "$setting" = "--no-deadlock" ]; then
    deadlock="off"
    continue
  fi
  switch="${setting%%=*}"
  value="${setting#*=}"
  count=$(grep -c "^  $switch: [0-9-]*;" "$source")
  [ "$count" = 1 ] || fail "switch $switch found $count times in $model"
  sed -i "s/^  $switch: [0-9-]*;/  $switch: $value;/" "$source" || fail "cannot set $switch"
  echo "model $name: $switch = $value"
done

# generate and compile the verifier
echo "model $name: generating verifier from $model"
rumur --threads "$threads" --deadlock-detection "$deadlock" --output "$build/$name.c" "$source" \
  > "$build/$name.rumur.log" 2>&1 || { cat "$build/$name.rumur.log"; fail "rumur could not translate $model"; }
echo "model $name: compiling"
gcc -std=c11 -O2 -mcx16 -o "$build/$name.bin" "$build/$name.c" -lpthread \
  > "$build/$name.gcc.log" 2>&1 || { cat "$build/$name.gcc.log"; fail "gcc could not compile the verifier"; }

# run the verifier
echo "model $name: checking with $threads threads, time-out ${limit} s"
start=$(date +%s)
timeout "$limit" "$build/$name.bin" > "$build/$name.log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
[ "$status" -ne 124 ] || fail "time-out after ${limit} s, see $build/$name.log"
[ "$status" -lt 128 ] || fail "verifier crashed with status $status, see $build/$name.log"

summary=$(grep -E "^[[:space:]]*[0-9]+ states, [0-9]+ rules fired in [0-9]+s\.$" "$build/$name.log" | tail -n 1 | sed 's/^[[:space:]]*//')
[ -n "$summary" ] || fail "no state count in $build/$name.log"

if [ "$expect" = "pass" ]; then
  [ "$status" -eq 0 ] || { grep -A2 "trace for the error" "$build/$name.log"; fail "verifier found an error, see $build/$name.log"; }
  grep -q "No error found." "$build/$name.log" || fail "verifier exited 0 without 'No error found.', see $build/$name.log"
  echo "MODEL PASS $name: $summary (${seconds} s wall)"
else
  [ "$status" -ne 0 ] || fail "expected '$expect' but the verifier found no error"
  found=$(awk '/liveness property .* violated/ { sub(/^[[:space:]]+/, ""); print; exit }
    /trace for the error/ { seen = 1; next }
    seen && NF { sub(/^[[:space:]]+/, ""); print; exit }' "$build/$name.log")
  case "$found" in
    *"$expect"*) echo "MODEL PASS $name: failed as expected with: $found" ;;
    *) fail "expected '$expect' but the verifier reported '$found'" ;;
  esac
fi
