module blackbox_models_tb;

  timeunit 1ns;
  timeprecision 1fs;

  localparam real CORE_PERIOD_NS = 0.8;
  localparam int  RESET_CYCLES = 40;      // minimum reset length, ck_core cycles
  localparam int  PARTNER_PLACES = 16;    // small, so that responses stall on credits
  localparam int  QUADRANT_PLACES = 1024;
  localparam int  LINES = 4;              // written lines per vault
  localparam int  RESPONSE_WAIT = 5000;   // ck_link cycles
  localparam int  T_REFI = 4875;
  localparam int  T_RP = 9;

  // CLOCKS AND RESETS
  logic ck_core = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_link_n = 1'b0;

  initial begin
    forever begin
      #(CORE_PERIOD_NS * 0.5);
      ck_core = ~ck_core;
    end
  end

  // QUADRANT
  logic               ck_link;
  logic [255:0]       link_rx_data;
  logic [1:0]         link_rx_valid;
  logic               link_rx_ready;
  logic [1:0]         link_rx_credit;
  logic [255:0]       link_tx_data;
  logic [1:0]         link_tx_valid;
  logic               link_tx_ready;
  logic [1:0]         link_tx_credit;
  logic [19:0]        scan_out;
  logic               cfg_ck;
  logic               cfg_valid = 1'b0;
  logic [10:0]        cfg_addr = '0;
  logic               cfg_ack;
  logic [31:0]        cfg_rdata;
  logic [3:0]         tsv_ck;
  logic [3:0]         tsv_row_act;
  logic [3:0]         tsv_row_pre;
  logic [3:0]         tsv_row_ref;
  logic [3:0][3:0]    tsv_row_bank;
  logic [3:0][17:0]   tsv_row_addr;
  logic [3:0]         tsv_col_rd;
  logic [3:0]         tsv_col_wr;
  logic [3:0][3:0]    tsv_col_bank;
  logic [3:0][5:0]    tsv_col_addr;
  logic [3:0][1:0]    tsv_col_beats;
  logic [3:0][143:0]  tsv_wdata;
  logic [3:0][143:0]  tsv_rdata;
  logic [3:0]         tsv_rdata_valid;

  kvc_quadrant dut (
    .ck_core         (ck_core),
    .ck_link         (ck_link),
    .ck_scan         (1'b0),
    .rst_core_n      (rst_core_n),
    .rst_link_n      (rst_link_n),
    .test_mode       (1'b0),
    .scan_en         (1'b0),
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
    .tsv0_ck         (tsv_ck[0]),
    .tsv0_row_act    (tsv_row_act[0]),
    .tsv0_row_pre    (tsv_row_pre[0]),
    .tsv0_row_ref    (tsv_row_ref[0]),
    .tsv0_row_bank   (tsv_row_bank[0]),
    .tsv0_row_addr   (tsv_row_addr[0]),
    .tsv0_col_rd     (tsv_col_rd[0]),
    .tsv0_col_wr     (tsv_col_wr[0]),
    .tsv0_col_bank   (tsv_col_bank[0]),
    .tsv0_col_addr   (tsv_col_addr[0]),
    .tsv0_col_beats  (tsv_col_beats[0]),
    .tsv0_wdata      (tsv_wdata[0]),
    .tsv0_rdata      (tsv_rdata[0]),
    .tsv0_rdata_valid(tsv_rdata_valid[0]),
    .tsv1_ck         (tsv_ck[1]),
    .tsv1_row_act    (tsv_row_act[1]),
    .tsv1_row_pre    (tsv_row_pre[1]),
    .tsv1_row_ref    (tsv_row_ref[1]),
    .tsv1_row_bank   (tsv_row_bank[1]),
    .tsv1_row_addr   (tsv_row_addr[1]),
    .tsv1_col_rd     (tsv_col_rd[1]),
    .tsv1_col_wr     (tsv_col_wr[1]),
    .tsv1_col_bank   (tsv_col_bank[1]),
    .tsv1_col_addr   (tsv_col_addr[1]),
    .tsv1_col_beats  (tsv_col_beats[1]),
    .tsv1_wdata      (tsv_wdata[1]),
    .tsv1_rdata      (tsv_rdata[1]),
    .tsv1_rdata_valid(tsv_rdata_valid[1]),
    .tsv2_ck         (tsv_ck[2]),
    .tsv2_row_act    (tsv_row_act[2]),
    .tsv2_row_pre    (tsv_row_pre[2]),
    .tsv2_row_ref    (tsv_row_ref[2]),
    .tsv2_row_bank   (tsv_row_bank[2]),
    .tsv2_row_addr   (tsv_row_addr[2]),
    .tsv2_col_rd     (tsv_col_rd[2]),
    .tsv2_col_wr     (tsv_col_wr[2]),
    .tsv2_col_bank   (tsv_col_bank[2]),
    .tsv2_col_addr   (tsv_col_addr[2]),
    .tsv2_col_beats  (tsv_col_beats[2]),
    .tsv2_wdata      (tsv_wdata[2]),
    .tsv2_rdata      (tsv_rdata[2]),
    .tsv2_rdata_valid(tsv_rdata_valid[2]),
    .tsv3_ck         (tsv_ck[3]),
    .tsv3_row_act    (tsv_row_act[3]),
    .tsv3_row_pre    (tsv_row_pre[3]),
    .tsv3_row_ref    (tsv_row_ref[3]),
    .tsv3_row_bank   (tsv_row_bank[3]),
    .tsv3_row_addr   (tsv_row_addr[3]),
    .tsv3_col_rd     (tsv_col_rd[3]),
    .tsv3_col_wr     (tsv_col_wr[3]),
    .tsv3_col_bank   (tsv_col_bank[3]),
    .tsv3_col_addr   (tsv_col_addr[3]),
    .tsv3_col_beats  (tsv_col_beats[3]),
    .tsv3_wdata      (tsv_wdata[3]),
    .tsv3_rdata      (tsv_rdata[3]),
    .tsv3_rdata_valid(tsv_rdata_valid[3]),
    .cfg_ck          (cfg_ck),
    .cfg_valid       (cfg_valid),
    .cfg_write       (1'b0),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (32'h0),
    .cfg_ack         (cfg_ack),
    .cfg_rdata       (cfg_rdata)
  );

  // LINK PHY AND TSV ARRAYS
  link_phy_model #(
    .NAME           ("phy"),
    .PLACES         (PARTNER_PLACES),
    .QUADRANT_PLACES(QUADRANT_PLACES)
  ) phy (
    .ck_link       (ck_link),
    .link_rx_data  (link_rx_data),
    .link_rx_valid (link_rx_valid),
    .link_rx_ready (link_rx_ready),
    .link_rx_credit(link_rx_credit),
    .link_tx_data  (link_tx_data),
    .link_tx_valid (link_tx_valid),
    .link_tx_ready (link_tx_ready),
    .link_tx_credit(link_tx_credit)
  );

  tsv_array_model #(.NAME("array0")) array0 (
    .tsv_ck(tsv_ck[0]), .tsv_row_act(tsv_row_act[0]), .tsv_row_pre(tsv_row_pre[0]),
    .tsv_row_ref(tsv_row_ref[0]), .tsv_row_bank(tsv_row_bank[0]), .tsv_row_addr(tsv_row_addr[0]),
    .tsv_col_rd(tsv_col_rd[0]), .tsv_col_wr(tsv_col_wr[0]), .tsv_col_bank(tsv_col_bank[0]),
    .tsv_col_addr(tsv_col_addr[0]), .tsv_col_beats(tsv_col_beats[0]), .tsv_wdata(tsv_wdata[0]),
    .tsv_rdata(tsv_rdata[0]), .tsv_rdata_valid(tsv_rdata_valid[0])
  );

  tsv_array_model #(.NAME("array1")) array1 (
    .tsv_ck(tsv_ck[1]), .tsv_row_act(tsv_row_act[1]), .tsv_row_pre(tsv_row_pre[1]),
    .tsv_row_ref(tsv_row_ref[1]), .tsv_row_bank(tsv_row_bank[1]), .tsv_row_addr(tsv_row_addr[1]),
    .tsv_col_rd(tsv_col_rd[1]), .tsv_col_wr(tsv_col_wr[1]), .tsv_col_bank(tsv_col_bank[1]),
    .tsv_col_addr(tsv_col_addr[1]), .tsv_col_beats(tsv_col_beats[1]), .tsv_wdata(tsv_wdata[1]),
    .tsv_rdata(tsv_rdata[1]), .tsv_rdata_valid(tsv_rdata_valid[1])
  );

  tsv_array_model #(.NAME("array2")) array2 (
    .tsv_ck(tsv_ck[2]), .tsv_row_act(tsv_row_act[2]), .tsv_row_pre(tsv_row_pre[2]),
    .tsv_row_ref(tsv_row_ref[2]), .tsv_row_bank(tsv_row_bank[2]), .tsv_row_addr(tsv_row_addr[2]),
    .tsv_col_rd(tsv_col_rd[2]), .tsv_col_wr(tsv_col_wr[2]), .tsv_col_bank(tsv_col_bank[2]),
    .tsv_col_addr(tsv_col_addr[2]), .tsv_col_beats(tsv_col_beats[2]), .tsv_wdata(tsv_wdata[2]),
    .tsv_rdata(tsv_rdata[2]), .tsv_rdata_valid(tsv_rdata_valid[2])
  );

  tsv_array_model #(.NAME("array3")) array3 (
    .tsv_ck(tsv_ck[3]), .tsv_row_act(tsv_row_act[3]), .tsv_row_pre(tsv_row_pre[3]),
    .tsv_row_ref(tsv_row_ref[3]), .tsv_row_bank(tsv_row_bank[3]), .tsv_row_addr(tsv_row_addr[3]),
    .tsv_col_rd(tsv_col_rd[3]), .tsv_col_wr(tsv_col_wr[3]), .tsv_col_bank(tsv_col_bank[3]),
    .tsv_col_addr(tsv_col_addr[3]), .tsv_col_beats(tsv_col_beats[3]), .tsv_wdata(tsv_wdata[3]),
    .tsv_rdata(tsv_rdata[3]), .tsv_rdata_valid(tsv_rdata_valid[3])
  );

  function automatic int array_violations();
    return array0.violations + array1.violations + array2.violations + array3.violations;
  endfunction

  function automatic int fewest_startups();
    int fewest;
    fewest = array0.startups;
    fewest = array1.startups < fewest ? array1.startups : fewest;
    fewest = array2.startups < fewest ? array2.startups : fewest;
    fewest = array3.startups < fewest ? array3.startups : fewest;
    return fewest;
  endfunction

  function automatic longint fewest_cycles();
    longint fewest;
    fewest = array0.cycle;
    fewest = array1.cycle < fewest ? array1.cycle : fewest;
    fewest = array2.cycle < fewest ? array2.cycle : fewest;
    fewest = array3.cycle < fewest ? array3.cycle : fewest;
    return fewest;
  endfunction

  // CHECKING
  int unsigned failures = 0;

  function automatic void fail(input string text);
    failures++;
    $error("%s", text);
  endfunction

  // PACKETS
  function automatic logic [33:0] address(input int vault, input int bank, input int row, input int line,
                                          input int beat);
    logic [33:0] addr;
    addr = '0;
    addr[5:4] = 2'(beat);
    addr[7:6] = 2'(vault);
    addr[11:8] = 4'(line);
    addr[15:12] = 4'(bank);
    addr[33:16] = 18'(row);
    return addr;
  endfunction

  function automatic logic [63:0] header(input logic [7:0] cmd, input int flits, input logic [10:0] tag,
                                         input logic [33:0] addr);
    return {7'h00, addr, tag, 4'(flits), cmd};
  endfunction

  // Expected memory, one 16-byte beat a key (addr[33:4]). A beat never written reads 0.
  logic [127:0] expected [logic [29:0]];
  bit           unknown [logic [29:0]];

  function automatic logic [127:0] expected_beat(input logic [29:0] key);
    return expected.exists(key) ? expected[key] : '0;
  endfunction

  // Requests in flight, by tag
  logic [10:0]  next_tag = '0;
  logic [7:0]   pending_cmd [logic [10:0]];
  logic [33:0]  pending_addr [logic [10:0]];
  logic [511:0] pending_data [logic [10:0]];
  bit           pending_check [logic [10:0]];

  function automatic logic [10:0] take_tag(input logic [7:0] cmd, input logic [33:0] addr);
    logic [10:0] tag;
    tag = next_tag;
    next_tag++;
    pending_cmd[tag] = cmd;
    pending_addr[tag] = addr;
    return tag;
  endfunction

  task automatic send_write(input logic [33:0] addr, input int beats, input logic [511:0] data);
    logic [639:0] packet;
    logic [10:0]  tag;
    tag = take_tag(8'h20 + 8'(beats - 1), addr);
    packet = '0;
    packet[63:0] = header(8'h20 + 8'(beats - 1), beats + 1, tag, addr);
    for (int k = 0; k < beats; k++) begin
      packet[64 + 128 * k +: 128] = data[128 * k +: 128];
      expected[addr[33:4] + 30'(k)] = data[128 * k +: 128];
      unknown.delete(addr[33:4] + 30'(k));
    end
    phy.send_request(packet);
  endtask

  task automatic send_read(input logic [33:0] addr, input int beats);
    logic [639:0] packet;
    logic [10:0]  tag;
    logic [511:0] data;
    bit           check;
    tag = take_tag(8'h10 + 8'(beats - 1), addr);
    data = '0;
    check = 1'b1;
    for (int k = 0; k < beats; k++) begin
      data[128 * k +: 128] = expected_beat(addr[33:4] + 30'(k));
      check = check && !unknown.exists(addr[33:4] + 30'(k));
    end
    pending_data[tag] = data;
    pending_check[tag] = check;
    packet = '0;
    packet[63:0] = header(8'h10 + 8'(beats - 1), 1, tag, addr);
    phy.send_request(packet);
  endtask

  function automatic logic [511:0] pattern(input int vault, input int line, input int round);
    logic [511:0] data;
    for (int k = 0; k < 16; k++) begin
      data[32 * k +: 32] = {8'(vault), 8'(line), 8'(round), 8'(k)} ^ 32'h5a3c_9600;
    end
    return data;
  endfunction

  function automatic void check_response(input logic [639:0] packet);
    logic [10:0] tag;
    logic [7:0]  cmd;
    logic [7:0]  want_cmd;
    int          flits;
    int          beats;
    logic [7:0]  errstat;

    cmd = packet[7:0];
    flits = packet[11:8];
    tag = packet[22:12];
    if (!pending_cmd.exists(tag)) begin
      fail($sformatf("response 0x%02h with tag 0x%03h that the test did not send", cmd, tag));
      return;
    end
    beats = int'(pending_cmd[tag][1:0]) + 1;
    want_cmd = pending_cmd[tag][7:4] == 4'h2 ? 8'h90 : 8'h80 + 8'(beats - 1);
    errstat = (flits >= 1 && flits <= 5) ? packet[128 * (flits - 1) + 64 +: 8] : 8'hff;
    if (cmd != want_cmd || packet[56:23] != pending_addr[tag] || errstat != 8'h00) begin
      fail($sformatf("tag 0x%03h: response cmd 0x%02h addr 0x%09h errstat 0x%02h, expected 0x%02h 0x%09h 0x00",
                     tag, cmd, packet[56:23], errstat, want_cmd, pending_addr[tag]));
    end else if (cmd[7:4] == 4'h8) begin
      if (flits != beats + 1) begin
        fail($sformatf("tag 0x%03h: READ_RSP of %0d FLITs for %0d beats", tag, flits, beats));
      end
      for (int k = 0; k < beats; k++) begin
        if (pending_check[tag] && packet[64 + 128 * k +: 128] !== pending_data[tag][128 * k +: 128]) begin
          fail($sformatf("tag 0x%03h addr 0x%09h beat %0d: read 0x%032h, expected 0x%032h", tag,
                         pending_addr[tag], k, packet[64 + 128 * k +: 128], pending_data[tag][128 * k +: 128]));
        end
      end
    end
    forget(tag);
  endfunction

  function automatic void forget(input logic [10:0] tag);
    pending_cmd.delete(tag);
    pending_addr.delete(tag);
    pending_data.delete(tag);
    pending_check.delete(tag);
  endfunction

  task automatic collect(input string what, input int pace = 0);
    logic [639:0] packet;
    bit           found;
    while (pending_cmd.size() > 0) begin
      repeat (pace) @(posedge ck_link);
      phy.receive_response(packet, found, RESPONSE_WAIT);
      if (!found) begin
        fail($sformatf("%s: %0d responses missing", what, pending_cmd.size()));
        pending_cmd.delete();
        pending_addr.delete();
        pending_data.delete();
        pending_check.delete();
        break;
      end
      check_response(packet);
    end
  endtask

  // TEST LINES
  // Two lines share bank 1 on different rows, so every vault closes and reopens a row.
  int line_bank [LINES] = '{1, 1, 7, 15};
  int line_row [LINES] = '{5, 9, 2, 18'h3ffff};
  int line_number [LINES] = '{0, 3, 15, 8};
  int line_first [LINES] = '{0, 0, 2, 1};
  int line_beats [LINES] = '{4, 4, 2, 1};

  function automatic logic [33:0] line_address(input int vault, input int line);
    return address(vault, line_bank[line], line_row[line], line_number[line], 0);
  endfunction

  function automatic logic [33:0] scratch_address(input int vault);
    return address(vault, 3, 77, 5, 0);
  endfunction

  task automatic read_back(input string what);
    for (int v = 0; v < 4; v++) begin
      for (int line = 0; line < LINES; line++) begin
        send_read(line_address(v, line), 4);
      end
      send_read(scratch_address(v), 4);
    end
    collect(what);
  endtask

  // CONFIGURATION READS
  task automatic cfg_read(input logic [10:0] addr, output logic [31:0] data);
    int waited;
    @(posedge cfg_ck);
    cfg_valid <= 1'b1;
    cfg_addr <= addr;
    waited = 0;
    data = 'x;
    do begin
      @(posedge cfg_ck);
      waited++;
    end while (cfg_ack !== 1'b1 && waited < 16);
    if (cfg_ack === 1'b1) begin
      data = cfg_rdata;
    end else begin
      fail($sformatf("no cfg_ack within 16 ck_cfg cycles for 0x%03h", addr));
    end
    cfg_valid <= 1'b0;
  endtask

  // Each vault books its read-return port by its T_RL register, which must equal the array's
  // read latency. A mismatch of one cycle shows in data only when a forward meets a DRAM beat.
  task automatic check_read_latency();
    logic [31:0] value;
    int          latency [4];
    latency = '{array0.t_rl, array1.t_rl, array2.t_rl, array3.t_rl};
    for (int v = 0; v < 4; v++) begin
      cfg_read({3'(4 + v), 8'h0e}, value);
      if (value !== 32'(latency[v])) begin
        fail($sformatf("vault %0d: T_RL register %0d, array read latency %0d", v, value, latency[v]));
      end
    end
  endtask

  // PHASES
  task automatic wait_startup(input string what);
    bit up;
    int waited;
    int startups;
    startups = fewest_startups();
    phy.wait_link_up(5000, up);
    if (!up) begin
      fail($sformatf("%s: link did not come up", what));
    end
    waited = 0;
    while (fewest_startups() == startups && waited < 2000) begin
      @(posedge ck_core);
      waited++;
    end
    if (waited >= 2000) begin
      fail($sformatf("%s: a TSV array saw no start-up", what));
    end
    repeat (4 * T_RP) @(posedge ck_core);
  endtask

  task automatic write_lines();
    for (int v = 0; v < 4; v++) begin
      for (int line = 0; line < LINES; line++) begin
        send_write(line_address(v, line) + 34'(16 * line_first[line]), line_beats[line], pattern(v, line, 1));
      end
    end
    collect("writes");
  endtask

  // Reads to eight idle banks of every vault at once, so that each vault fills its four-activate
  // window and the arrays check the window at its edge.
  task automatic activate_burst();
    longint shortest [4];
    int     window [4];
    for (int v = 0; v < 4; v++) begin
      for (int k = 0; k < 8; k++) begin
        send_read(address(v, 2 * k, 40 + k, k, 0), 4);
      end
    end
    collect("activate burst");
    shortest = '{array0.shortest_four, array1.shortest_four, array2.shortest_four, array3.shortest_four};
    window = '{array0.t_faw, array1.t_faw, array2.t_faw, array3.t_faw};
    for (int v = 0; v < 4; v++) begin
      if (shortest[v] >= window[v]) begin
        fail($sformatf("activate burst: vault %0d never issued four activates inside one T_FAW of %0d cycles", v,
                       window[v]));
      end
    end
  endtask

  // Every request is sent before any response is taken. The responses then fill the partner's
  // receive buffer, and the quadrant must hold its transmit at zero credits. The buffer is then
  // drained one packet at a time, slowly, so that the quadrant often holds a single credit.
  task automatic credit_stall();
    longint stalls;
    int     waited;
    stalls = phy.stall_cycles;
    for (int v = 0; v < 4; v++) begin
      for (int line = 0; line < LINES; line++) begin
        send_read(line_address(v, line), 4);
      end
      send_read(line_address(v, 2) + 34'(32), 2);
      send_write(scratch_address(v) + 34'(16 * v), 1, pattern(v, 8, 1));
    end
    waited = 0;
    while (phy.stall_cycles < stalls + 200 && waited < RESPONSE_WAIT) begin
      @(posedge ck_link);
      waited++;
    end
    if (phy.stall_cycles < stalls + 200) begin
      fail($sformatf("credit stall: %0d cycles at zero credits, 200 expected", phy.stall_cycles - stalls));
    end
    collect("credit stall", 24);
    $display("credit stall: %0d ck_link cycles with the partner's buffer full and no credit out",
             phy.stall_cycles - stalls);
  endtask

  // The restart falls while the requests are going out. Requests whose header was taken before
  // it are ended and get no response, and the lines they wrote are unknown until written again.
  task automatic link_restart();
    int unsigned ended;
    longint      sent;
    bit          up;
    bit          done;
    logic [10:0] ended_tags [$];
    ended = phy.ended_requests;
    sent = phy.flits_sent;
    for (int v = 0; v < 4; v++) begin
      send_write(scratch_address(v), 4, pattern(v, 9, 2));
      send_read(line_address(v, 0), 4);
    end
    while (phy.flits_sent < sent + 6) begin
      @(posedge ck_link);
    end
    phy.restart(8);
    for (int v = 0; v < 4; v++) begin
      for (int k = 0; k < 4; k++) begin
        unknown[scratch_address(v)[33:4] + 30'(k)] = 1'b1;
      end
    end
    foreach (pending_cmd[tag]) begin
      if (!phy.is_queued(tag)) begin
        ended_tags.push_back(tag);
      end
    end
    foreach (ended_tags[i]) begin
      forget(ended_tags[i]);
    end
    phy.wait_link_up(5000, up);
    if (!up) begin
      fail("restart: link did not come up again");
    end
    phy.wait_sent(5000, done);
    collect("after the restart");
    if (phy.ended_requests == ended) begin
      fail("restart: no request was outstanding at the restart");
    end
    $display("restart: %0d requests ended, %0d packets cut", phy.ended_requests - ended, phy.cut_packets);
    for (int v = 0; v < 4; v++) begin
      send_write(scratch_address(v), 4, pattern(v, 9, 3));
    end
    collect("scratch lines after the restart");
  endtask

  // The arrays keep their data across a core reset.
  task automatic core_reset();
    rst_core_n <= 1'b0;
    repeat (RESET_CYCLES) @(posedge ck_core);
    rst_core_n <= 1'b1;
    wait_startup("core reset");
  endtask

  // WATCHDOG
  initial begin
    #(60_000);
    fail("watchdog: run did not finish");
    $display("MODELS FAIL");
    $finish;
  end

  // MAIN
  initial begin
    longint settle;
    bit     credits_back;

    repeat (RESET_CYCLES) @(posedge ck_core);
    rst_core_n <= 1'b1;
    rst_link_n <= 1'b1;
    wait_startup("power-up");
    $display("start-up done at %0.1f ns", $realtime);
    check_read_latency();

    write_lines();
    activate_burst();
    credit_stall();
    link_restart();
    read_back("read back after the restart");
    core_reset();
    settle = fewest_cycles();
    read_back("read back after a core reset");

    // Idle long enough for every bank's T_REFI check to run once after the last start-up.
    while (fewest_cycles() < settle + T_REFI + 400) begin
      @(posedge ck_core);
    end
    credits_back = 1'b0;
    repeat (200) begin
      @(posedge ck_link);
      credits_back = credits_back || phy.rx_credits == QUADRANT_PLACES;
    end
    if (!credits_back) begin
      fail($sformatf("%0d link credits held with the quadrant idle, %0d expected", phy.rx_credits,
                     QUADRANT_PLACES));
    end

    $display("ended at %0.1f us", $realtime / 1000.0);
    $display("phy: %0d FLITs sent, %0d received, %0d restarts, %0d errors", phy.flits_sent,
             phy.flits_received, phy.restarts, phy.errors);
    $display("array0: %0d activates (shortest span of four %0d cycles), %0d reads, %0d writes, %0d refreshes, %0d violations",
             array0.activates, array0.shortest_four, array0.reads, array0.writes, array0.refreshes,
             array0.violations);
    $display("array1: %0d activates (shortest span of four %0d cycles), %0d reads, %0d writes, %0d refreshes, %0d violations",
             array1.activates, array1.shortest_four, array1.reads, array1.writes, array1.refreshes,
             array1.violations);
    $display("array2: %0d activates (shortest span of four %0d cycles), %0d reads, %0d writes, %0d refreshes, %0d violations",
             array2.activates, array2.shortest_four, array2.reads, array2.writes, array2.refreshes,
             array2.violations);
    $display("array3: %0d activates (shortest span of four %0d cycles), %0d reads, %0d writes, %0d refreshes, %0d violations",
             array3.activates, array3.shortest_four, array3.reads, array3.writes, array3.refreshes,
             array3.violations);
    if (failures == 0 && phy.errors == 0 && array_violations() == 0) begin
      $display("MODELS PASS");
    end else begin
      $display("test %0d, phy %0d, arrays %0d errors", failures, phy.errors, array_violations());
      $display("MODELS FAIL");
    end
    $finish;
  end

endmodule
