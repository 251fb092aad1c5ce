#!/bin/sh
# Usage, from the project's root: tests/mutant7_proof/run.sh [OUT] [mutant7|changed]

out=$(realpath -m "${1:-build/mutant7_proof}")
variant=${2:-mutant7}
here=$(dirname "$0")

rm -rf "$out"
mkdir -p "$out"
tclsh "$here/prepare.tcl" rtl/rrd_tracker.sv "$out" "$variant" || exit 1
cp rtl/rrd_pkg.sv "$here/clock_gate.sv" "$here/miter.sv" "$here/proof.sby" "$out/"

# BOUNDED CHECK
# Also builds the AIGER model of the miter that the proof reads.
(cd "$out" && sby -f proof.sby) > "$out/bmc.log" 2>&1
if grep -q "DONE (PASS" "$out/bmc.log"; then
  bmc=pass
elif grep -q "DONE (FAIL" "$out/bmc.log"; then
  bmc=fail
else
  echo "mutant7 proof ($variant): the bounded check did not end, see $out/bmc.log"
  exit 1
fi

# PROOF
# Sequential equivalence of the miter with ABC's dprove. Only its own line of equivalence
# passes; a time-out or any other end fails.
timeout 3600 yosys-abc -c "read_aiger $out/proof/model/design_aiger.aig; fold; strash; print_stats; dprove -v" \
  > "$out/dprove.log" 2>&1
if grep -q "^Networks are equivalent" "$out/dprove.log"; then
  proof=equivalent
elif grep -q "^Networks are not equivalent" "$out/dprove.log"; then
  proof=different
else
  proof=undecided
fi

echo "mutant7 proof ($variant): bounded check to 8 cycles $bmc, proof $proof"
[ "$bmc" = pass ] && [ "$proof" = equivalent ]
