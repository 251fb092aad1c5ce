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

# TRUNK AUDIT
# The route check as make runs it after the ECO stage, on the trunk audit's cases and on the good case
# with one Metal5 segment of its trunk net tapered to the default width.
tclsh scripts/grade_setup.tcl -out "$scratch/grade" > "$scratch/grade.log" 2>&1 || {
    echo "FAIL grade set-up"
    cat "$scratch/grade.log"
    exit 1
}
mkdir -p "$scratch/flow/reports"
cp $cases/route_clean/9_detail_route_*.rpt "$scratch/flow/reports/"
trunk_cases=$cases/trunk_audit
sed 's/NEW Metal5 ( 45000 40000 )/NEW Metal5 TAPER ( 45000 40000 )/' $trunk_cases/good.def > "$scratch/narrowed.def"
if cmp -s $trunk_cases/good.def "$scratch/narrowed.def"; then
    echo "FAIL narrowed: the edit found no segment"
    failures=$((failures + 1))
fi

# expect_make NAME STATUS TEXT DEF PENDING: make check-route on DEF must exit with STATUS and print TEXT.
expect_make() {
    local name=$1 status=$2 text=$3 def=$4 pending=$5
    timeout 120 make -s check-route FLOW_DIR="$scratch/flow" ROUTE_CHECK_STAGE=9_detail_route ROUTE_CHECK_DEF="$def" \
        PENDING_FILE="$pending" GRADE_DIR="$scratch/grade" TRUNK_AUDIT_PORTS=clk TRUNK_AUDIT_SDC=$trunk_cases/clock.sdc \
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

expect_make trunk_good 0 "ok      route_trunk        0" $trunk_cases/good.def $cases/no_such_pending
expect_make trunk_narrowed 2 "FAIL: trunk nets left narrow 1 (trunk)" "$scratch/narrowed.def" $cases/no_such_pending
expect_make trunk_listed 0 "pending route_trunk        1 (trunk)" "$scratch/narrowed.def" $cases/route_trunk/pending
expect_make trunk_stale 2 "signoff/pending lists route_trunk, which passes" $trunk_cases/good.def $cases/route_trunk/pending
expect_make clock_slew 2 "FAIL: clock transition over the grade's limit 0.436 ns" $trunk_cases/long_trunk.def \
    $cases/no_such_pending
expect_make trunk_unreadable 2 "the trunk audit stopped (FAIL:" $trunk_cases/unparsable.def $cases/no_such_pending
timeout 60 python3 scripts/route_check.py --reports $cases/route_clean --stage 9_detail_route --pending $cases/no_such_pending \
    --trunk-audit $cases/no_such_log > "$scratch/trunk_missing.log" 2>&1
if [ $? -eq 1 ] && grep -qF "no_such_log is missing" "$scratch/trunk_missing.log"; then
    echo "ok   trunk_missing"
else
    echo "FAIL trunk_missing: a missing audit log did not fail the check"
    failures=$((failures + 1))
fi

if [ "$failures" -ne 0 ]; then
    echo "route check test: $failures failed"
    exit 1
fi
echo "route check test: all passed"
