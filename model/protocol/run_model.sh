#!/usr/bin/env bash
# Usage: run_model.sh [--deadlock stuck|off] [--set NAME=VALUE]... [--expect TEXT] MODEL.m BUILD_DIR
set -u

deadlock=stuck
expect=
sets=()
while [ $# -gt 2 ]; do
  case "$1" in
    --deadlock) deadlock=$2; shift 2 ;;
    --set) sets+=("$2"); shift 2 ;;
    --expect) expect=$2; shift 2 ;;
    *) echo "run_model: unknown option $1" >&2; exit 2 ;;
  esac
done
if [ $# -ne 2 ]; then
  echo "run_model: need MODEL.m and BUILD_DIR" >&2
  exit 2
fi
model=$1
build=$2
rumur=${RUMUR:-rumur}
cc=${CC:-cc}
threads=${MODEL_THREADS:-4}
limit=${MODEL_TIMEOUT:-300}

fail() {
  echo "run_model: $name: $*" >&2
  [ -n "${summary:-}" ] && echo "$name FAIL $*" > "$summary"
  exit 1
}

name=$(basename "$model" .m)
for value in "${sets[@]}"; do
  name="$name.${value%%=*}"
done
mkdir -p "$build" || exit 1
summary=$build/$name.summary
rm -f "$summary"

command -v "$rumur" > /dev/null || fail "rumur not found (Debian package rumur)"
command -v "$cc" > /dev/null || fail "C compiler $cc not found"
[ -r "$model" ] || fail "no model file $model"

# VARIANT COPY
source=$build/$name.m
cp "$model" "$source" || fail "cannot copy $model"
for value in "${sets[@]}"; do
  key=${value%%=*}
  grep -q "^  $key: " "$source" || fail "no constant $key in $model"
  sed -i "s/^  $key: [^;]*;/  $key: ${value#*=};/" "$source"
done

# GENERATE AND COMPILE
"$rumur" --threads "$threads" --deadlock-detection "$deadlock" --output "$build/$name.c" "$source" \
  > "$build/$name.rumur.log" 2>&1 || fail "rumur rejected the model, see $build/$name.rumur.log"
"$cc" -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread \
  > "$build/$name.cc.log" 2>&1 || fail "verifier did not compile, see $build/$name.cc.log"

# CHECK
log=$build/$name.log
start=$(date +%s)
timeout "$limit" "$build/$name" > "$log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
[ $status -eq 124 ] && fail "timed out after $limit s"

explored=$(grep -E '^[[:space:]]*[0-9]+ states, [0-9]+ rules fired in [0-9]+s\.$' "$log" | tail -1)
[ -n "$explored" ] || fail "verifier exited $status without a state count, see $log"
states=$(echo "$explored" | awk '{print $1}')

if [ $status -eq 0 ] && grep -q '^[[:space:]]*No error found\.$' "$log"; then
  [ -z "$expect" ] || fail "no error found, expected: $expect"
  echo "$name PASS $states states $seconds s" | tee "$summary"
  exit 0
fi
grep -qE '^[[:space:]]*[0-9]+ error\(s\) found\.$' "$log" || fail "verifier exited $status without a verdict, see $log"
found=$(grep -m1 -E 'Assertion failed|invariant .* failed|deadlock|liveness property .* violated' "$log" | sed 's/^[[:space:]]*//')
[ -n "$found" ] || fail "error reported but not recognised, see $log"
if [ -n "$expect" ] && echo "$found" | grep -qF "$expect"; then
  echo "$name COUNTEREXAMPLE $states states $seconds s: $found" | tee "$summary"
  exit 0
fi
fail "$found, see $log"
