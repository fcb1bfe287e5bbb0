VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN qpc_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 480000 160000 ) ;
COMPONENTS 5 ;
    - u_slice0 qpc_slice + FIXED ( 0 0 ) N ;
    - u_slice1 qpc_slice + FIXED ( 156672 0 ) N ;
    - u_slice2 qpc_slice + FIXED ( 317344 0 ) N ;
    - u_spine_0 DFFHQNx1_ASAP7_75t_R + PLACED ( 100000 158000 ) N ;
    - u_spine_1 BUFx2_ASAP7_75t_R + PLACED ( 110000 158000 ) N ;
END COMPONENTS
END DESIGN
