#!/bin/bash
# make views-check on a set of small views in tests/cases. The good set must pass, and each set with
# a bad or missing view must fail with its own message.
set -u
cd "$(dirname "$0")/.."

work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
failed=0
cases=tests/cases
python=${PYTHON_EXE:-python3}

# GDS with one box on each layer number given.
gds() {
  "$python" - "$@" <<'PYTHON'
import sys
import klayout.db as db
layout = db.Layout()
top = layout.create_cell("rrd_top")
for number in sys.argv[2:]:
    top.shapes(layout.layer(int(number), 0)).insert(db.Box(0, 0, 1000, 1000))
layout.write(sys.argv[1])
PYTHON
}

gds "$work/good.gds" 8 10 30 50 67 126
gds "$work/topmetal2.gds" 8 10 30 50 67 126 134
gds "$work/no_metal5.gds" 8 10 30 50 126

# Views of one corner and one mode, named as make views writes them, with the flat block's port
# timing and the model's constraints for the check.
views() {
  local name=$1 lib=$2
  mkdir -p "$work/$name/work"
  cp $cases/views_top.v "$work/$name/rrd_top.v"
  cp $cases/views_top.lef "$work/$name/rrd_top.lef"
  cp $cases/views_top.sdc "$work/$name/rrd_top.func.sdc"
  cp $cases/views_top.spef "$work/$name/rrd_top.slow.spef"
  cp $cases/views_scan_chains.txt "$work/$name/rrd_top.scan_chains.txt"
  cp $cases/views_spares.csv "$work/$name/rrd_top.spares.csv"
  cp "$work/good.gds" "$work/$name/rrd_top.gds"
  cp $cases/views_flat.txt "$work/$name/work/flat.slow.txt"
  cp $cases/views_model_check.sdc "$work/$name/work/model_check.slow.sdc"
  cp "$lib" "$work/$name/rrd_top.slow.lib"
}

# The place-and-route tool comes from the Makefile's own include.
check() {
  local expect=$1 name=$2 pattern=$3
  make --no-print-directory views-check VIEWS_DIR="$work/$name" VIEWS_CORNERS=slow VIEWS_MODES=func \
    VIEWS_OPTIMISM_LIMIT=0.005 VIEWS_PESSIMISM_LIMIT=0.050 DESIGN_NAME=rrd_top > "$work/$name.out" 2>&1
  local status=$?
  if [ "$expect" = pass ] && [ $status -eq 0 ] && grep -q -- "$pattern" "$work/$name.out"; then
    echo "ok    $name passes"
  elif [ "$expect" = fail ] && [ $status -ne 0 ] && grep -q -- "$pattern" "$work/$name.out"; then
    echo "ok    $name fails: $(grep -m1 -- "$pattern" "$work/$name.out")"
  else
    echo "WRONG $name: exit $status, expected to $expect with '$pattern'"
    tail -n 15 "$work/$name.out"
    failed=1
  fi
}

views good $cases/views_good.lib
check pass good "the abstract and the slow model match the 4 ports"

views within_tolerance $cases/views_within_tolerance.lib
check pass within_tolerance "setup slack most below the flat one by -0.0150 ns at y"

views shifted_arc $cases/views_shifted_arc.lib
check fail shifted_arc "setup slack from d\[0\] is 7.092 ns in the model and 7.192 ns in the flat block (-0.100 ns)"

views optimistic_arc $cases/views_optimistic_arc.lib
check fail optimistic_arc "setup slack from d\[0\] is 7.202 ns in the model and 7.192 ns in the flat block (+0.010 ns)"

views missing_pin $cases/views_missing_pin.lib
check fail missing_pin "has no pin y"

views renamed_pin $cases/views_renamed_pin.lib
check fail renamed_pin "has a pin z that the netlist lacks"

views empty_spef $cases/views_good.lib
: > "$work/empty_spef/rrd_top.slow.spef"
check fail empty_spef "rrd_top.slow.spef is missing or empty"

views no_abstract $cases/views_good.lib
rm "$work/no_abstract/rrd_top.lef"
check fail no_abstract "rrd_top.lef is missing or empty"

views no_spare_list $cases/views_good.lib
rm "$work/no_spare_list/rrd_top.spares.csv"
check fail no_spare_list "rrd_top.spares.csv is missing or empty"

views no_antenna $cases/views_good.lib
cp $cases/views_no_antenna.lef "$work/no_antenna/rrd_top.lef"
check fail no_antenna "signal pin y (output) has no antenna figures"

views sourced_sdc $cases/views_good.lib
printf 'source /opt/signoff/sdc.tcl\n' >> "$work/sourced_sdc/rrd_top.func.sdc"
check fail sourced_sdc "rrd_top.func.sdc line 2 does not stand alone"

views no_flat_timing $cases/views_good.lib
rm "$work/no_flat_timing/work/flat.slow.txt"
check fail no_flat_timing "flat.slow.txt or .* is missing"

views topmetal2 $cases/views_good.lib
cp "$work/topmetal2.gds" "$work/topmetal2/rrd_top.gds"
check fail topmetal2 "TopMetal2 holds 1 shapes"

views no_metal5 $cases/views_good.lib
cp "$work/no_metal5.gds" "$work/no_metal5/rrd_top.gds"
check fail no_metal5 "Metal5 holds no shape"

exit $failed
