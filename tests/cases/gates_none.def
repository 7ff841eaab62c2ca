VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN gates_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 3 ;
    - clkbuf_0 BUFx2_ASAP7_75t_R + PLACED ( 5022 5130 ) N ;
    - u_regs.count\[0\]$_DFFE_PP_ SDFHx1_ASAP7_75t_R + PLACED ( 8046 5130 ) N ;
    - u_regs.count\[1\]$_DFFE_PP_ SDFHx1_ASAP7_75t_R + PLACED ( 8046 5400 ) FS ;
END COMPONENTS
NETS 2 ;
    - clk ( PIN clk ) ( clkbuf_0 A ) + USE CLOCK ;
    - clknet_0 ( clkbuf_0 Y ) ( u_regs.count\[0\]$_DFFE_PP_ CLK )
      ( u_regs.count\[1\]$_DFFE_PP_ CLK ) + USE CLOCK ;
END NETS
END DESIGN
