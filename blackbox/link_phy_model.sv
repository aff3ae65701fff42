// Behavioural model of the link PHY and its partner, with a packet interface for a test.
module link_phy_model #(
  parameter string NAME = "link_phy",
  parameter real   PERIOD_PS = 1066.67,
  parameter real   PHASE_PS = 137.0,   // first rise of ck_link
  parameter int    PLACES = 1024,      // partner's receive buffer, FLITs
  parameter int    QUADRANT_PLACES = 1024
) (
  output logic         ck_link,
  output logic [255:0] link_rx_data,
  output logic [1:0]   link_rx_valid,
  input  logic         link_rx_ready,
  input  logic [1:0]   link_rx_credit,
  input  logic [255:0] link_tx_data,
  input  logic [1:0]   link_tx_valid,
  output logic         link_tx_ready,
  output logic [1:0]   link_tx_credit
);

  timeunit 1ns;
  timeprecision 1fs;

  localparam int TAGS = 2048;
  localparam int IN_FLIGHT = 4;  // ck_link cycles that a FLIT may still arrive after a ready falls

  // CLOCK
  initial begin
    ck_link = 1'b0;
    #(PHASE_PS * 1ps);
    forever begin
      ck_link = 1'b1;
      #(PERIOD_PS * 0.5ps);
      ck_link = 1'b0;
      #(PERIOD_PS * 0.5ps);
    end
  end

  // COUNTS
  longint      link_cycle = 0;
  int unsigned errors = 0;
  int unsigned restarts = 0;
  int unsigned cut_packets = 0;       // request packets cut by a restart
  int unsigned ended_requests = 0;    // requests outstanding at a restart
  longint      flits_sent = 0;
  longint      flits_received = 0;
  longint      packets_received = 0;
  longint      stall_cycles = 0;      // quadrant held at zero credits by a full receive buffer
  int          rx_credits = 0;        // credits held for the quadrant's receiver
  longint      credits_since_up = 0;
  bit          link_up = 1'b0;
  bit          seen_up = 1'b0;

  function automatic void error(input string text);
    errors++;
    $error("%s: link cycle %0d: %s", NAME, link_cycle, text);
  endfunction

  function automatic int packet_flits(input logic [63:0] header);
    return (header[11:8] >= 1 && header[11:8] <= 5) ? int'(header[11:8]) : 1;
  endfunction

  // SEND QUEUE
  logic [127:0] send_flits [$];
  bit           send_first [$];
  int           head_sent = 0;   // FLITs of the head packet already transferred
  bit           outstanding [TAGS];

  initial begin
    foreach (outstanding[t]) begin
      outstanding[t] = 1'b0;
    end
  end

  // A packet cut by a restart is dropped whole at the quadrant, so its other FLITs go too.
  function automatic void drop_cut_packet();
    if (head_sent == 0) begin
      return;
    end
    void'(send_flits.pop_front());
    void'(send_first.pop_front());
    while (send_flits.size() > 0 && !send_first[0]) begin
      void'(send_flits.pop_front());
      void'(send_first.pop_front());
    end
    head_sent = 0;
    cut_packets++;
  endfunction

  // RECEIVE BUFFER
  logic [639:0] responses [$];
  int           response_flits [$];
  logic [639:0] assembly = '0;
  int           assembled = 0;
  int           expected_flits = 0;
  int           held = 0;        // FLITs in the receive buffer, the cut packet's too
  int           granted = 0;     // credits the quadrant holds
  int           restart_left = 0;
  int           down_cycles = 0;
  int           rx_low_cycles = 0;

  function automatic void take_flit(input logic [127:0] flit);
    logic [10:0] tag;

    flits_received++;
    if (granted <= 0) begin
      error("link_tx FLIT without a credit");
    end else begin
      granted--;
    end
    held++;
    if (assembled == 0) begin
      expected_flits = packet_flits(flit[63:0]);
      if (flit[11:8] != 4'(expected_flits)) begin
        error($sformatf("response header with lng %0d", flit[11:8]));
      end
    end
    assembly[128 * assembled +: 128] = flit;
    assembled++;
    if (assembled == expected_flits) begin
      tag = assembly[22:12];
      if (!outstanding[tag]) begin
        error($sformatf("response 0x%02h for tag 0x%03h, which has no request outstanding",
                        assembly[7:0], tag));
      end
      outstanding[tag] = 1'b0;
      responses.push_back(assembly);
      response_flits.push_back(assembled);
      packets_received++;
      assembly = '0;
      assembled = 0;
    end
  endfunction

  // A restart ends every outstanding request and drops the response that it cuts.
  function automatic void begin_restart();
    if (seen_up) begin
      restarts++;
    end
    drop_cut_packet();
    foreach (outstanding[t]) begin
      if (outstanding[t]) begin
        ended_requests++;
        outstanding[t] = 1'b0;
      end
    end
    held -= assembled;
    assembly = '0;
    assembled = 0;
  endfunction

  // LINK
  // Both ends see the readies of the cycle that ended at this edge, so a credit in that cycle is
  // counted by both or by neither. A ready still unknown at power-up counts as low.
  initial begin
    link_rx_data = '0;
    link_rx_valid = 2'b00;
    link_tx_ready = 1'b1;
    link_tx_credit = 2'b00;
  end

  always @(posedge ck_link) begin : partner
    bit up_now;
    bit ready_next;
    int count;
    int grant;

    link_cycle++;
    up_now = (link_rx_ready === 1'b1) && (link_tx_ready === 1'b1);

    // our FLITs of the cycle that ended
    if (up_now && link_rx_valid[0]) begin
      count = link_rx_valid[1] ? 2 : 1;
      for (int k = 0; k < count; k++) begin
        if (send_first[0]) begin
          if (outstanding[send_flits[0][22:12]]) begin
            error($sformatf("request with tag 0x%03h sent while one is outstanding", send_flits[0][22:12]));
          end
          outstanding[send_flits[0][22:12]] = 1'b1;
        end
        flits_sent++;
        head_sent++;
        void'(send_flits.pop_front());
        void'(send_first.pop_front());
        if (send_first.size() == 0 || send_first[0]) begin
          head_sent = 0;
        end
      end
    end

    // the quadrant's FLITs of the cycle that ended
    down_cycles = up_now ? 0 : down_cycles + 1;
    if (seen_up && $isunknown(link_tx_valid)) begin
      error("link_tx_valid unknown");
    end else if (link_tx_valid[1] && !link_tx_valid[0]) begin
      error("link_tx_valid lane 1 without lane 0");
    end else if (link_tx_valid[0] && !up_now) begin
      if (seen_up && down_cycles > IN_FLIGHT) begin
        error($sformatf("link_tx FLIT %0d cycles into a restart", down_cycles));
      end
    end else if (link_tx_valid[0]) begin
      take_flit(link_tx_data[127:0]);
      if (link_tx_valid[1]) begin
        take_flit(link_tx_data[255:128]);
      end
    end

    // restart and credits
    if (!up_now && link_up) begin
      begin_restart();
    end
    if (seen_up && $isunknown(link_rx_ready)) begin
      error("link_rx_ready unknown");
    end
    if (link_rx_ready === 1'b1) begin
      if (seen_up && rx_low_cycles > 0 && rx_low_cycles < 4) begin
        error($sformatf("link_rx_ready low for only %0d cycles", rx_low_cycles));
      end
      rx_low_cycles = 0;
    end else begin
      rx_low_cycles++;
    end
    link_up = up_now;
    seen_up = seen_up || up_now;
    if (!up_now) begin
      rx_credits = 0;
      credits_since_up = 0;
      granted = 0;
    end else begin
      if ($isunknown(link_rx_credit)) begin
        error("link_rx_credit unknown");
      end else begin
        rx_credits += int'(link_rx_credit[0]) + int'(link_rx_credit[1]);
        credits_since_up += int'(link_rx_credit[0]) + int'(link_rx_credit[1]);
      end
      if (rx_credits + send_in_flight() > QUADRANT_PLACES) begin
        error($sformatf("%0d credits held, more than the quadrant's %0d places", rx_credits,
                        QUADRANT_PLACES));
      end
      granted += int'(link_tx_credit[0]) + int'(link_tx_credit[1]);
      if (granted == 0 && held == PLACES) begin
        stall_cycles++;
      end
    end

    // our ready for the next cycle
    ready_next = 1'b1;
    if (restart_left > 0) begin
      ready_next = 1'b0;
      restart_left--;
    end
    link_tx_ready <= ready_next;

    // our FLITs for the next cycle
    count = 0;
    if (up_now && ready_next) begin
      count = send_flits.size() < rx_credits ? send_flits.size() : rx_credits;
      count = count > 2 ? 2 : count;
    end
    rx_credits -= count;
    link_rx_valid <= count == 2 ? 2'b11 : count == 1 ? 2'b01 : 2'b00;
    link_rx_data <= {count == 2 ? send_flits[1] : 128'h0, count >= 1 ? send_flits[0] : 128'h0};

    // our credits for the next cycle
    grant = 0;
    if (up_now && ready_next) begin
      grant = PLACES - held - granted;
      grant = grant > 2 ? 2 : grant;
    end
    link_tx_credit <= grant == 2 ? 2'b11 : grant == 1 ? 2'b01 : 2'b00;
  end

  // FLITs driven for the cycle now running have used their credits already.
  function automatic int send_in_flight();
    return int'(link_rx_valid[0] === 1'b1) + int'(link_rx_valid[1] === 1'b1);
  endfunction

  // HOST INTERFACE
  // A request packet is framed by the lng of its header. Its FLITs go out in order as credits
  // allow, and a restart drops the packet that it cuts.
  task automatic send_request(input logic [639:0] packet);
    int flits;
    flits = packet_flits(packet[63:0]);
    for (int k = 0; k < flits; k++) begin
      send_flits.push_back(packet[128 * k +: 128]);
      send_first.push_back(k == 0);
    end
  endtask

  task automatic wait_sent(input int limit, output bit done);
    int waited;
    waited = 0;
    while (send_flits.size() > 0 && waited < limit) begin
      @(posedge ck_link);
      waited++;
    end
    done = send_flits.size() == 0;
  endtask

  // Taking a packet frees its places in the receive buffer.
  task automatic receive_response(output logic [639:0] packet, output bit found, input int limit);
    int waited;
    waited = 0;
    while (responses.size() == 0 && waited < limit) begin
      @(posedge ck_link);
      waited++;
    end
    found = responses.size() > 0;
    packet = '0;
    if (found) begin
      packet = responses.pop_front();
      held -= response_flits.pop_front();
    end
  endtask

  task automatic restart(input int low_cycles);
    restart_left = low_cycles < 4 ? 4 : low_cycles;
    while (restart_left > 0) begin
      @(posedge ck_link);
    end
  endtask

  task automatic wait_link_up(input int limit, output bit up);
    int waited;
    waited = 0;
    while (!(link_up && credits_since_up > 0) && waited < limit) begin
      @(posedge ck_link);
      waited++;
    end
    up = link_up && credits_since_up > 0;
  endtask

  function automatic bit is_queued(input logic [10:0] tag);
    foreach (send_flits[k]) begin
      if (send_first[k] && send_flits[k][22:12] == tag) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

endmodule
