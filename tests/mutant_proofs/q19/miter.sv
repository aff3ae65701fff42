module write_clock_miter (
  input  logic        ck_core,
  input  logic        wen_next,
  input  logic        wdata_next,
  input  logic        ren_next
);
  // CLOCKS
  // ck_core is a free waveform, and ck_dram is the divider register, as in functional mode once
  // the vault has left reset.
  logic ck_dram;

  always_ff @(posedge ck_core) begin
    ck_dram <= !ck_dram;
  end

  // PORT REGISTERS
  // The intake drives the write port from ck_core registers, the write path the read port from
  // ck_dram registers. Every word and every bit of the register file behaves alike and apart
  // from the others, so word 0 and bit 0 stand for all of them.
  logic        wen;
  logic [6:0]  waddr;
  logic [63:0] wdata;
  logic        ren;
  logic [6:0]  raddr;

  always_ff @(posedge ck_core) begin
    wen <= wen_next;
    waddr <= '0;
    wdata <= {63'd0, wdata_next};
  end

  always_ff @(posedge ck_dram) begin
    ren <= ren_next;
    raddr <= '0;
  end

  // COPIES
  logic [63:0] rdata_ref;
  logic [63:0] rdata_mut;

  rf_ref u_ref (.wclk(ck_core), .wen, .waddr, .wdata, .rclk(ck_dram), .ren, .raddr, .rdata(rdata_ref));
  rf_mut u_mut (.wclk(ck_core), .wen, .waddr, .wdata, .rclk(ck_dram), .ren, .raddr, .rdata(rdata_mut));

  // NO READ OF THE WORD WRITTEN AT THE SAME EDGE
  // While ck_dram is low, both ports hold what they will present at its next rising edge.
  always_comb begin
`ifndef WITH_COLLISION
    no_collision: assume (ck_dram || !(wen && ren && (waddr == raddr)));
`endif
  end

  always_comb begin
    rdata_equal: assert (rdata_ref == rdata_mut);
  end
endmodule
