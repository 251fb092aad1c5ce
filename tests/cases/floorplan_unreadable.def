VERSION 5.8 ;
DESIGN rrd_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2540160 1814400 ) ;
COMPONENTS 2 ;
    - u_regs/status_q sg13g2_sdfrbpq_1 + PLACED ( 300000 60480 ) N ;
    u_regs/plain_q sg13g2_dfrbpq_1 PLACED 320000 60480 N ;
END COMPONENTS
END DESIGN
