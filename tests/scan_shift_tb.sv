// Scan shift, capture and shift on a netlist

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam real QUIET_NS = 20.0;
  real period_ns;

  logic         clk = 1'b0;
  logic         hclk = 1'b0;
  logic         rst_n = 1'b1;
  logic         hresetn = 1'b1;
  logic [3:0]   rn_valid = '0;
  logic [31:0]  rn_src1_tag = '0;
  logic [3:0]   rn_src1_ready = '0;
  logic [31:0]  rn_src2_tag = '0;
  logic [3:0]   rn_src2_ready = '0;
  logic [31:0]  rn_dst_tag = '0;
  logic [3:0]   rn_dst_valid = '0;
  logic [11:0]  rn_port = '0;
  logic [7:0]   rn_latency = '0;
  logic [31:0]  rn_uop_id = '0;
  logic [2:0]   rn_seq = '0;
  logic         rn_flush = 1'b0;
  logic         rn_ready;
  logic [3:0]   rn_la_valid = '0;
  logic [191:0] rn_la_pc = '0;
  logic [2:0]   rn_la_seq = '0;
  logic [5:0]   iss_valid;
  logic [35:0]  iss_entry;
  logic [47:0]  iss_uop_id;
  logic [47:0]  iss_src1_tag;
  logic [47:0]  iss_src2_tag;
  logic [47:0]  iss_dst_tag;
  logic [5:0]   iss_dst_valid;
  logic [1:0]   ld_wake_valid = '0;
  logic [15:0]  ld_wake_tag = '0;
  logic [1:0]   ld_cancel = '0;
  logic [1:0]   tr_valid = '0;
  logic [95:0]  tr_pc = '0;
  logic [1:0]   tr_load_miss = '0;
  logic [1:0]   tr_branch_feed = '0;
  logic         ahb_hsel = 1'b0;
  logic [11:0]  ahb_haddr = '0;
  logic [1:0]   ahb_htrans = '0;
  logic         ahb_hwrite = 1'b0;
  logic [2:0]   ahb_hsize = 3'd2;
  logic [31:0]  ahb_hwdata = '0;
  logic         ahb_hready = 1'b1;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic         scan_clk0 = 1'b0;
  logic         scan_clk1 = 1'b0;
  logic         scan_clk2 = 1'b0;
  logic         scan_clk3 = 1'b0;
  logic         scan_en = 1'b1;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  galatia_iq dut (.*);

  int          shift_cycles;
  int unsigned seed;
  logic [31:0] state [CHAINS];

  // Draw next pattern bits
  function automatic logic [15:0] next_bits();
    logic [15:0] bits;
    for (int chain = 0; chain < CHAINS; chain++) begin
      state[chain] ^= state[chain] << 13;
      state[chain] ^= state[chain] >> 17;
      state[chain] ^= state[chain] << 5;
      bits[chain] = state[chain][0];
    end
    return bits;
  endfunction

  // Shift with staggered clocks
  // Each group clock rises 2.5 ns after the previous one and is high for 3.75 ns. The
  // scan input changes and the scan output is sampled 9 ns into the cycle, after the
  // last group's edge.
  task automatic shift(input string phase, input int cycles);
    $display("scan: %s, %0d shift cycles from %0.3f ns", phase, cycles, $realtime);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      logic [15:0] applied;
      applied = scan_in;
      scan_clk0 = 1'b1;
      #1.25 scan_clk3 = 1'b0;
      #1.25 scan_clk1 = 1'b1;
      #1.25 scan_clk0 = 1'b0;
      #1.25 scan_clk2 = 1'b1;
      #1.25 scan_clk1 = 1'b0;
      #1.25 scan_clk3 = 1'b1;
      #1.25 scan_clk2 = 1'b0;
      #0.25;
      $display("shift %s %0d %b %b", phase, cycle, applied, scan_out);
      scan_in = next_bits();
      #1.0;
    end
    #1.25 scan_clk3 = 1'b0;
    $display("scan: %s ends at %0.3f ns", phase, $realtime);
  endtask

  // Capture with scan_en low
  // Every clock is low from 20 ns before each scan_en change to 20 ns after it.
  task automatic capture();
    #(QUIET_NS);
    scan_en = 1'b0;
    $display("scan: scan_en low at %0.3f ns", $realtime);
    #(QUIET_NS);
    clk = 1'b1;
    #(period_ns / 2.0) clk = 1'b0;
    #5.0 hclk = 1'b1;
    #1.25 hclk = 1'b0;
    $display("scan: capture pulses on clk and hclk by %0.3f ns", $realtime);
    #(QUIET_NS);
    scan_en = 1'b1;
    $display("scan: scan_en high at %0.3f ns", $realtime);
    #(QUIET_NS);
    $display("capture %b", scan_out);
  endtask

  initial begin
    if (!$value$plusargs("shift_cycles=%d", shift_cycles)) begin
      $fatal(1, "scan: +shift_cycles is required");
    end
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      $fatal(1, "scan: +period_ns is required");
    end
    if (!$value$plusargs("pattern_seed=%d", seed)) seed = 1;
    for (int chain = 0; chain < CHAINS; chain++) begin
      state[chain] = 32'h9e37_79b9 * (seed * CHAINS + chain + 1);
    end
    scan_in = next_bits();
    #(QUIET_NS + 10.0);
    shift("load", shift_cycles);
    capture();
    shift("unload", shift_cycles);
    $display("scan: done at %0.3f ns", $realtime);
    $finish;
  end

endmodule
