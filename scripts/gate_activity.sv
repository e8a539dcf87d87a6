// Clock gate activity monitor

// Bound into the block under the testbench. Each candidate register group is
// counted at every edge of its clock: the cycles in which its enable is high,
// and the cycles in which any of its flops changes.
module gate_activity;

  localparam int ENTRIES = 40;

  longint core_cycles;
  longint fabric_cycles;

  // count one group
  task automatic tally(inout longint enabled, inout longint changed, input logic enable, input logic change);
    if (enable) enabled++;
    if (change) changed++;
  endtask

  // banks
  logic [7:0] bank_ce;
  longint bank_on [8];

  assign bank_ce = u_predictor.bank_ce;

  // entry fields
  logic [ENTRIES-1:0] write_enable;
  logic [ENTRIES-1:0] fire;
  logic [ENTRIES-1:0] classified;
  logic [ENTRIES-1:0] counting;
  logic [39*ENTRIES-1:0] tied_now;
  logic [10*ENTRIES-1:0] free_now;
  logic [3*ENTRIES-1:0] class_now;
  logic [6*ENTRIES-1:0] count_now;
  logic [39*ENTRIES-1:0] tied_last;
  logic [10*ENTRIES-1:0] free_last;
  logic [3*ENTRIES-1:0] class_last;
  logic [6*ENTRIES-1:0] count_last;
  longint tied_on, tied_changed, free_on, free_changed;
  longint class_on, class_changed, count_on, count_changed;

  assign write_enable = u_entries.write_enable;
  assign fire = u_wakeup_matrix.fire;

  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    assign tied_now[39*e +: 39] = {u_entries.g_entry[e].src1_tag_q, u_entries.g_entry[e].src2_tag_q,
                                   u_entries.g_entry[e].dst_tag_q, u_entries.g_entry[e].dst_valid_q,
                                   u_entries.g_entry[e].uop_id_q, u_entries.g_entry[e].port_onehot_q};
    assign free_now[10*e +: 10] = {u_entries.g_entry[e].port_q, u_entries.g_entry[e].latency_q,
                                   u_entries.g_entry[e].seq_q, u_entries.g_entry[e].slot_q};
    assign class_now[3*e +: 3] = {u_entries.g_entry[e].class_q, u_entries.g_entry[e].pending_q};
    assign count_now[6*e +: 6] = u_entries.g_entry[e].count_q;
    assign classified[e] = u_entries.g_entry[e].classified;
    assign counting[e] = u_entries.request[e] && !u_entries.grant[e] && u_entries.g_entry[e].count_q != 6'd63;
  end

  // dependence and age rows
  logic [ENTRIES*ENTRIES-1:0] dependence_now;
  logic [ENTRIES*ENTRIES-1:0] dependence_last;
  logic [ENTRIES-1:0] row_enable;
  longint row_on, row_changed;
  logic [ENTRIES-1:0] age_enable;
  logic [ENTRIES*(ENTRIES-1)/2-1:0] older_last;
  longint age_on, age_changed;

  for (genvar r = 0; r < ENTRIES; r++) begin : g_row
    for (genvar c = 0; c < ENTRIES; c++) begin : g_column
      if (c == r) begin : g_diagonal
        assign dependence_now[ENTRIES*r + c] = 1'b0;
      end else begin : g_cell
        assign dependence_now[ENTRIES*r + c] = u_wakeup_matrix.g_row[r].g_column[c].g_cell.dependence_q;
      end
    end
    assign row_enable[r] = write_enable[r] | |(dependence_now[ENTRIES*r +: ENTRIES] & fire);
    assign age_enable[r] = |(write_enable >> r);
  end

  // predictor training and result table
  logic [7:0] data_enable;
  logic [7:0] word_enable;
  logic [7:0] row_slot_enable;
  logic [7:0] result_enable;
  logic [7:0][63:0] data_last;
  logic [7:0][47:0] word_now;
  logic [7:0][47:0] word_last;
  logic [7:0][7:0] train_row_last;
  logic [7:0][7:0] result_last;
  longint data_on, data_changed, word_on, word_changed;
  longint train_row_on, train_row_changed, result_on, result_changed;
  logic [94:0] lookup_now;
  logic [94:0] lookup_last;
  longint lookup_changed;

  for (genvar b = 0; b < 8; b++) begin : g_slot
    assign data_enable[b] = !u_predictor.rst_q || u_predictor.train_state[b] == 2'd2;
    assign word_enable[b] = |u_predictor.word_from0[b] || |u_predictor.word_from1[b];
    assign row_slot_enable[b] = u_predictor.train_state[b] == 2'd0;
    assign result_enable[b] = u_predictor.l4_valid && u_predictor.l4_seq == 3'(b);
    assign word_now[b] = {u_predictor.train_tag[b], u_predictor.train_miss[b], u_predictor.train_feed[b]};
  end
  assign lookup_now = {u_predictor.l1_seq, u_predictor.l1_bank, u_predictor.l1_word, u_predictor.l1_row, u_predictor.l1_tag};

  // registers and counters
  logic config_enable;
  logic [13:0] config_now;
  logic [13:0] config_last;
  logic [7:0] counter_enable;
  logic [7:0][31:0] counter_last;
  logic [32:0] response_last;
  longint config_on, config_changed, response_on, response_changed;
  longint counter_on [8];
  longint counter_changed [8];

  assign config_enable = !u_registers.rst_q || (u_registers.write && (u_registers.index == 4'd1 || u_registers.index == 4'd2));
  assign config_now = {u_registers.crit_enable, u_registers.starve_enable, u_registers.predict_enable,
                       u_registers.train_enable, u_registers.lmc_thresh, u_registers.bf_thresh, u_registers.starve_limit};
  for (genvar i = 0; i < 8; i++) begin : g_counter
    assign counter_enable[i] = !u_registers.rst_q || u_registers.counter_write[i] || u_registers.increment[i] != 4'd0;
  end

  // fabric side
  logic [15:0] address_last;
  logic [31:0] wdata_last;
  logic [31:0] rdata_last;
  longint address_on, address_changed, wdata_on, wdata_changed, rdata_on, rdata_changed;

  // count core clock edges
  always @(posedge u_predictor.clk) begin
    core_cycles++;
    for (int b = 0; b < 8; b++) begin
      if (bank_ce[b]) bank_on[b]++;
    end
    for (int e = 0; e < ENTRIES; e++) begin
      tally(tied_on, tied_changed, write_enable[e], tied_now[39*e +: 39] !== tied_last[39*e +: 39]);
      tally(free_on, free_changed, write_enable[e], free_now[10*e +: 10] !== free_last[10*e +: 10]);
      tally(class_on, class_changed, write_enable[e] | classified[e], class_now[3*e +: 3] !== class_last[3*e +: 3]);
      tally(count_on, count_changed, write_enable[e] | counting[e], count_now[6*e +: 6] !== count_last[6*e +: 6]);
      tally(row_on, row_changed, row_enable[e], dependence_now[ENTRIES*e +: ENTRIES] !== dependence_last[ENTRIES*e +: ENTRIES]);
      if (age_enable[e]) age_on += ENTRIES - 1 - e;
    end
    age_changed += (u_age_matrix.older !== older_last) ? 1 : 0;
    for (int b = 0; b < 8; b++) begin
      tally(data_on, data_changed, data_enable[b], u_predictor.train_data[b] !== data_last[b]);
      tally(word_on, word_changed, word_enable[b], word_now[b] !== word_last[b]);
      tally(train_row_on, train_row_changed, row_slot_enable[b], u_predictor.train_row[b] !== train_row_last[b]);
      tally(result_on, result_changed, result_enable[b], u_predictor.result_class[b] !== result_last[b]);
    end
    if (lookup_now !== lookup_last) lookup_changed++;
    tally(config_on, config_changed, config_enable, config_now !== config_last);
    tally(response_on, response_changed, u_registers.perform, {u_registers.hs_err_q, u_registers.hs_rdata_q} !== response_last);
    for (int i = 0; i < 8; i++) begin
      tally(counter_on[i], counter_changed[i], counter_enable[i], u_registers.counter_q[i] !== counter_last[i]);
    end
    tied_last <= tied_now;
    free_last <= free_now;
    class_last <= class_now;
    count_last <= count_now;
    dependence_last <= dependence_now;
    older_last <= u_age_matrix.older;
    data_last <= u_predictor.train_data;
    word_last <= word_now;
    train_row_last <= u_predictor.train_row;
    result_last <= u_predictor.result_class;
    lookup_last <= lookup_now;
    config_last <= config_now;
    response_last <= {u_registers.hs_err_q, u_registers.hs_rdata_q};
    counter_last <= u_registers.counter_q;
  end

  // count fabric clock edges
  always @(posedge u_ahb_slave.hclk) begin
    fabric_cycles++;
    tally(address_on, address_changed, u_ahb_slave.take,
          {u_ahb_slave.hs_addr_q, u_ahb_slave.hs_write_q, u_ahb_slave.hs_size_q} !== address_last);
    tally(wdata_on, wdata_changed, u_ahb_slave.raise, u_ahb_slave.hs_wdata_q !== wdata_last);
    tally(rdata_on, rdata_changed, u_ahb_slave.respond || u_ahb_slave.rdata_q != '0, u_ahb_slave.rdata_q !== rdata_last);
    address_last <= {u_ahb_slave.hs_addr_q, u_ahb_slave.hs_write_q, u_ahb_slave.hs_size_q};
    wdata_last <= u_ahb_slave.hs_wdata_q;
    rdata_last <= u_ahb_slave.rdata_q;
  end

  // print one row
  function automatic void row(string name, int gates, int flops, longint enabled, longint changed, longint cycles);
    $display("GATE %-22s gates %3d flops %5d enable %6.3f change %6.3f", name, gates, flops,
             real'(enabled) / real'(gates * cycles), real'(changed) / real'(gates * cycles));
  endfunction

  final begin
    $display("GATE core cycles %0d, fabric cycles %0d", core_cycles, fabric_cycles);
    for (int b = 0; b < 8; b++) begin
      row($sformatf("bank%0d", b), 1, 0, bank_on[b], bank_on[b], core_cycles);
    end
    row("entry_tied", ENTRIES, 39 * ENTRIES, tied_on, tied_changed, core_cycles);
    row("entry_free", ENTRIES, 10 * ENTRIES, free_on, free_changed, core_cycles);
    row("entry_class", ENTRIES, 3 * ENTRIES, class_on, class_changed, core_cycles);
    row("entry_count", ENTRIES, 6 * ENTRIES, count_on, count_changed, core_cycles);
    row("dependence_row", ENTRIES, (ENTRIES - 1) * ENTRIES, row_on, row_changed, core_cycles);
    // Rows hold from 39 bits down to none, so the age matrix is weighted by flops.
    $display("GATE %-22s gates %3d flops %5d enable %6.3f change %6.3f", "age_row", ENTRIES, ENTRIES * (ENTRIES - 1) / 2,
             real'(age_on) / real'(ENTRIES * (ENTRIES - 1) / 2 * core_cycles), real'(age_changed) / real'(core_cycles));
    row("train_data", 8, 512, data_on, data_changed, core_cycles);
    row("train_word", 8, 384, word_on, word_changed, core_cycles);
    row("train_row", 8, 64, train_row_on, train_row_changed, core_cycles);
    row("result_class", 8, 64, result_on, result_changed, core_cycles);
    row("lookup_stage", 1, 95, core_cycles, lookup_changed, core_cycles);
    row("config", 1, 14, config_on, config_changed, core_cycles);
    row("response", 1, 33, response_on, response_changed, core_cycles);
    for (int i = 0; i < 8; i++) begin
      row($sformatf("counter%0d", i), 1, 32, counter_on[i], counter_changed[i], core_cycles);
    end
    row("fabric_address", 1, 16, address_on, address_changed, fabric_cycles);
    row("fabric_wdata", 1, 32, wdata_on, wdata_changed, fabric_cycles);
    row("fabric_rdata", 1, 32, rdata_on, rdata_changed, fabric_cycles);
  end

endmodule

bind galatia_iq gate_activity u_gate_activity ();
