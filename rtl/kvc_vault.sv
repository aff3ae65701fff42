// One vault controller partition of the Kirkenes-VC quadrant.
module kvc_vault #(
  parameter int WINDOW_DEPTH = 50
) (
  input  logic                       ck_core,
  input  logic                       rst_core_n,
  input  logic                       test_mode,
  input  logic                       scan_en,
  input  logic [3:0]                 scan_in,
  output logic [3:0]                 scan_out,

  // REQUESTS AND RESPONSES
  input  logic                       req_valid,
  output logic                       req_ready,
  input  logic [kvc_pkg::FLIT_W-1:0] req_data,
  input  logic                       req_last,
  output logic                       rsp_valid,
  input  logic                       rsp_ready,
  output logic [kvc_pkg::FLIT_W-1:0] rsp_data,
  output logic                       rsp_last,

  // REGISTER BUS
  input  logic                       reg_valid,
  input  logic                       reg_write,
  input  logic [7:0]                 reg_addr,
  input  logic [31:0]                reg_wdata,
  output logic                       reg_ack,
  output logic [31:0]                reg_rdata,

  // TSV PORT
  output logic                       tsv_ck,
  output logic                       tsv_row_act,
  output logic                       tsv_row_pre,
  output logic                       tsv_row_ref,
  output logic [3:0]                 tsv_row_bank,
  output logic [17:0]                tsv_row_addr,
  output logic                       tsv_col_rd,
  output logic                       tsv_col_wr,
  output logic [3:0]                 tsv_col_bank,
  output logic [5:0]                 tsv_col_addr,
  output logic [1:0]                 tsv_col_beats,
  output logic [143:0]               tsv_wdata,
  input  logic [143:0]               tsv_rdata,
  input  logic                       tsv_rdata_valid
);

  import kvc_pkg::*;

  localparam int ENTRY_W = $clog2(WINDOW_DEPTH);
  localparam int DONE_W = ENTRY_W + 5 + 3;

  // Scan chains are stitched after placement.
  assign scan_out = '0;

  // CLOCKS AND RESETS
  logic ck_dram;
  logic dram_phase;
  logic core_rst_n;
  logic dram_rst_n;

  vault_clock u_clock (
    .ck_core   (ck_core),
    .rst_core_n(rst_core_n),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .ck_dram   (ck_dram),
    .dram_phase(dram_phase),
    .core_rst_n(core_rst_n),
    .dram_rst_n(dram_rst_n)
  );

  assign tsv_ck = ck_dram;

  // INTERNAL NETS
  logic               free_valid;
  logic [ENTRY_W-1:0] free_entry;
  logic [6:0]         occupancy;
  logic               window_empty;
  logic               init_done;

  logic               ins_valid;
  logic [ENTRY_W-1:0] ins_entry;
  logic [1:0]         ins_kind;
  logic [2:0]         ins_op;
  logic [3:0]         ins_bank;
  logic [17:0]        ins_row;
  logic [5:0]         ins_col;
  logic [1:0]         ins_beats;
  logic [27:0]        ins_line;
  logic [4:0]         ins_wline;

  logic               wline_free_valid;
  logic [4:0]         wline_free;

  logic               pick_valid;
  logic [1:0]         pick_kind;
  logic [ENTRY_W-1:0] pick_entry;
  logic [5:0]         pick_col;
  logic [1:0]         pick_beats;
  logic [4:0]         pick_wline;
  logic [4:0]         pick_rline;
  logic               pick_atomic;
  logic [2:0]         pick_op;

  logic               atomic_ready;
  logic               atomic_abort;
  logic               atomic_busy;
  logic [ENTRY_W-1:0] atomic_entry;
  logic [127:0]       atomic_result;
  logic [4:0]         atomic_rline;
  logic               atomic_corrected;

  logic               release_valid;
  logic [ENTRY_W-1:0] release_entry;
  logic               rline_release_valid;
  logic [4:0]         rline_release;

  logic [T_W-1:0]     t_rcd;
  logic [T_W-1:0]     t_rp;
  logic [T_W-1:0]     t_ras;
  logic [T_W-1:0]     t_rc;
  logic [T_W-1:0]     t_ccd;
  logic [T_W-1:0]     t_rrd;
  logic [T_W-1:0]     t_wr;
  logic [T_W-1:0]     t_rtp;
  logic [T_W-1:0]     t_wtr;
  logic [T_W-1:0]     t_rtw;
  logic [T_W-1:0]     t_rfc;
  logic [REFI_W-1:0]  t_refi;
  logic [T_W-1:0]     t_rl;
  logic [T_W-1:0]     t_faw;
  logic [T_W-1:0]     age_limit;

  // MEMORIES
  logic               header_wen;
  logic [5:0]         header_waddr;
  logic [63:0]        header_wdata;
  logic               header_ren;
  logic [5:0]         header_raddr;
  logic [63:0]        header_rdata;

  logic               wbuf_wen;
  logic [6:0]         wbuf_waddr;
  logic [127:0]       wbuf_wdata;
  logic               wbuf_ren;
  logic [6:0]         wbuf_raddr;
  logic [127:0]       wbuf_rdata;

  logic               rret_wen;
  logic [6:0]         rret_waddr;
  logic [127:0]       rret_wdata;
  logic               rret_ren;
  logic [6:0]         rret_raddr;
  logic [127:0]       rret_rdata;

  vault_rf_64x64 u_header_rf (
    .wclk (ck_core),
    .wen  (header_wen),
    .waddr(header_waddr),
    .wdata(header_wdata),
    .rclk (ck_core),
    .ren  (header_ren),
    .raddr(header_raddr),
    .rdata(header_rdata)
  );

  for (genvar half = 0; half < 2; half++) begin : g_wbuf
    vault_rf_128x64 u_rf (
      .wclk (ck_core),
      .wen  (wbuf_wen),
      .waddr(wbuf_waddr),
      .wdata(wbuf_wdata[64*half +: 64]),
      .rclk (ck_dram),
      .ren  (wbuf_ren),
      .raddr(wbuf_raddr),
      .rdata(wbuf_rdata[64*half +: 64])
    );
  end

  for (genvar half = 0; half < 2; half++) begin : g_rret
    vault_rf_128x64 u_rf (
      .wclk (ck_dram),
      .wen  (rret_wen),
      .waddr(rret_waddr),
      .wdata(rret_wdata[64*half +: 64]),
      .rclk (ck_core),
      .ren  (rret_ren),
      .raddr(rret_raddr),
      .rdata(rret_rdata[64*half +: 64])
    );
  end

  // INTAKE
  logic                err_valid;
  logic [TAG_W-1:0]    err_tag;
  logic [ADDR_W-1:0]   err_addr;
  logic                err_pop;

  vault_intake #(
    .ENTRY_W(ENTRY_W)
  ) u_intake (
    .ck_core         (ck_core),
    .rst_n           (core_rst_n),
    .dram_phase      (dram_phase),
    .req_valid       (req_valid),
    .req_ready       (req_ready),
    .req_data        (req_data),
    .req_last        (req_last),
    .init_done       (init_done),
    .free_valid      (free_valid),
    .free_entry      (free_entry),
    .wline_free_valid(wline_free_valid),
    .wline_free      (wline_free),
    .ins_valid       (ins_valid),
    .ins_entry       (ins_entry),
    .ins_kind        (ins_kind),
    .ins_op          (ins_op),
    .ins_bank        (ins_bank),
    .ins_row         (ins_row),
    .ins_col         (ins_col),
    .ins_beats       (ins_beats),
    .ins_line        (ins_line),
    .ins_wline       (ins_wline),
    .wbuf_wen        (wbuf_wen),
    .wbuf_waddr      (wbuf_waddr),
    .wbuf_wdata      (wbuf_wdata),
    .header_wen      (header_wen),
    .header_waddr    (header_waddr),
    .header_wdata    (header_wdata),
    .err_valid       (err_valid),
    .err_tag         (err_tag),
    .err_addr        (err_addr),
    .err_pop         (err_pop)
  );

  // CONTROL UNITS
  localparam int RRET_DELAY = 4;  // DRAM beat at the pins to its read-return write

  logic [BANKS-1:0]                 bank_open;
  logic [BANKS*ROW_W-1:0]           bank_row;
  logic [BANKS-1:0]                 bank_act_ok;
  logic [BANKS-1:0]                 bank_pre_ok;
  logic [BANKS-1:0]                 bank_rc_ok;
  logic [BANKS-1:0]                 bank_col_ok;
  logic                             act_ok;
  logic                             read_ok;
  logic                             write_ok;
  logic                             cmd_act;
  logic                             cmd_pre;
  logic                             cmd_ref;
  logic                             cmd_rd;
  logic                             cmd_wr;
  logic [BANK_W-1:0]                cmd_bank;
  logic [ROW_W-1:0]                 cmd_row;
  logic [1:0]                       cmd_beats;
  logic                             event_act;
  logic                             event_close;
  logic [BANK_W-1:0]                event_bank;
  logic [ROW_W-1:0]                 event_row;
  logic                             issue_valid;
  logic [ENTRY_W-1:0]               issue_entry;
  logic [WINDOW_DEPTH-1:0]          issue_onehot;
  logic                             issue_forward;
  logic                             issue_atomic_read;
  logic [WINDOW_DEPTH-1:0]          entry_pending;
  logic [WINDOW_DEPTH-1:0]          entry_read_done;
  logic [WINDOW_DEPTH*2-1:0]        entry_kind;
  logic [WINDOW_DEPTH*3-1:0]        entry_op;
  logic [WINDOW_DEPTH*BANK_W-1:0]   entry_bank;
  logic [WINDOW_DEPTH*ROW_W-1:0]    entry_row;
  logic [WINDOW_DEPTH*COL_W-1:0]    entry_col;
  logic [WINDOW_DEPTH*2-1:0]        entry_beats;
  logic [WINDOW_DEPTH*WLINE_W-1:0]  entry_wline;
  logic [WINDOW_DEPTH-1:0]          entry_row_hit;
  logic [WINDOW_DEPTH-1:0]          entry_dep_valid;
  logic [WINDOW_DEPTH-1:0]          entry_forward;
  logic [WINDOW_DEPTH*WINDOW_DEPTH-1:0] entry_older;

  vault_window #(
    .WINDOW_DEPTH(WINDOW_DEPTH),
    .ENTRY_W     (ENTRY_W)
  ) u_window (
    .clk              (ck_dram),
    .rst_n            (dram_rst_n),
    .ins_valid        (ins_valid),
    .ins_entry        (ins_entry),
    .ins_kind         (ins_kind),
    .ins_op           (ins_op),
    .ins_bank         (ins_bank),
    .ins_row          (ins_row),
    .ins_col          (ins_col),
    .ins_beats        (ins_beats),
    .ins_line         (ins_line),
    .ins_wline        (ins_wline),
    .release_valid    (release_valid),
    .release_entry    (release_entry),
    .free_valid       (free_valid),
    .free_entry       (free_entry),
    .occupancy        (occupancy),
    .window_empty     (window_empty),
    .bank_open        (bank_open),
    .bank_row         (bank_row),
    .event_act        (event_act),
    .event_close      (event_close),
    .event_bank       (event_bank),
    .event_row        (event_row),
    .issue_valid      (issue_valid),
    .issue_entry      (issue_entry),
    .issue_onehot     (issue_onehot),
    .issue_forward    (issue_forward),
    .issue_atomic_read(issue_atomic_read),
    .entry_pending    (entry_pending),
    .entry_read_done  (entry_read_done),
    .entry_kind       (entry_kind),
    .entry_op         (entry_op),
    .entry_bank       (entry_bank),
    .entry_row        (entry_row),
    .entry_col        (entry_col),
    .entry_beats      (entry_beats),
    .entry_wline      (entry_wline),
    .entry_row_hit    (entry_row_hit),
    .entry_dep_valid  (entry_dep_valid),
    .entry_forward    (entry_forward),
    .entry_older      (entry_older)
  );

  vault_scheduler #(
    .WINDOW_DEPTH(WINDOW_DEPTH),
    .ENTRY_W     (ENTRY_W),
    .RRET_DELAY  (RRET_DELAY)
  ) u_scheduler (
    .clk                (ck_dram),
    .rst_n              (dram_rst_n),
    .t_rp               (t_rp),
    .t_ras              (t_ras),
    .t_rc               (t_rc),
    .t_wr               (t_wr),
    .t_rtp              (t_rtp),
    .t_rl               (t_rl),
    .t_rcd              (t_rcd),
    .t_rfc              (t_rfc),
    .t_refi             (t_refi),
    .age_limit          (age_limit),
    .entry_pending      (entry_pending),
    .entry_read_done    (entry_read_done),
    .entry_kind         (entry_kind),
    .entry_op           (entry_op),
    .entry_bank         (entry_bank),
    .entry_row          (entry_row),
    .entry_col          (entry_col),
    .entry_beats        (entry_beats),
    .entry_wline        (entry_wline),
    .entry_row_hit      (entry_row_hit),
    .entry_dep_valid    (entry_dep_valid),
    .entry_forward      (entry_forward),
    .entry_older        (entry_older),
    .issue_valid        (issue_valid),
    .issue_entry        (issue_entry),
    .issue_onehot       (issue_onehot),
    .issue_forward      (issue_forward),
    .issue_atomic_read  (issue_atomic_read),
    .event_act          (event_act),
    .event_close        (event_close),
    .event_bank         (event_bank),
    .event_row          (event_row),
    .cmd_act            (cmd_act),
    .cmd_pre            (cmd_pre),
    .cmd_ref            (cmd_ref),
    .cmd_rd             (cmd_rd),
    .cmd_wr             (cmd_wr),
    .cmd_bank           (cmd_bank),
    .cmd_row            (cmd_row),
    .cmd_beats          (cmd_beats),
    .bank_open          (bank_open),
    .bank_act_ok        (bank_act_ok),
    .bank_pre_ok        (bank_pre_ok),
    .bank_rc_ok         (bank_rc_ok),
    .bank_col_ok        (bank_col_ok),
    .act_ok             (act_ok),
    .read_ok            (read_ok),
    .write_ok           (write_ok),
    .pick_valid         (pick_valid),
    .pick_kind          (pick_kind),
    .pick_entry         (pick_entry),
    .pick_col           (pick_col),
    .pick_beats         (pick_beats),
    .pick_wline         (pick_wline),
    .pick_rline         (pick_rline),
    .pick_atomic        (pick_atomic),
    .pick_op            (pick_op),
    .atomic_busy        (atomic_busy),
    .atomic_ready       (atomic_ready),
    .atomic_abort       (atomic_abort),
    .atomic_entry       (atomic_entry),
    .rline_release_valid(rline_release_valid),
    .rline_release      (rline_release),
    .wline_free_valid   (wline_free_valid),
    .wline_free         (wline_free),
    .tsv_row_act        (tsv_row_act),
    .tsv_row_pre        (tsv_row_pre),
    .tsv_row_ref        (tsv_row_ref),
    .tsv_row_bank       (tsv_row_bank),
    .tsv_row_addr       (tsv_row_addr),
    .tsv_col_rd         (tsv_col_rd),
    .tsv_col_wr         (tsv_col_wr),
    .tsv_col_bank       (tsv_col_bank),
    .tsv_col_addr       (tsv_col_addr),
    .tsv_col_beats      (tsv_col_beats),
    .init_done          (init_done)
  );

  vault_bank_state u_bank_state (
    .clk        (ck_dram),
    .rst_n      (dram_rst_n),
    .t_rcd      (t_rcd),
    .t_rp       (t_rp),
    .t_ras      (t_ras),
    .t_rc       (t_rc),
    .t_ccd      (t_ccd),
    .t_rrd      (t_rrd),
    .t_wr       (t_wr),
    .t_rtp      (t_rtp),
    .t_wtr      (t_wtr),
    .t_rtw      (t_rtw),
    .t_rfc      (t_rfc),
    .t_rl       (t_rl),
    .t_faw      (t_faw),
    .cmd_act    (cmd_act),
    .cmd_pre    (cmd_pre),
    .cmd_ref    (cmd_ref),
    .cmd_rd     (cmd_rd),
    .cmd_wr     (cmd_wr),
    .cmd_bank   (cmd_bank),
    .cmd_row    (cmd_row),
    .cmd_beats  (cmd_beats),
    .bank_open  (bank_open),
    .bank_row   (bank_row),
    .bank_act_ok(bank_act_ok),
    .bank_pre_ok(bank_pre_ok),
    .bank_rc_ok (bank_rc_ok),
    .bank_col_ok(bank_col_ok),
    .act_ok     (act_ok),
    .read_ok    (read_ok),
    .write_ok   (write_ok)
  );

  // WRITE PATH
  logic               operand_valid;
  logic [127:0]       wbuf_beat;
  logic               forward_valid;
  logic [6:0]         forward_waddr;
  logic               forward_last;
  logic [ENTRY_W-1:0] forward_entry;
  logic               pick_done_valid;
  logic [ENTRY_W-1:0] pick_done_entry;
  logic [4:0]         pick_done_rline;
  logic [2:0]         pick_done_errstat;

  vault_write_path #(
    .ENTRY_W(ENTRY_W)
  ) u_write_path (
    .ck_dram           (ck_dram),
    .rst_n             (dram_rst_n),
    .pick_valid        (pick_valid),
    .pick_kind         (pick_kind),
    .pick_entry        (pick_entry),
    .pick_position     (pick_col[1:0]),
    .pick_beats        (pick_beats),
    .pick_wline        (pick_wline),
    .pick_rline        (pick_rline),
    .pick_atomic       (pick_atomic),
    .wbuf_ren          (wbuf_ren),
    .wbuf_raddr        (wbuf_raddr),
    .wbuf_rdata        (wbuf_rdata),
    .atomic_result     (atomic_result),
    .atomic_rline      (atomic_rline),
    .atomic_corrected  (atomic_corrected),
    .operand_valid     (operand_valid),
    .wbuf_beat         (wbuf_beat),
    .forward_valid     (forward_valid),
    .forward_waddr     (forward_waddr),
    .forward_last      (forward_last),
    .forward_entry     (forward_entry),
    .pick_done_valid   (pick_done_valid),
    .pick_done_entry   (pick_done_entry),
    .pick_done_rline   (pick_done_rline),
    .pick_done_errstat (pick_done_errstat),
    .tsv_wdata         (tsv_wdata)
  );

  // READ PATH
  logic               old_valid;
  logic [127:0]       old_data;
  logic               old_corrected;
  logic               old_uncorrectable;
  logic               data_done_valid;
  logic [ENTRY_W-1:0] data_done_entry;
  logic [4:0]         data_done_rline;
  logic [2:0]         data_done_errstat;
  logic [1:0]         ecc_corrected_inc;
  logic [1:0]         ecc_uncorrected_inc;

  vault_read_path #(
    .ENTRY_W(ENTRY_W)
  ) u_read_path (
    .ck_dram            (ck_dram),
    .rst_n              (dram_rst_n),
    .tsv_rdata          (tsv_rdata),
    .tsv_rdata_valid    (tsv_rdata_valid),
    .pick_valid         (pick_valid),
    .pick_kind          (pick_kind),
    .pick_entry         (pick_entry),
    .pick_position      (pick_col[1:0]),
    .pick_beats         (pick_beats),
    .pick_rline         (pick_rline),
    .pick_atomic        (pick_atomic),
    .forward_valid      (forward_valid),
    .forward_waddr      (forward_waddr),
    .forward_last       (forward_last),
    .forward_entry      (forward_entry),
    .forward_data       (wbuf_beat),
    .rret_wen           (rret_wen),
    .rret_waddr         (rret_waddr),
    .rret_wdata         (rret_wdata),
    .old_valid          (old_valid),
    .old_data           (old_data),
    .old_corrected      (old_corrected),
    .old_uncorrectable  (old_uncorrectable),
    .data_done_valid    (data_done_valid),
    .data_done_entry    (data_done_entry),
    .data_done_rline    (data_done_rline),
    .data_done_errstat  (data_done_errstat),
    .ecc_corrected_inc  (ecc_corrected_inc),
    .ecc_uncorrected_inc(ecc_uncorrected_inc)
  );

  // ATOMIC UNIT
  vault_atomic #(
    .ENTRY_W(ENTRY_W)
  ) u_atomic (
    .ck_dram          (ck_dram),
    .rst_n            (dram_rst_n),
    .pick_valid       (pick_valid),
    .pick_kind        (pick_kind),
    .pick_entry       (pick_entry),
    .pick_rline       (pick_rline),
    .pick_atomic      (pick_atomic),
    .pick_op          (pick_op),
    .operand_valid    (operand_valid),
    .wbuf_beat        (wbuf_beat),
    .old_valid        (old_valid),
    .old_data         (old_data),
    .old_corrected    (old_corrected),
    .old_uncorrectable(old_uncorrectable),
    .atomic_ready     (atomic_ready),
    .atomic_abort     (atomic_abort),
    .atomic_busy      (atomic_busy),
    .atomic_entry     (atomic_entry),
    .atomic_result    (atomic_result),
    .atomic_rline     (atomic_rline),
    .atomic_corrected (atomic_corrected)
  );

  // COMPLETIONS
  logic              done_valid;
  logic [DONE_W-1:0] done_head;
  logic              done_pop;

  vault_completion_queue #(
    .DEPTH(WINDOW_DEPTH),
    .WIDTH(DONE_W)
  ) u_completions (
    .ck_dram    (ck_dram),
    .rst_n      (dram_rst_n),
    .push_first (pick_done_valid),
    .first_data ({pick_done_entry, pick_done_rline, pick_done_errstat}),
    .push_second(data_done_valid),
    .second_data({data_done_entry, data_done_rline, data_done_errstat}),
    .pop        (done_pop),
    .not_empty  (done_valid),
    .head       (done_head)
  );

  // RESPONSE
  vault_response #(
    .ENTRY_W(ENTRY_W)
  ) u_response (
    .ck_core            (ck_core),
    .rst_n              (core_rst_n),
    .dram_phase         (dram_phase),
    .scan_en            (scan_en),
    .rsp_valid          (rsp_valid),
    .rsp_ready          (rsp_ready),
    .rsp_data           (rsp_data),
    .rsp_last           (rsp_last),
    .done_valid         (done_valid),
    .done_head          (done_head),
    .done_pop           (done_pop),
    .err_valid          (err_valid),
    .err_tag            (err_tag),
    .err_addr           (err_addr),
    .err_pop            (err_pop),
    .header_ren         (header_ren),
    .header_raddr       (header_raddr),
    .header_rdata       (header_rdata),
    .rret_ren           (rret_ren),
    .rret_raddr         (rret_raddr),
    .rret_rdata         (rret_rdata),
    .release_valid      (release_valid),
    .release_entry      (release_entry),
    .rline_release_valid(rline_release_valid),
    .rline_release      (rline_release)
  );

  // REGISTERS
  vault_regs u_regs (
    .ck_core            (ck_core),
    .rst_n              (core_rst_n),
    .dram_phase         (dram_phase),
    .reg_valid          (reg_valid),
    .reg_write          (reg_write),
    .reg_addr           (reg_addr),
    .reg_wdata          (reg_wdata),
    .reg_ack            (reg_ack),
    .reg_rdata          (reg_rdata),
    .init_done          (init_done),
    .window_empty       (window_empty),
    .occupancy          (occupancy),
    .ecc_corrected_inc  (ecc_corrected_inc),
    .ecc_uncorrected_inc(ecc_uncorrected_inc),
    .t_rcd              (t_rcd),
    .t_rp               (t_rp),
    .t_ras              (t_ras),
    .t_rc               (t_rc),
    .t_ccd              (t_ccd),
    .t_rrd              (t_rrd),
    .t_wr               (t_wr),
    .t_rtp              (t_rtp),
    .t_wtr              (t_wtr),
    .t_rtw              (t_rtw),
    .t_rfc              (t_rfc),
    .t_refi             (t_refi),
    .t_rl               (t_rl),
    .t_faw              (t_faw),
    .age_limit          (age_limit)
  );

endmodule
