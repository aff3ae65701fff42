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
  // values, because the vault may time a command already under way with either. A command at the
  // pins in the cycle after reg_ack was seen was picked in the cycle of reg_ack, so it counts as
  // before the change.
  int value_before [32];
  longint changed_at [32];

  // R before the last writes, for refreshes that the vault timed with the old values
  localparam int SETTLE = 16;          // cycles in which the vault may still use old values
  longint settle_until = -1000;
  int recovery_before = 0;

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

  // The refresh interval that straddles a T_REFI write, or begins before the 16th turn after it,
  // is held to the larger value. The turns take the new P from the first turn after the write, or
  // from the second where the first comes before the vault has derived it.
  longint refi_larger_until = 0;
  int refi_larger = 0;

  function automatic void set_timing(input int register, input int value);
    int asked_before;
    int lead_before;
    int recovery_old;
    if (value == timing_value(register)) begin
      return;
    end
    asked_before = refresh_period(t_refi);
    lead_before = refresh_lead(t_refi);
    recovery_old = refresh_recovery();
    if (register == REG_T_REFI && value > t_refi) begin
      for (int b = 0; b < BANKS; b++) begin
        refresh_deadline[b] += value - t_refi;
      end
    end
    if (register == REG_T_REFI) begin
      for (int b = 0; b < BANKS; b++) begin
        if (room_refi[b] > 0 && value > room_refi[b]) begin
          room_refi[b] = value;
        end
      end
      refi_larger = value > t_refi ? value : t_refi;
      refi_larger_until = cycle + SETTLE + 2 * turns_period_bound() +
                          15 * asked_period(value, recovery_old, t_rcd, t_rc, t_rfc) + 1;
    end
    value_before[register] = timing_value(register);
    changed_at[register] = cycle + 2;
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

    if (cycle <= settle_until + recovery_before + 16) begin
      recovery_before = recovery_old > recovery_before ? recovery_old : recovery_before;
    end else begin
      recovery_before = recovery_old;
    end
    settle_until = cycle + SETTLE;
    schedule_write(register, asked_before, lead_before, recovery_old);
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
      room_from[b] = cycle;
      room_refi[b] = t_refi;
    end
    refresh_check = 1;
    force_fresh = 0;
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
  // Banks take turns in the order 0 to 15 and fall due G after their turn. Turns are not seen at
  // the pins. The schedule is anchored on a refresh in a vault that has been idle for longer than
  // any refresh can wait, which came as its early span began. The turn times are then kept as a
  // few candidates, each a range lo to hi of the anchor's turn time and the turn intervals after
  // it, which every later refresh narrows. A write that changes the P asked for splits a candidate
  // where the first turn after the write is not known. A check fails only where no candidate
  // explains what was seen.
  localparam int CANDIDATES = 8;
  localparam int SLOTS = 2 * CANDIDATES;
  localparam int SEGMENTS = 48;

  bit schedule_check = 1;
  bit choice_columns = 0;      // set by the bench while no read can forward
  bit vault_idle = 0;          // set by the bench while the vault holds no request
  bit schedule_armed = 0;
  longint arm_after = 0;       // an idle refresh from here anchors the schedule
  longint idle_since = 0;      // last cycle with a request in the vault
  int sched_g;
  int anchor_bank;
  int candidates = 0;
  longint cand_lo [SLOTS];
  longint cand_hi [SLOTS];
  int cand_rise [SLOTS];                   // first turn of a pending higher P, or -1
  int cand_rise_period [SLOTS];
  int cand_segments [SLOTS];
  int segment_turn [SLOTS][SEGMENTS];      // first turn of each run of equal intervals
  int segment_period [SLOTS][SEGMENTS];
  bit segments_full = 0;
  int bank_turn [BANKS];       // turn of each bank's last refresh
  longint turn_refresh [int];  // refresh cycle of each turn since the anchor
  int oldest_open = 1;         // lowest turn not yet refreshed
  longint column_history_cycle [$];
  int column_history_bank [$];
  int unsigned schedule_refreshes = 0;
  int unsigned schedule_early = 0;
  int unsigned schedule_blocked = 0;   // refreshed more than R into the early span
  int unsigned schedule_anchors = 0;
  int unsigned schedule_splits = 0;

  // P asked for, from each change on
  longint asked_cycle [$];
  int asked_value [$];

  // P of the turns while no schedule is armed: force_low to force_high until stable_after, then
  // force_next. After a core reset the turns start at the P asked for.
  int force_low;
  int force_high;
  int force_next;
  longint stable_after = 0;
  bit force_fresh = 1;

  initial begin
    force_low = refresh_period(t_refi);
    force_high = force_low;
    force_next = force_low;
  end

  // last refresh of each bank and the largest T_REFI in force since, for the room an activate must
  // leave (0: unchecked)
  longint room_from [BANKS];
  int room_refi [BANKS];

  // early refreshes for the bench's window check: cycle, bank, earliest choice
  bit log_early = 0;
  longint early_cycle [$];
  int early_bank [$];
  longint early_chosen_from [$];

  function automatic int refresh_recovery();
    int longest;
    longest = t_ras > t_wr + 5 ? t_ras : t_wr + 5;
    longest = longest > t_rtp ? longest : t_rtp;
    return longest + t_rp + 2;
  endfunction

  // F
  function automatic int refresh_span(input int refi);
    return 15 * (refi / 16);
  endfunction

  // P0
  function automatic int base_interval(input int refi);
    int excess;
    excess = refresh_span(refi) - 336;
    excess = excess > 0 ? (excess + 15) / 16 : 0;
    return excess > 24 ? excess : 24;
  endfunction

  // G
  function automatic int refresh_lead(input int refi);
    int lead;
    lead = refresh_span(refi) - 16 * base_interval(refi);
    return lead > 249 ? lead : 249;
  endfunction

  // P asked for by the registers
  function automatic int refresh_period(input int refi);
    return asked_period(refi, refresh_recovery(), t_rcd, t_rc, t_rfc);
  endfunction

  // P asked for by a register set, with L from T_RFC, T_RC, R and T_RCD
  function automatic int asked_period(input int refi, input int recovery, input int rcd, input int rc, input int rfc);
    int round;
    int period;
    int cap;
    round = rfc + rc + 19 > recovery + 16 + rfc + rcd ? rfc + rc + 19 : recovery + 16 + rfc + rcd;
    round = (round + 15) / 16;
    period = base_interval(refi) > round ? base_interval(refi) : round;
    cap = (refresh_span(refi) + 12) / 16;
    return period < cap ? period : cap;
  endfunction

  // W at a turn interval
  function automatic int early_span(input int period);
    int span;
    span = refresh_span(t_refi) - 16 * period;
    return span > 0 ? span : 0;
  endfunction

  // X at a turn interval
  function automatic int block_span(input int period, input int rc, input int recovery);
    int span;
    span = rc + 3 - (recovery > 2 * period - 16 ? recovery : 2 * period - 16);
    return span > 0 ? span : 0;
  endfunction

  function automatic bit refresh_legal();
    return t_refi >= 16 * (refresh_recovery() + 16);
  endfunction

  // Bounds over the old and new values of a write, which the vault may still be deriving
  function automatic int recovery_bound(input longint at);
    int recovery;
    recovery = refresh_recovery();
    if (at <= settle_until + recovery_before + 16 && recovery_before > recovery) begin
      recovery = recovery_before;
    end
    return recovery;
  endfunction

  function automatic int rc_low(input longint at);
    if (changed_at[REG_T_RC] > 0 && at < changed_at[REG_T_RC] + SETTLE && value_before[REG_T_RC] < t_rc) begin
      return value_before[REG_T_RC];
    end
    return t_rc;
  endfunction

  function automatic int rfc_high(input longint at);
    if (changed_at[REG_T_RFC] > 0 && at < changed_at[REG_T_RFC] + SETTLE && value_before[REG_T_RFC] > t_rfc) begin
      return value_before[REG_T_RFC];
    end
    return t_rfc;
  endfunction

  function automatic int rc_high(input longint at);
    if (changed_at[REG_T_RC] > 0 && at < changed_at[REG_T_RC] + SETTLE && value_before[REG_T_RC] > t_rc) begin
      return value_before[REG_T_RC];
    end
    return t_rc;
  endfunction

  // P asked for in the cycles first to last
  function automatic void asked_bounds(input longint first, input longint last, output int least, output int most);
    least = -1;
    most = -1;
    for (int i = asked_cycle.size() - 1; i >= 0; i--) begin
      if (asked_cycle[i] <= last) begin
        if (least < 0 || asked_value[i] < least) begin
          least = asked_value[i];
        end
        if (asked_value[i] > most) begin
          most = asked_value[i];
        end
        if (asked_cycle[i] <= first) begin
          break;
        end
      end
    end
    if (least < 0) begin
      least = asked_value.size() > 0 ? asked_value[0] : refresh_period(t_refi);
      most = least;
    end
  endfunction

  // CANDIDATE TURNS
  // Turn k of candidate c comes at its base plus turn_offset(c, k).
  function automatic longint turn_offset(input int c, input int turn);
    longint offset;
    int stop;
    offset = 0;
    for (int s = 0; s < cand_segments[c]; s++) begin
      if (segment_turn[c][s] >= turn) begin
        break;
      end
      stop = (s + 1 < cand_segments[c] && segment_turn[c][s + 1] < turn) ? segment_turn[c][s + 1] : turn;
      offset += longint'(stop - segment_turn[c][s]) * segment_period[c][s];
    end
    return offset;
  endfunction

  // interval from turn to turn + 1
  function automatic int interval_of(input int c, input int turn);
    int period;
    period = segment_period[c][0];
    for (int s = 1; s < cand_segments[c]; s++) begin
      if (segment_turn[c][s] <= turn) begin
        period = segment_period[c][s];
      end
    end
    return period;
  endfunction

  // last turn at or before a cycle, with the anchor's turn at base, or -1
  function automatic int turn_at(input int c, input longint base, input longint at);
    longint offset;
    longint span;
    if (at < base) begin
      return -1;
    end
    offset = 0;
    for (int s = 0; s < cand_segments[c]; s++) begin
      if (s + 1 < cand_segments[c]) begin
        span = longint'(segment_turn[c][s + 1] - segment_turn[c][s]) * segment_period[c][s];
        if (base + offset + span <= at) begin
          offset += span;
          continue;
        end
      end
      return segment_turn[c][s] + int'((at - base - offset) / segment_period[c][s]);
    end
    return 0;
  endfunction

  function automatic longint earliest_due(input int turn);
    longint due;
    longint least;
    least = 64'sh7fff_ffff_ffff_ffff;
    for (int c = 0; c < candidates; c++) begin
      due = cand_lo[c] + turn_offset(c, turn) + sched_g;
      if (due < least) begin
        least = due;
      end
    end
    return least;
  endfunction

  function automatic longint latest_due(input int turn);
    longint due;
    longint most;
    most = -64'sh7fff_ffff_ffff_ffff;
    for (int c = 0; c < candidates; c++) begin
      due = cand_hi[c] + turn_offset(c, turn) + sched_g;
      if (due > most) begin
        most = due;
      end
    end
    return most;
  endfunction

  // P of the turns of candidate c in the cycles first to last
  function automatic void force_bounds(input int c, input longint first, input longint last, output int least,
                                       output int most);
    int from_turn;
    int to_turn;
    int period;
    from_turn = turn_at(c, cand_hi[c], first);
    to_turn = turn_at(c, cand_lo[c], last);
    if (from_turn < 0) begin
      from_turn = 0;
    end
    least = interval_of(c, from_turn);
    most = least;
    for (int turn = from_turn + 1; turn <= to_turn && turn <= from_turn + 64; turn++) begin
      period = interval_of(c, turn);
      least = period < least ? period : least;
      most = period > most ? period : most;
    end
  endfunction

  // W of candidate c in the cycles first to last. W is asked for with the higher of the P of the
  // turns and the P asked for. A lower W takes effect at once and a higher one only from the 16th
  // turn after it was first asked for, so W in force is never above the W asked for, and it is one
  // of the values asked for in the 32 turns before.
  function automatic void early_bounds(input int c, input longint first, input longint last, output int least,
                                       output int most);
    int force_least;
    int force_most;
    int asked_least;
    int asked_most;
    int longest;
    force_bounds(c, first, last, force_least, force_most);
    asked_bounds(first - SETTLE, last, asked_least, asked_most);
    most = early_span(force_least > asked_least ? force_least : asked_least);
    longest = 0;
    for (int s = 0; s < cand_segments[c]; s++) begin
      longest = segment_period[c][s] > longest ? segment_period[c][s] : longest;
    end
    force_bounds(c, first - 2 * (17 * longest + SETTLE), last, force_least, force_most);
    asked_bounds(first - 2 * (17 * longest + SETTLE) - SETTLE, last, asked_least, asked_most);
    least = early_span(force_most > asked_most ? force_most : asked_most);
  endfunction

  function automatic void early_bounds_all(input longint first, input longint last, output int least,
                                           output int most);
    int low;
    int high;
    least = 1 << 30;
    most = 0;
    for (int c = 0; c < candidates; c++) begin
      early_bounds(c, first, last, low, high);
      least = low < least ? low : least;
      most = high > most ? high : most;
    end
  endfunction

  // Lowest X for an activate now to a bank of a given turn, over the P of the turns from now to
  // its due time
  function automatic int least_block_span(input int turn);
    int low;
    int high;
    int most;
    most = 0;
    for (int c = 0; c < candidates; c++) begin
      force_bounds(c, cycle - SETTLE, cand_hi[c] + turn_offset(c, turn), low, high);
      most = high > most ? high : most;
    end
    return block_span(most, rc_low(cycle), recovery_bound(cycle));
  endfunction

  // highest P that the turns may follow now
  function automatic int turns_period_bound();
    int low;
    int high;
    int most;
    if (!schedule_armed) begin
      return cycle >= stable_after ? force_next : force_high;
    end
    most = 0;
    for (int c = 0; c < candidates; c++) begin
      force_bounds(c, cycle - 1, cycle, low, high);
      most = high > most ? high : most;
    end
    return most;
  endfunction

  function automatic void copy_candidate(input int from, input int to);
    cand_lo[to] = cand_lo[from];
    cand_hi[to] = cand_hi[from];
    cand_rise[to] = cand_rise[from];
    cand_rise_period[to] = cand_rise_period[from];
    cand_segments[to] = cand_segments[from];
    for (int s = 0; s < cand_segments[from]; s++) begin
      segment_turn[to][s] = segment_turn[from][s];
      segment_period[to][s] = segment_period[from][s];
    end
  endfunction

  function automatic void add_segment(input int c, input int turn, input int period);
    if (cand_segments[c] == SEGMENTS) begin
      segments_full = 1;
      return;
    end
    segment_turn[c][cand_segments[c]] = turn;
    segment_period[c][cand_segments[c]] = period;
    cand_segments[c]++;
  endfunction

  // A lower P applies from the first turn after the write on, a higher one from the 16th turn
  // after it was first asked for.
  function automatic void take_period(input int c, input int turn, input int asked);
    int in_force;
    in_force = interval_of(c, turn - 1);
    while (cand_segments[c] > 1 && segment_turn[c][cand_segments[c] - 1] >= turn) begin
      cand_segments[c]--;
    end
    if (asked <= in_force) begin
      cand_rise[c] = -1;
      if (asked != in_force) begin
        add_segment(c, turn, asked);
      end
    end else begin
      if (cand_rise[c] < turn || cand_rise_period[c] != asked) begin
        cand_rise[c] = turn + 15;
        cand_rise_period[c] = asked;
      end
      add_segment(c, cand_rise[c], asked);
    end
  endfunction

  // Each candidate splits by the first turn after the write, which can come up to SETTLE cycles
  // late. Returns 0 where there are too many.
  function automatic bit split_candidates(input int asked);
    int next;
    int first_turn;
    int last_turn;
    longint low;
    longint high;
    next = candidates;
    segments_full = 0;
    for (int c = 0; c < candidates; c++) begin
      first_turn = turn_at(c, cand_hi[c], cycle - 1) + 1;
      last_turn = turn_at(c, cand_lo[c], cycle + SETTLE) + 1;
      for (int turn = first_turn; turn <= last_turn; turn++) begin
        low = cycle - turn_offset(c, turn);
        high = cycle + SETTLE - turn_offset(c, turn - 1);
        low = low > cand_lo[c] ? low : cand_lo[c];
        high = high < cand_hi[c] ? high : cand_hi[c];
        if (low <= high) begin
          if (next == SLOTS) begin
            return 0;
          end
          copy_candidate(c, next);
          cand_lo[next] = low;
          cand_hi[next] = high;
          take_period(next, turn, asked);
          next++;
        end
      end
    end
    if (segments_full || next - candidates > CANDIDATES || next == candidates) begin
      return 0;
    end
    for (int c = candidates; c < next; c++) begin
      copy_candidate(c, c - candidates);
    end
    if (next - candidates > candidates) begin
      schedule_splits++;
    end
    candidates = next - candidates;
    return 1;
  endfunction

  // Leaves the armed schedule, keeping the bounds of the P that its turns may follow.
  function automatic void schedule_disarm(input int asked_before);
    int from_turn;
    if (!schedule_armed) begin
      return;
    end
    force_low = 1 << 30;
    force_high = 0;
    for (int c = 0; c < candidates; c++) begin
      from_turn = turn_at(c, cand_hi[c], cycle);
      for (int s = 0; s < cand_segments[c]; s++) begin
        if (s + 1 == cand_segments[c] || segment_turn[c][s + 1] > from_turn) begin
          force_low = segment_period[c][s] < force_low ? segment_period[c][s] : force_low;
          force_high = segment_period[c][s] > force_high ? segment_period[c][s] : force_high;
          if (cand_hi[c] + turn_offset(c, segment_turn[c][s]) + SETTLE > stable_after) begin
            stable_after = cand_hi[c] + turn_offset(c, segment_turn[c][s]) + SETTLE;
          end
        end
      end
    end
    force_next = asked_before;
    schedule_armed = 0;
  endfunction

  // P of the turns after a write while no schedule is armed. A lower P applies from the next
  // turn, and a higher one after 16 turns at the P in force, or from the next turn after a T_REFI
  // write. W asked for changes with P and F, and a higher W applies after 16 turns more. While the
  // registers break the limit on T_REFI the turns may take any P asked for.
  function automatic void unarmed_period(input int register, input int asked_before, input int asked);
    longint settle;
    if (force_fresh) begin
      force_low = asked;
      force_high = asked;
      force_next = asked;
      stable_after = 0;
      return;
    end
    if (cycle >= stable_after) begin
      force_low = force_next;
      force_high = force_next;
    end
    if (!refresh_legal()) begin
      settle = cycle + 18 * 512 + SETTLE;
    end else if (register == REG_T_REFI || asked < force_low) begin
      settle = cycle + force_high + 17 * asked + SETTLE;
    end else if (asked != asked_before) begin
      settle = cycle + 17 * force_high + asked + SETTLE;
    end else begin
      return;
    end
    force_low = asked < force_low ? asked : force_low;
    force_high = asked > force_high ? asked : force_high;
    force_next = asked;

    // After a T_REFI write the turns take the new P within a turn, and W follows it alone.
    if (register == REG_T_REFI && refresh_legal()) begin
      stable_after = settle;
    end else begin
      stable_after = settle > stable_after ? settle : stable_after;
    end
  endfunction

  // After a timing write. T_REFI moves the due times, so the schedule is found again. Other
  // writes keep it, and a new P asked for takes effect by the turn rule.
  function automatic void schedule_write(input int register, input int asked_before, input int lead_before,
                                         input int recovery_old);
    int asked;
    int lead;
    int recovery;
    longint settle;
    asked = refresh_period(t_refi);
    lead = refresh_lead(t_refi);
    if (asked != asked_before) begin
      asked_cycle.push_back(cycle);
      asked_value.push_back(asked);
      if (asked_cycle.size() > 32) begin
        void'(asked_cycle.pop_front());
        void'(asked_value.pop_front());
      end
    end
    if (schedule_armed && (register == REG_T_REFI || !refresh_legal())) begin
      schedule_disarm(asked_before);
    end
    if (schedule_armed && asked != asked_before && !split_candidates(asked)) begin
      schedule_disarm(asked_before);
    end
    if (schedule_armed) begin
      return;
    end
    unarmed_period(register, asked_before, asked);
    recovery = recovery_old > refresh_recovery() ? recovery_old : refresh_recovery();
    settle = stable_after + lead + recovery + SETTLE;
    if (register == REG_T_REFI) begin
      lead = lead > lead_before ? lead : lead_before;
      if (cycle + 3 * force_high + lead + recovery + 24 > settle) begin
        settle = cycle + 3 * force_high + lead + recovery + 24;
      end
    end
    arm_after = (settle > arm_after || register == REG_T_REFI) ? settle : arm_after;
  endfunction

  // For a core reset, or for register writes that the model is not told of
  function automatic void schedule_stop();
    schedule_armed = 0;
    arm_after = 64'sh7fff_ffff_ffff_ffff;
    stable_after = 0;
    force_fresh = 1;
  endfunction

  function automatic void schedule_resume(input longint settle);
    schedule_armed = 0;
    arm_after = cycle + settle;
    stable_after = 0;
    force_fresh = 1;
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
    stable_after = 0;
    force_low = refresh_period(t_refi);
    force_high = force_low;
    force_next = force_low;
  endfunction

  function automatic bit narrow(input int c, input longint low, input longint high);
    if (low > cand_lo[c]) begin
      cand_lo[c] = low;
    end
    if (high < cand_hi[c]) begin
      cand_hi[c] = high;
    end
    return cand_lo[c] <= cand_hi[c];
  endfunction

  function automatic void drop_empty_candidates();
    int kept;
    kept = 0;
    for (int c = 0; c < candidates; c++) begin
      if (cand_lo[c] <= cand_hi[c]) begin
        if (kept != c) begin
          copy_candidate(c, kept);
        end
        kept++;
      end
    end
    candidates = kept;
  endfunction

  // Every turn before the anchor's has been refreshed, and no later one yet.
  function automatic void schedule_anchor(input int bank);
    int period;
    period = refresh_period(t_refi);
    anchor_bank = bank;
    sched_g = refresh_lead(t_refi);
    candidates = 1;
    cand_hi[0] = cycle - (sched_g - early_span(period));
    cand_lo[0] = cand_hi[0] - refresh_recovery();
    cand_rise[0] = -1;
    cand_rise_period[0] = 0;
    cand_segments[0] = 1;
    segment_turn[0][0] = 0;
    segment_period[0][0] = period;
    asked_cycle.delete();
    asked_value.delete();
    asked_cycle.push_back(0);
    asked_value.push_back(period);
    force_low = period;
    force_high = period;
    force_next = period;
    stable_after = 0;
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
    int recovery;
    int early_least;
    int early_most;
    int lowest;
    int highest;
    int settled_lowest;
    int settled_highest;
    longint offset;
    longint span_start;
    longint chosen_from;
    longint previous;
    bit held;
    string failure;

    if (!schedule_check) begin
      return;
    end
    if (!schedule_armed) begin
      if (cycle >= arm_after && refresh_legal() && vault_idle &&
          cycle - idle_since > refresh_lead(t_refi) + refresh_recovery() + 72) begin
        schedule_anchor(bank);
      end
      return;
    end
    schedule_refreshes++;

    // one refresh in each turn of the bank, between W before and R + 8 after its due time
    recovery = recovery_bound(cycle);
    turn = bank_turn[bank] + BANKS;
    early_bounds_all(cycle - recovery - 10, cycle, early_least, early_most);
    if (cycle < earliest_due(turn) - early_most) begin
      schedule_break($sformatf("bank %0d refreshed again before its next early span, which begins in cycle %0d at the earliest (last refresh in cycle %0d, P %0d, G %0d, W %0d)",
                               bank, earliest_due(turn) - early_most, turn_refresh[bank_turn[bank]],
                               interval_of(0, turn), sched_g, early_most));
      return;
    end
    previous = turn_refresh.exists(bank_turn[bank]) ? turn_refresh[bank_turn[bank]] : NEVER;
    bank_turn[bank] = turn;
    turn_refresh[turn] = cycle;

    // An activate can hold the refresh until T_RC and K cycles after it.
    held = last_act[bank] != NEVER && last_act[bank] + rc_high(cycle) + 9 >= cycle;

    failure = "";
    for (int c = 0; c < candidates; c++) begin
      offset = turn_offset(c, turn);
      early_bounds(c, cycle - recovery - 10, cycle, lowest, highest);
      if (!narrow(c, held ? cand_lo[c] : cycle - offset - sched_g - recovery - 8, cycle - offset - (sched_g - highest))) begin
        failure = $sformatf("bank %0d refreshed outside its refresh window: with turns P = %0d apart, G = %0d, from W = %0d before to R + 8 = %0d after its due time, no turn time fits this refresh and the ones before it",
                            bank, interval_of(c, turn), sched_g, highest, recovery + 8);
        continue;
      end

      // the oldest owed bank within R of its due time
      if (!held && earlier_turns_refreshed(turn, cand_lo[c] + offset + sched_g) &&
          !narrow(c, cycle - offset - sched_g - recovery, cand_hi[c])) begin
        failure = $sformatf("bank %0d refreshed at least %0d cycles after its due time with no earlier turn owed, more than R = %0d",
                            bank, cycle - (cand_hi[c] + offset + sched_g), recovery);
        continue;
      end

      // In an idle vault a bank is chosen as its early span begins, where its last activate lies
      // at least T_RC and its last refresh T_RFC before that, and no write has changed W: the
      // choice waits until the bank can take its next refresh command.
      span_start = cand_lo[c] + offset + sched_g - highest;
      early_bounds(c, span_start - SETTLE, cycle, settled_lowest, settled_highest);
      if (settled_lowest == settled_highest && settle_until + 64 < span_start && idle_since + 64 <= span_start &&
          earlier_turns_refreshed(turn, span_start) &&
          (last_act[bank] == NEVER || last_act[bank] + rc_high(cycle) <= span_start) &&
          (previous == NEVER || previous + rfc_high(cycle) <= span_start) &&
          !narrow(c, cycle - offset - (sched_g - settled_lowest) - recovery, cand_hi[c])) begin
        failure = $sformatf("bank %0d of an idle vault refreshed at least %0d cycles after its early span began, more than R = %0d",
                            bank, cycle - (cand_hi[c] + offset + sched_g - settled_lowest), recovery);
        continue;
      end
    end
    drop_empty_candidates();
    if (candidates == 0) begin
      schedule_break(failure);
      return;
    end

    early_bounds_all(cycle - recovery - 10, cycle, early_least, early_most);
    if (early_least > 0 && cycle > latest_due(turn) - early_least + recovery) begin
      schedule_blocked++;
    end

    // An early refresh was chosen inside the early span, at most R + 8 before the refresh and a
    // cycle more for the pins.
    if (cycle < earliest_due(turn)) begin
      schedule_early++;
      chosen_from = earliest_due(turn) - early_most;
      if (cycle - recovery - 9 > chosen_from) begin
        chosen_from = cycle - recovery - 9;
      end
      for (int back = 1; back <= 3; back++) begin
        if (turn - back >= 0 && latest_due(turn - back) <= chosen_from &&
            (!turn_refresh.exists(turn - back) || turn_refresh[turn - back] > cycle)) begin
          breach($sformatf("bank %0d chosen for an early refresh between cycles %0d and %0d while bank %0d, due since cycle %0d at the latest, still waited for its refresh",
                           bank, chosen_from, cycle, bank_of_turn(turn - back), latest_due(turn - back)));
        end
      end
      if (choice_columns && recovery < 800 && columns_near(bank, chosen_from - 4, cycle)) begin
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
    int span;
    if (!schedule_armed) begin
      return;
    end
    turn = bank_turn[bank] + BANKS;
    span = least_block_span(turn);
    if (cycle - 1 >= latest_due(turn) - span) begin
      breach($sformatf("activate to bank %0d inside its block span: due by cycle %0d, X = %0d, and not refreshed since its turn",
                       bank, latest_due(turn), span));
    end
  endfunction

  // W is above 0 for certain, so K is 9 rather than 5.
  function automatic bit surely_early();
    int least;
    int most;
    if (schedule_armed) begin
      early_bounds_all(cycle - 2, cycle, least, most);
      return least > 0;
    end
    asked_bounds(cycle - SETTLE, cycle, least, most);
    if (cycle < stable_after && force_high > most) begin
      most = force_high;
    end
    if (cycle >= stable_after && force_next > most) begin
      most = force_next;
    end
    return early_span(most) > 0;
  endfunction

  // An activate picked in cycle c must leave the bank's next refresh within T_REFI of its last,
  // picked in q: c - q + T_RC + K <= T_REFI, with the largest T_REFI in force from q to c. Pins lag
  // picks equally.
  function automatic void refresh_room(input int bank);
    int room;
    if (!schedule_check || !refresh_check || !refresh_legal() || room_refi[bank] == 0) begin
      return;
    end
    room = surely_early() ? 9 : 5;
    if (cycle - room_from[bank] + rc_low(cycle) + room > room_refi[bank]) begin
      breach($sformatf("activate to bank %0d %0d cycles after its last refresh leaves no room for the next within T_REFI %0d (T_RC %0d, K %0d)",
                       bank, cycle - room_from[bank], room_refi[bank], rc_low(cycle), room));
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
  // owed, or within T_RC and K of an activate that held it, and at most three banks wait at once.
  function automatic void schedule_tick();
    int owed;
    int bank;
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
    limit = latest_due(oldest_open) + recovery_bound(cycle);
    if (!earlier_turns_refreshed(oldest_open, earliest_due(oldest_open))) begin
      limit += 8;
    end
    bank = bank_of_turn(oldest_open);
    if (last_act[bank] != NEVER && last_act[bank] + rc_high(cycle) + 9 > limit) begin
      limit = last_act[bank] + rc_high(cycle) + 9;
    end
    if (cycle > limit) begin
      schedule_break($sformatf("bank %0d not refreshed by cycle %0d, %0d cycles after its latest due time",
                               bank, limit, limit - latest_due(oldest_open)));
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
    $display("%s: refresh schedule: %0d refreshes checked against their turns, %0d early, %0d held into the early span, %0d anchors, %0d splits",
             name, schedule_refreshes, schedule_early, schedule_blocked, schedule_anchors, schedule_splits);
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
        refresh_room(bank);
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
        room_from[bank] = cycle;
        room_refi[bank] = refresh_check && refresh_legal() ? t_refi : 0;
        if (room_refi[bank] > 0 && cycle < changed_at[REG_T_REFI] + SETTLE && value_before[REG_T_REFI] > t_refi) begin
          room_refi[bank] = value_before[REG_T_REFI];
        end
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
