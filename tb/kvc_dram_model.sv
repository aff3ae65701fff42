module kvc_dram_model (
  input  logic         tsv_ck,
  input  logic         tsv_row_act,
  input  logic         tsv_row_pre,
  input  logic         tsv_row_ref,
  input  logic [3:0]   tsv_row_bank,
  input  logic [17:0]  tsv_row_addr,
  input  logic         tsv_col_rd,
  input  logic         tsv_col_wr,
  input  logic [3:0]   tsv_col_bank,
  input  logic [5:0]   tsv_col_addr,
  input  logic [1:0]   tsv_col_beats,
  input  logic [143:0] tsv_wdata,
  output logic [143:0] tsv_rdata,
  output logic         tsv_rdata_valid
);

  import kvc_pkg::*;

  typedef logic [27:0] dram_key_t;  // {row, bank, column}

  // The four-activate window register is defined here, not taken from the package, so that the
  // model still builds against release 1.0, which lacks it.
  localparam logic [7:0] T_FAW_ADDR = 8'h12;
  localparam int T_FAW_RESET = 20;

  localparam longint NEVER = -1000000;

  // TIMING, SET BY THE BENCH
  int t_rcd = DEF_T_RCD;
  int t_rp = DEF_T_RP;
  int t_ras = DEF_T_RAS;
  int t_rc = DEF_T_RC;
  int t_ccd = DEF_T_CCD;
  int t_rrd = DEF_T_RRD;
  int t_wr = DEF_T_WR;
  int t_rtp = DEF_T_RTP;
  int t_wtr = DEF_T_WTR;
  int t_rtw = DEF_T_RTW;
  int t_rfc = DEF_T_RFC;
  int t_refi = DEF_T_REFI;
  int t_rl = DEF_T_RL;
  int t_faw = T_FAW_RESET;
  bit refresh_check = 0;
  bit active = 0;              // commands are ignored until the vault's first reset has ended
  string name = "dram";

  // STATE
  typedef enum logic [1:0] {BANK_UNKNOWN, BANK_IDLE, BANK_OPEN} bank_state_t;

  bank_state_t bank_state [BANKS];
  logic [17:0] open_row [BANKS];
  longint last_act [BANKS];
  longint last_pre [BANKS];
  longint last_rd [BANKS];
  longint last_wr_end [BANKS];
  longint last_ref [BANKS];
  longint refresh_deadline [BANKS];
  int unsigned refreshes [BANKS];
  longint last_act_any = NEVER;
  longint recent_act [4];                   // last four activates, oldest at recent_next
  int recent_next = 0;
  longint last_col_any = NEVER;
  longint last_rd_any = NEVER;
  longint last_wr_end_any = NEVER;
  int last_col_beats = 1;

  logic [143:0] memory [dram_key_t];
  logic [143:0] returned_flip [dram_key_t];
  int unsigned line_writes [logic [25:0]];  // {row, bank, column[5:2]}
  longint refresh_cycle [$];                // every refresh, for spacing checks
  int refresh_bank [$];
  bit log_columns = 0;
  longint column_cycle [$];                 // column commands while log_columns is set
  int column_bank [$];
  logic [17:0] column_row [$];
  int column_line [$];
  longint closed_cycle [$];                 // precharges that closed an open row
  int closed_bank [$];
  logic [17:0] closed_row [$];
  longint closed_opened [$];                // activate of each closed row
  int unsigned line_reads [logic [25:0]];
  bit log_activates = 0;
  longint activate_cycle [$];               // activates while log_activates is set
  int activate_bank [$];

  typedef struct packed {
    longint       cycle;
    dram_key_t    key;
    logic         check_code;
  } write_beat_t;

  typedef struct packed {
    longint       cycle;
    logic [143:0] data;
  } read_beat_t;

  write_beat_t write_queue [$];
  read_beat_t read_queue [$];

  longint cycle = 0;
  longint quiet_first = 0;
  longint quiet_last = -1;
  longint read_beats = 0;
  longint write_beats = 0;
  longint reads = 0;
  longint writes = 0;
  longint activates = 0;
  int unsigned errors = 0;
  logic [31:0] noise = 32'h1234_5678;

  // READ DATA DRIVE
  // The pins carry read_data and read_valid, inverted while noise_on is set.
  logic [143:0] read_data = '0;
  logic         read_valid = 1'b0;
  bit           noise_on = 0;

  assign tsv_rdata = noise_on ? ~read_data : read_data;
  assign tsv_rdata_valid = noise_on ? ~read_valid : read_valid;

  initial begin
    for (int b = 0; b < BANKS; b++) begin
      bank_state[b] = BANK_UNKNOWN;
      open_row[b] = '0;
      last_act[b] = NEVER;
      last_pre[b] = NEVER;
      last_rd[b] = NEVER;
      last_wr_end[b] = NEVER;
      last_ref[b] = NEVER;
      refresh_deadline[b] = 0;
      refreshes[b] = 0;
    end
    for (int k = 0; k < 4; k++) begin
      recent_act[k] = NEVER;
    end
  end

  function automatic void breach(input string text);
    errors++;
    $error("%s: cycle %0d: %s", name, cycle, text);
  endfunction

  // A rule whose first command came before a register change is held to the smaller of the two
  // values, because the vault may time a command already under way with either.
  int value_before [32];
  longint changed_at [32];

  function automatic void check_gap(input string rule, input longint since, input int limit,
                                    input int bank, input int register = 0);
    int least;
    least = limit;
    if (register > 0 && since < changed_at[register] && value_before[register] < least) begin
      least = value_before[register];
    end
    if (cycle - since < least) begin
      breach($sformatf("%s breached on bank %0d: %0d cycles, %0d required", rule, bank, cycle - since,
                       least));
    end
  endfunction

  function automatic int timing_value(input int register);
    case (register)
      REG_T_RCD: return t_rcd;
      REG_T_RP: return t_rp;
      REG_T_RAS: return t_ras;
      REG_T_RC: return t_rc;
      REG_T_CCD: return t_ccd;
      REG_T_RRD: return t_rrd;
      REG_T_WR: return t_wr;
      REG_T_RTP: return t_rtp;
      REG_T_WTR: return t_wtr;
      REG_T_RTW: return t_rtw;
      REG_T_RFC: return t_rfc;
      REG_T_REFI: return t_refi;
      T_FAW_ADDR: return t_faw;
      default: return t_rl;
    endcase
  endfunction

  // The refresh interval that straddles a T_REFI write, or begins before the first turn after it,
  // is held to the larger value. That turn comes within the old P.
  longint refi_larger_until = 0;
  int refi_larger = 0;

  function automatic void set_timing(input int register, input int value);
    int period_before;
    int offset_before;
    int recovery_before;
    if (value == timing_value(register)) begin
      return;
    end
    period_before = refresh_period(t_refi);
    offset_before = due_offset();
    recovery_before = refresh_recovery();
    if (register == REG_T_REFI && value > t_refi) begin
      for (int b = 0; b < BANKS; b++) begin
        refresh_deadline[b] += value - t_refi;
      end
    end
    if (register == REG_T_REFI) begin
      refi_larger = value > t_refi ? value : t_refi;
      refi_larger_until = cycle + period_before + 1;
    end
    value_before[register] = timing_value(register);
    changed_at[register] = cycle + 1;
    case (register)
      REG_T_RCD: t_rcd = value;
      REG_T_RP: t_rp = value;
      REG_T_RAS: t_ras = value;
      REG_T_RC: t_rc = value;
      REG_T_CCD: t_ccd = value;
      REG_T_RRD: t_rrd = value;
      REG_T_WR: t_wr = value;
      REG_T_RTP: t_rtp = value;
      REG_T_WTR: t_wtr = value;
      REG_T_RTW: t_rtw = value;
      REG_T_RFC: t_rfc = value;
      REG_T_REFI: t_refi = value;
      T_FAW_ADDR: t_faw = value;
      default: t_rl = value;
    endcase

    // The new schedule starts at the first turn after the write. No refresh of an older turn may
    // anchor it.
    schedule_pause(period_before + (offset_before > due_offset() ? offset_before : due_offset()) +
                   (recovery_before > refresh_recovery() ? recovery_before : refresh_recovery()) + 24);
  endfunction

  // SEC-DED CHECK
  // Hsiao (72,64): data bit j takes the j-th odd-weight column, the 56 of weight 3 in rising
  // order first, then the lowest 8 of weight 5. Check bit i is the unit column.
  logic [63:0] check_mask [8];

  function automatic logic [7:0] hsiao_column(input int data_bit);
    int seen;
    seen = 0;
    for (int weight = 3; weight <= 5; weight += 2) begin
      for (int value = 0; value < 256; value++) begin
        if ($countones(8'(value)) == weight) begin
          if (seen == data_bit) begin
            return 8'(value);
          end
          seen++;
        end
      end
    end
    return 8'h00;
  endfunction

  initial begin
    logic [7:0] column;
    for (int j = 0; j < 64; j++) begin
      column = hsiao_column(j);
      for (int i = 0; i < 8; i++) begin
        check_mask[i][j] = column[i];
      end
    end
  end

  function automatic logic [7:0] syndrome(input logic [71:0] word);
    logic [7:0] check;
    for (int i = 0; i < 8; i++) begin
      check[i] = ^(word[63:0] & check_mask[i]) ^ word[64 + i];
    end
    return check;
  endfunction

  // BENCH ACCESS
  // Every beat starts as 0, which is a valid codeword.
  function automatic logic [143:0] stored_beat(input dram_key_t key);
    if (memory.exists(key)) begin
      return memory[key];
    end
    return '0;
  endfunction

  function automatic dram_key_t key_of(input logic [3:0] bank, input logic [17:0] row,
                                       input logic [5:0] column);
    return {row, bank, column};
  endfunction

  function automatic void flip_stored(input dram_key_t key, input logic [143:0] mask);
    memory[key] = stored_beat(key) ^ mask;
  endfunction

  function automatic void flip_returned(input dram_key_t key, input logic [143:0] mask);
    returned_flip[key] = mask;
  endfunction

  // After a vault reset the first edge may still carry the last command from before it, and then
  // the vault must stay silent for the start-up wait.
  // Write beats of a burst cut by the reset carry no defined data, so their code is not checked.
  function automatic void expect_startup(input int wait_cycles);
    quiet_first = cycle + 2;
    quiet_last = cycle + wait_cycles;
    schedule_resume(wait_cycles);
    foreach (write_queue[i]) begin
      write_queue[i].check_code = 1'b0;
    end
  endfunction

  // Restarts the refresh deadlines, first_window cycles from now, then t_refi apart.
  function automatic void restart_refresh(input int first_window);
    for (int b = 0; b < BANKS; b++) begin
      refresh_deadline[b] = cycle + first_window;
    end
    refresh_check = 1;
  endfunction

  function automatic int unsigned fewest_refreshes();
    int unsigned fewest;
    fewest = refreshes[0];
    for (int b = 1; b < BANKS; b++) begin
      if (refreshes[b] < fewest) begin
        fewest = refreshes[b];
      end
    end
    return fewest;
  endfunction

  // Column commands seen for one line of a row, for the bench's forwarding checks.
  function automatic int unsigned writes_to_line(input logic [3:0] bank, input logic [17:0] row,
                                                 input logic [3:0] line);
    if (line_writes.exists({row, bank, line})) begin
      return line_writes[{row, bank, line}];
    end
    return 0;
  endfunction

  function automatic int unsigned reads_of_line(input logic [3:0] bank, input logic [17:0] row,
                                                input logic [3:0] line);
    if (line_reads.exists({row, bank, line})) begin
      return line_reads[{row, bank, line}];
    end
    return 0;
  endfunction

  function automatic void clear_column_log();
    column_cycle.delete();
    column_bank.delete();
    column_row.delete();
    column_line.delete();
  endfunction

  function automatic void clear_refresh_counts();
    for (int b = 0; b < BANKS; b++) begin
      refreshes[b] = 0;
    end
  endfunction

  // REFRESH SCHEDULE
  // Banks take turns P apart in the order 0 to 15 and fall due M after their turn. Turns are not
  // seen at the pins. The schedule is anchored on a refresh in a vault that has been idle for
  // longer than any refresh can wait, which came as its early span began, and the time of that
  // turn is then kept as the range base_lo to base_hi that every later refresh narrows. A check
  // fails only where no turn time in that range explains what was seen.
  bit schedule_check = 1;
  bit choice_columns = 0;      // set by the bench while no read can forward
  bit vault_idle = 0;          // set by the bench while the vault holds no request
  bit schedule_armed = 0;
  longint arm_after = 0;       // an idle refresh from here anchors the schedule
  longint idle_since = 0;      // last cycle with a request in the vault
  int sched_p;
  int sched_w;
  int sched_x;
  int sched_m;
  int sched_r;
  int anchor_bank;
  longint base_lo;
  longint base_hi;
  int bank_turn [BANKS];       // turn of each bank's last refresh
  longint turn_refresh [int];  // refresh cycle of each turn since the anchor
  int oldest_open = 1;         // lowest turn not yet refreshed
  longint column_history_cycle [$];
  int column_history_bank [$];
  int unsigned schedule_refreshes = 0;
  int unsigned schedule_early = 0;
  int unsigned schedule_blocked = 0;   // refreshed more than R into the early span
  int unsigned schedule_anchors = 0;

  // early refreshes for the bench's window check: cycle, bank, earliest choice
  bit log_early = 0;
  longint early_cycle [$];
  int early_bank [$];
  longint early_chosen_from [$];

  function automatic int refresh_period(input int refi);
    int first;
    int second;
    first = refi / 16 - refi / 256;
    second = refi / 16 - 24 > 24 ? refi / 16 - 24 : 24;
    return first < second ? first : second;
  endfunction

  function automatic int refresh_recovery();
    int longest;
    longest = t_ras > t_wr + 5 ? t_ras : t_wr + 5;
    longest = longest > t_rtp ? longest : t_rtp;
    return longest + t_rp + 2;
  endfunction

  function automatic int early_span();
    int span;
    span = 16 * (t_refi / 16 - refresh_period(t_refi)) - refresh_recovery() - 16;
    return span > 0 ? span : 0;
  endfunction

  function automatic int block_span();
    int span;
    span = t_rc + 3 - refresh_recovery();
    return span > 0 ? span : 0;
  endfunction

  function automatic int due_offset();
    return early_span() > block_span() ? early_span() : block_span();
  endfunction

  function automatic bit refresh_legal();
    return t_refi >= 16 * (refresh_recovery() + 16);
  endfunction

  // Checks stop until the first idle refresh settle cycles from now.
  function automatic void schedule_pause(input longint settle);
    schedule_armed = 0;
    if (cycle + settle > arm_after) begin
      arm_after = cycle + settle;
    end
  endfunction

  // For a core reset, or for register writes that the model is not told of
  function automatic void schedule_stop();
    schedule_armed = 0;
    arm_after = 64'sh7fff_ffff_ffff_ffff;
  endfunction

  function automatic void schedule_resume(input longint settle);
    schedule_armed = 0;
    arm_after = cycle + settle;
  endfunction

  function automatic longint earliest_due(input int turn);
    return base_lo + longint'(turn) * sched_p + sched_m;
  endfunction

  function automatic longint latest_due(input int turn);
    return base_hi + longint'(turn) * sched_p + sched_m;
  endfunction

  function automatic int bank_of_turn(input int turn);
    return ((anchor_bank + turn) % BANKS + BANKS) % BANKS;
  endfunction

  function automatic bit earlier_turns_refreshed(input int turn, input longint by);
    for (int back = 1; back <= 3; back++) begin
      if (turn - back < 0 || !turn_refresh.exists(turn - back) || turn_refresh[turn - back] >= by) begin
        return 0;
      end
    end
    return 1;
  endfunction

  function automatic void schedule_break(input string text);
    breach(text);
    schedule_armed = 0;
    arm_after = cycle + 1;
  endfunction

  function automatic bit narrow(input longint low, input longint high, input string text);
    if (low > base_lo) begin
      base_lo = low;
    end
    if (high < base_hi) begin
      base_hi = high;
    end
    if (base_lo > base_hi) begin
      schedule_break(text);
      return 0;
    end
    return 1;
  endfunction

  // Every turn before the anchor's has been refreshed, and no later one yet.
  function automatic void schedule_anchor(input int bank);
    anchor_bank = bank;
    base_hi = cycle - (sched_m - sched_w);
    base_lo = base_hi - sched_r;
    turn_refresh.delete();
    turn_refresh[0] = cycle;
    for (int turn = 1; turn < BANKS; turn++) begin
      bank_turn[bank_of_turn(turn)] = turn - BANKS;
    end
    bank_turn[bank] = 0;
    oldest_open = 1;
    schedule_armed = 1;
    schedule_anchors++;
  endfunction

  // Whether, at every cycle from first to last, the last column command of the 58 cycles before
  // went to the bank or to one of the three below it.
  function automatic bit columns_near(input int bank, input longint first, input longint last);
    int index;
    index = -1;
    for (longint t = first; t <= last; t++) begin
      while (index + 1 < column_history_cycle.size() && column_history_cycle[index + 1] <= t) begin
        index++;
      end
      if (index < 0 || t - column_history_cycle[index] > 58 ||
          (bank - column_history_bank[index] + BANKS) % BANKS > 3) begin
        return 0;
      end
    end
    return 1;
  endfunction

  function automatic void schedule_refresh(input int bank);
    int turn;
    longint span_start;
    longint chosen_from;

    if (!schedule_check) begin
      return;
    end
    if (!schedule_armed) begin
      sched_p = refresh_period(t_refi);
      sched_r = refresh_recovery();
      sched_w = early_span();
      sched_x = block_span();
      sched_m = sched_w > sched_x ? sched_w : sched_x;
      if (cycle >= arm_after && refresh_legal() && vault_idle && cycle - idle_since > sched_m + sched_r + 72) begin
        schedule_anchor(bank);
      end
      return;
    end
    schedule_refreshes++;

    // one refresh in each turn of the bank, between W before and R + 8 after its due time
    turn = bank_turn[bank] + BANKS;
    if (cycle < earliest_due(turn) - sched_w) begin
      schedule_break($sformatf("bank %0d refreshed again before its next early span, which begins in cycle %0d at the earliest (last refresh in cycle %0d, P %0d, W %0d, M %0d)",
                               bank, earliest_due(turn) - sched_w, turn_refresh[bank_turn[bank]], sched_p, sched_w,
                               sched_m));
      return;
    end
    bank_turn[bank] = turn;
    turn_refresh[turn] = cycle;
    if (!narrow(cycle - longint'(turn) * sched_p - sched_m - sched_r - 8, cycle - longint'(turn) * sched_p - (sched_m - sched_w),
                $sformatf("bank %0d refreshed outside its refresh window: with turns P = %0d apart, W = %0d before to R + 8 = %0d after its due time, no turn time fits this refresh and the ones before it",
                          bank, sched_p, sched_w, sched_r + 8))) begin
      return;
    end

    // the oldest owed bank within R of its due time
    if (earlier_turns_refreshed(turn, earliest_due(turn))) begin
      if (!narrow(cycle - longint'(turn) * sched_p - sched_m - sched_r, base_hi,
                  $sformatf("bank %0d refreshed at least %0d cycles after its due time with no earlier turn owed, more than R = %0d",
                            bank, cycle - latest_due(turn), sched_r))) begin
        return;
      end
    end

    // In an idle vault a bank is chosen as its early span begins, where its last activate lies at
    // least T_RC before that: the choice waits for T_RC since the activate.
    span_start = earliest_due(turn) - sched_w;
    if (idle_since + 64 <= span_start && earlier_turns_refreshed(turn, span_start) &&
        (last_act[bank] == NEVER || last_act[bank] + t_rc <= span_start)) begin
      if (!narrow(cycle - longint'(turn) * sched_p - (sched_m - sched_w) - sched_r, base_hi,
                  $sformatf("bank %0d of an idle vault refreshed at least %0d cycles after its early span began, more than R = %0d",
                            bank, cycle - (latest_due(turn) - sched_w), sched_r))) begin
        return;
      end
    end
    if (sched_w > 0 && cycle > latest_due(turn) - sched_w + sched_r) begin
      schedule_blocked++;
    end

    // An early refresh was chosen inside the early span, at most R + 8 before the refresh and a
    // cycle more for the pins.
    if (cycle < earliest_due(turn)) begin
      schedule_early++;
      chosen_from = earliest_due(turn) - sched_w;
      if (cycle - sched_r - 9 > chosen_from) begin
        chosen_from = cycle - sched_r - 9;
      end
      for (int back = 1; back <= 3; back++) begin
        if (turn - back >= 0 && latest_due(turn - back) <= chosen_from &&
            (!turn_refresh.exists(turn - back) || turn_refresh[turn - back] > cycle)) begin
          breach($sformatf("bank %0d chosen for an early refresh between cycles %0d and %0d while bank %0d, due since cycle %0d at the latest, still waited for its refresh",
                           bank, chosen_from, cycle, bank_of_turn(turn - back), latest_due(turn - back)));
        end
      end
      if (choice_columns && sched_r < 800 && columns_near(bank, chosen_from - 4, cycle)) begin
        breach($sformatf("bank %0d chosen for an early refresh between cycles %0d and %0d while the last column command of the 63 cycles before went to it or to one of the three banks below it throughout",
                         bank, chosen_from, cycle));
      end
      if (log_early) begin
        early_cycle.push_back(cycle);
        early_bank.push_back(bank);
        early_chosen_from.push_back(chosen_from);
      end
    end
  endfunction

  // No activate from X before the due time, and no column command from the due time, until the
  // refresh. The pins show a command one cycle after its pick.
  function automatic void schedule_activate(input int bank);
    int turn;
    if (!schedule_armed) begin
      return;
    end
    turn = bank_turn[bank] + BANKS;
    if (cycle - 1 >= latest_due(turn) - sched_x) begin
      breach($sformatf("activate to bank %0d inside its block span: due by cycle %0d, X = %0d, and not refreshed since its turn",
                       bank, latest_due(turn), sched_x));
    end
  endfunction

  function automatic void schedule_column(input int bank);
    int turn;
    column_history_cycle.push_back(cycle);
    column_history_bank.push_back(bank);
    while (column_history_cycle.size() > 0 && column_history_cycle[0] < cycle - 1000) begin
      void'(column_history_cycle.pop_front());
      void'(column_history_bank.pop_front());
    end
    if (!schedule_armed) begin
      return;
    end
    turn = bank_turn[bank] + BANKS;
    if (cycle - 1 >= latest_due(turn)) begin
      breach($sformatf("column command to bank %0d, due since cycle %0d at the latest and not refreshed",
                       bank, latest_due(turn)));
    end
  endfunction

  // Each turn is refreshed within R + 8 of its due time, or within R where no earlier turn is
  // owed, and at most three banks wait at once.
  function automatic void schedule_tick();
    int owed;
    longint limit;
    if (!vault_idle) begin
      idle_since = cycle;
    end
    if (!schedule_armed) begin
      return;
    end
    while (turn_refresh.exists(oldest_open)) begin
      if (turn_refresh.exists(oldest_open - 4 * BANKS)) begin
        turn_refresh.delete(oldest_open - 4 * BANKS);
      end
      oldest_open++;
    end
    limit = latest_due(oldest_open) + sched_r;
    if (!earlier_turns_refreshed(oldest_open, earliest_due(oldest_open))) begin
      limit += 8;
    end
    if (cycle > limit) begin
      schedule_break($sformatf("bank %0d not refreshed by cycle %0d, %0d cycles after its latest due time",
                               bank_of_turn(oldest_open), limit, limit - latest_due(oldest_open)));
      return;
    end
    owed = 0;
    for (int turn = oldest_open; turn < oldest_open + 8; turn++) begin
      if (!turn_refresh.exists(turn) && latest_due(turn) < cycle) begin
        owed++;
      end
    end
    if (owed > 3) begin
      schedule_break($sformatf("%0d banks due and waiting for their refresh at once", owed));
    end
  endfunction

  function automatic void schedule_report();
    $display("%s: refresh schedule: %0d refreshes checked against their turns, %0d early, %0d held into the early span, %0d anchors",
             name, schedule_refreshes, schedule_early, schedule_blocked, schedule_anchors);
  endfunction

  // COMMANDS
  // Pins are sampled at the edge that ends the cycle they were driven in. The clock is the
  // forwarded one, so cycles stop counting while the vault holds its divider in reset.
  always @(posedge tsv_ck) begin
    int bank;
    int beats;
    longint first;
    read_beat_t read_beat;
    dram_key_t key;

    cycle++;
    if (!active) begin
      read_valid <= 1'b0;
    end else begin

      // write data of earlier commands
      while (write_queue.size() > 0 && write_queue[0].cycle <= cycle) begin
        memory[write_queue[0].key] = tsv_wdata;
        write_beats++;
        if (write_queue[0].check_code &&
            (syndrome(tsv_wdata[71:0]) != 8'h00 || syndrome(tsv_wdata[143:72]) != 8'h00)) begin
          breach($sformatf("write beat 0x%036h is not a pair of codewords of the specified code", tsv_wdata));
        end
        void'(write_queue.pop_front());
      end

      if (cycle >= quiet_first && cycle <= quiet_last &&
          (tsv_row_act || tsv_row_pre || tsv_row_ref || tsv_col_rd || tsv_col_wr)) begin
        breach($sformatf("command inside the start-up wait, which lasts until cycle %0d", quiet_last));
      end

      // row bus
      if (int'(tsv_row_act) + int'(tsv_row_pre) + int'(tsv_row_ref) > 1) begin
        breach("more than one row command in a cycle");
      end
      bank = tsv_row_bank;
      if (tsv_row_act) begin
        activates++;
        if (bank_state[bank] != BANK_IDLE) begin
          breach($sformatf("activate to bank %0d, which is not idle (%s)", bank, bank_state[bank].name()));
        end
        check_gap("tRP", last_pre[bank], t_rp, bank, REG_T_RP);
        check_gap("tRC", last_act[bank], t_rc, bank, REG_T_RC);
        check_gap("tRRD", last_act_any, t_rrd, bank, REG_T_RRD);
        check_gap("tRFC", last_ref[bank], t_rfc, bank, REG_T_RFC);
        check_gap("T_FAW from the fourth activate before", recent_act[recent_next], t_faw, bank, T_FAW_ADDR);
        bank_state[bank] = BANK_OPEN;
        open_row[bank] = tsv_row_addr;
        last_act[bank] = cycle;
        last_act_any = cycle;
        recent_act[recent_next] = cycle;
        recent_next = (recent_next + 1) % 4;
        schedule_activate(bank);
        if (log_activates) begin
          activate_cycle.push_back(cycle);
          activate_bank.push_back(bank);
        end
      end
      if (tsv_row_pre) begin
        if (bank_state[bank] == BANK_OPEN && cycle > quiet_last + BANKS) begin
          closed_cycle.push_back(cycle);
          closed_bank.push_back(bank);
          closed_row.push_back(open_row[bank]);
          closed_opened.push_back(last_act[bank]);
        end
        if (bank_state[bank] == BANK_OPEN) begin
          check_gap("tRAS", last_act[bank], t_ras, bank, REG_T_RAS);
          check_gap("tWR", last_wr_end[bank], t_wr, bank, REG_T_WR);
          check_gap("tRTP", last_rd[bank], t_rtp, bank, REG_T_RTP);
        end
        if (bank_state[bank] != BANK_IDLE) begin
          last_pre[bank] = cycle;
        end
        bank_state[bank] = BANK_IDLE;
      end
      if (tsv_row_ref) begin
        if (bank_state[bank] != BANK_IDLE) begin
          breach($sformatf("refresh to bank %0d, which is not idle (%s)", bank, bank_state[bank].name()));
        end
        check_gap("tRP before refresh", last_pre[bank], t_rp, bank, REG_T_RP);
        check_gap("tRC before refresh", last_act[bank], t_rc, bank, REG_T_RC);
        check_gap("tRFC between refreshes", last_ref[bank], t_rfc, bank, REG_T_RFC);
        last_ref[bank] = cycle;
        refreshes[bank]++;
        refresh_cycle.push_back(cycle);
        refresh_bank.push_back(bank);
        refresh_deadline[bank] = cycle + (cycle <= refi_larger_until ? refi_larger : t_refi);
        schedule_refresh(bank);
      end

      // column bus
      if (tsv_col_rd && tsv_col_wr) begin
        breach("read and write in one cycle");
      end
      bank = tsv_col_bank;
      beats = int'(tsv_col_beats) + 1;
      if ((tsv_col_rd || tsv_col_wr) && log_columns) begin
        column_cycle.push_back(cycle);
        column_bank.push_back(bank);
        column_row.push_back(open_row[bank]);
        column_line.push_back(int'(tsv_col_addr[5:2]));
      end
      if (tsv_col_rd || tsv_col_wr) begin
        schedule_column(bank);
        if (bank_state[bank] != BANK_OPEN) begin
          breach($sformatf("column command to bank %0d, which is not open (%s)", bank,
                           bank_state[bank].name()));
        end
        if (int'(tsv_col_addr[1:0]) + beats > 4) begin
          breach($sformatf("burst of %0d beats from column %0d leaves its line", beats, tsv_col_addr));
        end
        check_gap("tRCD", last_act[bank], t_rcd, bank, REG_T_RCD);
        check_gap("tCCD", last_col_any, t_ccd, bank, REG_T_CCD);
        check_gap("burst spacing", last_col_any, last_col_beats, bank);
        last_col_any = cycle;
        last_col_beats = beats;
      end
      if (tsv_col_rd) begin
        reads++;
        line_reads[{open_row[bank], 4'(bank), tsv_col_addr[5:2]}] =
            reads_of_line(4'(bank), open_row[bank], tsv_col_addr[5:2]) + 1;
        first = cycle + t_rl;
        check_gap("tWTR", last_wr_end_any, t_wtr, bank, REG_T_WTR);
        for (int k = 0; k < beats; k++) begin
          key = key_of(4'(bank), open_row[bank], tsv_col_addr + 6'(k));
          read_beat.cycle = first + k;
          read_beat.data = stored_beat(key);
          if (returned_flip.exists(key)) begin
            read_beat.data = read_beat.data ^ returned_flip[key];
            returned_flip.delete(key);
          end
          read_queue.push_back(read_beat);
        end
        last_rd[bank] = cycle;
        last_rd_any = cycle;
      end
      if (tsv_col_wr) begin
        writes++;
        line_writes[{open_row[bank], 4'(bank), tsv_col_addr[5:2]}] =
            writes_to_line(4'(bank), open_row[bank], tsv_col_addr[5:2]) + 1;
        first = cycle + 1;
        check_gap("tRTW", last_rd_any, t_rtw, bank, REG_T_RTW);
        for (int k = 0; k < beats; k++) begin
          write_queue.push_back('{cycle: first + k,
                                  key: key_of(4'(bank), open_row[bank], tsv_col_addr + 6'(k)),
                                  check_code: cycle != quiet_first - 1});
        end
        last_wr_end[bank] = first + beats - 1;
        last_wr_end_any = first + beats - 1;
      end

      // refresh deadlines
      if (refresh_check) begin
        for (int b = 0; b < BANKS; b++) begin
          if (cycle > refresh_deadline[b]) begin
            breach($sformatf("bank %0d not refreshed within T_REFI %0d, last refreshed in cycle %0d", b, t_refi,
                             last_ref[b]));
            refresh_deadline[b] = cycle + t_refi;
          end
        end
      end

      schedule_tick();

      // read data for the next cycle
      noise = noise ^ (noise << 13);
      noise = noise ^ (noise >> 17);
      noise = noise ^ (noise << 5);
      if (read_queue.size() > 0 && read_queue[0].cycle == cycle + 1) begin
        read_beat = read_queue.pop_front();
        read_data <= read_beat.data;
        read_valid <= 1'b1;
        read_beats++;
      end else begin
        read_data <= {noise, noise, noise, noise, noise[15:0]};
        read_valid <= 1'b0;
      end
      while (read_queue.size() > 0 && read_queue[0].cycle <= cycle) begin
        breach($sformatf("read beat for cycle %0d missed its slot (T_RL %0d)", read_queue[0].cycle, t_rl));
        void'(read_queue.pop_front());
      end
    end
  end

  // READ DATA NOISE
  // Data and valid are inverted from a quarter to three quarters of a tsv_ck period after each
  // rise, so a vault register that samples them on the ck_core edge between two rises takes a
  // wrong or spurious beat. The period is taken from two equal intervals, because the interval
  // across a vault reset, while the divider is held, is longer.
  realtime last_rise = 0;
  realtime last_interval = 0;
  realtime period = 0;
  longint unsigned rises = 0;

  always @(posedge tsv_ck) begin
    realtime interval;
    automatic longint unsigned this_rise;
    automatic realtime window;

    interval = $realtime - last_rise;
    if (rises > 1 && interval > 0 && interval - last_interval < 0.001 * interval &&
        last_interval - interval < 0.001 * interval) begin
      period = interval;
    end
    last_interval = interval;
    last_rise = $realtime;
    rises++;

    this_rise = rises;
    window = period;
    if (active && window > 0) begin
      fork
        begin
          #(window * 0.25);
          if (rises == this_rise) begin
            noise_on = 1;
          end
          #(window * 0.5);
          noise_on = 0;
        end
      join_none
    end
  end

  // TSV OUTPUT TIMING
  // The top times every tsv_* output as a two-cycle path from ck_core, so an output may change only
  // on a tsv_ck rise. A change is judged at the next rise, not when it is seen, because the change
  // and the clock edge of one time step can arrive in either order.
  bit pending = 0;
  realtime pending_time = 0;
  realtime checked_rise = -1;
  string pending_bus = "";

  function automatic void output_changed(input string bus);
    if (!active) begin
      return;
    end
    if (pending && pending_time != $realtime && pending_time != checked_rise) begin
      breach($sformatf("%s changed at %0t, not on a tsv_ck rise, so the top's two-cycle TSV paths do not hold",
                       pending_bus, pending_time));
    end
    pending = 1;
    pending_time = $realtime;
    pending_bus = bus;
  endfunction

  always @(posedge tsv_ck) begin
    if (pending && pending_time != $realtime && pending_time != checked_rise) begin
      breach($sformatf("%s changed at %0t, not on a tsv_ck rise, so the top's two-cycle TSV paths do not hold",
                       pending_bus, pending_time));
    end
    pending = 0;
    checked_rise = $realtime;
  end

  always @(tsv_row_act, tsv_row_pre, tsv_row_ref, tsv_row_bank, tsv_row_addr) begin
    output_changed("tsv_row_*");
  end

  always @(tsv_col_rd, tsv_col_wr, tsv_col_bank, tsv_col_addr, tsv_col_beats) begin
    output_changed("tsv_col_*");
  end

  always @(tsv_wdata) begin
    output_changed("tsv_wdata");
  end

endmodule
