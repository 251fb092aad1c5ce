#!/bin/bash
set -u
cd "$(dirname "$0")/.."

scratch=$(mktemp -d)
trap 'rm -rf "$scratch"' EXIT
failures=0

# CASE RUNNER
# expect NAME STATUS TEXT DEF: the generator must exit with STATUS and print TEXT.
expect() {
    local name=$1 status=$2 text=$3 def=$4
    DEF=$def OUT=$scratch/$name.toml openroad -no_init -exit scripts/power_sources.tcl > "$scratch/$name.log" 2>&1
    local got=$?
    if [ "$got" -ne "$status" ] || ! grep -qF -- "$text" "$scratch/$name.log"; then
        echo "FAIL $name: exit $got, expected $status with '$text'"
        sed 's/^/    /' "$scratch/$name.log"
        failures=$((failures + 1))
        return
    fi
    echo "ok   $name"
}

# TWO STRAPS
expect two_straps 0 "VSS fed at 3 points" tests/cases/power_two_straps.def
for point in '["TopMetal1", 12.000, 50.000]' '["TopMetal1", 37.000, 300.000]'; do
    grep -qF "$point" "$scratch/two_straps.toml" || { echo "FAIL two_straps: no point $point"; failures=$((failures + 1)); }
done

# BAD INPUTS
expect no_vss_strap 1 "VSS has no upright TopMetal1 strap" tests/cases/power_no_vss_strap.def
expect missing_def 1 "cannot be read" tests/cases/no_such_layout.def

if [ "$failures" -ne 0 ]; then
    echo "power sources test: $failures failed"
    exit 1
fi
echo "power sources test: all passed"
