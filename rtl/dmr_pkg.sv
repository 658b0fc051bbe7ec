// ===========================================================================
// dmr_pkg.sv : Souris-DMR sizes, coefficients and bin table
// ===========================================================================

package dmr_pkg;

  // Sizing
  localparam int N_BINS       = 6;
  localparam int CONF_SHIFT   = 16;
  localparam int CREDIT_LIMIT = 25;
  localparam int QUEUE_DEPTH  = 24;

  // Stream geometry
  localparam int LANES      = 8;
  localparam int PIX_BITS   = 12;
  localparam int COLUMNS    = 256;
  localparam int WIN_ROWS   = 8;
  localparam int BLOCK_SIZE = 32;

  // Register reset values
  localparam logic [23:0] ID_CODE      = 24'h444D52;
  localparam logic [1:0]  CTRL_RESET   = 2'b11;
  localparam logic [7:0]  THRESH_RESET = 8'h10;
  localparam logic [7:0]  GAIN_RESET   = 8'h10;

  // Window coefficients A(k, n) for k = 0 to 4; A(-k, n) is the conjugate
  localparam logic signed [7:0] COEF_RE [0:4][0:7] = '{
    '{ 8'sd5,   8'sd39,  8'sd88,  8'sd122,  8'sd122,  8'sd88,  8'sd39,  8'sd5  },
    '{-8'sd4,  -8'sd15,  8'sd34,  8'sd113,  8'sd113,  8'sd34, -8'sd15, -8'sd4  },
    '{ 8'sd3,  -8'sd28, -8'sd62,  8'sd86,   8'sd86,  -8'sd62, -8'sd28,  8'sd3  },
    '{-8'sd2,   8'sd36, -8'sd81,  8'sd47,   8'sd47,  -8'sd81,  8'sd36, -8'sd2  },
    '{ 8'sd0,   8'sd0,   8'sd0,   8'sd0,    8'sd0,    8'sd0,   8'sd0,   8'sd0  }
  };

  localparam logic signed [7:0] COEF_IM [0:4][0:7] = '{
    '{ 8'sd0,   8'sd0,   8'sd0,   8'sd0,    8'sd0,    8'sd0,   8'sd0,   8'sd0  },
    '{ 8'sd2,   8'sd36,  8'sd81,  8'sd47,  -8'sd47,  -8'sd81, -8'sd36, -8'sd2  },
    '{-8'sd3,  -8'sd28,  8'sd62,  8'sd86,  -8'sd86,  -8'sd62,  8'sd28,  8'sd3  },
    '{ 8'sd4,  -8'sd15, -8'sd34,  8'sd113, -8'sd113,  8'sd34,  8'sd15, -8'sd4  },
    '{-8'sd5,   8'sd39, -8'sd88,  8'sd122, -8'sd122,  8'sd88, -8'sd39,  8'sd5  }
  };

  // Bin table: horizontal index, vertical index, orientation
  localparam int BIN_U [0:15] = '{ 3, 0, 3,  3, 4, 1, 2,  2, 3, 1, 3,  3,  3, -1, 2,  2 };
  localparam int BIN_V [0:15] = '{ 0, 3, 3, -3, 1, 4, 3, -3, 1, 3, 2, -2, -1,  3, 2, -2 };
  localparam int BIN_O [0:15] = '{ 0, 1, 2,  3, 0, 1, 2,  3, 0, 1, 2,  3,  0,  1, 2,  3 };

endpackage
