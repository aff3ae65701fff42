// Link receiver: pin registers, link state, credit return and the write side of the ingress FIFO.
module kvc_link_rx (
  input  logic         clk,
  input  logic         reset,
  input  logic [255:0] link_rx_data,
  input  logic [1:0]   link_rx_valid,
  output logic         link_rx_ready,
  output logic [1:0]   link_rx_credit,
  input  logic         partner_ready,      // link_tx_ready, registered in kvc_link_tx
  output logic         link_up,
  output logic         restart,            // one cycle after the link went down
  input  logic         fifo_run,
  input  logic         tx_fifo_run,        // the transmit FIFO runs too
  output logic         fifo_valid,
  output logic [256:0] fifo_data,          // {two FLITs, lane 1, lane 0}
  input  logic [10:0]  free_gray0,         // ck_core Gray counters of freed ingress places
  input  logic [10:0]  free_gray1
);

  localparam int COUNT_W = 11;

  function automatic logic [COUNT_W-1:0] from_gray(input logic [COUNT_W-1:0] value);
    logic [COUNT_W-1:0] result;
    result[COUNT_W-1] = value[COUNT_W-1];
    for (int i = COUNT_W - 2; i >= 0; i--) begin
      result[i] = result[i+1] ^ value[i];
    end
    return result;
  endfunction

  // PIN REGISTERS
  logic [255:0] data_q;
  logic [1:0]   valid_q;

  always_ff @(posedge clk) begin
    data_q <= link_rx_data;
    if (reset) begin
      valid_q <= '0;
      link_rx_ready <= 1'b0;
    end else begin
      valid_q <= link_rx_valid;
      link_rx_ready <= fifo_run && tx_fifo_run;
    end
  end

  // LINK STATE
  // Credits go out only after both readies have been high for eight cycles, so that the partner has
  // seen the link come up before the first credit reaches it.
  logic       up_q;
  logic [2:0] up_count;
  logic       live;
  logic       up_now;
  logic       went_down;

  assign up_now = link_rx_ready && partner_ready;
  assign went_down = up_q && !up_now;
  assign live = (up_count == 3'd7) && up_now;
  assign link_up = up_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      up_q <= 1'b0;
      up_count <= '0;
    end else begin
      up_q <= up_now;
      if (!up_now) begin
        up_count <= '0;
      end else if (!live) begin
        up_count <= up_count + 3'd1;
      end
    end
  end

  // FIFO WRITE
  // Every restart stops both link FIFOs as a reset does. The FIFO then drops what it holds, the
  // ingress buffer drops the cut packet, and the credit count starts again from the free space.
  logic accept0;
  logic accept1;

  assign accept0 = up_q && up_now && valid_q[0];
  assign accept1 = accept0 && valid_q[1];
  assign fifo_valid = accept0;
  assign fifo_data = {accept1, data_q};

  always_ff @(posedge clk) begin
    if (reset) begin
      restart <= 1'b0;
    end else begin
      restart <= went_down;
    end
  end

  // FREED PLACES
  logic [COUNT_W-1:0] gray0_sync;
  logic [COUNT_W-1:0] gray1_sync;
  logic [COUNT_W-1:0] freed0_q;
  logic [COUNT_W-1:0] freed1_q;
  logic [COUNT_W-1:0] seen0;
  logic [COUNT_W-1:0] seen1;
  logic [COUNT_W-1:0] delta0;
  logic [COUNT_W-1:0] delta1;

  for (genvar i = 0; i < COUNT_W; i++) begin : g_free_sync
    kvc_sync u_sync0 (
      .clk(clk),
      .d  (free_gray0[i]),
      .q  (gray0_sync[i])
    );
    kvc_sync u_sync1 (
      .clk(clk),
      .d  (free_gray1[i]),
      .q  (gray1_sync[i])
    );
  end

  // Both counters restart from zero while the FIFO is stopped, so the baseline here is zero too.
  always_ff @(posedge clk) begin
    freed0_q <= from_gray(gray0_sync);
    freed1_q <= from_gray(gray1_sync);
    if (!fifo_run) begin
      seen0 <= '0;
      seen1 <= '0;
      delta0 <= '0;
      delta1 <= '0;
    end else begin
      seen0 <= freed0_q;
      seen1 <= freed1_q;
      delta0 <= freed0_q - seen0;
      delta1 <= freed1_q - seen1;
    end
  end

  // CREDIT RETURN
  // Credits the partner held at a restart need no count here, because the FIFO stop clears the
  // available count and the ingress buffer then sends its whole free space again.
  logic [COUNT_W-1:0] available;      // free places not yet handed out
  logic [COUNT_W-1:0] gain;           // places that came free last cycle
  logic [1:0]         returned;

  always_comb begin
    returned = 2'd0;
    if (live && (available[COUNT_W-1:1] != '0)) begin
      returned = 2'd2;
    end else if (live && available[0]) begin
      returned = 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset || !fifo_run) begin
      available <= '0;
      gain <= '0;
      link_rx_credit <= '0;
    end else begin
      gain <= delta0 + delta1;
      available <= available + gain - COUNT_W'(returned);
      link_rx_credit <= {returned == 2'd2, returned != 2'd0};
    end
  end

endmodule
