source flow/common.tcl
source flow/cts_common.tcl
source flow/route_common.tcl

load_routing_stage 10_eco

# VIEWS
# The DEF and the netlists are written before extraction. The hand-off netlist is the scan netlist
# without the fill cells, which have no function.
set dir [setting FLOW_DIR]
write_def $dir/final.def
write_verilog -remove_cells [setting FILL_CELLS] $dir/final.v
write_verilog -include_pwr_gnd -remove_cells [setting FILL_CELLS] $dir/final_pg.v

# REPORTS
file copy -force [extract_routed 11_final] $dir/final.spef
report_stage_timing 11_final
report_tree 11_final
report_sram_slacks 11_final
report_register_arrivals 11_final
report_cell_classes 11_final

# The views are written, so the fill cells can go for the utilization figures, which count every cell.
remove_fillers
report_utilization 11_final
