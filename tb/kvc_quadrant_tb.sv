package kvc_quadrant_bench;

  import kvc_pkg::*;

  // T_FAW is defined here, not taken from the package, so that the bench still builds against
  // release 1.0, which lacks the register.
  localparam logic [7:0] T_FAW_ADDR = 8'h12;
  localparam int T_FAW_RESET = 20;

  // ADDRESSES
  function automatic logic [ADDR_W-1:0] address(input int vault, input int bank, input int row, input int line,
                                                input int beat);
    /* verilator no_inline_task */
    logic [ADDR_W-1:0] addr;
    addr = '0;
    addr[5:4] = 2'(beat);
    addr[7:6] = 2'(vault);
    addr[11:8] = 4'(line);
    addr[15:12] = 4'(bank);
    addr[33:16] = 18'(row);
    return addr;
  endfunction

  // Open-row stream of one vault: consecutive lines, sixteen to a row, then the next bank.
  function automatic logic [ADDR_W-1:0] stream_address(input int vault, input int index, input int row);
    /* verilator no_inline_task */
    return address(vault, (index / 16) % BANKS, row, index % 16, 0);
  endfunction

endpackage

module kvc_quadrant_tb;

  import kvc_pkg::*;
  import kvc_ref_model::*;
  import kvc_quadrant_bench::*;

  localparam int RESET_CYCLES = 40;       // minimum reset length, ck_core cycles
  localparam int LINK_PLACES = 1024;
  localparam int CFG_ACK_LIMIT = 16;
  localparam int FIGURE_WINDOW = 1000;    // ck_dram cycles
  localparam int RESTART_LOW = 8;         // ck_link cycles the partner holds its ready low
  localparam int STARTUP_WAIT = 96;       // vault start-up wait, ck_dram cycles
  localparam real SCAN_PERIOD_NS = 10.0;
  localparam int STREAM_LINES = 80;       // refresh stream, five banks
  localparam int STREAM_LEAD = 180;       // ck_dram cycles from the stream's start to the early span

  // CLOCKS
  real period_ns;
  real link_period_ns;
  logic ck_core = 1'b0;
  logic ck_link = 1'b0;
  logic ck_scan = 1'b0;
  bit shift_run = $test$plusargs("test=shift");
  longint core_cycle = 0;
  longint link_cycle = 0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.8;
    end
    forever begin
      #(period_ns * 0.5 * 1ns);
      ck_core = ~ck_core;
    end
  end

  // ck_link keeps the ratio of the two clocks and starts at an unrelated phase.
  initial begin
    link_period_ns = period_ns * 1.06667 / 0.8;
    #(0.137 * 1ns);
    forever begin
      #(link_period_ns * 0.5 * 1ns);
      ck_link = ~ck_link && !shift_run;
    end
  end

  // ck_scan runs only in the shift-mode run, where ck_link is stopped.
  initial begin
    if (shift_run) begin
      forever begin
        #(SCAN_PERIOD_NS * 0.5 * 1ns);
        ck_scan = ~ck_scan;
      end
    end
  end

  always @(posedge ck_core) begin
    core_cycle++;
  end

  always @(posedge ck_link) begin
    link_cycle++;
  end

  // DUT
  logic rst_core_n = 1'b0;
  logic rst_link_n = 1'b0;
  logic test_mode = shift_run;
  logic scan_en = 1'b0;
  logic [19:0] scan_out;
  logic [255:0] link_rx_data = '0;
  logic [1:0] link_rx_valid = 2'b00;
  logic link_rx_ready;
  logic [1:0] link_rx_credit;
  logic [255:0] link_tx_data;
  logic [1:0] link_tx_valid;
  logic link_tx_ready = 1'b1;
  bit partner_ready = 1'b1;  // next value of link_tx_ready, so that no FLIT goes out with it low
  logic [1:0] link_tx_credit = 2'b00;
  logic cfg_ck;
  logic cfg_valid = 1'b0;
  logic cfg_write = 1'b0;
  logic [10:0] cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  logic cfg_ack;
  logic [31:0] cfg_rdata;
  logic tsv0_ck;
  logic tsv0_row_act;
  logic tsv0_row_pre;
  logic tsv0_row_ref;
  logic [3:0] tsv0_row_bank;
  logic [17:0] tsv0_row_addr;
  logic tsv0_col_rd;
  logic tsv0_col_wr;
  logic [3:0] tsv0_col_bank;
  logic [5:0] tsv0_col_addr;
  logic [1:0] tsv0_col_beats;
  logic [143:0] tsv0_wdata;
  logic [143:0] tsv0_rdata;
  logic tsv0_rdata_valid;
  logic tsv1_ck;
  logic tsv1_row_act;
  logic tsv1_row_pre;
  logic tsv1_row_ref;
  logic [3:0] tsv1_row_bank;
  logic [17:0] tsv1_row_addr;
  logic tsv1_col_rd;
  logic tsv1_col_wr;
  logic [3:0] tsv1_col_bank;
  logic [5:0] tsv1_col_addr;
  logic [1:0] tsv1_col_beats;
  logic [143:0] tsv1_wdata;
  logic [143:0] tsv1_rdata;
  logic tsv1_rdata_valid;
  logic tsv2_ck;
  logic tsv2_row_act;
  logic tsv2_row_pre;
  logic tsv2_row_ref;
  logic [3:0] tsv2_row_bank;
  logic [17:0] tsv2_row_addr;
  logic tsv2_col_rd;
  logic tsv2_col_wr;
  logic [3:0] tsv2_col_bank;
  logic [5:0] tsv2_col_addr;
  logic [1:0] tsv2_col_beats;
  logic [143:0] tsv2_wdata;
  logic [143:0] tsv2_rdata;
  logic tsv2_rdata_valid;
  logic tsv3_ck;
  logic tsv3_row_act;
  logic tsv3_row_pre;
  logic tsv3_row_ref;
  logic [3:0] tsv3_row_bank;
  logic [17:0] tsv3_row_addr;
  logic tsv3_col_rd;
  logic tsv3_col_wr;
  logic [3:0] tsv3_col_bank;
  logic [5:0] tsv3_col_addr;
  logic [1:0] tsv3_col_beats;
  logic [143:0] tsv3_wdata;
  logic [143:0] tsv3_rdata;
  logic tsv3_rdata_valid;
  kvc_quadrant dut (
    .ck_core         (ck_core),
    .ck_link         (ck_link),
    .ck_scan         (ck_scan),
    .rst_core_n      (rst_core_n),
    .rst_link_n      (rst_link_n),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (20'h0),
    .scan_out        (scan_out),
    .link_rx_data    (link_rx_data),
    .link_rx_valid   (link_rx_valid),
    .link_rx_ready   (link_rx_ready),
    .link_rx_credit  (link_rx_credit),
    .link_tx_data    (link_tx_data),
    .link_tx_valid   (link_tx_valid),
    .link_tx_ready   (link_tx_ready),
    .link_tx_credit  (link_tx_credit),
    .tsv0_ck          (tsv0_ck),
    .tsv0_row_act     (tsv0_row_act),
    .tsv0_row_pre     (tsv0_row_pre),
    .tsv0_row_ref     (tsv0_row_ref),
    .tsv0_row_bank    (tsv0_row_bank),
    .tsv0_row_addr    (tsv0_row_addr),
    .tsv0_col_rd      (tsv0_col_rd),
    .tsv0_col_wr      (tsv0_col_wr),
    .tsv0_col_bank    (tsv0_col_bank),
    .tsv0_col_addr    (tsv0_col_addr),
    .tsv0_col_beats   (tsv0_col_beats),
    .tsv0_wdata       (tsv0_wdata),
    .tsv0_rdata       (tsv0_rdata),
    .tsv0_rdata_valid (tsv0_rdata_valid),
    .tsv1_ck          (tsv1_ck),
    .tsv1_row_act     (tsv1_row_act),
    .tsv1_row_pre     (tsv1_row_pre),
    .tsv1_row_ref     (tsv1_row_ref),
    .tsv1_row_bank    (tsv1_row_bank),
    .tsv1_row_addr    (tsv1_row_addr),
    .tsv1_col_rd      (tsv1_col_rd),
    .tsv1_col_wr      (tsv1_col_wr),
    .tsv1_col_bank    (tsv1_col_bank),
    .tsv1_col_addr    (tsv1_col_addr),
    .tsv1_col_beats   (tsv1_col_beats),
    .tsv1_wdata       (tsv1_wdata),
    .tsv1_rdata       (tsv1_rdata),
    .tsv1_rdata_valid (tsv1_rdata_valid),
    .tsv2_ck          (tsv2_ck),
    .tsv2_row_act     (tsv2_row_act),
    .tsv2_row_pre     (tsv2_row_pre),
    .tsv2_row_ref     (tsv2_row_ref),
    .tsv2_row_bank    (tsv2_row_bank),
    .tsv2_row_addr    (tsv2_row_addr),
    .tsv2_col_rd      (tsv2_col_rd),
    .tsv2_col_wr      (tsv2_col_wr),
    .tsv2_col_bank    (tsv2_col_bank),
    .tsv2_col_addr    (tsv2_col_addr),
    .tsv2_col_beats   (tsv2_col_beats),
    .tsv2_wdata       (tsv2_wdata),
    .tsv2_rdata       (tsv2_rdata),
    .tsv2_rdata_valid (tsv2_rdata_valid),
    .tsv3_ck          (tsv3_ck),
    .tsv3_row_act     (tsv3_row_act),
    .tsv3_row_pre     (tsv3_row_pre),
    .tsv3_row_ref     (tsv3_row_ref),
    .tsv3_row_bank    (tsv3_row_bank),
    .tsv3_row_addr    (tsv3_row_addr),
    .tsv3_col_rd      (tsv3_col_rd),
    .tsv3_col_wr      (tsv3_col_wr),
    .tsv3_col_bank    (tsv3_col_bank),
    .tsv3_col_addr    (tsv3_col_addr),
    .tsv3_col_beats   (tsv3_col_beats),
    .tsv3_wdata       (tsv3_wdata),
    .tsv3_rdata       (tsv3_rdata),
    .tsv3_rdata_valid (tsv3_rdata_valid),
    .cfg_ck          (cfg_ck),
    .cfg_valid       (cfg_valid),
    .cfg_write       (cfg_write),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_ack         (cfg_ack),
    .cfg_rdata       (cfg_rdata)
  );

  kvc_dram_model dram0 (
    .tsv_ck          (tsv0_ck),
    .tsv_row_act     (tsv0_row_act),
    .tsv_row_pre     (tsv0_row_pre),
    .tsv_row_ref     (tsv0_row_ref),
    .tsv_row_bank    (tsv0_row_bank),
    .tsv_row_addr    (tsv0_row_addr),
    .tsv_col_rd      (tsv0_col_rd),
    .tsv_col_wr      (tsv0_col_wr),
    .tsv_col_bank    (tsv0_col_bank),
    .tsv_col_addr    (tsv0_col_addr),
    .tsv_col_beats   (tsv0_col_beats),
    .tsv_wdata       (tsv0_wdata),
    .tsv_rdata       (tsv0_rdata),
    .tsv_rdata_valid (tsv0_rdata_valid)
  );

  kvc_dram_model dram1 (
    .tsv_ck          (tsv1_ck),
    .tsv_row_act     (tsv1_row_act),
    .tsv_row_pre     (tsv1_row_pre),
    .tsv_row_ref     (tsv1_row_ref),
    .tsv_row_bank    (tsv1_row_bank),
    .tsv_row_addr    (tsv1_row_addr),
    .tsv_col_rd      (tsv1_col_rd),
    .tsv_col_wr      (tsv1_col_wr),
    .tsv_col_bank    (tsv1_col_bank),
    .tsv_col_addr    (tsv1_col_addr),
    .tsv_col_beats   (tsv1_col_beats),
    .tsv_wdata       (tsv1_wdata),
    .tsv_rdata       (tsv1_rdata),
    .tsv_rdata_valid (tsv1_rdata_valid)
  );

  kvc_dram_model dram2 (
    .tsv_ck          (tsv2_ck),
    .tsv_row_act     (tsv2_row_act),
    .tsv_row_pre     (tsv2_row_pre),
    .tsv_row_ref     (tsv2_row_ref),
    .tsv_row_bank    (tsv2_row_bank),
    .tsv_row_addr    (tsv2_row_addr),
    .tsv_col_rd      (tsv2_col_rd),
    .tsv_col_wr      (tsv2_col_wr),
    .tsv_col_bank    (tsv2_col_bank),
    .tsv_col_addr    (tsv2_col_addr),
    .tsv_col_beats   (tsv2_col_beats),
    .tsv_wdata       (tsv2_wdata),
    .tsv_rdata       (tsv2_rdata),
    .tsv_rdata_valid (tsv2_rdata_valid)
  );

  kvc_dram_model dram3 (
    .tsv_ck          (tsv3_ck),
    .tsv_row_act     (tsv3_row_act),
    .tsv_row_pre     (tsv3_row_pre),
    .tsv_row_ref     (tsv3_row_ref),
    .tsv_row_bank    (tsv3_row_bank),
    .tsv_row_addr    (tsv3_row_addr),
    .tsv_col_rd      (tsv3_col_rd),
    .tsv_col_wr      (tsv3_col_wr),
    .tsv_col_bank    (tsv3_col_bank),
    .tsv_col_addr    (tsv3_col_addr),
    .tsv_col_beats   (tsv3_col_beats),
    .tsv_wdata       (tsv3_wdata),
    .tsv_rdata       (tsv3_rdata),
    .tsv_rdata_valid (tsv3_rdata_valid)
  );
  // BENCH STATE
  memory_ref model = new("quadrant");
  random_source rng = new(1);
  random_source link_rng = new(2);
  string test = "workload";
  string tests [$];
  int unsigned seed = 1;
  int unsigned bench_errors = 0;

  function automatic void fail(input string text);
    bench_errors++;
    $error("core cycle %0d, link cycle %0d: %s", core_cycle, link_cycle, text);
  endfunction

  function automatic int dram_errors();
    return dram0.errors + dram1.errors + dram2.errors + dram3.errors;
  endfunction

  // REFRESH SCHEDULE
  // The DRAM models anchor the refresh turns on a refresh in an idle quadrant.
  always @(negedge ck_core) begin
    automatic bit idle = !core_reset_on && send_queue.size() == 0 && flit_queue.size() == 0 && model.outstanding() == 0;
    dram0.vault_idle = idle;
    dram1.vault_idle = idle;
    dram2.vault_idle = idle;
    dram3.vault_idle = idle;
  end

  function automatic logic [511:0] random_data();
    return {rng.wide(), rng.wide(), rng.wide(), rng.wide()};
  endfunction

  // REQUEST QUEUE
  request_t send_queue [$];
  int send_serial [$];
  int next_serial = 0;
  logic [LINE_W-1:0] touched [$];
  bit touched_seen [logic [LINE_W-1:0]];
  int outstanding_limit = 1500;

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

  function automatic void send_write(input logic [ADDR_W-1:0] addr, input int beats, input logic [511:0] data);
    void'(send(make_write(addr, beats, data, '0)));
  endfunction

  function automatic void send_atomic(input logic [ADDR_W-1:0] addr, input logic [2:0] op,
                                      input logic [127:0] operand);
    void'(send(make_atomic(addr, op, operand, '0)));
  endfunction

  function automatic void read_back_touched();
    foreach (touched[i]) begin
      send_read({touched[i], 6'h00}, 4);
    end
  endfunction

  function automatic void random_traffic(input int count, input int vaults, input int banks, input int rows,
                                         input int lines);
    int kind;
    int beat;
    int beats;
    logic [ADDR_W-1:0] addr;
    for (int i = 0; i < count; i++) begin
      beat = rng.below(4);
      beats = 1 + rng.below(4 - beat);
      addr = address(rng.below(vaults), (rng.below(banks) * 5) % BANKS, rng.below(rows) * 37,
                     rng.below(lines) * 3 % 16, beat);
      kind = rng.below(100);
      if (kind < 3) begin
        void'(send(make_read(addr | 34'h8, 1, '0)));
      end else if (kind < 45) begin
        send_read(addr, beats);
      end else if (kind < 85) begin
        send_write(addr, beats, random_data());
      end else begin
        send_atomic(addr, 3'(rng.below(6)), rng.wide());
      end
    end
  endfunction

  // LINK PARTNER, TRANSMIT SIDE
  // FLITs of the packet being sent, with its serial. A packet gets its tag when it is started.
  logic [FLIT_W-1:0] flit_queue [$];
  bit flit_last [$];
  int flit_serial [$];
  request_t started [int];
  bit tag_used [1 << TAG_W] = '{default: 0};
  logic [TAG_W-1:0] next_tag = '0;
  int serial_of_tag [1 << TAG_W];
  longint submit_at [int];
  longint response_at [int];

  int rx_credits = 0;           // credits we hold for the quadrant's receiver
  int rx_credits_since = 0;     // credits returned since the last restart ended
  int sent_since = 0;           // FLITs sent since the last restart ended
  bit restart = 1;
  int ready_low_run = 0;
  longint flits_sent = 0;
  longint requests_sent [4] = '{default: 0};  // requests whose last FLIT went out, per vault
  longint flits_received = 0;
  int gap_percent = 0;
  bit send_enable = 1;
  int restarts = 0;
  int cut_requests = 0;
  bit hold_after_restart = 0;  // no new request until the fate of the old ones is settled
  bit core_reset_on = 0;       // a write answered now can still lose its last beats
  bit outputs_settled = 0;     // the first reset has acted on every port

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

  function automatic void start_packet();
    request_t request;
    logic [639:0] packet;
    int flits;
    int serial;
    request = send_queue.pop_front();
    serial = send_serial.pop_front();
    request.tag = new_tag();
    serial_of_tag[request.tag] = serial;
    started[serial] = request;
    packet = request_packet(request);
    flits = request_flits(request);
    for (int k = 0; k < flits; k++) begin
      flit_queue.push_back(packet[FLIT_W*k +: FLIT_W]);
      flit_last.push_back(k == flits - 1);
      flit_serial.push_back(serial);
    end
  endfunction

  int flits_of_head_sent = 0;

  // A packet cut by a restart is dropped whole by the quadrant, so its remaining FLITs go too.
  function automatic void drop_cut_packet();
    int serial;
    if (flit_queue.size() == 0) begin
      return;
    end
    serial = flit_serial[0];
    if (started.exists(serial) && flits_of_head_sent > 0) begin
      while (flit_queue.size() > 0 && flit_serial[0] == serial) begin
        void'(flit_queue.pop_front());
        void'(flit_last.pop_front());
        void'(flit_serial.pop_front());
      end
      tag_used[started[serial].tag] = 0;
      started.delete(serial);
      cut_requests++;
    end
  endfunction

  always @(posedge ck_link) begin : partner_transmit
    int count;
    bit now_restart;

    // transfers of the cycle that ended
    count = 0;
    if (link_rx_valid[0] && link_rx_ready && !restart) begin
      count = link_rx_valid[1] ? 2 : 1;
    end
    for (int k = 0; k < count; k++) begin
      flits_sent++;
      sent_since++;
      flits_of_head_sent++;
      if (flit_last[0]) begin
        model.submit(started[flit_serial[0]], link_cycle);
        requests_sent[started[flit_serial[0]].addr[7:6]]++;
        submit_at[flit_serial[0]] = link_cycle;
        started.delete(flit_serial[0]);
        flits_of_head_sent = 0;
      end
      void'(flit_queue.pop_front());
      void'(flit_last.pop_front());
      void'(flit_serial.pop_front());
    end

    // Restart: both ends drop their credits while either ready is low. A ready that is still
    // unknown at power-up counts as low, or the partner would take the first rise for a restart.
    now_restart = !outputs_settled || (link_rx_ready !== 1'b1) || (link_tx_ready !== 1'b1);
    if (link_rx_ready !== 1'b1) begin
      ready_low_run++;
    end else begin
      if (ready_low_run > 0 && ready_low_run < 4 && outputs_settled) begin
        fail($sformatf("link_rx_ready low for only %0d cycles", ready_low_run));
      end
      ready_low_run = 0;
    end
    // A restart gives up every request not yet sent, and no new one is sent until the requests
    // outstanding across it have been settled, because they may or may not take effect.
    if (now_restart && !restart) begin
      restarts++;
      drop_cut_packet();
      flits_of_head_sent = 0;
      model.make_optional();
      while (flit_queue.size() > 0) begin
        if (flit_last[0]) begin
          tag_used[started[flit_serial[0]].tag] = 0;
          started.delete(flit_serial[0]);
        end
        void'(flit_queue.pop_front());
        void'(flit_last.pop_front());
        void'(flit_serial.pop_front());
      end
      send_queue.delete();
      send_serial.delete();
      hold_after_restart = 1;
    end
    restart = now_restart;
    if (restart) begin
      rx_credits = 0;
      rx_credits_since = 0;
      sent_since = 0;
    end else begin
      rx_credits += int'(link_rx_credit[0]) + int'(link_rx_credit[1]);
      rx_credits_since += int'(link_rx_credit[0]) + int'(link_rx_credit[1]);
      if (rx_credits > LINK_PLACES || rx_credits_since - sent_since > LINK_PLACES) begin
        fail($sformatf("link_rx_credit: %0d credits held, %0d returned against %0d FLITs since the restart",
                       rx_credits, rx_credits_since, sent_since));
      end
    end

    // next FLITs
    while (flit_queue.size() < 4 && send_queue.size() > 0 && model.outstanding() < outstanding_limit &&
           !hold_after_restart) begin
      start_packet();
    end
    link_tx_ready <= partner_ready;
    count = 0;
    if (!restart && partner_ready && send_enable && (gap_percent == 0 || link_rng.below(100) >= gap_percent)) begin
      count = flit_queue.size() < rx_credits ? flit_queue.size() : rx_credits;
      count = count > 2 ? 2 : count;
    end
    link_rx_valid <= count == 2 ? 2'b11 : count == 1 ? 2'b01 : 2'b00;
    link_rx_data <= {count == 2 ? flit_queue[1] : 128'h0, count >= 1 ? flit_queue[0] : 128'h0};
    rx_credits -= count;
  end

  // LINK PARTNER, RECEIVE SIDE
  int tx_places = LINK_PLACES;  // free places in our receive buffer not yet granted
  int tx_held = 0;              // FLITs held in our receive buffer
  int tx_granted = 0;           // credits the quadrant holds
  int hold_percent = 0;
  int tx_window = LINK_PLACES;  // places the partner lets the quadrant fill
  logic [FLIT_W*MAX_FLITS-1:0] rsp_packet = '0;
  int rsp_count = 0;
  int rsp_flits = 0;
  bit tx_restart = 1;

  function automatic void take_flit(input logic [FLIT_W-1:0] flit);
    logic [TAG_W-1:0] tag;
    flits_received++;
    tx_held++;
    if (tx_granted <= 0) begin
      fail("link_tx FLIT sent without credit");
    end
    tx_granted--;
    if (rsp_count == 0) begin
      rsp_flits = hdr_lng(flit[63:0]);
      if (rsp_flits < 1 || rsp_flits > MAX_FLITS) begin
        fail($sformatf("response header with lng %0d", rsp_flits));
        rsp_flits = 1;
      end
    end
    rsp_packet[FLIT_W*rsp_count +: FLIT_W] = flit;
    rsp_count++;
    if (rsp_count == rsp_flits) begin
      if (core_reset_on) begin
        model.forget(hdr_tag(rsp_packet[63:0]));
      end
      model.check_response(rsp_packet, rsp_count, link_cycle, tag);
      response_at[serial_of_tag[tag]] = link_cycle;
      tag_used[tag] = 0;
      rsp_count = 0;
      rsp_packet = '0;
    end
  endfunction

  // Both ends see a ready fall a few cycles late through their pin registers. A ready stays low for
  // at least four cycles so that FLITs already on their way arrive within them, so FLITs in the
  // first four cycles of a restart are dropped with the cut packet and later ones are errors.
  int restart_cycles = 0;

  always @(posedge ck_link) begin : partner_receive
    int grant;
    bit now_restart;
    now_restart = !outputs_settled || (link_rx_ready !== 1'b1) || (link_tx_ready !== 1'b1);
    restart_cycles = now_restart ? restart_cycles + 1 : 0;

    if (link_tx_valid[1] && !link_tx_valid[0] && outputs_settled) begin
      fail("link_tx_valid lane 1 without lane 0");
    end
    if (link_tx_valid != 2'b00 && (now_restart || tx_restart)) begin
      if (restart_cycles > 4 && outputs_settled) begin
        fail($sformatf("link_tx_valid %0d cycles into a restart", restart_cycles));
      end
    end else if (link_tx_valid[0] && link_tx_ready) begin
      take_flit(link_tx_data[127:0]);
      if (link_tx_valid[1]) begin
        take_flit(link_tx_data[255:128]);
      end
    end

    // the quadrant counts our grants of the cycle that ended
    if (!now_restart && !tx_restart) begin
      tx_granted += int'(link_tx_credit[0]) + int'(link_tx_credit[1]);
    end

    // a cut response is lost, and we grant our whole free space again after the restart
    if (now_restart && !tx_restart) begin
      rsp_count = 0;
      rsp_packet = '0;
    end
    if (now_restart) begin
      tx_granted = 0;
      tx_places = LINK_PLACES - tx_held;
    end
    tx_restart = now_restart;

    // free held FLITs, then grant
    while (tx_held > 0 && (hold_percent == 0 || link_rng.below(100) >= hold_percent)) begin
      tx_held--;
      tx_places++;
      if (hold_percent > 0) begin
        break;
      end
    end
    grant = 0;
    if (!now_restart) begin
      grant = tx_places > 2 ? 2 : tx_places;
      if (grant > tx_window - tx_granted - tx_held) begin
        grant = tx_window - tx_granted - tx_held > 0 ? tx_window - tx_granted - tx_held : 0;
      end
    end
    tx_places -= grant;
    link_tx_credit <= grant == 2 ? 2'b11 : grant == 1 ? 2'b01 : 2'b00;
  end

  // CONFIGURATION PORT
  bit cfg_op_write [$];
  logic [10:0] cfg_op_addr [$];
  logic [31:0] cfg_op_data [$];
  bit cfg_op_check [$];
  string cfg_op_what [$];
  bit cfg_busy = 0;
  int cfg_waited = 0;
  bit cfg_hold = 0;
  bit cfg_ack_seen = 0;
  logic [31:0] cfg_last_read = '0;
  bit cfg_chain = 0;            // next request in the cycle after cfg_ack, with no idle cycle
  bit cfg_log_on = 0;
  realtime cfg_edge_at [$];     // cfg_ck rises while cfg_log_on is set
  realtime cfg_done_at [$];     // cfg_ck rise that sampled each cfg_ack
  logic [31:0] cfg_done_rdata [$];

  always @(posedge cfg_ck) begin : configuration_driver
    bit ended;
    ended = 0;
    if (cfg_log_on) begin
      cfg_edge_at.push_back($realtime);
    end

    // The port is judged once the first reset has acted, and never in shift mode.
    if (cfg_ack && cfg_ack_seen && outputs_settled) begin
      fail("cfg_ack high for two cycles");
    end
    if (cfg_ack && !cfg_valid && outputs_settled) begin
      fail("cfg_ack without cfg_valid");
    end
    cfg_ack_seen <= cfg_ack;
    if (cfg_busy) begin
      if (cfg_ack && cfg_valid) begin
        cfg_last_read = cfg_rdata;
        if (cfg_log_on) begin
          cfg_done_at.push_back($realtime);
          cfg_done_rdata.push_back(cfg_rdata);
        end
        if (cfg_op_check[0] && cfg_rdata !== cfg_op_data[0]) begin
          fail($sformatf("%s: cfg 0x%03h reads 0x%08h, expected 0x%08h", cfg_op_what[0], cfg_op_addr[0],
                         cfg_rdata, cfg_op_data[0]));
        end
        cfg_busy = 0;
        ended = 1;
        void'(cfg_op_write.pop_front());
        void'(cfg_op_addr.pop_front());
        void'(cfg_op_data.pop_front());
        void'(cfg_op_check.pop_front());
        void'(cfg_op_what.pop_front());
        cfg_valid <= 1'b0;
        cfg_write <= 1'b0;
      end else begin
        cfg_waited++;
        if (cfg_waited == CFG_ACK_LIMIT && !cfg_hold) begin
          fail($sformatf("no cfg_ack within %0d ck_cfg cycles for 0x%03h", CFG_ACK_LIMIT, cfg_op_addr[0]));
        end
      end
    end
    if (!cfg_busy && cfg_op_addr.size() > 0 && (!ended || cfg_chain)) begin
      cfg_valid <= 1'b1;
      cfg_write <= cfg_op_write[0];
      cfg_addr <= cfg_op_addr[0];
      cfg_wdata <= cfg_op_write[0] ? cfg_op_data[0] : 32'h0;
      cfg_busy = 1;
      cfg_waited = 0;
    end
  end

  // From power-up on, cfg_ack must be known at every rise of cfg_ck from a low level.
  bit cfg_ack_watch = 0;
  logic cfg_ck_before = 1'bx;
  int cfg_ck_rises = 0;

  always @(cfg_ck) begin : cfg_ack_known
    if (cfg_ck_before === 1'b0 && cfg_ck === 1'b1) begin
      cfg_ck_rises++;
      if (cfg_ack_watch && $isunknown(cfg_ack)) begin
        fail($sformatf("cfg_ack unknown at cfg_ck rise %0d after power-up", cfg_ck_rises));
        cfg_ack_watch = 0;
      end
    end
    cfg_ck_before = cfg_ck;
  end

  function automatic void cfg_push(input bit write, input logic [10:0] addr, input logic [31:0] data,
                                   input bit check, input string what);
    cfg_op_write.push_back(write);
    cfg_op_addr.push_back(addr);
    cfg_op_data.push_back(data);
    cfg_op_check.push_back(check);
    cfg_op_what.push_back(what);
  endfunction

  function automatic void cfg_write_word(input logic [10:0] addr, input logic [31:0] value);
    cfg_push(1'b1, addr, value, 1'b0, "");
  endfunction

  function automatic void cfg_expect(input logic [10:0] addr, input logic [31:0] value, input string what);
    cfg_push(1'b0, addr, value, 1'b1, what);
  endfunction

  task automatic cfg_sync();
    while (cfg_op_addr.size() > 0 || cfg_busy) begin
      @(posedge ck_core);
    end
  endtask

  task automatic cfg_wait_status(input logic [31:0] value, input string what);
    for (int i = 0; i < 100; i++) begin
      cfg_push(1'b0, {3'd0, QREG_STATUS}, '0, 1'b0, "");
      cfg_sync();
      if (cfg_last_read == value) begin
        return;
      end
    end
    fail($sformatf("%s: quadrant STATUS reads 0x%08h, not 0x%08h", what, cfg_last_read, value));
  endtask

  // DRAM MODELS
  // The vault's start-up ends T_RP after it has precharged banks 0 to 15 in consecutive cycles, and
  // the refresh deadline runs from there. The bench cannot see the vault's req_ready at this level.
  int precharge_run [4] = '{default: 0};
  always @(posedge tsv0_ck) watch_rows(0, tsv0_row_act, tsv0_row_pre, tsv0_row_ref, tsv0_row_bank, tsv0_row_addr);
  always @(posedge tsv1_ck) watch_rows(1, tsv1_row_act, tsv1_row_pre, tsv1_row_ref, tsv1_row_bank, tsv1_row_addr);
  always @(posedge tsv2_ck) watch_rows(2, tsv2_row_act, tsv2_row_pre, tsv2_row_ref, tsv2_row_bank, tsv2_row_addr);
  always @(posedge tsv3_ck) watch_rows(3, tsv3_row_act, tsv3_row_pre, tsv3_row_ref, tsv3_row_bank, tsv3_row_addr);

  // activates and refreshes while row_log_on is set
  bit row_log_on = 0;
  int act_vault [$];
  int act_bank [$];
  logic [17:0] act_row [$];
  int ref_vault [$];
  int ref_bank [$];

  function automatic void watch_rows(input int vault, input logic act, input logic pre, input logic refresh,
                                     input logic [3:0] bank, input logic [17:0] row);
    watch_startup(vault, pre, bank);
    if (row_log_on && act === 1'b1) begin
      act_vault.push_back(vault);
      act_bank.push_back(int'(bank));
      act_row.push_back(row);
    end
    if (row_log_on && refresh === 1'b1) begin
      ref_vault.push_back(vault);
      ref_bank.push_back(int'(bank));
    end
  endfunction

  function automatic void watch_startup(input int vault, input logic pre, input logic [3:0] bank);
    if (pre && int'(bank) == precharge_run[vault]) begin
      precharge_run[vault]++;
    end else begin
      precharge_run[vault] = (pre && bank == 0) ? 1 : 0;
    end
    if (precharge_run[vault] == BANKS) begin
      case (vault)
        0: dram0.restart_refresh(dram0.t_refi + dram0.t_rp);
        1: dram1.restart_refresh(dram1.t_refi + dram1.t_rp);
        2: dram2.restart_refresh(dram2.t_refi + dram2.t_rp);
        default: dram3.restart_refresh(dram3.t_refi + dram3.t_rp);
      endcase
      precharge_run[vault] = 0;
    end
  endfunction

  function automatic longint read_beats(input int vault);
    case (vault)
      0: return dram0.read_beats;
      1: return dram1.read_beats;
      2: return dram2.read_beats;
      default: return dram3.read_beats;
    endcase
  endfunction

  function automatic longint write_beats(input int vault);
    case (vault)
      0: return dram0.write_beats;
      1: return dram1.write_beats;
      2: return dram2.write_beats;
      default: return dram3.write_beats;
    endcase
  endfunction

  function automatic longint dram_cycle(input int vault);
    case (vault)
      0: return dram0.cycle;
      1: return dram1.cycle;
      2: return dram2.cycle;
      default: return dram3.cycle;
    endcase
  endfunction

  function automatic void refresh_log(input int vault, ref longint cycles [$], ref int banks [$]);
    case (vault)
      0: begin
        cycles = dram0.refresh_cycle;
        banks = dram0.refresh_bank;
      end
      1: begin
        cycles = dram1.refresh_cycle;
        banks = dram1.refresh_bank;
      end
      2: begin
        cycles = dram2.refresh_cycle;
        banks = dram2.refresh_bank;
      end
      default: begin
        cycles = dram3.refresh_cycle;
        banks = dram3.refresh_bank;
      end
    endcase
  endfunction

  function automatic longint last_refresh(input int vault, input int bank);
    case (vault)
      0: return dram0.last_ref[bank];
      1: return dram1.last_ref[bank];
      2: return dram2.last_ref[bank];
      default: return dram3.last_ref[bank];
    endcase
  endfunction

  function automatic void schedule_stop();
    dram0.schedule_stop();
    dram1.schedule_stop();
    dram2.schedule_stop();
    dram3.schedule_stop();
  endfunction

  function automatic void schedule_resume(input int settle);
    dram0.schedule_resume(settle);
    dram1.schedule_resume(settle);
    dram2.schedule_resume(settle);
    dram3.schedule_resume(settle);
  endfunction

  function automatic bit schedules_armed();
    return dram0.schedule_armed && dram1.schedule_armed && dram2.schedule_armed && dram3.schedule_armed;
  endfunction

  task automatic wait_schedules(input string what);
    int waited;
    waited = 0;
    while (!schedules_armed() && waited < 4 * (3 * DEF_T_REFI + 2000)) begin
      @(posedge ck_core);
      waited++;
    end
    if (!schedules_armed()) begin
      fail($sformatf("%s: no refresh schedule found in an idle quadrant (vaults %b%b%b%b)", what,
                     dram3.schedule_armed, dram2.schedule_armed, dram1.schedule_armed, dram0.schedule_armed));
    end
  endtask

  function automatic void choice_columns(input bit on);
    dram0.choice_columns = on;
    dram1.choice_columns = on;
    dram2.choice_columns = on;
    dram3.choice_columns = on;
  endfunction

  function automatic int unsigned blocked_refreshes(input int vault);
    case (vault)
      0: return dram0.schedule_blocked;
      1: return dram1.schedule_blocked;
      2: return dram2.schedule_blocked;
      default: return dram3.schedule_blocked;
    endcase
  endfunction

  // COMMAND TRACE
  // +trace_vault, +trace_from and +trace_to print the TSV commands of one vault over a span of its
  // DRAM cycles, to find what cost a stream its beats.
  int trace_vault = -1;
  longint trace_from = 0;
  longint trace_to = 0;

  initial begin
    void'($value$plusargs("trace_vault=%d", trace_vault));
    void'($value$plusargs("trace_from=%d", trace_from));
    void'($value$plusargs("trace_to=%d", trace_to));
  end

  function automatic void trace_commands(input int vault, input logic act, input logic pre, input logic refresh,
                                         input logic [3:0] bank, input logic [17:0] row, input logic read,
                                         input logic write, input logic [3:0] column_bank,
                                         input logic [5:0] column, input logic [1:0] beats);
    longint now;
    if (vault != trace_vault) begin
      return;
    end
    now = dram_cycle(vault);
    if (now < trace_from || now > trace_to) begin
      return;
    end
    if (act === 1'b1) begin
      $display("trace vault %0d cycle %0d: activate bank %0d row %0d", vault, now, bank, row);
    end
    if (pre === 1'b1) begin
      $display("trace vault %0d cycle %0d: precharge bank %0d", vault, now, bank);
    end
    if (refresh === 1'b1) begin
      $display("trace vault %0d cycle %0d: refresh bank %0d", vault, now, bank);
    end
    if (read === 1'b1 || write === 1'b1) begin
      $display("trace vault %0d cycle %0d: %s bank %0d column %0d, %0d beats", vault, now, read ? "read" : "write",
               column_bank, column, int'(beats) + 1);
    end
  endfunction

  always @(posedge tsv0_ck) trace_commands(0, tsv0_row_act, tsv0_row_pre, tsv0_row_ref, tsv0_row_bank, tsv0_row_addr,
                                           tsv0_col_rd, tsv0_col_wr, tsv0_col_bank, tsv0_col_addr, tsv0_col_beats);
  always @(posedge tsv1_ck) trace_commands(1, tsv1_row_act, tsv1_row_pre, tsv1_row_ref, tsv1_row_bank, tsv1_row_addr,
                                           tsv1_col_rd, tsv1_col_wr, tsv1_col_bank, tsv1_col_addr, tsv1_col_beats);
  always @(posedge tsv2_ck) trace_commands(2, tsv2_row_act, tsv2_row_pre, tsv2_row_ref, tsv2_row_bank, tsv2_row_addr,
                                           tsv2_col_rd, tsv2_col_wr, tsv2_col_bank, tsv2_col_addr, tsv2_col_beats);
  always @(posedge tsv3_ck) trace_commands(3, tsv3_row_act, tsv3_row_pre, tsv3_row_ref, tsv3_row_bank, tsv3_row_addr,
                                           tsv3_col_rd, tsv3_col_wr, tsv3_col_bank, tsv3_col_addr, tsv3_col_beats);

  // RESETS AND DRAINS
  task automatic wait_link_up(input int limit);
    int waited;
    waited = 0;
    while (!(link_rx_ready && link_tx_ready && rx_credits_since > 0)) begin
      @(posedge ck_link);
      waited++;
      if (waited > limit) begin
        fail("link did not come up");
        break;
      end
    end
  endtask

  // The quadrant is empty, so every place of the ingress buffer must come back as a credit.
  task automatic check_credits(input string what);
    int waited;
    waited = 0;
    while (rx_credits + int'(link_rx_valid[0]) + int'(link_rx_valid[1]) != LINK_PLACES && waited < 200) begin
      @(posedge ck_link);
      waited++;
    end
    if (waited >= 200) begin
      fail($sformatf("%s: %0d link credits held with the quadrant empty, %0d expected", what, rx_credits,
                     LINK_PLACES));
    end
  endtask

  task automatic drain(input int limit, input string what);
    int waited;
    int responses;
    waited = 0;
    responses = model.responses;
    while (send_queue.size() > 0 || flit_queue.size() > 0 || model.required_outstanding() > 0 ||
           cfg_op_addr.size() > 0) begin
      @(posedge ck_link);
      waited++;
      if (model.responses != responses) begin
        responses = model.responses;
        waited = 0;
      end
      if (waited > limit) begin
        foreach (model.expected[tag]) begin
          if (!model.expected[tag].optional) begin
            $display("first missing: tag 0x%03h cmd 0x%02h addr 0x%09h sent at link cycle %0d", tag,
                     model.expected[tag].cmd, model.expected[tag].addr, model.expected[tag].sent_cycle);
            break;
          end
        end
        fail($sformatf("%s: %0d requests queued and %0d responses missing, none for %0d cycles", what,
                       send_queue.size() + flit_queue.size(), model.required_outstanding(), limit));
        break;
      end
    end
    repeat (20) @(posedge ck_link);
  endtask

  // Responses of requests that a reset or restart may have lost come, if at all, within this wait.
  task automatic settle_lost(input string what);
    logic [LINE_W-1:0] lines [$];
    repeat (3000) @(posedge ck_link);
    model.drop_optional();
    for (int t = 0; t < (1 << TAG_W); t++) begin
      tag_used[t] = model.tag_busy(TAG_W'(t));
    end
    hold_after_restart = 0;
    model.unknown_lines(lines);
    foreach (lines[i]) begin
      send_write({lines[i], 6'h00}, 4, random_data());
    end
    drain(6000, what);
  endtask

  task automatic pulse_reset(input bit core, input bit link, input int cycles = RESET_CYCLES);
    if (core) begin
      rst_core_n <= 1'b0;
      schedule_stop();
      core_reset_on = 1;
    end
    if (link) begin
      rst_link_n <= 1'b0;
    end
    repeat (cycles) @(posedge ck_core);
    rst_core_n <= 1'b1;
    rst_link_n <= 1'b1;
    core_reset_on = 0;
    if (core) begin
      for (int v = 0; v < 4; v++) begin
        model.clear_counts(v);
      end
      dram0.expect_startup(STARTUP_WAIT);
      dram1.expect_startup(STARTUP_WAIT);
      dram2.expect_startup(STARTUP_WAIT);
      dram3.expect_startup(STARTUP_WAIT);
    end
  endtask

  // TESTS
  // The window starts once the stream has filled each vault's window (interface specification,
  // section Throughput): the bench counts a vault's window as filled once the requests sent to it
  // and not yet seen at its TSV port reach the window's depth for reads, or the vault's write-data
  // lines for writes. Requests still in the quadrant's buffers count too, so the window may start
  // a little before the vault's is full, never after. The lowest figure from the stream's 64th
  // beat on, which takes in the stream's start, is printed as well. Given a cover_until cycle,
  // windows follow one another until one ends there, the lowest is taken, and a named caller has
  // every window held to a beat per cycle. Such windows start at the first beat if that comes
  // after the fill, because a stream that opens its first row has none for T_RP, T_RCD and T_RL.
  localparam int VAULT_WINDOW = 50;       // request window entries of a vault
  localparam int VAULT_WRITE_LINES = 32;  // write-data lines of the partition

  task automatic measure_streams(input int vault_a, input int vault_b, input bit writes, output real gbps,
                                 input longint cover_until = 0, input string what = "");
    int vaults [2];
    longint base_sent [2];
    longint base_beats [2];
    longint beats [2];
    longint early_start [2];
    longint early_count [2];
    longint start [2];
    longint count [2];
    longint early_cycles;
    longint cycles;
    int windows;
    real rate [2];
    real early [2];
    vaults = '{vault_a, vault_b};
    windows = 0;
    for (int k = 0; k < 2; k++) begin
      base_sent[k] = requests_sent[vaults[k]];
      base_beats[k] = writes ? write_beats(vaults[k]) : read_beats(vaults[k]);
    end
    early_cycles = -1;
    cycles = -1;
    while (early_cycles < FIGURE_WINDOW || cycles < FIGURE_WINDOW) begin
      @(posedge tsv0_ck);
      for (int k = 0; k < 2; k++) begin
        beats[k] = (writes ? write_beats(vaults[k]) : read_beats(vaults[k])) - base_beats[k];
      end
      if (early_cycles >= 0) begin
        early_cycles++;
        if (early_cycles == FIGURE_WINDOW) begin
          early_count = '{beats[0] - early_start[0], beats[1] - early_start[1]};
        end
      end else if (beats[0] >= 64 && beats[1] >= 64) begin
        early_start = beats;
        early_cycles = 0;
      end
      if (cycles >= 0) begin
        cycles++;
        if (cycles == FIGURE_WINDOW) begin
          windows++;
          for (int k = 0; k < 2; k++) begin
            if (windows == 1 || beats[k] - start[k] < count[k]) begin
              count[k] = beats[k] - start[k];
            end
            if (what != "" && beats[k] - start[k] < FIGURE_WINDOW) begin
              fail($sformatf("%s: vault %0d carries %0d beats in the %0d ck_dram cycles from %0d, one a cycle specified",
                             what, vaults[k], beats[k] - start[k], FIGURE_WINDOW, dram_cycle(vaults[k]) - FIGURE_WINDOW));
            end
          end
          if (dram_cycle(vaults[0]) < cover_until) begin
            start = beats;
            cycles = 0;
          end
        end
      end else if (requests_sent[vaults[0]] - base_sent[0] - beats[0] / 4 >= (writes ? VAULT_WRITE_LINES : VAULT_WINDOW) &&
                   requests_sent[vaults[1]] - base_sent[1] - beats[1] / 4 >= (writes ? VAULT_WRITE_LINES : VAULT_WINDOW) &&
                   (what == "" || (beats[0] > 0 && beats[1] > 0))) begin
        start = beats;
        cycles = 0;
      end
    end
    for (int k = 0; k < 2; k++) begin
      rate[k] = real'(count[k]) * 16.0 / (real'(FIGURE_WINDOW) * 2.0 * period_ns);
      early[k] = real'(early_count[k]) * 16.0 / (real'(FIGURE_WINDOW) * 2.0 * period_ns);
    end
    $display("vault %0d %0.2f GB/s, vault %0d %0.2f GB/s, %s; from the 64th beat on %0.2f and %0.2f", vault_a, rate[0],
             vault_b, rate[1], writes ? "writes" : "reads", early[0], early[1]);
    if (windows > 1) begin
      $display("lowest of %0d windows, the last ending in DRAM cycle %0d", windows, dram_cycle(vault_a));
    end
    gbps = rate[0] < rate[1] ? rate[0] : rate[1];
  endtask

  // Each pair of vaults reads back the lines that its write streams have just written, so the
  // reference model checks every beat of the read streams.
  task automatic test_workload();
    real figure;
    real gbps;
    figure = 1000.0;
    for (int pair = 0; pair < 2; pair++) begin
      for (int i = 0; i < 500; i++) begin
        send_write(stream_address(pair, i, 11), 4, random_data());
        send_write(stream_address(pair + 2, i, 11), 4, random_data());
      end
      measure_streams(pair, pair + 2, 1'b1, gbps);
      figure = gbps < figure ? gbps : figure;
      drain(6000, "write streams");
      for (int i = 0; i < 500; i++) begin
        send_read(stream_address(pair, i, 11), 4);
        send_read(stream_address(pair + 2, i, 11), 4);
      end
      measure_streams(pair, pair + 2, 1'b0, gbps);
      figure = gbps < figure ? gbps : figure;
      drain(6000, "read streams");
    end
    $display("FIGURE stream_gbps %0.2f", figure);
  endtask

  // STREAM SIZES
  // One vault at a time takes a stream of one request size, offered as fast as the link allows,
  // to consecutive lines: the 16 lines of a row in one bank, then the next bank, then the next
  // row. Beats are counted at its TSV port over FIGURE_WINDOW ck_dram cycles that start WARM_UP
  // cycles after the stream's first beat. Only the 64-byte streams are held to 10.0 GB/s, and the
  // smaller sizes are printed.
  // Plusargs pick one stream for measurements at other phases of the refresh turns:
  // +stream_vault, +stream_bytes (16, 32 or 64), +stream_writes (0 or 1), +stream_row, and
  // +stream_delay, the ck_dram cycles that the idle quadrant waits before the first stream.
  localparam int WARM_UP = 400;              // ck_dram cycles
  localparam int STREAM_OUTSTANDING = 256;   // requests, enough to keep a vault's window full

  function automatic logic [ADDR_W-1:0] row_stream_address(input int vault, input int index, input int row);
    return address(vault, (index / 16) % BANKS, row + index / (16 * BANKS), index % 16, 0);
  endfunction

  function automatic longint beats_at(input int vault, input bit writes);
    return writes ? write_beats(vault) : read_beats(vault);
  endfunction

  task automatic stream_beats(input int vault, input int beats, input bit writes, input int row, output longint count,
                              output longint from);
    int index;
    int stage;
    longint first;
    longint start;
    longint deadline;
    index = 0;
    stage = 0;
    count = 0;
    first = beats_at(vault, writes);
    while (stage < 3) begin
      while (send_queue.size() < 8) begin
        if (writes) begin
          send_write(row_stream_address(vault, index, row), beats, random_data());
        end else begin
          send_read(row_stream_address(vault, index, row), beats);
        end
        index++;
      end
      @(posedge ck_core);
      case (stage)
        0: begin
          if (beats_at(vault, writes) > first) begin
            deadline = dram_cycle(vault) + WARM_UP;
            stage = 1;
          end
        end
        1: begin
          if (dram_cycle(vault) >= deadline) begin
            start = beats_at(vault, writes);
            from = dram_cycle(vault);
            deadline = dram_cycle(vault) + FIGURE_WINDOW;
            stage = 2;
          end
        end
        default: begin
          if (dram_cycle(vault) >= deadline) begin
            count = beats_at(vault, writes) - start;
            stage = 3;
          end
        end
      endcase
    end
    drain(6000, "stream");
  endtask

  task automatic test_stream_sizes();
    string names [6];
    real gbps [6][4];
    longint count;
    longint from;
    int only_vault;
    int only_bytes;
    int only_writes;
    int only_row;
    int delay;
    bit picked;
    names = '{"16-byte reads", "16-byte writes", "32-byte reads", "32-byte writes", "64-byte reads",
              "64-byte writes"};
    only_vault = -1;
    only_bytes = 0;
    only_writes = -1;
    only_row = -1;
    delay = 0;
    void'($value$plusargs("stream_vault=%d", only_vault));
    void'($value$plusargs("stream_bytes=%d", only_bytes));
    void'($value$plusargs("stream_writes=%d", only_writes));
    void'($value$plusargs("stream_row=%d", only_row));
    void'($value$plusargs("stream_delay=%d", delay));
    picked = only_vault >= 0 || only_bytes > 0 || only_writes >= 0 || only_row >= 0 || delay > 0;
    repeat (delay) @(posedge tsv0_ck);

    outstanding_limit = STREAM_OUTSTANDING;
    for (int vault = 0; vault < 4; vault++) begin
      for (int shape = 0; shape < 6; shape++) begin
        if ((only_vault >= 0 && vault != only_vault) || (only_bytes > 0 && only_bytes != 16 << (shape / 2)) ||
            (only_writes >= 0 && only_writes != shape % 2)) begin
          continue;
        end
        stream_beats(vault, 1 << (shape / 2), shape % 2 == 1, only_row >= 0 ? only_row : 300 + 8 * shape, count, from);
        gbps[shape][vault] = real'(count) * 16.0 / (real'(FIGURE_WINDOW) * 2.0 * period_ns);
        if (picked) begin
          $display("vault %0d, %s from row %0d after %0d idle cycles: %0d beats in DRAM cycles %0d to %0d, %0.2f GB/s",
                   vault, names[shape], only_row >= 0 ? only_row : 300 + 8 * shape, delay, count, from + 1,
                   from + FIGURE_WINDOW, gbps[shape][vault]);
        end
        if (shape >= 4 && count < FIGURE_WINDOW) begin
          fail($sformatf("vault %0d, %s: %0d beats in %0d ck_dram cycles, %0.2f GB/s, below the specified 10.0",
                         vault, names[shape], count, FIGURE_WINDOW, gbps[shape][vault]));
        end
      end
    end
    outstanding_limit = 1500;
    if (picked) begin
      return;
    end

    $display("stream rates in GB/s, seed %0d, %0d ck_dram cycles after %0d of warm-up", seed, FIGURE_WINDOW,
             WARM_UP);
    $display("stream            vault 0  vault 1  vault 2  vault 3");
    for (int shape = 0; shape < 6; shape++) begin
      $display("%-16s %8.2f %8.2f %8.2f %8.2f", names[shape], gbps[shape][0], gbps[shape][1], gbps[shape][2],
               gbps[shape][3]);
    end
  endtask

  task automatic test_linkrate();
    longint rx_start;
    longint tx_start;
    real rx_rate;
    real tx_rate;

    // 32-byte writes to vaults 0 and 1 and 32-byte reads from vaults 2 and 3, in turn, fill both
    // directions of the link and load those vaults to three quarters, with no read-write turnaround.
    for (int i = 0; i < 3000; i++) begin
      send_write(stream_address(i % 2, i / 2, 5) | 34'h20 * (i / 2 % 2), 2, random_data());
      send_read(stream_address(2 + i % 2, i / 2, 5) | 34'h20 * (i / 2 % 2), 2);
    end
    repeat (1500) @(posedge ck_link);
    rx_start = flits_sent;
    tx_start = flits_received;
    repeat (1000) @(posedge ck_link);
    rx_rate = real'(flits_sent - rx_start) / 1000.0;
    tx_rate = real'(flits_received - tx_start) / 1000.0;
    $display("link rx %0.3f, tx %0.3f FLITs per ck_link cycle", rx_rate, tx_rate);
    if (rx_rate < 1.95 || tx_rate < 1.95) begin
      fail($sformatf("link not at full rate: rx %0.3f, tx %0.3f FLITs per cycle, 2 expected", rx_rate, tx_rate));
    end
    drain(6000, "link rate");
    check_credits("after link rate");
  endtask

  // Every vault gets one 64-byte read in each of its sixteen banks, all closed and long unused, so
  // after tRRD each bank is as ready as the others and the oldest ready activate is the oldest
  // request's. The activates must then come in arrival order. A bank refreshed meanwhile, or less
  // than tRFC before, is left out, because a bank owed a refresh takes no activate until its
  // refresh and tRFC are over.
  task automatic bank_sweep(input int row_base);
    int order [BANKS];
    bit refreshed [4][BANKS] = '{default: '{default: 0}};
    int expected [$];
    int seen [$];
    int index;

    for (int k = 0; k < BANKS; k++) begin
      order[k] = (7 * k + 3) % BANKS;
    end
    act_vault.delete();
    act_bank.delete();
    act_row.delete();
    ref_vault.delete();
    ref_bank.delete();
    for (int vault = 0; vault < 4; vault++) begin
      for (int bank = 0; bank < BANKS; bank++) begin
        refreshed[vault][bank] = last_refresh(vault, bank) + DEF_T_RFC >= dram_cycle(vault);
      end
    end
    row_log_on = 1;
    for (int k = 0; k < BANKS; k++) begin
      for (int vault = 0; vault < 4; vault++) begin
        send_read(address(vault, order[k], row_base + k, k, 0), 4);
      end
    end
    drain(6000, "bank sweep");
    row_log_on = 0;

    foreach (ref_vault[i]) begin
      refreshed[ref_vault[i]][ref_bank[i]] = 1;
    end
    for (int vault = 0; vault < 4; vault++) begin
      expected.delete();
      seen.delete();
      for (int k = 0; k < BANKS; k++) begin
        if (!refreshed[vault][order[k]]) begin
          expected.push_back(order[k]);
        end
      end
      foreach (act_vault[i]) begin
        index = int'(act_row[i]) - row_base;
        if (act_vault[i] == vault && index >= 0 && index < BANKS && order[index] == act_bank[i] &&
            !refreshed[vault][act_bank[i]]) begin
          seen.push_back(act_bank[i]);
        end
      end
      if (seen != expected) begin
        fail($sformatf("vault %0d bank sweep: activates in bank order %p, requests in %p", vault, seen, expected));
      end
    end
  endtask

  task automatic test_random();
    bank_sweep(500);

    gap_percent = 15;
    hold_percent = 30;
    random_traffic(2500, 4, 3, 2, 4);
    drain(6000, "random traffic");

    // a partner that lets only five FLITs be outstanding, so credits come one at a time
    tx_window = 5;
    hold_percent = 50;
    random_traffic(300, 4, 3, 2, 4);
    drain(6000, "random traffic with few credits");
    tx_window = LINK_PLACES;
    gap_percent = 0;
    hold_percent = 0;
    read_back_touched();
    drain(6000, "read back");
    check_credits("after random traffic");
  endtask

  task automatic reset_round(input bit core, input bit link, input int offset);
    int waited;
    gap_percent = 5;
    random_traffic(600, 4, 2, 4, 0);
    repeat (100 + rng.below(300)) @(posedge ck_link);

    // place the reset after a transfer into the link FIFO
    waited = 0;
    while (!(link_rx_valid[0] && link_rx_ready) && waited < 5000) begin
      @(posedge ck_link);
      waited++;
    end
    if (waited >= 5000) begin
      fail("no link transfer to place the reset on");
    end
    repeat (offset) @(posedge ck_link);
    $display("link cycle %0d: reset core %0d link %0d, %0d ck_link cycles after a transfer", link_cycle, core,
             link, offset);
    send_queue.delete();
    send_serial.delete();
    model.make_optional();
    pulse_reset(core, link);
    wait_link_up(5000);
    gap_percent = 0;
    settle_lost("after reset");
    read_back_touched();
    drain(6000, "read back after reset");
    check_credits("after reset");
  endtask

  task automatic test_reset(input bit core, input bit link);
    for (int offset = 0; offset < 5; offset++) begin
      reset_round(core, link, offset);
    end
  endtask

  task automatic test_restart();
    for (int round = 0; round < 4; round++) begin
      gap_percent = 5;
      random_traffic(500, 4, 2, 4, 0);
      repeat (200 + rng.below(500)) @(posedge ck_link);
      $display("link cycle %0d: partner restart", link_cycle);
      partner_ready = 1'b0;
      repeat (RESTART_LOW + 1) @(posedge ck_link);
      partner_ready = 1'b1;
      wait_link_up(2000);
      drain(6000, "after restart");
      settle_lost("after restart");
      check_credits("after restart");
    end
    read_back_touched();
    drain(6000, "read back");
  endtask

  function automatic int reset_value(input int register);
    case (register)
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
      REG_ID: return VAULT_ID;
      REG_STATUS: return 32'h0000_0003;
      default: return 0;
    endcase
  endfunction

  // Values that set every bit of a field between them, each a legal setting, with the bits above
  // the field set as well so that the write must drop them. T_RL stays within 1 to 36.
  function automatic void field_patterns(input int register, ref logic [31:0] written [$],
                                         ref logic [31:0] read [$]);
    written.delete();
    read.delete();
    if (register == REG_T_REFI) begin
      written = '{32'hffff_f555, 32'hffff_eaaa};
      read = '{32'h0000_1555, 32'h0000_0aaa};
    end else if (register == REG_T_RL) begin
      written = '{32'hffff_ff15, 32'hffff_ff22, 32'hffff_ff0a};
      read = '{32'h0000_0015, 32'h0000_0022, 32'h0000_000a};
    end else begin
      written = '{32'hffff_ff55, 32'hffff_ffaa};
      read = '{32'h0000_0055, 32'h0000_00aa};
    end
  endfunction

  task automatic test_cfg();
    logic [31:0] written [$];
    logic [31:0] read [$];
    logic [7:0] fields [$];

    for (int register = REG_T_RCD; register <= REG_AGE_LIMIT; register++) begin
      fields.push_back(8'(register));
    end
    fields.push_back(T_FAW_ADDR);

    cfg_expect({3'd0, QREG_ID}, QUADRANT_ID, "quadrant ID");
    cfg_expect({3'd0, QREG_STATUS}, 32'h0000_001f, "quadrant STATUS");
    cfg_expect({3'd0, QREG_SCRATCH}, 32'h0, "SCRATCH reset");
    cfg_write_word({3'd0, QREG_SCRATCH}, 32'h5a5a_c3c3);
    cfg_expect({3'd0, QREG_SCRATCH}, 32'h5a5a_c3c3, "SCRATCH");
    cfg_write_word({3'd0, QREG_SCRATCH}, 32'ha5a5_3c3c);
    cfg_expect({3'd0, QREG_SCRATCH}, 32'ha5a5_3c3c, "SCRATCH");
    cfg_write_word({3'd0, QREG_ID}, 32'h0);
    cfg_expect({3'd0, QREG_ID}, QUADRANT_ID, "quadrant ID after write");
    cfg_write_word({3'd0, 8'h40}, 32'hffff_ffff);
    cfg_expect({3'd0, 8'h40}, 32'h0, "unknown quadrant word");
    for (int target = 1; target < 4; target++) begin
      cfg_write_word({3'(target), 8'h02}, 32'h1234_5678);
      cfg_expect({3'(target), 8'h02}, 32'h0, "empty target");
    end
    for (int vault = 0; vault < 4; vault++) begin
      for (int register = REG_ID; register <= REG_ECC_UNCORRECTED; register++) begin
        cfg_expect({3'(4 + vault), 8'(register)}, 32'(reset_value(register)), "vault register reset value");
      end
      cfg_expect({3'(4 + vault), T_FAW_ADDR}, T_FAW_RESET, "vault T_FAW reset value");
      cfg_write_word({3'(4 + vault), REG_AGE_LIMIT}, 32'(20 + vault));
    end
    for (int vault = 0; vault < 4; vault++) begin
      cfg_expect({3'(4 + vault), REG_AGE_LIMIT}, 32'(20 + vault), "vault AGE_LIMIT");
      cfg_expect({3'(4 + vault), REG_ECC_CORRECTED}, 32'h0, "vault ECC count");
      cfg_expect({3'(4 + vault), REG_ECC_UNCORRECTED}, 32'h0, "vault ECC count");
    end
    cfg_sync();

    // The vaults have been idle since start-up, so their timing registers may be written. Each
    // takes its patterns and then its reset value again, which leaves the DRAM models' timing as
    // it is. No request is sent meanwhile, so the patterns time nothing but refreshes.
    // The models are not told of the patterns, so their refresh schedule checks stop meanwhile.
    repeat (700) @(posedge ck_core);
    schedule_stop();
    for (int vault = 0; vault < 4; vault++) begin
      foreach (fields[k]) begin
        field_patterns(fields[k], written, read);
        foreach (written[i]) begin
          cfg_write_word({3'(4 + vault), fields[k]}, written[i]);
          cfg_expect({3'(4 + vault), fields[k]}, read[i], "vault register pattern");
        end
        cfg_write_word({3'(4 + vault), fields[k]}, 32'(reset_value(fields[k])));
      end
      cfg_write_word({3'(4 + vault), REG_AGE_LIMIT}, 32'(20 + vault));
      foreach (fields[k]) begin
        if (fields[k] != REG_AGE_LIMIT) begin
          cfg_expect({3'(4 + vault), fields[k]}, 32'(reset_value(fields[k])), "vault timing register");
        end
      end
      cfg_write_word({3'(4 + vault), 8'h30}, 32'hffff_ffff);
      cfg_expect({3'(4 + vault), 8'h30}, 32'h0, "unknown vault word");
    end
    cfg_sync();
    schedule_resume(2000);

    // register traffic beside request traffic
    random_traffic(400, 4, 2, 4, 0);
    for (int i = 0; i < 40; i++) begin
      cfg_expect({3'(4 + i % 4), REG_ID}, VAULT_ID, "vault ID under traffic");
      cfg_write_word({3'd0, QREG_SCRATCH}, 32'(i));
      cfg_expect({3'd0, QREG_SCRATCH}, 32'(i), "SCRATCH under traffic");
    end
    drain(6000, "cfg under traffic");
    cfg_sync();

    // A request open at a core reset is held by the network and served after the reset. It may
    // also be served just before the reset takes the port, so its value is not checked.
    cfg_hold = 1;
    cfg_push(1'b0, {3'd5, REG_AGE_LIMIT}, '0, 1'b0, "");
    @(posedge ck_core);
    pulse_reset(1'b1, 1'b0);
    wait_link_up(5000);
    cfg_sync();
    cfg_hold = 0;
    cfg_expect({3'd5, REG_AGE_LIMIT}, DEF_AGE_LIMIT, "vault AGE_LIMIT after reset");
    cfg_expect({3'd0, QREG_SCRATCH}, 32'h0, "SCRATCH after reset");
    repeat (600) @(posedge ck_core);
    cfg_expect({3'd0, QREG_STATUS}, 32'h0000_001f, "quadrant STATUS after reset");
    cfg_sync();
  endtask

  // CONFIGURATION ACROSS A CORE RESET
  // rst_core_n falls just after a ck_core edge. cfg_ck rises twice more before it stops, and the
  // first of these rises still serves requests, so an acknowledge sampled at either rise ends a
  // request served before the reset, and the reset then clears its write. An acknowledge sampled
  // at a later rise ends a request that was open at the reset: its write must hold, and a read
  // must return data from after the reset.
  localparam int CFG_RISES_BEFORE = 2;    // rises after the fall that may end a request served before it
  localparam int CFG_RESET_LONG = 56;     // ck_core cycles
  int cfg_writes_after = 0;
  int cfg_writes_lost = 0;
  int cfg_reads_after = 0;

  function automatic int rises_after(input realtime fall, input realtime at);
    int count;
    count = 0;
    foreach (cfg_edge_at[i]) begin
      if (cfg_edge_at[i] > fall + period_ns * 0.25 * 1ns && cfg_edge_at[i] <= at) begin
        count++;
      end
    end
    return count;
  endfunction

  // A SCRATCH write with random data, alone or right behind a STATUS read, and a core reset that
  // falls offset ck_core cycles after the edge that raised cfg_valid. SCRATCH is read back once
  // the held requests have been served.
  task automatic cfg_reset_round(input bit status_first, input int offset, input int cycles);
    logic [31:0] data;
    logic [31:0] status;
    logic [31:0] scratch;
    realtime fall;
    int requests;
    int waited;
    int write_rises;
    int read_rises;
    string when;

    cfg_wait_status(32'h0000_001f, "before a core reset");
    data = rng.next();
    requests = status_first ? 2 : 1;
    if (status_first) begin
      when = $sformatf("core reset of %0d cycles at cycle %0d of a STATUS read ahead of a write", cycles, offset);
    end else begin
      when = $sformatf("core reset of %0d cycles at cycle %0d of a write", cycles, offset);
    end
    cfg_edge_at.delete();
    cfg_done_at.delete();
    cfg_done_rdata.delete();
    cfg_log_on = 1;
    cfg_chain = 1;
    cfg_hold = 1;
    if (status_first) begin
      cfg_push(1'b0, {3'd0, QREG_STATUS}, '0, 1'b0, "");
    end
    cfg_push(1'b1, {3'd0, QREG_SCRATCH}, data, 1'b0, "");

    wait (cfg_busy);
    repeat (offset) @(posedge ck_core);
    fall = $realtime;
    pulse_reset(1'b1, 1'b0, cycles);

    // Held requests, then the read-back. The reset pipeline ahead of the ck_cfg logic is shorter
    // than a minimum reset, and each request then has CFG_ACK_LIMIT ck_cfg cycles.
    waited = 0;
    while ((cfg_op_addr.size() > 0 || cfg_busy) && waited < RESET_CYCLES + 4 * CFG_ACK_LIMIT * requests) begin
      @(posedge ck_core);
      waited++;
    end
    cfg_chain = 0;
    if (cfg_op_addr.size() > 0 || cfg_busy) begin
      fail($sformatf("%s: %0d requests held across the reset not served within %0d ck_core cycles of its end",
                     when, cfg_op_addr.size(), waited));
      cfg_sync();
    end
    cfg_push(1'b0, {3'd0, QREG_SCRATCH}, '0, 1'b0, "");
    cfg_sync();
    cfg_log_on = 0;
    cfg_hold = 0;
    if (cfg_done_at.size() != requests + 1) begin
      fail($sformatf("%s: %0d acknowledges for %0d requests", when, cfg_done_at.size(), requests + 1));
      return;
    end

    write_rises = rises_after(fall, cfg_done_at[requests - 1]);
    scratch = cfg_done_rdata[requests];
    if (write_rises > CFG_RISES_BEFORE) begin
      cfg_writes_after++;
      if (scratch !== data) begin
        cfg_writes_lost++;
        fail($sformatf("%s: SCRATCH write of 0x%08h acknowledged at cfg_ck rise %0d after rst_core_n fell, SCRATCH reads 0x%08h after the reset",
                       when, data, write_rises, scratch));
      end
    end else if (scratch !== 32'h0) begin
      fail($sformatf("%s: SCRATCH write of 0x%08h acknowledged at cfg_ck rise %0d after rst_core_n fell, before the reset, SCRATCH reads 0x%08h after the reset, not its reset value",
                     when, data, write_rises, scratch));
    end

    // every start-up bit is clear until the vaults have run their start-up again
    read_rises = 0;
    if (status_first) begin
      read_rises = rises_after(fall, cfg_done_at[0]);
      status = cfg_done_rdata[0];
      if (read_rises > CFG_RISES_BEFORE) begin
        cfg_reads_after++;
        if (status[4:1] !== 4'h0) begin
          fail($sformatf("%s: STATUS read acknowledged at cfg_ck rise %0d after rst_core_n fell returns 0x%08h, vault start-up bits from before the reset",
                         when, read_rises, status));
        end
      end else if (status !== 32'h0000_001f) begin
        fail($sformatf("%s: STATUS read acknowledged at cfg_ck rise %0d after rst_core_n fell, before the reset, returns 0x%08h, not 0x0000001f",
                       when, read_rises, status));
      end
    end
    if (status_first) begin
      $display("%s: STATUS 0x%08h acknowledged at rise %0d after the fall, write at rise %0d, SCRATCH 0x%08h after the reset",
               when, status, read_rises, write_rises, scratch);
    end else begin
      $display("%s: write acknowledged at rise %0d after the fall, SCRATCH 0x%08h after the reset", when,
               write_rises, scratch);
    end
  endtask

  task automatic test_cfg_reset();
    int lengths [2];
    lengths = '{RESET_CYCLES, CFG_RESET_LONG};
    foreach (lengths[k]) begin
      for (int kind = 0; kind < 2; kind++) begin
        for (int offset = 0; offset < 12; offset++) begin
          cfg_reset_round(kind == 1, offset, lengths[k]);
        end
      end
    end
    cfg_wait_status(32'h0000_001f, "after the last core reset");
    $display("%0d SCRATCH writes and %0d STATUS reads ended after the first cfg_ck rise that followed a reset's fall, %0d of the writes lost",
             cfg_writes_after, cfg_reads_after, cfg_writes_lost);
  endtask

  // 64-byte reads keep one open row busy, so writes to that row wait for tRTW while reads and
  // forwards go on around them.
  function automatic void stream_with_forwards(input int vault, input int row, input int step);
    case (step)
      0, 1, 2, 3: send_read(address(vault, 9, row, step, 0), 4);
      4: send_write(address(vault, 9, row, 8, 0), 4, random_data());
      5: send_read(address(vault, 9, row, 8, 0), 4);
      6: send_read(address(vault, 9, row, 8, 1), 2);
      7, 8: send_read(address(vault, 9, row, step - 3, 0), 4);
      9: send_write(address(vault, 9, row, 9, 0), 4, random_data());
      10: send_read(address(vault, 9, row, 9, 2), 1);
      11: send_atomic(address(vault, 9, row, 9, 2), OP_XOR, rng.wide());
      12, 13: send_read(address(vault, 9, row, step - 6, 0), 4);
      14: send_write(address(vault, 9, row, 10, 0), 4, random_data());
      15: send_read(address(vault, 9, row, 10, 0), 4);
      16: send_write(address(vault, 9, row, 10, 3), 1, random_data());
      17, 18, 19, 20: send_read(address(vault, 9, row, step - 17, 0), 4);
      default: begin
        for (int line = 8; line <= 10; line++) begin
          send_read(address(vault, 9, row, line, 0), 4);
        end
      end
    endcase
  endfunction

  // T_RTW at 100 holds writes back long after the last read, while reads may go, and AGE_LIMIT
  // at 255 keeps the oldest request from taking over meanwhile. A read that opens a row, a
  // 16-byte write to it and 0 to 4 reads of that line (not covered, so waiting for the write)
  // take the lowest window entries, and ten groups of five requests follow, so that over the five
  // rounds the members of the groups pass through nearly every window entry. In a group a 64-byte read forwards from a held write
  // and takes the write-buffer port for four cycles, so the 16-byte read behind it waits to forward
  // while a third request to the line arrives and depends on it. The third must still see the
  // write's data (a read forwards, an atomic waits for the DRAM write). A read of the
  // neighbouring line, sent between them, must not.
  function automatic void held_write_round(input int fillers);
    logic [ADDR_W-1:0] line;
    for (int vault = 0; vault < 4; vault++) begin
      send_read(address(vault, 13, 70 + fillers, 15, 0), 1);
      send_write(address(vault, 13, 70 + fillers, 14, 0), 1, random_data());
      for (int k = 0; k < fillers; k++) begin
        send_read(address(vault, 13, 70 + fillers, 14, 1 + k), 1);
      end
      for (int group = 0; group < 10; group++) begin
        line = address(vault, 3 + group, 70 + fillers, 2 * ((group + fillers) % 7), 0);
        send_write(line, 4, random_data());
        send_read(line + 34'h100, 4);
        send_read(line, 4);
        send_read(line | 34'h10, 1);
        if ((group + fillers) % 2 == 0) begin
          send_read(line | 34'h20, 1);
        end else begin
          send_atomic(line | 34'h20, OP_ADD128, rng.wide());
        end
      end
    end
  endfunction

  // A window filled up to its last entries. A read opens a row and starts T_RTW, a 16-byte write
  // to the same row waits for it, and a chain of 16-byte reads that the write does not cover waits
  // behind the write. A group as above then takes the last free entries, so that its 16-byte read
  // forwards from one of them and hands the request behind it over to the write.
  function automatic void full_window_round(input int chain, input int row);
    logic [ADDR_W-1:0] line;
    for (int vault = 0; vault < 4; vault++) begin
      send_read(address(vault, 13, row, 15, 0), 1);
      send_write(address(vault, 13, row, 14, 0), 1, random_data());
    end
    for (int k = 0; k < chain; k++) begin
      for (int vault = 0; vault < 4; vault++) begin
        send_read(address(vault, 13, row, 14, 1), 1);
      end
    end
    for (int vault = 0; vault < 4; vault++) begin
      line = address(vault, 6, row, 4, 0);
      send_write(line, 4, random_data());
      send_read(line, 4);
      send_read(line | 34'h10, 1);
      send_read(line | 34'h20, 1);
    end
  endfunction

  task automatic test_forward();
    logic [ADDR_W-1:0] line;
    for (int vault = 0; vault < 4; vault++) begin
      line = address(vault, 2, 100, 3, 0);
      send_write(line, 4, random_data());
      send_write(line, 1, random_data());
      send_read(line, 4);
      line = address(vault, 4, 100, 5, 0);
      send_write(line, 4, random_data());
      send_atomic(line, OP_ADD128, rng.wide());
      send_read(line, 4);
      line = address(vault, 6, 7, 1, 0);
      send_read(address(vault, 6, 7, 9, 0), 4);
      send_write(line, 4, random_data());
      send_read(line, 4);
      send_read(line | 34'h10, 2);
    end
    drain(6000, "forward sequences");

    // forwards inside a read stream
    for (int round = 0; round < 2; round++) begin
      for (int step = 0; step < 22; step++) begin
        for (int vault = 0; vault < 4; vault++) begin
          stream_with_forwards(vault, 60 + round, step);
        end
      end
      drain(6000, "forwards inside a read stream");
    end

    // forwards from a write that is held back
    for (int vault = 0; vault < 4; vault++) begin
      cfg_write_word({3'(4 + vault), REG_T_RTW}, 32'd100);
      cfg_write_word({3'(4 + vault), REG_AGE_LIMIT}, 32'd255);
    end
    cfg_sync();
    for (int fillers = 0; fillers < 5; fillers++) begin
      held_write_round(fillers);
      drain(6000, "forwards from held writes");
    end

    // forwards from the last window entries, with T_RTW at its largest
    repeat (600) @(posedge ck_core);
    for (int vault = 0; vault < 4; vault++) begin
      cfg_write_word({3'(4 + vault), REG_T_RTW}, 32'd255);
    end
    cfg_sync();
    for (int chain = VAULT_WINDOW - 7; chain <= VAULT_WINDOW - 5; chain++) begin
      full_window_round(chain, 80 + chain);
      drain(6000, "forwards from a full window");
    end
    repeat (600) @(posedge ck_core);
    for (int vault = 0; vault < 4; vault++) begin
      cfg_write_word({3'(4 + vault), REG_T_RTW}, 32'(DEF_T_RTW));
      cfg_write_word({3'(4 + vault), REG_AGE_LIMIT}, 32'(DEF_AGE_LIMIT));
    end
    cfg_sync();

    for (int i = 0; i < 200; i++) begin
      line = stream_address(i % 4, i, 21);
      send_write(line, 4, random_data());
      send_read(line, 4);
      if (i % 3 == 0) begin
        send_read(line | 34'h20, 2);
      end
    end
    drain(6000, "write stream with reads");
    read_back_touched();
    drain(6000, "read back");
  endtask

  // REFRESH UNDER STREAMS
  // The vaults have been idle since the schedule was found, so the last refresh of each came as
  // the early span of its bank began. Each vault then gets a stream of 64-byte requests at three
  // quarters of the bus (reads in vaults 0 and 2, writes in 1 and 3), timed to enter the bank three
  // below a later bank as that bank's early span begins, and on through five banks. The bank taken
  // is 3 modulo 4, so that the vaults meet it in different quarters of the bank range. No read
  // can forward, so the DRAM models check each early choice against the column bus, and every
  // refresh against its turn. The stream must hold back at least one refresh in each vault.
  task automatic test_refresh();
    int step;
    longint cycles [$];
    int banks [$];
    longint span;
    int bank;
    int first_bank [4];
    longint start [4];
    longint next_send [4];
    int sent [4];
    int unsigned blocked [4];
    longint now;
    bit sending;

    step = dram0.refresh_period(DEF_T_REFI);
    for (int vault = 0; vault < 4; vault++) begin
      refresh_log(vault, cycles, banks);
      if (cycles.size() == 0) begin
        fail($sformatf("vault %0d: no refresh before the stream", vault));
        return;
      end
      span = cycles[cycles.size() - 1];
      bank = banks[banks.size() - 1];
      do begin
        span += step;
        bank = (bank + 1) % BANKS;
      end while (span - dram_cycle(vault) < STREAM_LEAD || bank % 4 != 3);
      first_bank[vault] = (bank + BANKS - 3) % BANKS;
      start[vault] = 2 * (span - dram_cycle(vault) - STREAM_LEAD);
      next_send[vault] = start[vault];
      sent[vault] = 0;
      blocked[vault] = blocked_refreshes(vault);
      $display("vault %0d: stream from bank %0d, early span of bank %0d from about DRAM cycle %0d", vault,
               first_bank[vault], bank, span);
    end

    // streams
    choice_columns(1'b1);
    now = 0;
    sending = 1;
    while (sending) begin
      sending = 0;
      for (int vault = 0; vault < 4; vault++) begin
        if (sent[vault] < STREAM_LINES && now >= next_send[vault]) begin
          if (vault % 2 == 0) begin
            send_read(stream_address(vault, 16 * first_bank[vault] + sent[vault], 9), 4);
          end else begin
            send_write(stream_address(vault, 16 * first_bank[vault] + sent[vault], 9), 4, random_data());
          end
          next_send[vault] += sent[vault] % 3 == 2 ? 11 : 10;
          sent[vault]++;
        end
        sending |= sent[vault] < STREAM_LINES;
      end
      @(posedge ck_core);
      now++;
    end
    drain(6000, "refresh streams");
    choice_columns(1'b0);
    for (int vault = 0; vault < 4; vault++) begin
      $display("vault %0d: %0d refreshes held into their early span by the stream", vault,
               blocked_refreshes(vault) - blocked[vault]);
      if (blocked_refreshes(vault) == blocked[vault]) begin
        fail($sformatf("vault %0d: the refresh stream held back no refresh", vault));
      end
    end
  endtask

  // STREAMS AFTER A T_REFI WRITE
  // T_REFI is written in vaults 0 and 2 in the quiet time, lowered and raised in turn, and a
  // stream of 64-byte reads to consecutive addresses from bank 0 starts on both at once. A bank
  // refreshed before a raise may be activated up to the larger T_REFI, so the streams must carry a
  // beat per cycle in every window until each bank has had its refresh on the new turns: the old
  // P to the first turn, 16 new turns, G and the longest wait. The DRAM models take the new value
  // at cfg_ack, a few cycles after the vault's reg_ack. Only refreshes fall between the two, and
  // the models then hold them to the larger value.
  localparam int QUIET_CYCLES = 700;      // ck_core cycles, above 300 ck_dram cycles with the window empty
  bit feed_on = 0;
  int feed_index = 0;
  int feed_row = 0;

  always @(posedge ck_core) begin : read_stream_feed
    while (feed_on && send_queue.size() < 8) begin
      send_read(row_stream_address(0, feed_index, feed_row), 4);
      send_read(row_stream_address(2, feed_index, feed_row), 4);
      feed_index++;
    end
  end

  task automatic refresh_write_round(input int value, input int row);
    longint written [2];
    longint cover_until;
    int period_before;
    string what;
    real gbps;

    drain(6000, "before a T_REFI write");
    repeat (QUIET_CYCLES) @(posedge ck_core);
    period_before = dram0.refresh_period(dram0.t_refi);
    what = $sformatf("T_REFI %0d after %0d", value, dram0.t_refi);
    cfg_write_word({3'd4, REG_T_REFI}, 32'(value));
    cfg_sync();
    dram0.set_timing(REG_T_REFI, value);
    written[0] = dram_cycle(0);
    cfg_write_word({3'd6, REG_T_REFI}, 32'(value));
    cfg_sync();
    dram2.set_timing(REG_T_REFI, value);
    written[1] = dram_cycle(2);

    cover_until = written[1] + period_before + 16 * dram0.refresh_period(value) + dram0.refresh_lead(value) +
                  dram0.refresh_recovery() + 8;
    what = $sformatf("%s, written in DRAM cycles %0d and %0d", what, written[0], written[1]);
    $display("%s, streams to cover DRAM cycle %0d", what, cover_until);
    feed_row = row;
    feed_index = 0;
    feed_on = 1;
    measure_streams(0, 2, 1'b0, gbps, cover_until, what);
    feed_on = 0;
  endtask

  task automatic test_refresh_write();
    int values [8];
    values = '{1024, 2437, 3500, DEF_T_REFI, 8191, DEF_T_REFI, 768, 1024};
    outstanding_limit = STREAM_OUTSTANDING;
    foreach (values[k]) begin
      refresh_write_round(values[k], 600 + 16 * k);
    end
    drain(6000, "streams after T_REFI writes");
    outstanding_limit = 1500;
  endtask

  // ERROR INJECTION
  // Flips bits of one beat in the DRAM model of the beat's vault, either stored or on the next read
  // only, and tells the reference model.
  function automatic void inject(input logic [ADDR_W-1:0] addr, input int first_bit, input int second_bit,
                                 input bit returned);
    logic [143:0] mask;
    logic [27:0] key;
    mask = '0;
    mask[first_bit] = 1'b1;
    if (second_bit >= 0) begin
      mask[second_bit] = 1'b1;
    end
    key = {addr[33:16], addr[15:12], addr[11:8], addr[5:4]};
    case (addr[7:6])
      2'd0: if (returned) dram0.flip_returned(key, mask); else dram0.flip_stored(key, mask);
      2'd1: if (returned) dram1.flip_returned(key, mask); else dram1.flip_stored(key, mask);
      2'd2: if (returned) dram2.flip_returned(key, mask); else dram2.flip_stored(key, mask);
      default: if (returned) dram3.flip_returned(key, mask); else dram3.flip_stored(key, mask);
    endcase
    if (returned) begin
      model.add_returned_flip(addr, mask);
    end else begin
      model.add_stored_flip(addr, mask);
    end
  endfunction

  // Called after a drain, so the model's counts are final.
  task automatic check_ecc_counters(input string what);
    for (int vault = 0; vault < 4; vault++) begin
      if (model.counts_exact[vault]) begin
        cfg_expect({3'(4 + vault), REG_ECC_CORRECTED}, model.corrected[vault], what);
        cfg_expect({3'(4 + vault), REG_ECC_UNCORRECTED}, model.uncorrected[vault], what);
      end
    end
    cfg_sync();
  endtask

  task automatic test_ecc();
    logic [ADDR_W-1:0] line;
    logic [511:0] data [4];
    logic [63:0] low;
    logic [63:0] high;

    // atomics in a chain on one beat, each answered with the result of the one before
    for (int vault = 0; vault < 4; vault++) begin
      data[vault] = random_data();
      send_write(address(vault, 5, 200, 2, 0), 4, data[vault]);
    end
    for (int vault = 0; vault < 4; vault++) begin
      line = address(vault, 5, 200, 2, 0);
      send_atomic(line, OP_ADD128, {64'h0, 64'hffff_ffff_ffff_ffff});
      send_atomic(line, OP_ADD64X2, rng.wide());
      send_atomic(line, OP_AND, rng.wide());
      send_atomic(line, OP_OR, rng.wide());
      send_atomic(line, OP_XOR, rng.wide());
      send_atomic(line, OP_ADD128, rng.wide());
    end

    // compare-and-swap: a match swaps the low half, so the next one must compare with the new value
    for (int vault = 0; vault < 4; vault++) begin
      line = address(vault, 5, 200, 2, 1);
      low = data[vault][128 +: 64];
      for (int i = 0; i < 3; i++) begin
        high = {rng.next(), rng.next()};
        send_atomic(line, OP_CAS, {high, low});
        low = high;
      end
      send_atomic(line, OP_CAS, {rng.wide()});
      send_atomic(address(vault, 5, 200, 2, 2), OP_CAS, {64'h1, data[vault][256 +: 64] ^ 64'h1});
      send_read(address(vault, 5, 200, 2, 0), 4);
    end
    drain(6000, "atomic chains");
    check_ecc_counters("ECC counters with clean data");

    // single errors: data bits, check bits, both codewords
    for (int vault = 0; vault < 4; vault++) begin
      send_write(address(vault, 1, 300, 4, 0), 4, random_data());
      send_write(address(vault, 1, 300, 5, 0), 4, random_data());
      send_write(address(vault, 1, 300, 6, 0), 4, random_data());
      send_write(address(vault, 8, 301, 0, 0), 4, random_data());
    end
    drain(6000, "ECC lines written");
    for (int vault = 0; vault < 4; vault++) begin
      line = address(vault, 1, 300, 4, 0);
      inject(line | 34'h10, 5 + vault, -1, 0);
      inject(line | 34'h20, 66, -1, 0);
      inject(line | 34'h30, 100 + vault, -1, 0);
      send_read(line, 4);
      send_read(line | 34'h30, 1);
    end
    drain(6000, "single errors");
    check_ecc_counters("single errors");

    // A double error in the first beat of a burst must mark the whole response. Single errors in
    // both codewords of one beat count twice.
    for (int vault = 0; vault < 4; vault++) begin
      line = address(vault, 1, 300, 5, 0);
      inject(line, 80, 90 + vault, 0);
      inject(line | 34'h10, 3, 140, 0);
      send_read(line, 4);
      send_read(line | 34'h10, 3);
      send_read(line | 34'h20, 1);
    end
    drain(6000, "double errors");
    check_ecc_counters("double errors");

    // a write repairs the beat
    for (int vault = 0; vault < 4; vault++) begin
      line = address(vault, 1, 300, 5, 0);
      send_write(line, 1, random_data());
      send_read(line, 4);
    end
    drain(6000, "rewrite");

    // atomics: a single error is corrected and written back, a double error writes nothing
    for (int vault = 0; vault < 4; vault++) begin
      line = address(vault, 1, 300, 6, 0);
      inject(line, 17, -1, 0);
      inject(line | 34'h10, 20, 21, 0);
      inject(line | 34'h20, 130, 75, 0);
      send_atomic(line, OP_ADD128, rng.wide());
      send_atomic(line | 34'h10, OP_XOR, rng.wide());
      send_atomic(line | 34'h20, OP_CAS, rng.wide());
    end
    drain(6000, "atomic errors");
    for (int vault = 0; vault < 4; vault++) begin
      send_read(address(vault, 1, 300, 6, 0), 4);
    end
    drain(6000, "atomic errors read back");
    check_ecc_counters("atomics");

    // errors on the returned data only
    for (int vault = 0; vault < 4; vault++) begin
      line = address(vault, 8, 301, 0, 0);
      inject(line | 34'h30, 143, -1, 1);
      inject(line, 0, 71, 1);
      send_read(line, 4);
      send_read(line, 2);
    end
    drain(6000, "returned errors");
    check_ecc_counters("returned errors");

    // the counters clear on a write of any value
    for (int vault = 0; vault < 4; vault++) begin
      cfg_write_word({3'(4 + vault), REG_ECC_CORRECTED}, 32'h1);
      cfg_write_word({3'(4 + vault), REG_ECC_UNCORRECTED}, 32'h0);
      model.corrected[vault] = 0;
      model.uncorrected[vault] = 0;
    end
    check_ecc_counters("counters cleared");
    for (int vault = 0; vault < 4; vault++) begin
      line = address(vault, 1, 300, 4, 0);
      inject(line | 34'h20, 30, -1, 0);
      send_read(line, 4);
    end
    drain(6000, "count after clear");
    check_ecc_counters("count after clear");
  endtask

  // In shift mode every register is clocked by ck_scan, so every forwarded clock must follow it,
  // with scan_en high and low. Of the function only the reset rule below applies in this mode.
  longint forwarded_rises [5] = '{default: 0};
  always @(posedge tsv0_ck) forwarded_rises[0]++;
  always @(posedge tsv1_ck) forwarded_rises[1]++;
  always @(posedge tsv2_ck) forwarded_rises[2]++;
  always @(posedge tsv3_ck) forwarded_rises[3]++;
  always @(posedge cfg_ck) forwarded_rises[4]++;

  task automatic count_forwarded(input string what);
    longint start [5];
    string names [5] = '{"tsv0_ck", "tsv1_ck", "tsv2_ck", "tsv3_ck", "cfg_ck"};
    @(negedge ck_scan);
    start = forwarded_rises;
    repeat (64) @(negedge ck_scan);
    for (int k = 0; k < 5; k++) begin
      if (forwarded_rises[k] - start[k] != 64) begin
        fail($sformatf("shift mode, %s: %s rose %0d times in 64 ck_scan cycles", what, names[k],
                       forwarded_rises[k] - start[k]));
      end
    end
  endtask

  // The one rule of the function that shift mode keeps (interface specification, Quadrant ports):
  // while a core reset holds the dividers with scan_en low, every forwarded clock stays low.
  task automatic check_held_low(input string what);
    longint start [5];
    logic [4:0] levels;
    string names [5] = '{"tsv0_ck", "tsv1_ck", "tsv2_ck", "tsv3_ck", "cfg_ck"};
    @(negedge ck_scan);
    start = forwarded_rises;
    levels = '0;
    repeat (32) begin
      @(ck_scan);
      #(SCAN_PERIOD_NS * 0.25 * 1ns);
      levels |= {cfg_ck, tsv3_ck, tsv2_ck, tsv1_ck, tsv0_ck};
    end
    for (int k = 0; k < 5; k++) begin
      if (forwarded_rises[k] != start[k]) begin
        fail($sformatf("shift mode, %s: %s rose %0d times in 16 ck_scan cycles", what, names[k],
                       forwarded_rises[k] - start[k]));
      end else if (levels[k] !== 1'b0) begin
        fail($sformatf("shift mode, %s: %s not low", what, names[k]));
      end
    end
  endtask

  // START-UP ON CK_SCAN
  // The last precharge is sampled at ck_scan edge 128 after the reset's end: 15 edges through the
  // synchronizer and the reset pipelines, the wait of 96, 16 precharges and the command register.
  // The limit adds one edge because the reset pin is asynchronous.
  localparam int SHIFT_STARTUP_LIMIT = 129;
  bit scan_startup_watch = 0;
  realtime scan_startup_release;
  int scan_startup_rises [4];
  int scan_startup_edge [4];          // ck_scan edge of the last tsvN_ck rise
  int scan_startup_precharges [4];
  int scan_startup_first [4];         // tsvN_ck rise that samples bank 0's precharge
  int scan_startup_last [4];          // ck_scan edge that samples bank 15's precharge
  bit scan_startup_failed [4];

  function automatic void watch_scan_startup(input int vault, input logic act, input logic pre, input logic refresh,
                                             input logic [3:0] bank, input logic read, input logic write);
    int scan_edge;
    string seen;
    if (!scan_startup_watch || scan_startup_failed[vault]) begin
      return;
    end
    scan_edge = int'($ceil(($realtime - scan_startup_release) / (SCAN_PERIOD_NS * 1ns)));
    scan_startup_rises[vault]++;
    if (scan_startup_rises[vault] > 1 && scan_edge != scan_startup_edge[vault] + 1) begin
      scan_startup_failed[vault] = 1;
      fail($sformatf("shift mode start-up: tsv%0d_ck rose at ck_scan edge %0d after the reset, and before that at %0d",
                     vault, scan_edge, scan_startup_edge[vault]));
    end
    scan_startup_edge[vault] = scan_edge;

    // The first rise samples what the TSV registers held before the reset, which after a shift is
    // whatever the chain left there, so it is not judged.
    if (scan_startup_rises[vault] == 1 || scan_startup_precharges[vault] == BANKS) begin
      return;
    end

    // start-up precharges
    if (pre && bank == 4'(scan_startup_precharges[vault]) && !(act || refresh || read || write)) begin
      if (scan_startup_precharges[vault] == 0) begin
        scan_startup_first[vault] = scan_startup_rises[vault];
      end
      scan_startup_precharges[vault]++;
      if (scan_startup_precharges[vault] == BANKS) begin
        scan_startup_last[vault] = scan_edge;
      end
      return;
    end
    if ($isunknown({act, pre, refresh, read, write}) || (pre === 1'b1 && $isunknown(bank)) ||
        act || pre || refresh || read || write) begin
      seen = $sformatf("act %b pre %b ref %b bank %0d, rd %b wr %b", act, pre, refresh, bank, read, write);
    end else if (scan_startup_precharges[vault] > 0) begin
      seen = "no command";
    end else begin
      return;
    end
    scan_startup_failed[vault] = 1;
    fail($sformatf("shift mode start-up: vault %0d shows %s at ck_scan edge %0d after the reset, where the precharge of bank %0d was due",
                   vault, seen, scan_edge, scan_startup_precharges[vault]));
  endfunction

  always @(posedge tsv0_ck) watch_scan_startup(0, tsv0_row_act, tsv0_row_pre, tsv0_row_ref, tsv0_row_bank, tsv0_col_rd, tsv0_col_wr);
  always @(posedge tsv1_ck) watch_scan_startup(1, tsv1_row_act, tsv1_row_pre, tsv1_row_ref, tsv1_row_bank, tsv1_col_rd, tsv1_col_wr);
  always @(posedge tsv2_ck) watch_scan_startup(2, tsv2_row_act, tsv2_row_pre, tsv2_row_ref, tsv2_row_bank, tsv2_col_rd, tsv2_col_wr);
  always @(posedge tsv3_ck) watch_scan_startup(3, tsv3_row_act, tsv3_row_pre, tsv3_row_ref, tsv3_row_bank, tsv3_col_rd, tsv3_col_wr);

  function automatic void release_scan_startup();
    scan_startup_release = $realtime;
    scan_startup_rises = '{default: 0};
    scan_startup_edge = '{default: 0};
    scan_startup_precharges = '{default: 0};
    scan_startup_first = '{default: 0};
    scan_startup_last = '{default: 0};
    scan_startup_failed = '{default: 0};
    scan_startup_watch = 1;
  endfunction

  // Bank 0 comes after at least W silent cycles, and bank 15 by the limit.
  task automatic check_scan_startup();
    while ($realtime - scan_startup_release < SHIFT_STARTUP_LIMIT * SCAN_PERIOD_NS * 1ns) begin
      @(posedge ck_scan);
    end
    @(negedge ck_scan);
    scan_startup_watch = 0;
    for (int vault = 0; vault < 4; vault++) begin
      if (scan_startup_failed[vault]) begin
        continue;
      end
      if (scan_startup_precharges[vault] != BANKS) begin
        fail($sformatf("shift mode start-up: vault %0d precharged %0d of its 16 banks within %0d ck_scan cycles of the reset's end",
                       vault, scan_startup_precharges[vault], SHIFT_STARTUP_LIMIT));
      end else if (scan_startup_last[vault] > SHIFT_STARTUP_LIMIT) begin
        fail($sformatf("shift mode start-up: vault %0d precharged bank 15 at ck_scan edge %0d, after the limit of %0d",
                       vault, scan_startup_last[vault], SHIFT_STARTUP_LIMIT));
      end else if (scan_startup_first[vault] < STARTUP_WAIT + 2) begin
        fail($sformatf("shift mode start-up: vault %0d precharged bank 0 at tsv%0d_ck rise %0d, inside the wait of %0d cycles",
                       vault, vault, scan_startup_first[vault], STARTUP_WAIT));
      end else begin
        $display("vault %0d start-up on ck_scan: bank 0 at tsv%0d_ck rise %0d, bank 15 at ck_scan edge %0d",
                 vault, vault, scan_startup_first[vault], scan_startup_last[vault]);
      end
    end
  endtask

  // A shift loads every scan flop of a netlist, the reset pipeline and the gate enables included,
  // so with scan_en low the clocks are judged only after a whole reset that follows the shift.
  // With scan_en high the gates' test enables hold them open, also in reset.
  task automatic test_shift();
    repeat (RESET_CYCLES - 17) @(posedge ck_scan);
    check_held_low("scan_en 0 in the first reset");
    rst_core_n <= 1'b1;
    rst_link_n <= 1'b1;
    repeat (40) @(posedge ck_scan);
    count_forwarded("scan_en 0 after reset");

    scan_en <= 1'b1;
    count_forwarded("scan_en 1");
    rst_core_n <= 1'b0;
    rst_link_n <= 1'b0;
    repeat (16) @(posedge ck_scan);
    count_forwarded("scan_en 1 in reset");

    scan_en <= 1'b0;
    repeat (RESET_CYCLES - 17) @(posedge ck_scan);
    check_held_low("scan_en 0 in reset");
    rst_core_n <= 1'b1;
    rst_link_n <= 1'b1;
    release_scan_startup();
    repeat (40) @(posedge ck_scan);
    count_forwarded("scan_en 0 after a shift and a reset");
    check_scan_startup();
  endtask

  // WATCHDOG
  initial begin
    #(150_000 * 1ns);
    fail("watchdog: run did not finish");
    $display("BENCH FAIL");
    $finish;
  end

  // MAIN
  initial begin
    int first;
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));

    // A run may take several tests in turn (+test=cfg,cfg_reset), each one starting where the one
    // before it ended.
    first = 0;
    for (int i = 0; i <= test.len(); i++) begin
      if (i == test.len() || test[i] == ",") begin
        tests.push_back(test.substr(first, i - 1));
        first = i + 1;
      end
    end
    foreach (tests[k]) begin
      if (tests[k] == "cfg_reset") begin
        cfg_ack_watch = 1;
      end
    end
    rng = new(seed);
    link_rng = new(seed + 100);

    if (shift_run) begin
      test_shift();
      $display("%0d forwarded clock edges counted", forwarded_rises[0]);
      if (bench_errors == 0) begin
        $display("BENCH PASS");
      end else begin
        $display("BENCH FAIL");
      end
      $finish;
    end

    repeat (RESET_CYCLES) @(posedge ck_core);
    rst_core_n <= 1'b1;
    rst_link_n <= 1'b1;

    // The TSV registers hold their power-up state until the ck_dram reset has taken them, so the DRAM
    // models start listening once that has passed the reset pipeline. Their cycle count starts at
    // the restart of ck_dram, so the start-up wait ends at cycle 96.
    repeat (24) @(posedge ck_core);
    outputs_settled = 1;
    dram0.active = 1;
    dram1.active = 1;
    dram2.active = 1;
    dram3.active = 1;
    dram0.quiet_first = 2;
    dram1.quiet_first = 2;
    dram2.quiet_first = 2;
    dram3.quiet_first = 2;
    dram0.quiet_last = STARTUP_WAIT;
    dram1.quiet_last = STARTUP_WAIT;
    dram2.quiet_last = STARTUP_WAIT;
    dram3.quiet_last = STARTUP_WAIT;
    dram0.name = "dram0";
    dram1.name = "dram1";
    dram2.name = "dram2";
    dram3.name = "dram3";
    wait_link_up(5000);
    repeat (600) @(posedge ck_core);
    wait_schedules("after start-up");

    foreach (tests[k]) begin
      case (tests[k])
        "workload": test_workload();
        "linkrate": test_linkrate();
        "random": test_random();
        "reset_core": test_reset(1'b1, 1'b0);
        "reset_link": test_reset(1'b0, 1'b1);
        "reset_both": test_reset(1'b1, 1'b1);
        "restart": test_restart();
        "cfg": test_cfg();
        "cfg_reset": test_cfg_reset();
        "stream_sizes": test_stream_sizes();
        "forward": test_forward();
        "refresh": test_refresh();
        "ecc": test_ecc();
        "refresh_write": test_refresh_write();
        default: fail($sformatf("unknown test %s", tests[k]));
      endcase
    end

    drain(6000, "end of run");
    dram0.schedule_report();
    dram1.schedule_report();
    dram2.schedule_report();
    dram3.schedule_report();
    $display("%0d responses checked, %0d dropped, %0d requests cut, %0d restarts, %0d core cycles",
             model.responses, model.dropped, cut_requests, restarts, core_cycle);
    if (bench_errors == 0 && model.errors == 0 && dram_errors() == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("bench %0d, model %0d, DRAM %0d errors", bench_errors, model.errors, dram_errors());
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
