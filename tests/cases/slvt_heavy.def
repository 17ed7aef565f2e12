VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN slvt_heavy ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 5400 2700 ) ;
COMPONENTS 4 ;
    - slow_path_a INVx1_ASAP7_75t_SL + PLACED ( 540 0 ) N ;
    - slow_path_b INVx1_ASAP7_75t_SL + PLACED ( 1080 0 ) N ;
    - slow_path_c BUFx2_ASAP7_75t_SL + PLACED ( 1620 0 ) N ;
    - plain_cell INVx1_ASAP7_75t_R + PLACED ( 2700 0 ) N ;
END COMPONENTS
END DESIGN
