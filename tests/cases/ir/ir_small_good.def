# ===========================================================================
# ir_small_good.def : small VDD grid with three M2 straps
# ===========================================================================

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ir_small ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 20000 ) ;

VIAS 2 ;
    - via12_2 + RECT M1 ( -200 -50 ) ( 200 50 ) + RECT V1 ( -150 -40 ) ( -70 40 ) + RECT V1 ( 70 -40 ) ( 150 40 ) + RECT M2 ( -200 -200 ) ( 200 200 ) ;
    - via23_4 + VIARULE M3_M2 + CUTSIZE 100 100 + LAYERS M2 V2 M3 + CUTSPACING 100 100 + ENCLOSURE 50 50 50 50 + ROWCOL 2 2 ;
END VIAS

COMPONENTS 7 ;
    - load_a LOAD_CELL + PLACED ( 19500 5730 ) N ;
    - load_b LOAD_CELL + PLACED ( 19500 9730 ) N ;
    - load_c LOAD_CELL + PLACED ( 19500 13730 ) N ;
    - load_d LOAD_CELL + PLACED ( 10000 9730 ) N ;
    - load_e LOAD_CELL + PLACED ( 26000 9730 ) N ;
    - memory LOAD_MACRO + FIXED ( 31000 11000 ) N ;
    - block LOAD_BLOCK + FIXED ( 2000 11000 ) N ;
END COMPONENTS

SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M3 1000 + SHAPE STRIPE ( 1000 2000 ) ( 39000 2000 )
      NEW M3 1000 + SHAPE STRIPE ( 1000 18000 ) ( 39000 18000 )
      NEW M2 400 + SHAPE STRIPE ( 4000 1000 ) ( 4000 19000 )
      NEW M2 400 + SHAPE STRIPE ( 20000 1000 ) ( 20000 19000 )
      NEW M2 400 + SHAPE STRIPE ( 36000 1000 ) ( 36000 19000 )
      NEW M1 100 + SHAPE FOLLOWPIN ( 1000 6000 ) ( 39000 6000 )
      NEW M1 100 + SHAPE FOLLOWPIN ( 1000 10000 ) ( 39000 10000 )
      NEW M1 100 + SHAPE FOLLOWPIN ( 1000 14000 ) ( 39000 14000 )
      NEW M2 0 + SHAPE STRIPE ( 4000 2000 ) via23_4
      NEW M2 0 + SHAPE STRIPE ( 20000 2000 ) via23_4
      NEW M2 0 + SHAPE STRIPE ( 36000 2000 ) via23_4
      NEW M2 0 + SHAPE STRIPE ( 4000 18000 ) via23_4
      NEW M2 0 + SHAPE STRIPE ( 20000 18000 ) via23_4
      NEW M2 0 + SHAPE STRIPE ( 36000 18000 ) via23_4
      NEW M1 0 + SHAPE STRIPE ( 4000 6000 ) via12_2
      NEW M1 0 + SHAPE STRIPE ( 20000 6000 ) via12_2
      NEW M1 0 + SHAPE STRIPE ( 36000 6000 ) via12_2
      NEW M1 0 + SHAPE STRIPE ( 4000 10000 ) via12_2
      NEW M1 0 + SHAPE STRIPE ( 20000 10000 ) via12_2
      NEW M1 0 + SHAPE STRIPE ( 36000 10000 ) via12_2
      NEW M1 0 + SHAPE STRIPE ( 4000 14000 ) via12_2
      NEW M1 0 + SHAPE STRIPE ( 20000 14000 ) via12_2
      NEW M1 0 + SHAPE STRIPE ( 36000 14000 ) via12_2
      NEW M1 0 + SHAPE STRIPE ( 4000 12500 ) via12_2
      NEW M1 0 + SHAPE STRIPE ( 36000 12500 ) via12_2 ;
END SPECIALNETS

END DESIGN
