// Wakeup dependence matrix

module iq_wakeup_matrix #(
  parameter int ENTRIES = 40
) (
  input  logic                   clk,
  input  logic                   scan_en,
  input  logic                   flush,
  input  logic [ENTRIES-1:0]     write_enable,
  input  logic [2*ENTRIES-1:0]   write_slot,
  input  logic [4*ENTRIES-1:0]   slot_row,
  input  logic [ENTRIES-1:0]     grant_q,
  input  logic [2*ENTRIES-1:0]   latency,
  input  logic [ENTRIES-1:0]     operands_ready,
  output logic [ENTRIES-1:0]     fire,
  output logic [ENTRIES-1:0]     request
);

  logic [ENTRIES-1:0] latency1;
  logic [ENTRIES-1:0] latency2;
  logic [ENTRIES-1:0] latency3;
  logic [ENTRIES-1:0] fire_next_q;
  logic [ENTRIES-1:0] fire_after_next_q;

  // decode latencies
  always_comb begin
    for (int column = 0; column < ENTRIES; column++) begin
      latency1[column] = latency[2*column +: 2] == 2'd1;
      latency2[column] = latency[2*column +: 2] == 2'd2;
      latency3[column] = latency[2*column +: 2] == 2'd3;
    end
  end

  // A column may still fire in the cycle after a flush. Every entry is
  // released in that cycle and none requests, so the pulse reaches nothing
  // and the flush stays off the loop.
  assign fire = grant_q & latency1 | fire_next_q;

  // delay latency 2 and 3 columns
  always_ff @(posedge clk) begin
    if (flush) begin
      fire_next_q <= '0;
      fire_after_next_q <= '0;
    end else begin
      fire_next_q <= grant_q & latency2 | fire_after_next_q;
      fire_after_next_q <= grant_q & latency3;
    end
  end

  // dependence rows
  for (genvar row = 0; row < ENTRIES; row++) begin : g_row
    logic [ENTRIES-1:0] waiting;
    logic [ENTRIES-1:0] pending;
    logic               row_enable;
    logic               clk_row;

    // Open the row on dispatch or on a firing producer
    assign row_enable = write_enable[row] | |(pending & fire);

    iq_clock_gate u_gate_row (
      .clk         (clk),
      .enable      (row_enable),
      .test_enable (scan_en),
      .clk_gated   (clk_row)
    );

    for (genvar column = 0; column < ENTRIES; column++) begin : g_column
      if (column == row) begin : g_diagonal
        assign waiting[column] = 1'b0;
        assign pending[column] = 1'b0;
      end else begin : g_cell
        logic dependence_q;

        // clear on a firing column, load on dispatch
        always_ff @(posedge clk_row) begin
          if (write_enable[row]) begin
            dependence_q <= slot_row[ENTRIES*write_slot[2*row +: 2] + column];
          end else begin
            dependence_q <= waiting[column];
          end
        end

        assign pending[column] = dependence_q;
        assign waiting[column] = dependence_q & ~fire[column];
      end
    end

    // request once every producer has fired
    assign request[row] = operands_ready[row] & ~|waiting;
  end

endmodule
