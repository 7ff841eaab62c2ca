VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN oam_stamper ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 549558 260280 ) ;
COMPONENTS 4 ;
    - halo_buffer BUFx2_ASAP7_75t_R + PLACED ( 290000 120000 ) N ;
    - u_pll oam_pll + FIXED ( 262284 117720 ) N ;
    - u_reg_bridge.pll_enable$_DFFE_PP_ SDFHx1_ASAP7_75t_R + PLACED ( 271296 75600 ) N ;
    - PHY_EDGE_ROW_398_3_297324_1_Left_1992 TAPCELL_ASAP7_75t_R + FIXED ( 297324 107460 ) N ;
END COMPONENTS
SPECIALNETS 1 ;
    - VDDPLL ( * VDDPLL ) + USE POWER
      + ROUTED M9 1800 + SHAPE STRIPE ( 284000 121100 ) ( 284000 140900 )
      NEW M9 1800 + SHAPE STRIPE ( 278000 121100 ) ( 278000 140900 )
      NEW M9 1800 + SHAPE STRIPE ( 272000 121100 ) ( 272000 140900 )
      NEW M9 1800 + SHAPE STRIPE ( 266000 121100 ) ( 266000 140900 ) ;
END SPECIALNETS
NETS 2 ;
    - over_pll ( halo_buffer Y ) + USE SIGNAL
      + ROUTED M3 ( 270000 110000 ) ( * 150000 ) ;
    - net6593 ( u_reg_bridge.pll_enable$_DFFE_PP_ QN ) ( u_pll enable ) + USE SIGNAL
      + ROUTED M4 ( 271884 117612 ) RECT ( 11 -12 61 12 )
      NEW M5 ( 271884 117612 ) ( * 117756 )
      NEW M4 ( 271881 117612 ) ( 271884 * )
      NEW M3 ( 271881 75825 ) ( * 117612 )
      NEW M2 ( 271881 75825 ) ( 271917 * )
      NEW M4 ( 271884 117612 ) VIA45
      NEW M3 ( 271881 117612 ) VIA34
      NEW M2 ( 271881 75825 ) VIA23
      NEW M1 ( 271917 75825 ) VIA12 ;
END NETS
END DESIGN
