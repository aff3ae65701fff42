// Dual-clock FIFO in flops with Gray pointers and a stop, clear and run handshake between its sides.
module kvc_async_fifo #(
  parameter int WIDTH = 256,
  parameter int DEPTH = 8
) (
  input  logic                   wr_clk,
  input  logic                   wr_reset,
  input  logic                   wr_valid,
  input  logic [WIDTH-1:0]       wr_data,
  output logic                   wr_up,     // write side cleared and out of reset
  output logic                   wr_run,    // both sides up, writes allowed
  output logic [$clog2(DEPTH):0] wr_space,
  input  logic                   rd_clk,
  input  logic                   rd_reset,
  input  logic                   rd_pop,
  output logic                   rd_valid,
  output logic [WIDTH-1:0]       rd_data,
  output logic                   rd_up,
  output logic                   rd_run
);

  localparam int IDX_W = $clog2(DEPTH);
  localparam int PTR_W = IDX_W + 1;
  function automatic logic [PTR_W-1:0] to_gray(input logic [PTR_W-1:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [PTR_W-1:0] from_gray(input logic [PTR_W-1:0] value);
    logic [PTR_W-1:0] result;
    result[PTR_W-1] = value[PTR_W-1];
    for (int i = PTR_W - 2; i >= 0; i--) begin
      result[i] = result[i+1] ^ value[i];
    end
    return result;
  endfunction

  logic [WIDTH-1:0] storage [DEPTH];

  // WRITE SIDE
  logic             wr_clear;
  logic [PTR_W-1:0] wr_ptr;
  logic [PTR_W-1:0] wr_gray;
  logic [PTR_W-1:0] rd_gray_at_wr;
  logic [PTR_W-1:0] rd_ptr_at_wr;
  logic             rd_up_at_wr;
  logic             rd_run_at_wr;
  logic             wr_push;

  kvc_fifo_handshake u_wr_control (
    .clk     (wr_clk),
    .reset   (wr_reset),
    .peer_up (rd_up_at_wr),
    .peer_run(rd_run_at_wr),
    .clear   (wr_clear),
    .up      (wr_up),
    .run     (wr_run)
  );

  assign wr_push = wr_valid && wr_run;

  always_ff @(posedge wr_clk) begin
    if (wr_clear) begin
      wr_ptr <= '0;
      wr_gray <= '0;
      rd_ptr_at_wr <= '0;
    end else begin
      if (wr_push) begin
        wr_ptr <= wr_ptr + PTR_W'(1);
        wr_gray <= to_gray(wr_ptr + PTR_W'(1));
      end
      rd_ptr_at_wr <= from_gray(rd_gray_at_wr);
    end
  end

  always_ff @(posedge wr_clk) begin
    if (wr_push) begin
      storage[wr_ptr[IDX_W-1:0]] <= wr_data;
    end
  end

  write_never_when_full: assert property (@(posedge wr_clk) disable iff (wr_reset !== 1'b0) !(wr_push && (wr_space == '0)));

  assign wr_space = wr_run ? (PTR_W'(DEPTH) - (wr_ptr - rd_ptr_at_wr)) : '0;

  // READ SIDE
  logic             rd_clear;
  logic [PTR_W-1:0] rd_ptr;
  logic [PTR_W-1:0] rd_gray;
  logic [PTR_W-1:0] wr_gray_at_rd;
  logic             wr_up_at_rd;
  logic             wr_run_at_rd;

  kvc_fifo_handshake u_rd_control (
    .clk     (rd_clk),
    .reset   (rd_reset),
    .peer_up (wr_up_at_rd),
    .peer_run(wr_run_at_rd),
    .clear   (rd_clear),
    .up      (rd_up),
    .run     (rd_run)
  );

  always_ff @(posedge rd_clk) begin
    if (rd_clear) begin
      rd_ptr <= '0;
      rd_gray <= '0;
    end else if (rd_pop && rd_valid) begin
      rd_ptr <= rd_ptr + PTR_W'(1);
      rd_gray <= to_gray(rd_ptr + PTR_W'(1));
    end
  end

  assign rd_valid = rd_run && (rd_gray != wr_gray_at_rd);
  assign rd_data = storage[rd_ptr[IDX_W-1:0]];

  // CROSSINGS
  for (genvar i = 0; i < PTR_W; i++) begin : g_ptr_sync
    kvc_sync u_wr_to_rd (
      .clk(rd_clk),
      .d  (wr_gray[i]),
      .q  (wr_gray_at_rd[i])
    );
    kvc_sync u_rd_to_wr (
      .clk(wr_clk),
      .d  (rd_gray[i]),
      .q  (rd_gray_at_wr[i])
    );
  end

  kvc_sync u_wr_up_sync (
    .clk(rd_clk),
    .d  (wr_up),
    .q  (wr_up_at_rd)
  );

  kvc_sync u_rd_up_sync (
    .clk(wr_clk),
    .d  (rd_up),
    .q  (rd_up_at_wr)
  );

  kvc_sync u_wr_run_sync (
    .clk(rd_clk),
    .d  (wr_run),
    .q  (wr_run_at_rd)
  );

  kvc_sync u_rd_run_sync (
    .clk(wr_clk),
    .d  (rd_run),
    .q  (rd_run_at_wr)
  );

endmodule
