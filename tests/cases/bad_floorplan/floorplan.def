# ============================================================================
# floorplan.def : floorplan with a turned macro and a stray pin
# ============================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN bad_floorplan ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 50000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 46980 FS DO 1000 BY 1 STEP 54 0 ;
COMPONENTS 3 ;
    - u_llr_bank fakeram_256x64 + FIRM ( 10000 2000 ) E ;
    - first_flop SDFHx1_ASAP7_75t_R + PLACED ( 40000 1080 ) N ;
    - second_flop SDFHx1_ASAP7_75t_R + PLACED ( 45000 1080 ) N ;
END COMPONENTS
PINS 4 ;
    - re_valid + NET re_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 100 )
        + PLACED ( 30000 50000 ) S ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 100 )
        + PLACED ( 35000 50000 ) S ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 100 )
        + PLACED ( 36000 50000 ) S ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 100 )
        + PLACED ( 37000 50000 ) S ;
END PINS
NETS 4 ;
    - scan_in[0] ( PIN scan_in[0] ) ( first_flop SI ) + USE SIGNAL ;
    - chain_link ( first_flop QN ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( second_flop QN ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( first_flop SE ) ( second_flop SE ) + USE SIGNAL ;
END NETS
END DESIGN
