// Egress FLIT buffer of 1,024 places in four interleaved banks, read in order into the link FIFO.
module kvc_egress_buffer (
  input  logic              clk,
  input  logic              reset,
  input  logic [1:0]        port_valid,
  input  logic [1:0][10:0]  port_pos,
  input  logic [1:0][127:0] port_data,
  input  logic [10:0]       write_limit,
  output logic [10:0]       release_ptr,    // every place below it has left for the link
  input  logic              fifo_run,
  input  logic [3:0]        fifo_space,
  output logic              fifo_valid,
  output logic [256:0]      fifo_data        // {two FLITs, lane 1, lane 0}
);

  localparam int PTR_W = 11;
  localparam int COMMIT_DELAY = 8;

  // BANKS
  logic         slot_parity;
  logic [3:0]   read_request;
  logic [7:0]   read_addr;
  logic [127:0] bank_data [4];

  always_ff @(posedge clk) begin
    if (reset) begin
      slot_parity <= 1'b0;
    end else begin
      slot_parity <= !slot_parity;
    end
  end

  for (genvar m = 0; m < 4; m++) begin : g_bank
    kvc_buffer_bank #(
      .DEPTH(4)
    ) u_bank (
      .clk         (clk),
      .reset       (reset),
      .write_slot  (slot_parity == m[1]),
      .push_a_valid(port_valid[0] && (port_pos[0][1:0] == 2'(m))),
      .push_a_addr (port_pos[0][9:2]),
      .push_a_data (port_data[0]),
      .push_b_valid(port_valid[1] && (port_pos[1][1:0] == 2'(m))),
      .push_b_addr (port_pos[1][9:2]),
      .push_b_data (port_data[1]),
      .read_valid  (read_request[m]),
      .read_addr   (read_addr),
      .read_data   (bank_data[m])
    );
  end

  // READABLE LIMIT
  // Delayed past the longest wait in a bank write queue, four entries at two writers.
  logic [PTR_W-1:0] limit_delay [COMMIT_DELAY];
  logic [PTR_W-1:0] read_limit;

  always_ff @(posedge clk) begin
    if (reset) begin
      for (int i = 0; i < COMMIT_DELAY; i++) begin
        limit_delay[i] <= '0;
      end
    end else begin
      limit_delay[0] <= write_limit;
      for (int i = 1; i < COMMIT_DELAY; i++) begin
        limit_delay[i] <= limit_delay[i-1];
      end
    end
  end

  assign read_limit = limit_delay[COMMIT_DELAY-1];

  // READER
  // While the FIFO is stopped after a restart, every packet that becomes readable is released
  // unread, which drops the responses still in the egress path.
  logic [PTR_W-1:0] read_ptr;
  logic [PTR_W-1:0] ready_count;
  logic [PTR_W-1:0] ready_base;
  logic [1:0]       in_flight;
  logic             room;
  logic             read_first;
  logic             read_second;
  logic [1:0]       read_count;
  logic             captured_done;

  assign room = fifo_run && (fifo_space > {2'b00, in_flight});
  assign read_first = room && (read_ptr[1] == slot_parity) && (ready_count != '0);
  assign read_second = read_first && !read_ptr[0] && (ready_count[PTR_W-1:1] != '0);
  assign read_count = {1'b0, read_first} + {1'b0, read_second};
  assign read_addr = read_ptr[9:2];
  assign ready_base = read_limit - read_ptr;

  always_comb begin
    for (int m = 0; m < 4; m++) begin
      read_request[m] = (read_first && (read_ptr[1:0] == 2'(m))) || (read_second && (read_ptr[1:0] + 2'd1 == 2'(m)));
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      read_ptr <= '0;
      ready_count <= '0;
      in_flight <= '0;
    end else begin
      if (!fifo_run) begin
        read_ptr <= read_limit;
        ready_count <= '0;
      end else begin
        read_ptr <= read_second ? (read_ptr + PTR_W'(2)) : read_first ? (read_ptr + PTR_W'(1)) : read_ptr;
        ready_count <= (read_count == 2'd2) ? (ready_base - PTR_W'(2)) : (read_count == 2'd1) ? (ready_base - PTR_W'(1)) : ready_base;
      end
      in_flight <= in_flight + 2'(read_first) - 2'(captured_done);
    end
  end

  // READ RETURN
  logic [1:0]   issue_count [2];
  logic [1:0]   issue_bank [2];
  logic [1:0]   captured;
  logic [255:0] captured_data;

  always_ff @(posedge clk) begin
    if (reset) begin
      issue_count[0] <= '0;
      issue_count[1] <= '0;
      captured <= '0;
    end else begin
      issue_count[0] <= read_count;
      issue_count[1] <= issue_count[0];
      captured <= {issue_count[1] == 2'd2, issue_count[1] != 2'd0};
    end
    issue_bank[0] <= read_ptr[1:0];
    issue_bank[1] <= issue_bank[0];
    captured_data <= {bank_data[issue_bank[1] + 2'd1], bank_data[issue_bank[1]]};
  end

  // RELEASE
  // Places go back to the arbiter only for FLITs that entered the FIFO, or that were dropped.
  assign captured_done = captured[0];
  assign fifo_valid = captured[0] && fifo_run;
  assign fifo_data = {captured[1], captured_data};

  always_ff @(posedge clk) begin
    if (reset) begin
      release_ptr <= '0;
    end else if (!fifo_run) begin
      release_ptr <= read_limit;
    end else if (fifo_valid) begin
      release_ptr <= release_ptr + (captured[1] ? PTR_W'(2) : PTR_W'(1));
    end
  end

endmodule
