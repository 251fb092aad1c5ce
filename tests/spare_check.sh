#!/bin/bash
set -u
cd "$(dirname "$0")/.."

scratch=$(mktemp -d)
trap 'rm -rf "$scratch"' EXIT
failures=0
lef=/opt/orfs/flow/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef

# GOOD LAYOUT
# Three groups on the real die: g000 inside the tracker fence, g001 in the column north of the fence and
# g002 in band B2. Registers stand near each group, and g000 has two of another unit nearest its centre.
python3 - "$scratch" <<'EOF'
import sys

scratch = sys.argv[1]
widths = {"sdfrbpq_1": 16.80, "slgcp_1": 8.16, "nand2_1": 1.92, "nor2_1": 1.92, "and2_1": 2.4, "or2_1": 2.4,
          "a21o_1": 3.36, "o21ai_1": 2.4, "mux2_1": 4.8, "xor2_1": 3.84, "inv_1": 1.44, "buf_1": 1.92,
          "buf_4": 3.84, "tielo": 1.92}
inputs = {"sdfrbpq_1": "D SCD SCE RESET_B", "slgcp_1": "SCE", "nand2_1": "A B", "nor2_1": "A B",
          "and2_1": "A B", "or2_1": "A B", "a21o_1": "A1 A2 B1", "o21ai_1": "A1 A2 B1", "mux2_1": "A0 A1 S",
          "xor2_1": "A B", "inv_1": "A", "buf_1": "A", "buf_4": "A"}
