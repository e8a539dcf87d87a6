// Predictor bank model for netlist runs

`timescale 1ns/1ps

module fakeram_256x64 (
  output logic [63:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [63:0] mem [256];
  logic [63:0] read_q;
  bit          trace;

  // Start from zeros on request
  // A scan run asks for known rows and read data, so that an unknown value at the
  // outputs comes from the logic and not from the bank's power-up state.
  initial begin
    trace = $test$plusargs("bank_trace");
    if ($test$plusargs("bank_zero")) begin
      read_q = '0;
      for (int row = 0; row < 256; row++) mem[row] = '0;
    end
  end

  // Read before write, hold while disabled
  // An unknown enable, write enable or address spoils the read data, and the whole
  // array where a write may have happened.
  always @(posedge clk) begin
    if (trace && ce_in !== 1'b0) begin
      $display("bank: %m clocked with ce_in=%b at %0.3f ns", ce_in, $realtime);
    end
    if (ce_in !== 1'b0) begin
      read_q <= (ce_in === 1'b1) ? mem[addr_in] : 'x;
      if (we_in !== 1'b0) begin
        if (ce_in === 1'b1 && we_in === 1'b1 && !$isunknown(addr_in)) begin
          mem[addr_in] <= wd_in;
        end else begin
          for (int row = 0; row < 256; row++) mem[row] <= 'x;
        end
      end
    end
  end

  // Delay the read data like the cell outputs
  assign #0.01 rd_out = read_q;

endmodule
