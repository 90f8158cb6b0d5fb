# ============================================================================
# base.def : base top of the pin cases
# ============================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pusch_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 40000 ) ;
PINS 14 ;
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
        + LAYER M7 ( 77328 1000 ) ( 77872 39000 )
        + LAYER M7 ( 82728 1000 ) ( 83272 39000 )
        + LAYER M7 ( 88128 1000 ) ( 88672 39000 )
        + LAYER M7 ( 93528 1000 ) ( 94072 39000 )
        + FIXED ( 0 0 ) N ;
    - re0_valid + NET re0_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 36000 ) N ;
    - re0_data[0] + NET re0_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 35520 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 20064 ) N ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 19584 ) N ;
    - llr_tvalid + NET llr_tvalid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 99958 22032 ) N ;
    - llr_tdata[1] + NET llr_tdata[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 99958 21552 ) N ;
    - llr_tdata[0] + NET llr_tdata[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 99958 21072 ) N ;
    - llr_tready + NET llr_tready + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 99958 20592 ) N ;
    - apb_psel + NET apb_psel + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 10368 42 ) N ;
    - pclk + NET pclk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 11232 42 ) N ;
    - presetn + NET presetn + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 12096 42 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 12960 42 ) N ;
    - test_mode + NET test_mode + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 13824 42 ) N ;
END PINS
END DESIGN
