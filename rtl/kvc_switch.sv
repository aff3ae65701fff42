// Request switch: frames packets, reads their vault from the header and steers them to the four vault buses.
module kvc_switch (
  input  logic              clk,
  input  logic              reset,
  input  logic [1:0]        in_valid,
  input  logic [255:0]      in_data,
  output logic [1:0]        in_returned,     // queue places freed this cycle
  output logic [3:0]        req_valid,
  output logic [3:0][127:0] req_data,
  output logic [3:0]        req_last,
  input  logic [3:0]        req_ready
);

  import kvc_pkg::*;

  localparam int SLOTS = 8;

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

  // INPUT QUEUE
  // Every place here is backed by a read credit of the ingress buffer, so a parsed FLIT always fits.
  logic [127:0] slot_data [SLOTS];
  logic [1:0]   slot_dest [SLOTS];
  logic         slot_last [SLOTS];
  logic [2:0]   head;
  logic [2:0]   tail;
  logic [3:0]   count;
  logic [2:0]   head_second;
  logic [1:0]   refill_count;
  logic [1:0]   push_count;

  assign head_second = head + 3'd1;
  assign push_count = {1'b0, parsed_valid[0]} + {1'b0, parsed_valid[1]};

  always_ff @(posedge clk) begin
    if (parsed_valid[0]) begin
      slot_data[tail] <= parsed_data[127:0];
      slot_dest[tail] <= parsed_dest[0];
      slot_last[tail] <= parsed_last[0];
    end
    if (parsed_valid[1]) begin
      slot_data[tail + 3'd1] <= parsed_data[255:128];
      slot_dest[tail + 3'd1] <= parsed_dest[1];
      slot_last[tail + 3'd1] <= parsed_last[1];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      head <= '0;
      tail <= '0;
      count <= '0;
      in_returned <= '0;
    end else begin
      head <= head + 3'(refill_count);
      tail <= tail + 3'(push_count);
      count <= count + 4'(push_count) - 4'(refill_count);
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
  logic [1:0]   window_hold;
  logic         window_shift;

  assign same_vault = (window_dest[0] == window_dest[1]);
  assign pop_first = window_valid[0] && room_one[window_dest[0]];
  assign pop_second = pop_first && window_valid[1] && (same_vault ? room_two[window_dest[0]] : room_one[window_dest[1]]);
  assign window_hold = window_valid & {2{!pop_first}};
  assign window_shift = window_valid[1] && pop_first && !pop_second;
  assign queue_first = {slot_last[head], slot_data[head]};
  assign queue_second = {slot_last[head_second], slot_data[head_second]};

  always_comb begin
    kept = {1'b0, window_valid[0]} + {1'b0, window_valid[1]} - {1'b0, pop_first} - {1'b0, pop_second};
    refill_count = 2'd0;
    if ((kept == 2'd0) && (count >= 4'd2)) begin
      refill_count = 2'd2;
    end else if ((kept != 2'd2) && (count != 4'd0)) begin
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
      window_dest[0] <= slot_dest[head];
    end
    if (window_hold[1]) begin
      window_flit[1] <= window_flit[1];
      window_dest[1] <= window_dest[1];
    end else if (window_hold[0] || window_shift) begin
      window_flit[1] <= queue_first;
      window_dest[1] <= slot_dest[head];
    end else begin
      window_flit[1] <= queue_second;
      window_dest[1] <= slot_dest[head_second];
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
      .DEPTH(2)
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
