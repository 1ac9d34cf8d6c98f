# a lane floorplan that breaks the floorplan targets: 345 rows (odd), a width of no whole number
# of sites, SRAMs that do not form mirrored pairs, a store pin far from the inner corner, a pin on
# the outer edge and no supply pins
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ept_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100050 93150 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 1852 BY 1 STEP 54 0 ;
COMPONENTS 4 ;
    - g_sram[0].u_sram.u_macro fakeram_256x128 + FIXED ( 2000 9000 ) N ;
    - g_sram[1].u_sram.u_macro fakeram_256x128 + FIXED ( 22000 9000 ) N ;
    - g_sram[2].u_sram.u_macro fakeram_256x128 + FIXED ( 52000 9000 ) N ;
    - g_sram[3].u_sram.u_macro fakeram_256x128 + FIXED ( 72000 9000 ) N ;
END COMPONENTS
PINS 3 ;
    - st_req_valid + NET st_req_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 100050 80004 ) N ;
    - lkp_valid + NET lkp_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + PLACED ( 60012 93150 ) S ;
    - res_valid + NET res_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 100050 1004 ) N ;
END PINS
NETS 3 ;
    - st_req_valid ( PIN st_req_valid ) + USE SIGNAL ;
    - lkp_valid ( PIN lkp_valid ) + USE SIGNAL ;
    - res_valid ( PIN res_valid ) + USE SIGNAL ;
END NETS
END DESIGN
