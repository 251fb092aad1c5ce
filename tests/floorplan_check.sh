#!/bin/bash
set -u
cd "$(dirname "$0")/.."

failures=0

# Runs the floorplan check, which must fail and print every given line.
expect_failure() {
    local name=$1
    shift
    local output
    output=$(python3 scripts/floorplan_check.py "${@:2}" 2>&1)
    local code=$?
    if [ $code -eq 0 ]; then
        echo "FAIL  $name: the check passed"
        failures=$((failures + 1))
        return
    fi
    local pattern
    while IFS= read -r pattern; do
        [ -z "$pattern" ] && continue
        if ! grep -qF -- "$pattern" <<<"$output"; then
            echo "FAIL  $name: no line '$pattern'"
            failures=$((failures + 1))
        fi
    done <<<"$1"
    echo "PASS  $name fails (exit $code)"
}

expect_failure "bad floorplan" "FAIL  row R3 orientation R0: u_index/g_way[1].u_sram/u_macro is MX
FAIL  keep-out strips of B1 hold only their registers
FAIL  keep-out registers of B2 inside their strips
FAIL  no cell within the macro halo of 2.5 um east and west, 2.0 um north and south
FAIL  pin sides by prefix: mr_valid on north
FAIL  no shape above TopMetal1: TopMetal2
FAIL  every flop is a scan flop
FAIL  chain scan_in[0] at most 1000 flops in one domain
FAIL  every scan flop on a chain
FAIL  core utilization" \
    --def tests/cases/floorplan_bad.def --settings tests/cases/floorplan_settings

expect_failure "media pin at the end of B3" "FAIL  pin sides by prefix: mr_valid outside the ends of bands B1 B2 at y 300.30" \
    --def tests/cases/floorplan_east_band.def --settings tests/cases/floorplan_settings_east

expect_failure "die other than the settings" "FAIL  die outline as DIE_AREA: 0.00 0.00 2540.16 1814.40" \
    --def tests/cases/floorplan_bad.def --settings tests/cases/floorplan_settings_die

expect_failure "missing layout" "FAIL  floorplan check cannot run" \
    --def tests/cases/no_such_layout.def --settings tests/cases/floorplan_settings

expect_failure "unreadable layout" "FAIL  floorplan check cannot run: DEF COMPONENTS: cannot read" \
    --def tests/cases/floorplan_unreadable.def --settings tests/cases/floorplan_settings

expect_failure "section that the check does not read" "FAIL  floorplan check cannot run: DEF: END FILLS outside its section" \
    --def tests/cases/floorplan_unknown_section.def --settings tests/cases/floorplan_settings

expect_failure "missing settings" "FAIL  floorplan check cannot run: no settings files" \
    --def tests/cases/floorplan_bad.def --settings tests/cases/no_such_settings

if [ $failures -gt 0 ]; then
    echo "floorplan check test: $failures failed"
    exit 1
fi
echo "floorplan check test: all passed"
