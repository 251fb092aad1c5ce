#!/bin/bash
# make xsim on the small designs in tests/cases, and the verdict on bad logs. The good design must
# pass and every bad input must fail with its own message.
set -u
cd "$(dirname "$0")/.."

work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
failed=0

verdict() {
  local expect=$1 name=$2 pattern=$3 status=$4
  if [ "$expect" = pass ] && [ "$status" -eq 0 ] && grep -q -- "$pattern" "$work/$name.log"; then
    echo "ok    $name passes"
  elif [ "$expect" = fail ] && [ "$status" -ne 0 ] && grep -q -- "$pattern" "$work/$name.log"; then
    echo "ok    $name fails: $(grep -m1 -- "$pattern" "$work/$name.log" | sed 's/^ *//')"
  else
    echo "WRONG $name: exit $status, expected to $expect with '$pattern'"
    tail -n 15 "$work/$name.log"
    failed=1
  fi
}

check() {
  local expect=$1 name=$2 pattern=$3
  shift 3
  make --no-print-directory xsim XSIM_DIR="$work/$name" "$@" > "$work/$name.log" 2>&1
  verdict "$expect" "$name" "$pattern" $?
}

judge() {
  local name=$1 pattern=$2
  python3 scripts/xsim.py judge --log "tests/cases/xsim_$name.log" --name "$name" > "$work/$name.log" 2>&1
  verdict fail "$name" "$pattern" $?
}

cases=tests/cases
check pass good "XSIM PASS netlist" XSIM_NETLIST=$cases/xsim_good.v XSIM_RTL=$cases/xsim_good.v
check fail reset_x "rd_ready is x" XSIM_NETLIST=$cases/xsim_reset_x.v XSIM_RTL=$cases/xsim_reset_x.v
check fail unlisted "does not classify: debug_state" XSIM_NETLIST=$cases/xsim_unlisted_output.v \
  XSIM_RTL=$cases/xsim_unlisted_output.v
check fail timeout "simulation ended with 124" XSIM_NETLIST=$cases/xsim_good.v XSIM_RTL=$cases/xsim_good.v \
  XSIM_LIMIT=0.01
check fail missing "No rule to make target" XSIM_NETLIST=$cases/xsim_missing.v XSIM_RTL=$cases/xsim_good.v
judge truncated "did not reach its end"
judge unreadable "cannot read"

exit $failed
