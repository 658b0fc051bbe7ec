# ===========================================================================
# leakage_bad.def : layout over the SLVT cap and under the RVT floor
# ===========================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dmr_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 185 BY 1 STEP 54 0 ;
COMPONENTS 5 ;
- u_one INVx1_ASAP7_75t_SL + PLACED ( 1000 0 ) N ;
- u_two FAx1_ASAP7_75t_SL + PLACED ( 2000 0 ) N ;
- u_three NAND2x1_ASAP7_75t_R + PLACED ( 4000 0 ) N ;
- u_fill FILLER_ASAP7_75t_R + PLACED ( 5000 0 ) N ;
- u_tap TAPCELL_ASAP7_75t_R + PLACED ( 6000 0 ) N ;
END COMPONENTS
END DESIGN
