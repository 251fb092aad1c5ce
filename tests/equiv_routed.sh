#!/bin/bash
set -u
cd "$(dirname "$0")/.."

scratch=$(mktemp -d)
trap 'rm -rf "$scratch"' EXIT
failures=0
cases=tests/cases/equiv_routed

# run NAME STATUS NETLIST: the routed equivalence target on the small design must pass for STATUS 0
# and fail otherwise. For a number, the checker's own exit code in its report must be STATUS, so
# that a job it refused cannot stand for a difference that it found.
run() {
    local name=$1 status=$2 netlist=$3
    local folder=$scratch/${name// /_}
    make -s --no-print-directory equiv-routed DESIGN_NAME=chain SYNTH_SOURCES=$cases/chain.sv \
        SYNTH_INCLUDE_DIRS=$cases EQUIV_NETLIST="$netlist" EQUIV_ROUTED_DIR="$folder/equiv" NUM_CORES=1 \
        > "$folder.log" 2>&1
    local got=$?
    local checker=none
    if [ -e "$folder/equiv/out/report.json" ]; then
        checker=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["exit_code"])' \
                  "$folder/equiv/out/report.json" 2>/dev/null || echo unreadable)
    fi
    local ok=1
    case $status in
        0)    [ $got -eq 0 ] && [ "$checker" = 0 ] || ok=0 ;;
        fail) [ $got -ne 0 ] || ok=0 ;;
        *)    [ $got -ne 0 ] && [ "$checker" = "$status" ] || ok=0 ;;
    esac
    if [ $ok -eq 0 ]; then
        echo "FAIL  $name: make exit $got, checker exit $checker, expected $status"
        sed 's/^/    /' "$folder.log" | tail -20
        failures=$((failures + 1))
        return
    fi
    echo "PASS  $name (make exit $got, checker exit $checker)"
}

run "stitched netlist passes" 0 $cases/chain_routed.v
run "an OR for an AND fails" 1 $cases/chain_routed_bad.v
run "netlist without scan outputs fails" fail $cases/chain_no_scan_out.v
run "missing netlist fails" fail $cases/chain_missing.v

# listed NAME STATUS NETLIST PENDING: the CI's listed-miss rule on the small design. A difference fails
# the rule even where the pending file lists route_equiv, and a proof that passes fails it where the
# file lists one; STATUS is pass or fail. The small design gives no proof that does not end, so the
# rule's one passing case for a listed miss runs only on the full design.
listed() {
    local name=$1 status=$2 netlist=$3 pending=$4
    local folder=$scratch/${name// /_}
    make -s --no-print-directory equiv-listed DESIGN_NAME=chain SYNTH_SOURCES=$cases/chain.sv \
        SYNTH_INCLUDE_DIRS=$cases EQUIV_NETLIST="$netlist" EQUIV_ROUTED_DIR="$folder/equiv" NUM_CORES=1 \
        PENDING_FILE="$pending" > "$folder.log" 2>&1
    local got=$?
    if { [ $status = pass ] && [ $got -ne 0 ]; } || { [ $status = fail ] && [ $got -eq 0 ]; }; then
        echo "FAIL  $name: make exit $got, expected $status"
        sed 's/^/    /' "$folder.log" | tail -20
        failures=$((failures + 1))
        return
    fi
    echo "PASS  $name (make exit $got)"
}

printf 'route_equiv        the proof does not end\n' > $scratch/listed
printf 'rrd:clocks:*       another row\n' > $scratch/unlisted
listed "difference, listed, fails" fail $cases/chain_routed_bad.v $scratch/listed
listed "difference, not listed, fails" fail $cases/chain_routed_bad.v $scratch/unlisted
listed "missing netlist, listed, fails" fail $cases/chain_missing.v $scratch/listed
listed "passing proof, not listed, passes" pass $cases/chain_routed.v $scratch/unlisted
listed "passing proof, listed, fails as stale" fail $cases/chain_routed.v $scratch/listed

if [ $failures -gt 0 ]; then
    echo "routed equivalence check test: $failures failed"
    exit 1
fi
echo "routed equivalence check test: all passed"
