// Configuration port on ck_cfg with the quadrant registers and a bridge to the vault register buses.
module kvc_cfg (
  input  logic             cfg_clk,
  input  logic             cfg_reset,
  input  logic             core_clk,
  input  logic             core_reset,
  input  logic [1:0]       cfg_phase,
  output logic             cfg_ck,
  input  logic             cfg_valid,
  input  logic             cfg_write,
  input  logic [10:0]      cfg_addr,
  input  logic [31:0]      cfg_wdata,
  output logic             cfg_ack,
  output logic [31:0]      cfg_rdata,
  input  logic             link_up,          // ck_link, both readies high
  input  logic [3:0]       vault_ready,      // the vaults' req_ready
  output logic [3:0]       reg_valid,
  output logic [3:0]       reg_write,
  output logic [3:0][7:0]  reg_addr,
  output logic [3:0][31:0] reg_wdata,
  input  logic [3:0]       reg_ack,
  input  logic [3:0][31:0] reg_rdata
);

  import kvc_pkg::*;

  // Values that cross between ck_core and ck_cfg are loaded on ck_core only in phase 1. A ck_core
  // value then changes in the middle of a ck_cfg cycle and is held across the next ck_cfg edge, and a
  // ck_cfg value is sampled in the middle of the cycle in which it is stable.
  logic sample;

  assign sample = (cfg_phase == 2'd1);
  assign cfg_ck = cfg_clk;

  // CK_CORE STATUS
  logic [3:0] vault_seen;           // req_ready has been high since reset
  logic [3:0] ready_q;
  logic       link_up_cfg;
  logic [3:0] status_vaults;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      ready_q <= '0;
      vault_seen <= '0;
      status_vaults <= '0;
    end else begin
      ready_q <= vault_ready;
      vault_seen <= vault_seen | ready_q;
      if (sample) begin
        status_vaults <= vault_seen;
      end
    end
  end

  // The link state is a slow status bit, so it is synchronized straight into ck_cfg.
  kvc_sync u_link_up_sync (
    .clk(cfg_clk),
    .d  (link_up),
    .q  (link_up_cfg)
  );

  // PORT REGISTERS
  logic        valid_q;
  logic        write_q;
  logic [10:0] addr_q;
  logic [31:0] wdata_q;

  always_ff @(posedge cfg_clk) begin
    if (cfg_reset) begin
      valid_q <= 1'b0;
    end else begin
      valid_q <= cfg_valid;
    end
    write_q <= cfg_write;
    addr_q <= cfg_addr;
    wdata_q <= cfg_wdata;
  end

  // CK_CFG REQUEST SEQUENCE
  // The request stays on the port until the network sees cfg_ack, so the port register still shows
  // it in the two cycles after the acknowledge is set. Those cycles are skipped.
  localparam logic [1:0] IDLE = 2'd0;
  localparam logic [1:0] WAIT = 2'd1;
  localparam logic [1:0] ACKED = 2'd2;
  localparam logic [1:0] SKIP = 2'd3;

  logic [1:0]  state;
  logic [31:0] scratch;
  logic        bridge_req;
  logic [1:0]  bridge_vault;
  logic        bridge_write;
  logic [7:0]  bridge_addr;
  logic [31:0] bridge_wdata;
  logic        bridge_done;           // from ck_core, phase-held
  logic [31:0] bridge_rdata;
  logic [31:0] local_rdata;
  logic [2:0]  target;

  assign target = addr_q[10:8];

  always_comb begin
    local_rdata = '0;
    if (target == 3'd0) begin
      case (addr_q[7:0])
        QREG_ID: local_rdata = QUADRANT_ID;
        QREG_STATUS: local_rdata = {27'd0, status_vaults, link_up_cfg};
        QREG_SCRATCH: local_rdata = scratch;
        default: local_rdata = '0;
      endcase
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (cfg_reset) begin
      state <= IDLE;
      cfg_ack <= 1'b0;
      scratch <= '0;
      bridge_req <= 1'b0;
    end else begin
      cfg_ack <= 1'b0;
      case (state)
        IDLE: begin
          if (valid_q && target[2] && !bridge_done) begin
            bridge_req <= 1'b1;
            state <= WAIT;
          end else if (valid_q && !target[2]) begin
            if (write_q && (target == 3'd0) && (addr_q[7:0] == QREG_SCRATCH)) begin
              scratch <= wdata_q;
            end
            cfg_ack <= 1'b1;
            state <= ACKED;
          end
        end
        WAIT: begin
          if (bridge_done) begin
            bridge_req <= 1'b0;
            cfg_ack <= 1'b1;
            state <= ACKED;
          end
        end
        ACKED: begin
          state <= SKIP;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge cfg_clk) begin
    if ((state == IDLE) && valid_q) begin
      cfg_rdata <= local_rdata;
      bridge_vault <= target[1:0];
      bridge_write <= write_q;
      bridge_addr <= addr_q[7:0];
      bridge_wdata <= wdata_q;
    end else if ((state == WAIT) && bridge_done) begin
      cfg_rdata <= bridge_write ? 32'd0 : bridge_rdata;
    end
  end

  // CK_CORE BRIDGE
  logic        req_seen;
  logic [1:0]  seen_vault;
  logic        seen_write;
  logic [7:0]  seen_addr;
  logic [31:0] seen_wdata;
  logic        busy;
  logic        answered;               // vault has acknowledged, waiting for phase 1
  logic [31:0] answer_data;

  always_ff @(posedge core_clk) begin
    if (sample) begin
      seen_vault <= bridge_vault;
      seen_write <= bridge_write;
      seen_addr <= bridge_addr;
      seen_wdata <= bridge_wdata;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      req_seen <= 1'b0;
      busy <= 1'b0;
      answered <= 1'b0;
      bridge_done <= 1'b0;
      reg_valid <= '0;
    end else begin
      if (sample) begin
        req_seen <= bridge_req;
      end

      if (req_seen && !busy && !answered && !bridge_done) begin
        busy <= 1'b1;
        reg_valid[seen_vault] <= 1'b1;
      end else if (busy && reg_ack[seen_vault]) begin
        busy <= 1'b0;
        answered <= 1'b1;
        reg_valid <= '0;
      end

      if (sample && answered) begin
        bridge_done <= 1'b1;
        answered <= 1'b0;
      end else if (sample && bridge_done && !bridge_req) begin
        bridge_done <= 1'b0;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    for (int v = 0; v < 4; v++) begin
      if (req_seen && !busy && !answered && !bridge_done) begin
        reg_write[v] <= seen_write;
        reg_addr[v] <= seen_addr;
        reg_wdata[v] <= seen_wdata;
      end
    end
    if (busy && reg_ack[seen_vault]) begin
      answer_data <= reg_rdata[seen_vault];
    end
    if (sample && answered) begin
      bridge_rdata <= answer_data;
    end
  end

endmodule
