VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN oam_pipe ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 114912 230040 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 2088 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 2088 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 1620 N DO 2088 BY 1 STEP 54 0 ;
COMPONENTS 0 ;
END COMPONENTS
END DESIGN
