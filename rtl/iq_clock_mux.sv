// Scan clock multiplexer

module iq_clock_mux (
  input  logic clk_func,
  input  logic clk_scan,
  input  logic select,
  output logic clk_out
);

  assign clk_out = select ? clk_scan : clk_func;

endmodule
