// Divide-by-2 ck_dram generation and the vault reset pipeline.
module vault_clock (
  input  logic ck_core,
  input  logic rst_core_n,
  input  logic test_mode,
  input  logic scan_en,
  output logic ck_dram,
  output logic dram_phase,
  output logic core_rst_n,
  output logic dram_rst_n
);

  localparam int STAGES = 9;

  logic [STAGES-1:0] reset_pipe;  // v0 (depth 5) to v8 (depth 13)
  logic              divider;
  logic              divided_clock;

  // RESET PIPELINE
  always_ff @(posedge ck_core) begin
    reset_pipe <= {reset_pipe[STAGES-2:0], rst_core_n};
  end

  // The ck_dram reset may only move at the mid-cycle ck_core edge. While the divider is held there
  // is no ck_dram edge, so the reset is also loaded then, which lets its assertion in.
  always_ff @(posedge ck_core) begin
    if (dram_phase || !reset_pipe[0]) begin
      dram_rst_n <= reset_pipe[STAGES-2];
    end
  end

  assign core_rst_n = reset_pipe[STAGES-1];

  // DIVIDER
  always_ff @(posedge ck_core) begin
    if (!reset_pipe[0]) begin
      divider <= 1'b0;
      dram_phase <= 1'b0;
    end else begin
      divider <= !divider;
      dram_phase <= !dram_phase;
    end
  end

  // BYPASS AND GATE
  kvc_clock_mux u_bypass (
    .clk_func   (divider),
    .clk_test   (ck_core),
    .select_test(test_mode),
    .clk_out    (divided_clock)
  );

  kvc_clock_gate u_gate (
    .clk        (divided_clock),
    .enable     (reset_pipe[0]),
    .test_enable(scan_en),
    .gclk       (ck_dram)
  );

endmodule
