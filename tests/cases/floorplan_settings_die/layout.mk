# The settings beside this folder, with a die wider than the hand-made layouts.
export PLATFORM_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2
export TECH_LEF     = $(PLATFORM_DIR)/lef/sg13g2_tech.lef
export SC_LEF       = $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
export SRAM_MASTER  = RM_IHPSG13_1P_512x64_c2_bm_bist
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/$(SRAM_MASTER).lef
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1

export DIE_AREA   = 0 0 2600.16 1814.40
export CORE_AREA  = 35.04 34.02 2505.12 1780.38
export SRAM_ROWS       = bank0 bank1 way0+way1 way2+way3 bank2 bank3
export SRAM_ROW_ORIENT = R0 MX R0 MX R0 MX
export SRAM_GAP_X = 4.80
export SRAM_GAP_Y = 3.78
export MACRO_HALO = 2.0
export MACRO_HALO_X = 2.5
export STRIP_MIN_ROWS = 4
export TRACKER_PATTERN = ^u_tracker[./]

export IO_PLACER_H = Metal3
export IO_PLACER_V = Metal2
export PINS_WEST   = rd_ cpl_ hs_ clk rst_n
export PINS_NORTH  = bm_ mt_
export PINS_SOUTH  = iu_ apb_ pclk presetn scan_ test_mode
export PINS_EAST   = mr_
export CLOCK_PIN_LAYER     = Metal5
export APB_CLOCK_PIN_LAYER = Metal4

export TARGET_CORE_UTIL        = 60 70
export TARGET_COLUMN_UTIL      = 80
export TARGET_BAND_MIDDLE_UTIL = 63

export SCAN_TWINS = sg13g2_dfrbpq_1:sg13g2_sdfrbpq_1
export SCAN_CELLS = sg13g2_sdfrbpq_1
export SPARE_PREFIX = spare_
export SCAN_DOMAINS = clk:core_clk pclk:apb_clk
export SCAN_IN_PORT  = scan_in
export SCAN_OUT_PORT = scan_out
export SCAN_MAX_LENGTH = 1000
export SCAN_SYNC_FIRST = [./]first_stage
