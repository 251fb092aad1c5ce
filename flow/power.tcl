source flow/common.tcl

load_stage 2_scan_swap

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS!$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width [setting PDN_RAIL_WIDTH] -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width [setting PDN_TOP_WIDTH] -pitch [setting PDN_TOP_PITCH] \
  -offset [setting PDN_TOP_OFFSET] -starts_with POWER
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAM GRID
define_pdn_grid -name sram -macro -cells [setting SRAM_MASTER] -halo [setting PDN_SRAM_HALO] \
  -grid_over_boundary -starts_with POWER
add_pdn_stripe -grid sram -layer Metal5 -width [setting PDN_SRAM_WIDTH] -pitch [setting PDN_SRAM_PITCH] \
  -offset [setting PDN_SRAM_OFFSET] -starts_with POWER
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

save_stage 3_power
