source flow/common.tcl

load_stage 6_detail_place
estimate_parasitics -placement

# TIMING
# Ideal clocks at placement; the constraints carry the uncertainty and the derates.
set path_count [setting REPORT_PATH_COUNT]
report_checks -path_delay max -group_path_count $path_count -sort_by_slack -format end -digits 3 \
  > [report_file 6_timing.tmp]
report_checks -path_delay max -group_path_count 3 -sort_by_slack -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 3 > [report_file 6_worst_paths.rpt]
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 3 \
  > [report_file 6_hold.rpt]
report_check_types -max_slew -max_capacitance -max_fanout -violators > [report_file 6_electrical.rpt]

# CONSTRAINT COVERAGE
# Unconstrained endpoints, unclocked registers, loops and the like. The lines between the two markers
# must stay empty. check_setup also lists an endpoint that only a set_max_delay from an unclocked port
# times, such as presetn into the register crossing's synchronizer. An endpoint that a timed path
# reaches goes to a report of its own instead.
with_output_to_variable coverage {
  check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
}
set kept {}
set timed {}
set listed {}
set endpoints 0
foreach line [split [string trimright $coverage "\n"] "\n"] {
  if {[regexp {unconstrained endpoint} $line]} {
    set endpoints 1
    continue
  }
  if {$endpoints && [string match " *" $line]} {
    set name [string trim $line]
    set pin [get_pins -quiet $name]
    if {[llength $pin] == 1 && [llength [find_timing_paths -to $pin -path_delay max]] > 0} {
      lappend timed $name
    } else {
      lappend listed $name
    }
    continue
  }
  set endpoints 0
  lappend kept $line
}
set out [open [report_file 6_check_setup.rpt] w]
puts $out "# check_setup of [setting SDC_FILE]"
if {[llength $listed]} {
  puts $out "Warning: [llength $listed] unconstrained endpoints."
  foreach name $listed {
    puts $out "  $name"
  }
}
foreach line $kept {
  puts $out $line
}
puts $out "# end of check_setup"
close $out
set out [open [report_file 6_path_delay_endpoints.rpt] w]
puts $out "# endpoints that check_setup lists as unconstrained and that only a path delay exception times"
foreach name $timed {
  puts $out $name
}
close $out

# SRAM PATHS
# Read paths start at the macros and write paths end at their inputs.
set macros [get_cells -filter "ref_name == [setting SRAM_MASTER]" *]
set sram_inputs [get_pins -of_objects $macros -filter "direction == input"]
proc sram_slack {args} {
  set paths [find_timing_paths {*}$args -group_path_count 1]
  if {[llength $paths] == 0} {
    error "report: no SRAM path for $args"
  }
  return [get_property [lindex $paths 0] slack]
}

proc sram_figures {summary suffix} {
  global macros sram_inputs
  puts $summary [format "sram_read_setup%s %.3f" $suffix [sram_slack -from $macros -path_delay max]]
  puts $summary [format "sram_write_setup%s %.3f" $suffix [sram_slack -to $sram_inputs -path_delay max]]
  puts $summary [format "sram_write_hold%s %.3f" $suffix [sram_slack -to $sram_inputs -path_delay min]]
}

set summary [open [report_file 6_summary.rpt] w]
foreach clock [all_clocks] {
  set name [get_name $clock]
  puts $summary [format "clock %-10s period %.3f" $name [get_property $clock period]]
}
puts $summary [format "wns %.3f" [worst_slack -max]]
puts $summary [format "tns %.3f" [total_negative_slack -max]]
puts $summary [format "hold_wns %.3f" [worst_slack -min]]
sram_figures $summary ""
with_output_to_variable area { report_design_area }
puts $summary [string trim $area]
close $summary

report_utilization 6_report
file rename -force [report_file 6_timing.tmp] [report_file 6_timing.rpt]

# SRAM CLOCK LEAD
# The tree is to clock every SRAM ahead of the flops around it. The same lead as an ideal latency on the
# SRAM clock pins shows which paths still fail once the read path has its designed margin.
set lead [setting SRAM_CLOCK_LEAD]
apply_sram_clock_lead
report_checks -path_delay max -group_path_count $path_count -sort_by_slack -format end -digits 3 \
  > [report_file 6_timing_sram_lead.rpt]
report_checks -path_delay max -group_path_count 3 -sort_by_slack -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 3 > [report_file 6_worst_paths_sram_lead.rpt]
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 3 \
  > [report_file 6_hold_sram_lead.rpt]
set summary [open [report_file 6_summary.rpt] a]
set suffix [format "_sram_lead_%.2f" $lead]
puts $summary [format "wns%s %.3f" $suffix [worst_slack -max]]
puts $summary [format "tns%s %.3f" $suffix [total_negative_slack -max]]
puts $summary [format "hold_wns%s %.3f" $suffix [worst_slack -min]]
sram_figures $summary $suffix
close $summary
