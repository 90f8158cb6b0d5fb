# ============================================================================
# floorplan.def : a partition floorplan filled to 58.5%
# ============================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN over_utilization ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 7560 3240 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 100 BY 4 STEP 54 270 ;
COMPONENTS 14 ;
    - tap_0 TAPCELL_ASAP7_75t_R + FIXED ( 1080 1080 ) N ;
    - tap_1 TAPCELL_ASAP7_75t_R + FIXED ( 1080 1350 ) FS ;
    - flop_0 SDFHx1_ASAP7_75t_R + PLACED ( 1296 1080 ) N ;
    - flop_1 SDFHx1_ASAP7_75t_R + PLACED ( 2646 1080 ) N ;
    - flop_2 SDFHx1_ASAP7_75t_R + PLACED ( 3996 1080 ) N ;
    - flop_3 SDFHx1_ASAP7_75t_R + PLACED ( 1296 1350 ) FS ;
    - flop_4 SDFHx1_ASAP7_75t_R + PLACED ( 2646 1350 ) FS ;
    - flop_5 SDFHx1_ASAP7_75t_R + PLACED ( 3996 1350 ) FS ;
    - adder_0 FAx1_ASAP7_75t_L + PLACED ( 1080 1620 ) N ;
    - adder_1 FAx1_ASAP7_75t_L + PLACED ( 1836 1620 ) N ;
    - adder_2 FAx1_ASAP7_75t_L + PLACED ( 2592 1620 ) N ;
    - adder_3 FAx1_ASAP7_75t_L + PLACED ( 1080 1890 ) FS ;
    - adder_4 FAx1_ASAP7_75t_L + PLACED ( 1836 1890 ) FS ;
    - adder_5 FAx1_ASAP7_75t_L + PLACED ( 2592 1890 ) FS ;
END COMPONENTS
END DESIGN
