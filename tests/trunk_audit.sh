#!/bin/bash
set -u
cd "$(dirname "$0")/.."

if [ -z "${RUN_PNR:-}" ] || [ -z "${TECH_LEF:-}" ] || [ -z "${TRUNK_WIDTH_FACTOR:-}" ] || [ -z "${CORNER_CAP_SCALE:-}" ]; then
    echo "trunk audit test: FAIL: run it through make test-trunk-audit, which gives the tool, the kit and the settings"
    exit 1
fi

scratch=$(mktemp -d)
trap 'rm -rf "$scratch"' EXIT
failures=0
cases=tests/cases/trunk_audit

# The audit reads the grade, which is written afresh for the test.
tclsh scripts/grade_setup.tcl -out "$scratch/grade" > "$scratch/grade.log" 2>&1 || {
    echo "FAIL grade set-up"
    cat "$scratch/grade.log"
    exit 1
}

# CASE RUNNER
# expect NAME STATUS TEXT DEF: the audit of DEF must exit with STATUS and print TEXT.
expect() {
    local name=$1 status=$2 text=$3 def=$4
    local log=$scratch/$name.log
    GRADE_TCL=$scratch/grade/grade.tcl TRUNK_AUDIT_DEF=$def TRUNK_AUDIT_PORTS=clk \
        TRUNK_AUDIT_SDC=$cases/clock.sdc timeout 300 $RUN_PNR scripts/trunk_audit.tcl > "$log" 2>&1
    local got=$?
    if [ "$got" -ne "$status" ] || ! grep -qF -- "$text" "$log"; then
        echo "FAIL $name: exit $got, expected $status with '$text'"
        sed 's/^/    /' "$log"
        failures=$((failures + 1))
        return
    fi
    echo "ok   $name"
}

# GOOD TRUNK
expect good 0 "trunk audit: PASS" $cases/good.def
grep -qF "checked the wires of 2 trunk nets" "$scratch/good.log" \
    || { echo "FAIL good: the audit did not say what it checked"; failures=$((failures + 1)); }
grep -qF "worst clock transition" "$scratch/good.log" \
    || { echo "FAIL good: no clock transition"; failures=$((failures + 1)); }
slow_scale=$(echo "$CORNER_CAP_SCALE" | awk '{ for (i = 1; i < NF; i += 2) if ($i == "slow") print $(i + 1) }')
grep -qF "capacitance times $slow_scale" "$scratch/good.log" \
    || { echo "FAIL good: the wires were not scaled to the slow corner"; failures=$((failures + 1)); }

# BAD INPUTS
expect metal2 1 "trunk runs on Metal2" $cases/metal2.def
expect single_width 1 "trunk is 0.20 um wide on Metal" $cases/single_width.def
expect unparsable 1 "FAIL" $cases/unparsable.def
# A router's patch of 0.02 um on Metal5 that fills the slot between two wide wires of the trunk adds
# no narrow metal; the same patch run on past the end of one of them does.
expect covered_patch 0 "trunk audit: PASS" $cases/covered_patch.def
expect loose_patch 1 "trunk is 0.02 um wide on Metal5" $cases/loose_patch.def
expect missing 1 "is missing or empty" $cases/no_such_file.def

# CLOCK TRANSITION
# The trunk runs 4.2 mm at double width to the tap. Its wire alone brings the tap's input over the
# grade's clock limit, so the figure must come from the extracted wire.
expect long_trunk 1 "is over 0.35 ns" $cases/long_trunk.def

if [ "$failures" -ne 0 ]; then
    echo "trunk audit test: $failures failed"
    exit 1
fi
echo "trunk audit test: all passed"
