VERSION 5.8 ;
MACRO rrd_top
  CLASS BLOCK ;
  SIZE 10 BY 10 ;
  PIN clk
    DIRECTION INPUT ;
  END clk
  PIN d[0]
    DIRECTION INPUT ;
  END d[0]
  PIN d[1]
    DIRECTION INPUT ;
  END d[1]
  PIN y
    DIRECTION OUTPUT ;
  END y
END rrd_top
END LIBRARY
