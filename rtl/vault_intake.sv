// Request intake: header decode, request checks, write-data realignment and window insert.
module vault_intake #(
  parameter int ENTRY_W = 6
) (
  input  logic                       ck_core,
  input  logic                       rst_n,
  input  logic                       dram_phase,

  // REQUEST PINS
  input  logic                       req_valid,
  output logic                       req_ready,
  input  logic [kvc_pkg::FLIT_W-1:0] req_data,
  input  logic                       req_last,

  // CONTROL STATUS, CK_DRAM
  input  logic                       init_done,
  input  logic                       free_valid,
  input  logic [ENTRY_W-1:0]         free_entry,
  input  logic                       wline_free_valid,
  input  logic [4:0]                 wline_free,

  // WINDOW INSERT
  output logic                       ins_valid,
  output logic [ENTRY_W-1:0]         ins_entry,
  output logic [1:0]                 ins_kind,
  output logic [2:0]                 ins_op,
  output logic [3:0]                 ins_bank,
  output logic [17:0]                ins_row,
  output logic [5:0]                 ins_col,
  output logic [1:0]                 ins_beats,
  output logic [27:0]                ins_line,
  output logic [4:0]                 ins_wline,

  // WRITE BUFFER AND HEADER WRITES
  output logic                       wbuf_wen,
  output logic [6:0]                 wbuf_waddr,
  output logic [127:0]               wbuf_wdata,
  output logic                       header_wen,
  output logic [5:0]                 header_waddr,
  output logic [63:0]                header_wdata,

  // MALFORMED REQUESTS TO RESPONSE
  output logic                       err_valid,
  output logic [kvc_pkg::TAG_W-1:0]  err_tag,
  output logic [kvc_pkg::ADDR_W-1:0] err_addr,
  input  logic                       err_pop
);

  import kvc_pkg::*;

  localparam int FLIT_DEPTH = 4;
  localparam int ERR_DEPTH = 2;

  // PIN REGISTERS
  logic                req_valid_q;
  logic [FLIT_W-1:0]   req_data_q;
  logic                req_last_q;
  logic                ready_prev;
  logic                init_done_q;

  always_ff @(posedge ck_core) begin
    req_valid_q <= req_valid;
    req_data_q <= req_data;
    req_last_q <= req_last;
  end

  always_ff @(posedge ck_core) begin
    if (!rst_n) begin
      ready_prev <= 1'b0;
      init_done_q <= 1'b0;
    end else begin
      ready_prev <= req_ready;
      if (dram_phase) begin
        init_done_q <= init_done;
      end
    end
  end

  // HEADER CHECKS
  // Every FLIT is checked as if it were a header while it sits in the pin register, so the queue
  // carries the results and the parser starts from registers.
  logic [HDR_W-1:0]    header_now;
  logic [7:0]          cmd_now;
  logic [3:0]          kind_now;
  logic [3:0]          detail_now;
  logic [5:0]          addr_now;
  logic [2:0]          end_beat_now;
  logic                header_ok_now;
  logic                has_data_now;
  logic                single_ok_now;

  assign header_now = req_data_q[HDR_W-1:0];
  assign cmd_now = hdr_cmd(header_now);
  assign kind_now = cmd_now[7:4];
  assign detail_now = cmd_now[3:0];
  assign addr_now = header_now[HDR_ADDR_LSB +: 6];
  assign end_beat_now = {1'b0, addr_now[5:4]} + {1'b0, detail_now[1:0]};
  assign has_data_now = (kind_now == KIND_WRITE) || (kind_now == KIND_ATOMIC);

  always_comb begin
    header_ok_now = 1'b0;
    if (addr_now[3:0] == 4'd0) begin
      case (kind_now)
        KIND_READ: begin
          header_ok_now = (detail_now < 4'd4) && (hdr_lng(header_now) == 4'd1) && (end_beat_now <= 3'd3);
        end
        KIND_WRITE: begin
          header_ok_now = (detail_now < 4'd4) && (hdr_lng(header_now) == detail_now + 4'd2) && (end_beat_now <= 3'd3);
        end
        KIND_ATOMIC: begin
          header_ok_now = (detail_now <= 4'd5) && (hdr_lng(header_now) == 4'd2);
        end
        default: begin
          header_ok_now = 1'b0;
        end
      endcase
    end
  end

  assign single_ok_now = header_ok_now && (hdr_lng(header_now) == 4'd1);

  // FLIT QUEUE
  logic                flit_push;
  logic                flit_pop;
  logic                flit_valid;
  logic [FLIT_W+3:0]   flit_head;
  logic [2:0]          flit_count;
  logic [2:0]          flit_count_next;
  logic [FLIT_W-1:0]   flit;
  logic                flit_last;
  logic                header_ok;
  logic                has_data;
  logic                single_ok;
  logic [HDR_W-1:0]    header;

  assign flit_push = req_valid_q && ready_prev;

  vault_fifo #(
    .WIDTH(FLIT_W + 4),
    .DEPTH(FLIT_DEPTH)
  ) u_flit_queue (
    .clk      (ck_core),
    .rst_n    (rst_n),
    .push     (flit_push),
    .push_data({header_ok_now, has_data_now, single_ok_now, req_last_q, req_data_q}),
    .pop      (flit_pop),
    .not_empty(flit_valid),
    .head     (flit_head),
    .count    (flit_count)
  );

  assign flit = flit_head[FLIT_W-1:0];
  assign flit_last = flit_head[FLIT_W];
  assign single_ok = flit_head[FLIT_W+1];
  assign has_data = flit_head[FLIT_W+2];
  assign header_ok = flit_head[FLIT_W+3];
  assign header = flit[HDR_W-1:0];

  // req_ready is a register, so it is raised only when the queue has room for the FLIT in the pin
  // register and for one more taken while ready is still high.
  assign flit_count_next = flit_count + 3'(flit_push) - 3'(flit_pop);

  always_ff @(posedge ck_core) begin
    if (!rst_n) begin
      req_ready <= 1'b0;
    end else begin
      req_ready <= init_done_q && ((flit_count_next + 3'(req_ready)) <= 3'(FLIT_DEPTH - 1));
    end
  end

  // PACKET STATE
  logic                in_packet;
  logic [2:0]          flit_index;   // saturates at 7
  logic [HDR_W-1:0]    packet_header;
  logic                packet_ok;
  logic                packet_line;  // holds a write-buffer line
  logic [4:0]          packet_wline;
  logic [63:0]         previous_high;

  logic [HDR_W-1:0]    current_header;
  logic [3:0]          packet_lng;
  logic                well_formed;
  logic                needs_line;
  logic                pend_valid;
  logic                err_full;
  logic                finish_space;
  logic                line_space;
  logic [4:0]          first_free_line;
  logic                line_available;

  assign current_header = in_packet ? packet_header : header;
  assign well_formed = in_packet ? (packet_ok && ({1'b0, flit_index} + 4'd1 == packet_lng)) : single_ok;
  assign needs_line = !in_packet && header_ok && has_data && !flit_last;

  assign finish_space = !flit_last || (well_formed ? !pend_valid : !err_full);
  assign line_space = !needs_line || line_available;
  assign flit_pop = flit_valid && finish_space && line_space;

  always_ff @(posedge ck_core) begin
    if (!rst_n) begin
      in_packet <= 1'b0;
      packet_line <= 1'b0;
    end else if (flit_pop) begin
      in_packet <= !flit_last;
      if (!in_packet) begin
        packet_line <= needs_line;
      end else if (flit_last) begin
        packet_line <= 1'b0;
      end
    end
  end

  always_ff @(posedge ck_core) begin
    if (flit_pop) begin
      previous_high <= flit[127:64];
      if (!in_packet) begin
        packet_header <= header;
        packet_lng <= hdr_lng(header);
        packet_ok <= header_ok;
        flit_index <= 3'd1;
        packet_wline <= first_free_line;
      end else if (flit_index != 3'd7) begin
        flit_index <= flit_index + 3'd1;
      end
    end
  end

  // WRITE DATA REALIGNMENT
  // Payload byte j is packet byte 8+j, so beat k is the upper half of FLIT k and the lower half of
  // FLIT k+1, and it is written when FLIT k+1 arrives.
  logic [2:0]          beat_index;
  logic [2:0]          packet_beats;
  logic [3:0]          packet_kind;
  logic [1:0]          packet_position;
  logic                write_beat;

  assign packet_kind = hdr_cmd(packet_header)[7:4];
  assign packet_beats = (packet_kind == KIND_ATOMIC) ? 3'd1 : ({1'b0, hdr_cmd(packet_header)[1:0]} + 3'd1);
  assign packet_position = hdr_addr(packet_header)[5:4];
  assign beat_index = flit_index - 3'd1;
  assign write_beat = flit_pop && in_packet && packet_ok && packet_line && (beat_index < packet_beats);

  always_ff @(posedge ck_core) begin
    if (!rst_n) begin
      wbuf_wen <= 1'b0;
    end else begin
      wbuf_wen <= write_beat;
    end
  end

  always_ff @(posedge ck_core) begin
    if (write_beat) begin
      wbuf_waddr <= {packet_wline, packet_position + beat_index[1:0]};
      wbuf_wdata <= {flit[63:0], previous_high};
    end
  end

  // WRITE-BUFFER LINE FREE LIST
  logic [WBUF_LINES-1:0] line_free_map;
  logic [WBUF_LINES-1:0] line_set;
  logic [WBUF_LINES-1:0] line_clear;
  logic                  drop_line;

  always_comb begin
    first_free_line = '0;
    for (int i = WBUF_LINES - 1; i >= 0; i--) begin
      if (line_free_map[i]) begin
        first_free_line = 5'(i);
      end
    end
  end

  assign line_available = |line_free_map;
  assign drop_line = flit_pop && flit_last && !well_formed && in_packet && packet_line;

  always_comb begin
    line_set = '0;
    line_clear = '0;
    if (dram_phase && wline_free_valid) begin
      line_set[wline_free] = 1'b1;
    end
    if (drop_line) begin
      line_set[packet_wline] = 1'b1;
    end
    if (flit_pop && needs_line) begin
      line_clear[first_free_line] = 1'b1;
    end
  end

  always_ff @(posedge ck_core) begin
    if (!rst_n) begin
      line_free_map <= '1;
    end else begin
      line_free_map <= (line_free_map & ~line_clear) | line_set;
    end
  end

  // PENDING INSERT
  logic [HDR_W-1:0]    pend_header;
  logic [4:0]          pend_wline;
  logic                take_pend;
  logic                do_insert;
  logic [3:0]          pend_kind;
  logic [2:0]          pend_detail;
  logic [ADDR_W-1:0]   pend_addr;

  assign take_pend = flit_pop && flit_last && well_formed;

  // A window that still shows the entry taken at the last ck_dram edge must not get it twice.
  assign do_insert = dram_phase && pend_valid && free_valid && !(ins_valid && (free_entry == ins_entry));

  always_ff @(posedge ck_core) begin
    if (!rst_n) begin
      pend_valid <= 1'b0;
    end else if (take_pend) begin
      pend_valid <= 1'b1;
    end else if (do_insert) begin
      pend_valid <= 1'b0;
    end
  end

  always_ff @(posedge ck_core) begin
    if (take_pend) begin
      pend_header <= current_header;
      pend_wline <= packet_wline;
    end
  end

  assign pend_kind = hdr_cmd(pend_header)[7:4];
  assign pend_detail = hdr_cmd(pend_header)[2:0];
  assign pend_addr = hdr_addr(pend_header);

  // WINDOW INSERT, HELD FOR ONE CK_DRAM CYCLE
  always_ff @(posedge ck_core) begin
    if (!rst_n) begin
      ins_valid <= 1'b0;
    end else if (dram_phase) begin
      ins_valid <= do_insert;
    end
  end

  always_ff @(posedge ck_core) begin
    if (do_insert) begin
      ins_entry <= free_entry;
      ins_kind <= (pend_kind == KIND_ATOMIC) ? 2'd2 : ((pend_kind == KIND_WRITE) ? 2'd1 : 2'd0);
      ins_op <= (pend_kind == KIND_ATOMIC) ? pend_detail : 3'd0;
      ins_bank <= addr_bank(pend_addr);
      ins_row <= addr_row(pend_addr);
      ins_col <= addr_col(pend_addr);
      ins_beats <= (pend_kind == KIND_ATOMIC) ? 2'd0 : pend_detail[1:0];
      ins_line <= addr_line(pend_addr);
      ins_wline <= pend_wline;
    end
  end

  // HEADER STORE
  always_ff @(posedge ck_core) begin
    if (!rst_n) begin
      header_wen <= 1'b0;
    end else begin
      header_wen <= do_insert;
    end
  end

  always_ff @(posedge ck_core) begin
    if (do_insert) begin
      header_waddr <= 6'(free_entry);
      header_wdata <= pend_header;
    end
  end

  // MALFORMED REQUESTS
  logic                err_push;
  logic [1:0]          err_count;
  logic [TAG_W+ADDR_W-1:0] err_head;

  assign err_push = flit_pop && flit_last && !well_formed;
  assign err_full = (err_count == 2'(ERR_DEPTH));

  vault_fifo #(
    .WIDTH(TAG_W + ADDR_W),
    .DEPTH(ERR_DEPTH)
  ) u_err_queue (
    .clk      (ck_core),
    .rst_n    (rst_n),
    .push     (err_push),
    .push_data({hdr_tag(current_header), hdr_addr(current_header)}),
    .pop      (err_pop),
    .not_empty(err_valid),
    .head     (err_head),
    .count    (err_count)
  );

  assign err_tag = err_head[ADDR_W +: TAG_W];
  assign err_addr = err_head[ADDR_W-1:0];

endmodule
