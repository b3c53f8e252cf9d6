VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN clock_slow_edges ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 21600 5400 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 350 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 350 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 1620 N DO 350 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 1080 1890 FS DO 350 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 1080 2160 N DO 350 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 1080 2430 FS DO 350 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 1080 2700 N DO 350 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 1080 2970 FS DO 350 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 1080 3240 N DO 350 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 1080 3510 FS DO 350 BY 1 STEP 54 0 ;
ROW ROW_10 asap7sc7p5t 1080 3780 N DO 350 BY 1 STEP 54 0 ;
ROW ROW_11 asap7sc7p5t 1080 4050 FS DO 350 BY 1 STEP 54 0 ;
COMPONENTS 120 ;
    - stage_0_0 DFFHQNx1_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;
    - stage_0_1 DFFHQNx1_ASAP7_75t_R + PLACED ( 2970 1080 ) N ;
    - stage_0_2 DFFHQNx1_ASAP7_75t_R + PLACED ( 4860 1080 ) N ;
    - stage_0_3 DFFHQNx1_ASAP7_75t_R + PLACED ( 6750 1080 ) N ;
    - stage_0_4 DFFHQNx1_ASAP7_75t_R + PLACED ( 8640 1080 ) N ;
    - stage_0_5 DFFHQNx1_ASAP7_75t_R + PLACED ( 10530 1080 ) N ;
    - stage_0_6 DFFHQNx1_ASAP7_75t_R + PLACED ( 12420 1080 ) N ;
    - stage_0_7 DFFHQNx1_ASAP7_75t_R + PLACED ( 14310 1080 ) N ;
    - stage_0_8 DFFHQNx1_ASAP7_75t_R + PLACED ( 16200 1080 ) N ;
    - stage_0_9 DFFHQNx1_ASAP7_75t_R + PLACED ( 18090 1080 ) N ;
    - stage_1_0 DFFHQNx1_ASAP7_75t_R + PLACED ( 1080 1350 ) FS ;
    - stage_1_1 DFFHQNx1_ASAP7_75t_R + PLACED ( 2970 1350 ) FS ;
    - stage_1_2 DFFHQNx1_ASAP7_75t_R + PLACED ( 4860 1350 ) FS ;
    - stage_1_3 DFFHQNx1_ASAP7_75t_R + PLACED ( 6750 1350 ) FS ;
    - stage_1_4 DFFHQNx1_ASAP7_75t_R + PLACED ( 8640 1350 ) FS ;
    - stage_1_5 DFFHQNx1_ASAP7_75t_R + PLACED ( 10530 1350 ) FS ;
    - stage_1_6 DFFHQNx1_ASAP7_75t_R + PLACED ( 12420 1350 ) FS ;
    - stage_1_7 DFFHQNx1_ASAP7_75t_R + PLACED ( 14310 1350 ) FS ;
    - stage_1_8 DFFHQNx1_ASAP7_75t_R + PLACED ( 16200 1350 ) FS ;
    - stage_1_9 DFFHQNx1_ASAP7_75t_R + PLACED ( 18090 1350 ) FS ;
    - stage_2_0 DFFHQNx1_ASAP7_75t_R + PLACED ( 1080 1620 ) N ;
    - stage_2_1 DFFHQNx1_ASAP7_75t_R + PLACED ( 2970 1620 ) N ;
    - stage_2_2 DFFHQNx1_ASAP7_75t_R + PLACED ( 4860 1620 ) N ;
    - stage_2_3 DFFHQNx1_ASAP7_75t_R + PLACED ( 6750 1620 ) N ;
    - stage_2_4 DFFHQNx1_ASAP7_75t_R + PLACED ( 8640 1620 ) N ;
    - stage_2_5 DFFHQNx1_ASAP7_75t_R + PLACED ( 10530 1620 ) N ;
    - stage_2_6 DFFHQNx1_ASAP7_75t_R + PLACED ( 12420 1620 ) N ;
    - stage_2_7 DFFHQNx1_ASAP7_75t_R + PLACED ( 14310 1620 ) N ;
    - stage_2_8 DFFHQNx1_ASAP7_75t_R + PLACED ( 16200 1620 ) N ;
    - stage_2_9 DFFHQNx1_ASAP7_75t_R + PLACED ( 18090 1620 ) N ;
    - stage_3_0 DFFHQNx1_ASAP7_75t_R + PLACED ( 1080 1890 ) FS ;
    - stage_3_1 DFFHQNx1_ASAP7_75t_R + PLACED ( 2970 1890 ) FS ;
    - stage_3_2 DFFHQNx1_ASAP7_75t_R + PLACED ( 4860 1890 ) FS ;
    - stage_3_3 DFFHQNx1_ASAP7_75t_R + PLACED ( 6750 1890 ) FS ;
    - stage_3_4 DFFHQNx1_ASAP7_75t_R + PLACED ( 8640 1890 ) FS ;
    - stage_3_5 DFFHQNx1_ASAP7_75t_R + PLACED ( 10530 1890 ) FS ;
    - stage_3_6 DFFHQNx1_ASAP7_75t_R + PLACED ( 12420 1890 ) FS ;
    - stage_3_7 DFFHQNx1_ASAP7_75t_R + PLACED ( 14310 1890 ) FS ;
    - stage_3_8 DFFHQNx1_ASAP7_75t_R + PLACED ( 16200 1890 ) FS ;
    - stage_3_9 DFFHQNx1_ASAP7_75t_R + PLACED ( 18090 1890 ) FS ;
    - stage_4_0 DFFHQNx1_ASAP7_75t_R + PLACED ( 1080 2160 ) N ;
    - stage_4_1 DFFHQNx1_ASAP7_75t_R + PLACED ( 2970 2160 ) N ;
    - stage_4_2 DFFHQNx1_ASAP7_75t_R + PLACED ( 4860 2160 ) N ;
    - stage_4_3 DFFHQNx1_ASAP7_75t_R + PLACED ( 6750 2160 ) N ;
    - stage_4_4 DFFHQNx1_ASAP7_75t_R + PLACED ( 8640 2160 ) N ;
    - stage_4_5 DFFHQNx1_ASAP7_75t_R + PLACED ( 10530 2160 ) N ;
    - stage_4_6 DFFHQNx1_ASAP7_75t_R + PLACED ( 12420 2160 ) N ;
    - stage_4_7 DFFHQNx1_ASAP7_75t_R + PLACED ( 14310 2160 ) N ;
    - stage_4_8 DFFHQNx1_ASAP7_75t_R + PLACED ( 16200 2160 ) N ;
    - stage_4_9 DFFHQNx1_ASAP7_75t_R + PLACED ( 18090 2160 ) N ;
    - stage_5_0 DFFHQNx1_ASAP7_75t_R + PLACED ( 1080 2430 ) FS ;
    - stage_5_1 DFFHQNx1_ASAP7_75t_R + PLACED ( 2970 2430 ) FS ;
    - stage_5_2 DFFHQNx1_ASAP7_75t_R + PLACED ( 4860 2430 ) FS ;
    - stage_5_3 DFFHQNx1_ASAP7_75t_R + PLACED ( 6750 2430 ) FS ;
    - stage_5_4 DFFHQNx1_ASAP7_75t_R + PLACED ( 8640 2430 ) FS ;
    - stage_5_5 DFFHQNx1_ASAP7_75t_R + PLACED ( 10530 2430 ) FS ;
    - stage_5_6 DFFHQNx1_ASAP7_75t_R + PLACED ( 12420 2430 ) FS ;
    - stage_5_7 DFFHQNx1_ASAP7_75t_R + PLACED ( 14310 2430 ) FS ;
    - stage_5_8 DFFHQNx1_ASAP7_75t_R + PLACED ( 16200 2430 ) FS ;
    - stage_5_9 DFFHQNx1_ASAP7_75t_R + PLACED ( 18090 2430 ) FS ;
    - stage_6_0 DFFHQNx1_ASAP7_75t_R + PLACED ( 1080 2700 ) N ;
    - stage_6_1 DFFHQNx1_ASAP7_75t_R + PLACED ( 2970 2700 ) N ;
    - stage_6_2 DFFHQNx1_ASAP7_75t_R + PLACED ( 4860 2700 ) N ;
    - stage_6_3 DFFHQNx1_ASAP7_75t_R + PLACED ( 6750 2700 ) N ;
    - stage_6_4 DFFHQNx1_ASAP7_75t_R + PLACED ( 8640 2700 ) N ;
    - stage_6_5 DFFHQNx1_ASAP7_75t_R + PLACED ( 10530 2700 ) N ;
    - stage_6_6 DFFHQNx1_ASAP7_75t_R + PLACED ( 12420 2700 ) N ;
    - stage_6_7 DFFHQNx1_ASAP7_75t_R + PLACED ( 14310 2700 ) N ;
    - stage_6_8 DFFHQNx1_ASAP7_75t_R + PLACED ( 16200 2700 ) N ;
    - stage_6_9 DFFHQNx1_ASAP7_75t_R + PLACED ( 18090 2700 ) N ;
    - stage_7_0 DFFHQNx1_ASAP7_75t_R + PLACED ( 1080 2970 ) FS ;
    - stage_7_1 DFFHQNx1_ASAP7_75t_R + PLACED ( 2970 2970 ) FS ;
    - stage_7_2 DFFHQNx1_ASAP7_75t_R + PLACED ( 4860 2970 ) FS ;
    - stage_7_3 DFFHQNx1_ASAP7_75t_R + PLACED ( 6750 2970 ) FS ;
    - stage_7_4 DFFHQNx1_ASAP7_75t_R + PLACED ( 8640 2970 ) FS ;
    - stage_7_5 DFFHQNx1_ASAP7_75t_R + PLACED ( 10530 2970 ) FS ;
    - stage_7_6 DFFHQNx1_ASAP7_75t_R + PLACED ( 12420 2970 ) FS ;
    - stage_7_7 DFFHQNx1_ASAP7_75t_R + PLACED ( 14310 2970 ) FS ;
    - stage_7_8 DFFHQNx1_ASAP7_75t_R + PLACED ( 16200 2970 ) FS ;
    - stage_7_9 DFFHQNx1_ASAP7_75t_R + PLACED ( 18090 2970 ) FS ;
    - stage_8_0 DFFHQNx1_ASAP7_75t_R + PLACED ( 1080 3240 ) N ;
    - stage_8_1 DFFHQNx1_ASAP7_75t_R + PLACED ( 2970 3240 ) N ;
    - stage_8_2 DFFHQNx1_ASAP7_75t_R + PLACED ( 4860 3240 ) N ;
    - stage_8_3 DFFHQNx1_ASAP7_75t_R + PLACED ( 6750 3240 ) N ;
    - stage_8_4 DFFHQNx1_ASAP7_75t_R + PLACED ( 8640 3240 ) N ;
    - stage_8_5 DFFHQNx1_ASAP7_75t_R + PLACED ( 10530 3240 ) N ;
    - stage_8_6 DFFHQNx1_ASAP7_75t_R + PLACED ( 12420 3240 ) N ;
    - stage_8_7 DFFHQNx1_ASAP7_75t_R + PLACED ( 14310 3240 ) N ;
    - stage_8_8 DFFHQNx1_ASAP7_75t_R + PLACED ( 16200 3240 ) N ;
    - stage_8_9 DFFHQNx1_ASAP7_75t_R + PLACED ( 18090 3240 ) N ;
    - stage_9_0 DFFHQNx1_ASAP7_75t_R + PLACED ( 1080 3510 ) FS ;
    - stage_9_1 DFFHQNx1_ASAP7_75t_R + PLACED ( 2970 3510 ) FS ;
    - stage_9_2 DFFHQNx1_ASAP7_75t_R + PLACED ( 4860 3510 ) FS ;
    - stage_9_3 DFFHQNx1_ASAP7_75t_R + PLACED ( 6750 3510 ) FS ;
    - stage_9_4 DFFHQNx1_ASAP7_75t_R + PLACED ( 8640 3510 ) FS ;
    - stage_9_5 DFFHQNx1_ASAP7_75t_R + PLACED ( 10530 3510 ) FS ;
    - stage_9_6 DFFHQNx1_ASAP7_75t_R + PLACED ( 12420 3510 ) FS ;
    - stage_9_7 DFFHQNx1_ASAP7_75t_R + PLACED ( 14310 3510 ) FS ;
    - stage_9_8 DFFHQNx1_ASAP7_75t_R + PLACED ( 16200 3510 ) FS ;
    - stage_9_9 DFFHQNx1_ASAP7_75t_R + PLACED ( 18090 3510 ) FS ;
    - stage_10_0 DFFHQNx1_ASAP7_75t_R + PLACED ( 1080 3780 ) N ;
    - stage_10_1 DFFHQNx1_ASAP7_75t_R + PLACED ( 2970 3780 ) N ;
    - stage_10_2 DFFHQNx1_ASAP7_75t_R + PLACED ( 4860 3780 ) N ;
    - stage_10_3 DFFHQNx1_ASAP7_75t_R + PLACED ( 6750 3780 ) N ;
    - stage_10_4 DFFHQNx1_ASAP7_75t_R + PLACED ( 8640 3780 ) N ;
    - stage_10_5 DFFHQNx1_ASAP7_75t_R + PLACED ( 10530 3780 ) N ;
    - stage_10_6 DFFHQNx1_ASAP7_75t_R + PLACED ( 12420 3780 ) N ;
    - stage_10_7 DFFHQNx1_ASAP7_75t_R + PLACED ( 14310 3780 ) N ;
    - stage_10_8 DFFHQNx1_ASAP7_75t_R + PLACED ( 16200 3780 ) N ;
    - stage_10_9 DFFHQNx1_ASAP7_75t_R + PLACED ( 18090 3780 ) N ;
    - stage_11_0 DFFHQNx1_ASAP7_75t_R + PLACED ( 1080 4050 ) FS ;
    - stage_11_1 DFFHQNx1_ASAP7_75t_R + PLACED ( 2970 4050 ) FS ;
    - stage_11_2 DFFHQNx1_ASAP7_75t_R + PLACED ( 4860 4050 ) FS ;
    - stage_11_3 DFFHQNx1_ASAP7_75t_R + PLACED ( 6750 4050 ) FS ;
    - stage_11_4 DFFHQNx1_ASAP7_75t_R + PLACED ( 8640 4050 ) FS ;
    - stage_11_5 DFFHQNx1_ASAP7_75t_R + PLACED ( 10530 4050 ) FS ;
    - stage_11_6 DFFHQNx1_ASAP7_75t_R + PLACED ( 12420 4050 ) FS ;
    - stage_11_7 DFFHQNx1_ASAP7_75t_R + PLACED ( 14310 4050 ) FS ;
    - stage_11_8 DFFHQNx1_ASAP7_75t_R + PLACED ( 16200 4050 ) FS ;
    - stage_11_9 DFFHQNx1_ASAP7_75t_R + PLACED ( 18090 4050 ) FS ;
