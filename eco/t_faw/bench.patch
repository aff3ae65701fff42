--- a/tb/kvc_dram_model.sv
+++ b/tb/kvc_dram_model.sv
@@ -19,6 +19,11 @@
 
   typedef logic [27:0] dram_key_t;  // {row, bank, column}
 
+  // The four-activate window register is defined here, not taken from the package, so that the
+  // model still builds against release 1.0, which lacks it.
+  localparam logic [7:0] T_FAW_ADDR = 8'h12;
+  localparam int T_FAW_RESET = 20;
+
   localparam longint NEVER = -1000000;
 
   // TIMING, SET BY THE BENCH
@@ -35,6 +40,7 @@
   int t_rfc = DEF_T_RFC;
   int t_refi = DEF_T_REFI;
   int t_rl = DEF_T_RL;
+  int t_faw = T_FAW_RESET;
   bit refresh_check = 0;
   bit active = 0;              // commands are ignored until the vault's first reset has ended
   string name = "dram";
@@ -52,6 +58,8 @@
   longint refresh_deadline [BANKS];
   int unsigned refreshes [BANKS];
   longint last_act_any = NEVER;
+  longint recent_act [4];                   // last four activates, oldest at recent_next
+  int recent_next = 0;
   longint last_col_any = NEVER;
   longint last_rd_any = NEVER;
   longint last_wr_end_any = NEVER;
@@ -69,6 +77,9 @@
   int closed_bank [$];
   logic [17:0] closed_row [$];
   int unsigned line_reads [logic [25:0]];
