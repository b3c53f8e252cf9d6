VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hold_short_paths ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 8640 3240 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 120 BY 1 STEP 54 0 ;
COMPONENTS 4 ;
    - stage_1 DFFHQNx1_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;
    - stage_2 DFFHQNx1_ASAP7_75t_R + PLACED ( 2700 1080 ) N ;
    - stage_3 DFFHQNx1_ASAP7_75t_R + PLACED ( 4320 1080 ) N ;
    - stage_4 DFFHQNx1_ASAP7_75t_R + PLACED ( 5940 1080 ) N ;
END COMPONENTS
PINS 3 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 0 1620 ) N ;
    - d + NET d + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 0 1212 ) N ;
    - q + NET q + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 8640 1620 ) N ;
END PINS
NETS 6 ;
    - clk ( PIN clk ) ( stage_1 CLK ) ( stage_2 CLK ) ( stage_3 CLK ) ( stage_4 CLK ) ;
    - d ( PIN d ) ( stage_1 D ) ;
    - s1 ( stage_1 QN ) ( stage_2 D ) ;
    - s2 ( stage_2 QN ) ( stage_3 D ) ;
    - s3 ( stage_3 QN ) ( stage_4 D ) ;
    - q ( PIN q ) ( stage_4 QN ) ;
END NETS
END DESIGN
