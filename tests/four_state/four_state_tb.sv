module four_state_monitor #(
  parameter string NAME = "",
  parameter int    WIDTH = 1,
  parameter bit    CLOCK = 1'b0  // also require both levels in the window
) (
  input logic             ck_core,
  input logic             active,
  input logic             qualifier,
  input logic [WIDTH-1:0] value
);

  timeunit 1ns;
  timeprecision 1fs;

  int               samples = 0;
  int               unknown = 0;
  realtime          first_unknown;
  logic [WIDTH-1:0] first_value;
  bit               seen_low = 1'b0;
  bit               seen_high = 1'b0;

  // Outputs change on the rising ck_core edge, so they are stable at the falling one.
  always @(negedge ck_core) begin
    if (active && (qualifier === 1'b1)) begin
      samples++;
      if ($isunknown(value)) begin
        if (unknown == 0) begin
          first_unknown = $realtime;
          first_value = value;
        end
        unknown++;
      end
      if (value === '0) begin
        seen_low = 1'b1;
      end
      if (value === '1) begin
        seen_high = 1'b1;
      end
    end
  end

  function automatic int report();
    string label = NAME;

    while (label.len() < 40) begin
      label = {label, " "};
    end
    if (unknown != 0) begin
      $display("  %s UNKNOWN in %0d of %0d samples, first at %0.3f ns as %b",
               label, unknown, samples, first_unknown, first_value);
      return 1;
    end
    if (CLOCK && !(seen_low && seen_high)) begin
      $display("  %s known but not toggling in %0d samples", label, samples);
      return 1;
    end
    if (samples == 0) begin
      $display("  %s not checked, qualifier never high", label);
      return 0;
    end
    $display("  %s known in %0d sample%s%s", label, samples, (samples == 1) ? "" : "s",
             CLOCK ? ", toggling" : "");
    return 0;
  endfunction

endmodule


// In a stitched netlist scan_out comes from the last register of each chain, which holds data
// until scan_en is asserted, so there it is checked only in shift. The RTL ties it low.
`ifdef FOUR_STATE_NETLIST
`define SCAN_OUT_QUALIFIER scan_en
`else
`define SCAN_OUT_QUALIFIER 1'b1
`endif

module four_state_vault_tb;

  timeunit 1ns;
  timeprecision 1fs;

  localparam int RESET_CYCLES = 40;     // minimum core reset, ck_core cycles
  localparam int STARTUP_LIMIT = 2000;  // ck_core cycles from release to req_ready
  localparam int CHECK_CYCLES = 256;

  // CLOCK
  logic ck_core = 1'b0;

  always #0.4 ck_core = !ck_core;

  // INPUTS AT IDLE
  logic         rst_core_n = 1'b0;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [3:0]   scan_in = '0;
  logic         req_valid = 1'b0;
  logic [127:0] req_data = '0;
  logic         req_last = 1'b0;
  logic         rsp_ready = 1'b1;
  logic         reg_valid = 1'b0;
  logic         reg_write = 1'b0;
  logic [7:0]   reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  logic [143:0] tsv_rdata = '0;
  logic         tsv_rdata_valid = 1'b0;

  // OUTPUTS
  logic [3:0]   scan_out;
  logic         req_ready;
  logic         rsp_valid;
  logic [127:0] rsp_data;
  logic         rsp_last;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         tsv_ck;
  logic         tsv_row_act;
  logic         tsv_row_pre;
  logic         tsv_row_ref;
  logic [3:0]   tsv_row_bank;
  logic [17:0]  tsv_row_addr;
  logic         tsv_col_rd;
  logic         tsv_col_wr;
  logic [3:0]   tsv_col_bank;
  logic [5:0]   tsv_col_addr;
  logic [1:0]   tsv_col_beats;
  logic [143:0] tsv_wdata;

  kvc_vault dut (
    .ck_core        (ck_core),
    .rst_core_n     (rst_core_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .req_valid      (req_valid),
    .req_ready      (req_ready),
    .req_data       (req_data),
    .req_last       (req_last),
    .rsp_valid      (rsp_valid),
    .rsp_ready      (rsp_ready),
    .rsp_data       (rsp_data),
    .rsp_last       (rsp_last),
    .reg_valid      (reg_valid),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .tsv_ck         (tsv_ck),
    .tsv_row_act    (tsv_row_act),
    .tsv_row_pre    (tsv_row_pre),
    .tsv_row_ref    (tsv_row_ref),
    .tsv_row_bank   (tsv_row_bank),
    .tsv_row_addr   (tsv_row_addr),
    .tsv_col_rd     (tsv_col_rd),
    .tsv_col_wr     (tsv_col_wr),
    .tsv_col_bank   (tsv_col_bank),
    .tsv_col_addr   (tsv_col_addr),
    .tsv_col_beats  (tsv_col_beats),
    .tsv_wdata      (tsv_wdata),
    .tsv_rdata      (tsv_rdata),
    .tsv_rdata_valid(tsv_rdata_valid)
  );

  // CONTROL OUTPUTS
  // Checked in every cycle from the end of start-up to the end of the run.
  logic released = 1'b0;
  logic checking = 1'b0;

  four_state_monitor #(.NAME("req_ready"), .WIDTH(1)) u_req_ready (
    ck_core, checking, 1'b1, req_ready);
  four_state_monitor #(.NAME("rsp_valid"), .WIDTH(1)) u_rsp_valid (
    ck_core, checking, 1'b1, rsp_valid);
  four_state_monitor #(.NAME("rsp_last"), .WIDTH(1)) u_rsp_last (
    ck_core, checking, 1'b1, rsp_last);
  four_state_monitor #(.NAME("reg_ack"), .WIDTH(1)) u_reg_ack (
    ck_core, checking, 1'b1, reg_ack);
  four_state_monitor #(.NAME("tsv_ck"), .WIDTH(1), .CLOCK(1'b1)) u_tsv_ck (
    ck_core, checking, 1'b1, tsv_ck);
  four_state_monitor #(.NAME("tsv_row_act pre ref"), .WIDTH(3)) u_row_command (
    ck_core, checking, 1'b1, {tsv_row_act, tsv_row_pre, tsv_row_ref});
  four_state_monitor #(.NAME("tsv_col_rd wr"), .WIDTH(2)) u_col_command (
    ck_core, checking, 1'b1, {tsv_col_rd, tsv_col_wr});
  four_state_monitor #(.NAME("scan_out"), .WIDTH(4)) u_scan_out (
    ck_core, checking, `SCAN_OUT_QUALIFIER, scan_out);

  // DATA WITH ITS QUALIFIER
  // Checked from reset release on, so that the start-up precharges are included. tsv_wdata is
  // data of a write burst, and an idle run has none.
  four_state_monitor #(.NAME("rsp_data with rsp_valid"), .WIDTH(128)) u_rsp_data (
    ck_core, released, rsp_valid, rsp_data);
  four_state_monitor #(.NAME("reg_rdata with reg_ack"), .WIDTH(32)) u_reg_rdata (
    ck_core, released, reg_ack, reg_rdata);
  four_state_monitor #(.NAME("tsv_row_bank with a row command"), .WIDTH(4)) u_row_bank (
    ck_core, released, tsv_row_act | tsv_row_pre | tsv_row_ref, tsv_row_bank);
  four_state_monitor #(.NAME("tsv_row_addr with tsv_row_act"), .WIDTH(18)) u_row_addr (
    ck_core, released, tsv_row_act, tsv_row_addr);
  four_state_monitor #(.NAME("tsv_col bank addr beats with rd wr"), .WIDTH(12)) u_col_fields (
    ck_core, released, tsv_col_rd | tsv_col_wr, {tsv_col_bank, tsv_col_addr, tsv_col_beats});

  // REGISTER READ
  // The window ends with one STATUS read, because STATUS shows ck_dram state (window occupancy)
  // that no idle output depends on.
  localparam int ACK_LIMIT = 32;  // ck_core cycles

  int failures = 0;

  task automatic read_register(input logic [7:0] address, input string name);
    int cycles = 0;

    @(posedge ck_core);
    reg_valid <= 1'b1;
    reg_write <= 1'b0;
    reg_addr <= address;
    do begin
      @(posedge ck_core);
      cycles++;
    end while ((reg_ack !== 1'b1) && (cycles < ACK_LIMIT));
    reg_valid <= 1'b0;
    if (reg_ack !== 1'b1) begin
      $display("kvc_vault: %s read not acknowledged in %0d ck_core cycles", name, ACK_LIMIT);
      failures++;
    end else begin
      $display("kvc_vault: %s read acknowledged after %0d ck_core cycles, reg_rdata %h", name, cycles, reg_rdata);
    end
  endtask

  // SEQUENCE
  int waited = 0;

  initial begin
    repeat (RESET_CYCLES) @(posedge ck_core);
    rst_core_n <= 1'b1;
    released <= 1'b1;

    while ((req_ready !== 1'b1) && (waited < STARTUP_LIMIT)) begin
      @(posedge ck_core);
      waited++;
    end
    if (req_ready !== 1'b1) begin
      $display("kvc_vault: start-up not complete %0d ck_core cycles after reset (req_ready %b)",
               STARTUP_LIMIT, req_ready);
      failures++;
    end else begin
      $display("kvc_vault: req_ready high %0d ck_core cycles after reset", waited);
    end

    checking <= 1'b1;
    repeat (CHECK_CYCLES) @(posedge ck_core);
    read_register(kvc_pkg::REG_STATUS, "STATUS");
    repeat (4) @(posedge ck_core);
    checking <= 1'b0;
    @(posedge ck_core);

    failures += u_req_ready.report();
    failures += u_rsp_valid.report();
    failures += u_rsp_last.report();
    failures += u_reg_ack.report();
    failures += u_tsv_ck.report();
    failures += u_row_command.report();
    failures += u_col_command.report();
    failures += u_scan_out.report();
    failures += u_rsp_data.report();
    failures += u_reg_rdata.report();
    failures += u_row_bank.report();
    failures += u_row_addr.report();
    failures += u_col_fields.report();

    if (failures != 0) begin
      $display("FOUR-STATE FAIL");
      $fatal(1, "kvc_vault: %0d checks failed", failures);
    end
    $display("FOUR-STATE PASS");
    $finish;
  end

endmodule


module four_state_quadrant_tb;

  timeunit 1ns;
  timeprecision 1fs;

  localparam int RESET_CYCLES = 40;     // minimum core and link reset, ck_core cycles
  localparam int STARTUP_LIMIT = 2000;  // ck_core cycles from release to link and vaults ready
  localparam int CHECK_CYCLES = 256;

  // CLOCKS
  logic ck_core = 1'b0;
  logic ck_link = 1'b0;
  logic ck_scan = 1'b0;

  always #0.4 ck_core = !ck_core;
  always #0.533335 ck_link = !ck_link;
  always #5 ck_scan = !ck_scan;

  // INPUTS AT IDLE
  // The partner's receiver is operating, so the link can come up, and it sends nothing.
  logic         rst_core_n = 1'b0;
  logic         rst_link_n = 1'b0;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [19:0]  scan_in = '0;
  logic [255:0] link_rx_data = '0;
  logic [1:0]   link_rx_valid = '0;
  logic         link_tx_ready = 1'b1;
  logic [1:0]   link_tx_credit = '0;
  logic         cfg_valid = 1'b0;
  logic         cfg_write = 1'b0;
  logic [10:0]  cfg_addr = '0;
  logic [31:0]  cfg_wdata = '0;
  logic [3:0][143:0] tsv_rdata = '0;
  logic [3:0]        tsv_rdata_valid = '0;

  // OUTPUTS
  logic [19:0]  scan_out;
  logic         link_rx_ready;
  logic [1:0]   link_rx_credit;
  logic [255:0] link_tx_data;
  logic [1:0]   link_tx_valid;
  logic         cfg_ck;
  logic         cfg_ack;
  logic [31:0]  cfg_rdata;
  logic [3:0]        tsv_ck;
  logic [3:0]        tsv_row_act;
  logic [3:0]        tsv_row_pre;
  logic [3:0]        tsv_row_ref;
  logic [3:0][3:0]   tsv_row_bank;
  logic [3:0][17:0]  tsv_row_addr;
  logic [3:0]        tsv_col_rd;
  logic [3:0]        tsv_col_wr;
  logic [3:0][3:0]   tsv_col_bank;
  logic [3:0][5:0]   tsv_col_addr;
  logic [3:0][1:0]   tsv_col_beats;
  logic [3:0][143:0] tsv_wdata;

  kvc_quadrant dut (
    .ck_core         (ck_core),
    .ck_link         (ck_link),
    .ck_scan         (ck_scan),
    .rst_core_n      (rst_core_n),
    .rst_link_n      (rst_link_n),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .link_rx_data    (link_rx_data),
    .link_rx_valid   (link_rx_valid),
    .link_rx_ready   (link_rx_ready),
    .link_rx_credit  (link_rx_credit),
    .link_tx_data    (link_tx_data),
    .link_tx_valid   (link_tx_valid),
    .link_tx_ready   (link_tx_ready),
    .link_tx_credit  (link_tx_credit),
    .tsv0_ck         (tsv_ck[0]),
    .tsv0_row_act    (tsv_row_act[0]),
    .tsv0_row_pre    (tsv_row_pre[0]),
    .tsv0_row_ref    (tsv_row_ref[0]),
    .tsv0_row_bank   (tsv_row_bank[0]),
    .tsv0_row_addr   (tsv_row_addr[0]),
    .tsv0_col_rd     (tsv_col_rd[0]),
    .tsv0_col_wr     (tsv_col_wr[0]),
    .tsv0_col_bank   (tsv_col_bank[0]),
    .tsv0_col_addr   (tsv_col_addr[0]),
    .tsv0_col_beats  (tsv_col_beats[0]),
    .tsv0_wdata      (tsv_wdata[0]),
    .tsv0_rdata      (tsv_rdata[0]),
    .tsv0_rdata_valid(tsv_rdata_valid[0]),
    .tsv1_ck         (tsv_ck[1]),
    .tsv1_row_act    (tsv_row_act[1]),
    .tsv1_row_pre    (tsv_row_pre[1]),
    .tsv1_row_ref    (tsv_row_ref[1]),
    .tsv1_row_bank   (tsv_row_bank[1]),
    .tsv1_row_addr   (tsv_row_addr[1]),
    .tsv1_col_rd     (tsv_col_rd[1]),
    .tsv1_col_wr     (tsv_col_wr[1]),
    .tsv1_col_bank   (tsv_col_bank[1]),
    .tsv1_col_addr   (tsv_col_addr[1]),
    .tsv1_col_beats  (tsv_col_beats[1]),
    .tsv1_wdata      (tsv_wdata[1]),
    .tsv1_rdata      (tsv_rdata[1]),
    .tsv1_rdata_valid(tsv_rdata_valid[1]),
    .tsv2_ck         (tsv_ck[2]),
    .tsv2_row_act    (tsv_row_act[2]),
    .tsv2_row_pre    (tsv_row_pre[2]),
    .tsv2_row_ref    (tsv_row_ref[2]),
    .tsv2_row_bank   (tsv_row_bank[2]),
    .tsv2_row_addr   (tsv_row_addr[2]),
    .tsv2_col_rd     (tsv_col_rd[2]),
    .tsv2_col_wr     (tsv_col_wr[2]),
    .tsv2_col_bank   (tsv_col_bank[2]),
    .tsv2_col_addr   (tsv_col_addr[2]),
    .tsv2_col_beats  (tsv_col_beats[2]),
    .tsv2_wdata      (tsv_wdata[2]),
    .tsv2_rdata      (tsv_rdata[2]),
    .tsv2_rdata_valid(tsv_rdata_valid[2]),
    .tsv3_ck         (tsv_ck[3]),
    .tsv3_row_act    (tsv_row_act[3]),
    .tsv3_row_pre    (tsv_row_pre[3]),
    .tsv3_row_ref    (tsv_row_ref[3]),
    .tsv3_row_bank   (tsv_row_bank[3]),
    .tsv3_row_addr   (tsv_row_addr[3]),
    .tsv3_col_rd     (tsv_col_rd[3]),
    .tsv3_col_wr     (tsv_col_wr[3]),
    .tsv3_col_bank   (tsv_col_bank[3]),
    .tsv3_col_addr   (tsv_col_addr[3]),
    .tsv3_col_beats  (tsv_col_beats[3]),
    .tsv3_wdata      (tsv_wdata[3]),
    .tsv3_rdata      (tsv_rdata[3]),
    .tsv3_rdata_valid(tsv_rdata_valid[3]),
    .cfg_ck          (cfg_ck),
    .cfg_valid       (cfg_valid),
    .cfg_write       (cfg_write),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_ack         (cfg_ack),
    .cfg_rdata       (cfg_rdata)
  );

  logic [3:0] init_done;

`ifdef FOUR_STATE_NETLIST
  // A netlist keeps no init_done net. The scheduler's register holds it, and its scan flop has
  // only the inverted output.
  assign init_done = ~{dut.u_vault3.\u_scheduler.init_done_q$_DFFE_PP_ .QN,
                       dut.u_vault2.\u_scheduler.init_done_q$_DFFE_PP_ .QN,
                       dut.u_vault1.\u_scheduler.init_done_q$_DFFE_PP_ .QN,
                       dut.u_vault0.\u_scheduler.init_done_q$_DFFE_PP_ .QN};
`else
  assign init_done = {dut.u_vault3.init_done, dut.u_vault2.init_done,
                      dut.u_vault1.init_done, dut.u_vault0.init_done};
`endif

  // LINK AND CONFIGURATION
  // The link outputs belong to ck_link but are sampled on ck_core. Registers without delays never
  // pass through an unknown, so every unknown seen here is a real one.
  logic released = 1'b0;
  logic checking = 1'b0;
  logic cfg_checking = 1'b0;

  // The first cfg_ck edge after the release is in reset, so cfg_ack is known from there on.
  always @(posedge cfg_ck) begin
    if (released) begin
      cfg_checking <= 1'b1;
    end
  end

  four_state_monitor #(.NAME("link_rx_ready"), .WIDTH(1)) u_rx_ready (
    ck_core, checking, 1'b1, link_rx_ready);
  four_state_monitor #(.NAME("link_rx_credit"), .WIDTH(2)) u_rx_credit (
    ck_core, checking, 1'b1, link_rx_credit);
  four_state_monitor #(.NAME("link_tx_valid"), .WIDTH(2)) u_tx_valid (
    ck_core, checking, 1'b1, link_tx_valid);
  four_state_monitor #(.NAME("cfg_ck"), .WIDTH(1), .CLOCK(1'b1)) u_cfg_ck (
    ck_core, checking, 1'b1, cfg_ck);
  four_state_monitor #(.NAME("cfg_ack from the first cfg_ck edge"), .WIDTH(1)) u_cfg_ack (
    ck_core, cfg_checking, 1'b1, cfg_ack);
  four_state_monitor #(.NAME("scan_out"), .WIDTH(20)) u_scan_out (
    ck_core, checking, `SCAN_OUT_QUALIFIER, scan_out);
  four_state_monitor #(.NAME("link_tx_data lane 0 with valid"), .WIDTH(128)) u_tx_lane0 (
    ck_core, released, link_tx_valid[0], link_tx_data[127:0]);
  four_state_monitor #(.NAME("link_tx_data lane 1 with valid"), .WIDTH(128)) u_tx_lane1 (
    ck_core, released, link_tx_valid[1], link_tx_data[255:128]);
  four_state_monitor #(.NAME("cfg_rdata with cfg_ack"), .WIDTH(32)) u_cfg_rdata (
    ck_core, released, cfg_ack, cfg_rdata);

  // VAULT PORTS
  for (genvar vault = 0; vault < 4; vault++) begin : tsv_port
    four_state_monitor #(.NAME($sformatf("tsv%0d_ck", vault)), .WIDTH(1), .CLOCK(1'b1)) u_ck (
      ck_core, checking, 1'b1, tsv_ck[vault]);
    four_state_monitor #(.NAME($sformatf("tsv%0d_row_act pre ref", vault)), .WIDTH(3)) u_row_command (
      ck_core, checking, 1'b1, {tsv_row_act[vault], tsv_row_pre[vault], tsv_row_ref[vault]});
    four_state_monitor #(.NAME($sformatf("tsv%0d_col_rd wr", vault)), .WIDTH(2)) u_col_command (
      ck_core, checking, 1'b1, {tsv_col_rd[vault], tsv_col_wr[vault]});
    four_state_monitor #(.NAME($sformatf("tsv%0d_row_bank with a row command", vault)), .WIDTH(4)) u_row_bank (
      ck_core, released, tsv_row_act[vault] | tsv_row_pre[vault] | tsv_row_ref[vault], tsv_row_bank[vault]);
    four_state_monitor #(.NAME($sformatf("tsv%0d_row_addr with act", vault)), .WIDTH(18)) u_row_addr (
      ck_core, released, tsv_row_act[vault], tsv_row_addr[vault]);
    four_state_monitor #(.NAME($sformatf("tsv%0d_col fields with rd wr", vault)), .WIDTH(12)) u_col_fields (
      ck_core, released, tsv_col_rd[vault] | tsv_col_wr[vault],
      {tsv_col_bank[vault], tsv_col_addr[vault], tsv_col_beats[vault]});

    function automatic int report();
      int failed = 0;
      failed += u_ck.report();
      failed += u_row_command.report();
      failed += u_col_command.report();
      failed += u_row_bank.report();
      failed += u_row_addr.report();
      failed += u_col_fields.report();
      return failed;
    endfunction
  end

  // REGISTER READS
  // Idle outputs do not show a ck_cfg register that missed its reset, because the request sequence
  // leaves an unknown state by its default branch. SCRATCH is read, which keeps its reset value
  // until written, and each vault's STATUS through the bridge.
  localparam int ACK_LIMIT = 64;  // ck_cfg cycles

  int failures = 0;

  task automatic read_register(input logic [10:0] address, input string name);
    int cycles = 0;

    @(posedge cfg_ck);
    cfg_valid <= 1'b1;
    cfg_write <= 1'b0;
    cfg_addr <= address;
    do begin
      @(posedge cfg_ck);
      cycles++;
    end while ((cfg_ack !== 1'b1) && (cycles < ACK_LIMIT));
    cfg_valid <= 1'b0;
    if (cfg_ack !== 1'b1) begin
      $display("kvc_quadrant: %s read not acknowledged in %0d ck_cfg cycles", name, ACK_LIMIT);
      failures++;
    end else begin
      $display("kvc_quadrant: %s read acknowledged after %0d ck_cfg cycles, cfg_rdata %h", name, cycles, cfg_rdata);
    end
    repeat (4) @(posedge cfg_ck);
  endtask

  // SEQUENCE
  int waited = 0;

  initial begin
    repeat (RESET_CYCLES) @(posedge ck_core);
    rst_core_n <= 1'b1;
    rst_link_n <= 1'b1;
    released <= 1'b1;

    while (((link_rx_ready !== 1'b1) || (init_done !== 4'hf)) && (waited < STARTUP_LIMIT)) begin
      @(posedge ck_core);
      waited++;
    end
    if ((link_rx_ready !== 1'b1) || (init_done !== 4'hf)) begin
      $display("kvc_quadrant: start-up not complete %0d ck_core cycles after reset (link_rx_ready %b, vault init done %b)",
               STARTUP_LIMIT, link_rx_ready, init_done);
      failures++;
    end else begin
      $display("kvc_quadrant: link_rx_ready and every vault init done %0d ck_core cycles after reset", waited);
    end

    checking <= 1'b1;
    repeat (CHECK_CYCLES) @(posedge ck_core);
    read_register({3'd0, kvc_pkg::QREG_SCRATCH}, "SCRATCH");
    for (int vault = 0; vault < 4; vault++) begin
      read_register({3'(4 + vault), kvc_pkg::REG_STATUS}, $sformatf("vault %0d STATUS", vault));
    end
    checking <= 1'b0;
    @(posedge ck_core);

    failures += u_rx_ready.report();
    failures += u_rx_credit.report();
    failures += u_tx_valid.report();
    failures += u_cfg_ck.report();
    failures += u_cfg_ack.report();
    failures += u_scan_out.report();
    failures += u_tx_lane0.report();
    failures += u_tx_lane1.report();
    failures += u_cfg_rdata.report();
    failures += tsv_port[0].report();
    failures += tsv_port[1].report();
    failures += tsv_port[2].report();
    failures += tsv_port[3].report();

    if (failures != 0) begin
      $display("FOUR-STATE FAIL");
      $fatal(1, "kvc_quadrant: %0d checks failed", failures);
    end
    $display("FOUR-STATE PASS");
    $finish;
  end

endmodule
