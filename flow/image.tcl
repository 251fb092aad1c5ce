proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

read_lef [setting TECH_LEF]
read_lef [setting SC_LEF]
foreach lef [setting ADDITIONAL_LEFS] {
  read_lef $lef
}
set flow_dir [setting FLOW_DIR build/flow]
read_def [setting IMAGE_DEF $flow_dir/6_detail_place.def]

# One small picture of the whole die, cells and pins without the supply straps.
set image [setting IMAGE_FILE $flow_dir/reports/layout.png]
file mkdir [file dirname $image]
save_image -width [setting IMAGE_WIDTH 1200] -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} $image
