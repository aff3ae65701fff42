--- a/blackbox/tsv_array_model.sv
+++ b/blackbox/tsv_array_model.sv
@@ -13,7 +13,8 @@
   parameter int    T_RTW = 8,
   parameter int    T_RFC = 96,
   parameter int    T_REFI = 4875,
-  parameter int    T_RL = 6
+  parameter int    T_RL = 6,
+  parameter int    T_FAW = 20
 ) (
   input  logic         tsv_ck,
   input  logic         tsv_row_act,
@@ -53,6 +54,7 @@
   int t_rfc = T_RFC;
   int t_refi = T_REFI;
   int t_rl = T_RL;
+  int t_faw = T_FAW;
 
   // BANK STATE
   typedef enum logic [1:0] {UNKNOWN, IDLE, OPEN} bank_state_t;
@@ -66,6 +68,8 @@
   longint      last_write_beat [BANKS];
   longint      refresh_due [BANKS];
   longint      last_act_any = NEVER;
+  longint      recent_act [4];          // last four activates, oldest at recent_next
+  int          recent_next = 0;
   longint      last_col_any = NEVER;
   longint      last_rd_any = NEVER;
   longint      last_write_beat_any = NEVER;
@@ -82,6 +86,9 @@
       last_write_beat[b] = NEVER;
       refresh_due[b] = NEVER;
     end
+    for (int k = 0; k < 4; k++) begin
+      recent_act[k] = NEVER;
+    end
   end
 
   // STORED DATA
@@ -106,6 +113,7 @@
   int unsigned violations = 0;
   int unsigned startups = 0;
   longint      activates = 0;
+  longint      shortest_four = -NEVER;  // least span of four activates in a row
   longint      precharges = 0;
   longint      refreshes = 0;
   longint      reads = 0;
@@ -318,10 +326,16 @@
       check_gap("T_RC", last_act[bank], t_rc, bank);
       check_gap("T_RRD", last_act_any, t_rrd, bank);
       check_gap("T_RFC", last_ref[bank], t_rfc, bank);
+      check_gap("T_FAW from the fourth activate before", recent_act[recent_next], t_faw, bank);
+      if (cycle - recent_act[(recent_next + 1) % 4] < shortest_four) begin
+        shortest_four = cycle - recent_act[(recent_next + 1) % 4];
+      end
       state[bank] = OPEN;
       open_row[bank] = tsv_row_addr;
       last_act[bank] = cycle;
       last_act_any = cycle;
+      recent_act[recent_next] = cycle;
+      recent_next = (recent_next + 1) % 4;
     end
 
     // A precharge to an idle bank does nothing.
--- a/blackbox/models.mk
+++ b/blackbox/models.mk
@@ -9,16 +9,19 @@
 
 # BAD INPUTS
 # Each run takes one changed copy through the override folder and must fail: arrays that return
-# read data one cycle late, a vault that lets two activates come one cycle closer than T_RRD, and
-# a link transmitter that sends a second FLIT on a single credit. A copy equal to its original
-# fails the target, so a stale edit cannot pass unseen.
+# read data one cycle late, a vault that lets two activates come one cycle closer than T_RRD, a
+# link transmitter that sends a second FLIT on a single credit, and arrays whose four-activate
+# window is twice the vault's. A copy equal to its original fails the target, so a stale edit
+# cannot pass unseen.
 models_late_read_file := blackbox/tsv_array_model.sv
 models_late_read_edit := s/parameter int    T_RL = 6/parameter int    T_RL = 7/
 models_short_rrd_file := rtl/vault_bank_state.sv
 models_short_rrd_edit := s/(rrd_wait <= WAIT_W\(.\)(1))/(rrd_wait <= WAIT_W\1(2))/
 models_credit_file := rtl/kvc_link_tx.sv
 models_credit_edit := s/ && (credits\[COUNT_W-1:1\] != .0)//
-MODELS_BAD_CASES := late_read short_rrd credit
+models_long_faw_file := blackbox/tsv_array_model.sv
+models_long_faw_edit := s/parameter int    T_FAW = 20/parameter int    T_FAW = 40/
+MODELS_BAD_CASES := late_read short_rrd credit long_faw
 
 define models_bad_rule
 .PHONY: simulations-models-bad-$(1)
--- a/tests/blackbox_models/models_tb.sv
+++ b/tests/blackbox_models/models_tb.sv
@@ -450,6 +450,27 @@
     collect("writes");
   endtask
 
+  // Reads to eight idle banks of every vault at once, so that each vault fills its four-activate
+  // window and the arrays check the window at its edge.
+  task automatic activate_burst();
+    longint shortest [4];
+    int     window [4];
+    for (int v = 0; v < 4; v++) begin
+      for (int k = 0; k < 8; k++) begin
+        send_read(address(v, 2 * k, 40 + k, k, 0), 4);
+      end
+    end
+    collect("activate burst");
+    shortest = '{array0.shortest_four, array1.shortest_four, array2.shortest_four, array3.shortest_four};
+    window = '{array0.t_faw, array1.t_faw, array2.t_faw, array3.t_faw};
+    for (int v = 0; v < 4; v++) begin
+      if (shortest[v] >= window[v]) begin
+        fail($sformatf("activate burst: vault %0d never issued four activates inside one T_FAW of %0d cycles", v,
+                       window[v]));
+      end
+    end
+  endtask
+
   // Every request is sent before any response is taken. The responses then fill the partner's
   // receive buffer, and the quadrant must hold its transmit at zero credits. The buffer is then
   // drained one packet at a time, slowly, so that the quadrant often holds a single credit.
@@ -553,6 +574,7 @@
     check_read_latency();
 
     write_lines();
+    activate_burst();
     credit_stall();
     link_restart();
     read_back("read back after the restart");
@@ -577,14 +599,18 @@
     $display("ended at %0.1f us", $realtime / 1000.0);
     $display("phy: %0d FLITs sent, %0d received, %0d restarts, %0d errors", phy.flits_sent,
              phy.flits_received, phy.restarts, phy.errors);
-    $display("array0: %0d activates, %0d reads, %0d writes, %0d refreshes, %0d violations", array0.activates,
-             array0.reads, array0.writes, array0.refreshes, array0.violations);
-    $display("array1: %0d activates, %0d reads, %0d writes, %0d refreshes, %0d violations", array1.activates,
-             array1.reads, array1.writes, array1.refreshes, array1.violations);
-    $display("array2: %0d activates, %0d reads, %0d writes, %0d refreshes, %0d violations", array2.activates,
-             array2.reads, array2.writes, array2.refreshes, array2.violations);
-    $display("array3: %0d activates, %0d reads, %0d writes, %0d refreshes, %0d violations", array3.activates,
-             array3.reads, array3.writes, array3.refreshes, array3.violations);
+    $display("array0: %0d activates (shortest span of four %0d cycles), %0d reads, %0d writes, %0d refreshes, %0d violations",
+             array0.activates, array0.shortest_four, array0.reads, array0.writes, array0.refreshes,
+             array0.violations);
+    $display("array1: %0d activates (shortest span of four %0d cycles), %0d reads, %0d writes, %0d refreshes, %0d violations",
+             array1.activates, array1.shortest_four, array1.reads, array1.writes, array1.refreshes,
+             array1.violations);
+    $display("array2: %0d activates (shortest span of four %0d cycles), %0d reads, %0d writes, %0d refreshes, %0d violations",
+             array2.activates, array2.shortest_four, array2.reads, array2.writes, array2.refreshes,
+             array2.violations);
+    $display("array3: %0d activates (shortest span of four %0d cycles), %0d reads, %0d writes, %0d refreshes, %0d violations",
+             array3.activates, array3.shortest_four, array3.reads, array3.writes, array3.refreshes,
+             array3.violations);
     if (failures == 0 && phy.errors == 0 && array_violations() == 0) begin
       $display("MODELS PASS");
     end else begin
