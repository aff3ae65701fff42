// Clock selection, the ck_cfg divider and every reset synchronizer and pipeline of the quadrant.
module kvc_clock_reset (
  input  logic       ck_core,
  input  logic       ck_link,
  input  logic       ck_scan,
  input  logic       rst_core_n,
  input  logic       rst_link_n,
  input  logic       test_mode,
  input  logic       scan_en,
  output logic       core_clk,
  output logic       link_clk,
  output logic       cfg_clk,
  output logic [1:0] cfg_phase,         // 0 in the ck_core cycle that starts at a ck_cfg rising edge
  output logic [3:0] vault_rst_n,       // depth 4, one register per vault
  output logic [4:0] core_reset,        // depth 13, one copy per unit
  output logic [1:0] fifo_core_reset,   // core or link reset, ck_core side of each link FIFO
  output logic       link_reset,        // either reset seen in ck_link
  output logic       cfg_reset          // set from depth 0, released at depth 21
);

  // CLOCK SELECTION
  kvc_clock_mux u_core_mux (
    .clk_func   (ck_core),
    .clk_test   (ck_scan),
    .select_test(test_mode),
    .clk_out    (core_clk)
  );

  kvc_clock_mux u_link_mux (
    .clk_func   (ck_link),
    .clk_test   (ck_scan),
    .select_test(test_mode),
    .clk_out    (link_clk)
  );

  // RESET SYNCHRONIZERS
  logic core_sync_n;
  logic core_sync_link_n;
  logic link_sync_link_n;
  logic link_sync_core_n;

  kvc_sync u_core_sync (
    .clk(core_clk),
    .d  (rst_core_n),
    .q  (core_sync_n)
  );

  kvc_sync u_core_link_sync (
    .clk(core_clk),
    .d  (rst_link_n),
    .q  (core_sync_link_n)
  );

  kvc_sync u_link_sync (
    .clk(link_clk),
    .d  (rst_link_n),
    .q  (link_sync_link_n)
  );

  kvc_sync u_link_core_sync (
    .clk(link_clk),
    .d  (rst_core_n),
    .q  (link_sync_core_n)
  );

  always_ff @(posedge link_clk) begin
    link_reset <= !(link_sync_link_n && link_sync_core_n);
  end

  // CORE RESET PIPELINE
  // Stage k holds the synchronized reset delayed by k ck_core cycles. Assertion runs down the same
  // chain, so every stage stays low for as long as the pin did.
  logic [3:1]   front_stage;
  logic [21:4]  top_stage;

  always_ff @(posedge core_clk) begin
    front_stage <= {front_stage[2:1], core_sync_n};
    vault_rst_n <= {4{front_stage[3]}};
    top_stage <= {top_stage[20:4], front_stage[3]};
  end

  // Each unit and FIFO side gets its own copy of the released reset, which keeps the reset nets short.
  always_ff @(posedge core_clk) begin
    core_reset <= {5{!top_stage[12]}};
    fifo_core_reset <= {2{!(top_stage[12] && core_sync_link_n)}};
  end

  // CK_CFG DIVIDER
  // On assertion the divider runs on until the ck_cfg logic has taken its reset at one ck_cfg edge,
  // so that no cfg_ack raised before the reset stays on the pin across the stop. It stops at the
  // ck_core edge where ck_cfg falls. Depth 12 ends the run in any case, which gives the divider a
  // known state at power-up. On release it restarts at depth 5.
  logic [1:0] divider;
  logic       cfg_run;
  logic       cfg_stop;
  logic       cfg_divided;
  logic       cfg_source;

  assign cfg_stop = !core_sync_n && cfg_reset && (cfg_phase == 2'd0);

  always_ff @(posedge core_clk) begin
    cfg_run <= !cfg_stop && (top_stage[4] || (cfg_run && top_stage[12]));
  end

  always_ff @(posedge core_clk) begin
    if (!cfg_run) begin
      divider <= 2'd0;
      cfg_phase <= 2'd2;
    end else begin
      divider <= divider + 2'd1;
      cfg_phase <= cfg_phase + 2'd1;
    end
  end

  assign cfg_divided = divider[1];

  kvc_clock_mux u_cfg_bypass (
    .clk_func   (cfg_divided),
    .clk_test   (core_clk),
    .select_test(test_mode),
    .clk_out    (cfg_source)
  );

  // The gate opens with the divider's release while the divided clock is still low, and closes
  // while it is high.
  kvc_clock_gate u_cfg_gate (
    .clk        (cfg_source),
    .enable     (cfg_run),
    .test_enable(scan_en),
    .gclk       (cfg_clk)
  );

  // CK_CFG RESET
  // Loaded in phase 1, so it changes in the middle of a ck_cfg cycle and holds across the next
  // ck_cfg edge. Assertion takes the synchronizer output and release takes depth 21. It is also set
  // while the divider is held, so that the first edge after the restart is in reset.
  always_ff @(posedge core_clk) begin
    if (!cfg_run) begin
      cfg_reset <= 1'b1;
    end else if (cfg_phase == 2'd1) begin
      cfg_reset <= !(top_stage[21] && core_sync_n);
    end
  end

endmodule
