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
  // The scan inputs are connected by the chains that the layout stitches.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out
);

  localparam int ENTRIES = 40;

  logic                  clk_group0;
  logic                  clk_group1;
  logic                  clk_group2;
  logic                  clk_group3;
  logic                  clk_fabric;

  logic                  flush_q;
  logic [2:0]            d1_seq;
  logic [ENTRIES-1:0]    write_enable;
  logic [2*ENTRIES-1:0]  write_slot;
  logic [31:0]           slot_src1_tag;
  logic [31:0]           slot_src2_tag;
  logic [3:0]            slot_src1_ready;
  logic [3:0]            slot_src2_ready;
  logic [31:0]           slot_dst_tag;
  logic [3:0]            slot_dst_valid;
  logic [11:0]           slot_port;
  logic [7:0]            slot_latency;
  logic [31:0]           slot_uop_id;
  logic [4*ENTRIES-1:0]  slot_row;
  logic [1:0]            wake_valid;
  logic [15:0]           wake_tag;

  logic [3:0]            d1_class_known;
  logic [7:0]            d1_class;
  logic                  l4_valid;
  logic [2:0]            l4_seq;
  logic [7:0]            l4_class;

  logic [ENTRIES-1:0]    entry_valid;
  logic [ENTRIES-1:0]    entry_releasing;
  logic [ENTRIES-1:0]    entry_producer;
  logic [ENTRIES-1:0]    entry_fired;
  logic [ENTRIES-1:0]    operands_ready;
  logic [ENTRIES-1:0]    starved;
  logic [ENTRIES-1:0]    critical;
  logic [2*ENTRIES-1:0]  entry_latency;
  logic [3*ENTRIES-1:0]  entry_port;
  logic [6*ENTRIES-1:0]  entry_port_onehot;
  logic [8*ENTRIES-1:0]  entry_uop_id;
  logic [8*ENTRIES-1:0]  entry_src1_tag;
  logic [8*ENTRIES-1:0]  entry_src2_tag;
  logic [8*ENTRIES-1:0]  entry_dst_tag;
  logic [ENTRIES-1:0]    entry_dst_valid;

  logic [ENTRIES-1:0]    fire;
  logic [ENTRIES-1:0]    request;
  logic [ENTRIES-1:0]    grant;
  logic [ENTRIES-1:0]    grant_q;
  logic [ENTRIES*(ENTRIES-1)/2-1:0] older;

  logic                  crit_enable;
  logic                  starve_enable;
  logic                  predict_enable;
  logic                  train_enable;
  logic                  train_aged_disable;
  logic [1:0]            lmc_thresh;
  logic [1:0]            bf_thresh;
  logic [5:0]            starve_limit;
  logic [2:0]            dispatch_inc;
  logic [2:0]            issue_inc;
  logic [2:0]            critical_inc;
  logic [2:0]            conflict_inc;
  logic [1:0]            train_drop_inc;
  logic [3:0]            train_write_inc;
  logic [2:0]            starve_inc;
  logic                  init_done;

  logic                  hs_req;
  logic [11:0]           hs_addr;
  logic                  hs_write;
  logic [2:0]            hs_size;
  logic [31:0]           hs_wdata;
  logic                  hs_ack;
  logic                  hs_err;
  logic [31:0]           hs_rdata;

  // clock trees, one for each scan group and one for the fabric
  iq_clock_mux u_clock_mux_group0 (
    .clk_func (clk),
    .clk_scan (scan_clk0),
    .select   (scan_en),
    .clk_out  (clk_group0)
  );

  iq_clock_mux u_clock_mux_group1 (
    .clk_func (clk),
    .clk_scan (scan_clk1),
    .select   (scan_en),
    .clk_out  (clk_group1)
  );

  iq_clock_mux u_clock_mux_group2 (
    .clk_func (clk),
    .clk_scan (scan_clk2),
    .select   (scan_en),
    .clk_out  (clk_group2)
  );

  iq_clock_mux u_clock_mux_group3 (
    .clk_func (clk),
    .clk_scan (scan_clk3),
    .select   (scan_en),
    .clk_out  (clk_group3)
  );

  iq_clock_mux u_clock_mux_fabric (
    .clk_func (hclk),
    .clk_scan (scan_clk3),
    .select   (scan_en),
    .clk_out  (clk_fabric)
  );

  // group 0: criticality predictor
  iq_predictor #(
    .ENTRIES (ENTRIES)
  ) u_predictor (
    .clk             (clk_group0),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .flush           (flush_q),
    .la_valid        (rn_la_valid),
    .la_pc           (rn_la_pc),
    .la_seq          (rn_la_seq),
    .tr_valid        (tr_valid),
    .tr_pc           (tr_pc),
    .tr_load_miss    (tr_load_miss),
    .tr_branch_feed  (tr_branch_feed),
    .predict_enable  (predict_enable),
    .train_enable    (train_enable),
    .train_aged_disable (train_aged_disable),
    .lmc_thresh      (lmc_thresh),
    .bf_thresh       (bf_thresh),
    .d1_seq          (d1_seq),
    .d1_class_known  (d1_class_known),
    .d1_class        (d1_class),
    .l4_valid        (l4_valid),
    .l4_seq          (l4_seq),
    .l4_class        (l4_class),
    .critical_inc    (critical_inc),
    .conflict_inc    (conflict_inc),
    .train_drop_inc  (train_drop_inc),
    .train_write_inc (train_write_inc),
    .init_done       (init_done)
  );

  // group 1: dispatch and entry fields
  iq_dispatch #(
    .ENTRIES (ENTRIES)
  ) u_dispatch (
    .clk             (clk_group1),
    .rst_n           (rst_n),
    .rn_valid        (rn_valid),
    .rn_src1_tag     (rn_src1_tag),
    .rn_src1_ready   (rn_src1_ready),
    .rn_src2_tag     (rn_src2_tag),
    .rn_src2_ready   (rn_src2_ready),
    .rn_dst_tag      (rn_dst_tag),
    .rn_dst_valid    (rn_dst_valid),
    .rn_port         (rn_port),
    .rn_latency      (rn_latency),
    .rn_uop_id       (rn_uop_id),
    .rn_seq          (rn_seq),
    .rn_flush        (rn_flush),
    .rn_ready        (rn_ready),
    .ld_wake_valid   (ld_wake_valid),
    .ld_wake_tag     (ld_wake_tag),
    .ld_cancel       (ld_cancel),
    .entry_valid     (entry_valid),
    .entry_releasing (entry_releasing),
    .entry_producer  (entry_producer),
    .entry_fired     (entry_fired),
    .entry_dst_tag   (entry_dst_tag),
    .fire            (fire),
    .flush_q         (flush_q),
    .d1_seq          (d1_seq),
    .write_enable    (write_enable),
    .write_slot      (write_slot),
    .slot_src1_tag   (slot_src1_tag),
    .slot_src2_tag   (slot_src2_tag),
    .slot_src1_ready (slot_src1_ready),
    .slot_src2_ready (slot_src2_ready),
    .slot_dst_tag    (slot_dst_tag),
    .slot_dst_valid  (slot_dst_valid),
    .slot_port       (slot_port),
    .slot_latency    (slot_latency),
    .slot_uop_id     (slot_uop_id),
    .slot_row        (slot_row),
    .wake_valid      (wake_valid),
    .wake_tag        (wake_tag),
    .dispatch_inc    (dispatch_inc)
  );

  iq_entries #(
    .ENTRIES (ENTRIES)
  ) u_entries (
    .clk             (clk_group1),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .flush           (flush_q),
    .crit_enable     (crit_enable),
    .starve_enable   (starve_enable),
    .starve_limit    (starve_limit),
    .write_enable    (write_enable),
    .write_slot      (write_slot),
    .slot_src1_tag   (slot_src1_tag),
    .slot_src2_tag   (slot_src2_tag),
    .slot_src1_ready (slot_src1_ready),
    .slot_src2_ready (slot_src2_ready),
    .slot_dst_tag    (slot_dst_tag),
    .slot_dst_valid  (slot_dst_valid),
    .slot_port       (slot_port),
    .slot_latency    (slot_latency),
    .slot_uop_id     (slot_uop_id),
    .d1_seq          (d1_seq),
    .d1_class_known  (d1_class_known),
    .d1_class        (d1_class),
    .l4_valid        (l4_valid),
    .l4_seq          (l4_seq),
    .l4_class        (l4_class),
    .wake_valid      (wake_valid),
    .wake_tag        (wake_tag),
    .ld_cancel       (ld_cancel),
    .fire            (fire),
    .request         (request),
    .grant           (grant),
    .valid           (entry_valid),
    .releasing       (entry_releasing),
    .producer        (entry_producer),
    .fired           (entry_fired),
    .operands_ready  (operands_ready),
    .starved         (starved),
    .critical        (critical),
    .latency         (entry_latency),
    .port            (entry_port),
    .port_onehot     (entry_port_onehot),
    .uop_id          (entry_uop_id),
    .src1_tag        (entry_src1_tag),
    .src2_tag        (entry_src2_tag),
    .dst_tag         (entry_dst_tag),
    .dst_valid       (entry_dst_valid)
  );

  // group 2: dependence matrix
  iq_wakeup_matrix #(
    .ENTRIES (ENTRIES)
  ) u_wakeup_matrix (
    .clk             (clk_group2),
    .scan_en         (scan_en),
    .flush           (flush_q),
    .write_enable    (write_enable),
    .write_slot      (write_slot),
    .slot_row        (slot_row),
    .grant_q         (grant_q),
    .latency         (entry_latency),
    .operands_ready  (operands_ready),
    .fire            (fire),
    .request         (request)
  );

  // group 3: age, select, issue and registers
  iq_age_matrix #(
    .ENTRIES (ENTRIES)
  ) u_age_matrix (
    .clk             (clk_group3),
    .write_enable    (write_enable),
    .older           (older)
  );

  iq_select #(
    .ENTRIES (ENTRIES)
  ) u_select (
    .clk             (clk_group3),
    .rst_n           (rst_n),
    .request         (request),
    .starved         (starved),
    .critical        (critical),
    .port            (entry_port),
    .port_onehot     (entry_port_onehot),
    .older           (older),
    .grant           (grant),
    .grant_q         (grant_q),
    .starve_inc      (starve_inc)
  );

  iq_issue #(
    .ENTRIES (ENTRIES)
  ) u_issue (
    .clk             (clk_group3),
    .rst_n           (rst_n),
    .rn_flush        (rn_flush),
    .grant_q         (grant_q),
    .port_onehot     (entry_port_onehot),
    .uop_id          (entry_uop_id),
    .src1_tag        (entry_src1_tag),
    .src2_tag        (entry_src2_tag),
    .dst_tag         (entry_dst_tag),
    .dst_valid       (entry_dst_valid),
    .iss_valid       (iss_valid),
    .iss_entry       (iss_entry),
    .iss_uop_id      (iss_uop_id),
    .iss_src1_tag    (iss_src1_tag),
    .iss_src2_tag    (iss_src2_tag),
    .iss_dst_tag     (iss_dst_tag),
    .iss_dst_valid   (iss_dst_valid),
    .issue_inc       (issue_inc)
  );

  iq_registers u_registers (
    .clk             (clk_group3),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .hs_req          (hs_req),
    .hs_addr         (hs_addr),
    .hs_write        (hs_write),
    .hs_size         (hs_size),
    .hs_wdata        (hs_wdata),
    .hs_ack          (hs_ack),
    .hs_err          (hs_err),
    .hs_rdata        (hs_rdata),
    .crit_enable     (crit_enable),
    .starve_enable   (starve_enable),
    .predict_enable  (predict_enable),
    .train_enable    (train_enable),
    .train_aged_disable (train_aged_disable),
    .lmc_thresh      (lmc_thresh),
    .bf_thresh       (bf_thresh),
    .starve_limit    (starve_limit),
    .dispatch_inc    (dispatch_inc),
    .issue_inc       (issue_inc),
    .critical_inc    (critical_inc),
    .conflict_inc    (conflict_inc),
    .train_drop_inc  (train_drop_inc),
    .train_write_inc (train_write_inc),
    .starve_inc      (starve_inc),
    .starve_possible (|starved),
    .flush_inc       (flush_q),
    .init_done       (init_done)
  );

  // fabric domain: AHB-Lite slave
  iq_ahb_slave u_ahb_slave (
    .hclk            (clk_fabric),
    .hresetn         (hresetn),
    .scan_en         (scan_en),
    .hsel            (ahb_hsel),
    .haddr           (ahb_haddr),
    .htrans          (ahb_htrans),
    .hwrite          (ahb_hwrite),
    .hsize           (ahb_hsize),
    .hwdata          (ahb_hwdata),
    .hready          (ahb_hready),
    .hrdata          (ahb_hrdata),
    .hreadyout       (ahb_hreadyout),
    .hresp           (ahb_hresp),
    .hs_req          (hs_req),
    .hs_addr         (hs_addr),
    .hs_write        (hs_write),
    .hs_size         (hs_size),
    .hs_wdata        (hs_wdata),
    .hs_ack          (hs_ack),
    .hs_err          (hs_err),
    .hs_rdata        (hs_rdata)
  );

  // scan chains are stitched in the layout
  assign scan_out = '0;

endmodule
