VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN offing_rse ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 635850 127170 ) ;
PINS 3 ;
    - clk_mc_hi + NET clk_mc_hi + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + PLACED ( 317772 96 ) N ;
    - mc_rst_n + NET mc_rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 ) ;
    - clk_mc_lo + NET clk_mc_lo + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + PLACED ( 318060 96 ) N ;
END PINS
END DESIGN
