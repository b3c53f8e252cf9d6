VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hold_heavy ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 6480 3240 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 80 BY 1 STEP 54 0 ;
COMPONENTS 4 ;
    - logic_a INVx1_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;
    - hold1 BUFx2_ASAP7_75t_R + PLACED ( 1242 1080 ) N ;
    - hold2 BUFx2_ASAP7_75t_R + PLACED ( 1512 1080 ) N ;
    - logic_b INVx1_ASAP7_75t_R + PLACED ( 1782 1080 ) N ;
END COMPONENTS
NETS 3 ;
    - n1 ( logic_a Y ) ( hold1 A ) ;
    - n2 ( hold1 Y ) ( hold2 A ) ;
    - n3 ( hold2 Y ) ( logic_b A ) ;
END NETS
END DESIGN
