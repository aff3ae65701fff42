// Vault register block on the reg_* bus.
module vault_regs (
  input  logic                     ck_core,
  input  logic                     rst_n,
  input  logic                     dram_phase,

  // REGISTER PINS
  input  logic                     reg_valid,
  input  logic                     reg_write,
  input  logic [7:0]               reg_addr,
  input  logic [31:0]              reg_wdata,  // upper bits unused
  output logic                     reg_ack,
  output logic [31:0]              reg_rdata,

  // STATUS AND EVENTS, CK_DRAM
  input  logic                     init_done,
  input  logic                     window_empty,
  input  logic [6:0]               occupancy,
  input  logic [1:0]               ecc_corrected_inc,
  input  logic [1:0]               ecc_uncorrected_inc,

  // TIMING FIELDS
  output logic [kvc_pkg::T_W-1:0]    t_rcd,
  output logic [kvc_pkg::T_W-1:0]    t_rp,
  output logic [kvc_pkg::T_W-1:0]    t_ras,
  output logic [kvc_pkg::T_W-1:0]    t_rc,
  output logic [kvc_pkg::T_W-1:0]    t_ccd,
  output logic [kvc_pkg::T_W-1:0]    t_rrd,
  output logic [kvc_pkg::T_W-1:0]    t_wr,
  output logic [kvc_pkg::T_W-1:0]    t_rtp,
  output logic [kvc_pkg::T_W-1:0]    t_wtr,
  output logic [kvc_pkg::T_W-1:0]    t_rtw,
  output logic [kvc_pkg::T_W-1:0]    t_rfc,
  output logic [kvc_pkg::REFI_W-1:0] t_refi,
  output logic [kvc_pkg::T_W-1:0]    t_rl,
  output logic [kvc_pkg::T_W-1:0]    t_faw,
  output logic [kvc_pkg::T_W-1:0]    age_limit
);

  import kvc_pkg::*;

  // PIN REGISTERS
  logic        valid_q;
  logic        write_q;
  logic [7:0]  addr_q;
  logic [REFI_W-1:0] wdata_q;

  always_ff @(posedge ck_core) begin
    valid_q <= reg_valid;
    write_q <= reg_write;
    addr_q <= reg_addr;
    wdata_q <= reg_wdata[REFI_W-1:0];
  end

  // HANDSHAKE
  // The request stays at the pins for two cycles after reg_ack, so it is ignored for those two.
  // Accesses take place only at the mid-cycle edge, so every field seen by ck_dram logic is stable
  // for a whole ck_dram cycle.
  logic ack_delay;
  logic access;
  logic write_access;

  assign access = valid_q && !reg_ack && !ack_delay && dram_phase;
  assign write_access = access && write_q;

  always_ff @(posedge ck_core) begin
    if (!rst_n) begin
      reg_ack <= 1'b0;
      ack_delay <= 1'b0;
    end else begin
      reg_ack <= access;
      ack_delay <= reg_ack;
    end
  end

  // STATUS SAMPLES
  logic       init_done_q;
  logic       window_empty_q;
  logic [6:0] occupancy_q;
  logic [1:0] corrected_inc_q;
  logic [1:0] uncorrected_inc_q;

  always_ff @(posedge ck_core) begin
    if (!rst_n) begin
      init_done_q <= 1'b0;
      window_empty_q <= 1'b1;
      occupancy_q <= '0;
      corrected_inc_q <= '0;
      uncorrected_inc_q <= '0;
    end else begin
      corrected_inc_q <= '0;
      uncorrected_inc_q <= '0;
      if (dram_phase) begin
        init_done_q <= init_done;
        window_empty_q <= window_empty;
        occupancy_q <= occupancy;
        corrected_inc_q <= ecc_corrected_inc;
        uncorrected_inc_q <= ecc_uncorrected_inc;
      end
    end
  end

  // TIMING REGISTERS
  always_ff @(posedge ck_core) begin
    if (!rst_n) begin
      t_rcd <= T_W'(DEF_T_RCD);
      t_rp <= T_W'(DEF_T_RP);
      t_ras <= T_W'(DEF_T_RAS);
      t_rc <= T_W'(DEF_T_RC);
      t_ccd <= T_W'(DEF_T_CCD);
      t_rrd <= T_W'(DEF_T_RRD);
      t_wr <= T_W'(DEF_T_WR);
      t_rtp <= T_W'(DEF_T_RTP);
      t_wtr <= T_W'(DEF_T_WTR);
      t_rtw <= T_W'(DEF_T_RTW);
      t_rfc <= T_W'(DEF_T_RFC);
      t_refi <= REFI_W'(DEF_T_REFI);
      t_rl <= T_W'(DEF_T_RL);
      t_faw <= T_W'(DEF_T_FAW);
      age_limit <= T_W'(DEF_AGE_LIMIT);
    end else if (write_access) begin
      case (addr_q)
        REG_T_RCD: t_rcd <= wdata_q[T_W-1:0];
        REG_T_RP: t_rp <= wdata_q[T_W-1:0];
        REG_T_RAS: t_ras <= wdata_q[T_W-1:0];
        REG_T_RC: t_rc <= wdata_q[T_W-1:0];
        REG_T_CCD: t_ccd <= wdata_q[T_W-1:0];
        REG_T_RRD: t_rrd <= wdata_q[T_W-1:0];
        REG_T_WR: t_wr <= wdata_q[T_W-1:0];
        REG_T_RTP: t_rtp <= wdata_q[T_W-1:0];
        REG_T_WTR: t_wtr <= wdata_q[T_W-1:0];
        REG_T_RTW: t_rtw <= wdata_q[T_W-1:0];
        REG_T_RFC: t_rfc <= wdata_q[T_W-1:0];
        REG_T_REFI: t_refi <= wdata_q[REFI_W-1:0];
        REG_T_RL: t_rl <= wdata_q[T_W-1:0];
        REG_T_FAW: t_faw <= wdata_q[T_W-1:0];
        REG_AGE_LIMIT: age_limit <= wdata_q[T_W-1:0];
        default: ;
      endcase
    end
  end

  // ECC COUNTERS
  // A clearing write keeps the events of its own cycle, and the counts stop at all ones.
  logic [31:0] corrected_count;
  logic [31:0] uncorrected_count;
  logic [32:0] corrected_sum;
  logic [32:0] uncorrected_sum;
  logic        clear_corrected;
  logic        clear_uncorrected;

  assign clear_corrected = write_access && (addr_q == REG_ECC_CORRECTED);
  assign clear_uncorrected = write_access && (addr_q == REG_ECC_UNCORRECTED);
  assign corrected_sum = {1'b0, clear_corrected ? 32'd0 : corrected_count} + 33'(corrected_inc_q);
  assign uncorrected_sum = {1'b0, clear_uncorrected ? 32'd0 : uncorrected_count} + 33'(uncorrected_inc_q);

  always_ff @(posedge ck_core) begin
    if (!rst_n) begin
      corrected_count <= '0;
      uncorrected_count <= '0;
    end else begin
      corrected_count <= corrected_sum[32] ? '1 : corrected_sum[31:0];
      uncorrected_count <= uncorrected_sum[32] ? '1 : uncorrected_sum[31:0];
    end
  end

  // READ DATA
  always_ff @(posedge ck_core) begin
    if (!rst_n) begin
      reg_rdata <= '0;
    end else if (access) begin
      case (addr_q)
        REG_ID: reg_rdata <= VAULT_ID;
        REG_STATUS: reg_rdata <= {16'd0, 1'b0, occupancy_q, 6'd0, window_empty_q, init_done_q};
        REG_T_RCD: reg_rdata <= 32'(t_rcd);
        REG_T_RP: reg_rdata <= 32'(t_rp);
        REG_T_RAS: reg_rdata <= 32'(t_ras);
        REG_T_RC: reg_rdata <= 32'(t_rc);
        REG_T_CCD: reg_rdata <= 32'(t_ccd);
        REG_T_RRD: reg_rdata <= 32'(t_rrd);
        REG_T_WR: reg_rdata <= 32'(t_wr);
        REG_T_RTP: reg_rdata <= 32'(t_rtp);
        REG_T_WTR: reg_rdata <= 32'(t_wtr);
        REG_T_RTW: reg_rdata <= 32'(t_rtw);
        REG_T_RFC: reg_rdata <= 32'(t_rfc);
        REG_T_REFI: reg_rdata <= 32'(t_refi);
        REG_T_RL: reg_rdata <= 32'(t_rl);
        REG_T_FAW: reg_rdata <= 32'(t_faw);
        REG_AGE_LIMIT: reg_rdata <= 32'(age_limit);
        REG_ECC_CORRECTED: reg_rdata <= corrected_count;
        REG_ECC_UNCORRECTED: reg_rdata <= uncorrected_count;
        default: reg_rdata <= '0;
      endcase
    end
  end

endmodule
