#!/bin/bash
set -u
cd "$(dirname "$0")/.."

scratch=$(mktemp -d)
trap 'rm -rf "$scratch"' EXIT
failures=0
cases=tests/cases/equiv

# run NAME STATUS FILE NETLIST: the equivalence target on the small design must exit with STATUS
# (0 or not 0) and leave FILE in its folder, which tells how far the check got.
run() {
    local name=$1 status=$2 file=$3 netlist=$4
    local folder=$scratch/${name// /_}
    local synth=$folder/synth
    mkdir -p "$synth/stages"
    [ -e "$netlist" ] && cp "$netlist" "$synth/pair.v"
    make -s --no-print-directory -o "$synth/pair.v" equiv DESIGN_NAME=pair SYNTH_SOURCES=$cases/pair.sv \
        SYNTH_INCLUDE_DIRS=$cases SYNTH_DIR="$synth" EQUIV_DIR="$folder/equiv" \
        > "$folder.log" 2>&1
    local got=$?
    if { [ "$status" -eq 0 ] && [ $got -ne 0 ]; } || { [ "$status" -ne 0 ] && [ $got -eq 0 ]; } ||
       { [ -n "$file" ] && [ ! -e "$folder/equiv/$file" ]; }; then
        echo "FAIL  $name: exit $got, expected $([ "$status" -eq 0 ] && echo 0 || echo 'not 0')${file:+ and $file}"
        sed 's/^/    /' "$folder.log" | tail -20
        failures=$((failures + 1))
        return
    fi
    echo "PASS  $name (exit $got)"
}

run "equal netlist passes" 0 out/report.json $cases/pair_good.v
run "an OR for an AND fails" 1 out/report.json $cases/pair_bad.v
run "missing netlist fails" 1 "" $cases/pair_missing.v

if [ $failures -gt 0 ]; then
    echo "equivalence check test: $failures failed"
    exit 1
fi
echo "equivalence check test: all passed"
