# ===========================================================================
# ir_small_cells.lef : load cell, macro and block for the grid
# ===========================================================================

VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO LOAD_CELL
  CLASS CORE ;
  ORIGIN 0 0 ;
  SIZE 1.0 BY 0.27 ;
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M1 ;
        RECT 0 0.261 1.0 0.279 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M1 ;
        RECT 0 -0.009 1.0 0.009 ;
    END
  END VSS
END LOAD_CELL

MACRO LOAD_MACRO
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 6.0 BY 3.0 ;
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M1 ;
        RECT 0.2 1.45 5.8 1.55 ;
    END
  END VDD
END LOAD_MACRO

MACRO LOAD_BLOCK
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 6.0 BY 3.0 ;
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M1 ;
        RECT 0.2 1.45 5.8 1.55 ;
    END
  END VDD
END LOAD_BLOCK

END LIBRARY
