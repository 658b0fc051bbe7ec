# ===========================================================================
# tile_bad.def : tile layout that breaks the floorplan targets
# ===========================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dmr_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 185 BY 1 STEP 54 0 ;
COMPONENTS 1 ;
- u_one INVx1_ASAP7_75t_R + PLACED ( 1000 0 ) N ;
END COMPONENTS
PINS 2 ;
- a + NET a + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( 0 0 ) ( 24 24 ) + PLACED ( 5000 0 ) N ;
- y + NET y + DIRECTION OUTPUT + USE SIGNAL + LAYER M4 ( 0 0 ) ( 24 24 ) + PLACED ( 5000 10000 ) S ;
END PINS
END DESIGN
