// Response packets: completion intake, header and read-return reads, FLIT assembly on rsp_*.
module vault_response #(
  parameter int ENTRY_W = 6
) (
  input  logic                       ck_core,
  input  logic                       rst_n,
  input  logic                       dram_phase,
  input  logic                       scan_en,

  // RESPONSE PINS
  output logic                       rsp_valid,
  input  logic                       rsp_ready,
  output logic [kvc_pkg::FLIT_W-1:0] rsp_data,
  output logic                       rsp_last,

  // COMPLETIONS, CK_DRAM
  input  logic                       done_valid,
  input  logic [ENTRY_W+7:0]         done_head,  // entry, rline, errstat
  output logic                       done_pop,

  // MALFORMED REQUESTS
  input  logic                       err_valid,
  input  logic [kvc_pkg::TAG_W-1:0]  err_tag,
  input  logic [kvc_pkg::ADDR_W-1:0] err_addr,
  output logic                       err_pop,

  // MEMORY READ PORTS
  output logic                       header_ren,
  output logic [5:0]                 header_raddr,
  input  logic [63:0]                header_rdata,
  output logic                       rret_ren,
  output logic [6:0]                 rret_raddr,
  input  logic [127:0]               rret_rdata,

  // RELEASES, HELD FOR ONE CK_DRAM CYCLE
  output logic                       release_valid,
  output logic [ENTRY_W-1:0]         release_entry,
  output logic                       rline_release_valid,
  output logic [4:0]                 rline_release
);

  import kvc_pkg::*;

  localparam int OUT_DEPTH = 4;

  // COMPLETION CAPTURE
  localparam logic [1:0] SLOT_EMPTY = 2'd0;
  localparam logic [1:0] SLOT_READ = 2'd1;
  localparam logic [1:0] SLOT_READY = 2'd2;

  logic [1:0]         slot_state;
  logic [ENTRY_W-1:0] slot_entry;
  logic [4:0]         slot_rline;
  logic [2:0]         slot_errstat;
  logic               slot_move;
  logic               slot_take;
  logic               job_free;
  logic               entry_queue_full;

  assign slot_move = (slot_state == SLOT_READY) && job_free && !entry_queue_full;
  assign slot_take = dram_phase && done_valid && ((slot_state == SLOT_EMPTY) || slot_move);

  always_ff @(posedge ck_core) begin
    if (!rst_n) begin
      done_pop <= 1'b0;
    end else if (dram_phase) begin
      done_pop <= slot_take;
    end
  end

  always_ff @(posedge ck_core) begin
    if (!rst_n) begin
      slot_state <= SLOT_EMPTY;
    end else if (slot_take) begin
      slot_state <= SLOT_READ;
    end else if (slot_state == SLOT_READ) begin
      slot_state <= SLOT_READY;
    end else if (slot_move) begin
      slot_state <= SLOT_EMPTY;
    end
  end

  always_ff @(posedge ck_core) begin
    if (slot_take) begin
      slot_entry <= done_head[ENTRY_W+7:8];
      slot_rline <= done_head[7:3];
      slot_errstat <= done_head[2:0];
    end
  end

  assign header_ren = (slot_state == SLOT_READ);
  assign header_raddr = 6'(slot_entry);

  // JOB BUILD
  logic [7:0]        request_cmd;
  logic [3:0]        request_kind;
  logic [7:0]        response_cmd;
  logic [3:0]        response_lng;
  logic [2:0]        response_beats;
  logic              load_error;

  assign request_cmd = hdr_cmd(header_rdata);
  assign request_kind = request_cmd[7:4];

  always_comb begin
    case (request_kind)
      KIND_READ: begin
        response_cmd = {KIND_READ_RSP, request_cmd[3:0]};
        response_lng = 4'd2 + {2'b00, request_cmd[1:0]};
        response_beats = 3'd1 + {1'b0, request_cmd[1:0]};
      end
      KIND_ATOMIC: begin
        response_cmd = {KIND_ATOMIC_RSP, 4'h0};
        response_lng = 4'd2;
        response_beats = 3'd1;
      end
      default: begin
        response_cmd = {KIND_WRITE_RSP, 4'h0};
        response_lng = 4'd1;
        response_beats = 3'd0;
      end
    endcase
  end

  assign load_error = job_free && !slot_move && err_valid;
  assign err_pop = load_error;

  // EMITTER
  logic              job_valid;
  logic [HDR_W-1:0]  job_header;
  logic [7:0]        job_errstat;
  logic [2:0]        job_beats;
  logic [1:0]        job_position;
  logic [4:0]        job_rline;
  logic [2:0]        job_flit;
  logic              job_finish;
  logic              issue;
  logic              issue_read;
  logic              issue_last;
  logic              rline_queue_full;
  logic [2:0]        out_count;

  logic              flit_valid;
  logic              flit_first;
  logic              flit_last;
  logic              flit_read;
  logic [HDR_W-1:0]  flit_header;
  logic [7:0]        flit_errstat;
  logic [63:0]       previous_high;

  assign issue_read = (job_flit < job_beats);
  assign issue_last = (job_flit == job_beats);
  assign issue = job_valid && ((out_count + 3'(flit_valid)) < 3'(OUT_DEPTH)) &&
                 !(issue_read && (job_flit + 3'd1 == job_beats) && rline_queue_full);
  assign job_finish = issue && issue_last;
  assign job_free = !job_valid || job_finish;

  assign rret_ren = issue && issue_read;
  assign rret_raddr = {job_rline, job_position + job_flit[1:0]};

  always_ff @(posedge ck_core) begin
    if (!rst_n) begin
      job_valid <= 1'b0;
    end else if (slot_move || load_error) begin
      job_valid <= 1'b1;
    end else if (job_finish) begin
      job_valid <= 1'b0;
    end
  end

  always_ff @(posedge ck_core) begin
    if (slot_move) begin
      job_header <= make_header(response_cmd, response_lng, hdr_tag(header_rdata), hdr_addr(header_rdata));
      job_errstat <= {5'd0, slot_errstat};
      job_beats <= response_beats;
      job_position <= hdr_addr(header_rdata)[5:4];
      job_rline <= slot_rline;
      job_flit <= 3'd0;
    end else if (load_error) begin
      job_header <= make_header({KIND_ERROR_RSP, 4'h0}, 4'd1, err_tag, err_addr);
      job_errstat <= 8'(1 << ERR_MALFORMED);
      job_beats <= 3'd0;
      job_flit <= 3'd0;
    end else if (issue) begin
      job_flit <= job_flit + 3'd1;
    end
  end

  // FLIT ASSEMBLY
  // The payload starts 8 bytes into the packet, so FLIT k carries the upper half of beat k-1 and
  // the lower half of beat k.
  logic [FLIT_W-1:0] flit;

  always_ff @(posedge ck_core) begin
    if (!rst_n) begin
      flit_valid <= 1'b0;
    end else begin
      flit_valid <= issue;
    end
  end

  always_ff @(posedge ck_core) begin
    if (issue) begin
      flit_first <= (job_flit == 3'd0);
      flit_last <= issue_last;
      flit_read <= issue_read;
      flit_header <= job_header;
      flit_errstat <= job_errstat;
    end
  end

  always_ff @(posedge ck_core) begin
    if (flit_valid && flit_read) begin
      previous_high <= rret_rdata[127:64];
    end
  end

  assign flit[63:0] = flit_first ? flit_header : previous_high;
  assign flit[127:64] = flit_last ? {56'd0, flit_errstat} : rret_rdata[63:0];

  // OUTPUT QUEUE AND PINS
  // A FLIT must stay on the pins until it is taken, so rsp_ready acts in its own cycle. It drives
  // only the clock gate of the output register and the queue pop, because a 129-bit enable tree
  // does not fit in the input budget.
  logic              out_valid;
  logic [FLIT_W:0]   out_head;
  logic              advance;
  logic              send;
  logic              output_clock;

  vault_fifo #(
    .WIDTH(FLIT_W + 1),
    .DEPTH(OUT_DEPTH)
  ) u_out_queue (
    .clk      (ck_core),
    .rst_n    (rst_n),
    .push     (flit_valid),
    .push_data({flit_last, flit}),
    .pop      (send),
    .not_empty(out_valid),
    .head     (out_head),
    .count    (out_count)
  );

  assign advance = !rsp_valid || rsp_ready;
  assign send = advance && out_valid;

  always_ff @(posedge ck_core) begin
    if (!rst_n) begin
      rsp_valid <= 1'b0;
      rsp_last <= 1'b0;
    end else if (advance) begin
      rsp_valid <= out_valid;
      rsp_last <= out_valid && out_head[FLIT_W];
    end
  end

  kvc_clock_gate u_output_gate (
    .clk        (ck_core),
    .enable     (advance),
    .test_enable(scan_en),
    .gclk       (output_clock)
  );

  always_ff @(posedge output_clock) begin
    rsp_data <= out_head[FLIT_W-1:0];
  end

  // RELEASES
  logic               entry_queue_valid;
  logic [ENTRY_W-1:0] entry_queue_head;
  logic [1:0]         entry_queue_count;
  logic               entry_queue_pop;
  logic               rline_queue_valid;
  logic [4:0]         rline_queue_head;
  logic [1:0]         rline_queue_count;
  logic               rline_queue_pop;
  logic               rline_push;

  assign entry_queue_full = (entry_queue_count == 2'd2);
  assign rline_queue_full = (rline_queue_count == 2'd2);
  assign entry_queue_pop = dram_phase && entry_queue_valid;
  assign rline_queue_pop = dram_phase && rline_queue_valid;
  assign rline_push = rret_ren && (job_flit + 3'd1 == job_beats);

  vault_fifo #(
    .WIDTH(ENTRY_W),
    .DEPTH(2)
  ) u_entry_release (
    .clk      (ck_core),
    .rst_n    (rst_n),
    .push     (slot_move),
    .push_data(slot_entry),
    .pop      (entry_queue_pop),
    .not_empty(entry_queue_valid),
    .head     (entry_queue_head),
    .count    (entry_queue_count)
  );

  vault_fifo #(
    .WIDTH(5),
    .DEPTH(2)
  ) u_rline_release (
    .clk      (ck_core),
    .rst_n    (rst_n),
    .push     (rline_push),
    .push_data(job_rline),
    .pop      (rline_queue_pop),
    .not_empty(rline_queue_valid),
    .head     (rline_queue_head),
    .count    (rline_queue_count)
  );

  always_ff @(posedge ck_core) begin
    if (!rst_n) begin
      release_valid <= 1'b0;
      rline_release_valid <= 1'b0;
    end else if (dram_phase) begin
      release_valid <= entry_queue_valid;
      rline_release_valid <= rline_queue_valid;
    end
  end

  always_ff @(posedge ck_core) begin
    if (entry_queue_pop) begin
      release_entry <= entry_queue_head;
    end
    if (rline_queue_pop) begin
      rline_release <= rline_queue_head;
    end
  end

endmodule
