module atomic_miter (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pick_valid,
  input  logic [1:0]   pick_kind,
  input  logic [5:0]   pick_entry,
  input  logic [4:0]   pick_rline,
  input  logic         pick_atomic,
  input  logic [2:0]   pick_op,
  input  logic         operand_valid,
  input  logic [127:0] wbuf_beat,
  input  logic         old_valid,
  input  logic [127:0] old_data,
  input  logic         old_corrected,
  input  logic         old_uncorrectable
);
  logic         ready_r, abort_r, busy_r, corrected_r;
  logic         ready_m, abort_m, busy_m, corrected_m;
  logic [5:0]   entry_r, entry_m;
  logic [4:0]   rline_r, rline_m;
  logic [127:0] result_r, result_m;

  // COPIES
  atomic_ref #(.ENTRY_W(6)) u_ref (
    .ck_dram(clk), .rst_n, .pick_valid, .pick_kind, .pick_entry, .pick_rline, .pick_atomic,
    .pick_op, .operand_valid, .wbuf_beat, .old_valid, .old_data, .old_corrected, .old_uncorrectable,
    .atomic_ready(ready_r), .atomic_abort(abort_r), .atomic_busy(busy_r), .atomic_entry(entry_r),
    .atomic_result(result_r), .atomic_rline(rline_r), .atomic_corrected(corrected_r));

  atomic_mut #(.ENTRY_W(6)) u_mut (
    .ck_dram(clk), .rst_n, .pick_valid, .pick_kind, .pick_entry, .pick_rline, .pick_atomic,
    .pick_op, .operand_valid, .wbuf_beat, .old_valid, .old_data, .old_corrected, .old_uncorrectable,
    .atomic_ready(ready_m), .atomic_abort(abort_m), .atomic_busy(busy_m), .atomic_entry(entry_m),
    .atomic_result(result_m), .atomic_rline(rline_m), .atomic_corrected(corrected_m));

  // FACTS A1 AND A2
  // A1 is proved on the write path (a1.sby), A2 on the read path under the scheduler rules that
  // a2.sby states.
  logic start_q;

  always_ff @(posedge clk) begin
    start_q <= rst_n && pick_valid && pick_atomic && (pick_kind == 2'd0);
  end

  always_comb begin
`ifndef WITHOUT_A1
    operand_after_start: assume (operand_valid == start_q);
`endif
`ifndef WITHOUT_A2
    old_while_busy: assume (!old_valid || busy_r);
`endif
  end

  // OUTPUTS
  always_comb begin
    ready_equal: assert (ready_r == ready_m);
    abort_equal: assert (abort_r == abort_m);
    busy_equal: assert (busy_r == busy_m);
    corrected_equal: assert (corrected_r == corrected_m);
    entry_equal: assert (entry_r == entry_m);
    rline_equal: assert (rline_r == rline_m);
    result_equal: assert (result_r == result_m);
  end
endmodule
