// Unknown outputs after reset, netlist from X

`timescale 1ns/100fs

module reset_x_tb;

  localparam real HCLK_HALF_NS = 1.25;
  localparam int OWN_EDGES = 16;
  localparam int OTHER_EDGES = 8;

  logic         clk = 1'b0;
  logic         hclk = 1'b0;
  logic         rst_n = 1'b0;
  logic         hresetn = 1'b0;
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
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  galatia_iq dut (.*);

  int clk_edges;
  int hclk_edges;
  int core_samples;
  int fabric_samples;
  int unknown_control;
  int unknown_data;
  int cycles;
  real clk_half_ns;

  // Run clk at the grade's period
  initial begin
    real period_ns;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      $fatal(1, "reset: +period_ns is required");
    end
    clk_half_ns = period_ns / 2.0;
    forever #(clk_half_ns) clk = ~clk;
  end

  always #(HCLK_HALF_NS) hclk = ~hclk;

  always @(posedge clk) clk_edges++;
  always @(posedge hclk) hclk_edges++;

  // Release each reset after its minimum length
  always @(negedge clk) begin
    if (!rst_n && clk_edges >= OWN_EDGES && hclk_edges >= OTHER_EDGES) begin
      rst_n = 1'b1;
      $display("reset: rst_n released at %0.3f ns, after %0d clk and %0d hclk edges", $realtime, clk_edges, hclk_edges);
    end
  end

  always @(negedge hclk) begin
    if (!hresetn && hclk_edges >= OWN_EDGES && clk_edges >= OTHER_EDGES) begin
      hresetn = 1'b1;
      $display("reset: hresetn released at %0.3f ns, after %0d hclk and %0d clk edges", $realtime, hclk_edges, clk_edges);
    end
  end

  // Count unknown output bits
  // Only the first unknown sample of each output is printed.
  bit reported [string];

  task automatic sample(input string kind, input string name, input logic [63:0] value);
    int count;
    count = $countbits(value, 1'bx, 1'bz);
    if (count == 0) return;
    if (kind == "control") unknown_control += count;
    else unknown_data += count;
    if (!reported.exists(name)) begin
      reported[name] = 1'b1;
      $display("xcheck %s %s has %0d unknown bits at %0.3f ns, %s", kind, name, count, $realtime,
               (rst_n && hresetn) ? "after release" : "in reset");
    end
  endtask

  // Sample in the middle of each cycle
  // The reset is registered once, so from the first edge of each clock the domain is in
  // reset and its outputs take their reset values.
  always @(negedge clk) begin
    if (clk_edges >= 1) begin
      core_samples++;
      sample("control", "rn_ready", 64'(rn_ready));
      sample("control", "iss_valid", 64'(iss_valid));
      sample("control", "iss_dst_valid", 64'(iss_dst_valid));
      sample("data", "iss_entry", 64'(iss_entry));
      sample("data", "iss_uop_id", 64'(iss_uop_id));
      sample("data", "iss_src1_tag", 64'(iss_src1_tag));
      sample("data", "iss_src2_tag", 64'(iss_src2_tag));
      sample("data", "iss_dst_tag", 64'(iss_dst_tag));
    end
  end

  always @(negedge hclk) begin
    if (hclk_edges >= 1) begin
      fabric_samples++;
      sample("control", "ahb_hreadyout", 64'(ahb_hreadyout));
      sample("control", "ahb_hresp", 64'(ahb_hresp));
      sample("data", "ahb_hrdata", 64'(ahb_hrdata));
    end
  end

  // Show the start from X
  initial begin
    #(HCLK_HALF_NS / 8.0);
    $display("reset: before the first edge, %0d of %0d control bits unknown",
             $countbits({rn_ready, iss_valid, iss_dst_valid, ahb_hreadyout, ahb_hresp}, 1'bx, 1'bz),
             $bits({rn_ready, iss_valid, iss_dst_valid, ahb_hreadyout, ahb_hresp}));
  end

  initial begin
    if (!$value$plusargs("cycles=%d", cycles)) cycles = 400;
    wait (rst_n && hresetn);
    repeat (cycles) @(posedge clk);
    #(clk_half_ns / 2.0);
    $display("reset: %0d core and %0d fabric samples, %0d unknown control bits, %0d unknown data bits",
             core_samples, fabric_samples, unknown_control, unknown_data);
    $display("reset: done at %0.3f ns", $realtime);
    $finish;
  end

endmodule
