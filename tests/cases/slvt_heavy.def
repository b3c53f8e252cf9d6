VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN slvt_heavy ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 6480 3240 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 80 BY 1 STEP 54 0 ;
COMPONENTS 4 ;
    - fast_a INVx1_ASAP7_75t_SL + PLACED ( 1080 1080 ) N ;
    - fast_b INVx1_ASAP7_75t_SL + PLACED ( 1242 1080 ) N ;
    - fast_c INVx1_ASAP7_75t_SL + PLACED ( 1404 1080 ) N ;
    - regular_a INVx1_ASAP7_75t_R + PLACED ( 1566 1080 ) N ;
END COMPONENTS
NETS 3 ;
    - n1 ( fast_a Y ) ( fast_b A ) ;
    - n2 ( fast_b Y ) ( fast_c A ) ;
    - n3 ( fast_c Y ) ( regular_a A ) ;
END NETS
END DESIGN
