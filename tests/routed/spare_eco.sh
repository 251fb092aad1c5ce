#!/bin/bash
# The spare ECO stage on the routed database of the build: each bad patch must stop it with its reason,
# before any routing.
set -u
cd "$(dirname "$0")/../.."

work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
failed=0

check() {
  local name=$1 pattern=$2 patch=$3
  printf '%s\n' "$patch" > "$work/$name.patch"
  make --no-print-directory -o "$FLOW_DIR/10_eco.odb" "$work/$name/10_eco.odb" SPARE_ECO_DIR="$work/$name" \
    SPARE_ECO_PATCH="$work/$name.patch" > "$work/$name.log" 2>&1
  local status=$?
  if [ $status -ne 0 ] && grep -q -- "$pattern" "$work/$name.log"; then
    echo "ok    $name fails: $(grep -m1 -- "$pattern" "$work/$name.log")"
  else
    echo "WRONG $name: exit $status, expected to fail with '$pattern'"
    tail -n 15 "$work/$name.log"
    failed=1
  fi
}

: "${FLOW_DIR:=build/flow}"
export FLOW_DIR
check design_output "is an output of a design cell" \
  'connect u_core_reset_sync.second_stage$_DFF_PN0_ Q spare_g000_low0'
check clock_net "is a clock net of the design" 'connect spare_g000_slgcp_0 CLK spare_g000_low0'
check unknown_net "no net no_such_net" 'connect spare_g000_buf1_0 A no_such_net'
check no_move "moves no pin" 'net spare_g000_unused'
exit $failed
