// Completion queue from the ck_dram units to the response unit, two pushes per cycle.
module vault_completion_queue #(
  parameter int DEPTH = 48,
  parameter int WIDTH = 15,
  localparam int PTR_W = $clog2(DEPTH),
  localparam int COUNT_W = $clog2(DEPTH + 1)
) (
  input  logic             ck_dram,
  input  logic             rst_n,
  input  logic             push_first,
  input  logic [WIDTH-1:0] first_data,
  input  logic             push_second,
  input  logic [WIDTH-1:0] second_data,
  input  logic             pop,
  output logic             not_empty,
  output logic [WIDTH-1:0] head
);

  logic [WIDTH-1:0]   storage [DEPTH];
  logic [PTR_W-1:0]   write_ptr;
  logic [PTR_W-1:0]   write_next;
  logic [PTR_W-1:0]   read_ptr;
  logic [COUNT_W-1:0] count;

  function automatic logic [PTR_W-1:0] advance(input logic [PTR_W-1:0] ptr);
    if (ptr == PTR_W'(DEPTH - 1)) begin
      return '0;
    end
    return ptr + 1'b1;
  endfunction

  assign write_next = advance(write_ptr);

  // Every entry of the window completes once and is freed only after its completion has left, so
  // the queue never holds more than DEPTH completions.
  always_ff @(posedge ck_dram) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr <= '0;
      count <= '0;
    end else begin
      if (push_first && push_second) begin
        write_ptr <= advance(write_next);
      end else if (push_first || push_second) begin
        write_ptr <= write_next;
      end
      if (pop) begin
        read_ptr <= advance(read_ptr);
      end
      count <= count + COUNT_W'(push_first) + COUNT_W'(push_second) - COUNT_W'(pop);
    end
  end

  // STORAGE
  always_ff @(posedge ck_dram) begin
    if (push_first) begin
      storage[write_ptr] <= first_data;
    end
    if (push_second) begin
      storage[push_first ? write_next : write_ptr] <= second_data;
    end
  end

  assign not_empty = (count != '0);
  // The read pointer never passes DEPTH-1, so the unused codes select nothing.
  always_comb begin
    head = '0;
    for (int i = 0; i < DEPTH; i++) begin
      if (read_ptr == PTR_W'(i)) begin
        head = storage[i];
      end
    end
  end

endmodule
