VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN qpc_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 540 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 270 FS DO 200 BY 1 STEP 54 0 ;
COMPONENTS 6 ;
    - u_one INVx2_ASAP7_75t_SL + PLACED ( 0 0 ) N ;
    - u_two INVx2_ASAP7_75t_SL + PLACED ( 540 0 ) N ;
    - u_three NAND2xp5_ASAP7_75t_R + PLACED ( 1080 0 ) N ;
    - u_four DFFHQNx1_ASAP7_75t_L + PLACED ( 0 270 ) FS ;
    - tap_0 TAPCELL_ASAP7_75t_R + PLACED ( 5400 0 ) N ;
    - fill_0 FILLER_ASAP7_75t_R + PLACED ( 5400 270 ) FS ;
END COMPONENTS
END DESIGN
