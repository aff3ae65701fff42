package kvc_vault_bench;

  import kvc_pkg::*;
  import kvc_ref_model::*;

  // ADDRESSES
  function automatic logic [ADDR_W-1:0] address(input int bank, input int row, input int line,
                                                input int beat);
    /* verilator no_inline_task */
    logic [ADDR_W-1:0] addr;
    addr = '0;
    addr[5:4] = 2'(beat);
    addr[11:8] = 4'(line);
    addr[15:12] = 4'(bank);
    addr[33:16] = 18'(row);
    return addr;
  endfunction

  function automatic logic [ADDR_W-1:0] line_address(input logic [LINE_W-1:0] line);
    /* verilator no_inline_task */
    return {line, 6'h00};
  endfunction

  function automatic dram_key_t key_of(input logic [ADDR_W-1:0] addr);
    /* verilator no_inline_task */
    return key_of_beat(addr[ADDR_W-1:4]);
  endfunction

  // Open-row stream: consecutive lines, sixteen to a row, then the next bank.
  function automatic logic [ADDR_W-1:0] stream_address(input int index, input int row);
    /* verilator no_inline_task */
    return address((index / 16) % BANKS, row, index % 16, 0);
  endfunction

  // Open-row stream from a given bank: sixteen lines of a row, then the next bank, and after
  // bank 15 the next row.
  function automatic logic [ADDR_W-1:0] stream_line(input int first_bank, input int row, input int index);
    /* verilator no_inline_task */
    int bank_steps;
    bank_steps = first_bank + index / 16;
    return address(bank_steps % BANKS, row + bank_steps / BANKS, index % 16, 0);
  endfunction

  // TIMING REGISTERS
  // T_FAW is defined here, not taken from the package, so that the bench still builds against
  // release 1.0, which lacks the register.
  localparam logic [7:0] T_FAW_ADDR = 8'h12;
  localparam int T_FAW_RESET = 20;
  localparam int TIMING_REGISTERS = 14;

  // 0x02 to 0x0e, then T_FAW
  function automatic logic [7:0] timing_register(input int index);
    /* verilator no_inline_task */
    return index < 13 ? REG_T_RCD + 8'(index) : T_FAW_ADDR;
  endfunction

  function automatic bit is_timing(input logic [7:0] addr);
    /* verilator no_inline_task */
    return (addr >= REG_T_RCD && addr <= REG_T_RL) || addr == T_FAW_ADDR;
  endfunction

  function automatic int default_of(input int addr);
    /* verilator no_inline_task */
    case (addr)
      REG_T_RCD: return DEF_T_RCD;
      REG_T_RP: return DEF_T_RP;
      REG_T_RAS: return DEF_T_RAS;
      REG_T_RC: return DEF_T_RC;
      REG_T_CCD: return DEF_T_CCD;
      REG_T_RRD: return DEF_T_RRD;
      REG_T_WR: return DEF_T_WR;
      REG_T_RTP: return DEF_T_RTP;
      REG_T_WTR: return DEF_T_WTR;
      REG_T_RTW: return DEF_T_RTW;
      REG_T_RFC: return DEF_T_RFC;
      REG_T_REFI: return DEF_T_REFI;
      REG_T_RL: return DEF_T_RL;
      T_FAW_ADDR: return T_FAW_RESET;
      REG_AGE_LIMIT: return DEF_AGE_LIMIT;
      default: return 0;
    endcase
  endfunction

endpackage

module kvc_vault_tb;

  import kvc_pkg::*;
  import kvc_ref_model::*;
  import kvc_vault_bench::*;

  localparam int RESET_CYCLES = 40;      // minimum reset length, ck_core cycles
  localparam int RESET_REACH = 12;       // ck_core cycles until the vault's logic is held
  localparam int READY_LIMIT = 2 * 200 + 16;  // ck_core cycles from reset release to req_ready
  localparam int REG_ACK_LIMIT = 8;
  localparam int TIMING_QUIET = 300;     // ck_dram cycles with the window empty before a timing write
  localparam int STARTUP_WAIT = 96;      // max(40, T_RAS, T_WR + 4, T_RTP, T_RFC) at reset values
  localparam int MAX_WINDOW = 50;        // request window entries
  localparam int FIGURE_WINDOW = 1000;   // ck_dram cycles

  // CLOCK
  real period_ns;
  logic ck_core = 1'b0;
  longint core_cycle = 0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.8;
    end
    forever begin
      #(period_ns * 0.5 * 1ns);
      ck_core = ~ck_core;
    end
  end

  always @(posedge ck_core) begin
    core_cycle++;
  end

  // DUT
  logic rst_core_n = 1'b0;
  logic test_mode = 1'b0;
  logic [3:0] scan_out;
  logic req_valid = 1'b0;
  logic req_ready;
  logic [FLIT_W-1:0] req_data = '0;
  logic req_last = 1'b0;
  logic rsp_valid;
  logic rsp_ready = 1'b0;
  logic [FLIT_W-1:0] rsp_data;
  logic rsp_last;
  logic reg_valid = 1'b0;
  logic reg_write = 1'b0;
  logic [7:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic tsv_ck;
  logic tsv_row_act;
  logic tsv_row_pre;
  logic tsv_row_ref;
  logic [3:0] tsv_row_bank;
  logic [17:0] tsv_row_addr;
  logic tsv_col_rd;
  logic tsv_col_wr;
  logic [3:0] tsv_col_bank;
  logic [5:0] tsv_col_addr;
  logic [1:0] tsv_col_beats;
  logic [143:0] tsv_wdata;
  logic [143:0] tsv_rdata;
  logic tsv_rdata_valid;

  kvc_vault dut (
    .ck_core        (ck_core),
    .rst_core_n     (rst_core_n),
    .test_mode      (test_mode),
    .scan_en        (1'b0),
    .scan_in        (4'h0),
    .scan_out       (scan_out),
    .req_valid      (req_valid),
    .req_ready      (req_ready),
    .req_data       (req_data),
    .req_last       (req_last),
    .rsp_valid      (rsp_valid),
    .rsp_ready      (rsp_ready),
    .rsp_data       (rsp_data),
    .rsp_last       (rsp_last),
    .reg_valid      (reg_valid),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .tsv_ck         (tsv_ck),
    .tsv_row_act    (tsv_row_act),
    .tsv_row_pre    (tsv_row_pre),
    .tsv_row_ref    (tsv_row_ref),
    .tsv_row_bank   (tsv_row_bank),
    .tsv_row_addr   (tsv_row_addr),
    .tsv_col_rd     (tsv_col_rd),
    .tsv_col_wr     (tsv_col_wr),
    .tsv_col_bank   (tsv_col_bank),
    .tsv_col_addr   (tsv_col_addr),
    .tsv_col_beats  (tsv_col_beats),
    .tsv_wdata      (tsv_wdata),
    .tsv_rdata      (tsv_rdata),
    .tsv_rdata_valid(tsv_rdata_valid)
  );

  kvc_dram_model dram (
    .tsv_ck         (tsv_ck),
    .tsv_row_act    (tsv_row_act),
    .tsv_row_pre    (tsv_row_pre),
    .tsv_row_ref    (tsv_row_ref),
    .tsv_row_bank   (tsv_row_bank),
    .tsv_row_addr   (tsv_row_addr),
    .tsv_col_rd     (tsv_col_rd),
    .tsv_col_wr     (tsv_col_wr),
    .tsv_col_bank   (tsv_col_bank),
    .tsv_col_addr   (tsv_col_addr),
    .tsv_col_beats  (tsv_col_beats),
    .tsv_wdata      (tsv_wdata),
    .tsv_rdata      (tsv_rdata),
    .tsv_rdata_valid(tsv_rdata_valid)
  );

  // BENCH STATE
  memory_ref model = new("vault");
  random_source rng = new(1);
  random_source gap_rng = new(2);
  random_source stall_rng = new(3);
  string test = "workload";
  int unsigned seed = 1;
  int unsigned bench_errors = 0;

  request_t send_queue [$];
  int send_serial [$];
  int next_serial = 0;
  request_t current;
  int current_serial = 0;
  logic [FLIT_W*MAX_FLITS-1:0] current_packet;
  int current_flits = 0;
  bit sending = 0;
  int send_index = 0;
  bit send_flush = 0;
  int gap_percent = 0;
  int stall_percent = 0;
  int outstanding_limit = 1024;
  bit tag_used [1 << TAG_W];
  logic [TAG_W-1:0] next_tag = '0;
  int serial_of_tag [1 << TAG_W];
  longint accept_at [int];
  longint response_at [int];
  longint accept_log [$];
  longint accept_dram [int];                       // DRAM cycle of each request's last FLIT
  int accept_crowd [int];                          // requests in the vault once it was taken

  logic [FLIT_W*MAX_FLITS-1:0] rsp_packet = '0;
  int rsp_count = 0;

  bit reset_quiet = 0;
  bit in_reset = 1;
  longint ready_cycle = 0;

  logic [LINE_W-1:0] touched [$];
  bit touched_seen [logic [LINE_W-1:0]];

  // A read answered before every older write to its line has reached the DRAM was forwarded.
  int unsigned line_updates [logic [LINE_W-1:0]];  // writes and atomics taken
  int unsigned line_aborts [logic [LINE_W-1:0]];   // atomics that wrote nothing
  int unsigned updates_before [int];               // by serial, for reads
  logic [LINE_W-1:0] line_of_read [int];
  bit forward_expected [int];                      // 1 must forward, 0 must not
  int forwards = 0;

  int age_limit_set = DEF_AGE_LIMIT;
  bit non_default [logic [7:0]];                   // timing registers away from reset values
  int bound_period = 0;                            // highest P asked for since the bound last held
  longint bound_from = 0;                          // ck_core cycle from which the bound holds
  longint oldest_checked = 0;                      // ck_core cycles under the bound with a request held
  longint oldest_longest = 0;                      // longest wait as the oldest, ck_dram cycles
  int oldest_tag = -1;
  longint oldest_since = 0;
  bit oldest_reported = 0;
  longint suspect_cycle [$];                       // precharges still to be explained
  int suspect_bank [$];
  longint suspect_until [$];                       // DRAM cycle by which the refresh must have come


  function automatic void fail(input string text);
    bench_errors++;
    $error("cycle %0d: %s", core_cycle, text);
  endfunction

  // REQUESTS
  function automatic logic [TAG_W-1:0] new_tag();
    for (int i = 0; i < (1 << TAG_W); i++) begin
      next_tag = next_tag + 1'b1;
      if (!tag_used[next_tag] && !model.tag_busy(next_tag)) begin
        tag_used[next_tag] = 1;
        return next_tag;
      end
    end
    fail("no free tag");
    return next_tag;
  endfunction

  function automatic void rebuild_tags();
    for (int t = 0; t < (1 << TAG_W); t++) begin
      tag_used[t] = model.tag_busy(TAG_W'(t));
    end
  endfunction

  // Requests are queued here and get their tags when the driver starts them.
  function automatic int send(input request_t request);
    logic [LINE_W-1:0] line;
    line = request.addr[ADDR_W-1:6];
    if (!touched_seen.exists(line)) begin
      touched_seen[line] = 1;
      touched.push_back(line);
    end
    send_queue.push_back(request);
    send_serial.push_back(next_serial);
    next_serial++;
    return next_serial - 1;
  endfunction

  function automatic void send_read(input logic [ADDR_W-1:0] addr, input int beats);
    void'(send(make_read(addr, beats, '0)));
  endfunction

  function automatic void send_write(input logic [ADDR_W-1:0] addr, input int beats,
                                     input logic [511:0] data);
    void'(send(make_write(addr, beats, data, '0)));
  endfunction

  function automatic void send_atomic(input logic [ADDR_W-1:0] addr, input logic [2:0] op,
                                      input logic [127:0] operand);
    void'(send(make_atomic(addr, op, operand, '0)));
  endfunction

  function automatic logic [511:0] random_data();
    return {rng.wide(), rng.wide(), rng.wide(), rng.wide()};
  endfunction

  // FORWARDING
  function automatic int unsigned updates_of(input logic [LINE_W-1:0] line);
    return line_updates.exists(line) ? line_updates[line] : 0;
  endfunction

  function automatic int unsigned dram_writes_of(input logic [LINE_W-1:0] line);
    logic [ADDR_W-1:0] addr;
    addr = line_address(line);
    return dram.writes_to_line(addr[15:12], addr[33:16], addr[11:8]) +
           (line_aborts.exists(line) ? line_aborts[line] : 0);
  endfunction

  function automatic void note_accept(input request_t request, input int serial);
    logic [LINE_W-1:0] line;
    line = request.addr[ADDR_W-1:6];
    if (request_beats(request) < 0) begin
      return;
    end
    if (request.cmd[7:4] == KIND_READ) begin
      updates_before[serial] = updates_of(line);
      line_of_read[serial] = line;
    end else begin
      line_updates[line] = updates_of(line) + 1;
    end
  endfunction

  function automatic void note_response(input int serial, input logic [63:0] header, input logic [7:0] errstat);
    bit forwarded;
    logic [LINE_W-1:0] line;
    if (hdr_cmd(header) == {KIND_ATOMIC_RSP, 4'h0} && errstat[ERR_UNCORRECTABLE]) begin
      line = hdr_addr(header)[ADDR_W-1:6];
      line_aborts[line] = (line_aborts.exists(line) ? line_aborts[line] : 0) + 1;
    end
    if (!updates_before.exists(serial)) begin
      return;
    end
    forwarded = dram_writes_of(line_of_read[serial]) < updates_before[serial];
    if (forwarded) begin
      forwards++;
    end
    if (forward_expected.exists(serial)) begin
      if (forward_expected[serial] && !forwarded) begin
        fail($sformatf("read of 0x%09h was not forwarded from the covering write ahead of it",
                       hdr_addr(header)));
      end
      if (!forward_expected[serial] && forwarded) begin
        fail($sformatf("read of 0x%09h was answered before the older write to its line reached the DRAM, though that write does not cover it",
                       hdr_addr(header)));
      end
      forward_expected.delete(serial);
    end
    updates_before.delete(serial);
    line_of_read.delete(serial);
  endfunction

  // After a reset, writes that were lost never reach the DRAM.
  function automatic void resync_updates();
    foreach (line_updates[line]) begin
      line_updates[line] = dram_writes_of(line);
    end
    updates_before.delete();
    line_of_read.delete();
    forward_expected.delete();
  endfunction

  function automatic void expect_forward(input logic [ADDR_W-1:0] addr, input int beats, input bit expected);
    forward_expected[send(make_read(addr, beats, '0))] = expected;
  endfunction

  // REQUEST DRIVER
  always @(posedge ck_core) begin : driver
    if (req_valid && req_ready) begin
      accept_log.push_back(core_cycle);
      if (accept_log.size() > 64) begin
        void'(accept_log.pop_front());
      end
      if (req_last) begin
        sending = 0;
        send_index = 0;
        accept_at[current_serial] = core_cycle;
        model.submit(current, core_cycle);
        accept_dram[current_serial] = dram.cycle;
        accept_crowd[current_serial] = model.outstanding();
        note_accept(current, current_serial);
      end else begin
        send_index++;
      end
    end
    if (send_flush) begin
      send_queue.delete();
      send_serial.delete();
      sending = 0;
      send_index = 0;
      send_flush = 0;
      req_valid <= 1'b0;
      req_last <= 1'b0;
    end else if (req_valid && !req_ready) begin
      // held until taken
    end else begin
      if (!sending && send_queue.size() > 0 && model.outstanding() < outstanding_limit) begin
        current = send_queue.pop_front();
        current_serial = send_serial.pop_front();
        current.tag = new_tag();
        serial_of_tag[current.tag] = current_serial;
        current_packet = request_packet(current);
        current_flits = request_flits(current);
        sending = 1;
        send_index = 0;
      end
      if (sending && (gap_percent == 0 || gap_rng.below(100) >= gap_percent)) begin
        req_valid <= 1'b1;
        req_data <= current_packet[FLIT_W*send_index +: FLIT_W];
        req_last <= (send_index == current_flits - 1);
      end else begin
        req_valid <= 1'b0;
        req_last <= 1'b0;
      end
    end
  end

  function automatic longint first_accept_after(input longint cycle);
    foreach (accept_log[i]) begin
      if (accept_log[i] >= cycle) begin
        return accept_log[i];
      end
    end
    return -1;
  endfunction

  // RESPONSE MONITOR
  logic rsp_ready_held = 1'b0;
  logic rsp_valid_seen = 1'b0;
  logic [FLIT_W-1:0] rsp_data_seen;
  logic rsp_last_seen;
  logic reg_ack_seen = 1'b0;

  always @(posedge ck_core) begin : monitor
    logic [TAG_W-1:0] tag;
    if (!in_reset && rsp_valid_seen && !rsp_ready_held && (!rsp_valid || rsp_data != rsp_data_seen ||
                                                         rsp_last != rsp_last_seen)) begin
      fail("rsp_valid dropped or rsp_data changed before rsp_ready");
    end
    rsp_valid_seen <= rsp_valid;
    rsp_data_seen <= rsp_data;
    rsp_last_seen <= rsp_last;
    rsp_ready_held <= rsp_ready;
    // The ports are not judged until the power-up reset has reached the vault's logic.
    if (rsp_valid && rsp_ready && core_cycle > RESET_REACH) begin
      if (rsp_count < MAX_FLITS) begin
        rsp_packet[FLIT_W*rsp_count +: FLIT_W] = rsp_data;
      end
      rsp_count++;
      if (rsp_last) begin
        if (in_reset) begin
          model.forget(hdr_tag(rsp_packet[63:0]));
        end
        model.check_response(rsp_packet, rsp_count, core_cycle, tag);
        response_at[serial_of_tag[tag]] = core_cycle;
        if (rsp_count <= MAX_FLITS) begin
          note_response(serial_of_tag[tag], rsp_packet[63:0], rsp_packet[FLIT_W*(rsp_count-1) + 64 +: 8]);
        end
        tag_used[tag] = 0;
        rsp_count = 0;
        rsp_packet = '0;
      end else if (rsp_count >= MAX_FLITS) begin
        fail("response longer than five FLITs");
        rsp_count = 0;
      end
    end
    if (reset_quiet) begin
      if (req_ready) begin
        fail("req_ready high while the vault is in reset");
      end
      if (rsp_valid) begin
        fail("rsp_valid high while the vault is in reset");
      end
      if (reg_ack) begin
        fail("reg_ack high while the vault is in reset");
      end
    end
    if (!in_reset && reg_ack && !reg_valid) begin
      fail("reg_ack without reg_valid");
    end
    if (!in_reset && reg_ack && reg_ack_seen) begin
      fail("reg_ack high for two cycles");
    end
    reg_ack_seen <= reg_ack;
    rsp_ready <= stall_percent == 0 || stall_rng.below(100) >= stall_percent;
  end

  // REGISTER BUS
  bit reg_op_write [$];
  logic [7:0] reg_op_addr [$];
  logic [31:0] reg_op_data [$];
  bit reg_op_check [$];
  string reg_op_what [$];
  bit reg_busy = 0;
  bit reg_hold = 1;
  int reg_waited = 0;
  logic [31:0] reg_last_read = '0;

  always @(posedge ck_core) begin : register_driver
    if (reg_busy) begin
      if (reg_ack && reg_valid) begin
        reg_last_read = reg_rdata;
        if (reg_op_write[0] && is_timing(reg_op_addr[0])) begin
          model_timing(reg_op_addr[0], int'(reg_op_data[0]));
          note_timing_write();
        end
        if (reg_op_write[0] && reg_op_addr[0] == REG_AGE_LIMIT) begin
          age_limit_set = int'(reg_op_data[0][7:0]);
          oldest_tag = -1;
        end
        if (reg_op_check[0] && reg_rdata !== reg_op_data[0]) begin
          fail($sformatf("%s: register 0x%02h reads 0x%08h, expected 0x%08h", reg_op_what[0], reg_op_addr[0],
                         reg_rdata, reg_op_data[0]));
        end
        reg_busy = 0;
      end else begin
        reg_waited++;
        if (reg_waited == REG_ACK_LIMIT) begin
          fail($sformatf("no reg_ack within %0d cycles for address 0x%02h", REG_ACK_LIMIT, reg_op_addr[0]));
        end
        if (reg_waited > 200) begin
          reg_busy = 0;
        end
      end
      if (!reg_busy) begin
        void'(reg_op_write.pop_front());
        void'(reg_op_addr.pop_front());
        void'(reg_op_data.pop_front());
        void'(reg_op_check.pop_front());
        void'(reg_op_what.pop_front());
        reg_valid <= 1'b0;
        reg_write <= 1'b0;
      end
    end else if (reg_op_addr.size() > 0 && !reg_hold) begin
      reg_valid <= 1'b1;
      reg_write <= reg_op_write[0];
      reg_addr <= reg_op_addr[0];
      reg_wdata <= reg_op_write[0] ? reg_op_data[0] : 32'h0;
      reg_busy = 1;
      reg_waited = 0;
    end
  end

  function automatic void reg_push(input bit write, input logic [7:0] addr, input logic [31:0] data,
                                   input bit check, input string what);
    reg_op_write.push_back(write);
    reg_op_addr.push_back(addr);
    reg_op_data.push_back(data);
    reg_op_check.push_back(check);
    reg_op_what.push_back(what);
  endfunction

  function automatic void reg_write_word(input logic [7:0] addr, input logic [31:0] value);
    reg_push(1'b1, addr, value, 1'b0, "");
  endfunction

  function automatic void reg_expect(input logic [7:0] addr, input logic [31:0] expected, input string what);
    reg_push(1'b0, addr, expected, 1'b1, what);
  endfunction

  task automatic reg_sync();
    while (reg_op_addr.size() > 0 || reg_busy) begin
      @(posedge ck_core);
    end
  endtask

  task automatic reg_read_word(input logic [7:0] addr, output logic [31:0] value);
    reg_push(1'b0, addr, '0, 1'b0, "");
    reg_sync();
    value = reg_last_read;
  endtask

  // TIMING REGISTERS
  function automatic void model_timing(input logic [7:0] addr, input int value);
    non_default[addr] = value != default_of(addr);
    if (is_timing(addr)) begin
      dram.set_timing(addr, value);
    end
  endfunction

  function automatic void default_timing();
    for (int index = 0; index < TIMING_REGISTERS; index++) begin
      model_timing(timing_register(index), default_of(timing_register(index)));
    end
    if (dram.refresh_period(dram.t_refi) > bound_period) begin
      bound_period = dram.refresh_period(dram.t_refi);
    end
  endfunction

  // The DRAM model takes a timing value at its reg_ack, from when the vault applies it. The caller
  // runs quiesce first, because a timing register may change only in an empty, settled window.
  function automatic void set_timing(input logic [7:0] addr, input int value);
    reg_write_word(addr, 32'(value));
  endfunction

  task automatic quiesce();
    drain(6000, "before a timing write");
    repeat (TIMING_QUIET + 10) @(posedge tsv_ck);
  endtask

  // T_REFI goes up first, so that the limit on it holds after every write.
  task automatic restore_timing();
    if (dram.t_refi < DEF_T_REFI) begin
      set_timing(REG_T_REFI, DEF_T_REFI);
    end
    for (int index = 0; index < TIMING_REGISTERS; index++) begin
      set_timing(timing_register(index), default_of(timing_register(index)));
    end
    reg_sync();
  endtask

  // Most windows bind (above 4 x T_RRD), a few reach up to 255, and a few never bind.
  function automatic int random_window(input int rrd);
    case (rng.below(8))
      0: return rng.range(1, 4 * rrd);
      1: return rng.range(4 * rrd + 1, 255);
      default: return rng.range(4 * rrd + 1, 4 * rrd + 24);
    endcase
  endfunction

  task automatic random_timing();
    int rrd;
    set_timing(REG_T_RCD, rng.range(3, 16));
    set_timing(REG_T_RP, rng.range(3, 16));
    set_timing(REG_T_RAS, rng.range(8, 32));
    set_timing(REG_T_RC, rng.range(12, 48));
    set_timing(REG_T_CCD, rng.range(1, 6));
    rrd = rng.range(1, 8);
    set_timing(REG_T_RRD, rrd);
    set_timing(REG_T_WR, rng.range(2, 16));
    set_timing(REG_T_RTP, rng.range(2, 10));
    set_timing(REG_T_WTR, rng.range(2, 10));
    set_timing(REG_T_RTW, rng.range(6, 14));
    set_timing(REG_T_RFC, rng.range(20, 96));
    set_timing(REG_T_RL, rng.range(2, RL_MAX));
    set_timing(T_FAW_ADDR, random_window(rrd));
    reg_sync();
    $display("timing: tRCD %0d tRP %0d tRAS %0d tRC %0d tCCD %0d tRRD %0d tWR %0d tRTP %0d tWTR %0d tRTW %0d tRFC %0d RL %0d tFAW %0d",
             dram.t_rcd, dram.t_rp, dram.t_ras, dram.t_rc, dram.t_ccd, dram.t_rrd, dram.t_wr, dram.t_rtp, dram.t_wtr,
             dram.t_rtw, dram.t_rfc, dram.t_rl, dram.t_faw);
  endtask

  // DIVIDER PHASE AT THE PORT
  // ck_dram must rise on the second ck_core edge after the vault samples rst_core_n high, and on
  // every second edge after that, so tsv_ck is high in the cycles after odd edges.
  int phase_edges = -1;

  always @(posedge ck_core) begin
    if (!rst_core_n) begin
      phase_edges <= -1;
    end else if (phase_edges < 1_000_000) begin
      phase_edges <= phase_edges + 1;
    end
  end

  always @(negedge ck_core) begin
    if (phase_edges >= 1 && tsv_ck !== phase_edges[0]) begin
      fail($sformatf("tsv_ck is %b %0d edges after reset, against the specified divider phase",
                     tsv_ck, phase_edges));
    end
  end

  // CLOCK HELD IN RESET
  // Once a core reset has reached the vault with scan_en low, tsv_ck stays low until the reset
  // ends, in functional and in shift mode alike.
  int reset_low = 0;

  always @(posedge ck_core) begin
    reset_low <= rst_core_n ? 0 : reset_low + 1;
  end

  always @(posedge tsv_ck) begin
    if (reset_low > RESET_REACH) begin
      fail($sformatf("tsv_ck rose %0d cycles into a core reset, test_mode %b", reset_low, test_mode));
    end
  end

  // OLDEST REQUEST
  // With rsp_ready high and the timing registers at their reset values, from the 16th refresh
  // turn after the last timing register write on, the oldest request has gone within
  // AGE_LIMIT + 256 ck_dram cycles of becoming the oldest, and is answered within the read latency
  // and the response path after that. The bench sees the oldest unanswered request, which became
  // the oldest in the vault no later than here.
  function automatic bit timing_at_defaults();
    foreach (non_default[addr]) begin
      if (non_default[addr]) begin
        return 0;
      end
    end
    return 1;
  endfunction

  // Turns are not seen at the pins, so the bench waits a safe cycle count instead. The turns only
  // ever follow a P that the registers asked for, and the bound held last with the turns at the P
  // of the reset values, so 16 turns take at most 16 times the highest P asked for since then. The
  // 16 cycles on top cover the clock phase of the write. A core reset does not end the wait.
  function automatic void note_timing_write();
    int period;
    period = dram.refresh_period(dram.t_refi);
    bound_period = period > bound_period ? period : bound_period;
    bound_from = core_cycle + 2 * (16 * bound_period + 16);
  endfunction

  function automatic bit starvation_bound_holds();
    return timing_at_defaults() && core_cycle >= bound_from;
  endfunction

  always @(posedge ck_core) begin
    int tag;
    longint first;
    if (starvation_bound_holds()) begin
      bound_period = dram.refresh_period(dram.t_refi);
    end
    if (in_reset || stall_percent != 0 || !starvation_bound_holds()) begin
      oldest_tag = -1;
    end else begin
      tag = -1;
      first = 0;
      foreach (model.expected[t]) begin
        if (model.expected[t].kind != EXP_MALFORMED && (tag < 0 || model.expected[t].sent_cycle < first)) begin
          tag = t;
          first = model.expected[t].sent_cycle;
        end
      end
      if (tag >= 0) begin
        oldest_checked++;
      end
      if (tag >= 0 && tag == oldest_tag && (core_cycle - oldest_since) / 2 > oldest_longest) begin
        oldest_longest = (core_cycle - oldest_since) / 2;
      end
      if (tag != oldest_tag) begin
        oldest_tag = tag;
        oldest_since = core_cycle;
        oldest_reported = 0;
      end else if (tag >= 0 && !oldest_reported &&
                   (core_cycle - oldest_since) / 2 > age_limit_set + 256 + dram.t_rl + 64) begin
        fail($sformatf("the oldest request (tag 0x%03h, addr 0x%09h) has waited %0d ck_dram cycles as the oldest, bound %0d",
                       tag, model.expected[tag].addr, (core_cycle - oldest_since) / 2, age_limit_set + 256 + dram.t_rl + 64));
        oldest_reported = 1;
      end
    end
  end

  // PRECHARGES
  // An open row is closed only for a request to another row of its bank, or for a refresh of
  // that bank, which follows within K (9) cycles once T_RP after the precharge and T_RC after the
  // activate allow.
  function automatic bit other_row_wanted(input int bank, input logic [17:0] row);
    foreach (model.expected[tag]) begin
      if (model.expected[tag].kind != EXP_MALFORMED && model.expected[tag].addr[15:12] == 4'(bank) &&
          model.expected[tag].addr[33:16] != row) begin
        return 1;
      end
    end
    return 0;
  endfunction

  // A refresh that a reset cuts off never comes, so a reset clears the suspects.
  always @(posedge tsv_ck) begin
    longint refresh_by;
    if (in_reset) begin
      suspect_cycle.delete();
      suspect_bank.delete();
      suspect_until.delete();
    end
    while (dram.closed_cycle.size() > 0) begin
      if (!in_reset && !other_row_wanted(dram.closed_bank[0], dram.closed_row[0])) begin
        refresh_by = dram.closed_cycle[0] + dram.t_rp;
        if (dram.closed_opened[0] + dram.t_rc > refresh_by) begin
          refresh_by = dram.closed_opened[0] + dram.t_rc;
        end
        suspect_cycle.push_back(dram.closed_cycle[0]);
        suspect_bank.push_back(dram.closed_bank[0]);
        suspect_until.push_back(refresh_by + 9);
      end
      void'(dram.closed_cycle.pop_front());
      void'(dram.closed_bank.pop_front());
      void'(dram.closed_row.pop_front());
      void'(dram.closed_opened.pop_front());
    end
    for (int i = suspect_cycle.size() - 1; i >= 0; i--) begin
      if (dram.cycle > suspect_until[i]) begin
        if (dram.last_ref[suspect_bank[i]] < suspect_cycle[i]) begin
          fail($sformatf("DRAM cycle %0d: bank %0d precharged with no request for another row and no refresh after it",
                         suspect_cycle[i], suspect_bank[i]));
        end
        suspect_cycle.delete(i);
        suspect_bank.delete(i);
        suspect_until.delete(i);
      end
    end
  end

  // IDLE VAULT
  // The DRAM model narrows the refresh schedule with refreshes that an idle vault chose as their
  // early spans began.
  always @(negedge tsv_ck) begin
    dram.vault_idle = !in_reset && send_queue.size() == 0 && !sending && model.outstanding() == 0;
  end

  // The DRAM model finds the refresh turns again in an idle vault after each reset or timing write.
  task automatic wait_schedule(input string what);
    int waited;
    waited = 0;
    while (!dram.schedule_armed && waited < 3 * dram.t_refi + 2000) begin
      @(posedge tsv_ck);
      waited++;
    end
    if (!dram.schedule_armed) begin
      fail($sformatf("%s: no refresh schedule found in %0d cycles of an idle vault", what, waited));
    end
  endtask

  // RESET
  task automatic wait_ready();
    int waited;
    waited = 0;
    while (!req_ready) begin
      @(posedge ck_core);
      waited++;
      if (waited == READY_LIMIT) begin
        fail($sformatf("req_ready not up %0d cycles after reset", READY_LIMIT));
      end
      if (waited > 20 * READY_LIMIT) begin
        break;
      end
    end
    ready_cycle = core_cycle;
    reset_quiet = 0;
    in_reset = 0;
    reg_hold = 0;
    dram.restart_refresh(dram.t_refi);
    resync_updates();
  endtask

  // Holds rst_core_n low for the minimum length. Requests still open are dropped, and the lines
  // they wrote become unknown until they are written again. The first request after the reset
  // waits on the bus, so it is taken in the first cycle that req_ready is high.
  task automatic core_reset(input int length, input request_t first_after, input bit shift_mode = 1'b0);
    @(posedge ck_core);
    rst_core_n <= 1'b0;
    dram.schedule_stop();
    in_reset = 1;
    reg_hold = 1;
    send_flush = 1;
    model.make_optional();
    repeat (RESET_REACH) @(posedge ck_core);
    reset_quiet = 1;

    // With shift_mode the reset spends a whole reset length in shift mode, where the divider is
    // bypassed and only the clock gate holds tsv_ck, and is then held as usual.
    if (shift_mode) begin
      test_mode <= 1'b1;
      repeat (length) @(posedge ck_core);
      test_mode <= 1'b0;
      repeat (RESET_REACH) @(posedge ck_core);
    end

    // Packets completed in the cycles before the reset reached the vault are lost as well.
    model.make_optional();
    model.drop_optional();
    model.clear_counts(0);
    rebuild_tags();
    rsp_count = 0;
    rsp_packet = '0;
    reg_op_addr.delete();
    reg_op_write.delete();
    reg_op_data.delete();
    reg_op_check.delete();
    reg_op_what.delete();
    reg_busy = 0;
    void'(send(first_after));
    repeat (length - RESET_REACH) @(posedge ck_core);
    rst_core_n <= 1'b1;
    dram.expect_startup(STARTUP_WAIT);
    default_timing();
    reset_quiet = 0;
    repeat (RESET_REACH + 4) @(posedge ck_core);

    // the register bus works during start-up
    reg_hold = 0;
    reg_expect(REG_ID, VAULT_ID, "ID during start-up");
    reg_expect(REG_T_RCD, DEF_T_RCD, "T_RCD during start-up");
    reg_expect(T_FAW_ADDR, T_FAW_RESET, "T_FAW during start-up");
    wait_ready();
    repeat (3) @(posedge ck_core);
    if (first_accept_after(ready_cycle - 1) < ready_cycle - 1 || first_accept_after(ready_cycle - 1) > ready_cycle + 1) begin
      fail($sformatf("first request taken at cycle %0d, req_ready rose at %0d", first_accept_after(ready_cycle),
                     ready_cycle));
    end
  endtask

  // Waits for every queued request and its response. It fails when no response has come for
  // limit cycles, so a slow but moving vault is given time.
  task automatic drain(input int limit, input string what);
    int waited;
    int responses;
    waited = 0;
    responses = model.responses;
    while (send_queue.size() > 0 || sending || model.outstanding() > 0 || reg_op_addr.size() > 0) begin
      @(posedge ck_core);
      waited++;
      if (model.responses != responses) begin
        responses = model.responses;
        waited = 0;
      end
      if (waited > limit) begin
        foreach (model.expected[tag]) begin
          $display("first missing: tag 0x%03h cmd 0x%02h addr 0x%09h sent at cycle %0d", tag,
                   model.expected[tag].cmd, model.expected[tag].addr, model.expected[tag].sent_cycle);
          break;
        end
        $display("DRAM cycle %0d: %0d activates, %0d reads, %0d writes, last column command at %0d",
                 dram.cycle, dram.activates, dram.reads, dram.writes, dram.last_col_any);
        fail($sformatf("%s: %0d requests queued and %0d responses missing, none for %0d cycles", what,
                       send_queue.size(), model.outstanding(), limit));
        break;
      end
    end
    repeat (20) @(posedge ck_core);
  endtask

  function automatic void read_back_touched();
    foreach (touched[i]) begin
      send_read(line_address(touched[i]), 4);
    end
  endfunction

  // STIMULUS
  function automatic request_t malformed_request(input int choice, input logic [ADDR_W-1:0] addr);
    request_t request;
    request = make_read(addr, 1, '0);
    case (choice % 14)
      0: request.addr[3] = 1'b1;
      1: begin
        request.cmd = 8'h13;
        request.addr[5:4] = 2'd1;
      end
      2: request.cmd = 8'h14;
      3: request.lng = 2;
      4: begin
        request = make_write(addr, 1, random_data(), '0);
        request.lng = 3;
      end
      5: begin
        request = make_write(addr, 4, random_data(), '0);
        request.addr[5:4] = 2'd2;
      end
      6: begin
        request = make_write(addr, 2, random_data(), '0);
        request.addr[0] = 1'b1;
      end
      7: request = make_atomic(addr, 3'd6, rng.wide(), '0);
      8: request = make_atomic(addr, 3'd7, rng.wide(), '0);
      9: begin
        request = make_atomic(addr, OP_ADD128, rng.wide(), '0);
        request.lng = 1;
      end
      10: request.cmd = 8'h40;
      11: request.cmd = 8'h80;
      12: begin
        request = make_write(addr, 1, random_data(), '0);
        request.cmd = 8'h90;
        request.lng = 1;
      end
      default: begin
        request = make_write(addr, 2, random_data(), '0);
        request.cmd = 8'h25;
      end
    endcase
    return request;
  endfunction

  // Random traffic over a few banks, rows and lines, so that requests collide on lines and banks.
  function automatic void random_traffic(input int count, input int banks, input int rows, input int lines,
                                         input int malformed_percent);
    int kind;
    int beat;
    int beats;
    logic [ADDR_W-1:0] addr;
    for (int i = 0; i < count; i++) begin
      addr = address((rng.below(banks) * 5) % BANKS, rng.below(rows) * 37, rng.below(lines) * 3 % 16, 0);
      kind = rng.below(100);
      beat = rng.below(4);
      beats = 1 + rng.below(4 - beat);
      addr[5:4] = 2'(beat);
      if (kind < malformed_percent) begin
        void'(send(malformed_request(rng.below(14), addr)));
      end else if (kind < 45) begin
        send_read(addr, beats);
      end else if (kind < 85) begin
        send_write(addr, beats, random_data());
      end else begin
        send_atomic(addr, 3'(rng.below(6)), rng.wide());
      end
    end
  endfunction

  task automatic measure_stream(input bit writes, output real gbps);
    longint start_beats;
    longint end_beats;
    start_beats = writes ? dram.write_beats : dram.read_beats;
    while ((writes ? dram.write_beats : dram.read_beats) < start_beats + 64) begin
      @(posedge tsv_ck);
    end
    start_beats = writes ? dram.write_beats : dram.read_beats;
    repeat (FIGURE_WINDOW) @(posedge tsv_ck);
    end_beats = writes ? dram.write_beats : dram.read_beats;
    gbps = real'(end_beats - start_beats) * 16.0 / (real'(FIGURE_WINDOW) * 2.0 * period_ns);
  endtask

  // TESTS
  // The read stream goes over the lines that the write stream has just written, so the reference
  // model checks every beat it returns.
  task automatic test_workload();
    real read_gbps;
    real write_gbps;
    for (int i = 0; i < 400; i++) begin
      send_write(stream_address(i, 11), 4, random_data());
    end
    measure_stream(1'b1, write_gbps);
    drain(6000, "write stream");
    for (int i = 0; i < 400; i++) begin
      send_read(stream_address(i, 11), 4);
    end
    measure_stream(1'b0, read_gbps);
    drain(6000, "read stream");
    $display("stream read %0.2f GB/s, write %0.2f GB/s", read_gbps, write_gbps);
    $display("FIGURE stream_gbps %0.2f", read_gbps < write_gbps ? read_gbps : write_gbps);
  endtask

  task automatic test_random();
    gap_percent = 20;
    stall_percent = 25;
    if (seed != 1) begin
      quiesce();
      random_timing();
      reg_sync();
      wait_schedule("random timing");
    end
    random_traffic(1500, 3, 2, 4, 4);
    drain(6000, "random traffic");
    gap_percent = 0;
    stall_percent = 0;
    write_then_miss();
    conflict_traffic(1200);
    drain(6000, "row conflicts");
    read_back_touched();
    drain(6000, "read back");
  endtask

  // A write right after its activate, then a request to another row of the same bank. The
  // precharge between them waits for T_WR after the last write beat, and for T_RAS, whichever
  // ends later, in every bank and for every burst length. The pairs of the first pass meet in the
  // window. Those of the second come one at a time into an idle vault, so that each write is
  // picked as soon as T_RCD allows and its precharge as soon as the vault allows it.
  task automatic write_then_miss();
    for (int beats = 1; beats <= 4; beats++) begin
      for (int bank = 0; bank < BANKS; bank++) begin
        send_write(address(bank, 500 + 2 * beats, 1, 0), beats, random_data());
        send_read(address(bank, 501 + 2 * beats, 1, 0), 4);
      end
      drain(6000, "write then row miss");
    end
    for (int beats = 1; beats <= 4; beats++) begin
      for (int bank = 0; bank < BANKS; bank++) begin
        send_write(address(bank, 510 + 2 * beats, 2, 0), beats, random_data());
        send_read(address(bank, 511 + 2 * beats, 2, 0), 1);
        drain(6000, "write then row miss, one pair at a time");
      end
    end
  endtask

  // Row conflicts in fifteen banks keep the window full of requests that wait for activates and
  // precharges, while bank 0 streams reads from one open row, which no other request needs closed.
  function automatic void conflict_traffic(input int count);
    logic [ADDR_W-1:0] addr;
    int beat;
    for (int i = 0; i < count; i++) begin
      if (i % 3 == 0) begin
        send_read(address(0, 5, (i / 3) % 16, 0), 4);
      end else begin
        beat = rng.below(4);
        addr = address(1 + rng.below(15), rng.below(64) * 13, rng.below(16), beat);
        if (rng.below(2) == 0) begin
          send_read(addr, 1 + rng.below(4 - beat));
        end else begin
          send_write(addr, 1 + rng.below(4 - beat), random_data());
        end
      end
    end
  endfunction

  // ODD-BEAT WRITES
  // Writes that start at beat 1 or 3 of a line, each followed by a read of its line. The read
  // either covers the write's beats shifted one beat down, so the write covers it only in part
  // and it must read the DRAM, or lies inside the write and must forward. The window's entries
  // cannot be seen at the ports, so the rounds place the first write behind every number of
  // fillers from 0 to 51, and quick reads drained ahead of each round bring its requests to a
  // multiple of the window depth. Over the rounds the writes then take every entry, whether the
  // window allocates the lowest free entry or the next entry in turn.
  int odd_rounds = 0;
  int odd_live = 0;
  int odd_partial = 0;
  int odd_covered = 0;

  task automatic odd_write_round(input int fillers, input bit covered_first, input int round);
    logic [ADDR_W-1:0] lines [2];
    int write_beat [2];
    int write_beats [2];
    int padding;
    int responses;
    int entries_short;
    bit live;

    // padding
    padding = (MAX_WINDOW - (fillers + 4) % MAX_WINDOW) % MAX_WINDOW;
    for (int k = 0; k < padding; k++) begin
      send_read(address(12, 5, k % 16, k / 16), 1);
    end
    drain(3000, "odd-beat write padding");

    // Fillers wait for an activate in banks 8 to 11. The writes go to another row of bank 8, so
    // their DRAM writes come well after the first fillers have left and freed entries for the
    // reads behind a full window.
    for (int k = 0; k < fillers; k++) begin
      send_read(address(8 + k / 16, 1200 + round, k % 16, 0), 1);
    end
    for (int i = 0; i < 2; i++) begin
      case ((fillers + i + 2 * round) % 4)
        0: begin write_beat[i] = 1; write_beats[i] = 1; end
        1: begin write_beat[i] = 1; write_beats[i] = 2; end
        2: begin write_beat[i] = 1; write_beats[i] = 3; end
        default: begin write_beat[i] = 3; write_beats[i] = 1; end
      endcase
      lines[i] = address(8, 1400 + round, 2 * i + 1, 0);
      send_write(lines[i] | (ADDR_W'(write_beat[i]) << 4), write_beats[i], random_data());
    end
    responses = model.responses;

    // reads, in the order of the writes
    for (int i = 0; i < 2; i++) begin
      if ((i == 0) == covered_first) begin
        if (round % 2 == 0) begin
          expect_forward(lines[i] | (ADDR_W'(write_beat[i]) << 4), write_beats[i], 1);
        end else begin
          expect_forward(lines[i] | (ADDR_W'(write_beat[i] + write_beats[i] - 1) << 4), 1, 1);
        end
        odd_covered++;
      end else begin
        expect_forward(lines[i] | (ADDR_W'(write_beat[i] - 1) << 4), write_beats[i], 0);
        odd_partial++;
      end
    end

    // A case counts as live when both writes are still held once the reads have been taken and
    // enough responses have freed entries for them.
    entries_short = fillers + 4 > MAX_WINDOW ? fillers + 4 - MAX_WINDOW : 0;
    while (send_queue.size() > 0 || sending || model.responses - responses < entries_short) begin
      @(posedge ck_core);
    end
    repeat (16) @(posedge ck_core);
    live = 1;
    for (int i = 0; i < 2; i++) begin
      if (dram_writes_of(lines[i][ADDR_W-1:6]) >= updates_of(lines[i][ADDR_W-1:6])) begin
        live = 0;
      end
    end
    odd_live += live;
    odd_rounds++;
    drain(3000, "odd-beat write and read");
  endtask

  task automatic odd_write_rounds();
    int first_forwards;
    first_forwards = forwards;
    for (int pass = 0; pass < 2; pass++) begin
      for (int fillers = 0; fillers < MAX_WINDOW; fillers++) begin
        odd_write_round(fillers, pass == 1, pass * MAX_WINDOW + fillers);
      end
    end
    $display("odd-beat writes: %0d rounds behind 0 to %0d fillers, %0d with both writes held behind their reads, %0d covered reads and %0d forwards, %0d partly covered reads",
             odd_rounds, MAX_WINDOW - 1, odd_live, odd_covered, forwards - first_forwards, odd_partial);
    if (odd_live != odd_rounds) begin
      fail($sformatf("odd-beat writes: %0d of %0d rounds had a write reach the DRAM before its read was in the window",
                     odd_rounds - odd_live, odd_rounds));
    end
  endtask

  task automatic test_forward();
    logic [ADDR_W-1:0] line;
    int pair;
    int first_forwards;
    bit covered;

    // Slow rows, so that the requests meet in the window and a write to a closed row reaches
    // the DRAM only long after a read behind it could have been forwarded.
    quiesce();
    set_timing(REG_T_RCD, 120);
    set_timing(REG_T_RTW, 60);
    reg_sync();
    wait_schedule("slow rows");

    // a covering write ahead of a read
    line = address(2, 100, 1, 0);
    send_write(line, 4, random_data());
    expect_forward(line, 4, 1);
    drain(3000, "W R");

    // W1 64 B, W2 bytes 0 to 15, R 64 B
    line = address(2, 100, 3, 0);
    send_write(line, 4, random_data());
    send_write(line, 1, random_data());
    expect_forward(line, 4, 0);
    drain(3000, "W1 W2 R");

    // the same with an atomic as the second request
    line = address(4, 100, 5, 0);
    send_write(line, 4, random_data());
    send_atomic(line, OP_ADD128, rng.wide());
    expect_forward(line, 4, 0);
    line = address(4, 100, 6, 0);
    send_write(line, 4, random_data());
    send_atomic(line | 34'h20, OP_XOR, rng.wide());
    expect_forward(line, 4, 0);
    send_read(line | 34'h20, 1);
    drain(3000, "W1 A R");

    // a write covering only part of the read is not a forwarding source
    line = address(5, 100, 2, 0);
    send_write(line, 2, random_data());
    expect_forward(line, 4, 0);
    send_read(line, 2);
    send_read(line | 34'h10, 1);
    drain(3000, "partial write then read");

    // Every write burst against every read burst, one pair to a closed row. A few requests go
    // ahead of each round, so that the pairs land in other window entries.
    for (int round = 0; round < 3; round++) begin
      for (int k = 0; k < round; k++) begin
        send_read(address(15, 300, k, 0), 1);
      end
      pair = 0;
      for (int write_beat = 0; write_beat < 4; write_beat++) begin
        for (int write_beats = 1; write_beat + write_beats <= 4; write_beats++) begin
          for (int read_beat = 0; read_beat < 4; read_beat++) begin
            for (int read_beats = 1; read_beat + read_beats <= 4; read_beats++) begin
              line = address(pair % 15, 400 + 100 * round + pair, pair % 16, 0);
              covered = (write_beat <= read_beat) && (read_beat + read_beats <= write_beat + write_beats);
              send_write(line | (ADDR_W'(write_beat) << 4), write_beats, random_data());
              expect_forward(line | (ADDR_W'(read_beat) << 4), read_beats, covered);
              pair++;
            end
          end
        end
      end
      drain(6000, "write and read bursts");
    end

    // W, R1 and a third request to the line. R1 forwards, and the third takes W as its
    // dependency, so it forwards from W or waits for W's DRAM write. There are enough of them
    // to fill the window.
    for (int round = 0; round < 3; round++) begin
      for (int k = 0; k < round; k++) begin
        send_read(address(15, 301, k, 0), 1);
      end
      for (int triple = 0; triple < 40; triple++) begin
        line = address(triple % 15, 700 + 100 * round + triple, triple % 16, 0);
        send_write(line, 4, random_data());
        expect_forward(line, 4, 1);
        case (triple % 4)
          0: send_read(line, 4);
          1: send_read(line | 34'h20, 1);
          2: send_write(line | 34'h10, 1, random_data());
          default: send_atomic(line | 34'h30, OP_XOR, rng.wide());
        endcase
      end
      drain(6000, "forward hand-over");
    end

    // W, R1 and R2 behind a given number of reads that wait for their activate, so that R2 takes
    // each entry of the window from the third to the last. R1 forwards from W, and R2 takes W as
    // its dependency and forwards from it as well.
    for (int fillers = MAX_WINDOW - 3; fillers >= 0; fillers--) begin
      for (int k = 0; k < fillers; k++) begin
        send_read(address(8 + k / 16, 300 + fillers, k % 16, 0), 1);
      end
      line = address(2, 220 + fillers, fillers % 16, 0);
      send_write(line, 4, random_data());
      expect_forward(line, 4, 1);
      expect_forward(line | 34'h10, 2, 1);
      drain(3000, "hand-over in every window entry");
    end

    odd_write_rounds();

    // W then R1, R2 with the row open and tRTW running
    line = address(6, 7, 1, 0);
    send_read(address(6, 7, 9, 0), 4);
    drain(3000, "row open");
    send_read(address(6, 7, 9, 0), 4);
    send_write(line, 4, random_data());
    send_read(line, 4);
    send_read(line | 34'h10, 2);
    send_read(line, 4);
    drain(3000, "W R1 R2 under tRTW");

    quiesce();
    restore_timing();
    reg_sync();

    // write stream with forwarded reads between the writes
    first_forwards = forwards;
    for (int i = 0; i < 96; i++) begin
      line = stream_address(i, 21);
      send_write(line, 4, random_data());
      send_read(line, 4);
      if (i % 3 == 0) begin
        send_read(line | 34'h20, 2);
      end
      if (i % 5 == 0) begin
        send_write(line | 34'h10, 1, random_data());
        send_read(line, 4);
      end
    end
    drain(6000, "write stream with reads");
    $display("write stream: %0d reads forwarded", forwards - first_forwards);
    read_back_touched();
    drain(6000, "read back");
  endtask

  task automatic test_atomic();
    logic [ADDR_W-1:0] line;
    logic [511:0] data;
    logic [127:0] operand;

    // every operation on written data, with carries
    line = address(3, 50, 1, 0);
    data = {128'hffff_ffff_ffff_ffff_ffff_ffff_ffff_fff0, 128'h0000_0000_0000_0001_ffff_ffff_ffff_ffff,
            128'h0123_4567_89ab_cdef_fedc_ba98_7654_3210, 128'h8000_0000_0000_0000_8000_0000_0000_0000};
    send_write(line, 4, data);
    drain(2000, "atomic setup");
    for (int op = 0; op < 5; op++) begin
      for (int beat = 0; beat < 4; beat++) begin
        operand = beat == 0 ? 128'h8000_0000_0000_0000_8000_0000_0000_0001 :
                  beat == 1 ? 128'h0000_0000_0000_0000_0000_0000_0000_0001 : rng.wide();
        send_atomic(line | (ADDR_W'(beat) << 4), 3'(op), operand);
      end
      send_read(line, 4);
    end
    drain(4000, "atomic operations");

    // compare and swap, hit and miss
    line = address(3, 50, 2, 0);
    data = random_data();
    send_write(line, 4, data);
    send_atomic(line, OP_CAS, {64'h1111_2222_3333_4444, data[63:0]});
    send_atomic(line | 34'h10, OP_CAS, {64'h5555_6666_7777_8888, ~data[191:128]});
    send_atomic(line | 34'h20, OP_CAS, {64'h9999_aaaa_bbbb_cccc, data[319:256] ^ 64'h1});
    send_atomic(line | 34'h30, OP_CAS, {64'hdddd_eeee_ffff_0000, data[447:384]});
    send_read(line, 4);
    drain(4000, "compare and swap");

    // chains on one beat, and on memory never written
    line = address(9, 1234, 7, 0);
    for (int i = 0; i < 12; i++) begin
      send_atomic(line | 34'h10, 3'(i % 6), rng.wide());
    end
    send_read(line, 4);
    line = address(9, 1234, 8, 0);
    send_atomic(line | 34'h30, OP_ADD64X2, {64'hffff_ffff_ffff_ffff, 64'h1});
    send_write(line, 1, random_data());
    send_atomic(line, OP_OR, rng.wide());
    send_read(line, 4);
    drain(6000, "atomic chains");

    // atomics mixed with reads and writes on the same lines
    for (int i = 0; i < 200; i++) begin
      line = address(rng.below(3) + 12, 9, rng.below(4), rng.below(4));
      case (rng.below(4))
        0: send_atomic(line, 3'(rng.below(6)), rng.wide());
        1: send_read(line, 1);
        2: send_write(line, 1, random_data());
        default: send_atomic(line, OP_CAS, rng.wide());
      endcase
    end
    drain(6000, "atomic mix");
    read_back_touched();
    drain(6000, "read back");
  endtask

  function automatic void inject(input logic [ADDR_W-1:0] addr, input int first_bit, input int second_bit,
                                 input bit returned);
    logic [143:0] mask;
    mask = '0;
    mask[first_bit] = 1'b1;
    if (second_bit >= 0) begin
      mask[second_bit] = 1'b1;
    end
    if (returned) begin
      dram.flip_returned(key_of(addr), mask);
      model.add_returned_flip(addr, mask);
    end else begin
      dram.flip_stored(key_of(addr), mask);
      model.add_stored_flip(addr, mask);
    end
  endfunction

  // Called after a drain, so the model's counts are final.
  function automatic void check_ecc_counters(input string what);
    if (model.counts_exact[0]) begin
      reg_expect(REG_ECC_CORRECTED, model.corrected[0], what);
      reg_expect(REG_ECC_UNCORRECTED, model.uncorrected[0], what);
    end
  endfunction

  task automatic test_ecc();
    logic [ADDR_W-1:0] line;

    check_ecc_counters("ECC counters after reset");
    line = address(1, 300, 4, 0);
    send_write(line, 4, random_data());
    drain(2000, "ecc setup");

    // single errors: data bits, check bits, both codewords
    inject(line | 34'h10, 5, -1, 0);
    send_read(line, 4);
    drain(2000, "single data bit");
    inject(line | 34'h20, 66, -1, 0);
    inject(line | 34'h30, 100, -1, 0);
    send_read(line, 4);
    send_read(line | 34'h30, 1);
    drain(2000, "single check bit, second codeword");
    check_ecc_counters("single errors");

    // a double error in one codeword, and single errors in both codewords of one beat
    line = address(1, 300, 5, 0);
    send_write(line, 4, random_data());
    drain(2000, "ecc setup");
    inject(line | 34'h20, 80, 90, 0);
    inject(line | 34'h10, 3, 140, 0);
    send_read(line, 4);
    send_read(line | 34'h20, 1);
    drain(2000, "double error");
    check_ecc_counters("double error");

    // a write repairs the beat
    send_write(line | 34'h20, 1, random_data());
    send_read(line, 4);
    drain(2000, "rewrite");

    // atomics: a single error is corrected and written back, a double error writes nothing
    line = address(1, 300, 6, 0);
    send_write(line, 4, random_data());
    drain(2000, "ecc setup");
    inject(line, 17, -1, 0);
    inject(line | 34'h10, 20, 21, 0);
    inject(line | 34'h20, 130, 75, 0);
    send_atomic(line, OP_ADD128, rng.wide());
    send_atomic(line | 34'h10, OP_XOR, rng.wide());
    send_atomic(line | 34'h20, OP_CAS, rng.wide());
    drain(2000, "atomic errors");
    send_read(line, 4);
    drain(2000, "atomic errors read back");
    check_ecc_counters("atomics");

    // errors on the returned data only
    line = address(8, 301, 0, 0);
    send_write(line, 4, random_data());
    drain(2000, "ecc setup");
    inject(line | 34'h30, 143, -1, 1);
    send_read(line, 4);
    drain(2000, "returned single");
    inject(line, 0, 71, 1);
    send_read(line, 2);
    drain(2000, "returned double");
    send_read(line, 4);
    drain(2000, "clean after returned errors");

    // memory never written carries a valid code as well
    line = address(8, 302, 9, 0);
    inject(line | 34'h10, 60, -1, 0);
    send_read(line, 4);
    drain(2000, "unwritten line");
    check_ecc_counters("returned errors");

    // counters clear on write
    reg_write_word(REG_ECC_CORRECTED, 32'h1);
    model.corrected[0] = 0;
    check_ecc_counters("corrected count cleared");
    reg_write_word(REG_ECC_UNCORRECTED, 32'h0);
    model.uncorrected[0] = 0;
    check_ecc_counters("uncorrected count cleared");
    reg_sync();
    inject(address(1, 300, 4, 0) | 34'h20, 30, -1, 0);
    send_read(address(1, 300, 4, 0), 4);
    drain(2000, "count after clear");
    check_ecc_counters("count after clear");
  endtask

  task automatic reset_round(input int offset, input int mode);
    request_t first;
    logic [ADDR_W-1:0] fresh;
    logic [LINE_W-1:0] lines [$];
    int waited;

    gap_percent = 10;
    stall_percent = 20;
    random_traffic(400, 4, 2, 6, 0);
    for (int i = 0; i < 60; i++) begin
      send_read(address(rng.below(4) * 5 % BANKS, 37, rng.below(6) * 3 % 16, 0), 4);
    end
    repeat (200 + rng.below(400)) @(posedge ck_core);

    // place the reset against a clock or a transfer
    waited = 0;
    case (mode)
      0: begin
        @(posedge tsv_ck);
        repeat (offset) @(posedge ck_core);
      end
      1: begin
        while (!(req_valid && req_ready && send_index == offset) && waited < 5000) begin
          @(posedge ck_core);
          waited++;
        end
      end
      default: begin
        while (!(rsp_valid && rsp_ready && rsp_count == offset) && waited < 5000) begin
          @(posedge ck_core);
          waited++;
        end
      end
    endcase
    if (waited >= 5000) begin
      fail($sformatf("reset mode %0d: no transfer at FLIT %0d to place the reset on", mode, offset));
    end
    $display("cycle %0d: core reset, placed by mode %0d offset %0d", core_cycle, mode, offset);
    fresh = address(rng.below(16), 4000 + rng.below(100), rng.below(16), 0);
    first = make_write(fresh, 4, random_data(), '0);
    core_reset(RESET_CYCLES, first);
    gap_percent = 0;
    stall_percent = 0;
    send_read(fresh, 4);
    model.unknown_lines(lines);
    foreach (lines[i]) begin
      send_write(line_address(lines[i]), 4, random_data());
    end
    drain(6000, "after reset");
    read_back_touched();
    drain(6000, "read back after reset");
    check_ecc_counters("ECC counters after reset");
  endtask

  task automatic test_reset();
    request_t first;
    logic [31:0] value;
    reset_round(0, 0);
    reset_round(1, 0);
    reset_round(2, 1);
    reset_round(4, 1);
    reset_round(1, 2);
    reset_round(3, 2);

    // a second reset during start-up
    repeat (30) @(posedge ck_core);
    rst_core_n <= 1'b0;
    dram.schedule_stop();
    in_reset = 1;
    repeat (RESET_CYCLES) @(posedge ck_core);
    rst_core_n <= 1'b1;
    dram.expect_startup(STARTUP_WAIT);
    repeat (60) @(posedge ck_core);
    first = make_read(address(3, 4001, 2, 0), 4, '0);
    core_reset(RESET_CYCLES, first);
    reg_read_word(REG_STATUS, value);
    if (value[0] !== 1'b1) begin
      fail($sformatf("STATUS 0x%08h after reset, init done not set", value));
    end
    drain(5000, "after reset in start-up");

    // a core reset in shift mode, then traffic in functional mode
    first = make_write(address(5, 4002, 3, 0), 4, random_data(), '0);
    core_reset(RESET_CYCLES, first, 1'b1);
    send_read(address(5, 4002, 3, 0), 4);
    drain(5000, "after reset in shift mode");
  endtask

  task automatic test_refresh();
    int refi;
    int period;
    int gap;
    int unsigned early_before;
    int unsigned blocked_before;

    // An idle vault chooses each bank as its early span begins, so the refreshes come exactly P
    // apart in bank order.
    period = dram.refresh_period(dram.t_refi);
    dram.refresh_cycle.delete();
    dram.refresh_bank.delete();
    repeat (17 * period + 100) @(posedge tsv_ck);
    for (int i = 1; i < dram.refresh_cycle.size(); i++) begin
      gap = int'(dram.refresh_cycle[i] - dram.refresh_cycle[i - 1]);
      if (dram.refresh_bank[i] != (dram.refresh_bank[i - 1] + 1) % BANKS || gap != period) begin
        fail($sformatf("idle: bank %0d refreshed %0d cycles after bank %0d, P = %0d expected",
                       dram.refresh_bank[i], gap, dram.refresh_bank[i - 1], period));
      end
    end
    if (dram.refresh_cycle.size() < BANKS) begin
      fail($sformatf("idle: %0d refreshes in %0d cycles", dram.refresh_cycle.size(), 17 * period + 100));
    end

    // Streams of 64-byte reads and writes at three quarters of the bus pass every bank several
    // times. No read can forward, so the column bus shows every pick that the early choice
    // looks at, and the DRAM model checks each choice against it. Some banks must have been held
    // past the start of their early span.
    early_before = dram.schedule_early;
    blocked_before = dram.schedule_blocked;
    dram.choice_columns = 1;
    for (int i = 0; i < 1800; i++) begin
      if (i < 900) begin
        send_read(stream_address(i, 3), 4);
      end else begin
        send_write(stream_address(i, 3), 4, random_data());
      end
      repeat (i % 3 == 2 ? 11 : 10) @(posedge ck_core);
    end
    drain(6000, "streams at three quarters");
    dram.choice_columns = 0;
    $display("streams at three quarters: %0d early refreshes, %0d held past the start of their early span",
             dram.schedule_early - early_before, dram.schedule_blocked - blocked_before);
    if (dram.schedule_blocked == blocked_before) begin
      fail("streams at three quarters: no refresh was held back by the streams");
    end

    refi = 800;
    quiesce();
    set_timing(REG_T_REFI, refi);
    reg_sync();
    dram.clear_refresh_counts();
    repeat (8 * refi) @(posedge tsv_ck);
    if (dram.fewest_refreshes() < 6) begin
      fail($sformatf("idle: a bank was refreshed %0d times in %0d cycles", dram.fewest_refreshes(), 8 * refi));
    end

    // refresh under load
    dram.clear_refresh_counts();
    gap_percent = 5;
    random_traffic(1200, 8, 3, 8, 0);
    drain(6000, "loaded refresh");
    if (dram.fewest_refreshes() < 2) begin
      fail($sformatf("loaded: a bank was refreshed only %0d times", dram.fewest_refreshes()));
    end

    // a shorter tRFC, and a longer tREFI again
    quiesce();
    set_timing(REG_T_RFC, 40);
    set_timing(REG_T_REFI, 1200);
    reg_sync();
    wait_schedule("T_RFC 40, T_REFI 1200");
    for (int i = 0; i < 300; i++) begin
      send_read(stream_address(i, 3), 4);
    end
    drain(6000, "stream under refresh");
    repeat (3 * 1200) @(posedge tsv_ck);
    read_back_touched();
    drain(6000, "read back");

    quiesce();
    restore_timing();
    random_single_writes(16);
    room_round();
    read_back_touched();
    drain(6000, "read back");
  endtask

  // REFRESH UNDER AN OPEN-ROW STREAM
  // Each round waits for a refresh in the idle vault, which comes as the early span of its bank
  // begins and so marks the refresh schedule. It then queues a stream of 64-byte requests whose
  // column commands enter the bank three below a later bank about offset cycles after the early
  // span of that bank begins. The window then already holds requests to the banks just below it,
  // at every accepted depth. The stream crosses
  // STREAM_FILL_BANKS banks first, which fills the window, and passes several more dues at other
  // phases on its way. From the first cycle in which the vault holds the stream back until it
  // takes the last request, every 1,000-cycle window must carry a data beat in each DRAM cycle.
  localparam int STREAM_FILL_BANKS = 7;
  localparam int STREAM_BANKS = 26;
  localparam int STREAM_LATENCY = 20;    // ck_dram cycles from queueing to the first column command
  localparam int STREAM_OFFSET_FIRST = -12;
  localparam int STREAM_OFFSET_LAST = 60;

  bit beat_log_on = 0;
  bit beat_log [$];
  longint beat_log_first = 0;
  longint beats_before = 0;

  always @(negedge tsv_ck) begin
    longint beats;
    beats = dram.read_beats + dram.write_beats;
    if (beat_log_on) begin
      if (beat_log.size() == 0) begin
        beat_log_first = dram.cycle;
      end
      beat_log.push_back(beats != beats_before);
    end
    beats_before = beats;
  end

  function automatic real window_gbps(input int beats);
    return real'(beats) * 16.0 / (real'(FIGURE_WINDOW) * 2.0 * period_ns);
  endfunction

  // Lowest beat count over the windows inside the log, and the first DRAM cycle of that window.
  function automatic int lowest_window(output longint first);
    int beats;
    int lowest;
    beats = 0;
    for (int i = 0; i < FIGURE_WINDOW; i++) begin
      beats += int'(beat_log[i]);
    end
    lowest = beats;
    first = beat_log_first;
    for (int i = FIGURE_WINDOW; i < beat_log.size(); i++) begin
      beats += int'(beat_log[i]) - int'(beat_log[i - FIGURE_WINDOW]);
      if (beats < lowest) begin
        lowest = beats;
        first = beat_log_first + i - FIGURE_WINDOW + 1;
      end
    end
    return lowest;
  endfunction

  // A bank is chosen for an early refresh only while no request in the window is to it, and while
  // the oldest request in the window is neither to it nor to one of the three banks below it. A
  // request taken while the vault held no more than a window of requests has an entry a few cycles
  // later, and keeps it at least until its column command. The stream's requests go in order, so
  // the oldest in the window is the first whose column command has not come, once it has an entry.
  function automatic void check_early_choices(input int serials [$], input logic [ADDR_W-1:0] addresses [$],
                                              input string what);
    longint column_at [logic [25:0]];
    logic [25:0] key;
    int serial;
    int oldest;
    foreach (dram.column_cycle[i]) begin
      column_at[{dram.column_row[i], 4'(dram.column_bank[i]), 4'(dram.column_line[i])}] = dram.column_cycle[i];
    end
    foreach (dram.early_cycle[e]) begin
      oldest = -1;
      foreach (serials[i]) begin
        key = {addresses[i][33:16], addresses[i][15:12], addresses[i][11:8]};
        if (!column_at.exists(key) || column_at[key] + 2 > dram.early_chosen_from[e]) begin
          oldest = i;
          break;
        end
      end
      if (oldest >= 0) begin
        serial = serials[oldest];
        key = {addresses[oldest][33:16], addresses[oldest][15:12], addresses[oldest][11:8]};
        if (4'(dram.early_bank[e] - addresses[oldest][15:12]) < 4'd4 && accept_dram.exists(serial) &&
            accept_crowd[serial] <= MAX_WINDOW && accept_dram[serial] + 8 <= dram.early_chosen_from[e] &&
            column_at.exists(key) && column_at[key] > dram.early_cycle[e] + 1) begin
          fail($sformatf("%s: bank %0d chosen for an early refresh between DRAM cycles %0d and %0d, while the oldest request in the window, to bank %0d row %0d line %0d, was there from cycle %0d until its column command in cycle %0d",
                         what, dram.early_bank[e], dram.early_chosen_from[e], dram.early_cycle[e], addresses[oldest][15:12],
                         addresses[oldest][33:16], addresses[oldest][11:8], accept_dram[serial] + 8, column_at[key]));
        end
      end
    end
    foreach (dram.early_cycle[e]) begin
      foreach (serials[i]) begin
        serial = serials[i];
        key = {addresses[i][33:16], addresses[i][15:12], addresses[i][11:8]};
        if (addresses[i][15:12] == 4'(dram.early_bank[e]) && accept_dram.exists(serial) &&
            accept_crowd[serial] <= MAX_WINDOW && accept_dram[serial] + 8 <= dram.early_chosen_from[e] &&
            column_at.exists(key) && column_at[key] > dram.early_cycle[e]) begin
          fail($sformatf("%s: bank %0d chosen for an early refresh between DRAM cycles %0d and %0d, with the request to row %0d line %0d in the window since cycle %0d until its column command in cycle %0d",
                         what, dram.early_bank[e], dram.early_chosen_from[e], dram.early_cycle[e], addresses[i][33:16],
                         addresses[i][11:8], accept_dram[serial] + 8, column_at[key]));
          break;
        end
      end
    end
  endfunction

  task automatic stream_round(input bit writes, input int offset, input int row, output int lowest);
    int step;
    int serials [$];
    logic [ADDR_W-1:0] addresses [$];
    int refreshes;
    int ahead;
    int target;
    int first_bank;
    int below;
    longint due;
    longint start;
    longint entered;
    longint first;
    longint idle_first;
    int idle;
    string direction;
    string what;

    // The target's early span begins whole turns later.
    step = dram.refresh_period(dram.t_refi);
    refreshes = dram.refresh_cycle.size();
    while (dram.refresh_cycle.size() == refreshes) begin
      @(negedge tsv_ck);
    end
    due = dram.refresh_cycle[refreshes];
    ahead = 1;
    while (due + ahead * step + offset - 64 * STREAM_FILL_BANKS - STREAM_LATENCY <= dram.cycle) begin
      ahead++;
    end
    target = (dram.refresh_bank[refreshes] + ahead) % BANKS;
    below = (target + BANKS - 3) % BANKS;
    first_bank = (below + BANKS - STREAM_FILL_BANKS) % BANKS;
    start = due + ahead * step + offset - 64 * STREAM_FILL_BANKS - STREAM_LATENCY;
    while (dram.cycle < start) begin
      @(negedge tsv_ck);
    end

    dram.clear_column_log();
    dram.log_columns = 1;
    dram.early_cycle.delete();
    dram.early_bank.delete();
    dram.early_chosen_from.delete();
    dram.log_early = 1;
    for (int i = 0; i < 16 * STREAM_BANKS; i++) begin
      addresses.push_back(stream_line(first_bank, row, i));
      if (writes) begin
        serials.push_back(send(make_write(addresses[i], 4, random_data(), '0)));
      end else begin
        serials.push_back(send(make_read(addresses[i], 4, '0)));
      end
    end

    // Measured from the first hold-back, or the first beat if later, to the last request taken.
    while (!(req_valid && !req_ready) && (send_queue.size() > 0 || sending)) begin
      @(posedge ck_core);
    end
    beat_log.delete();
    beat_log_on = 1;
    while (send_queue.size() > 0 || sending) begin
      @(posedge ck_core);
    end
    beat_log_on = 0;
    while (beat_log.size() > 0 && !beat_log[0]) begin
      void'(beat_log.pop_front());
      beat_log_first++;
    end
    direction = writes ? "write" : "read";
    what = $sformatf("T_REFI %0d, %s stream, offset %0d", dram.t_refi, direction, offset);
    drain(6000, what);
    dram.log_columns = 0;
    dram.log_early = 0;
    check_early_choices(serials, addresses, what);

    entered = -1;
    foreach (dram.column_cycle[i]) begin
      if (dram.column_bank[i] == below) begin
        entered = dram.column_cycle[i];
        break;
      end
    end
    if (beat_log.size() < FIGURE_WINDOW) begin
      fail($sformatf("%s: measured over %0d DRAM cycles, less than one window", what, beat_log.size()));
      lowest = 0;
      return;
    end
    lowest = lowest_window(first);
    idle = 0;
    idle_first = -1;
    foreach (beat_log[i]) begin
      if (!beat_log[i]) begin
        idle++;
        if (idle_first < 0) begin
          idle_first = beat_log_first + i;
        end
      end
    end
    $display("%s: bank %0d refreshed at DRAM cycle %0d, bank %0d entered at %0d, %0d turns later; %0d early refreshes; lowest window %0.2f GB/s over %0d cycles",
             what, dram.refresh_bank[refreshes], due, below, entered, ahead, dram.early_cycle.size(), window_gbps(lowest),
             beat_log.size());
    if (lowest < FIGURE_WINDOW) begin
      fail($sformatf("%s: %0.2f GB/s in the 1,000-cycle window from DRAM cycle %0d, with %0d cycles of the stream carrying no beat, the first in cycle %0d",
                     what, window_gbps(lowest), first, idle, idle_first));
    end
  endtask

  // Offsets from STREAM_OFFSET_FIRST on, for both directions, at one T_REFI written in the quiet
  // time.
  task automatic stream_sweep(input int interval, input int offset_step, inout int round, inout int worst);
    int lowest;
    if (interval != dram.t_refi) begin
      quiesce();
      set_timing(REG_T_REFI, interval);
      reg_sync();
      wait_schedule($sformatf("T_REFI %0d", interval));
    end
    for (int writes = 1; writes >= 0; writes--) begin
      for (int offset = STREAM_OFFSET_FIRST; offset <= STREAM_OFFSET_LAST; offset += offset_step) begin
        stream_round(writes[0], offset, 1000 + 4 * round, lowest);
        worst = lowest < worst ? lowest : worst;
        round++;
      end
    end
  endtask

  // At T_REFI 2437, a hot DRAM's interval, and at 768, the least that the reset values allow, the
  // stream meets an early span at almost every turn, so fewer offsets serve. Each round's stream
  // starts soon after the one before it has ended, just below banks that the earlier stream held
  // back from their early choice at some offsets.
  task automatic test_stream_refresh();
    int worst;
    int round;
    worst = FIGURE_WINDOW;
    round = 0;
    dram.choice_columns = 1;
    stream_sweep(DEF_T_REFI, 3, round, worst);
    stream_sweep(2437, 9, round, worst);
    stream_sweep(768, 9, round, worst);
    dram.choice_columns = 0;
    $display("streams under refresh: %0d rounds, lowest window %0.2f GB/s", round, window_gbps(worst));
    quiesce();
    restore_timing();
  endtask

  // STREAMS AFTER A T_REFI WRITE
  // A stream of 64-byte requests starts at once after a T_REFI write in the quiet time. It runs
  // through the first turn after the write, which comes at the old P, a round of 16 turns at the
  // new P and the lead to the last due time of that round, and then one window more. Once the
  // stream has filled the window, every 1,000-cycle window must carry a data beat in each DRAM
  // cycle, while the DRAM model holds every bank to T_REFI.
  task automatic refi_stream(input bit writes, input int first_bank, input int row, input int period_before,
                             input string what);
    longint written;
    longint round_end;
    longint first;
    longint idle_first;
    int span;
    int lowest;
    int idle;

    written = dram.cycle;
    round_end = written + period_before + 16 * dram.refresh_period(dram.t_refi) + dram.refresh_lead(dram.t_refi);
    span = int'(round_end - written) + FIGURE_WINDOW;
    for (int i = 0; i < span / 4 + MAX_WINDOW; i++) begin
      if (writes) begin
        send_write(stream_line(first_bank, row, i), 4, random_data());
      end else begin
        send_read(stream_line(first_bank, row, i), 4);
      end
    end

    // measured from the first hold-back to the last request taken
    while (!(req_valid && !req_ready) && (send_queue.size() > 0 || sending)) begin
      @(posedge ck_core);
    end
    beat_log.delete();
    beat_log_on = 1;
    while (send_queue.size() > 0 || sending) begin
      @(posedge ck_core);
    end
    beat_log_on = 0;
    while (beat_log.size() > 0 && !beat_log[0]) begin
      void'(beat_log.pop_front());
      beat_log_first++;
    end
    drain(6000, what);

    if (beat_log.size() < FIGURE_WINDOW || beat_log_first + beat_log.size() <= round_end) begin
      fail($sformatf("%s: measured over DRAM cycles %0d to %0d, which ends before the round after the write (cycle %0d)",
                     what, beat_log_first, beat_log_first + beat_log.size() - 1, round_end));
      return;
    end
    lowest = lowest_window(first);
    idle = 0;
    idle_first = -1;
    foreach (beat_log[i]) begin
      if (!beat_log[i]) begin
        idle++;
        if (idle_first < 0) begin
          idle_first = beat_log_first + i;
        end
      end
    end
    $display("%s: written at DRAM cycle %0d, measured from %0d to %0d, lowest window %0.2f GB/s",
             what, written, beat_log_first, beat_log_first + beat_log.size() - 1, window_gbps(lowest));
    if (lowest < FIGURE_WINDOW) begin
      fail($sformatf("%s: %0.2f GB/s in the 1,000-cycle window from DRAM cycle %0d, with %0d cycles of the stream carrying no beat, the first in cycle %0d",
                     what, window_gbps(lowest), first, idle, idle_first));
    end
  endtask

  task automatic refi_round(input int refi, input bit writes, input int first_bank, input int row);
    int period_before;
    string direction;
    string what;
    direction = writes ? "write" : "read";
    what = $sformatf("T_REFI %0d to %0d, %s stream from bank %0d", dram.t_refi, refi, direction, first_bank);
    period_before = dram.refresh_period(dram.t_refi);
    quiesce();
    set_timing(REG_T_REFI, refi);
    reg_sync();
    refi_stream(writes, first_bank, row, period_before, what);
  endtask

  // The banks refresh 264 cycles apart from start-up on. T_REFI is raised just before bank 7's
  // turn in the second round. Banks 8 to 15 were then last refreshed in the first round, and their
  // next turns at the new P come after the old T_REFI has run out since that refresh.
  task automatic refi_raise_after_startup();
    int refreshes;
    int seen;
    int period_before;
    core_reset(RESET_CYCLES, make_read(address(0, 2990, 0, 0), 4, '0));
    drain(6000, "read after reset");
    refreshes = dram.refresh_cycle.size();
    seen = 0;
    while (seen < 2) begin
      @(negedge tsv_ck);
      if (dram.refresh_cycle.size() > refreshes) begin
        seen += int'(dram.refresh_bank[refreshes] == 6);
        refreshes++;
      end
    end
    period_before = dram.refresh_period(dram.t_refi);
    repeat (period_before - 24) @(posedge tsv_ck);
    set_timing(REG_T_REFI, 8191);
    reg_sync();
    refi_stream(1'b0, 0, 3000, period_before, "T_REFI 4875 to 8191 after start-up, read stream from bank 0");
  endtask

  // Half a round after a raise, half of the banks were last refreshed before it. Their room for an
  // activate runs to the raised value, not to the value that the lowering leaves, and the stream
  // passes them before their turns.
  task automatic refi_raise_then_lower(input int high, input int low, input bit writes, input int first_bank,
                                       input int row);
    int period_before;
    string direction;
    string what;
    direction = writes ? "write" : "read";
    what = $sformatf("T_REFI %0d to %0d and half a round later to %0d, %s stream from bank %0d", dram.t_refi,
                     high, low, direction, first_bank);
    quiesce();
    set_timing(REG_T_REFI, high);
    reg_sync();
    period_before = dram.refresh_period(high);
    repeat (8 * period_before) @(posedge tsv_ck);
    set_timing(REG_T_REFI, low);
    reg_sync();
    refi_stream(writes, first_bank, row, period_before, what);
  endtask

  // Right after start-up the first turn after the write still comes at the old P, and the turns
  // then come 24 apart. Four streams start four banks apart from a random bank, so that one of
  // them passes the banks whose due times come first in the new round.
  task automatic refi_lower_after_startup();
    int first_bank;
    first_bank = rng.below(BANKS);
    for (int i = 0; i < 4; i++) begin
      core_reset(RESET_CYCLES, make_read(address(0, 2991, 0, 0), 4, '0));
      refi_round(768, i % 2 == 1, (first_bank + 4 * i) % BANKS, 3100 + 10 * i);
    end
  endtask

  // At T_REFI 768 with T_RC 255, L is above P0 once T_RFC passes 110, so writes of T_RFC and T_RC
  // move P and W without a T_REFI write. A higher P waits 16 turns while the lower W applies at
  // once, and a lower P applies from the next turn while the higher W waits 16 turns. The limit on
  // T_REFI is checked after each write, because it binds here. These sets lie outside the stream
  // rate that the specification promises: with W at 288 streams lose a few beats at some start
  // phases even without a write, and these rounds start at phases that carry 10.0 GB/s.
  task automatic timing_write_round(input logic [7:0] addr, input string name, input int value, input bit writes,
                                    input int first_bank, input int row);
    int period_before;
    int period;
    int value_before;
    string direction;
    string what;
    value_before = dram.timing_value(addr);
    period_before = dram.refresh_period(dram.t_refi);
    quiesce();
    single_write(addr, value);
    period = dram.refresh_period(dram.t_refi);
    direction = writes ? "write" : "read";
    what = $sformatf("%s %0d to %0d at T_REFI %0d (T_RFC %0d, T_RC %0d, P %0d to %0d, W %0d to %0d), %s stream from bank %0d",
                     name, value_before, value, dram.t_refi, dram.t_rfc, dram.t_rc, period_before, period,
                     dram.early_span(period_before), dram.early_span(period), direction, first_bank);
    if (!answers_promised(period)) begin
      fail($sformatf("%s: the register set breaks the limit on T_REFI", what));
    end
    refi_stream(writes, first_bank, row, period_before, what);
  endtask

  task automatic timing_write_rounds();
    quiesce();
    single_write(REG_T_REFI, 768);
    single_write(REG_T_RC, 255);
    wait_schedule("T_RC 255, T_REFI 768");
    repeat (2 * 16 * dram.refresh_period(dram.t_refi)) @(posedge tsv_ck);

    // P 24 to 27 and back, by T_RFC and by T_RC
    timing_write_round(REG_T_RFC, "T_RFC", 158, 1'b0, rng.below(BANKS), 3700);
    timing_write_round(REG_T_RC, "T_RC", 200, 1'b1, rng.below(BANKS), 3710);
    timing_write_round(REG_T_RC, "T_RC", 255, 1'b1, rng.below(BANKS), 3720);
    timing_write_round(REG_T_RFC, "T_RFC", DEF_T_RFC, 1'b0, rng.below(BANKS), 3730);
  endtask

  task automatic test_stream_refi();
    int refi;
    refi_raise_after_startup();
    refi_round(1024, 1'b0, rng.below(BANKS), 3200);
    refi_round(2437, 1'b1, rng.below(BANKS), 3300);
    refi_raise_then_lower(8191, DEF_T_REFI, 1'b0, rng.below(BANKS), 3400);
    refi_lower_after_startup();
    refi_round(DEF_T_REFI, 1'b1, rng.below(BANKS), 3500);

    // one more value at random
    do begin
      refi = rng.range(768, 8191);
    end while (refi == dram.t_refi);
    refi_round(refi, rng.below(2) == 1, rng.below(BANKS), 3600);
    quiesce();
    restore_timing();

    timing_write_rounds();
    quiesce();
    restore_timing();
  endtask

  // REFRESH DEADLINE WITH A LONG T_RC
  // A refresh must wait T_RC after the bank's last activate. Random 16- to 64-byte reads and
  // writes go to random rows of all sixteen banks for a given number of DRAM cycles, a few
  // requests ahead of the vault, while the DRAM model holds every bank to T_REFI.
  task automatic row_miss_traffic(input int cycles, input string what);
    longint stop;
    int beat;
    logic [ADDR_W-1:0] addr;

    stop = dram.cycle + cycles;
    while (dram.cycle < stop) begin
      while (send_queue.size() < 4) begin
        beat = rng.below(4);
        addr = address(rng.below(BANKS), rng.below(4096), rng.below(16), beat);
        if (rng.below(2) == 0) begin
          send_read(addr, 1 + rng.below(4 - beat));
        end else begin
          send_write(addr, 1 + rng.below(4 - beat), random_data());
        end
      end
      @(posedge ck_core);
    end
    drain(6000, what);
  endtask

  // R
  function automatic int recovery_of(input int ras, input int rp, input int wr, input int rtp);
    int longest;
    longest = ras > wr + 5 ? ras : wr + 5;
    longest = longest > rtp ? longest : rtp;
    return longest + rp + 2;
  endfunction

  function automatic int least_refresh_interval(input int ras, input int rp, input int wr, input int rtp);
    return 16 * (recovery_of(ras, rp, wr, rtp) + 16);
  endfunction

  // T_REFI goes last, so that every value in force is legal.
  task automatic deadline_round(input int ras, input int rp, input int wr, input int rtp, input int rc,
                                input int refi);
    string what;
    quiesce();
    set_timing(REG_T_RAS, ras);
    set_timing(REG_T_RP, rp);
    set_timing(REG_T_WR, wr);
    set_timing(REG_T_RTP, rtp);
    set_timing(REG_T_RC, rc);
    set_timing(REG_T_REFI, refi);
    reg_sync();
    what = $sformatf("T_RAS %0d, T_RP %0d, T_WR %0d, T_RTP %0d, T_RC %0d, T_REFI %0d", ras, rp, wr, rtp, rc, refi);
    wait_schedule(what);
    $display("row misses at %s", what);
    row_miss_traffic(3000, what);
    $display("row misses at %s: fewest refreshes of a bank %0d", what, dram.fewest_refreshes());
    quiesce();
    restore_timing();
  endtask

  // The random set keeps the other registers in the ranges of the random runs.
  task automatic random_deadline_round();
    int ras;
    int rp;
    int wr;
    int rtp;
    int rrd;
    int rc;
    quiesce();
    ras = rng.range(1, 32);
    rp = rng.range(1, 16);
    wr = rng.range(1, 16);
    rtp = rng.range(1, 10);
    rc = rng.range(ras + rp + 1, 255);
    set_timing(REG_T_RCD, rng.range(3, 16));
    set_timing(REG_T_CCD, rng.range(1, 6));
    rrd = rng.range(1, 8);
    set_timing(REG_T_RRD, rrd);
    set_timing(REG_T_WTR, rng.range(2, 10));
    set_timing(REG_T_RTW, rng.range(6, 14));
    set_timing(REG_T_RFC, rng.range(20, 96));
    set_timing(REG_T_RL, rng.range(2, RL_MAX));
    set_timing(T_FAW_ADDR, random_window(rrd));
    reg_sync();
    $display("timing: tRCD %0d tCCD %0d tRRD %0d tWTR %0d tRTW %0d tRFC %0d RL %0d tFAW %0d", dram.t_rcd,
             dram.t_ccd, dram.t_rrd, dram.t_wtr, dram.t_rtw, dram.t_rfc, dram.t_rl, dram.t_faw);
    deadline_round(ras, rp, wr, rtp, rc, least_refresh_interval(ras, rp, wr, rtp));
  endtask

  // SINGLE TIMING WRITES
  // Every write goes into the quiet time and keeps the limit on T_REFI, in no set order. The DRAM
  // model holds each bank to T_REFI and to the refresh schedule across each write.
  function automatic int refresh_limit();
    return least_refresh_interval(dram.t_ras, dram.t_rp, dram.t_wr, dram.t_rtp);
  endfunction

  task automatic single_write(input logic [7:0] addr, input int value);
    set_timing(addr, value);
    reg_sync();
    if (dram.t_refi < refresh_limit()) begin
      fail($sformatf("register 0x%02h written with %0d breaks the limit on T_REFI", addr, value));
    end
  endtask

  // At T_REFI 400 with R at its least (9), P is 24, W is 0 and the lead is 249. A T_RC from 151 to
  // 255 written alone once moved the due times of the banks whose turn had not come, so that one
  // bank went 401 cycles without a refresh.
  task automatic lead_round(input int rc);
    string what;
    what = $sformatf("T_RC %0d written alone at T_REFI 400", rc);
    quiesce();
    single_write(REG_T_RAS, 6);
    single_write(REG_T_RP, 1);
    single_write(REG_T_WR, 1);
    single_write(REG_T_RTP, 1);
    single_write(REG_T_REFI, 400);
    repeat (2000) @(posedge ck_core);
    single_write(REG_T_RC, rc);
    dram.clear_refresh_counts();
    repeat (3 * 400) @(posedge tsv_ck);
    $display("%s: fewest refreshes of a bank in 1,200 idle cycles %0d", what, dram.fewest_refreshes());
    if (dram.fewest_refreshes() < 2) begin
      fail($sformatf("%s: a bank was refreshed %0d times in 1,200 idle cycles", what, dram.fewest_refreshes()));
    end
    row_miss_traffic(1000, what);
    quiesce();
    restore_timing();
  endtask

  // With T_RFC 200 and T_RCD 217 at T_REFI 768, L sets P to 30. Lower values of T_RAS, T_WR, T_RTP
  // and T_RP take R from 32 to 9 and P to 29 and 28, so the W asked for rises from 240 to 256 and
  // 272, and T_RCD 9 then takes P to 24 and W to 336. Before each write the idle vault has
  // refreshed banks early, and a burst of row misses follows it.
  task automatic lowering_step(input logic [7:0] addr, input int value);
    int period;
    string what;
    period = dram.refresh_period(dram.t_refi);
    single_write(addr, value);
    what = $sformatf("register 0x%02h lowered to %0d at T_REFI 768", addr, value);
    $display("%s: R %0d, P %0d to %0d, W %0d", what, dram.refresh_recovery(), period, dram.refresh_period(dram.t_refi),
             dram.early_span(dram.refresh_period(dram.t_refi)));
    repeat (2 * 16 * period) @(posedge tsv_ck);
    row_miss_traffic(16 * period, what);
    quiesce();
  endtask

  task automatic lowering_round();
    quiesce();
    single_write(REG_T_RFC, 200);
    single_write(REG_T_RCD, 217);
    single_write(REG_T_REFI, 768);
    wait_schedule("T_RFC 200, T_RCD 217, T_REFI 768");
    repeat (16 * dram.refresh_period(dram.t_refi)) @(posedge tsv_ck);
    lowering_step(REG_T_RAS, 6);
    lowering_step(REG_T_WR, 1);
    lowering_step(REG_T_RTP, 1);
    lowering_step(REG_T_RP, 1);
    lowering_step(REG_T_RCD, 9);
    restore_timing();
  endtask

  // At T_REFI 928 with T_RFC and T_RCD 255 and T_RP 1, T_RAS raised from 8 to 39 raises L and so P
  // from 34 to 36, and W falls from 326 to 294. A bank refreshed early with the old W must see the
  // old P for 16 turns: with the new P at once, a bank refreshed as its early span began and then
  // late would go 24 cycles past T_REFI. The vault idles for six turns after the write, so that the
  // DRAM model sees the turns in force, and row misses then make refreshes late.
  task automatic raise_round();
    int unsigned early_before;
    string what;
    what = "T_RAS raised from 8 to 39 at T_REFI 928";
    quiesce();
    single_write(REG_T_RP, 1);
    single_write(REG_T_RAS, 8);
    single_write(REG_T_RFC, 255);
    single_write(REG_T_RCD, 255);
    single_write(REG_T_REFI, 928);
    wait_schedule("T_RAS 8, T_RP 1, T_RFC 255, T_RCD 255, T_REFI 928");
    early_before = dram.schedule_early;
    repeat (16 * dram.refresh_period(dram.t_refi) + 100) @(posedge tsv_ck);
    if (dram.schedule_early - early_before < BANKS) begin
      fail($sformatf("%s: %0d banks refreshed early before the write, %0d expected", what,
                     dram.schedule_early - early_before, BANKS));
    end
    single_write(REG_T_RAS, 39);
    $display("%s: R %0d, P %0d asked for, W %0d", what, dram.refresh_recovery(), dram.refresh_period(dram.t_refi),
             dram.early_span(dram.refresh_period(dram.t_refi)));
    repeat (6 * 34) @(posedge tsv_ck);
    row_miss_traffic(12 * 36, what);
    repeat (2 * 16 * 36) @(posedge tsv_ck);
    quiesce();
    restore_timing();
  endtask

  // Random single writes of any timing register, most of them to the registers that set the
  // refresh round, with T_REFI in every fourth write and often close to its limit. Half of the
  // writes look for a value that changes the P asked for, of T_REFI or of another register.
  // Between writes the vault idles for a random time and takes a short burst of requests, where
  // the register set promises an answer to every request, and then the quiet time comes again.
  // D covers T_RRD and the four-activate window ahead of a starving request's activate.
  function automatic bit answers_promised(input int period);
    int recovery;
    int room;
    int delay;
    recovery = dram.refresh_recovery();
    room = dram.early_span(period) > 0 ? 9 : 5;
    delay = (dram.t_rrd > dram.t_faw - 3 * dram.t_rrd ? dram.t_rrd : dram.t_faw - 3 * dram.t_rrd) - 1;
    return dram.t_rfc + dram.t_rc + room + delay + 5 <= dram.t_refi &&
           recovery + dram.t_rfc + dram.t_rc + delay + 32 <= 18 * period &&
           recovery + dram.t_rfc + dram.t_rcd + delay + 22 <= 16 * period;
  endfunction

  function automatic logic [7:0] random_register();
    logic [7:0] refresh_registers [8];
    refresh_registers = '{REG_T_RCD, REG_T_RP, REG_T_RAS, REG_T_RC, REG_T_WR, REG_T_RTP, REG_T_RFC, REG_T_REFI};
    if (rng.below(3) > 0) begin
      return refresh_registers[rng.below(8)];
    end
    return timing_register(rng.below(TIMING_REGISTERS));
  endfunction

  function automatic int random_value(input logic [7:0] addr);
    case (addr)
      REG_T_RCD: return rng.below(2) == 0 ? rng.range(1, 64) : rng.range(100, 255);
      REG_T_RP: return rng.range(1, 24);
      REG_T_RAS: return rng.range(1, 48);
      REG_T_RC: return rng.below(2) == 0 ? rng.range(1, 100) : rng.range(150, 255);
      REG_T_CCD: return rng.range(1, 6);
      REG_T_RRD: return rng.range(1, 8);
      REG_T_WR: return rng.range(1, 24);
      REG_T_RTP: return rng.range(1, 12);
      REG_T_WTR: return rng.range(2, 10);
      REG_T_RTW: return rng.range(6, 14);
      REG_T_RFC: return rng.below(2) == 0 ? rng.range(1, 100) : rng.range(150, 255);
      REG_T_REFI: return rng.below(3) > 0 ? refresh_limit() + rng.below(160) : rng.range(refresh_limit(), 8191);
      REG_T_RL: return rng.range(2, RL_MAX);
      default: return random_window(dram.t_rrd);
    endcase
  endfunction

  function automatic bit keeps_limit(input logic [7:0] addr, input int value);
    case (addr)
      REG_T_RAS: return dram.t_refi >= least_refresh_interval(value, dram.t_rp, dram.t_wr, dram.t_rtp);
      REG_T_RP: return dram.t_refi >= least_refresh_interval(dram.t_ras, value, dram.t_wr, dram.t_rtp);
      REG_T_WR: return dram.t_refi >= least_refresh_interval(dram.t_ras, dram.t_rp, value, dram.t_rtp);
      REG_T_RTP: return dram.t_refi >= least_refresh_interval(dram.t_ras, dram.t_rp, dram.t_wr, value);
      REG_T_REFI: return value >= refresh_limit() && value <= 8191;
      default: return 1;
    endcase
  endfunction

  // P asked for after a write
  function automatic int period_after(input logic [7:0] addr, input int value);
    return dram.asked_period(addr == REG_T_REFI ? value : dram.t_refi,
                             recovery_of(addr == REG_T_RAS ? value : dram.t_ras, addr == REG_T_RP ? value : dram.t_rp,
                                         addr == REG_T_WR ? value : dram.t_wr, addr == REG_T_RTP ? value : dram.t_rtp),
                             addr == REG_T_RCD ? value : dram.t_rcd, addr == REG_T_RC ? value : dram.t_rc,
                             addr == REG_T_RFC ? value : dram.t_rfc);
  endfunction

  task automatic random_single_writes(input int writes);
    logic [7:0] addr;
    int value;
    int period;
    int period_before;
    int burst;
    int beat;
    int tries;
    bit prefer_change;
    logic [ADDR_W-1:0] target;
    string what;

    period_before = dram.refresh_period(dram.t_refi);
    for (int i = 0; i <= writes; i++) begin
      what = $sformatf("single write %0d", i);
      repeat (rng.below(1500)) @(posedge tsv_ck);
      period = dram.refresh_period(dram.t_refi);
      if (answers_promised(period) && answers_promised(period_before)) begin
        burst = rng.range(8, 40);
        for (int k = 0; k < burst; k++) begin
          beat = rng.below(4);
          target = address(rng.below(BANKS), rng.below(4096), rng.below(16), beat);
          if (rng.below(2) == 0) begin
            send_read(target, 1 + rng.below(4 - beat));
          end else begin
            send_write(target, 1 + rng.below(4 - beat), random_data());
          end
        end
        drain(20000, what);
      end
      if (i == writes) begin
        break;
      end
      quiesce();
      prefer_change = rng.below(2) == 0;
      tries = 0;
      do begin
        addr = i % 4 == 0 ? REG_T_REFI : random_register();
        value = random_value(addr);
        tries++;
      end while (value == dram.timing_value(addr) || !keeps_limit(addr, value) ||
                 (prefer_change && tries < 200 && (addr == REG_T_REFI) != (i % 4 == 0)) ||
                 (prefer_change && tries < 200 && period_after(addr, value) == dram.refresh_period(dram.t_refi)));
      period_before = dram.refresh_period(dram.t_refi);
      single_write(addr, value);
      $display("%s: register 0x%02h = %0d, R %0d, T_REFI %0d, P %0d to %0d, W %0d", what, addr, value,
               dram.refresh_recovery(), dram.t_refi, period_before, dram.refresh_period(dram.t_refi),
               dram.early_span(dram.refresh_period(dram.t_refi)));
    end
    quiesce();
    restore_timing();
  endtask

  // At T_RAS 6, T_RP 1, T_WR 1, T_RTP 1, T_RC 255, T_RFC 135 and T_REFI 400, a bank whose refresh
  // was picked in cycle q can take an activate only from q + 136 to q + 140. Release 1.1 stopped
  // for good here. 200 one-beat requests to random rows go in as fast as the vault takes them.
  //
  // Bound: while the oldest request starves, its bank serves only it and its activate goes ahead of
  // every other activate. It starves at most AGE_LIMIT cycles after it arrived, and its bank has
  // room for the activate within four refresh rounds of 16 x P cycles, which cover the round under
  // way, a round that an earlier activate may have left without room, the next one, and T_RFC
  // after each refresh. T_RRD and the four-activate window (D, 7 here), refresh commands of other
  // banks (4), the column command's wait (9), the read latency and the response path take less
  // than 64 more. While requests are held, one is therefore answered at least every
  // AGE_LIMIT + 64 x P + T_RCD + T_RL + 64 ck_dram cycles (1,679 here). The section Refresh does
  // not promise this bound at these values, where activates to other banks could use up the five
  // cycles of room, so a miss must be weighed against that section.
  task automatic room_batch(input string what);
    int serials [$];
    int beat;
    int answered;
    int responses;
    int bound;
    longint first;
    longint last_answer;
    longint longest;
    logic [ADDR_W-1:0] target;

    bound = age_limit_set + 64 * dram.refresh_period(dram.t_refi) + dram.t_rcd + dram.t_rl + 64;
    gap_percent = 10;
    for (int i = 0; i < 200; i++) begin
      beat = rng.below(4);
      target = address(rng.below(BANKS), rng.below(1 << 18), rng.below(16), beat);
      if (rng.below(2) == 0) begin
        serials.push_back(send(make_read(target, 1, '0)));
      end else begin
        serials.push_back(send(make_write(target, 1, random_data(), '0)));
      end
    end
    first = dram.cycle;
    last_answer = dram.cycle;
    longest = 0;
    responses = model.responses;
    answered = 0;
    while (answered < serials.size()) begin
      @(posedge tsv_ck);
      if (model.responses != responses) begin
        responses = model.responses;
        last_answer = dram.cycle;
      end
      answered = 0;
      foreach (serials[i]) begin
        if (response_at.exists(serials[i])) begin
          answered++;
        end
      end
      longest = dram.cycle - last_answer > longest ? dram.cycle - last_answer : longest;
      if (dram.cycle - last_answer > bound) begin
        fail($sformatf("%s: %0d of the 200 requests not answered, none answered for %0d ck_dram cycles, DRAM cycle %0d: %0d activates, %0d reads, %0d writes, req_ready %b",
                       what, serials.size() - answered, bound, dram.cycle, dram.activates, dram.reads, dram.writes,
                       req_ready));
        break;
      end
    end
    gap_percent = 0;
    $display("%s: %0d of 200 requests answered in %0d ck_dram cycles, longest wait for a response %0d, bound %0d",
             what, answered, dram.cycle - first, longest, bound);
    drain(6000, what);
  endtask

  task automatic room_round();
    string what;
    what = "T_RC 255, T_RFC 135, T_REFI 400";
    quiesce();
    single_write(REG_T_REFI, 4875);
    single_write(REG_T_RAS, 6);
    single_write(REG_T_RP, 1);
    single_write(REG_T_WR, 1);
    single_write(REG_T_RTP, 1);
    single_write(REG_T_RC, 255);
    single_write(REG_T_RFC, 135);
    single_write(REG_T_REFI, 400);
    room_batch(what);

    // again once the DRAM model holds the refresh schedule
    wait_schedule(what);
    room_batch({what, ", schedule found"});
    quiesce();
    restore_timing();
  endtask

  task automatic test_refresh_deadline();
    deadline_round(6, 1, 1, 1, 60, least_refresh_interval(6, 1, 1, 1));
    deadline_round(6, 1, 1, 1, 255, least_refresh_interval(6, 1, 1, 1));
    random_deadline_round();
    lead_round(198);
    lead_round(151);
    lead_round(255);
    lead_round(rng.range(152, 254));
    lowering_round();
    raise_round();
    read_back_touched();
    drain(6000, "read back");
  endtask

  // The victim goes to bank 7 behind a stream of 64-byte requests of the other direction, either
  // to another row of its own bank or to open rows of the fifteen other banks. In the second case
  // only the starvation rule keeps tWTR or tRTW, which apply across banks, from holding it off
  // until the stream ends.
  task automatic starve_round(input int age_limit, input bit other_banks, input bit victim_writes, input int round);
    int bound;
    int took;
    int victim;
    int bank;
    logic [ADDR_W-1:0] addr;
    string what;

    what = victim_writes ? "write victim" : "read victim";
    what = {what, other_banks ? " behind other banks" : " behind its own bank"};
    reg_write_word(REG_AGE_LIMIT, 32'(age_limit));
    reg_sync();
    while (!starvation_bound_holds()) begin
      @(posedge ck_core);
    end

    // From its arrival the victim waits for the older row hits, at most a window of them at one
    // burst of four cycles each, then at most AGE_LIMIT + 256 cycles as the oldest, then for
    // its response.
    bound = MAX_WINDOW * 4 + age_limit + 256 + dram.t_rl + 64;
    victim = 0;
    for (int i = 0; i < 900; i++) begin
      if (other_banks) begin
        bank = i % 15;
        bank = bank >= 7 ? bank + 1 : bank;
        addr = address(bank, 200, (i / 15) % 16, 0);
      end else begin
        addr = address(7, 200, i % 16, 0);
      end
      if (victim_writes) begin
        send_read(addr, 4);
      end else begin
        send_write(addr, 4, random_data());
      end
      if (i == 60) begin
        addr = address(7, 900 + round, 3, 0);
        victim = send(victim_writes ? make_write(addr, 4, random_data(), '0) : make_read(addr, 4, '0));
      end
    end
    drain(6000, "stream");
    if (!accept_at.exists(victim) || !response_at.exists(victim)) begin
      fail($sformatf("AGE_LIMIT %0d, %s: never completed", age_limit, what));
    end else begin
      took = int'((response_at[victim] - accept_at[victim]) / 2);
      if (took > bound) begin
        fail($sformatf("AGE_LIMIT %0d, %s: done in %0d ck_dram cycles, bound %0d", age_limit, what, took, bound));
      end else begin
        $display("AGE_LIMIT %0d, %s: done in %0d ck_dram cycles, bound %0d", age_limit, what, took, bound);
      end
    end
  endtask

  // Victims in a run of consecutive window entries, each to a closed row of its own bank behind
  // open-row reads to that bank. The hits hold off every victim's precharge, so each must starve
  // in turn once it is the oldest, and the oldest-request bound is checked on each of them.
  task automatic starve_in_turn(input int victims);
    int serial [$];
    int took;

    reg_write_word(REG_AGE_LIMIT, DEF_AGE_LIMIT);
    reg_sync();
    drain(6000, "before victims in turn");

    // one read per bank opens its row, then the victims, then the stream of hits
    for (int v = 0; v < victims; v++) begin
      send_read(address(4 + v, 210, 0, 0), 4);
    end
    for (int v = 0; v < victims; v++) begin
      serial.push_back(send(make_read(address(4 + v, 960, v, 0), 4, '0)));
    end
    for (int i = 0; i < 40 * victims; i++) begin
      send_read(address(4 + i % victims, 210, 1 + (i / victims) % 15, 0), 4);
    end
    drain(6000, "victims in turn");

    foreach (serial[v]) begin
      if (accept_at.exists(serial[v]) && response_at.exists(serial[v])) begin
        took = int'((response_at[serial[v]] - accept_at[serial[v]]) / 2);
        $display("victim %0d in turn: done in %0d ck_dram cycles", v, took);
      end else begin
        fail($sformatf("victim %0d in turn never completed", v));
      end
    end
  endtask

  // A victim at each position of a burst into an empty window, so that it lands in many different
  // window entries. It goes to a closed row of a bank whose open row gets a stream of hits that
  // lasts well past the bound, so only its own starvation lets it go ahead of them.
  task automatic starve_each_position(input int positions);
    int victim;
    int bank;
    int took;
    int bound;
    int longest;
    string what;

    reg_write_word(REG_AGE_LIMIT, DEF_AGE_LIMIT);
    reg_sync();
    while (!starvation_bound_holds()) begin
      @(posedge ck_core);
    end

    longest = 0;
    for (int position = 0; position < positions; position++) begin
      what = $sformatf("victim at position %0d of the burst", position);

      // The bank refreshed last is far from its next refresh, which would close the row.
      bank = 0;
      for (int b = 1; b < 16; b++) begin
        if (dram.last_ref[b] > dram.last_ref[bank]) begin
          bank = b;
        end
      end

      // open row, older hits, victim, younger hits
      send_read(address(bank, 230, 0, 0), 4);
      drain(6000, {what, ", row opened"});
      for (int i = 0; i < position; i++) begin
        send_read(address(bank, 230, i % 16, 0), 4);
      end
      victim = send(make_read(address(bank, 970 + position, position % 16, 0), 4, '0));
      for (int i = 0; i < 128; i++) begin
        send_read(address(bank, 230, (position + i) % 16, 0), 4);
      end
      drain(6000, what);

      // Each older hit takes one burst of four cycles, then the victim has at most
      // AGE_LIMIT + 256 cycles as the oldest, then its response.
      bound = position * 4 + age_limit_set + 256 + dram.t_rl + 64;
      if (!accept_at.exists(victim) || !response_at.exists(victim)) begin
        fail($sformatf("%s, bank %0d: never completed", what, bank));
      end else begin
        took = int'((response_at[victim] - accept_at[victim]) / 2);
        longest = took > longest ? took : longest;
        if (took > bound) begin
          fail($sformatf("%s, bank %0d: done in %0d ck_dram cycles, bound %0d", what, bank, took, bound));
        end
      end
    end
    $display("victims at %0d burst positions: longest %0d ck_dram cycles", positions, longest);
  endtask

  task automatic test_starve();
    starve_round(16, 1'b0, 1'b0, 0);
    starve_round(DEF_AGE_LIMIT, 1'b0, 1'b0, 1);
    starve_round(0, 1'b0, 1'b0, 2);
    starve_round(DEF_AGE_LIMIT, 1'b1, 1'b0, 3);
    starve_round(DEF_AGE_LIMIT, 1'b1, 1'b1, 4);
    starve_round(16, 1'b1, 1'b1, 5);
    starve_in_turn(8);
    starve_each_position(MAX_WINDOW);
    reg_write_word(REG_AGE_LIMIT, DEF_AGE_LIMIT);
    read_back_touched();
    drain(6000, "read back");
  endtask

  function automatic logic [31:0] field_pattern(input logic [7:0] addr, input int round);
    if (addr == REG_T_REFI) begin
      return round == 0 ? 32'h1555 : 32'h0aaa;
    end
    if (addr == REG_T_RL) begin
      return round == 0 ? 32'd33 : 32'd3;
    end
    return (round == 0 ? 32'h00a5 : 32'h005a) ^ 32'(addr);
  endfunction

  task automatic test_regs();
    logic [31:0] value;
    logic [7:0] unknown_addr [4];
    logic [7:0] fields [$];
    int programmed [TIMING_REGISTERS];

    for (int index = 0; index < TIMING_REGISTERS; index++) begin
      fields.push_back(timing_register(index));
    end
    fields.push_back(REG_AGE_LIMIT);

    quiesce();
    reg_expect(REG_ID, VAULT_ID, "ID");
    reg_expect(REG_STATUS, 32'h0000_0003, "STATUS idle");
    foreach (fields[i]) begin
      reg_expect(fields[i], 32'(default_of(fields[i])), fields[i] == T_FAW_ADDR ? "T_FAW reset value" : "reset value");
    end
    reg_expect(REG_ECC_CORRECTED, 0, "reset value");
    reg_expect(REG_ECC_UNCORRECTED, 0, "reset value");

    // read-only and unknown addresses
    reg_write_word(REG_ID, 32'h0);
    reg_write_word(REG_STATUS, 32'h0);
    reg_expect(REG_ID, VAULT_ID, "ID after write");
    reg_expect(REG_STATUS, 32'h0000_0003, "STATUS after write");
    unknown_addr = '{8'h13, 8'h20, 8'h80, 8'hff};
    foreach (unknown_addr[i]) begin
      reg_write_word(unknown_addr[i], 32'hdead_beef);
      reg_expect(unknown_addr[i], 32'h0, "unknown address");
    end

    // Every field written and read back, twice. The values break the refresh limit on T_REFI, so
    // the refresh deadline check is off until the defaults are back.
    reg_sync();
    dram.refresh_check = 0;
    for (int round = 0; round < 2; round++) begin
      foreach (fields[i]) begin
        reg_write_word(fields[i], field_pattern(fields[i], round));
      end
      foreach (fields[i]) begin
        reg_expect(fields[i], field_pattern(fields[i], round), "written value");
      end
    end
    reg_write_word(REG_AGE_LIMIT, DEF_AGE_LIMIT);
    reg_expect(REG_ID, VAULT_ID, "ID after writes");
    restore_timing();
    reg_expect(REG_T_REFI, DEF_T_REFI, "restored");
    reg_expect(T_FAW_ADDR, T_FAW_RESET, "restored");
    reg_sync();
    dram.restart_refresh(2 * DEF_T_REFI);
    quiesce();

    // traffic on programmed timing
    programmed = '{13, 11, 27, 41, 3, 7, 14, 8, 9, 12, 50, 4875, 11, 37};
    for (int index = 0; index < TIMING_REGISTERS; index++) begin
      set_timing(timing_register(index), programmed[index]);
    end
    for (int index = 0; index < TIMING_REGISTERS; index++) begin
      reg_expect(timing_register(index), programmed[index], "programmed timing");
    end
    reg_sync();
    wait_schedule("programmed timing");
    random_traffic(400, 6, 3, 4, 0);
    repeat (200) @(posedge ck_core);
    reg_read_word(REG_STATUS, value);
    if (value[1] != (value[15:8] == 0) || value[0] != 1'b1) begin
      fail($sformatf("STATUS 0x%08h under traffic is not consistent", value));
    end
    drain(6000, "programmed timing");
    reg_expect(REG_STATUS, 32'h0000_0003, "STATUS after traffic");
    quiesce();
    restore_timing();
    read_back_touched();
    drain(6000, "read back");
  endtask

  task automatic test_errors();
    logic [ADDR_W-1:0] line;
    for (int choice = 0; choice < 14; choice++) begin
      line = address(choice, 60, choice, 0);
      send_write(line, 4, random_data());
      void'(send(malformed_request(choice, line)));
      send_read(line, 4);
      void'(send(malformed_request(choice, line | 34'h10)));
    end
    drain(6000, "malformed requests");
    for (int i = 0; i < 300; i++) begin
      if (rng.below(3) == 0) begin
        void'(send(malformed_request(rng.below(14), address(rng.below(4), 61, rng.below(4), 0))));
      end else begin
        random_traffic(1, 4, 1, 4, 0);
      end
    end
    drain(6000, "malformed mix");
    read_back_touched();
    drain(6000, "read back");
  endtask

  // FOUR-ACTIVATE WINDOW
  // Each round starts with a core reset, which leaves every bank idle but bank 15, opened by the
  // first request after it, and takes its timing writes after the quiet time. A set of 64-byte
  // reads to idle banks then goes out just after a refresh, so that no refresh falls among them
  // and neither the refreshed bank nor the next one due is used. The reads are queued together,
  // so that their activates wait on each other.
  bit faw_used [BANKS];
  int faw_sets = 0;

  task automatic faw_round(input int rrd, input int window);
    core_reset(RESET_CYCLES, make_read(address(15, 990, 0, 0), 4, '0));
    drain(6000, "before a four-activate round");
    repeat (TIMING_QUIET + 10) @(posedge tsv_ck);
    if (rrd != DEF_T_RRD) begin
      set_timing(REG_T_RRD, rrd);
    end
    if (window != T_FAW_RESET) begin
      set_timing(T_FAW_ADDR, window);
    end
    reg_sync();
    wait_schedule("four-activate round");
    faw_used = '{default: 0};
    faw_used[15] = 1;
  endtask

  // The activate cycles are counted from the DRAM cycle in which the reads were queued.
  task automatic faw_reads(input int count, output longint activates [$]);
    int refreshes;
    int refreshed;
    int bank;
    int waited;
    longint start;
    int banks [$];
    string text;

    refreshes = dram.refresh_cycle.size();
    waited = 0;
    while (dram.refresh_cycle.size() == refreshes && waited < 2 * DEF_T_REFI / 16) begin
      @(negedge tsv_ck);
      waited++;
    end
    if (dram.refresh_cycle.size() == refreshes) begin
      fail("four-activate window: no refresh in an idle vault to start the reads from");
    end
    refreshed = dram.refresh_bank[dram.refresh_bank.size() - 1];
    for (int offset = 2; offset < BANKS && banks.size() < count; offset++) begin
      bank = (refreshed + offset) % BANKS;
      if (!faw_used[bank]) begin
        banks.push_back(bank);
        faw_used[bank] = 1;
      end
    end
    if (banks.size() < count) begin
      fail($sformatf("four-activate window: %0d idle banks left for %0d reads", banks.size(), count));
    end

    dram.activate_cycle.delete();
    dram.activate_bank.delete();
    dram.log_activates = 1;
    start = dram.cycle;
    faw_sets++;
    foreach (banks[i]) begin
      send_read(address(banks[i], 600 + faw_sets, i, 0), 4);
    end
    drain(6000, "four-activate reads");
    dram.log_activates = 0;
    activates.delete();
    foreach (dram.activate_cycle[i]) begin
      activates.push_back(dram.activate_cycle[i] - start);
    end
    text = "";
    foreach (activates[i]) begin
      text = {text, $sformatf(" %0d (bank %0d)", activates[i], dram.activate_bank[i])};
    end
    $display("T_RRD %0d, T_FAW %0d: activates in cycles%s", dram.t_rrd, dram.t_faw, text);
    if (activates.size() != banks.size()) begin
      fail($sformatf("four-activate window: %0d activates for reads to %0d idle banks", activates.size(), banks.size()));
    end
  endtask

  // smallest distance from an activate to the third after it
  function automatic longint shortest_four(input longint activates [$]);
    longint shortest;
    shortest = 1_000_000;
    for (int i = 0; i + 3 < activates.size(); i++) begin
      if (activates[i + 3] - activates[i] < shortest) begin
        shortest = activates[i + 3] - activates[i];
      end
    end
    return shortest;
  endfunction

  function automatic string cycles_text(input longint activates [$]);
    string text;
    text = "";
    foreach (activates[i]) begin
      text = {text, $sformatf("%s%0d", i == 0 ? "" : " ", activates[i])};
    end
    return text;
  endfunction

  function automatic bit same_cycles(input longint first [$], input longint second [$]);
    bit same;
    same = first.size() == second.size();
    foreach (first[i]) begin
      same = same && i < second.size() && first[i] == second[i];
    end
    return same;
  endfunction

  // Four activates inside one window, so that the fifth had to wait for it.
  function automatic void expect_full_window(input longint activates [$], input int window, input string what);
    if (shortest_four(activates) >= window) begin
      fail($sformatf("T_FAW %0d, %s: no four activates inside one window (cycles %s), so the window was never full",
                     window, what, cycles_text(activates)));
    end
  endfunction

  // A window of at most 4 x T_RRD delays no activate, so the reads go as with T_FAW 1.
  function automatic void expect_undelayed(input longint activates [$], input longint unbound [$], input int window);
    bit same;
    same = activates.size() == unbound.size();
    foreach (activates[i]) begin
      same = same && i < unbound.size() && activates[i] == unbound[i];
    end
    if (!same) begin
      fail($sformatf("T_FAW %0d, at most 4 x T_RRD, delayed activates: cycles %s, against %s with T_FAW 1", window,
                     cycles_text(activates), cycles_text(unbound)));
    end
  endfunction

  // Four activates at T_RRD 1 load every window counter, and a core reset follows the fourth at
  // once. Five reads to idle banks then go in as the reset ends, and their activate cycles are
  // counted from the DRAM cycle before the reset.
  task automatic faw_reset_reads(input int window, output longint activates [$]);
    longint start;
    int waited;

    faw_round(1, window);
    dram.activate_cycle.delete();
    dram.activate_bank.delete();
    dram.log_activates = 1;
    for (int k = 0; k < 4; k++) begin
      send_read(address(4 + k, 700, k, 0), 4);
    end
    waited = 0;
    while (dram.activate_cycle.size() < 4 && waited < 1000) begin
      @(posedge tsv_ck);
      waited++;
    end
    if (dram.activate_cycle.size() < 4) begin
      fail($sformatf("T_FAW %0d: %0d activates for four reads to idle banks before a core reset", window,
                     dram.activate_cycle.size()));
    end

    dram.activate_cycle.delete();
    dram.activate_bank.delete();
    start = dram.cycle;
    core_reset(RESET_CYCLES, make_read(address(8, 701, 0, 0), 4, '0));
    for (int k = 1; k < 5; k++) begin
      send_read(address(8 + k, 701, k, 0), 4);
    end
    drain(6000, "reads after a core reset");
    dram.log_activates = 0;
    activates.delete();
    foreach (dram.activate_cycle[i]) begin
      activates.push_back(dram.activate_cycle[i] - start);
    end
    $display("T_FAW %0d before a core reset: activates after it in cycles %s", window, cycles_text(activates));
  endtask

  task automatic test_faw();
    longint unbound [$];
    longint activates [$];
    int rrds [2];

    // The reset values with every bank idle, straight after power-up or else after a core reset.
    // The reset is left out where it can be, so that a vault without the window fails on the DRAM
    // model's rule rather than on the register read after the reset.
    if (dram.activates == 0) begin
      faw_used = '{default: 0};
    end else begin
      faw_round(DEF_T_RRD, T_FAW_RESET);
    end
    faw_reads(8, activates);
    expect_full_window(activates, T_FAW_RESET, "reset values");

    // windows at 1, 4 x T_RRD and 4 x T_RRD + 1, at T_RRD 1 and 4
    rrds = '{1, DEF_T_RRD};
    foreach (rrds[k]) begin
      int rrd;
      rrd = rrds[k];
      faw_round(rrd, 1);
      faw_reads(8, unbound);
      faw_round(rrd, 4 * rrd);
      faw_reads(8, activates);
      expect_undelayed(activates, unbound, 4 * rrd);
      faw_round(rrd, 4 * rrd + 1);
      faw_reads(8, activates);
      if (shortest_four(unbound) < 4 * rrd + 1) begin
        expect_full_window(activates, 4 * rrd + 1, "four activates fit without it");
      end
    end

    // the reset value at T_RRD 1
    faw_round(1, T_FAW_RESET);
    faw_reads(8, activates);
    expect_full_window(activates, T_FAW_RESET, "T_RRD 1");

    // The largest window, then the reset value written after the quiet time, which the second
    // set of reads must not wait for.
    faw_round(1, 255);
    faw_reads(5, activates);
    expect_full_window(activates, 255, "T_RRD 1");
    quiesce();
    set_timing(T_FAW_ADDR, T_FAW_RESET);
    reg_sync();
    faw_reads(5, activates);
    if (activates.size() >= 5 && activates[4] - activates[0] >= 255) begin
      fail($sformatf("T_FAW written from 255 to %0d: the fifth activate still came %0d cycles after the first",
                     T_FAW_RESET, activates[4] - activates[0]));
    end

    // the reset value, then the largest window written after the quiet time
    faw_round(1, T_FAW_RESET);
    faw_reads(5, activates);
    quiesce();
    set_timing(T_FAW_ADDR, 255);
    reg_sync();
    faw_reads(5, activates);
    expect_full_window(activates, 255, "written after the quiet time");

    // A core reset from T_FAW 255 brings back the reset values, T_RRD 4 and T_FAW 20, at which
    // activates to different banks may come in cycles 0, 4, 8, 12 and then 20.
    faw_round(DEF_T_RRD, T_FAW_RESET);
    faw_reads(8, activates);
    expect_full_window(activates, T_FAW_RESET, "reset values");
    if (activates.size() >= 5 && activates[4] - activates[0] >= 255) begin
      fail($sformatf("T_FAW after a core reset from 255: the fifth activate came %0d cycles after the first",
                     activates[4] - activates[0]));
    end

    // A core reset clears the window. The start-up is shorter than the largest window, so four
    // activates at T_FAW 255 just before the reset must leave the activates after it as they are
    // after one at T_FAW 20.
    faw_reset_reads(T_FAW_RESET, unbound);
    faw_reset_reads(255, activates);
    if (!same_cycles(activates, unbound)) begin
      fail($sformatf("T_FAW 255 before a core reset delayed the activates after it: cycles %s, against %s from T_FAW %0d",
                     cycles_text(activates), cycles_text(unbound), T_FAW_RESET));
    end
  endtask

  // INTAKE DEPTH
  // With rsp_ready low the window fills, the response path takes the first responses and frees
  // their entries, and the requests after them back up into the intake.
  localparam int RESPONSE_FLITS = 5;   // output register and output queue
  localparam int PENDING_SLOTS = 1;
  localparam int INTAKE_FLITS = 4;
  localparam int INTAKE_QUIET = 1000;  // ck_core cycles with nothing taken that end a wait

  function automatic int intake_depth(input int response_flits);
    return MAX_WINDOW + RESPONSE_FLITS / response_flits + 1 + PENDING_SLOTS + INTAKE_FLITS;
  endfunction

  task automatic wait_intake_quiet();
    int quiet;
    quiet = 0;
    while (quiet < INTAKE_QUIET) begin
      @(posedge ck_core);
      quiet = (req_valid && req_ready) ? 0 : quiet + 1;
    end
  endtask

  // One read more than the vault can hold is offered, so the last one waits on the bus until
  // rsp_ready rises. With a pause, the last two are offered only once the vault has settled with
  // room for one more, so req_ready must rise for it from an idle intake.
  task automatic intake_round(input string what, input int row, input int beats, input int expected,
                              input bit pause);
    int serials [$];
    int taken;

    stall_percent = 100;
    repeat (2) @(posedge ck_core);
    for (int i = 0; i < (pause ? expected - 1 : expected + 1); i++) begin
      serials.push_back(send(make_read(stream_address(i, row), beats, '0)));
    end
    wait_intake_quiet();
    if (pause) begin
      for (int i = expected - 1; i <= expected; i++) begin
        serials.push_back(send(make_read(stream_address(i, row), beats, '0)));
      end
      wait_intake_quiet();
    end

    taken = 0;
    foreach (serials[i]) begin
      if (accept_at.exists(serials[i])) begin
        taken++;
      end
    end
    $display("%s: %0d requests taken with rsp_ready low, expected %0d", what, taken, expected);
    if (taken != expected) begin
      fail($sformatf("%s: the vault took %0d requests with rsp_ready low, expected %0d", what, taken, expected));
    end

    stall_percent = 0;
    drain(6000, what);
  endtask

  // The pauses come after 118 and 179 request FLITs since the reset, so the intake queue's write
  // pointer is even in one and odd in the other.
  task automatic test_intake();
    intake_round("64-byte reads", 23, 4, intake_depth(5), 1'b0);
    intake_round("64-byte reads, last after a pause", 24, 4, intake_depth(5), 1'b1);
    intake_round("16-byte reads, last after a pause", 25, 1, intake_depth(2), 1'b1);
    intake_round("16-byte reads", 26, 1, intake_depth(2), 1'b0);
  endtask

  // WATCHDOG
  initial begin
    #(500_000 * 1ns);
    fail("watchdog: run did not finish");
    $display("BENCH FAIL");
    $finish;
  end

  task automatic run_test(input string name);
    case (name)
      "workload": test_workload();
      "random": test_random();
      "forward": test_forward();
      "atomic": test_atomic();
      "ecc": test_ecc();
      "reset": test_reset();
      "refresh": test_refresh();
      "starve": test_starve();
      // The intake rounds count request FLITs from the reset, so they come first. The bench may
      // have no more than twelve runs, so the four-activate rounds go into this one as well.
      "regs": begin
        test_intake();
        test_regs();
        test_faw();
      end
      "errors": test_errors();
      "intake": test_intake();
      "faw": test_faw();
      "stream_refresh": test_stream_refresh();
      "stream_refi": test_stream_refi();
      "refresh_deadline": test_refresh_deadline();
      default: fail($sformatf("unknown test %s", name));
    endcase
  endtask

  // MAIN
  initial begin
    int first;
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    rng = new(seed);
    gap_rng = new(seed + 100);
    stall_rng = new(seed + 200);
    default_timing();

    repeat (RESET_CYCLES) @(posedge ck_core);
    rst_core_n <= 1'b1;

    // The TSV registers hold their power-up state until the ck_dram reset has taken them, four
    // ck_dram edges after the restart, so the DRAM model starts listening after eight. Its cycle
    // count starts at the restart of ck_dram, so the start-up wait ends at cycle 96.
    repeat (RESET_REACH + 4) @(posedge ck_core);
    dram.active = 1;
    dram.quiet_first = 2;
    dram.quiet_last = STARTUP_WAIT;
    wait_ready();

    // The workload's streams keep the phase to the refresh turns that the stream figure was first
    // measured at, so its refreshes are checked only once the vault has been idle.
    if (test != "workload") begin
      wait_schedule("after start-up");
    end

    // A run may name several tests, separated by commas, which go in that order.
    first = 0;
    for (int i = 0; i <= test.len(); i++) begin
      if (i == test.len() || test.getc(i) == ",") begin
        run_test(test.substr(first, i - 1));
        first = i + 1;
      end
    end

    drain(6000, "end of run");
    dram.schedule_report();
    $display("oldest request: bound checked in %0d ck_core cycles with a request held, longest wait as the oldest %0d ck_dram cycles",
             oldest_checked, oldest_longest);
    $display("%0d responses checked, %0d dropped by resets, %0d forwarded, %0d DRAM reads, %0d DRAM writes, %0d cycles",
             model.responses, model.dropped, forwards, dram.reads, dram.writes, core_cycle);
    if (bench_errors == 0 && model.errors == 0 && dram.errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("bench %0d, model %0d, DRAM %0d errors", bench_errors, model.errors, dram.errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
