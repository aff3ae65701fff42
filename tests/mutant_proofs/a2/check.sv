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
  logic [5:0] outstanding;

  assign outstanding = u_read_path.u_outstanding.write_ptr - u_read_path.u_outstanding.read_ptr;

  always_comb begin
    atomic_is_read: assume (!(pick_valid && pick_atomic) || (pick_kind == 2'd0));
    start_when_idle: assume (!start || (!atomic_busy && (pick_beats == 2'd0)));
`ifndef EARLY_WRITE
    write_when_ready: assume (!(pick_valid && (pick_kind == 2'd3)) || atomic_ready);
`endif
`ifndef WITHOUT_LINE_BOUND
    reads_within_lines: assume (!(pick_valid && (pick_kind == 2'd0)) || (outstanding < 6'd32));
`endif
  end

`ifndef FACT_ONLY
  // ATOMIC READS IN FLIGHT
  // Counted over the outstanding queue and both decode stages. With these lemmas the fact is
  // inductive in two steps, where the model checker alone did not decide within 20 minutes.
  logic [15:0] slot [32];
  logic [31:0] in_queue;
  logic [4:0]  distance [32];
  logic [5:0]  queued_atomics;
  logic        syndrome_atomic;
  logic        result_atomic;
  logic [5:0]  atomics;

  always_comb begin
    queued_atomics = '0;
    for (int i = 0; i < 32; i++) begin
      slot[i] = u_read_path.u_outstanding.storage[i];
      distance[i] = 5'(i) - u_read_path.u_outstanding.read_ptr[4:0];
      in_queue[i] = {1'b0, distance[i]} < outstanding;
      queued_atomics = queued_atomics + 6'(in_queue[i] && slot[i][0]);
    end
  end

  assign syndrome_atomic = u_read_path.valid_syndrome && u_read_path.tag_syndrome[0];
  assign result_atomic = u_read_path.valid_result && u_read_path.tag_result[0];
  assign atomics = queued_atomics + 6'(syndrome_atomic) + 6'(result_atomic);

  always_comb begin
    queue_bounded: assert (outstanding <= 6'd32);
    one_atomic: assert (atomics <= 6'd1);
    atomic_owns_unit: assert ((atomics == '0) || (atomic_busy && !u_atomic.have_old));
    old_owns_unit: assert (!u_atomic.have_old || (atomic_busy && (atomics == '0)));
    steps_after_old: assert (!(u_atomic.computing || u_atomic.low_done || atomic_ready) || u_atomic.have_old);
    one_step: assert ((2'(u_atomic.computing) + 2'(u_atomic.low_done) + 2'(atomic_ready)) <= 2'd1);
    beat_in_read: assert (u_read_path.read_waiting ? (u_read_path.beat_count <= u_read_path.head_beats)
                                                   : (u_read_path.beat_count == 2'd0));
  end

  for (genvar i = 0; i < 32; i++) begin : g_slot
    always_comb begin
      atomic_one_beat: assert (!(in_queue[i] && slot[i][0]) || (slot[i][2:1] == 2'd0));
    end
  end
`endif

  // FACT A2
  always_comb begin
    old_while_busy: assert (!old_valid || atomic_busy);
  end
endmodule
