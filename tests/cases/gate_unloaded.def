VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN gates_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 5 ;
    - u_regs.u_word_gate.u_cell ICGx1_ASAP7_75t_R + PLACED ( 4050 5130 ) N ;
    - u_regs.u_spare_gate.u_cell ICGx1_ASAP7_75t_R + PLACED ( 4050 8100 ) N ;
    - clkbuf_1 BUFx2_ASAP7_75t_R + PLACED ( 6048 5130 ) N ;
    - u_regs.word\[0\]$_DFFE_PP_ SDFHx1_ASAP7_75t_R + PLACED ( 8046 5130 ) N ;
    - u_regs.word\[1\]$_DFFE_PP_ SDFHx1_ASAP7_75t_R + PLACED ( 8046 5400 ) FS ;
END COMPONENTS
NETS 4 ;
    - clk ( PIN clk ) ( u_regs.u_word_gate.u_cell CLK ) ( u_regs.u_spare_gate.u_cell CLK ) + USE CLOCK ;
    - word_clock ( u_regs.u_word_gate.u_cell GCLK ) ( clkbuf_1 A ) + USE CLOCK ;
    - clknet_1 ( clkbuf_1 Y ) ( u_regs.word\[0\]$_DFFE_PP_ CLK ) ( u_regs.word\[1\]$_DFFE_PP_ CLK ) + USE CLOCK ;
    - spare_clock ( u_regs.u_spare_gate.u_cell GCLK ) + USE CLOCK ;
END NETS
END DESIGN
