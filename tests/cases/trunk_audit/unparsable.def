VERSION 5.8 ;
DESIGN trunk_case ;
UNITS DISTANCE MICRONS 1000 ;
COMPONENTS 2 ;
- root sg13g2_buf_16 + PLACED ( 20000 
END DESIGN
