VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN halo_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 70000 70000 ) ;
COMPONENTS 3 ;
    - u_pll oam_pll + FIXED ( 20000 20000 ) N ;
    - u_near INVx1_ASAP7_75t_R + PLACED ( 14040 30240 ) N ;
    - u_far INVx1_ASAP7_75t_R + PLACED ( 64800 30240 ) N ;
END COMPONENTS
NETS 1 ;
    - crossing ( u_near Y ) ( u_far A )
      + ROUTED M3 ( 14100 32000 ) ( 14100 32004 )
      NEW M4 ( 14100 32004 ) ( 64900 * ) ;
END NETS
END DESIGN
