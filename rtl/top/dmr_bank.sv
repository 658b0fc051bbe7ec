// ===========================================================================
// dmr_bank.sv : one line-buffer bank and its slice registers
// ===========================================================================

module dmr_bank
  import dmr_pkg::*;
(
  input  logic                       clk,
  input  logic                       reset_n,
  input  logic                       scan_en,

  input  logic                       s0_valid,
  input  logic                       s0_write,
  input  logic [7:0]                 s0_column,
  input  logic [LANES*PIX_BITS-1:0]  s0_pixels,

  output logic [LANES*PIX_BITS-1:0]  read_data
);

  logic                       access;
  logic                       write_enable;
  logic [7:0]                 address;
  logic [LANES*PIX_BITS-1:0]  write_data;
  logic                       data_clock;

  // Slice registers
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      access <= 1'b0;
    end else begin
      access <= s0_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (s0_valid) begin
      address      <= s0_column;
      write_enable <= s0_write;
    end
  end

  dmr_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (s0_valid && s0_write),
    .scan_en     (scan_en),
    .gated_clock (data_clock)
  );

  always_ff @(posedge data_clock) begin
    write_data <= s0_pixels;
  end

  // Memories
  dmr_sram_256x64 u_sram_low (
    .clk          (clk),
    .enable       (access),
    .write_enable (write_enable),
    .address      (address),
    .write_data   (write_data[63:0]),
    .read_data    (read_data[63:0])
  );

  dmr_sram_256x32 u_sram_high (
    .clk          (clk),
    .enable       (access),
    .write_enable (write_enable),
    .address      (address),
    .write_data   (write_data[95:64]),
    .read_data    (read_data[95:64])
  );

endmodule
