// Command scheduler of one vault: picks one DRAM command per ck_dram cycle.
module vault_scheduler
  import kvc_pkg::*;
#(
  parameter int WINDOW_DEPTH = 48,
  parameter int ENTRY_W = $clog2(WINDOW_DEPTH),
  parameter int RRET_DELAY = 2
) (
  input  logic                             clk,
  input  logic                             rst_n,

  // TIMING REGISTERS
  input  logic [T_W-1:0]                   t_rp,
  input  logic [T_W-1:0]                   t_ras,
  input  logic [T_W-1:0]                   t_rc,
  input  logic [T_W-1:0]                   t_wr,
  input  logic [T_W-1:0]                   t_rtp,
  input  logic [T_W-1:0]                   t_rl,
  input  logic [T_W-1:0]                   t_rcd,
  input  logic [T_W-1:0]                   t_rfc,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [REFI_W-1:0]                t_refi,
  input  logic [7:0]                       age_limit,
  /* verilator lint_on UNUSEDSIGNAL */

  // WINDOW ENTRIES
  input  logic [WINDOW_DEPTH-1:0]          entry_pending,
  input  logic [WINDOW_DEPTH-1:0]          entry_read_done,
  input  logic [WINDOW_DEPTH*2-1:0]        entry_kind,
  input  logic [WINDOW_DEPTH*3-1:0]        entry_op,
  input  logic [WINDOW_DEPTH*BANK_W-1:0]   entry_bank,
  input  logic [WINDOW_DEPTH*ROW_W-1:0]    entry_row,
  input  logic [WINDOW_DEPTH*COL_W-1:0]    entry_col,
  input  logic [WINDOW_DEPTH*2-1:0]        entry_beats,
  input  logic [WINDOW_DEPTH*WLINE_W-1:0]  entry_wline,
  input  logic [WINDOW_DEPTH-1:0]          entry_row_hit,
  input  logic [WINDOW_DEPTH-1:0]          entry_dep_valid,
  input  logic [WINDOW_DEPTH-1:0]          entry_forward,
  input  logic [WINDOW_DEPTH*WINDOW_DEPTH-1:0] entry_older,

  // ISSUE TO THE WINDOW
  output logic                             issue_valid,
  output logic [ENTRY_W-1:0]               issue_entry,
  output logic [WINDOW_DEPTH-1:0]          issue_onehot,
  output logic                             issue_forward,
  output logic                             issue_atomic_read,

  // ROW COMMAND OF THE LAST CYCLE
  output logic                             event_act,
  output logic                             event_close,
  output logic [BANK_W-1:0]                event_bank,
  output logic [ROW_W-1:0]                 event_row,

  // BANK STATE
  output logic                             cmd_act,
  output logic                             cmd_pre,
  output logic                             cmd_ref,
  output logic                             cmd_rd,
  output logic                             cmd_wr,
  output logic [BANK_W-1:0]                cmd_bank,
  output logic [ROW_W-1:0]                 cmd_row,
  output logic [1:0]                       cmd_beats,
  input  logic [BANKS-1:0]                 bank_open,
  input  logic [BANKS-1:0]                 bank_act_ok,
  input  logic [BANKS-1:0]                 bank_pre_ok,
  input  logic [BANKS-1:0]                 bank_rc_ok,
  input  logic [BANKS-1:0]                 bank_col_ok,
  input  logic                             act_ok,
  input  logic                             read_ok,
  input  logic                             write_ok,

  // PICK TO THE DATAPATH
  output logic                             pick_valid,
  output logic [1:0]                       pick_kind,
  output logic [ENTRY_W-1:0]               pick_entry,
  output logic [COL_W-1:0]                 pick_col,
  output logic [1:0]                       pick_beats,
  output logic [WLINE_W-1:0]               pick_wline,
  output logic [RLINE_W-1:0]               pick_rline,
  output logic                             pick_atomic,
  output logic [2:0]                       pick_op,

  // ATOMIC UNIT
  input  logic                             atomic_busy,
  input  logic                             atomic_ready,
  input  logic                             atomic_abort,
  input  logic [ENTRY_W-1:0]               atomic_entry,

  // LINE RETURNS
  input  logic                             rline_release_valid,
  input  logic [RLINE_W-1:0]               rline_release,
  output logic                             wline_free_valid,
  output logic [WLINE_W-1:0]               wline_free,

  // TSV COMMAND BUSES
  output logic                             tsv_row_act,
  output logic                             tsv_row_pre,
  output logic                             tsv_row_ref,
  output logic [BANK_W-1:0]                tsv_row_bank,
  output logic [ROW_W-1:0]                 tsv_row_addr,
  output logic                             tsv_col_rd,
  output logic                             tsv_col_wr,
  output logic [BANK_W-1:0]                tsv_col_bank,
  output logic [COL_W-1:0]                 tsv_col_addr,
  output logic [1:0]                       tsv_col_beats,

  output logic                             init_done
);

  localparam int D = WINDOW_DEPTH;
  localparam logic [1:0] KIND_RD = 2'd0;
  localparam logic [1:0] KIND_WR = 2'd1;
  localparam logic [1:0] KIND_AT = 2'd2;
  localparam logic [1:0] PICK_DRAM_READ = 2'd0;
  localparam logic [1:0] PICK_DRAM_WRITE = 2'd1;
  localparam logic [1:0] PICK_FORWARD = 2'd2;
  localparam logic [1:0] PICK_ATOMIC_WRITE = 2'd3;
  localparam int RRET_SPAN = RL_MAX + RRET_DELAY + 4;
  localparam int INIT_RECOVERY = (DEF_T_WR + 4 > DEF_T_RTP) ? DEF_T_WR + 4 : DEF_T_RTP;
  localparam int INIT_ROW = (DEF_T_RAS > INIT_RECOVERY) ? DEF_T_RAS : INIT_RECOVERY;
  localparam int INIT_BUSY = (DEF_T_RFC > RL_MAX + 4) ? DEF_T_RFC : RL_MAX + 4;
  localparam int INIT_WAIT = (INIT_ROW > INIT_BUSY) ? INIT_ROW : INIT_BUSY;
  localparam int INIT_PRE_END = INIT_WAIT + BANKS;
  localparam int INIT_END = INIT_PRE_END + DEF_T_RP;
  localparam int INIT_W = $clog2(INIT_END + 1);

  function automatic logic [ENTRY_W-1:0] encode(input logic [D-1:0] onehot);
    logic [ENTRY_W-1:0] index;
    index = '0;
    for (int i = 0; i < D; i++) begin
      if (onehot[i]) begin
        index = index | ENTRY_W'(i);
      end
    end
    return index;
  endfunction

  // REGISTERED TIMING
  logic [T_W-1:0] rl_q;
  logic [REFI_W-1:4] refi_q;                    // tREFI/16
  logic [5:0] age_quarter_q;                    // AGE_LIMIT/4, rounded down
  logic [T_W-1:0] rp_q;
  logic [T_W-1:0] ras_q;
  logic [T_W-1:0] rc_q;
  logic [T_W-1:0] wr_q;
  logic [T_W-1:0] rtp_q;
  logic [T_W-1:0] rcd_q;
  logic [T_W-1:0] rfc_q;

  always_ff @(posedge clk) begin
    rl_q <= t_rl;
    rcd_q <= t_rcd;
    rfc_q <= t_rfc;
    rp_q <= t_rp;
    ras_q <= t_ras;
    rc_q <= t_rc;
    wr_q <= t_wr;
    rtp_q <= t_rtp;
    refi_q <= t_refi[REFI_W-1:4];
    age_quarter_q <= age_limit[7:2];
  end

  // ENTRY FIELDS
  logic [1:0] kind [D];
  logic [BANK_W-1:0] bank [D];
  logic [1:0] beats [D];
  logic [D-1:0] older [D];

  always_comb begin
    for (int e = 0; e < D; e++) begin
      kind[e] = entry_kind[e*2 +: 2];
      bank[e] = entry_bank[e*BANK_W +: BANK_W];
      beats[e] = entry_beats[e*2 +: 2];
      older[e] = entry_older[e*D +: D];
    end
  end

  // START-UP
  // After reset the DRAM may still finish commands from before it, or return their data, so
  // every bank is precharged only after the longest of those rules at their reset values.
  logic [INIT_W-1:0] init_count;
  logic init_done_q;
  logic init_pre;
  logic [BANK_W-1:0] init_bank;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_count <= '0;
      init_done_q <= 1'b0;
    end else if (!init_done_q) begin
      init_count <= init_count + 1'b1;
      init_done_q <= (init_count == INIT_W'(INIT_END));
    end
  end

  assign init_pre = !init_done_q && (init_count >= INIT_W'(INIT_WAIT)) && (init_count < INIT_W'(INIT_PRE_END));
  assign init_bank = BANK_W'(init_count - INIT_W'(INIT_WAIT));
  assign init_done = init_done_q;

  // STARVATION
  // Each pending entry counts quarters of AGE_LIMIT. Once the oldest pending entry has seen four
  // of them, it becomes the target, or the atomic in the unit does when the oldest waits for the
  // unit. The target's bank serves only the target, its row commands go ahead of everything but
  // refresh, and other banks serve only commands of the target's direction, so that tWTR or tRTW
  // cannot start again. Forwards go on.
  logic [5:0] tick_count;
  logic tick;
  logic [2:0] age_count [D];
  logic [D-1:0] starving;
  logic [D-1:0] oldest_next;
  logic [D-1:0] unit_holder;
  logic [D-1:0] reads;
  logic [D-1:0] target_next;
  logic [D-1:0] target;
  logic oldest_waits;
  logic starve_mode;
  logic starve_read;
  logic target_read;
  logic [BANK_W-1:0] starve_bank;
  logic [BANK_W-1:0] target_bank;

  assign tick = (tick_count == '0);

  always_comb begin
    oldest_waits = 1'b0;
    for (int e = 0; e < D; e++) begin
      starving[e] = age_count[e][2];
      oldest_next[e] = entry_pending[e] && ((entry_pending & older[e]) == '0);
      unit_holder[e] = entry_pending[e] && (kind[e] == KIND_AT) && entry_read_done[e];
      reads[e] = (kind[e] == KIND_RD) || ((kind[e] == KIND_AT) && !entry_read_done[e]);
      oldest_waits = oldest_waits | (oldest_next[e] && (kind[e] == KIND_AT) && !entry_read_done[e] && atomic_busy);
    end
    target_next = oldest_waits ? unit_holder : oldest_next;
    target_bank = '0;
    target_read = 1'b0;
    for (int e = 0; e < D; e++) begin
      target_bank = target_bank | ({BANK_W{target_next[e]}} & bank[e]);
      target_read = target_read | (target_next[e] && reads[e]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tick_count <= '0;
      target <= '0;
      starve_mode <= 1'b0;
      starve_bank <= '0;
      starve_read <= 1'b0;
    end else begin
      if (tick) begin
        tick_count <= (age_quarter_q == '0) ? '0 : age_quarter_q - 1'b1;
      end else begin
        tick_count <= tick_count - 1'b1;
      end
      target <= target_next;
      starve_mode <= |(oldest_next & starving);
      starve_bank <= target_bank;
      starve_read <= target_read;
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < D; e++) begin
      if (!rst_n || !entry_pending[e]) begin
        age_count[e] <= '0;
      end else if (tick && !age_count[e][2]) begin
        age_count[e] <= age_count[e] + 1'b1;
      end
    end
  end

  // REFRESH
  // Every P cycles the next bank in order 0 to 15 takes its turn, and its refresh falls due G
  // cycles later. G depends on tREFI alone, so that no other register write moves a due time.
  // From X cycles before that the bank takes no new activate, and from W cycles before it the bank
  // may be chosen for an early refresh. A bank that is due or chosen takes no new activate or
  // column command, is precharged as soon as its rules allow and then refreshed.
  // Refresh commands go ahead of row commands at once and ahead of column commands after one
  // cycle of waiting, which bounds their delay without breaking an open-row stream.
  localparam int TURN_W = REFI_W - 4;
  localparam int LEAD_W = 9;
  localparam int RECOVERY_W = T_W + 2;

  logic [RECOVERY_W-1:0] recovery_q;            // longest delay to the refresh, plus 16
  logic [REFI_W-1:0] round_span;                // F, 15 x tREFI/16
  logic [TURN_W-1:0] base_interval;             // P0
  logic [TURN_W-1:0] widest_interval;           // largest P that keeps tREFI with W at 0
  logic [TURN_W-1:0] live_interval;             // L, shortest P that lets a bank be activated
  logic [TURN_W-1:0] asked_interval;            // P that the registers ask for
  logic [TURN_W-1:0] ref_interval;              // P of the turns
  logic [TURN_W-1:0] rise_interval;             // higher P whose wait is being counted
  logic [3:0] rise_turns;
  logic rise_now;
  logic [REFI_W-1:4] refi_seen;
  logic [2:0] refi_settle;                      // cycles until the spans of a new tREFI hold
  logic refi_written;                           // tREFI written since the last turn
  logic [LEAD_W-1:0] early_asked;               // W of the registers and the higher P
  logic [LEAD_W-1:0] early_rise;                // higher W whose wait is being counted
  logic [3:0] early_turns;
  logic early_now;
  logic [LEAD_W-1:0] early_span;                // W
  logic [LEAD_W-1:0] block_span;                // X
  logic [LEAD_W-1:0] turn_lead;                 // G
  logic [T_W+1:0] room_margin;                // tRC + K + 1
  logic [TURN_W-1:0] ref_timer;
  logic ref_tick;
  logic [BANK_W-1:0] turn_bank;                 // next bank to take its turn
  logic [LEAD_W-1:0] ref_left [BANKS];          // cycles until the refresh falls due
  logic [REFI_W-1:0] ref_since [BANKS];         // cycles since the refresh, up to the top
  logic [REFI_W-1:0] ref_peak [BANKS];          // largest tREFI in force since the refresh
  logic [BANKS-1:0] ref_owed;                   // turn taken, refresh still to come
  logic [BANKS-1:0] ref_forced;                 // due or chosen early
  logic [BANKS-1:0] ref_blocked;                // no new activate
  logic [BANKS-1:0] ref_early;                  // may be refreshed early
  logic [BANKS-1:0] ref_promote;                // chosen early in this cycle
  logic [BANKS-1:0] ref_pre_vector;
  logic [BANKS-1:0] ref_ref_vector;
  logic [BANKS-1:0] ref_choice;
  logic [BANKS-1:0] ref_first;
  logic [BANK_W-1:0] ref_bank;
  logic ref_pre_ready;
  logic ref_ready;
  logic ref_waited;
  logic ref_pick;

  // spans from the timing registers
  always_ff @(posedge clk) begin
    logic [T_W:0] row_recovery;
    logic [TURN_W-1:0] base;
    logic [REFI_W:0] lead;
    logic [REFI_W:0] early;
    logic [TURN_W-1:0] early_interval;
    logic [TURN_W:0] double;
    logic [RECOVERY_W+1:0] block;
    logic [RECOVERY_W+1:0] live_act;
    logic [RECOVERY_W+1:0] live_column;
    logic [TURN_W-1:0] interval;
    row_recovery = (ras_q > rtp_q) ? {1'b0, ras_q} : {1'b0, rtp_q};
    if (({1'b0, wr_q} + (T_W+1)'(5)) > row_recovery) begin
      row_recovery = {1'b0, wr_q} + (T_W+1)'(5);
    end
    recovery_q <= RECOVERY_W'(row_recovery) + RECOVERY_W'(rp_q) + RECOVERY_W'(18);
    round_span <= {refi_q, 4'b0000} - REFI_W'(refi_q);

    // P0 rounds up, so that W stays at 336 or below and the bank is refreshed before its next turn.
    base = (round_span >= REFI_W'(321)) ? TURN_W'((round_span - REFI_W'(321)) >> 4) : '0;
    base_interval <= (base > TURN_W'(24)) ? base : TURN_W'(24);
    lead = {1'b0, round_span} - {1'b0, base_interval, 4'b0000};
    turn_lead <= (!lead[REFI_W] && (lead[REFI_W-1:0] > REFI_W'(249))) ? LEAD_W'(lead) : LEAD_W'(249);
    widest_interval <= TURN_W'((round_span + REFI_W'(12)) >> 4);

    // A round must leave room for tRFC and tRC, or for tRFC, tRCD and the refresh before them.
    live_act = (RECOVERY_W+2)'(rfc_q) + (RECOVERY_W+2)'(rc_q) + (RECOVERY_W+2)'(19 + 15);
    live_column = (RECOVERY_W+2)'(recovery_q) + (RECOVERY_W+2)'(rfc_q) + (RECOVERY_W+2)'(rcd_q) + (RECOVERY_W+2)'(15);
    live_interval <= TURN_W'(((live_act > live_column) ? live_act : live_column) >> 4);
    interval = (live_interval > base_interval) ? live_interval : base_interval;
    asked_interval <= (interval < widest_interval) ? interval : widest_interval;

    // W follows a higher P at once, while the turns take it only later.
    early_interval = (asked_interval > ref_interval) ? asked_interval : ref_interval;
    early = {1'b0, round_span} - {1'b0, early_interval, 4'b0000};
    if (early[REFI_W]) begin
      early_asked <= '0;
    end else if (early[REFI_W-1:LEAD_W] != '0) begin
      early_asked <= '1;
    end else begin
      early_asked <= early[LEAD_W-1:0];
    end

    double = {ref_interval, 1'b0};
    block = {1'b0, 2'b00, rc_q} + (RECOVERY_W+2)'(19) -
            ((double > (TURN_W+1)'(recovery_q)) ? (RECOVERY_W+2)'(double) : (RECOVERY_W+2)'(recovery_q));
    block_span <= block[RECOVERY_W+1] ? '0 : LEAD_W'(block);
    room_margin <= {2'b00, rc_q} + ((early_span == '0) ? (T_W+2)'(6) : (T_W+2)'(10));
  end

  // turns
  // A lower P applies from the next turn. A higher P waits for 16 turns, so that every bank
  // refreshed early under the W of the lower P has its next due time at the lower P. After a
  // tREFI write it applies from the next turn, once the spans have settled, because the refresh
  // intervals of the 16 turns after such a write are held to the larger tREFI.
  assign ref_tick = init_done_q && (ref_timer == '0);
  assign rise_now = ref_tick && (asked_interval > ref_interval) &&
                    (((asked_interval == rise_interval) && (rise_turns == 4'd15)) ||
                     (refi_written && (refi_settle == '0)));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ref_timer <= '0;
      turn_bank <= '0;
      ref_waited <= 1'b0;
      rise_turns <= '0;
    end else begin
      ref_waited <= ref_ready && !ref_pick;
      if (!init_done_q || ref_tick) begin
        ref_timer <= (rise_now ? asked_interval : ref_interval) - 1'b1;
      end else begin
        ref_timer <= ref_timer - 1'b1;
      end
      if (ref_tick) begin
        turn_bank <= turn_bank + 1'b1;
      end
      if (!init_done_q || (asked_interval <= ref_interval) || (asked_interval != rise_interval) || rise_now) begin
        rise_turns <= '0;
      end else if (ref_tick) begin
        rise_turns <= rise_turns + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    rise_interval <= asked_interval;
    if (!init_done_q || (asked_interval <= ref_interval) || rise_now) begin
      ref_interval <= asked_interval;
    end
  end

  always_ff @(posedge clk) begin
    refi_seen <= refi_q;
    if (!init_done_q) begin
      refi_settle <= '0;
      refi_written <= 1'b0;
    end else if (refi_seen != refi_q) begin
      refi_settle <= '1;
      refi_written <= 1'b1;
    end else begin
      if (refi_settle != '0) begin
        refi_settle <= refi_settle - 1'b1;
      end
      if (ref_tick && (refi_settle == '0)) begin
        refi_written <= 1'b0;
      end
    end
  end

  // A lower W applies at once. A higher W waits for 16 turns, so that every bank that is owed a
  // refresh took its turn after the change and has its next due time at the new P.
  // After a tREFI write W keeps its value until the spans of the new tREFI have settled, since
  // until then the asked W mixes the new F with the old P.
  logic refi_steady;

  assign refi_steady = (refi_seen == refi_q) && (refi_settle == '0);
  assign early_now = ref_tick && (early_asked > early_span) && (early_asked == early_rise) &&
                     (early_turns == 4'd15) && refi_steady;

  always_ff @(posedge clk) begin
    early_rise <= early_asked;
    if (!init_done_q || ((early_asked <= early_span) && refi_steady) || early_now) begin
      early_span <= early_asked;
    end
    if (!init_done_q || (early_asked <= early_span) || (early_asked != early_rise) || early_now) begin
      early_turns <= '0;
    end else if (ref_tick) begin
      early_turns <= early_turns + 1'b1;
    end
  end

  // state of each bank's refresh
  // The room test bars an activate whose tRC would hold the next refresh past the largest tREFI in
  // force since the bank's last refresh.
  for (genvar b = 0; b < BANKS; b++) begin : g_refresh
    logic turn;
    logic refreshed;
    logic owed_next;
    logic [LEAD_W-1:0] left_next;
    logic [REFI_W-1:0] since_next;
    logic [REFI_W-1:0] peak_next;

    assign turn = ref_tick && (turn_bank == BANK_W'(b));
    assign refreshed = cmd_ref && (cmd_bank == BANK_W'(b));
    assign left_next = turn ? turn_lead : ((ref_left[b] == '0) ? '0 : ref_left[b] - 1'b1);
    assign owed_next = turn || (ref_owed[b] && !refreshed);
    assign since_next = (!init_done_q || refreshed) ? '0 :
                        ((ref_since[b] == '1) ? '1 : ref_since[b] + 1'b1);
    assign peak_next = (!init_done_q || refreshed || (t_refi > ref_peak[b])) ? t_refi : ref_peak[b];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        ref_left[b] <= '0;
        ref_owed[b] <= 1'b0;
        ref_forced[b] <= 1'b0;
        ref_blocked[b] <= 1'b0;
        ref_early[b] <= 1'b0;
      end else begin
        ref_left[b] <= left_next;
        ref_owed[b] <= owed_next;
        ref_forced[b] <= owed_next && (ref_forced[b] || ref_promote[b] || (left_next == '0));
        ref_blocked[b] <= (owed_next && (left_next <= block_span)) ||
                          (({1'b0, since_next} + (REFI_W+1)'(room_margin)) >= {1'b0, peak_next});
        ref_early[b] <= owed_next && (left_next <= early_span);
      end
    end

    always_ff @(posedge clk) begin
      ref_since[b] <= since_next;
      ref_peak[b] <= peak_next;
    end
  end

  // The owed bank whose turn came first is found a cycle ahead. It goes ahead of the others
  // whenever it is ready, and otherwise a refresh goes ahead of a precharge.
  logic [BANKS-1:0] ref_oldest;

  always_ff @(posedge clk) begin
    logic [2*BANKS-1:0] forced_order;
    logic [2*BANKS-1:0] forced_first;
    forced_order = {ref_forced, ref_forced} & ~(((2*BANKS)'(1) << turn_bank) - 1'b1);
    forced_first = forced_order & ~(forced_order - 1'b1);
    ref_oldest <= forced_first[BANKS-1:0] | forced_first[2*BANKS-1:BANKS];
  end

  always_comb begin
    ref_pre_vector = ref_forced & bank_open & bank_pre_ok;
    ref_ref_vector = ref_forced & ~bank_open & bank_act_ok;
    if (((ref_pre_vector | ref_ref_vector) & ref_oldest) != '0) begin
      ref_choice = ref_oldest;
      ref_pre_ready = (ref_pre_vector & ref_oldest) != '0;
    end else begin
      ref_pre_ready = (ref_ref_vector == '0);
      ref_choice = ref_pre_ready ? ref_pre_vector : ref_ref_vector;
    end
    ref_first = ref_choice & ~(ref_choice - 1'b1);
    ref_bank = '0;
    for (int b = 0; b < BANKS; b++) begin
      if (ref_first[b]) begin
        ref_bank = ref_bank | BANK_W'(b);
      end
    end
  end

  assign ref_ready = (ref_pre_vector != '0) || (ref_ref_vector != '0);

  // READY BITS, ONE CYCLE AHEAD
  // These use the window and bank state of this cycle, so they miss what this cycle's pick
  // changes. The picked entry is masked in the next cycle by its pending bit. A row command blocks
  // its bank's entries for one cycle and a column command their activates and precharges, which
  // covers the bank state that the bits have not seen yet.
  logic [D-1:0] ready_dram;
  logic [D-1:0] ready_forward;
  logic [D-1:0] ready_act;
  logic [D-1:0] ready_pre;
  logic [D-1:0] scheduled;
  logic [D-1:0] unit_wait;
  logic row_cmd;
  logic any_cmd;
  logic [D-1:0] served;
  logic [BANKS-1:0] hits_next;
  logic [BANKS-1:0] has_hits;

  assign row_cmd = cmd_act || cmd_pre || cmd_ref;
  assign any_cmd = row_cmd || cmd_rd || cmd_wr;

  always_comb begin
    hits_next = '0;
    for (int e = 0; e < D; e++) begin
      scheduled[e] = entry_pending[e] && !entry_dep_valid[e];
      unit_wait[e] = (kind[e] == KIND_AT) && !entry_read_done[e] && atomic_busy;
      served[e] = !starve_mode || target[e] || ((bank[e] != starve_bank) && (reads[e] == starve_read));
      if (scheduled[e] && entry_row_hit[e] && !unit_wait[e]) begin
        hits_next[bank[e]] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_dram <= '0;
      ready_forward <= '0;
      ready_act <= '0;
      ready_pre <= '0;
      has_hits <= '0;
    end else begin
      has_hits <= hits_next;
      for (int e = 0; e < D; e++) begin
        logic asks_row;
        logic free_bank;
        logic same_bank;
        asks_row = served[e] && scheduled[e] && !unit_wait[e];
        free_bank = !ref_forced[bank[e]];
        same_bank = (bank[e] == cmd_bank);
        ready_dram[e] <= served[e] && scheduled[e] && entry_row_hit[e] && bank_col_ok[bank[e]] && free_bank &&
                         !(same_bank && row_cmd);
        ready_forward[e] <= entry_pending[e] && entry_dep_valid[e] && entry_forward[e];
        ready_act[e] <= asks_row && bank_act_ok[bank[e]] && free_bank && !ref_blocked[bank[e]] &&
                        !(same_bank && any_cmd);
        ready_pre[e] <= asks_row && !entry_row_hit[e] && bank_pre_ok[bank[e]] && free_bank &&
                        (!has_hits[bank[e]] || entry_read_done[e] || (starve_mode && target[e])) &&
                        !(same_bank && any_cmd);
      end
    end
  end

  // RESOURCES
  logic [1:0] wbuf_busy;
  logic wbuf_free;
  logic [1:0] forward_left;
  logic [RRET_SPAN-1:1] rret_busy;              // [i]: a DRAM read beat is written i cycles ahead
  logic [RRET_SPAN-1:1] rret_start;
  logic [3:0] rret_free;
  logic rl_long;
  logic rline_avail;
  logic [RLINE_W-1:0] rline_offer;

  assign wbuf_free = (wbuf_busy == '0);
  assign rret_free[0] = !rret_busy[1];
  assign rret_free[1] = !rret_busy[1] && !rret_busy[2];
  assign rret_free[2] = !rret_busy[1] && !rret_busy[2] && !rret_busy[3];
  assign rret_free[3] = !rret_busy[1] && !rret_busy[2] && !rret_busy[3] && !rret_busy[4];
  assign rl_long = ({1'b0, rl_q} + (T_W+1)'(RRET_DELAY)) >= (T_W+1)'(4);

  always_comb begin
    for (int i = 1; i < RRET_SPAN; i++) begin
      rret_start[i] = ({1'b0, rl_q} + (T_W+1)'(RRET_DELAY)) == (T_W+1)'(i);
    end
  end

  // CANDIDATES
  // An abort is taken a cycle late from a register, and column picks are held off in that
  // cycle, so the window sees at most one entry leave.
  logic abort_q;
  logic [ENTRY_W-1:0] abort_entry_q;
  logic [D-1:0] abort_hot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      abort_q <= 1'b0;
    end else begin
      abort_q <= atomic_abort;
    end
  end

  always_ff @(posedge clk) begin
    abort_entry_q <= atomic_entry;
  end

  always_comb begin
    for (int e = 0; e < D; e++) begin
      abort_hot[e] = abort_q && (abort_entry_q == ENTRY_W'(e));
    end
  end

  logic allow_read;
  logic allow_atomic_read;
  logic allow_write;
  logic allow_atomic_write;
  logic [3:0] allow_forward;
  logic allow_act;
  logic last_write;
  logic [D-1:0] candidate_dram;
  logic [D-1:0] candidate_forward;
  logic [D-1:0] candidate_col;
  logic [D-1:0] candidate_row;

  assign allow_read = init_done_q && !abort_q && read_ok && rline_avail && (rl_long || (forward_left == '0)) &&
                      !(starve_mode && !starve_read);
  assign allow_atomic_read = allow_read && wbuf_free && !atomic_busy;
  assign allow_write = init_done_q && !abort_q && write_ok && wbuf_free && !(starve_mode && starve_read);
  assign allow_atomic_write = init_done_q && !abort_q && write_ok && atomic_ready && !(starve_mode && starve_read);
  assign allow_act = init_done_q && act_ok;

  // A forward right after a DRAM write could still see that write as its pending source.
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      allow_forward[b] = init_done_q && !abort_q && wbuf_free && rline_avail && rret_free[b] && !last_write;
    end
  end

  always_comb begin
    for (int e = 0; e < D; e++) begin
      logic allow_class;
      case (kind[e])
        KIND_WR: allow_class = allow_write;
        KIND_AT: allow_class = entry_read_done[e] ? allow_atomic_write : allow_atomic_read;
        default: allow_class = allow_read;
      endcase
      candidate_dram[e] = ready_dram[e] && entry_pending[e] && allow_class;
      candidate_forward[e] = ready_forward[e] && entry_pending[e] && allow_forward[beats[e]];
      candidate_row[e] = ((ready_act[e] && allow_act) || ready_pre[e]) && entry_pending[e];
    end
  end

  assign candidate_col = candidate_dram | candidate_forward;

  // OLDEST FIRST
  logic [D-1:0] chosen_col;
  logic [D-1:0] chosen_row;
  logic any_col;
  logic any_row;

  always_comb begin
    for (int e = 0; e < D; e++) begin
      chosen_col[e] = candidate_col[e] && ((candidate_col & older[e]) == '0);
      chosen_row[e] = candidate_row[e] && ((candidate_row & older[e]) == '0);
    end
  end

  assign any_col = |candidate_col;
  assign any_row = |candidate_row;

  // PICK
  logic col_pick;
  logic row_pick;
  logic row_first;
  logic row_is_act;
  logic [1:0] col_kind;
  logic [BANK_W-1:0] col_bank;
  logic [BANK_W-1:0] row_bank;
  logic [ROW_W-1:0] act_row;
  logic [COL_W-1:0] col_addr;
  logic [1:0] col_beats;
  logic [WLINE_W-1:0] col_wline;
  logic [2:0] col_op;
  logic col_atomic;

  always_comb begin
    col_kind = '0;
    col_bank = '0;
    row_bank = '0;
    act_row = '0;
    col_addr = '0;
    col_beats = '0;
    col_wline = '0;
    col_op = '0;
    col_atomic = 1'b0;
    row_is_act = 1'b0;
    for (int e = 0; e < D; e++) begin
      logic [1:0] code;
      case (kind[e])
        KIND_WR: code = PICK_DRAM_WRITE;
        KIND_AT: code = entry_read_done[e] ? PICK_ATOMIC_WRITE : PICK_DRAM_READ;
        default: code = ready_forward[e] ? PICK_FORWARD : PICK_DRAM_READ;
      endcase
      col_kind = col_kind | ({2{chosen_col[e]}} & code);
      col_bank = col_bank | ({BANK_W{chosen_col[e]}} & bank[e]);
      col_addr = col_addr | ({COL_W{chosen_col[e]}} & entry_col[e*COL_W +: COL_W]);
      col_beats = col_beats | ({2{chosen_col[e]}} & beats[e]);
      col_wline = col_wline | ({WLINE_W{chosen_col[e]}} & entry_wline[e*WLINE_W +: WLINE_W]);
      col_op = col_op | ({3{chosen_col[e]}} & entry_op[e*3 +: 3]);
      col_atomic = col_atomic | (chosen_col[e] && (kind[e] == KIND_AT) && !entry_read_done[e]);
      row_bank = row_bank | ({BANK_W{chosen_row[e]}} & bank[e]);
      act_row = act_row | ({ROW_W{chosen_row[e]}} & entry_row[e*ROW_W +: ROW_W]);
      row_is_act = row_is_act | (chosen_row[e] && ready_act[e]);
    end
  end

  assign row_first = starve_mode && ((candidate_row & target) != '0);
  assign ref_pick = ref_ready && (ref_waited || !any_col || row_first);
  assign col_pick = any_col && !row_first && !ref_pick;
  assign row_pick = !col_pick && !ref_pick && any_row;

  assign cmd_rd = col_pick && (col_kind == PICK_DRAM_READ);
  assign cmd_wr = col_pick && ((col_kind == PICK_DRAM_WRITE) || (col_kind == PICK_ATOMIC_WRITE));
  assign cmd_act = row_pick && row_is_act;
  assign cmd_pre = (row_pick && !row_is_act) || (ref_pick && ref_pre_ready) || init_pre;
  assign cmd_ref = ref_pick && !ref_pre_ready;
  assign cmd_row = act_row;
  assign cmd_beats = col_beats;

  always_comb begin
    if (col_pick) begin
      cmd_bank = col_bank;
    end else if (row_pick) begin
      cmd_bank = row_bank;
    end else if (ref_pick) begin
      cmd_bank = ref_bank;
    end else begin
      cmd_bank = init_bank;
    end
  end

  assign pick_valid = col_pick;
  assign pick_kind = col_kind;
  assign pick_entry = encode(chosen_col);
  assign pick_col = col_addr;
  assign pick_beats = col_beats;
  assign pick_wline = col_wline;
  assign pick_rline = rline_offer;
  assign pick_atomic = col_atomic;
  assign pick_op = col_op;

  assign issue_valid = col_pick || abort_q;
  assign issue_entry = abort_q ? abort_entry_q : pick_entry;
  assign issue_onehot = (col_pick ? chosen_col : '0) | abort_hot;
  assign issue_forward = col_pick && (col_kind == PICK_FORWARD);
  assign issue_atomic_read = col_pick && col_atomic;

  // LAST COMMAND
  logic [BANK_W-1:0] last_bank;
  logic [ROW_W-1:0] last_row;
  logic last_act;
  logic last_close;
  logic last_column;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_write <= 1'b0;
      last_act <= 1'b0;
      last_close <= 1'b0;
      last_column <= 1'b0;
    end else begin
      last_write <= col_pick && (col_kind == PICK_DRAM_WRITE);
      last_column <= col_pick;
      last_act <= cmd_act;
      last_close <= cmd_pre || cmd_ref;
    end
  end

  always_ff @(posedge clk) begin
    last_bank <= cmd_bank;
    last_row <= cmd_row;
  end

  assign event_act = last_act;
  assign event_close = last_close;
  assign event_bank = last_bank;
  assign event_row = last_row;

  // EARLY REFRESH
  // A bank in its early span is chosen when no other refresh is owed, no request in the window
  // is to the bank and no address stream is close below it. A stream reaches the banks in rising
  // order and counts as close while the last column pick of the past 63 cycles went to the bank
  // or to one of the three banks below it, or while the oldest request in the window is to one
  // of them, which marks a stream that has not picked a column yet. A bank chosen then is open
  // again before the stream gets there. The bank must also take its precharge or refresh at
  // once, with tRC of its last activate over, because the delay bounds from a choice to the
  // refresh assume it. The bank whose turn came first goes first.
  localparam int NEAR_BANKS = 4;

  logic [BANK_W-1:0] stream_bank;               // bank of the last column pick
  logic [5:0] stream_hold;                      // cycles for which stream_bank still counts
  logic [BANKS-1:0] bank_wanted;
  logic [BANKS-1:0] bank_wanted_q;
  logic [BANKS-1:0] stream_near_q;
  logic oldest_valid;                           // the window holds a request
  logic [BANK_W-1:0] oldest_bank;               // bank of its oldest request
  logic [BANKS-1:0] chain_now_q;                // precharge or refresh allowed, tRC passed
  logic [BANKS-1:0] early_ready;
  logic [2*BANKS-1:0] early_order;
  logic [2*BANKS-1:0] early_first;

  always_comb begin
    bank_wanted = '0;
    oldest_bank = '0;
    for (int e = 0; e < D; e++) begin
      if (entry_pending[e]) begin
        bank_wanted[bank[e]] = 1'b1;
      end
      oldest_bank = oldest_bank | ({BANK_W{oldest_next[e]}} & bank[e]);
    end
    oldest_valid = entry_pending != '0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stream_bank <= '0;
      stream_hold <= '0;
      bank_wanted_q <= '0;
      stream_near_q <= '0;
      chain_now_q <= '0;
    end else begin
      if (last_column) begin
        stream_bank <= last_bank;
        stream_hold <= '1;
      end else if (stream_hold != '0) begin
        stream_hold <= stream_hold - 1'b1;
      end
      bank_wanted_q <= bank_wanted;
      chain_now_q <= (bank_open & bank_pre_ok & bank_rc_ok) | (~bank_open & bank_act_ok);
      for (int b = 0; b < BANKS; b++) begin
        stream_near_q[b] <= ((stream_hold != '0) && ((BANK_W'(b) - stream_bank) < BANK_W'(NEAR_BANKS))) ||
                            (oldest_valid && ((BANK_W'(b) - oldest_bank) < BANK_W'(NEAR_BANKS)));
      end
    end
  end

  // The vector is doubled so that the search starts at the next bank to take its turn, whose
  // turn is the oldest.
  always_comb begin
    early_ready = ref_early & ~ref_forced & ~bank_wanted_q & ~stream_near_q & chain_now_q;
    early_order = {early_ready, early_ready} & ~(((2*BANKS)'(1) << turn_bank) - 1'b1);
    early_first = early_order & ~(early_order - 1'b1);
    ref_promote = '0;
    if (ref_forced == '0) begin
      ref_promote = early_first[BANKS-1:0] | early_first[2*BANKS-1:BANKS];
    end
  end

  // WRITE BUFFER PORT AND LINE RETURN
  // A write frees its line in the cycle after its last write-buffer read. A forward only reads
  // the line, and every forward from a write is picked before that write.
  logic wbuf_use;
  logic [1:0] wbuf_beats;
  logic hold_valid;
  logic [WLINE_W-1:0] hold_wline;
  logic free_line_valid_q;
  logic [WLINE_W-1:0] free_line_q;
  logic frees_line;

  assign wbuf_use = col_pick && ((col_kind == PICK_DRAM_WRITE) || (col_kind == PICK_FORWARD) || col_atomic);
  assign wbuf_beats = col_atomic ? 2'd0 : col_beats;
  assign frees_line = col_pick && ((col_kind == PICK_DRAM_WRITE) || col_atomic);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wbuf_busy <= '0;
      hold_valid <= 1'b0;
      free_line_valid_q <= 1'b0;
    end else begin
      wbuf_busy <= wbuf_use ? wbuf_beats : (wbuf_free ? 2'd0 : wbuf_busy - 1'b1);
      if (frees_line && (wbuf_beats != '0)) begin
        hold_valid <= 1'b1;
      end else if (wbuf_busy == 2'd1) begin
        hold_valid <= 1'b0;
      end
      free_line_valid_q <= (frees_line && (wbuf_beats == '0)) || (hold_valid && (wbuf_busy == 2'd1));
    end
  end

  always_ff @(posedge clk) begin
    if (frees_line) begin
      hold_wline <= col_wline;
    end
    free_line_q <= (hold_valid && (wbuf_busy == 2'd1)) ? hold_wline : col_wline;
  end

  assign wline_free_valid = free_line_valid_q;
  assign wline_free = free_line_q;

  // READ-RETURN PORT
  // DRAM read beats are written into the read-return memory RRET_DELAY cycles after they reach
  // the pins. The vector holds those write cycles, so a forward can take the port around them.
  logic [RRET_SPAN-1:1] rret_set;

  always_comb begin
    for (int i = 1; i < RRET_SPAN; i++) begin
      rret_set[i] = 1'b0;
      for (int k = 0; k < 4; k++) begin
        if (i - k >= 1) begin
          rret_set[i] = rret_set[i] | (rret_start[i-k] && (col_beats >= 2'(k)));
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rret_busy <= '0;
      forward_left <= '0;
    end else begin
      rret_busy <= {1'b0, rret_busy[RRET_SPAN-1:2]} | (cmd_rd ? rret_set : '0);
      if (col_pick && (col_kind == PICK_FORWARD)) begin
        forward_left <= col_beats + 1'b1;
      end else if (forward_left != '0) begin
        forward_left <= forward_left - 1'b1;
      end
    end
  end

  // READ-RETURN LINES
  // The line on offer is chosen a cycle ahead, and so is the one after it.
  logic [RRET_LINES-1:0] rline_free;
  logic [RRET_LINES-1:0] rline_rest;
  logic [RRET_LINES-1:0] rline_rest_first;
  logic [RRET_LINES-1:0] rline_release_hot;
  logic [RLINE_W-1:0] rline_next;
  logic released;
  logic [RLINE_W-1:0] released_line;
  logic rline_take;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      released <= 1'b0;
    end else begin
      released <= rline_release_valid;
    end
  end

  always_ff @(posedge clk) begin
    released_line <= rline_release;
  end

  always_comb begin
    rline_release_hot = '0;
    if (released) begin
      rline_release_hot[released_line] = 1'b1;
    end
    rline_rest = rline_free | rline_release_hot;
    if (rline_avail) begin
      rline_rest[rline_offer] = 1'b0;
    end
    rline_rest_first = rline_rest & ~(rline_rest - 1'b1);
    rline_next = '0;
    for (int i = 0; i < RRET_LINES; i++) begin
      if (rline_rest_first[i]) begin
        rline_next = rline_next | RLINE_W'(i);
      end
    end
  end

  assign rline_take = col_pick && ((col_kind == PICK_DRAM_READ) || (col_kind == PICK_FORWARD));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rline_free <= '1;
      rline_offer <= '0;
      rline_avail <= 1'b0;
    end else begin
      if (rline_take || !rline_avail) begin
        rline_free <= rline_rest;
        rline_offer <= rline_next;
        rline_avail <= |rline_rest;
      end else begin
        rline_free <= rline_free | rline_release_hot;
      end
    end
  end

  // TSV COMMAND REGISTERS
  // These are separate from the internal copies above so that they can sit at the pins.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tsv_row_act <= 1'b0;
      tsv_row_pre <= 1'b0;
      tsv_row_ref <= 1'b0;
      tsv_row_bank <= '0;
      tsv_row_addr <= '0;
      tsv_col_rd <= 1'b0;
      tsv_col_wr <= 1'b0;
      tsv_col_bank <= '0;
      tsv_col_addr <= '0;
      tsv_col_beats <= '0;
    end else begin
      tsv_row_act <= cmd_act;
      tsv_row_pre <= cmd_pre;
      tsv_row_ref <= cmd_ref;
      tsv_row_bank <= cmd_bank;
      tsv_row_addr <= cmd_row;
      tsv_col_rd <= cmd_rd;
      tsv_col_wr <= cmd_wr;
      tsv_col_bank <= cmd_bank;
      tsv_col_addr <= col_addr;
      tsv_col_beats <= col_beats;
    end
  end

endmodule
