// Stop, clear and run sequence of one side of a dual-clock FIFO.
module kvc_fifo_handshake (
  input  logic clk,
  input  logic reset,
  input  logic peer_up,      // other side's up flag, synchronized
  input  logic peer_run,     // other side's run flag, synchronized
  output logic clear,        // pointers held at zero
  output logic up,
  output logic run
);

  localparam logic [1:0] STOP = 2'd0;
  localparam logic [1:0] READY = 2'd2;
  localparam logic [1:0] RUN = 2'd3;

  logic [1:0] state;
  logic [2:0] clear_count;

  // A stopped side clears its pointers only while the peer does not run, so the peer no longer reads
  // them. The up flag rises after eight cleared cycles out of reset, when the cleared pointer has
  // settled in the peer's synchronizers, and a side runs once it sees the peer up.
  assign clear = (state == STOP) && !peer_run;
  assign up = state[1];
  assign run = (state == RUN);

  always_ff @(posedge clk) begin
    if (reset || !clear) begin
      clear_count <= '0;
    end else if (clear_count != 3'd7) begin
      clear_count <= clear_count + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      state <= STOP;
    end else begin
      case (state)
        READY: begin
          if (peer_up) begin
            state <= RUN;
          end
        end
        RUN: begin
          if (!peer_up) begin
            state <= STOP;
          end
        end
        default: begin
          if (clear_count == 3'd7) begin
            state <= READY;
          end else begin
            state <= STOP;
          end
        end
      endcase
    end
  end

endmodule
