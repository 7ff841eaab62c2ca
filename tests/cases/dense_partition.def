VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN oam_pipe ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 4320 540 ) ;
ROW row_0 asap7sc7p5t 0 0 FS DO 80 BY 1 STEP 54 0 ;
ROW row_1 asap7sc7p5t 0 270 N DO 80 BY 1 STEP 54 0 ;
COMPONENTS 5 ;
    - flop_0 DFFHQNx1_ASAP7_75t_R + PLACED ( 0 0 ) FS ;
    - flop_1 DFFHQNx1_ASAP7_75t_R + PLACED ( 1080 0 ) FS ;
    - flop_2 DFFHQNx1_ASAP7_75t_R + PLACED ( 2160 0 ) FS ;
    - flop_3 DFFHQNx1_ASAP7_75t_R + PLACED ( 0 270 ) N ;
    - flop_4 DFFHQNx1_ASAP7_75t_R + PLACED ( 1080 270 ) N ;
END COMPONENTS
END DESIGN
