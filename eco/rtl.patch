diff --git a/rtl/galatia_iq.sv b/rtl/galatia_iq.sv
index 8ede06e..5ff12b0 100644
--- a/rtl/galatia_iq.sv
+++ b/rtl/galatia_iq.sv
@@ -129,6 +129,7 @@ module galatia_iq (
   logic                  starve_enable;
   logic                  predict_enable;
   logic                  train_enable;
+  logic                  train_aged_disable;
   logic [1:0]            lmc_thresh;
   logic [1:0]            bf_thresh;
   logic [5:0]            starve_limit;
@@ -203,6 +204,7 @@ module galatia_iq (
     .tr_branch_feed  (tr_branch_feed),
     .predict_enable  (predict_enable),
     .train_enable    (train_enable),
+    .train_aged_disable (train_aged_disable),
     .lmc_thresh      (lmc_thresh),
     .bf_thresh       (bf_thresh),
     .d1_seq          (d1_seq),
@@ -396,6 +398,7 @@ module galatia_iq (
     .starve_enable   (starve_enable),
     .predict_enable  (predict_enable),
     .train_enable    (train_enable),
+    .train_aged_disable (train_aged_disable),
     .lmc_thresh      (lmc_thresh),
     .bf_thresh       (bf_thresh),
     .starve_limit    (starve_limit),
diff --git a/rtl/iq_predictor.sv b/rtl/iq_predictor.sv
index 7766c62..edd5c98 100644
--- a/rtl/iq_predictor.sv
+++ b/rtl/iq_predictor.sv
@@ -18,6 +18,7 @@ module iq_predictor #(parameter int ENTRIES = 40) (
   input  logic [1:0]   tr_branch_feed,
   input  logic         predict_enable,
   input  logic         train_enable,
+  input  logic         train_aged_disable,
   input  logic [1:0]   lmc_thresh,
   input  logic [1:0]   bf_thresh,
   input  logic [2:0]   d1_seq,
@@ -210,7 +211,7 @@ module iq_predictor #(parameter int ENTRIES = 40) (
     // Find the training slots that ask for their bank
     for (int b = 0; b < 8; b++) begin
       train_waiting[b] = (train_state[b] == READ) || (train_state[b] == WRITE);
-      train_aged[b] = train_waiting[b] & train_age[b][4];
+      train_aged[b] = train_waiting[b] & train_age[b][4] & ~train_aged_disable;
     end
 
     // Pick the lowest lookup of each bank
diff --git a/rtl/iq_registers.sv b/rtl/iq_registers.sv
index 4a143aa..634a590 100644
--- a/rtl/iq_registers.sv
+++ b/rtl/iq_registers.sv
@@ -16,6 +16,7 @@ module iq_registers (
   output logic        starve_enable,
   output logic        predict_enable,
   output logic        train_enable,
+  output logic        train_aged_disable,
   output logic [1:0]  lmc_thresh,
   output logic [1:0]  bf_thresh,
   output logic [5:0]  starve_limit,
@@ -31,7 +32,7 @@ module iq_registers (
   input  logic        init_done
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h4751_0001;
+  localparam logic [31:0] ID_VALUE = 32'h4751_0002;
   localparam logic [3:0]  REVISION = ID_VALUE[3:0];
 
   localparam logic [3:0] INDEX_ID     = 4'd0;
@@ -122,7 +123,7 @@ module iq_registers (
   always_comb begin
     case (index)
       INDEX_ID:     read_value = {ID_VALUE[31:4], revision};
-      INDEX_CTRL:   read_value = {28'd0, train_enable, predict_enable, starve_enable, crit_enable};
+      INDEX_CTRL:   read_value = {27'd0, train_aged_disable, train_enable, predict_enable, starve_enable, crit_enable};
       INDEX_THRESH: read_value = {18'd0, starve_limit, 2'd0, bf_thresh, 2'd0, lmc_thresh};
       INDEX_STATUS: read_value = {31'd0, init_done};
       4'd4:         read_value = counter_q[0];
@@ -153,6 +154,7 @@ module iq_registers (
       starve_enable  <= 1'b1;
       predict_enable <= 1'b1;
       train_enable   <= 1'b1;
+      train_aged_disable <= 1'b0;
       lmc_thresh     <= 2'd2;
       bf_thresh      <= 2'd2;
       starve_limit   <= 6'd32;
@@ -162,6 +164,7 @@ module iq_registers (
         starve_enable  <= hs_wdata[1];
         predict_enable <= hs_wdata[2];
         train_enable   <= hs_wdata[3];
+        train_aged_disable <= hs_wdata[4];
       end
       if (index == INDEX_THRESH) begin
         lmc_thresh   <= hs_wdata[1:0];
