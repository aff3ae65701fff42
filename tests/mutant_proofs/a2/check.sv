module old_value_check (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [143:0] tsv_rdata,
  input  logic         tsv_rdata_valid,
  input  logic         pick_valid,
  input  logic [1:0]   pick_kind,
  input  logic [5:0]   pick_entry,
  input  logic [1:0]   pick_position,
  input  logic [1:0]   pick_beats,
  input  logic [4:0]   pick_rline,
  input  logic         pick_atomic,
  input  logic [2:0]   pick_op,
  input  logic         forward_valid,
  input  logic [6:0]   forward_waddr,
  input  logic         forward_last,
  input  logic [5:0]   forward_entry,
  input  logic [127:0] forward_data,
  input  logic         operand_valid,
  input  logic [127:0] wbuf_beat,
  input  logic [127:0] old_data_free,
  input  logic         old_corrected_free,
  input  logic         old_uncorrectable_free
);
  logic old_valid;
  logic atomic_busy;
  logic atomic_ready;
  logic start;

  vault_read_path #(.ENTRY_W(6)) u_read_path (
    .ck_dram(clk), .rst_n, .tsv_rdata, .tsv_rdata_valid, .pick_valid, .pick_kind, .pick_entry,
    .pick_position, .pick_beats, .pick_rline, .pick_atomic, .forward_valid, .forward_waddr,
    .forward_last, .forward_entry, .forward_data, .rret_wen(), .rret_waddr(), .rret_wdata(),
    .old_valid, .old_data(), .old_corrected(), .old_uncorrectable(), .data_done_valid(),
    .data_done_entry(), .data_done_rline(), .data_done_errstat(), .ecc_corrected_inc(),
    .ecc_uncorrected_inc());

  // The old value's data and flags are left free, so an abort can follow any old value.
  vault_atomic #(.ENTRY_W(6)) u_atomic (
    .ck_dram(clk), .rst_n, .pick_valid, .pick_kind, .pick_entry, .pick_rline, .pick_atomic,
    .pick_op, .operand_valid, .wbuf_beat, .old_valid, .old_data(old_data_free),
    .old_corrected(old_corrected_free), .old_uncorrectable(old_uncorrectable_free),
    .atomic_ready, .atomic_abort(), .atomic_busy, .atomic_entry(), .atomic_result(),
    .atomic_rline(), .atomic_corrected());

  assign start = pick_valid && pick_atomic && (pick_kind == 2'd0);

  // SCHEDULER RULES
  // An atomic is picked as a one-beat read while the unit is idle, and its write only once the
  // unit is ready. Reads stay within the 32 read-return lines.
  always_comb begin
    atomic_is_read: assume (!(pick_valid && pick_atomic) || (pick_kind == 2'd0));
    start_when_idle: assume (!start || (!atomic_busy && (pick_beats == 2'd0)));
    write_when_ready: assume (!(pick_valid && (pick_kind == 2'd3)) || atomic_ready);
    reads_within_lines: assume (!(pick_valid && (pick_kind == 2'd0)) ||
      (6'(u_read_path.u_outstanding.write_ptr - u_read_path.u_outstanding.read_ptr) < 6'd32));
  end

  always_comb begin
    old_while_busy: assert (!old_valid || atomic_busy);
  end
endmodule
