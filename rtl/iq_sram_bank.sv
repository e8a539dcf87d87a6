// Predictor SRAM bank

module iq_sram_bank (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        clock_enable,
  input  logic        ce,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  logic chip_enable;
  logic clk_bank;

  // Gate the bank clock
  // The bank view charges its clock energy whether or not the chip enable is
  // high, so the clock stops in the cycles without an access.
  iq_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (scan_en),
    .clk_gated   (clk_bank)
  );

  // Keep the macro idle during shift
  assign chip_enable = ce & ~scan_en;

  fakeram_256x64 u_sram (
    .rd_out  (rdata),
    .addr_in (addr),
    .we_in   (we),
    .wd_in   (wdata),
    .clk     (clk_bank),
    .ce_in   (chip_enable)
  );

endmodule
