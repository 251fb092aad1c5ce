#!/bin/bash
# make views-check on a set of small views in tests/cases. The good set must pass, and each set with
# a bad or missing view must fail with its own message.
set -u
cd "$(dirname "$0")/.."

work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
failed=0
cases=tests/cases

# Views of one corner and one mode, named as the views step writes them, with one file replaced.
views() {
  local name=$1 lib=$2
  mkdir -p "$work/$name"
  cp $cases/views_top.v "$work/$name/rrd_top.v"
  cp $cases/views_top.lef "$work/$name/rrd_top.lef"
  cp $cases/views_top.sdc "$work/$name/rrd_top.func.sdc"
  cp $cases/views_top.spef "$work/$name/rrd_top.slow.spef"
  cp "$lib" "$work/$name/rrd_top.slow.lib"
}

check() {
  local expect=$1 name=$2 pattern=$3
  make --no-print-directory views-check VIEWS_DIR="$work/$name" VIEWS_CORNERS=slow VIEWS_MODES=func \
    DESIGN_NAME=rrd_top RUN_PNR="${RUN_PNR:-laypnr -no_init -no_splash -exit}" > "$work/$name.out" 2>&1
  local status=$?
  if [ "$expect" = pass ] && [ $status -eq 0 ] && grep -q -- "$pattern" "$work/$name.out"; then
    echo "ok    $name passes"
  elif [ "$expect" = fail ] && [ $status -ne 0 ] && grep -q -- "$pattern" "$work/$name.out"; then
    echo "ok    $name fails: $(grep -m1 -- "$pattern" "$work/$name.out")"
  else
    echo "WRONG $name: exit $status, expected to $expect with '$pattern'"
    tail -n 15 "$work/$name.out"
    failed=1
  fi
}

views good $cases/views_good.lib
check pass good "the abstract and the slow model match the 4 ports"

views missing_pin $cases/views_missing_pin.lib
check fail missing_pin "has no pin y"

views renamed_pin $cases/views_renamed_pin.lib
check fail renamed_pin "has a pin z that the netlist lacks"

views empty_spef $cases/views_good.lib
: > "$work/empty_spef/rrd_top.slow.spef"
check fail empty_spef "rrd_top.slow.spef is missing or empty"

views no_abstract $cases/views_good.lib
rm "$work/no_abstract/rrd_top.lef"
check fail no_abstract "rrd_top.lef is missing or empty"

exit $failed
