# DESIGN
export DESIGN_NAME = rrd_top
export NUM_CORES   = 8

# PLATFORM
export PLATFORM_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2
export TECH_LEF     = $(PLATFORM_DIR)/lef/sg13g2_tech.lef
export SC_LEF       = $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
export SRAM_MASTER  = RM_IHPSG13_1P_512x64_c2_bm_bist
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/$(SRAM_MASTER).lef

# Slow corner only through placement. The SRAM view is read last.
export LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                   $(PLATFORM_DIR)/lib/$(SRAM_MASTER)_slow_1p08V_125C.lib
export RC_TCL    = $(PLATFORM_DIR)/setRC.tcl
# The kit's cut resistance in ohms, from its technology LEF, in place of the platform script's tenth.
export CUT_RESISTANCE = Via1 20 Via2 20 Via3 20 Via4 20 TopVia1 4 TopVia2 2.2
# Wire capacitance at each corner against the extracted value, as the sign-off extraction takes it:
# 12% more at the slow corner and 12% less at the fast one.
export CORNER_CAP_SCALE = slow 1.12 fast 0.88

# Clock gates are instantiated through their wrapper, and scan flops come from the swap after the
# floorplan, so neither is inferred. The second drive of the reset flop has no scan twin.
export DONT_USE_CELLS = sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 \
                        sg13g2_sdf* sg13g2_antennanp sg13g2_dlygate*

# Cell classes that the layout scripts look for.
export BUFFER_CELLS   = sg13g2_buf_*
export INVERTER_CELLS = sg13g2_inv_*
export CLOCK_PINS     = CLK A_CLK
export CONTROL_PINS   = RESET_B SET_B SCE

export TIEHI_CELL_AND_PORT = sg13g2_tiehi L_HI
export TIELO_CELL_AND_PORT = sg13g2_tielo L_LO

# LAYERS
# TopMetal2 belongs to the chip.
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1
