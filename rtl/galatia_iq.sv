// Galatia-IQ integer scheduler

module galatia_iq (
  // core clock and reset
  input  logic         clk,
  input  logic         rst_n,

  // rename dispatch
  input  logic [3:0]   rn_valid,
  input  logic [31:0]  rn_src1_tag,
  input  logic [3:0]   rn_src1_ready,
  input  logic [31:0]  rn_src2_tag,
  input  logic [3:0]   rn_src2_ready,
  input  logic [31:0]  rn_dst_tag,
  input  logic [3:0]   rn_dst_valid,
  input  logic [11:0]  rn_port,
  input  logic [7:0]   rn_latency,
  input  logic [31:0]  rn_uop_id,
  input  logic [2:0]   rn_seq,
  input  logic         rn_flush,
  output logic         rn_ready,

  // lookahead PC
  input  logic [3:0]   rn_la_valid,
  input  logic [191:0] rn_la_pc,
  input  logic [2:0]   rn_la_seq,

  // issue
  output logic [5:0]   iss_valid,
  output logic [35:0]  iss_entry,
  output logic [47:0]  iss_uop_id,
  output logic [47:0]  iss_src1_tag,
  output logic [47:0]  iss_src2_tag,
  output logic [47:0]  iss_dst_tag,
  output logic [5:0]   iss_dst_valid,

  // load wakeup
  input  logic [1:0]   ld_wake_valid,
  input  logic [15:0]  ld_wake_tag,
  input  logic [1:0]   ld_cancel,

  // retirement training
  input  logic [1:0]   tr_valid,
  input  logic [95:0]  tr_pc,
  input  logic [1:0]   tr_load_miss,
  input  logic [1:0]   tr_branch_feed,

  // AHB-Lite register port
  input  logic         hclk,
  input  logic         hresetn,
  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,

  // scan
  input  logic         scan_clk0,
  input  logic         scan_clk1,
  input  logic         scan_clk2,
  input  logic         scan_clk3,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // TODO(integration): units are instantiated here
endmodule
