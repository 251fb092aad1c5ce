VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rrd_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2540160 1814400 ) ;
VIAS 1 ;
    - via6_7_top + VIARULE viagen67 + CUTSIZE 900 900 + LAYERS TopMetal1 TopVia2 TopMetal2 + ROWCOL 1 1 ;
END VIAS
REGIONS 4 ;
    - KEEPOUT_B1 ( 933360 1394120 ) ( 2505120 1420580 ) ( 933360 1560580 ) ( 2505120 1587040 ) + TYPE FENCE ;
    - KEEPOUT_B2 ( 933360 810740 ) ( 2505120 837200 ) ( 933360 977200 ) ( 2505120 1003660 ) + TYPE FENCE ;
    - KEEPOUT_B3 ( 933360 227360 ) ( 2505120 253820 ) ( 933360 393820 ) ( 2505120 420280 ) + TYPE FENCE ;
    - TRACKER ( 155040 687960 ) ( 871200 1122660 ) + TYPE FENCE ;
END REGIONS
COMPONENTS 19 ;
    - u_assembly/g_bank[0].g_half[0].u_sram/u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 931360 1589040 ) N ;
    - u_assembly/g_bank[0].g_half[1].u_sram/u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 1720640 1589040 ) N ;
    - u_assembly/g_bank[1].g_half[0].u_sram/u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 931360 1200780 ) FS ;
    - u_assembly/g_bank[1].g_half[1].u_sram/u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 1720640 1200780 ) FS ;
    - u_index/g_way\[0\].u_sram/u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 931360 1005660 ) N ;
    - u_index/g_way\[1\].u_sram/u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 1720640 1005660 ) FS ;
    - u_index/g_way\[2\].u_sram/u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 931360 617400 ) FS ;
    - u_index/g_way\[3\].u_sram/u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 1720640 617400 ) FS ;
    - u_assembly/g_bank[2].g_half[0].u_sram/u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 931360 422280 ) N ;
    - u_assembly/g_bank[2].g_half[1].u_sram/u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 1720640 422280 ) N ;
    - u_assembly/g_bank[3].g_half[0].u_sram/u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 931360 34020 ) FS ;
    - u_assembly/g_bank[3].g_half[1].u_sram/u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 1720640 34020 ) FS ;
    - u_intake/stray_q sg13g2_sdfrbpq_1 + PLACED ( 1200000 1398900 ) N ;
    - u_index/address_q sg13g2_sdfrbpq_1 + PLACED ( 1400000 1002000 ) FS ;
    - u_tracker/entry_q sg13g2_sdfrbpq_1 + PLACED ( 400000 900000 ) N ;
    - u_regs/status_q sg13g2_sdfrbpq_1 + PLACED ( 300000 60480 ) N ;
    - u_regs/plain_q sg13g2_dfrbpq_1 + PLACED ( 320000 60480 ) N ;
    - u_intake/tie_hi sg13g2_tiehi + PLACED ( 1200000 1402680 ) N ;
    - u_lookup/buffer sg13g2_buf_1 + PLACED ( 600000 600000 ) N ;
END COMPONENTS
PINS 7 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal5 ( -100 -100 ) ( 100 100 ) + PLACED ( 360 907200 ) N ;
    - pclk + NET pclk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal4 ( -100 -100 ) ( 100 100 ) + PLACED ( 483360 360 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal2 ( -100 -360 ) ( 100 360 ) + PLACED ( 200160 360 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER Metal2 ( -100 -360 ) ( 100 360 ) + PLACED ( 210240 360 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal2 ( -100 -360 ) ( 100 360 ) + PLACED ( 220320 360 ) N ;
    - mr_valid + NET mr_valid + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal2 ( -100 -360 ) ( 100 360 ) + PLACED ( 500160 1814040 ) N ;
    - apb_irq + NET apb_irq + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER TopMetal2 ( -900 -900 ) ( 900 900 ) + PLACED ( 600000 900 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED TopMetal1 4000 + SHAPE STRIPE ( 47040 34020 ) ( 47040 1780380 )
      NEW TopMetal1 0 + SHAPE STRIPE ( 47040 900000 ) via6_7_top ;
END SPECIALNETS
NETS 8 ;
    - clk ( PIN clk ) ( u_intake/stray_q CLK ) ( u_index/address_q CLK ) ( u_tracker/entry_q CLK ) + USE SIGNAL ;
    - pclk ( PIN pclk ) ( u_regs/status_q CLK ) ( u_regs/plain_q CLK ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_intake/stray_q SCD ) + USE SIGNAL ;
    - stray ( u_intake/stray_q Q ) ( u_lookup/buffer A ) + USE SIGNAL ;
    - stray_buffered ( u_lookup/buffer X ) ( u_index/address_q SCD ) + USE SIGNAL ;
    - address ( u_index/address_q Q ) ( u_regs/status_q SCD ) + USE SIGNAL ;
    - status ( u_regs/status_q Q ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( u_intake/stray_q SCE ) ( u_index/address_q SCE ) ( u_regs/status_q SCE ) + USE SIGNAL ;
END NETS
GROUPS 4 ;
    - KEEPOUT_B1 u_intake/tie_hi + REGION KEEPOUT_B1 ;
    - KEEPOUT_B2 u_index/address_q + REGION KEEPOUT_B2 ;
    - KEEPOUT_B3 + REGION KEEPOUT_B3 ;
    - TRACKER u_tracker/entry_q + REGION TRACKER ;
END GROUPS
FILLS 1 ;
    - LAYER Metal1 RECT ( 0 0 ) ( 1000 1000 ) ;
END FILLS
END DESIGN
