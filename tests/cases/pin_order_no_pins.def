VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN offing_rse ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 635850 127170 ) ;
COMPONENTS 0 ;
END COMPONENTS
NETS 0 ;
END NETS
END DESIGN
