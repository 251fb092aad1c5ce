VERSION 5.8 ;
MANUFACTURINGGRID 0.005 ;

LAYER Metal4
  TYPE ROUTING ;
  DIRECTION VERTICAL ;
  WIDTH 0.20 ;
  SPACING 0.21 ;
END Metal4

END LIBRARY
