module divider_phase_tb;

  import kvc_pkg::*;

  localparam real PERIOD_NS = 0.8;
  localparam int EDGES = 10;             // slow-clock edges checked after each reset
  localparam int DEPTHS = 48;            // ck_core cycles whose phase is checked

  // CLOCKS AND RESETS
  logic ck_core = 1'b0;
  logic ck_link = 1'b0;
  logic ck_scan = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_link_n = 1'b0;

  initial begin
    forever begin
      #(PERIOD_NS * 0.5 * 1ns);
      ck_core = ~ck_core;
    end
  end

  initial begin
    #(0.211 * 1ns);
    forever begin
      #(1.06667 * 0.5 * 1ns);
      ck_link = ~ck_link;
    end
  end

  // DUT
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [19:0] scan_in = '0;
  logic [19:0] scan_out;
  logic [255:0] link_rx_data = '0;
  logic [1:0] link_rx_valid = 2'b00;
  logic link_rx_ready;
  logic [1:0] link_rx_credit;
  logic [255:0] link_tx_data;
  logic [1:0] link_tx_valid;
  logic link_tx_ready = 1'b1;
  logic [1:0] link_tx_credit = 2'b00;
  logic cfg_ck;
  logic cfg_valid = 1'b0;
  logic cfg_write = 1'b0;
  logic [10:0] cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  logic cfg_ack;
  logic [31:0] cfg_rdata;
  logic tsv0_ck;
  logic tsv0_row_act;
  logic tsv0_row_pre;
  logic tsv0_row_ref;
  logic [3:0] tsv0_row_bank;
  logic [17:0] tsv0_row_addr;
  logic tsv0_col_rd;
  logic tsv0_col_wr;
  logic [3:0] tsv0_col_bank;
  logic [5:0] tsv0_col_addr;
  logic [1:0] tsv0_col_beats;
  logic [143:0] tsv0_wdata;
  logic [143:0] tsv0_rdata;
  logic tsv0_rdata_valid;
  logic tsv1_ck;
  logic tsv1_row_act;
  logic tsv1_row_pre;
  logic tsv1_row_ref;
  logic [3:0] tsv1_row_bank;
  logic [17:0] tsv1_row_addr;
  logic tsv1_col_rd;
  logic tsv1_col_wr;
  logic [3:0] tsv1_col_bank;
  logic [5:0] tsv1_col_addr;
  logic [1:0] tsv1_col_beats;
  logic [143:0] tsv1_wdata;
  logic [143:0] tsv1_rdata;
  logic tsv1_rdata_valid;
  logic tsv2_ck;
  logic tsv2_row_act;
  logic tsv2_row_pre;
  logic tsv2_row_ref;
  logic [3:0] tsv2_row_bank;
  logic [17:0] tsv2_row_addr;
  logic tsv2_col_rd;
  logic tsv2_col_wr;
  logic [3:0] tsv2_col_bank;
  logic [5:0] tsv2_col_addr;
  logic [1:0] tsv2_col_beats;
  logic [143:0] tsv2_wdata;
  logic [143:0] tsv2_rdata;
  logic tsv2_rdata_valid;
  logic tsv3_ck;
  logic tsv3_row_act;
  logic tsv3_row_pre;
  logic tsv3_row_ref;
  logic [3:0] tsv3_row_bank;
  logic [17:0] tsv3_row_addr;
  logic tsv3_col_rd;
  logic tsv3_col_wr;
  logic [3:0] tsv3_col_bank;
  logic [5:0] tsv3_col_addr;
  logic [1:0] tsv3_col_beats;
  logic [143:0] tsv3_wdata;
  logic [143:0] tsv3_rdata;
  logic tsv3_rdata_valid;
  assign tsv0_rdata = '0;
  assign tsv1_rdata = '0;
  assign tsv2_rdata = '0;
  assign tsv3_rdata = '0;
  assign tsv0_rdata_valid = 1'b0;
  assign tsv1_rdata_valid = 1'b0;
  assign tsv2_rdata_valid = 1'b0;
  assign tsv3_rdata_valid = 1'b0;

  kvc_quadrant dut (.*);

  // EDGES IN DEPTHS OF THE RESET PIPELINE
  // Depth 0 is the ck_core edge at which the synchronized core reset is released. Every slow
  // clock edge and every phase sample is placed by its time from that edge.
  realtime release_time = 0.0;
  bit measuring = 1'b0;
  int dram_edges [4][$];
  int cfg_edges [$];
  logic dram_phase_at [4][DEPTHS];
  logic [1:0] cfg_phase_at [DEPTHS];
  int failures [5];

  function automatic int depth_now();
    return int'(($realtime - release_time) / (PERIOD_NS * 1ns));
  endfunction

  always @(posedge dut.u_clock_reset.core_sync_n) begin
    release_time = $realtime;
    measuring = 1'b1;
  end

  always @(posedge dut.u_vault0.u_clock.ck_dram) if (measuring) dram_edges[0].push_back(depth_now());
  always @(posedge dut.u_vault1.u_clock.ck_dram) if (measuring) dram_edges[1].push_back(depth_now());
  always @(posedge dut.u_vault2.u_clock.ck_dram) if (measuring) dram_edges[2].push_back(depth_now());
  always @(posedge dut.u_vault3.u_clock.ck_dram) if (measuring) dram_edges[3].push_back(depth_now());
  always @(posedge cfg_ck) if (measuring) cfg_edges.push_back(depth_now());

  // A register output read at an edge still holds its value from the cycle that ends there.
  always @(posedge ck_core) begin
    int cycle;
    if (measuring) begin
      cycle = depth_now() - 1;
      if (cycle >= 0 && cycle < DEPTHS) begin
        dram_phase_at[0][cycle] = dut.u_vault0.u_clock.dram_phase;
        dram_phase_at[1][cycle] = dut.u_vault1.u_clock.dram_phase;
        dram_phase_at[2][cycle] = dut.u_vault2.u_clock.dram_phase;
        dram_phase_at[3][cycle] = dut.u_vault3.u_clock.dram_phase;
        cfg_phase_at[cycle] = dut.u_clock_reset.cfg_phase;
      end
    end
  end

  // CHECKS
  // ck_dram rises at depths 6, 8, 10 and on, with dram_phase 1 in the cycles that begin there.
  // ck_cfg rises at depths 7, 11, 15 and on, with cfg_phase 0 in the cycles that begin there.
  function automatic void check_round(input string when);
    string seen;
    for (int vault = 0; vault < 4; vault++) begin
      seen = "";
      for (int k = 0; k < EDGES; k++) begin
        if (k >= dram_edges[vault].size() || dram_edges[vault][k] != 6 + 2 * k) begin
          failures[vault]++;
        end
      end
      foreach (dram_edges[vault][k]) begin
        if (k < EDGES) begin
          seen = $sformatf("%s %0d", seen, dram_edges[vault][k]);
        end
      end
      for (int d = 0; d < DEPTHS; d++) begin
        if (dram_phase_at[vault][d] !== (d >= 6 && d % 2 == 0)) begin
          if (failures[vault] == 0) begin
            $display("  u_vault%0d %s: dram_phase %b in the cycle from depth %0d", vault, when,
                     dram_phase_at[vault][d], d);
          end
          failures[vault]++;
        end
      end
      $display("  u_vault%0d %s: ck_dram rises at depths%s", vault, when, seen);
    end
    seen = "";
    for (int k = 0; k < EDGES / 2; k++) begin
      if (k >= cfg_edges.size() || cfg_edges[k] != 7 + 4 * k) begin
        failures[4]++;
      end
    end
    foreach (cfg_edges[k]) begin
      if (k < EDGES / 2) begin
        seen = $sformatf("%s %0d", seen, cfg_edges[k]);
      end
    end
    for (int d = 7; d < DEPTHS; d++) begin
      if (cfg_phase_at[d] !== 2'((d - 7) % 4)) begin
        if (failures[4] == 0) begin
          $display("  ck_cfg %s: cfg_phase %0d in the cycle from depth %0d", when, cfg_phase_at[d], d);
        end
        failures[4]++;
      end
    end
    $display("  ck_cfg %s: rises at depths%s", when, seen);
  endfunction

  function automatic void clear_round();
    for (int vault = 0; vault < 4; vault++) begin
      dram_edges[vault].delete();
    end
    cfg_edges.delete();
    measuring = 1'b0;
  endfunction

  // RUN
  initial begin
    // power-up reset, both resets together
    repeat (40) @(posedge ck_core);
    rst_core_n <= 1'b1;
    rst_link_n <= 1'b1;
    repeat (DEPTHS + 20) @(posedge ck_core);
    check_round("after power-up");
    clear_round();

    // a core reset alone, asserted and released between clock edges
    #(0.37 * 1ns);
    rst_core_n = 1'b0;
    #(40 * PERIOD_NS * 1ns);
    rst_core_n = 1'b1;
    repeat (DEPTHS + 20) @(posedge ck_core);
    check_round("after core reset");
    clear_round();

    // a core reset with the link reset, at another phase
    #(0.55 * 1ns);
    rst_core_n = 1'b0;
    rst_link_n = 1'b0;
    #(41 * PERIOD_NS * 1ns);
    rst_core_n = 1'b1;
    rst_link_n = 1'b1;
    repeat (DEPTHS + 20) @(posedge ck_core);
    check_round("after both resets");

    for (int vault = 0; vault < 4; vault++) begin
      $display("divider u_vault%0d ck_dram: %s", vault, failures[vault] == 0 ? "PASS" : "FAIL");
    end
    $display("divider ck_cfg: %s", failures[4] == 0 ? "PASS" : "FAIL");
    if (failures[0] + failures[1] + failures[2] + failures[3] + failures[4] == 0) begin
      $display("DIVIDER PHASE PASS");
    end else begin
      $error("divider phase differs from the specification");
      $display("DIVIDER PHASE FAIL");
    end
    $finish;
  end

  initial begin
    #(2000 * 1ns);
    $error("divider phase run did not finish");
    $finish;
  end

endmodule
