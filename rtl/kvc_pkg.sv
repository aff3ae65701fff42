// Shared widths, packet fields, command codes and register map of Kirkenes-VC.
package kvc_pkg;

  // FLITS AND PACKETS
  localparam int FLIT_W = 128;
  localparam int HDR_W = 64;
  localparam int TAG_W = 11;
  localparam int ADDR_W = 34;
  localparam int LNG_W = 4;
  localparam int MAX_FLITS = 5;

  localparam int HDR_CMD_LSB = 0;
  localparam int HDR_LNG_LSB = 8;
  localparam int HDR_TAG_LSB = 12;
  localparam int HDR_ADDR_LSB = 23;

  localparam logic [3:0] KIND_READ = 4'h1;
  localparam logic [3:0] KIND_WRITE = 4'h2;
  localparam logic [3:0] KIND_ATOMIC = 4'h3;
  localparam logic [3:0] KIND_READ_RSP = 4'h8;
  localparam logic [3:0] KIND_WRITE_RSP = 4'h9;
  localparam logic [3:0] KIND_ATOMIC_RSP = 4'ha;
  localparam logic [3:0] KIND_ERROR_RSP = 4'hf;

  localparam logic [2:0] OP_ADD128 = 3'd0;
  localparam logic [2:0] OP_ADD64X2 = 3'd1;
  localparam logic [2:0] OP_AND = 3'd2;
  localparam logic [2:0] OP_OR = 3'd3;
  localparam logic [2:0] OP_XOR = 3'd4;
  localparam logic [2:0] OP_CAS = 3'd5;

  localparam int ERR_CORRECTED = 0;
  localparam int ERR_UNCORRECTABLE = 1;
  localparam int ERR_MALFORMED = 2;

  function automatic logic [7:0] hdr_cmd(input logic [HDR_W-1:0] header);
    return header[HDR_CMD_LSB +: 8];
  endfunction

  function automatic logic [LNG_W-1:0] hdr_lng(input logic [HDR_W-1:0] header);
    return header[HDR_LNG_LSB +: LNG_W];
  endfunction

  function automatic logic [TAG_W-1:0] hdr_tag(input logic [HDR_W-1:0] header);
    return header[HDR_TAG_LSB +: TAG_W];
  endfunction

  function automatic logic [ADDR_W-1:0] hdr_addr(input logic [HDR_W-1:0] header);
    return header[HDR_ADDR_LSB +: ADDR_W];
  endfunction

  function automatic logic [HDR_W-1:0] make_header(input logic [7:0] cmd, input logic [LNG_W-1:0] lng,
                                                   input logic [TAG_W-1:0] tag, input logic [ADDR_W-1:0] addr);
    logic [HDR_W-1:0] header;
    header = '0;
    header[HDR_CMD_LSB +: 8] = cmd;
    header[HDR_LNG_LSB +: LNG_W] = lng;
    header[HDR_TAG_LSB +: TAG_W] = tag;
    header[HDR_ADDR_LSB +: ADDR_W] = addr;
    return header;
  endfunction

  // ADDRESS SPLIT
  localparam int VAULT_LSB = 6;
  localparam int LINE_LSB = 6;
  localparam int LINE_W = ADDR_W - LINE_LSB;
  localparam int BANKS = 16;
  localparam int BANK_W = 4;
  localparam int BANK_LSB = 12;
  localparam int COLHI_LSB = 8;
  localparam int ROW_LSB = 16;
  localparam int ROW_W = 18;
  localparam int COL_W = 6;
  localparam int BEAT_W = 144;

  function automatic logic [1:0] addr_vault(input logic [ADDR_W-1:0] addr);
    return addr[VAULT_LSB +: 2];
  endfunction

  function automatic logic [BANK_W-1:0] addr_bank(input logic [ADDR_W-1:0] addr);
    return addr[BANK_LSB +: BANK_W];
  endfunction

  function automatic logic [ROW_W-1:0] addr_row(input logic [ADDR_W-1:0] addr);
    return addr[ROW_LSB +: ROW_W];
  endfunction

  function automatic logic [COL_W-1:0] addr_col(input logic [ADDR_W-1:0] addr);
    return {addr[COLHI_LSB +: 4], addr[5:4]};
  endfunction

  function automatic logic [LINE_W-1:0] addr_line(input logic [ADDR_W-1:0] addr);
    return addr[LINE_LSB +: LINE_W];
  endfunction

  // VAULT MEMORIES
  localparam int WBUF_LINES = 32;
  localparam int RRET_LINES = 32;
  localparam int WLINE_W = 5;
  localparam int RLINE_W = 5;
  localparam int HDR_ENTRIES = 64;

  // VAULT REGISTERS
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_STATUS = 8'h01;
  localparam logic [7:0] REG_T_RCD = 8'h02;
  localparam logic [7:0] REG_T_RP = 8'h03;
  localparam logic [7:0] REG_T_RAS = 8'h04;
  localparam logic [7:0] REG_T_RC = 8'h05;
  localparam logic [7:0] REG_T_CCD = 8'h06;
  localparam logic [7:0] REG_T_RRD = 8'h07;
  localparam logic [7:0] REG_T_WR = 8'h08;
  localparam logic [7:0] REG_T_RTP = 8'h09;
  localparam logic [7:0] REG_T_WTR = 8'h0a;
  localparam logic [7:0] REG_T_RTW = 8'h0b;
  localparam logic [7:0] REG_T_RFC = 8'h0c;
  localparam logic [7:0] REG_T_REFI = 8'h0d;
  localparam logic [7:0] REG_T_RL = 8'h0e;
  localparam logic [7:0] REG_AGE_LIMIT = 8'h0f;
  localparam logic [7:0] REG_ECC_CORRECTED = 8'h10;
  localparam logic [7:0] REG_ECC_UNCORRECTED = 8'h11;
  localparam logic [7:0] REG_T_FAW = 8'h12;

  localparam logic [31:0] VAULT_ID = 32'h4b56_0001;
  localparam logic [31:0] QUADRANT_ID = 32'h4b51_0001;

  localparam logic [7:0] QREG_ID = 8'h00;
  localparam logic [7:0] QREG_STATUS = 8'h01;
  localparam logic [7:0] QREG_SCRATCH = 8'h02;

  // DRAM TIMING DEFAULTS, CK_DRAM CYCLES
  localparam int T_W = 8;
  localparam int REFI_W = 13;
  localparam int DEF_T_RCD = 9;
  localparam int DEF_T_RP = 9;
  localparam int DEF_T_RAS = 21;
  localparam int DEF_T_RC = 30;
  localparam int DEF_T_CCD = 1;
  localparam int DEF_T_RRD = 4;
  localparam int DEF_T_WR = 10;
  localparam int DEF_T_RTP = 5;
  localparam int DEF_T_WTR = 5;
  localparam int DEF_T_RTW = 8;
  localparam int DEF_T_RFC = 96;
  localparam int DEF_T_REFI = 4875;
  localparam int DEF_T_RL = 6;
  localparam int DEF_AGE_LIMIT = 64;
  localparam int DEF_T_FAW = 20;
  localparam int RL_MAX = 36;

  // SEC-DED (72,64)
  // Hsiao code: data bit j has the j-th 8-bit column of odd weight, the 56 of weight 3 in rising
  // order first, then the lowest 8 of weight 5. Check bit i is the identity column.
  function automatic logic [7:0] secded_column(input int unsigned data_bit);
    int unsigned seen;
    logic [7:0] column;
    seen = 0;
    column = '0;
    for (int unsigned weight = 3; weight <= 5; weight += 2) begin
      for (int unsigned value = 0; value < 256; value++) begin
        if ($countones(value[7:0]) == weight) begin
          if (seen == data_bit) begin
            column = value[7:0];
          end
          seen++;
        end
      end
    end
    return column;
  endfunction

  function automatic logic [63:0] secded_mask(input int unsigned check_bit);
    logic [63:0] mask;
    for (int unsigned j = 0; j < 64; j++) begin
      mask[j] = secded_column(j)[check_bit];
    end
    return mask;
  endfunction

endpackage
