// Age matrix

module iq_age_matrix #(
  parameter int ENTRIES = 40
) (
  input  logic                              clk,
  input  logic [ENTRIES-1:0]                write_enable,
  output logic [ENTRIES*(ENTRIES-1)/2-1:0]  older
);

  // One bit for each pair a < b, set while a is older than b. Entries
  // written in the same cycle take ascending slots in ascending entry order,
  // so the lower entry of a pair written together is the older one.
  for (genvar a = 0; a < ENTRIES; a++) begin : g_row
    for (genvar b = a + 1; b < ENTRIES; b++) begin : g_pair
      localparam int PAIR = a * ENTRIES - a * (a + 1) / 2 + b - a - 1;
      logic older_q;

      always_ff @(posedge clk) begin
        if (write_enable[b]) begin
          older_q <= 1'b1;
        end else if (write_enable[a]) begin
          older_q <= 1'b0;
        end
      end

      assign older[PAIR] = older_q;
    end
  end

endmodule
