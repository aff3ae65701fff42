// Request switch: frames packets, reads their vault from the header and steers them to the four vault buses.
module kvc_switch (
  input  logic              clk,
  input  logic              reset,
  input  logic [1:0]        in_valid,
  input  logic [255:0]      in_data,
  output logic [1:0]        in_returned,     // queue places freed this cycle
  output logic [3:0]        in_remaining,    // FLITs still to come of the current packet
  output logic [3:0]        req_valid,
  output logic [3:0][127:0] req_data,
  output logic [3:0]        req_last,
  input  logic [3:0]        req_ready,
  input  logic [3:0]        rsp_done,        // a response packet of that vault was taken
  output logic              vaults_empty     // no request in the switch or the vaults
);

  import kvc_pkg::*;

  localparam int SLOTS = 16;
  localparam int SLOT_W = $clog2(SLOTS);

  function automatic logic [3:0] packet_length(input logic [63:0] header);
    logic [3:0] length;
    length = hdr_lng(header);
    return ((length == 4'd0) || (length > 4'(MAX_FLITS))) ? 4'd1 : length;
  endfunction

  function automatic logic [1:0] packet_vault(input logic [63:0] header);
    return addr_vault(hdr_addr(header));
  endfunction

  // HEADER PARSING
  logic [3:0] remaining;
  logic [1:0] vault;
  logic [3:0] rem_lane0;
  logic [3:0] rem_lane1;
  logic [1:0] dest_lane0;
  logic [1:0] dest_lane1;

  logic [3:0] length0;
  logic       end_lane0;

  assign length0 = packet_length(in_data[63:0]);
  assign end_lane0 = (remaining == 4'd1) || ((remaining == 4'd0) && (length0 == 4'd1));
  assign rem_lane0 = (remaining == 4'd0) ? (length0 - 4'd1) : (remaining - 4'd1);
  assign dest_lane0 = (remaining == 4'd0) ? packet_vault(in_data[63:0]) : vault;
  assign rem_lane1 = end_lane0 ? (packet_length(in_data[191:128]) - 4'd1) : (rem_lane0 - 4'd1);
  assign dest_lane1 = end_lane0 ? packet_vault(in_data[191:128]) : dest_lane0;

  assign in_remaining = remaining;

  always_ff @(posedge clk) begin
    if (reset) begin
      remaining <= '0;
      vault <= '0;
    end else if (in_valid[1]) begin
      remaining <= rem_lane1;
      vault <= dest_lane1;
    end else if (in_valid[0]) begin
      remaining <= rem_lane0;
      vault <= dest_lane0;
    end
  end

  logic [1:0]   parsed_valid;
  logic [255:0] parsed_data;
  logic [1:0]   parsed_dest [2];
  logic [1:0]   parsed_last;

  always_ff @(posedge clk) begin
    if (reset) begin
      parsed_valid <= '0;
    end else begin
      parsed_valid <= in_valid;
    end
    parsed_data <= in_data;
    parsed_dest[0] <= dest_lane0;
    parsed_dest[1] <= dest_lane1;
    parsed_last <= {rem_lane1 == 4'd0, end_lane0};
  end

  // OUTSTANDING REQUESTS
  // Requests are counted per vault from the parse stage until their response leaves the egress
  // arbiter. Only the core reset clears the counts, because a link restart leaves the vaults running.
  logic [7:0] outstanding [4];
  logic       counts_zero;

  always_comb begin
    counts_zero = 1'b1;
    for (int v = 0; v < 4; v++) begin
      counts_zero = counts_zero && (outstanding[v] == 8'd0);
    end
  end

  always_ff @(posedge clk) begin
    for (int v = 0; v < 4; v++) begin
      if (reset) begin
        outstanding[v] <= '0;
      end else begin
        outstanding[v] <= outstanding[v] - 8'(rsp_done[v])
                        + 8'(parsed_valid[0] && parsed_last[0] && (parsed_dest[0] == 2'(v)))
                        + 8'(parsed_valid[1] && parsed_last[1] && (parsed_dest[1] == 2'(v)));
      end
    end
    if (reset) begin
      vaults_empty <= 1'b1;
    end else begin
      vaults_empty <= counts_zero && (parsed_valid == 2'b00);
    end
  end

  for (genvar v = 0; v < 4; v++) begin : g_count_check
    response_has_request: assert property (@(posedge clk) disable iff (reset !== 1'b0)
      !(rsp_done[v] && (outstanding[v] == 8'd0)));
  end

  // INPUT QUEUE
  // Every place here is backed by a read credit of the ingress buffer, so a parsed FLIT always fits.
  logic [127:0]      slot_data [SLOTS];
  logic [1:0]        slot_dest [SLOTS];
  logic              slot_last [SLOTS];
  logic [SLOTS-1:0]  head_select;      // one-hot read pointers of the two oldest places
  logic [SLOTS-1:0]  second_select;
  logic [SLOT_W-1:0] tail;
  logic [SLOT_W:0]   count;
  logic [1:0]        refill_count;
  logic [1:0]        push_count;

  assign push_count = {1'b0, parsed_valid[0]} + {1'b0, parsed_valid[1]};

  always_ff @(posedge clk) begin
    if (parsed_valid[0]) begin
      slot_data[tail] <= parsed_data[127:0];
      slot_dest[tail] <= parsed_dest[0];
      slot_last[tail] <= parsed_last[0];
    end
    if (parsed_valid[1]) begin
      slot_data[tail + SLOT_W'(1)] <= parsed_data[255:128];
      slot_dest[tail + SLOT_W'(1)] <= parsed_dest[1];
      slot_last[tail + SLOT_W'(1)] <= parsed_last[1];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      head_select <= SLOTS'(1);
      second_select <= SLOTS'(2);
      tail <= '0;
      count <= '0;
      in_returned <= '0;
    end else begin
      head_select <= (refill_count == 2'd2) ? {head_select[SLOTS-3:0], head_select[SLOTS-1:SLOTS-2]}
                   : (refill_count == 2'd1) ? second_select : head_select;
      second_select <= (refill_count == 2'd2) ? {second_select[SLOTS-3:0], second_select[SLOTS-1:SLOTS-2]}
                     : (refill_count == 2'd1) ? {second_select[SLOTS-2:0], second_select[SLOTS-1]} : second_select;
      tail <= tail + SLOT_W'(push_count);
      count <= count + (SLOT_W+1)'(push_count) - (SLOT_W+1)'(refill_count);
      in_returned <= refill_count;
    end
  end

  // STEERING WINDOW
  // The two oldest FLITs sit in registers, so the steering decision starts from flops and the queue
  // read multiplexer is off the path into the vault queues.
  logic [1:0]   window_valid;
  logic [128:0] window_flit [2];
  logic [1:0]   window_dest [2];
  logic [3:0]   room_one;
  logic [3:0]   room_two;
  logic         same_vault;
  logic         pop_first;
  logic         pop_second;
  logic [1:0]   kept;
  logic [128:0] queue_first;
  logic [128:0] queue_second;
  logic [1:0]   dest_first;
  logic [1:0]   dest_second;
  logic [1:0]   window_hold;
  logic         window_shift;

  assign same_vault = (window_dest[0] == window_dest[1]);
  assign pop_first = window_valid[0] && room_one[window_dest[0]];
  assign pop_second = pop_first && window_valid[1] && (same_vault ? room_two[window_dest[0]] : room_one[window_dest[1]]);
  assign window_hold = window_valid & {2{!pop_first}};
  assign window_shift = window_valid[1] && pop_first && !pop_second;

  // The queue is read through one-hot selects, so no pointer decode sits in front of the wide
  // multiplexers into the window.
  always_comb begin
    queue_first = '0;
    queue_second = '0;
    dest_first = '0;
    dest_second = '0;
    for (int i = 0; i < SLOTS; i++) begin
      queue_first = queue_first | ({129{head_select[i]}} & {slot_last[i], slot_data[i]});
      queue_second = queue_second | ({129{second_select[i]}} & {slot_last[i], slot_data[i]});
      dest_first = dest_first | ({2{head_select[i]}} & slot_dest[i]);
      dest_second = dest_second | ({2{second_select[i]}} & slot_dest[i]);
    end
  end

  always_comb begin
    kept = {1'b0, window_valid[0]} + {1'b0, window_valid[1]} - {1'b0, pop_first} - {1'b0, pop_second};
    refill_count = 2'd0;
    if ((kept == 2'd0) && (count[SLOT_W:1] != '0)) begin
      refill_count = 2'd2;
    end else if ((kept != 2'd2) && (count != '0)) begin
      refill_count = 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      window_valid <= '0;
    end else begin
      window_valid <= {(kept + refill_count) == 2'd2, (kept + refill_count) != 2'd0};
    end
    if (window_hold[0]) begin
      window_flit[0] <= window_flit[0];
      window_dest[0] <= window_dest[0];
    end else if (window_shift) begin
      window_flit[0] <= window_flit[1];
      window_dest[0] <= window_dest[1];
    end else begin
      window_flit[0] <= queue_first;
      window_dest[0] <= dest_first;
    end
    if (window_hold[1]) begin
      window_flit[1] <= window_flit[1];
      window_dest[1] <= window_dest[1];
    end else if (window_hold[0] || window_shift) begin
      window_flit[1] <= queue_first;
      window_dest[1] <= dest_first;
    end else begin
      window_flit[1] <= queue_second;
      window_dest[1] <= dest_second;
    end
  end

  // VAULT QUEUES AND BUSES
  for (genvar v = 0; v < 4; v++) begin : g_vault
    logic         push_a;
    logic         push_b;
    logic [128:0] push_a_data;
    logic         head_valid;
    logic [128:0] head_data;
    logic         load;

    assign push_a = (pop_first && (window_dest[0] == 2'(v))) || (pop_second && (window_dest[1] == 2'(v)));
    assign push_b = pop_second && (window_dest[0] == 2'(v)) && same_vault;
    assign push_a_data = (pop_first && (window_dest[0] == 2'(v))) ? window_flit[0] : window_flit[1];
    assign load = !req_valid[v] || req_ready[v];

    kvc_flit_queue #(
      .WIDTH(129),
      .DEPTH(4)
    ) u_queue (
      .clk        (clk),
      .reset      (reset),
      .push_a     (push_a),
      .push_a_data(push_a_data),
      .push_b     (push_b),
      .push_b_data(window_flit[1]),
      .pop        (load),
      .head_valid (head_valid),
      .head_data  (head_data),
      .room_one   (room_one[v]),
      .room_two   (room_two[v])
    );

    // The vault's ready is used in the cycle it arrives, because a transfer happens on the edge where
    // valid and ready are both high.
    always_ff @(posedge clk) begin
      if (reset) begin
        req_valid[v] <= 1'b0;
      end else if (load) begin
        req_valid[v] <= head_valid;
      end
      if (load) begin
        req_data[v] <= head_data[127:0];
        req_last[v] <= head_data[128];
      end
    end
  end

endmodule
