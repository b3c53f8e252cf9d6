VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN floorplan_wrong ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200016 150120 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 3600 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 147690 FS DO 3600 BY 1 STEP 54 0 ;
COMPONENTS 5 ;
    - bank_0 fakeram7_256x256 + FIXED ( 20000 20000 ) N ;
    - bank_1 fakeram7_256x256 + FIXED ( 30000 30000 ) N ;
    - queue_0 fakeram_256x64 + FIXED ( 100000 20000 ) N ;
    - u_delivery_table fakeram_256x64 + FIXED ( 150000 20000 ) N ;
    - crowding INVx1_ASAP7_75t_R + PLACED ( 54000 20000 ) N ;
END COMPONENTS
PINS 2 ;
    - ch0_cmd_valid + NET ch0_cmd_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 50016 150078 ) N ;
    - ring_in_valid + NET ring_in_valid + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 60000 42 ) N ;
END PINS
NETS 2 ;
    - ch0_cmd_valid ( PIN ch0_cmd_valid ) ( crowding Y ) ;
    - ring_in_valid ( PIN ring_in_valid ) ( crowding A ) ;
END NETS
END DESIGN
