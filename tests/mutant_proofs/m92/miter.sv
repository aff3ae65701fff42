module response_miter (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         dram_phase,
  input  logic         scan_en,
  input  logic         rsp_ready,
  input  logic         done_valid,
  input  logic [13:0]  done_head,
  input  logic         err_valid,
  input  logic [10:0]  err_tag,
  input  logic [33:0]  err_addr,
  input  logic [63:0]  header_rdata,
  input  logic [127:0] read_value,
  input  logic [127:0] other_value
);
  logic         rsp_valid_r, rsp_valid_m, rsp_last_r, rsp_last_m;
  logic [127:0] rsp_data_r, rsp_data_m;
  logic         done_pop_r, done_pop_m, err_pop_r, err_pop_m;
  logic         header_ren_r, header_ren_m;
  logic [5:0]   header_raddr_r, header_raddr_m;
  logic         rret_ren_r, rret_ren_m;
  logic [6:0]   rret_raddr_r, rret_raddr_m;
  logic         release_valid_r, release_valid_m, rline_release_valid_r, rline_release_valid_m;
  logic [5:0]   release_entry_r, release_entry_m;
  logic [4:0]   rline_release_r, rline_release_m;

  // READ-RETURN READ PORTS
  // Both copies get one free value when they read one address in the same cycle, and the mutant
  // gets another free value when it reads alone or elsewhere.
  logic [127:0] rret_rdata_r, rret_rdata_m;

  always_ff @(posedge clk) begin
    if (rret_ren_r) begin
      rret_rdata_r <= read_value;
    end
    if (rret_ren_m) begin
      rret_rdata_m <= (rret_ren_r && (rret_raddr_r == rret_raddr_m)) ? read_value : other_value;
    end
  end

  // COPIES
  response_ref #(.ENTRY_W(6)) u_ref (
    .ck_core(clk), .rst_n, .dram_phase, .scan_en, .rsp_valid(rsp_valid_r), .rsp_ready,
    .rsp_data(rsp_data_r), .rsp_last(rsp_last_r), .done_valid, .done_head, .done_pop(done_pop_r),
    .err_valid, .err_tag, .err_addr, .err_pop(err_pop_r), .header_ren(header_ren_r),
    .header_raddr(header_raddr_r), .header_rdata, .rret_ren(rret_ren_r), .rret_raddr(rret_raddr_r),
    .rret_rdata(rret_rdata_r), .release_valid(release_valid_r), .release_entry(release_entry_r),
    .rline_release_valid(rline_release_valid_r), .rline_release(rline_release_r));

  response_mut #(.ENTRY_W(6)) u_mut (
    .ck_core(clk), .rst_n, .dram_phase, .scan_en, .rsp_valid(rsp_valid_m), .rsp_ready,
    .rsp_data(rsp_data_m), .rsp_last(rsp_last_m), .done_valid, .done_head, .done_pop(done_pop_m),
    .err_valid, .err_tag, .err_addr, .err_pop(err_pop_m), .header_ren(header_ren_m),
    .header_raddr(header_raddr_m), .header_rdata, .rret_ren(rret_ren_m), .rret_raddr(rret_raddr_m),
    .rret_rdata(rret_rdata_m), .release_valid(release_valid_m), .release_entry(release_entry_m),
    .rline_release_valid(rline_release_valid_m), .rline_release(rline_release_m));

  // OUTPUTS
  // Reads of the read-return memory are not compared, because the mutant adds some.
  always_comb begin
    rsp_valid_equal: assert (rsp_valid_r == rsp_valid_m);
    rsp_data_equal: assert (rsp_data_r == rsp_data_m);
    rsp_last_equal: assert (rsp_last_r == rsp_last_m);
    done_pop_equal: assert (done_pop_r == done_pop_m);
    err_pop_equal: assert (err_pop_r == err_pop_m);
    header_ren_equal: assert (header_ren_r == header_ren_m);
    header_raddr_equal: assert (header_raddr_r == header_raddr_m);
    release_valid_equal: assert (release_valid_r == release_valid_m);
    release_entry_equal: assert (release_entry_r == release_entry_m);
    rline_release_valid_equal: assert (rline_release_valid_r == rline_release_valid_m);
    rline_release_equal: assert (rline_release_r == rline_release_m);
`ifdef COMPARE_RRET_REN
    rret_ren_equal: assert (rret_ren_r == rret_ren_m);
`endif
  end
endmodule
