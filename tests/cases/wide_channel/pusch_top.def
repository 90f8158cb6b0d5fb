# ============================================================================
# pusch_top.def : a top whose third column channel is 12 um
# ============================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pusch_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 692000 230000 ) ;
COMPONENTS 8 ;
    - g_carrier\[0\].u_carrier pusch_carrier + FIXED ( 10000 120000 ) FS ;
    - g_carrier\[1\].u_carrier pusch_carrier + FIXED ( 180000 120000 ) FS ;
    - g_carrier\[2\].u_carrier pusch_carrier + FIXED ( 350000 120000 ) FS ;
    - g_carrier\[3\].u_carrier pusch_carrier + FIXED ( 522000 120000 ) FS ;
    - g_carrier\[4\].u_carrier pusch_carrier + FIXED ( 10000 10000 ) N ;
    - g_carrier\[5\].u_carrier pusch_carrier + FIXED ( 180000 10000 ) N ;
    - g_carrier\[6\].u_carrier pusch_carrier + FIXED ( 352000 10000 ) N ;
    - g_carrier\[7\].u_carrier pusch_carrier + FIXED ( 522000 10000 ) N ;
END COMPONENTS
END DESIGN
