diff --git a/model/galatia_iq_model.sv b/model/galatia_iq_model.sv
index 0821e98..d2b4763 100644
--- a/model/galatia_iq_model.sv
+++ b/model/galatia_iq_model.sv
@@ -61,8 +61,8 @@ module galatia_iq_model #(
   localparam logic [5:0] STARVE_MAX = 6'd63;
   localparam logic [4:0] AGE_MAX    = 5'd16;
 
-  localparam logic [31:0] BLOCK_ID     = 32'h4751_0001;
-  localparam logic [3:0]  CTRL_RESET   = 4'hF;
+  localparam logic [31:0] BLOCK_ID     = 32'h4751_0002;
+  localparam logic [4:0]  CTRL_RESET   = 5'h0F;
   localparam logic [13:0] THRESH_RESET = 14'h2022;
 
   // register offsets
@@ -199,7 +199,7 @@ module galatia_iq_model #(
   train_slot_t         train_slot [BANKS];
   logic                walker_active;
   logic [7:0]          walker_row;
-  logic [3:0]          ctrl;
+  logic [4:0]          ctrl;
   logic [13:0]         thresh;
   logic [31:0]         counter [COUNTERS];
 
@@ -366,7 +366,7 @@ module galatia_iq_model #(
   function automatic logic [31:0] register_value(logic [11:0] addr);
     case (addr)
       REG_ID:     return BLOCK_ID;
