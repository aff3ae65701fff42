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

  // The refresh interval that straddles a T_REFI write is held to the larger value, counted from
  // the bank's last refresh.
  function automatic void set_timing(input int register, input int value);
    if (register == REG_T_REFI && value > t_refi) begin
      for (int b = 0; b < BANKS; b++) begin
        refresh_deadline[b] += value - t_refi;
      end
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

  function automatic void clear_refresh_counts();
    for (int b = 0; b < BANKS; b++) begin
      refreshes[b] = 0;
    end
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
        refresh_deadline[bank] = cycle + t_refi;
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
      end
      if (tsv_col_rd || tsv_col_wr) begin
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
