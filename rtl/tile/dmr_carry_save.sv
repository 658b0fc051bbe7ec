// ===========================================================================
// dmr_carry_save.sv : rows reduced to a sum and carry by 3:2 compressors
// ===========================================================================

module dmr_carry_save #(
  parameter int ROWS  = 3,
  parameter int WIDTH = 8
) (
  input  logic [WIDTH-1:0] row [ROWS],
  output logic [WIDTH-1:0] sum,
  output logic [WIDTH-1:0] carry
);

  // Each level turns every three rows into two and passes the rest on
  function automatic int rows_after(int levels);
    int count = ROWS;
    for (int l = 0; l < levels; l++) begin
      count -= count / 3;
    end
    return count;
  endfunction

  function automatic int level_count();
    int levels = 0;
    while (rows_after(levels) > 2) begin
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count();

  logic [WIDTH-1:0] level [LEVELS+1][ROWS] /* verilator split_var */;

  for (genvar i = 0; i < ROWS; i++) begin : g_input
    assign level[0][i] = row[i];
  end

  for (genvar l = 0; l < LEVELS; l++) begin : g_level
    localparam int IN      = rows_after(l);
    localparam int TRIPLES = IN / 3;

    for (genvar k = 0; k < TRIPLES; k++) begin : g_compress
      logic [WIDTH-1:0] a;
      logic [WIDTH-1:0] b;
      logic [WIDTH-1:0] c;

      assign a = level[l][3*k];
      assign b = level[l][3*k + 1];
      assign c = level[l][3*k + 2];

      assign level[l+1][2*k]     = a ^ b ^ c;
      assign level[l+1][2*k + 1] = ((a & b) | (a & c) | (b & c)) << 1;
    end

    for (genvar k = 3 * TRIPLES; k < IN; k++) begin : g_pass
      assign level[l+1][k - TRIPLES] = level[l][k];
    end
  end

  assign sum   = level[LEVELS][0];
  assign carry = level[LEVELS][1];

endmodule
