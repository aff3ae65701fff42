// Link transmitter: reads the egress FIFO and sends up to two FLITs a cycle against the partner's credits.
module kvc_link_tx (
  input  logic         clk,
  input  logic         reset,
  output logic [255:0] link_tx_data,
  output logic [1:0]   link_tx_valid,
  input  logic         link_tx_ready,
  input  logic [1:0]   link_tx_credit,
  output logic         partner_ready,
  input  logic         link_up,
  input  logic         fifo_run,
  input  logic         fifo_valid,
  input  logic [256:0] fifo_data,          // {two FLITs, lane 1, lane 0}
  output logic         fifo_pop
);

  localparam int COUNT_W = 11;

  // PIN REGISTERS
  logic [1:0] credit_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      partner_ready <= 1'b0;
      credit_q <= '0;
    end else begin
      partner_ready <= link_tx_ready;
      credit_q <= link_tx_credit;
    end
  end

  // HEAD ENTRY
  // The FIFO head is copied into a register, so the send decision starts from flops and the wide
  // read multiplexer of the FIFO stays off the path to its read pointer. A restart stops the FIFO,
  // which drops this entry and every response behind it.
  logic         stage_valid;
  logic [256:0] stage;
  logic         half_sent;      // lane 0 of the staged entry has gone
  logic         head_two;
  logic [127:0] first_flit;
  logic [127:0] second_flit;
  logic         have_first;
  logic         have_second;
  logic         entry_done;

  assign head_two = stage[256];
  assign first_flit = half_sent ? stage[255:128] : stage[127:0];
  assign second_flit = stage[255:128];
  assign have_first = fifo_run && stage_valid;
  assign have_second = have_first && head_two && !half_sent;

  // SEND DECISION
  logic [COUNT_W-1:0] credits;
  logic               send_first;
  logic               send_second;

  assign send_first = link_up && have_first && (credits != '0);
  assign send_second = send_first && have_second && (credits[COUNT_W-1:1] != '0);
  assign entry_done = send_second || (send_first && (!head_two || half_sent));
  assign fifo_pop = fifo_valid && (!stage_valid || entry_done);

  always_ff @(posedge clk) begin
    if (reset || !fifo_run) begin
      stage_valid <= 1'b0;
      half_sent <= 1'b0;
    end else begin
      if (fifo_pop) begin
        stage_valid <= 1'b1;
      end else if (entry_done) begin
        stage_valid <= 1'b0;
      end
      if (entry_done) begin
        half_sent <= 1'b0;
      end else if (send_first) begin
        half_sent <= 1'b1;
      end
    end
    if (fifo_pop) begin
      stage <= fifo_data;
    end
  end

  // CREDITS
  logic [1:0] granted;
  logic [1:0] spent;

  assign granted = {1'b0, credit_q[0]} + {1'b0, credit_q[1]};
  assign spent = {1'b0, send_first} + {1'b0, send_second};

  always_ff @(posedge clk) begin
    if (reset || !link_up) begin
      credits <= '0;
    end else begin
      credits <= credits + COUNT_W'(granted) - COUNT_W'(spent);
    end
  end

  // OUTPUT REGISTERS
  always_ff @(posedge clk) begin
    link_tx_data <= {second_flit, first_flit};
    if (reset) begin
      link_tx_valid <= '0;
    end else begin
      link_tx_valid <= {send_second, send_first};
    end
  end

endmodule
