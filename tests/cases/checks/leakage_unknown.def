# ===========================================================================
# leakage_unknown.def : layout with a cell that the kit lacks
# ===========================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dmr_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 185 BY 1 STEP 54 0 ;
COMPONENTS 2 ;
- u_one INVx1_ASAP7_75t_R + PLACED ( 1000 0 ) N ;
- u_unknown NAND9x1_ASAP7_75t_R + PLACED ( 7000 0 ) N ;
END COMPONENTS
END DESIGN
