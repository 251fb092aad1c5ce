#!/bin/bash
set -u
cd "$(dirname "$0")/.."

scratch=$(mktemp -d)
trap 'rm -rf "$scratch"' EXIT
failures=0
cases=tests/cases

# CASE RUNNER
# expect NAME STATUS TEXT REPORTS PENDING: the check of REPORTS must exit with STATUS and print TEXT.
expect() {
    local name=$1 status=$2 text=$3 reports=$4 pending=$5
    timeout 60 python3 scripts/route_check.py --reports "$reports" --stage 9_detail_route --pending "$pending" \
        > "$scratch/$name.log" 2>&1
    local got=$?
    if [ "$got" -ne "$status" ] || ! grep -qF -- "$text" "$scratch/$name.log"; then
        echo "FAIL $name: exit $got, expected $status with '$text'"
        sed 's/^/    /' "$scratch/$name.log"
        failures=$((failures + 1))
        return
    fi
    echo "ok   $name"
}

# GOOD ROUTES
expect clean 0 "route check: PASS" $cases/route_clean $cases/no_such_pending
expect listed 0 "pending route_drc" $cases/route_violations $cases/route_violations/pending

# BAD INPUTS
expect violations 1 "router violations 14; unrouted nets 2; setup slack at the slow corner -0.14" \
    $cases/route_violations $cases/no_such_pending
expect partly_listed 1 "FAIL: unrouted nets 2" $cases/route_violations $cases/route_violations/pending_partial
expect stale_row 1 "signoff/pending lists route_setup_slow, which passes" $cases/route_clean $cases/route_clean/pending_stale
expect unreadable 1 "cannot be read" $cases/route_unreadable $cases/no_such_pending
expect no_slack 1 "gives no hold_wns_fast" $cases/route_no_slack $cases/no_such_pending
expect missing 1 "is missing" $cases/no_such_reports $cases/no_such_pending

if [ "$failures" -ne 0 ]; then
    echo "route check test: $failures failed"
    exit 1
fi
echo "route check test: all passed"
