// Response arbiter: reserves egress space per packet and writes two packets at once from two vaults.
module kvc_egress_arbiter (
  input  logic              clk,
  input  logic              reset,
  input  logic [3:0]        rsp_valid,
  input  logic [3:0][127:0] rsp_data,
  output logic [3:0]        rsp_ready,
  output logic [1:0]        port_valid,
  output logic [1:0][10:0]  port_pos,
  output logic [1:0][127:0] port_data,
  output logic [10:0]       write_limit,    // every place below it is written or on its way
  input  logic [10:0]       release_ptr,
  output logic [3:0]        rsp_done,       // last FLIT of a response taken from that vault
  output logic              egress_empty    // every reserved place has been released
);

  import kvc_pkg::*;

  localparam int PTR_W = 11;
  localparam int PLACES = 1024;
  localparam int MARGIN = 16;

  function automatic logic [3:0] packet_length(input logic [63:0] header);
    logic [3:0] length;
    length = hdr_lng(header);
    return ((length == 4'd0) || (length > 4'(MAX_FLITS))) ? 4'd1 : length;
  endfunction

  // RESPONSE QUEUES
  // The vault's data is written straight into the queue, and ready is a register that promises one
  // place for the next cycle.
  logic [3:0]         head_valid;
  logic [127:0]       head_data [4];
  logic [3:0]         pop;

  for (genvar v = 0; v < 4; v++) begin : g_queue
    logic room_two_unused;

    kvc_flit_queue #(
      .WIDTH(128),
      .DEPTH(2)
    ) u_queue (
      .clk        (clk),
      .reset      (reset),
      .push_a     (rsp_valid[v] && rsp_ready[v]),
      .push_a_data(rsp_data[v]),
      .push_b     (1'b0),
      .push_b_data('0),
      .pop        (pop[v]),
      .head_valid (head_valid[v]),
      .head_data  (head_data[v]),
      .room_one   (rsp_ready[v]),
      .room_two   (room_two_unused)
    );
  end

  // PORT STATE
  logic [1:0]       active;
  logic [1:0]       vault [2];
  logic [PTR_W-1:0] position [2];
  logic [PTR_W-1:0] start [2];
  logic [3:0]       left [2];
  logic             older;             // port holding the older of two packets in flight
  logic [1:0]       take;
  logic [1:0]       finish;
  logic [1:0]       free;

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      take[p] = active[p] && head_valid[vault[p]];
      finish[p] = take[p] && (left[p] == 4'd1);
      free[p] = !active[p] || finish[p];
    end
    for (int v = 0; v < 4; v++) begin
      pop[v] = (take[0] && (vault[0] == 2'(v))) || (take[1] && (vault[1] == 2'(v)));
    end
  end

  // PICK
  // A packet is picked every cycle into a one-entry stage, and reserved when a port is free or takes
  // its last FLIT in that cycle, so a port streams packets back to back. A vault stays claimed from
  // its pick to the last FLIT of that packet, because its queue head is not a header in between.
  // The claimed flags are registers, which keeps the vault compares off the pick path.
  logic             pick_valid;
  logic [1:0]       pick_vault;
  logic [3:0]       pick_length;
  logic             pick_load;
  logic [1:0]       turn;
  logic [3:0]       claimed;
  logic [3:0]       candidate;
  logic             found;
  logic [1:0]       chosen;
  logic             room;
  logic             reserve;
  logic             reserve_port;
  logic [PTR_W-1:0] alloc_ptr;
  logic [PTR_W-1:0] used;

  logic [3:0] head_length [4];

  always_comb begin
    for (int v = 0; v < 4; v++) begin
      head_length[v] = packet_length(head_data[v][63:0]);
    end
    candidate = head_valid & ~claimed;
    found = 1'b0;
    chosen = turn;
    for (int k = 0; k < 4; k++) begin
      if (!found && candidate[2'(turn + 2'(k))]) begin
        found = 1'b1;
        chosen = 2'(turn + 2'(k));
      end
    end
  end

  assign reserve = pick_valid && room && (free[0] || free[1]);
  assign reserve_port = !free[0];
  assign pick_load = !pick_valid || reserve;

  always_ff @(posedge clk) begin
    if (reset) begin
      pick_valid <= 1'b0;
      turn <= '0;
    end else if (pick_load) begin
      pick_valid <= found;
      if (found) begin
        turn <= chosen + 2'd1;
      end
    end
    if (pick_load) begin
      pick_vault <= chosen;
      pick_length <= head_length[chosen];
    end
  end

  always_ff @(posedge clk) begin
    for (int v = 0; v < 4; v++) begin
      if (reset) begin
        claimed[v] <= 1'b0;
      end else if (pick_load && found && (chosen == 2'(v))) begin
        claimed[v] <= 1'b1;
      end else if ((finish[0] && (vault[0] == 2'(v))) || (finish[1] && (vault[1] == 2'(v)))) begin
        claimed[v] <= 1'b0;
      end
    end
  end

  // RESERVATION
  // The room flag lags the pointers by two cycles, in which up to three packets of five FLITs can be
  // reserved, so the margin is 16 places.
  always_ff @(posedge clk) begin
    if (reset) begin
      alloc_ptr <= '0;
      used <= '0;
      room <= 1'b0;
      egress_empty <= 1'b1;
    end else begin
      if (reserve) begin
        alloc_ptr <= alloc_ptr + PTR_W'(pick_length);
      end
      used <= alloc_ptr - release_ptr;
      room <= (used <= PTR_W'(PLACES - MARGIN));
      egress_empty <= (alloc_ptr == release_ptr);
    end
  end

  // STREAMING
  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      if (reset) begin
        active[p] <= 1'b0;
      end else if (reserve && (reserve_port == 1'(p))) begin
        active[p] <= 1'b1;
      end else if (finish[p]) begin
        active[p] <= 1'b0;
      end
      if (reserve && (reserve_port == 1'(p))) begin
        vault[p] <= pick_vault;
        position[p] <= alloc_ptr;
        start[p] <= alloc_ptr;
        left[p] <= pick_length;
      end else if (take[p]) begin
        position[p] <= position[p] + PTR_W'(1);
        left[p] <= left[p] - 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      older <= 1'b0;
    end else if (reserve) begin
      older <= (active[!reserve_port] && !finish[!reserve_port]) ? !reserve_port : reserve_port;
    end
  end

  always_ff @(posedge clk) begin
    for (int v = 0; v < 4; v++) begin
      if (reset) begin
        rsp_done[v] <= 1'b0;
      end else begin
        rsp_done[v] <= (finish[0] && (vault[0] == 2'(v))) || (finish[1] && (vault[1] == 2'(v)));
      end
    end
  end

  // PORT STAGE
  logic [1:0] stage_valid;

  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      if (reset) begin
        stage_valid[p] <= 1'b0;
      end else begin
        stage_valid[p] <= take[p];
      end
      port_pos[p] <= position[p];
      port_data[p] <= head_data[vault[p]];
    end
  end

  assign port_valid = stage_valid;

  // WRITE LIMIT
  // A packet older than every active one has had all its FLITs taken, and they reach the bank
  // queues no later than the limit passes them.
  always_ff @(posedge clk) begin
    if (reset) begin
      write_limit <= '0;
    end else if (active[0] && active[1]) begin
      write_limit <= start[older];
    end else if (active[0]) begin
      write_limit <= start[0];
    end else if (active[1]) begin
      write_limit <= start[1];
    end else begin
      write_limit <= alloc_ptr;
    end
  end

endmodule
