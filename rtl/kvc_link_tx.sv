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
  input  logic [258:0] fifo_data,          // {last 1, last 0, two FLITs, lane 1, lane 0}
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
  // read multiplexer of the FIFO stays off the path to its read pointer.
  logic         stage_valid;
  logic [258:0] stage;
  logic         half_sent;      // lane 0 of the staged entry has gone
  logic         head_two;
  logic [127:0] first_flit;
  logic [127:0] second_flit;
  logic         first_last;
  logic         second_last;
  logic         have_first;
  logic         have_second;
  logic         entry_done;

  assign head_two = stage[256];
  assign first_flit = half_sent ? stage[255:128] : stage[127:0];
  assign first_last = half_sent ? stage[258] : stage[257];
  assign second_flit = stage[255:128];
  assign second_last = stage[258];
  assign have_first = fifo_run && stage_valid;
  assign have_second = have_first && head_two && !half_sent;

  // SEND DECISION
  logic [COUNT_W-1:0] credits;
  logic               in_packet;    // the last FLIT sent was not a packet's last
  logic               discard;      // dropping the rest of a packet cut by a restart
  logic               send_first;
  logic               send_second;
  logic               drop_first;
  logic               drop_second;
  logic               take_first;
  logic               take_second;
  logic               final_last;

  always_comb begin
    send_first = 1'b0;
    send_second = 1'b0;
    drop_first = 1'b0;
    drop_second = 1'b0;
    if (discard) begin
      drop_first = have_first;
      drop_second = have_second && !first_last;
    end else if (link_up) begin
      send_first = have_first && (credits != '0);
      send_second = send_first && have_second && (credits[COUNT_W-1:1] != '0);
    end
  end

  assign take_first = send_first || drop_first;
  assign take_second = send_second || drop_second;
  assign entry_done = take_second || (take_first && (!head_two || half_sent));
  assign fifo_pop = fifo_valid && (!stage_valid || entry_done);
  assign final_last = take_second ? second_last : first_last;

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
      end else if (take_first) begin
        half_sent <= 1'b1;
      end
    end
    if (fifo_pop) begin
      stage <= fifo_data;
    end
  end

  // PACKET TRACKING
  always_ff @(posedge clk) begin
    if (reset || !fifo_run) begin
      in_packet <= 1'b0;
      discard <= 1'b0;
    end else begin
      if (take_first) begin
        in_packet <= !final_last;
      end
      if (discard && take_first && final_last) begin
        discard <= 1'b0;
      end else if (!link_up && (in_packet || discard)) begin
        discard <= 1'b1;
      end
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
