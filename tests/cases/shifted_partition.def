VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN oam_stamper ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 549558 260280 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 10177 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 270 FS DO 10177 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 0 540 N DO 10177 BY 1 STEP 54 0 ;
TRACKS X 12 DO 11449 STEP 48 LAYER M5 ;
TRACKS Y 12 DO 5423 STEP 48 LAYER M5 ;
TRACKS X 45 DO 15264 STEP 36 LAYER M4 ;
TRACKS Y 12 DO 5423 STEP 48 LAYER M4 ;
# u_pipe_e1 sits 18 nm east of the grid and u_pipe_w1 one row up, so its rails are swapped.
# u_pipe_w2 and u_pipe_e2 are on the grid.
COMPONENTS 5 ;
    - u_pipe_w2 oam_pipe + FIXED ( 0 15120 ) N ;
    - u_pipe_w1 oam_pipe + FIXED ( 124848 15390 ) N ;
    - u_pipe_e1 oam_pipe + FIXED ( 309546 15120 ) FN ;
    - u_pipe_e2 oam_pipe + FIXED ( 434376 15120 ) FN ;
    - u_pll oam_pll + FIXED ( 262284 117720 ) N ;
END COMPONENTS
END DESIGN
