// Ingress FLIT buffer of 1,024 places in four interleaved banks, with the credit return counters.
module kvc_ingress_buffer (
  input  logic         clk,
  input  logic         reset,
  input  logic         fifo_up,
  input  logic         fifo_valid,
  input  logic [256:0] fifo_data,        // {two FLITs, lane 1, lane 0}
  output logic         fifo_pop,
  output logic [10:0]  free_gray0,
  output logic [10:0]  free_gray1,
  output logic [1:0]   out_valid,        // lane 1 only with lane 0
  output logic [255:0] out_data,
  input  logic [1:0]   out_returned,     // switch queue places freed, as read credits
  input  logic [3:0]   out_remaining,    // FLITs of the switch's current packet not yet read
  input  logic         vaults_empty,
  input  logic         egress_empty,
  output logic         drain             // holds both link FIFOs stopped after a restart
);

  import kvc_pkg::*;

  localparam int PTR_W = 11;
  localparam int PLACES = 1024;
  localparam int COMMIT_DELAY = 6;
  localparam int QUEUE_SLOTS = 16;

  function automatic logic [3:0] packet_length(input logic [63:0] header);
    logic [3:0] length;
    length = hdr_lng(header);
    return ((length == 4'd0) || (length > 4'(MAX_FLITS))) ? 4'd1 : length;
  endfunction

  // INPUT REGISTER
  logic         in_valid;
  logic         in_two;
  logic [255:0] in_data;

  assign fifo_pop = fifo_valid;

  always_ff @(posedge clk) begin
    if (reset || !fifo_up) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= fifo_valid;
    end
    in_two <= fifo_data[256];
    in_data <= fifo_data[255:0];
  end

  // PACKET FRAMING
  // Only whole packets become readable. A stop of the FIFO, which every link restart causes, rolls
  // the write pointer back to the end of the last whole packet, so the cut packet is dropped.
  logic [PTR_W-1:0] write_ptr;
  logic [PTR_W-1:0] commit_ptr;
  logic [PTR_W-1:0] write_next;
  logic [PTR_W-1:0] write_second;
  logic [3:0]       remaining;
  logic [3:0]       rem_lane0;
  logic [3:0]       rem_lane1;
  logic             end_lane0;
  logic             end_lane1;
  logic             write_lane0;
  logic             write_lane1;
  logic             read_hold;
  logic             trim;
  logic [PTR_W-1:0] trim_ptr;

  assign write_next = write_ptr + PTR_W'(1);
  assign write_second = write_ptr + PTR_W'(2);
  assign rem_lane0 = (remaining == 4'd0) ? (packet_length(in_data[63:0]) - 4'd1) : (remaining - 4'd1);
  assign end_lane0 = (rem_lane0 == 4'd0);
  assign rem_lane1 = end_lane0 ? (packet_length(in_data[191:128]) - 4'd1) : (rem_lane0 - 4'd1);
  assign end_lane1 = (rem_lane1 == 4'd0);
  assign write_lane0 = in_valid;
  assign write_lane1 = in_valid && in_two;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_ptr <= '0;
      commit_ptr <= '0;
      remaining <= '0;
    end else if (trim) begin
      write_ptr <= trim_ptr;
      commit_ptr <= trim_ptr;
      remaining <= '0;
    end else if (!fifo_up) begin
      write_ptr <= commit_ptr;
      remaining <= '0;
    end else if (in_valid) begin
      write_ptr <= in_two ? write_second : write_next;
      remaining <= in_two ? rem_lane1 : rem_lane0;
      if (in_two && end_lane1) begin
        commit_ptr <= write_second;
      end else if (end_lane0) begin
        commit_ptr <= write_next;
      end
    end
  end

  // BANKS
  logic         slot_parity;
  logic [3:0]   push_valid;
  logic [7:0]   push_addr [4];
  logic [127:0] push_data [4];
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

  always_comb begin
    for (int m = 0; m < 4; m++) begin
      push_valid[m] = (write_lane0 && (write_ptr[1:0] == 2'(m))) || (write_lane1 && (write_next[1:0] == 2'(m)));
      push_addr[m] = (write_ptr[1:0] == 2'(m)) ? write_ptr[9:2] : write_next[9:2];
      push_data[m] = (write_ptr[1:0] == 2'(m)) ? in_data[127:0] : in_data[255:128];
    end
  end

  for (genvar m = 0; m < 4; m++) begin : g_bank
    kvc_buffer_bank #(
      .DEPTH(2)
    ) u_bank (
      .clk         (clk),
      .reset       (reset),
      .write_slot  (slot_parity == m[1]),
      .push_a_valid(push_valid[m]),
      .push_a_addr (push_addr[m]),
      .push_a_data (push_data[m]),
      .push_b_valid(1'b0),
      .push_b_addr ('0),
      .push_b_data ('0),
      .read_valid  (read_request[m]),
      .read_addr   (read_addr),
      .read_data   (bank_data[m])
    );
  end

  // READABLE LIMIT
  // The commit pointer is delayed past the longest wait in a bank write queue, so every place below the
  // delayed pointer is already in its SRAM.
  logic [PTR_W-1:0] commit_delay [COMMIT_DELAY];
  logic [PTR_W-1:0] read_limit;

  always_ff @(posedge clk) begin
    if (reset) begin
      for (int i = 0; i < COMMIT_DELAY; i++) begin
        commit_delay[i] <= '0;
      end
    end else begin
      commit_delay[0] <= trim ? trim_ptr : commit_ptr;
      for (int i = 1; i < COMMIT_DELAY; i++) begin
        commit_delay[i] <= trim ? trim_ptr : commit_delay[i-1];
      end
    end
  end

  assign read_limit = commit_delay[COMMIT_DELAY-1];

  // READER
  // A bank in its write slot now has its read slot next cycle, so requests go to the pair whose
  // upper index bit equals the parity. Two FLITs are read together only from one aligned pair.
  logic [PTR_W-1:0] read_ptr;
  logic [PTR_W-1:0] read_ptr_next;
  logic [PTR_W-1:0] ready_count;
  logic [PTR_W-1:0] ready_base;
  logic [4:0]       credits;
  logic             read_first;
  logic             read_second;
  logic [1:0]       read_count;

  assign read_first = !read_hold && (read_ptr[1] == slot_parity) && (ready_count != '0) && (credits != '0);
  assign read_second = read_first && !read_ptr[0] && (ready_count[PTR_W-1:1] != '0) && (credits[4:1] != '0);
  assign read_count = {1'b0, read_first} + {1'b0, read_second};
  assign read_ptr_next = read_second ? (read_ptr + PTR_W'(2)) : read_first ? (read_ptr + PTR_W'(1)) : read_ptr;
  assign ready_base = read_limit - read_ptr;
  assign read_addr = read_ptr[9:2];

  always_comb begin
    for (int m = 0; m < 4; m++) begin
      read_request[m] = (read_first && (read_ptr[1:0] == 2'(m))) || (read_second && (read_ptr[1:0] + 2'd1 == 2'(m)));
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      read_ptr <= '0;
      ready_count <= '0;
      credits <= 5'(QUEUE_SLOTS);
    end else begin
      read_ptr <= read_ptr_next;
      ready_count <= (read_count == 2'd2) ? (ready_base - PTR_W'(2)) : (read_count == 2'd1) ? (ready_base - PTR_W'(1)) : ready_base;
      credits <= credits - 5'(read_count) + 5'(out_returned);
    end
  end

  // READ RETURN
  logic [1:0] issue_count [2];
  logic [1:0] issue_bank [2];

  always_ff @(posedge clk) begin
    if (reset) begin
      issue_count[0] <= '0;
      issue_count[1] <= '0;
      out_valid <= '0;
    end else begin
      issue_count[0] <= read_count;
      issue_count[1] <= issue_count[0];
      out_valid <= {issue_count[1] == 2'd2, issue_count[1] != 2'd0};
    end
    issue_bank[0] <= read_ptr[1:0];
    issue_bank[1] <= issue_bank[0];
    out_data <= {bank_data[issue_bank[1] + 2'd1], bank_data[issue_bank[1]]};
  end

  // CREDIT COUNTERS
  // Freed places queue up in a pending count. Each Gray counter steps by at most one a cycle, so every
  // value the link side samples is a code either side of one step. While the FIFO is stopped both
  // counters sit at zero and the pending count is the whole free space, which the link side receives
  // again once the FIFO runs.
  logic [PTR_W-1:0] pending;
  logic [PTR_W-1:0] free_space;
  logic [PTR_W-1:0] freed0;
  logic [PTR_W-1:0] freed1;
  logic             step0;
  logic             step1;

  assign free_space = PTR_W'(PLACES) - (commit_ptr - read_ptr);
  assign step0 = (pending != '0);
  assign step1 = (pending[PTR_W-1:1] != '0);

  always_ff @(posedge clk) begin
    if (reset) begin
      pending <= PTR_W'(PLACES);
      freed0 <= '0;
      freed1 <= '0;
      free_gray0 <= '0;
      free_gray1 <= '0;
    end else if (!fifo_up) begin
      pending <= free_space + PTR_W'(read_count);
      freed0 <= '0;
      freed1 <= '0;
      free_gray0 <= '0;
      free_gray1 <= '0;
    end else begin
      pending <= pending + PTR_W'(read_count) - PTR_W'(step0) - PTR_W'(step1);
      freed0 <= freed0 + PTR_W'(step0);
      freed1 <= freed1 + PTR_W'(step1);
      free_gray0 <= (freed0 + PTR_W'(step0)) ^ ((freed0 + PTR_W'(step0)) >> 1);
      free_gray1 <= (freed1 + PTR_W'(step1)) ^ ((freed1 + PTR_W'(step1)) >> 1);
    end
  end

  // RESTART DRAIN
  // A stop of the link FIFO starts a drain, which holds both FIFOs stopped until every request taken
  // before the restart has been answered and its response dropped. The reader first stops and lets
  // its reads reach the switch. The switch's framing count then gives the end of the packet that is
  // being read, which is finished, and every packet after it is dropped from the buffer.
  localparam logic [1:0] DRAIN_WAIT = 2'd0;
  localparam logic [1:0] DRAIN_SETTLE = 2'd1;
  localparam logic [1:0] DRAIN_FINISH = 2'd2;

  logic       fifo_up_q;
  logic [1:0] drain_step;
  logic       ingress_empty;
  logic       reads_idle;

  assign reads_idle = (issue_count[0] == 2'd0) && (issue_count[1] == 2'd0) && (out_valid == 2'b00);
  assign read_hold = drain && (drain_step != DRAIN_FINISH);
  assign trim = drain && (drain_step == DRAIN_WAIT) && reads_idle;
  assign trim_ptr = read_ptr + PTR_W'(out_remaining);

  // The empty flags of all three units are registers of the state one cycle back, so a request
  // that moves between units in that cycle is still seen by one of them.
  always_ff @(posedge clk) begin
    if (reset) begin
      fifo_up_q <= 1'b0;
      ingress_empty <= 1'b1;
      drain <= 1'b0;
      drain_step <= DRAIN_FINISH;
    end else begin
      fifo_up_q <= fifo_up;
      ingress_empty <= (read_ptr == commit_ptr) && reads_idle;
      if (fifo_up_q && !fifo_up) begin
        drain <= 1'b1;
        drain_step <= DRAIN_WAIT;
      end else if (trim) begin
        drain_step <= DRAIN_SETTLE;
      end else if (drain_step == DRAIN_SETTLE) begin
        drain_step <= DRAIN_FINISH;
      end else if ((drain_step == DRAIN_FINISH) && ingress_empty && vaults_empty && egress_empty) begin
        drain <= 1'b0;
      end
    end
  end

endmodule
