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
check_setup -verbose > [report_file 6_check_setup.rpt]

set summary [open [report_file 6_summary.rpt] w]
foreach clock [all_clocks] {
  set name [get_name $clock]
  puts $summary [format "clock %-10s period %.3f" $name [get_property $clock period]]
}
puts $summary [format "wns %.3f" [worst_slack -max]]
puts $summary [format "tns %.3f" [total_negative_slack -max]]
puts $summary [format "hold_wns %.3f" [worst_slack -min]]
with_output_to_variable area { report_design_area }
puts $summary [string trim $area]
close $summary

report_utilization 6_report
file rename -force [report_file 6_timing.tmp] [report_file 6_timing.rpt]

# SRAM CLOCK LEAD
# The tree is to clock every SRAM ahead of the flops around it. The same lead as an ideal latency on the
# SRAM clock pins shows which paths still fail once the read path has its designed margin.
set lead [setting SRAM_CLOCK_LEAD]
set_clock_latency -$lead [get_pins -filter "lib_pin_name == A_CLK" */A_CLK]
report_checks -path_delay max -group_path_count $path_count -sort_by_slack -format end -digits 3 \
  > [report_file 6_timing_sram_lead.rpt]
set summary [open [report_file 6_summary.rpt] a]
puts $summary [format "wns_sram_lead_%.2f %.3f" $lead [worst_slack -max]]
puts $summary [format "tns_sram_lead_%.2f %.3f" $lead [total_negative_slack -max]]
puts $summary [format "hold_wns_sram_lead_%.2f %.3f" $lead [worst_slack -min]]
close $summary
