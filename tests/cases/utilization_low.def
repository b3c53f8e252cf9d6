VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN utilization_low ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 24320 12160 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 370 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 2430 FS DO 370 BY 1 STEP 54 0 ;
COMPONENTS 2 ;
    - inverter_a INVx1_ASAP7_75t_R + PLACED ( 2160 2160 ) N ;
    - inverter_b INVx1_ASAP7_75t_R + PLACED ( 2322 2160 ) N ;
END COMPONENTS
NETS 1 ;
    - between ( inverter_a Y ) ( inverter_b A ) ;
END NETS
END DESIGN
