#!/bin/bash
# The pin-order generator on small DEF files. The good layout must give the committed document, and
# each bad one must fail with its own message and write nothing.
set -u
cd "$(dirname "$0")/.."

work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
failed=0
cases=tests/cases

run() {
  python3 scripts/pin_order.py --def "$cases/$1.def" --design rrd_top --out "$work/$1.rst" > "$work/$1.out" 2>&1
}

if run pin_order_good && diff -u $cases/pin_order_good.rst "$work/pin_order_good.rst" > "$work/good.diff"; then
  echo "ok    pin_order_good gives the expected document"
else
  echo "WRONG pin_order_good"
  cat "$work/pin_order_good.out"
  head -n 20 "$work/good.diff"
  failed=1
fi

expect_failure() {
  local name=$1 pattern=$2
  run "$name"
  local status=$?
  if [ $status -ne 0 ] && grep -q -- "$pattern" "$work/$name.out" && [ ! -e "$work/$name.rst" ]; then
    echo "ok    $name fails: $(head -n 1 "$work/$name.out")"
  else
    echo "WRONG $name: exit $status, expected a failure with '$pattern'"
    cat "$work/$name.out"
    failed=1
  fi
}

expect_failure pin_order_no_edge "pin mr_data\[0\] at .* lies on no edge of the die"
expect_failure pin_order_no_interface "pin spare_in belongs to no interface"
expect_failure pin_order_unreadable "cannot read .*: no END PINS"

run no_such_layout
if [ $? -ne 0 ] && grep -q "cannot read" "$work/no_such_layout.out"; then
  echo "ok    a missing DEF fails: $(head -n 1 "$work/no_such_layout.out")"
else
  echo "WRONG a missing DEF did not fail"
  failed=1
fi

exit $failed
