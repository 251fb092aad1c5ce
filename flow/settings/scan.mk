# SWAP
# Each flop and its scan twin; the twin adds SCD and SCE.
export SCAN_TWINS = sg13g2_dfrbp_1:sg13g2_sdfrbp_1 sg13g2_dfrbp_2:sg13g2_sdfrbp_2 \
                    sg13g2_dfrbpq_1:sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2:sg13g2_sdfrbpq_2
export SCAN_CELLS = sg13g2_sdfrbp_1 sg13g2_sdfrbp_2 sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2 sg13g2_sdfbbp_1
# Sequential cells that are no flops: clock gates and latches.
export SCAN_EXEMPT = sg13g2_slgcp_1 sg13g2_lgcp_1 sg13g2_dl*

# STITCH
export SCAN_ENABLE_PORT = scan_en
export SCAN_IN_PORT     = scan_in
export SCAN_OUT_PORT    = scan_out
export SCAN_MAX_LENGTH  = 1000
# Chains are stitched within one clock domain, named by the port that clocks it.
export SCAN_DOMAINS = clk:core_clk pclk:apb_clk
# Scan port pairs of each domain, taken by its chains west to east: those of release 1.2, held from
# then on. The core pairs stand in the order of their pins along the south edge, west first.
export SCAN_CHAIN_PORTS = apb_clk:13 \
  core_clk:0,10,11,12,14,15,16,17,18,19,1,20,21,22,23,24,25,26,27,28,29,2,30,31,3,4,5,6,7,8,9
# First stages of the synchronizers, which no chain may end on.
export SCAN_SYNC_FIRST = [./]first_stage
