#!/bin/bash
# make scan-sim on the small netlists and chain lists in tests/cases. The good pair must pass and
# every bad input must fail with its own message.
set -u
cd "$(dirname "$0")/.."

work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
failed=0

check() {
  local expect=$1 name=$2 pattern=$3
  shift 3
  make --no-print-directory scan-sim SCAN_SIM_DIR="$work/$name" SCAN_MAX_LENGTH=8 "$@" > "$work/$name.log" 2>&1
  local status=$?
  if [ "$expect" = pass ] && [ $status -eq 0 ] && grep -q "$pattern" "$work/$name.log"; then
    echo "ok    $name passes"
  elif [ "$expect" = fail ] && [ $status -ne 0 ] && grep -q -- "$pattern" "$work/$name.log"; then
    echo "ok    $name fails: $(grep -m1 -- "$pattern" "$work/$name.log" | sed 's/^ *//')"
  else
    echo "WRONG $name: exit $status, expected to $expect with '$pattern'"
    tail -n 15 "$work/$name.log"
    failed=1
  fi
}

cases=tests/cases
good=(SCAN_NETLIST=$cases/scan_good.v SCAN_CHAIN_LIST=$cases/scan_good_chains.txt)

check pass good "SCAN SHIFT PASS" "${good[@]}"
check fail inverted "inverse of the stream" SCAN_NETLIST=$cases/scan_inverted.v SCAN_CHAIN_LIST=$cases/scan_good_chains.txt
check fail undriven "scan_out is x" SCAN_NETLIST=$cases/scan_undriven.v SCAN_CHAIN_LIST=$cases/scan_good_chains.txt
check fail order "flops wrong" SCAN_NETLIST=$cases/scan_good.v SCAN_CHAIN_LIST=$cases/scan_order_chains.txt
check fail length "stitched as 2" SCAN_NETLIST=$cases/scan_good.v SCAN_CHAIN_LIST=$cases/scan_length_chains.txt
check fail unreadable "cannot read" SCAN_NETLIST=$cases/scan_good.v SCAN_CHAIN_LIST=$cases/scan_unreadable_chains.txt
check fail too_long "no chain of 2 flops or fewer" "${good[@]}" SCAN_MAX_LENGTH=2
check fail spare "spare flops are on a chain" "${good[@]}" SCAN_SPARE_PREFIX=u_core.sec
check fail broken "simulation ended with [1-9]" SCAN_NETLIST=$cases/scan_broken.v SCAN_CHAIN_LIST=$cases/scan_good_chains.txt
check fail timeout "simulation ended with 124" "${good[@]}" SCAN_SIM_LIMIT=0.01
check fail missing "No rule to make target" SCAN_NETLIST=$cases/scan_missing.v SCAN_CHAIN_LIST=$cases/scan_good_chains.txt

# A log that stops before the end of the run
python3 scripts/scan_shift.py judge --plan $cases/scan_truncated_plan.txt --log $cases/scan_truncated.log \
  > "$work/truncated.log" 2>&1
if [ $? -ne 0 ] && grep -q "did not reach its end" "$work/truncated.log"; then
  echo "ok    truncated log fails: $(cat "$work/truncated.log")"
else
  echo "WRONG truncated log"
  failed=1
fi

exit $failed
