module operand_check (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pick_valid,
  input  logic [1:0]   pick_kind,
  input  logic [5:0]   pick_entry,
  input  logic [1:0]   pick_position,
  input  logic [1:0]   pick_beats,
  input  logic [4:0]   pick_wline,
  input  logic [4:0]   pick_rline,
  input  logic         pick_atomic,
  input  logic [127:0] wbuf_rdata,
  input  logic [127:0] atomic_result,
  input  logic [4:0]   atomic_rline,
  input  logic         atomic_corrected
);
  logic operand_valid;
  logic start_q;

  vault_write_path #(.ENTRY_W(6)) u_write_path (
    .ck_dram(clk), .rst_n, .pick_valid, .pick_kind, .pick_entry, .pick_position, .pick_beats,
    .pick_wline, .pick_rline, .pick_atomic, .wbuf_ren(), .wbuf_raddr(), .wbuf_rdata,
    .atomic_result, .atomic_rline, .atomic_corrected, .operand_valid, .wbuf_beat(),
    .forward_valid(), .forward_waddr(), .forward_last(), .forward_entry(), .pick_done_valid(),
    .pick_done_entry(), .pick_done_rline(), .pick_done_errstat(), .tsv_wdata());

  always_ff @(posedge clk) begin
    start_q <= rst_n && pick_valid && pick_atomic && (pick_kind == 2'd0);
  end

  always_comb begin
    operand_after_start: assert (operand_valid == start_q);
  end
endmodule
