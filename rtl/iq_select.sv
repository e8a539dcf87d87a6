// Issue select

module iq_select #(
  parameter int ENTRIES = 40
) (
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic [ENTRIES-1:0]                request,
  input  logic [ENTRIES-1:0]                starved,
  input  logic [ENTRIES-1:0]                critical,
  input  logic [3*ENTRIES-1:0]              port,
  input  logic [6*ENTRIES-1:0]              port_onehot,
  input  logic [ENTRIES*(ENTRIES-1)/2-1:0]  older,
  output logic [ENTRIES-1:0]                grant,
  output logic [ENTRIES-1:0]                grant_q,
  output logic [2:0]                        starve_inc
);

  localparam int GROUP_SIZE = 8;
  localparam int PORTS = 6;

  logic                             rst_q;
  logic [ENTRIES-1:0][ENTRIES-1:0]  beaten_by;
  logic [ENTRIES-1:0]               group_winner;
  logic [PORTS-1:0][ENTRIES-1:0]    on_port;
  logic [PORTS-1:0]                 starved_port;

  // register the reset
  always_ff @(posedge clk) begin
    rst_q <= rst_n;
  end

  // Rank every pair from registers only, so that the request vector is the
  // one late input. beaten_by[e][x] is set when x is on the port of e and
  // has higher priority, or equal priority and is older.
  for (genvar a = 0; a < ENTRIES; a++) begin : g_row
    assign beaten_by[a][a] = 1'b0;

    for (genvar b = a + 1; b < ENTRIES; b++) begin : g_pair
      localparam int PAIR = a * ENTRIES - a * (a + 1) / 2 + b - a - 1;
      logic [1:0] level_a;
      logic [1:0] level_b;
      logic       same_port;
      logic       a_first;

      assign level_a = {starved[a], critical[a]};
      assign level_b = {starved[b], critical[b]};
      assign same_port = port[3*a +: 3] == port[3*b +: 3];
      assign a_first = level_a > level_b || (level_a == level_b && older[PAIR]);
      assign beaten_by[b][a] = same_port & a_first;
      assign beaten_by[a][b] = same_port & ~a_first;
    end
  end

  // select within each group of eight, then drop beaten group winners
  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    localparam int FIRST = GROUP_SIZE * (e / GROUP_SIZE);
    localparam logic [ENTRIES-1:0] GROUP = {{(ENTRIES-GROUP_SIZE){1'b0}}, {GROUP_SIZE{1'b1}}} << FIRST;

    assign group_winner[e] = request[e] & ~|(request & beaten_by[e] & GROUP);
    assign grant[e] = group_winner[e] & ~|(group_winner & beaten_by[e] & ~GROUP);
  end

  // register the grants
  always_ff @(posedge clk) begin
    if (!rst_q) begin
      grant_q <= '0;
    end else begin
      grant_q <= grant;
    end
  end

  // gather the entries of each port
  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      for (int e = 0; e < ENTRIES; e++) begin
        on_port[p][e] = port_onehot[6*e + p];
      end
    end
  end

  // Count starved grants from the requests to keep the count off the
  // grant path. A port grants a starved entry exactly when one requests.
  always_comb begin
    starve_inc = '0;
    for (int p = 0; p < PORTS; p++) begin
      starved_port[p] = |(request & starved & on_port[p]);
      starve_inc = starve_inc + 3'(starved_port[p]);
    end
  end

  // at most one grant per port
  always_ff @(posedge clk) begin
    if (rst_q) begin
      for (int p = 0; p < PORTS; p++) begin
        assert (((grant & on_port[p]) & ((grant & on_port[p]) - 1'b1)) == '0);
      end
    end
  end

endmodule
