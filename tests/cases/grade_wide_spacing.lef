VERSION 5.8 ;
UNITS
  DATABASE MICRONS 1000 ;
END UNITS
MANUFACTURINGGRID 0.005 ;

LAYER Metal4
  TYPE ROUTING ;
  DIRECTION VERTICAL ;
  PITCH 0.48 ;
  WIDTH 0.20 ;
  SPACINGTABLE
  PARALLELRUNLENGTH 0.00 1.00 10.00
  WIDTH 0.00 0.21 0.21 0.21
  WIDTH 0.39 0.21 0.45 0.45 ;
END Metal4

LAYER Metal5
  TYPE ROUTING ;
  DIRECTION HORIZONTAL ;
  PITCH 0.42 ;
  WIDTH 0.20 ;
  SPACING 0.21 ;
END Metal5

END LIBRARY
