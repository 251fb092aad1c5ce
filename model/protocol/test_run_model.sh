#!/usr/bin/env bash
# Runs the model runner on good and bad inputs. Usage: test_run_model.sh BUILD_DIR
set -u
here=$(cd "$(dirname "$0")" && pwd)
cases=$(cd "$here/../../tests/cases/protocol_models" && pwd)
run=$here/run_model.sh
build=${1:-build/model/test}
mkdir -p "$build"
passed=0
failed=0

check() {
  local want=$1 label=$2
  shift 2
  "$@" > "$build/$label.out" 2>&1
  local status=$?
  if { [ "$want" = pass ] && [ $status -eq 0 ]; } || { [ "$want" = fail ] && [ $status -ne 0 ]; }; then
    echo "ok   $label"
    passed=$((passed + 1))
  else
    echo "FAIL $label (exit $status, wanted $want)"
    sed 's/^/     /' "$build/$label.out"
    failed=$((failed + 1))
  fi
}

# GOOD INPUTS
check pass good "$run" "$cases/good.m" "$build"
check pass expected_counterexample "$run" --expect "never three" "$cases/invariant.m" "$build"
check pass expected_deadlock "$run" --expect deadlock "$cases/deadlock.m" "$build"

# BAD INPUTS
check fail invariant "$run" "$cases/invariant.m" "$build"
check fail deadlock "$run" "$cases/deadlock.m" "$build"
check fail syntax_error "$run" "$cases/syntax_error.m" "$build"
check fail missing_model "$run" "$cases/no_such_model.m" "$build"
check fail missing_tool env RUMUR=/nonexistent/rumur "$run" "$cases/good.m" "$build"
check fail missing_constant "$run" --set NO_SUCH_CONSTANT=true "$cases/good.m" "$build"
check fail counterexample_not_found "$run" --expect deadlock "$cases/good.m" "$build"
check fail wrong_counterexample "$run" --expect deadlock "$cases/invariant.m" "$build"
check fail timeout env MODEL_TIMEOUT=2 "$run" --deadlock off "$cases/slow.m" "$build"
check fail silent_verifier env RUMUR="$cases/silent_rumur.sh" "$run" "$cases/good.m" "$build"
check fail crashing_verifier env RUMUR="$cases/crashing_rumur.sh" "$run" "$cases/good.m" "$build"

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
