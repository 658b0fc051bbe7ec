# ===========================================================================
# ir_small_tech.lef : three metals with sheet and cut resistance
# ===========================================================================

VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

UNITS
  DATABASE MICRONS 1000 ;
END UNITS

LAYER M1
  TYPE ROUTING ;
  DIRECTION HORIZONTAL ;
  PITCH 0.2 ;
  WIDTH 0.1 ;
  RESISTANCE RPERSQ 1.0 ;
END M1

LAYER V1
  TYPE CUT ;
  WIDTH 0.08 ;
  RESISTANCE 10.0 ;
END V1

LAYER M2
  TYPE ROUTING ;
  DIRECTION VERTICAL ;
  PITCH 0.4 ;
  WIDTH 0.2 ;
  RESISTANCE RPERSQ 0.5 ;
END M2

LAYER V2
  TYPE CUT ;
  WIDTH 0.1 ;
  RESISTANCE 5.0 ;
END V2

LAYER M3
  TYPE ROUTING ;
  DIRECTION HORIZONTAL ;
  PITCH 1.0 ;
  WIDTH 0.5 ;
  RESISTANCE RPERSQ 0.2 ;
END M3

END LIBRARY