+  bit log_activates = 0;
+  longint activate_cycle [$];               // activates while log_activates is set
+  int activate_bank [$];
 
   typedef struct packed {
     longint       cycle;
@@ -116,6 +127,9 @@
       refresh_deadline[b] = 0;
       refreshes[b] = 0;
     end
+    for (int k = 0; k < 4; k++) begin
+      recent_act[k] = NEVER;
+    end
   end
 
   function automatic void breach(input string text);
@@ -125,8 +139,8 @@
 
   // A rule whose first command came before a register change is held to the smaller of the two
   // values, because the vault may time a command already under way with either.
-  int value_before [16];
-  longint changed_at [16];
+  int value_before [32];
+  longint changed_at [32];
 
   function automatic void check_gap(input string rule, input longint since, input int limit,
                                     input int bank, input int register = 0);
@@ -155,6 +169,7 @@
       REG_T_RTW: return t_rtw;
       REG_T_RFC: return t_rfc;
       REG_T_REFI: return t_refi;
+      T_FAW_ADDR: return t_faw;
       default: return t_rl;
     endcase
   endfunction
@@ -175,6 +190,7 @@
       REG_T_RTW: t_rtw = value;
       REG_T_RFC: t_rfc = value;
       REG_T_REFI: t_refi = value;
+      T_FAW_ADDR: t_faw = value;
       default: t_rl = value;
     endcase
   endfunction
@@ -338,10 +354,17 @@
         check_gap("tRC", last_act[bank], t_rc, bank, REG_T_RC);
         check_gap("tRRD", last_act_any, t_rrd, bank, REG_T_RRD);
         check_gap("tRFC", last_ref[bank], t_rfc, bank, REG_T_RFC);
+        check_gap("T_FAW from the fourth activate before", recent_act[recent_next], t_faw, bank, T_FAW_ADDR);
         bank_state[bank] = BANK_OPEN;
         open_row[bank] = tsv_row_addr;
         last_act[bank] = cycle;
         last_act_any = cycle;
+        recent_act[recent_next] = cycle;
+        recent_next = (recent_next + 1) % 4;
+        if (log_activates) begin
+          activate_cycle.push_back(cycle);
+          activate_bank.push_back(bank);
+        end
       end
       if (tsv_row_pre) begin
         if (bank_state[bank] == BANK_OPEN && cycle > quiet_last + BANKS) begin
--- a/tb/kvc_vault_tb.sv
+++ b/tb/kvc_vault_tb.sv
@@ -33,6 +33,23 @@
   endfunction
 
   // TIMING REGISTERS
+  // T_FAW is defined here, not taken from the package, so that the bench still builds against
+  // release 1.0, which lacks the register.
+  localparam logic [7:0] T_FAW_ADDR = 8'h12;
+  localparam int T_FAW_RESET = 20;
+  localparam int TIMING_REGISTERS = 14;
+
+  // 0x02 to 0x0e, then T_FAW
+  function automatic logic [7:0] timing_register(input int index);
+    /* verilator no_inline_task */
+    return index < 13 ? REG_T_RCD + 8'(index) : T_FAW_ADDR;
+  endfunction
+
+  function automatic bit is_timing(input logic [7:0] addr);
+    /* verilator no_inline_task */
+    return (addr >= REG_T_RCD && addr <= REG_T_RL) || addr == T_FAW_ADDR;
+  endfunction
+
   function automatic int default_of(input int addr);
     /* verilator no_inline_task */
     case (addr)
@@ -49,6 +66,7 @@
       REG_T_RFC: return DEF_T_RFC;
       REG_T_REFI: return DEF_T_REFI;
       REG_T_RL: return DEF_T_RL;
+      T_FAW_ADDR: return T_FAW_RESET;
       REG_AGE_LIMIT: return DEF_AGE_LIMIT;
       default: return 0;
     endcase
@@ -492,7 +510,7 @@
     if (reg_busy) begin
       if (reg_ack && reg_valid) begin
         reg_last_read = reg_rdata;
-        if (reg_op_write[0] && reg_op_addr[0] >= REG_T_RCD && reg_op_addr[0] <= REG_T_RL) begin
+        if (reg_op_write[0] && is_timing(reg_op_addr[0])) begin
           model_timing(reg_op_addr[0], int'(reg_op_data[0]));
         end
         if (reg_op_write[0] && reg_op_addr[0] == REG_AGE_LIMIT) begin
@@ -567,14 +585,14 @@
     if (addr == REG_T_REFI && dram.refresh_check) begin
       dram.restart_refresh(dram.t_refi > value ? dram.t_refi : value);
     end
-    if (addr >= REG_T_RCD && addr <= REG_T_RL) begin
+    if (is_timing(addr)) begin
       dram.set_timing(addr, value);
     end
   endfunction
 
   function automatic void default_timing();
-    for (int addr = REG_T_RCD; addr <= REG_T_RL; addr++) begin
-      model_timing(8'(addr), default_of(addr));
+    for (int index = 0; index < TIMING_REGISTERS; index++) begin
+      model_timing(timing_register(index), default_of(timing_register(index)));
     end
   endfunction
 
@@ -590,29 +608,41 @@
   endtask
 
   task automatic restore_timing();
-    for (int addr = REG_T_RCD; addr <= REG_T_RL; addr++) begin
-      set_timing(8'(addr), default_of(addr));
+    for (int index = 0; index < TIMING_REGISTERS; index++) begin
+      set_timing(timing_register(index), default_of(timing_register(index)));
     end
     reg_sync();
   endtask
 
+  // Most windows bind (above 4 x T_RRD), a few reach up to 255, and a few never bind.
+  function automatic int random_window(input int rrd);
+    case (rng.below(8))
+      0: return rng.range(1, 4 * rrd);
+      1: return rng.range(4 * rrd + 1, 255);
+      default: return rng.range(4 * rrd + 1, 4 * rrd + 24);
+    endcase
+  endfunction
+
   task automatic random_timing();
+    int rrd;
     set_timing(REG_T_RCD, rng.range(3, 16));
     set_timing(REG_T_RP, rng.range(3, 16));
     set_timing(REG_T_RAS, rng.range(8, 32));
     set_timing(REG_T_RC, rng.range(12, 48));
     set_timing(REG_T_CCD, rng.range(1, 6));
-    set_timing(REG_T_RRD, rng.range(1, 8));
+    rrd = rng.range(1, 8);
+    set_timing(REG_T_RRD, rrd);
     set_timing(REG_T_WR, rng.range(2, 16));
     set_timing(REG_T_RTP, rng.range(2, 10));
     set_timing(REG_T_WTR, rng.range(2, 10));
     set_timing(REG_T_RTW, rng.range(6, 14));
     set_timing(REG_T_RFC, rng.range(20, 96));
     set_timing(REG_T_RL, rng.range(2, RL_MAX));
+    set_timing(T_FAW_ADDR, random_window(rrd));
     reg_sync();
-    $display("timing: tRCD %0d tRP %0d tRAS %0d tRC %0d tCCD %0d tRRD %0d tWR %0d tRTP %0d tWTR %0d tRTW %0d tRFC %0d RL %0d",
+    $display("timing: tRCD %0d tRP %0d tRAS %0d tRC %0d tCCD %0d tRRD %0d tWR %0d tRTP %0d tWTR %0d tRTW %0d tRFC %0d RL %0d tFAW %0d",
              dram.t_rcd, dram.t_rp, dram.t_ras, dram.t_rc, dram.t_ccd, dram.t_rrd, dram.t_wr, dram.t_rtp, dram.t_wtr,
-             dram.t_rtw, dram.t_rfc, dram.t_rl);
+             dram.t_rtw, dram.t_rfc, dram.t_rl, dram.t_faw);
   endtask
 
   // DIVIDER PHASE AT THE PORT
@@ -798,6 +828,7 @@
     reg_hold = 0;
     reg_expect(REG_ID, VAULT_ID, "ID during start-up");
     reg_expect(REG_T_RCD, DEF_T_RCD, "T_RCD during start-up");
+    reg_expect(T_FAW_ADDR, T_FAW_RESET, "T_FAW during start-up");
     wait_ready();
     repeat (3) @(posedge ck_core);
     if (first_accept_after(ready_cycle - 1) < ready_cycle - 1 || first_accept_after(ready_cycle - 1) > ready_cycle + 1) begin
@@ -1609,16 +1640,32 @@
     drain(6000, "read back");
   endtask
 
+  function automatic logic [31:0] field_pattern(input logic [7:0] addr, input int round);
+    if (addr == REG_T_REFI) begin
+      return round == 0 ? 32'h1555 : 32'h0aaa;
+    end
+    if (addr == REG_T_RL) begin
+      return round == 0 ? 32'd33 : 32'd3;
+    end
+    return (round == 0 ? 32'h00a5 : 32'h005a) ^ 32'(addr);
+  endfunction
+
   task automatic test_regs();
     logic [31:0] value;
     logic [7:0] unknown_addr [4];
-    int programmed [13];
+    logic [7:0] fields [$];
+    int programmed [TIMING_REGISTERS];
+
+    for (int index = 0; index < TIMING_REGISTERS; index++) begin
+      fields.push_back(timing_register(index));
+    end
+    fields.push_back(REG_AGE_LIMIT);
 
     quiesce();
     reg_expect(REG_ID, VAULT_ID, "ID");
     reg_expect(REG_STATUS, 32'h0000_0003, "STATUS idle");
-    for (int addr = REG_T_RCD; addr <= REG_AGE_LIMIT; addr++) begin
-      reg_expect(8'(addr), 32'(default_of(addr)), "reset value");
+    foreach (fields[i]) begin
+      reg_expect(fields[i], 32'(default_of(fields[i])), fields[i] == T_FAW_ADDR ? "T_FAW reset value" : "reset value");
     end
     reg_expect(REG_ECC_CORRECTED, 0, "reset value");
     reg_expect(REG_ECC_UNCORRECTED, 0, "reset value");
@@ -1628,7 +1675,7 @@
     reg_write_word(REG_STATUS, 32'h0);
     reg_expect(REG_ID, VAULT_ID, "ID after write");
     reg_expect(REG_STATUS, 32'h0000_0003, "STATUS after write");
-    unknown_addr = '{8'h12, 8'h20, 8'h80, 8'hff};
+    unknown_addr = '{8'h13, 8'h20, 8'h80, 8'hff};
     foreach (unknown_addr[i]) begin
       reg_write_word(unknown_addr[i], 32'hdead_beef);
       reg_expect(unknown_addr[i], 32'h0, "unknown address");
@@ -1639,34 +1686,29 @@
     reg_sync();
     dram.refresh_check = 0;
     for (int round = 0; round < 2; round++) begin
-      for (int addr = REG_T_RCD; addr <= REG_AGE_LIMIT; addr++) begin
-        value = addr == REG_T_REFI ? (round == 0 ? 32'h1555 : 32'h0aaa) :
-                addr == REG_T_RL ? (round == 0 ? 32'd33 : 32'd3) :
-                (round == 0 ? 32'h00a5 : 32'h005a) ^ 32'(addr);
-        reg_write_word(8'(addr), value);
-      end
-      for (int addr = REG_T_RCD; addr <= REG_AGE_LIMIT; addr++) begin
-        value = addr == REG_T_REFI ? (round == 0 ? 32'h1555 : 32'h0aaa) :
-                addr == REG_T_RL ? (round == 0 ? 32'd33 : 32'd3) :
-                (round == 0 ? 32'h00a5 : 32'h005a) ^ 32'(addr);
-        reg_expect(8'(addr), value, "written value");
+      foreach (fields[i]) begin
+        reg_write_word(fields[i], field_pattern(fields[i], round));
+      end
+      foreach (fields[i]) begin
+        reg_expect(fields[i], field_pattern(fields[i], round), "written value");
       end
     end
     reg_write_word(REG_AGE_LIMIT, DEF_AGE_LIMIT);
     reg_expect(REG_ID, VAULT_ID, "ID after writes");
     restore_timing();
     reg_expect(REG_T_REFI, DEF_T_REFI, "restored");
+    reg_expect(T_FAW_ADDR, T_FAW_RESET, "restored");
     reg_sync();
     dram.restart_refresh(2 * DEF_T_REFI);
     quiesce();
 
     // traffic on programmed timing
-    programmed = '{13, 11, 27, 41, 3, 7, 14, 8, 9, 12, 50, 4875, 11};
-    for (int addr = REG_T_RCD; addr <= REG_T_RL; addr++) begin
-      set_timing(8'(addr), programmed[addr - REG_T_RCD]);
+    programmed = '{13, 11, 27, 41, 3, 7, 14, 8, 9, 12, 50, 4875, 11, 37};
+    for (int index = 0; index < TIMING_REGISTERS; index++) begin
+      set_timing(timing_register(index), programmed[index]);
     end
-    for (int addr = REG_T_RCD; addr <= REG_T_RL; addr++) begin
-      reg_expect(8'(addr), programmed[addr - REG_T_RCD], "programmed timing");
+    for (int index = 0; index < TIMING_REGISTERS; index++) begin
+      reg_expect(timing_register(index), programmed[index], "programmed timing");
     end
     reg_sync();
     random_traffic(400, 6, 3, 4, 0);
@@ -1705,6 +1747,258 @@
     drain(6000, "read back");
   endtask
 
+  // FOUR-ACTIVATE WINDOW
+  // Each round starts with a core reset, which leaves every bank idle but bank 15, opened by the
+  // first request after it, and takes its timing writes after the quiet time. A set of 64-byte
+  // reads to idle banks then goes out just after a refresh, so that no refresh falls among them
+  // and neither the refreshed bank nor the next one due is used. The reads are queued together,
+  // so that their activates wait on each other.
+  bit faw_used [BANKS];
+  int faw_sets = 0;
+
+  task automatic faw_round(input int rrd, input int window);
+    core_reset(RESET_CYCLES, make_read(address(15, 990, 0, 0), 4, '0));
+    drain(6000, "before a four-activate round");
+    repeat (TIMING_QUIET + 10) @(posedge tsv_ck);
+    if (rrd != DEF_T_RRD) begin
+      set_timing(REG_T_RRD, rrd);
+    end
+    if (window != T_FAW_RESET) begin
+      set_timing(T_FAW_ADDR, window);
+    end
+    reg_sync();
+    faw_used = '{default: 0};
+    faw_used[15] = 1;
+  endtask
+
+  // The activate cycles are counted from the DRAM cycle in which the reads were queued.
+  task automatic faw_reads(input int count, output longint activates [$]);
+    int refreshes;
+    int refreshed;
+    int bank;
+    int waited;
+    longint start;
+    int banks [$];
+    string text;
+
+    refreshes = dram.refresh_cycle.size();
+    waited = 0;
+    while (dram.refresh_cycle.size() == refreshes && waited < 2 * DEF_T_REFI / 16) begin
+      @(negedge tsv_ck);
+      waited++;
+    end
+    if (dram.refresh_cycle.size() == refreshes) begin
+      fail("four-activate window: no refresh in an idle vault to start the reads from");
+    end
+    refreshed = dram.refresh_bank[dram.refresh_bank.size() - 1];
+    for (int offset = 2; offset < BANKS && banks.size() < count; offset++) begin
+      bank = (refreshed + offset) % BANKS;
+      if (!faw_used[bank]) begin
+        banks.push_back(bank);
+        faw_used[bank] = 1;
+      end
+    end
+    if (banks.size() < count) begin
+      fail($sformatf("four-activate window: %0d idle banks left for %0d reads", banks.size(), count));
+    end
+
+    dram.activate_cycle.delete();
+    dram.activate_bank.delete();
+    dram.log_activates = 1;
+    start = dram.cycle;
+    faw_sets++;
+    foreach (banks[i]) begin
+      send_read(address(banks[i], 600 + faw_sets, i, 0), 4);
+    end
+    drain(6000, "four-activate reads");
+    dram.log_activates = 0;
+    activates.delete();
+    foreach (dram.activate_cycle[i]) begin
+      activates.push_back(dram.activate_cycle[i] - start);
+    end
+    text = "";
+    foreach (activates[i]) begin
+      text = {text, $sformatf(" %0d (bank %0d)", activates[i], dram.activate_bank[i])};
+    end
+    $display("T_RRD %0d, T_FAW %0d: activates in cycles%s", dram.t_rrd, dram.t_faw, text);
+    if (activates.size() != banks.size()) begin
+      fail($sformatf("four-activate window: %0d activates for reads to %0d idle banks", activates.size(), banks.size()));
+    end
+  endtask
+
+  // smallest distance from an activate to the third after it
+  function automatic longint shortest_four(input longint activates [$]);
+    longint shortest;
+    shortest = 1_000_000;
+    for (int i = 0; i + 3 < activates.size(); i++) begin
+      if (activates[i + 3] - activates[i] < shortest) begin
+        shortest = activates[i + 3] - activates[i];
+      end
+    end
+    return shortest;
+  endfunction
+
+  function automatic string cycles_text(input longint activates [$]);
+    string text;
+    text = "";
+    foreach (activates[i]) begin
+      text = {text, $sformatf("%s%0d", i == 0 ? "" : " ", activates[i])};
+    end
+    return text;
+  endfunction
+
+  function automatic bit same_cycles(input longint first [$], input longint second [$]);
+    bit same;
+    same = first.size() == second.size();
+    foreach (first[i]) begin
+      same = same && i < second.size() && first[i] == second[i];
+    end
+    return same;
+  endfunction
+
+  // Four activates inside one window, so that the fifth had to wait for it.
+  function automatic void expect_full_window(input longint activates [$], input int window, input string what);
+    if (shortest_four(activates) >= window) begin
+      fail($sformatf("T_FAW %0d, %s: no four activates inside one window (cycles %s), so the window was never full",
+                     window, what, cycles_text(activates)));
+    end
+  endfunction
+
+  // A window of at most 4 x T_RRD delays no activate, so the reads go as with T_FAW 1.
+  function automatic void expect_undelayed(input longint activates [$], input longint unbound [$], input int window);
+    bit same;
+    same = activates.size() == unbound.size();
+    foreach (activates[i]) begin
+      same = same && i < unbound.size() && activates[i] == unbound[i];
+    end
+    if (!same) begin
+      fail($sformatf("T_FAW %0d, at most 4 x T_RRD, delayed activates: cycles %s, against %s with T_FAW 1", window,
+                     cycles_text(activates), cycles_text(unbound)));
+    end
+  endfunction
+
+  // Four activates at T_RRD 1 load every window counter, and a core reset follows the fourth at
+  // once. Five reads to idle banks then go in as the reset ends, and their activate cycles are
+  // counted from the DRAM cycle before the reset.
+  task automatic faw_reset_reads(input int window, output longint activates [$]);
+    longint start;
+    int waited;
+
+    faw_round(1, window);
+    dram.activate_cycle.delete();
+    dram.activate_bank.delete();
+    dram.log_activates = 1;
+    for (int k = 0; k < 4; k++) begin
+      send_read(address(4 + k, 700, k, 0), 4);
+    end
+    waited = 0;
+    while (dram.activate_cycle.size() < 4 && waited < 1000) begin
+      @(posedge tsv_ck);
+      waited++;
+    end
+    if (dram.activate_cycle.size() < 4) begin
+      fail($sformatf("T_FAW %0d: %0d activates for four reads to idle banks before a core reset", window,
+                     dram.activate_cycle.size()));
+    end
+
+    dram.activate_cycle.delete();
+    dram.activate_bank.delete();
+    start = dram.cycle;
+    core_reset(RESET_CYCLES, make_read(address(8, 701, 0, 0), 4, '0));
+    for (int k = 1; k < 5; k++) begin
+      send_read(address(8 + k, 701, k, 0), 4);
+    end
+    drain(6000, "reads after a core reset");
+    dram.log_activates = 0;
+    activates.delete();
+    foreach (dram.activate_cycle[i]) begin
+      activates.push_back(dram.activate_cycle[i] - start);
+    end
+    $display("T_FAW %0d before a core reset: activates after it in cycles %s", window, cycles_text(activates));
+  endtask
+
+  task automatic test_faw();
+    longint unbound [$];
+    longint activates [$];
+    int rrds [2];
+
+    // The reset values with every bank idle, straight after power-up or else after a core reset.
+    // The reset is left out where it can be, so that a vault without the window fails on the DRAM
+    // model's rule rather than on the register read after the reset.
+    if (dram.activates == 0) begin
+      faw_used = '{default: 0};
+    end else begin
+      faw_round(DEF_T_RRD, T_FAW_RESET);
+    end
+    faw_reads(8, activates);
+    expect_full_window(activates, T_FAW_RESET, "reset values");
+
+    // windows at 1, 4 x T_RRD and 4 x T_RRD + 1, at T_RRD 1 and 4
+    rrds = '{1, DEF_T_RRD};
+    foreach (rrds[k]) begin
+      int rrd;
+      rrd = rrds[k];
+      faw_round(rrd, 1);
+      faw_reads(8, unbound);
+      faw_round(rrd, 4 * rrd);
+      faw_reads(8, activates);
+      expect_undelayed(activates, unbound, 4 * rrd);
+      faw_round(rrd, 4 * rrd + 1);
+      faw_reads(8, activates);
+      if (shortest_four(unbound) < 4 * rrd + 1) begin
+        expect_full_window(activates, 4 * rrd + 1, "four activates fit without it");
+      end
+    end
+
+    // the reset value at T_RRD 1
+    faw_round(1, T_FAW_RESET);
+    faw_reads(8, activates);
+    expect_full_window(activates, T_FAW_RESET, "T_RRD 1");
+
+    // The largest window, then the reset value written after the quiet time, which the second
+    // set of reads must not wait for.
+    faw_round(1, 255);
+    faw_reads(5, activates);
+    expect_full_window(activates, 255, "T_RRD 1");
+    quiesce();
+    set_timing(T_FAW_ADDR, T_FAW_RESET);
+    reg_sync();
+    faw_reads(5, activates);
+    if (activates.size() >= 5 && activates[4] - activates[0] >= 255) begin
+      fail($sformatf("T_FAW written from 255 to %0d: the fifth activate still came %0d cycles after the first",
+                     T_FAW_RESET, activates[4] - activates[0]));
+    end
+
+    // the reset value, then the largest window written after the quiet time
+    faw_round(1, T_FAW_RESET);
+    faw_reads(5, activates);
+    quiesce();
+    set_timing(T_FAW_ADDR, 255);
+    reg_sync();
+    faw_reads(5, activates);
+    expect_full_window(activates, 255, "written after the quiet time");
+
+    // A core reset from T_FAW 255 brings back the reset values, T_RRD 4 and T_FAW 20, at which
+    // activates to different banks may come in cycles 0, 4, 8, 12 and then 20.
+    faw_round(DEF_T_RRD, T_FAW_RESET);
+    faw_reads(8, activates);
+    expect_full_window(activates, T_FAW_RESET, "reset values");
+    if (activates.size() >= 5 && activates[4] - activates[0] >= 255) begin
+      fail($sformatf("T_FAW after a core reset from 255: the fifth activate came %0d cycles after the first",
+                     activates[4] - activates[0]));
+    end
+
+    // A core reset clears the window. The start-up is shorter than the largest window, so four
+    // activates at T_FAW 255 just before the reset must leave the activates after it as they are
+    // after one at T_FAW 20.
+    faw_reset_reads(T_FAW_RESET, unbound);
+    faw_reset_reads(255, activates);
+    if (!same_cycles(activates, unbound)) begin
+      fail($sformatf("T_FAW 255 before a core reset delayed the activates after it: cycles %s, against %s from T_FAW %0d",
+                     cycles_text(activates), cycles_text(unbound), T_FAW_RESET));
+    end
+  endtask
+
   // INTAKE DEPTH
   // With rsp_ready low the window fills, the response path takes the first responses and frees
   // their entries, and the requests after them back up into the intake.
@@ -1809,13 +2103,16 @@
       "reset": test_reset();
       "refresh": test_refresh();
       "starve": test_starve();
-      // The intake rounds count request FLITs from the reset, so they come first.
+      // The intake rounds count request FLITs from the reset, so they come first. The bench may
+      // have no more than twelve runs, so the four-activate rounds go into this one as well.
       "regs": begin
         test_intake();
         test_regs();
+        test_faw();
       end
       "errors": test_errors();
       "intake": test_intake();
+      "faw": test_faw();
       default: fail($sformatf("unknown test %s", test));
     endcase
 
--- a/tb/kvc_quadrant_tb.sv
+++ b/tb/kvc_quadrant_tb.sv
@@ -2,6 +2,11 @@
 
   import kvc_pkg::*;
 
+  // T_FAW is defined here, not taken from the package, so that the bench still builds against
+  // release 1.0, which lacks the register.
+  localparam logic [7:0] T_FAW_ADDR = 8'h12;
+  localparam int T_FAW_RESET = 20;
+
   // ADDRESSES
   function automatic logic [ADDR_W-1:0] address(input int vault, input int bank, input int row, input int line,
                                                 input int beat);
@@ -1177,6 +1182,7 @@
       REG_T_RFC: return DEF_T_RFC;
       REG_T_REFI: return DEF_T_REFI;
       REG_T_RL: return DEF_T_RL;
+      T_FAW_ADDR: return T_FAW_RESET;
       REG_AGE_LIMIT: return DEF_AGE_LIMIT;
       REG_ID: return VAULT_ID;
       REG_STATUS: return 32'h0000_0003;
@@ -1205,6 +1211,12 @@
   task automatic test_cfg();
     logic [31:0] written [$];
     logic [31:0] read [$];
+    logic [7:0] fields [$];
+
+    for (int register = REG_T_RCD; register <= REG_AGE_LIMIT; register++) begin
+      fields.push_back(8'(register));
+    end
+    fields.push_back(T_FAW_ADDR);
 
     cfg_expect({3'd0, QREG_ID}, QUADRANT_ID, "quadrant ID");
     cfg_expect({3'd0, QREG_STATUS}, 32'h0000_001f, "quadrant STATUS");
@@ -1225,6 +1237,7 @@
       for (int register = REG_ID; register <= REG_ECC_UNCORRECTED; register++) begin
         cfg_expect({3'(4 + vault), 8'(register)}, 32'(reset_value(register)), "vault register reset value");
       end
+      cfg_expect({3'(4 + vault), T_FAW_ADDR}, T_FAW_RESET, "vault T_FAW reset value");
       cfg_write_word({3'(4 + vault), REG_AGE_LIMIT}, 32'(20 + vault));
     end
     for (int vault = 0; vault < 4; vault++) begin
@@ -1239,17 +1252,19 @@
     // it is. No request is sent meanwhile, so the patterns time nothing but refreshes.
     repeat (700) @(posedge ck_core);
     for (int vault = 0; vault < 4; vault++) begin
-      for (int register = REG_T_RCD; register <= REG_AGE_LIMIT; register++) begin
-        field_patterns(register, written, read);
+      foreach (fields[k]) begin
+        field_patterns(fields[k], written, read);
         foreach (written[i]) begin
-          cfg_write_word({3'(4 + vault), 8'(register)}, written[i]);
-          cfg_expect({3'(4 + vault), 8'(register)}, read[i], "vault register pattern");
+          cfg_write_word({3'(4 + vault), fields[k]}, written[i]);
+          cfg_expect({3'(4 + vault), fields[k]}, read[i], "vault register pattern");
         end
-        cfg_write_word({3'(4 + vault), 8'(register)}, 32'(reset_value(register)));
+        cfg_write_word({3'(4 + vault), fields[k]}, 32'(reset_value(fields[k])));
       end
       cfg_write_word({3'(4 + vault), REG_AGE_LIMIT}, 32'(20 + vault));
-      for (int register = REG_T_RCD; register <= REG_T_RL; register++) begin
-        cfg_expect({3'(4 + vault), 8'(register)}, 32'(reset_value(register)), "vault timing register");
+      foreach (fields[k]) begin
+        if (fields[k] != REG_AGE_LIMIT) begin
+          cfg_expect({3'(4 + vault), fields[k]}, 32'(reset_value(fields[k])), "vault timing register");
+        end
       end
       cfg_write_word({3'(4 + vault), 8'h30}, 32'hffff_ffff);
       cfg_expect({3'(4 + vault), 8'h30}, 32'h0, "unknown vault word");
