// Top of one Kirkenes-VC quadrant: link interface, switch, egress merge and four vault partitions.
module kvc_quadrant (
  input  logic         ck_core,
  input  logic         ck_link,
  input  logic         ck_scan,
  input  logic         rst_core_n,
  input  logic         rst_link_n,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [19:0]  scan_in,
  output logic [19:0]  scan_out,
  input  logic [255:0] link_rx_data,
  input  logic [1:0]   link_rx_valid,
  output logic         link_rx_ready,
  output logic [1:0]   link_rx_credit,
  output logic [255:0] link_tx_data,
  output logic [1:0]   link_tx_valid,
  input  logic         link_tx_ready,
  input  logic [1:0]   link_tx_credit,
  output logic         tsv0_ck,
  output logic         tsv0_row_act,
  output logic         tsv0_row_pre,
  output logic         tsv0_row_ref,
  output logic [3:0]   tsv0_row_bank,
  output logic [17:0]  tsv0_row_addr,
  output logic         tsv0_col_rd,
  output logic         tsv0_col_wr,
  output logic [3:0]   tsv0_col_bank,
  output logic [5:0]   tsv0_col_addr,
  output logic [1:0]   tsv0_col_beats,
  output logic [143:0] tsv0_wdata,
  input  logic [143:0] tsv0_rdata,
  input  logic         tsv0_rdata_valid,
  output logic         tsv1_ck,
  output logic         tsv1_row_act,
  output logic         tsv1_row_pre,
  output logic         tsv1_row_ref,
  output logic [3:0]   tsv1_row_bank,
  output logic [17:0]  tsv1_row_addr,
  output logic         tsv1_col_rd,
  output logic         tsv1_col_wr,
  output logic [3:0]   tsv1_col_bank,
  output logic [5:0]   tsv1_col_addr,
  output logic [1:0]   tsv1_col_beats,
  output logic [143:0] tsv1_wdata,
  input  logic [143:0] tsv1_rdata,
  input  logic         tsv1_rdata_valid,
  output logic         tsv2_ck,
  output logic         tsv2_row_act,
  output logic         tsv2_row_pre,
  output logic         tsv2_row_ref,
  output logic [3:0]   tsv2_row_bank,
  output logic [17:0]  tsv2_row_addr,
  output logic         tsv2_col_rd,
  output logic         tsv2_col_wr,
  output logic [3:0]   tsv2_col_bank,
  output logic [5:0]   tsv2_col_addr,
  output logic [1:0]   tsv2_col_beats,
  output logic [143:0] tsv2_wdata,
  input  logic [143:0] tsv2_rdata,
  input  logic         tsv2_rdata_valid,
  output logic         tsv3_ck,
  output logic         tsv3_row_act,
  output logic         tsv3_row_pre,
  output logic         tsv3_row_ref,
  output logic [3:0]   tsv3_row_bank,
  output logic [17:0]  tsv3_row_addr,
  output logic         tsv3_col_rd,
  output logic         tsv3_col_wr,
  output logic [3:0]   tsv3_col_bank,
  output logic [5:0]   tsv3_col_addr,
  output logic [1:0]   tsv3_col_beats,
  output logic [143:0] tsv3_wdata,
  input  logic [143:0] tsv3_rdata,
  input  logic         tsv3_rdata_valid,
  output logic         cfg_ck,
  input  logic         cfg_valid,
  input  logic         cfg_write,
  input  logic [10:0]  cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic         cfg_ack,
  output logic [31:0]  cfg_rdata
);

  // CLOCKS AND RESETS
  logic       core_clk;
  logic       link_clk;
  logic       cfg_clk;
  logic [1:0] cfg_phase;
  logic [3:0] vault_rst_n;
  logic [4:0] core_reset;
  logic [1:0] fifo_core_reset;
  logic       link_reset;
  logic       cfg_reset;

  kvc_clock_reset u_clock_reset (
    .ck_core        (ck_core),
    .ck_link        (ck_link),
    .ck_scan        (ck_scan),
    .rst_core_n     (rst_core_n),
    .rst_link_n     (rst_link_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .core_clk       (core_clk),
    .link_clk       (link_clk),
    .cfg_clk        (cfg_clk),
    .cfg_phase      (cfg_phase),
    .vault_rst_n    (vault_rst_n),
    .core_reset     (core_reset),
    .fifo_core_reset(fifo_core_reset),
    .link_reset     (link_reset),
    .cfg_reset      (cfg_reset)
  );

  // LINK RECEIVE
  logic         partner_ready;
  logic         link_up;
  logic         restart;
  logic         drain;
  logic         rx_wr_run;
  logic         rx_wr_up;
  logic [3:0]   rx_wr_space;
  logic         rx_wr_valid;
  logic [256:0] rx_wr_data;
  logic         rx_rd_pop;
  logic         rx_rd_valid;
  logic [256:0] rx_rd_data;
  logic         rx_rd_up;
  logic         rx_rd_run;
  logic [10:0]  free_gray0;
  logic [10:0]  free_gray1;
  logic         tx_rd_run;

  kvc_link_rx u_link_rx (
    .clk           (link_clk),
    .reset         (link_reset),
    .link_rx_data  (link_rx_data),
    .link_rx_valid (link_rx_valid),
    .link_rx_ready (link_rx_ready),
    .link_rx_credit(link_rx_credit),
    .partner_ready (partner_ready),
    .link_up       (link_up),
    .restart       (restart),
    .fifo_run      (rx_wr_run),
    .tx_fifo_run   (tx_rd_run),
    .fifo_valid    (rx_wr_valid),
    .fifo_data     (rx_wr_data),
    .free_gray0    (free_gray0),
    .free_gray1    (free_gray1)
  );

  kvc_async_fifo #(
    .WIDTH(257),
    .DEPTH(8)
  ) u_rx_fifo (
    .wr_clk  (link_clk),
    .wr_reset(link_reset || restart),
    .wr_valid(rx_wr_valid),
    .wr_data (rx_wr_data),
    .wr_up   (rx_wr_up),
    .wr_run  (rx_wr_run),
    .wr_space(rx_wr_space),
    .rd_clk  (core_clk),
    .rd_reset(fifo_core_reset[0] || drain),
    .rd_pop  (rx_rd_pop),
    .rd_valid(rx_rd_valid),
    .rd_data (rx_rd_data),
    .rd_up   (rx_rd_up),
    .rd_run  (rx_rd_run)
  );

  // INGRESS AND SWITCH
  logic [1:0]        ingress_valid;
  logic [255:0]      ingress_data;
  logic [1:0]        ingress_returned;
  logic [3:0]        ingress_remaining;
  logic [3:0]        req_valid;
  logic [3:0]        req_ready;
  logic [3:0][127:0] req_data;
  logic [3:0]        req_last;
  logic [3:0]        rsp_done;
  logic              vaults_empty;
  logic              egress_empty;

  kvc_ingress_buffer u_ingress (
    .clk         (core_clk),
    .reset       (core_reset[0]),
    .fifo_up     (rx_rd_up),
    .fifo_valid  (rx_rd_valid),
    .fifo_data   (rx_rd_data),
    .fifo_pop    (rx_rd_pop),
    .free_gray0  (free_gray0),
    .free_gray1  (free_gray1),
    .out_valid   (ingress_valid),
    .out_data    (ingress_data),
    .out_returned(ingress_returned),
    .out_remaining(ingress_remaining),
    .vaults_empty(vaults_empty),
    .egress_empty(egress_empty),
    .drain       (drain)
  );

  kvc_switch u_switch (
    .clk        (core_clk),
    .reset      (core_reset[1]),
    .in_valid   (ingress_valid),
    .in_data    (ingress_data),
    .in_returned(ingress_returned),
    .in_remaining(ingress_remaining),
    .req_valid  (req_valid),
    .req_data   (req_data),
    .req_last   (req_last),
    .req_ready  (req_ready),
    .rsp_done   (rsp_done),
    .vaults_empty(vaults_empty)
  );

  // EGRESS
  logic [3:0]        rsp_valid;
  logic [3:0]        rsp_ready;
  logic [3:0][127:0] rsp_data;
  logic [3:0]        rsp_last;
  logic [1:0]        port_valid;
  logic [1:0][10:0]  port_pos;
  logic [1:0][127:0] port_data;
  logic [10:0]       write_limit;
  logic [10:0]       egress_release_ptr;
  logic              tx_wr_valid;
  logic [256:0]      tx_wr_data;
  logic              tx_wr_up;
  logic              tx_wr_run;
  logic [3:0]        tx_wr_space;
  logic              tx_rd_pop;
  logic              tx_rd_valid;
  logic [256:0]      tx_rd_data;
  logic              tx_rd_up;

  kvc_egress_arbiter u_egress_arbiter (
    .clk        (core_clk),
    .reset      (core_reset[2]),
    .rsp_valid  (rsp_valid),
    .rsp_data   (rsp_data),
    .rsp_ready  (rsp_ready),
    .port_valid (port_valid),
    .port_pos   (port_pos),
    .port_data  (port_data),
    .write_limit(write_limit),
    .release_ptr(egress_release_ptr),
    .rsp_done   (rsp_done),
    .egress_empty(egress_empty)
  );

  kvc_egress_buffer u_egress (
    .clk        (core_clk),
    .reset      (core_reset[3]),
    .port_valid (port_valid),
    .port_pos   (port_pos),
    .port_data  (port_data),
    .write_limit(write_limit),
    .release_ptr(egress_release_ptr),
    .fifo_run   (tx_wr_run),
    .fifo_space (tx_wr_space),
    .fifo_valid (tx_wr_valid),
    .fifo_data  (tx_wr_data)
  );

  kvc_async_fifo #(
    .WIDTH(257),
    .DEPTH(8)
  ) u_tx_fifo (
    .wr_clk  (core_clk),
    .wr_reset(fifo_core_reset[1] || drain),
    .wr_valid(tx_wr_valid),
    .wr_data (tx_wr_data),
    .wr_up   (tx_wr_up),
    .wr_run  (tx_wr_run),
    .wr_space(tx_wr_space),
    .rd_clk  (link_clk),
    .rd_reset(link_reset || restart),
    .rd_pop  (tx_rd_pop),
    .rd_valid(tx_rd_valid),
    .rd_data (tx_rd_data),
    .rd_up   (tx_rd_up),
    .rd_run  (tx_rd_run)
  );

  // LINK TRANSMIT
  kvc_link_tx u_link_tx (
    .clk           (link_clk),
    .reset         (link_reset),
    .link_tx_data  (link_tx_data),
    .link_tx_valid (link_tx_valid),
    .link_tx_ready (link_tx_ready),
    .link_tx_credit(link_tx_credit),
    .partner_ready (partner_ready),
    .link_up       (link_up),
    .fifo_run      (tx_rd_run),
    .fifo_valid    (tx_rd_valid),
    .fifo_data     (tx_rd_data),
    .fifo_pop      (tx_rd_pop)
  );

  // CONFIGURATION
  logic [3:0]       reg_valid;
  logic [3:0]       reg_write;
  logic [3:0][7:0]  reg_addr;
  logic [3:0][31:0] reg_wdata;
  logic [3:0]       reg_ack;
  logic [3:0][31:0] reg_rdata;

  kvc_cfg u_cfg (
    .cfg_clk     (cfg_clk),
    .cfg_reset   (cfg_reset),
    .core_clk    (core_clk),
    .core_reset  (core_reset[4]),
    .cfg_phase   (cfg_phase),
    .cfg_ck      (cfg_ck),
    .cfg_valid   (cfg_valid),
    .cfg_write   (cfg_write),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata),
    .cfg_ack     (cfg_ack),
    .cfg_rdata   (cfg_rdata),
    .link_up     (link_up),
    .vault_ready (req_ready),
    .reg_valid   (reg_valid),
    .reg_write   (reg_write),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_ack     (reg_ack),
    .reg_rdata   (reg_rdata)
  );

  // VAULTS
  logic [3:0][3:0] vault_scan_out;

  kvc_vault u_vault0 (
    .ck_core        (core_clk),
    .rst_core_n     (vault_rst_n[0]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[7:4]),
    .scan_out       (vault_scan_out[0]),
    .req_valid      (req_valid[0]),
    .req_ready      (req_ready[0]),
    .req_data       (req_data[0]),
    .req_last       (req_last[0]),
    .rsp_valid      (rsp_valid[0]),
    .rsp_ready      (rsp_ready[0]),
    .rsp_data       (rsp_data[0]),
    .rsp_last       (rsp_last[0]),
    .reg_valid      (reg_valid[0]),
    .reg_write      (reg_write[0]),
    .reg_addr       (reg_addr[0]),
    .reg_wdata      (reg_wdata[0]),
    .reg_ack        (reg_ack[0]),
    .reg_rdata      (reg_rdata[0]),
    .tsv_ck             (tsv0_ck),
    .tsv_row_act        (tsv0_row_act),
    .tsv_row_pre        (tsv0_row_pre),
    .tsv_row_ref        (tsv0_row_ref),
    .tsv_row_bank       (tsv0_row_bank),
    .tsv_row_addr       (tsv0_row_addr),
    .tsv_col_rd         (tsv0_col_rd),
    .tsv_col_wr         (tsv0_col_wr),
    .tsv_col_bank       (tsv0_col_bank),
    .tsv_col_addr       (tsv0_col_addr),
    .tsv_col_beats      (tsv0_col_beats),
    .tsv_wdata          (tsv0_wdata),
    .tsv_rdata          (tsv0_rdata),
    .tsv_rdata_valid    (tsv0_rdata_valid)
  );

  kvc_vault u_vault1 (
    .ck_core        (core_clk),
    .rst_core_n     (vault_rst_n[1]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[11:8]),
    .scan_out       (vault_scan_out[1]),
    .req_valid      (req_valid[1]),
    .req_ready      (req_ready[1]),
    .req_data       (req_data[1]),
    .req_last       (req_last[1]),
    .rsp_valid      (rsp_valid[1]),
    .rsp_ready      (rsp_ready[1]),
    .rsp_data       (rsp_data[1]),
    .rsp_last       (rsp_last[1]),
    .reg_valid      (reg_valid[1]),
    .reg_write      (reg_write[1]),
    .reg_addr       (reg_addr[1]),
    .reg_wdata      (reg_wdata[1]),
    .reg_ack        (reg_ack[1]),
    .reg_rdata      (reg_rdata[1]),
    .tsv_ck             (tsv1_ck),
    .tsv_row_act        (tsv1_row_act),
    .tsv_row_pre        (tsv1_row_pre),
    .tsv_row_ref        (tsv1_row_ref),
    .tsv_row_bank       (tsv1_row_bank),
    .tsv_row_addr       (tsv1_row_addr),
    .tsv_col_rd         (tsv1_col_rd),
    .tsv_col_wr         (tsv1_col_wr),
    .tsv_col_bank       (tsv1_col_bank),
    .tsv_col_addr       (tsv1_col_addr),
    .tsv_col_beats      (tsv1_col_beats),
    .tsv_wdata          (tsv1_wdata),
    .tsv_rdata          (tsv1_rdata),
    .tsv_rdata_valid    (tsv1_rdata_valid)
  );

  kvc_vault u_vault2 (
    .ck_core        (core_clk),
    .rst_core_n     (vault_rst_n[2]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[15:12]),
    .scan_out       (vault_scan_out[2]),
    .req_valid      (req_valid[2]),
    .req_ready      (req_ready[2]),
    .req_data       (req_data[2]),
    .req_last       (req_last[2]),
    .rsp_valid      (rsp_valid[2]),
    .rsp_ready      (rsp_ready[2]),
    .rsp_data       (rsp_data[2]),
    .rsp_last       (rsp_last[2]),
    .reg_valid      (reg_valid[2]),
    .reg_write      (reg_write[2]),
    .reg_addr       (reg_addr[2]),
    .reg_wdata      (reg_wdata[2]),
    .reg_ack        (reg_ack[2]),
    .reg_rdata      (reg_rdata[2]),
    .tsv_ck             (tsv2_ck),
    .tsv_row_act        (tsv2_row_act),
    .tsv_row_pre        (tsv2_row_pre),
    .tsv_row_ref        (tsv2_row_ref),
    .tsv_row_bank       (tsv2_row_bank),
    .tsv_row_addr       (tsv2_row_addr),
    .tsv_col_rd         (tsv2_col_rd),
    .tsv_col_wr         (tsv2_col_wr),
    .tsv_col_bank       (tsv2_col_bank),
    .tsv_col_addr       (tsv2_col_addr),
    .tsv_col_beats      (tsv2_col_beats),
    .tsv_wdata          (tsv2_wdata),
    .tsv_rdata          (tsv2_rdata),
    .tsv_rdata_valid    (tsv2_rdata_valid)
  );

  kvc_vault u_vault3 (
    .ck_core        (core_clk),
    .rst_core_n     (vault_rst_n[3]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[19:16]),
    .scan_out       (vault_scan_out[3]),
    .req_valid      (req_valid[3]),
    .req_ready      (req_ready[3]),
    .req_data       (req_data[3]),
    .req_last       (req_last[3]),
    .rsp_valid      (rsp_valid[3]),
    .rsp_ready      (rsp_ready[3]),
    .rsp_data       (rsp_data[3]),
    .rsp_last       (rsp_last[3]),
    .reg_valid      (reg_valid[3]),
    .reg_write      (reg_write[3]),
    .reg_addr       (reg_addr[3]),
    .reg_wdata      (reg_wdata[3]),
    .reg_ack        (reg_ack[3]),
    .reg_rdata      (reg_rdata[3]),
    .tsv_ck             (tsv3_ck),
    .tsv_row_act        (tsv3_row_act),
    .tsv_row_pre        (tsv3_row_pre),
    .tsv_row_ref        (tsv3_row_ref),
    .tsv_row_bank       (tsv3_row_bank),
    .tsv_row_addr       (tsv3_row_addr),
    .tsv_col_rd         (tsv3_col_rd),
    .tsv_col_wr         (tsv3_col_wr),
    .tsv_col_bank       (tsv3_col_bank),
    .tsv_col_addr       (tsv3_col_addr),
    .tsv_col_beats      (tsv3_col_beats),
    .tsv_wdata          (tsv3_wdata),
    .tsv_rdata          (tsv3_rdata),
    .tsv_rdata_valid    (tsv3_rdata_valid)
  );

  // SCAN
  // The vaults' chains pass straight through. The top's own chains are stitched after synthesis,
  // so their outputs are tied low until then. The FIFO state flags and response last bits, which
  // the top does not use, are collected here.
  assign scan_out[3:0]  = '0;
  assign scan_out[19:4] = vault_scan_out;

  /* verilator lint_off UNUSEDSIGNAL */
  logic unused;
  assign unused = &{scan_in[3:0], rsp_last, rx_wr_up, rx_wr_space, tx_wr_up, tx_rd_up, rx_rd_run};
  /* verilator lint_on UNUSEDSIGNAL */

endmodule