END COMPONENTS
PINS 2 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 0 2700 ) N ;
    - d + NET d + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 0 1620 ) N ;
END PINS
NETS 2 ;
    - clk ( PIN clk ) ( stage_0_0 CLK ) ( stage_0_1 CLK ) ( stage_0_2 CLK ) ( stage_0_3 CLK ) ( stage_0_4 CLK ) ( stage_0_5 CLK ) ( stage_0_6 CLK ) ( stage_0_7 CLK ) ( stage_0_8 CLK ) ( stage_0_9 CLK ) ( stage_1_0 CLK ) ( stage_1_1 CLK ) ( stage_1_2 CLK ) ( stage_1_3 CLK ) ( stage_1_4 CLK ) ( stage_1_5 CLK ) ( stage_1_6 CLK ) ( stage_1_7 CLK ) ( stage_1_8 CLK ) ( stage_1_9 CLK ) ( stage_2_0 CLK ) ( stage_2_1 CLK ) ( stage_2_2 CLK ) ( stage_2_3 CLK ) ( stage_2_4 CLK ) ( stage_2_5 CLK ) ( stage_2_6 CLK ) ( stage_2_7 CLK ) ( stage_2_8 CLK ) ( stage_2_9 CLK ) ( stage_3_0 CLK ) ( stage_3_1 CLK ) ( stage_3_2 CLK ) ( stage_3_3 CLK ) ( stage_3_4 CLK ) ( stage_3_5 CLK ) ( stage_3_6 CLK ) ( stage_3_7 CLK ) ( stage_3_8 CLK ) ( stage_3_9 CLK ) ( stage_4_0 CLK ) ( stage_4_1 CLK ) ( stage_4_2 CLK ) ( stage_4_3 CLK ) ( stage_4_4 CLK ) ( stage_4_5 CLK ) ( stage_4_6 CLK ) ( stage_4_7 CLK ) ( stage_4_8 CLK ) ( stage_4_9 CLK ) ( stage_5_0 CLK ) ( stage_5_1 CLK ) ( stage_5_2 CLK ) ( stage_5_3 CLK ) ( stage_5_4 CLK ) ( stage_5_5 CLK ) ( stage_5_6 CLK ) ( stage_5_7 CLK ) ( stage_5_8 CLK ) ( stage_5_9 CLK ) ( stage_6_0 CLK ) ( stage_6_1 CLK ) ( stage_6_2 CLK ) ( stage_6_3 CLK ) ( stage_6_4 CLK ) ( stage_6_5 CLK ) ( stage_6_6 CLK ) ( stage_6_7 CLK ) ( stage_6_8 CLK ) ( stage_6_9 CLK ) ( stage_7_0 CLK ) ( stage_7_1 CLK ) ( stage_7_2 CLK ) ( stage_7_3 CLK ) ( stage_7_4 CLK ) ( stage_7_5 CLK ) ( stage_7_6 CLK ) ( stage_7_7 CLK ) ( stage_7_8 CLK ) ( stage_7_9 CLK ) ( stage_8_0 CLK ) ( stage_8_1 CLK ) ( stage_8_2 CLK ) ( stage_8_3 CLK ) ( stage_8_4 CLK ) ( stage_8_5 CLK ) ( stage_8_6 CLK ) ( stage_8_7 CLK ) ( stage_8_8 CLK ) ( stage_8_9 CLK ) ( stage_9_0 CLK ) ( stage_9_1 CLK ) ( stage_9_2 CLK ) ( stage_9_3 CLK ) ( stage_9_4 CLK ) ( stage_9_5 CLK ) ( stage_9_6 CLK ) ( stage_9_7 CLK ) ( stage_9_8 CLK ) ( stage_9_9 CLK ) ( stage_10_0 CLK ) ( stage_10_1 CLK ) ( stage_10_2 CLK ) ( stage_10_3 CLK ) ( stage_10_4 CLK ) ( stage_10_5 CLK ) ( stage_10_6 CLK ) ( stage_10_7 CLK ) ( stage_10_8 CLK ) ( stage_10_9 CLK ) ( stage_11_0 CLK ) ( stage_11_1 CLK ) ( stage_11_2 CLK ) ( stage_11_3 CLK ) ( stage_11_4 CLK ) ( stage_11_5 CLK ) ( stage_11_6 CLK ) ( stage_11_7 CLK ) ( stage_11_8 CLK ) ( stage_11_9 CLK ) ;
    - d ( PIN d ) ( stage_0_0 D ) ( stage_0_1 D ) ( stage_0_2 D ) ( stage_0_3 D ) ( stage_0_4 D ) ( stage_0_5 D ) ( stage_0_6 D ) ( stage_0_7 D ) ( stage_0_8 D ) ( stage_0_9 D ) ( stage_1_0 D ) ( stage_1_1 D ) ( stage_1_2 D ) ( stage_1_3 D ) ( stage_1_4 D ) ( stage_1_5 D ) ( stage_1_6 D ) ( stage_1_7 D ) ( stage_1_8 D ) ( stage_1_9 D ) ( stage_2_0 D ) ( stage_2_1 D ) ( stage_2_2 D ) ( stage_2_3 D ) ( stage_2_4 D ) ( stage_2_5 D ) ( stage_2_6 D ) ( stage_2_7 D ) ( stage_2_8 D ) ( stage_2_9 D ) ( stage_3_0 D ) ( stage_3_1 D ) ( stage_3_2 D ) ( stage_3_3 D ) ( stage_3_4 D ) ( stage_3_5 D ) ( stage_3_6 D ) ( stage_3_7 D ) ( stage_3_8 D ) ( stage_3_9 D ) ( stage_4_0 D ) ( stage_4_1 D ) ( stage_4_2 D ) ( stage_4_3 D ) ( stage_4_4 D ) ( stage_4_5 D ) ( stage_4_6 D ) ( stage_4_7 D ) ( stage_4_8 D ) ( stage_4_9 D ) ( stage_5_0 D ) ( stage_5_1 D ) ( stage_5_2 D ) ( stage_5_3 D ) ( stage_5_4 D ) ( stage_5_5 D ) ( stage_5_6 D ) ( stage_5_7 D ) ( stage_5_8 D ) ( stage_5_9 D ) ( stage_6_0 D ) ( stage_6_1 D ) ( stage_6_2 D ) ( stage_6_3 D ) ( stage_6_4 D ) ( stage_6_5 D ) ( stage_6_6 D ) ( stage_6_7 D ) ( stage_6_8 D ) ( stage_6_9 D ) ( stage_7_0 D ) ( stage_7_1 D ) ( stage_7_2 D ) ( stage_7_3 D ) ( stage_7_4 D ) ( stage_7_5 D ) ( stage_7_6 D ) ( stage_7_7 D ) ( stage_7_8 D ) ( stage_7_9 D ) ( stage_8_0 D ) ( stage_8_1 D ) ( stage_8_2 D ) ( stage_8_3 D ) ( stage_8_4 D ) ( stage_8_5 D ) ( stage_8_6 D ) ( stage_8_7 D ) ( stage_8_8 D ) ( stage_8_9 D ) ( stage_9_0 D ) ( stage_9_1 D ) ( stage_9_2 D ) ( stage_9_3 D ) ( stage_9_4 D ) ( stage_9_5 D ) ( stage_9_6 D ) ( stage_9_7 D ) ( stage_9_8 D ) ( stage_9_9 D ) ( stage_10_0 D ) ( stage_10_1 D ) ( stage_10_2 D ) ( stage_10_3 D ) ( stage_10_4 D ) ( stage_10_5 D ) ( stage_10_6 D ) ( stage_10_7 D ) ( stage_10_8 D ) ( stage_10_9 D ) ( stage_11_0 D ) ( stage_11_1 D ) ( stage_11_2 D ) ( stage_11_3 D ) ( stage_11_4 D ) ( stage_11_5 D ) ( stage_11_6 D ) ( stage_11_7 D ) ( stage_11_8 D ) ( stage_11_9 D ) ;
END NETS
END DESIGN
