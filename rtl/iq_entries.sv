// Scheduler entries

module iq_entries #(
  parameter int ENTRIES = 40
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  flush,
  input  logic                  crit_enable,
  input  logic                  starve_enable,
  input  logic [5:0]            starve_limit,

  input  logic [ENTRIES-1:0]    write_enable,
  input  logic [2*ENTRIES-1:0]  write_slot,
  input  logic [31:0]           slot_src1_tag,
  input  logic [31:0]           slot_src2_tag,
  input  logic [3:0]            slot_src1_ready,
  input  logic [3:0]            slot_src2_ready,
  input  logic [31:0]           slot_dst_tag,
  input  logic [3:0]            slot_dst_valid,
  input  logic [11:0]           slot_port,
  input  logic [7:0]            slot_latency,
  input  logic [31:0]           slot_uop_id,
  input  logic [2:0]            d1_seq,
  input  logic [3:0]            d1_class_known,
  input  logic [7:0]            d1_class,

  input  logic                  l4_valid,
  input  logic [2:0]            l4_seq,
  input  logic [7:0]            l4_class,

  input  logic [1:0]            wake_valid,
  input  logic [15:0]           wake_tag,
  input  logic [1:0]            ld_cancel,

  input  logic [ENTRIES-1:0]    fire,
  input  logic [ENTRIES-1:0]    request,
  input  logic [ENTRIES-1:0]    grant,

  output logic [ENTRIES-1:0]    valid,
  output logic [ENTRIES-1:0]    releasing,
  output logic [ENTRIES-1:0]    producer,
  output logic [ENTRIES-1:0]    fired,
  output logic [ENTRIES-1:0]    operands_ready,
  output logic [ENTRIES-1:0]    starved,
  output logic [ENTRIES-1:0]    critical,
  output logic [2*ENTRIES-1:0]  latency,
  output logic [3*ENTRIES-1:0]  port,
  output logic [6*ENTRIES-1:0]  port_onehot,
  output logic [8*ENTRIES-1:0]  uop_id,
  output logic [8*ENTRIES-1:0]  src1_tag,
  output logic [8*ENTRIES-1:0]  src2_tag,
  output logic [8*ENTRIES-1:0]  dst_tag,
  output logic [ENTRIES-1:0]    dst_valid
);

  logic rst_q;

  // register the reset
  always_ff @(posedge clk) begin
    rst_q <= rst_n;
  end

  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic [1:0]  slot;
    logic        valid_q;
    logic        issued_q;
    logic        fired_q;
    logic        held_q;
    logic        src1_ready_q;
    logic        src2_ready_q;
    logic [7:0]  src1_tag_q;
    logic [7:0]  src2_tag_q;
    logic [7:0]  dst_tag_q;
    logic        dst_valid_q;
    logic [2:0]  port_q;
    logic [5:0]  port_onehot_q;
    logic [1:0]  latency_q;
    logic [7:0]  uop_id_q;
    logic [2:0]  seq_q;
    logic [1:0]  slot_q;
    logic [1:0]  class_q;
    logic        pending_q;
    logic [5:0]  count_q;
    logic        release_now;
    logic [1:0]  src1_match;
    logic [1:0]  src2_match;
    logic        src1_woken;
    logic        src2_woken;
    logic        classified;
    logic        clk_tied;
    logic        clk_free;

    assign slot = write_slot[2*e +: 2];

    // Release a load the cycle after its grant, and any other entry two
    // cycles after its column fired, so that D1 can still find it by tag.
    assign release_now = held_q || (issued_q && latency_q == 2'd0);

    always_ff @(posedge clk) begin
      if (!rst_q || flush) begin
        valid_q <= 1'b0;
      end else if (write_enable[e]) begin
        valid_q <= 1'b1;
      end else if (release_now) begin
        valid_q <= 1'b0;
      end
    end

    // track grant and firing
    always_ff @(posedge clk) begin
      if (write_enable[e]) begin
        issued_q <= 1'b0;
        fired_q <= 1'b0;
        held_q <= 1'b0;
      end else begin
        issued_q <= issued_q | grant[e];
        fired_q <= fired_q | fire[e];
        held_q <= fired_q;
      end
    end

    // Gate the field clocks on dispatch
    // The fields that reach the issue outputs keep the entries' scan group, so
    // they have a gate of their own, apart from the fields that may move.
    iq_clock_gate u_gate_tied (
      .clk         (clk),
      .enable      (write_enable[e]),
      .test_enable (scan_en),
      .clk_gated   (clk_tied)
    );

    iq_clock_gate u_gate_free (
      .clk         (clk),
      .enable      (write_enable[e]),
      .test_enable (scan_en),
      .clk_gated   (clk_free)
    );

    // Load the fields of the slot. The port is also held one-hot, so that
    // the issue multiplexers route on a flop of low fanout.
    always_ff @(posedge clk_tied) begin
      src1_tag_q <= slot_src1_tag[8*slot +: 8];
      src2_tag_q <= slot_src2_tag[8*slot +: 8];
      dst_tag_q <= slot_dst_tag[8*slot +: 8];
      dst_valid_q <= slot_dst_valid[slot];
      port_onehot_q <= 6'b000001 << slot_port[3*slot +: 3];
      uop_id_q <= slot_uop_id[8*slot +: 8];
    end

    always_ff @(posedge clk_free) begin
      port_q <= slot_port[3*slot +: 3];
      latency_q <= slot_latency[2*slot +: 2];
      seq_q <= d1_seq;
      slot_q <= slot;
    end

    // wake sources on a load broadcast unless it is cancelled now
    assign src1_match = {wake_tag[15:8] == src1_tag_q, wake_tag[7:0] == src1_tag_q};
    assign src2_match = {wake_tag[15:8] == src2_tag_q, wake_tag[7:0] == src2_tag_q};
    assign src1_woken = |(wake_valid & src1_match & ~ld_cancel);
    assign src2_woken = |(wake_valid & src2_match & ~ld_cancel);

    always_ff @(posedge clk) begin
      if (write_enable[e]) begin
        src1_ready_q <= slot_src1_ready[slot];
        src2_ready_q <= slot_src2_ready[slot];
      end else begin
        src1_ready_q <= src1_ready_q | src1_woken;
        src2_ready_q <= src2_ready_q | src2_woken;
      end
    end

    // take the class from D1 or from a late lookup
    assign classified = l4_valid && pending_q && valid_q && !issued_q && seq_q == l4_seq;

    always_ff @(posedge clk) begin
      if (write_enable[e]) begin
        class_q <= d1_class_known[slot] ? d1_class[2*slot +: 2] : 2'b00;
        pending_q <= ~d1_class_known[slot];
      end else if (classified) begin
        class_q <= l4_class[2*slot_q +: 2];
        pending_q <= 1'b0;
      end
    end

    // count cycles of waiting on the port
    always_ff @(posedge clk) begin
      if (write_enable[e]) begin
        count_q <= '0;
      end else if (request[e] && !grant[e] && count_q != 6'd63) begin
        count_q <= count_q + 6'd1;
      end
    end

    // drive the entry state
    assign valid[e] = valid_q;
    assign releasing[e] = valid_q && release_now;
    assign producer[e] = valid_q && dst_valid_q && latency_q != 2'd0;
    assign fired[e] = fired_q;
    assign operands_ready[e] = valid_q && !issued_q && src1_ready_q && src2_ready_q && !flush;
    assign starved[e] = starve_enable && count_q >= starve_limit;
    assign critical[e] = !starved[e] && crit_enable && class_q != 2'b00;
    assign latency[2*e +: 2] = latency_q;
    assign port[3*e +: 3] = port_q;
    assign port_onehot[6*e +: 6] = port_onehot_q;
    assign uop_id[8*e +: 8] = uop_id_q;
    assign src1_tag[8*e +: 8] = src1_tag_q;
    assign src2_tag[8*e +: 8] = src2_tag_q;
    assign dst_tag[8*e +: 8] = dst_tag_q;
    assign dst_valid[e] = dst_valid_q;
  end

  // dispatch writes invalid entries only
  always_ff @(posedge clk) begin
    if (rst_q) begin
      assert ((write_enable & valid) == '0);
    end
  end

endmodule