-      REG_CTRL:   return {28'b0, ctrl};
+      REG_CTRL:   return {27'b0, ctrl};
       REG_THRESH: return {18'b0, thresh[13:8], 2'b0, thresh[5:4], 2'b0, thresh[1:0]};
       REG_STATUS: return {31'b0, !walker_active};
       default:
@@ -398,7 +398,7 @@ module galatia_iq_model #(
     train_slot_t         next_slot [BANKS];
     logic                next_walker_active;
     logic [7:0]          next_walker_row;
-    logic [3:0]          next_ctrl;
+    logic [4:0]          next_ctrl;
     logic [13:0]         next_thresh;
     logic [31:0]         next_counter [COUNTERS];
     logic                sram_write [BANKS];
@@ -719,7 +719,7 @@ module galatia_iq_model #(
       if (!walker_active) begin
         for (int b = 0; b < BANKS; b++)
           if ((train_slot[b].state == SLOT_READ || train_slot[b].state == SLOT_WRITE)
-              && train_slot[b].age == AGE_MAX) begin
+              && train_slot[b].age == AGE_MAX && !ctrl[4]) begin
             bank_train[b] = 1'b1;
             bank_busy[b]  = 1'b1;
           end
@@ -883,7 +883,7 @@ module galatia_iq_model #(
         end else if (access_addr == REG_ID || access_addr == REG_STATUS) begin
           access_error = 1'b1;
         end else if (access_addr == REG_CTRL) begin
-          next_ctrl = access_wdata[3:0];
+          next_ctrl = access_wdata[4:0];
         end else if (access_addr == REG_THRESH) begin
           next_thresh = {access_wdata[13:8], 2'b0, access_wdata[5:4], 2'b0, access_wdata[1:0]};
         end else begin
diff --git a/tb/galatia_iq_tb.sv b/tb/galatia_iq_tb.sv
index ced302d..8fa46f7 100644
--- a/tb/galatia_iq_tb.sv
+++ b/tb/galatia_iq_tb.sv
@@ -11,7 +11,7 @@ module galatia_iq_tb;
   localparam int MAXT = 1 << 12;
   localparam int NEVER = 32'h3fff_ffff;
 
-  localparam logic [31:0] ID_VALUE     = 32'h4751_0001;
+  localparam logic [31:0] ID_VALUE     = 32'h4751_0002;
   localparam logic [31:0] CTRL_RESET   = 32'h0000_000F;
   localparam logic [31:0] THRESH_RESET = 32'h0000_2022;
   localparam logic [31:0] THRESH_MASK  = 32'h0000_3F33;
@@ -2013,6 +2013,9 @@ module galatia_iq_tb;
       class_by_order(pc_a, 1, "A replaces B");
       class_by_order(pc_b, 0, "B replaced");
     end
+
+    aged_disable_loop();
+    aged_disable_timing();
   endtask
 
   // ---------------------------------------------------------------------------
@@ -2288,7 +2291,7 @@ module galatia_iq_tb;
     for (int i = 0; i < 8; i++) begin
       v = rand32();
       reg_write(A_CTRL, v);
-      reg_expect(A_CTRL, v & 32'hF, "CTRL write");
+      reg_expect(A_CTRL, v & 32'h1F, "CTRL write");
       v = rand32();
       reg_write(A_THRESH, v);
       reg_expect(A_THRESH, v & THRESH_MASK, "THRESH write");
@@ -2298,6 +2301,20 @@ module galatia_iq_tb;
       reg_write(a, v);
       reg_expect(a, v, "counter write");
     end
+
+    note("CTRL.train_aged_disable reads back, and THRESH writes leave it");
+    reg_write(A_CTRL, 32'h0000_001F);
+    reg_expect(A_CTRL, 32'h0000_001F, "CTRL after a write of 0000001F");
+    reg_write(A_THRESH, 32'h0000_0000);
+    reg_expect(A_CTRL, 32'h0000_001F, "CTRL after a THRESH write with bit 4 low");
+    reg_write(A_CTRL, 32'hFFFF_FFEF);
+    reg_expect(A_CTRL, 32'h0000_000F, "CTRL after a write with bit 4 low");
+    reg_write(A_THRESH, 32'hFFFF_FFFF);
+    reg_expect(A_CTRL, 32'h0000_000F, "CTRL after a THRESH write with bit 4 high");
+    reg_write(A_CTRL, 32'h0000_0010);
+    reg_expect(A_CTRL, 32'h0000_0010, "CTRL with bit 4 alone");
+    reg_read(A_ID, d);
+    if (d[3:0] !== 4'd2) fail($sformatf("ID reads %h, metal revision %0d, expected 2", d, d[3:0]));
     reg_write(A_CTRL, CTRL_RESET);
     reg_write(A_THRESH, THRESH_RESET);
 
@@ -2526,6 +2543,8 @@ module galatia_iq_tb;
       if (a_err[q] || a_rdata[q] !== ID_VALUE) fail("access right after hresetn did not return ID");
       if (a_acc_hcyc[q] != first_op_hcyc) fail("the access after hresetn was not taken in the first cycle");
     end
+
+    aged_disable_resets();
     quiesce("end of resets");
     check_counters("after the reset tests");
   endtask
@@ -2583,6 +2602,336 @@ module galatia_iq_tb;
     end
   endtask
 
+  // ---------------------------------------------------------------------------
+  // Accesses performed in a chosen core cycle
+
+  // The ports do not show the core cycle of a register access, so it is measured on
+  // ISSUE_COUNT while a micro-op issues in every cycle. A read returns the count at the start
+  // of its cycle, and a write of 0 leaves the issues of the cycles after its own. The two
+  // clocks come back to the same phase after phase_hclk hclk cycles, which are phase_clk clk
+  // cycles, so an access presented on an idle bus a whole number of such periods after a
+  // measured one is performed the same number of periods after it.
+  localparam int MAXC = 1 << 18;
+
+  byte issues_at [MAXC];
+  int  phase_hclk = 0;
+  int  phase_clk = 0;
+  int  cal_hcyc [2] = '{-1, -1};
+  int  cal_cycle [2] = '{-1, -1};
+
+  always @(negedge clk) if (cyc < MAXC) issues_at[cyc] = 8'(popcount6(dut_iss_valid));
+
+  function automatic int gcd(int a, int b);
+    int r;
+    while (b != 0) begin
+      r = a % b;
+      a = b;
+      b = r;
+    end
+    return a;
+  endfunction
+
+  // Find the core cycles of one read and one write of ISSUE_COUNT
+  task automatic measure_access();
+    int clk_ps, hclk_ps, first, t0, i, sent [2], done [2];
+    real hi;
+    bit e;
+    logic [31:0] left;
+    longint sum;
+
+    // work out the common period of the two clocks
+    hi = $floor(period_ns * 500.0 + 0.5) / 1000.0;
+    clk_ps = $rtoi(hi * 1000.0 + 0.5) + $rtoi((period_ns - hi) * 1000.0 + 0.5);
+    hclk_ps = 2 * $rtoi(hperiod_ns * 500.0 + 0.5);
+    phase_hclk = clk_ps / gcd(clk_ps, hclk_ps);
+    phase_clk = hclk_ps / gcd(clk_ps, hclk_ps);
+    if (phase_clk > 10000) begin
+      fail($sformatf("the clocks meet in one phase only every %0d clk cycles, too far apart to place an access", phase_clk));
+      return;
+    end
+
+    // issue one micro-op in every cycle
+    quiesce("before the access measurement");
+    reg_write(A_ISSUE, 0);
+    t0 = cyc;
+    la_lead = 2;
+    first = nu;
+    for (int n = 0; n < 100; n++) void'(group1(uop(n % 6, 1)));
+    wait_issued(first);
+    wait_cycles(4);
+
+    // read, then write ISSUE_COUNT behind the model's back
+    for (int w = 0; w < 2; w++) begin
+      repeat (8) @(posedge hclk);
+      sent[w] = cyc;
+      i = ahb_push(K_OURS, w, A_ISSUE, 3'd2, 0);
+      ahb_wait(i);
+      done[w] = cyc;
+      if (a_err[i] || a_aborted[i]) begin fail("an ISSUE_COUNT access of the measurement did not complete"); return; end
+      for (int t = sent[w]; t < done[w]; t++)
+        if (issues_at[t] == 0) begin fail($sformatf("cycle %0d of the access measurement has no issue", t)); return; end
+      cal_hcyc[w] = a_acc_hcyc[i];
+      if (w == 0) begin
+        sum = 0;
+        for (int t = t0; t < done[0]; t++) begin
+          if (t >= sent[0] && sum == longint'(a_rdata[i])) cal_cycle[0] = t;
+          sum += issues_at[t];
+        end
+      end
+    end
+    quiesce("access measurement");
+
+    // find the write from what it left, then bring the model back in step
+    raw_read(A_ISSUE, e, left);
+    if (e) fail("ISSUE_COUNT read after the access measurement gave ERROR");
+    sum = 0;
+    for (int t = cyc - 1; t >= sent[1]; t--) begin
+      if (t <= done[1] && sum == longint'(left)) cal_cycle[1] = t;
+      sum += issues_at[t];
+    end
+    if (cal_cycle[0] < 0 || cal_cycle[1] < 0) begin
+      fail($sformatf("the access measurement found no core cycle (read %0d, write %0d)", cal_cycle[0], cal_cycle[1]));
+      return;
+    end
+    reg_write(A_ISSUE, left);
+    note($sformatf("read taken in hclk cycle %0d performed in clk cycle %0d, write taken in %0d performed in %0d; phase repeats every %0d hclk, %0d clk cycles",
+                   cal_hcyc[0], cal_cycle[0], cal_hcyc[1], cal_cycle[1], phase_hclk, phase_clk));
+  endtask
+
+  // Present an access k phase periods after the measured access of its direction. The model
+  // performs it in the cycle that the measurement gives for the block.
+  task automatic timed_access(int k, bit write, logic [11:0] addr, logic [31:0] wdata,
+                              output bit err, output logic [31:0] rdata);
+    int i, at_hcyc, at_cycle;
+    bit merr;
+    logic [31:0] mdata;
+    at_hcyc = cal_hcyc[write] + k * phase_hclk;
+    at_cycle = cal_cycle[write] + k * phase_clk;
+    err = 1;
+    rdata = '0;
+    if (cal_cycle[write] < 0 || hcyc > at_hcyc - 4 || a_next != na || ap_idx >= 0 || dp_idx >= 0) begin
+      fail($sformatf("an access cannot be placed in hclk cycle %0d (now %0d)", at_hcyc, hcyc));
+      return;
+    end
+
+    // present the address phase in the cycle before at_hcyc
+    while (hcyc < at_hcyc - 2) begin
+      @(posedge hclk);
+      #0.01;
+    end
+    i = ahb_push(K_OURS, write, addr, 3'd2, wdata);
+    fork
+      ahb_wait(i);
+      begin
+        wait_until(at_cycle);
+        model_access(write, addr, 3'd2, wdata, merr, mdata);
+      end
+    join
+    err = a_err[i];
+    rdata = a_rdata[i];
+    if (a_acc_hcyc[i] != at_hcyc)
+      fail($sformatf("access to %h taken in hclk cycle %0d, planned for %0d", addr, a_acc_hcyc[i], at_hcyc));
+    if (err != merr)
+      fail($sformatf("%s %h in core cycle %0d: dut %s, model %s", write ? "write" : "read", addr, at_cycle,
+                     err ? "ERROR" : "OKAY", merr ? "ERROR" : "OKAY"));
+    if (!err && !write && rdata !== mdata)
+      fail($sformatf("read %h in core cycle %0d: dut %h, model %h", addr, at_cycle, rdata, mdata));
+    checks++;
+  endtask
+
+  // ---------------------------------------------------------------------------
+  // CTRL.train_aged_disable
+
+  localparam logic [47:0] AGED_BASE = 48'h0000_5800_0000;
+  localparam int AGED_BANK = 3;
+
+  function automatic logic [47:0] bank_pc(int bank, int row, int word);
+    return AGED_BASE + 48'(row * 128) + 48'(word * 32) + 48'(bank * 4);
+  endfunction
+
+  // Each group looks up three banks in slots 0 to 2, and slot 3 repeats slot 0's bank, so that
+  // it loses to the lower slot in every group.
+  task automatic aged_disable_loop();
+    int banks [3][3] = '{'{0, 1, 2}, '{3, 4, 5}, '{6, 7, 0}};
+    note("aged training disabled: three banks looked up in every cycle, each bank in turn");
+    reg_write(A_CTRL, 32'h0000_001F);
+    la_lead = 2;
+    for (int p = 0; p < 3; p++) begin
+      logic [31:0] conflict0, drop0, write0, critical0;
+      int first, groups, row, read_done;
+      row = 8'h90 + p;
+      quiesce("before a bank set");
+      read_counter(A_CONFLICT, conflict0);
+      read_counter(A_TRAIN_DROP, drop0);
+      read_counter(A_TRAIN_WRITE, write0);
+      read_counter(A_CRITICAL, critical0);
+
+      // start the lookup stream
+      first = ng;
+      groups = 150;
+      for (int g = 0; g < groups; g++) begin
+        int h [4];
+        for (int k = 0; k < 3; k++) h[k] = new_uop(k, 1, 1, -1, -1, bank_pc(banks[p][k], row, 0));
+        h[3] = new_uop(3, 1, 1, -1, -1, bank_pc(banks[p][0], row, 1));
+        void'(new_group(h[0], h[1], h[2], h[3]));
+      end
+
+      // fill each bank's slot, then offer updates that it must drop
+      wait_cycles(10);
+      for (int k = 0; k < 3; k++) push_train(bank_pc(banks[p][k], row, 0), 1, 0, cyc + 1);
+      wait_cycles(8);
+      for (int k = 0; k < 3; k++) push_train(bank_pc(banks[p][k], row + 8, 0), 1, 0, cyc + 1);
+      push_train(bank_pc(banks[p][0], row, 0), 0, 1, cyc + 1);
+
+      // read the counters that must hold while the slots wait
+      wait_cycles(20);
+      reg_expect(A_TRAIN_WRITE, write0, "TRAIN_WRITE_COUNT while the slots wait behind the lookups");
+      reg_expect(A_TRAIN_DROP, drop0 + 4, "TRAIN_DROP_COUNT after four updates to the waiting slots");
+      reg_expect(A_CRITICAL, critical0, "CRITICAL_COUNT while the trained rows wait");
+      read_done = cyc;
+      quiesce("aged training disabled");
+
+      // check that the lookups ran in every cycle until the reads
+      for (int g = first + 4; g < ng && g_la_cyc[g] <= read_done; g++)
+        if (g_la_cyc[g] != g_la_cyc[g - 1] + 1) begin
+          fail($sformatf("the lookup stream has a gap before cycle %0d", g_la_cyc[g]));
+          break;
+        end
+      if (g_la_cyc[ng - 1] <= read_done) fail("the lookup stream ended before the counters were read");
+
+      // the slots write once the lookups stop
+      reg_expect(A_CONFLICT, conflict0 + 32'(groups), "CONFLICT_COUNT: one lookup lost to a lower slot in each group, none to training");
+      reg_expect(A_TRAIN_WRITE, write0 + 3, "TRAIN_WRITE_COUNT after the lookups stop");
+      reg_expect(A_TRAIN_DROP, drop0 + 4, "TRAIN_DROP_COUNT after the lookups stop");
+      la_only_group(bank_pc(banks[p][0], row, 0), bank_pc(banks[p][1], row, 0), bank_pc(banks[p][2], row, 0), '0, 4'b0111);
+      quiesce("trained rows");
+      reg_expect(A_CRITICAL, critical0 + 3, "CRITICAL_COUNT for the rows written after the stream");
+      note($sformatf("banks %0d, %0d and %0d: %0d lookups lost to a lower slot, 4 updates dropped, 3 rows written after the stream",
+                     banks[p][0], banks[p][1], banks[p][2], groups));
+    end
+    reg_write(A_CTRL, CTRL_RESET);
+  endtask
+
+  // The stream looks up AGED_BANK in every cycle from slot 1, with a critical PC, behind an older
+  // normal micro-op on the same port. A lookup that loses its bank therefore shows as the older
+  // micro-op issuing first. A training update is first aged in cycle w + aged_at, and CTRL is
+  // written with ctrl_after in cycle w. lost_a and lost_b give the L1 cycles, from w, in which
+  // the lookup must lose its bank (NEVER for none).
+  task automatic aged_write_trial(int k, int aged_at, logic [31:0] ctrl_after, int lost_a, int lost_b, string what);
+    int w, u, start, first, seen, lost;
+    bit e;
+    logic [31:0] d, conflict0, write0;
+    w = cal_cycle[1] + k * phase_clk;
+    u = w + aged_at - 18;
+    start = u - 24;
+    read_counter(A_CONFLICT, conflict0);
+    read_counter(A_TRAIN_WRITE, write0);
+    if (cyc >= start) begin fail($sformatf("%s: trial starts in cycle %0d, already past", what, start)); return; end
+    wait_until(start);
+    note($sformatf("%s: update in cycle %0d, aged in %0d, CTRL = %h in %0d", what, u, u + 18, ctrl_after, w));
+
+    // run the stream, enter the update and write CTRL in cycle w
+    first = ng;
+    la_lead = 4;
+    for (int g = 0; g < 80; g++)
+      void'(new_group(new_uop(g % 6, 1, 1, -1, -1, bank_pc(6, 8'hA0, 0)),
+                      new_uop(g % 6, 1, 1, -1, -1, bank_pc(AGED_BANK, 8'hA0, 0)), -1, -1));
+    push_train(bank_pc(AGED_BANK, 8'hB0 + k, 0), 1, 0, u);
+    timed_access(k, 1, A_CTRL, ctrl_after, e, d);
+    if (e) fail($sformatf("%s: the CTRL write gave ERROR", what));
+    quiesce(what);
+
+    // check each lookup from the slot's first wait to w + 25
+    seen = 0;
+    lost = 0;
+    for (int g = first + 5; g < ng; g++) begin
+      int l1;
+      bit want, got;
+      l1 = g_la_cyc[g] + 1;
+      if (l1 < u + 2 || l1 > w + 25) continue;
+      if (g_la_cyc[g] != g_la_cyc[g - 1] + 1) fail($sformatf("%s: the lookup stream has a gap before cycle %0d", what, g_la_cyc[g]));
+      if (g_la_cyc[g] + 3 > g_xfer[g]) fail($sformatf("%s: the lookahead of cycle %0d is too late for its class", what, g_la_cyc[g]));
+      want = (l1 == w + lost_a) || (l1 == w + lost_b);
+      got = u_iss[g_uop[g][0]] < u_iss[g_uop[g][1]];
+      if (want != got)
+        fail($sformatf("%s: the lookup in L1 cycle %0d (CTRL written in %0d) %s its bank", what, l1, w, got ? "lost" : "kept"));
+      seen++;
+      lost += int'(got);
+    end
+    if (seen != w + 25 - u - 1) fail($sformatf("%s: %0d lookups checked of %0d", what, seen, w + 25 - u - 1));
+    reg_expect(A_CONFLICT, conflict0 + 32'(int'(lost_a != NEVER) + int'(lost_b != NEVER)), $sformatf("CONFLICT_COUNT, %s", what));
+    reg_expect(A_TRAIN_WRITE, write0 + 1, $sformatf("TRAIN_WRITE_COUNT, %s", what));
+    reg_expect(A_CTRL, ctrl_after, $sformatf("CTRL, %s", what));
+    note($sformatf("%s: %0d lookups checked, %0d lost their bank", what, seen, lost));
+  endtask
+
+  task automatic aged_disable_timing();
+    note("CTRL.train_aged_disable written in the cycle where a training slot is aged");
+    reg_write(A_CTRL, CTRL_RESET);
+    train_pc(bank_pc(AGED_BANK, 8'hA0, 0), 1, 0);
+    measure_access();
+    aged_write_trial(1, 1, 32'h0000_001F, NEVER, NEVER, "bit set for the L1 in which the slot is first aged, the lookup wins");
+    reg_write(A_CTRL, CTRL_RESET);
+    aged_write_trial(2, 0, 32'h0000_001F, 0, NEVER, "bit set one L1 after the slot is first aged, the slot wins");
+    aged_write_trial(3, -6, CTRL_RESET, 1, 19, "bit cleared after the slot has waited 23 cycles, the slot takes the next L1");
+    reg_write(A_CTRL, 32'h0000_001F);
+    aged_write_trial(4, 1, CTRL_RESET, 1, 19, "bit cleared for the L1 in which the slot is first aged, the slot wins");
+    reg_write(A_CTRL, CTRL_RESET);
+  endtask
+
+  // rst_n clears the bit, with a read timed for the first operating cycle and one for the last
+  // cycle in reset, and hresetn keeps it, with a read in its first cycle
+  task automatic aged_disable_resets();
+    bit e;
+    logic [31:0] d, m;
+    int q;
+    note("CTRL.train_aged_disable through rst_n and hresetn in mid-traffic");
+    measure_access();
+    for (int k = 1; k <= 2; k++) begin
+      int w;
+      w = cal_cycle[0] + k * phase_clk;
+      reg_write(A_CTRL, 32'h0000_001F);
+      wait_until(w - 300);
+      gen_on = 1;
+      flush_pct = 10;
+      tr_auto_pct = 50;
+      wait_until(w - 60);
+      rst_len = rst_min_clk;
+      rst_at = (k == 1) ? w - 1 - rst_min_clk : w - rst_min_clk;
+      timed_access(k, 0, A_CTRL, 0, e, d);
+      if (k == 1 && (e || d !== CTRL_RESET))
+        fail($sformatf("CTRL read in the first cycle after rst_n: %s %h, expected OKAY %h", e ? "ERROR" : "OKAY", d, CTRL_RESET));
+      if (k == 2 && !e)
+        fail($sformatf("CTRL read in the last cycle of rst_n gave OKAY %h, expected ERROR", d));
+      note($sformatf("CTRL read in the %s cycle %0d: %s %h", (k == 1) ? "first operating" : "last reset", w, e ? "ERROR" : "OKAY", d));
+      wait_cycles(100);
+      quiesce("after rst_n");
+      reg_expect(A_CTRL, CTRL_RESET, "CTRL after rst_n in mid-traffic");
+      check_counters("after rst_n with CTRL.train_aged_disable set");
+    end
+
+    reg_write(A_CTRL, 32'h0000_001F);
+    gen_on = 1;
+    tr_auto_pct = 50;
+    wait_cycles(100);
+    hrst_req_len = hrst_min_hclk;
+    @(posedge hclk);
+    q = ahb_push(K_OURS, 0, A_CTRL, 3'd2, 0);
+    ahb_wait(q, 200);
+    if (a_aborted[q]) begin
+      q = ahb_push(K_OURS, 0, A_CTRL, 3'd2, 0);
+      ahb_wait(q, 200);
+    end
+    model_access(0, A_CTRL, 3'd2, 0, e, m);
+    if (a_err[q] || a_rdata[q] !== 32'h0000_001F || m !== 32'h0000_001F)
+      fail($sformatf("CTRL read after hresetn: %s %h, model %h, expected 0000001F", a_err[q] ? "ERROR" : "OKAY", a_rdata[q], m));
+    if (a_acc_hcyc[q] != first_op_hcyc) fail("the CTRL read after hresetn was not taken in the first cycle");
+    quiesce("after hresetn");
+    reg_expect(A_CTRL, 32'h0000_001F, "CTRL kept through hresetn");
+    note("hresetn kept CTRL.train_aged_disable, read in the first cycle after it");
+    reg_write(A_CTRL, CTRL_RESET);
+  endtask
+
   // ---------------------------------------------------------------------------
   // Start, run and finish
 
