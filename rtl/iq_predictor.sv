// Criticality predictor

// The predictor does not depend on ENTRIES, which the top passes to every
// core unit.
/* verilator lint_off UNUSEDPARAM */
module iq_predictor #(parameter int ENTRIES = 40) (
/* verilator lint_on UNUSEDPARAM */
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         flush,
  input  logic [3:0]   la_valid,
  input  logic [191:0] la_pc,
  input  logic [2:0]   la_seq,
  input  logic [1:0]   tr_valid,
  input  logic [95:0]  tr_pc,
  input  logic [1:0]   tr_load_miss,
  input  logic [1:0]   tr_branch_feed,
  input  logic         predict_enable,
  input  logic         train_enable,
  input  logic         train_aged_disable,
  input  logic [1:0]   lmc_thresh,
  input  logic [1:0]   bf_thresh,
  input  logic [2:0]   d1_seq,
  output logic [3:0]   d1_class_known,
  output logic [7:0]   d1_class,
  output logic         l4_valid,
  output logic [2:0]   l4_seq,
  output logic [7:0]   l4_class,
  output logic [2:0]   critical_inc,
  output logic [2:0]   conflict_inc,
  output logic [1:0]   train_drop_inc,
  output logic [3:0]   train_write_inc,
  output logic         init_done
);

  typedef enum logic [1:0] {
    EMPTY = 2'd0,
    READ  = 2'd1,
    DATA  = 2'd2,
    WRITE = 2'd3
  } train_state_t;

  // Entry hash
  function automatic logic [9:0] pc_tag(input logic [47:15] pc);
    pc_tag = pc[24:15] ^ pc[34:25] ^ pc[44:35] ^ {7'b0, pc[47:45]};
  endfunction

  // Saturating two-bit counters
  function automatic logic [1:0] count_up(input logic [1:0] count);
    count_up = (count == 2'd3) ? count : count + 2'd1;
  endfunction

  function automatic logic [1:0] count_down(input logic [1:0] count);
    count_down = (count == 2'd0) ? count : count - 2'd1;
  endfunction

  // Entry update rule
  function automatic logic [15:0] trained_entry(
    input logic [15:0] entry,
    input logic [9:0]  tag,
    input logic        miss,
    input logic        feed
  );
    logic [1:0] lmc;
    logic [1:0] bf;
    logic [1:0] usefulness;
    lmc = entry[5:4];
    bf = entry[3:2];
    usefulness = entry[1:0];
    trained_entry = entry;
    if (entry[15:6] == tag) begin
      lmc = miss ? count_up(lmc) : count_down(lmc);
      bf = feed ? count_up(bf) : count_down(bf);
      usefulness = (miss || feed) ? count_up(usefulness) : usefulness;
      trained_entry = {tag, lmc, bf, usefulness};
    end
    else if (miss || feed) begin
      if (usefulness == 2'd0)
        trained_entry = {tag, miss, 1'b0, feed, 1'b0, 2'd0};
      else
        trained_entry = {entry[15:2], usefulness - 2'd1};
    end
  endfunction

  // Change flag of the update rule
  // It is derived from the stored fields alone so that the DATA decision does
  // not wait for the updated row.
  function automatic logic entry_changes(
    input logic [15:0] entry,
    input logic [9:0]  tag,
    input logic        miss,
    input logic        feed
  );
    logic lmc_moves;
    logic bf_moves;
    logic use_moves;
    lmc_moves = miss ? (entry[5:4] != 2'd3) : (entry[5:4] != 2'd0);
    bf_moves = feed ? (entry[3:2] != 2'd3) : (entry[3:2] != 2'd0);
    use_moves = (miss || feed) && entry[1:0] != 2'd3;
    if (entry[15:6] == tag)
      entry_changes = lmc_moves || bf_moves || use_moves;
    else
      entry_changes = miss || feed;
  endfunction

  logic rst_q;

  // Register the core reset
  always_ff @(posedge clk) begin
    rst_q <= rst_n;
  end

  // Walker

  logic [7:0] walker_row;
  logic       walking;

  assign walking = ~init_done;

  // Clear one row of every bank a cycle after reset
  always_ff @(posedge clk) begin
    if (!rst_q) begin
      walker_row <= '0;
      init_done <= 1'b0;
    end
    else if (walking) begin
      walker_row <= walker_row + 8'd1;
      if (&walker_row)
        init_done <= 1'b1;
    end
  end

  // Lookup stage registers

  logic [3:0]       l1_valid;
  logic [2:0]       l1_seq;
  logic [3:0][2:0]  l1_bank;
  logic [3:0][1:0]  l1_word;
  logic [3:0][7:0]  l1_row;
  logic [3:0][9:0]  l1_tag;

  logic             l2_full;
  logic [2:0]       l2_seq;
  logic [3:0]       l2_grant;
  logic [3:0][2:0]  l2_bank;
  logic [3:0][9:0]  l2_tag;
  logic [7:0][1:0]  l2_word;

  logic             l3_full;
  logic [2:0]       l3_seq;
  logic [3:0]       l3_grant;
  logic [3:0][9:0]  l3_tag;
  logic [3:0][13:0] l3_entry;

  logic             l4_full;

  // Register the lookahead group (L0)
  always_ff @(posedge clk) begin
    if (!rst_q)
      l1_valid <= '0;
    else
      l1_valid <= la_valid;
    l1_seq <= la_seq;
    for (int k = 0; k < 4; k++) begin
      l1_bank[k] <= la_pc[48*k+2 +: 3];
      l1_word[k] <= la_pc[48*k+5 +: 2];
      l1_row[k] <= la_pc[48*k+7 +: 8];
      l1_tag[k] <= pc_tag(la_pc[48*k+15 +: 33]);
    end
  end

  // Training slots

  train_state_t [7:0]      train_state;
  logic [7:0][7:0]         train_row;
  logic [7:0][3:0]         train_pending;
  logic [7:0][3:0][9:0]    train_tag;
  logic [7:0][3:0]         train_miss;
  logic [7:0][3:0]         train_feed;
  logic [7:0][4:0]         train_age;
  logic [7:0][63:0]        train_data;

  logic [7:0]              train_waiting;
  logic [7:0]              train_aged;
  logic [7:0]              train_grant;
  logic [7:0]              train_written;

  // Bank arbitration (L1)

  logic             lookup_on;
  logic [7:0][3:0]  lookup_here;
  logic [7:0][3:0]  lookup_first;
  logic [3:0]       lookup_grant;
  logic [3:0]       lookup_conflict;
  logic [7:0]       bank_wanted;
  logic [7:0][7:0]  bank_row;
  logic [7:0][1:0]  bank_word;

  logic [7:0]       bank_ce;
  logic [7:0]       bank_we;
  logic [7:0][7:0]  bank_addr;
  logic [7:0][63:0] bank_wdata;
  logic [7:0][63:0] bank_rdata;

  // The bank decode and the lowest-slot search use registers only, and the
  // late enable and flush terms join at the grant.
  always_comb begin
    lookup_on = predict_enable & ~walking & ~flush;

    // Find the training slots that ask for their bank
    for (int b = 0; b < 8; b++) begin
      train_waiting[b] = (train_state[b] == READ) || (train_state[b] == WRITE);
      train_aged[b] = train_waiting[b] & train_age[b][4] & ~train_aged_disable;
    end

    // Pick the lowest lookup of each bank
    for (int b = 0; b < 8; b++) begin
      for (int k = 0; k < 4; k++) begin
        lookup_here[b][k] = l1_valid[k] & (l1_bank[k] == 3'(b));
      end
      bank_row[b] = '0;
      bank_word[b] = '0;
      for (int k = 0; k < 4; k++) begin
        lookup_first[b][k] = lookup_here[b][k] & ~|(lookup_here[b] & ((4'd1 << k) - 4'd1));
        bank_row[b] = bank_row[b] | ({8{lookup_first[b][k]}} & l1_row[k]);
        bank_word[b] = bank_word[b] | ({2{lookup_first[b][k]}} & l1_word[k]);
      end
      bank_wanted[b] = lookup_on & (|lookup_here[b]);
    end

    // Grant lookups not beaten by a lower slot or an aged update
    for (int k = 0; k < 4; k++) begin
      lookup_grant[k] = 1'b0;
      for (int b = 0; b < 8; b++) begin
        lookup_grant[k] = lookup_grant[k] | (lookup_first[b][k] & ~train_aged[b]);
      end
      lookup_grant[k] = lookup_grant[k] & lookup_on;
      lookup_conflict[k] = l1_valid[k] & lookup_on & ~lookup_grant[k];
    end

    // Drive the banks
    // The training slots stay EMPTY while the walker runs, so their grant needs
    // no walker term and their reset row data gives the walker its zeros.
    for (int b = 0; b < 8; b++) begin
      train_grant[b] = train_waiting[b] & (train_aged[b] | ~bank_wanted[b]);
      train_written[b] = train_grant[b] & (train_state[b] == WRITE);
      bank_ce[b] = walking | train_waiting[b] | bank_wanted[b];
      bank_we[b] = walking | train_written[b];
      bank_addr[b] = walking ? walker_row : (train_grant[b] ? train_row[b] : bank_row[b]);
      bank_wdata[b] = train_data[b];
    end
  end

  // Open a bank's clock for an access or a reset
  logic [7:0] bank_clock_enable;

  assign bank_clock_enable = bank_ce | {8{~rst_q}};

  // SRAM banks

  iq_sram_bank u_bank0 (
    .clk          (clk),
    .scan_en      (scan_en),
    .clock_enable (bank_clock_enable[0]),
    .ce           (bank_ce[0]),
    .we           (bank_we[0]),
    .addr         (bank_addr[0]),
    .wdata        (bank_wdata[0]),
    .rdata        (bank_rdata[0])
  );

  iq_sram_bank u_bank1 (
    .clk          (clk),
    .scan_en      (scan_en),
    .clock_enable (bank_clock_enable[1]),
    .ce           (bank_ce[1]),
    .we           (bank_we[1]),
    .addr         (bank_addr[1]),
    .wdata        (bank_wdata[1]),
    .rdata        (bank_rdata[1])
  );

  iq_sram_bank u_bank2 (
    .clk          (clk),
    .scan_en      (scan_en),
    .clock_enable (bank_clock_enable[2]),
    .ce           (bank_ce[2]),
    .we           (bank_we[2]),
    .addr         (bank_addr[2]),
    .wdata        (bank_wdata[2]),
    .rdata        (bank_rdata[2])
  );

  iq_sram_bank u_bank3 (
    .clk          (clk),
    .scan_en      (scan_en),
    .clock_enable (bank_clock_enable[3]),
    .ce           (bank_ce[3]),
    .we           (bank_we[3]),
    .addr         (bank_addr[3]),
    .wdata        (bank_wdata[3]),
    .rdata        (bank_rdata[3])
  );

  iq_sram_bank u_bank4 (
    .clk          (clk),
    .scan_en      (scan_en),
    .clock_enable (bank_clock_enable[4]),
    .ce           (bank_ce[4]),
    .we           (bank_we[4]),
    .addr         (bank_addr[4]),
    .wdata        (bank_wdata[4]),
    .rdata        (bank_rdata[4])
  );

  iq_sram_bank u_bank5 (
    .clk          (clk),
    .scan_en      (scan_en),
    .clock_enable (bank_clock_enable[5]),
    .ce           (bank_ce[5]),
    .we           (bank_we[5]),
    .addr         (bank_addr[5]),
    .wdata        (bank_wdata[5]),
    .rdata        (bank_rdata[5])
  );

  iq_sram_bank u_bank6 (
    .clk          (clk),
    .scan_en      (scan_en),
    .clock_enable (bank_clock_enable[6]),
    .ce           (bank_ce[6]),
    .we           (bank_we[6]),
    .addr         (bank_addr[6]),
    .wdata        (bank_wdata[6]),
    .rdata        (bank_rdata[6])
  );

  iq_sram_bank u_bank7 (
    .clk          (clk),
    .scan_en      (scan_en),
    .clock_enable (bank_clock_enable[7]),
    .ce           (bank_ce[7]),
    .we           (bank_we[7]),
    .addr         (bank_addr[7]),
    .wdata        (bank_wdata[7]),
    .rdata        (bank_rdata[7])
  );

  // Register the arbitration result (L1)
  always_ff @(posedge clk) begin
    if (!rst_q)
      l2_full <= 1'b0;
    else
      l2_full <= (|l1_valid) & ~flush;
    l2_seq <= l1_seq;
    l2_grant <= lookup_grant;
    l2_bank <= l1_bank;
    l2_tag <= l1_tag;
    l2_word <= bank_word;
  end

  // Crossbar (L2)

  logic [7:0][15:0] bank_entry;
  logic [3:0][15:0] lookup_entry;

  // Select the word in each bank, then the bank of each slot
  // A bank that was not read returns an unknown row, which only ungranted
  // slots select and L3 masks.
  always_comb begin
    for (int b = 0; b < 8; b++) begin
      bank_entry[b] = bank_rdata[b][16*l2_word[b] +: 16];
    end
    for (int k = 0; k < 4; k++) begin
      lookup_entry[k] = bank_entry[l2_bank[k]];
    end
  end

  // Register the selected entries without their use bits
  always_ff @(posedge clk) begin
    if (!rst_q)
      l3_full <= 1'b0;
    else
      l3_full <= l2_full & ~flush;
    l3_seq <= l2_seq;
    l3_grant <= l2_grant;
    l3_tag <= l2_tag;
    for (int k = 0; k < 4; k++) begin
      l3_entry[k] <= lookup_entry[k][15:2];
    end
  end

  // Tag compare and class (L3)

  logic [7:0] lookup_class;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      if (l3_grant[k] && l3_entry[k][13:4] == l3_tag[k])
        lookup_class[2*k +: 2] = {l3_entry[k][1:0] >= bf_thresh, l3_entry[k][3:2] >= lmc_thresh};
      else
        lookup_class[2*k +: 2] = 2'b00;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_q)
      l4_full <= 1'b0;
    else
      l4_full <= l3_full & ~flush;
    l4_seq <= l3_seq;
    l4_class <= lookup_class;
  end

  // Result write (L4)

  assign l4_valid = l4_full & ~flush;

  // Result table
  // The four slots of a sequence number are cleared and set together, so
  // one known bit stands for all four.

  logic [7:0]      result_known;
  logic [7:0][7:0] result_class;

  // Clear at L0 and flush, set at L4
  // An L0 clear wins over an L4 set of the same number in the same cycle.
  always_ff @(posedge clk) begin
    for (int s = 0; s < 8; s++) begin
      if (!rst_q || flush)
        result_known[s] <= 1'b0;
      else if ((|la_valid) && la_seq == 3'(s))
        result_known[s] <= 1'b0;
      else if (l4_valid && l4_seq == 3'(s))
        result_known[s] <= 1'b1;
      if (l4_valid && l4_seq == 3'(s))
        result_class[s] <= l4_class;
    end
  end

  // Deliver the class in D1
  logic d1_forward;
  logic d1_known;

  always_comb begin
    d1_forward = l4_valid && l4_seq == d1_seq;
    d1_known = d1_forward | result_known[d1_seq];
    d1_class_known = {4{d1_known}};
    if (d1_forward)
      d1_class = l4_class;
    else if (d1_known)
      d1_class = result_class[d1_seq];
    else
      d1_class = 8'd0;
  end

  // Training input registers (T0)

  logic [1:0]      update_valid;
  logic [1:0][2:0] update_bank;
  logic [1:0][1:0] update_word;
  logic [1:0][7:0] update_row;
  logic [1:0][9:0] update_tag;
  logic [1:0]      update_miss;
  logic [1:0]      update_feed;

  always_ff @(posedge clk) begin
    if (!rst_q)
      update_valid <= '0;
    else
      update_valid <= tr_valid;
    for (int u = 0; u < 2; u++) begin
      update_bank[u] <= tr_pc[48*u+2 +: 3];
      update_word[u] <= tr_pc[48*u+5 +: 2];
      update_row[u] <= tr_pc[48*u+7 +: 8];
      update_tag[u] <= pc_tag(tr_pc[48*u+15 +: 33]);
    end
    update_miss <= tr_load_miss;
    update_feed <= tr_branch_feed;
  end

  // Slot entry (T1)

  logic            entry_open;
  logic [7:0][1:0] update_here;
  logic [7:0][1:0] update_joins;
  logic [7:0][1:0] slot_take;
  logic [7:0][1:0] slot_merge;
  logic [1:0]      update_drop;
  logic [7:0]      train_taken;
  logic [7:0][3:0] word_from0;
  logic [7:0][3:0] word_from1;

  // Each bank decides on its own registers, and the late enable joins last.
  always_comb begin
    entry_open = train_enable & ~walking;

    for (int b = 0; b < 8; b++) begin
      // Match both updates against the slot as it starts the cycle
      for (int u = 0; u < 2; u++) begin
        update_here[b][u] = update_valid[u] & (update_bank[u] == 3'(b));
        update_joins[b][u] = (train_state[b] == READ) & (train_row[b] == update_row[u]) & ~train_pending[b][update_word[u]];
      end

      // Enter update 0
      slot_take[b][0] = update_here[b][0] & (train_state[b] == EMPTY);
      slot_merge[b][0] = update_here[b][0] & update_joins[b][0];

      // Enter update 1 against the slot as update 0 left it
      if (slot_take[b][0] || slot_merge[b][0]) begin
        slot_take[b][1] = 1'b0;
        slot_merge[b][1] = update_here[b][1]
                           & (update_row[1] == update_row[0])
                           & (update_word[1] != update_word[0])
                           & (slot_take[b][0] | ~train_pending[b][update_word[1]]);
      end
      else begin
        slot_take[b][1] = update_here[b][1] & (train_state[b] == EMPTY);
        slot_merge[b][1] = update_here[b][1] & update_joins[b][1];
      end

      train_taken[b] = entry_open & (|slot_take[b]);

      // Decode the words each update writes
      for (int w = 0; w < 4; w++) begin
        word_from0[b][w] = (slot_take[b][0] | slot_merge[b][0]) & (update_word[0] == 2'(w));
        word_from1[b][w] = (slot_take[b][1] | slot_merge[b][1]) & (update_word[1] == 2'(w));
      end
    end

    // Count the refused updates
    for (int u = 0; u < 2; u++) begin
      update_drop[u] = update_valid[u] & train_enable;
      for (int b = 0; b < 8; b++) begin
        if (entry_open && (slot_take[b][u] || slot_merge[b][u]))
          update_drop[u] = 1'b0;
      end
    end
  end

  // Row update (DATA)

  logic [7:0][63:0] trained_row;
  logic [7:0]       train_changed;

  // Apply the word updates to the returned row
  always_comb begin
    for (int b = 0; b < 8; b++) begin
      train_changed[b] = 1'b0;
      for (int w = 0; w < 4; w++) begin
        if (train_pending[b][w])
          trained_row[b][16*w +: 16] = trained_entry(bank_rdata[b][16*w +: 16], train_tag[b][w], train_miss[b][w], train_feed[b][w]);
        else
          trained_row[b][16*w +: 16] = bank_rdata[b][16*w +: 16];
        if (train_pending[b][w] && entry_changes(bank_rdata[b][16*w +: 16], train_tag[b][w], train_miss[b][w], train_feed[b][w]))
          train_changed[b] = 1'b1;
      end
    end
  end

  // Advance the training slots
  always_ff @(posedge clk) begin
    for (int b = 0; b < 8; b++) begin
      if (!rst_q)
        train_state[b] <= EMPTY;
      else begin
        case (train_state[b])
          EMPTY: begin
            if (train_taken[b])
              train_state[b] <= READ;
          end
          READ: begin
            if (train_grant[b])
              train_state[b] <= DATA;
          end
          DATA: begin
            train_state[b] <= train_changed[b] ? WRITE : EMPTY;
          end
          WRITE: begin
            if (train_grant[b])
              train_state[b] <= EMPTY;
          end
        endcase
      end

      if (!train_waiting[b])
        train_age[b] <= '0;
      else if (!train_grant[b] && !train_age[b][4])
        train_age[b] <= train_age[b] + 5'd1;

      if (train_state[b] == EMPTY)
        train_row[b] <= slot_take[b][0] ? update_row[0] : update_row[1];

      for (int w = 0; w < 4; w++) begin
        if (entry_open && (word_from0[b][w] || word_from1[b][w]))
          train_pending[b][w] <= 1'b1;
        else if (train_taken[b])
          train_pending[b][w] <= 1'b0;
      end
    end
  end

  // Gate the slot words and row data
  for (genvar b = 0; b < 8; b++) begin : g_slot
    logic            word_enable;
    logic            data_enable;
    logic            clk_word;
    logic            clk_data;
    logic [3:0][9:0] tag_q;
    logic [3:0]      miss_q;
    logic [3:0]      feed_q;
    logic [63:0]     data_q;

    assign word_enable = |word_from0[b] | |word_from1[b];
    assign data_enable = ~rst_q | (train_state[b] == DATA);

    iq_clock_gate u_gate_word (
      .clk         (clk),
      .enable      (word_enable),
      .test_enable (scan_en),
      .clk_gated   (clk_word)
    );

    iq_clock_gate u_gate_data (
      .clk         (clk),
      .enable      (data_enable),
      .test_enable (scan_en),
      .clk_gated   (clk_data)
    );

    // Field writes skip the enable term, because they only land in an
    // EMPTY slot or in a word that holds no pending update.
    always_ff @(posedge clk_word) begin
      for (int w = 0; w < 4; w++) begin
        if (word_from0[b][w]) begin
          tag_q[w] <= update_tag[0];
          miss_q[w] <= update_miss[0];
          feed_q[w] <= update_feed[0];
        end
        else if (word_from1[b][w]) begin
          tag_q[w] <= update_tag[1];
          miss_q[w] <= update_miss[1];
          feed_q[w] <= update_feed[1];
        end
      end
    end

    always_ff @(posedge clk_data) begin
      if (!rst_q)
        data_q <= '0;
      else
        data_q <= trained_row[b];
    end

    assign train_tag[b] = tag_q;
    assign train_miss[b] = miss_q;
    assign train_feed[b] = feed_q;
    assign train_data[b] = data_q;
  end

  // Event counts

  always_comb begin
    critical_inc = 3'd0;
    conflict_inc = 3'd0;
    for (int k = 0; k < 4; k++) begin
      if (l4_valid && l4_class[2*k +: 2] != 2'b00)
        critical_inc = critical_inc + 3'd1;
      if (lookup_conflict[k])
        conflict_inc = conflict_inc + 3'd1;
    end
    train_drop_inc = 2'(update_drop[0]) + 2'(update_drop[1]);
    train_write_inc = 4'd0;
    for (int b = 0; b < 8; b++) begin
      if (train_written[b])
        train_write_inc = train_write_inc + 4'd1;
    end
  end

endmodule
