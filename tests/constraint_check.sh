#!/bin/bash
set -u
cd "$(dirname "$0")/.."

failures=0
cases=tests/cases/constraints

# run NAME STATUS TEXT LOG REPORT: the check must exit with STATUS and print TEXT.
run() {
    local name=$1 status=$2 text=$3
    local output
    output=$(make -s --no-print-directory check-constraints CONSTRAINT_LOG="$4" CONSTRAINT_COVERAGE="$5" 2>&1)
    local got=$?
    if [ $got -eq 0 ]; then got=0; else got=1; fi
    if [ "$got" -ne "$status" ] || ! grep -qF -- "$text" <<<"$output"; then
        echo "FAIL  $name: exit $got, expected $status with '$text'"
        sed 's/^/    /' <<<"$output"
        failures=$((failures + 1))
        return
    fi
    echo "PASS  $name"
}

run "clean constraints pass" 0 "constraint check: all passed" $cases/clean.log $cases/clean.rpt
run "unmatched constraint fails" 1 "FAIL  every constraint matches something in constraints/func.sdc: [WARNING STA-0366] port 'scan_enable' not found." \
    $cases/unmatched.log $cases/clean.rpt
run "unconstrained endpoint fails" 1 "FAIL  no unconstrained endpoint, unclocked register or loop: Warning: There are 2 unconstrained endpoints." \
    $cases/clean.log $cases/unconstrained.rpt
run "truncated report fails" 1 "FAIL  constraint check cannot run: $cases/truncated.rpt is not a whole check_setup report" \
    $cases/clean.log $cases/truncated.rpt
run "missing report fails" 1 "FAIL  constraint check cannot run: $cases/no_such.rpt is missing" \
    $cases/clean.log $cases/no_such.rpt
run "log without constraints fails" 1 "FAIL  constraint check cannot run: $cases/unread.log shows no constraints read" \
    $cases/unread.log $cases/clean.rpt

if [ $failures -gt 0 ]; then
    echo "constraint check test: $failures failed"
    exit 1
fi
echo "constraint check test: all passed"