rows = [
    [("sdfrbp0", "sdfrbpq_1"), ("sdfrbp1", "sdfrbpq_1"), ("slgcp0", "slgcp_1"), ("nand2_0", "nand2_1"),
     ("nand2_1", "nand2_1"), ("nor2_0", "nor2_1"), ("nor2_1", "nor2_1"), ("and2_0", "and2_1")],
    [("or2_0", "or2_1"), ("a21o_0", "a21o_1"), ("o21ai_0", "o21ai_1"), ("mux2_0", "mux2_1"), ("xor2_0", "xor2_1"),
     ("inv_0", "inv_1"), ("inv_1", "inv_1"), ("buf1_0", "buf_1"), ("buf4_0", "buf_4"), ("tie0", "tielo"),
     ("tie1", "tielo"), ("tie2", "tielo"), ("tie3", "tielo"), ("tie4", "tielo")],
]
groups = {"000": (400320, 793800), "001": (40320, 1890000), "002": (1600320, 982800)}
registers = (
    [(f"u_tracker.entry_valid\\[{index}\\]$_DFF_PN0_", 380160 + 19200 * index, 835380) for index in range(9)]
    + [(f"u_intake.lookup_hold\\[{index}\\]$_DFF_P_", 420000 + 19200 * index, 778500) for index in range(2)]
    + [(f"u_intake.descriptor\\[{index}\\]$_DFFE_PP_", 40320 + 19200 * (index % 5), 1852200 + 83160 * (index // 5))
       for index in range(10)]
    + [(f"u_assembly.g_bank\\[1\\].u_sram_hi.read_data\\[{index}\\]$_DFF_P_", 1580160 + 14400 * index, 944280)
       for index in range(10)])

components = []
nets = []
for group, (x0, y0) in groups.items():
    spare_inputs = []
    for row, cells in enumerate(rows):
        x = x0
        for kind, master in cells:
            name = f"spare_g{group}_{kind}"
            orientation = "FS" if row else "N"
            components.append(f"    - {name} sg13g2_{master} + SOURCE DIST + FIXED ( {x} {y0 + 3780 * row} ) {orientation} ;")
            x += round(widths[master] * 1000)
            spare_inputs += [(name, pin) for pin in inputs.get(master, "").split()]
    for tie in range(5):
        loads = " ".join(f"( {name} {pin} )" for name, pin in spare_inputs[8 * tie:8 * tie + 8])
        nets.append(f"    - spare_g{group}_low{tie} ( spare_g{group}_tie{tie} L_LO ) {loads} + USE SIGNAL ;")
    # The group's gate on the clock, its enable from the first spare flop, its output to both flops,
    # through a buffer of the flow in g002.
    flops = f"( spare_g{group}_sdfrbp0 CLK ) ( spare_g{group}_sdfrbp1 CLK )"
    nets.append(f"    - spare_g{group}_enable ( spare_g{group}_sdfrbp0 Q ) ( spare_g{group}_slgcp0 GATE ) + USE SIGNAL ;")
    if group == "002":
        nets.append(f"    - spare_g{group}_clock ( spare_g{group}_slgcp0 GCLK ) ( _102_ A ) + USE SIGNAL ;")
        nets.append(f"    - spare_g{group}_leaf ( _102_ X ) {flops} + USE SIGNAL ;")
    else:
        nets.append(f"    - spare_g{group}_clock ( spare_g{group}_slgcp0 GCLK ) {flops} + USE SIGNAL ;")
for name, x, y in registers:
    components.append(f"    - {name} sg13g2_sdfrbpq_1 + PLACED ( {x} {y} ) N ;")
components += ["    - _100_ sg13g2_nand2_1 + PLACED ( 460800 850500 ) N ;",
               "    - _101_ sg13g2_buf_1 + PLACED ( 470400 850500 ) N ;",
               "    - _102_ sg13g2_buf_2 + PLACED ( 1620480 990360 ) N ;",
               "    - FILLER_0_0 sg13g2_fill_8 + SOURCE DIST + PLACED ( 35040 34020 ) N ;"]
clocked = " ".join(f"( {name} CLK )" for name, _, _ in registers[:4])
nets += [
    f"    - clk ( PIN clk ) {clocked}\n      ( {registers[4][0]} CLK ) ( spare_g000_slgcp0 CLK ) ( spare_g001_slgcp0 CLK )"
    " ( spare_g002_slgcp0 CLK ) + USE CLOCK ;",
    f"    - _001_ ( {registers[0][0]} Q ) ( _100_ A ) + USE SIGNAL\n"
    "      + ROUTED Metal2 ( 396960 836460 ) ( * 851580 )\n"
    "      NEW Metal1 ( 396960 851580 ) Via1_XY ;",
    "    - _002_ ( _100_ Y ) ( _101_ A ) + USE SIGNAL\n"
    "      + ROUTED Metal1 ( 462240 852000 ) ( 470880 * ) ;",
]

def write(path, with_spares):
    kept_components = [line for line in components if with_spares or "spare_" not in line]
    kept_nets = [line for line in nets if with_spares or "spare_" not in line]
    with open(path, "w") as handle:
        handle.write("VERSION 5.8 ;\nDIVIDERCHAR \"/\" ;\nBUSBITCHARS \"[]\" ;\nDESIGN rrd_top ;\n"
                     "UNITS DISTANCE MICRONS 1000 ;\nDIEAREA ( 0 0 ) ( 2880480 2075220 ) ;\n"
                     "REGIONS 1 ;\n    - TRACKER ( 155040 366660 ) ( 1168320 1708560 ) + TYPE FENCE ;\nEND REGIONS\n")
        handle.write(f"COMPONENTS {len(kept_components)} ;\n" + "\n".join(kept_components) + "\nEND COMPONENTS\n")
        handle.write("PINS 1 ;\n    - clk + NET clk + DIRECTION INPUT + USE SIGNAL\n"
                     "      + PORT\n        + LAYER Metal3 ( -150 -150 ) ( 150 150 )\n"
                     "        + PLACED ( 150 1000000 ) E ;\nEND PINS\n")
        handle.write(f"NETS {len(kept_nets)} ;\n" + "\n".join(kept_nets) + "\nEND NETS\nEND DESIGN\n")

write(f"{scratch}/good.def", True)
write(f"{scratch}/no_spares.def", False)
EOF

# BAD LAYOUTS
# Each is the good layout with one edit.
good=$scratch/good.def
# One register of g001 moved east along the line through the group centre, to 145.2 um and to 154.8 um.
move_register() {
    sed 's/^\(    - u_intake.descriptor\\\[9\\\]\$_DFFE_PP_ .*\) ( [0-9]* [0-9]* ) N ;/\1 ( '"$1"' 1891890 ) N ;/' $good
}
move_register 203040 > "$scratch/near.def"
move_register 212640 > "$scratch/far.def"
sed 's/ ( spare_g001_nand2_0 A )//' $good > "$scratch/floating.def"
sed -e 's/ ( spare_g001_nand2_0 B )//' \
    -e 's/^\(    - _001_ .*\) + USE SIGNAL$/\1 ( spare_g001_nand2_0 B ) + USE SIGNAL/' $good > "$scratch/design_driver.def"
sed 's/^\(    - _002_ .*\) + USE SIGNAL$/\1 ( spare_g002_inv_0 Y ) + USE SIGNAL/' $good > "$scratch/output.def"
sed '/^NETS/,/^END NETS/d' $good > "$scratch/no_nets.def"
# The first spare flop of g001 clocked from a tie net, as the spare flops once were, and the gate of g002
# enabled from a tie net.
sed -e 's/ ( spare_g001_sdfrbp0 CLK )//' -e 's/^\(    - spare_g001_low4 .*\) + USE SIGNAL ;/\1 ( spare_g001_sdfrbp0 CLK ) + USE SIGNAL ;/' \
    $good > "$scratch/clock_tied.def"
sed -e 's/ ( spare_g002_slgcp0 GATE )//' -e 's/^\(    - spare_g002_low4 .*\) + USE SIGNAL ;/\1 ( spare_g002_slgcp0 GATE ) + USE SIGNAL ;/' \
    $good > "$scratch/gate_tied.def"
sed 's/^\(    - _100_ sg13g2_nand2_1\) + PLACED/\1 PLACED/' $good > "$scratch/unparsed.def"
for edited in near far floating design_driver output no_nets clock_tied gate_tied unparsed; do
    if cmp -s $good "$scratch/$edited.def"; then
        echo "FAIL $edited: the edit changed nothing"
        failures=$((failures + 1))
    fi
done

# CASE RUNNER
# expect NAME STATUS TEXT COMMAND...: the command must exit with STATUS and print TEXT.
expect() {
    local name=$1 status=$2 text=$3
    shift 3
    timeout 60 "$@" > "$scratch/$name.log" 2>&1
    local got=$?
    if [ "$got" -ne "$status" ] || ! grep -qF -- "$text" "$scratch/$name.log"; then
        echo "FAIL $name: exit $got, expected $status with '$text'"
        sed 's/^/    /' "$scratch/$name.log"
        failures=$((failures + 1))
        return
    fi
    echo "ok   $name"
}
check=(python3 scripts/spare_check.py --lef $lef --registers 'sg13g2_*df*' --distance 150 --def)

# SPARE CHECK
expect good 0 "spare check: PASS: 31 registers, 3 groups, 51 spare cells" "${check[@]}" $good
expect good_area 0 "sg13g2_sdfrbpq_1 6, sg13g2_slgcp_1 3, sg13g2_xor2_1 3) of 876.4 um2" "${check[@]}" $good
expect near 0 "worst register distance 145.2 um (u_intake.descriptor[9]\$_DFFE_PP_)" "${check[@]}" "$scratch/near.def"
expect far 1 "FAIL: registers farther than 150 um from every spare group: 1 (u_intake.descriptor[9]\$_DFFE_PP_ 154.8 um)" \
    "${check[@]}" "$scratch/far.def"
expect far_listed 1 "    154.8 um  g001  u_intake.descriptor[9]" "${check[@]}" "$scratch/far.def"
expect floating 1 "FAIL: spare inputs on no net: 1 (spare_g001_nand2_0/A)" "${check[@]}" "$scratch/floating.def"
expect design_driver 1 \
    "FAIL: spare inputs not driven by exactly one tie cell of spare_: 1 (spare_g001_nand2_0/B on _001_ driven by u_tracker.entry_valid[0]\$_DFF_PN0_/Q)" \
    "${check[@]}" "$scratch/design_driver.def"
expect output 1 "FAIL: spare outputs on a net: 1 (spare_g002_inv_0/Y on _002_)" "${check[@]}" "$scratch/output.def"
expect no_nets 1 "no_nets.def has no NETS section" "${check[@]}" "$scratch/no_nets.def"
expect clock_tied 1 "spare_g001_sdfrbp0/CLK on spare_g001_low4, not from the gate of its group" \
    "${check[@]}" "$scratch/clock_tied.def"
expect gate_tied 1 "spare_g002_slgcp0/GATE on spare_g002_low4, not from a spare flop of its group" \
    "${check[@]}" "$scratch/gate_tied.def"
expect no_spares 1 "FAIL: no spare cell with the prefix spare_" "${check[@]}" "$scratch/no_spares.def"
expect unparsed 1 "unparsed.def:108 cannot read the options of _100_" "${check[@]}" "$scratch/unparsed.def"
expect missing 1 "no_such.def is missing" "${check[@]}" "$scratch/no_such.def"
expect make_good 0 "spare check: PASS: 31 registers" \
    make -s -f scripts/spares.mk check-spares SPARE_CHECK_DEF=$good SC_LEF=$lef
expect make_far 2 "FAIL: registers farther than 150 um" \
    make -s -f scripts/spares.mk check-spares SPARE_CHECK_DEF="$scratch/far.def" SC_LEF=$lef

# SPARE LIST
list=$scratch/views/rrd_top.spares.csv
expect list 0 "spare list: 51 spare cells in 3 groups" \
    make -s -f scripts/spares.mk spare-list VIEWS_DEF=$good VIEWS_DIR="$scratch/views" DESIGN_NAME=rrd_top SC_LEF=$lef
cat > "$scratch/expected_rows.csv" <<EOF
# Generated by scripts/spare_list.py from $good
instance,master,group,x_um,y_um,orientation,region,unit
spare_g000_sdfrbp0,sg13g2_sdfrbpq_1,g000,408.720,795.690,N,tracker fence,u_tracker
spare_g001_xor2_0,sg13g2_xor2_1,g001,55.200,1895.670,FS,column,u_intake
spare_g002_buf4_0,sg13g2_buf_4,g002,1623.840,988.470,FS,B2,u_assembly
EOF
if [ -f "$list" ]; then
    rows=$(grep -vc '^#' "$list")
    if [ "$rows" -ne 52 ]; then
        echo "FAIL list_rows: $rows lines besides the comment, expected a header and 51 rows"
        failures=$((failures + 1))
    fi
    while IFS= read -r row; do
        if ! grep -qxF -- "$row" "$list"; then
            echo "FAIL list_rows: no line '$row'"
            failures=$((failures + 1))
        fi
    done < "$scratch/expected_rows.csv"
    grep -q tie "$list" && { echo "FAIL list_rows: the list holds tie cells"; failures=$((failures + 1)); }
    echo "ok   list_rows"
fi
expect list_no_spares 1 "spare list: FAIL: no spare cell with the prefix spare_" \
    python3 scripts/spare_list.py --def "$scratch/no_spares.def" --lef $lef --out "$scratch/none.csv"
expect list_unparsed 1 "spare list: FAIL:" \
    python3 scripts/spare_list.py --def "$scratch/unparsed.def" --lef $lef --out "$scratch/unparsed.csv"

if [ "$failures" -ne 0 ]; then
    echo "spare check test: $failures failed"
    exit 1
fi
echo "spare check test: all passed"
