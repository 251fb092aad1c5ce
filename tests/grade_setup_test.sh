#!/bin/bash
set -u
cd "$(dirname "$0")/.."

scratch=$(mktemp -d)
trap 'rm -rf "$scratch"' EXIT
failures=0

# CASE RUNNER
# expect NAME STATUS TEXT ARGS...: the script must exit with STATUS and print TEXT.
expect() {
    local name=$1 status=$2 text=$3
    shift 3
    local out=$scratch/$name
    mkdir -p "$out"
    echo stale > "$out/grade.tcl"
    tclsh scripts/grade_setup.tcl -out "$out" "$@" > "$out/log" 2>&1
    local got=$?
    if [ "$got" -ne "$status" ] || ! grep -qF -- "$text" "$out/log"; then
        echo "FAIL $name: exit $got, expected $status with '$text'"
        sed 's/^/    /' "$out/log"
        failures=$((failures + 1))
        return
    fi
    if [ "$status" -eq 1 ] && [ -e "$out/grade.tcl" ]; then
        echo "FAIL $name: a failed run left grade.tcl behind"
        failures=$((failures + 1))
        return
    fi
    echo "ok   $name"
}

# INSTALLED KIT
expect kit 0 "grade: written to"
for line in "grade_derate_late_cell_slow 1.113" "grade_derate_early 0.95" "grade_max_transition_data 0.8" \
            "grade_max_transition_clock 0.35"; do
    grep -qF "set $line" "$scratch/kit/grade.tcl" || { echo "FAIL kit: grade.tcl lacks '$line'"; failures=$((failures + 1)); }
done
grep -qF "create_ndr -name clock_trunk -width {Metal4 0.4 Metal5 0.4} -spacing {Metal4 0.24 Metal5 0.24}" "$scratch/kit/trunk_ndr.tcl" \
    || { echo "FAIL kit: trunk_ndr.tcl differs"; failures=$((failures + 1)); }

# BAD INPUTS
expect tight_transition 1 "looser than the kit: max transition, data nets" -lib tests/cases/grade_tight_transition.lib
expect unreadable_transition 1 "is not a number" -lib tests/cases/grade_unreadable_transition.lib
expect wide_spacing 0 "grade: written to" -lef tests/cases/grade_wide_spacing.lef
grep -qF -- "-spacing {Metal4 0.45 Metal5 0.21}" "$scratch/wide_spacing/trunk_ndr.tcl" \
    || { echo "FAIL wide_spacing: the trunk rule does not take the kit's 0.45 um"; failures=$((failures + 1)); }
expect no_metal5 1 "no layer Metal5" -lef tests/cases/grade_no_metal5.lef
expect missing_liberty 1 "cannot be read" -lib tests/cases/no_such_file.lib
expect bad_option 2 "usage" -corner slow

if [ "$failures" -ne 0 ]; then
    echo "grade set-up test: $failures failed"
    exit 1
fi
echo "grade set-up test: all passed"
