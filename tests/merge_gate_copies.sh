#!/bin/bash
# The merge of clock gate copies before the routed equivalence proof: a copy whose inputs reach its
# gate's nets through buffers, or through clones of one logic cell, becomes a buffer from the gate's
# output, and any other copy stops it.
set -u
cd "$(dirname "$0")/.."

scratch=$(mktemp -d)
trap 'rm -rf "$scratch"' EXIT
failures=0
cases=tests/cases/gate_copies

merge() {
    python3 scripts/merge_gate_copies.py --gates sg13g2_slgcp_1 sg13g2_lgcp_1 --buffers 'sg13g2_buf_*' \
        --clones 'sg13g2_and*' 'sg13g2_or*' --buffer-cell sg13g2_buf_1 --output-pin GCLK "$1" "$2"
}

check() {
    local name=$1 ok=$2
    if [ "$ok" = 1 ]; then
        echo "PASS  $name"
    else
        echo "FAIL  $name"
        failures=$((failures + 1))
    fi
}

# A copy on a buffered enable and another clock branch is merged, and the gate stays.
if merge $cases/good.v $scratch/good.v > $scratch/good.log 2>&1 \
   && grep -q 'sg13g2_buf_1 \\u_gate.u_cell_copy1  (.A(gclk0),' $scratch/good.v \
   && grep -q '.X(gclk1));' $scratch/good.v \
   && grep -q 'sg13g2_slgcp_1 \\u_gate.u_cell  (.GATE(en),' $scratch/good.v \
   && [ "$(grep -c slgcp_1 $scratch/good.v)" = 1 ]; then
    check "copy merged onto its gate" 1
else
    check "copy merged onto its gate" 0
    cat $scratch/good.log
fi

# An entry gate's copy clocked from a copy of its upper gate is merged once the upper copy is.
if merge $cases/nested.v $scratch/nested.v > $scratch/nested.log 2>&1 \
   && grep -q 'sg13g2_buf_1 \\u_up.u_cell_copy1  (.A(up0),' $scratch/nested.v \
   && grep -q 'sg13g2_buf_1 \\u_entry.u_cell_copy1  (.A(gclk0),' $scratch/nested.v \
   && [ "$(grep -c slgcp_1 $scratch/nested.v)" = 2 ]; then
    check "nested copies merged in rounds" 1
else
    check "nested copies merged in rounds" 0
    cat $scratch/nested.log
fi

# A copy whose enable comes from a clone of its gate's enable driver is merged.
if merge $cases/clone.v $scratch/clone.v > $scratch/clone.log 2>&1 \
   && grep -q 'sg13g2_buf_1 \\u_gate.u_cell_copy1  (.A(gclk0),' $scratch/clone.v \
   && [ "$(grep -c slgcp_1 $scratch/clone.v)" = 1 ]; then
    check "copy on a cloned enable driver merged" 1
else
    check "copy on a cloned enable driver merged" 0
    cat $scratch/clone.log
fi

# A netlist without copies is written unchanged.
merge $scratch/good.v $scratch/again.v > /dev/null 2>&1 && cmp -s $scratch/good.v $scratch/again.v
check "netlist without copies unchanged" $([ $? -eq 0 ] && echo 1 || echo 0)

for bad in other_enable orphan nested_other_clock missing buffer_no_input clone_other_input clone_other_cell; do
    rm -f $scratch/$bad.v
    merge $cases/$bad.v $scratch/$bad.v > $scratch/$bad.log 2>&1
    status=$?
    check "$bad fails and writes nothing" $([ $status -ne 0 ] && [ ! -e $scratch/$bad.v ] && echo 1 || echo 0)
    sed 's/^/    /' $scratch/$bad.log
done

if [ $failures -gt 0 ]; then
    echo "gate copy merge test: $failures failed"
    exit 1
fi
echo "gate copy merge test: all passed"
