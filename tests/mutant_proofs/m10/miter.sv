module intake_miter (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       dram_phase,
  input  logic                       req_valid,
  input  logic [kvc_pkg::FLIT_W-1:0] req_data,
  input  logic                       req_last,
  input  logic                       init_done,
  input  logic                       free_valid,
  input  logic [5:0]                 free_entry,
  input  logic                       wline_free_valid,
  input  logic [4:0]                 wline_free,
  input  logic                       err_pop
);
  import kvc_pkg::*;

  logic              req_ready_r, req_ready_m;
  logic              ins_valid_r, ins_valid_m;
  logic [5:0]        ins_entry_r, ins_entry_m;
  logic [1:0]        ins_kind_r, ins_kind_m;
  logic [2:0]        ins_op_r, ins_op_m;
  logic [3:0]        ins_bank_r, ins_bank_m;
  logic [17:0]       ins_row_r, ins_row_m;
  logic [5:0]        ins_col_r, ins_col_m;
  logic [1:0]        ins_beats_r, ins_beats_m;
  logic [27:0]       ins_line_r, ins_line_m;
  logic [4:0]        ins_wline_r, ins_wline_m;
  logic              wbuf_wen_r, wbuf_wen_m;
  logic [6:0]        wbuf_waddr_r, wbuf_waddr_m;
  logic [127:0]      wbuf_wdata_r, wbuf_wdata_m;
  logic              header_wen_r, header_wen_m;
  logic [5:0]        header_waddr_r, header_waddr_m;
  logic [63:0]       header_wdata_r, header_wdata_m;
  logic              err_valid_r, err_valid_m;
  logic [TAG_W-1:0]  err_tag_r, err_tag_m;
  logic [ADDR_W-1:0] err_addr_r, err_addr_m;

  // COPIES
  intake_ref #(.ENTRY_W(6)) u_ref (
    .ck_core(clk), .rst_n, .dram_phase, .req_valid, .req_ready(req_ready_r), .req_data, .req_last,
    .init_done, .free_valid, .free_entry, .wline_free_valid, .wline_free,
    .ins_valid(ins_valid_r), .ins_entry(ins_entry_r), .ins_kind(ins_kind_r), .ins_op(ins_op_r),
    .ins_bank(ins_bank_r), .ins_row(ins_row_r), .ins_col(ins_col_r), .ins_beats(ins_beats_r),
    .ins_line(ins_line_r), .ins_wline(ins_wline_r), .wbuf_wen(wbuf_wen_r), .wbuf_waddr(wbuf_waddr_r),
    .wbuf_wdata(wbuf_wdata_r), .header_wen(header_wen_r), .header_waddr(header_waddr_r),
    .header_wdata(header_wdata_r), .err_valid(err_valid_r), .err_tag(err_tag_r),
    .err_addr(err_addr_r), .err_pop);

  intake_mut #(.ENTRY_W(6)) u_mut (
    .ck_core(clk), .rst_n, .dram_phase, .req_valid, .req_ready(req_ready_m), .req_data, .req_last,
    .init_done, .free_valid, .free_entry, .wline_free_valid, .wline_free,
    .ins_valid(ins_valid_m), .ins_entry(ins_entry_m), .ins_kind(ins_kind_m), .ins_op(ins_op_m),
    .ins_bank(ins_bank_m), .ins_row(ins_row_m), .ins_col(ins_col_m), .ins_beats(ins_beats_m),
    .ins_line(ins_line_m), .ins_wline(ins_wline_m), .wbuf_wen(wbuf_wen_m), .wbuf_waddr(wbuf_waddr_m),
    .wbuf_wdata(wbuf_wdata_m), .header_wen(header_wen_m), .header_waddr(header_waddr_m),
    .header_wdata(header_wdata_m), .err_valid(err_valid_m), .err_tag(err_tag_m),
    .err_addr(err_addr_m), .err_pop);

  // OUTPUTS
  always_comb begin
    req_ready_equal: assert (req_ready_r == req_ready_m);
    ins_valid_equal: assert (ins_valid_r == ins_valid_m);
    ins_fields_equal: assert ({ins_entry_r, ins_kind_r, ins_op_r, ins_bank_r, ins_row_r, ins_col_r,
      ins_beats_r, ins_line_r, ins_wline_r} == {ins_entry_m, ins_kind_m, ins_op_m, ins_bank_m,
      ins_row_m, ins_col_m, ins_beats_m, ins_line_m, ins_wline_m});
    wbuf_write_equal: assert ({wbuf_wen_r, wbuf_waddr_r, wbuf_wdata_r} == {wbuf_wen_m, wbuf_waddr_m, wbuf_wdata_m});
    header_write_equal: assert ({header_wen_r, header_waddr_r, header_wdata_r} ==
      {header_wen_m, header_waddr_m, header_wdata_m});
    err_equal: assert ({err_valid_r, err_tag_r, err_addr_r} == {err_valid_m, err_tag_m, err_addr_m});
  end
endmodule
