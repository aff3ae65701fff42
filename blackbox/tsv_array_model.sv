// Behavioural model of one vault's TSV array, as the quadrant's TSV port sees it.
module tsv_array_model #(
  parameter string NAME = "tsv_array",
  parameter int    T_RCD = 9,
  parameter int    T_RP = 9,
  parameter int    T_RAS = 21,
  parameter int    T_RC = 30,
  parameter int    T_CCD = 1,
  parameter int    T_RRD = 4,
  parameter int    T_WR = 10,
  parameter int    T_RTP = 5,
  parameter int    T_WTR = 5,
  parameter int    T_RTW = 8,
  parameter int    T_RFC = 96,
  parameter int    T_REFI = 4875,
  parameter int    T_RL = 6,
  parameter int    T_FAW = 20
) (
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

  timeunit 1ns;
  timeprecision 1fs;

  localparam int     BANKS = 16;
  localparam longint NEVER = -1_000_000;
  localparam int     STARTUP_LIMIT = 204;  // restart to the end of the precharge sweep

  // TIMING IN FORCE
  // A test may change these to follow a write to the vault's timing registers.
  int t_rcd = T_RCD;
  int t_rp = T_RP;
  int t_ras = T_RAS;
  int t_rc = T_RC;
  int t_ccd = T_CCD;
  int t_rrd = T_RRD;
  int t_wr = T_WR;
  int t_rtp = T_RTP;
  int t_wtr = T_WTR;
  int t_rtw = T_RTW;
  int t_rfc = T_RFC;
  int t_refi = T_REFI;
  int t_rl = T_RL;
  int t_faw = T_FAW;

  // BANK STATE
  typedef enum logic [1:0] {UNKNOWN, IDLE, OPEN} bank_state_t;

  bank_state_t state [BANKS];
  logic [17:0] open_row [BANKS];
  longint      last_act [BANKS];
  longint      last_pre [BANKS];
  longint      last_ref [BANKS];
  longint      last_rd [BANKS];
  longint      last_write_beat [BANKS];
  longint      refresh_due [BANKS];
  longint      last_act_any = NEVER;
  longint      recent_act [4];          // last four activates, oldest at recent_next
  int          recent_next = 0;
  longint      last_col_any = NEVER;
  longint      last_rd_any = NEVER;
  longint      last_write_beat_any = NEVER;
  longint      bus_busy_until = NEVER;  // last cycle of the latest burst on the data bus

  initial begin
    for (int b = 0; b < BANKS; b++) begin
      state[b] = UNKNOWN;
      open_row[b] = '0;
      last_act[b] = NEVER;
      last_pre[b] = NEVER;
      last_ref[b] = NEVER;
      last_rd[b] = NEVER;
      last_write_beat[b] = NEVER;
      refresh_due[b] = NEVER;
    end
    for (int k = 0; k < 4; k++) begin
      recent_act[k] = NEVER;
    end
  end

  // STORED DATA
  // Keyed by {row, bank, column}. A beat never written reads 0, which is a valid codeword.
  logic [143:0] memory [logic [27:0]];

  typedef struct {
    longint       cycle;
    logic [27:0]  key;
    bit           checked;
  } beat_t;

  beat_t write_beats [$];
  beat_t read_beats [$];

  function automatic logic [143:0] stored(input logic [27:0] key);
    return memory.exists(key) ? memory[key] : '0;
  endfunction

  // COUNTS
  longint      cycle = 0;
  int unsigned violations = 0;
  int unsigned startups = 0;
  longint      activates = 0;
  longint      shortest_four = -NEVER;  // least span of four activates in a row
  longint      precharges = 0;
  longint      refreshes = 0;
  longint      reads = 0;
  longint      writes = 0;
  longint      read_beat_count = 0;
  longint      write_beat_count = 0;

  function automatic void violation(input string text);
    violations++;
    $error("%s: cycle %0d: %s", NAME, cycle, text);
  endfunction

  function automatic void check_gap(input string rule, input longint since, input int least,
                                    input int bank);
    if (cycle - since < least) begin
      violation($sformatf("%s on bank %0d: %0d cycles, %0d required", rule, bank, cycle - since, least));
    end
  endfunction

  // SEC-DED CODE
  // Data bit j takes the j-th odd-weight column: the 56 of weight 3 in rising order, then the
  // lowest 8 of weight 5.
  logic [63:0] check_mask [8];

  initial begin
    int j;
    j = 0;
    for (int weight = 3; weight <= 5; weight += 2) begin
      for (int column = 0; column < 256 && j < 64; column++) begin
        if ($countones(8'(column)) == weight) begin
          for (int i = 0; i < 8; i++) begin
            check_mask[i][j] = column[i];
          end
          j++;
        end
      end
    end
  end

  function automatic bit codeword(input logic [71:0] word);
    for (int i = 0; i < 8; i++) begin
      if ((^(word[63:0] & check_mask[i])) !== word[64 + i]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // CLOCK WATCH
  // The vault stops tsv_ck during a core reset. A rise after a gap of more than one and a half
  // periods is taken as a restart, and so is the first rise from a known low at power-up.
  logic    level = 1'bx;
  realtime last_rise = 0;
  realtime period = 0;
  bit      first_rise = 1'b1;
  longint  restart_cycle = NEVER;
  bit      listening = 1'b0;   // strobes known once since power-up
  bit      in_startup = 1'b0;
  int      sweep_bank = 0;
  longint  sweep_start = NEVER;

  always @(tsv_ck) begin
    realtime interval;
    bit      restarted;

    if (tsv_ck === 1'b1 && level === 1'b0) begin
      interval = $realtime - last_rise;
      restarted = first_rise || (period > 0 && interval > 1.5 * period);
      if (!first_rise && !restarted) begin
        period = interval;
      end
      first_rise = 1'b0;
      last_rise = $realtime;
      cycle++;
      if (restarted) begin
        start_over();
      end
      drive_read_beat();
    end else if (tsv_ck === 1'b0 && level === 1'b1) begin
      sample_pins();
    end else if ($isunknown(tsv_ck) && listening) begin
      violation("tsv_ck unknown");
    end
    level = tsv_ck;
  end

  // Write beats after the restart belong to a command cut by the reset and carry no defined data.
  // Refresh checking waits for the start-up to end, because a core reset postpones refresh.
  function automatic void start_over();
    restart_cycle = cycle;
    in_startup = 1'b1;
    sweep_bank = 0;
    foreach (write_beats[i]) begin
      write_beats[i].checked = 1'b0;
    end
    for (int b = 0; b < BANKS; b++) begin
      refresh_due[b] = NEVER;
    end
  endfunction

  // READ DATA
  // Between beats the data is unknown, so a vault that takes it without tsv_rdata_valid fails.
  function automatic void drive_read_beat();
    beat_t beat;
    while (read_beats.size() > 0 && read_beats[0].cycle < cycle) begin
      violation($sformatf("read beat for cycle %0d had no slot", read_beats[0].cycle));
      void'(read_beats.pop_front());
    end
    if (read_beats.size() > 0 && read_beats[0].cycle == cycle) begin
      beat = read_beats.pop_front();
      tsv_rdata <= stored(beat.key);
      tsv_rdata_valid <= 1'b1;
      read_beat_count++;
    end else begin
      tsv_rdata <= 'x;
      tsv_rdata_valid <= 1'b0;
    end
  endfunction

  initial begin
    tsv_rdata = 'x;
    tsv_rdata_valid = 1'b0;
  end

  // COMMANDS
  // The pins are sampled at the fall inside the cycle, where they are settled whichever way the
  // clock and the vault's launch edge are ordered in one time step.
  function automatic void sample_pins();
    logic [4:0] strobes;

    strobes = {tsv_row_act, tsv_row_pre, tsv_row_ref, tsv_col_rd, tsv_col_wr};
    if (!listening) begin
      if ($isunknown(strobes)) begin
        return;
      end
      listening = 1'b1;
    end
    if ($isunknown(strobes)) begin
      violation($sformatf("command strobes unknown (%b)", strobes));
      return;
    end

    take_write_data();

    if (in_startup && cycle < restart_cycle + startup_wait() && strobes != '0) begin
      violation($sformatf("command %0d cycles after the clock restarted, inside the start-up wait of %0d",
                          cycle - restart_cycle, startup_wait()));
    end

    if (tsv_row_act + tsv_row_pre + tsv_row_ref > 1) begin
      violation("more than one row command in a cycle");
    end
    if (tsv_row_act || tsv_row_pre || tsv_row_ref) begin
      if ($isunknown(tsv_row_bank) || (tsv_row_act && $isunknown(tsv_row_addr))) begin
        violation("row command with an unknown bank or row");
      end else begin
        row_command();
      end
    end

    if (tsv_col_rd && tsv_col_wr) begin
      violation("read and write in one cycle");
    end
    if (tsv_col_rd || tsv_col_wr) begin
      if ($isunknown({tsv_col_bank, tsv_col_addr, tsv_col_beats})) begin
        violation("column command with an unknown bank, column or length");
      end else begin
        column_command();
      end
    end

    check_startup_end();
    check_refresh_due();
  endfunction

  function automatic void take_write_data();
    while (write_beats.size() > 0 && write_beats[0].cycle <= cycle) begin
      if (write_beats[0].cycle == cycle) begin
        memory[write_beats[0].key] = tsv_wdata;
        write_beat_count++;
        if (write_beats[0].checked && !(codeword(tsv_wdata[71:0]) && codeword(tsv_wdata[143:72]))) begin
          violation($sformatf("write beat 0x%036h is not two codewords", tsv_wdata));
        end
      end
      void'(write_beats.pop_front());
    end
  endfunction

  function automatic int startup_wait();
    int wait_cycles;
    wait_cycles = 40;
    if (t_ras > wait_cycles) wait_cycles = t_ras;
    if (t_wr + 4 > wait_cycles) wait_cycles = t_wr + 4;
    if (t_rtp > wait_cycles) wait_cycles = t_rtp;
    if (t_rfc > wait_cycles) wait_cycles = t_rfc;
    return wait_cycles;
  endfunction

  // ROW COMMANDS
  function automatic void row_command();
    int bank;
    bank = tsv_row_bank;

    if (tsv_row_act) begin
      activates++;
      if (state[bank] != IDLE) begin
        violation($sformatf("activate to bank %0d, which is %s", bank, state[bank].name()));
      end
      check_gap("T_RP", last_pre[bank], t_rp, bank);
      check_gap("T_RC", last_act[bank], t_rc, bank);
      check_gap("T_RRD", last_act_any, t_rrd, bank);
      check_gap("T_RFC", last_ref[bank], t_rfc, bank);
      check_gap("T_FAW from the fourth activate before", recent_act[recent_next], t_faw, bank);
      if (cycle - recent_act[(recent_next + 1) % 4] < shortest_four) begin
        shortest_four = cycle - recent_act[(recent_next + 1) % 4];
      end
      state[bank] = OPEN;
      open_row[bank] = tsv_row_addr;
      last_act[bank] = cycle;
      last_act_any = cycle;
      recent_act[recent_next] = cycle;
      recent_next = (recent_next + 1) % 4;
    end

    // A precharge to an idle bank does nothing.
    if (tsv_row_pre) begin
      precharges++;
      if (state[bank] == OPEN) begin
        check_gap("T_RAS", last_act[bank], t_ras, bank);
        check_gap("T_WR", last_write_beat[bank] + 1, t_wr, bank);
        check_gap("T_RTP", last_rd[bank], t_rtp, bank);
      end
      if (state[bank] != IDLE) begin
        last_pre[bank] = cycle;
      end
      state[bank] = IDLE;
      follow_sweep(bank);
    end

    if (tsv_row_ref) begin
      refreshes++;
      if (state[bank] != IDLE) begin
        violation($sformatf("refresh to bank %0d, which is %s", bank, state[bank].name()));
      end
      check_gap("T_RP before refresh", last_pre[bank], t_rp, bank);
      check_gap("T_RC before refresh", last_act[bank], t_rc, bank);
      check_gap("T_RFC between refreshes", last_ref[bank], t_rfc, bank);
      last_ref[bank] = cycle;
      if (!in_startup) begin
        refresh_due[bank] = cycle + t_refi;
      end
    end
  endfunction

  // COLUMN COMMANDS
  // Bursts share one data bus: write beats from c + 1, read beats from c + T_RL, in command
  // order and never overlapping.
  function automatic void column_command();
    int     bank;
    int     beats;
    longint first;
    beat_t  beat;

    bank = tsv_col_bank;
    beats = int'(tsv_col_beats) + 1;
    first = tsv_col_rd ? cycle + t_rl : cycle + 1;

    if (state[bank] != OPEN) begin
      violation($sformatf("column command to bank %0d, which is %s", bank, state[bank].name()));
    end
    if (int'(tsv_col_addr[1:0]) + beats > 4) begin
      violation($sformatf("burst of %0d beats from column %0d leaves its line", beats, tsv_col_addr));
    end
    check_gap("T_RCD", last_act[bank], t_rcd, bank);
    check_gap("T_CCD", last_col_any, t_ccd, bank);
    if (first <= bus_busy_until) begin
      violation($sformatf("burst from cycle %0d meets the data bus busy until cycle %0d", first,
                          bus_busy_until));
    end
    bus_busy_until = first + beats - 1;
    last_col_any = cycle;

    for (int k = 0; k < beats; k++) begin
      beat.cycle = first + k;
      beat.key = {open_row[bank], 4'(bank), tsv_col_addr + 6'(k)};
      beat.checked = 1'b1;
      if (tsv_col_rd) begin
        read_beats.push_back(beat);
      end else begin
        write_beats.push_back(beat);
      end
    end

    if (tsv_col_rd) begin
      reads++;
      check_gap("T_WTR", last_write_beat_any + 1, t_wtr, bank);
      last_rd[bank] = cycle;
      last_rd_any = cycle;
    end else begin
      writes++;
      check_gap("T_RTW", last_rd_any, t_rtw, bank);
      last_write_beat[bank] = first + beats - 1;
      last_write_beat_any = first + beats - 1;
    end
  endfunction

  // START-UP AND REFRESH
  // The start-up ends T_RP after a sweep of precharges to banks 0 to 15 in consecutive cycles.
  // Every bank must then be refreshed within each T_REFI.
  function automatic void follow_sweep(input int bank);
    if (!in_startup) begin
      return;
    end
    if (bank == 0) begin
      sweep_start = cycle;
      sweep_bank = 1;
    end else if (bank == sweep_bank && cycle == sweep_start + bank) begin
      sweep_bank++;
    end else begin
      sweep_bank = 0;
    end
    if (sweep_bank == BANKS) begin
      in_startup = 1'b0;
      startups++;
      for (int b = 0; b < BANKS; b++) begin
        refresh_due[b] = cycle + t_rp + t_refi;
      end
    end
  endfunction

  function automatic void check_startup_end();
    if (in_startup && cycle == restart_cycle + STARTUP_LIMIT) begin
      violation($sformatf("no start-up precharge sweep within %0d cycles of the restart", STARTUP_LIMIT));
      in_startup = 1'b0;
      for (int b = 0; b < BANKS; b++) begin
        refresh_due[b] = cycle + t_refi;
      end
    end
  endfunction

  function automatic void check_refresh_due();
    for (int b = 0; b < BANKS; b++) begin
      if (refresh_due[b] != NEVER && cycle > refresh_due[b]) begin
        violation($sformatf("bank %0d not refreshed within T_REFI of %0d cycles", b, t_refi));
        refresh_due[b] = cycle + t_refi;
      end
    end
  endfunction

endmodule
