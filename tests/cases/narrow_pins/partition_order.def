# ============================================================================
# partition_order.def : partition narrowed by 2 um, two north pins swapped
# ============================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pusch_carrier ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 78000 40000 ) ;
PINS 7 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M7 ( 1728 1000 ) ( 2272 39000 )
        + LAYER M7 ( 7128 1000 ) ( 7672 39000 )
        + LAYER M7 ( 12528 1000 ) ( 13072 39000 )
        + LAYER M7 ( 17928 1000 ) ( 18472 39000 )
        + LAYER M7 ( 23328 1000 ) ( 23872 39000 )
        + LAYER M7 ( 28728 1000 ) ( 29272 39000 )
        + LAYER M7 ( 34128 1000 ) ( 34672 39000 )
        + LAYER M7 ( 39528 1000 ) ( 40072 39000 )
        + LAYER M7 ( 44928 1000 ) ( 45472 39000 )
        + LAYER M7 ( 50328 1000 ) ( 50872 39000 )
        + LAYER M7 ( 55728 1000 ) ( 56272 39000 )
        + LAYER M7 ( 61128 1000 ) ( 61672 39000 )
        + LAYER M7 ( 66528 1000 ) ( 67072 39000 )
        + LAYER M7 ( 71928 1000 ) ( 72472 39000 )
        + FIXED ( 0 0 ) N ;
    - re_valid + NET re_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 10368 42 ) N ;
    - re_first + NET re_first + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 11232 42 ) N ;
    - re_sym + NET re_sym + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 12096 42 ) N ;
    - cfg_valid + NET cfg_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 19440 39958 ) N ;
    - llr_ready + NET llr_ready + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 57024 39958 ) N ;
    - llr_valid + NET llr_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 38016 39958 ) N ;
END PINS
END DESIGN
