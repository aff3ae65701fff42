// Open rows and DRAM timing counters of the sixteen banks of one vault.
module vault_bank_state
  import kvc_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  // TIMING REGISTERS
  input  logic [T_W-1:0]        t_rcd,
  input  logic [T_W-1:0]        t_rp,
  input  logic [T_W-1:0]        t_ras,
  input  logic [T_W-1:0]        t_rc,
  input  logic [T_W-1:0]        t_ccd,
  input  logic [T_W-1:0]        t_rrd,
  input  logic [T_W-1:0]        t_wr,
  input  logic [T_W-1:0]        t_rtp,
  input  logic [T_W-1:0]        t_wtr,
  input  logic [T_W-1:0]        t_rtw,
  input  logic [T_W-1:0]        t_rfc,
  input  logic [T_W-1:0]        t_rl,
  input  logic [T_W-1:0]        t_faw,

  // COMMAND OF THIS CYCLE
  input  logic                  cmd_act,
  input  logic                  cmd_pre,
  input  logic                  cmd_ref,
  input  logic                  cmd_rd,
  input  logic                  cmd_wr,
  input  logic [BANK_W-1:0]     cmd_bank,
  input  logic [ROW_W-1:0]      cmd_row,
  input  logic [1:0]            cmd_beats,

  // STATE
  output logic [BANKS-1:0]      bank_open,
  output logic [BANKS*ROW_W-1:0] bank_row,
  output logic [BANKS-1:0]      bank_act_ok,
  output logic [BANKS-1:0]      bank_pre_ok,
  output logic [BANKS-1:0]      bank_rc_ok,       // activate wait over by the next cycle
  output logic [BANKS-1:0]      bank_col_ok,
  output logic                  act_ok,
  output logic                  read_ok,
  output logic                  write_ok
);

  localparam int WAIT_W = T_W + 1;

  function automatic logic [WAIT_W-1:0] count_down(input logic [WAIT_W-1:0] value);
    return (value == '0) ? '0 : value - 1'b1;
  endfunction

  function automatic logic [WAIT_W-1:0] larger(input logic [WAIT_W-1:0] a, input logic [WAIT_W-1:0] b);
    return (a > b) ? a : b;
  endfunction

  // REGISTERED TIMING
  logic [T_W-1:0] rcd_q;
  logic [T_W-1:0] rp_q;
  logic [T_W-1:0] ras_q;
  logic [T_W-1:0] rc_q;
  logic [T_W-1:0] ccd_q;
  logic [T_W-1:0] rrd_q;
  logic [T_W-1:0] wr_q;
  logic [T_W-1:0] rtp_q;
  logic [T_W-1:0] wtr_q;
  logic [T_W-1:0] rtw_q;
  logic [T_W-1:0] rfc_q;
  logic [T_W-1:0] rl_q;
  logic [T_W-1:0] faw_q;

  always_ff @(posedge clk) begin
    rcd_q <= t_rcd;
    rp_q <= t_rp;
    ras_q <= t_ras;
    rc_q <= t_rc;
    ccd_q <= t_ccd;
    rrd_q <= t_rrd;
    wr_q <= t_wr;
    rtp_q <= t_rtp;
    wtr_q <= t_wtr;
    rtw_q <= t_rtw;
    rfc_q <= t_rfc;
    rl_q <= t_rl;
    faw_q <= t_faw;
  end

  // LOAD VALUES
  // A counter holds the cycles still to wait after the current one, so a rule of T cycles loads
  // T-1. Write recovery counts from the cycle after the last data beat at the pins, which is
  // 2+beats cycles after the pick, so tWR and tWTR load T+1+beats.
  logic [WAIT_W-1:0] load_rcd;
  logic [WAIT_W-1:0] load_rp;
  logic [WAIT_W-1:0] load_ras;
  logic [WAIT_W-1:0] load_rc;
  logic [WAIT_W-1:0] load_ccd;
  logic [WAIT_W-1:0] load_rrd;
  logic [WAIT_W-1:0] load_wr;
  logic [WAIT_W-1:0] load_rtp;
  logic [WAIT_W-1:0] load_wtr;
  logic [WAIT_W-1:0] load_rtw;
  logic [WAIT_W-1:0] load_rfc;
  logic [WAIT_W-1:0] load_faw;

  assign load_rcd = count_down({1'b0, rcd_q});
  assign load_rp = count_down({1'b0, rp_q});
  assign load_ras = count_down({1'b0, ras_q});
  assign load_rc = count_down({1'b0, rc_q});
  assign load_ccd = count_down({1'b0, ccd_q});
  assign load_rrd = count_down({1'b0, rrd_q});
  assign load_rtp = count_down({1'b0, rtp_q});
  assign load_rtw = count_down({1'b0, rtw_q});
  assign load_rfc = count_down({1'b0, rfc_q});
  assign load_faw = count_down({1'b0, faw_q});

  // Sums with the burst length are formed for every length ahead of the pick, which then only
  // selects one of them.
  logic [WAIT_W-1:0] wr_plus [4];
  logic [WAIT_W-1:0] wtr_plus [4];
  logic [WAIT_W-1:0] rl_plus [4];

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      wr_plus[k] = {1'b0, wr_q} + WAIT_W'(k + 1);
      wtr_plus[k] = {1'b0, wtr_q} + WAIT_W'(k + 1);
      rl_plus[k] = {1'b0, rl_q} + WAIT_W'(k);
    end
  end

  assign load_wr = wr_plus[cmd_beats];
  assign load_wtr = wtr_plus[cmd_beats];

  // PER BANK
  logic [BANKS-1:0] hit;
  logic [BANKS-1:0] open_q;
  logic [ROW_W-1:0] row_q [BANKS];
  logic [WAIT_W-1:0] act_wait [BANKS];
  logic [WAIT_W-1:0] col_wait [BANKS];
  logic [WAIT_W-1:0] pre_wait [BANKS];
  logic [BANKS-1:0] act_ok_q;
  logic [BANKS-1:0] pre_ok_q;
  logic [BANKS-1:0] col_ok_q;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      hit[b] = (cmd_bank == BANK_W'(b));
    end
  end

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic [WAIT_W-1:0] act_next;
    logic [WAIT_W-1:0] pre_next;
    logic [WAIT_W-1:0] act_after_pre;
    logic [WAIT_W-1:0] act_after_ref;
    logic [WAIT_W-1:0] pre_after_rd;
    logic [WAIT_W-1:0] pre_after_wr;
    logic act_idle_zero;
    logic pre_idle_zero;
    logic col_idle_zero;

    // Both candidates of a max are ready before the pick arrives, so the pick only steers muxes.
    assign act_after_pre = larger(count_down(act_wait[b]), load_rp);
    assign act_after_ref = larger(count_down(act_wait[b]), load_rfc);
    assign pre_after_rd = larger(count_down(pre_wait[b]), load_rtp);
    // The write recovery depends on the burst length, so the remaining wait is compared with
    // tWR+1 ahead of the pick and only the small difference is tested against the length.
    logic [WAIT_W:0] wr_margin;
    logic keep_wait;

    assign wr_margin = {1'b0, count_down(pre_wait[b])} - {1'b0, wr_plus[0]};
    assign keep_wait = !wr_margin[WAIT_W] && ((wr_margin[WAIT_W-1:2] != '0) || (wr_margin[1:0] > cmd_beats));
    assign pre_after_wr = keep_wait ? count_down(pre_wait[b]) : load_wr;
    assign act_idle_zero = (act_wait[b] <= WAIT_W'(1));
    assign pre_idle_zero = (pre_wait[b] <= WAIT_W'(1));
    assign col_idle_zero = (col_wait[b] <= WAIT_W'(1));

    always_comb begin
      act_next = count_down(act_wait[b]);
      pre_next = count_down(pre_wait[b]);
      if (hit[b] && cmd_act) begin
        act_next = load_rc;
        pre_next = load_ras;
      end
      if (hit[b] && cmd_pre) begin
        act_next = act_after_pre;
      end
      if (hit[b] && cmd_ref) begin
        act_next = act_after_ref;
      end
      if (hit[b] && cmd_rd) begin
        pre_next = pre_after_rd;
      end
      if (hit[b] && cmd_wr) begin
        pre_next = pre_after_wr;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        open_q[b] <= 1'b0;
        row_q[b] <= '0;
        act_wait[b] <= '0;
        col_wait[b] <= '0;
        pre_wait[b] <= '0;
        act_ok_q[b] <= 1'b1;
        pre_ok_q[b] <= 1'b0;
        col_ok_q[b] <= 1'b1;
      end else begin
        act_wait[b] <= act_next;
        pre_wait[b] <= pre_next;
        if (hit[b] && cmd_act) begin
          open_q[b] <= 1'b1;
          row_q[b] <= cmd_row;
          col_wait[b] <= load_rcd;
          act_ok_q[b] <= 1'b0;
          pre_ok_q[b] <= (ras_q <= T_W'(1));
          col_ok_q[b] <= (rcd_q <= T_W'(1));
        end else if (hit[b] && (cmd_pre || cmd_ref)) begin
          open_q[b] <= 1'b0;
          col_wait[b] <= count_down(col_wait[b]);
          act_ok_q[b] <= act_idle_zero && (cmd_pre ? (rp_q <= T_W'(1)) : (rfc_q <= T_W'(1)));
          pre_ok_q[b] <= 1'b0;
          col_ok_q[b] <= col_idle_zero;
        end else if (hit[b] && cmd_rd) begin
          col_wait[b] <= count_down(col_wait[b]);
          act_ok_q[b] <= 1'b0;
          pre_ok_q[b] <= open_q[b] && pre_idle_zero && (rtp_q <= T_W'(1));
          col_ok_q[b] <= col_idle_zero;
        end else if (hit[b] && cmd_wr) begin
          col_wait[b] <= count_down(col_wait[b]);
          act_ok_q[b] <= 1'b0;
          pre_ok_q[b] <= 1'b0;
          col_ok_q[b] <= col_idle_zero;
        end else begin
          col_wait[b] <= count_down(col_wait[b]);
          act_ok_q[b] <= !open_q[b] && act_idle_zero;
          pre_ok_q[b] <= open_q[b] && pre_idle_zero;
          col_ok_q[b] <= col_idle_zero;
        end
      end
    end

    assign bank_row[b*ROW_W +: ROW_W] = row_q[b];
    assign bank_rc_ok[b] = act_idle_zero;
  end

  assign bank_open = open_q;
  assign bank_act_ok = act_ok_q;
  assign bank_pre_ok = pre_ok_q;
  assign bank_col_ok = col_ok_q;

  // SHARED TIMERS
  // The data bus counter holds the first cycle, counted from the current one, in which a new
  // burst may start. A write burst starts one cycle after its pick and a read burst RL cycles
  // after it, so their tests against the counter are fixed once RL is known.
  logic [WAIT_W-1:0] rrd_wait;
  logic [WAIT_W-1:0] ccd_wait;
  logic [WAIT_W-1:0] wtr_wait;
  logic [WAIT_W-1:0] rtw_wait;
  logic [WAIT_W-1:0] bus_wait;
  logic act_ok_q_any;
  logic read_ok_q;
  logic write_ok_q;
  logic rrd_zero;
  logic ccd_zero;
  logic wtr_zero;
  logic rtw_zero;
  logic bus_read_zero;
  logic bus_write_zero;
  logic [WAIT_W-1:0] bus_after_wr;
  logic [WAIT_W-1:0] bus_after_rd;
  logic bus_rd_then_wr;

  assign rrd_zero = (rrd_wait <= WAIT_W'(1));
  assign ccd_zero = (ccd_wait <= WAIT_W'(1));
  assign wtr_zero = (wtr_wait <= WAIT_W'(1));
  assign rtw_zero = (rtw_wait <= WAIT_W'(1));
  assign bus_read_zero = (bus_wait <= {1'b0, rl_q} + 1'b1);
  assign bus_write_zero = (bus_wait <= WAIT_W'(2));
  assign bus_after_wr = WAIT_W'(cmd_beats) + 1'b1;
  assign bus_after_rd = rl_plus[cmd_beats];
  assign bus_rd_then_wr = ((rl_q == '0) && (cmd_beats <= 2'd1)) || ((rl_q == T_W'(1)) && (cmd_beats == 2'd0));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rrd_wait <= '0;
      ccd_wait <= '0;
      wtr_wait <= '0;
      rtw_wait <= '0;
      bus_wait <= '0;
      act_ok_q_any <= 1'b1;
      read_ok_q <= 1'b1;
      write_ok_q <= 1'b1;
    end else begin
      if (cmd_act) begin
        rrd_wait <= load_rrd;
        act_ok_q_any <= (rrd_q <= T_W'(1)) && faw_next_zero;
      end else begin
        rrd_wait <= count_down(rrd_wait);
        act_ok_q_any <= rrd_zero && faw_zero;
      end

      if (cmd_rd) begin
        ccd_wait <= load_ccd;
        wtr_wait <= count_down(wtr_wait);
        rtw_wait <= load_rtw;
        bus_wait <= bus_after_rd;
        read_ok_q <= (ccd_q <= T_W'(1)) && wtr_zero && (cmd_beats == 2'd0);
        write_ok_q <= (ccd_q <= T_W'(1)) && (rtw_q <= T_W'(1)) && bus_rd_then_wr;
      end else if (cmd_wr) begin
        ccd_wait <= load_ccd;
        wtr_wait <= load_wtr;
        rtw_wait <= count_down(rtw_wait);
        bus_wait <= bus_after_wr;
        read_ok_q <= 1'b0;
        write_ok_q <= (ccd_q <= T_W'(1)) && rtw_zero && (cmd_beats == 2'd0);
      end else begin
        ccd_wait <= count_down(ccd_wait);
        wtr_wait <= count_down(wtr_wait);
        rtw_wait <= count_down(rtw_wait);
        bus_wait <= count_down(bus_wait);
        read_ok_q <= ccd_zero && wtr_zero && bus_read_zero;
        write_ok_q <= ccd_zero && rtw_zero && bus_write_zero;
      end
    end
  end

  // FOUR-ACTIVATE WINDOW
  // One counter for each of the last four activates, and a pointer to the oldest. An activate
  // reuses the oldest counter, so the counter under the pointer always belongs to the fourth
  // activate back, and the next activate waits until it has run out.
  logic [WAIT_W-1:0] faw_wait [4];
  logic [1:0] faw_oldest;
  logic [1:0] faw_after;
  logic faw_zero;
  logic faw_next_zero;

  assign faw_after = faw_oldest + 2'd1;
  assign faw_zero = (faw_wait[faw_oldest] <= WAIT_W'(1));
  assign faw_next_zero = (faw_wait[faw_after] <= WAIT_W'(1));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      faw_oldest <= '0;
      for (int k = 0; k < 4; k++) begin
        faw_wait[k] <= '0;
      end
    end else begin
      for (int k = 0; k < 4; k++) begin
        if (cmd_act && (faw_oldest == 2'(k))) begin
          faw_wait[k] <= load_faw;
        end else begin
          faw_wait[k] <= count_down(faw_wait[k]);
        end
      end
      if (cmd_act) begin
        faw_oldest <= faw_after;
      end
    end
  end

  assign act_ok = act_ok_q_any;
  assign read_ok = read_ok_q;
  assign write_ok = write_ok_q;

endmodule
