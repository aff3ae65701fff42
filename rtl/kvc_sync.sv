// Two-flop synchronizer for one bit.
module kvc_sync (
  input  logic clk,
  input  logic d,
  output logic q
);

  logic meta;
  logic hold;

  always_ff @(posedge clk) begin
    meta <= d;
    hold <= meta;
  end

  assign q = hold;

endmodule
