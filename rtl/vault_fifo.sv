// Small first-in first-out queue in flops, one push and one pop per cycle.
module vault_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4,  // a power of two
  localparam int PTR_W = $clog2(DEPTH),
  localparam int COUNT_W = PTR_W + 1
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               push,
  input  logic [WIDTH-1:0]   push_data,
  input  logic               pop,
  output logic               not_empty,
  output logic [WIDTH-1:0]   head,
  output logic [COUNT_W-1:0] count
);

  logic [WIDTH-1:0]   storage [DEPTH];
  logic [COUNT_W-1:0] write_ptr;  // with a wrap bit
  logic [COUNT_W-1:0] read_ptr;

  // POINTERS
  // The fill level and the empty flag come from the pointers alone, so a late pop only reaches
  // the read pointer.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr <= '0;
    end else begin
      if (push) begin
        write_ptr <= write_ptr + 1'b1;
      end
      if (pop) begin
        read_ptr <= read_ptr + 1'b1;
      end
    end
  end

  // STORAGE
  always_ff @(posedge clk) begin
    if (push) begin
      storage[write_ptr[PTR_W-1:0]] <= push_data;
    end
  end

  assign count = write_ptr - read_ptr;
  assign not_empty = (write_ptr != read_ptr);
  assign head = storage[read_ptr[PTR_W-1:0]];

endmodule
