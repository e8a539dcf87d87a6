// Issue output multiplexers

module iq_issue #(
  parameter int ENTRIES = 40
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  rn_flush,
  input  logic [ENTRIES-1:0]    grant_q,
  input  logic [6*ENTRIES-1:0]  port_onehot,
  input  logic [8*ENTRIES-1:0]  uop_id,
  input  logic [8*ENTRIES-1:0]  src1_tag,
  input  logic [8*ENTRIES-1:0]  src2_tag,
  input  logic [8*ENTRIES-1:0]  dst_tag,
  input  logic [ENTRIES-1:0]    dst_valid,
  output logic [5:0]            iss_valid,
  output logic [35:0]           iss_entry,
  output logic [47:0]           iss_uop_id,
  output logic [47:0]           iss_src1_tag,
  output logic [47:0]           iss_src2_tag,
  output logic [47:0]           iss_dst_tag,
  output logic [5:0]            iss_dst_valid,
  output logic [2:0]            issue_inc
);

  localparam int PORTS = 6;
  localparam int GROUP_SIZE = 8;
  localparam int GROUPS = ENTRIES / GROUP_SIZE;
  localparam int WIDTH = 39;

  logic                                       enable_q;
  logic [PORTS-1:0][ENTRIES-1:0]              chosen;
  logic [ENTRIES-1:0][WIDTH-1:0]              record;
  logic [PORTS-1:0][GROUPS-1:0][WIDTH-1:0]    group_pick;
  logic [PORTS-1:0][GROUPS-1:0]               group_valid;
  logic [PORTS-1:0][WIDTH-1:0]                pick;
  logic [PORTS-1:0]                           valid;

  // Zero the outputs in a cycle of reset and in the cycle after a flush.
  // The enable is registered here from the pins to keep it near the output
  // multiplexers, and it gates their ends, after the grants.
  always_ff @(posedge clk) begin
    enable_q <= rst_n & ~rn_flush;
  end

  // route each grant to its port
  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      for (int e = 0; e < ENTRIES; e++) begin
        chosen[p][e] = grant_q[e] & port_onehot[6*e + p];
      end
    end
  end

  // gather the issue fields of each entry
  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      record[e] = {dst_valid[e], dst_tag[8*e +: 8], src2_tag[8*e +: 8], src1_tag[8*e +: 8], uop_id[8*e +: 8], 6'(e)};
    end
  end

  // first level: the granted entry of each group of eight
  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      for (int g = 0; g < GROUPS; g++) begin
        group_pick[p][g] = '0;
        for (int i = 0; i < GROUP_SIZE; i++) begin
          group_pick[p][g] = group_pick[p][g] | {WIDTH{chosen[p][GROUP_SIZE*g + i]}} & record[GROUP_SIZE*g + i];
        end
        group_valid[p][g] = |chosen[p][GROUP_SIZE*g +: GROUP_SIZE];
      end
    end
  end

  // second level: the granted group
  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      pick[p] = '0;
      for (int g = 0; g < GROUPS; g++) begin
        pick[p] = pick[p] | group_pick[p][g];
      end
      valid[p] = |group_valid[p];
    end
  end

  // gate the ports
  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      iss_valid[p] = valid[p] & enable_q;
      {iss_dst_valid[p], iss_dst_tag[8*p +: 8], iss_src2_tag[8*p +: 8], iss_src1_tag[8*p +: 8], iss_uop_id[8*p +: 8],
       iss_entry[6*p +: 6]} = pick[p] & {WIDTH{enable_q}};
    end
  end

  // count issues
  always_comb begin
    issue_inc = '0;
    for (int p = 0; p < PORTS; p++) begin
      issue_inc = issue_inc + 3'(iss_valid[p]);
    end
  end

endmodule
