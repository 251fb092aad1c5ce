VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN trunk_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 60000 ) ;
VIAS 4 ;
- via12 + RECT Metal1 ( -145 -145 ) ( 145 145 ) + RECT Via1 ( -95 -95 ) ( 95 95 ) + RECT Metal2 ( -145 -145 ) ( 145 145 ) ;
- via23 + RECT Metal2 ( -145 -145 ) ( 145 145 ) + RECT Via2 ( -95 -95 ) ( 95 95 ) + RECT Metal3 ( -145 -145 ) ( 145 145 ) ;
- via34 + RECT Metal3 ( -145 -145 ) ( 145 145 ) + RECT Via3 ( -95 -95 ) ( 95 95 ) + RECT Metal4 ( -200 -200 ) ( 200 200 ) ;
- via45 + RECT Metal4 ( -200 -200 ) ( 200 200 ) + RECT Via4 ( -95 -95 ) ( 95 95 ) + RECT Metal5 ( -200 -200 ) ( 200 200 ) ;
END VIAS
NONDEFAULTRULES 1 ;
- clock_trunk
  + LAYER Metal1 WIDTH 160 SPACING 180
  + LAYER Metal2 WIDTH 200 SPACING 210
  + LAYER Metal3 WIDTH 200 SPACING 210
  + LAYER Metal4 WIDTH 400 SPACING 420
  + LAYER Metal5 WIDTH 400 SPACING 420
  + LAYER TopMetal1 WIDTH 1640 SPACING 1640
  + LAYER TopMetal2 WIDTH 2000 SPACING 2000 ;
END NONDEFAULTRULES
COMPONENTS 3 ;
- root sg13g2_buf_16 + PLACED ( 20000 30240 ) N ;
- tap sg13g2_buf_8 + PLACED ( 60000 30240 ) N ;
- flop sg13g2_sdfrbpq_1 + PLACED ( 70000 30240 ) N ;
END COMPONENTS
PINS 1 ;
- clk + NET clk + DIRECTION INPUT + USE CLOCK
  + LAYER Metal5 ( -100 -200 ) ( 100 200 )
  + PLACED ( 100 31920 ) N ;
END PINS
NETS 3 ;
- clk ( PIN clk ) ( root A ) + USE CLOCK + NONDEFAULTRULE clock_trunk
  + ROUTED Metal5 ( 100 31920 ) ( 30850 * ) via45
    NEW Metal4 TAPER ( 30850 31920 ) via34
    NEW Metal3 TAPER ( 30850 31920 ) via23
    NEW Metal2 TAPER ( 30850 31920 ) via12 ;
- trunk ( root X ) ( tap A ) + USE CLOCK + NONDEFAULTRULE clock_trunk
  + ROUTED Metal1 TAPER ( 28040 32920 ) via12
    NEW Metal2 TAPER ( 28040 32920 ) via23
    NEW Metal3 TAPER ( 28040 32920 ) via34
    NEW Metal4 ( 28040 32920 ) via45
    NEW Metal5 ( 28040 32920 ) ( 45000 * ) via45
    NEW Metal4 ( 45000 32920 ) ( * 40000 ) via45
    NEW Metal5 ( 45000 40000 ) ( 61040 * ) via45
    NEW Metal5 ( 50000 40000 ) ( * 40420 )
    NEW Metal5 ( 50000 40420 ) ( 52000 * )
    NEW Metal5 TAPER ( 50000 40000 ) RECT ( 200 200 2160 220 )
    NEW Metal4 ( 61040 40000 ) ( * 31920 ) via34
    NEW Metal3 TAPER ( 61040 31920 ) via23
    NEW Metal2 TAPER ( 61040 31920 ) via12 ;
- leaf ( tap X ) ( flop CLK ) + USE CLOCK
  + ROUTED Metal1 ( 65390 32000 ) via12
    NEW Metal2 ( 65390 32000 ) ( * 35000 ) via23
    NEW Metal3 ( 65390 35000 ) ( 81480 * ) via23
    NEW Metal2 ( 81480 35000 ) ( * 31875 ) via12 ;
END NETS
END DESIGN
