// Dispatch stages D0 and D1

module iq_dispatch #(
  parameter int ENTRIES = 40
) (
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic [3:0]            rn_valid,
  input  logic [31:0]           rn_src1_tag,
  input  logic [3:0]            rn_src1_ready,
  input  logic [31:0]           rn_src2_tag,
  input  logic [3:0]            rn_src2_ready,
  input  logic [31:0]           rn_dst_tag,
  input  logic [3:0]            rn_dst_valid,
  input  logic [11:0]           rn_port,
  input  logic [7:0]            rn_latency,
  input  logic [31:0]           rn_uop_id,
  input  logic [2:0]            rn_seq,
  input  logic                  rn_flush,
  output logic                  rn_ready,

  input  logic [1:0]            ld_wake_valid,
  input  logic [15:0]           ld_wake_tag,
  input  logic [1:0]            ld_cancel,

  input  logic [ENTRIES-1:0]    entry_valid,
  input  logic [ENTRIES-1:0]    entry_releasing,
  input  logic [ENTRIES-1:0]    entry_producer,
  input  logic [ENTRIES-1:0]    entry_fired,
  input  logic [8*ENTRIES-1:0]  entry_dst_tag,
  input  logic [ENTRIES-1:0]    fire,

  output logic                  flush_q,
  output logic [2:0]            d1_seq,
  output logic [ENTRIES-1:0]    write_enable,
  output logic [2*ENTRIES-1:0]  write_slot,
  output logic [31:0]           slot_src1_tag,
  output logic [31:0]           slot_src2_tag,
  output logic [3:0]            slot_src1_ready,
  output logic [3:0]            slot_src2_ready,
  output logic [31:0]           slot_dst_tag,
  output logic [3:0]            slot_dst_valid,
  output logic [11:0]           slot_port,
  output logic [7:0]            slot_latency,
  output logic [31:0]           slot_uop_id,
  output logic [4*ENTRIES-1:0]  slot_row,
  output logic [1:0]            wake_valid,
  output logic [15:0]           wake_tag,
  output logic [2:0]            dispatch_inc
);

  localparam int SLOTS = 4;
  localparam int GROUP_SIZE = 8;
  localparam int GROUPS = ENTRIES / GROUP_SIZE;
  localparam int LEVELS = 6;

  logic                           rst_q;
  logic                           rn_ready_q;
  logic [SLOTS-1:0]               taken_q;
  logic [SLOTS-1:0]               src1_ready_q;
  logic [SLOTS-1:0]               src2_ready_q;
  logic [1:0]                     wake2_valid_q;
  logic [1:0]                     wake3_valid_q;
  logic [15:0]                    wake2_tag_q;
  logic [15:0]                    wake3_tag_q;
  logic [SLOTS-1:0]               slot_valid;
  logic [ENTRIES-1:0]             free;
  logic [3:0]                     group_free [GROUPS];
  logic [6:0]                     free_count;
  logic [6:0]                     release_count;
  logic [6:0]                     room;
  logic [SLOTS:0]                 room_for;
  logic [2:0]                     now_count;
  logic [2:0]                     taken_count;
  logic [3:0]                     span [LEVELS+1][ENTRIES];
  logic [3:0]                     below [ENTRIES];
  logic [1:0]                     position [SLOTS];
  logic [SLOTS-1:0]               filled;
  logic [1:0]                     order [SLOTS];
  logic [SLOTS-1:0][ENTRIES-1:0]  allocated;
  logic [ENTRIES-1:0]             done;

  // Sum two counts held as thermometer codes that saturate at four.
  function automatic logic [3:0] add_counts(logic [3:0] a, logic [3:0] b);
    logic [3:0] sum;
    sum[0] = a[0] | b[0];
    sum[1] = a[1] | b[1] | a[0] & b[0];
    sum[2] = a[2] | b[2] | a[1] & b[0] | a[0] & b[1];
    sum[3] = a[3] | b[3] | a[2] & b[0] | a[1] & b[1] | a[0] & b[2];
    return sum;
  endfunction

  // register the reset
  always_ff @(posedge clk) begin
    rst_q <= rst_n;
  end

  // D0 registers
  always_ff @(posedge clk) begin
    taken_q <= rn_valid & {SLOTS{rn_ready}};
    slot_src1_tag <= rn_src1_tag;
    slot_src2_tag <= rn_src2_tag;
    src1_ready_q <= rn_src1_ready;
    src2_ready_q <= rn_src2_ready;
    slot_dst_tag <= rn_dst_tag;
    slot_dst_valid <= rn_dst_valid;
    slot_port <= rn_port;
    slot_latency <= rn_latency;
    slot_uop_id <= rn_uop_id;
    d1_seq <= rn_seq;
  end

  // Keep room for the group in D1, the group taken now and four more. The
  // slots taken now come from the pins, so the count of room is compared
  // with each possible number of them ahead of the pins' arrival.
  always_comb begin
    room = free_count + release_count - 7'(taken_count);
    for (int k = 0; k <= SLOTS; k++) begin
      room_for[k] = room >= 7'(k + 4);
    end
    now_count = '0;
    for (int k = 0; k < SLOTS; k++) begin
      now_count = now_count + 3'(rn_valid[k] & rn_ready);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      rn_ready_q <= 1'b0;
      flush_q <= 1'b0;
    end else begin
      rn_ready_q <= room_for[now_count];
      flush_q <= rn_flush;
    end
  end

  // Hold rn_ready low in the first cycle of a reset too, before the
  // register itself has been cleared.
  assign rn_ready = rn_ready_q & rst_q;

  // load wakeup history, cleared by a flush
  always_ff @(posedge clk) begin
    if (!rst_q || flush_q) begin
      wake_valid <= '0;
      wake2_valid_q <= '0;
      wake3_valid_q <= '0;
    end else begin
      wake_valid <= ld_wake_valid;
      wake2_valid_q <= wake_valid & ~ld_cancel;
      wake3_valid_q <= wake2_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    wake_tag <= ld_wake_tag;
    wake2_tag_q <= wake_tag;
    wake3_tag_q <= wake2_tag_q;
  end

  // drop the group taken with a flush
  assign slot_valid = taken_q & ~{SLOTS{flush_q}};
  assign free = ~entry_valid;

  // count free entries and transferred slots
  always_comb begin
    free_count = '0;
    for (int g = 0; g < GROUPS; g++) begin
      group_free[g] = '0;
      for (int i = 0; i < GROUP_SIZE; i++) begin
        group_free[g] = group_free[g] + 4'(free[GROUP_SIZE*g + i]);
      end
      free_count = free_count + 7'(group_free[g]);
    end
    release_count = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      release_count = release_count + 7'(entry_releasing[e]);
    end
    taken_count = '0;
    dispatch_inc = '0;
    for (int k = 0; k < SLOTS; k++) begin
      taken_count = taken_count + 3'(taken_q[k]);
      dispatch_inc = dispatch_inc + 3'(slot_valid[k]);
    end
  end

  // count free entries below each entry, in parallel prefix
  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      span[0][e] = {3'b000, free[e]};
    end
    for (int level = 1; level <= LEVELS; level++) begin
      for (int e = 0; e < ENTRIES; e++) begin
        if (e >= 1 << (level - 1)) begin
          span[level][e] = add_counts(span[level-1][e], span[level-1][e - (1 << (level - 1))]);
        end else begin
          span[level][e] = span[level-1][e];
        end
      end
    end
    below[0] = '0;
    for (int e = 1; e < ENTRIES; e++) begin
      below[e] = span[LEVELS][e-1];
    end
  end

  // order the valid slots
  always_comb begin
    for (int k = 0; k < SLOTS; k++) begin
      position[k] = '0;
      for (int i = 0; i < k; i++) begin
        position[k] = position[k] + 2'(slot_valid[i]);
      end
    end
    for (int r = 0; r < SLOTS; r++) begin
      filled[r] = 1'b0;
      order[r] = '0;
      for (int k = 0; k < SLOTS; k++) begin
        filled[r] = filled[r] | (slot_valid[k] && position[k] == 2'(r));
        order[r] = order[r] | {2{slot_valid[k] && position[k] == 2'(r)}} & 2'(k);
      end
    end
  end

  // give the r-th free entry to the r-th valid slot
  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic [SLOTS-1:0] rank;

    assign rank[0] = ~below[e][0];
    assign rank[1] = below[e][0] & ~below[e][1];
    assign rank[2] = below[e][1] & ~below[e][2];
    assign rank[3] = below[e][2] & ~below[e][3];
    assign write_enable[e] = free[e] & |(rank & filled);
    assign write_slot[2*e +: 2] = {2{rank[0]}} & order[0] | {2{rank[1]}} & order[1]
                                | {2{rank[2]}} & order[2] | {2{rank[3]}} & order[3];

    for (genvar k = 0; k < SLOTS; k++) begin : g_slot
      assign allocated[k][e] = write_enable[e] && write_slot[2*e +: 2] == 2'(k);
    end
  end

  // resolve sources
  assign done = entry_fired | fire;

  for (genvar k = 0; k < SLOTS; k++) begin : g_slot
    logic [1:0][7:0]          tag;
    logic [1:0]               given;
    logic [1:0]               woken;
    logic [1:0]               screened;
    logic [1:0]               waiting;
    logic [1:0][ENTRIES-1:0]  waits_on;

    assign tag[0] = slot_src1_tag[8*k +: 8];
    assign tag[1] = slot_src2_tag[8*k +: 8];
    assign given = {src2_ready_q[k], src1_ready_q[k]};

    for (genvar s = 0; s < 2; s++) begin : g_source
      logic [ENTRIES-1:0]  match;
      logic [1:0]          broadcast1;
      logic [1:0]          loaded1;
      logic [1:0]          loaded2;
      logic [1:0]          loaded3;
      logic [SLOTS-1:0]    earlier;
      logic [ENTRIES-1:0]  group_row;

      // match producers held in the entries
      for (genvar j = 0; j < ENTRIES; j++) begin : g_entry
        assign match[j] = entry_producer[j] && entry_dst_tag[8*j +: 8] == tag[s];
      end

      // Match the load broadcasts of the last three cycles. The newest is
      // withdrawn by a cancel in this cycle, the others were screened when
      // they entered the history.
      for (genvar b = 0; b < 2; b++) begin : g_bus
        assign broadcast1[b] = wake_valid[b] && wake_tag[8*b +: 8] == tag[s];
        assign loaded1[b] = broadcast1[b] && !ld_cancel[b];
        assign loaded2[b] = wake2_valid_q[b] && wake2_tag_q[8*b +: 8] == tag[s];
        assign loaded3[b] = wake3_valid_q[b] && wake3_tag_q[8*b +: 8] == tag[s];
      end

      // match earlier slots of the group
      for (genvar i = 0; i < SLOTS; i++) begin : g_earlier
        if (i < k) begin : g_before
          assign earlier[i] = slot_valid[i] && slot_dst_valid[i] && slot_latency[2*i +: 2] != 2'd0
                              && slot_dst_tag[8*i +: 8] == tag[s];
        end else begin : g_after
          assign earlier[i] = 1'b0;
        end
      end

      // point at the entries of earlier producers in the group
      always_comb begin
        group_row = '0;
        for (int i = 0; i < SLOTS; i++) begin
          group_row = group_row | {ENTRIES{earlier[i]}} & allocated[i];
        end
      end

      // an available operand sets ready with no dependence bit
      assign woken[s] = given[s] || |(match & done) || |loaded1 || |loaded2 || |loaded3;
      assign waiting[s] = |(match & ~done) || |earlier;

      // Screen the row with the newest broadcast whether or not it is
      // cancelled, to keep ld_cancel off the row writes. A tag broadcast in
      // the last cycle has no other producer, so this changes no row.
      assign screened[s] = given[s] || |(match & done) || |broadcast1 || |loaded2 || |loaded3;
      assign waits_on[s] = {ENTRIES{~screened[s]}} & (match & ~done | group_row);
    end

    // collect the row and ready bits of the slot
    assign slot_src1_ready[k] = woken[0] | waiting[0];
    assign slot_src2_ready[k] = woken[1] | waiting[1];
    assign slot_row[ENTRIES*k +: ENTRIES] = waits_on[0] | waits_on[1];
  end

  // enough free entries for the group in D1
  always_ff @(posedge clk) begin
    if (rst_q) begin
      assert (free_count >= 7'(dispatch_inc));
    end
  end

endmodule
