// TSV read data, SEC-DED correction, read-return writes and read completions.
module vault_read_path #(
  parameter int ENTRY_W = 6
) (
  input  logic               ck_dram,
  input  logic               rst_n,

  // TSV
  input  logic [143:0]       tsv_rdata,
  input  logic               tsv_rdata_valid,

  // PICK, CYCLE 0
  input  logic               pick_valid,
  input  logic [1:0]         pick_kind,
  input  logic [ENTRY_W-1:0] pick_entry,
  input  logic [1:0]         pick_position,
  input  logic [1:0]         pick_beats,
  input  logic [4:0]         pick_rline,
  input  logic               pick_atomic,

  // FORWARDS FROM THE WRITE PATH
  input  logic               forward_valid,
  input  logic [6:0]         forward_waddr,
  input  logic               forward_last,
  input  logic [ENTRY_W-1:0] forward_entry,
  input  logic [127:0]       forward_data,

  // READ RETURN WRITE PORT
  output logic               rret_wen,
  output logic [6:0]         rret_waddr,
  output logic [127:0]       rret_wdata,

  // OLD VALUE TO THE ATOMIC UNIT
  output logic               old_valid,
  output logic [127:0]       old_data,
  output logic               old_corrected,
  output logic               old_uncorrectable,

  // DATA COMPLETIONS
  output logic               data_done_valid,
  output logic [ENTRY_W-1:0] data_done_entry,
  output logic [4:0]         data_done_rline,
  output logic [2:0]         data_done_errstat,

  // ECC EVENTS, CODEWORDS PER CYCLE
  output logic [1:0]         ecc_corrected_inc,
  output logic [1:0]         ecc_uncorrected_inc
);

  localparam int OUTSTANDING = 32;
  localparam int QUEUE_DEPTH = 4;
  localparam int STARTUP_CYCLES = kvc_pkg::RL_MAX + 4;
  localparam int BEAT_TAG_W = ENTRY_W + 5 + 2 + 1 + 1;  // entry, rline, position, last, atomic
  localparam int READ_W = ENTRY_W + 5 + 2 + 2 + 1; // entry, rline, position, beats, atomic

  // PIN REGISTERS
  logic [143:0] rdata_q;
  logic         rdata_valid_q;

  always_ff @(posedge ck_dram) begin
    rdata_q <= tsv_rdata;
  end

  always_ff @(posedge ck_dram) begin
    if (!rst_n) begin
      rdata_valid_q <= 1'b0;
    end else begin
      rdata_valid_q <= tsv_rdata_valid;
    end
  end

  // STARTUP GUARD
  // Beats left over from before the reset are dropped for the longest read latency and margin.
  logic [5:0] startup_count;
  logic       accepting;

  assign accepting = (startup_count == 6'(STARTUP_CYCLES));

  always_ff @(posedge ck_dram) begin
    if (!rst_n) begin
      startup_count <= '0;
    end else if (!accepting) begin
      startup_count <= startup_count + 6'd1;
    end
  end

  // OUTSTANDING READS
  logic              read_push;
  logic              read_pop;
  logic              read_waiting;
  logic [READ_W-1:0] read_head;

  logic [ENTRY_W-1:0] head_entry;
  logic [4:0]         head_rline;
  logic [1:0]         head_position;
  logic [1:0]         head_beats;
  logic               head_atomic;
  logic [1:0]         beat_count;
  logic               beat_valid;
  logic               beat_last;

  assign read_push = pick_valid && (pick_kind == 2'd0);

  vault_fifo #(
    .WIDTH(READ_W),
    .DEPTH(OUTSTANDING)
  ) u_outstanding (
    .clk      (ck_dram),
    .rst_n    (rst_n),
    .push     (read_push),
    .push_data({pick_entry, pick_rline, pick_position, pick_beats, pick_atomic}),
    .pop      (read_pop),
    .not_empty(read_waiting),
    .head     (read_head),
    .count    ()
  );

  assign {head_entry, head_rline, head_position, head_beats, head_atomic} = read_head;
  assign beat_valid = rdata_valid_q && accepting && read_waiting;
  assign beat_last = (beat_count == head_beats);
  assign read_pop = beat_valid && beat_last;

  always_ff @(posedge ck_dram) begin
    if (!rst_n) begin
      beat_count <= '0;
    end else if (beat_valid) begin
      beat_count <= beat_last ? 2'd0 : beat_count + 2'd1;
    end
  end

  // DECODE PIPELINE
  logic [BEAT_TAG_W-1:0] tag_syndrome;
  logic [BEAT_TAG_W-1:0] tag_result;
  logic             valid_syndrome;
  logic             valid_result;
  logic [127:0]     corrected_data;
  logic [1:0]       corrected;
  logic [1:0]       uncorrectable;

  always_ff @(posedge ck_dram) begin
    if (!rst_n) begin
      valid_syndrome <= 1'b0;
      valid_result <= 1'b0;
    end else begin
      valid_syndrome <= beat_valid;
      valid_result <= valid_syndrome;
    end
  end

  always_ff @(posedge ck_dram) begin
    if (beat_valid) begin
      tag_syndrome <= {head_entry, head_rline, head_position + beat_count, beat_last, head_atomic};
    end
    if (valid_syndrome) begin
      tag_result <= tag_syndrome;
    end
  end

  for (genvar w = 0; w < 2; w++) begin : g_decode
    vault_secded_decode u_decode (
      .clk          (ck_dram),
      .load_syndrome(beat_valid),
      .load_result  (valid_syndrome),
      .codeword     (rdata_q[72*w +: 72]),
      .data         (corrected_data[64*w +: 64]),
      .corrected    (corrected[w]),
      .uncorrectable(uncorrectable[w])
    );
  end

  logic [ENTRY_W-1:0] result_entry;
  logic [4:0]         result_rline;
  logic [1:0]         result_position;
  logic               result_last;
  logic               result_atomic;

  assign {result_entry, result_rline, result_position, result_last, result_atomic} = tag_result;

  // ERROR STATUS PER READ
  logic       seen_corrected;
  logic       seen_uncorrectable;
  logic [1:0] read_errstat;

  assign read_errstat = {seen_uncorrectable || (|uncorrectable), seen_corrected || (|corrected)};

  always_ff @(posedge ck_dram) begin
    if (!rst_n) begin
      seen_corrected <= 1'b0;
      seen_uncorrectable <= 1'b0;
    end else if (valid_result) begin
      seen_corrected <= !result_last && read_errstat[0];
      seen_uncorrectable <= !result_last && read_errstat[1];
    end
  end

  always_ff @(posedge ck_dram) begin
    if (!rst_n) begin
      ecc_corrected_inc <= '0;
      ecc_uncorrected_inc <= '0;
    end else begin
      ecc_corrected_inc <= valid_result ? (2'(corrected[0]) + 2'(corrected[1])) : 2'd0;
      ecc_uncorrected_inc <= valid_result ? (2'(uncorrectable[0]) + 2'(uncorrectable[1])) : 2'd0;
    end
  end

  // OLD VALUE FOR AN ATOMIC
  assign old_valid = valid_result && result_atomic;
  assign old_data = corrected_data;
  assign old_corrected = |corrected;
  assign old_uncorrectable = |uncorrectable;

  // RETURN QUEUE
  // A decoded beat is written at once when the port is idle. Forwards own the port in their fixed
  // cycles, so a beat that meets one, and every beat behind it, waits here.
  localparam int QUEUE_W = 128 + 7 + 1 + ENTRY_W + 1 + 2;

  logic               queue_push;
  logic               queue_pop;
  logic               direct;
  logic               queue_valid;
  logic [QUEUE_W-1:0] queue_head;
  logic [127:0]       queue_data;
  logic [6:0]         queue_waddr;
  logic               queue_last;
  logic [ENTRY_W-1:0] queue_entry;
  logic               queue_atomic;
  logic [1:0]         queue_errstat;

  vault_fifo #(
    .WIDTH(QUEUE_W),
    .DEPTH(QUEUE_DEPTH)
  ) u_return_queue (
    .clk      (ck_dram),
    .rst_n    (rst_n),
    .push     (queue_push),
    .push_data({corrected_data, result_rline, result_position, result_last, result_entry,
                result_atomic, read_errstat}),
    .pop      (queue_pop),
    .not_empty(queue_valid),
    .head     (queue_head),
    .count    ()
  );

  assign {queue_data, queue_waddr, queue_last, queue_entry, queue_atomic, queue_errstat} = queue_head;
  assign direct = valid_result && !forward_valid && !queue_valid;
  assign queue_push = valid_result && !direct;
  assign queue_pop = queue_valid && !forward_valid;

  // READ RETURN WRITES
  always_comb begin
    rret_wen = forward_valid || queue_valid || direct;
    rret_waddr = {result_rline, result_position};
    rret_wdata = corrected_data;
    if (forward_valid) begin
      rret_waddr = forward_waddr;
      rret_wdata = forward_data;
    end else if (queue_valid) begin
      rret_waddr = queue_waddr;
      rret_wdata = queue_data;
    end
  end

  // COMPLETIONS
  // An atomic completes with its own write, unless its old value could not be corrected.
  logic queue_done;
  logic direct_done;
  logic forward_done;

  assign forward_done = forward_valid && forward_last;
  assign queue_done = queue_pop && queue_last && (!queue_atomic || queue_errstat[1]);
  assign direct_done = direct && result_last && (!result_atomic || read_errstat[1]);

  always_ff @(posedge ck_dram) begin
    if (!rst_n) begin
      data_done_valid <= 1'b0;
    end else begin
      data_done_valid <= forward_done || queue_done || direct_done;
    end
  end

  always_ff @(posedge ck_dram) begin
    if (forward_valid) begin
      data_done_entry <= forward_entry;
      data_done_rline <= forward_waddr[6:2];
      data_done_errstat <= 3'b000;
    end else if (queue_pop) begin
      data_done_entry <= queue_entry;
      data_done_rline <= queue_waddr[6:2];
      data_done_errstat <= {1'b0, queue_errstat};
    end else if (direct) begin
      data_done_entry <= result_entry;
      data_done_rline <= result_rline;
      data_done_errstat <= {1'b0, read_errstat};
    end
  end

endmodule
