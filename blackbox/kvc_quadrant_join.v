module kvc_quadrant_join (
  ck_core,
  ck_scan,
  rst_core_n,
  rst_link_n,
  test_mode,
  scan_en,
  scan_in,
  cfg_valid,
  cfg_write,
  cfg_addr,
  cfg_wdata,
  scan_out,
  cfg_ck,
  cfg_ack,
  cfg_rdata
);
  input ck_core;
  input ck_scan;
  input rst_core_n;
  input rst_link_n;
  input test_mode;
  input scan_en;
  input [19:0] scan_in;
  input cfg_valid;
  input cfg_write;
  input [10:0] cfg_addr;
  input [31:0] cfg_wdata;
  output [19:0] scan_out;
  output cfg_ck;
  output cfg_ack;
  output [31:0] cfg_rdata;

  wire ck_link;
  wire [255:0] link_rx_data;
  wire [1:0] link_rx_valid;
  wire link_rx_ready;
  wire [1:0] link_rx_credit;
  wire [255:0] link_tx_data;
  wire [1:0] link_tx_valid;
  wire link_tx_ready;
  wire [1:0] link_tx_credit;
  wire tsv0_ck;
  wire tsv0_row_act;
  wire tsv0_row_pre;
  wire tsv0_row_ref;
  wire [3:0] tsv0_row_bank;
  wire [17:0] tsv0_row_addr;
  wire tsv0_col_rd;
  wire tsv0_col_wr;
  wire [3:0] tsv0_col_bank;
  wire [5:0] tsv0_col_addr;
  wire [1:0] tsv0_col_beats;
  wire [143:0] tsv0_wdata;
  wire [143:0] tsv0_rdata;
  wire tsv0_rdata_valid;
  wire tsv1_ck;
  wire tsv1_row_act;
  wire tsv1_row_pre;
  wire tsv1_row_ref;
  wire [3:0] tsv1_row_bank;
  wire [17:0] tsv1_row_addr;
  wire tsv1_col_rd;
  wire tsv1_col_wr;
  wire [3:0] tsv1_col_bank;
  wire [5:0] tsv1_col_addr;
  wire [1:0] tsv1_col_beats;
  wire [143:0] tsv1_wdata;
  wire [143:0] tsv1_rdata;
  wire tsv1_rdata_valid;
  wire tsv2_ck;
  wire tsv2_row_act;
  wire tsv2_row_pre;
  wire tsv2_row_ref;
  wire [3:0] tsv2_row_bank;
  wire [17:0] tsv2_row_addr;
  wire tsv2_col_rd;
  wire tsv2_col_wr;
  wire [3:0] tsv2_col_bank;
  wire [5:0] tsv2_col_addr;
  wire [1:0] tsv2_col_beats;
  wire [143:0] tsv2_wdata;
  wire [143:0] tsv2_rdata;
  wire tsv2_rdata_valid;
  wire tsv3_ck;
  wire tsv3_row_act;
  wire tsv3_row_pre;
  wire tsv3_row_ref;
  wire [3:0] tsv3_row_bank;
  wire [17:0] tsv3_row_addr;
  wire tsv3_col_rd;
  wire tsv3_col_wr;
  wire [3:0] tsv3_col_bank;
  wire [5:0] tsv3_col_addr;
  wire [1:0] tsv3_col_beats;
  wire [143:0] tsv3_wdata;
  wire [143:0] tsv3_rdata;
  wire tsv3_rdata_valid;

  link_phy u_link_phy (
    .ck_link(ck_link),
    .link_rx_data(link_rx_data),
    .link_rx_valid(link_rx_valid),
    .link_rx_ready(link_rx_ready),
    .link_rx_credit(link_rx_credit),
    .link_tx_data(link_tx_data),
    .link_tx_valid(link_tx_valid),
    .link_tx_ready(link_tx_ready),
    .link_tx_credit(link_tx_credit)
  );

  kvc_quadrant u_quadrant (
    .ck_core(ck_core),
    .ck_scan(ck_scan),
    .rst_core_n(rst_core_n),
    .rst_link_n(rst_link_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .cfg_valid(cfg_valid),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .scan_out(scan_out),
    .cfg_ck(cfg_ck),
    .cfg_ack(cfg_ack),
    .cfg_rdata(cfg_rdata),
    .ck_link(ck_link),
    .link_rx_data(link_rx_data),
    .link_rx_valid(link_rx_valid),
    .link_rx_ready(link_rx_ready),
    .link_rx_credit(link_rx_credit),
    .link_tx_data(link_tx_data),
    .link_tx_valid(link_tx_valid),
    .link_tx_ready(link_tx_ready),
    .link_tx_credit(link_tx_credit),
    .tsv0_ck(tsv0_ck),
    .tsv0_row_act(tsv0_row_act),
    .tsv0_row_pre(tsv0_row_pre),
    .tsv0_row_ref(tsv0_row_ref),
    .tsv0_row_bank(tsv0_row_bank),
    .tsv0_row_addr(tsv0_row_addr),
    .tsv0_col_rd(tsv0_col_rd),
    .tsv0_col_wr(tsv0_col_wr),
    .tsv0_col_bank(tsv0_col_bank),
    .tsv0_col_addr(tsv0_col_addr),
    .tsv0_col_beats(tsv0_col_beats),
    .tsv0_wdata(tsv0_wdata),
    .tsv0_rdata(tsv0_rdata),
    .tsv0_rdata_valid(tsv0_rdata_valid),
    .tsv1_ck(tsv1_ck),
    .tsv1_row_act(tsv1_row_act),
    .tsv1_row_pre(tsv1_row_pre),
    .tsv1_row_ref(tsv1_row_ref),
    .tsv1_row_bank(tsv1_row_bank),
    .tsv1_row_addr(tsv1_row_addr),
    .tsv1_col_rd(tsv1_col_rd),
    .tsv1_col_wr(tsv1_col_wr),
    .tsv1_col_bank(tsv1_col_bank),
    .tsv1_col_addr(tsv1_col_addr),
    .tsv1_col_beats(tsv1_col_beats),
    .tsv1_wdata(tsv1_wdata),
    .tsv1_rdata(tsv1_rdata),
    .tsv1_rdata_valid(tsv1_rdata_valid),
    .tsv2_ck(tsv2_ck),
    .tsv2_row_act(tsv2_row_act),
    .tsv2_row_pre(tsv2_row_pre),
    .tsv2_row_ref(tsv2_row_ref),
    .tsv2_row_bank(tsv2_row_bank),
    .tsv2_row_addr(tsv2_row_addr),
    .tsv2_col_rd(tsv2_col_rd),
    .tsv2_col_wr(tsv2_col_wr),
    .tsv2_col_bank(tsv2_col_bank),
    .tsv2_col_addr(tsv2_col_addr),
    .tsv2_col_beats(tsv2_col_beats),
    .tsv2_wdata(tsv2_wdata),
    .tsv2_rdata(tsv2_rdata),
    .tsv2_rdata_valid(tsv2_rdata_valid),
    .tsv3_ck(tsv3_ck),
    .tsv3_row_act(tsv3_row_act),
    .tsv3_row_pre(tsv3_row_pre),
    .tsv3_row_ref(tsv3_row_ref),
    .tsv3_row_bank(tsv3_row_bank),
    .tsv3_row_addr(tsv3_row_addr),
    .tsv3_col_rd(tsv3_col_rd),
    .tsv3_col_wr(tsv3_col_wr),
    .tsv3_col_bank(tsv3_col_bank),
    .tsv3_col_addr(tsv3_col_addr),
    .tsv3_col_beats(tsv3_col_beats),
    .tsv3_wdata(tsv3_wdata),
    .tsv3_rdata(tsv3_rdata),
    .tsv3_rdata_valid(tsv3_rdata_valid)
  );

  tsv_array u_tsv0 (
    .tsv_ck(tsv0_ck),
    .tsv_row_act(tsv0_row_act),
    .tsv_row_pre(tsv0_row_pre),
    .tsv_row_ref(tsv0_row_ref),
    .tsv_row_bank(tsv0_row_bank),
    .tsv_row_addr(tsv0_row_addr),
    .tsv_col_rd(tsv0_col_rd),
    .tsv_col_wr(tsv0_col_wr),
    .tsv_col_bank(tsv0_col_bank),
    .tsv_col_addr(tsv0_col_addr),
    .tsv_col_beats(tsv0_col_beats),
    .tsv_wdata(tsv0_wdata),
    .tsv_rdata(tsv0_rdata),
    .tsv_rdata_valid(tsv0_rdata_valid)
  );

  tsv_array u_tsv1 (
    .tsv_ck(tsv1_ck),
    .tsv_row_act(tsv1_row_act),
    .tsv_row_pre(tsv1_row_pre),
    .tsv_row_ref(tsv1_row_ref),
    .tsv_row_bank(tsv1_row_bank),
    .tsv_row_addr(tsv1_row_addr),
    .tsv_col_rd(tsv1_col_rd),
    .tsv_col_wr(tsv1_col_wr),
    .tsv_col_bank(tsv1_col_bank),
    .tsv_col_addr(tsv1_col_addr),
    .tsv_col_beats(tsv1_col_beats),
    .tsv_wdata(tsv1_wdata),
    .tsv_rdata(tsv1_rdata),
    .tsv_rdata_valid(tsv1_rdata_valid)
  );

  tsv_array u_tsv2 (
    .tsv_ck(tsv2_ck),
    .tsv_row_act(tsv2_row_act),
    .tsv_row_pre(tsv2_row_pre),
    .tsv_row_ref(tsv2_row_ref),
    .tsv_row_bank(tsv2_row_bank),
    .tsv_row_addr(tsv2_row_addr),
    .tsv_col_rd(tsv2_col_rd),
    .tsv_col_wr(tsv2_col_wr),
    .tsv_col_bank(tsv2_col_bank),
    .tsv_col_addr(tsv2_col_addr),
    .tsv_col_beats(tsv2_col_beats),
    .tsv_wdata(tsv2_wdata),
    .tsv_rdata(tsv2_rdata),
    .tsv_rdata_valid(tsv2_rdata_valid)
  );

  tsv_array u_tsv3 (
    .tsv_ck(tsv3_ck),
    .tsv_row_act(tsv3_row_act),
    .tsv_row_pre(tsv3_row_pre),
    .tsv_row_ref(tsv3_row_ref),
    .tsv_row_bank(tsv3_row_bank),
    .tsv_row_addr(tsv3_row_addr),
    .tsv_col_rd(tsv3_col_rd),
    .tsv_col_wr(tsv3_col_wr),
    .tsv_col_bank(tsv3_col_bank),
    .tsv_col_addr(tsv3_col_addr),
    .tsv_col_beats(tsv3_col_beats),
    .tsv_wdata(tsv3_wdata),
    .tsv_rdata(tsv3_rdata),
    .tsv_rdata_valid(tsv3_rdata_valid)
  );
endmodule
