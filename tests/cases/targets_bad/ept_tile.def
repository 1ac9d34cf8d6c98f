VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ept_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200016 100170 ) ;
COMPONENTS 4 ;
    - driver INVx1_ASAP7_75t_SL + PLACED ( 540 4860 ) N ;
    - load INVx1_ASAP7_75t_SL + PLACED ( 540 49950 ) N ;
    - spare INVx1_ASAP7_75t_SL + PLACED ( 20034 4860 ) N ;
    - other INVx1_ASAP7_75t_R + PLACED ( 40014 4860 ) N ;
END COMPONENTS
NETS 1 ;
    - crossing ( driver Y ) ( load A )
      + ROUTED M7 ( 1008 5000 ) ( * 50000 ) ;
END NETS
END DESIGN
