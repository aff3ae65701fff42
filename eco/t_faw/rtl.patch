--- a/rtl/kvc_pkg.sv
+++ b/rtl/kvc_pkg.sv
@@ -119,6 +119,7 @@
   localparam logic [7:0] REG_AGE_LIMIT = 8'h0f;
   localparam logic [7:0] REG_ECC_CORRECTED = 8'h10;
   localparam logic [7:0] REG_ECC_UNCORRECTED = 8'h11;
+  localparam logic [7:0] REG_T_FAW = 8'h12;
 
   localparam logic [31:0] VAULT_ID = 32'h4b56_0001;
   localparam logic [31:0] QUADRANT_ID = 32'h4b51_0001;
@@ -144,6 +145,7 @@
   localparam int DEF_T_REFI = 4875;
   localparam int DEF_T_RL = 6;
   localparam int DEF_AGE_LIMIT = 64;
+  localparam int DEF_T_FAW = 20;
   localparam int RL_MAX = 36;
 
   // SEC-DED (72,64)
--- a/rtl/kvc_vault.sv
+++ b/rtl/kvc_vault.sv
@@ -128,6 +128,7 @@
   logic [T_W-1:0]     t_rfc;
   logic [REFI_W-1:0]  t_refi;
   logic [T_W-1:0]     t_rl;
+  logic [T_W-1:0]     t_faw;
   logic [T_W-1:0]     age_limit;
 
   // MEMORIES
@@ -418,6 +419,7 @@
     .t_rtw      (t_rtw),
     .t_rfc      (t_rfc),
     .t_rl       (t_rl),
+    .t_faw      (t_faw),
     .cmd_act    (cmd_act),
     .cmd_pre    (cmd_pre),
     .cmd_ref    (cmd_ref),
@@ -633,6 +635,7 @@
     .t_rfc              (t_rfc),
     .t_refi             (t_refi),
     .t_rl               (t_rl),
+    .t_faw              (t_faw),
     .age_limit          (age_limit)
   );
 
--- a/rtl/vault_bank_state.sv
+++ b/rtl/vault_bank_state.sv
@@ -18,6 +18,7 @@
   input  logic [T_W-1:0]        t_rtw,
   input  logic [T_W-1:0]        t_rfc,
   input  logic [T_W-1:0]        t_rl,
+  input  logic [T_W-1:0]        t_faw,
 
   // COMMAND OF THIS CYCLE
   input  logic                  cmd_act,
@@ -63,6 +64,7 @@
   logic [T_W-1:0] rtw_q;
   logic [T_W-1:0] rfc_q;
   logic [T_W-1:0] rl_q;
+  logic [T_W-1:0] faw_q;
 
   always_ff @(posedge clk) begin
     rcd_q <= t_rcd;
@@ -77,6 +79,7 @@
     rtw_q <= t_rtw;
     rfc_q <= t_rfc;
     rl_q <= t_rl;
+    faw_q <= t_faw;
   end
 
   // LOAD VALUES
@@ -94,6 +97,7 @@
   logic [WAIT_W-1:0] load_wtr;
   logic [WAIT_W-1:0] load_rtw;
   logic [WAIT_W-1:0] load_rfc;
+  logic [WAIT_W-1:0] load_faw;
 
   assign load_rcd = count_down({1'b0, rcd_q});
   assign load_rp = count_down({1'b0, rp_q});
@@ -104,6 +108,7 @@
   assign load_rtp = count_down({1'b0, rtp_q});
   assign load_rtw = count_down({1'b0, rtw_q});
   assign load_rfc = count_down({1'b0, rfc_q});
+  assign load_faw = count_down({1'b0, faw_q});
 
   // Sums with the burst length are formed for every length ahead of the pick, which then only
   // selects one of them.
@@ -285,10 +290,10 @@
     end else begin
       if (cmd_act) begin
         rrd_wait <= load_rrd;
-        act_ok_q_any <= (rrd_q <= T_W'(1));
+        act_ok_q_any <= (rrd_q <= T_W'(1)) && faw_next_zero;
       end else begin
         rrd_wait <= count_down(rrd_wait);
-        act_ok_q_any <= rrd_zero;
+        act_ok_q_any <= rrd_zero && faw_zero;
       end
 
       if (cmd_rd) begin
@@ -315,6 +320,40 @@
       end
     end
   end
+
+  // FOUR-ACTIVATE WINDOW
+  // One counter for each of the last four activates, and a pointer to the oldest. An activate
+  // reuses the oldest counter, so the counter under the pointer always belongs to the fourth
+  // activate back, and the next activate waits until it has run out.
+  logic [WAIT_W-1:0] faw_wait [4];
+  logic [1:0] faw_oldest;
+  logic [1:0] faw_after;
+  logic faw_zero;
+  logic faw_next_zero;
+
+  assign faw_after = faw_oldest + 2'd1;
+  assign faw_zero = (faw_wait[faw_oldest] <= WAIT_W'(1));
+  assign faw_next_zero = (faw_wait[faw_after] <= WAIT_W'(1));
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      faw_oldest <= '0;
+      for (int k = 0; k < 4; k++) begin
+        faw_wait[k] <= '0;
+      end
+    end else begin
+      for (int k = 0; k < 4; k++) begin
+        if (cmd_act && (faw_oldest == 2'(k))) begin
+          faw_wait[k] <= load_faw;
+        end else begin
+          faw_wait[k] <= count_down(faw_wait[k]);
+        end
+      end
+      if (cmd_act) begin
+        faw_oldest <= faw_after;
+      end
+    end
+  end
 
   assign act_ok = act_ok_q_any;
   assign read_ok = read_ok_q;
--- a/rtl/vault_regs.sv
+++ b/rtl/vault_regs.sv
@@ -33,6 +33,7 @@
   output logic [kvc_pkg::T_W-1:0]    t_rfc,
   output logic [kvc_pkg::REFI_W-1:0] t_refi,
   output logic [kvc_pkg::T_W-1:0]    t_rl,
+  output logic [kvc_pkg::T_W-1:0]    t_faw,
   output logic [kvc_pkg::T_W-1:0]    age_limit
 );
 
@@ -115,6 +116,7 @@
       t_rfc <= T_W'(DEF_T_RFC);
       t_refi <= REFI_W'(DEF_T_REFI);
       t_rl <= T_W'(DEF_T_RL);
+      t_faw <= T_W'(DEF_T_FAW);
       age_limit <= T_W'(DEF_AGE_LIMIT);
     end else if (write_access) begin
       case (addr_q)
@@ -131,6 +133,7 @@
         REG_T_RFC: t_rfc <= wdata_q[T_W-1:0];
         REG_T_REFI: t_refi <= wdata_q[REFI_W-1:0];
         REG_T_RL: t_rl <= wdata_q[T_W-1:0];
+        REG_T_FAW: t_faw <= wdata_q[T_W-1:0];
         REG_AGE_LIMIT: age_limit <= wdata_q[T_W-1:0];
         default: ;
       endcase
@@ -182,6 +185,7 @@
         REG_T_RFC: reg_rdata <= 32'(t_rfc);
         REG_T_REFI: reg_rdata <= 32'(t_refi);
         REG_T_RL: reg_rdata <= 32'(t_rl);
+        REG_T_FAW: reg_rdata <= 32'(t_faw);
         REG_AGE_LIMIT: reg_rdata <= 32'(age_limit);
         REG_ECC_CORRECTED: reg_rdata <= corrected_count;
         REG_ECC_UNCORRECTED: reg_rdata <= uncorrected_count;
