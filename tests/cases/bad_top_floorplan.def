VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN oam_stamper ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 510000 260000 ) ;
COMPONENTS 5 ;
    - u_pipe_w2 oam_pipe + FIXED ( 0 15000 ) N ;
    - u_pipe_w1 oam_pipe + FIXED ( 120000 15000 ) N ;
    - u_pipe_e1 oam_pipe + FIXED ( 290000 15000 ) N ;
    - u_pipe_e2 oam_pipe + FIXED ( 400000 15000 ) FN ;
    - u_pll oam_pll + FIXED ( 242500 117500 ) N ;
END COMPONENTS
PINS 2 ;
    - in0_valid + NET in0_valid + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 0 ) ( 12 240 ) + PLACED ( 50004 0 ) N ;
    - scan_in[32] + NET scan_in[32] + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 0 ) ( 12 240 ) + PLACED ( 250020 0 ) N ;
END PINS
NETS 2 ;
    - in0_valid ( PIN in0_valid ) ;
    - scan_in[32] ( PIN scan_in[32] ) ;
END NETS
END DESIGN
