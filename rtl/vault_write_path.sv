// Write-buffer reads for DRAM writes, forwards and atomic operands, and the TSV write data.
module vault_write_path #(
  parameter int ENTRY_W = 6
) (
  input  logic               ck_dram,
  input  logic               rst_n,

  // PICK, CYCLE 0
  input  logic               pick_valid,
  input  logic [1:0]         pick_kind,
  input  logic [ENTRY_W-1:0] pick_entry,
  input  logic [1:0]         pick_position,
  input  logic [1:0]         pick_beats,
  input  logic [4:0]         pick_wline,
  input  logic [4:0]         pick_rline,
  input  logic               pick_atomic,

  // WRITE BUFFER READ PORT
  output logic               wbuf_ren,
  output logic [6:0]         wbuf_raddr,
  input  logic [127:0]       wbuf_rdata,

  // ATOMIC UNIT
  input  logic [127:0]       atomic_result,
  input  logic [4:0]         atomic_rline,
  input  logic               atomic_corrected,
  output logic               operand_valid,
  output logic [127:0]       wbuf_beat,

  // FORWARD WRITES INTO THE READ RETURN
  output logic               forward_valid,
  output logic [6:0]         forward_waddr,
  output logic               forward_last,
  output logic [ENTRY_W-1:0] forward_entry,

  // PICK-TIME COMPLETIONS
  output logic               pick_done_valid,
  output logic [ENTRY_W-1:0] pick_done_entry,
  output logic [4:0]         pick_done_rline,
  output logic [2:0]         pick_done_errstat,

  // TSV
  output logic [143:0]       tsv_wdata
);

  localparam logic [1:0] PICK_READ = 2'd0;
  localparam logic [1:0] PICK_WRITE = 2'd1;
  localparam logic [1:0] PICK_FORWARD = 2'd2;
  localparam logic [1:0] PICK_ATOMIC_WRITE = 2'd3;

  localparam logic [1:0] BEAT_WRITE = 2'd0;
  localparam logic [1:0] BEAT_FORWARD = 2'd1;
  localparam logic [1:0] BEAT_OPERAND = 2'd2;

  // BURST STATE
  logic               burst_active;
  logic [1:0]         burst_left;
  logic [1:0]         burst_kind;
  logic [4:0]         burst_wline;
  logic [1:0]         burst_position;
  logic [4:0]         burst_rline;
  logic [ENTRY_W-1:0] burst_entry;

  logic               picked;
  logic               pick_reads;

  assign picked = pick_valid;
  assign pick_reads = picked && ((pick_kind == PICK_WRITE) || (pick_kind == PICK_FORWARD) ||
                                 ((pick_kind == PICK_READ) && pick_atomic));

  always_ff @(posedge ck_dram) begin
    if (!rst_n) begin
      burst_active <= 1'b0;
    end else if (picked && ((pick_kind == PICK_WRITE) || (pick_kind == PICK_FORWARD))) begin
      burst_active <= (pick_beats != 2'd0);
    end else if (burst_active) begin
      burst_active <= (burst_left != 2'd1);
    end
  end

  always_ff @(posedge ck_dram) begin
    if (picked && ((pick_kind == PICK_WRITE) || (pick_kind == PICK_FORWARD))) begin
      burst_left <= pick_beats;
      burst_kind <= (pick_kind == PICK_WRITE) ? BEAT_WRITE : BEAT_FORWARD;
      burst_wline <= pick_wline;
      burst_position <= pick_position + 2'd1;
      burst_rline <= pick_rline;
      burst_entry <= pick_entry;
    end else if (burst_active) begin
      burst_left <= burst_left - 2'd1;
      burst_position <= burst_position + 2'd1;
    end
  end

  // READ ISSUE
  logic               issue_valid;
  logic [1:0]         issue_kind;
  logic [1:0]         issue_position;
  logic [4:0]         issue_rline;
  logic               issue_last;
  logic [ENTRY_W-1:0] issue_entry;

  always_comb begin
    wbuf_ren = 1'b0;
    wbuf_raddr = {burst_wline, burst_position};
    issue_valid = 1'b0;
    issue_kind = burst_kind;
    issue_position = burst_position;
    issue_rline = burst_rline;
    issue_last = (burst_left == 2'd1);
    issue_entry = burst_entry;
    if (pick_reads) begin
      wbuf_ren = 1'b1;
      wbuf_raddr = {pick_wline, pick_position};
      issue_valid = 1'b1;
      issue_position = pick_position;
      issue_rline = pick_rline;
      issue_entry = pick_entry;
      issue_last = (pick_beats == 2'd0);
      case (pick_kind)
        PICK_WRITE: issue_kind = BEAT_WRITE;
        PICK_FORWARD: issue_kind = BEAT_FORWARD;
        default: issue_kind = BEAT_OPERAND;
      endcase
    end else if (burst_active) begin
      wbuf_ren = 1'b1;
      issue_valid = 1'b1;
    end
  end

  // DATA STAGE
  logic               stage_valid;
  logic [1:0]         stage_kind;
  logic [1:0]         stage_position;
  logic [4:0]         stage_rline;
  logic               stage_last;
  logic [ENTRY_W-1:0] stage_entry;

  always_ff @(posedge ck_dram) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= issue_valid;
    end
  end

  always_ff @(posedge ck_dram) begin
    if (issue_valid) begin
      stage_kind <= issue_kind;
      stage_position <= issue_position;
      stage_rline <= issue_rline;
      stage_last <= issue_last;
      stage_entry <= issue_entry;
    end
  end

  assign wbuf_beat = wbuf_rdata;
  assign operand_valid = stage_valid && (stage_kind == BEAT_OPERAND);
  assign forward_valid = stage_valid && (stage_kind == BEAT_FORWARD);
  assign forward_waddr = {stage_rline, stage_position};
  assign forward_last = stage_last;
  assign forward_entry = stage_entry;

  // ATOMIC RESULT STAGE
  // The result beat has its own stage, because the scheduler may pick an atomic write while a
  // forward still reads the write buffer. The data bus rules keep it apart from DRAM write beats.
  logic result_valid;

  always_ff @(posedge ck_dram) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= picked && (pick_kind == PICK_ATOMIC_WRITE);
    end
  end

  // ENCODE
  logic [127:0] write_beat;
  logic [143:0] codewords;
  logic         drive_beat;

  assign drive_beat = result_valid || (stage_valid && (stage_kind == BEAT_WRITE));
  assign write_beat = result_valid ? atomic_result : wbuf_rdata;

  vault_secded_encode u_encode_low (
    .data    (write_beat[63:0]),
    .codeword(codewords[71:0])
  );

  vault_secded_encode u_encode_high (
    .data    (write_beat[127:64]),
    .codeword(codewords[143:72])
  );

  always_ff @(posedge ck_dram) begin
    if (drive_beat) begin
      tsv_wdata <= codewords;
    end
  end

  // PICK-TIME COMPLETIONS
  always_ff @(posedge ck_dram) begin
    if (!rst_n) begin
      pick_done_valid <= 1'b0;
    end else begin
      pick_done_valid <= picked && ((pick_kind == PICK_WRITE) || (pick_kind == PICK_ATOMIC_WRITE));
    end
  end

  always_ff @(posedge ck_dram) begin
    if (picked) begin
      pick_done_entry <= pick_entry;
      pick_done_rline <= atomic_rline;
      pick_done_errstat <= {2'b00, (pick_kind == PICK_ATOMIC_WRITE) && atomic_corrected};
    end
  end

endmodule
