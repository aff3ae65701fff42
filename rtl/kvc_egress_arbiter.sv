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
  input  logic [10:0]       release_ptr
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
  logic [1:0]       stage_valid;

  // PICK
  // One packet is picked and reserved every other cycle at most. The pick waits a cycle for the
  // reservation, which keeps the selection and the pointer addition in separate cycles.
  logic             pick_valid;
  logic [1:0]       pick_vault;
  logic [3:0]       pick_length;
  logic             pick_port;
  logic [1:0]       turn;
  logic [3:0]       claimed;
  logic [3:0]       candidate;
  logic             found;
  logic [1:0]       chosen;
  logic             free_port_found;
  logic             free_port;
  logic             room;
  logic [PTR_W-1:0] alloc_ptr;
  logic [PTR_W-1:0] used;
  logic             reserve;

  logic [3:0] head_length [4];

  always_comb begin
    for (int v = 0; v < 4; v++) begin
      head_length[v] = packet_length(head_data[v][63:0]);
      claimed[v] = (active[0] && (vault[0] == 2'(v))) || (active[1] && (vault[1] == 2'(v)))
                || (pick_valid && (pick_vault == 2'(v)));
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
    free_port_found = !active[0] || !active[1];
    free_port = active[0];
  end

  assign reserve = pick_valid && room;

  always_ff @(posedge clk) begin
    if (reset) begin
      pick_valid <= 1'b0;
      turn <= '0;
    end else if (!pick_valid) begin
      if (found && free_port_found) begin
        pick_valid <= 1'b1;
        turn <= chosen + 2'd1;
      end
    end else if (reserve) begin
      pick_valid <= 1'b0;
    end
    if (!pick_valid) begin
      pick_vault <= chosen;
      pick_length <= head_length[chosen];
      pick_port <= free_port;
    end
  end

  // RESERVATION
  always_ff @(posedge clk) begin
    if (reset) begin
      alloc_ptr <= '0;
      used <= '0;
      room <= 1'b0;
    end else begin
      if (reserve) begin
        alloc_ptr <= alloc_ptr + PTR_W'(pick_length);
      end
      used <= alloc_ptr - release_ptr;
      room <= (used <= PTR_W'(PLACES - MARGIN));
    end
  end

  // STREAMING
  logic [1:0] take;

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      take[p] = active[p] && head_valid[vault[p]];
    end
    for (int v = 0; v < 4; v++) begin
      pop[v] = (take[0] && (vault[0] == 2'(v))) || (take[1] && (vault[1] == 2'(v)));
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      if (reset) begin
        active[p] <= 1'b0;
      end else if (reserve && (pick_port == 1'(p))) begin
        active[p] <= 1'b1;
      end else if (take[p] && (left[p] == 4'd1)) begin
        active[p] <= 1'b0;
      end
      if (reserve && (pick_port == 1'(p))) begin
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
      older <= active[!pick_port] ? !pick_port : pick_port;
    end
  end

  // PORT STAGE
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
  logic [1:0] busy;

  assign busy = active | stage_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_limit <= '0;
    end else if (busy[0] && busy[1]) begin
      write_limit <= start[older];
    end else if (busy[0]) begin
      write_limit <= start[0];
    end else if (busy[1]) begin
      write_limit <= start[1];
    end else begin
      write_limit <= alloc_ptr;
    end
  end

endmodule
