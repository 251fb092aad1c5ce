VERSION 5.8 ;
MACRO rrd_top
  CLASS BLOCK ;
  SIZE 10 BY 10 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.213200 LAYER Metal3 ;
  END clk
  PIN d[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.213200 LAYER Metal3 ;
  END d[0]
  PIN d[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.000000 LAYER Metal3 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.000000 LAYER Metal3 ;
  END d[1]
  PIN y
    DIRECTION OUTPUT ;
    USE SIGNAL ;
  END y
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
  END VDD
END rrd_top
END LIBRARY
