VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN eco_register_moved ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 2160 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 160 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 160 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 1620 N DO 160 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 1080 1890 FS DO 160 BY 1 STEP 54 0 ;
COMPONENTS 45 ;
    - inv_0 INVx1_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;
    - inv_1 INVx1_ASAP7_75t_R + PLACED ( 1944 1080 ) N ;
    - inv_2 INVx1_ASAP7_75t_R + PLACED ( 2808 1080 ) N ;
    - inv_3 INVx1_ASAP7_75t_R + PLACED ( 3672 1080 ) N ;
    - inv_4 INVx1_ASAP7_75t_R + PLACED ( 4536 1080 ) N ;
    - inv_5 INVx1_ASAP7_75t_R + PLACED ( 5400 1080 ) N ;
    - inv_6 INVx1_ASAP7_75t_R + PLACED ( 6264 1080 ) N ;
    - inv_7 INVx1_ASAP7_75t_R + PLACED ( 7128 1080 ) N ;
    - inv_8 INVx1_ASAP7_75t_R + PLACED ( 7992 1080 ) N ;
    - inv_9 INVx1_ASAP7_75t_R + PLACED ( 8856 1080 ) N ;
    - inv_10 INVx1_ASAP7_75t_R + PLACED ( 1080 1350 ) FS ;
    - inv_11 INVx1_ASAP7_75t_R + PLACED ( 1944 1350 ) FS ;
    - inv_12 INVx1_ASAP7_75t_R + PLACED ( 2808 1350 ) FS ;
    - inv_13 INVx1_ASAP7_75t_R + PLACED ( 3672 1350 ) FS ;
    - inv_14 INVx1_ASAP7_75t_R + PLACED ( 4536 1350 ) FS ;
    - inv_15 INVx1_ASAP7_75t_R + PLACED ( 5400 1350 ) FS ;
    - inv_16 INVx1_ASAP7_75t_R + PLACED ( 6264 1350 ) FS ;
    - inv_17 INVx1_ASAP7_75t_R + PLACED ( 7128 1350 ) FS ;
    - inv_18 INVx1_ASAP7_75t_R + PLACED ( 7992 1350 ) FS ;
    - inv_19 INVx1_ASAP7_75t_R + PLACED ( 8856 1350 ) FS ;
    - inv_20 INVx1_ASAP7_75t_R + PLACED ( 1080 1620 ) N ;
    - inv_21 INVx1_ASAP7_75t_R + PLACED ( 1944 1620 ) N ;
    - inv_22 INVx1_ASAP7_75t_R + PLACED ( 2808 1620 ) N ;
    - inv_23 INVx1_ASAP7_75t_R + PLACED ( 3672 1620 ) N ;
    - inv_24 INVx1_ASAP7_75t_R + PLACED ( 4536 1620 ) N ;
    - inv_25 INVx1_ASAP7_75t_R + PLACED ( 5400 1620 ) N ;
    - inv_26 INVx1_ASAP7_75t_R + PLACED ( 6264 1620 ) N ;
    - inv_27 INVx1_ASAP7_75t_R + PLACED ( 7128 1620 ) N ;
    - inv_28 INVx1_ASAP7_75t_R + PLACED ( 7992 1620 ) N ;
    - inv_29 INVx1_ASAP7_75t_R + PLACED ( 8856 1620 ) N ;
    - inv_30 INVx1_ASAP7_75t_R + PLACED ( 1080 1890 ) FS ;
    - inv_31 INVx1_ASAP7_75t_R + PLACED ( 1944 1890 ) FS ;
    - inv_32 INVx1_ASAP7_75t_R + PLACED ( 2808 1890 ) FS ;
    - inv_33 INVx1_ASAP7_75t_R + PLACED ( 3672 1890 ) FS ;
    - inv_34 INVx1_ASAP7_75t_R + PLACED ( 4536 1890 ) FS ;
    - inv_35 INVx1_ASAP7_75t_R + PLACED ( 5400 1890 ) FS ;
    - inv_36 INVx1_ASAP7_75t_R + PLACED ( 6264 1890 ) FS ;
    - inv_37 INVx1_ASAP7_75t_R + PLACED ( 7128 1890 ) FS ;
    - inv_38 INVx1_ASAP7_75t_R + PLACED ( 7992 1890 ) FS ;
    - inv_39 INVx1_ASAP7_75t_R + PLACED ( 8856 1890 ) FS ;
    - reg_0 DFFHQNx1_ASAP7_75t_R + PLACED ( 9720 1080 ) N ;
    - reg_1 SDFHx1_ASAP7_75t_R + PLACED ( 9936 1350 ) FS ;
    - reg_2 DFFHQNx1_ASAP7_75t_R + PLACED ( 9720 1620 ) N ;
    - reg_3 ICGx1_ASAP7_75t_R + PLACED ( 9720 1890 ) FS ;
    - fill_0 FILLER_ASAP7_75t_R + PLACED ( 1296 1080 ) N ;
END COMPONENTS
END DESIGN
