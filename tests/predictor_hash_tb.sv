// Predictor hash aliasing at the ports

`timescale 1ns/100fs

module predictor_hash_tb;

  localparam real HCLK_HALF_NS = 1.25;
  localparam int OWN_EDGES = 16;
  localparam int OTHER_EDGES = 8;
  localparam real TIMEOUT_NS = 20000.0;
  localparam int INIT_POLLS = 100;
  localparam int AHB_WAIT_LIMIT = 64;
  localparam int TRAIN_CYCLES = 12;
  localparam int LOOKUP_CYCLES = 8;
  localparam int EXPECTED_CHECKS = 18;

  localparam logic [11:0] STATUS = 12'h00C;
  localparam logic [11:0] CRITICAL_COUNT = 12'h018;

  localparam int FIELD_LSB [4] = '{15, 25, 35, 45};
  localparam int FIELD_WIDTH [4] = '{10, 10, 10, 3};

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
  logic         ahb_hready;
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

  assign ahb_hready = ahb_hreadyout;

  galatia_iq dut (.*);

  int clk_edges;
  int hclk_edges;
  int checks;
  int failures;
  bit used_entry [logic [12:0]];

  task automatic fail(input string reason);
    failures++;
    $display("BENCH FAIL: %s", reason);
  endtask

  // Run clk at the grade's period
  initial begin
    real period_ns;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      $display("BENCH FAIL: +period_ns is required");
      $finish;
    end
    $display("hash: clk period %0.3f ns, hclk period %0.3f ns", period_ns, 2.0 * HCLK_HALF_NS);
    forever #(period_ns / 2.0) clk = ~clk;
  end

  always #(HCLK_HALF_NS) hclk = ~hclk;

  always @(posedge clk) clk_edges++;
  always @(posedge hclk) hclk_edges++;

  // Release each reset after its minimum length
  always @(negedge clk) begin
    if (!rst_n && clk_edges >= OWN_EDGES && hclk_edges >= OTHER_EDGES) begin
      rst_n = 1'b1;
      $display("hash: rst_n released at %0.3f ns", $realtime);
    end
  end

  always @(negedge hclk) begin
    if (!hresetn && hclk_edges >= OWN_EDGES && clk_edges >= OTHER_EDGES) begin
      hresetn = 1'b1;
      $display("hash: hresetn released at %0.3f ns", $realtime);
    end
  end

  // Stop a hung run
  initial begin
    #(TIMEOUT_NS);
    $display("BENCH FAIL: time-out at %0.3f ns", $realtime);
    $finish;
  end

  // Fold the tag fields by XOR
  function automatic logic [9:0] specified_tag(input logic [47:0] pc);
    specified_tag = pc[24:15] ^ pc[34:25] ^ pc[44:35] ^ {7'b0, pc[47:45]};
  endfunction

  // Place the fields in a PC
  function automatic logic [47:0] field_pc(
    input logic [9:0] low,
    input logic [9:0] middle,
    input logic [9:0] high,
    input logic [2:0] top,
    input logic [7:0] row,
    input logic [1:0] word,
    input logic [2:0] bank
  );
    field_pc = {top, high, middle, low, row, word, bank, 2'b00};
  endfunction

  task automatic wait_clk(input int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  // Read one register
  // Inputs change at the falling edge and the response is sampled there too,
  // which is the value the rising edge that completes the transfer sees.
  task automatic ahb_read(input logic [11:0] address, output logic [31:0] data, output logic error);
    int waited;
    @(negedge hclk);
    while (!ahb_hreadyout) @(negedge hclk);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = address;
    ahb_hwrite = 1'b0;
    @(negedge hclk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    waited = 0;
    while (!ahb_hreadyout && waited < AHB_WAIT_LIMIT) begin
      @(negedge hclk);
      waited++;
    end
    if (!ahb_hreadyout) begin
      fail($sformatf("read of 0x%03h got no response in %0d hclk cycles", address, AHB_WAIT_LIMIT));
      data = '0;
      error = 1'b1;
      return;
    end
    data = ahb_hrdata;
    error = ahb_hresp;
  endtask

  task automatic read_critical(output logic [31:0] count);
    logic error;
    ahb_read(CRITICAL_COUNT, count, error);
    if (error) fail("read of CRITICAL_COUNT returned ERROR");
  endtask

  // Train one load-miss update
  task automatic train(input logic [47:0] pc);
    @(negedge clk);
    tr_valid = 2'b01;
    tr_pc[47:0] = pc;
    tr_load_miss = 2'b01;
    @(negedge clk);
    tr_valid = '0;
    tr_pc = '0;
    tr_load_miss = '0;
    wait_clk(TRAIN_CYCLES);
  endtask

  // Look up one PC in slot 0 and check the count
  task automatic check_lookup(input string label, input logic [47:0] pc, input logic [47:0] base,
                              input logic [2:0] seq);
    logic [31:0] start_count;
    logic [31:0] end_count;
    logic        critical;
    critical = specified_tag(pc) == specified_tag(base);
    read_critical(start_count);

    @(negedge clk);
    rn_la_valid = 4'b0001;
    rn_la_pc[47:0] = pc;
    rn_la_seq = seq;
    @(negedge clk);
    rn_la_valid = '0;
    rn_la_pc = '0;
    wait_clk(LOOKUP_CYCLES);

    read_critical(end_count);
    checks++;
    $display("hash:   %s pc 0x%012h tag 0x%03h, CRITICAL_COUNT %0d -> %0d, expected %s",
             label, pc, specified_tag(pc), start_count, end_count, critical ? "critical" : "normal");
    if (end_count - start_count != 32'(critical))
      fail($sformatf("%s pc 0x%012h tag 0x%03h added %0d to CRITICAL_COUNT, expected %0d",
                     label, pc, specified_tag(pc), end_count - start_count, critical));
  endtask

  // Check one pair of tag fields
  // Y flips the same bit in both fields and must share the trained entry,
  // Z flips it in the first field only and must miss.
  task automatic check_pair(input int first, input int second, input int bit_index,
                            input logic [47:0] base);
    logic [47:0] aliased;
    logic [47:0] distinct;
    string       name;
    name = $sformatf("PC[%0d:%0d]/PC[%0d:%0d] bit %0d",
                     FIELD_LSB[first] + FIELD_WIDTH[first] - 1, FIELD_LSB[first],
                     FIELD_LSB[second] + FIELD_WIDTH[second] - 1, FIELD_LSB[second], bit_index);
    distinct = base ^ (48'd1 << (FIELD_LSB[first] + bit_index));
    aliased = distinct ^ (48'd1 << (FIELD_LSB[second] + bit_index));

    // Guard the construction
    if (bit_index >= FIELD_WIDTH[first] || bit_index >= FIELD_WIDTH[second]) begin
      fail($sformatf("%s: bit outside a field", name));
      return;
    end
    if (aliased[14:2] != base[14:2] || distinct[14:2] != base[14:2]) begin
      fail($sformatf("%s: PCs do not share bank, word and row", name));
      return;
    end
    if (used_entry.exists(base[14:2])) begin
      fail($sformatf("%s: entry already used by another pair", name));
      return;
    end
    used_entry[base[14:2]] = 1'b1;
    if (specified_tag(base) == 10'd0) begin
      fail($sformatf("%s: base tag is zero, the reset tag of every entry", name));
      return;
    end
    if (specified_tag(aliased) != specified_tag(base) || specified_tag(distinct) == specified_tag(base)) begin
      fail($sformatf("%s: tags not equal and different as intended", name));
      return;
    end

    $display("hash: %s, bank %0d word %0d row 0x%02h, X 0x%012h Y 0x%012h Z 0x%012h",
             name, base[4:2], base[6:5], base[14:7], base, aliased, distinct);
    train(base);
    check_lookup("X", base, base, 3'd0);
    check_lookup("Y", aliased, base, 3'd1);
    check_lookup("Z", distinct, base, 3'd2);

    // End the groups with a flush
    // No dispatch group follows these lookahead groups, and rename keeps at
    // most eight of them outstanding.
    @(negedge clk);
    rn_flush = 1'b1;
    @(negedge clk);
    rn_flush = 1'b0;
    wait_clk(4);
  endtask

  initial begin
    logic [31:0] status;
    logic        error;
    int          polls;

    // Wait for the walker
    wait (rst_n && hresetn);
    polls = 0;
    do begin
      ahb_read(STATUS, status, error);
      polls++;
    end while ((error || !status[0]) && polls < INIT_POLLS);
    if (error || !status[0]) begin
      $display("BENCH FAIL: STATUS.init_done still low after %0d reads", polls);
      $finish;
    end
    $display("hash: init_done after %0d STATUS reads at %0.3f ns", polls, $realtime);

    // Check every pair of fields
    check_pair(0, 1, 7, field_pc(10'h000, 10'h000, 10'h080, 3'd0, 8'h20, 2'd0, 3'd0));
    check_pair(0, 2, 4, field_pc(10'h155, 10'h000, 10'h000, 3'd0, 8'h21, 2'd1, 3'd1));
    check_pair(0, 3, 1, field_pc(10'h000, 10'h000, 10'h000, 3'd5, 8'h22, 2'd2, 3'd2));
    check_pair(1, 2, 9, field_pc(10'h000, 10'h2aa, 10'h000, 3'd2, 8'h23, 2'd3, 3'd3));
    check_pair(1, 3, 2, field_pc(10'h0f0, 10'h000, 10'h000, 3'd0, 8'h24, 2'd0, 3'd4));
    check_pair(2, 3, 0, field_pc(10'h001, 10'h000, 10'h000, 3'd0, 8'h25, 2'd1, 3'd5));

    $display("hash: %0d checks, %0d failures, done at %0.3f ns", checks, failures, $realtime);
    if (failures > 0)
      $display("BENCH FAIL: %0d failures in %0d checks", failures, checks);
    else if (checks < EXPECTED_CHECKS)
      $display("BENCH FAIL: %0d checks ran, %0d expected", checks, EXPECTED_CHECKS);
    else
      $display("BENCH PASS");
    $finish;
  end

endmodule
